# the flow platform's copy of a kit view where it has one, as sign-off reads it
proc kit_view {library kind file} {
  set copy $::env(FLOW_HOME)/platforms/ihp-sg13g2/$kind/$file
  if {[file exists $copy]} {
    return $copy
  }
  return $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/$library/$kind/$file
}

lassign $argv out_dir num_groups sdc_file
set sources [lrange $argv 3 end]
set macros {
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
set_thread_count 8

# slow corner, macros last
read_liberty [kit_view sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty [kit_view sg13g2_io lib sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach macro $macros {
  read_liberty [kit_view sg13g2_sram lib ${macro}_slow_1p08V_125C.lib]
}
read_lef -tech [kit_view sg13g2_stdcell lef sg13g2_tech.lef]
read_lef -library [kit_view sg13g2_stdcell lef sg13g2_stdcell.lef]

read_rtl -top ima_chip -parameter NUM_GROUPS=$num_groups {*}$sources

# registers keep their names and polarity for the register-by-register checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# pad cells would otherwise serve as buffers
set_dont_use {sg13g2_IOPad* sg13g2_sighold}

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
write_netlist $out_dir/ima_chip.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt

# logic cells: buffers, ties, pads and macros aside
set logic_cells 0
set usage [open $out_dir/cells.txt]
foreach line [split [read $usage] "\n"] {
  if {[regexp {^\s+(\d+)\s+[\d.]+\s+(sg13g2_\S+)$} $line -> count cell] && ![regexp {^sg13g2_(buf|tie|IOPad)} $cell]} {
    incr logic_cells $count
  }
}
close $usage
puts "synthesis: $logic_cells logic cells"
