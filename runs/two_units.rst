Runs with two butterfly units
=============================

The design is built with ``NUM_BFU = 4``, and the design plan (FFT engine) allows 2. The sign-off command's
benches may not override a parameter, so until commit c16d3db every testbench run, in CI and in ``make
signoff``, used four units, and the engine's two-unit schedule was never simulated. A one-line fault on
the read ports of that schedule passed every test:

.. code-block:: text

   rtl/dfe_fft.sv:292  port_active[bank][half] = (NUM_BFU == 4) || (read_antenna != half[0]);
                       (the design has read_antenna == half[0])

With four units the first term is 1, so the fault changes no signal of the built design and no output can
show it there. With two units each read enables the macros of the other antenna's half, so the macros of
the antenna being transformed give their last word again, or an unknown one, and every transformed element
is wrong.

The test
--------

``make bench-two-units`` runs ``tb/run.sh --flow-sim --units 2 -j 3``. The runner writes a copy of the top
with ``NUM_BFU = 2`` into ``build/tb/units2`` and stops unless exactly that line changes. It generates the
cases with the reference model set to two units, which changes FFT_CYCLES and the rate table, and runs the
12 entries of the main bench in the simulator with ``+cases`` naming the generated folder. A two-unit case
differs from the committed one only in ``expect_FFT_CYCLES`` (00002c07, that is 11,271 cycles, for 2,048
points), so a run on a design left at four units fails. CI runs the step, ``make signoff`` runs it as an
own check, and the sign-off configuration plants the fault (``tests/faults/two_unit_read_port.patch``),
so that the command's faults check fails if the runs stop catching it.

Results
-------

All runs on the sources of commit 5b65e2f, the fault applied to a copy of them.

=============================================== ========== ================================================
Run                                             Units      Result
=============================================== ========== ================================================
Main bench, simulator, fault planted            4          12 of 12 pass
Two-unit runs, ``make bench-two-units``         2          12 of 12 pass, 3.8 s of runs, 23 s with the
                                                           case generation
Two-unit runs, fault planted                    2          11 of 12 fail, passthru (no transform) passes
Two-unit cases on the design left at four units 4          11 of 12 fail on FFT_CYCLES
Two-unit runs in Verilator                      2          12 of 12 pass, build 894 s, runs 11.7 s
Two-unit runs in Verilator, fault planted       2          11 of 12 fail, passthru passes
Sign-off faults check, ``--only faults``        2          1 of 1 items passed, 38 s
CI on a fresh clone, HOME unset, 11 threads     2          ``bench-two-units`` 21 s, PASS; 13 of 13 steps
                                                           in 929 s
=============================================== ========== ================================================

In the simulator the first failing line of each run with the fault is word 0 of the first symbol, with unknown
bits, for example:

.. code-block:: text

   test=workload            FAIL      1.1 s
       BENCH FAIL [    91.331 us] link: slot 0 symbol 0 word 0 is 010018 ff9bff66xxxxxxxx, expected 010018 ffe1febffebd0020
   test=size512             FAIL      0.6 s
       BENCH FAIL [    85.433 us] link: slot 0 symbol 0 word 0 is 010054 0547042exxxxxxxx, expected 010054 fbdf0523fbe60511
   1 passed, 11 failed

In Verilator, which reads those bits as 0, the runs fail alike, except that twiddle, whose first words are
0, first fails at word 60. The faults check reported:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 38 s
   two_unit_read_port: the command exited with 2 and printed 'symbol 0 word 0 is'

Not run and weak
----------------

- bus_reset_commit is over the two-unit rate table: its 240-element symbols at 512 points on the slow
  clock at 100 MS/s exceed the limit of 183. The generator refuses it, and the runner leaves it out of the
  chain of entry reset_core and ends with ``not run: bus_reset_commit, over the rate table of two butterfly
  units``; the step still exits 0. The netlist case switch100 (limit 151 with its 32 stall cycles) is
  refused too, and is not a run of the main bench.
- passthru has no transform, so it says nothing about the unit count.
- The two-unit runs reuse the four-unit stimulus. No case aims at the hazards of the two-unit schedule,
  such as a stage of one antenna against the write-backs of the other.
- At two units rate100 fills the capture buffer to 1,013 of 1,024 words. The model does not time the
  design, so this margin is checked only by the bench's checks that no symbol is dropped.
- The sign-off command's coverage, mutant, gatesim and netlist checks, synthesis and the layout use four
  units only, and the simulator counts no coverage, so the coverage of the two-unit code is not measured.
