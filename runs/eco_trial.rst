ECO trial of release 1.4.1
==========================

The release 1.4.1 change closes two cases that the interface leaves free around CTRL.ENABLE and sets
REVISION.METAL to 1. This trial checks whether the release 1.4 RTL already gives the two CTRL.ENABLE
outcomes (review finding E6), and sizes the logic that the metal ECO must build before the spare mix
of release 1.4 is frozen. The change is kept in ``eco/release_1_4_1/rtl.patch`` and is applied by
nobody yet.

What was read
-------------

You can follow the finding from these sources: ``rtl/dfe_tracking.sv``, ``rtl/dfe_timing_loop.sv``,
``rtl/dfe_core_regs.sv`` and ``rtl/walpolar_dfe.sv``, the table "Where requests meet" in the interface,
and the plan section on releases 1.4 and 1.4.1.

* The core takes a commit at the edge where ``settings`` loads (call it T). The tracking unit clears
  ``freq_corr`` on ``!enable``, so the register still holds its old value in the cycle after T and is 0
  from T+1 on. The clear has priority over the loop update, so it stays 0 while the enable is 0.
* A FREQ_CORR read samples ``status_rdata`` in the DECODE state only. The commit itself is served in
  DECODE, so the access state machine is in IDLE in the cycle after T, and the next access needs a new
  request toggle through the two-stage synchronizer. No read can sample the old value.
* The tracking state machine, ``trk_update`` and the correlator are held clear while the enable is 0,
  from T+1 on. An update registered at T reaches the loop one cycle later and is taken as pending.
* The loop stops at the first boundary that samples ``next_enable`` as 0, never before T+1. The stop
  clears ``pending`` and ``corr_applied`` and has priority over ``trk_update``, and ``apply`` needs
  ``next_enable``, so nothing is applied at the stop boundary. At the restart ``next_freq`` is
  FREQ alone and no step is applied before a new update.

What was run
------------

All runs used 4 threads or fewer, in the build folder. None of the scratch files is committed.

========================================== ============================================== ===========
Run                                        Inputs                                         Result
========================================== ============================================== ===========
Synthesis, current RTL                     ``make synth``                                 51,150 cells
Synthesis, current RTL again               same script, own folder                        same netlist
Synthesis, changed RTL                     same script, patched copy of rtl/              50,911 cells
Directed simulation, current RTL           core registers, tracking and loop, 42 trials   PASS
Directed simulation, changed RTL           same bench                                     PASS
Same bench, loop spoiled                   stop no longer clears ``pending``              FAIL, 25 errors
Same bench, tracking spoiled               no clear of ``freq_corr`` on ``!enable``       FAIL
Equivalence, core registers and tracking   changed against current, mode reset, 900 s     no answer
Equivalence, core registers and FREQ_CORR  tracking's register kept, the rest cut, 300 s  no answer
Read invariant, k-induction (SymbiYosys)   core registers with the FREQ_CORR register     PASS at step 5
Read invariant, spoiled                    register without its clear on ``!enable``      FAIL
========================================== ============================================== ===========

The directed bench drives commits and reads through the request toggle, TRS symbols of two groups
straight into the tracking unit, and random samples into the loop. Each trial applies a first TRS
pair, so that FREQ_CORR and the applied correction hold a value, and then clears the enable against a
second pair. It sweeps the clear over the whole update, clears the enable, reads FREQ_CORR with the
loop stopped, sets the enable again with no samples arriving, and watches three symbols. Every case
was met at least once:

.. code-block:: text

   trial: second update 115 cycles after the pair
   cases met: computing 13, emitted 1, pending 25, applied 1 of 42 trials
   enable_clear: PASS

In every trial the ``freq_corr`` register still held its old value in the cycle after T, and was 0
from T+1 on.

Finding E6
----------

Both CTRL.ENABLE outcomes hold in the release 1.4 RTL.

* Outcome (b) needs no RTL line. The pending step and correction, an update emitted in the cycle of
  the commit, and an update still in the tracking unit are all dropped, and the loop restarts from
  FREQ alone and no step.
* For outcome (a) the smallest change that does not rely on the access timing is one line that gates
  the FREQ_CORR read with the committed enable. The equivalence checker found the 32 data inputs of
  ``response_rdata`` different with registers paired, and gave no answer from reset in either run,
  because the two designs agree only through a relation that it did not find. That relation is the
  read invariant. When the core serves a FREQ_CORR read, either the committed enable is 1 or
  ``freq_corr`` is 0. It was proved by k-induction on the core register unit, with the tracking
  unit's register and its clear kept as written. The gated line differs only where the invariant
  fails, so no reachable value of any register changes.

Both cases are therefore closed in the specification only. The hunk of ``dfe_core_regs.sv`` stays in
the patch, because it is the change that was compared, but the metal ECO builds nothing for it. The
interface can state both outcomes, and the new bench run is expected to pass on the release 1.4 RTL.

One case is outside the trial. Symbols already in the capture buffer are still read out after the
loop stops. If the enable is set again before they drain, the tracking unit can take a TRS pair that
arrived before the stop and deliver its update to the restarted loop. This was read in the RTL only
and was not simulated.

Gates by kind
-------------

The only change left is REVISION.METAL bit 0. Its join moves from the tie-low cell to the tie-high
cell beside it in the metal revision cell. It takes no spare.

=================================== ===================== ==========
Kind                                Master                Needed
=================================== ===================== ==========
NAND2, NOR2, inverter, buffer       none                  0
AOI, OAI, XOR, AO or multiplexer    none                  0
Delay cell                          none                  0
Spare flop, retie of its gate       none                  0
Reset gate                          none                  0
Tie-high (bit 0 join)               TIEHIx1_ASAP7_75t_R   1, in place
=================================== ===================== ==========

``runs/eco_trial.csv`` holds the needed rows. The tie-high is the revision cell's own, not a spare.

Use the netlists only as a cross-check. Synthesis gives the same netlist twice for the current RTL,
but the one-line change restructures the flat design. ``u_core_regs`` grows from 1,790 to 1,801 cells
with its read mux remapped, and units that the change does not touch move too (``u_fft`` 21,514 to
21,342, ``u_tracking`` 8,310 to 8,219). The netlist difference does not measure a hand ECO. If the
gated read were built anyway, it would cost one AND2 on the FREQ_CORR select net, or one AND2 per bit
where synthesis has no shared select. This was not checked in the netlist.

What was not done
-----------------

* No placed and timed trial. Spare distances, SS and FF timing and the spares' own drive are
  unchecked.
* No equivalence of the whole design: earlier top-level runs of the checker ran out of budget after
  about 20 minutes. The invariant was proved on the core register unit, with the tracking unit's
  register modelled by its clear and any update.
* The interface, the reference model and the locked testbench are unchanged. The new bench run of the
  plan was not written.
* The patch was checked to apply with a dry run on branch ``revision`` at 168c309. It was not
  synthesized or simulated with the revision hunk.
