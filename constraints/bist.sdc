# clk
create_clock -name clk -period 10 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# the mbist instruction switches the framer clock mux to clk, so fr_clk_int and fr_clk run at clk
create_generated_clock -name fr_clk_int -source [get_ports clk] -divide_by 1 \
  [get_pins {u_core.u_framer_if.u_clock_mux.u_cell/X}]
create_generated_clock -name fr_clk -source [get_pins {u_core.u_framer_if.u_clock_mux.u_cell/X}] \
  -master_clock fr_clk_int -divide_by 1 [get_ports fr_clk]
set_clock_uncertainty -setup 0.3 [get_clocks {fr_clk_int fr_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {fr_clk_int fr_clk}]

# utp_clk reaches only its pad's boundary cell while the mux passes clk
create_clock -name utp_clk -period 20 [get_ports utp_clk]
set_clock_uncertainty 0.6 [get_clocks utp_clk]

# bist runs with test_mode low
set_case_analysis 0 [get_ports test_mode]
# and scan_en low
set_case_analysis 0 [get_ports scan_en]
# the mbist instruction holds bist_clk_sel high, so both cell buffer ports and the framer side run on clk
set_case_analysis 1 [get_pins {u_core.u_mbist.bist_clk_sel$*/Q}]
# the tap holds the mbist instruction, not extest
set_case_analysis 0 [get_pins {u_tap.extest$*/Q}]
# the tap holds bypass, idcode or mbist here, so the boundary register neither captures nor shifts
set_case_analysis 0 [get_pins {u_tap.boundary_select$*/Q}]

source constraints/common.sdc
source /opt/signoff/sdc.tcl
source constraints/ports.sdc
source constraints/functional_ports.sdc

# bist_hold keeps every framer and utopia register in reset for the whole of bist (asserted in ima_clock_reset, property bist_holds_functional_domains), so port paths get two cycles
set_multicycle_path 2 -setup -from [concat $framer_inputs $utopia_inputs]
# hold stays at the launch edge for those inputs
set_multicycle_path 1 -hold -from [concat $framer_inputs $utopia_inputs]
# the output registers are held at their reset value in bist, so port paths get two cycles
set_multicycle_path 2 -setup -to [concat $framer_outputs $utopia_outputs]
# hold stays at the launch edge for those outputs, counted in the capturing clock at the pins
set_multicycle_path 1 -hold -end -to [concat $framer_outputs $utopia_outputs]
