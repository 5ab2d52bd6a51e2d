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

# only the new cells are placed; the release's cells are locked where they stand, also while the
# repairs size their neighbours
proc lock_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_status [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $::start_status [$inst getName]]
    }
  }
}
proc place_new_cells {} {
  lock_start_cells
  detailed_placement
  unlock_start_cells
}
place_new_cells

# a new register that the take-over hung on a full leaf of the clock tree moves to the nearest
# leaf of the same clock that has room, so that no leaf drives more than the library's fanout
# of eight and the tree's cells stay as built
proc leaf_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  return $loads
}
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
set max_leaf_fanout 8
set rehung 0
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[regsub {^clkbuf_leaf_[0-9]+_} [$inst getName] {} tree]} {
    dict lappend leaves $tree $inst
  }
}
foreach inst $added {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set leaf [$clock_pin getNet]
  if {[leaf_loads $leaf] <= $max_leaf_fanout} continue
  set driver [leaf_driver $leaf]
  if {$driver eq "NULL"} continue
  # leaves of the same tree carry the root net's name after their index
  if {![regsub {^clkbuf_leaf_[0-9]+_} [$driver getName] {} tree]} continue
  lassign [$inst getLocation] x y
  set best "NULL"
  set best_distance 0
  foreach sibling [dict get $leaves $tree] {
    if {$sibling eq $driver} continue
    if {[[$sibling getMaster] getName] ne [[$driver getMaster] getName]} continue
    foreach out [$sibling getITerms] {
      if {[$out getIoType] ne "OUTPUT" || [$out getNet] eq "NULL"} continue
      if {[leaf_loads [$out getNet]] >= $max_leaf_fanout} continue
      lassign [$sibling getLocation] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best [$out getNet]
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    puts "eco: no leaf with room beside [$leaf getName] for [$inst getName]"
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best
  incr rehung
}
puts "eco: $rehung new registers moved to a leaf of their clock with room"

# nets that now drive more than the library's fanout of eight get buffer trees; every other net is
# held, because the new cells' wires are judged by the timing repair that follows the routing
source flow/scenes.tcl
read_modes {func bist shift bscan}
estimate_parasitics -placement
set held {}
set crowded 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  if {[$net getSigType] eq "SIGNAL" && [leaf_loads $net] > $max_leaf_fanout} {
    incr crowded
    continue
  }
  $net setDoNotTouch 1
  lappend held $net
}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && ![$inst isDoNotTouch] && [[$inst getMaster] getType] eq "CORE"} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "eco: $crowded nets over the fanout limit"
lock_start_cells
repair_design
unlock_start_cells
foreach object $held {
  $object setDoNotTouch 0
}
place_new_cells

# the new cells, the repair's buffers among them, for the routing and the repair stages
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    lappend added $inst
  }
}
set names [open [file dirname $::env(STAGE_OUT)]/added.txt w]
foreach inst $added {
  puts $names [$inst getName]
}
close $names
puts "eco: [llength $added] new cells after the repair of slew, capacitance and fanout"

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
  lock_start_cells
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_placement
  unlock_start_cells
  detailed_route -output_drc $reports/violations.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
  check_antennas
}

write_stage

read_extraction {func bist shift bscan} [file rootname $::env(STAGE_OUT)]
report_scenes eco_slow
