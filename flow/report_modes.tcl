source flow/setup.tcl
read_stage
source flow/scenes.tcl
read_modes [list $::env(MODE)]

switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    read_extraction [list $::env(MODE)] [file rootname $::env(STAGE_IN)]_$::env(MODE)
  }
}
report_scenes [file rootname [file tail $::env(STAGE_IN)]]
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
