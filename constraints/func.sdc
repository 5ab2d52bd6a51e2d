# clk
create_clock -name clk -period 10 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# framer clock, divided from clk behind the clock mux and forwarded on fr_clk
create_generated_clock -name fr_clk_int -source [get_ports clk] -divide_by 2 \
  [get_pins {u_core.u_framer_if.u_clock_mux.u_cell/X}]
create_generated_clock -name fr_clk -source [get_pins {u_core.u_framer_if.u_clock_mux.u_cell/X}] \
  -master_clock fr_clk_int -divide_by 1 [get_ports fr_clk]
set_clock_uncertainty -setup 0.3 [get_clocks {fr_clk_int fr_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {fr_clk_int fr_clk}]

# utp_clk
create_clock -name utp_clk -period 20 [get_ports utp_clk]
set_clock_uncertainty 0.6 [get_clocks utp_clk]

# functional mode has test_mode low
set_case_analysis 0 [get_ports test_mode]
# and scan_en low
set_case_analysis 0 [get_ports scan_en]
# the mbist instruction is not loaded, so both clock muxes pass their functional clock
set_case_analysis 0 [get_pins {u_core.u_mbist.bist_clk_sel$*/Q}]
# the tap is in bypass or idcode, so the pads are driven from the core
set_case_analysis 0 [get_pins {u_tap.extest$*/Q}]
# the tap holds bypass, idcode or mbist here, so the boundary register neither captures nor shifts
set_case_analysis 0 [get_pins {u_tap.boundary_select$*/Q}]

source constraints/common.sdc
source constraints/utopia_crossing.sdc
source /opt/signoff/sdc.tcl
source constraints/ports.sdc
source constraints/functional_ports.sdc
