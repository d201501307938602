# AHB-Lite slave

set bus_clock [at_mean_arrival hclk]
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst*
                           ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata* hresetn}]
set bus_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# Budget the requests and the reset
set_input_delay {*}$bus_clock -max 2250 $bus_inputs
set_input_delay {*}$bus_clock -min 0 $bus_inputs

# Budget the responses
set_output_delay {*}$bus_clock -max 2250 $bus_outputs
set_output_delay {*}$bus_clock -min 0 $bus_outputs
