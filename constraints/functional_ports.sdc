# framer bus against the forwarded clock at its pin
set_input_delay -clock fr_clk -max 10 $framer_inputs
set_input_delay -clock fr_clk -min 0 $framer_inputs
set_output_delay -clock fr_clk -max 7 $framer_outputs
set_output_delay -clock fr_clk -min 0 $framer_outputs

# utopia bus against utp_clk
set utopia_clock [list -clock utp_clk]
set_input_delay {*}$utopia_clock -max 9 $utopia_inputs
set_input_delay {*}$utopia_clock -min 0 $utopia_inputs
set_output_delay {*}$utopia_clock -max 8 $utopia_outputs
set_output_delay {*}$utopia_clock -min 0 $utopia_outputs
