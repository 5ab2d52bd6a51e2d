source flow/setup.tcl
read_stage
source flow/scenes.tcl
read_modes {func bist shift bscan}

set reports [file dirname $::env(STAGE_OUT)]
detailed_route -output_drc $reports/violations.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
check_antennas

# the extraction drops the router's patches, so the database is written first
write_stage

read_extraction {func bist shift bscan} [file rootname $::env(STAGE_OUT)]
report_scenes detail_route
