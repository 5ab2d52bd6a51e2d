# board side of every port
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10 [all_outputs]
# the board load and the pad's own pin lie above the output pads' Liberty limit, inside their delay tables
set_max_capacitance 11 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# tck
create_clock -name tck -period 100 [get_ports tck]
set_clock_uncertainty -setup 0.3 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# the reset pins end on reset synchronizers and on the tap, so they keep only a bound
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock tck [get_ports trst_n]
set_max_delay 10 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
# no hold check on the asynchronous reset pins
set_false_path -hold -from [get_ports {rst_n trst_n}]

# spi pins are oversampled by clk through two-stage synchronizers
set_input_delay 0 -clock clk [get_ports {spi_sck spi_cs_n spi_mosi}]
set_max_delay 10 -ignore_clock_latency -from [get_ports {spi_sck spi_cs_n spi_mosi}]
# no hold check on the oversampled spi inputs
set_false_path -hold -from [get_ports {spi_sck spi_cs_n spi_mosi}]
# spi_miso is sampled by the master a full sck phase after it changes
set_max_delay 10 -ignore_clock_latency -to [get_ports spi_miso]
# no hold check on spi_miso, for the same reason
set_false_path -hold -to [get_ports spi_miso]

# clk to tck crosses only through synchronizers (mbist status)
set_max_delay 10 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# tck to clk crosses only through synchronizers (mbist start)
set_max_delay 10 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# no hold check across the clk and tck synchronizers
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# no hold check across the tck and clk synchronizers
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
