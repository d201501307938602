# Fabric pass-through

set fabric_clock [at_mean_arrival dfab_clk]

# Budget the bus input and the synchronous reset
set_input_delay {*}$fabric_clock -max 690 [get_ports {dfab_in* dfab_rst_n}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {dfab_in* dfab_rst_n}]

# Budget the bus output
set_output_delay {*}$fabric_clock -max 625 [get_ports dfab_out*]
set_output_delay {*}$fabric_clock -min 0 [get_ports dfab_out*]
