Bench case stop_pending
=======================

Release 1.4.1 defines two outcomes around CTRL.ENABLE that the interface left free before (Where
requests meet): FREQ_CORR reads 0 from the first core cycle after the core has taken a commit that
clears the enable, and a window step or frequency correction that is pending, or still being computed,
when the loop stops is dropped. REVISION.METAL reads 1. Case stop_pending checks all three against the
reference model, which now gives the same outcomes.

The case is a 512-point part at 100 MS/s with TRS in symbols 1 and 2 and both loops enabled, so that
the update of a pair is due at symbol 4. It holds two trials and a last restart:

1. Symbols 0 to 2 arrive. In symbol 3, which has no elements, the samples stop and the design drains,
   so the update of the pair (a correction and a window step of +1) is pending in the timing loop.
   CTRL.ENABLE is then cleared and the samples go on.
2. In the second trial el_ready is held low from sample 274 of symbol 2 until the clear has been taken
   in symbol 3. The readout of symbol 2 waits at its first element, so the tracking unit has not yet
   read the TRS of symbol 2 and the update is still to be computed when the enable falls.
3. From each clear, FREQ_CORR is read back to back until 32 samples past the boundary at which the loop
   stops, and every read must be 0. After 300 dropped samples and a drain, FREQ_CORR, TIME_OFFSET and
   STATUS are read, and the enable is set with no sample arriving.
4. The last restart runs symbols 0 to 5 from a new offset. Its own pair gives the only update that is
   applied, at symbol 4. The elements of every symbol with elements, and FREQ_CORR, TIME_OFFSET (1),
   STATUS and SYMBOL_COUNT at the end, must match the model.

The case files come from ``model/gen_cases.py``, which also fails if the two stops do not each drop an
update with a correction and a step. The case adds two events to the case files: ``poll`` for the back
to back reads and ``hold`` for el_ready (see the model's notes, Case files).

Run reenable carries the case
-----------------------------

The sign-off command takes at most twelve runs of the main bench. A thirteenth entry, ``+test=stop_pending``,
failed its design check::

   FAIL  design       13 of 14 items passed, 6 s
           fail bench/runs: 13 runs (at most 12)

The case is therefore driven by run reenable, as ``+test=reenable +next=stop_pending``: after the reenable
case has ended, the testbench resets the core, loads the second case and streams it. The macro clock bench
repeats the same entry with ``+macro_clocks``. You can still run the case alone with ``+test=stop_pending``.

Results
-------

From the run on the RTL of release 1.4.1, in the simulator of ``tb/run.sh --flow-sim``::

   [   172.751 us] next case: stop_pending after a core reset
   [   208.986 us] stream: 098 read 87 times from the commit to sample 2231, all 00000000 as the model gives;
                   first 35.0 ns after the commit, at most 35.0 ns (39 core cycles) apart
   [   235.861 us] stream: el_ready held low after sample 3870 until the next commit
   [   241.381 us] stream: el_ready released with the commit, slot 0 symbol 2 offered first, 1827 cycles held
   [   244.426 us] stream: 098 read 87 times from the commit to sample 4726, all 00000000 as the model gives;
                   first 35.0 ns after the commit, at most 35.0 ns (39 core cycles) apart
   [   297.951 us] FREQ_CORR is ffeda746 as the model gives
   [   297.986 us] TIME_OFFSET is 00000001 as the model gives
   BENCH PASS

The reads are as dense as the bus allows. A core-served read takes 35 ns, seven hclk cycles, through the
request and response synchronizers, so FREQ_CORR is sampled every 39 core cycles and not every few.

A scratch copy of the testbench with probes on the tracking unit and the timing loop (not committed)
confirmed that each trial meets the state that it is meant to meet::

   [    27.717 us] probe: trk_update, freq_corr fff4028c step 01
   [    33.822 us] probe: enable falls, tracking state 0, in_symbol active 0, group_ready 0, loop pending 1 running 1
   [    36.549 us] probe: loop stops, pending 1
   [    69.262 us] probe: enable falls, tracking state 0, in_symbol active 0, group_ready 0, loop pending 0 running 1
   [    69.792 us] probe: TRS list starts, second 1, enable 0

``signoff run signoff/walpolar_dfe.toml --only lock,design,bench --out build/bench_check -j 2`` at commit
85dd5e0 passed 2 of 2 lock items, 14 of 14 design items and 20 of 20 bench items, with 12 runs::

   PASS  bench        20 of 20 items passed, 158 s
   SIGNOFF PARTIAL walpolar_dfe (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...

That check runs the main bench only. The macro clock bench entry was run with ``tb/run.sh --extra
--flow-sim reenable`` and passed, with no macro clock edge outside its enable.

The runs must stay under about 40 s together. The times are the simulator's own CPU time of each run in
the sign-off bench check, and of the case alone in ``tb/run.sh`` at commit 5e38a77:

================================================ ================ =============== ===============
Command and commit                               Runs             All runs        reenable
================================================ ================ =============== ===============
Sign-off bench check at commit 9eb0b08           12               21.5 s          2.1 s
(``runs/reenable.rst``)
``tb/run.sh stop_pending`` at commit 5e38a77     1 (case alone)   -               0.9 s
Sign-off bench check at commit 85dd5e0           12               15.7 s          2.3 s
================================================ ================ =============== ===============

The two sign-off checks ran on differently loaded machines, so compare the run with the case alone: the
case adds about 1 s to run reenable.

Check on bad designs
--------------------

The run was repeated on scratch copies of ``rtl/`` in the build folder, one file changed in each, with
the simulator of ``tb/run.sh --flow-sim``. None of the copies is committed.

=================================================== ============ ===================================================
RTL                                                 Run          Checks that failed
=================================================== ============ ===================================================
Release 1.4.1 (this branch)                         PASS         none
Release 1.4, ``rtl/dfe_pkg.sv`` of commit ea81e2a   FAIL         1: REVISION reads 00000000 in the reset check
Tracking unit keeps ``freq_corr`` on ``!enable``    FAIL         29: every poll read, the reads after each stop, the
                                                                 elements after the application and FREQ_CORR at
                                                                 the end, in both cases
Timing loop never clears ``pending`` (not at the    FAIL         33: every symbol with elements after both restarts
stop, nor while it is stopped)                                   of stop_pending, and FREQ_CORR at the end
=================================================== ============ ===================================================

The release 1.4 RTL fails only on REVISION.METAL. This agrees with the ECO trial of release 1.4.1
(``runs/eco_trial.rst``), which found that the release 1.4 RTL already gives both CTRL.ENABLE outcomes::

   BENCH FAIL [     0.176 us] reset values: 034 reads 00000000, expected 00000001

With the spoiled tracking unit, the stale correction shows in the poll from the first read on::

   BENCH FAIL [   205.976 us] poll after sample 1930: 098 reads fff4028c, the model gives 00000000
   BENCH FAIL [   208.986 us] poll from sample 1922: 87 of 87 reads wrong

With the spoiled timing loop, the stale correction sets the NCO word at each restart, so every element
after the restart is wrong::

   BENCH FAIL [   229.274 us] link: slot 0 symbol 0 has 528 of 528 elements wrong

The reenable case alone passes on this copy, because no update is pending when its loop stops. The
step of the stale update comes due only at symbol 4 after the restart, which the second trial does not
reach, so TIME_OFFSET read 0 after both stops and 1 at the end on this copy, as the model gives. The
spoil is caught by the elements alone.

Not checked
-----------

* A clear taken while the correlator or the angle CORDIC runs. Every event lies at least 200 samples
  from a symbol boundary, so the second trial stops the update before the tracking unit reads the TRS of
  its second symbol, and the last few hundred cycles of an update are not hit.
* Which sample becomes sample 0 when the enable is set while samples arrive. The interface leaves it
  free, and the case drains before each restart.
* The coverage and mutant checks and the gate-level runs with the new case. They run with the sign-off.
