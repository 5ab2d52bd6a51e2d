source flow/setup.tcl
read_stage
source flow/scenes.tcl
read_modes {func bist shift bscan}

# each port's pin lies on its pad's own pin, so the nets between them need no wire; as special
# nets the routers leave them alone instead of dropping a single via onto the wide pad pin
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      $net setSpecial
    }
  }
}

# signals and clocks on Metal2 to Metal5, Metal1 for pin access only
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
# pin access and the followpin rails crowd the lower layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set reports [file dirname $::env(STAGE_OUT)]
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_scenes global_route_before_repair

# repair on the routed estimate
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas
check_placement -verbose
estimate_parasitics -global_routing

write_stage

report_scenes global_route
