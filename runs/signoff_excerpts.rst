Sign-off report excerpts
========================

Release 1.2 run
---------------

``make signoff`` on a fresh clone of commit 51ee1b5, with an empty build folder and an empty HOME, rebuilt
the layout to GDS and the hand-off views in about 15 minutes, then ran ``signoff run
signoff/walpolar_dfe.toml -j 10 --record`` and the own checks beside it, and the power report after it, in
74 minutes in all. Its figures are in ``runs/signoff.csv``. The command's lines, less the notes on each
scan input that crossings prints:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 85 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  size         2 of 2 items passed, 110 s
   PASS  grid         7 of 7 items passed, 123 s
   PASS  structure    7 of 7 items passed, 128 s
           note: unread inputs that are listed: 9
   PASS  lvs          7 of 7 items passed, 568 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    16 of 16 items passed, 792 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 855 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  parasitics   3 of 3 items passed, 883 s
   PASS  electrical   19 of 19 items passed, 883 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        63 of 63 items passed, 887 s
           note: paths that touch fakeram7_256x32, fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 887 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  bench        19 of 19 items passed, 909 s
   PASS  coverage     3 of 3 items passed, 952 s
           note: 36 points in constant functions, or in code that constants switch off, are not counted
   PASS  routing      5 of 5 items passed, 1338 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  macros       15 of 15 items passed, 1493 s
   PASS  rtl          7 of 7 items passed, 1985 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 901 of 35643 compare points rest on 20000 random cycles (u_fft.g_bfu[0].u_bfu.part_im[0][10], u_fft.g_bfu[0].u_bfu.part_im[0][11], u_fft.g_bfu[0].u_bfu.part_im[0][12] and 898 more)
   PASS  drc          3 of 3 items passed, 2556 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64, fakeregfile_128x64
           note: the deck ran on 64 of the die's 320 windows; --seed draws others
           note: 71421 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  power        7 of 7 items passed, 2579 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x64, fakeregfile_128x64, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 2813 s
           note: static, with ideal supplies: VDD over its 14 pin shapes on M8; VSS over its 14 pin shapes on M8
   PASS  gatesim      22 of 22 items passed, 2903 s
   PASS  mutants      2 of 2 items passed, 3074 s
           note: survivor 13 (all): rtl/dfe_twiddle.sv:148: 'read_1[copy] <= 1'b0' stuck at 0, in the logic of u_fft.u_twiddle.read_1
           note: survivor 14 (all): rtl/dfe_clock_gate.sv:12: u_fft.u_bank0_ram0.u_read_gate.enable stuck at 1 at pin ENA of u_fft.u_bank0_ram0.u_read_gate.g_latched.u_icg
           note: survivor 104 (control): rtl/dfe_fft.sv:177: '!core_rst_sync_n' stuck at 0 in '!core_rst_sync_n || desc_take', in the logic of u_fft.aborted
   PASS  constrained  26 of 26 items passed, 3510 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, rf_rst_n
   PASS  clocks       33 of 33 items passed, 3510 s
   PASS  exceptions   3 of 3 items passed, 3510 s
   PASS  sdc          34 of 34 items passed, 3513 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_fft2048_cycles=5709 bench_rate100_peak_fill=510 synth_cells=51128 die_area_um2=31553 core_area_um2=30028 cell_area_um2=9058.6 wire_length_um=5.2603e+05 power_mw=74.909 period_ns=0.90422 setup_slack_ns=0.0235 hold_slack_ns=0.002958 timed_endpoints=83010 exceptions=41 excepted_endpoints=2518 max_delays_ns=4.058
   SIGNOFF PASS walpolar_dfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of the same run, from ``build/signoff_logs/summary.txt``:

.. code-block:: text

   signoff: figures                  PASS      3 s
   signoff: figures-selftest         PASS      7 s
   signoff: check                    PASS      8 s
   signoff: check-selftest           PASS     15 s
   signoff: final-clock-report       PASS     55 s
   signoff: clock-report-selftest    PASS     76 s
   signoff: scan-shift               PASS    159 s
   signoff: reset-x                  PASS    162 s
   signoff: reset-x-selftest         PASS    178 s
   signoff: pin-order-check          PASS      3 s
   signoff: pin-order-selftest       PASS      5 s
   signoff: handoff-check            PASS    101 s
   signoff: scan-shift-selftest      PASS    374 s
   signoff: handoff-check-selftest   PASS     29 s
   signoff: hold-report              PASS    134 s
   signoff: hold-report-selftest     PASS    130 s
   signoff: macro-gate-report        PASS     20 s
   signoff: final-macro-gate-report  PASS     23 s
   signoff: macro-gate-report-selftest PASS     43 s
   signoff: mode-switch-selftest     PASS    504 s
   signoff: mode-switch              PASS   2829 s
   signoff: power-report             PASS      4 s
   signoff: power-report-selftest    PASS      1 s

Some of these figures are estimates. Slack on paths through the macros rests on their typical-only timing
views, the power (74.9 mW) and the IR drop (1.53% on VDD, 1.27% on VSS) on the macro powers of the
specification, and the LVS and DRC passes around the macros on their abstracts, which both checks take as
black boxes with LEF pins. The worst hold (+3.0 ps, shift at FF) is from el_ready into the demapper's link
count and does not pass through a macro. The worst setup (+23.5 ps, wide at SS) is inside butterfly
unit 2.

Two further DRC draws ran on the same final layout (the same DEF, rebuilt from commit dd40ee2 in the
working folder), each with its own ``--out``: ``signoff run --only drc --seed 2`` and ``--seed 3``, 7
threads each, in 14 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 867 s
           note: 73609 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 840 s
           note: 69716 markers lie in 16 rules that stock blocks break too, and are not judged

``make drc-windows`` first stopped on these draws, because ``window60.gds`` of seed 2 fitted no single cell
of its grid. With each window placed by its extent (commit 09f10ef), the default draw and seeds 2 and 3
together reach 139 of the die's 320 windows, and the deck did not check the other 181, 68 of them mostly
under the macros. The placement, the map and the command are in DRC window coverage of release 1.2.

Three earlier clones of the release were stopped before their verdict. The first (commit 338b9fd) stood
where the locked copies could not be found, so its lock check was not applicable. The second, of the same
commit, failed the pin order check on 845 pins, because the floorplan had sized the core anew from the
gated netlist, a die of 31,658 um2 against the specification's 31,553. The outline of RTL freeze is now a
setting (commit dd40ee2). The third, of that commit, was stopped when the pin order check of the same
layout, run beside it, failed on 257 pins that the pin placer had moved within their edges, and the pin
order page was written again from the new floorplan (commit 51ee1b5).

Release 1.1 run
---------------

``make signoff`` on a fresh clone of commit dbbc1d7, with an empty build folder and an empty HOME, rebuilt
the layout to GDS and the hand-off views in about 12 minutes, then ran ``signoff run
signoff/walpolar_dfe.toml -j 10 --record`` and the own checks beside it, in 57 minutes in all. Its figures
are in ``runs/signoff.csv``. The command's lines, less the notes on each scan input that crossings prints:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 65 s
   PASS  size         2 of 2 items passed, 76 s
   PASS  structure    7 of 7 items passed, 84 s
           note: unread inputs that are listed: 9
   PASS  design       14 of 14 items passed, 90 s
   PASS  grid         7 of 7 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 349 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  parasitics   3 of 3 items passed, 399 s
   PASS  electrical   19 of 19 items passed, 399 s
           note: neither Liberty nor the SDC limits fanout
   PASS  lvs          7 of 7 items passed, 409 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  slack        63 of 63 items passed, 409 s
           note: paths that touch fakeram7_256x32, fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 409 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  crossings    16 of 16 items passed, 554 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  bench        19 of 19 items passed, 825 s
   PASS  routing      5 of 5 items passed, 925 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  coverage     3 of 3 items passed, 1429 s
           note: 36 points in constant functions, or in code that constants switch off, are not counted
   PASS  macros       15 of 15 items passed, 1672 s
   PASS  rtl          7 of 7 items passed, 1899 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 899 of 35605 compare points rest on 20000 random cycles (u_fft.g_bfu[0].u_bfu.part_im[0][10], u_fft.g_bfu[0].u_bfu.part_im[0][11], u_fft.g_bfu[0].u_bfu.part_im[0][12] and 896 more)
   PASS  power        7 of 7 items passed, 2268 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x64, fakeregfile_128x64, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  drc          3 of 3 items passed, 2286 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64, fakeregfile_128x64
           note: the deck ran on 64 of the die's 320 windows; --seed draws others
           note: 71401 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  constrained  26 of 26 items passed, 2321 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, rf_rst_n
   PASS  clocks       33 of 33 items passed, 2321 s
   PASS  exceptions   3 of 3 items passed, 2321 s
   PASS  sdc          34 of 34 items passed, 2324 s
   PASS  ir           2 of 2 items passed, 2465 s
           note: static, with ideal supplies: VDD over its 14 pin shapes on M8; VSS over its 14 pin shapes on M8
   PASS  gatesim      22 of 22 items passed, 2512 s
   PASS  mutants      2 of 2 items passed, 2656 s
           note: survivor 13 (all): rtl/dfe_twiddle.sv:148: 'read_1[copy] <= 1'b0' stuck at 0, in the logic of u_fft.u_twiddle.read_1
           note: survivor 104 (control): rtl/dfe_fft.sv:177: '!core_rst_sync_n' stuck at 0 in '!core_rst_sync_n || desc_take', in the logic of u_fft.aborted
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_fft2048_cycles=5709 bench_rate100_peak_fill=510 synth_cells=51053 die_area_um2=31553 core_area_um2=30028 cell_area_um2=8937.5 wire_length_um=5.2159e+05 power_mw=187.03 period_ns=0.90422 setup_slack_ns=0.03844 hold_slack_ns=0.004522 timed_endpoints=82858 exceptions=41 excepted_endpoints=2518 max_delays_ns=4.058
   SIGNOFF PASS walpolar_dfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of the same run, from ``build/signoff_logs/summary.txt``:

.. code-block:: text

   signoff: figures                  PASS      2 s
   signoff: figures-selftest         PASS      5 s
   signoff: check                    PASS      7 s
   signoff: check-selftest           PASS     14 s
   signoff: final-clock-report       PASS     45 s
   signoff: clock-report-selftest    PASS     61 s
   signoff: scan-shift               PASS    107 s
   signoff: reset-x                  PASS     95 s
   signoff: reset-x-selftest         PASS    102 s
   signoff: pin-order-check          PASS      1 s
   signoff: pin-order-selftest       PASS      2 s
   signoff: handoff-check            PASS     62 s
   signoff: scan-shift-selftest      PASS    222 s
   signoff: handoff-check-selftest   PASS     18 s
   signoff: hold-report              PASS     88 s
   signoff: hold-report-selftest     PASS     87 s
   signoff: mode-switch-selftest     PASS    366 s
   signoff: mode-switch              PASS   2483 s

Some of these figures are estimates. Slack on paths through the macros rests on their typical-only timing
views, the power (187.0 mW) and the IR drop (1.85% on VDD, 1.68% on VSS) on the macro powers of the
specification, and the LVS and DRC passes around the macros on their abstracts, which both checks take as
black boxes with LEF pins. The worst hold (+4.5 ps, shift at FF) is on an AHB write data input and does
not pass through a macro.

Release 1.0 run
---------------

``make signoff`` on a fresh clone of commit 476530f, with an empty build folder and an empty HOME, rebuilt
the layout to GDS and the hand-off views in about 18 minutes, then ran ``signoff run
signoff/walpolar_dfe.toml -j 10 --record`` and the own checks beside it, in 76 minutes in all. Its figures
stood in ``runs/signoff.csv`` until the release 1.1 run (the release_1.0 row of ``runs/runs.csv`` keeps
the main ones). The command's lines, less the notes on each scan input that crossings prints:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 102 s
   PASS  size         2 of 2 items passed, 121 s
   PASS  design       14 of 14 items passed, 127 s
   PASS  structure    7 of 7 items passed, 143 s
           note: unread inputs that are listed: 9
   PASS  grid         7 of 7 items passed, 164 s
   PASS  lvs          7 of 7 items passed, 614 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    16 of 16 items passed, 803 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 939 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  bench        19 of 19 items passed, 957 s
   PASS  parasitics   3 of 3 items passed, 959 s
   PASS  electrical   19 of 19 items passed, 959 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        63 of 63 items passed, 966 s
           note: paths that touch fakeram7_256x32, fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 966 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  routing      5 of 5 items passed, 1091 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  coverage     3 of 3 items passed, 1403 s
           note: 36 points in constant functions, or in code that constants switch off, are not counted
   PASS  rtl          7 of 7 items passed, 1639 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 902 of 35605 compare points rest on 20000 random cycles (u_fft.g_bfu[0].u_bfu.part_im[0][10], u_fft.g_bfu[0].u_bfu.part_im[0][11], u_fft.g_bfu[0].u_bfu.part_im[0][12] and 899 more)
   PASS  power        7 of 7 items passed, 1798 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x64, fakeregfile_128x64, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  macros       15 of 15 items passed, 2015 s
   PASS  ir           2 of 2 items passed, 2411 s
           note: static, with ideal supplies: VDD over its 14 pin shapes on M8; VSS over its 14 pin shapes on M8
   PASS  exceptions   3 of 3 items passed, 2958 s
   PASS  constrained  26 of 26 items passed, 2961 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, rf_rst_n
   PASS  clocks       33 of 33 items passed, 2961 s
   PASS  sdc          34 of 34 items passed, 2966 s
   FAIL  drc          3 of 4 items passed, 3122 s
           fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (10.66, 138.92) in walpolar_dfe, (40.58, 16.07) in walpolar_dfe; stock blocks have none
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64, fakeregfile_128x64
           note: the deck ran on 64 of the die's 320 windows; --seed draws others
           note: 72025 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  gatesim      22 of 22 items passed, 3389 s
   PASS  mutants      2 of 2 items passed, 3492 s
           note: survivor 13 (all): rtl/dfe_twiddle.sv:148: 'read_1[copy] <= 1'b0' stuck at 0, in the logic of u_fft.u_twiddle.read_1
           note: survivor 104 (control): rtl/dfe_fft.sv:177: '!core_rst_sync_n' stuck at 0 in '!core_rst_sync_n || desc_take', in the logic of u_fft.aborted
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_fft2048_cycles=5709 bench_rate100_peak_fill=510 synth_cells=51053 die_area_um2=31553 core_area_um2=30028 cell_area_um2=8948.2 wire_length_um=5.2104e+05 power_mw=186.87 period_ns=0.90422 setup_slack_ns=0.020194 hold_slack_ns=0.001976 timed_endpoints=82858 exceptions=41 excepted_endpoints=2518 max_delays_ns=4.058
   SIGNOFF FAIL walpolar_dfe (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of the same run, from ``build/signoff_logs/summary.txt``:

.. code-block:: text

   signoff: check                    PASS      9 s
   signoff: check-selftest           PASS     20 s
   signoff: clock-report-selftest    PASS     95 s
   signoff: figures                  PASS      4 s
   signoff: figures-selftest         PASS      8 s
   signoff: final-clock-report       PASS     66 s
   signoff: handoff-check            PASS    108 s
   signoff: handoff-check-selftest   PASS     33 s
   signoff: hold-report              PASS    123 s
   signoff: hold-report-selftest     PASS    114 s
   signoff: mode-switch              PASS   3188 s
   signoff: mode-switch-selftest     PASS    460 s
   signoff: pin-order-check          PASS      3 s
   signoff: pin-order-selftest       PASS      4 s
   signoff: reset-x                  PASS    183 s
   signoff: reset-x-selftest         PASS    196 s
   signoff: scan-shift               PASS    194 s
   signoff: scan-shift-selftest      PASS    410 s

Some of these figures are estimates. Slack on paths through the macros rests on their typical-only timing
views (the worst hold, +2.0 ps, is on a twiddle macro's write enable), the power (186.9 mW) and the IR drop
(1.85% on VDD, 1.68% on VSS) on the macro powers of the specification, and the LVS and DRC passes around
the macros on their abstracts, which both checks take as black boxes with LEF pins.

DRC with further draws on the release 1.0 layout
------------------------------------------------

The deck runs on 64 of the die's 320 windows, as the command draws them. On the final layout of commit
476530f (the layout of the release run, equal in its DEF and, by KLayout's layout comparison, in its GDS
geometry), ``signoff run signoff/walpolar_dfe.toml --only drc --seed 2`` and ``--seed 3`` each ran with
its own ``--out`` and 2 threads, in 3,171 s and 2,997 s:

.. code-block:: text

   seed 2: FAIL  drc          3 of 4 items passed, 3171 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (10.66, 138.92) in walpolar_dfe; stock blocks have none
           note: 73953 markers lie in 16 rules that stock blocks break too, and are not judged
   seed 3: FAIL  drc          3 of 4 items passed, 2997 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (40.58, 16.07) in walpolar_dfe; stock blocks have none
           note: 69908 markers lie in 16 rules that stock blocks break too, and are not judged

The windows that each draw checked are given below as row and column of a grid of 16 rows of 9.96 um and
20 columns of 9.90 um from the die's south-west corner. The command records no window list, so they were
read back from the clipped window files (the middle of their M3 shapes across and of their M2 shapes up),
which places two windows of seed 2 in one grid cell; the places are therefore approximate.

.. code-block:: text

   seed 2: r0c4 r0c12 r0c17 r1c1 r1c5 r1c6 r1c7 r1c9 r1c10 r1c12 r1c16 r2c1 r2c2 r2c4 r2c6 r2c18 r3c5 r3c18
           r4c0 r4c2 r4c3 r4c6 r4c11 r4c19 r5c14 r6c9 r6c11 r6c17 r7c12 r7c13 r7c13 r7c13 r8c2 r8c7 r8c9
           r8c13 r9c8 r9c18 r10c7 r10c17 r12c0 r12c1 r12c2 r13c0 r13c1 r13c2 r13c6 r14c0 r14c1 r14c2 r14c4
           r14c7 r14c8 r14c10 r14c13 r14c14 r14c15 r14c17 r14c18 r15c3 r15c5 r15c6 r15c7 r15c10
   seed 3: r0c5 r0c10 r0c16 r0c17 r1c1 r1c2 r1c4 r1c5 r1c10 r1c11 r1c12 r1c13 r1c16 r1c17 r2c5 r2c8 r3c0
           r3c6 r3c7 r4c0 r4c1 r4c3 r4c5 r6c9 r6c14 r7c6 r7c9 r7c12 r7c13 r8c2 r8c6 r8c8 r8c12 r9c1 r9c7
           r9c10 r10c1 r10c7 r10c9 r10c12 r10c15 r11c0 r11c9 r11c12 r12c8 r13c0 r13c2 r13c12 r13c19 r14c0
           r14c1 r14c5 r14c7 r14c9 r14c10 r14c11 r14c16 r14c18 r14c19 r15c1 r15c3 r15c5 r15c9 r15c13

Both markers lie where the router ran an M1 wire across a cell's M1 pin over the cell's V0: at (10.66,
138.92) the scan_en tree net ``scan_en_tree_2_6`` on the input of ``scan_en_buffer_1_101`` (BUFx4f), and
at (40.58, 16.07) ``u_rf_if/_0219_`` on the input of ``hold12317`` (HB2xp67). In the merged GDS, the
router's M1 wire at the first place runs up the die from 138.852 to 138.942 um at x = 10.656 to 10.674 um,
across the cell's M1 pin, which is 80 nm wide along x at the V0 (10.648 to 10.728 um), so that the V0 no
longer matches the M1 width across either direction. At the second place the wire (x = 40.572 to 40.590
um) crosses a pin 77 nm wide along x in the same way. The rule is in a class beyond a stock block's, so the layout
must be mended there. That has not been done: it needs those nets
routed again without M1 wires on the pins, and a new release run. The release run's own draw found the
same two markers, so three draws of 64 windows found two in all; a few more may lie in the windows that no
draw has checked. The miss stands in ``signoff/pending``.

DRC draws with signals on M2 to M7
----------------------------------

With signals routed on M2 to M7 (commit 55d46c2, ``runs/routing_layers.rst``), the router leaves no wire
on M1. The default draw passed inside the clean-checkout ``make signoff`` of 55d46c2 and of the release
run, and ``--only drc --seed 2`` and ``--seed 3`` passed on a layout with the same DEF built in the working
tree. The release 1.1 layout was then rebuilt by ``make final handoff`` from commit 6fb2983 on a new
machine (8 threads, 8 minutes 44 seconds), with the same DEF as the release run (sha256
fd0348593de17e33...). On it, the default draw and seeds 2 to 20 ran with ``--only drc``, each with its
own ``--out``, five side by side at 3 threads each. The default draw and seeds 2 and 3 found exactly the
stock marker counts of their first runs, and are counted as the same draws. Every draw passed; the check's
lines, condensed to one a draw:

.. code-block:: text

   default  PASS  drc  3 of 3 items passed, 1854 s   71401 markers in 14 stock rules, not judged
   seed 2   PASS  drc  3 of 3 items passed, 1876 s   74174 markers in 14 stock rules, not judged
   seed 3   PASS  drc  3 of 3 items passed, 1741 s   69829 markers in 15 stock rules, not judged
   seed 4   PASS  drc  3 of 3 items passed, 1760 s   71369 markers in 13 stock rules, not judged
   seed 5   PASS  drc  3 of 3 items passed, 1592 s   69693 markers in 15 stock rules, not judged
   seed 6   PASS  drc  3 of 3 items passed, 1608 s   67570 markers in 13 stock rules, not judged
   seed 7   PASS  drc  3 of 3 items passed, 1776 s   69750 markers in 12 stock rules, not judged
   seed 8   PASS  drc  3 of 3 items passed, 1739 s   72660 markers in 14 stock rules, not judged
   seed 9   PASS  drc  3 of 3 items passed, 1557 s   69731 markers in 14 stock rules, not judged
   seed 10  PASS  drc  3 of 3 items passed, 1492 s   70146 markers in 12 stock rules, not judged
   seed 11  PASS  drc  3 of 3 items passed, 1625 s   71467 markers in 14 stock rules, not judged
   seed 12  PASS  drc  3 of 3 items passed, 1638 s   72638 markers in 13 stock rules, not judged
   seed 13  PASS  drc  3 of 3 items passed, 1575 s   67839 markers in 14 stock rules, not judged
   seed 14  PASS  drc  3 of 3 items passed, 1810 s   71021 markers in 14 stock rules, not judged
   seed 15  PASS  drc  3 of 3 items passed, 1790 s   68635 markers in 14 stock rules, not judged
   seed 16  PASS  drc  3 of 3 items passed, 1822 s   70991 markers in 13 stock rules, not judged
   seed 17  PASS  drc  3 of 3 items passed, 1855 s   70714 markers in 14 stock rules, not judged
   seed 18  PASS  drc  3 of 3 items passed, 1862 s   72267 markers in 13 stock rules, not judged
   seed 19  PASS  drc  3 of 3 items passed, 1850 s   71306 markers in 13 stock rules, not judged
   seed 20  PASS  drc  3 of 3 items passed, 1878 s   72893 markers in 14 stock rules, not judged

The command names no window, so ``make drc-windows`` places each window file in a grid of 20 columns of
9.90 um and 16 rows of 9.96 um from the die's south-west corner, as the cell that its shapes reach. It
stops on a missing report, a folder without windows, a LEF without a macro or a window that fits no one
cell, and was seen to stop on the first and the last. Its output for the twenty draws on the rebuilt layout, with the map of how often each cell was drawn (north
at the top):

.. code-block:: text

   default: drc pass, 64 windows in 64 grid cells
       r0c1 r0c2 r0c6 r0c9 r0c19 r1c1 r1c4 r1c9 r1c10 r1c11 r1c18 r1c19 r2c2 r2c5 r2c15 r3c2 r3c18 r4c1
       r4c2 r4c4 r4c5 r4c19 r5c2 r5c11 r6c7 r6c8 r6c15 r7c7 r7c13 r8c1 r8c2 r8c7 r8c12 r8c13 r8c18 r9c8
       r9c9 r9c10 r11c9 r12c0 r12c1 r13c0 r13c1 r13c2 r13c5 r13c14 r14c0 r14c2 r14c4 r14c8 r14c9 r14c11
       r14c12 r14c14 r14c15 r14c19 r15c2 r15c3 r15c8 r15c12 r15c15 r15c16 r15c17 r15c19
   seed2: drc pass, 64 windows in 64 grid cells
       r0c4 r0c12 r0c17 r1c1 r1c5 r1c6 r1c7 r1c9 r1c10 r1c12 r1c16 r2c1 r2c2 r2c4 r2c6 r2c18 r3c5 r3c13
       r3c18 r4c0 r4c2 r4c3 r4c6 r4c11 r4c19 r5c14 r6c8 r6c9 r6c11 r6c17 r7c12 r7c13 r8c2 r8c7 r8c9 r8c13
       r9c8 r9c18 r10c7 r10c17 r12c1 r12c2 r12c13 r13c0 r13c1 r13c2 r13c6 r14c0 r14c1 r14c2 r14c4 r14c7
       r14c8 r14c10 r14c13 r14c14 r14c15 r14c17 r14c18 r15c3 r15c5 r15c6 r15c7 r15c10
   seed3: drc pass, 64 windows in 64 grid cells
       r0c5 r0c10 r0c16 r0c17 r1c1 r1c2 r1c4 r1c5 r1c10 r1c11 r1c12 r1c13 r1c16 r1c17 r2c5 r2c8 r3c0 r3c6
       r3c7 r4c0 r4c1 r4c3 r4c5 r6c9 r6c14 r7c6 r7c9 r7c12 r7c13 r8c2 r8c6 r8c8 r8c12 r9c1 r9c7 r9c10 r10c1
       r10c7 r10c9 r10c12 r10c15 r11c0 r11c2 r11c9 r11c12 r12c8 r13c0 r13c2 r13c12 r13c19 r14c0 r14c1 r14c5
       r14c7 r14c10 r14c11 r14c16 r14c18 r14c19 r15c1 r15c3 r15c5 r15c9 r15c13
   seed4: drc pass, 64 windows in 64 grid cells
       r0c2 r0c6 r0c9 r0c15 r0c19 r1c10 r1c11 r1c12 r1c15 r1c18 r2c3 r2c4 r2c11 r2c14 r2c18 r3c1 r3c4 r3c6
       r4c1 r4c6 r5c1 r5c18 r6c12 r6c13 r6c17 r7c12 r7c18 r8c1 r8c2 r8c12 r8c13 r8c18 r9c7 r9c8 r9c9 r9c11
       r9c15 r9c19 r10c9 r11c1 r12c9 r12c12 r13c0 r13c3 r14c0 r14c1 r14c2 r14c3 r14c7 r14c9 r14c10 r14c11
       r14c12 r14c13 r14c14 r14c15 r14c17 r14c18 r15c3 r15c5 r15c7 r15c10 r15c17 r15c18
   seed5: drc pass, 64 windows in 64 grid cells
       r0c1 r0c3 r0c6 r0c10 r1c2 r1c3 r1c4 r1c10 r1c15 r2c1 r2c3 r3c4 r3c12 r3c15 r4c0 r4c3 r4c4 r4c9 r4c17
       r5c2 r5c18 r6c9 r6c10 r6c13 r6c15 r6c18 r7c2 r7c9 r7c10 r7c12 r7c13 r8c6 r8c7 r8c13 r9c2 r9c8 r9c9
       r9c12 r9c17 r11c0 r11c11 r11c17 r12c1 r12c2 r12c15 r13c1 r13c2 r13c6 r13c9 r13c12 r13c13 r13c17
       r13c18 r14c1 r14c3 r14c6 r14c11 r14c13 r14c18 r15c3 r15c6 r15c9 r15c17 r15c18
   seed6: drc pass, 64 windows in 64 grid cells
       r0c0 r0c1 r0c2 r0c3 r0c10 r0c11 r0c19 r1c1 r1c2 r1c6 r1c9 r1c16 r1c17 r2c4 r2c7 r2c18 r3c14 r3c18
       r3c19 r4c0 r4c1 r4c3 r4c5 r5c2 r5c18 r6c6 r6c14 r7c8 r7c10 r7c12 r7c13 r8c0 r8c2 r8c8 r8c9 r8c11
       r8c12 r9c6 r9c8 r10c8 r10c18 r11c1 r11c2 r11c15 r12c2 r12c17 r13c0 r13c1 r13c3 r14c3 r14c4 r14c6
       r14c7 r14c11 r14c15 r14c19 r15c2 r15c3 r15c5 r15c7 r15c8 r15c9 r15c12 r15c13
   seed7: drc pass, 64 windows in 64 grid cells
       r0c1 r0c2 r0c3 r0c5 r0c6 r1c2 r1c5 r1c8 r1c9 r1c10 r1c12 r1c17 r1c18 r2c4 r2c5 r2c10 r2c17 r3c4 r3c5
       r3c6 r4c0 r4c4 r5c0 r5c3 r6c9 r6c17 r6c18 r7c8 r7c10 r7c17 r8c9 r8c10 r8c12 r9c2 r9c7 r9c11 r9c13
       r11c2 r12c1 r12c5 r12c19 r13c0 r13c2 r14c2 r14c3 r14c4 r14c5 r14c7 r14c8 r14c9 r14c11 r14c12 r14c14
       r15c3 r15c4 r15c5 r15c7 r15c8 r15c9 r15c10 r15c13 r15c14 r15c17 r15c18
   seed8: drc pass, 64 windows in 64 grid cells
       r0c2 r0c5 r0c17 r0c18 r1c1 r1c4 r1c5 r1c9 r1c15 r1c16 r1c17 r1c18 r2c0 r2c2 r2c4 r2c18 r3c1 r4c0
       r4c1 r4c11 r4c14 r4c18 r6c1 r6c7 r6c8 r6c9 r6c12 r6c18 r7c10 r7c13 r8c0 r8c1 r8c8 r8c10 r8c13 r8c18
       r9c3 r9c8 r9c9 r9c11 r9c13 r9c18 r10c1 r10c2 r10c10 r13c0 r13c1 r13c2 r13c6 r13c9 r13c12 r13c19
       r14c2 r14c4 r14c5 r14c8 r14c15 r14c17 r15c4 r15c5 r15c6 r15c13 r15c15 r15c19
   seed9: drc pass, 64 windows in 64 grid cells
       r0c0 r0c2 r0c4 r0c10 r0c18 r1c3 r1c4 r1c5 r1c10 r1c17 r1c18 r2c0 r2c3 r2c4 r2c18 r3c0 r3c3 r3c4
       r3c19 r4c0 r4c1 r4c2 r4c18 r5c0 r5c15 r6c10 r6c18 r7c6 r7c10 r8c0 r8c6 r8c9 r8c13 r9c1 r9c2 r9c8
       r9c9 r9c17 r9c18 r10c1 r10c2 r10c9 r10c12 r11c0 r11c18 r12c2 r13c0 r13c2 r13c5 r13c14 r13c18 r14c4
       r14c8 r14c9 r14c13 r14c15 r14c16 r14c17 r14c18 r15c10 r15c11 r15c13 r15c15 r15c17
   seed10: drc pass, 64 windows in 64 grid cells
       r0c0 r0c5 r0c6 r0c13 r0c18 r0c19 r1c3 r1c5 r1c6 r1c9 r1c10 r1c16 r1c17 r1c18 r2c0 r2c2 r2c6 r2c18
       r3c4 r4c1 r4c5 r4c14 r4c17 r6c11 r6c14 r6c18 r7c7 r7c8 r7c13 r8c2 r8c3 r8c9 r8c13 r8c14 r9c0 r9c9
       r9c10 r9c11 r9c13 r10c0 r10c1 r10c17 r10c18 r11c9 r12c12 r13c0 r13c2 r13c5 r13c9 r13c19 r14c0 r14c1
       r14c3 r14c7 r14c8 r14c10 r14c12 r14c13 r14c19 r15c2 r15c9 r15c11 r15c12 r15c16
   seed11: drc pass, 64 windows in 64 grid cells
       r0c2 r0c5 r0c7 r0c11 r0c16 r1c2 r1c3 r1c5 r1c6 r1c9 r1c12 r1c16 r1c17 r1c18 r2c2 r2c19 r3c1 r4c1
       r4c5 r4c8 r5c0 r5c1 r5c4 r6c2 r6c7 r7c10 r7c14 r7c17 r7c19 r8c6 r8c7 r8c8 r8c10 r9c1 r9c7 r9c8 r9c10
       r9c13 r11c2 r12c0 r12c15 r13c0 r13c1 r13c2 r13c11 r13c19 r14c0 r14c1 r14c2 r14c5 r14c6 r14c8 r14c13
       r14c14 r14c16 r14c17 r15c2 r15c4 r15c5 r15c9 r15c13 r15c14 r15c16 r15c18
   seed12: drc pass, 64 windows in 64 grid cells
       r0c6 r0c10 r0c17 r0c18 r1c1 r1c5 r1c8 r1c9 r1c10 r1c11 r1c17 r2c1 r2c10 r2c14 r3c1 r3c18 r4c0 r4c2
       r4c6 r5c0 r5c2 r5c18 r6c7 r6c8 r6c9 r6c11 r7c8 r7c9 r7c10 r8c1 r8c6 r8c11 r8c13 r8c17 r9c1 r9c9
       r9c12 r9c13 r11c1 r12c1 r12c2 r12c9 r13c0 r13c1 r13c2 r13c3 r13c7 r13c9 r13c12 r13c17 r14c1 r14c3
       r14c6 r14c7 r14c8 r14c10 r14c16 r14c19 r15c3 r15c4 r15c5 r15c10 r15c14 r15c17
   seed13: drc pass, 64 windows in 64 grid cells
       r0c6 r0c7 r0c8 r0c10 r0c18 r1c10 r1c15 r1c18 r1c19 r2c9 r2c17 r3c1 r3c3 r3c4 r3c7 r3c14 r4c3 r4c17
       r4c18 r5c1 r5c8 r6c6 r6c13 r7c1 r7c2 r7c6 r7c8 r7c9 r7c17 r7c18 r8c0 r8c8 r8c10 r8c11 r8c12 r8c13
       r8c18 r9c1 r9c2 r9c8 r9c9 r9c12 r9c13 r10c18 r10c19 r11c2 r11c8 r12c0 r12c6 r13c0 r14c1 r14c3 r14c4
       r14c6 r14c7 r14c8 r14c10 r14c11 r14c14 r14c15 r15c2 r15c9 r15c15 r15c16
   seed14: drc pass, 64 windows in 64 grid cells
       r0c4 r0c5 r0c10 r0c12 r0c15 r1c1 r1c5 r1c8 r1c11 r1c18 r2c1 r2c18 r3c2 r3c5 r4c0 r4c1 r4c2 r4c3 r4c5
       r4c15 r4c18 r5c1 r5c6 r6c2 r6c9 r6c10 r7c1 r7c2 r7c3 r7c6 r7c8 r8c0 r8c7 r8c8 r8c11 r8c19 r9c1 r9c8
       r9c11 r10c11 r10c14 r11c0 r11c1 r12c0 r12c1 r12c2 r13c1 r13c2 r13c5 r13c9 r13c19 r14c3 r14c6 r14c8
       r14c10 r14c11 r14c12 r14c15 r15c1 r15c2 r15c8 r15c12 r15c13 r15c14
   seed15: drc pass, 64 windows in 64 grid cells
       r0c3 r0c6 r0c8 r0c9 r0c12 r0c13 r0c16 r1c2 r1c12 r1c15 r1c17 r2c0 r2c14 r3c0 r3c5 r3c9 r3c18 r4c2
       r5c1 r5c6 r5c18 r6c9 r6c11 r6c12 r7c6 r7c8 r7c9 r7c10 r7c11 r7c12 r7c13 r8c2 r8c6 r8c9 r8c10 r8c13
       r8c18 r9c1 r9c9 r10c5 r11c1 r12c1 r12c2 r12c7 r12c8 r13c1 r13c6 r13c11 r13c15 r13c17 r14c0 r14c1
       r14c7 r14c9 r14c10 r14c16 r14c17 r15c1 r15c5 r15c6 r15c7 r15c12 r15c14 r15c18
   seed16: drc pass, 64 windows in 64 grid cells
       r0c3 r0c4 r0c6 r0c8 r0c11 r1c0 r1c5 r1c6 r1c8 r1c10 r1c12 r1c13 r1c17 r1c18 r2c1 r2c2 r3c1 r3c2 r3c4
       r4c0 r4c1 r4c2 r4c9 r4c19 r5c11 r5c19 r6c9 r6c11 r6c17 r6c18 r7c6 r7c14 r7c17 r7c18 r8c2 r8c7 r8c8
       r8c9 r8c11 r8c13 r9c7 r9c8 r9c11 r10c8 r10c11 r10c17 r11c2 r12c1 r12c12 r12c15 r13c2 r13c14 r13c18
       r14c1 r14c9 r14c10 r14c12 r14c17 r14c18 r15c2 r15c4 r15c6 r15c7 r15c15
   seed17: drc pass, 64 windows in 64 grid cells
       r0c0 r0c3 r0c4 r1c4 r1c5 r1c6 r1c9 r1c11 r1c13 r1c15 r1c16 r2c2 r2c5 r2c9 r2c17 r3c4 r3c9 r3c15 r4c0
       r4c1 r4c3 r4c4 r6c7 r6c9 r6c18 r8c0 r8c5 r8c6 r8c7 r8c9 r8c10 r8c12 r9c1 r9c8 r9c9 r9c12 r9c13 r9c15
       r9c16 r9c17 r10c2 r11c8 r12c1 r13c1 r13c2 r13c12 r14c0 r14c1 r14c2 r14c5 r14c6 r14c12 r14c13 r14c14
       r14c15 r15c0 r15c1 r15c3 r15c5 r15c10 r15c13 r15c16 r15c17 r15c19
   seed18: drc pass, 64 windows in 64 grid cells
       r0c0 r0c4 r0c6 r1c4 r1c7 r1c8 r1c9 r1c17 r1c18 r2c10 r2c12 r2c16 r2c18 r2c19 r3c3 r3c7 r4c2 r4c4
       r4c18 r5c1 r5c18 r5c19 r6c7 r6c9 r6c17 r6c18 r7c6 r7c7 r7c8 r7c10 r7c11 r7c12 r7c13 r7c17 r8c0 r8c1
       r8c2 r8c9 r8c12 r9c1 r9c6 r9c11 r9c13 r9c14 r10c1 r10c13 r12c2 r13c1 r13c2 r13c14 r14c1 r14c4 r14c5
       r14c6 r14c7 r14c11 r14c14 r14c16 r14c17 r15c4 r15c6 r15c12 r15c13 r15c15
   seed19: drc pass, 64 windows in 64 grid cells
       r0c3 r0c10 r0c11 r1c3 r1c6 r1c9 r1c15 r1c16 r1c18 r2c2 r2c5 r2c6 r2c11 r2c18 r2c19 r3c0 r3c2 r3c4
       r3c5 r3c7 r4c2 r4c4 r4c5 r5c2 r5c18 r6c0 r6c7 r6c9 r6c10 r6c12 r6c13 r6c17 r7c6 r7c7 r7c10 r7c13
       r8c7 r8c8 r8c11 r9c7 r9c10 r9c13 r9c18 r10c0 r11c1 r12c2 r13c0 r13c1 r13c9 r13c10 r13c12 r14c0 r14c4
       r14c5 r14c8 r14c11 r14c15 r14c16 r14c19 r15c1 r15c5 r15c7 r15c12 r15c18
   seed20: drc pass, 64 windows in 64 grid cells
       r0c2 r0c5 r0c17 r1c0 r1c1 r1c2 r1c4 r1c6 r1c8 r1c9 r1c10 r1c12 r2c4 r2c5 r2c15 r2c16 r2c18 r3c4 r4c1
       r4c2 r4c3 r4c19 r5c1 r5c2 r6c1 r6c9 r6c11 r6c13 r6c18 r7c12 r7c13 r7c19 r8c7 r8c8 r8c9 r8c12 r8c18
       r9c0 r9c8 r9c9 r9c10 r9c11 r9c13 r10c0 r11c1 r12c0 r12c1 r12c6 r12c8 r13c1 r13c2 r13c6 r13c9 r13c18
       r14c1 r14c9 r14c15 r15c5 r15c10 r15c12 r15c14 r15c15 r15c17 r15c18

            0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19
     r15    1  5  7  9  6  +  6  7  4  7  7  2  8  9  6  7  5  8  7  3
     r14    9  +  7  8  9  7  8  +  +  7  9  +  7  7  8  +  7  8  6  6
     r13    +  +  +  3  m  4  5  1  m  7  1  2  6  1  4  1  m  3  4  5
     r12    5  +  9  m  m  1  2  1  3  2  m  m  3  1  .  3  m  1  .  1
     r11    4  7  6  m  m  m  .  m  2  3  m  1  1  m  .  1  m  1  1  .
     r10    3  5  3  m  m  1  .  2  2  3  1  2  2  1  1  1  m  3  3  1
     r9     2  9  4  1  m  m  2  6  +  +  6  8  4  +  1  2  1  3  4  1
     r8     7  5  9  1  m  1  7  9  9  +  6  6  9  +  1  .  m  1  6  1
     r7     .  2  3  1  m  m  8  4  8  5  +  2  8  +  2  .  m  5  3  2
     r6     1  2  2  m  m  m  2  7  4  +  4  6  4  5  3  2  m  6  9  .
     r5     4  7  6  1  1  m  2  m  1  .  m  2  .  m  1  1  m  .  7  2
     r4     +  +  +  8  6  7  3  m  1  2  m  2  .  m  2  1  m  3  5  4
     r3     4  6  4  3  +  5  3  4  m  2  m  m  1  1  2  2  m  .  5  2
     r2     4  5  8  3  7  6  3  1  1  2  3  2  1  m  3  2  2  3  +  3
     r1     2  8  7  5  8  +  8  2  6  +  +  6  8  3  .  7  8  +  +  2
     r0     5  4  8  7  6  7  +  2  3  3  8  4  3  2  .  2  3  5  5  4

   20 runs drew 260 of 320 grid cells; 60 not drawn, 43 of them more than half under macros

The twenty draws cover 260 of the die's 320 windows, among them both cells that held the release 1.0
markers (r13c1 and r1c4). Of the 60 that no draw reached, 43 lie mostly under the macros, which the deck
takes as black boxes, and 17 over logic. The deck did not check those 60 windows.

Whole run on the layout of commit e701188
-----------------------------------------

``signoff run signoff/walpolar_dfe.toml -j 8 --record`` in a clean worktree of commit e701188, on the
layout that ``make final`` built from the same files, took 77 minutes. Its figures are in
``runs/signoff.csv``. The verdict and the lines of each check:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 90 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  size         2 of 2 items passed, 110 s
   PASS  grid         7 of 7 items passed, 122 s
   PASS  structure    7 of 7 items passed, 127 s
   PASS  lvs          7 of 7 items passed, 566 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 705 s
   PASS  crossings    14 of 14 items passed, 709 s
   FAIL  electrical   16 of 19 items passed, 1122 s
           fail slew/wide/SS: 40 pins over; worst hold10047/Y 0.3655 ns (at most 0.32), rebuffer572/A 0.3588 ns (at most 0.32)
           fail slew/narrow/SS: 40 pins over; worst hold10047/Y 0.3655 ns (at most 0.32), rebuffer572/A 0.3588 ns (at most 0.32)
           fail slew/shift/SS: 40 pins over; worst hold10047/Y 0.3655 ns (at most 0.32), rebuffer572/A 0.3588 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 1126 s
   PASS  slack        63 of 63 items passed, 1138 s
           note: paths that touch fakeram7_256x32, fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 1139 s
   PASS  routing      5 of 5 items passed, 1378 s
   PASS  power        7 of 7 items passed, 1878 s
   PASS  coverage     3 of 3 items passed, 2596 s
   PASS  rtl          7 of 7 items passed, 2870 s
           note: not a full proof: 903 of 35605 compare points rest on 20000 random cycles (u_fft.g_bfu[0].u_bfu.part_im[0][10], ...)
   PASS  bench        19 of 19 items passed, 2990 s
   PASS  ir           2 of 2 items passed, 3262 s
           note: static, with ideal supplies: VDD over its 14 pin shapes on M8; VSS over its 14 pin shapes on M8
   PASS  macros       15 of 15 items passed, 3715 s
   PASS  exceptions   3 of 3 items passed, 3800 s
   PASS  clocks       33 of 33 items passed, 3804 s
   PASS  constrained  26 of 26 items passed, 3805 s
   PASS  sdc          34 of 34 items passed, 3812 s
   PASS  gatesim      22 of 22 items passed, 4328 s
   PASS  drc          3 of 3 items passed, 4391 s
           note: the deck ran on 64 of the die's 320 windows; --seed draws others
           note: 71181 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4605 s
           note: survivor 13 (all): rtl/dfe_twiddle.sv:148: 'read_1[copy] <= 1'b0' stuck at 0, in the logic of u_fft.u_twiddle.read_1
           note: survivor 104 (control): rtl/dfe_fft.sv:177: '!core_rst_sync_n' stuck at 0 in '!core_rst_sync_n || desc_take', in the logic of u_fft.aborted
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_fft2048_cycles=5709 bench_rate100_peak_fill=510 synth_cells=50944 die_area_um2=31553 core_area_um2=30028 cell_area_um2=9001.9 wire_length_um=5.2406e+05 power_mw=185.92 period_ns=0.90422 setup_slack_ns=0.041472 hold_slack_ns=0.004254 timed_endpoints=71807 exceptions=42 excepted_endpoints=2518 max_delays_ns=4.058
   SIGNOFF FAIL walpolar_dfe (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

From the same run: IR drop 1.85% on VDD (11.7 mV) and 1.68% on VSS; 98.3% of lines and 97.1% of branches
covered; 29 of 30 mutants and 19 of 20 control mutants caught; worst hold slack +4.3 ps (shift, FF), worst
setup slack +41.5 ps (wide, SS).

Some of these figures are estimates. Slack on paths through the macros rests on their typical-only timing
views, the power (186 mW) and the IR drop on the macro powers of the specification, and the LVS and DRC
passes around the macros on their abstracts, which both checks take as black boxes with LEF pins.

The DRC deck ran on 64 of the 320 windows of the die, as the command draws them; the others were not
checked in this run.

Electrical check on the next layout
-----------------------------------

``signoff run signoff/walpolar_dfe.toml --only electrical,slack`` on the layout of commit e2e40cf, which
repairs slew again after hold repair:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 1330 s
           fail slew/wide/SS: 43 pins over; worst rebuffer572/A 0.3656 ns (at most 0.32), rebuffer582/A 0.3656 ns (at most 0.32)
   PASS  slack        63 of 63 items passed, 1334 s
   figures: period_ns=0.90422 setup_slack_ns=0.040621 hold_slack_ns=0.002593

All 43 pins lie on the scan_en buffer tree. As in the whole run, slack on macro paths is an estimate. The same check on the layout of commit 5a66c75, which made
every cell of that tree an x8 cell, found it worse, and the change was taken back:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 1005 s
           fail slew/wide/SS: 22 pins over; worst rebuffer582/A 0.5269 ns (at most 0.32), rebuffer572/A 0.5267 ns (at most 0.32)
           fail slew/wide/FF: 22 pins over; worst rebuffer582/A 0.5362 ns (at most 0.32), rebuffer572/A 0.536 ns (at most 0.32)
   PASS  slack        63 of 63 items passed, 1008 s
   figures: period_ns=0.90422 setup_slack_ns=0.041332 hold_slack_ns=0.001947

Earlier partial runs are recorded in ``runs/signoff_first.rst``.
