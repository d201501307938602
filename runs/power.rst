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
