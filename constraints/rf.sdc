# RF sample interface

# Time the samples at the rf_clk pin
set_input_delay -clock rf_clk -max 14000 [get_ports {rx_valid rx_ant*}]
set_input_delay -clock rf_clk -min 1000 [get_ports {rx_valid rx_ant*}]
