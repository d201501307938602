Mutants on the RTL
==================

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control logic, and the
bench must catch 26 and 14 of them. It was run with ``signoff run signoff/walpolar_dfe.toml --only mutants``
on 6 cores, twice.

======================================= ============== ============== ===========
Run                                     All modules    Control logic  Verdict
======================================= ============== ============== ===========
Bench of commit d9cbe26                 25 of 30       passed         FAIL
Bench of commit 0313b02                 26 of 30       passed         PASS
Bench with the test-mode phase and the  27 of 30       19 of 20       PASS
narrowed TRS of the tracking case
Whole sign-off run, commit e701188      29 of 30       19 of 20       PASS
======================================= ============== ============== ===========

Between the two runs the bench gained a check that a scan chain of no flops does not invert. The first run's
survivor 20 (the scan_out gate's input inverted) had passed because the scan check accepted either polarity
at every chain length, which the stitched netlist needs but the RTL does not. The bench also gained a check
that writes above the register map leave every setting register unchanged, aimed at survivor 11.

The prover could not try the survivors for equivalence, because its model of the design has a combinational
loop (``proofs/proof_model.log`` of the check). Each survivor of the second run, read by hand:

======== ================================================= ===========================================
Number   Mutant                                            Reading
======== ================================================= ===========================================
11       Bit 9 of the AHB data-phase address stuck at 0    No change at any output. The forced bit
         in the LOOP decode                                feeds only the OR of all named addresses,
                                                           which chooses the PHASE default branch, and
                                                           no PHASE address can match word 0x206. The
                                                           LOOP write has a comparator of its own.
13       Reset value of a twiddle read flag                Reads as no change: the flag is written 0
                                                           in reset either way.
17       One bit of a write word of the two-unit           Not reachable with NUM_BFU = 4, the built
         crossbar path                                     value.
21       Scan clock into the rf test mux stuck at 0        Caught in the third run by a test-mode phase
                                                           of run passthru: with scan_clk driving every
                                                           domain, a part is committed over AHB and
                                                           samples on rx_* must raise PEAK_FILL.
102      Load enable of the correlator's reference flag    Caught in the third run by run tracking,
                                                           whose second slot narrows the TRS of L1 to
                                                           4 groups and widens L2 to 7.
104      Core reset of the engine's abort flag             Reads as no change: the flag is cleared by
                                                           every descriptor take before it is used.
======== ================================================= ===========================================

The survivors of the third run are 11, 13 and 17, which change no output, and 104, which changes none in
use.

In the whole sign-off run on commit e701188 only 13 and 104 survive. Mutant 17 sat on the variable-index
write of the FFT crossbar, which commit 80392c2 replaced with two muxes, so the mutants after it moved up by
one number. With that loop gone the prover could model the design. It proved 11 equivalent, and the check
drew 30 in its place, which run reset_core caught.

Survivors 13 and 104 on the frozen RTL
--------------------------------------

The RTL has not changed since the freeze at commit 80392c2, so the whole run on e701188 judged the frozen
RTL. Its mutant check reported:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4605 s
           note: survivor 13 (all): rtl/dfe_twiddle.sv:148: 'read_1[copy] <= 1'b0' stuck at 0, in the logic of u_fft.u_twiddle.read_1
           note: survivor 104 (control): rtl/dfe_fft.sv:177: '!core_rst_sync_n' stuck at 0 in '!core_rst_sync_n || desc_take', in the logic of u_fft.aborted

and in its report, 29 of 30 caught with 1 other proved equivalent, and 19 of 20 caught in control logic.
This time the prover did try both survivors, but neither attempt ended with an answer inside the check's
limits (both proof logs are empty, and the search for 13 was cut at frame 9), so the check kept them. The numbers come from the check's draw, which follows each expression's
text, and the mutated netlist switches each one on by number (``+signoff_mutant=N``).

Read back into the RTL, each survivor is one line written otherwise:

======== ========================== ================================= =====================================
Number   Place                      Frozen RTL                        Mutant
======== ========================== ================================= =====================================
13       ``rtl/dfe_twiddle.sv:148`` ``read_1[copy] <= 1'b0;``         ``if (copy != 0) read_1[copy] <= 1'b0;``
104      ``rtl/dfe_fft.sv:177``     ``if (!core_rst_sync_n ||         ``if (1'b0 || desc_take)``
                                    desc_take)``
======== ========================== ================================= =====================================

Mutant 13 takes the core reset away from the read flag of twiddle copy 0, which then holds its value
through the reset. Mutant 104 takes it away from the engine's abort flag, which then only the next
descriptor clears. ``tb/mutant_rtl.py`` writes the frozen and the mutated sources of a unit side by side,
and ``tools/mutant_equiv.sh`` synthesizes the mutant and compares it with the frozen RTL from a reset of the
unit. Registers are left free, because a register without its reset has no partner of the same value. All
runs used 3 threads.

============ ========================= ===================================== ==========
Mutant       Unit                      Result                                Time
============ ========================= ===================================== ==========
104          whole design              no answer within the budget           1,326 s
104          FFT engine                no answer within the budget           1,064 s
104          engine control excerpt    equivalent, certificate checked       14 s
Self-test    engine control excerpt    difference found at ``start``         14 s
13           whole design              no answer within the budget           1,507 s
13           twiddle table             difference found at ``cosine_even``   11 s
============ ========================= ===================================== ==========

The self-test takes the descriptor out of the abort flag's clear, a real fault after which an aborted
symbol blocks every later one, and the check must find it. The checker's verdict lines are kept with the
tool notes under "Mutant equivalence".

Mutant 104 is equivalent
~~~~~~~~~~~~~~~~~~~~~~~~

The control excerpt is lines 44 to 52 and 128 to 182 of the engine, cut verbatim, with every signal they
read as a free input. These lines hold every reader and writer of ``aborted``, which is read only in state
LOAD. The engine reaches LOAD only through a descriptor take, which clears the flag in the frozen RTL and in
the mutant alike. The check proved all outputs of the excerpt (state, start, descriptor take, capture ready,
readout start, symbol done, cycle count) equal after a reset, for any inputs, and so the rest of the design,
which is the same text in both, sees the same values. The whole design and the full engine ran out of
budget, most likely because the checker looks for a relation between registers, and the one needed here
holds only in state LOAD. No test can catch mutant 104, and none was added.

Mutant 13 shows only in write data phases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 13 is not equivalent. When a core reset lands while copy 0 has a table read in flight, the mutant's
read flag is still set after the reset, and the row register of copy 0 takes the word of the cut read. The
twiddle unit then shows another ``cosine_even`` than the frozen RTL, which the check found in 11 s. The row
register reaches the ports in two ways:

* ``cosine_even`` and ``sine_even`` feed butterfly units 0 and 2. Every valid butterfly reads its twiddle
  afresh, so only products that are never written differ. They reach the bank macros' write data pins while
  the write enables are low, and the saturation flag counts only valid butterflies.
* ``tw_rdata`` is taken as the response data at the end of every TWIDDLE access, writes included. A write
  does not read copy 0, so the data phase of a successful TWIDDLE write shows the row register on
  ``ahb_hrdata``. A read loads the row first, and an ERROR answer shows the bus side's own data.

The whole-design check ran out of budget before it found a trace, so the case was simulated. A scratch copy
of the bench placed a 10 ns core reset on the first rising edge of ``core_clk_out`` at which the read flag
of copy 0 was set, in run reset_core, and every port change was logged. The committed bench was not
changed. Both RTL versions were built alike and the bench passed on both:

======================================================= ============== ==============
Port activity, run reset_core with the cut read         Frozen RTL     Mutant 13
======================================================= ============== ==============
Bench verdict                                           BENCH PASS     BENCH PASS
Row register of copy 0 after the reset                  03247ff6       06487fd9
``ahb_hrdata`` in the first TWIDDLE write (18.913 us)   03247ff6       06487fd9
Port changes that differ                                (reference)    256
======================================================= ============== ==============

The 256 differences are ``ahb_hrdata`` in the data phases of the 256 TWIDDLE writes with which the setup
reloads the table after the core reset, between 18.9 and 26.6 us. ``el_valid``, ``el_data``, ``el_tag``,
``ahb_hreadyout``, ``ahb_hresp``, ``dfab_out`` and ``scan_out`` changed identically. The bench runs without
the cut read (reset_core and twiddle) never put a core reset on a table read, so the mutant's flag never
differed in them.

AHB-Lite gives ``ahb_hrdata`` no meaning in a write data phase, and the interface document gives it no
value either. The frozen RTL itself shows a stale twiddle row there. A check of that value would fix an
accident of the implementation rather than follow the specification, so no test was added for mutant 13,
and it stays a survivor that the bars allow (29 of 30, at least 26).

Mutant check after this work
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/walpolar_dfe.toml --only mutants -j 3`` on the working tree of commit 476530f, whose
RTL is that of 80392c2, took 887 s:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 887 s
           note: survivor 13 (all): rtl/dfe_twiddle.sv:148: 'read_1[copy] <= 1'b0' stuck at 0, in the logic of u_fft.u_twiddle.read_1
           note: survivor 104 (control): rtl/dfe_fft.sv:177: '!core_rst_sync_n' stuck at 0 in '!core_rst_sync_n || desc_take', in the logic of u_fft.aborted

Its report gives 96.667% (29 of 30 caught, 1 other proved equivalent) and 95% (19 of 20 caught), with the
same draw and verdicts as the whole run. Neither survivor is killed, since no test was added: 104 is
equivalent, and 13 shows only where the specification defines no value.

Mutant 14 after the macro clock gates
-------------------------------------

The function checks of sign-off (``--only lock,design,bench,coverage,mutants``) on the RTL of commit c7821ee, with the
macro clock gates in the RTL, caught 28 of 30 mutants over all modules and 19 of 20 in control logic, so
the check passes. Besides 13 and 104, mutant 14 survives:

.. code-block:: text

   note: survivor 14 (all): rtl/dfe_clock_gate.sv:12: u_fft.u_bank0_ram0.u_read_gate.enable stuck at 1 at pin ENA of u_fft.u_bank0_ram0.u_read_gate.g_latched.u_icg

With its enable held at 1 the read gate of one bank macro passes every core_clk edge, as in release 1.1.
The macro still reads only on the edges where its own read enable is 1 and holds its read data on the
others, so no port and no register changes. The mutant costs only the power of that macro's read clock,
which no run of the testbench measures, and the testbench is locked for this release, so no test was
added. The layout check of the same fault is ``make macro-gate-report``, which fails where a gate's enable
is not driven from its macro port's enable. Its self-test opens one read gate on the write enable and sees
the report fail. It was not run on a layout of mutant 14 itself.

No row stands in tb/pending for the mutant, because the mutant check passes and a pending row must name
an item that fails.

Macro clock check in an extra bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 14 changes no port, so only a check at the macro clock pins can see it. Such a check was added to
the testbench after release 1.2, whose RTL it leaves unchanged. ``tb/macro_clock_check.sv``
binds a checker to the clock pin of every macro model and counts, for each pin group, the rising edges and
the edges on which the port's enable is 1. An edge without its enable fails the run, and with
``+macro_clocks`` the testbench prints one line a group at the end and fails if a group does not have its
16, 16, 4 or 2 pins. Counting starts after the first reset and stops before scan_en rises.

With the bind file in the main bench, the sign-off design check failed with
``bench/inside: 4 places where the bench reaches inside the design``, one for each bind. That rule stands,
so the bind file is listed only in the ``[[extra_bench]]`` entry of ``signoff/walpolar_dfe.toml``, which
repeats the 11 main runs with ``+macro_clocks``. A run added to the main bench must be added there too. The
main bench keeps its two files, binds nothing and prints nothing about macro clocks. The command runs an
extra bench in its coverage and mutant checks only. Its bench and gatesim checks run the main bench alone,
and a ``--release`` run of the command does not count the extra bench at all.

``signoff run signoff/walpolar_dfe.toml --only design,bench --out /var/cache/walpolar_dfe/wt_gate_bench2 -j 4``
on the tree of commit 49312f4 passed design (14 of 14, bench/inside with 0 places) and bench (19 of 19,
``rtl_simulation_s`` 23.63), and no main run printed a macro clock line. ``tb/run.sh --extra -j 3`` on
commit 2b3a55e passed all 11 extra runs in 6.6 s of wall time (18.6 s summed over the runs), after a
792 s build. Every edge was an access in every run:

=========== ========== ========== ========== ==========
Run         Bank read  Bank write Capture    Twiddle
=========== ========== ========== ========== ==========
workload    77,160     73,728     12,288     25,094
size512     15,936     15,360     3,072      5,126
size1024    34,656     33,792     6,144      11,270
switch      45,088     45,056     8,192      14,858
reset_rf    22,080     20,992     4,638      6,664
reset_core  20,640     20,720     4,578      7,176
twiddle     84,784     81,920     14,336     27,406
rate100     76,368     73,728     12,288     25,094
overload    73,920     73,728     14,336     25,094
tracking    146,820    143,360    28,672     43,576
passthru    0          32         64         0
=========== ========== ========== ========== ==========

Run passthru streams no samples, and reaches only the bank write and capture pins, in its test-mode phase on
scan_clk. It is kept, since it clocks the macros there, and it is the run that caught mutant 14.

Self-test on a gate held open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check was seen to fail once on a real fault. A scratch copy of the working tree of commit 1442b3d was
made outside the repository and never committed. In it, ``dfe_ram_bank`` took a parameter ``READ_OPEN``
that is ORed into the enable of its read gate, and only ``u_fft.u_bank0_ram0`` set it to 1, so pin ENA of
that one gate was tied to 1. ``tb/run.sh --extra -j 3 workload passthru`` in the copy built in 849 s, and
both runs ended in BENCH FAIL within 10 us of simulated time:

.. code-block:: text

   BENCH FAIL [     0.201 us] macro clock: walpolar_dfe_tb.dut.u_fft.u_bank0_ram0.u_macro.u_rclk_check rose without its enable
   [    10.000 us] stopping after 10 macro clock edges without their enable
   [    10.000 us] macro clocks: bank read  16 pins, 10837 edges, 0 accesses
   BENCH FAIL [    10.000 us] macro clocks: 10837 edges without their enable

The lines are those of run workload. The unchanged RTL passes the same runs (table above).

Mutant check with the extra bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/walpolar_dfe.toml --only mutants --out /var/cache/walpolar_dfe/wt_gate_mutants -j 4``
on commit 1442b3d, whose RTL is that of release 1.2, took 877 s, against 887 s for the main bench alone
at ``-j 3`` (commit 476530f). Doubling the runs cost little time, because a caught mutant stops at its
first failing run.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 877 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 13 (all): rtl/dfe_twiddle.sv:148: 'read_1[copy] <= 1'b0' stuck at 0, in the logic of u_fft.u_twiddle.read_1
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 104 (control): rtl/dfe_fft.sv:177: '!core_rst_sync_n' stuck at 0 in '!core_rst_sync_n || desc_take', in the logic of u_fft.aborted

=============================== ================= =================
Mutants                         All modules       Control logic
=============================== ================= =================
Caught, both benches            29 of 30          19 of 20
Caught, main bench alone        28 of 30          19 of 20
Proved equivalent and replaced  11                none
Survivors                       13                104
=============================== ================= =================

Mutant 14 is caught by run passthru of the extra bench (``test=passthru,macro_clocks`` in
``mutants/mutants.csv``). Its log shows the checker's first message at 0.201 us and the report at the
watchdog's first look, 10 us in:

.. code-block:: text

   BENCH FAIL [     0.201 us] macro clock: walpolar_dfe_tb.dut.u_fft.u_bank0_ram0.u_macro.u_rclk_check rose without its enable
   [    10.000 us] macro clocks: bank read  16 pins, 8766 edges, 0 accesses
   BENCH FAIL [    10.000 us] macro clocks: 8766 edges without their enable

Survivors 13 and 104 are those read above. Note that at a ``--release`` run of the command only the main
bench counts, and there mutant 14 still survives (28 of 30, which meets the bar of 26).

The release 1.2.1 run (``make signoff`` on commit 4e12aea, with run reenable in both benches) gave the same
verdicts: 29 of 30 and 19 of 20, mutant 14 caught by the extra bench, and 13 and 104 surviving.

Gate level
~~~~~~~~~~

The command's gatesim check runs the main bench alone, so the macro clock check does not run there. The
project's own netlist runs bind the checker with ``tb/netlist_run.sh --macro-clocks``, in the flow's
four-state simulator with zero-delay cell models. The macro models keep their module names in both
netlists (``fakeregfile_128x64 \u_fft/u_bank1_ram7/u_macro``), so the bind reaches every macro clock pin.

=============================== ============ ==================================================================
Run                             Check runs   Reason
=============================== ============ ==================================================================
gatesim of the command          no           It builds the main bench, which binds nothing.
``make mode-switch``            yes          Run switch100 on the final netlist.
``make macro-clock-netlist``    yes          Runs workload and passthru on the synthesized netlist.
``make scan-shift``             no           Its own bench holds scan_en at 1 throughout, and scan_en opens
                                             every macro clock gate, so every edge would fail.
``make reset-x``                no           Its own bench checks the outputs after reset from X and has no
                                             access to check.
=============================== ============ ==================================================================

On the layout of commit a2680fe, which is the release 1.2 layout with its pins fixed from the pin file,
both runs passed with every edge matched by an access. The netlist runs hold test_mode and scan_en at 0,
so passthru reaches the gates only through its functional phase.

======================================== ================ ================ ================ ================
Run, netlist                             Bank read        Bank write       Capture          Twiddle
======================================== ================ ================ ================ ================
switch100, final netlist (2,084 s)       134,296          139,264          24,576           45,592
switch100, synthesized netlist (40 s)    134,296          139,264          24,576           45,592
workload, synthesized netlist (45 s)     77,160           73,728           12,288           25,094
passthru, synthesized netlist (10 s)     0                32               64               0
======================================== ================ ================ ================ ================

Each figure is the edge count of the group's pins, equal to its access count (16, 16, 4 and 2 pins). The
final netlist's run is the ``make mode-switch`` run of ``make signoff``, which now binds the check. A
Verilator build of a netlist had compiled 3 of its 151 files after 8 minutes, so the netlist runs use the
flow's simulator.

