source flow/setup.tcl
read_stage
source flow/scenes.tcl
read_modes {func bist shift bscan}
set base [file rootname $::env(STAGE_OUT)]
read_extraction {func bist shift bscan} ${base}_routed
report_scenes eco_${flow_corner}_before

# the release met every scene with these margins, so only the new cones can miss them
set setup_margin 0.0
set hold_margin 0.05
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
puts [format "eco repair: worst setup %.3f ns, worst hold %.3f ns at the %s corner" $worst_setup $worst_hold $flow_corner]

if {$worst_setup < $setup_margin || $worst_hold < $hold_margin} {
  set block [ord::get_db_block]
  set start [dict create]
  foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }

  # the repair sizes and buffers the new cells and their nets; the release's cells keep their size
  set added [dict create]
  set names [open $::env(ECO_ADDED)]
  while {[gets $names name] >= 0} {
    dict set added $name 1
  }
  close $names
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && ![$inst isDoNotTouch] && [[$inst getMaster] getType] eq "CORE"} {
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

  foreach inst $held {
    $inst setDoNotTouch 0
  }

  # new buffers and resized cells are placed, every other cell stays locked
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
      $inst setPlacementStatus [lindex [dict get $start $name] 1]
    }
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
