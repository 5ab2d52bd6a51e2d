source flow/setup.tcl
read_stage
source flow/scenes.tcl
set modes {func bist shift bscan}
read_modes $modes
set parasitics [file rootname $::env(STAGE_IN)]_insertion
if {[info exists ::env(INSERTION_PARASITICS)]} {
  set parasitics $::env(INSERTION_PARASITICS)
}
read_extraction $modes $parasitics

# the specification's limit on the insertion delay of clk from its pad, at the slow corner
set limit 3.5
set failures 0

# late arrival of the rising edge of a clock at a pin, in either sense at the pin
proc late_arrival {scene clock pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  set late {}
  foreach {all rise fall} [regexp -all -inline "\\($clock \\^\\) r \[^:\]+:(\\S+) f \[^:\]+:(\\S+)" $text] {
    foreach value [list $rise $fall] {
      if {$value ne "---"} {
        lappend late $value
      }
    }
  }
  if {![llength $late]} {
    return ""
  }
  return [tcl::mathfunc::max {*}$late]
}

# the insertion limit holds at the slow corner; a session at the fast corner reads clock slew alone
foreach mode $modes {
  set_mode $mode
  set scene ${mode}_$::flow_corner
  if {$::flow_corner eq "slow"} {
    # insertion delay at every register and macro clock pin of clk
    set count 0
    set worst 0.0
    set least ""
    set over {}
    foreach pin [all_registers -clock_pins -clock clk] {
      set late [late_arrival $scene clk $pin]
      if {$late eq ""} continue
      incr count
      if {$least eq "" || $late < $least} {
        set least $late
      }
      if {$late > $worst} {
        set worst $late
        set worst_pin [get_full_name $pin]
      }
      if {$late > $limit} {
        lappend over [list $late [get_full_name $pin]]
      }
    }
    if {!$count} {
      puts "clock insertion: $mode: no clock pin of clk was timed"
      incr failures
      continue
    }
    puts [format "clock insertion: %s: %d clock pins of clk, %.3f to %.3f ns, worst at %s, limit %.1f ns" \
      $mode $count $least $worst $worst_pin $limit]
    foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
      puts [format "clock insertion: %s: over the limit: %.3f ns at %s" $mode {*}$item]
    }
    if {[llength $over]} {
      puts "clock insertion: $mode: [llength $over] pins over the limit"
      incr failures
    }

    # fr_clk_int leaves the framer clock mux in u_core.u_framer_if, behind the divider except in
    # bist; its budget is the framer's port timing against fr_clk, so it is shown and never fails
    if {![llength [get_clocks -quiet fr_clk_int]]} {
      puts "clock insertion: $mode: fr_clk_int is not defined in this mode, where the framer clock mux passes clk"
    } else {
      set late {}
      foreach pin [all_registers -clock_pins -clock fr_clk_int] {
        set value [late_arrival $scene fr_clk_int $pin]
        if {$value ne ""} {
          lappend late $value
        }
      }
      if {[llength $late]} {
        puts [format "clock insertion: %s: fr_clk_int: %d clock pins, %.3f to %.3f ns from the clk pad, for information" \
          $mode [llength $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
      } else {
        puts "clock insertion: $mode: fr_clk_int: no clock pin was timed, for information"
      }
      puts "clock insertion: $mode: fr_clk_int is not held to the $limit ns limit, because it is the framer's own clock, whose budget is the port timing against fr_clk"
    }

    # other clocks generated from clk, shown for the record
    foreach clock [all_clocks] {
      set name [get_name $clock]
      if {$name in {clk fr_clk_int} || ![get_property $clock is_generated]} continue
      set late {}
      foreach pin [all_registers -clock_pins -clock $name] {
        set value [late_arrival $scene $name $pin]
        if {$value ne ""} {
          lappend late $value
        }
      }
      if {[llength $late]} {
        puts [format "clock insertion: %s: generated clock %s reaches its %d pins from the clk pad in %.3f to %.3f ns" \
          $mode $name [llength $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
      }
    }
  }

  # clock path slew, where the constraints limit it
  set constraints [read [open constraints/$mode.sdc]]
  foreach name [regexp -all -inline {source constraints/\S+\.sdc} $constraints] {
    append constraints [read [open [lindex $name 1]]]
  }
  if {![regexp {set_max_transition[^\n]*-clock_path} $constraints]} {
    puts "clock insertion: $mode $::flow_corner: the constraints set no slew limit on clock paths"
    continue
  }
  foreach corner [list $::flow_corner] {
    with_output_to_variable text {report_check_types -scenes ${mode}_$corner -max_slew -violators}
    set clock_pins 0
    foreach {all name} [regexp -all -line -inline {^(\S+/\S+)\s.*\(VIOLATED\)} $text] {
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [sta::is_clock $pin]} {
        incr clock_pins
        puts "clock insertion: $mode $corner: clock slew over its limit at $name"
      }
    }
    if {$clock_pins} {
      incr failures
    }
  }
}

if {$failures} {
  puts "clock insertion: FAIL"
  exit 1
}
puts "clock insertion: PASS"
