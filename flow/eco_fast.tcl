source flow/setup.tcl
read_stage
source flow/scenes.tcl
read_modes {func bist shift bscan}
set base [file rootname $::env(STAGE_OUT)]
read_extraction {func bist shift bscan} ${base}_routed
report_scenes eco_fast_before

# hold misses on the extracted routes at the fast corner, ahead of the slow corner's last round
# (the stage eco), which mends the slew and setup that these cells cost at the slow corner. The
# margin covers sign-off's delay calculation, which gave the utp_clk tree up to 0.13 ns more
# latency at this corner than the flow's; the touched nets are routed again
global_route -start_incremental
repair_timing -hold -hold_margin 0.15
detailed_placement
global_route -end_incremental
set reports [file dirname $::env(STAGE_OUT)]
detailed_route -output_drc $reports/violations.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
check_antennas
check_placement -verbose

write_stage

read_extraction {func bist shift bscan} $base
report_scenes eco_fast
