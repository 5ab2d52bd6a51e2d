source flow/setup.tcl

read_lef [kit_view sg13g2_stdcell lef sg13g2_tech.lef]
read_lef [kit_view sg13g2_stdcell lef sg13g2_stdcell.lef]
read_lef [kit_view sg13g2_io lef sg13g2_io.lef]
foreach macro $macro_cells {
  read_lef [kit_view sg13g2_sram lef $macro.lef]
}
read_verilog $::env(NETLIST)
link_design ima_chip

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set test_mode [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]

# scan twins as in the release's layout
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbpq?_[12]$} $master] || [regexp {^(u_tap|u_bsr)\.} [$inst getName]]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [regsub {^sg13g2_} $master {sg13g2_s}]] $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan netlist: $swapped flops swapped"

# the release's chain order; a flop that the release lacks follows the flop of the longest common
# name prefix, so that it joins the chain of its own unit
set chains [dict create]
set order [open $::env(CHAIN_ORDER)]
while {[gets $order line] >= 0} {
  regexp {^([0-9]+) (.*)$} $line -> chain name
  dict lappend chains $chain $name
}
close $order
set known [dict create]
dict for {chain names} $chains {
  foreach name $names {
    dict set known $name $chain
  }
}
set added {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdfrbpq?_[12]$} [[$inst getMaster] getName]] && ![dict exists $known [$inst getName]]} {
    lappend added [$inst getName]
  }
}
foreach name $added {
  set best ""
  set best_length -1
  dict for {other chain} $known {
    set length 0
    while {$length < [string length $name] && [string index $name $length] eq [string index $other $length]} {
      incr length
    }
    if {$length > $best_length} {
      set best $other
      set best_length $length
    }
  }
  set chain [dict get $known $best]
  set names [dict get $chains $chain]
  dict set chains $chain [linsert $names [expr {[lsearch -exact $names $best] + 1}] $name]
  dict set known $name $chain
  puts "scan netlist: $name added to chain $chain after $best"
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# stitch, with the release's scan input gates and output buffers
dict for {chain names} $chains {
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] scan_in_gate_$chain]
  [$gate findITerm A] connect [[[$block findInst u_pad_utp_tx_data_$chain] findITerm p2c] getNet]
  [$gate findITerm B] connect $test_mode
  set previous [odb::dbNet_create $block scan_in_gated_$chain]
  [$gate findITerm X] connect $previous
  set count 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "scan netlist: $name is gone"
      continue
    }
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
    incr count
  }
  set scan_out [[$block findInst u_scan_out_$chain] findITerm A]
  set tie [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
  puts "scan netlist: chain $chain has $count flops"
}

set unstitched 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdfrbpq?_[12]$} [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] eq "NULL"} {
    incr unstitched
  }
}
if {$unstitched > 0} {
  error "scan netlist: $unstitched scan flops on no chain"
}
write_verilog $::env(SCAN_NETLIST)
