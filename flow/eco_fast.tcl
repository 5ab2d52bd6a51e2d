source flow/setup.tcl
read_stage
source flow/scenes.tcl
read_modes {func shift bscan}
set base [file rootname $::env(STAGE_OUT)]
read_extraction {func shift bscan} ${base}_routed
report_scenes eco_fast_before

# last hold misses on the extracted routes at the fast corner, after the slow corner's round (the
# stage eco); setup at the fast corner has over 5 ns in hand, and the few cells added here cost the
# slow corner's setup little, which stage-timing and sign-off read; the touched nets are routed again
global_route -start_incremental
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
set reports [file dirname $::env(STAGE_OUT)]
detailed_route -output_drc $reports/violations.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
check_antennas
check_placement -verbose

write_stage

read_extraction {func shift bscan} $base
report_scenes eco_fast
