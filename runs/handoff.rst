Hand-off views and their read-back
==================================

The hand-off views were written from the routed layout of commit e701188 (``build/flow/final``) with
``flow/handoff.tcl``, one corner in each session, into ``build/handoff_probe/views``, and read back with
``flow/handoff_check.sh`` into ``build/handoff_probe/check``. The constraints were those of the working tree
on top of commit 7abe924. They time the element link against core_clk_out, a generated clock on its
output port, and time scan_en in shift as an input against scan_clk. Every session ran with 3 threads.

Changes to the hand-off
-----------------------

The views were written with ``set_input_transition 0`` on every input, meant to replace the block's drivers.
A driving cell hides an input transition, and the old log warned of it on every mode, so the drivers stayed
in. The timing views are now written from a copy of the constraints without ``set_driving_cell``, kept
beside them in ``model_constraints/``. The wide and narrow views came out the same as before, byte for byte,
so on this layout the drivers had not reached the arcs. The shift views differ through the new scan_en
constraint.

The abstract blocked M8 over the whole die, although M8 holds only the VDD and VSS straps and the
integration notes (section Supplies) let the chip route over the block between them. The M8 obstruction
is now taken out of the abstract. The hand-off SDC of each mode is now written from the block's own
constraints, drivers and loads included, in place of the modes that carried the zero transitions.

=========================== ===================================== =====================================
View                        Before                                After
=========================== ===================================== =====================================
Liberty, wide and narrow    written with the block's drivers      written without them, no byte changed
LEF obstructions            M1 to M8 and the Vt layers, whole die M1 to M7 and the Vt layers, whole die
SDC of each mode            drivers and 442 zero transitions      drivers and loads of the constraints
=========================== ===================================== =====================================

Read-back
---------

The read-back opens each view in a fresh session. It compares the pins of the netlist, the abstract and all
six Liberty views, checks the supplies, obstructions and pin edges of the abstract against the interface
description, and opens the GDS in KLayout. For each mode and corner it then times the netlist with the SPEF
and the hand-off SDC flat, and reads the tech, cell, macro and block LEF with that one Liberty view into a
one-instance top (``flow/handoff_top.v``). The top is constrained from the port budgets of the
specification. A budget that counts from the mean clock arrival takes that arrival at the SDC's reference
register from the flat timing. The top derates by 5% early and late, as the specification asks of every
level, and gives core_clk_out the uncertainty of the core clock. It fails on a view that cannot be read, a
pin missing between netlist, LEF and Liberty, a netlist cell in no library, an SDC that gives a warning when
it is read, a budgeted port without a timed path, a negative slack at a budgeted port, or a port that reads
more than 5 ps better from the view than flat.

Every view was read. The netlist, the abstract and each Liberty view have the same 870 signal pins, with
VDD and VSS in the abstract as 14 straps each on M8. M1 to M7 are blocked over the 198.072 x 159.300 um die.
The pins lie on their edges by interface, 187 north and 105 south on M5, 290 west and 288 east on M4, and
every dfab_out bit is at the height of its dfab_in bit. The GDS has the single top cell walpolar_dfe, the
size of the abstract, with 4 fakeram_256x64, 16 fakeregfile_128x64 and 2 fakeram7_256x32 placed as in the
netlist. The macro cells are empty, as the kit provides no layout for them.

Slack is in ps over the budgeted ports. "View" is the top around the Liberty view, "flat" the netlist with
the hand-off SDC, and "gap" the most that any port reads better from the view than flat.

======= ====== ===== ============ =========== ============ =========== ========= ========
Mode    Corner Ports View setup   View hold   Flat setup   Flat hold   Gap setup Gap hold
======= ====== ===== ============ =========== ============ =========== ========= ========
wide    SS     834   32.78        30.19       45.30        30.28       2.69      2.24
wide    FF     834   232.32       7.04        242.23       8.59        2.14      2.89
narrow  SS     834   54.24        30.19       52.31        30.28       2.69      2.24
narrow  FF     834   279.05       7.04        278.08       8.59        2.14      2.89
shift   SS     851   5430.44      11.68       5434.26      8.79        0.10      2.89
shift   FF     851   6087.22      -0.31       6091.82      -3.63       0.02      3.33
======= ====== ===== ============ =========== ============ =========== ========= ========

The read-back fails. In shift at FF, scan_en misses hold at u_passthru/u_stage1_data[0]/SE, by 3.6 ps flat
and by 0.3 ps from the view. Its budget holds it 0 ps after the mean scan_clk arrival (174.1 ps), and the
layout of commit e701188 was repaired while scan_en was still held by case analysis in shift.

.. code-block:: text

   FAIL slack: scan_en misses hold by 3.6 ps flat in shift ff
   FAIL slack: scan misses hold by 0.3 ps from the view in shift ff

The views carry the block's setup and hold checks with the derate, but its clock-to-output and core_clk_out
delays without it. Without the 5% derate and the uncertainty of core_clk_out at the top, el_tag read up to
52 ps better setup and 33 ps better hold from the view than flat in wide at SS. With both, the element link
reads 12 to 21 ps worse from the view there, mostly because the view gives no reconvergence credit between
the launching register and core_clk_out (11.9 ps flat on el_tag[18]). A chip that reads these views must
derate the block's instance as well.

Unchecked
---------

hresetn is not compared. Its view also relates it to pll_fast_clk, through the crossing into the core, whose
bound the views leave out, as the router warns when it writes them, and the top cuts as asynchronous. Flat,
that crossing has 604.8 ps at SS. The ports without a budget (core_rst_n, rf_rst_n, test_mode, the clocks,
and scan_en and scan_out in wide and narrow) and the unread AHB inputs are not timed. The SDC names the
reference registers chosen at SS, and these serve at FF too. The GDS was opened but not checked for DRC or
LVS, the abstract has no antenna values, and no top was routed to its pins.

Release runs
------------

In the clean-checkout ``make signoff`` of commit 55d46c2, the layout of release 1.1 (signals on M2 to
M7), ``make handoff-check`` read back the views and passed (66 s), and its self-test caught every spoiled
view (16 s). The worst slack per interface through the views, against flat timing of the block, in ps (a
negative gap means the view is the more pessimistic):

.. code-block:: text

   mode    corner interface     ports    setup     hold flat setup flat hold gap setup gap hold
   wide    ss     element link     90    47.87    67.00      70.21     87.58    -11.58   -11.63
   wide    ss     pass-through    577   151.86    38.18     150.02     40.64      2.09    -1.04
   wide    ff     element link     90   235.81    32.54     252.44     41.53     -7.06    -7.06
   wide    ff     pass-through    577   298.61     8.65     296.81     10.88      2.01    -0.38
   wide    ff     AHB-Lite         86  2073.39    16.14    2079.72     16.19      0.07     1.19
   shift   ff     AHB-Lite         86  6163.15     6.12    6167.65      5.87     -0.13     1.48
   shift   ff     pass-through    577  6454.68    24.51    6454.87     24.49      0.03     1.87

The same check on the release 1.0 layout (commit 476530f) passed in 108 s, with its self-test in 33 s:

.. code-block:: text

   mode    corner interface     ports    setup     hold flat setup flat hold gap setup gap hold
   wide    ss     element link     90    32.53    58.52      44.89     79.64    -12.11   -12.17
   wide    ss     pass-through    577   145.71    33.93     143.71     36.43      2.13    -0.45
   wide    ff     element link     90   231.38    28.08     239.31     38.71     -7.60    -7.63
   wide    ff     pass-through    577   309.95     9.22     308.14     10.94      2.02     0.07
   wide    ff     AHB-Lite         86  2080.70     9.15    2086.85      9.16      0.06     0.80
   shift   ff     pass-through    577  6456.35    11.39    6456.54     20.35      0.02     2.34

In both, no port read more than 2.5 ps better through a view than flat, within the 5 ps that the check allows.


Release 1.4: el_ready in shift
------------------------------

In the release run of commit ea81e2a the read-back failed on one port: el_ready reads 5.2 ps better for
setup through the shift view at SS than in flat timing, against the 5 ps that the check allows (3.2 ps at
FF). Every other port stays within 3.5 ps. From ``build/flow/handoff_check/report.log``:

.. code-block:: text

   FAIL view: el_ready reads 5.2 ps better setup from the view than flat in shift ss
   mode    corner interface     ports    setup     hold flat setup flat hold gap setup gap hold
   shift   ss     element link     90  6328.39    67.60    6323.16     68.57      5.23    -0.97
   shift   ff     element link     90  6487.22    28.46    6483.98     28.88      3.24    -0.43

In flat timing, el_ready's worst setup path in shift runs through 12 cells of the demapper's skid counter
to u_demapper/skid_count[1] and is captured 274 ps down the core tree. Its input delay counts from the
reference register u_demapper/next_k[0], which sits behind a clock gate, so the launch takes that branch's
late arrival and the capture the other branch's early one. The view's setup arc for el_ready comes out
5.2 ps shorter. The gap was under 5 ps on the earlier spare layouts, and it is a modelling gap on a path
with 6.3 ns of slack, but the check stands and the miss is listed in ``signoff/pending``.

On the release 1.4.1 layout (the same path and figures), the flat path splits into 285.6 ps of data from
the el_ready pin to the D pin, 31.6 ps of library setup and a capture clock that arrives early at 274.5 ps
(271.7 ps after the scan_clk pin's own input buffer), so it asks 45.5 ps of setup against scan_clk. The
view's arc, read at the top with the same drivers, asks 39.7 ps, as if the capture clock arrived 5.7 ps
later than flat timing's early arrival (its late arrival is 322.0 ps). So the view takes the capture
register's clock later than the early path that flat timing uses for setup. Why the timing model does so
was not traced further, and no margin was added to the views.
