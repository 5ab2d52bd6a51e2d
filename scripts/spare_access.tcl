read_db $::env(LAYOUT_DB)
set_thread_count $::env(FLOW_THREADS)
set block [ord::get_db_block]

# spare groups and their signal pins
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*u_spare_cells\.[^.]+)\.} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
if {![dict size $groups]} {
  error "spare access: no instance under u_spare_cells"
}
set pins {}
dict for {group cells} $groups {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        lappend pins $iterm
      }
    }
  }
}

# access points of the router's pin access step. It judges one instance of each master,
# orientation and track offset, so a cell boxed in by its own surroundings can pass here; the trial
# route below enters every pin where it stands
pin_access
set blocked {}
foreach iterm $pins {
  if {![llength [$iterm getPrefAccessPoints]]} {
    lappend blocked [$iterm getName]
  }
}
puts "spare access: [dict size $groups] groups, [llength $pins] signal pins, [expr {[llength $pins] - [llength $blocked]}] with an access point of the pin access step"

# trial change: in every group each logic input and the flop's data input leave their tie and are
# shared out over the nets of the open outputs, and the router routes them. The flop's clock, reset
# and scan pins keep their nets, which the router has already reached
set before [check_wiring]
global_route -start_incremental
set trial {}
set moved 0
dict for {group cells} $groups {
  set outputs {}
  set inputs {}
  foreach inst $cells {
    if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} continue
    $inst setDoNotTouch 0
    set flop [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
          lappend outputs $iterm
        }
      } elseif {!$flop || [[$iterm getMTerm] getName] eq "D"} {
        lappend inputs $iterm
      }
    }
  }
  if {![llength $outputs]} {
    error "spare access: $group has no open output"
  }
  set first [llength $trial]
  foreach output $outputs {
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "spare_trial_[llength $trial]"]
      $output connect $net
    }
    lappend trial $net
  }
  set index 0
  foreach input $inputs {
    $input disconnect
    $input connect [lindex $trial [expr {$first + $index % [llength $outputs]}]]
    incr index
    incr moved
  }
}
set report $::env(DRC_REPORT)
file delete $report
set routed [expr {![catch {
  global_route -end_incremental
  detailed_route -no_timing -skip_antennas -verbose 0 -output_drc $report
} message]}]
if {!$routed} {
  puts "spare access: the trial route stopped: $message"
}

# every trial net must carry wire that reaches all its pins, with no wiring fault beyond those before
set unrouted 0
foreach net $trial {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 20} {
      puts "spare access: [$net getName] has no wire, pins [lmap iterm [$net getITerms] {$iterm getName}]"
    }
  }
}
set after [check_wiring -verbose]
set violations 0
if {[file exists $report]} {
  set file [open $report]
  set text [read $file]
  close $file
  set violations [regexp -all -line {^\s*violation type} $text]
  if {!$violations && [string trim $text] ne ""} {
    puts "spare access: the router's report is not empty: [string range $text 0 400]"
    set violations 1
  }
}
puts "spare access: [llength $trial] trial nets over [expr {[llength $trial] + $moved}] spare pins, $unrouted without wire,\
  [expr {[llength $pins] - [llength $trial] - $moved}] pins left on their routed nets,\
  wiring faults $before before and $after after, $violations routing violations"
foreach name [lrange $blocked 0 19] {
  puts "spare access: $name has no access point"
}
if {[llength $blocked] || !$routed || $unrouted || $after > $before || $violations} {
  error "spare access: [llength $blocked] spare pins without an access point, trial route [expr {$routed ? "ended" : "stopped"}],\
    $unrouted trial nets without wire, [expr {$after - $before}] new wiring faults, $violations routing violations"
}
puts "spare access: every spare pin has an access point and a trial route"
