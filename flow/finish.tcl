source flow/setup.tcl
read_stage

# plain fill cells only: the decap cells break the kit's Metal1 spacing rule
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# metal fill for the density rules, over the whole die inside the seal ring and its keep-out
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set margin 60
density_fill -rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/fill.json -area [list \
  [expr {[$die xMin] / $dbu + $margin}] [expr {[$die yMin] / $dbu + $margin}] \
  [expr {[$die xMax] / $dbu - $margin}] [expr {[$die yMax] / $dbu - $margin}]]

write_stage

# the nets between pads and ports have no wire, since each port's pin lies on its pad's pin,
# so the extraction is told to keep its result over those opens
set base [file rootname $::env(STAGE_OUT)]
extract_parasitics -allow_connection_faults -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $base.spef
