source flow/setup.tcl
read_stage
source flow/scenes.tcl

read_modes {func bist shift bscan}
estimate_parasitics -placement

repair_design
repair_timing -setup
# hold into the srams needs a margin of about 0.1 ns
repair_timing -hold -hold_margin 0.1

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_stage

report_scenes repair_cts
