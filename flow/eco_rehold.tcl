source flow/setup.tcl
read_stage
source flow/scenes.tcl
read_modes {func bist shift bscan}
set base [file rootname $::env(STAGE_OUT)]
read_extraction {func bist shift bscan} ${base}_routed
report_scenes eco_rehold_before

# hold at the fast corner once more after the slow corner's slew and setup round, whose larger cells
# took hold slack from four framer inputs (fr_rx_link[0] at -0.070 ns in shift at sign-off, with
# 0.455 ns of setup left at the slow corner). A full hold round added about 4.5 times the fast
# corner's gain at the slow corner and broke their setup, so an endpoint under the margin gets one
# small delay cell in front of its pin instead, which costs about 2.5 times its gain
set margin 0.15
set endpoints {}
foreach scene [sta::scenes] {
  with_output_to_variable text {
    report_checks -scenes [$scene name] -path_delay min -slack_max $margin -group_path_count 1000 -format end -digits 3
  }
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+/\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((?:VIOLATED|MET)\)} $line -> name slack]} {
      dict set endpoints $name $slack
    }
  }
}

proc delay_in_front {name cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin [get_pins $name]
  set iterm [$block findITerm $name]
  lassign [$iterm getAvgXY] found x y
  set net [get_full_name [get_nets -of_objects $pin]]
  set count [incr ::hold_cells]
  insert_buffer -net $net -buffer_cell $cell -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name hold_after_slew_$count -net_name hold_after_slew_$count
  puts "eco rehold: $name gets $cell hold_after_slew_$count"
}

# a pin still short of the margin after the first cell gets a buffer besides; the new nets are timed
# without wires here, which understates their delay
set hold_cells 0
global_route -start_incremental
dict for {name slack} $endpoints {
  if {[get_property [get_pins $name] direction] ne "input"} continue
  puts "eco rehold: $name at $slack ns"
  delay_in_front $name sg13g2_dlygate4sd1_1
}
dict for {name slack} $endpoints {
  if {[get_property [get_pins $name] direction] ne "input"} continue
  set worst ""
  foreach scene [sta::scenes] {
    set path [find_timing_paths -scenes [$scene name] -path_delay min -through [get_pins $name]]
    if {[llength $path] > 0} {
      set value [get_property [lindex $path 0] slack]
      if {$worst eq "" || $value < $worst} {
        set worst $value
      }
    }
  }
  if {$worst ne "" && $worst < $margin - 0.02} {
    puts "eco rehold: $name at $worst ns after its first cell"
    delay_in_front $name sg13g2_buf_1
  }
}
puts "eco rehold: $hold_cells cells in front of [dict size $endpoints] endpoints under $margin ns"
detailed_placement
global_route -end_incremental
set reports [file dirname $::env(STAGE_OUT)]
detailed_route -output_drc $reports/violations.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
check_antennas
check_placement -verbose

write_stage

read_extraction {func bist shift bscan} $base
report_scenes eco_rehold
