source flow/setup.tcl
read_stage
source flow/scenes.tcl

# setup on the extracted routes in every mode, with a margin for the metal fill to come
read_modes {func bist shift bscan}
read_extraction {func bist shift bscan} [file rootname $::env(STAGE_OUT)]_routed
report_scenes eco_setup_before

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.3
detailed_placement
global_route -end_incremental
set reports [file dirname $::env(STAGE_OUT)]
detailed_route -output_drc $reports/violations.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
check_antennas
check_placement -verbose

write_stage

read_extraction {func bist shift bscan} [file rootname $::env(STAGE_OUT)]
report_scenes eco_setup
