Walpolar-DFE pin order
======================

This page is generated from the pin file ``constraints/pins.csv`` by ``flow/pin_order.py``. Do not edit it by
hand: ``make doc/pin_order.rst`` rewrites it. The pin file holds the pins of the final layout of commit 51ee1b5
(release 1.2). The floorplan places every pin from it, and ``make pin-order-check`` compares each final
layout and this page with it.

The block has 870 signal pins: 187 on the north edge, 288 on the east edge, 105 on the south edge and 290
on the west edge. The supply pins VDD and VSS are the M8 straps that the integration notes describe.

A position is the centre of the pin shape, in um from the lower left corner of the die. The pin
shapes themselves are in the abstract of the hand-off views. Rows are in order along each edge, west
to east on the north and south edges and south to north on the east and west edges.

A bus run such as ``el_data[0:63]`` lists its bits in that order, from the first bit named to the
last: the first bit lies at the position given, and each following bit lies one step further along
the edge, at the same distance from it. Bits that do not fall on a regular step have rows of their
own.

================= ====== ===== ===== ================== ========= ================
Pin               Dir    Edge  Layer Position x, y (um) Step (um) Interface
================= ====== ===== ===== ================== ========= ================
ahb_htrans[0]     input  north M5    0.732, 159.258               AHB-Lite
ahb_hprot[3]      input  north M5    0.828, 159.258               AHB-Lite
ahb_hprot[2]      input  north M5    0.924, 159.258               AHB-Lite
hresetn           input  north M5    29.916, 159.258              AHB-Lite
ahb_haddr[0:11]   input  north M5    51.804, 159.258    0.096     AHB-Lite
ahb_hwrite        input  north M5    54.396, 159.258              AHB-Lite
ahb_htrans[1]     input  north M5    54.780, 159.258              AHB-Lite
ahb_hsel          input  north M5    54.876, 159.258              AHB-Lite
ahb_hready        input  north M5    55.356, 159.258              AHB-Lite
ahb_hsize[1]      input  north M5    55.452, 159.258              AHB-Lite
ahb_hsize[0]      input  north M5    55.644, 159.258              AHB-Lite
ahb_hsize[2]      input  north M5    55.740, 159.258              AHB-Lite
ahb_hreadyout     output north M5    55.836, 159.258              AHB-Lite
hclk              input  north M5    56.508, 159.258              AHB-Lite
ahb_hresp         output north M5    56.604, 159.258              AHB-Lite
ahb_hrdata[0:31]  output north M5    69.468, 159.258    0.096     AHB-Lite
el_valid          output north M5    77.820, 159.258              element link
el_ready          input  north M5    78.972, 159.258              element link
ahb_hwdata[0:31]  input  north M5    79.068, 159.258    0.096     AHB-Lite
core_clk_out      output north M5    90.780, 159.258              element link
el_tag[0:23]      output north M5    131.772, 159.258   0.096     element link
el_data[0:63]     output north M5    138.876, 159.258   0.096     element link
ahb_hprot[1]      input  north M5    196.476, 159.258             AHB-Lite
ahb_hprot[0]      input  north M5    196.572, 159.258             AHB-Lite
ahb_hmastlock     input  north M5    196.668, 159.258             AHB-Lite
ahb_hburst[2]     input  north M5    196.764, 159.258             AHB-Lite
ahb_hburst[1]     input  north M5    197.244, 159.258             AHB-Lite
ahb_hburst[0]     input  north M5    197.340, 159.258             AHB-Lite
dfab_out[0:10]    output east  M4    198.030, 3.228     0.528     pass-through out
dfab_out[11:28]   output east  M4    198.030, 9.084     0.528     pass-through out
dfab_out[29:45]   output east  M4    198.030, 18.636    0.528     pass-through out
dfab_out[46:63]   output east  M4    198.030, 27.660    0.528     pass-through out
dfab_out[64:80]   output east  M4    198.030, 37.212    0.528     pass-through out
dfab_out[81:98]   output east  M4    198.030, 46.236    0.528     pass-through out
dfab_out[99:115]  output east  M4    198.030, 55.788    0.528     pass-through out
dfab_out[116:132] output east  M4    198.030, 64.812    0.528     pass-through out
dfab_out[133:150] output east  M4    198.030, 73.836    0.528     pass-through out
dfab_out[151:167] output east  M4    198.030, 83.388    0.528     pass-through out
dfab_out[168:185] output east  M4    198.030, 92.412    0.528     pass-through out
dfab_out[186:202] output east  M4    198.030, 101.964   0.528     pass-through out
dfab_out[203:220] output east  M4    198.030, 110.988   0.528     pass-through out
dfab_out[221:237] output east  M4    198.030, 120.540   0.528     pass-through out
dfab_out[238:254] output east  M4    198.030, 129.564   0.528     pass-through out
dfab_out[255:272] output east  M4    198.030, 138.588   0.528     pass-through out
dfab_out[273:287] output east  M4    198.030, 148.140   0.528     pass-through out
scan_en           input  south M5    0.732, 0.042                 clocks and test
rx_ant0_i[0:15]   input  south M5    26.748, 0.042      0.096     RF samples
rx_ant1_i[0:15]   input  south M5    31.068, 0.042      0.096     RF samples
rx_valid          input  south M5    33.756, 0.042                RF samples
rx_ant0_q[0:15]   input  south M5    35.772, 0.042      0.096     RF samples
rx_ant1_q[0:15]   input  south M5    43.452, 0.042      0.096     RF samples
rf_rst_n          input  south M5    51.420, 0.042                RF samples
rf_clk            input  south M5    55.548, 0.042                RF samples
scan_clk          input  south M5    56.988, 0.042                clocks and test
test_mode         input  south M5    57.084, 0.042                clocks and test
scan_in[0:15]     input  south M5    57.180, 0.042      0.096     clocks and test
scan_out[0:15]    output south M5    58.716, 0.042      0.096     clocks and test
core_rst_n        input  south M5    77.052, 0.042                clocks and test
pll_fast_clk      input  south M5    98.556, 0.042                clocks and test
pll_slow_clk      input  south M5    99.516, 0.042                clocks and test
dfab_in[0:10]     input  west  M4    0.042, 3.228       0.528     pass-through in
dfab_in[11:17]    input  west  M4    0.042, 9.084       0.528     pass-through in
dfab_clk          input  west  M4    0.042, 12.636                pass-through in
dfab_in[18:28]    input  west  M4    0.042, 12.780      0.528     pass-through in
dfab_in[29:33]    input  west  M4    0.042, 18.636      0.528     pass-through in
dfab_rst_n        input  west  M4    0.042, 20.892                pass-through in
dfab_in[34:45]    input  west  M4    0.042, 21.276      0.528     pass-through in
dfab_in[46:63]    input  west  M4    0.042, 27.660      0.528     pass-through in
dfab_in[64:80]    input  west  M4    0.042, 37.212      0.528     pass-through in
dfab_in[81:98]    input  west  M4    0.042, 46.236      0.528     pass-through in
dfab_in[99:115]   input  west  M4    0.042, 55.788      0.528     pass-through in
dfab_in[116:132]  input  west  M4    0.042, 64.812      0.528     pass-through in
dfab_in[133:150]  input  west  M4    0.042, 73.836      0.528     pass-through in
dfab_in[151:167]  input  west  M4    0.042, 83.388      0.528     pass-through in
dfab_in[168:185]  input  west  M4    0.042, 92.412      0.528     pass-through in
dfab_in[186:202]  input  west  M4    0.042, 101.964     0.528     pass-through in
dfab_in[203:220]  input  west  M4    0.042, 110.988     0.528     pass-through in
dfab_in[221:237]  input  west  M4    0.042, 120.540     0.528     pass-through in
dfab_in[238:254]  input  west  M4    0.042, 129.564     0.528     pass-through in
dfab_in[255:272]  input  west  M4    0.042, 138.588     0.528     pass-through in
dfab_in[273:287]  input  west  M4    0.042, 148.140     0.528     pass-through in
================= ====== ===== ===== ================== ========= ================
