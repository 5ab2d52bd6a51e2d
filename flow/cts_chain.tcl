source flow/setup.tcl
read_stage
set ::env(SDC_FILE) constraints/shift.sdc
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the tree stage builds each tap's delay chain from its tap buffer down, so the last delay cell, a
# buf_2, drives the whole tap net and its spread of leaf buffers: on the south tap that net alone
# took 0.48 ns and left the pins behind the link contexts' clock gates over the 3.5 ns limit. The
# chain keeps its cells and places, its two strong cells move to its end, and delay cells then go
# in or out at its head until each tap's mean latency is back at the latest tap's
set db [ord::get_db]
set block [ord::get_db_block]
set taps {clk_tap_south clk_tap_lower_channel clk_tap_upper_channel clk_tap_north}

# register clock pins below a net, through buffers, inverters and clock gates
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$out getNet]]
        }
      }
    } elseif {![regexp {^sg13g2_mux} [[$inst getMaster] getName]]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach name $pins {
    with_output_to_variable text {report_arrival -digits 4 [get_pins $name]}
    if {[regexp {\(clk \^\) r [^:]+:(\S+) f [^:]+:(\S+)} $text -> rise fall]} {
      set total [expr {$total + ($rise ne "---" ? $rise : $fall)}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# the chain's cells from its head to the cell that drives the tap net
proc chain_cells {tap} {
  set block [ord::get_db_block]
  set cells {}
  set net [$block findNet $tap]
  while {[set driver [$net getFirstDriverInst]] ne "NULL" && [regexp "^${tap}_(drive|delay)" [$driver getName]]} {
    set cells [linsert $cells 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

set sinks {}
set latency {}
foreach tap $taps {
  dict set sinks $tap [tree_sinks [$block findNet $tap]]
  dict set latency $tap [mean_arrival [dict get $sinks $tap]]
}
# the target is the latest tap that needs no chain, as in the tree stage, since a chain's weak end
# can carry a tap past it. It is capped at 3.3 ns: the estimate from placement reads the north tap's
# long gated branches up to 0.6 ns later than the routed layout does, and a chained tap's registers
# behind the receive contexts' clock gates end about 0.1 ns above its mean, under the 3.5 ns limit
set free {}
foreach tap $taps {
  if {[llength [chain_cells $tap]] < 2} {
    lappend free [dict get $latency $tap]
  }
}
set target [tcl::mathfunc::max {*}[expr {[llength $free] ? $free : [dict values $latency]}]]
set target [expr {min($target, 3.3)}]

foreach tap $taps {
  set cells [chain_cells $tap]
  if {[llength $cells] < 2} {
    puts [format "clock tree: %s has no delay chain, mean latency %.3f ns" $tap [dict get $latency $tap]]
    continue
  }
  set count [llength $cells]
  foreach cell $cells master [concat [lrepeat [expr {$count - 2}] sg13g2_buf_2] {sg13g2_buf_4 sg13g2_buf_16}] {
    $cell swapMaster [$db findMaster $master]
  }
  estimate_parasitics -placement
  set mean [mean_arrival [dict get $sinks $tap]]
  puts [format "clock tree: %s chain of %d cells ends on its strong pair, mean latency %.3f ns, target %.3f ns" \
    $tap $count $mean $target]

  # delay cells in at the head while the tap is early by more than half a step, out while it is late
  set head [lindex $cells 0]
  set step 0.1
  set added 0
  set row_height [[[lindex [$block getRows] 0] getBBox] getDY]
  set dbu [$block getDbUnitsPerMicron]
  while {$target - $mean >= $step / 2} {
    set box [[lindex [chain_cells $tap] end] getBBox]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin] + 2 * ($added + 1) * $row_height) / $dbu}]]
    insert_buffer -net [[[$head findITerm A] getNet] getName] -buffer_cell sg13g2_buf_2 -location $location \
      -buffer_name ${tap}_delay -net_name ${tap}_delay
    set head [lindex [chain_cells $tap] 0]
    incr added
    estimate_parasitics -placement
    set before $mean
    set mean [mean_arrival [dict get $sinks $tap]]
    set step [expr {$mean - $before}]
    if {$step < 0.01} {
      error "clock tree: a delay cell on $tap moved its mean latency by [format %.3f $step] ns"
    }
  }
  set removed 0
  while {!$added && $mean - $target >= 0.05 && [[$head getMaster] getName] eq "sg13g2_buf_2"} {
    set input [[$head findITerm A] getNet]
    set output [[$head findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getInst]
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $head
    odb::dbNet_destroy $output
    set head $next
    incr removed
    estimate_parasitics -placement
    set mean [mean_arrival [dict get $sinks $tap]]
  }
  puts [format "clock tree: %s gets %d more and %d fewer delay cells, mean latency now %.3f ns" $tap $added $removed $mean]
}

detailed_placement
check_placement -verbose

report_clock_latency

write_stage
