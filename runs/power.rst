Power on the workload
=====================

The sign-off command measures power on the workload run (wide mode at SS, 2,048 points at 30.72 MS/s,
three symbols, 236.6 us) of the final netlist with extracted parasitics, and writes one row for each
instance. ``make power-report`` reads that table and adds it up by group, by unit, by Vt for leakage, and
for each macro and the gates of its clock pins. It reads the power folder of the last ``make signoff``
(``build/signoff/walpolar_dfe/power``), or the folder that ``POWER_DIR`` names, and puts an earlier run's
figures beside it where ``POWER_BASE`` names that run's folder. The specification's macro powers are
constants that the command adds to each macro, so the report takes them from the sign-off limits and
shows them apart from the table. The table has one row for each instance, so a macro's two clock pins
show as one macro row, and as the rows of their two gates once they are gated.

Release 1.1 baseline
--------------------

Run ``power_r11``: ``signoff run --only power`` on the release 1.1 layout (design commit dbbc1d7, the
same final DEF as the release run), 905 s at 6 threads. The command gives power_mw = 187.03, as in the
release run.

.. code-block:: text

   Total                                           mW
   sign-off power_mw                          187.026
   specification's macro powers                55.000
   per-instance table                         132.026
     internal                                 123.209
     switching                                  5.166
     leakage                                    3.650

   Group                                           mW       cells
   macros, Liberty power                      115.898          22
   clock mux                                    0.013           3
   register clock gates                         0.255         247
   clock tree buffers                           5.924         895
   registers                                    7.250       10823
   hold cells                                   0.255        3228
   port buffers                                 0.152         562
   scan enable tree                             0.001         277
   combinational                                2.278       43795

The macros' own Liberty power is 115.9 mW: 6.08 mW for each bank macro, 3.10 for each capture and
twiddle macro. Almost all of it is internal power of the clock pins, which the macros' Liberty charges on
every clock edge, whether or not the port is accessed. With the 55.0 mW of the specification's macro
powers, the macros take 170.9 of the 187.0 mW. By the access counts that the design plan derives
(Power), a bank macro port is accessed in about 2% of the core cycles, a capture macro in about 1.3% and
a twiddle macro in about 7%.

Release 1.2: macro clock gates
------------------------------

Each of the 38 macro clock pins now has its own clock gate, opened by that port's registered enable
(design plan, Macro clocks). The table is ``make power-report`` on the power folder of the release 1.2 run
(commit 51ee1b5), with the release 1.1 baseline beside it (``POWER_BASE``):

.. code-block:: text

   Total                                          before mW    after mW
   sign-off power_mw                                187.026      74.909
   specification's macro powers                      55.000      55.000
   per-instance table                               132.026      19.909
     internal                                       123.209      11.744
     switching                                        5.166       4.600
     leakage                                          3.650       3.565

   Group                                          before mW    after mW       cells
   macros, Liberty power                            115.898       4.992          22
   macro clock gates                                   none       0.042          38
   clock mux                                          0.013       0.008           3
   register clock gates                               0.255       0.263         247
   clock tree buffers                                 5.924       4.838         825
   registers                                          7.250       7.179       10823
   hold cells                                         0.255       0.357        4712
   port buffers                                       0.152       0.074         402
   scan enable tree                                   0.001       0.002         277
   combinational                                      2.278       2.155       44100
   fill, decap and taps                               0.000       0.000       77826

   Unit                                           before mW    after mW
   dfe_fft                                          100.906       7.374
   no unit (tree, repair, ports, fill)                7.505       6.454
   dfe_rotator                                        1.142       1.125
   dfe_passthru                                       1.015       0.958
   dfe_capture                                       12.602       0.840
   dfe_demapper                                       0.806       0.797
   dfe_tracking                                       0.679       0.663
   dfe_twiddle                                        6.308       0.641
   dfe_core_regs                                      0.591       0.589
   dfe_timing_loop                                    0.190       0.190
   dfe_rf_if                                          0.118       0.118
   dfe_ahb_regs                                       0.107       0.107
   dfe_clock_ctrl                                     0.043       0.038
   dfe_nco                                            0.012       0.013
   top level                                          0.002       0.001

   Leakage by Vt                                  before mW    after mW
   RVT                                                0.072       0.078
   LVT                                                0.136       0.118
   SLVT                                               0.606       0.533
   macros and others                                  2.836       2.836

   Macro (Liberty power) and clock pin gates      before mW    after mW
   u_capture/u_ram0 (fakeram_256x64)                 3.1046      0.1647
     gate of clk                                       none      0.0012
   u_capture/u_ram1 (fakeram_256x64)                 3.1044      0.1644
     gate of clk                                       none      0.0011
   u_capture/u_ram2 (fakeram_256x64)                 3.1045      0.1645
     gate of clk                                       none      0.0013
   u_capture/u_ram3 (fakeram_256x64)                 3.1042      0.1642
     gate of clk                                       none      0.0011
   u_fft/u_bank0_ram0 (fakeregfile_128x64)           6.0797      0.2397
     gate of rclk                                      none      0.0010
     gate of wclk                                      none      0.0010
   u_fft/u_bank0_ram1 (fakeregfile_128x64)           6.0792      0.2358
     gate of rclk                                      none      0.0011
     gate of wclk                                      none      0.0011
   u_fft/u_bank0_ram2 (fakeregfile_128x64)           6.0793      0.2358
     gate of rclk                                      none      0.0012
     gate of wclk                                      none      0.0012
   u_fft/u_bank0_ram3 (fakeregfile_128x64)           6.0796      0.2361
     gate of rclk                                      none      0.0012
     gate of wclk                                      none      0.0012
   u_fft/u_bank0_ram4 (fakeregfile_128x64)           6.0796      0.2397
     gate of rclk                                      none      0.0011
     gate of wclk                                      none      0.0011
   u_fft/u_bank0_ram5 (fakeregfile_128x64)           6.0792      0.2357
     gate of rclk                                      none      0.0011
     gate of wclk                                      none      0.0010
   u_fft/u_bank0_ram6 (fakeregfile_128x64)           6.0795      0.2361
     gate of rclk                                      none      0.0011
     gate of wclk                                      none      0.0011
   u_fft/u_bank0_ram7 (fakeregfile_128x64)           6.0793      0.2358
     gate of rclk                                      none      0.0010
     gate of wclk                                      none      0.0010
   u_fft/u_bank1_ram0 (fakeregfile_128x64)           6.0796      0.2399
     gate of rclk                                      none      0.0011
     gate of wclk                                      none      0.0010
   u_fft/u_bank1_ram1 (fakeregfile_128x64)           6.0792      0.2357
     gate of rclk                                      none      0.0012
     gate of wclk                                      none      0.0012
   u_fft/u_bank1_ram2 (fakeregfile_128x64)           6.0793      0.2357
     gate of rclk                                      none      0.0012
     gate of wclk                                      none      0.0012
   u_fft/u_bank1_ram3 (fakeregfile_128x64)           6.0796      0.2362
     gate of rclk                                      none      0.0011
     gate of wclk                                      none      0.0011
   u_fft/u_bank1_ram4 (fakeregfile_128x64)           6.0798      0.2400
     gate of rclk                                      none      0.0012
     gate of wclk                                      none      0.0011
   u_fft/u_bank1_ram5 (fakeregfile_128x64)           6.0792      0.2357
     gate of rclk                                      none      0.0011
     gate of wclk                                      none      0.0011
   u_fft/u_bank1_ram6 (fakeregfile_128x64)           6.0798      0.2362
     gate of rclk                                      none      0.0011
     gate of wclk                                      none      0.0011
   u_fft/u_bank1_ram7 (fakeregfile_128x64)           6.0792      0.2357
     gate of rclk                                      none      0.0010
     gate of wclk                                      none      0.0010
   u_fft/u_twiddle/u_ram0 (fakeram7_256x32)          3.1046      0.2549
     gate of clk                                       none      0.0010
   u_fft/u_twiddle/u_ram1 (fakeram7_256x32)          3.1048      0.2900
     gate of clk                                       none      0.0011

The macros' own power fell from 115.9 to 5.0 mW, of which 2.8 mW is their leakage, and the 38 gates draw
42 uW together. The buffers that drive the macro pins now switch only on access edges, and the core tree
was built with fewer of them, so the clock tree buffers draw 4.8 mW against 5.9. Registers and
combinational logic are within 0.1 mW of release 1.1, and the hold cells, 4,712 against 3,228, draw
0.36 mW against 0.26. The block draws 74.9 mW, below the expected 77 to 81 mW and the release's target of
at most 90 mW, and 55.0 mW of it is the specification's constant macro power.

An earlier layout of the gated netlist, on a floorplan that had grown by a row (commit c7821ee), gave
74.8 mW with ``signoff run --only power`` (run ``power_gated``).

Registers are now the largest part of the logic's power (7.2 mW over 10,823 flops). No register group got
an RTL enable in this release, since the target was met without one, and the report was not broken down
by register group.
