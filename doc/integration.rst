Walpolar-DFE integration notes
==============================

Walpolar-DFE is placed between the DSP cluster on its west side and L2 on its east side, with the RFIC
interface to the south and the modem to the north. The 288-bit fabric write bus from the DSP cluster to L2
crosses the block west to east. The die is 198.072 x 159.300 um. This page tells you what the chip must
provide, what it can rely on, and which of the block's constraints its own timing can reuse.

The figures describe the routed layout of release 1.1 (commit dbbc1d7), from its clean-checkout
sign-off run unless they name another. That run signed the block off in all three modes.

Clocks
------

=============== ============= ============================================================================
Clock           Frequency     What the chip provides
=============== ============= ============================================================================
pll_fast_clk    1105.92 MHz   Main PLL output, 36 x 30.72 MHz. It must run whenever core_rst_n is high,
                              because it also clocks the core clock mux's own synchronizers in narrow.
pll_slow_clk    552.96 MHz    Low-power PLL output, asynchronous to pll_fast_clk. It must run whenever
                              core_rst_n is high.
rf_clk          30.72 or      Sample clock from the RFIC interface. The constraints time it at 30.72 MHz
                15.36 MHz     in both functional modes.
hclk            200 MHz       AHB-Lite clock.
dfab_clk        800 MHz       Fabric clock of the pass-through bus only.
scan_clk        100 MHz       Scan clock, used only with test_mode = 1.
=============== ============= ============================================================================

Every clock is asynchronous to every other. Data crosses between them only through the synchronizers and
held words listed under Constraints, so you need no phase relation between any two of them. The core
clock, core_clk, is not a port. It is the output of a glitch-free mux that takes pll_fast_clk in the wide
part and pll_slow_clk in the narrow part, and scan_clk in test mode. After a core reset it runs from
pll_fast_clk. A switch stops it for up to 16 pll_slow_clk cycles (28.9 ns), and no pulse is shorter than
half a pll_fast_clk period.

The constraints give each clock a setup uncertainty of 3% of its period and a hold uncertainty of 8 ps.
The clock report of the final layout of release 1.2 (commit 51ee1b5) at SS gives these insertion delays
from the clock pins:

=============== ========================================================================================
Clock           Insertion at SS
=============== ========================================================================================
core_clk        271.6 ps longest from pll_fast_clk and 268.3 ps from pll_slow_clk (3.3 ps apart),
                47.4 ps of skew over 9,127 sinks, the 38 macro clock pins behind their gates included
rf_clk          145.6 to 150.9 ps
hclk            149.7 to 155.4 ps
dfab_clk        198.2 to 207.8 ps
=============== ========================================================================================

Each macro clock pin has its own integrated clock gate inside the block, opened only on the edges on which
that macro port takes an access, so the macros draw clock power in proportion to their traffic. The gates
need nothing from the chip. In shift they are held open by scan_en, as the block's other clock gates are,
and the macros see scan_clk as before. A power figure of the block therefore depends on the traffic: the
figures under Supplies are those of the workload run.

Element link and core_clk_out
-----------------------------

core_clk_out is core_clk, taken from the core clock tree and driven out through its own port buffer. The
modem must clock the registers that sample el_valid, el_data and el_tag, and the register that drives
el_ready, from core_clk_out as it arrives from the block. Do not clock them from pll_fast_clk or
pll_slow_clk, because core_clk_out changes source with the bandwidth part and stops during a switch, and
the link's budgets count from the core_clk_out edge at the block's core_clk_out pin.

The link is timed against that edge in wide and in narrow, at SS and at FF:

=================== =================================================================================
Signal              Budget at the block's pins, from the core_clk_out edge at its pin
=================== =================================================================================
el_valid, el_data,  The block launches each word on a core_clk_out edge. The signals do not change
el_tag              before that edge reaches the pin (hold 0), and they have settled 450 ps before the
                    next edge. That is 454 ps after the launching edge in wide and 1,358 ps in narrow.
el_ready            The modem must drive it so that it settles at most 400 ps after the core_clk_out
                    edge at the pin, and does not change before that edge (hold 0).
=================== =================================================================================

Count your own clock insertion from the core_clk_out pin into these numbers. A modem register that gets
core_clk_out d ps after the pin has 450 ps + d for its input wire and setup, and needs a shortest input
path of d plus its hold time. The register that drives el_ready, clocked d ps after the pin, has
400 ps - d for its clock-to-output delay and the wire back to the block.

A word is transferred on a rising edge of core_clk_out at which el_valid and el_ready are both 1, and it
holds until then. el_valid is 0 while the core is in reset. A clock switch begins only when no word is
offered, and no word is offered until it has ended.

Resets
------

=========== ========================================================================================
Reset       What the chip provides
=========== ========================================================================================
core_rst_n  The main reset. Assert it asynchronously, for at least one pll_slow_clk cycle, with
            pll_fast_clk and pll_slow_clk running. It is released inside the block through a two-stage
            synchronizer on core_clk.
rf_rst_n    Reset of the rf side. Assert it asynchronously and hold it low for at least four rising
            edges of rf_clk. It is released inside the block through a two-stage synchronizer on
            rf_clk.
hresetn     AHB-Lite reset, synchronous to hclk, from the chip's reset controller. The block leaves
            reset on the same hclk edge as the bus master.
dfab_rst_n  Pass-through reset, synchronous to dfab_clk, from the chip's reset controller.
=========== ========================================================================================

At power-up, follow this sequence:

1. Start every clock that runs in the application, with all four resets low.
2. Hold every reset low for at least three rising edges of every running clock, and rf_rst_n for at least
   four of rf_clk, so that the synchronous resets and the reset synchronizers take effect in every domain.
3. Release hresetn on an hclk edge and dfab_rst_n on a dfab_clk edge, and release core_rst_n and rf_rst_n
   at any time.
4. Core-served registers answer ERROR until the bus side sees the core out of reset, up to four hclk
   cycles after the core synchronizer releases. Read STATUS until it answers without ERROR.
5. Load the twiddle table, write the setting registers with CTRL.ENABLE set, and write COMMIT.

Each reset can also be asserted alone while the others stay high. No port accepts a transfer while the
logic behind it is in reset.

=========== ========================================================================================
Reset alone What it does
=========== ========================================================================================
core_rst_n  Clears every core_clk register: the committed settings (to the registers' reset values),
            the timing loop, NCO, capture buffer and queue, engine, readout, tracking and status.
            el_valid is 0 and core_clk runs from pll_fast_clk. The rf side drops samples, and the
            core side of the rf FIFO stays in reset until the rf side has cleared its write pointer.
            Core-served AHB accesses are answered ERROR. The macro contents are kept, so the twiddle
            table need not be loaded again, but the settings must be committed again.
rf_rst_n    Clears the rf side, which drops samples until its synchronizer releases. The timing loop
            then starts again at sample 0 of symbol 0 of slot 0, clears the NCO accumulator and drops
            the symbol that was arriving without counting it. Window steps pending or still being
            computed are discarded. A correction that is pending or still being computed is applied
            from the restart or, if it is computed later, from the first arrival boundary after that.
            The group sums, FREQ_CORR and TIME_OFFSET are kept, and symbols already complete in the
            capture buffer are transformed and read out.
hresetn     Clears the AHB slave, the setting registers and the core's ends of the commit and access
            crossings. The core goes on with the settings that it has committed. A COMMIT cut by
            hresetn is taken or not, and the setting registers read their reset values once the core
            has answered it.
dfab_rst_n  Clears both pass-through stages. dfab_out is 0 from the first dfab_clk edge at which
            dfab_rst_n is sampled low until two edges after it is sampled high.
=========== ========================================================================================

Pass-through
------------

The 288-bit fabric bus passes through two register stages on dfab_clk and nothing else. dfab_out takes
the value of dfab_in exactly two rising dfab_clk edges after it is sampled, in both functional modes and
whatever the other clocks do, so the latency from pin to pin is fixed at two cycles. In test mode the two
stages are scan chain 14 and run on scan_clk. Stage 1 is a column at the west
edge and stage 2 a column at the east edge, joined on M6 over the macro field.

Bit i enters on dfab_in[i] at the west edge and leaves on dfab_out[i] at the east edge, at the same
height, so the bus runs straight across. Bit 0 is the southernmost (y = 3.228 um) and bit 287 the
northernmost (y = 155.532 um), at a pitch of 0.528 um with a few steps of 0.576 um. dfab_clk lies between
bits 6 and 7, and dfab_rst_n between bits 282 and 283.

Pins
----

Pins are placed by interface. The RF samples, the PLL clocks (adjacent, at the south centre), core_rst_n
and the scan ports are on the south edge. The element link, core_clk_out and AHB-Lite are on the north
edge. dfab_in, dfab_clk and dfab_rst_n are on the west edge and dfab_out on the east edge. The north and
south pins are on M5, the east and west pins on M4. The position of every pin is in the Walpolar-DFE pin
order.

The pins are held at their release 1.2 positions. They are listed once in the pin file
(``constraints/pins.csv``), written from the final layout of release 1.2, and the floorplan places every
pin from that file by its port name. The pin placer does not run, so a change of the netlist cannot move a
pin, and the pin order check fails on any pin of the final layout that differs from its row. A chip that
has placed release 1.2 keeps its routes to the block.

The pin order of release 1.2 differs from that of release 1.1. Within their edges and bus order, the
AHB, element-link and core_clk_out pins on the north edge, the RF, reset, test and scan pins on the south
edge and dfab_rst_n on the west edge have moved. The PLL clock pins and the pass-through buses are where
they were. If your floorplan was made for release 1.1, take the positions from the pin order of release 1.2.

A port added in a later release gets one new row in the pin file, on the edge of its interface, at a free
position on a track of that edge's pin layer (M5 on the north and south edges, M4 on the east and west
edges), clear of the other pins. The other rows stay as they are, and the pins are never placed anew. The
floorplan stops when a port has no row, a row names no port, two pins overlap or touch, or a pin leaves its
edge or its layer's tracks. A removed port loses its row. Either change is stated with the release, and the
pin order page is regenerated from the file (``make doc/pin_order.rst``).

Timing at the ports
-------------------

Port budgets count from the mean clock arrival at the block's registers, except for the RF inputs, which
are timed against the rf_clk pin, and the element link, which is timed against the core_clk_out pin.

================ ======================================================== =====================
Interface        Budget at the block's ports                              Clock
================ ======================================================== =====================
RF samples       Valid 14 ns after rf_clk, held 1 ns                      rf_clk pin
Element link     Outputs settled 450 ps before the next edge, el_ready    core_clk_out pin
                 settled 400 ps after the edge, hold 0 both ways
AHB-Lite         2.25 ns each way, hold 0                                 hclk, mean arrival
Pass-through     690 ps into dfab_in, 625 ps out of dfab_out, hold 0      dfab_clk, mean arrival
================ ======================================================== =====================

To count an AHB-Lite or pass-through budget from the clock pin instead, add the tree's insertion delay
from the table under Clocks. Every input is driven by the equivalent of BUFx2_ASAP7_75t_R, every clock by
BUFx8_ASAP7_75t_R, and every output drives 5 fF.

Constraints
-----------

Each mode has its own SDC, ``constraints/wide.sdc``, ``constraints/narrow.sdc`` and
``constraints/shift.sdc``. Each sets ``timing_mode`` and reads the shared files: ``clocks.sdc`` (clocks,
uncertainty, case analysis, core_clk and core_clk_out), ``environment.sdc`` (derates, drivers, loads), the
port budgets (``rf.sdc``, ``link.sdc``, ``ahb.sdc``, ``passthru.sdc``, ``test.sdc``) and the exceptions
(``resets.sdc``, ``crossings.sdc``). Times are in ps.

Every mode creates pll_fast (904.224 ps), pll_slow (1,808.449 ps), rf_clk (32,552 ps), hclk (5,000 ps)
and dfab_clk (1,250 ps) on their ports. The core mux ends in an OR3 (``u_clock_ctrl/u_core_mux/g_three.u_or``)
of the two gated PLL clocks and the gated scan clock. Its select is a register, so the modes pick the
source by holding the other inputs of the OR3 low:

======= =========== ============================ ================== =======================================
Mode    test_mode   scan_en                      OR3 inputs held    Core clock
======= =========== ============================ ================== =======================================
wide    held at 0   held at 0                    B (pll_slow gate)  core_clk, generated at the OR3 output
                                                                    from pll_fast
narrow  held at 0   held at 0                    A (pll_fast gate)  core_clk, generated there from pll_slow
shift   held at 1   timed as an input against    A and B            scan_clk (10,000 ps), created on its
                    scan_clk                                        port
======= =========== ============================ ================== =======================================

In shift, scan_en is not held by case analysis. It switches between shift and capture on scan_clk edges,
so it is timed as an input against scan_clk like the other shift inputs, and the mode covers the shift and
the capture paths. In every mode core_clk_out is a generated clock on its port, divided by 1 from the OR3
output, with the mode's core clock as master and the same uncertainty.

The environment derates cells and nets by 5% early and late, and the macros by 10%, because their Liberty
views are typical only. Keep the macro derate in the chip's timing as well.

The exceptions below are set with ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``.
Each targets the first stage of a synchronizer (``*sync*/stage[0]``, or bits 0 to 3 of a pointer
synchronizer) or a register that is held while it is read, so no other path is cut.

.. list-table::
   :header-rows: 1
   :widths: 12 38 8 12 30

   * - From
     - To
     - Bound (ps)
     - Modes
     - Reason
   * - port core_rst_n
     - ``u_clock_ctrl/u_core_rst_sync_stage1/RESETN``, ``u_clock_ctrl/u_core_rst_sync_stage2/SETN``
     - 904
     - all
     - Asserted without a clock and released through its synchronizer, so its removal is not checked
   * - port rf_rst_n
     - ``u_clock_ctrl/u_rf_rst_sync_stage1/RESETN``, ``u_clock_ctrl/u_rf_rst_sync_stage2/SETN``
     - 904
     - all
     - As core_rst_n
   * - rf_clk
     - ``u_rf_if/u_write_gray_sync``
     - 904
     - wide, narrow
     - Gray-coded FIFO write pointer
   * - rf_clk
     - ``u_rf_if/u_rf_run_sync``, ``u_rf_if/u_rf_cleared_sync``
     - 904
     - wide, narrow
     - Flags of the FIFO restart handshake
   * - rf_clk
     - ``u_rf_if/fifo_data*``
     - 904
     - wide, narrow
     - A FIFO word is read only after its write has passed the pointer synchronizer
   * - core_clk
     - ``u_rf_if/u_read_gray_sync``
     - 904
     - wide, narrow
     - Gray-coded FIFO read pointer
   * - core_clk
     - ``u_rf_if/u_core_run_sync``
     - 904
     - wide, narrow
     - Run request of the restart handshake
   * - hclk
     - ``u_core_regs/u_sync_request``
     - 904
     - wide, narrow
     - Request toggle of the commit and access handshake
   * - hclk
     - ``u_core_regs/u_sync_bus_reset``
     - 3,154
     - wide, narrow
     - hresetn into the core. The bound adds the bus input budget of 2,250 ps, since it counts from the hclk edge.
   * - hclk
     - ``u_core_regs/access_*``, ``u_core_regs/settings*``
     - 904
     - wide, narrow
     - Request words and written settings, held until the bus side has seen the core's answer, across
       a bus reset too
   * - core_clk
     - ``u_ahb_regs/u_sync_response``, ``u_ahb_regs/u_sync_core_ready``
     - 904
     - wide, narrow
     - Response toggle and core reset state into the bus side
   * - core_clk
     - ``u_ahb_regs/core_rdata*``, ``u_ahb_regs/state*``
     - 904
     - wide, narrow
     - Response data and error, held until the bus side sees the toggle
   * - core clock
     - ``u_clock_ctrl/u_sync_select_slow``, ``u_clock_ctrl/u_sync_reset_slow``
     - 904
     - wide, shift
     - Mux select and core reset state into the pll_slow domain
   * - core clock
     - ``u_clock_ctrl/u_sync_select_fast``
     - 904
     - narrow, shift
     - Mux select into the pll_fast domain
   * - pll_fast
     - ``u_clock_ctrl/u_sync_fast_open``
     - 904
     - all
     - Fast gate's state into the pll_slow domain
   * - pll_slow
     - ``u_clock_ctrl/u_sync_slow_open``, ``u_clock_ctrl/u_sync_slow_parked``
     - 904
     - all
     - Slow gate's states into the pll_fast domain

The bound of 904 ps is one pll_fast period, so that pointer bits and held words settle within a cycle of
the fastest clock that samples them. In narrow the core already runs on pll_slow, and in wide on pll_fast,
so the select crossing into that domain is a path of one clock there. In shift, scan_clk clocks the rf,
core and bus sides alike, so their crossings are timed as ordinary paths of one clock and have no
exception. The core clock means core_clk in wide and narrow and scan_clk in shift.

To reuse the block's constraints in the chip's timing, read the mode's files with the block's instance as
the current instance, so that the cell and pin names above resolve. Keep the case analysis (applied where
the chip drives test_mode, and scan_en in the functional modes), the generated clocks core_clk and
core_clk_out with the chip's PLL clocks as masters, the derates and every exception of ``resets.sdc`` and
``crossings.sdc``. Leave out the block's port budgets, drivers and loads, because the chip's own paths
replace them. Only the port budget files use the sign-off command's helper for the mean clock arrival
(``at_mean_arrival``), so you need it only if you read them. ``make handoff`` also writes each mode's
constraints as one flat file, with that helper's results resolved, beside the Liberty views of each mode at
SS and FF, the LEF abstract, the netlist and the SPEF.

The Liberty views carry the 5% derate in their setup and hold checks, but not in their clock-to-output arcs
or in the delay from the clock pins to core_clk_out. Derate the block's instance in the chip's timing as its
own cells are derated, and give core_clk_out at the top the core clock's uncertainty. Without both, the
element link read up to 52 ps better in setup and 33 ps better in hold through the views than in flat timing
of the block (``runs/handoff.rst``).

Test
----

With test_mode = 1, scan_clk drives every domain through the test inputs of the clock muxes, and scan_en
selects shift (1) or capture (0). In capture the design works as in the functional modes, on scan_clk.
Each scan_out is 0 while test_mode is 0, and test_mode must be 0 in the functional modes.

The 16 chains run from scan_in[i] to scan_out[i], each within one clock domain, and the spare flops of
each chain stand at its end. Their lengths come from the scan shift simulation of the final netlist of
release 1.4 (commit ea81e2a), which traced 10,964 scan flops, shifted a pattern through every chain and
compared 12,764 bits with no mismatch:

=========== ========== ============ ================================================================
Chains      Domain     Length       scan_out
=========== ========== ============ ================================================================
0           hclk       566          the bit shifted in
1 to 6      core_clk   708 each     the bit shifted in
7           core_clk   709          the complement of the bit shifted in
8 to 10     core_clk   708 each     the bit shifted in
11          core_clk   709          the complement of the bit shifted in
12          core_clk   708          the bit shifted in
13          core_clk   709          the complement of the bit shifted in
14          dfab_clk   576          the bit shifted in
15          rf_clk     615          the complement of the bit shifted in
=========== ========== ============ ================================================================

The longest chain takes 709 scan_clk cycles to load, 7.09 us at 100 MHz. Every scan flop inverts, so a
chain of odd length gives the complement of its pattern at scan_out, and the test program must expect the
complement on chains 7, 11, 13 and 15. In shift, scan_en and every data port are timed against
scan_clk with 3 ns (30% of its period) each way, and scan_in is also timed in the functional modes against
the clock of the chain that it feeds, with 30% of that clock's period.

Spare cells and metal revision
------------------------------

From release 1.4 the layout holds 60 groups of spare cells, so that a functional change after tape-out
can be made in the metal layers alone. Each group holds NAND2, NOR2, inverters, a buffer, AOI21, OAI21,
XOR2, AO22, a delay cell, a tie-high, a tie-low, and two scan flops behind a spare clock gate for each of
its clock domains (core_clk in every group, hclk in the north band, rf_clk beside the RF pins). Every
standard cell lies within about 15 um of a group. The spare inputs are tied, their outputs have no load,
and the spare gates open only in shift, so the spares draw leakage alone in the functional modes. The
spare flops are on the scan chains, and the chain lengths under Test include them. The spares are named
``spare_g*`` in the netlist, the DEF and the hand-off views; keep them when you read the block's netlist
into your own tools.

REVISION (offset 0x034) reads the layout's metal revision in METAL[3:0]: 0 on a layout made on all layers,
1 more with each revision that changes only metal. Each bit is joined by metal to one cell of a tie-high
and tie-low pair that stands beside it, so the chip's software can tell a metal revision of the block from
this register without a port. ID stays 0x57444645.

The block handed over is a layout made on all layers, so REVISION reads 0x00000000.

Supplies
--------

The block has one supply pair, VDD and VSS. Each is presented as 14 horizontal M8 straps, 1.6 um wide and
10.8 um apart, across the core from x = 2.160 to 195.912 um. The VDD straps are centred at y = 10.16 +
10.8 k um and the VSS straps at y = 7.56 + 10.8 k um, for k = 0 to 13. Connect every strap from the chip's
grid. Signal routing uses M2 to M7, so the chip may route over the block on M8 between the straps and
above.

The sign-off run of release 1.2 (commit 51ee1b5) read a static drop at SS (0.63 V) in the wide mode of
1.53% on VDD (9.7 mV) and 1.27% on VSS (8.0 mV), with ideal supplies at the M8 straps and 74.9 mW in all,
on the workload. These are estimates, because the sign-off command adds the specification's macro powers
to each macro's own power from its typical-only view: 3.0 mW for each of the four 256x64 capture macros,
2.5 mW for each of the sixteen 128x64 bank macros and 1.5 mW for each of the two 256x32 twiddle macros.
The macros' own power follows their traffic (see Clocks).

The limit of 3% holds from the chip's supply to the cells, and the drops of the two levels add. The chip's
grid may therefore drop at most 1.47% (9.2 mV) on VDD and 1.73% (10.9 mV) on VSS at the worst M8 strap of
the block, at SS, with the block's 74.9 mW drawn. If the macros draw more than the specification says,
the block's share grows and the chip's shrinks.

Estimates
---------

Some figures of the block rest on the macros' views, which are abstracts, and are estimates:

- Slack on paths into and out of the macros, in the sign-off runs and in the hand-off Liberty views,
  because the macros have only a typical timing view. The constraints derate it by 10%.
- Power and the static drop, because they use the specification's macro powers.
- LVS and DRC around the macros, because the macros are black boxes that both checks take as their LEF
  pins. LVS traced the metal to the pins without extracting devices, and the DRC deck of each run covers
  64 of the die's 320 windows. Twenty draws on the release 1.1 layout covered 260 of them. The three
  draws on the release 1.2 layout (the default and seeds 2 and 3) passed and covered 139 of them together,
  so 181 windows of that layout, 68 of them mostly under macros, were not checked by the deck.
