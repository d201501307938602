Release 1.4.1: the metal-only change
====================================

Release 1.4.1 changes the release 1.4 layout in metal alone. The RTL of release 1.4 already gives the two
CTRL.ENABLE outcomes that the release states (``runs/eco_trial.rst``), so the RTL change is METAL_REVISION
= 1 and the layout change is one join: REVISION bit 0 moves from its tie-low to the tie-high beside it.

Start and change list
---------------------

The ECO starts from ``eco/release_1_4/walpolar_dfe.def.gz``, the final DEF of the release 1.4 run of
commit ea81e2a, whose sha256 is dec02f7d7c3fc9067984cc36da99f994424b48b1629e0037e9f4a5a2dc5b82ed. The stage
unpacks it and stops unless its sha256 equals the recorded one:

.. code-block:: text

   eco start: eco/release_1_4/walpolar_dfe.def.gz matches its recorded sha256 dec02f7d7c3fc906

Its self-test (``make eco-start-selftest``) passes the committed copy and catches a DEF with one line
changed and a recorded hash with one digit changed. ``make rebuild-check`` rebuilt release 1.4 from commit
ea81e2a in a clone of its own, at 6 threads where the release run used 8, and got the same DEF::

   rebuild-check: the final DEF rebuilt from commit ea81e2a equals the recorded one (dec02f7d7c3fc906)

The change list, ``eco/release_1_4_1/changes.txt``, holds one line:

.. code-block:: text

   rejoin u_ahb_regs/u_revision/g_bit[0].u_low/L u_ahb_regs/u_revision/g_bit[0].u_high/H

No spare cell is used, so no spare distance is recorded. The rejoin moves the V1 cut of net ``_2475_``,
which joins the bit to its one load (``_3764_``, an INVx1 of the read path), from the tie-low's pin to
the tie-high's on the same M2 track, and the M2 stub that meets the net's V2 cut with it:

.. code-block:: text

   eco rejoin: rejoin u_ahb_regs/u_revision/g_bit[0].u_low/L -> u_ahb_regs/u_revision/g_bit[0].u_high/H:
     via at (71.091, 153.981) moved to (70.929, 153.981) um, M2 stub moved, _2475_ rerouted at its pin alone

Router or rejoin
----------------

The first version of the stage disconnected the inverter's input from the tie-low's net, connected it to
the tie-high's, and had the router route both nets again on M2 to M7. The router took a new path for the
bit's 60 um net, moved the V1 cut on the inverter's pin, and moved three neighbouring nets (``_2799_``,
``_0623_``, ``_1281_``) to clear its first-pass violations. That changed V1 to V6 and M2 to M7 over
4.64 um2 in all. The rejoin keeps the whole route and moves only the cut and stub at the tie:

======================================== ===================== =====================
Figure                                   Router                Rejoin
======================================== ===================== =====================
Nets whose wires changed                 5                     1
Mask layers that differ                  12 (V1-V6, M2-M7)     2 (V1, M2)
Area of change                           4.64 um2              0.0040 um2
Router violations after                  0                     0
======================================== ===================== =====================

The router path stays in the stage for ``connect`` and ``disconnect``, which a change that uses spare
gates needs.

Timing
------

The changed net carries a constant, so the change adds no timed path: the tie-high's output and the
inverter's input are constants in every mode, and no new path exists at SS or FF. The sign-off run of
release 1.4.1 read the same worst slacks as release 1.4 in all six scenes (setup +42.3 ps at SS in wide,
hold +7.0 ps at FF), and the stage's own timing on the extracted layout equals release 1.4's:

.. code-block:: text

   wide    ss setup worst slack     37.68 ps  TNS         0.00 ps
   wide    ff hold  worst slack      9.59 ps  TNS         0.00 ps
   shift   ff hold  worst slack     10.39 ps  TNS         0.00 ps

Frozen check and mask list
--------------------------

The frozen check of the release 1.4.1 run (commit 66d1508) gave the figures cells_added 0, cells_removed
0, cells_resized 0, cells_moved 0 and nets_rerouted 1, and failed one item:

.. code-block:: text

   OPEN  frozen       6 of 7 items passed, 218 s
           fail layer/M1: 1 changes: _2475_ (VIA12 new at 70.929 153.981) [open: tool: ...]

The check counts a via with the layer below it, so a V1 cut on a cell's M1 pin reads as an M1 change. A
metal revision must move a V1 cut in this layout, because the open tie of each bit has none. The M1 mask
itself is unchanged: ``make mask-list`` XORs every GDS layer of the start and final layouts and finds only
V1 and M2:

.. code-block:: text

   M1 drawing              19/0 base                 0       0       0  -
   M2 drawing              20/0 metal         0.003402       2       0  DIFFERS
   V1 drawing              21/0 metal         0.000648       2       0  DIFFERS
   Layers that differ: M2 drawing (20/0) 0.003402 um2, V1 drawing (21/0) 0.000648 um2
   PASS only metal layers above M1 differ

The item is listed in ``signoff/pending`` as a fault of the check, with the mask list standing in. A later
layout on all layers should give both ties of every bit a V1 cut and an M2 stub, so that a revision moves
M2 alone and the frozen check can hold M1 with its cuts. The mask list's self-test catches an added M1
shape, a moved cell, a missing file and an unreadable file, and passes a change on M3 alone.

Not run
-------

- No change with spare gates was run through the router path of the stage on this release; the trial of
  release 1.4 sized one and found it not needed.
- The router and rejoin comparison comes from the stage's trial runs on the same start DEF; the rejoin's
  figures are those of the release run.
