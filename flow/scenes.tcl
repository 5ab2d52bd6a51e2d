# the libraries of the session's one corner, which setup.tcl reads
set corner_libraries [lmap library [get_libs *] {get_name $library}]

# the given modes at the session's corner, clocks propagated through the built tree; call it once
# a session, because modes added by a second call were timed apart from their own sessions
proc read_modes {modes} {
  set ::clock_tree_built 1
  foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_$::flow_corner -mode $mode -liberty $::corner_libraries
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# worst and total negative slack of setup and hold in each scene
proc report_scenes {stage} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    set line [format "%s: %-12s" $stage $name]
    foreach side {max min} {
      with_output_to_variable text {
        report_checks -scenes $name -path_delay $side -group_path_count 100000 -format end -digits 3
      }
      set worst ""
      set total 0.0
      foreach {all slack} [regexp -all -inline {(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text] {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
        }
      }
      append line [format " %s wns %7s tns %10.3f" [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
    }
    puts $line
  }
}

# the nets from the ports to their pads are special nets without wires, which sign-off times
# with their pin loads alone; the extraction gave each about 1.5 pF through the bond pad's
# abstract, so their sections leave the SPEF
proc drop_port_nets {text} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    dict set ports [[$bterm getNet] getName] 1
  }
  set start [string first "\n*NAME_MAP" $text]
  set end [string first "\n*PORTS" $text $start]
  set ids {}
  foreach {all id name} [regexp -all -inline -line {^(\*\d+) (\S+)$} [string range $text $start $end]] {
    if {[dict exists $ports [string map {\\ {}} $name]]} {
      dict set ids $id 1
    }
  }
  if {[dict size $ids] != [dict size $ports]} {
    error "drop_port_nets: [dict size $ids] of [dict size $ports] port nets found in the name map"
  }
  set kept {}
  set position 0
  set dropped 0
  while {[set next [string first "\n*D_NET " $text $position]] >= 0} {
    set close [string first "\n*END\n" $text $next]
    set id [lindex [string range $text [expr {$next + 1}] [expr {$next + 40}]] 1]
    if {[dict exists $ids $id]} {
      lappend kept [string range $text $position $next]
      set position [expr {$close + 6}]
      incr dropped
    } else {
      lappend kept [string range $text $position [expr {$close + 5}]]
      set position [expr {$close + 6}]
    }
  }
  lappend kept [string range $text $position end]
  puts "parasitics: [dict size $ports] port nets left to their pin loads, $dropped sections dropped"
  return [join $kept ""]
}

# extracted parasitics in every scene of the given modes, with the capacitance 12% up at the slow
# corner and 12% down at the fast one, as sign-off times them; the nets between pads and ports have
# no wire, since each port's pin lies on its pad's pin, so the extraction keeps its result over them
proc read_extraction {modes base} {
  extract_parasitics -allow_connection_faults -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $base.spef
  set file [open $base.spef]
  set text [read $file]
  close $file
  set scale [dict get {slow 1.12 fast 0.88} $::flow_corner]
  set file [open ${base}_$::flow_corner.spef w]
  puts -nonewline $file [drop_port_nets [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]]
  close $file
  foreach mode $modes {
    read_spef -corner ${mode}_$::flow_corner ${base}_$::flow_corner.spef
  }
}
