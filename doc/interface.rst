Walpolar-DFE interface
======================

This is what you see at the ports and in the registers of ``walpolar_dfe``. The function behind them is
in the design plan.

Ports
-----

Every input is sampled, and every output launched, on the rising edge of the clock named.

================== ===== ====== ============ ===== =========================================================
Port               Dir   Width  Clock        Edge  Function
================== ===== ====== ============ ===== =========================================================
rf_clk             in    1      (clock)      south RFIC sample clock, 30.72 or 15.36 MHz, 100 MHz at most
rf_rst_n           in    1      async        south Reset of the rf side, active low
rx_valid           in    1      rf_clk       south A sample time is on rx_ant*
rx_ant0_i          in    16     rf_clk       south Antenna 0 in-phase sample
rx_ant0_q          in    16     rf_clk       south Antenna 0 quadrature sample
rx_ant1_i          in    16     rf_clk       south Antenna 1 in-phase sample
rx_ant1_q          in    16     rf_clk       south Antenna 1 quadrature sample
pll_fast_clk       in    1      (clock)      south 1105.92 MHz source, wide part
pll_slow_clk       in    1      (clock)      south 552.96 MHz source, narrow part
core_rst_n         in    1      async        south Main reset, active low
scan_clk           in    1      (clock)      south Scan shift clock, 100 MHz, test only
scan_en            in    1      scan_clk     south Scan shift enable, 0 in the functional modes
test_mode          in    1      static       south Test mode, 0 in the functional modes
scan_in            in    16     scan_clk     south Scan chain inputs
scan_out           out   16     scan_clk     south Scan chain outputs, 0 while test_mode is 0
el_valid           out   1      core_clk     north A resource element is offered
el_data            out   64     core_clk     north Element data, both antennas
el_tag             out   24     core_clk     north Element tag
el_ready           in    1      core_clk     north The modem takes the element
core_clk_out       out   1      (clock)      north core_clk, for the modem's link registers
hclk               in    1      (clock)      north AHB-Lite clock, 200 MHz
hresetn            in    1      hclk         north AHB-Lite reset, active low, synchronous
ahb_hsel           in    1      hclk         north Slave select
ahb_haddr          in    12     hclk         north Byte address
ahb_htrans         in    2      hclk         north Transfer type
ahb_hwrite         in    1      hclk         north Write
ahb_hsize          in    3      hclk         north Transfer size, 2 (word) only
ahb_hburst         in    3      hclk         north Burst type, not used
ahb_hprot          in    4      hclk         north Protection, not used
ahb_hmastlock      in    1      hclk         north Locked transfer, not used
ahb_hready         in    1      hclk         north Previous transfer has ended
ahb_hwdata         in    32     hclk         north Write data
ahb_hrdata         out   32     hclk         north Read data
ahb_hreadyout      out   1      hclk         north Transfer done
ahb_hresp          out   1      hclk         north 1 for an ERROR response
dfab_clk           in    1      (clock)      west  Fabric clock, 800 MHz
dfab_rst_n         in    1      dfab_clk     west  Pass-through reset, active low, synchronous
dfab_in            in    288    dfab_clk     west  Fabric write bus in
dfab_out           out   288    dfab_clk     east  Fabric write bus out, two cycles after dfab_in
================== ===== ====== ============ ===== =========================================================

Element link
~~~~~~~~~~~~

A word is transferred on a rising edge of core_clk_out at which el_valid and el_ready are both 1. Once
el_valid is 1, el_data, el_tag and el_valid hold until the word is transferred. Words come in the order of the
readout pass of each symbol, and symbols in arrival order. el_valid is 0 while core_rst_n is low or its
synchronizer holds the core in reset, and el_ready is then ignored.

core_clk_out runs from pll_fast or pll_slow, as the bandwidth part needs, and never has a pulse shorter than
half a pll_fast period. It stops for up to 16 pll_slow cycles during a switch, and no word is offered
meanwhile.

RF samples
~~~~~~~~~~

A sample time is taken at each rising edge of rf_clk at which rx_valid is 1. The sample rate is set by
rx_valid (for example every fourth edge of a 30.72 MHz rf_clk gives 7.68 MS/s). rf_clk is timed at 30.72 MHz,
and the design works up to 100 MHz, at which every edge can carry a sample time. Sample times are dropped while
rf_rst_n is low or its synchronizer holds the rf side in reset, and while the core is in reset.

AHB-Lite
~~~~~~~~

The slave takes a transfer when ahb_hsel, ahb_hready and ahb_htrans[1] are 1. Only word transfers
(ahb_hsize = 2) to word addresses are supported; any other size is answered ERROR and has no effect.
ahb_hburst, ahb_hprot and ahb_hmastlock are not used. An ERROR response takes two cycles, the first with
ahb_hreadyout 0. Addresses that are not in the table read as 0, and writes to them have no effect.

Registers listed as core-served are answered by the core through a handshake, with wait states of about
three hclk cycles and three core_clk cycles. While the core is in reset, as seen in the hclk domain, they
are answered ERROR at once and have no effect. The setting registers are answered by the slave itself with
no wait state, except in the first cycles after hresetn has cut a core-served access, when they wait until
the core has answered it.

Pass-through
~~~~~~~~~~~~

dfab_out takes the value of dfab_in exactly two rising edges of dfab_clk after it is sampled. A synchronous
reset clears both stages: dfab_out is 0 from the first edge at which dfab_rst_n is sampled low until two
edges after it is sampled high. The word sampled at the first edge after reset, with dfab_rst_n high, appears
at dfab_out two edges later.

Registers
---------

Setting registers
~~~~~~~~~~~~~~~~~

The setting registers are written by software and take effect only through ``COMMIT``. They are cleared by
hresetn, once the core has answered any access that hresetn cut. Bits outside the fields read 0, and writes to them have no effect.

========= ============= ==== ==================================================================== ============
Offset    Name          Acc  Fields                                                               Reset
========= ============= ==== ==================================================================== ============
0x000     ID            RO   [31:0] 0x57444645                                                    0x57444645
0x004     CTRL          RW   [0] ENABLE: run the timing loop                                       0x00000000
0x008     PART          RW   [1:0] SIZE: 0 for 512, 1 for 1,024, 2 and 3 for 2,048 points;          0x000003AA
                             [8:2] NUM_RB; [9] FAST: core_clk from pll_fast
0x00C     WINDOW        RW   [7:0] BACKOFF: window start before the end of the cyclic prefix        0x00000008
0x010     SCHEDULE      RW   [10:0] scale by one half in stage s when bit s is 1                   0x000007FF
0x014     FREQ          RW   [31:0] NCO frequency word, 2^32 a turn per sample                     0x00000000
0x018     LOOP          RW   [15:0] KF; [23:16] THRESHOLD; [24] FREQ_EN; [25] TIME_EN              0x00000000
0x01C     SSB_CFG       RW   [11:0] FIRST_SC; [25:12] SYMBOLS, bit l for symbol l                  0x00000000
0x020     CORESET_CFG   RW   [6:0] NUM_RB_C; [13:7] FIRST_RB; [15:14] DURATION (0: none);         0x00000000
                             [17:16] L: 0 for 2, 1 for 3, 2 for 6; [19:18] R: 0 for 2, 1 for 3,
                             2 for 6; [20] INTERLEAVED; [24:21] START
0x024     CORESET_SHIFT RW   [8:0] SHIFT                                                          0x00000000
0x028     TRS_CFG       RW   [3:0] L1; [7:4] L2; [9:8] K0; [16:10] TRS_RB; [23:17] TRS_NUM_RB;    0x00000000
                             [24] ENABLE
0x02C     TRS_CINIT0    RW   [30:0] c_init of the Gold sequence for symbol L1                      0x00000000
0x030     TRS_CINIT1    RW   [30:0] c_init for symbol L2                                           0x00000000
0x034     REVISION      RO   [3:0] METAL: metal revision of the layout                             0x00000000
0x040 +4l PHASE0..13    RW   [15:0] phase term of symbol l, 2^16 a turn                            0x00000000
========= ============= ==== ==================================================================== ============

ID and REVISION are read-only. A write to either is answered OKAY and has no effect. METAL counts the
metal-only revisions of the layout. It reads 0 on a layout made on all layers, and every later revision that
changes only the metal layers adds 1. Release 1.4 reads 0, release 1.4.1, a metal-only revision of its
layout, reads 1, and release 1.5, a new layout on all layers, reads 0.

Commit, status and twiddle table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All of these are core-served.

========= ============= ===== ================================================================== ==========
Offset    Name          Acc   Fields                                                             Reset
========= ============= ===== ================================================================== ==========
0x080     COMMIT        WO    A write of any value hands all setting registers to the core        -
0x084     STATUS        RO    [0] BUSY: a transform runs; [1] OVERFLOW; [2] SATURATED;            0x00000010
                              [3] LATE_UPDATE; [4] FAST: core_clk runs from pll_fast;
                              [5] ENABLED: the committed CTRL.ENABLE
0x088     STATUS_CLEAR  W1C   [1] OVERFLOW; [2] SATURATED; [3] LATE_UPDATE; [8] PEAK_FILL          -
0x08C     FFT_CYCLES    RO    [15:0] cycles of the last transform                                 0x00000000
0x090     DROP_COUNT    RO    [15:0] symbols dropped by a full buffer or queue                    0x00000000
0x094     PEAK_FILL     RO    [10:0] highest capture fill in sample times                        0x00000000
0x098     FREQ_CORR     RO    [31:0] frequency correction of the tracking loop                   0x00000000
0x09C     TIME_OFFSET   RO    [15:0] sum of the window steps applied, two's complement           0x00000000
0x0A0     SYMBOL_COUNT  RO    [31:0] symbols whose readout pass has ended                        0x00000000
0x400 +4r TWIDDLE       RW    [31:16] sin, [15:0] cos of row r (0 to 255)                        kept
========= ============= ===== ================================================================== ==========

A read of COMMIT or STATUS_CLEAR returns 0. The status registers are cleared by core_rst_n. FREQ_CORR is
also cleared while the committed CTRL.ENABLE is 0. A window step that is dropped at a stop or an rf reset is
not counted in TIME_OFFSET. A TWIDDLE write goes to both table copies, and a read
returns copy 0.

Where requests meet
-------------------

================================================ ================================================================
Case                                             Outcome
================================================ ================================================================
TWIDDLE write or read while a transform runs     ERROR; the table is unchanged. Software loads the table
(STATUS.BUSY)                                    before it sets CTRL.ENABLE.
TWIDDLE access while the core is in reset        ERROR; the table is unchanged.
COMMIT while the core is in reset                ERROR; nothing is handed over.
Setting write or COMMIT while a commit is        Wait states until the core has taken the earlier commit, then
pending                                          done as usual.
Core reset while a commit is pending             If the core has not taken the commit, it ends with ERROR,
                                                 and the core keeps its reset values. A commit that the core
                                                 took before the reset can end without ERROR, and the reset
                                                 clears its settings as it clears every other.
Core reset against a core-served read            A read in flight when core_rst_n falls ends with ERROR or
                                                 with the value from before the reset. Which one is free.
hresetn against a pending COMMIT                 The core keeps the settings that it had or takes those of
                                                 the COMMIT. Which one is free. Nothing else is committed.
Commit against an arrival symbol boundary        Settings that the timing loop uses (PART, WINDOW, PHASE,
                                                 FREQ, CTRL) take effect at the first arrival boundary after
                                                 the core has taken the commit. If it takes it in the cycle of
                                                 a boundary, they wait for the next boundary. Readout and
                                                 tracking settings (SCHEDULE, SSB_CFG, CORESET_*, TRS_*,
                                                 LOOP) apply from the first symbol whose transform starts after
                                                 the commit is taken. While the engine keeps up with the
                                                 arrivals, that is the symbol arriving when the commit is
                                                 taken.
Commit that clears CTRL.ENABLE, until the        FREQ_CORR reads 0 from the first core cycle after the core
loop stops                                       has taken the commit, and the loop stops at the first arrival
                                                 boundary after that. Which frequency word rotates the rest of
                                                 the arriving symbol is free. Clear the enable in a symbol that
                                                 carries no elements that you need. Software that reads
                                                 FREQ_CORR after clearing the enable therefore never sees a
                                                 stale correction.
Commit that sets CTRL.ENABLE again               Defined when no samples arrive from the commit until
                                                 STATUS.ENABLED reads 1. The next sample is then sample 0 of
                                                 symbol 0 of slot 0, the NCO accumulator and FREQ_CORR start
                                                 from 0, and no L1 sums are held. TRS symbols that arrived
                                                 before the loop stopped give no L1 sums and no update, even
                                                 when they are read out after the enable is set again. An
                                                 rf reset before, between or around the two commits
                                                 changes none of this. A symbol left part-way at the
                                                 clearing commit is dropped without being counted, as at
                                                 an rf reset. With samples arriving, which of them becomes
                                                 sample 0 is free.
Window step or correction pending when the       Dropped, as is one whose tracking update is still being
loop stops                                       computed. The loop starts again from no correction and no
                                                 step when the enable is set again, so that a restart does
                                                 not apply a correction measured before the stop.
el_ready low against a filling capture buffer    The readout waits with its word held. The next load waits for
                                                 the readout, and arriving symbols fill the buffer. A symbol that
                                                 finds it full is dropped whole and counted in DROP_COUNT.
                                                 Earlier and later symbols are not affected.
Clock switch against the element link            A word already offered stays valid until it is taken. Then
                                                 el_valid stays 0 until the switch has ended.
AHB access in the first cycle after hresetn      Taken and answered as usual, after wait states while the core
                                                 still answers an access that hresetn cut.
rises
Core-served access in the first cycles after     ERROR until the hclk domain sees the core out of reset (up to
core_rst_n rises                                 four hclk cycles after the core leaves reset), and answered as
                                                 usual after that. Which of the two you get in that window is
                                                 free. Setting registers are answered as usual.
rx_valid in the first cycle after rf_rst_n       Dropped until the rf synchronizer releases (two rf_clk edges),
rises                                            then taken.
dfab_in in the first cycle after dfab_rst_n      Taken, and seen at dfab_out two cycles later.
rises
================================================ ================================================================
