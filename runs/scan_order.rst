Scan chains ordered by clock leaf
=================================

Cause
-----

The 16 scan chains are stitched after global placement along a serpentine of column bands, each within one
clock domain. Once the clock tree is built, neighbours in such a chain often hang on different leaf buffers,
25 to 30 ps apart, and the hop from one to the next is a short path against that skew. On the layout of
release 1.2.1 the hold report gives the scan inputs 593 cells at global routing and 632 on the final layout.

Fix
---

``flow/chain_order.tcl`` runs in the clock tree stage right after the tree and the synchronizer buffers are
placed, before the parasitics are estimated and before the stage's own hold repair, so that no repair
buffer is left on a hop that no longer exists. It traces the stitched chains, then takes the flops of each
domain together and orders them leaf by leaf. A leaf is the net on the flops' clock pins. The leaves
follow a short open path from the domain's first scan input (nearest neighbour, then 2-opt on the leaf
centres), and the flops of a leaf follow a short path from the flop before them. The sequence is cut into
the domain's chains in equal parts, and each part goes to the chain whose scan input and scan gate lie
nearest its ends, in the cheaper direction. Every chain keeps its index, its domain, its scan_in and
scan_out ports and its length, and no chain ends on a synchronizer first stage. Buffers that earlier repair
had put on a scan hop are removed when the hop goes away (38 in this run). The script traces the chains
again from the netlist and stops if one differs from the order, leaves its domain, ends on a synchronizer
first stage, or if the chains of one domain differ by more than one flop. It then writes
``build/flow/cts/chains.txt`` in the format of the stitch record, and ``make scan-shift`` reads that.

``make chain-order-selftest`` reorders the clock tree checkpoint once more, unspoiled and then with a chain
ending on a synchronizer first stage and with two flops moved between chains. The unspoiled run passed and
both spoiled runs stopped with the expected message. The floorplan and scan check now compares every
traced chain with a record (domain, length, first and last flop) and holds each domain's lengths within one
flop. ``make check`` runs it on the placed design against the stitch record, and ``make chain-check`` on
the clock tree checkpoint against the reordered record. Its self-test gains a record whose chain 3 ends on
its first flop, which was caught.

Results
-------

Before is commit 4014d91, after is commit ef4cae1, both rebuilt from the placement at 4 threads in the
build folder ``/var/cache/walpolar_dfe/wt_chains_build``. The before run gave the clock tree database of
release 1.2.1 unchanged, and the same global routing and hold reports.

The order, as printed by the clock tree stage:

=========== ====== ============ ========================= =========================
Domain      Chains Length       Leaf changes              Scan wire (um)
                                before / after            before / after
=========== ====== ============ ========================= =========================
core_clk    13     699          3,769 / 569               21,585 / 18,084
hclk        1      544          172 / 19                  1,127 / 889
dfab_clk    1      576          48 / 29                   1,260 / 1,004
rf_clk      1      597          259 / 43                  839 / 794
All         16                  4,248 / 660               24,812 / 20,771
=========== ====== ============ ========================= =========================

A leaf change is a pair of neighbours in a chain on different leaf nets. The scan wire is the sum of the
half-perimeters of the hops taken as two-pin wires, from each scan input's driver to the first flop, from
flop to flop and from the last flop to the scan gate. The 665 leaves of the four domains allow no fewer
than 649 changes in 16 chains.

The clock tree stage's own hold repair added 11 cells against 22, 9 of them on scan inputs against 20.
Hold cells by class at global routing (``make global-route-hold-report``), slack at FF in ps:

========================== ============= ============= =========== =================
Class                      Cells         Area (um2)    Endpoints   Worst slack
                                                                   without cells
========================== ============= ============= =========== =================
Macro inputs               1,525 / 1,524 100.7 / 100.2 1,431 / 1,473 -36.7 / -34.1
Pass-through, dfab_in      277 / 263     19.3 / 18.5   250 / 248   -15.1 / -14.8
Pass-through, dfab_out     779 / 532     50.2 / 32.9   287 / 283   -14.6 / -14.8
Shift crossings            1,060 / 1,057 71.3 / 67.9   417 / 327   -98.3 / -96.2
Scan inputs (SI)           593 / 110     37.4 / 6.9    564 / 105   -22.6 / -36.7
Other, input ports         16 / 21       1.0 / 1.3     16 / 83     7.7 / -0.5
Other, D pins on one tree  127 / 158     7.7 / 9.4     125 / 141   -7.5 / -7.6
Total                      4,377 / 3,665 287.6 / 237.1
========================== ============= ============= =========== =================

The repair at global routing added 3,268 cells against 3,978, and the design has 60,313 cells
(8,996.3 um2) against 61,149 (9,043.4 um2). Of the 105 padded scan endpoints, 97 are hops between flops
of one tree and 8 are the first flops behind scan_in, whose paths from the port set the worst slack of the
class: ``u_rf_if/fifo_data[61]$_DFFE_PP_/SI`` behind scan_in[3] in shift at FF, -36.7 ps without its three
cells. The dfab_out class lost 247 cells, and its median slack with cells fell from 58.6 to 39.9 ps, so part
of its padding before served more than its own need. Why that changed was not traced. The one-tree D pins
took 31 cells more.

Timing at global routing, on the global-route wires of the stage's own report, in ps:

======== ======================== ========================
Mode     Setup at SS              Hold at FF
         before / after           before / after
======== ======================== ========================
wide     +8.07 / +11.96           +0.64 / +0.28
narrow   +147.33 / +138.79        +0.64 / +0.28
shift    +592.76 / +582.57        +0.70 / +0.34
======== ======================== ========================

``make global-route-timing`` (SS, wires estimated from the placement) reads setup +4.97 / +0.06 ps in wide,
+139.30 / +112.56 ps in narrow and +595.36 / +580.42 ps in shift, and hold +13.82 / +19.07 ps in each mode.

The routed layout of commit ef4cae1 (``make final``) routed with 0 violations and 0 antenna nets. The
routed-stage repair ran no round, since hold stood at +2.81 ps at FF, above its 2 ps floor. Setup is
+8.26 ps at SS in wide, +154.62 ps in narrow and +592.42 ps in shift. ``make hold-report`` on it gives
3,665 cells (237.1 um2), 110 of them on scan inputs with 105 endpoints, against 4,712 and 632 for release
1.2.1 in its sign-off run. ``make scan-shift`` on the final netlist traced 16 of 16 chains as recorded and
moved every bit, and ``make scan-shift-selftest``, ``make check``, ``make check-selftest`` and ``make
chain-check`` passed.

Not checked
-----------

The hold report and ``make global-route-timing`` look for ``walpolar_dfe.spef`` in the global routing
folder, but that stage writes one file a scene (``walpolar_dfe_wide_ff.spef`` and so on), so both time the
global routing checkpoint on wires estimated from the placement. The cell counts come from the repair on
global-route wires, while the classes and slacks of the tables above are from the estimate, before and after
alike. The final layout's report reads the extracted wires. To see the classes on global-route wires, the
report was also run by hand on each checkpoint with its ``walpolar_dfe_wide_ff.spef`` under the expected
name (the six scene files are equal). It moves a few cells between classes and leaves the totals:

========================== ============= ============= =========== =================
Class                      Cells         Area (um2)    Endpoints   Worst slack
                                                                   without cells
========================== ============= ============= =========== =================
Pass-through, dfab_out     779 / 532     50.2 / 32.9   287 / 283   -28.0 / -19.0
Shift crossings            1,066 / 1,057 71.6 / 67.9   419 / 327   -73.0 / -66.6
Scan inputs (SI)           595 / 110     37.5 / 6.9    564 / 105   -31.7 / -34.4
Other, D pins on one tree  121 / 159     7.4 / 9.5     124 / 142   -11.4 / -9.6
Total                      4,377 / 3,665 287.6 / 237.1
========================== ============= ============= =========== =================

The final hold of +2.81 ps at FF lies below the 3.3 ps step from the flow's extraction to the sign-off's
that release 1.2 showed, and no sign-off run was made on this layout, so hold at sign-off is unchecked.
The routed floor is the subject of its own change (Walpolar-DFE architecture plan, Release 1.3: hold-cell
recovery at the causes, item 5). No final layout was made before the change, so the final figures are
compared with the release record only.
