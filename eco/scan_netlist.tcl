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

# the release's chain order, without the flops that the patched netlist lacks. A flop that the
# release lacks goes where its unit lies: the release flop of the longest common name prefix gives
# its place, and it joins, among the chains within a few flops of the shortest, the one that passes
# nearest that place, after the flop nearest it (before it, where that flop ends the chain), so
# that the chains stay balanced as the release's were
set chains [dict create]
set place [dict create]
set order [open $::env(CHAIN_ORDER)]
while {[gets $order line] >= 0} {
  if {![regexp {^([0-9]+) (\S+) (-?[0-9]+) (-?[0-9]+)$} $line -> chain name x y]} {
    error "scan netlist: unparsed chain order line: $line"
  }
  dict set place $name [list $x $y]
  if {[$block findInst $name] eq "NULL"} {
    puts "scan netlist: $name is gone"
    continue
  }
  dict lappend chains $chain $name
}
close $order
if {[dict size $chains] != 8} {
  error "scan netlist: the chain order gives [dict size $chains] chains"
}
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
set slack_flops 8
foreach name [lsort $added] {
  set best ""
  set best_length -1
  dict for {other xy} $place {
    set length 0
    while {$length < [string length $name] && [string index $name $length] eq [string index $other $length]} {
      incr length
    }
    if {$length > $best_length} {
      set best $other
      set best_length $length
    }
  }
  lassign [dict get $place $best] x y
  set shortest [tcl::mathfunc::min {*}[lmap {chain names} $chains {llength $names}]]
  set chosen ""
  set distance -1
  dict for {chain names} $chains {
    if {[llength $names] > $shortest + $slack_flops} continue
    set index 0
    foreach other $names {
      lassign [dict get $place $other] ox oy
      set d [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance < 0 || $d < $distance} {
        set distance $d
        set chosen $chain
        set after $index
      }
      incr index
    }
  }
  set names [dict get $chains $chosen]
  if {$after == [llength $names] - 1} {
    set names [linsert $names $after $name]
  } else {
    set names [linsert $names [expr {$after + 1}] $name]
  }
  dict set chains $chosen $names
  dict set known $name $chosen
  dict set place $name [list $x $y]
  puts "scan netlist: $name added to chain $chosen, [format %.1f [expr {double($distance) / [[$db getTech] getDbUnitsPerMicron]}]] um from the place of $best"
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
