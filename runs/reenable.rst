Bench run reenable
==================

Run reenable checks that FREQ_CORR is cleared while the committed CTRL.ENABLE is 0, and that the timing
loop starts afresh when the enable is committed again (review item P3 of release 1.2). Its case is written
by the reference model. The stream is a 512-point part at 100 MS/s with TRS in symbols 4 and 8 and only
the frequency loop enabled:

1. The first slot runs until the correction of its TRS pair has been applied at symbol 10.
2. In symbol 12 the samples stop, the design drains, and FREQ_CORR must read as the model gives.
3. CTRL.ENABLE is cleared by a commit, the rest of symbol 12 arrives, and the loop stops at its end.
   Symbol 12 has no elements, because the interface leaves free whether the cleared FREQ_CORR reaches
   the NCO before that boundary.
4. 300 more samples arrive and must be dropped. After a drain, FREQ_CORR must read 0 and STATUS 00000010.
5. CTRL.ENABLE is set by a commit while no sample arrives, and the design drains again.
6. A new slot follows from symbol 0, with another frequency offset. Its 12 symbols with elements, and
   FREQ_CORR, TIME_OFFSET, STATUS and SYMBOL_COUNT at the end, must match the model.

Results
-------

The run passes on the RTL of release 1.2 (unchanged since commit 51ee1b5). From the log of the sign-off
bench check at commit 9eb0b08::

   [    83.196 us] stream: 098 reads fffcfdd7 after sample 6858, as the model gives
   [    94.111 us] stream: drained after sample 7432, 12 symbols compared, STATUS.ENABLED 0
   [    94.146 us] stream: 098 reads 00000000 after sample 7432, as the model gives
   [    94.181 us] stream: 084 reads 00000010 after sample 7432, as the model gives
   [    99.391 us] stream: drained after sample 7432, 12 symbols compared, STATUS.ENABLED 1
   [   172.681 us] FREQ_CORR is fffb7eb2 as the model gives
   [   172.751 us] link: 24 symbols exact, 7488 words, el_ready low in 390 cycles
   BENCH PASS

``signoff run signoff/walpolar_dfe.toml --only design,bench`` at commit 9eb0b08 passed 14 of 14 design
items and 20 of 20 bench items, with 12 runs of at most 12.

The bench's runs must stay under about 40 s together. The simulator's own CPU time of each run was summed
for the sign-off figure, and ``tb/run.sh -j 1`` timed the runs one after another:

================================================ ================ =============== ===============
Command and commit                               Runs             All runs        reenable
================================================ ================ =============== ===============
``tb/run.sh -j 1`` at commit b8f89ec             11               16.9 s          -
``tb/run.sh -j 1`` at commit 9eb0b08             12               21.3 s          1.8 s
Sign-off bench check, 9eb0b08 with the 11        11               21.1 s          -
plusargs of b8f89ec
Sign-off bench check at commit 9eb0b08           12               21.5 s          2.1 s
================================================ ================ =============== ===============

The machine was shared with other work, and the times of the same run differ by up to 0.9 s between
the two sign-off checks, so the new run adds about 2 s and the rest is noise.

Check on a bad input
--------------------

The FREQ_CORR read after the stop was seen to fail once. The case folder was copied to a scratch folder
outside the repository, its line ``# EVENT read 098 00000000`` was changed to expect fffcfdd7 (the value
before the clear, as a design that keeps FREQ_CORR would give), and the bench built at commit 9eb0b08 was
run with ``+test=reenable`` from that folder. It exited with 1::

   BENCH FAIL [    94.146 us] read after sample 7432: 098 reads 00000000, the model gives fffcfdd7

The model's self-tests of the clear and the restart were likewise seen to fail on a scratch copy of the
model that kept FREQ_CORR at the clear, and on one that kept the accumulator at the restart.

Not checked
-----------

The run avoids what the interface gives as free or leaves open (Where requests meet), and the model raises
an error on each of these:

* a clear taken at a symbol boundary,
* FREQ_CORR and the NCO between the clear and the boundary that stops the loop,
* a window step or correction still pending when the loop stops,
* samples arriving while the enable is committed again, since a stopped loop has no boundary at which the
  commit could take effect,
* an rf reset while the loop is stopped.

The time loop is off in this case, so TIME_OFFSET over a clear is not checked. The coverage and mutant
checks with the new run passed in the release 1.2.1 run (98.4% of lines, 97.2% of branches, 29 of 30 and
19 of 20 mutants).
