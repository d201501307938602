Hold cells of the routed layout by class
========================================

Hold repair names the cells that it adds ``hold*``, and global routing also resizes some existing port
buffers (``input*``, ``output*``) to the kit's HB1 to HB4 delay cells. ``flow/hold_classes.tcl`` reads the
final layout with its extracted wires and times wide, narrow and shift at SS and FF. It follows each cell
forward to the endpoints that it reaches, takes the path with the least hold slack over the six scenes at
each endpoint, and gives the cell the class of the tightest endpoint whose path passes through it. The slack
without cells is that path's slack less the delays of the hold cells on it, so the changes in load and slew
that removing the cells would cause are not counted. ``make hold-report`` repeats the run (about two
minutes) and writes ``classes.txt``, ``cells.csv`` and ``endpoints.csv`` to ``build/flow/final/hold_classes``.

The layout of commit e701188 held 3,996 such cells (252.5 um2): 3,619 delay cells and 377 BUFx2 and BUFx4.
The final layout of commit 476530f, the release candidate, with scan_en timed in shift and its own tree,
holds 3,400 (220.0 um2), from the report in its clean-checkout ``make signoff`` run.

Classes
-------

Slack is in ps at FF, where every class binds. "Met" counts the endpoints that meet hold without their cells.
The table is from the layout of commit 476530f, with the e701188 counts beside it.

========================== ============= ====== =========== ========= ================= =====
Class                      Cells e701188 Cells  Area (um2)  Endpoints Slack w/o cells,  Met
                                                                      median / worst
========================== ============= ====== =========== ========= ================= =====
Macro inputs               1,158         978    62.2        1,311     0.8 / -27.5       686
Pass-through, dfab_in      265           261    18.6        246       -3.9 / -16.5      30
Pass-through, dfab_out     640           224    13.1        211       4.7 / -5.7        131
Shift crossings            920           1,095  75.9        276       19.9 / -74.4      203
Scan inputs (SI)           811           683    40.8        657       6.7 / -12.3       587
Other, input ports         10            39     2.4         37        2.2 / -6.0        25
Other, D pins on one tree  192           120    7.1         133       12.6 / -0.7       132
Total                      3,996         3,400  220.0
========================== ============= ====== =========== ========= ================= =====

The layout of commit 55d46c2, with signals on M2 to M7 (``runs/routing_layers.rst``), holds 3,228 cells
(202.4 um2), by the same report in its clean-checkout ``make signoff`` run:

========================== ====== =========== ========= =====
Class                      Cells  Area (um2)  Endpoints Met
========================== ====== =========== ========= =====
Macro inputs               1,257  79.6        1,416     724
Pass-through, dfab_in      255    18.1        248       22
Pass-through, dfab_out     419    24.6        257       241
Shift crossings            212    15.6        73        2
Scan inputs (SI)           800    47.7        729       650
Other, input ports         86     5.2         320       290
Other, D pins on one tree  199    11.8        175       174
Total                      3,228  202.4
========================== ====== =========== ========= =====

A cell takes the class of the tightest endpoint that it reaches, so a new routing moves cells between
classes as well as adding or removing them. The report does not tell these apart.

The layout of release 1.2 (commit 51ee1b5), with a clock gate ahead of every macro clock pin, holds 4,712
cells (307.4 um2), by the same report in its clean-checkout ``make signoff`` run:

========================== ====== =========== ========= =====
Class                      Cells  Area (um2)  Endpoints Met
========================== ====== =========== ========= =====
Macro inputs               1,690  110.1       1,566     629
Pass-through, dfab_in      388    26.3        259       19
Pass-through, dfab_out     784    50.5        288       21
Shift crossings            1,077  72.3        424       330
Scan inputs (SI)           632    39.7        593       482
Other, input ports         17     1.1         41        41
Other, D pins on one tree  124    7.6         126       124
Total                      4,712  307.4
========================== ====== =========== ========= =====

The macro clock pins arrive behind their gates at 213.0 ps mean at SS and 139.2 ps at FF, and the macro
inputs take 433 cells more than in release 1.1. The shift crossings take 1,077 cells against 212 (353 of
their 424 endpoints from hclk into the core). In shift, the scan clock reaches the hclk mux in the
north-west corner over a plain wire from the scan gate, which no tree balances, so how far the hclk tree
leads the core tree in shift changes from one placement to the next, and the settings words from the bus
registers need delay for the difference. The pass-through outputs take 784 cells against 419. None of the
growth is needed by a limit, and the cells add 105 um2 to the 8,937.5 um2 of release 1.1. Why each class
grew by this much was not traced further.

An earlier layout of the gated netlist, on a floorplan that had grown by a row (commit c7821ee), held
3,862 cells, 1,408 of them on macro inputs and 783 on shift crossings. In that layout the detailed router
left 484 markers in the north-west corner, where these cells crowd the bus registers, the core-side
register block and the pass-through column, and the repair on the routed design routed them clean in its
first round.

Cause
-----

The macro inputs need 50 ps of hold. The macros have only a typical timing view, so this need applies at FF
too, where the flop-to-macro paths are fastest. The macro clock pins are balanced with the registers, so
the whole need falls on the data paths.

The pass-through ports are timed with a minimum delay of 0 against the mean clock arrival. At dfab_in the
stage 1 flops are clocked after that arrival. In shift, dfab_out is timed against the mean arrival of
scan_clk, which lies on the core tree, about 50 ps after the dfab tree that clocks stage 2.

In shift, scan_clk drives every tree, and the hclk and rf trees arrive up to about 70 ps before the core
tree at FF. Since scan_en is timed in shift, the capture paths from the bus registers into the core
(205 endpoints) and the rf FIFO words and pointer synchronizers (71) need delay there. The scan inputs and
the other D pins are short paths between neighbours on one tree, against its 25 to 30 ps of skew.

Taking the macros early
-----------------------

The design plan (Clock tree budget) lets the macro clock pins be taken early from the tree by a stated
offset. ``make hold-report`` estimates the effect of an offset on this layout:

.. code-block:: text

   offset at SS     offset at FF     ends under 12 ps       ends under 0 ps        setup to / from    hold from macros
   0 ps             0.0 ps           1090                   625                    402.2 / 278.7 ps   175.6 ps
   40 ps            25.8 ps          171                    4                      362.2 / 318.7 ps   149.8 ps
   60 ps            38.7 ps          2                      0                      342.2 / 338.7 ps   136.9 ps
   100 ps           64.4 ps          0                      0                      302.2 / 378.7 ps   111.2 ps

Setup allows it, and 60 ps at SS would free the macro inputs of up to 978 cells. Three ways of building the
offset after the tree was built were tried at the clock tree stage, each in a layout run of its own. None
gave an offset:

=============================================== ============================= ==================================
Attempt                                         Macros against the registers' What happened
                                                mean arrival at SS
=============================================== ============================= ==================================
Each macro clock pin two tree levels higher     75 ps late to 50 ps early     The upper nets' drivers stand far
                                                                              from the macros' pin edges, and
                                                                              setup fell to -36.7 ps
Each pin to the nearest tree buffer that leads  309 ps late to 47 ps early    Up to ten macros of a bank row
its own arrival by 45 to 60 ps                                                landed on one upper net, whose
                                                                              wire then carried them in a chain
A branch of its own off the core_clk root: a    46 ps late to 15 ps early     One root buffer drove eight group
root buffer beside the mux and eight group                                    buffers across the die, and the
buffers, one for each eight macro clock pins                                  wire ate the levels that it saved
=============================================== ============================= ==================================

All three fail for one reason: the tree builder balances a macro with the registers by the wire and buffers
around it, and nothing added after it keeps the macros early, because the added wires are as slow as the
levels that they skip. A real offset needs the tree builder to aim the macro pins at an earlier arrival,
which it cannot (it ignores set_clock_latency on pins), or a branch with its own repeaters, balanced by hand.
The macros therefore stay on the tree with no offset, ``macro_clock_offset`` stays at 0, and their inputs
keep their delay cells.

What stays
----------

The pass-through classes come from the port budgets, which count from the mean arrival of the mode's
clock, and the shift crossings from the skew between trees under one scan_clk. The scan inputs and the one-tree
D pins are paths that are really short against the skew of their own tree. 1,794 of the 2,871 padded
endpoints of this layout meet hold at 0 ps without cells, so their cells only keep the 12 ps margin of the
repair at global routing.

Not checked
-----------

Every slack without cells is an estimate on the binding path. On the layout of commit 476530f, 606 of
the cells lie on no binding path and take the class of the tightest endpoint that they reach. The script fails on a layout without hold cells
(``build/flow/place``) and on a cell cut from its loads (``make hold-report-selftest``); both failures were seen.

Release 1.3: the causes removed
-------------------------------

Release 1.3 keeps the RTL, the pins, the port budgets and the margins, and removes the causes above in
four changes, each with a record of its own: the reference register of the port budgets picked with both
corners in and routed hold floors by corner (``runs/hold_step.rst``), the scan chains ordered by clock leaf
(``runs/scan_order.rst``), a tree of their own for the 38 macro clock gates (``runs/macro_tree.rst``) and a
scan clock branch for each test mux (``runs/scan_branches.rst``). Those records judge each change alone at
4 threads. The table below follows the changes as they were joined, each run a whole layout at 8 threads
from a clean build folder, counted by ``make hold-report`` on its final layout. Slacks are the worst
without cells, in ps at FF.

========================== =========== =========== =========== =========== ===========
Class                      1.2.1       Reference   + chains,   + scan      + aims at
                           4e12aea     d94513c     macro tree  branches    global
                                                   6d6f187     72528bd     routing
                                                                           d889165
========================== =========== =========== =========== =========== ===========
Macro inputs               1,690       1,800       231         351         308
                           (-43.2)     (-41.6)     (-17.5)     (-14.2)     (-14.1)
Pass-through, dfab_in      388         362         248         612         268
                           (-19.5)     (-17.1)     (-15.3)     (-16.6)     (-15.5)
Pass-through, dfab_out     784         330         351         111         252
                           (-29.0)     (-8.8)      (-18.0)     (0.4)       (-6.0)
Shift crossings            1,077       1,290       1,546       512         184
                           (-76.7)     (-54.0)     (-81.0)     (-15.2)     (-2.5)
Scan inputs (SI)           632         825         113         117         117
                           (-23.9)     (-23.9)     (-24.6)     (-13.9)     (-29.9)
Other, input ports         17          33          13          6           18
Other, D pins on one tree  124         209         41          63          48
Total                      4,712       4,849       2,543       1,772       1,195
Area (um2)                 307.4       310.5       171.4       110.3       73.0
========================== =========== =========== =========== =========== ===========

- Reference (commit d94513c): the release 1.2.1 tree and global routing onward with the reference register
  picked with both corners in and the routed repair aiming at 8.8 ps (the first floor). dfab_out lost 454
  cells, since its outputs now count from a register 20 ps earlier in shift, and the inputs and the routed
  repair's higher aim took more.
- Chains and macro tree (commit 6d6f187): the chains ordered by clock leaf and the macro gates on a tree
  of their own, 33 ps ahead of the registers at SS. The shift crossings grew, because the register tree's
  root now carries a pad buffer and the core tree arrives later under scan_clk too.
- Scan branches (commit 72528bd): each test mux on a branch of its own, aimed as the branch record found
  on the release 1.2.1 layout. The shift crossings fell to 512, and dfab_in rose to 612, since the
  pass-through registers now stood 1.4 ps before the inputs' reference at FF.
- Aims at global routing (commit d889165, the release's layout; commit 5dbab0b builds the same): the
  branch aims taken again from the estimate at global routing of the joined layout. 1,195 cells,
  73.0 um2, on 58,109 cells at global routing against 61,149 in release 1.2.1.

Across the four runs the routed repair added 3,849, 2,322, 1,471 and 938 cells at global routing. The
clock tree checkpoint of the last run has 34 macro inputs under the 12 ps margin at FF without cells,
against 462 on the register tree (``runs/macro_tree.rst``). Its sign-off slack run (``signoff run --only
slack,electrical,clocks``) passed, with setup +25.5 ps and hold +6.81 ps.

Release 1.4: the spare layout
-----------------------------

Release 1.4 keeps every margin of release 1.3 and adds the spare groups and the metal revision cell,
which changes the placement that the trees and the repair start from. Six whole layouts were needed to
bring the clock figures back within their limits (``runs/spare_cells.rst``). The release layout of
commit 5829988 holds 1,405 hold buffers and delay cells (85.5 um2), 5 over the release's target of
1,400, and that of commit 7b5411a, with the spare flops at the ends of their chains, 1,413 (85.7 um2).
Both stand as a listed miss (``signoff/pending``). The classes of the first:

========================== =========== ===========
Class                      Release 1.3 Release 1.4
========================== =========== ===========
Macro inputs               308         416
Pass-through, dfab_in      268         236
Pass-through, dfab_out     252         158
Shift crossings            184         53
Scan inputs (SI)           117         213
Other, input ports         18          121
Other, D pins on one tree  48          208
Total                      1,195       1,405
========================== =========== ===========

The scan inputs rose with the spare pairs on the chains, and the D pins on one tree with the tree that the
builder grew on the new placement. The macro inputs take 416 cells because the macro lead is 28.4 ps at the
tree stage against 31.9 to 50.4 ps in the trial runs: a second pad would have put the raw spread of
core_clk over its 80 ps limit. The spare delay cells are not counted.

The release layout of commit ea81e2a (run release_1.4_d) holds 1,279, within the target, after two
changes: every chain has its spare flops at its end from the stitch on, and the 38 macro clock gates have
a trunk of two levels with each macro branch padded to the latest macro pin, which puts the macro pins 30.2
to 43.4 ps ahead of the registers at SS against 14.4 to 47.3 (``runs/macro_tree.rst``). By class, from
``make hold-report`` in that run:

========================== =========== =========== =====================
Class                      Release 1.3 spare_6     Release 1.4, ea81e2a
========================== =========== =========== =====================
Macro inputs               308         416         478
Pass-through, dfab_in      268         236         246
Pass-through, dfab_out     252         158         158
Shift crossings            184         53          19
Scan inputs (SI)           117         213         161
Other, input ports         18          121         100
Other, D pins on one tree  48          208         117
Total                      1,195       1,405       1,279
========================== =========== =========== =====================

The macro inputs still take 478 cells: the pins arrive together, but at 30 to 43 ps ahead at SS (17.5 to
26.8 ps at FF) against the 50 ps that each macro input needs at FF, and the skew limit over all core_clk
sinks bounds the lead (65.3 ps of 80 on this layout, with 16 ps kept for the step from the tree stage's
estimate to the routed tree).
