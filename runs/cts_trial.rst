Unit placement and the first clock tree
=======================================

The layout now places the units where the design plan's Floorplan section puts them, and a first clock tree
is built on the placed design. The runs used commit 932e678 (NUM_BFU = 4, 50,966 cells) with the layout
changes in the working tree, at SS in the wide mode, 6 threads. Rerun them with ``make place``,
``make cts-trial``, ``make clock-report`` and ``make clock-report-selftest``.

Unit placement
--------------

Each unit is fenced in its own box, derived from the placed macros: the pass-through stages in 3.24 um
columns at the west and east edges, the demapper, tracking unit and AHB slave in the north band, and the RF
interface, timing loop and rotator south-west of the banks, under the capture block. The two clock gates and
the OR3 of the core_clk mux are fixed at the die centre, and each PLL pin has a BUFx12f port buffer beside
it, with 78.1 um of wire to its gate. The scan chains now run in column bands, because row bands joined the
two pass-through columns once for every band and left about 4,000 ps of TNS after stitching.

Placement is noisy (one seed against another moves the worst slack by up to 440 ps at global placement), so
every variant was placed with seeds 1, 2 and 3. The first study used the netlist with two butterfly units.
Worst slack and TNS are setup figures in ps, and "hot" is the share of the die that the router fills beyond
what detailed routing can take.

================================== ============= ============= ========= =====
NUM_BFU = 2, mean of 3 seeds        Global place  Detail place  TNS       Hot
================================== ============= ============= ========= =====
No fences (flow before)             -85.7         -5.4          -38.2     0.7%
Mux at the centre, column chains    -109.9        +8.4          -19.3     0.4%
and pass-through columns            -183.9        -13.9         -17.4     2.1%
and south-west                      -6.4          +17.1         -19.4     1.9%
and north                           -140.6        -79.1         -733.5    3.3%
and the butterfly band              +42.2         +46.1         0.0       3.6%
================================== ============= ============= ========= =====

The north fence alone pushed the butterflies out of the band and stretched their paths, which missed by up to
207 ps. With the band fenced too, every seed met timing at both stages.

With four butterfly units the band cannot hold them. The units and the crossbar have 3,100 um2 of cells,
and the band between the bank rows has room for 2,950 um2 (105%). A fence over the band and the south band
under bank 0 lost 70 ps at detailed placement, so the flow now fences only a unit that fills at most 85% of
its box, and leaves the band to the placer.

================================== ============= ============= ========= =====
NUM_BFU = 4                         Global place  Detail place  TNS       Hot
================================== ============= ============= ========= =====
No fences, mean of 3 seeds          -140.4        +22.9         0.0       0.5%
Kept fences, mean of 3 seeds        -94.3         +22.0         0.0       2.7%
Band and south band fenced, mean    -69.6         -49.4         -136.0    7.0%
Kept fences, make place (seed 1)    -167.2        -20.1         -20.1     1.5%
================================== ============= ============= ========= =====

The kept fences are neutral on timing with four units. The ``make place`` run ends 20 ps short at one
CORDIC stage of the rotator (``u_rotator/x[11][19]``), which is within the seed spread. The pass-through
columns raise the hot share from 0.5% to 2 or 3%, because 288 wires cross the die. Global routing still has
no overflow. The plan joins the columns on M6, and the router is not yet told so.

The plan must change for four units. Either the band grows by about a quarter, so that its cells fill 85%
of it, or the plan lets the butterflies spread beyond it.

Clock tree
----------

``flow/cts_trial.tcl`` builds the trees of every clock with SLVT buffers and inverters (BUFx12f at the root),
a skew bound of 30 ps, and clock wires estimated on M5. The PLL wires and the mux cells are dont_touch, so
the core_clk tree starts at the OR3. The macros stay on the register tree, where each clock pin gets a leaf of
its own. In trials on the two-unit netlist, taking them off before the tree and hanging them on the nearest
leaves afterwards raised the skew to 150 ps. Moving each macro leaf one level up took the macros 17 ps early,
but cost the registers 7 ps. Therefore the stated macro offset is 0 ps. ``flow/clock_report.tcl`` measures
the late rising arrival at every register and macro clock pin of core_clk:

.. code-block:: text

   FAIL pin to mux input                51.0 ps  limit  50.0 ps  port buffer and wire to u_clock_ctrl/u_gate_fast/g_latched.u_icg
   PASS clock gate and OR3              54.4 ps  limit  70.0 ps  to u_clock_ctrl/u_core_mux/g_three.u_or/Y
   PASS tree, longest                  209.0 ps  limit 230.0 ps  mean 191.2 ps
   PASS insertion, longest             314.5 ps  limit 350.0 ps  mean 296.6 ps, longest at u_tracking/u_correlator/reference[9][55]$_DFFE_PP_/CLK
   PASS skew                            38.2 ps  limit  80.0 ps  9127 sinks, macros at 292.8 to 311.7 ps and taken early by 0.0 ps

The columns give the mode and the size of the OR3 (x4 as built, x2 as the RTL instantiates it).

================================== ======= ========== ========== ========== ==========
Figure (ps)                         Limit   Wide x4    Narrow x4  Wide x2    Narrow x2
================================== ======= ========== ========== ========== ==========
Pin to mux input                    50      51.0       52.1       51.0       52.1
Clock gate and OR3                  70      54.4       54.9       67.4       68.0
Tree, longest                       230     209.0      209.0      231.8      231.8
Insertion, longest                  350     314.5      316.0      350.2      351.9
Insertion, mean                             296.6      298.2      338.7      340.3
Skew                                80      38.2       38.2       25.7       25.7
Match of the two insertions         25                 1.5                   1.6
================================== ======= ========== ========== ========== ==========

With the OR3x2 that the RTL instantiates, the longest insertion was 1.9 ps over 350 ps. The tree took
232 ps against its 230, because the OR3 drives the root buffer. The trial therefore sizes the mux to OR3x4,
which saves 13 ps in the gate stage and 23 ps in the tree. The clock mux wrapper should instantiate OR3x4,
or the plan should let the layout size it.

The pin to mux stage misses its 50 ps by 1 to 2 ps. The estimate prices the two PLL wires, which lie outside
the built tree, as average signal wires. Priced as M6, the stage takes 36.6 ps, and the slew at the gate
falls from 88.6 ps to 46 ps. The routed design must put both wires on M6 and M7, or the plan must move 5 ps
of budget from the tree to this stage. The same slow edge reaches the PLL-domain synchronizers (91 to
95 ps at SS).

The other trees have 138 to 144 ps of insertion on rf_clk, 134 to 139 ps on hclk and 214 to 216 ps on
dfab_clk, with under 6 ps of skew each. The trees added 851 SLVT buffers and no inverters.

Final trial on the placed design of commit 653071d
---------------------------------------------------

The plan now holds the first stage to the architecture's 120 ps from pin to mux output, and the tree to
230 ps, because the first trial met both and the finer split of 50 and 70 ps was the plan's own. The trial
was run again with ``make cts-trial clock-report`` on the placement of commit 653071d (4 threads):

.. code-block:: text

   PASS pin to mux output              101.5 ps  limit 120.0 ps  49.3 ps to u_clock_ctrl/u_gate_fast/g_latched.u_icg, 52.2 ps in the gate and OR3
   PASS tree, longest                  213.4 ps  limit 230.0 ps  mean 193.1 ps
   PASS insertion, longest             314.9 ps  limit 350.0 ps  mean 294.6 ps
   PASS skew                            39.3 ps  limit  80.0 ps  9127 sinks, macros at 291.5 to 304.5 ps
   PASS insertion, longest             318.3 ps  limit 350.0 ps  (narrow)
   PASS match, longest                   3.4 ps  limit  25.0 ps  pll_fast 314.9 ps, pll_slow 318.3 ps

Without repair after the tree, setup misses by 30.5 ps in wide and hold by 57.7 ps (TNS -2,212 ps), and
SLVT cells are 10.6% of the total.

Open items
----------

Timing was not repaired after the tree. Setup misses by 31.2 ps in wide at the same rotator stage and
meets by 58.3 ps in narrow. Hold misses by 17.7 ps (TNS -1,375 ps) at the dfab_in inputs, whose budget
now counts from the mean arrival of the dfab_clk tree. The macro inputs meet hold by 42.2 ps at SS, but a
check with the FF cell libraries gave -18.3 ps at the capture macro's address pins (both estimates, from the
macros' typical-only views), so hold repair or a
stated macro offset is still due. Only SS was judged, nothing is routed, and DRC was not run.

``make clock-report-selftest`` showed that the report fails on a skew limit of 1 ps, an insertion limit of
100 ps, a narrow run without the wide figures and a missing layout.

Gated macro clocks (release 1.2)
--------------------------------

With a clock gate ahead of each of the 38 macro clock pins, the question was whether the tree builder
balances the macro pins behind their gates with the registers, or whether the gates need places or trees
of their own. The trial ran on the placement of the release 1.2 layout (commit 51ee1b5, ``make cts-trial
clock-report macro-gate-report``, SS):

.. code-block:: text

   PASS pin to mux output               91.7 ps  limit 120.0 ps  52.2 ps to u_clock_ctrl/u_gate_fast/g_latched.u_icg, 39.5 ps in the gate and OR3
   PASS tree, longest                  191.3 ps  limit 230.0 ps  mean 179.0 ps
   PASS insertion, longest             283.0 ps  limit 350.0 ps  mean 270.7 ps, longest at u_tracking/u_cordic/x[23]$_DFFE_PP_/CLK
   PASS skew                            32.3 ps  limit  80.0 ps  9127 sinks, macros at 259.9 to 282.6 ps and taken early by 0.0 ps
   PASS insertion, longest             284.4 ps  limit 350.0 ps  (narrow)
   PASS match, longest                   1.4 ps  limit  25.0 ps  pll_fast 283.0 ps, pll_slow 284.4 ps
   macro gates: 38 gated pins, macro clock 259.9 to 282.6 ps, gate to macro 48.0 to 53.8 ps
   macro gates: worst enable setup slack 480.4 ps

The tree builder counts the time behind each gate, so it tapped every gate 48 to 54 ps ahead of its macro
pin and put one buffer between gate and macro. The macro pins arrive inside the registers' spread, skew is
32 ps, and the enables, which are registers beside the macros, have 480 ps of setup slack or more at their
gates. No change to the tree plan was needed: the gates sit in their wrappers, the placer puts each beside
its macro, and the sink grouping is the tree builder's own. An earlier trial on a floorplan that had grown
by a row with the gates (commit c7821ee) gave the same picture: skew 38.0 ps, macros at 243.3 to 280.0 ps,
gates 48 to 55 ps ahead. Macro-input hold is repaired after the tree as before, and the hold report of the
final layout gives the cells that it took (``runs/hold.rst``).

``make macro-gate-report-selftest`` clocks one bank macro's rclk from ahead of its gate, and opens one read
gate on the write enable, each in memory, and the report fails on both.
