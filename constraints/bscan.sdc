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

# boundary scan runs with test_mode low
set_case_analysis 0 [get_ports test_mode]
# and scan_en low
set_case_analysis 0 [get_ports scan_en]
# the mbist instruction is not loaded, so both clock muxes pass their functional clock
set_case_analysis 0 [get_pins {u_core.u_mbist.bist_clk_sel$*/Q}]

source constraints/common.sdc
source constraints/utopia_crossing.sdc
source /opt/signoff/sdc.tcl
source constraints/ports.sdc

# every functional pin against tck, as the board tester drives and samples it
set board_clock [list -clock tck]
set board_inputs [concat $framer_inputs $utopia_inputs]
set board_outputs [concat $framer_outputs $utopia_outputs]
set_input_delay {*}$board_clock -max 40 $board_inputs
set_input_delay {*}$board_clock -min 0 $board_inputs
set_output_delay {*}$board_clock -max 40 $board_outputs
set_output_delay {*}$board_clock -min 0 $board_outputs

# bscan is timed for extest, where input cells feed the core from their update stage and output cells drive the pads; sample/preload leaves the chip functional, which func times
set_case_analysis 1 [get_pins {u_tap.extest$*/Q}]
# extest selects the boundary register
set_case_analysis 1 [get_pins {u_tap.boundary_select$*/Q}]

# in extest the update stages are the only tck launch into the framer and utopia domains; bound that crossing (tck to clk is bounded in common.sdc)
set_max_delay 10 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {fr_clk_int utp_clk}]
# no hold check on that crossing
set_false_path -hold -from [get_clocks tck] -to [get_clocks {fr_clk_int utp_clk}]
