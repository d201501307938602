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
write of the FFT crossbar, which commit 80392c2 replaced with two muxes; 11 was not drawn again.
