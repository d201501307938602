Macro clock tree of its own
===========================

Each of the 38 macro clock pins (16 two-port bank macros with ``rclk`` and ``wclk``, four capture and two
twiddle macros) sits behind a latch clock gate whose enable is the port's registered control. In the
release layout the gates are sinks of the core_clk register tree and are balanced with the registers. The
macros have a typical view only, so their 50 ps hold need applies at FF, and all of it falls on the data
paths: 1,525 hold cells on macro inputs at global routing and 1,690 on the final layout of release 1.2.
The three attempts in "Hold cells of the routed layout by class" (section Taking the macros early) moved
pins after one tree had been built. This fourth attempt takes the gates out before the tree is built and
gives them a tree of their own from the core_clk root.

Every run below was made at 4 threads in the build folder ``/var/cache/walpolar_dfe/wt_macro_build``.
The register tree runs are in its ``base4/flow``, made with the scripts of commit 8ba2771 and
``macro_clock_offset`` at 0, which leaves the gates on the register tree. The macro tree runs are in its
``flow``, made at commit 8ba2771, and commit 5ec97b6 builds the same tree. The register tree's global routing at 4 threads gives
exactly the class counts of the seeded release checkpoint, which was made at 8 threads.

What was built
--------------

``flow/macro_tree.tcl`` is sourced by ``flow/cts.tcl`` before the register tree is built, and its
``macro_tree_build`` runs after it:

1. The CLK pins of the 38 gates move onto a net of their own (``macro_clk_root``). The net has no driver
   while the register tree is built, so the tree builder neither balances nor buffers the gates.
2. A placeholder buffer at the OR3 output (``u_clock_ctrl/u_core_mux/g_three.u_or/Y``) drives the net,
   and the tree builder builds a tree on it and on the 38 gate output nets (``-clk_nets``, skew at most
   ``macro_tree_max_skew``, 10 ps). It adds 50 cells, one buffer behind each gate among them. The
   placeholder is then removed, so the tree's own root buffer hangs at the OR3 output.
3. Clock buffers are placed between the OR3 and that root buffer, one at a time, until the macros' mean
   arrival is ``macro_clock_offset`` (50 ps) ahead of the registers' mean at SS. Padding only delays, and
   the stage read the tree 36.7 ps ahead before padding, so no buffer was added.

.. code-block:: text

   macro tree: built with 50 cells below clkbuf_macro_root
   macro tree: clkbuf_0_macro_clk_root hangs at the core_clk root
   macro tree: registers at 275.6 ps, macros at 238.9 ps before padding, aim 225.6 ps
   macro tree: 0 pad buffers (BUFx4_ASAP7_75t_SL), macros at 238.9 ps, 36.7 ps ahead of the registers at SS

Two earlier builds failed, and the script was changed after each:

- The tree on ``macro_clk_root`` alone. A net behind a gate gets no tree unless it is listed in
  ``-clk_nets``, so each ICGx2 drove its macro pin directly with 214 ps of slew, and the macros arrived
  77 ps after the registers at SS (352.2 against 275.3 ps by the stage's own figure).
- With a buffer behind each gate but the placeholder left in place. The tree builder put its own root
  buffer below the placeholder, and the macros arrived 7.8 ps after the registers' mean at SS. Macro
  inputs under 12 ps at FF rose from 462 to 581.

The estimate
------------

``flow/hold_macro_tree.tcl`` is sourced at the end of ``flow/hold_classes.tcl`` and writes
``macro_tree.txt`` and ``macro_inputs.csv`` beside the classes. It times every macro data input that is
not tied to a constant (1,660 of 2,684) in all six scenes. From each binding path it reads the slack, the
delay of the hold cells on it and the CRPR credit (the path end's ``check_crpr``). The credit that a split
at the root leaves is read from the OR3 output's early and late arrivals (6.3 ps in wide at FF, 14.8 ps in
shift at FF). For each offset at SS, with the FF offset scaled by the macro clock arrivals' FF/SS ratio,
each pin's slack without cells gains the offset and loses the credit beyond the root's. The report
counts the inputs under the 12 ps margin and under 0 at both corners. Setup into the macros and the
gates' enable setup (wide at SS) lose the offset and the lost credit, and so does hold out of the macros
at FF. The row "as built" judges the layout as it stands. The estimate keeps each pin's place in its
tree, so the spread of a tree that is yet to be built is not in it.

On the register tree the binding paths lose 1.6 ps of credit at the median and 11.8 ps at most, less than
the 5 ps per input that was planned for. The clock tree checkpoint of the register tree gives:

================== ======== ======== ======== ======== ========= ========= ========= =========
Row                FF <12   FF <0    SS <12   SS <0    FF worst  Setup in  Enable    Hold out
================== ======== ======== ======== ======== ========= ========= ========= =========
as built           462      129      0        0        -24.4     507.0     481.9     183.2
own tree, 0 ps     666      203      0        0        -26.0     507.0     481.9     177.1
own tree, 20 ps    177      37       0        0        -12.9     487.0     461.9     164.0
own tree, 30 ps    78       13       0        0        -6.4      477.0     451.9     157.5
own tree, 40 ps    33       0        0        0        0.2       467.0     441.9     151.0
own tree, 50 ps    11       0        0        0        6.7       457.0     431.9     144.4
own tree, 60 ps    0        0        0        0        13.2      447.0     421.9     137.9
================== ======== ======== ======== ======== ========= ========= ========= =========

Slacks are in ps without hold cells, at FF with CRPR credited, and offsets are at SS. A tree of its own
pays for itself at about 8 ps ahead at SS, and 50 ps is the most that the 80 ps raw spread allows with
the macros' own spread of about 29 ps. ``make macro-tree-estimate-selftest`` cuts one macro input from
its driver, and the estimate stopped as it must:

.. code-block:: text

   macro tree estimate: hold into the macros, 1 pins without a path in wide_ff, first u_capture/u_ram0/u_macro/wd_in[0]
   macro-tree-estimate-selftest: the untimed macro input was caught

Go or no-go
-----------

On the clock tree checkpoint, with wires estimated from the placement:

====================== ================== ============== =============== ======================
Tree                   Inputs under 12 ps Inputs under 0 Worst, no cells Macros ahead, SS / FF
====================== ================== ============== =============== ======================
Register tree          462                129            -24.4 ps        -2.0 / 0.2 ps
Macro tree of its own  263                51             -25.4 ps        7.0 / 9.9 ps
====================== ================== ============== =============== ======================

"Macros ahead" is the mean lead of the 38 macro clock pins on the registers' mean. The count fell by
43%, so global routing was run.

Hold cells by class
-------------------

Cells are counted by the hold report on each layout. At global routing the report estimates wires from
the placement, because the stage writes its parasitics as ``walpolar_dfe_<scene>.spef`` and the report
reads ``walpolar_dfe.spef``. The release column is the final layout of release 1.2 (commit 51ee1b5) from
"Hold cells of the routed layout by class".

========================== ============ ============== ============ ===============
Class                      Release 1.2  Register tree, Macro tree,  Macro tree,
                           final        global route   global route final
========================== ============ ============== ============ ===============
Macro inputs               1,690        1,525          1,008        1,008
Pass-through, dfab_in      388          277            266          266
Pass-through, dfab_out     784          779            354          354
Shift crossings            1,077        1,060          922          922
Scan inputs (SI)           632          593            589          589
Other, input ports         17           16             27           27
Other, D pins on one tree  124          127            23           23
Total                      4,712        4,377          3,189        3,189
Area (um2)                 307.4        287.6          196.0        196.0
========================== ============ ============== ============ ===============

Global routing added 2,945 cells with the macro tree against 3,978 with the register tree, and the route
repair on the detailed route added none. The macro inputs lose 517 cells. The other classes moved as
well, mostly dfab_out (425 fewer) and the one-tree D pins (104 fewer). The register tree was rebuilt
without the 38 gates, and the port budgets count from its mean arrival, but these moves were not traced,
so only the macro class is credited to the macro tree. On the final layout 973 of the 1,305 padded macro
inputs meet hold without their cells, and the estimate reads 990 inputs under 12 ps.

Timing and clock figures
------------------------

================================== ============== ============== ============== ==============
Figure                             Release 1.2.1  Register tree, Macro tree,    Macro tree,
                                                  clock tree     clock tree     final
================================== ============== ============== ============== ==============
Setup worst slack, SS              +23.5          +28.0          +8.8           +5.0
Hold worst slack, FF                              -24.4          -16.3          +3.9
Setup into the macros              402            507.0          502.8          401.5
Enable setup at the gates          +504           +481.9         +464.4         +489.2
Hold out of the macros, FF         176            183.2          168.8          166.5
Raw spread of all sinks, SS                       32.0           34.8           38.3
Registers' own skew, SS            47.4           32.0           34.8           37.5
Raw spread, FF                                    34.7           32.5           33.0
Registers' own skew, FF                           34.7           26.9           26.9
Macros ahead, SS, lowest / highest                -11.9 / 10.8   -10.8 / 18.7   -8.1 / 20.4
Macros ahead, FF, lowest / highest                -11.5 / 12.5   -2.9 / 20.2    -0.9 / 20.0
Insertion, pll_fast / pll_slow     350 at most    260.1 / 260.3  266.9 / 267.0  267.1 / 264.8
================================== ============== ============== ============== ==============

All figures are in ps, at SS unless named. The clock tree columns are the clock report on the checkpoint
(placement estimate), and the final column is ``make final-clock-report``, ``make
final-macro-gate-report`` and ``make hold-report`` on the extracted layout. The release column holds the
figures that this change must keep. The macros lead the registers' mean by 9.0 ps at SS and 10.3 ps at FF
on average on the final layout. Detailed routing ended with no violations and no antenna nets. Every
judged clock figure passed in wide and narrow:

.. code-block:: text

   PASS insertion, longest             267.1 ps  limit 350.0 ps  mean 249.2 ps, longest at u_tracking/u_cordic/y[23]$_DFFE_PP_/CLK
   PASS skew, all sinks                 38.3 ps  limit  80.0 ps  raw spread of 9127 sinks, registers' own 37.5 ps, macros at 228.8 to 257.3 ps
   PASS match, longest                   2.3 ps  limit  25.0 ps  pll_fast 267.1 ps, pll_slow 264.8 ps

The clock report now judges the skew limit on the raw spread of all core_clk sinks, reads FF beside SS,
and lists each macro clock pin's lead on the registers' mean. Its self-test adds a macro clock pin cut
from its gate, which must stop the report:

.. code-block:: text

   selftest: macro_unclocked caught: Error: clock_report.tcl, 102 clock report: no clock arrival at u_capture/u_ram0/u_macro/clk in ss
   5 passed, 0 failed

What failed or went unchecked
-----------------------------

- The 50 ps aim was not reached. From the OR3 at the die's centre the macro tree brings the clock pins
  9 ps ahead of the registers' mean at SS on average, and the latest of them still 8.1 ps behind it. A
  gate with the buffer behind it takes 48 to 72 ps of that. The stage's own figure (36.7 ps ahead) and
  the clock report's (7.0 ps) differ, probably because the stage sets the routing layers and so prices
  clock trunks by them, while the report prices them by ``set_wire_rc -clock``. The padding loop added
  one buffer, found it past the aim and took it back. A chain of pad buffers was never built.
- Setup at SS fell from +28.0 to +8.8 ps on the clock tree checkpoint and ends at +5.0 ps on the final
  layout, against +23.5 ps in release 1.2.1. The worst paths are butterfly registers in ``u_fft/g_bfu``,
  on the register tree rebuilt without the gates. This was not traced.
- All 1,305 padded macro inputs bind in shift at FF on the macro tree, against wide on the register tree.
  This was not traced.
- The hold report at global routing reads wires estimated from the placement, as noted above.
- The sign-off command, scan shift, the gate-level benches and the equivalence check were not run on this
  layout, so hold at sign-off is unchecked.

The register tree's root padded
-------------------------------

The 36.7 ps lead that the stage read above was taken at the buffer that the tree builder puts behind each
gate, about 28 ps ahead of the macro pin itself, where the clock report read 7.0 ps. The stage now reads
the macros' own clock pins (commit 6d6f187). Since padding only delays, a macro tree that leads by less
than the offset now has its pad buffers put between the OR3 and the register tree's root, and the offset
is 40 ps at SS, so that the raw spread of all core_clk sinks stays under 80 ps with the release 1.2.1
register skew of 47.4 ps. In the joined layout at 8 threads (commit d889165):

.. code-block:: text

   macro tree: registers at 275.6 ps, macros at 268.6 ps before padding, aim 235.6 ps
   macro tree: 1 pad buffers (BUFx4_ASAP7_75t_SL) at the register tree's root, macros at 265.0 ps, 33.0 ps ahead of the registers at SS

A second buffer would have left the lead further from 40 ps than one. On the clock tree checkpoint the
estimate's row "as built" counts 34 macro inputs under the 12 ps margin at FF and 1 under 0, against 462
and 129 on the register tree, and a tree of its own would need about 20 ps more to clear them all:

.. code-block:: text

                          FF <12    FF <0   SS <12    SS <0 FF worst setup in   enable hold out
   as built                   34        1        0        0     -1.9    365.5    448.2    151.4
   own tree 20 / 12.6          1        0        0        0     10.7    345.5    428.2    138.8

On the final layout of that run, by ``make final-clock-report`` and ``make final-macro-gate-report``:

=================================== ============== ==============
Figure                              Release 1.2.1  Joined layout
=================================== ============== ==============
Raw spread of all sinks, SS         47.4           64.7
Registers' own skew, SS / FF                       38.1 / 28.1
Macros ahead of the registers' mean 0              18.3 to 47.4 at SS, 15.1 to 37.0 at FF
Insertion, pll_fast / pll_slow      271.6 / 268.3  287.8 / 286.5
Tree, longest (budget 230 ps)                      218.6
Match                               3.3            1.3
Enable setup at the gates           +504.4         +493.1
Setup into the macros, SS           402            394.1
Macro input hold cells              1,690          308
=================================== ============== ==============

The pad adds to the register tree's insertion, which stays 62 ps inside the 350 ps limit, but the tree
stage is 11.4 ps inside its 230 ps budget, so a larger offset would need the budget moved from the pin
to mux stage (69.1 ps of its 120 ps).

Release 1.4: a trunk of two levels
----------------------------------

On the spare layout the tree builder's macro tree had three levels over the 38 gates: a root buffer
beside the OR3, three or four buffers, and eight to ten leaves, each up to 40 um from its gates. The
gates' clock pins arrived 179 to 205 ps after the PLL pin on the routed layout of commit 1554988, and the
macro pins 14.4 to 47.3 ps ahead of the registers' mean at SS (226.2 to 259.0 ps). Each macro input needs
about 50 ps of hold at FF, so the macros that the tree clocked late took most of the 501 macro input
hold cells there: 74 of 80 inputs of bank 0 macro 5 (16.4 ps ahead) were padded, 4 of 80 of bank 0
macro 1 (42 ps ahead).

Three changes in ``flow/macro_tree.tcl`` (commit de23d96):

- The trunk is the project's own: a root buffer beside the OR3 and one BUFx12f at the centre of the
  gates in each quarter of the die around the OR3 (6, 10, 10 and 12 gates). The tree builder now builds
  only the buffer behind each gate.
- Each macro branch that arrives early on the latest macro pin at SS is padded by clock buffers in front
  of its gate, beside it; each buffer's delay there is measured once, and each round measures every pin
  again.
- A step of the root padding may put one buffer at either root or one at each, since a single clock
  buffer steps the lead by 15 to 27 ps and a pair by their difference. The margin for the routed tree
  under the 80 ps skew limit rises from 12 to 16 ps.

A first try hung each late gate one level up the builder's tree instead (28 gates), which loaded the
upper nets: the pins went from 253.9 to 303.7 ps to 243.6 to 293.9 ps at the tree stage estimate, and it
was dropped. With the trunk the estimate read, on the placement of commit f63c544:

.. code-block:: text

   macro tree: macro pins at 215.1 to 258.5 ps before balancing, aim 258.5 ps
   macro tree: 43 branch pads, macro pins at 251.2 to 265.4 ps after balancing
   macro tree: 2 pad buffers (BUFx4_ASAP7_75t_SL at the register root, BUFx6f_ASAP7_75t_SL at the macro root), macros at 264.4 ps, 39.3 ps ahead of the registers at SS

Three whole layouts from the same placement (spare flops at the ends of their chains from the stitch on,
commit f63c544), by ``make final-clock-report``, ``make hold-report`` and the final stage's own timing:

=================================== ==================== ==================== ====================
Figure                              Builder's tree       Trunk, single pads,  Trunk, pairs,
                                    (commit f63c544)     margin 12            margin 16 (de23d96)
=================================== ==================== ==================== ====================
Macros ahead of the registers, SS   2.9 to 48.6 ps       34.2 to 49.3 ps      30.2 to 43.4 ps
Skew over all sinks, SS             75.0 ps              76.6 ps              65.3 ps
Registers' own skew, SS             48.9 ps              48.9 ps              43.1 ps
Tree, longest (budget 230 ps)       219.9 ps             220.0 ps             223.3 ps
Insertion, longest, pll_fast        298.7 ps             297.6 ps             295.9 ps
Setup, wide SS (the flow's timer)   +19.0 ps             +19.2 ps             +37.7 ps
Macro input hold cells              523                  293                  478
Hold buffers and delay cells        1,398                1,158                1,279
Final DEF, sha256 prefix            ebadbd8b1cf4033f                          dec02f7d7c3fc906
=================================== ==================== ==================== ====================

The middle layout, a trial whose scripts were not committed, made at 6 threads by the stage scripts,
took the lead furthest and gave the fewest hold cells, but left 3.4 ps under the skew limit: its routed spread was 9.0 ps wider than the tree stage's estimate (67.6 ps), against the 12 ps
margin. The last keeps 14.7 ps, at 121 cells under the release's 1,400, and is the release's tree. The
first and last were made at 8 threads by make from an empty build folder; the last was also made at 6
threads, by the stage scripts from the same placement, and gave the same final DEF. Class by class (the
last against the first): macro inputs 478 (523), dfab_in 246 (267), dfab_out 158 (169), shift crossings
19 (16), scan inputs 161 (152), input ports 100 (136), D pins on one tree 117 (135).
