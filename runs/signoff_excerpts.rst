Sign-off report excerpts
========================

These are the verdict lines of the sign-off command's partial runs on the design as it stands. No whole
sign-off run has been made yet, because the design is not routed.

Function checks
---------------

``signoff run signoff/walpolar_dfe.toml --only lock,design,bench,coverage,mutants`` on commit 78c95bd:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 29 s
   PASS  bench        19 of 19 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 97 s
   PASS  mutants      2 of 2 items passed, 253 s
   figures: bench_fft2048_cycles=5709 bench_rate100_peak_fill=510
   SIGNOFF PARTIAL walpolar_dfe (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Early run on the placed design
------------------------------

``make early`` on the stitched, placed design of commit 653071d, in wide, narrow and shift:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 18 s
   PASS  exceptions   3 of 3 items passed, 385 s
   PASS  constrained  26 of 26 items passed, 386 s
   PASS  sdc          34 of 34 items passed, 388 s
   figures: timed_endpoints=71807 exceptions=42 excepted_endpoints=2518 max_delays_ns=4.058
   SIGNOFF PARTIAL walpolar_dfe (not signed off): 5 passed; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record
