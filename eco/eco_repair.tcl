source flow/setup.tcl
read_stage
source flow/scenes.tcl
read_modes {func bist shift bscan}
set base [file rootname $::env(STAGE_OUT)]
read_extraction {func bist shift bscan} ${base}_routed
report_scenes eco_${flow_corner}_before

# the release's own margins (flow/eco_setup.tcl and flow/eco.tcl: setup 0.3 ns for the metal fill
# to come, hold 0.05 ns); the release met every scene with them, so only the new cones can miss them
set setup_margin 0.3
set hold_margin 0.05
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
puts [format "eco repair: worst setup %.3f ns, worst hold %.3f ns at the %s corner" $worst_setup $worst_hold $flow_corner]

if {$worst_setup < $setup_margin || $worst_hold < $hold_margin} {
  # the repair sizes and buffers the new cells and their nets; the release's cells keep their size
  # and stay locked where they stand
  set block [ord::get_db_block]
  set added [dict create]
  set names [open $::env(ECO_ADDED)]
  while {[gets $names name] >= 0} {
    dict set added $name 1
  }
  close $names
  set start [dict create]
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]]} continue
    dict set start [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
    if {![$inst isDoNotTouch] && [[$inst getMaster] getType] eq "CORE"} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }

  global_route -start_incremental
  if {$worst_setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$worst_hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  }
  detailed_placement

  foreach inst $held {
    $inst setDoNotTouch 0
  }
  dict for {name status} $start {
    [$block findInst $name] setPlacementStatus $status
  }
  global_route -end_incremental
  set reports [file dirname $::env(STAGE_OUT)]
  detailed_route -output_drc $reports/violations.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
  check_antennas
  check_placement -verbose
}

write_stage

read_extraction {func bist shift bscan} $base
report_scenes eco_$flow_corner
