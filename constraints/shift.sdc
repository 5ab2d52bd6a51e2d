# clk at the shift rate
create_clock -name clk -period 40 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# test mode puts clk on the framer clock mux, and the pad forwards it
create_generated_clock -name fr_clk -source [get_ports clk] -divide_by 1 [get_ports fr_clk]
set_clock_uncertainty -setup 0.3 [get_clocks fr_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fr_clk]

# utp_clk reaches only its pad's boundary cell while the mux passes clk
create_clock -name utp_clk -period 20 [get_ports utp_clk]
set_clock_uncertainty 0.6 [get_clocks utp_clk]

# scan shift and capture, with scan_en left free
set_case_analysis 1 [get_ports test_mode]
# the tester holds trst_n low during scan test, so extest is low
set_case_analysis 0 [get_pins {u_tap.extest$*/Q}]
# the tap holds bypass, idcode or mbist here, so the boundary register neither captures nor shifts
set_case_analysis 0 [get_pins {u_tap.boundary_select$*/Q}]
# and the instruction is idcode, so the boundary register neither captures nor updates
set_case_analysis 1 [get_pins {u_tap.instruction*0*$*/Q}]
# idcode has bit 1 low
set_case_analysis 0 [get_pins {u_tap.instruction*1*$*/Q}]
# idcode has bit 2 low
set_case_analysis 0 [get_pins {u_tap.instruction*2*$*/Q}]
# idcode has bit 3 low
set_case_analysis 0 [get_pins {u_tap.instruction*3*$*/Q}]
# and the tap stays in test-logic-reset, state code 0
set_case_analysis 0 [get_pins {u_tap.state*$*/Q}]

source constraints/common.sdc
source /opt/signoff/sdc.tcl
source constraints/ports.sdc

# every other pin against clk
set test_clock [list -clock clk]
set shift_inputs [concat $framer_inputs $utopia_inputs [get_ports scan_en]]
set shift_outputs [concat $framer_outputs $utopia_outputs]
set_input_delay {*}$test_clock -max 10 $shift_inputs
set_input_delay {*}$test_clock -min 0 $shift_inputs
set_output_delay {*}$test_clock -max 10 $shift_outputs
set_output_delay {*}$test_clock -min 0 $shift_outputs
