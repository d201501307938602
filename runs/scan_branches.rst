Scan clock branches in shift
============================

In shift, scan_clk passes the plain scan gate (``u_clock_ctrl/u_gate_scan``) and reaches the four test muxes
over one net, scan_gated: the core OR3 (input C) and the OR2 muxes of rf, hclk and dfab (input B). Each
domain's tree hangs below its mux. The tree stage times wide only, so nothing balances the four wires. The
rf mux stands beside the scan gate at the south edge, the core and dfab muxes at the die centre, and the
hclk mux in the north-west corner. In the release 1.2.1 layout at global routing, the rf tree therefore
leads the core tree under scan_clk, and dfab_out counts from a reference register on the core tree that
the dfab tree leads. Every figure below is at FF in shift with the common clock path credited, with SS
beside it, unless a line says otherwise.

Runs
----

Both runs used 4 threads and the build folder ``/var/cache/walpolar_dfe/wt_branches_build``. Since commit
8dc5f16 the hold report and ``make global-route-timing`` read the routed estimate that global routing
writes for each scene. Before it, both estimated the wires from the placement at that stage too.

=========== ======== =====================================================================================
Run         Commit   Stages
=========== ======== =====================================================================================
Before      4014d91  Clock tree stage rerun at 4 threads, which gave the same DEF as the release seed made
                     at 8 threads; global routing as seeded. Reports with the code of commit 02b1f47.
After       d9d6ec9  Clock tree, global routing and the final layout. Reports with the code of commit
                     02b1f47, which changes only the report and its self-test.
=========== ======== =====================================================================================

Estimate
--------

``make cts-hold-report`` and ``make global-route-hold-report`` now end with the branch estimate
(``flow/branch_estimate.tcl``). It groups the 10,830 scan_clk registers by tree (core 9,111, hclk 544, rf
599, dfab 576) and times every crossing between trees, every input into a tree and every tree into an
output, keeping the tightest path from each launching tree at each endpoint, and the same-tree path into
those endpoints as a floor. The slack without cells is the slack less the delay of the hold cells on the
path. It then delays one tree by -120 to +120 ps in 2 ps steps, applies the derates (0.95 on the launch
side, 1.05 on the capture side), and recounts every class: the endpoints under the 12 ps margin and the
total need, the sum of 12 ps less the slack where that is positive. The inputs and outputs count from
the reference register that at_mean_arrival picks, and that register is the one nearest the mean arrival
of all scan_clk registers, so the estimate moves it by the mean of the tree delays weighted by their
register counts. A final search moves hclk, rf and dfab together with the core branch held as built,
because a delay common to every branch only spends the derates. The tables go to ``branches.csv``,
``branches.txt`` and ``branch_paths.csv`` in the report folder.

The two checkpoints of the release layout disagree on the placed branches by up to 56 ps, because the
shared net is a signal net in the layout (``u_clock_ctrl/_023_``), which the clock tree checkpoint
estimates with the signal wire values.
Taken as arrivals, the two estimates agree within 6 ps:

========================= ======================== ======================== =========================
Estimate, before          Lowest need, one branch  Branches together        As an aim at FF
========================= ======================== ======================== =========================
Clock tree checkpoint     core -10, hclk +0,       hclk +2, rf +112,        hclk +43 and rf +56 ps
                          rf +108, dfab +2 ps      dfab +8 ps               after the core mux, dfab
                                                                            -11 ps on the reference
Global routing            core -38, hclk +18,      hclk +22, rf +70,        hclk +41 and rf +50 ps
                          rf +62, dfab +24 ps      dfab +28 ps              after the core mux, dfab
                                                                            -9 ps on the reference
========================= ======================== ======================== =========================

The aims in ``flow/settings.tcl`` (Clock tree) are the global routing ones, since that layout's wires are
routed: ``scan_branch_aim_hclk`` 41, ``scan_branch_aim_rf`` 50 and ``scan_branch_aim_dfab`` -9. At global
routing the mux outputs arrived at 90.3 (core), 109.5 (hclk), 70.5 (rf) and 96.4 ps (dfab), and the
pass-through registers 30.9 ps before the inputs' launch. The dfab aim is that offset plus the dfab
delay, less the estimated move of the reference register (6.5 ps). It is not zero, because dfab_in and
dfab_out paths differ in data delay, and the sum of both needs is lowest 9 ps short of the reference.

Endpoints under 12 ps and total need by class, from the estimate at global routing:

========================== ================= ================== ================= ==================
Class                      Before, FF        Before, SS         After, FF         After, SS
========================== ================= ================== ================= ==================
Pass-through, dfab_in      0 / 0             0 / 0              251 / 2,655.6     82 / 429.6
Pass-through, dfab_out     279 / 8,837.6     207 / 2,844.7      122 / 595.7       0 / 0
Shift crossings            260 / 5,492.1     59 / 1,168.3       1 / 8.2           0 / 0
Scan inputs (SI)           3 / 35.7          2 / 44.5           8 / 102.0         3 / 47.1
Other, input ports         0 / 0             0 / 0              27 / 90.0         0 / 0
Total                      542 / 14,365.4    268 / 4,057.4      409 / 3,451.5     85 / 476.8
========================== ================= ================== ================= ==================

Branches
--------

``flow/scan_branches.tcl`` runs in the tree stage right after the trees and the synchronizer buffers. It
gives each mux a BUFx12f driver beside the scan gate on a clock net of its own, and a chain of SLVT clock
buffers beside the mux. It measures the branches in a second session of the layout tool
(``flow/scan_branch_measure.tcl``), which loads the shift SDC with an FF and an SS scene, so that the
tree stage keeps its single mode. The core branch takes no pad. The pad count follows from the step that
one pad adds (13.3 ps at FF beside the mux), and the remaining error is trimmed by giving the drivers and
some pads other clock buffers, until each branch is within 2 ps of its aim. The drivers share the scan
gate's load, so a trim moves every branch, and the reference register can change with the mean
arrival, which moved the pass-through offset by 2.3 ps in one round.

.. code-block:: text

   branch aim                         pads driver     placed_ff  built_ff placed_ss  built_ss
   core   reference                      0 BUFx12f        124.7      66.7     189.0     105.1
   hclk   +41 ps after core              1 BUFx6f         165.7     109.7     235.0     166.6
   rf     +50 ps after core              5 BUFx6f          69.0     117.9     135.7     186.9
   dfab   -9 ps on the reference         1 BUFx4          137.5      85.2     204.0     138.4
   built  hclk +43.0 ps and rf +51.2 ps after the core mux at FF, +61.5 and +81.9 ps at SS
   built  pass-through registers against the inputs' launch: -7.9 ps at FF, -10.7 ps at SS

A driver of its own makes the core, hclk and dfab branches 52 to 66 ps faster than the shared net at FF,
so the three padded branches needed only 7 pads in all. The branches are matched at FF. At SS the pads
scale with the cells and the hclk wire does not, so hclk and rf arrive 18 and 31 ps further after the
core mux than at FF.

The functional clocks did not move. ``make cts-clock-report`` before and after:

================================ ================ ================
Figure (SS)                      Wide, before     Wide, after
================================ ================ ================
Insertion, longest               260.1 ps         260.3 ps
Insertion, mean                  247.9 ps         248.0 ps
Skew                             32.0 ps          32.3 ps
Pin to mux output                69.0 ps          69.0 ps
rf_clk, hclk, dfab_clk skew      3.4, 7.1, 4.0 ps 3.4, 6.8, 4.0 ps
================================ ================ ================

In narrow, the longest insertion went from 260.3 to 260.5 ps, the skew from 32.0 to 32.3 ps, and both
matches stayed at 0.2 ps.

Hold cells by class
-------------------

From ``make global-route-hold-report``; slack without cells is the worst over the class, in ps at FF.

========================== ============= ============= =============== ===============
Class                      Cells         Area (um2)    Endpoints       Worst w/o cells
                           before/after  before/after  before/after    before/after
========================== ============= ============= =============== ===============
Macro inputs               1,523 / 1,269 100.6 / 76.5  1,431 / 1,497   -50.1 / -46.7
Pass-through, dfab_in      277 / 273     19.3 / 19.2   250 / 251       -14.6 / -15.2
Pass-through, dfab_out     779 / 137     50.2 / 8.0    287 / 137       -28.0 / 5.3
Shift crossings            1,066 / 41    71.6 / 2.4    419 / 33        -73.0 / 3.8
Scan inputs (SI)           595 / 725     37.5 / 44.7   564 / 654       -31.7 / -29.8
Other, input ports         16 / 43       1.0 / 2.5     16 / 97         4.0 / 4.1
Other, D pins on one tree  121 / 225     7.4 / 13.4    124 / 178       -11.4 / -9.5
Total                      4,377 / 2,713 287.6 / 166.7
========================== ============= ============= =============== ===============

The dfab_in cells bind in wide at FF, where the branches change nothing, so the shift need that the
estimate moves onto dfab_in is already covered by them. Global routing met setup and hold in every
scene, with 2,455 cells added by its repair against 3,978. ``make global-route-timing`` at SS, before and
after: wide setup 8.07 and 20.31 ps, narrow setup 147.33 and 147.21 ps, shift setup 592.76 and 590.10 ps,
hold 20.5 and 24.0 ps in each mode. The stage's own FF scenes: hold 0.64 and 0.15 ps.

Final layout
------------

``make final`` ran once on commit d9d6ec9, and ``make hold-report`` on it. The router left no violations
and no antenna nets, and the routed repair ended with setup at 22.94 ps at SS (release 1.2.1: 23.5 ps)
and hold at 9.78 ps at FF, met in all six scenes. The release figures are from the hold report of the
release 1.2.1 layout.

========================== ============= ============= =============== ===============
Class                      Cells         Area (um2)    Endpoints       Worst w/o cells
                           1.2.1 / after 1.2.1 / after 1.2.1 / after   1.2.1 / after
========================== ============= ============= =============== ===============
Macro inputs               1,690 / 1,393 110.1 / 83.7  1,566 / 1,573   -43.2 / -39.8
Pass-through, dfab_in      388 / 365     26.3 / 24.8   259 / 261       -19.5 / -18.8
Pass-through, dfab_out     784 / 178     50.5 / 10.4   288 / 178       -29.0 / -0.4
Shift crossings            1,077 / 41    72.3 / 2.4    424 / 33        -76.7 / 6.8
Scan inputs (SI)           632 / 760     39.7 / 46.7   593 / 677       -23.9 / -19.3
Other, input ports         17 / 48       1.1 / 2.8     41 / 110        4.3 / 2.2
Other, D pins on one tree  124 / 228     7.6 / 13.6    126 / 182       -7.9 / -7.8
Total                      4,712 / 3,013 307.4 / 184.3
========================== ============= ============= =============== ===============

The shift crossings left are 32 endpoints from rf into the core and one the other way, all met without
their cells. On the final layout the estimate finds its lowest need with hclk 20 ps and rf and dfab 8 ps
earlier than built (3,888 to 3,264 ps at FF, mostly on dfab_in), which was not tried. ``make scan-shift``
on the final netlist passed: 16 of 16 chains, 10,804 flops and 12,604 bits, with no mismatch.

Not checked
-----------

The scan inputs and the one-tree D pins gained 130 and 104 cells at global routing (128 and 104 on the
final layout), and the macro inputs lost 254 (297), although the branches change none of their paths. These classes bind mostly in wide
at FF, so the change comes from the new placement around the muxes and the scan gate and from the
repair's order, which was not traced. The estimate ranks single paths, so a cell that serves several
endpoints is counted once for each of them, and the need it reports is larger than the cells it saves.
The reference register that the SDC picks while it is read, before the scenes exist, is not the one
that at_mean_arrival names afterwards (u_rotator/first[2] at 210.2 ps early against the inputs' 224.1 ps
launch at FF), so the estimate and the branch stage take the inputs' launch time from the timer. Sign-off,
which picks it one corner at a time, was not run. The scan shift simulation on the final netlist was not
run.

``make branch-estimate-selftest`` feeds the report a shift SDC with test_mode held at 0, which leaves
scan_clk with no reference register, and a layout whose rf mux is cut from the scan gate. Its first
version expected another message for the first case and could not cut the rf mux, which is dont_touch,
and it failed both times; both bad inputs are now caught.

Aims in the joined layout
-------------------------

Joined with the macro tree, whose pad delays the register tree below the core mux, and with the chains
ordered by leaf, the aims above left the hclk and rf trees 26 ps ahead of the core tree at FF on the final
layout (commit 72528bd, 8 threads), and the shift crossings took 512 cells. The branch measurement now
picks the reference register once the wires are estimated, as the flow's stages do (``runs/hold_step.rst``),
and reads the arrivals 2.3 (hclk), 2.9 (rf) and 7.6 ps (pass-through) earlier than global routing does.
The aims were taken again from the estimate at global routing of the joined layout, less those steps:

================= ============ ============ ============ ===================================
Run               hclk aim     rf aim       dfab aim     Hold cells at global routing
================= ============ ============ ============ ===================================
72528bd           41           50           -9           1,772 (dfab_in 612, crossings 512)
7b729d0           50           64           -21          1,648 (dfab_out 598, crossings 191)
d889165           50           64           -8           1,195 (dfab_in 268, dfab_out 252)
================= ============ ============ ============ ===================================

The aims are in ps at FF in
the stage's own estimate: hclk and rf after the core mux, dfab on the inputs' reference. On the final
layout of d889165, by ``make shift-clock-report``:

.. code-block:: text

   tree      mux FF   mean FF   skew FF    mux SS   mean SS   skew SS registers
   core        66.3     185.5      25.5     105.8     292.7      34.5    9089
   hclk       121.8     169.5       7.2     185.1     257.7       7.0     544
   rf         134.0     176.8       2.6     213.7     279.6       4.2     599
   dfab        92.4     163.1       7.6     146.0     252.8       7.8     576
   FF: hclk -15.9 ps, rf -8.7 ps, dfab -22.3 ps on the core tree's mean; dfab -10.0 ps on the inputs' reference (173.2 ps)
   SS: hclk -35.0 ps, rf -13.0 ps, dfab -39.9 ps on the core tree's mean; dfab -29.9 ps on the inputs' reference (282.7 ps)

Not met as asked: the pass-through registers were to be trimmed within about 3 ps of the reference
register at FF. The aim of -8 ps was meant to land on it at global routing, but on the final layout they
lie 10.0 ps before it. They take 520 hold cells there (dfab_in 268, dfab_out 252), against 723 in the run
of 72528bd, where they lay 1.4 ps before it, and the estimate at global routing finds the lowest need
6 ps earlier still. The step from the stage's placement estimate to the routed layout for the
pass-through tree moved by about 10 ps between runs, because the reference register is the one nearest
the mean, and which one that is changes with the wires. The branch aims are taken from the estimate at
global routing, not at the clock tree checkpoint, for that reason.
