Spare cells and metal revision
==============================

Release 1.4 adds spare groups and a metal revision cell to the release 1.3 design (design plan, Spare
cells and metal revision). Every release 1.3 figure had to hold, among them at most 1,400 hold buffers and
delay cells and 80 ps of core_clk skew over all sinks, the spare gates included. Each run below is a whole
layout from synthesis or from the tree at 8 threads, counted by ``make hold-report`` and ``make
final-clock-report`` on its final layout.

Group plan
----------

A first grid of group centres, 17 to 26 um apart and moved onto free area, needed 93 to 117 groups, since
many grid points fell under macros and landed in the same channel while the pass-through columns and the
channel ends stayed out of reach. The stage now picks the centres greedily from a 2 um grid of open points,
each at the point that reaches the most points still out of reach, and drops groups that the others make
redundant:

============ ======== ====================================================
Reach (um)   Groups   Cells with the first mix (2 of NAND2, NOR2, inverter, buffer)
============ ======== ====================================================
15           65       1,233
16           60       1,134
17           54       1,017
============ ======== ====================================================

A group's cells lie within about 1.2 um of its centre, so a reach of 16 um to the centre puts every cell
within about 15 um of a group's nearest cell. With one NOR2 and one buffer a group, 60 groups hold 993
cells in 137.0 um2. The release 1.4.1 trial needs no spare gate (``runs/eco_trial.rst``), so the counts
are those of a small hand change.

Runs
----

========================= ========= ========= ========= ========= ========= =========
Figure                    spare_1   spare_2   spare_3   spare_4   spare_5   spare_6
                          2b98fb9   14ea699   547fdc1   26fc0c0   5fc3ae0   3b40da2
========================= ========= ========= ========= ========= ========= =========
Spare cells               993       1,014     1,014     1,014     1,020     1,020
Hold cells                1,536               1,493     1,398     1,144     1,405
core_clk skew, SS (ps)    75.0      95.7      65.9      66.1      92.1      69.2
Registers' own skew (ps)  48.2      79.0      36.4      38.4      44.0      46.3
Tree, longest (ps)        221.4     240.8     221.5     224.0     240.7     219.6
Macro lead, tree stage    37.8                31.9      31.9      50.4      28.4
Setup, wide SS (ps)       11.9      15.8                21.2      12.9      15.3
========================= ========= ========= ========= ========= ========= =========

- spare_1: the spares alone, before the REVISION register. The spare flops take no edge in the functional
  modes, since their gates open only in shift, so the macro tree and the clock report had to leave them out
  of their register lists. The spare coverage report then found 997 core_clk registers up to 47 um from a
  core_clk spare flop: the groups beside the RF pins held only rf_clk flops, and the rotator's registers
  sit there too. Those groups now hold both.
- spare_2: with REVISION merged, the tree builder hung two top buffers of the register tree on the OR3, and
  the macro tree's pad went in front of one of them. 1,700 registers in the east took their edge 45 ps
  early, and the tree and skew figures failed. The pad now goes in front of every register root.
- spare_3: skew back to 65.9 ps, but 1,493 hold cells. The classes showed 46 hold endpoints on scan hops
  into and out of spare flops, whose edge came 28 ps before the registers' at FF, because the tree builder
  gives a gate of two flops no leaf buffer. The estimate at global routing also put the lowest shift need
  at -8 ps for the hclk branch and +4 ps for dfab.
- spare_4: a leaf buffer behind each spare gate, and the hclk and dfab aims moved by those steps: 1,398
  hold cells. The spare report found 16 rf_clk registers (FIFO words and the rf reset synchronizers at x =
  67 to 72 um) up to 21.2 um from an rf_clk spare flop, against its 19 um. rf_clk flops now go to groups
  up to 24 um east of the last RF pin.
- spare_5: with two more rf_clk pairs the spare report passed, but the macro tree came out 10 ps after the
  registers before padding, and two BUFx4 pads put the macros 50 ps ahead at the tree stage and 36 to 71
  ps ahead on the routed layout: 92.1 ps over all sinks and a tree of 240.7 ps, both over their limits,
  while the macro inputs took only 67 hold cells. One size of pad stepped 24 ps there.
- spare_6, the release layout: each pad step now takes the clock buffer that brings the lead nearest the
  offset without an estimated spread of all sinks above 68 ps (the limit less 12 ps, since the routed
  spread came out 7.4 ps above the tree stage's estimate on spare_5). The second step's best, a BUFx6f at
  41.3 ps of lead, would have spread the sinks over 75.6 ps, so one BUFx4 stays, at 28.4 ps of lead. Skew
  and tree pass, and the macro inputs take 416 cells: 1,405 in all, 5 over the release's 1,400, which
  stands as a listed miss.

Hold cells by class, from ``make hold-report``:

========================== =========== =========== =========== =========== ===========
Class                      Release 1.3 spare_3     spare_4     spare_5     spare_6
========================== =========== =========== =========== =========== ===========
Macro inputs               308         303         374         67          416
Pass-through, dfab_in      268         242         248         217         236
Pass-through, dfab_out     252         350         220         178         158
Shift crossings            184         103         95          185         53
Scan inputs (SI)           117         218         218         217         213
Other, input ports         18          51          55          45          121
Other, D pins on one tree  48          226         188         235         208
Total                      1,195       1,493       1,398       1,144       1,405
========================== =========== =========== =========== =========== ===========

The scan inputs stay near 218, against 117 in release 1.3. Each spare pair adds a chain hop into a group
that stands apart from its neighbours' leaves. The D pins on one tree rose from 48 to 188. Those are
shift-register paths, such as the correlator's reference words, between registers whose gates the tree
builder put about 28 ps apart at FF. The spare stage changes the placement that the tree starts from, and
no setting of the tree was changed to win them back.

Sign-off logic checks
---------------------

On spare_3 the sign-off command's equiv failed: 57 of 10,920 registers undecided, each the second flop of a
spare pair, whose scan input comes from the pair's first flop. rtl passed (349 s), and structure failed on
an allowance for constant outputs that matched nothing, since it finds no constant output on the unloaded
spares. The declaration of the spares as inserted at layout now holds every scan input at 0 beside
scan_en, which leaves the functional comparison unchanged, and has no allowance. equiv then passed in 25 s:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 25 s
   PASS  structure    7 of 7 items passed, 21 s

Release run
-----------

The release run of commit 5829988 rebuilt the spare_6 layout (same final DEF) and gave SIGNOFF FAIL on
constrained alone:

.. code-block:: text

   FAIL  constrained  23 of 26 items passed, 1276 s
           fail endpoints/wide: 56 endpoints are unconstrained: u_ahb_regs/data_address[0]$_DFFE_PP_/SI, ...
           fail endpoints/shift: 58 endpoints are unconstrained: scan_out[0], scan_out[10], ...

Each listed register follows a spare flop on its chain, and the two scan outputs end chains on one. The
sign-off timer takes a spare gate, whose functional enable is tied low, as shut in every mode, so the
spare flops launch nothing, though scan_en opens their gates in shift. The flow's own timer had clocked
them in shift. A generated clock at each spare gate's output in every mode, tried with ``signoff run
--only`` on the same layout, passed slack and crossings, but the narrow mode's audit still listed the same
61 unconstrained items, since case analysis holds the gates' outputs at 0 there. Commit 7b5411a therefore
moves every chain's spare flops to its end, where they feed only the scan output gate that test_mode shuts
in the functional modes, and keeps the generated clocks for shift alone.

Three own checks failed in that run. The chain order's self-test rewired spare scan inputs while the
spares were dont_touch, and expected the core_clk chain lengths of release 1.3; the metal revision's
self-test moved ties that the layout now holds fixed. Both are mended in commit 8282a99 and pass on the
same layout. The read-back of the hand-off views found no arc for scan_in[1] and scan_in[15], whose
chains began at a spare flop, and scan_en's hold 8.1 ps better in the shift views than flat timing,
against 5 ps allowed. Its worst flat hold, 92.7 ps at SS, is at a spare flop's scan enable, whose clock
comes through the spare gate and its leaf buffer.

The run of commit 7b5411a built a new layout with the spare flops at the chain ends: 1,413 hold cells
(scan inputs 160 against 213), skew 69.4 ps, and all 37 own checks passed, the hand-off read-back among
them. Wide and narrow left no endpoint unconstrained. The shift clocks did not serve: the timer warned for
each that its source pin has no path from scan_clk, the shift audit ran past its 60 minutes, and the part
of its table that was written still listed the scan outputs of the chains that end on spare flops.
Commit 1554988 drops the shift clocks and lists those endpoints as a fault of the timer.

Chain ends from the stitch on
-----------------------------

CI on the records of commit 1554988 failed two steps on the placed design, where the chains are still in
the stitch's order, with spare flops among the registers: the stage check listed 254 inputs without a
required time in wide and narrow (94 scan inputs behind spare flops and 160 inputs of the spare flops
themselves), and the early sign-off run 94 in each mode. Commit f63c544 stitches every chain with its
spare flops at its end, as the chain order after the tree already did, and the stage check now counts the
inputs of a spare flop whose clock pin carries no clock in the mode apart, in a note line (160 in wide and
narrow); any other endpoint without a required time still fails it. On the placement of that commit the
stage check passes in all three modes, and the early run ends PARTIAL, open only on the scan outputs of
the 14 chains that end on spare flops in shift, which ``signoff/pending`` now lists for the early run too.

The timer fault, tried again
----------------------------

The fault was looked at once more on the final layout of commit 1554988, with the constraints that the
sign-off run wrote for shift at SS read into a timer session of its own. The sign-off timer's constant
simulation gives each spare gate's output as 0 (``ENA`` 0 from the tie-low, ``SE`` unknown, since scan_en
is timed data in shift), and the register-to-port path from a spare flop to ``scan_out[0]`` is not
found. The flow's timer, on the same layout and constraints, gives the output as unknown and times the
path. The fault is therefore in the timer's simulation of the gate, not in the design or its constraints,
and stays open as a ``tool:`` row. ``make shift-clock-report`` now times every spare flop's scan input and
every scan output behind a spare flop at SS (setup) and FF (hold) on the final layout, and fails on any
that is untimed or missed; on the layout of commit 1554988: 160 scan inputs and 15 scan outputs, none
untimed, worst hold +15.2 ps. Its self-test holds spare_g00's core gate shut and sees 6 paths go untimed.

Not run
-------

- No placed and timed trial of the release 1.4.1 change, since it needs no spare gate; its one change is a
  join of a REVISION bit.
- The runs above were not signed off one by one; the release run signs off the last.
