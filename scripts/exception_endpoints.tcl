source flow/setup.tcl
read_stage
source flow/scenes.tcl

# every exception call is recorded with its constraint line; false and multicycle paths are held
# back, so that each one is counted on all the paths it names, while the delay bounds are applied
# because a port that only a bound constrains has no timed path without it
set path_exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set listed {set_case_analysis set_disable_timing}
set applied {set_max_delay set_min_delay set_case_analysis set_disable_timing}
set calls {}
set failures 0
set exception_lines {}
set case_lines {}

# the constraint file and line of a call; commands of the top file are evaluated one by one
# without a line of their own, so these give their text, which is found in the file later
proc call_site {command} {
  for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [string match *.sdc [dict get $frame file]]} {
      return [list [file tail [dict get $frame file]] [dict get $frame line]]
    }
    if {[dict exists $frame cmd] && [lindex [split [string trim [dict get $frame cmd]]] 0] eq $command} {
      return [list text [plain_text [dict get $frame cmd]]]
    }
  }
  return {}
}

proc plain_text {text} {
  regsub -all {\\\n} $text " " text
  return [join [regexp -all -inline {\S+} $text]]
}

proc record_call {command apply args} {
  lappend ::calls [list $::reading $command [call_site $command] $args]
  if {$apply} {
    real_$command {*}$args
  }
}

foreach command [concat $path_exceptions $listed] {
  set origin [namespace origin $command]
  rename $origin ::real_$command
  catch {rename ::$command {}}
  set apply [expr {$command in $applied}]
  interp alias {} ::$command {} record_call $command $apply
  if {$origin ne "::$command"} {
    interp alias {} $origin {} record_call $command $apply
  }
}

set modes {func bist shift bscan}
set reading ""
rename read_sdc real_read_sdc
proc read_sdc {args} {
  set ::reading [file rootname [file tail [lindex $args end]]]
  uplevel 1 [list real_read_sdc {*}$args]
}
read_modes $modes

# the exception commands of a constraint file and of the files it sources, from their text
proc written_exceptions {file} {
  set found {}
  set handle [open $file]
  set text [read $handle]
  close $handle
  set number 0
  set command ""
  foreach line [split $text \n] {
    incr number
    if {$command eq ""} {
      set start $number
    }
    append command [string trimright $line \\] " "
    if {[string index $line end] eq "\\"} continue
    set word [lindex [regexp -inline {^\s*(\S+)} $command] 1]
    if {$word in [concat $::path_exceptions $::listed]} {
      lappend found [list [file tail $file] $start $word [plain_text $command]]
    } elseif {$word eq "source" && [string match constraints/* [lindex $command 1]]} {
      lappend found {*}[written_exceptions [lindex $command 1]]
    }
    set command ""
  }
  return $found
}

# names of a list of objects, the first few of a long one
proc object_names {objects} {
  set names [lmap object $objects {get_full_name $object}]
  if {[llength $names] > 4} {
    return "[join [lrange $names 0 2]] and [expr {[llength $names] - 3}] more"
  }
  return [join $names]
}

# the path filter of an exception's arguments, or an error for an argument it does not know
proc path_filter {command arguments} {
  set filter {}
  set values 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word]} {
      lappend filter $word [lindex $arguments [incr index]]
    } elseif {$word in {-setup -hold -start -end -rise -fall -ignore_clock_latency}} {
      continue
    } elseif {$word in {-comment}} {
      incr index
    } elseif {[string is double -strict $word] && $command ne "set_false_path" && !$values} {
      incr values
    } else {
      error "argument $word of $command is not known here"
    }
  }
  if {$command ne "set_false_path" && !$values} {
    error "$command has no value"
  }
  return $filter
}

foreach mode $modes {
  set_mode $mode
  set scene ${mode}_$::flow_corner

  # each call is matched to its line, and each exception line of the text to a call
  set written [written_exceptions constraints/$mode.sdc]
  set used {}
  set sites {}
  foreach call $calls {
    lassign $call reading command site arguments
    if {$reading ne $mode} continue
    set where ""
    foreach entry $written {
      lassign $entry file line kind text
      if {$kind ne $command || [dict exists $used $file:$line]} continue
      if {$site eq [list $file $line] || ($file eq "$mode.sdc" && $site eq [list text $text])} {
        set where $file:$line
        dict set used $where 1
        break
      }
    }
    if {$where eq ""} {
      puts "exception endpoints: $mode: $command $arguments was not found in the constraint text"
      incr failures
    }
    lappend sites $where
  }
  foreach entry $written {
    lassign $entry file line kind
    if {![dict exists $used $file:$line]} {
      puts "exception endpoints: $mode: $kind at $file:$line was not read"
      incr failures
    }
  }

  set total 0
  set distinct {}
  set cases 0
  set index 0
  foreach call $calls {
    lassign $call reading command site arguments
    if {$reading ne $mode} continue
    set where [lindex $sites $index]
    incr index
    if {$command in $listed} {
      set described [lmap argument $arguments {
        expr {[catch {object_names $argument} names] ? $argument : $names}
      }]
      puts [format "exception endpoints: %s: %-24s %-19s %6s  %s" $mode $where $command - [join $described]]
      dict set case_lines $where 1
      incr cases
      continue
    }
    if {$command eq "set_clock_groups"} {
      puts "exception endpoints: $mode: $where: $command is not counted here"
      incr failures
      continue
    }
    if {[catch {path_filter $command $arguments} filter]} {
      puts "exception endpoints: $mode: $where: $filter"
      incr failures
      continue
    }

    # endpoints of the timed paths, late and early, that the exception's own filter keeps
    set ends [find_timing_paths -path_delay min_max -scenes $scene -group_path_count 100000000 \
      -endpoint_path_count 1 {*}$filter]
    set pins {}
    foreach end $ends {
      dict set pins [get_full_name [get_property $end endpoint]] 1
    }
    set count [dict size $pins]
    dict set exception_lines $where 1
    set total [expr {$total + $count}]
    set distinct [dict merge $distinct $pins]
    set described [lmap {option objects} $filter {string cat "$option [object_names $objects]"}]
    puts [format "exception endpoints: %s: %-24s %-19s %6d  %s" $mode $where $command $count [join $described]]
    if {!$count} {
      puts "exception endpoints: $mode: $where reaches no endpoint"
      incr failures
    }
  }
  puts [format "exception endpoints: %s: %d summed over its exceptions, %d distinct, %d lines of case analysis or disabled arcs" \
    $mode $total [dict size $distinct] $cases]
  dict set totals $mode $total
}

puts [format "exception endpoints: all modes: %d summed, over %d path exception lines; %d lines of case analysis or disabled arcs" \
  [tcl::mathop::+ {*}[dict values $totals]] [dict size $exception_lines] [dict size $case_lines]]
if {$failures} {
  puts "exception endpoints: FAIL"
  exit 1
}
puts "exception endpoints: PASS"
