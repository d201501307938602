Release 1.6: stops and restarts against tracking updates
=======================================================

Two cases gave wrong results at the ports of release 1.5 (design commit 6d738a1). Both came from the way
the timing loop and the tracking unit told an update measured before a restart from one measured after it,
by one epoch bit that toggled at every stop and every restart.

Faults and mend
---------------

1. TRS symbols of the run before a clearing commit. The tracking unit kept L1 sums and computed an update
   for every TRS symbol read out while the committed CTRL.ENABLE was 1, whichever run the symbol had
   arrived in. With L1 waiting for its readout and L2 in the capture buffer when the enable was cleared and
   set again, both were read out in the new run and gave an update. The timing loop took it, since its
   epoch differed from the loop's, as one measured before an rf restart and applied its correction, so
   FREQ_CORR read a non-zero value before the new run's L1 had arrived and the NCO used it from symbol 1.
2. Two rf restarts before an update is computed. Two toggles of the epoch bit brought it back to its value
   at the measurement, so an update of L2 computed after both restarts counted its target in the slots
   before them, kept its window step and set STATUS.LATE_UPDATE.

One change mends both (commit 002624b). The epoch bit gives way to two sticky marks in each descriptor,
stopped and restarted. The timing loop signals a stop (a stop at a boundary, or the enable set again
part-way) and an rf restart, and every copy of a descriptor held in the core takes the mark as it
happens: the four entries of the descriptor queue, the tracking unit's copy taken with the descriptor,
the copy latched at the transform start and the copy that travels with an update. The tracking unit takes
no TRS elements of a stopped symbol, and a stop clears it as the cleared enable does, L1 sums and an
update being computed included. An update whose second symbol carries the restarted mark applies its
correction at the next boundary, drops its step and does not count as late. The marks are sticky, so
any number of stops and restarts gives the same outcome. The plan (Timing loop, Tracking) and the
interface (Where requests meet) state the rule.

Tests
-----

The three cases come from the interface and the plan, through the reference model, which now gives a TRS
symbol to the tracking unit when its readout is released. The model drops the L1 sums at a stop and takes
no TRS of a symbol that arrived before it, and treats an update measured before any number of rf restarts
alike; a self-test of each rule fails with the rule removed. Each case was run on the release 1.5 RTL and
on the mended RTL with the testbench of this release.

===================== ============ ======================================================= ===========
Case                  Entry        Release 1.5 RTL                                         Mended RTL
===================== ============ ======================================================= ===========
reenable_readout      tracking     FREQ_CORR (098) reads 32f1de2f before the new run's L1, pass
                                   the model gives 00000000; symbols 2 to 8 of the new
                                   run have 240 of 240 elements wrong
reenable_readout_run  tracking     FREQ_CORR reads 19e38df2, the model gives 00000000;     pass
                                   every element wrong from symbol 1 on
double_restart        twiddle      slot 0 symbol 2 word 0 is 002060 fffb01ccff32016d,      pass
                                   expected 002060 01c3ffff015e00e9; STATUS reads
                                   00000038 (LATE_UPDATE), TIME_OFFSET 1, the model 0
===================== ============ ======================================================= ===========

reenable_readout holds el_ready low from the end of L1's window, so L1 waits for its readout and L2 in the
capture buffer, then clears CTRL.ENABLE and sets it again with no sample between; reenable_readout_run
lets the samples run on to the stop at the boundary. double_restart stops the samples at the end of L2's
window in slot 3 and pulses rf_rst_n twice, 2.0 us apart, before the samples resume; el_ready rises 300
samples into the restarted symbol 1, so the correction lands at symbol 2. On the mended RTL the new cases
give 29, 29 and 54 symbols exact, with every FREQ_CORR, STATUS and TIME_OFFSET read equal to the model. All
twelve entries passed in the main bench (35.5 s summed) and in the macro clock bench, and the two readout
cases also passed with link stall seeds 2 to 7 and with 20% random stalls; on the release 1.5 RTL seeds 2
to 4 fail with the same first lines.

What the tests leave open
-------------------------

- The cases ran with four butterfly units only; the bench and the model have no setting for two.
- double_restart draws the spacing of its two resets once from its seed. An update computed between the
  two restarts while no samples arrive is not driven.
- In reenable_readout, L2 and the new symbol 0 fill the capture buffer exactly, so L1's readout must end
  within about 360 ns of the release of el_ready; the margin was not measured.
- The model computes an update whose symbols cross a stop and drops it at the stop, where the RTL clears the
  tracking unit as soon as the enable is cleared. Both give the same ports; the RTL's moment is not driven.
- The testbench's settle event, which waits for STATUS.ENABLED while the readout is held, was never seen to
  fail.
- With KF 60,000 the loop gain is about 2,000, so in the readout cases the old run's error wraps from slot 0
  symbol 7 on. The cases are exact against the model, but the stream is not a realistic one.

Layout
------

The mended RTL was laid out once on all layers with the flow of release 1.5 (8 threads). Synthesis gave
51,373 cells against 51,715, the flow's own worst slack was +16.4 ps setup at SS and +9.4 ps hold at FF,
and a whole ``make signoff`` of that working layout (commit 002624b, before the new cases) gave SIGNOFF
OPEN on the timer fault alone with 37 of 37 own checks. The release run of commit b938e0b, on a fresh clone
with an empty build folder and HOME, rebuilt the same final DEF (sha256 prefix 98c1d98760b155aa in both)
and gave SIGNOFF OPEN: 26 checks passed, constrained is open on the timer fault of ``signoff/pending``
alone, tried again here, and 37 of 37 own checks passed. The clone had no lock beside it, so lock was not
applicable there; ``signoff lock`` in the working checkout gave LOCK PASS.

============================== ==================== ====================
Figure                         Release 1.5          Release 1.6, b938e0b
============================== ==================== ====================
Cells at synthesis             51,715               51,373
Routed cells                   60,169               60,320
Setup slack, SS                +48.3 ps             +22.6 ps
Hold slack, FF                 +11.0 ps             +6.2 ps
Hold buffers and delay cells   1,781                1,519
Insertion, longest, SS         286.6 ps             296.6 ps
Tree from the mux, longest     213.6 ps             225.3 ps (limit 230)
core_clk skew, all sinks       60.8 ps              64.1 ps
Match of the two insertions    0.9 ps               1.1 ps
SLVT share                     12.38%               8.26%
Static IR drop, worst rail     0.95%                1.45%
Power, workload                75.8 mW              75.6 mW
Bench, summed                  27.6 s               31.7 s
Mutants caught                 29 of 30, 19 of 20   29 of 30, 19 of 20
Coverage, lines and branches   98.8%, 97.6%         98.9%, 97.6%
Own checks                     37 of 37             37 of 37
============================== ==================== ====================

The hold cells fall by 262 with no change to the flow. By class the pass-through takes 553 (708 before),
macro inputs 242 (535), one-tree D pins 277, scan inputs 207 and shift crossings 172; the 1,400 that release
1.4 set itself is still missed. Mutants 13 and 105 survive, as before. DRC passed on the default draw of
the release run and on seeds 2 and 3 (``--only drc`` on the working layout, its own ``--out`` each), 137 of
the 320 windows together.

CI (``.ci/run``) on a fresh clone of b938e0b with HOME unset, held to five cores beside the release run,
passed 12 of 12 steps in 33.1 minutes; its early run shows the timer fault on its pending row.
