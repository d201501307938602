Walpolar-DFE integration notes
==============================

Walpolar-DFE is placed between the DSP cluster on its west side and L2 on its east side, with the RFIC
interface to the south and the modem to the north. The 288-bit fabric write bus from the DSP cluster to L2
crosses the block west to east. This page lists what the chip must provide and what it can rely on.

Clocks
------

=============== ============= ============================================================================
Clock           Frequency     What the chip provides
=============== ============= ============================================================================
pll_fast_clk    1105.92 MHz   Main PLL output, 36 x 30.72 MHz. It must run whenever core_rst_n is high,
                              because it also clocks the core clock mux's own synchronizers in narrow.
pll_slow_clk    552.96 MHz    Low-power PLL output, asynchronous to pll_fast_clk. It must run whenever
                              core_rst_n is high.
rf_clk          30.72 or      Sample clock from the RFIC interface, asynchronous to the others. The
                15.36 MHz     constraints time it at 30.72 MHz in both functional modes.
hclk            200 MHz       AHB-Lite clock, asynchronous.
dfab_clk        800 MHz       Fabric clock of the pass-through bus only.
scan_clk        100 MHz       Scan shift clock, used only with test_mode = 1.
=============== ============= ============================================================================

The block drives core_clk_out, the core clock after its tree, for the modem's element-link registers. It runs
from pll_fast_clk in the wide part and from pll_slow_clk in the narrow part, has no pulse shorter than half a
pll_fast_clk period, and stops for up to 16 pll_slow_clk cycles during a switch. The insertion delay from
either PLL pin to the core registers is at most 350 ps at SS, and the two within 25 ps, so a modem that
balances against one source stays balanced in both modes.

Resets
------

=========== ========================================================================================
Reset       What the chip provides
=========== ========================================================================================
core_rst_n  The main reset. Assert it asynchronously, for at least one pll_slow_clk cycle, with
            pll_fast_clk and pll_slow_clk running. It is released inside the block through a
            synchronizer.
rf_rst_n    Reset of the rf side. Assert it asynchronously. It is released inside the block through
            a synchronizer clocked by rf_clk.
hresetn     AHB-Lite reset, synchronous to hclk, from the chip's reset controller. The block leaves
            reset on the same hclk edge as the bus master.
dfab_rst_n  Pass-through reset, synchronous to dfab_clk, from the chip's reset controller.
=========== ========================================================================================

At power-up every reset must be held low for at least three rising edges of every clock that runs, so
that the synchronous resets and the reset synchronizers take effect in every domain. Each reset acts only on
its own domain and on the ends of the crossings that it touches. The design plan
describes each case.

Pins
----

Pins are placed by interface. RF samples, the PLL clocks (adjacent, at the south centre), core_rst_n and the
scan ports are on the south edge. The element link, core_clk_out and AHB-Lite are on the north edge.
dfab_in, dfab_clk and dfab_rst_n are on the west edge, and dfab_out on the east edge, with bit i of dfab_out
at the same height as bit i of dfab_in. The pin order is written by the floorplan stage with the layout's
hand-off views.

Timing at the ports
-------------------

Port budgets count from the mean clock arrival at the block's registers, except for the RF inputs, which are
timed against the rf_clk pin.

============== =================================================== ====================================
Interface      Budget at the block's ports                          Clock
============== =================================================== ====================================
RF samples     Valid 14 ns after rf_clk, held 1 ns                  rf_clk pin
Element link   Outputs valid 450 ps after the clock, el_ready       core_clk (core_clk_out)
               400 ps
AHB-Lite       2.25 ns each way                                     hclk
Pass-through   690 ps into dfab_in, 625 ps out of dfab_out          dfab_clk
============== =================================================== ====================================

Every input is driven by the equivalent of BUFx2_ASAP7_75t_R, every clock by BUFx8_ASAP7_75t_R, and every
output drives 5 fF.

Test
----

With test_mode = 1, scan_clk drives every domain through the test inputs of the clock muxes, and scan_en
selects shift. With scan_en = 0 the design works as in the functional modes, on scan_clk, which is the
capture state of a scan test. The 16 chains run from scan_in[i] to scan_out[i]. Each scan_out is 0 while test_mode is 0.

Supplies
--------

The block has one supply pair, VDD and VSS, presented as M8 straps. The static drop within the block is at most
3% of the supply on each rail at SS, with the macro powers of the specification. Signal routing uses M1 to M7,
so the chip may route over the block on M8 and above between the straps.
