Release 1.5: faults at the ports
================================

Six cases gave wrong results at the ports of release 1.4.1 (design commit 66d1508), with either butterfly
count. Each is mended at its cause in the RTL, and each has a bench case that fails on the release 1.4.1
RTL and passes on the mended RTL. Where the rule itself was wrong (the time loop), the plan, the model and
the RTL were changed together. The layout is made again on all layers, so REVISION.METAL reads 0.

Faults and mends
----------------

1. Window backoff. The timing loop limited WINDOW.BACKOFF to CP short, not to CP short - 1, so a backoff of
   the short prefix or more started the window one sample early (index 4 in place of 5 for a long-prefix
   symbol at 512 points, index 0 in place of 1 for a short one). The limit is now CP short - 1, and the
   special case of a -1 step on a window at index 0 is gone with it.
2. Time loop against the backoff. The loop compared theta_t with 0. A window that starts B samples before
   the symbol body turns each TRS group against the one below it by -72 B / N of a turn, so the loop
   stepped the window until the backoff was gone (2,048 points), or stepped +1 and -1 in turn without end
   (512 points, where B = 8 gives -1.125 turns). The plan (Tracking) now compares
   ``theta_t + ((72 B) << (32 - log2 N))`` with the threshold and states the range of delay that the loop
   can tell apart. B and N travel with the symbol's descriptor.
3. Tracking settings. The tracking unit took LOOP at the first element of L2 and TRS_CINIT0/1 at each
   symbol's first element, so a commit taken after L2's transform had started, while el_ready held its
   readout, changed L2's update. Both are now latched at the transform start, as the demapper latches its
   settings, and the update's target counts from L2's own symbol index.
4. CTRL.ENABLE cleared and set between two boundaries. The loop stopped only at an arrival boundary, so a
   clear and a set with no sample between were never seen, and the next samples went on with the old
   symbol. A clearing commit is now noted while the loop runs; if the enable is set again first, the loop
   drops the part-way symbol through the rf restart's path, uncounted, and starts at symbol 0 of slot 0.
5. Correction during an rf restart. The loop cleared a pending update while it was not running, so a
   correction computed during an rf restart reached FREQ_CORR but not the NCO. The NCO's correction now
   follows FREQ_CORR while the loop waits, and an epoch bit in each descriptor tells an update measured
   before a restart from one measured after it: a stale update is applied at the next boundary without
   STATUS.LATE_UPDATE, and its step is dropped.
6. hresetn against a commit in flight. The bus side cleared the setting registers at the first edge of
   hresetn, while the core, which sees hresetn only through a two-stage synchronizer, could still be
   copying them; on pll_slow about one round in ten committed the reset values. The bus side now carries a
   commit or core-served access in flight to its end, clears the setting registers only once the core has
   answered (or at once while the core is in reset), and holds an access meanwhile in wait states. The
   core's error word changes only with its response toggle. The crossing reasons in the constraints and
   the sign-off configuration now hold across either reset.

Tests
-----

Each new case was run alone on the release 1.4.1 RTL and on the mended RTL, with the testbench of this
release. The regenerated cases tracking and stop_pending failed in a run of all twelve entries on the
release 1.4.1 RTL, where the other ten passed.

================= ================================== =============================================== ===========
Case              Entry                              Release 1.4.1 RTL                               Mended RTL
================= ================================== =============================================== ===========
backoff_clamp     rate100                            all 6 symbols wrong (slot 0 symbol 0 word 0 is  pass
                                                     00001e fefcfd99fd9800ff, expected 00001e
                                                     024bfec0fec7fdb3)
window_hold       rate100                            steps with no delay; TIME_OFFSET reads 1 after  pass
                                                     sample 6884, the model gives 0
tracking          own entry (regenerated)            fails, in a run of all twelve entries           pass
stop_pending      reenable (regenerated)             fails, in the same run                          pass
reenable_partway  reenable                           the next words are tagged symbol 1 (slot 0      pass
                                                     symbol 0 word 0 is 00101e ..., expected
                                                     00001e ...)
reset_correction  reenable                           FREQ_CORR reads ff9f6aa0, but all 4 symbols     pass
                                                     after the restart are wrong
loop_commit       twiddle                            slot 0 symbol 8 word 0 wrong, FREQ_CORR reads   pass
                                                     00068e2c, the model gives fffb9158
bus_reset_commit  reset_core                         12 of 96 rounds commit other settings (STATUS   pass, 0 of
                                                     00000010 or 00000011)                           96
================= ================================== =============================================== ===========

The entries now chain several cases each (``+next`` takes a list), so the bench keeps twelve entries. All
twelve passed on the mended RTL in the main bench and in the macro clock bench. With the machine loaded,
the twelve runs took 24.5 s summed against 22.1 s before, under the 40 s that the sign-off command allows.
The testbench's ``read`` event also left rx_valid high during its AHB read, so the last sample was taken
again on every rf_clk edge of the read; the event now drops rx_valid first.

Layout
------

A trial of the mended RTL through the flow (8 threads) gave the flow's own worst setup slack of +12.7 ps
at SS against +26.8 ps for the release 1.4.1 RTL rebuilt on all layers on the same machine, and
``signoff run --only slack,electrical`` on it passed with setup +25.6 ps and hold +10.5 ps. The release
run of commit 06d3034 rebuilt the same layout (equal DEF) and found two own checks failing:

::

   FAIL tree, longest                  339.4 ps  limit 230.0 ps  mean 325.1 ps
   FAIL insertion, longest             416.4 ps  limit 350.0 ps  mean 402.1 ps
   Error: ... the gate of u_fft/u_bank0_ram5/u_macro/rclk opens on rebuffer7714/Y, not on the port's
   enable u_fft/u_bank0_ram5/_005_/Y

The clock path showed eight pad buffers between the OR3 and the register tree, and as many at the macro
tree's root. The root padding of the macro tree takes, step by step, the pad or pad pair that brings the
macros' lead nearest to its 40 ps aim, and it went on for eight steps of pairs, each improving the lead by
a fraction of a picosecond while adding about 20 ps to every sink. The all-layer rebuild of release 1.4.1
had taken two such pairs (insertion 323.9 ps, tree 254.5 ps). The padding now stops once the lead is
within 3 ps of the aim. On the clock tree checkpoint that leaves one pad at the register root, the macros
37.4 ps ahead, and insertion 286.7 ps (tree 211.9 ps) by the clock report.

The hold report counted 4,127 hold buffers and delay cells on that layout, 3,697 endpoints bound in shift
at FF: the other domains' scan clock branches arrived about 100 ps ahead of the longer core tree. The
all-layer rebuild of release 1.4.1 held 1,642.

Timing repair had also put an inverter pair on the enable of one macro clock gate. The gate still opens on
its port's own enable, and the macro gate report now steps over inverter pairs as it did over buffers; on
that layout it then passes (worst enable setup +435.4 ps).

The run gave SIGNOFF FAIL on gatesim alone: its last netlist run (the reenable entry from a start state of
all ones) was ended by a kill signal (exit -15) sent to the run's processes once the clock report had
failed, so the run is not a result for gatesim. Its other figures were setup +25.6 ps, hold +10.5 ps,
75.6 mW, 51,715 cells at synthesis, and 35 of 37 own checks passed, the hand-off read-back among them.

The second release run, of commit 6d738a1 on a fresh clone with an empty build folder and HOME, rebuilt
the design with that stop and gave SIGNOFF OPEN: 26 checks passed, constrained is open on the timer fault
of ``signoff/pending`` alone, and 37 of 37 own checks passed.

============================== ==================== ==================== ====================
Figure                         Release 1.4          First run, 06d3034   Release run, 6d738a1
============================== ==================== ==================== ====================
Root pad buffers               not listed here      15                   1
Insertion, longest, SS         295.9 ps             416.4 ps             286.6 ps
Tree from the mux, longest     under 230 ps         339.4 ps             213.6 ps
core_clk skew, all sinks       65.3 ps              63.7 ps              60.8 ps
Match of the two insertions    2.2 ps               1.1 ps               0.9 ps
Setup slack, SS                +42.3 ps             +25.6 ps             +48.3 ps
Hold slack, FF                 +7.0 ps              +10.5 ps             +11.0 ps
Hold buffers and delay cells   1,279                4,127                1,781
Power, workload                75.9 mW              75.6 mW              75.8 mW
Cells at synthesis             51,279               51,715               51,715
Own checks                     36 of 37             35 of 37             37 of 37
============================== ==================== ==================== ====================

The hand-off read-back, which missed by 0.2 ps on el_ready in releases 1.4 and 1.4.1, passes with every
port within 3.6 ps, so its row in ``signoff/pending`` is gone. The hold cells stay above the 1,400 that
release 1.4 set itself. The release 1.4.1 RTL rebuilt on all layers on this machine gave 1,642; the cause
of the difference from the release 1.4 run was not traced. Mutants 13 and 105 survive (105 is the
engine's abort term, numbered 104 before). The release run did not draw DRC windows beyond its own 64.

What the tests leave open
-------------------------

- window_hold depends on its seed. At 512 points with BACKOFF 8 the group sums keep about a tenth of their
  elements' magnitude, so the timing error of a stream with no delay is noisy against THRESHOLD 16, and 4 of
  33 seeds made the model itself step. The case at 2,048 points with 24 RBs is not run.
- reset_correction covers a correction ready by the restart. One computed after the loop has started again
  depends on the timing of the restart and is not run; the bench checks only that LATE_UPDATE reads 0.
- loop_commit changes TRS_CINIT1 and LOOP.FREQ_EN, not TRS_CINIT0 or KF.
- bus_reset_commit cuts commits of the settings already committed, so it tells a wrong commit from a right
  one but not the old settings from the new.
- The epoch is one bit, so an update measured before one restart and computed after a second one, both
  while its L2 is still in the pipeline, is taken as current.
- An L1 symbol completed before a clearing commit but read out after the enable is set again can leave L1
  sums after the restart, which the interface's outcome ("no L1 sums are held") does not allow. No case
  drives a readout backlog longer than the time between the two commits.
- A core reset after the core has taken a commit can now end that commit without ERROR; the interface row
  (Where requests meet) says so.
