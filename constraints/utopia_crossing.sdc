# clk to utp_clk crosses through gray pointers and two-stage synchronizers
set_max_delay 10 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks utp_clk]
# utp_clk to clk crosses the same way
set_max_delay 10 -ignore_clock_latency -from [get_clocks utp_clk] -to [get_clocks clk]
# no hold check across the utopia synchronizers
set_false_path -hold -from [get_clocks clk] -to [get_clocks utp_clk]
# no hold check across the utopia synchronizers, other way
set_false_path -hold -from [get_clocks utp_clk] -to [get_clocks clk]
