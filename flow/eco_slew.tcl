source flow/setup.tcl
read_stage
source flow/scenes.tcl
read_modes {func bist shift bscan}
set base [file rootname $::env(STAGE_OUT)]
read_extraction {func bist shift bscan} ${base}_routed
report_scenes eco_slew_before

# slew at the slow corner once more after the fast corner's last hold cells, since a macro pin's
# limit can be crossed by the routes of that round (an address pin of a delay buffer at 0.62 ns
# against 0.595 behind an o21ai_1, which has no larger size); a macro input over its limit gets a
# buffer beside the pin, and only the touched nets are routed again
sta::redirect_string_begin
report_check_types -max_slew -violators
set slews [sta::redirect_string_end]
set block [ord::get_db_block]
set count 0
foreach line [split $slews "\n"] {
  if {![regexp {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins $name]
  set cell [get_cells -of_objects $pin]
  if {![[[$block findInst [get_full_name $cell]] getMaster] isBlock]} continue
  if {[get_property $pin direction] ne "input"} continue
  set iterm [$block findITerm $name]
  lassign [$iterm getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  set net [get_full_name [get_nets -of_objects $pin]]
  global_route -start_incremental
  insert_buffer -net $net -buffer_cell sg13g2_buf_4 -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 12.0}]] \
    -buffer_name macro_slew_$count -net_name macro_slew_$count
  puts "eco slew: $name buffered by macro_slew_$count"
  incr count
}
puts "eco slew: $count macro inputs buffered"
if {$count == 0} {
  global_route -start_incremental
}
repair_design

# setup at the slow corner once more, by larger cells alone, since the hold cells of the fast corner
# can leave a framer input a little late (fr_rx_data[6] at -0.113 ns behind a mux2_1 that drives the
# wire to its register); a larger cell is faster at the fast corner too, by about half as much as here
repair_timing -setup -sequence size -skip_size_down -setup_margin 0.05
detailed_placement
global_route -end_incremental
set reports [file dirname $::env(STAGE_OUT)]
detailed_route -output_drc $reports/violations.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
check_antennas
check_placement -verbose

write_stage

read_extraction {func bist shift bscan} $base
report_scenes eco_slew
report_check_types -max_slew -violators
