source flow/setup.tcl
read_stage
source $::env(ECO_NETLIST_HOOK)

set db [ord::get_db]
set block [ord::get_db_block]
set reports [file dirname $::env(STAGE_OUT)]

# fill cells make room for the new cells and come back at the finish
remove_fillers

# the release's cells and their placement status
set start_status [dict create]
set start_place [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_place [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# the bond pads have no cell model, so they stand aside while the netlist changes
set bond_pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bondpad_70x70"} continue
  set net [[$inst findITerm pad] getNet]
  lappend bond_pads [list [$inst getName] [$inst getLocation] [$inst getOrient] [$net getName] [$net isDoNotTouch]]
  $net setDoNotTouch 0
  odb::dbInst_destroy $inst
}
set changed_nets [take_netlist $::env(ECO_NETLIST)]
set bond_master [$db findMaster bondpad_70x70]
foreach pad $bond_pads {
  lassign $pad name location orient net_name dont_touch
  set inst [odb::dbInst_create $block $bond_master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus [dict get $start_status $name]
  set net [$block findNet $net_name]
  $net setDoNotTouch 0
  [$inst findITerm pad] connect $net
  $net setDoNotTouch $dont_touch
}

# gates whose outputs reach nothing
set swept 0
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [$master isSequential]} continue
    set loads 0
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$outputs > 0 && $loads == 0} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr swept
      set sweeping 1
    }
  }
}

# a new cell may bear the name of a release cell that went, so new cells are told by name,
# kind and place, and such a one is renamed apart
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_place $name]} {
    if {[dict get $start_place $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    $inst rename eco1_$name
  }
  lappend added $inst
}
set removed 0
dict for {name status} $start_status {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: $changed_nets nets with other pins, [llength $added] cells added, $removed removed, $swept of them swept"

# the size of the patch's cones alone, before placement, routing and repair
if {[info exists ::env(ECO_CONES)]} {
  set cones [open $::env(ECO_CONES) w]
  puts $cones "cone_cells_added [llength $added]"
  puts $cones "cone_cells_removed $removed"
  puts $cones "cone_nets_changed $changed_nets"
  close $cones
  exit
}

# the new cells, for the repair stages
set names [open [file dirname $::env(STAGE_OUT)]/added.txt w]
foreach inst $added {
  puts $names [$inst getName]
}
close $names

# only the new cells are placed; the release's cells are locked where they stand
proc place_new_cells {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $::start_status [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $::start_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $::start_status [$inst getName]]
    }
  }
}
place_new_cells

# every net of a new cell is routed again
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets of new cells to route"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

check_placement -verbose
detailed_route -output_drc $reports/violations.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5

# diodes where the new wires break the antenna rule, and those nets routed again
if {[check_antennas] > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  place_new_cells
  detailed_route -output_drc $reports/violations.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
  check_antennas
}

write_stage

source flow/scenes.tcl
read_modes {func bist shift bscan}
read_extraction {func bist shift bscan} [file rootname $::env(STAGE_OUT)]
report_scenes eco_slow
