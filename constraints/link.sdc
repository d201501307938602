# Element link

set link_clock [at_mean_arrival core_clk]

# Budget the modem's ready
set_input_delay {*}$link_clock -max 400 [get_ports el_ready]
set_input_delay {*}$link_clock -min 0 [get_ports el_ready]

# Budget the offered words
set_output_delay {*}$link_clock -max 450 [get_ports {el_valid el_data* el_tag*}]
set_output_delay {*}$link_clock -min 0 [get_ports {el_valid el_data* el_tag*}]
