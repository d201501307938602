name,figure,value
walpolar_dfe,bench_fft2048_cycles,5709
walpolar_dfe,bench_rate100_peak_fill,510
walpolar_dfe,cell_area_um2,9157.16
walpolar_dfe,core_area_um2,30027.7
walpolar_dfe,die_area_um2,31552.9
walpolar_dfe,excepted_endpoints,2518
walpolar_dfe,exceptions,41
walpolar_dfe,hold_slack_ns,0.006573
walpolar_dfe,max_delays_ns,4.058
walpolar_dfe,period_ns,0.904224
walpolar_dfe,power_mw,75.7914
walpolar_dfe,setup_slack_ns,0.027286
walpolar_dfe,synth_cells,51106
walpolar_dfe,timed_endpoints,84390
walpolar_dfe,wire_length_um,527897
