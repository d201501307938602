DRC window coverage of release 1.2
==================================

The sign-off DRC check of walpolar_dfe runs the kit's deck on 64 of the die's 320 windows in each draw
and keeps every window as ``drc/windowN.gds`` in its ``--out`` folder, without saying where the window
lies. ``make drc-windows`` reads this back from the window files and counts which cells of a grid of 20
columns of 9.90 um and 16 rows of 9.96 um, from the die's south-west corner, the draws have reached. On
release 1.2 it stopped on seed 2, so the coverage of the three draws was not known. It now places each
window by its extent and gives 139 of the 320 cells for the default draw and seeds 2 and 3 together.

How a window is cut
-------------------

The window files of the three release 1.2 draws (192 in all) were opened with the klayout Python module.
Each is a flat GDS with one top cell, walpolar_dfe. Layer 235 holds a single box in every window, the die
outline from (0, 0) to (198.072, 159.3) um, so it does not tell you where the window lies.

Shapes are taken whole, not clipped to the window. The M1 rails (layer 19) and the via arrays on them run
up to 194 um across the die (from 2.16 to 195.91 um in window0 of seed 2), and a few whole cells come
along from well outside the window, for example a tap cell at x = 24.79 um in the same window, 4.4 um past
its east edge. In the windows of seed 2 the vias and other shapes under 0.1 um span 11.1 to 11.2 um in
each direction away from the die edge, which is one grid cell with a margin of about 0.6 um on every side.
In all 192 windows the short shapes (0.5 um or less on both sides) line up with exactly one cell of the 20
by 16 grid, so the command's 320 windows are the cells of this grid.

Placing a window
----------------

The script now finds a window's extent and counts the window on every grid cell that the extent reaches
into, instead of forcing it into the one cell that most of its shapes reach. Along each axis the extent
is the densest span of short-shape centres that is no longer than a cell plus twice the allowance below.
Long shapes and stray whole cells therefore add no cell, and because a cell only counts where the window
reaches past the command's margin, the margin adds none either. An extent narrower than twice the reach
counts on the cell that holds its middle.

==================  ======  ================================================================
Setting             Value   Use
==================  ======  ================================================================
Short shape         0.5 um  largest side of a shape whose centre sets the extent
Allowance           1.0 um  added to each side of a cell to give the longest span of a window
Share               90%     of the short shapes that must lie in that span, on each axis
Reach               2.0 um  how far the extent must reach into a cell for the cell to count
==================  ======  ================================================================

The script stops with exit status 1 on a window with no short shapes, on a window with less than 90% of
them in one span (shapes from places far apart), on a missing ``report.json``, on a folder without
window files and on a LEF that defines no macro. It prints each window with its extent and cells, the
cells of each draw, the map and the joint count.

Window60 of seed 2
------------------

.. code-block:: text

   window60    108.76- 119.50 x   39.11-  50.42 um  r4c11

Window60 is cell r4c11 (108.94 to 118.84 um by 39.83 to 49.78 um) with its margin. Its extent reaches 0.66
um into column 12, 0.18 um into column 10, and 0.71 and 0.64 um into rows 3 and 5. It overlaps nine cells,
but the eight neighbours only by the margin that every window has, so it is placed on r4c11 alone. The
window lies over the register file u_fft/u_bank0_ram3, a black box with only the router's short wires and
vias of the upper metals over it. 91% of the short shapes belong to the strip of standard cells between
117.8 and 119.6 um, east of the macro's halo, and this strip crosses into column 12. The earlier script
counted each shape on every cell within 1 um of it, so 90.7% of the shapes also reached r4c12, and it
stopped with "fits no one grid cell".

Results
-------

The release 1.2 final DEF was copied to ``build/flow/final/walpolar_dfe.def``, and the target was run
with the script of commit 09f10ef on 4 processes in 63 s:

.. code-block:: text

   make -o build/flow/final/walpolar_dfe.odb drc-windows PYTHON_EXE=/opt/eda/bin/python3 THREADS=4 \
     DRC_RUNS="default=/var/cache/walpolar_dfe/rel12_results/signoff/walpolar_dfe \
               seed2=/var/cache/walpolar_dfe/so_r12_drc_seed2 seed3=/var/cache/walpolar_dfe/so_r12_drc_seed3"

``-o`` keeps make from rebuilding the layout, since the recipe reads only the DEF. The macro outlines come
from the platform LEFs of fakeram_256x64, fakeregfile_128x64 and fakeram7_256x32, as the target passes
them.

=======  =================================  =================================
Draw     Earlier script (commit b8f89ec)    This script (commit 09f10ef)
=======  =================================  =================================
default  64 windows on 64 cells             64 windows on 64 cells
seed 2   stopped at window60                64 windows on 64 cells
seed 3   not reached                        64 windows on 64 cells
joint    not counted                        139 of 320 cells
=======  =================================  =================================

Every window was placed on a single cell. The default draw lands on the same 64 cells as with the earlier
script. Of the 139 cells reached, 91 were drawn once, 43 twice and 5 by all three draws. The map, north at
the top, gives how many draws reached each cell, with '.' for a cell that no draw reached and 'm' for one
of those that lies more than half under the macros:

.. code-block:: text

            0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19
     r15    .  1  1  3  1  2  1  1  1  1  1  1  1  1  .  1  1  1  .  1
     r14    2  2  2  .  2  1  .  2  2  1  2  2  1  1  2  2  1  1  2  2
     r13    3  2  3  m  m  m  1  m  m  1  m  m  1  m  1  .  m  .  1  1
     r12    1  3  1  m  m  m  .  m  1  .  m  m  .  1  .  .  m  1  .  .
     r11    1  .  1  m  m  m  .  m  m  2  m  m  1  m  .  .  m  .  .  .
     r10    .  1  .  m  m  m  .  2  m  1  m  .  1  m  .  1  m  1  .  .
     r9     .  1  .  m  m  m  .  1  2  1  1  .  .  .  .  .  m  .  1  .
     r8     .  1  3  m  m  m  1  2  1  1  .  .  2  2  .  .  m  .  1  .
     r7     .  .  .  m  m  m  1  1  .  1  .  .  2  2  .  .  m  .  .  .
     r6     .  .  .  m  m  m  .  1  2  2  .  1  .  .  .  1  m  1  .  .
     r5     .  .  1  m  m  m  .  m  m  .  m  1  .  m  1  .  m  .  .  .
     r4     2  2  2  2  1  2  1  m  m  .  m  1  .  m  .  .  m  .  .  1
     r3     1  .  1  .  .  1  1  1  m  .  m  m  .  1  .  .  m  .  2  .
     r2     .  1  2  .  1  2  1  .  1  .  m  .  .  m  .  1  m  .  1  .
     r1     .  2  1  .  2  2  1  1  .  2  2  2  2  1  .  .  2  2  1  1
     r0     .  1  1  .  1  2  1  .  .  1  1  .  1  .  .  .  1  2  .  1

   3 runs drew 139 of 320 grid cells; 181 not drawn, 68 of them more than half under macros

The three draws together reach 139 of the die's 320 windows. The other 181, 68 of them mostly under the
macros and 113 mostly over logic, were not checked by the deck on release 1.2.

The script of commit 09f10ef, run directly with the target's arguments and THREADS=4 on the twenty draws
of the layout with signals on M2 to M7 (``so_m2_drc_default`` and ``so_m2_drc_seed2`` to
``so_m2_drc_seed20`` in ``/var/cache/walpolar_dfe``), gives 260 of 320 cells, 60 not drawn and 43 of them
mostly under macros. Its map is the same as in Sign-off report excerpts, section DRC draws with signals on
M2 to M7, macro marks included, although the macro outlines came from the release 1.2 DEF.

Checks of the script
--------------------

Two scratch draws were made in ``build/drc_bad``, each with the ``report.json`` of seed 2 and a single
window file written with the klayout Python module. The script was run on seed 2 and each of them.

==============================================================  ==================================
Window file                                                     Result
==============================================================  ==================================
window60 of seed 2 with every layer but 235 cleared             no short shape, exit status 1
window5 (r13c0) and window55 (r4c19) of seed 2 in one layout    59.7% in one span, exit status 1
==============================================================  ==================================

.. code-block:: text

   drc_windows: FAIL build/drc_bad/empty/drc/window0.gds holds no shape of 0.5 um or less
   drc_windows: FAIL build/drc_bad/split/drc/window0.gds has only 59.7% of its short shapes within one window's 11.90 um along x, so its extent cannot be found

A folder with ``report.json`` and no window file, a folder with window files and no ``report.json``, and
the technology LEF given as a macro LEF each stopped the script too.

No window of the three draws spans more than one cell, so a third scratch draw holds window1 of seed 2
(r13c2) with every shape but the die outline moved half a cell east and north. The script places it on
the four cells r13c2, r13c3, r14c2 and r14c3, with an extent of 23.96 to 35.45 um by 133.60 to 145.20 um.

Four more draws
---------------

Seeds 4 to 7 were drawn on the layout rebuilt with its pins from the pin file (commit d66a0f9), whose
GDS equals that of release 1.2 except for time stamps, each with ``signoff run --only drc --seed N`` and
its own ``--out``. All four passed:

.. code-block:: text

   seed 4  PASS  drc  3 of 3 items passed, 769 s   (6 threads)
   seed 5  PASS  drc  3 of 3 items passed, 745 s   (6 threads)
   seed 6  PASS  drc  3 of 3 items passed, 756 s   (6 threads)
   seed 7  PASS  drc  3 of 3 items passed, 1312 s  (4 threads)

``make drc-windows`` on commit 4e12aea with the default draw and seeds 2 to 7 placed every window on one
cell and gave:

.. code-block:: text

   7 runs drew 206 of 320 grid cells; 114 not drawn, 61 of them more than half under macros

=========================== ============== ============== =============================
Draws                       Cells reached  Not reached    Not reached, mostly macros
=========================== ============== ============== =============================
default, seeds 2 and 3      139            181            68
default, seeds 2 to 7       206            114            61
=========================== ============== ============== =============================

Not checked
-----------

Where a window lies is inferred from its shapes, because the command does not list it. A window over a
macro with no short shapes at all would stop the script. None of the 192 did, and the sparsest (window63
of seed 2) still holds 1,132. The 0.6 um strip that each window checks in its neighbours is not counted
as coverage.

Release 1.3
-----------

On the release 1.3 layout (commit c437178) the default draw passed in the release run, and seeds 2 to 7
passed, each with ``signoff run --only drc --seed N`` and its own ``--out``, three at a time on 4 threads:

.. code-block:: text

   seed 2  PASS  drc  3 of 3 items passed, 1452 s
   seed 3  PASS  drc  3 of 3 items passed, 1361 s
   seed 4  PASS  drc  3 of 3 items passed, 1457 s
   seed 5  PASS  drc  3 of 3 items passed, 1501 s
   seed 6  PASS  drc  3 of 3 items passed, 1550 s
   seed 7  PASS  drc  3 of 3 items passed, 1637 s

``make drc-windows`` with the default draw and seeds 2 to 7:

.. code-block:: text

   7 runs drew 204 of 320 grid cells; 116 not drawn, 61 of them more than half under macros

The draws are the command's, and place their windows by the layout, so the same seeds reach two cells
fewer than on release 1.2.1. The 116 cells not drawn were not checked.

Release 1.4
-----------

On the release 1.4 layout (commit ea81e2a, final DEF sha256 prefix dec02f7d7c3fc906), the release run's
default draw and seeds 2 to 7, each run with ``signoff run --only drc --seed N`` into its own folder,
passed:

.. code-block:: text

   seed 2  PASS  drc  3 of 3 items passed, 530 s
   seed 3  PASS  drc  3 of 3 items passed, 498 s
   seed 4  PASS  drc  3 of 3 items passed, 554 s
   seed 5  PASS  drc  3 of 3 items passed, 515 s
   seed 6  PASS  drc  3 of 3 items passed, 589 s
   seed 7  PASS  drc  3 of 3 items passed, 623 s
   7 runs drew 204 of 320 grid cells; 116 not drawn, 60 of them more than half under macros

The 116 cells not drawn were not checked.

Release 1.4.1
-------------

On the release 1.4.1 layout (commit 66d1508, final DEF sha256 prefix c7d142e7f5dd76d5), the release
run's default draw and seeds 2 to 7 passed again, each in its own folder, and drew the same 204 of the 320
grid cells:

.. code-block:: text

   seed 2  PASS  drc  3 of 3 items passed, 676 s
   seed 3  PASS  drc  3 of 3 items passed, 656 s
   seed 4  PASS  drc  3 of 3 items passed, 640 s
   seed 5  PASS  drc  3 of 3 items passed, 598 s
   seed 6  PASS  drc  3 of 3 items passed, 596 s
   seed 7  PASS  drc  3 of 3 items passed, 652 s
   7 runs drew 204 of 320 grid cells; 116 not drawn, 60 of them more than half under macros
