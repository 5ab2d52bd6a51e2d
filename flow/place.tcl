source flow/setup.tcl
read_stage
read_constraints

# the nets between pads and ports are the board's, so nothing goes on them
set_dont_touch [get_nets -of_objects [get_ports *]]

# buffering of long nets, slew and fanout before legalizing
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

write_stage
