Hold step from the flow's extraction to sign-off
=================================================

The routed stage repairs hold on the flow's own extraction, and the sign-off command times the same layout
on its own. Up to release 1.2.1 the step between the two was taken as the difference of the two worst hold
slacks (3.3 ps on release 1.2), which lie on different paths. ``make hold-step`` now compares them endpoint
by endpoint: it reads the hold slack of every endpoint from a sign-off run's timing tables, takes the 300
tightest of each of the six scenes, times the same endpoints on the final layout with the flow's extraction,
and reports the step (flow less sign-off) by scene. A positive step means that the flow reads the endpoint
better than sign-off does. It writes ``steps.txt`` and ``endpoints.csv`` to ``build/flow/final/hold_step``.

Release 1.2.1 layout
--------------------

Against the release 1.2.1 run (commit 4e12aea), with the flow as it was, the step reached 29.7 ps:

.. code-block:: text

   scene      ends   signoff      flow    median   largest  largest at
   wide_ss     300     20.42     19.67      0.75      7.64  u_ahb_regs/request_wdata[4]$_DFFE_PP_/D
   wide_ff     300      6.95      7.80      0.44      3.60  u_ahb_regs/request_wdata[4]$_DFFE_PP_/D
   shift_ss    300     20.42     19.63      0.74     29.72  u_rotator/x[9][17]$_DFF_P_/SI
   shift_ff    300      2.96      6.27      0.38     22.13  u_rotator/x[13][0]$_DFF_P_/SI

(narrow equals wide.) Every step over 3 ps was on a path from an input port: scan_in, el_ready, hresetn,
ahb_hwdata and dfab_in. These ports count from the register that at_mean_arrival picks as the clock's
reference. The flow read each mode's SDC before its two scenes were defined, so the pick was made without
the FF corner. In shift it picked u_tracking/gain_bit[0], whose clock arrives at 196.5 ps at FF, where the
sign-off's run at FF picked u_rotator/y[10][16] at 175.9 ps. The path from el_ready to
u_demapper/link_count[2] then read +22.48 ps in the flow and +2.96 ps at sign-off, which was the sign-off's
worst hold slack of the release.

Cause and fix
-------------

The scene loader (``flow/scenes.tcl``) now reads each mode's SDC again once both scenes exist, and the
global routing, routed and final stages read them again after each extraction, so that the pick sees both
corners and the wires. The same el_ready path then reads +3.46 ps in the flow, and the step on release
1.2.1 fell to 3.1 ps in shift:

.. code-block:: text

   scene      ends   signoff      flow    median   largest  largest at
   wide_ss     300     20.42     19.67      0.75      9.34  u_ahb_regs/request_wdata[4]$_DFFE_PP_/D
   wide_ff     300      6.95      9.14      0.44      4.80  u_ahb_regs/request_wdata[4]$_DFFE_PP_/D
   shift_ss    300     20.42     19.63      0.74      4.40  u_rotator/x[9][17]$_DFF_P_/SI
   shift_ff    300      2.96      2.77      0.38      3.11  u_rotator/x[13][0]$_DFF_P_/SI

What remains on the port paths is that the flow picks one reference register for both corners, nearest the
mean at each, and the sign-off picks one at each corner. The hclk and dfab_clk picks differ most: 4.8 ps at
FF and 9.3 ps at SS on ahb_hwdata and dfab_in.

First layout with the corrected pick
------------------------------------

The layout of commit d94513c (release 1.2.1's clock tree, global routing onward rerun with the corrected
pick and the floors below) against ``signoff run --only slack`` on it (setup +23.5 ps, hold +5.68 ps):

.. code-block:: text

   scene      ends   signoff      flow    median   largest  largest at
   wide_ss     300     20.26     21.73      0.74      8.61  u_passthru/u_stage1_data[29]$_SDFF_PP0_/D
   wide_ff     300      5.68      9.04      0.65      5.21  u_passthru/u_stage1_data[241]$_SDFF_PP0_/D
   shift_ss    300     20.26     21.73      0.70      4.13  u_tracking/u_correlator/reference[6][16]$_DFFE_PP_/SI
   shift_ff    300      9.45      9.04      0.36      3.45  u_fft/u_bank0_ram0/u_macro/wdata_in[58]

By where the path starts:

=========== ========= ========== ===============================================================
Corner      Starts    Endpoints  Largest step
=========== ========= ========== ===============================================================
FF          registers 704        3.45 ps, u_fft/u_bank0_ram0/u_macro/wdata_in[58]
FF          ports     196        5.21 ps, dfab_in[241] into pass-through stage 1
SS          registers 870        4.13 ps, an SI pin of the correlator
SS          ports     30         8.61 ps, dfab_in[29] into pass-through stage 1
=========== ========= ========== ===============================================================

Floors
------

Each corner's routed floor is its largest step plus 2 ps, over both layouts: 7.3 ps at FF (5.21 ps) and
11.4 ps at SS (9.34 ps). Hold binds at FF, so the routed repair aims at the FF floor plus 2 ps, 9.3 ps, and
the routed stage repairs again while any FF scene is under 7.3 ps or any SS scene under 11.4 ps. Before
this, the floor was 2 ps and the aim 4 ps in every scene. At SS the tightest hold slacks are about 20 ps,
so the SS floor has never bound. ``make hold-step`` prints whether each floor covers its corner's step on
the layout and sign-off run that it is given, and fails on a missing table or a line that it cannot read
(``make hold-step-selftest``, seen to fail on a damaged slack line).

Not checked
-----------

The step is one layout's against one sign-off run's, over the 300 tightest endpoints of each scene. Two
layouts were measured. Paths from ports keep a step of their own because of the two ways of picking the
reference register, which this does not remove.
