source flow/setup.tcl
read_stage
source flow/scenes.tcl

# setup is repaired under the bist constraints alone: the same sram and reset paths run at 10 ns there,
# while in func some boundary register paths from the framer inputs miss by far more than any repair
# gives, and a repair that goes by the worst end stops on them; the margin is for the metal fill to come
read_modes {bist}
read_extraction {bist} [file rootname $::env(STAGE_OUT)]_routed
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

read_extraction {bist} [file rootname $::env(STAGE_OUT)]
report_scenes eco_setup
