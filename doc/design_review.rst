Design review
=============

The plan was reviewed before design work by engineers who had no part in it, working concrete cases through
it. A second review of the plan added cases S1 to S5. Each row gives the failing case, its severity, the fix
now in the plan (or the reason for none), the test or run that covers it, and its state. The states refer to
the runs listed in ``runs/``. Bench, sign-off and netlist figures are those of the release run of release 1.1
(commit dbbc1d7) unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - State
   * - R1
     - At 100 MS/s with 2,048 points, two butterfly units and a full-band CORESET, the capture buffer is
       almost full, and a short stall of the element link overflows it.
     - Serious
     - The plan derives the sustained rate for each size and readout load. Demapper and TRS reads share one
       readout pass. A full buffer drops and counts a whole symbol, so later symbols stay aligned.
     - Bench runs rate100 and overload
     - Closed: rate100 peaks at 510 of 1,024 sample times with 50-cycle stalls and drops none, overload
       drops 2 symbols and streams the rest exactly, and the netlist switch simulation at 100 MS/s peaks at
       512 with link stalls (``make mode-switch``).
   * - R2
     - A transfer in the first cycle after hresetn or dfab_rst_n rises is lost behind a reset synchronizer.
     - Serious
     - hresetn and dfab_rst_n are synchronous at the chip and are used directly as synchronous resets.
     - Bench runs reset_core and passthru
     - Closed: both runs pass.
   * - R3
     - A reset of one domain leaves the other end of a crossing with stale pointers, and a twiddle write
       during core reset is lost or hangs the bus.
     - Serious
     - Both ends of every crossing are reset by either reset. Core-served registers answer ERROR while the
       core is in reset.
     - Bench runs reset_rf, reset_core and twiddle
     - Closed: all three runs pass.
   * - R4
     - A bandwidth-part switch taken at the engine's symbol boundary cuts buffered samples with the old part.
     - Serious
     - The timing loop adopts the new part at the first arrival boundary after the commit, and each symbol
       carries its own descriptor.
     - Bench run switch, and the mode-switch netlist simulation
     - Closed: the RTL run passes at 30.72 MS/s, and on the release netlist (commit dbbc1d7) 512, 2,048 and
       512 points at 100 MS/s give 12 of 12 exact symbols, switches 9.8 ns after the select change and no
       core_clk phase under 452 ps (``make mode-switch``, ``runs/mode_switch.rst``).
   * - R5
     - Test and reset ports are unconstrained in the functional modes once scan is stitched.
     - Serious
     - Case analysis holds test_mode in every mode and scan_en in wide and narrow. In shift, scan_en is
       timed as an input against scan_clk, since it switches between shift and capture. Each scan_out is
       gated by test_mode. Reset inputs are bounded to their synchronizers.
     - The early sign-off run on the placed design in all three modes, and the release run
     - Closed: the early run on the stitched placed design passes in wide, narrow and shift, in CI, and the
       constrained and sdc checks of the release run pass (``runs/signoff_excerpts.rst``).
   * - R6
     - The macro stack is taller than the core.
     - Serious
     - The twiddle macros stand at the east end of the butterfly band, and the capture macros form a 2 x 2
       block west of the banks.
     - The floorplan stage and the floorplan check
     - Closed: the stack fits with halos, and the check passes.
   * - R7
     - The core tree insertion exceeds 350 ps at SS.
     - Serious
     - The scan clock enters the final OR3, the mux stands at the die centre, clock cells are SLVT on upper
       layers, and each stage has a budget.
     - Tree trial on the first placement, in wide and narrow; the clock report on the final layout
     - Closed: on the extracted release layout of commit dbbc1d7, 267.3 and 266.3 ps of insertion,
       38.6 ps of skew and 1.0 ps between the two sources at SS (``make final-clock-report``).
   * - R8
     - The TRS of the first symbol of a pair has no storage.
     - Serious
     - The tracking unit keeps one sum for each group of six resource blocks, 18 groups of 16-bit values for
       each antenna.
     - Cell count of the tracking unit, bench run tracking
     - Closed: 8,243 cells at the synthesis of ``runs/synthesis_size.rst``, and the run matches the model.
   * - R9
     - The transform cycle count is not visible at the ports.
     - Serious
     - FFT_CYCLES counts core cycles of the last transform, and the workload run reads it over AHB.
     - Bench run workload (FIGURE fft2048_cycles)
     - Closed: 5,709 cycles with four units.
   * - R10
     - The eighth-wave table is one row short at 2,048 points.
     - Minor
     - Rows hold angles 1 to 256. W = 1 and W = -j pass the multiplier exactly.
     - Bench run twiddle (sweep and a tone at bin N/8)
     - Closed: the run passes.
   * - R11
     - The setup uncertainty limits were rounded above 3%.
     - Minor
     - The limits hold 3% rounded down.
     - The sdc item of the early run and of the release run
     - Closed: 34 of 34 sdc items pass in the release run, and the early run passes.
   * - R12
     - The starting utilization was taken from the area after repair.
     - Minor
     - 54% counts the synthesized, scan-mapped cell area and the macros.
     - Utilization figure of the floorplan check
     - Closed: 54.05% at the floorplan.
   * - R13
     - The cell ceiling in the limits is twice the planned size.
     - None
     - No change: the planned size is held by the choice of NUM_BFU at the first synthesis, and the cell
       count of every synthesis is recorded.
     - Cell count of every synthesis, in ``runs/``
     - Closed: 41,980 and 50,966 cells at the first syntheses, NUM_BFU = 4, and 51,053 in the release run.
   * - S1
     - The modem gets neither core_clk nor a sign of a switch, so it takes an element-link word twice or
       loses one after core_clk moves to pll_slow.
     - Serious
     - core_clk leaves the block as core_clk_out on the north edge, and the link is timed against
       core_clk_out at its port in both functional modes.
     - Bench run switch (words counted at core_clk_out), the link report and the slack check of the
       release run
     - Closed: the bench takes every word at core_clk_out, and the link meets against core_clk_out at SS
       and FF, with +70.2 ps on el_ready and +41.5 ps of output hold at worst (``runs/link.rst``).
   * - S2
     - A switch withdraws an offered element-link word that the modem has not accepted.
     - Serious
     - The sequencer stops new words and waits until no word is offered before it holds el_valid low.
     - Bench run switch with el_ready stalls (stability check of offered words)
     - Closed: the run passes.
   * - S3
     - A window step between the two TRS symbols of a pair is measured as a frequency error.
     - Serious
     - Window steps and frequency corrections are computed from the second TRS symbol and applied at the
       start of symbol L2 + 2, with L2 at most 11.
     - Bench run tracking against the model
     - Closed: the run passes.
   * - S4
     - Adding each symbol's phase term into the accumulator sums the terms of all earlier symbols.
     - Serious
     - The term is absolute. It is added to the accumulator's output and never stored.
     - Bench runs with phase terms set against the model
     - Closed: workload and size512 set all 14 terms and pass.
   * - S5
     - After a short core reset between two rf_clk edges the core reads stale samples, because the rf side of
       the FIFO has not been cleared.
     - Serious
     - The core side of the FIFO stays in reset until the rf side reports, through a synchronizer, that it has
       cleared its write pointer for this reset.
     - Bench run reset_core with a reset shorter than an rf_clk period
     - Closed: a 10 ns pulse between two rf_clk edges, then a fresh stream that matches the model.

Release 1.2: macro clock gating
-------------------------------

The change that gates every macro clock pin (design plan, Macro clocks) was reviewed in the same way, by
working cases through the plan and the signed-off design. Figures in this table come from the release run
of release 1.2 unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - State
   * - P1
     - Software reads a TWIDDLE row after the boot load. A gate that opens only for engine reads and table
       writes gives the macro no edge for that read, so the row read back is stale or unknown.
     - Serious
     - Each gate's enable is the registered enable of its own port, which every access raises, the read
       over AHB included. No enable comes from the bus side.
     - Bench run twiddle, unchanged (it reads back every loaded row)
     - Closed: the run passes on the RTL and on the netlists (bench and gatesim of the release run).
   * - P2
     - A unit-wide idle enable blocks the edge that leaves idle: the engine takes a descriptor (desc_take)
       while its enable is still 0, so the symbol size and load count do not load and the old symbol is
       transformed again.
     - Serious
     - No unit-wide idle enable. Register groups keep the synthesizer's gates, each built from its own
       group's enable.
     - Bench runs workload, switch and size512, and the four-state reset simulation
     - Closed: all three runs pass, workload at 5,709 cycles, and the four-state reset leaves 6 of 6
       control outputs known.
   * - P3
     - A unit-wide idle enable blocks synchronous clears: FREQ_CORR must clear while CTRL.ENABLE is 0, and
       FREQ_CORR and FFT_CYCLES on a core reset between symbols.
     - Serious
     - As P2. The synthesizer's gate of each group includes the group's resets and clears.
     - Bench run reset_core (status registers read after the core reset), and bench run reenable, which
       lets the tracking loop build a correction, clears CTRL.ENABLE, reads FREQ_CORR, sets CTRL.ENABLE
       again and compares the stream that follows with the model
     - Closed: reset_core reads FFT_CYCLES and FREQ_CORR as 0 after the core reset. reenable reads
       FREQ_CORR as fffcfdd7 before the clear, and FREQ_CORR as 0 and STATUS as 00000010 once the loop has
       stopped. The 12 symbols after CTRL.ENABLE is set again and the final FREQ_CORR (fffb7eb2) match the
       model. Both runs pass in the design and bench checks of the sign-off command at commit 9eb0b08, on
       the RTL of release 1.2 (run record Bench run reenable).
   * - P4
     - The scan stage connects every clock gate's test enable to scan_en, so the new gates pass scan_clk
       in shift, where the first plan said that they stay closed.
     - Minor
     - The plan now says that the macros are clocked in shift as before.
     - Scan shift simulation, and the shift scenes of sign-off
     - Closed: 16 of 16 chains, 12,604 bits with no mismatch, and the shift scenes of the release run
       pass.
   * - P5
     - The first power estimate counted leakage twice and took a 7% duty for the bank and capture macros.
     - Minor
     - The estimate is corrected: about 77 to 81 mW, against a target of at most 90 mW.
     - Sign-off power on the release 1.2 layout
     - Closed: 74.9 mW, against 187.0 mW for release 1.1 (``runs/power.rst``).
   * - P6
     - An enable stage added ahead of the gates would cost 11 cycles of a 2,048-point symbol.
     - Minor
     - The enable is the port's own registered control, launched on the same edge.
     - Bench run workload (FIGURE fft2048_cycles)
     - Closed: 5,709 cycles, as in release 1.1.
   * - P7
     - Not settled by reading: whether the tree builder balances the macro pins behind their gates within
       the skew and insertion limits, and what macro-input hold then needs.
     - Open question
     - A clock tree trial on the gated netlist before the full layout.
     - Tree trial (``make clock-report``, ``make macro-gate-report``), the final clock report and the hold
       report
     - Closed: the trial balanced the gates without a change to the tree plan (skew 32.3 ps, insertion
       283.0 and 284.4 ps, match 1.4 ps, ``runs/cts_trial.rst``). On the final layout skew is 47.4 ps,
       insertion 271.6 and 268.3 ps, and the macro inputs take 1,690 hold cells against 1,257
       (``runs/hold.rst``).

Release 1.3: hold-cell recovery
-------------------------------

The plan for removing the causes of hold padding was read against the requirements, the hold study, the
constraints by mode and the clock tree and routing scripts of release 1.2.1, looking for failures in
ordinary operation, at corners and mode changes, and against the budgets. Figures in this table come from
the release run of release 1.3 unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - State
   * - H1
     - Equalizing the scan clock branches moves the shift hold need onto the inputs and the reverse
       crossings: rx_ant0_i[0] counts in shift from the reference register with a minimum delay of 0 and is
       captured by an rf register whose tree leads by up to 70 ps, and the core-to-hclk and core-to-rf
       synchronizers and words lose the same lead.
     - Serious
     - Each branch delay is chosen by the hold report's estimate of the total need at FF over every class,
       input ports and reverse crossings included, with the arrivals of one tree shifted at a time, before
       any cell is added.
     - Estimate tables at the clock tree checkpoint and at global routing (``runs/scan_branches.rst``); the
       hold report by class on the final layout; hold in shift at SS and FF at sign-off
     - Closed: the estimate at global routing finds each branch within 6 ps of its lowest need. Shift
       crossings take 184 cells against 1,077, and hold is met in shift at SS and FF.
   * - H2
     - dfab_in and dfab_out count in shift from one reference register, so a dfab branch 15 ps off it costs
       about one cell a bit on one side or the other.
     - Serious
     - The dfab branch is trimmed against the reference register at FF; the dfab tree and the port budgets
       are not changed.
     - Hold report, pass-through classes, shift at FF, before and after; ``make shift-clock-report``
     - Not met as asked: the pass-through registers lie 10.0 ps before the reference register at FF on the
       final layout, not within 3 ps. They take 520 cells (dfab_in 268, dfab_out 252) against 1,172 in
       release 1.2.1 and 723 in a run 1.4 ps before it (``runs/scan_branches.rst``).
   * - H3
     - A macro tree of its own ends the common clock path at the root, and its pins spread, so an offset
       sized at SS and on means barely moves the count of macro inputs under the margin at FF.
     - Serious
     - The offset is judged pin by pin at FF with CRPR, by the hold report's count on the clock tree
       checkpoint, as the go or no-go before global routing.
     - Macro input count at the tree checkpoint and on the final layout; the macro gate report
     - Closed: at the tree checkpoint 34 macro inputs are under the 12 ps margin against 462 on the
       register tree (go). The binding paths lose 1.6 ps of CRPR credit at the median. Macro inputs take
       308 cells against 1,690, and every gate's enable setup is met (worst +493.1 ps).
   * - H4
     - A 5 ps routed floor above the routed repair's 4 ps aim leaves paths unrepaired, and the 3.3 ps step
       was the difference of two worst slacks on different paths.
     - Serious
     - The step is measured endpoint by endpoint over the 300 tightest of each scene. Each corner's floor is
       its largest step plus 2 ps (7.3 ps at FF, 11.4 ps at SS), and the routed repair aims at the FF floor
       plus 2 ps. The measurement found the port paths' reference register picked without the FF corner,
       which the flow now picks with both.
     - The step table (``runs/hold_step.rst``, ``make hold-step`` after the sign-off command); the routed
       stage's report
     - Closed: the largest step of the release layout is 4.70 ps at FF and 8.86 ps at SS, inside both
       floors, and the routed stage ended above its floors without a repair round.
   * - H5
     - Reordering the chains after the tree stage's hold repair leaves its buffers on old scan nets, and the
       hold report stops on a cell cut from its loads.
     - Minor
     - The chains are reordered right after the tree is built, before that repair.
     - Scan shift on the final netlist; the hold report; the floorplan and scan check on the clock tree
       checkpoint (``make chain-check``)
     - Closed: 16 of 16 chains, 12,604 bits, no mismatch; the hold report classes every cell.
   * - H6
     - A macro offset widens the raw spread of core_clk over all its sinks beyond the registers' skew that
       the clock report printed.
     - Minor
     - The skew requirement is read over all sinks, the offset is bounded so that the raw spread stays
       within 80 ps at SS, and the report gives it beside the registers' own skew.
     - Final clock report
     - Closed: 64.7 ps over all sinks at SS, registers' own 38.1 ps.
   * - H7
     - The branch to the north-west hclk mux is mostly wire, so padding that zeroes its lead at SS leaves
       another lead at FF.
     - Minor
     - Branches are matched at FF, where shift hold binds, and SS is reported beside it.
     - ``make shift-clock-report`` at SS and FF
     - Closed: at FF the hclk and rf trees lead the core tree by 15.9 and 8.7 ps, at SS by 35.0 and 13.0 ps.

Release 1.4: spare cells and metal revision
-------------------------------------------

The plan for spare cells, a metal revision register and the metal-only change of release 1.4.1 was read
against the requirements, the flow's scripts and the sign-off configuration, looking for steps that would
leave the later metal-only change without a cell it needs. Figures in this table come from the release run
of release 1.4 unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - State
   * - E1
     - The flow removes tie cells left without loads after the scan swap, so the tie-high beside each
       REVISION bit that reads 0 is gone, and the metal-only release would have to add a cell.
     - Serious
     - Synthesis keeps both cells of every bit (set_dont_touch), the scan swap's tie removal passes them by
       and marks them dont_touch, and the spare stage places each pair side by side.
     - ``make revision-check`` on the final layout, and its self-test on spoiled copies
     - Closed for release 1.4: the check passes on the release layout, 4 of 4 bits with both cells side by
       side and the joins reading 0, and its self-test catches a removed tie-high and a swapped join.
       Closed for release 1.4.1: the change moves bit 0's join with no cell added (frozen figures
       cells_added, removed, resized and moved all 0), and the check reads the joins as 0x1.
   * - E2
     - A spare flop is clocked through a gate whose enable is tied to 0; a new state bit needs that enable
       at 1 and a reset gate, and a group with only a tie-low offers no 1.
     - Serious
     - Every group holds a tie-high and a tie-low. The release 1.4.1 trial counts the retie of a gate's
       enable and the reset gate for each spare flop that it uses.
     - The trial's table (``runs/eco_trial.rst``); ``make spare-report`` (a group without its tie-high
       fails); gatesim of the release 1.4.1 change, in that release
     - Closed for release 1.4: every group holds a tie-high and a tie-low on the release layout, and the
       trial needs no spare flop. Release 1.4.1 uses no spare; its gatesim passes 24 of 24 on its netlists.
   * - E3
     - equiv and rtl compare the final netlist with the synthesized netlist and the RTL, and the spare flops
       and gates appear as registers that neither holds.
     - Serious
     - The sign-off configuration declares the spares as inserted at layout, compared with scan_en at 0 and
       every scan input held at 0, which is unused there.
     - Sign-off equiv and rtl
     - Closed: equiv and rtl pass in the release 1.4 run. With scan_en alone held, equiv left the
       second flop of each spare pair undecided (``runs/spare_cells.rst``).
   * - E4
     - The change needs two cells of one kind beside the changed logic, and the nearest group holds one.
     - Serious
     - Each group holds twice the trial's count of every kind that the change needs, and the rule is checked
       after global placement and on the final layout.
     - ``make spare-report-place`` and ``make spare-report``
     - Open: the trial needs no spare gate, so there is no need to check near the changed logic. The
       final layout passes (every cell within 16.5 um of a group, every register within 19 um of a spare
       flop of its clock). After global placement 18 cells, not yet legalized between the capture macros,
       lie up to 27.6 um from a group, and that report fails.
   * - E5
     - A rebuild of release 1.4 under a later tool version or thread count differs in one detailed route,
       and the metal-only stage stops although the signed-off layout is unchanged.
     - Serious
     - The signed-off final DEF of release 1.4 is kept compressed in the repository with its generator and
       sha256, as the start of the metal-only stage. A rebuild from the release 1.4 commit is a separate
       check.
     - ``make eco-start`` and the hash it records; the metal-only stage's hash check, in release 1.4.1
     - Closed for release 1.4: the final DEF of the release run of commit ea81e2a is kept in
       ``eco/release_1_4`` (sha256 prefix dec02f7d7c3fc906), written by ``make eco-start``. That run is
       SIGNOFF OPEN on the pending timer fault in shift, so the DEF is the release's, not a signed-off one.
       Two builds from empty folders, at 8 and 6 threads, gave the same DEF. In release 1.4.1 the ECO stage
       stops unless the unpacked DEF matches that hash (its self-test catches a spoiled DEF and a spoiled
       hash), and ``make rebuild-check`` rebuilt the DEF from commit ea81e2a with the same hash.
   * - E6
     - The tracking unit clears FREQ_CORR one core cycle after the commit that clears CTRL.ENABLE, and the
       timing loop drops a pending step or correction on stop, so the release 1.4.1 change may already be
       what the RTL does, and the spare mix would be sized for gates that are never used.
     - Serious
     - The trial first compared the changed RTL with the release 1.4 RTL. Both CTRL.ENABLE outcomes hold in
       the release 1.4 RTL, so the change is closed in the specification and METAL alone changes, by a
       join. North-band groups hold core_clk and hclk flops, and the groups beside the RF pins core_clk
       and rf_clk flops.
     - ``runs/eco_trial.rst``: a directed bench over 42 trials, and a k-induction proof of the FREQ_CORR
       read, each seen to fail on a spoiled copy
     - Closed: both outcomes hold in the release 1.4 RTL, and the change is METAL alone. North-band
       groups hold core_clk and hclk pairs, and the spare report matches every register's clock to a spare
       flop of its own clock.

   * - E7
     - The open tie of each metal revision bit has no V1 cut in the release 1.4 layout, so moving a join
       adds a V1 cut on an M1 pin, and a frozen check that holds M1 with its cuts cannot pass a revision.
     - Moderate
     - Release 1.4.1 moves the bit's V1 cut and M2 stub alone (a rejoin), so only V1 and M2 differ. A later
       layout on all layers should give both ties of every bit a V1 cut and an M2 stub, so that a revision
       moves M2 alone.
     - ``make mask-list`` in the release 1.4.1 run; sign-off frozen, item layer/M1
     - Open: the frozen check counts the moved cut as an M1 change and is listed in ``signoff/pending``;
       the mask list finds M1 unchanged (``runs/eco_1_4_1.rst``).