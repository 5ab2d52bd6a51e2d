source flow/setup.tcl
read_stage
source flow/scenes.tcl
read_modes {func bist shift bscan}
set base [file rootname $::env(STAGE_OUT)]
read_extraction {func bist shift bscan} ${base}_routed
report_scenes eco_before

# last hold misses on the extracted routes at the slow corner, where the framer inputs' first
# registers see the most clock latency against the pin budget, keeping 0.1 ns of setup in hand for
# sign-off's own extraction; then the slew and setup that the fast corner's hold cells cost here,
# and only the touched nets are routed again
global_route -start_incremental
repair_timing -hold -hold_margin 0.05 -setup_margin 0.1
repair_design
repair_timing -setup -setup_margin 0.05
detailed_placement
global_route -end_incremental
set reports [file dirname $::env(STAGE_OUT)]
detailed_route -output_drc $reports/violations.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
check_antennas
check_placement -verbose

write_stage

read_extraction {func bist shift bscan} $base
report_scenes eco
