source flow/setup.tcl
read_stage
read_constraints

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
