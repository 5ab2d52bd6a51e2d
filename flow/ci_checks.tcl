source flow/setup.tcl
read_stage
read_constraints

set block [ord::get_db_block]
set faults {}

# unconstrained endpoints, leaving out the ports that carry a generated clock
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
set clock_ports [lmap clock [all_clocks] {
  lmap source [get_property $clock sources] {get_full_name $source}
}]
set clock_ports [concat {*}$clock_ports]
set listing 0
foreach line [split $report "\n"] {
  if {[string match "*unconstrained endpoint*" $line]} {
    set listing 1
  } elseif {$listing && [string match "  *" $line]} {
    set endpoint [string trim $line]
    if {$endpoint ni $clock_ports} {
      lappend faults "unconstrained endpoint $endpoint"
    }
  } else {
    set listing 0
  }
}

# macros: placed and fixed inside the core, on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] {}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement}]} {
  lappend faults "check_placement failed"
}

# supplies: every supply pin on a net, and each net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS IOVDD IOVSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals}]} {
    lappend faults "supply net $net is not one connected grid"
  }
}

foreach fault [lrange $faults 0 49] {
  puts "ci check: $fault"
}
if {[llength $faults]} {
  error "ci checks: [llength $faults] faults in [file tail $::env(SDC_FILE)]"
}
puts "ci checks: clean in [file tail $::env(SDC_FILE)]"
