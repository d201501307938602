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
