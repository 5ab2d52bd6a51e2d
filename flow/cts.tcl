source flow/setup.tcl
read_stage
# under the shift constraints clk runs through both clock muxes with no generated clock behind them,
# so the tree sees the depth of the framer and utopia branches and feeds both muxes early
set ::env(SDC_FILE) constraints/shift.sdc
read_constraints

set_dont_touch [get_nets -of_objects [get_ports *]]

# nets that get a tree: the trunk taps and every clock net behind a gate, mux, inverter or pad
# with more than the fanout limit on it; the trunk between the stations stays as it is
set block [ord::get_db_block]
set loads {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
  set net [get_net -of_objects $pin]
  if {$net ne ""} {
    dict incr loads [get_full_name $net]
  }
}
set roots {}
set branches {}
dict for {name count} $loads {
  if {[string match clk_trunk_* $name]} continue
  set driver [[$block findNet $name] getFirstDriverInst]
  if {[string match clk_tap_* $name] || [[$driver getMaster] getType] eq "PAD_INPUT"} {
    lappend roots $name
  } elseif {$count > 8} {
    lappend branches $name
  }
}
puts "clock tree: [llength $roots] roots, [llength $branches] branches"

# branches behind gates, muxes and inverters first, so that the trees above them see their delay
# and start them early; the kit's fanout limit of 8 holds on clocks too, so clusters stay at 8
clock_tree_synthesis -clk_nets $branches -sink_clustering_size 8 -max_skew 0.2
clock_tree_synthesis -clk_nets $roots -sink_clustering_size 8 -max_skew 0.2
repair_clock_nets
estimate_parasitics -placement

# the register clock pins below a tree net, through buffers, inverters and clock gates
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$out getNet]]
        }
      }
    } elseif {![regexp {^sg13g2_mux} $master]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# mean late arrival of the rising clk edge at a list of pins
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {[regexp {\(clk \^\) r [^:]+:(\S+) f [^:]+:(\S+)} $text -> rise fall]} {
      set total [expr {$total + ($rise ne "---" ? $rise : $fall)}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# the trunk reaches its four stations at different times and the trees below them differ in depth,
# so the early taps get a chain of buffers ahead of their tree to line up with the latest one
set sinks {}
set latency {}
foreach tap {clk_tap_south clk_tap_lower_channel clk_tap_upper_channel clk_tap_north} {
  dict set sinks $tap [tree_sinks [$block findNet $tap]]
  dict set latency $tap [mean_arrival [dict get $sinks $tap]]
}
set target [tcl::mathfunc::max {*}[dict values $latency]]
dict for {tap mean} $latency {
  puts [format "clock tree: %s mean latency %.3f ns, target %.3f ns" $tap $mean $target]
  if {$target - $mean < 0.03} continue
  set station [[[$block findNet $tap] getFirstDriverInst] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set place [list [expr {[$station xMax] / $dbu + 5.0}] [expr {[$station yMin] / $dbu}]]
  insert_buffer -net $tap -buffer_cell sg13g2_buf_16 -location $place -buffer_name ${tap}_drive -net_name ${tap}_drive
  insert_buffer -net $tap -buffer_cell sg13g2_buf_4 -location $place -buffer_name ${tap}_drive -net_name ${tap}_drive
  set mean [mean_arrival [dict get $sinks $tap]]
  set count 0
  set step 0.1
  while {$target - $mean >= $step / 2} {
    insert_buffer -net $tap -buffer_cell sg13g2_buf_2 -location $place -buffer_name ${tap}_delay -net_name ${tap}_delay
    incr count
    set before $mean
    set mean [mean_arrival [dict get $sinks $tap]]
    set step [expr {$mean - $before}]
  }
  puts [format "clock tree: %s gets %d delay buffers, mean latency now %.3f ns" $tap $count $mean]
}

# the kit's fanout limit of 8 binds clock nets too: split any tap net that drives more
set wide {}
foreach net [$block getNets] {
  if {[string match clk_tap_* [$net getName]] && [llength [$net getITerms]] > 9} {
    lappend wide $net
  }
}
foreach net $wide {
  set tap [$net getName]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {[llength $loads] <= 8} continue
  set part 0
  for {set first 0} {$first < [llength $loads]} {incr first 7} {
    set pins [get_pins [lrange $loads $first [expr {$first + 6}]]]
    insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 -buffer_name ${tap}_split -net_name ${tap}_split
    incr part
  }
  puts [format "clock tree: %s split into %d branches of at most 7 loads" $tap $part]
}

detailed_placement
check_placement -verbose

report_clock_latency
report_clock_skew

write_stage
