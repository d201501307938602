Signal routing layers and the V0 width rule
===========================================

The release run on commit 476530f failed only drc, with two markers of one rule that stock blocks do not
break:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3122 s
           fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction
           perpendicular to the M1 length' at (10.66, 138.92) in walpolar_dfe, (40.58, 16.07) in walpolar_dfe;
           stock blocks have none

Cause
-----

In the kit's cells each V0 sits under an M1 pin whose edges are flush with the V0 on two opposite sides.
Signals were routed on M1 to M7, and the router used M1 for short jogs into the pins. At both markers
the jog that reaches an input pin (``scan_en_tree_2_6`` on ``scan_en_buffer_1_101``, ``u_rf_if/_0219_`` on
``hold12317``) runs vertically across the horizontal pin over its V0 and off the V0's column, so the
merged M1 is no longer flush with the V0 in either direction. The release layout held 16,216 M1 wire
segments on 16,006 nets, 1,591 um in all and most of them under 40 nm long. The deck
draws 64 of the die's 320 windows, so more of these crossings can lie in windows that no run drew.

Fix
---

Signals are routed on M2 to M7, which is inside the specification's M1 to M7 and is the platform's stock
setting. M1 carries only the cells' pins, and the router reaches them by V1 from M2. Global routing,
detailed routing and the repair stage's reroute all take the new bottom layer (``flow/global_route.tcl``,
``flow/detail_route.tcl``, ``flow/route_eco.tcl``). The M1 adjustment of global routing went with it.

The first build with M2 to M7 showed a second fault, in the repair stage on the routed design. Hold there
was 1.27 ps against the 2 ps floor, so the stage repaired for the first time on this layout and routed
268 nets again. Its detailed route had none of the M5 blockages along the macro pin edges that the
detailed-routing stage sets, and it left 48 markers, mostly spacing and shorts on M4 at macro pins (for
example net11272 against VDD at (71.38, 115.58)). A marker between two unchanged nets also stayed
through every later round, because a round rerouted only the nets of new or moved cells. After three
rounds 67 markers were left. Both stages now take the blockages from ``flow/routing.tcl``, and a round
also reroutes every net that the router's report names. In the rebuilt layout the first round closed
with no marker, so the second remedy did not run.

Before and after
----------------

Both layouts come from the same placement and clock tree. Figures are the flow's, on its own extraction,
over wide, narrow and shift at SS and FF.

=================================== ===================== =====================
Figure                              Release, M1 to M7     M2 to M7 (55d46c2)
=================================== ===================== =====================
M1 wire segments of signal nets     16,216 on 16,006 nets 0
Global route overflow, tracks        77                    138
Share of the die over 100%          2.1%                  2.4%
Detailed routing wire length        521,036 um            521,186 um
Detailed routing time, 8 threads    234 s                 72 s
Router violations at the end        0                     0
Repair rounds on the routed design  0                     1 (268 nets)
Worst setup                         +11.75 ps             +33.35 ps
Worst hold                          +3.03 ps              +5.87 ps
=================================== ===================== =====================

The M1 count is read from the final DEF, where every routed M1 segment of a signal net is listed.

Sign-off
--------

``make signoff`` on a fresh clone of commit 55d46c2, with an empty build folder, took 59 minutes, with
layout to GDS in about 12. Its draw of 64 windows passed drc, and the command failed only the pending
row that still listed the two markers:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2372 s
           fail pending/*: nothing fails under the pending row walpolar_dfe:drc: remove the row
           note: 71401 markers lie in 14 rules that stock blocks break too, and are not judged
   SIGNOFF FAIL walpolar_dfe (not signed off): 27 passed; failed: drc

Every other check and all 18 own checks passed, with setup +38.4 ps and hold +4.5 ps. The same layout
(equal DEF and netlist) passed ``--only drc --seed 2`` (970 s at 6 threads) and ``--seed 3`` (1,703 s at
3 threads), which drew the windows of the release run's further draws, including those of both earlier
markers. The pending row was then removed. On the release 1.1 layout, seeds 4 to 20 passed as well
(``runs/signoff_excerpts.rst``).

Not checked: the deck ran on twenty draws of 64 of the die's 320 windows, which cover 260 of them, not on
the whole die. The rerouting of nets named in the router's report has not run on a real marker, since
the rebuilt layout had none.
