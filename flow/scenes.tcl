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
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $file
  foreach mode $modes {
    read_spef -corner ${mode}_$::flow_corner ${base}_$::flow_corner.spef
  }
}
