source flow/setup.tcl
read_stage

# plain fill cells only: the decap cells break the kit's Metal1 spacing rule
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# metal fill is drawn into the GDS alone (flow/fill.py), so the database carries none

write_stage

# the nets between pads and ports have no wire, since each port's pin lies on its pad's pin,
# so the extraction is told to keep its result over those opens
set base [file rootname $::env(STAGE_OUT)]
extract_parasitics -allow_connection_faults -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $base.spef
