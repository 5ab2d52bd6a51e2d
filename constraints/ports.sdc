set framer_inputs [get_ports {fr_rx_data[*] fr_rx_link[*] fr_rx_valid fr_rx_alarm fr_tx_req fr_tx_link[*]}]
set framer_outputs [get_ports {fr_tx_data[*]}]
set utopia_inputs [get_ports {utp_rx_enb_n utp_rx_addr[*] utp_tx_data[*] utp_tx_soc utp_tx_enb_n utp_tx_addr[*]}]
set utopia_outputs [get_ports {utp_rx_data[*] utp_rx_soc utp_rx_clav utp_tx_clav}]
set test_inputs [get_ports {test_mode scan_en}]

# tap pins against tck
set tap_clock [list -clock tck]
set_input_delay {*}$tap_clock -max 40 [get_ports {tdi tms}]
set_input_delay {*}$tap_clock -min 0 [get_ports {tdi tms}]
set_output_delay {*}$tap_clock -max 40 [get_ports tdo]
set_output_delay {*}$tap_clock -min 0 [get_ports tdo]
