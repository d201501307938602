Release 1.7: restarts after the enable has been 0
=================================================

One more case of the fault mended in release 1.6 gave wrong results at the ports of release 1.6 (design
commit b938e0b). The timing loop marked the descriptors held in the core as stopped only at a stop at an
arrival boundary or when CTRL.ENABLE was set again while the loop still ran. Two orders of an rf reset and
the two commits started the loop again with neither:

1. An rf reset between the clearing and the setting commit. The restart aborted the loop while the
   committed enable was 0, so the abort carried only the rf restart, and the loop's note of the clearing
   commit was cleared with it.
2. An rf reset held low from before the clearing commit until after the setting one. The enable was
   cleared and set while the restart held the loop stopped.

In both, the descriptors carried only the restarted mark. The tracking unit, cleared while the enable was
0, then took the old L1 and L2 when they were read out, and the timing loop applied their update as one
measured before an rf restart, so FREQ_CORR read a non-zero value before the new run's L1 had arrived and
the NCO used it from symbol 1 of the new run.

Mend
----

Every descriptor held in the core now takes the stopped mark in each cycle in which the committed enable is
0, as well as when the enable is set again part-way (commit 538ebfd). The loop can start again only after
one of these, with or without an rf reset between, so the symbols of an earlier run always carry the mark.
The stop at a boundary is one such cycle and needs no term of its own. The plan (Timing loop, Tracking)
and the interface (Where requests meet, Commit that sets CTRL.ENABLE again) state the rule.

Tests
-----

The two cases come from the interface through the reference model. The model raised an error on both
inputs before (an rf reset with the enable cleared was not modelled); it now models an rf reset while a
stop is pending or after the stop, and a clear taken while rf_rst_n is held low stops the loop at the
restart. Self-tests cover an rf reset before the clear, between the commits and after the stop, each seen
to fail with the rule removed in one of three ways (52 pass). The testbench gained two event lines,
``rf_reset_begin`` and ``rf_reset_end``, which hold rf_rst_n low while the commits, settles and reads
between them run; each of their four checks was seen to fail on a bad case file.

Both cases run 512 points at 100 MS/s with TRS L1 4 and L2 5 and KF 60,000. el_ready falls as the window of
L1 ends in slot 1, so L1 waits for its readout and L2 in the capture buffer, and the samples stop as the
window of L2 ends. Each case reads STATUS after each commit, FREQ_CORR after the set and at sample 300 of
new symbols 1, 2 and 4, and compares every element word of the new run and the end registers with the
model.

=================== ============== ============================================================ ===========
Case                Entry          Release 1.6 RTL                                              Mended RTL
=================== ============== ============================================================ ===========
reenable_rf_reset   reset_core     FREQ_CORR (098) reads 4b4608c7 in new symbols 1, 2 and 4,    pass
                                   the model gives 00000000; symbols 2 to 8 have 240 of 240
                                   elements wrong; end FREQ_CORR 6180c24e against ff7189d4
                                   and TIME_OFFSET 0000ffff against 0
rf_reset_reenable   reset_core     FREQ_CORR reads 413d43ba in new symbols 1 and 2, the model   pass
                                   gives 00000000; symbol 2 has 240 of 240 elements wrong
                                   (the run stops at its limit of 40 failures there)
=================== ============== ============================================================ ===========

reenable_rf_reset clears the enable 2 us after the samples stop, holds rf_rst_n low for four rf_clk edges
2.67 us later and sets the enable about 3 us after that. rf_reset_reenable takes both commits while rf_rst_n
is held low, from 2 us after the samples stop to about 1 us after the set. The other eleven entries passed
on the release 1.6 RTL with the new testbench. On the mended RTL all twelve entries passed in the main bench
(33.0 s summed at three at a time) and in the macro clock bench, and reset_core, which now carries the two
cases, passed in the flow's simulator too.

What the tests leave open
-------------------------

- Each case is one seed. The rf reset spacing of reenable_rf_reset was drawn once; the other spacings are
  fixed, and they are measured from the end of each settle, not from the commit.
- On the release 1.6 RTL the words of symbol 1 were still right, so only the FREQ_CORR read in symbol 1
  catches the fault that early. How long the old update takes to compute after el_ready rises was not
  measured.
- On the release 1.6 RTL rf_reset_reenable stopped at the 40-failure limit inside symbol 2, so its later
  symbols and end registers were not compared there.
- The generator does not assert that the held pair would give a large correction; that was checked once,
  with the model's rule removed.
- An rf reset after the loop has already stopped is covered by a model self-test only. A clear after an rf
  reset pulse that has ended is defined by the interface, but the model rejects it, so it is not a case.
- ``rf_reset_end`` keeps rf_rst_n low for at least four rf_clk edges by elapsed time; that minimum was never
  reached, since case (b) holds the reset for 5.3 us.
- The cases run behind reset_core, so they get its bus traffic and its random el_ready drops, and they ran
  with four butterfly units only (the bench has no setting for two).

Layout
------

The mended RTL was laid out on all layers with the flow of release 1.6 (8 threads). Synthesis gave 51,106
cells against 51,373, and the flow's own slack was positive (+15.8 ps setup at SS, +8.4 ps hold at FF),
but the clock report failed the tree's budget of 230 ps from the plan (Clock tree budget), though the
insertion stayed within its 350 ps:

.. code-block:: text

   FAIL tree, longest                  249.1 ps  limit 230.0 ps  mean 223.1 ps
   PASS insertion, longest             322.5 ps  limit 350.0 ps  mean 296.4 ps
   PASS skew, all sinks                 70.6 ps  limit  80.0 ps  registers' own 57.5 ps

The tree stage's log shows the cause. On this placement the register tree came out 16 ps faster than on
release 1.6 (registers at 272.5 ps against 288.4 ps at the stage's estimate), so the balanced macro trunk
led it by only 10 ps against the 40 ps offset. The root padding took one pad at the register root, to a
lead of 32.8 ps, and then two steps of a pad at each root, which moved the lead by 0.9 and 1.2 ps but
delayed every sink by 22 to 25 ps each:

.. code-block:: text

   macro tree: registers at 272.5 ps, macros at 262.5 ps before padding, aim 232.5 ps
   macro tree: 5 pad buffers (BUFx6f_ASAP7_75t_SL at the register root, BUFx4_ASAP7_75t_SL at the
     register root, BUFx8_ASAP7_75t_SL at the macro root, BUFx4_ASAP7_75t_SL at the register root,
     BUFx8_ASAP7_75t_SL at the macro root), macros at 288.8 ps, 34.9 ps ahead of the registers at SS

With that tree, the hold report counted
2,739 hold buffers and delay cells, 1,148 of them on shift crossings and 659 at macro inputs. The scan
branch trim of that run also ended with the rf branch 17.5 ps off its aim.

The fix (commit de7b631) takes a root padding step only if it brings the lead at least the tolerance
(3 ps) nearer the offset. The stage then stops after the first pad, and the rest of the flow runs as
before. By its log, the tree stage of release 1.6 took one step, from a lead of 30.2 ps to 40.1 ps, so the
rule would not have changed that layout; it was not rebuilt to show it. The tree stage was run again from
the placed design of the mended RTL:

.. code-block:: text

   macro tree: 1 pad buffers (BUFx6f_ASAP7_75t_SL at the register root), macros at 250.3 ps, 32.8 ps ahead
     of the registers at SS

============================== ==================== ==================== ====================
Figure                         Release 1.6          Mended RTL, 5 pads   Mended RTL, 1 pad
============================== ==================== ==================== ====================
Tree from the mux, longest     225.3 ps             249.1 ps (FAIL)      202.8 ps
Insertion, longest, SS         296.6 ps             322.5 ps             278.7 ps
Spread of all sinks, SS        64.1 ps              70.6 ps              66.2 ps
Registers' own spread, SS      40.8 ps              57.5 ps              54.9 ps
Macros ahead of registers, SS  31.1 to 44.9 ps      24.9 to 44.8 ps      23.1 to 42.1 ps
Hold buffers and delay cells   1,519                2,739                1,682
- at macro inputs              242                  659                  650
- on shift crossings           172                  1,148                26
============================== ==================== ==================== ====================

The smaller lead costs hold cells at the macro inputs, which need 50 ps of hold at FF, and the input ports
in shift take 209 (68 in release 1.6), so the count rises by 163 over release 1.6. That trade was taken
because the clock report fails on the tree's budget, while the hold cells are counted against the 1,400
that release 1.4 set itself, which is missed either way.

Release run
-----------

``make signoff`` on a fresh clone of commit 78ba67a, with an empty build folder and HOME, rebuilt the same
final DEF as the working run (sha256 prefix e08a0b9f0569ccc7) and gave SIGNOFF OPEN in 3,955 s: 26 checks
passed, and constrained is open on the timer fault of ``signoff/pending`` alone, tried again here (14 scan
outputs in shift, 15 in release 1.6). All 37 own checks passed. The clone had no lock beside it, so lock
was not applicable there; ``signoff lock`` in the working checkout gave LOCK PASS. The bench's twelve
entries took 34.2 s summed in the run (31.7 s in release 1.6).

============================== ==================== ====================
Figure                         Release 1.6          Release 1.7, 78ba67a
============================== ==================== ====================
Cells at synthesis             51,373               51,106
Routed cells                   60,320               60,157
Setup slack, SS                +22.6 ps             +27.3 ps
Hold slack, FF                 +6.2 ps              +6.6 ps
Hold buffers and delay cells   1,519                1,682
Insertion, longest, SS         296.6 ps             278.7 ps
Tree from the mux, longest     225.3 ps             202.8 ps (budget 230)
core_clk skew, all sinks       64.1 ps              66.2 ps
Match of the two insertions    1.1 ps               1.3 ps
SLVT share                     8.26%                7.66%
Static IR drop, worst rail     1.45%                1.15%
Power, workload                75.6 mW              75.8 mW
Mutants caught                 29 of 30, 19 of 20   29 of 30, 20 of 20
Coverage, lines and branches   98.9%, 97.6%         98.9%, 97.6%
Own checks                     37 of 37             37 of 37
============================== ==================== ====================

Mutant 13 survives as before. Mutant 105 of the control draw, which survived in release 1.6, is now
proved equivalent by the command, so the control draw counts 20 of 20 with it left out. DRC passed on the
default draw of the release run and on seeds 2 and 3 (``--only drc`` on the working layout, its own
``--out`` each), 136 of the 320 windows together (``runs/signoff_excerpts.rst``, section Release 1.7 run).
The element link report on the working layout gives el_ready setup +65.4 ps (wide, SS) and output hold
+41.4 ps (FF), and the hand-off views read back with no port more than 3.66 ps better than flat timing
(shift, FF, RF samples hold).

CI (``.ci/run``) on a fresh clone of 78ba67a with HOME unset, held to five cores beside the release run,
passed 12 of 12 steps in 38.5 minutes.
