Walpolar-DFE design plan
========================

Walpolar-DFE is the NR RedCap downlink front end of a handset modem. It takes time-domain samples of two
receive antennas from the RFIC interface, removes the cyclic prefix and the frequency offset, transforms each
OFDM symbol with a 512, 1,024 or 2,048-point FFT, and streams the resource elements of SSB and CORESET regions
to the modem on a valid/ready link. A tracking unit measures the TRS elements and steers the NCO and the FFT
window. The block is one flat level, ``walpolar_dfe``, in ASAP7 at 1105.92 MHz.

This document is the specification. Ports and registers are listed in the interface description, and
the chip-level rules in the integration notes. The testbench, the reference model in ``model/`` and the RTL
follow this text. Every arithmetic step is given exactly, so that the model and the RTL agree bit for bit
from the RF samples to the element-link stream.

Data flow and units
-------------------

Samples move from south to north.

============================ ========== ==============================================================
Unit                         Clock      Function
============================ ========== ==============================================================
``dfe_rf_if``                rf_clk     Registers the samples and writes them into an 8-entry
                                        asynchronous FIFO with Gray pointers toward core_clk
``dfe_timing_loop``          core_clk   Counts samples, places the FFT window, drops the cyclic prefix,
                                        applies window steps and bandwidth-part changes at arrival
                                        symbol boundaries, and writes one descriptor for each symbol
``dfe_nco``, ``dfe_rotator`` core_clk   Phase accumulator and the per-symbol phase term, and one CORDIC
                                        rotator shared by both antennas
``dfe_capture``              core_clk   Circular buffer of 1,024 sample times in four 256x64 macros,
                                        with the descriptor queue
``dfe_fft``                  core_clk   In-place radix-2 DIF FFT over two banks of eight 128x64
                                        two-port macros, with ``NUM_BFU`` butterfly units
``dfe_twiddle``              core_clk   Eighth-wave twiddle table, one 256x32 macro for each twiddle
                                        stream, with octant folding
``dfe_demapper``             core_clk   SSB and CORESET element addresses, bit-reversed reads and the
                                        element-link skid buffer
``dfe_tracking``             core_clk   TRS descrambling, group sums, correlation, loop filters
``dfe_ahb_regs``             hclk       AHB-Lite slave, register file, commit and status crossings,
                                        twiddle load path
``dfe_clock_ctrl``           all        Glitch-free core_clk mux, test clock muxes, reset
                                        synchronizers and the clock-switch sequencer
``dfe_passthru``             dfab_clk   The 288-bit fabric write bus with two register stages
============================ ========== ==============================================================

SRAMs, clock gates, clock muxes and synchronizers are instantiated only through wrappers
(``dfe_ram_*``, ``dfe_clock_gate``, ``dfe_clock_mux``, ``dfe_sync``). Every data path is registered at unit
boundaries.

Word formats
------------

A complex sample is 16-bit I and 16-bit Q in two's complement. The formats are:

================== ====== =========================================================================
Word               Bits   Layout (most significant first)
================== ====== =========================================================================
Capture word       64     ant1.Q, ant1.I, ant0.Q, ant0.I, one sample time of both antennas
FFT memory word    64     sample 2w+1 (Q, I), sample 2w (Q, I), of one antenna
Element-link data  64     ant1.Q, ant1.I, ant0.Q, ant0.I, one resource element
Element-link tag   24     slot[23:20], last[19], dmrs[18], kind[17:16], symbol[15:12], subcarrier[11:0]
Twiddle row        32     sin[31:16], cos[15:0], both Q1.15
================== ====== =========================================================================

In the tag, ``subcarrier`` is the index within the bandwidth part's grid (0 to 12 x NUM_RB - 1), ``symbol``
is the OFDM symbol within the slot (0 to 13), ``kind`` is 0 for SSB and 1 for CORESET (2 and 3 are not
used), ``dmrs`` marks a PDCCH DMRS element, ``last`` marks the last element of a region in a symbol, and
``slot`` is the slot number modulo 16.

Arithmetic helpers used below: ``sat16(v)`` clips v to -32768..32767 and sets the saturation flag when it
clips. ``a >>> n`` is an arithmetic shift right (floor division by 2^n). ``bitrev(k, n)`` reverses the n
low bits of k. ``parity(w)`` is the XOR of all bits of w.

Bandwidth parts and the symbol grid
-----------------------------------

A bandwidth part is set by its FFT size N (512, 1,024 or 2,048), its number of resource blocks NUM_RB
(1 to 106) and its clock (fast: pll_fast, slow: pll_slow). A slot has 14 symbols. Symbol l is
N + CP(l) samples long, where CP(l) = 160 N / 2048 for l = 0 and l = 7 and 144 N / 2048 otherwise:

====== ========= ========= ===============
N      CP short  CP long   nominal rate
====== ========= ========= ===============
512    36        40        7.68 MS/s
1,024  72        80        15.36 MS/s
2,048  144       160       30.72 MS/s
====== ========= ========= ===============

Subcarrier ``sc`` of the part maps to FFT bin ``k = (sc - 6 NUM_RB) mod N``, so that the grid is centred on
DC.

Timing loop
-----------

The timing loop reads one sample time from the rf FIFO whenever one is present and the loop is enabled
(``CTRL.ENABLE`` committed as 1). The first sample after the loop is enabled, or after the rf FIFO has been
cleared by a reset, is sample 0 of symbol 0 of slot 0. The loop keeps the symbol index l (0 to 13), the slot
number (modulo 16) and the sample index within the symbol.

The FFT window of a symbol is the N samples starting at sample index ``CP(l) - B``, where B is
``min(WINDOW.BACKOFF, CP short - 1)``, so the window never starts at index 0. Samples outside the window are
dropped after they have advanced the NCO.

At each arrival symbol boundary, in this order, the loop:

1. adopts a committed bandwidth part, window backoff and phase-term table if a commit has arrived since the
   last boundary,
2. applies a pending window step: a step of +1 drops one extra sample before the next symbol starts, and a
   step of -1 starts the next symbol at its sample index 1,
3. applies a pending frequency correction to the NCO,
4. writes the descriptor of the new symbol: N, NUM_RB, clock, CP(l), the window backoff B, the phase term,
   the symbol index, the slot number and two marks, stopped and restarted. Every descriptor held in the
   core takes the stopped mark in each cycle in which the committed ``CTRL.ENABLE`` is 0 and when the
   enable is set again part-way, and the restarted mark when an rf reset restarts the loop, so an update
   tells which of the two its symbols have crossed, however many there were. The loop starts again only
   after one of these, with or without an rf reset between, so the symbols of an earlier run always carry
   the stopped mark.

All four take effect from the first sample of the new symbol, so the extra sample of a +1 step already
advances the NCO with the new frequency word. When the committed ``CTRL.ENABLE`` becomes 0, the loop stops at
the next boundary, and later samples are read from the FIFO and dropped. Symbols already in the capture
buffer are transformed and read out.

A pending step or correction is applied at the start of symbol ``(L2 + 2) mod 14`` after it is computed, where
L2 is the pair's second TRS symbol. A newer update replaces a pending one.
The tracking unit computes both from the second TRS symbol of a pair, and
``TRS_CFG`` requires L1 < L2 <= 11, so no window step falls between the two TRS symbols of a pair. If a
correction is not ready in time, it is applied at the next boundary and ``STATUS.LATE_UPDATE`` is set. Within
the rate table below the correction is always ready in time. A correction measured before an rf reset and
computed after the loop has started again is applied at the first boundary after it is computed, without
``STATUS.LATE_UPDATE``, because its symbol counts from the slot numbering before the reset. One that is
ready by the restart takes effect from its first sample.

NCO and rotator
---------------

The NCO holds a 32-bit phase accumulator A, which is cleared when the loop is enabled and when the rf FIFO is
cleared. For each sample time n that arrives, windowed or not, the applied phase is::

    phi(n) = A(n) + (PHASE[l] << 16)     (mod 2^32)
    A(n+1) = A(n) + F                     (mod 2^32)

where ``PHASE[l]`` is the 16-bit phase term of the current symbol and ``F = FREQ + FREQ_CORR`` is the
frequency word. The phase term is absolute: it is added to the accumulator's output for the symbol's samples
and never stored in the accumulator. A full turn is 2^32.

Each windowed sample of each antenna is rotated by ``exp(+j 2 pi phi / 2^32)`` with a CORDIC of 16
iterations. In integer steps, with I and Q the 16-bit input and q = phi[31:30]:

1. Quadrant: q = 0 gives (x, y) = (I, Q); q = 1 gives (-Q, I); q = 2 gives (-I, -Q); q = 3 gives (Q, -I).
   The negations are taken in 18 bits, so -(-32768) is exact.
2. Scale to 20 bits: x = x << 2, y = y << 2. z = phi[29:0], as a signed 32-bit value.
3. For i = 0 to 15: if z >= 0, then x' = x - (y >>> i), y' = y + (x >>> i), z' = z - ATAN[i]; otherwise
   x' = x + (y >>> i), y' = y - (x >>> i), z' = z + ATAN[i]. All in 20-bit two's complement, which cannot
   overflow for 16-bit inputs.
4. Gain: I' = sat16((x * 19898 + 2^16) >>> 17), Q' = sat16((y * 19898 + 2^16) >>> 17). A clip here sets
   ``STATUS.SATURATED`` as a clip in the FFT does.

``ATAN[i] = round(atan(2^-i) / (2 pi) * 2^32)``: 536870912, 316933406, 167458907, 85004756, 42667331,
21354465, 10679838, 5340245, 2670163, 1335087, 667544, 333772, 166886, 83443, 41722, 20861.

The rotator takes one complex sample a cycle, antenna 0 then antenna 1, so a sample time uses two cycles.

Capture buffer
--------------

The capture buffer holds 1,024 sample times, one capture word each, in four single-port 256x64 macros. Sample
time t of the buffer lies in macro t[1:0] at row t[9:2]. Words are written in arrival order and read by the
FFT load in the same order, so the buffer is a FIFO of sample times.

A descriptor is pushed into a 4-entry queue when the first window sample of a symbol is written. If a
window sample finds the buffer full, or the first sample finds the queue full, the whole symbol is dropped:
the write pointer returns to the symbol's first sample time, its descriptor is withdrawn, its remaining
samples are not written, ``STATUS.OVERFLOW`` is set and ``DROP_COUNT`` counts it. The symbols before and after
it are not affected. ``PEAK_FILL`` keeps the highest fill since it was last cleared.

A write and a load read of the same macro in one cycle are resolved in favour of the write, and the read is
retried in the next cycle.

FFT engine
----------

Memory map
~~~~~~~~~~

The engine works in place on two banks of eight two-port 128x64 macros. Word w (0 to N/2 - 1) of antenna a
holds samples 2w and 2w + 1. It lies in bank ``parity(w)`` at in-bank address ``{a, w[9:1]}``: the three top
in-bank bits ``{a, w[9:8]}`` select the macro and ``w[7:1]`` is the row. The write mask of every two-port
macro is tied high.

Load
~~~~

The load takes the head descriptor's symbol from the capture buffer as its samples arrive. Sample times 2w
and 2w + 1 give FFT word w of both antennas, which are written in one cycle to two macros of bank
``parity(w)``. A load takes one sample time a cycle, so at least N cycles.

Schedule
~~~~~~~~

Stage s (0 to log2 N - 1) is a decimation-in-frequency stage with span ``d = N >> (s + 1)`` samples. A
butterfly takes samples i and i + d, where bit log2(d) of i is 0, and twiddle ``W = exp(-j 2 pi m / 2048)``
with ``m = (i mod d) * (1024 / d)``::

    X = a + b
    Y = (a - b) * W

X replaces sample i and Y replaces sample i + d.

With ``NUM_BFU = 2`` the engine runs stage 0 of antenna 0, stage 0 of antenna 1, stage 1 of antenna 0, and
so on. Each cycle it reads one word from each bank and writes one word to each bank. For d >= 2, counter c
(0 to N/4 - 1) gives words ``w = c`` with a 0 inserted at bit ``log2(d) - 1`` and ``w' = w + d/2``, which lie in
different banks. Butterfly unit 0 takes the low samples (2w, 2w') and unit 1 the high samples (2w + 1,
2w' + 1). For d = 1, counter c gives words 2c and 2c + 1, and each unit takes the two samples of one word
with W = 1. A stage of one antenna takes N/4 cycles, so no read meets a write-back of the same antenna still
in the pipeline. A transform takes ``log2(N) x 2 x N/4 + P`` cycles, where P = 7 is the depth from read
address to write-back: address register, macro read, bank select, crossbar, sum and difference, two
product stages with rounding, and the write crossbar ahead of the macro write. The architecture allows up to
12.

With ``NUM_BFU = 4`` both antennas run together: each bank gives two words a cycle (one from each antenna's
macro half), units 0 and 1 take antenna 0 and units 2 and 3 antenna 1, units 0 and 2 share twiddle copy 0,
and units 1 and 3 share copy 1. Each stage boundary waits for the pipeline to drain, so a transform takes
``log2(N) x (N/4 + P)`` cycles. The output is the same in both cases.

=========== =============== ===============
N           NUM_BFU = 2     NUM_BFU = 4
=========== =============== ===============
512         2,311           1,215
1,024       5,127           2,630
2,048       11,271          5,709
=========== =============== ===============

Butterfly arithmetic
~~~~~~~~~~~~~~~~~~~~

Stage s scales by one half when bit s of ``SCHEDULE`` is 1 (e = 1) and not otherwise (e = 0). With a, b the
16-bit operands, per component:

* s = a + b and t = a - b, in 17 bits.
* X = sat16((s + e) >>> e).
* For W = 1 (m = 0): Y = sat16((t + e) >>> e).
* For W = -j (m = 512): Y.re = sat16((t.im + e) >>> e), Y.im = sat16((-t.re + e) >>> e).
* Otherwise, with (C, S) the cosine and sine from the table (W = C - jS)::

      P.re = t.re * C + t.im * S
      P.im = t.im * C - t.re * S
      Y = sat16((P + 2^(14 + e)) >>> (15 + e))

Any clip sets the sticky flag ``STATUS.SATURATED``. The output of a transform is in bit-reversed order: bin
k of antenna a is sample ``bitrev(k, log2 N)``.

Twiddle table
~~~~~~~~~~~~~

Each twiddle stream has its own 256x32 macro. Row r holds angle m = r + 1 of the 2,048-point grid, that is
``C = min(32767, round(32768 cos(2 pi m / 2048)))`` and ``S = round(32768 sin(2 pi m / 2048))``, loaded by
software at boot through the ``TWIDDLE`` window. Angle m (0 to 1023) folds onto the table as follows:

============== ================================ ====================
m              C                                S
============== ================================ ====================
0              exact W = 1                      
1 to 256       C[m]                             S[m]
257 to 511     S[512 - m]                       C[512 - m]
512            exact W = -j                     
513 to 768     -S[m - 512]                      C[m - 512]
769 to 1023    -C[1024 - m]                     S[1024 - m]
============== ================================ ====================

Here C[m] and S[m] are the two halves of row m - 1. The negation of a table value is exact in 17 bits.

Cycle count
~~~~~~~~~~~

``FFT_CYCLES`` holds the core cycles from the first read of a transform to its done flag, the cycle in which
its last word is written back. For 2,048 points with ``NUM_BFU = 2`` this is 11,271.

Readout
-------

After a transform, the engine reads the elements of the symbol's regions, one element a cycle, both antennas
at once. Element sc is read at sample ``p = bitrev((sc - 6 NUM_RB) mod N, log2 N)`` of each antenna, that
is word ``p >> 1``, half ``p & 1``. The pass first reads the demapper's list, which is streamed on the
element link, and then the TRS list, which goes to the tracking unit only. The next load starts after the
last read of the pass.

Demapper list
~~~~~~~~~~~~~

For a symbol, the list is the SSB region, if the symbol is in ``SSB_CFG.SYMBOLS``, followed by the CORESET
region, if the symbol is one of its ``DURATION`` symbols from ``START``.

SSB: 240 elements, ``sc = SSB_CFG.FIRST_SC + i`` for i = 0 to 239, kind 0, dmrs 0.

Software must keep every region inside the part's grid. The bin formula above applies to any 12-bit
subcarrier index, so an element outside the grid is still read, from the bin that the formula gives.

CORESET: NUM_RB_C resource blocks from ``FIRST_RB``, D symbols, bundle size L and interleaver size R. The
number of bundles is ``NB = NUM_RB_C x D / L``, and each bundle covers ``L / D`` resource blocks in each of the
D symbols. Bundle j of the CCE order is the physical bundle::

    f(j) = (r x C + c + SHIFT) mod NB,   j = c x R + r,   C = NB / R     (interleaved)
    f(j) = j                                                         (not interleaved)

For j = 0 to NB - 1, the list holds the 12 (L / D) elements of bundle f(j) in ascending subcarrier order,
``sc = 12 (FIRST_RB + f(j) L / D) + 0 .. 12 L / D - 1``. Kind is 1, and dmrs is 1 where ``sc mod 12`` is 1, 5
or 9. Software must choose NUM_RB_C, D, L and R so that NB and C are integers, as the NR rules require
(L = 6 when not interleaved).

The last element of each region in the symbol has ``last`` = 1.

TRS list
~~~~~~~~

In the two TRS symbols L1 and L2, the list holds ``sc = 12 (TRS_RB + b) + K0 + 4 u`` for b = 0 to
``TRS_NUM_RB - 1`` and u = 0 to 2, in that order, so element e = 3b + u.

Element link
~~~~~~~~~~~~

The link is valid/ready on core_clk, which leaves the block as ``core_clk_out``. A word is transferred in a
cycle in which el_valid and el_ready are both 1. Once el_valid is 1, the word and el_valid stay as they are
until the word is transferred. A skid buffer beside the output register absorbs the reads in flight when
el_ready falls, and the readout pauses while it is full.

Tracking
--------

The tracking unit uses the TRS list of symbols L1 and L2 of each slot.

Descrambling: element e of symbol L1 uses the Gold sequence c(n) of ``TRS_CINIT0`` and of L2 uses
``TRS_CINIT1``: ``x1(0) = 1``, ``x1(1..30) = 0``, ``x2(0..30)`` = the bits of c_init, ``x1(n+31) = x1(n+3) xor
x1(n)``, ``x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n)``, ``c(n) = x1(n+1600) xor x2(n+1600)``. With
``g0 = 1 - 2 c(2e)`` and ``g1 = 1 - 2 c(2e+1)``, the descrambled element of each antenna is::

    d.re = g0 x.re + g1 x.im
    d.im = g0 x.im - g1 x.re

in 18 bits, which is x times the conjugate of the QPSK symbol, without the 1/sqrt(2).

Group sums: element e falls in group ``g = (e / 3) / 6``, that is six resource blocks a group, up to 18
groups. For each group and antenna, the 22-bit sum of its descrambled elements is kept as
``G = sat16((sum + 4) >>> 3)``, the saturation flag aside. The sums of L1, G1[g][a], are held in registers
until the next L1. The sums of L2 give G2[g][a]. The unit takes no TRS elements of a symbol with the stopped
mark, and it clears its L1 sums and drops an update being computed while the committed enable is 0 and when
the enable is set again part-way.

Frequency error: ``Cf = sum over g, a of G2[g][a] x conj(G1[g][a])``, in 40 bits. Timing error:
``Ct = sum over g < NG - 1, a of G2[g+1][a] x conj(G2[g][a])``, where NG is the number of groups.

Angle: each of Cf and Ct is shifted right arithmetically by the least k >= 0 for which both parts lie in
-2^21 .. 2^21 - 1, and its angle theta is found by a vectoring CORDIC: if x < 0, then (x, y) = (-x, -y)
and z = 2^31, else z = 0; then for i = 0 to 15, if y >= 0, x' = x + (y >>> i), y' = y - (x >>> i),
z' = z + ATAN[i], otherwise x' = x - (y >>> i), y' = y + (x >>> i), z' = z - ATAN[i], in 24 bits for x and y
and 32 bits for z. theta is z as a signed 32-bit value.

A correlation whose two parts are both 0 gives no update. This is the case when there is only one group,
or when no L1 sums have been taken since the loop was enabled.

Loop updates, when ``LOOP.FREQ_EN`` is 1::

    FREQ_CORR = FREQ_CORR - ((theta_f x LOOP.KF) >>> 16)      (mod 2^32)

and, when ``LOOP.TIME_EN`` is 1, a window step from the timing error ``e = theta_t + ((72 B) << (32 - log2
N))`` taken as a signed 32-bit value, where N and B are the FFT size and window backoff of symbol L2: a step
of +1 if ``e < -(LOOP.THRESHOLD << 16)`` and of -1 if ``e > (LOOP.THRESHOLD << 16)``. A window that starts B
samples before the symbol body turns each group against the one below it by -72 B / N of a turn, so the
added term leaves e at 0 on a stream that arrives where the backoff places it, and a stream that arrives d
samples later gives -72 d / N of a turn. The loop therefore tells delays apart only within N / 144 samples of
that place (3.5 samples at 512 points, 7.1 at 1,024 and 14.2 at 2,048); a larger delay wraps and steers the
window the wrong way. KF is 2^16 times the loop gain divided by the distance of the two TRS
symbols in samples, which software computes. Both updates are applied as the timing loop section says.
``FREQ_CORR`` is cleared by a core reset and while the committed ``CTRL.ENABLE`` is 0.

Symbol timeline and sample rate
-------------------------------

One symbol needs its load, its transform and its readout pass, one after the other. While the engine
transforms and reads out a symbol, the next symbol's samples wait in the capture buffer. With T the transform
cycles, R the readout elements (demapper list plus TRS list), O = 24 the fixed overhead of a symbol in core
cycles, f the core clock and fs the sample rate, a steady stream of symbols is sustained when both hold::

    (T + R + O) fs / f - CP   <=  1024         (capture buffer)
    T + R + O + N             <=  (N + CP) f / fs   (engine time)

The largest readout load R for each case follows, stalls of the element link included. The design is
built with ``NUM_BFU = 4`` (see Sizes and margins), and the two-unit figures are given for comparison:

====== ======= ============ ================ ================ ================ ================
N      clock   nominal      R at nominal,    R at 100 MS/s,   R at nominal,    R at 100 MS/s,
               rate         NUM_BFU = 4      NUM_BFU = 4      NUM_BFU = 2      NUM_BFU = 2
====== ======= ============ ================ ================ ================ ================
512    fast    7.68 MS/s    over 70,000      4,309            over 70,000      3,213
512    slow    7.68 MS/s    over 30,000      1,279            over 30,000      183
1,024  fast    15.36 MS/s   over 70,000      8,442            over 70,000      5,945
1,024  slow    15.36 MS/s   over 30,000      2,382            over 30,000      none
2,048  fast    30.72 MS/s   36,315           7,184            30,753           1,622
2,048  slow    30.72 MS/s   15,291           725              9,729            none
====== ======= ============ ================ ================ ================ ================

At 100 MS/s and 2,048 points on the fast clock, a full-band CORESET with TRS (R = 1,590) fills 519 of the
1,024 sample times with four butterfly units, and 1,022 with two. Each cycle that el_ready is held low adds
to R, so with four units the link may stall by up to 5,594 cycles a symbol in that case, and with two units
by 32.

A bandwidth-part switch adds the switch time to the first symbol after it. After a switch from 2,048 to
512 points at 100 MS/s, the samples of the narrow symbols that arrive during the last wide transform must fit
as well, so the switch test drives a readout load of at most 600 elements on the wide symbols.

Clocking and the bandwidth-part switch
--------------------------------------

core_clk is the output of a glitch-free mux of pll_fast and pll_slow. Each source has an integrated clock
gate whose enable is synchronized in that source's own domain, and the final gate is an OR3 of the two gated
clocks and the gated scan clock. The enable of one source rises only after the other source's gate has been
seen closed in its domain, so no pulse of core_clk is shorter than half a pll_fast period. After a core reset
core_clk runs from pll_fast.

A switch is requested by a commit whose ``PART.FAST`` differs from the current source. The sequencer then:

1. stops the readout from issuing new element-link words, and waits until no word is offered (el_valid 0),
2. holds el_valid at 0 and changes the mux select,
3. waits 8 core_clk cycles, counted on whatever edges core_clk has, then lets the readout go on.

A switch up to pll_fast starts at the commit. A switch down to pll_slow starts only when the engine has
finished the last symbol of the fast part and fewer than N + CP samples of the new part wait in the capture
buffer. With no symbol of the fast part arriving, queued or in the engine (for example with the loop
stopped), it starts at the commit. Each switch ends within 16 pll_slow cycles (28.9 ns) of the select change. The rf FIFO absorbs the
samples that arrive meanwhile. The new part itself is taken at the first arrival symbol boundary after the
commit, and each descriptor carries its own N and NUM_RB, so the engine and the readout use the part of
each symbol, whichever clock runs.

Macro clocks
------------

Every macro clock pin has a clock gate of its own beside the macro, in the macro's wrapper: rclk and
wclk of each bank macro, clk of each capture macro and clk of each twiddle macro, 38 gates in all. A
gate is a latch-based integrated clock gate, and its enable is the registered enable of its port (ren,
wen or ce), the same signal that the macro samples. That enable is launched on edge k and captured by
the gate's latch while core_clk is low, so the gate passes edge k + 1, which is exactly the edge on which
the macro takes the access. Every access reaches a macro this way: engine reads and write-backs, load
writes, readout reads, capture writes and reads, the twiddle table load, and twiddle reads over AHB,
which reach the twiddle macros through the core-side request. No enable comes from another clock domain,
and no pipeline stage is added, since one more stage ahead of the macros would cost 11 cycles of a
2,048-point symbol. A macro that is not accessed keeps its read data, as it does today with its enable
low, so the gates change nothing that the ports or registers show.

The gate's enable must meet setup at the gate's clock pin, which comes one gate delay ahead of the macro's
own clock pin, so it has about 70 ps less time than the macro's own controls. In shift, the scan stage
connects each gate's test enable to scan_en, as for the other clock gates, so the macros are clocked in
shift as before.

The testbench checks this rule at every macro clock pin. ``tb/macro_clock_check.sv`` is bound to the three
macro models, and with ``+macro_clocks`` a run fails on any rising edge of a clock pin whose port enable
(ren_in, wen_in or ce_in) is not 1 at that edge. At the end of the run it checks that 16 bank read, 16 bank
write, 4 capture and 2 twiddle pins were watched, and prints the edges and accesses of each group. The check
starts after the first reset and stops before scan_en rises, because scan_en opens every gate in a netlist.
The sign-off command's design check does not let the main bench reach inside the design, so the main bench
binds nothing, and the check runs as the extra bench of the sign-off configuration, which repeats every main
run with ``+macro_clocks``. Note that the extra bench counts only for the coverage and mutant checks of the
command, and not at a ``--release`` run. The bench and gatesim checks run the main bench alone, so the
netlists get the check from ``make mode-switch`` (final netlist) and ``make macro-clock-netlist``
(synthesized netlist).

Register groups keep the synthesizer's clock gates, built from each group's own enable, which includes its
resets and clears. No unit has an idle enable of its own, because it would block the edge that leaves
idle (desc_take in the engine, the first element in the tracking unit) and the synchronous clears taken
while the unit is idle (FREQ_CORR on CTRL.ENABLE = 0, FREQ_CORR and FFT_CYCLES on a core reset). A group
gets an RTL enable only where the power report shows it loading without need.

Resets
------

Each clock domain has its own active-low reset. hresetn and dfab_rst_n come synchronous to their clocks and
are used directly as synchronous resets, so the block leaves reset on the same edge as the bus master.
core_rst_n and rf_rst_n are asserted asynchronously and released through a two-stage synchronizer in their
domain, whose output drives synchronous resets.

============ =====================================================================================
Reset        What it does
============ =====================================================================================
core_rst_n   Clears every core_clk register: committed settings (to the reset values of the
             registers), timing loop, NCO, capture buffer and descriptor queue, engine, readout,
             tracking state and status. el_valid is 0. The core side of the rf FIFO stays in reset until
             the rf side has cleared its write pointer for this reset, as reported through a
             synchronizer, and the rf side drops samples while the core is in reset. AHB accesses that
             the core serves are answered ERROR. The macro contents, the twiddle table among them, are
             kept.
rf_rst_n     Clears the rf side. Samples are dropped until the synchronizer releases. The core side of
             the FIFO is held in reset until the rf side leaves reset. The timing loop then treats the
             next sample as sample 0 of symbol 0 of slot 0, clears the NCO accumulator and drops the
             symbol that was arriving, as an overflow does, but without counting it. Window steps
             pending or still being computed are discarded. A correction that is pending or still being
             computed is applied from the restart or, if it is computed later, from the first arrival
             boundary after that. The L1 group sums, FREQ_CORR and TIME_OFFSET are kept. Symbols
             already complete in the capture buffer are transformed and read out.
hresetn      Clears the AHB slave and the core's ends of the commit and access crossings through a
             synchronizer. A commit or core-served access in flight is carried to its end, and the
             setting registers are cleared once the core has answered it, or at once while the core is
             in reset. The committed settings in the core are kept.
dfab_rst_n   Clears both pass-through stages.
============ =====================================================================================

No port accepts a transfer while the logic behind it is in reset.

Floorplan
---------

The floorplan follows the data flow. The core is a 1.25:1 rectangle, wide east-west, sized so that the
synthesized netlist with scan flops and the 22 macros fill 54% of it. The outline is derived from the first
synthesis in the section on sizes below.

The 16 two-port macros form two rows of eight in the centre, one row for each bank, in back-to-back pairs (R0
and MY) so that two pin edges share each channel. The two macros of a pair stand 0.108 um apart, on the site
grid, because their obstructions and M4 supply stubs need more than the 72 nm spacing of wide M4. The butterfly units and the crossbar lie in the band
between the rows, and the two twiddle macros stand at the east end of that band. With four butterfly units
their cells need about 105% of the band, so the band is not fenced, and the placer lets them spill into the
channels south and east of the bank rows. The four capture macros
form a 2 x 2 block west of the banks, above the RF interface, the timing loop and the rotator in the
south-west. The demapper, the tracking unit, the element-link registers and the AHB registers lie along the
north side. Pass-through stage 1 is a column at the west edge and stage 2 a column at the east edge, joined on
M6 over the macro field. Macros stand upright (R0, MY, MX or R180), because their pins are on the M4 west
edge.

Pins are placed by interface: RF samples, PLL clocks, core_rst_n and the scan ports on the south edge, the
element link, core_clk_out and AHB-Lite on the north edge, dfab_in on the west edge and dfab_out on the east
edge. From release 1.2 on, the floorplan places every pin from the pin file, which holds the pins of the
release 1.2 final layout, so that they stay where a chip has placed them (see the integration notes, Pins).

Sizes and margins
-----------------

The first synthesis of the full design gives 41,980 cells with ``NUM_BFU = 2`` and 50,966 with
``NUM_BFU = 4``, both counts with the 22 macros. Four units land nearest the planned 50,000 cells, so the
design is built with ``NUM_BFU = 4``. The counts are recorded in ``runs/``.

The outline follows from the synthesized area with every flop at the area of its scan twin:

=================================== ==============
Item                                Area
=================================== ==============
Cells other than flops              4,277 um2
10,819 flops as scan flops          3,947 um2
22 macros                           8,006 um2
Sum                                 16,230 um2
Core at 54%                         30,055 um2
Core, 1.25:1, on the row grid       193.752 x 154.980 um
=================================== ==============

The macros take 27% of the core. The macro stack fits with 2 um halos and 10.8 um pin channels:

=================================== ==========
Vertical, south to north            Height
=================================== ==========
South band                          19.6 um
Bank 0 row                          33.6 um
Butterfly band with twiddle macros  46.0 um
Bank 1 row                          33.6 um
North band                          18.2 um
Core height                         155.0 um
=================================== ==========

Across the core, the west band with the capture block's pin channel takes 24.8 um, the capture block 33.6
um, the channel to the banks 10.8 um, the bank row 99.8 um (four pairs of 16.848 um and three channels) and
the east band 24.8 um, which is 193.8 um in all.

Power grid
----------

The grid uses M1 and M2 rails along the rows, an M5 and M6 mesh, M7 straps that join M6 to M8, and M8
straps that are the block's supply pins. Signals are routed on M2 to M7, inside the requirements' M1 to
M7. M1 is left to the cells' pins, because a router wire on M1 that crosses another pin over the cell's V0
widens the metal around that V0, which the V0 width rule of the kit's deck (V0.M1.AUX.3) forbids.

========= =========== ========= ============== ===================================
Layer     Direction   Width     Pitch (pair)   Joins
========= =========== ========= ============== ===================================
M1, M2    along rows  0.018 um  row            cells, and M5 through via stacks
M5        vertical    0.216 um  5.4 um         the macros' M4 supply pins
M6        horizontal  0.416 um  5.4 um         M5
M7        vertical    0.544 um  5.4 um         M6, with V6 cuts 0.34 x 0.08 um apart
M8        horizontal  1.6 um    10.8 um        M7; these are the supply pins
========= =========== ========= ============== ===================================

The static drop at SS, with the macro powers of the requirements, must stay under 3% on each rail. The
current of the centre bank macros sets the grid: with M7 straps only every 21.6 um the M6 straps carried
it sideways for up to 10.8 um, and the drop reached 10.6%. Drop figures are estimates, because the
macros' power is the requirements' figure and not a model's.

Within 1 um of a macro's pin edge, M5 stripes are cut over the macro and their
vias are left out, so that the router can leave every pin on M4.

Clock tree budget
-----------------

The core_clk mux stands at the die centre, fed by two equal wires from the adjacent PLL clock pins at the
south centre, with an SLVT port buffer at each pin. The scan clock enters the OR3, so the port buffer, the
clock gate and the OR3 are the only cells ahead of the tree. From either PLL pin the insertion delay must be
at most 350 ps at SS, the two within 25 ps, and the skew at most 80 ps. The budget has two stages:

==================================== ========= ==================================
Stage                                Budget    Tree trial at SS (wide / narrow)
==================================== ========= ==================================
Pin to mux output                    120 ps    105.4 / 107.0 ps
Tree from mux output to registers    230 ps    209.0 ps
Total insertion                      350 ps    314.5 / 316.0 ps
Skew                                 80 ps     38.2 ps
Match of the two sources             25 ps     1.5 ps
==================================== ========= ==================================

Of the first stage, the port buffer and the 78 um wire to the clock gate take about 51 ps, and the gate
and OR3 about 54 ps. The wires from the pins to the gates must be routed on M6 or M7, since the trial
priced them as average signal wires, and the OR3 drives the root of the tree, so the layout sizes it to
OR3x4. The figures come from the tree trial recorded in ``runs/``.

Clock cells are SLVT, and clock wires use the upper layers.

Each macro clock pin is reached through its clock gate (Macro clocks). The 38 gates are taken out of the
register tree before it is built, and given a trunk of their own from the OR3: a root buffer beside it and
one buffer at the centre of the gates in each quarter of the die around it. The tree builder adds only the
buffer behind each gate, and each macro branch that arrives early on the latest macro pin is padded by
clock buffers in front of its gate, so that the macro pins arrive together (from release 1.4; the tree
builder's own macro tree of three levels spread them over 33 ps on the routed spare layout, and the late
macros took most of the macro input hold cells, ``runs/macro_tree.rst``). The macro pins must arrive ahead
of the registers so that the macro inputs, whose typical-only views need 50 ps of hold at FF too, meet hold
without delay cells. The offset is 40 ps at SS, bounded by the skew limit, which is read over all core_clk
sinks: registers and macro pins together stay within 80 ps at SS. The balanced trunk alone leads the
registers by about 28 ps at the tree stage's estimate (release 1.4), so the tree stage puts clock buffers
between the OR3 and the roots until the lead is nearest the offset; a step may pad either root or both, so
that the lead can move by the difference of two clock buffers, and each step keeps the estimated spread of
all sinks 16 ps under the skew limit, for the routed tree. A step is taken only if it brings the lead at
least 3 ps nearer the offset, since every pad delays all sinks of its tree by 15 to 27 ps out of the
tree's own budget. Ending the common clock path at the OR3 costs each macro input its CRPR credit below it,
1.6 ps at the median on the binding paths. On the release 1.3 layout:

==================================== ==================== ====================
Figure, SS unless named              Limit or budget      Release 1.3
==================================== ==================== ====================
Pin to mux output                    120 ps               69.1 ps
Tree, longest                        230 ps               218.6 ps
Insertion, pll_fast / pll_slow       350 ps               287.8 / 286.5 ps
Match of the two sources             25 ps                1.3 ps
Spread of all sinks                  80 ps                64.7 ps
Registers' own skew, SS / FF                              38.1 / 28.1 ps
Macro pins ahead of the registers    offset 40 ps         18.3 to 47.4 ps (15.1 to 37.0 at FF)
Pad buffers at the register root                          1 (BUFx4)
==================================== ==================== ====================

The pad spends the tree stage's budget, which is now 11 ps inside its 230 ps. ``make final-clock-report``
judges these figures at SS and gives them at FF, with each macro pin's lead, and ``make macro-gate-report``
gives each gate's arrival, its macro pin's arrival and the setup slack of its enable.

In shift, scan_clk passes the scan gate and reaches the four test muxes (the core OR3 and the rf, hclk
and dfab muxes), each over a branch of its own: a clock buffer beside the scan gate and pad buffers beside
the mux. The tree stage times shift at SS and FF in a session of its own and trims each branch to its
aim at FF, because hold binds there and the long branch to the north-west hclk mux does not scale with the
cells. The aims come from the hold report's estimate at global routing, which delays each tree in turn and
takes the delay of least total hold need, input ports and reverse crossings included. The rf and hclk
trees lead the core tree by about 9 and 16 ps at FF, and the pass-through registers are aimed at the
reference register from which dfab_in and dfab_out count in shift (10 ps before it on the release 1.3
layout, ``runs/scan_branches.rst``). No functional clock passes a branch: the wide and narrow figures moved by at
most 0.25 ps when the branches were added. ``make shift-clock-report`` gives each tree under scan_clk at
SS and FF.

Power
-----

Power is judged on the workload run: wide mode at SS, 2,048-point two-antenna symbols at 30.72 MS/s,
three symbols in 236.6 us. A symbol lasts about 78,900 core cycles, of which the engine needs 5,709. With
four butterfly units each bank macro port is accessed about 1,400 times a symbol by the transform and 100
to 200 times by the load or the readout, about 2% of the cycles. Each capture macro takes 512 writes and
512 reads a symbol (1.3%), and each twiddle macro about 5,600 reads (7%).

The macros' Liberty charges the internal power of each clock pin on every clock edge, accessed or not, and
each bank macro has two clock pins. In release 1.1, with the macros clocked on every edge, they drew
115.9 of the 187.0 mW, besides the specification's 55.0 mW of constant macro power (``runs/power.rst``).
With the macro clocks gated (Macro clocks), their own power should fall with the access rate, to about
2 mW for the bank macros, 0.2 mW for the capture macros and 0.5 mW for the twiddle macros, so the block
should draw about 77 to 81 mW, over a floor of about 71 mW set by the constant macro powers and the
logic. The release's target is at most 90 mW on the workload. ``make power-report`` breaks the sign-off
run's figure down by group, unit and macro.

Timing closure
--------------

Up to the clock tree, setup and hold are repaired in the wide mode at SS, where the period is shortest.
After global routing both are repaired in all six scenes together: wide, narrow and shift, each at SS and
FF. Hold binds at FF, where the paths are fastest and the macros' typical view still asks 50 ps. Release
1.3 removed most of the causes of hold padding at the clock structure and the chain order (Clock tree
budget), so that the layout holds 1,195 hold buffers and delay cells against 4,712 in release 1.2.1
(``runs/hold.rst``). What remains is:

- At FF, the pass-through ports, whose minimum delays are 0 against the mean clock arrival, in the
  functional modes, and in shift against the reference register, which dfab_in and dfab_out share.
- Macro inputs whose macro pin lies late within the macro tree.
- In shift, the crossings between trees under one scan_clk, which the scan branches leave small.
- Scan inputs of a chain's first flops and of neighbours on different leaves.

Right after the tree is built, and before the tree stage repairs hold, each domain's chains are ordered
anew by clock leaf: the leaves along a short path and the flops of a leaf in a row, cut into the same
chains with the same ports and lengths, and no chain ends on a synchronizer first stage. Neighbours then
share a leaf buffer wherever the cut allows, and the scan inputs need few cells.

The port budgets count from the register that at_mean_arrival picks as each clock's reference. The flow's
stages read each mode's SDC again once both corners and the wires are in, so that the pick sees them. Read
before the FF corner existed, it picked a scan_clk register 20 ps late at FF, and the input paths in shift
read up to 22 ps better than at sign-off (``runs/hold_step.rst``).

The repair may use the kit's HB1 to HB4 delay cells, which are barred from every other step, and keeps
12 ps of hold margin on global-route wires, since the routed wires came out 4 to 7 ps faster at FF. On the
extracted wires of the routed layout, each corner has a hold floor: its largest step from the flow's
extraction to the sign-off's, taken endpoint by endpoint over the 300 tightest of each scene, plus 2 ps.
The steps were up to 5.21 ps at FF and 9.34 ps at SS, on paths from input ports, because the sign-off
picks the reference register at each corner and the flow one for both. The floors are therefore 7.3 ps at
FF and 11.4 ps at SS, and the routed stage repairs again, aiming at 9.3 ps, while a scene is under its
floor. ``make hold-step`` measures the step on a layout against a sign-off run.

The scan_en tree is built at placement from the places of its 11,051 SE pins, since case analysis keeps
the net out of the functional modes' repair: leaves of at most 44 pins, then 16 and 4 buffers a driver.
The synchronizers of each PLL domain get a clock buffer of their own beside them, off the fixed wire
from the PLL port buffer to the clock gate. Every
port has its own buffer, placed at the port, and repair keeps 10% of the Liberty slew and load limits in
hand for the step to extracted wires.

The rows are filled, decaps first, before detailed routing, so that no fill cell meets a wire later. During
detailed routing an M5 blockage 0.1 um either side of each macro pin edge keeps vias off the pins: a via on
a pin comes within the spacing rule of the macro's own M4 supply stubs, which start 48 nm behind the edge.
The repair on the routed design routes its changed nets under the same blockages, and reroutes every net
that the router still reports.

Spare cells and metal revision
------------------------------

The layout holds spare cells and a metal revision cell, so that a functional change after tape-out can be
made in the metal layers alone, with the base layers of the signed-off layout kept.

Spare groups
~~~~~~~~~~~~

A stage after the scan swap (``flow/spare_cells.tcl``) places the spare groups as fixed cells, before
global placement and before the scan chains and the clock trees are built. It samples the logic area on a
2 um grid: the core less the macros and their 2 um halos. The pass-through columns count as logic area,
but take no group. Group centres are chosen from the open points, each at the point that brings the most
points within 16 um, until every point is reached, and a last pass drops every group whose points the
others already reach. A group's cells lie within about 1.2 um of its centre, so every standard cell of the
core lies within about 15 um of the nearest cell of a group.

Each group holds the kinds of cell that a hand change needs, of the masters that the netlist already
uses. The release 1.4.1 trial (``runs/eco_trial.rst``) found that its change needs no spare gate, so the
counts are those of a small hand change:

================== ========================== =========== ========================================
Kind               Cell                       Per group   Inputs
================== ========================== =========== ========================================
NAND2              NAND2x1_ASAP7_75t_R        2           tie-high
NOR2               NOR2x1_ASAP7_75t_R         1           tie-low
Inverter           INVx1_ASAP7_75t_R          2           tie-low
Buffer             BUFx2_ASAP7_75t_R          1           tie-low
AOI21              AOI21x1_ASAP7_75t_R        1           tie-high
OAI21              OAI21x1_ASAP7_75t_R        1           tie-low
XOR2               XOR2x2_ASAP7_75t_R         1           tie-low
AO22 (multiplexer  AO22x1_ASAP7_75t_R         1           tie-high
with an inverter)
Delay cell         HB1xp67_ASAP7_75t_R        1           tie-low
Tie-high, tie-low  TIEHIx1, TIELOx1 (R)       1 each
Clock gate         ICGx2_ASAP7_75t_SL         1 a domain  ENA tie-low, SE scan_en
Scan flop          SDFHx1_ASAP7_75t_R         2 a domain  D tie-low, SE scan_en, SI on the chain
================== ========================== =========== ========================================

Every group has a core_clk pair. Groups in the north band, where the AHB registers sit, also have an hclk
pair, and groups in the south-west box beside the RF pins an rf_clk pair. Each pair's gate takes its clock
from the domain's mux output, so it is a sink of that domain's tree, and a leaf buffer behind the gate
drives the two flops. The gate opens only in shift, so the pair's clock does not toggle in the functional
modes. The spare flops are stitched into their domain's chains like any other flop, so a flop that a
change takes stays testable.

The spare cells are named ``spare_g<group>_<kind>`` and are dont_touch from their stage on, so no repair,
resizing or removal of unloaded cells reaches them. The scan stitch, the scan_en tree and the clock tree
open them only while they wire the spares' scan and clock pins. The tie nets are dont_touch too. The hold
cell count leaves the spare delay cells out, and the clock report counts the core_clk gates among the
sinks of its skew.

The sign-off configuration declares the spares as inserted at layout: equiv and rtl compare the design
with scan_en at 0, where the gates stay shut and no spare output is read, and with every scan input held
at 0, which is unused there. The structure check finds no constant output on the spares, whose outputs
have no load, so no allowance is listed for them. ``make spare-report`` measures the groups on a layout.

Metal revision
~~~~~~~~~~~~~~

REVISION.METAL (offset 0x034, see the interface) comes from ``dfe_metal_revision``: for each of its four
bits a tie-high and a tie-low (TIEHIx1_ASAP7_75t_R and TIELOx1_ASAP7_75t_R), with the register's read
input joined to one of them as the parameter METAL_REVISION gives. Synthesis keeps both cells of every bit
(set_dont_touch in the synthesis script), the scan swap's removal of unloaded tie cells passes them by and
marks them dont_touch, and the spare stage places each bit's pair side by side in one row at the north
edge, below the AHB read-data pins. A metal-only revision moves a bit's join from one cell of its pair to
the other. ``make revision-check`` finds both cells of every bit on the final layout, one join each, the
value that the RTL gives, and the pairs side by side.

Metal-only change
~~~~~~~~~~~~~~~~~

A release made in metal alone starts from the final DEF of the release before it, kept compressed in
``eco/`` with its sha256, and not from the flow. The Makefile's ``ECO_BASE`` names that folder and
``ECO_CHANGES`` the change list; with ``ECO_BASE`` set, the final layout comes from the ECO stage in place
of the flow's final stage, and ``make`` rebuilds it from the committed files:

1. The start DEF is unpacked and compared with its recorded sha256, and the stage stops if they differ
   (``flow/eco_start_check.sh``, with a self-test on a spoiled DEF and a spoiled hash).
2. Each ``rejoin`` of the change list moves a routed net from one cell pin to the open pin beside it, by
   moving the net's V1 cut and the M2 stub that meets it, and changes no other wire
   (``flow/eco_rejoin.py``). This is how a metal revision bit moves its join.
3. ``disconnect``, ``connect`` and ``spare`` lines change the netlist, with each new gate taken from the
   nearest free spare of its kind, and the router then routes the changed nets again on M2 to M7. Timing
   is repaired only by routing and by spare buffers and delay cells named in the list; the stage adds,
   removes, resizes and moves no cell and stops on any router violation or timing miss.

The layout's own checks then run on the changed layout. The checks of the placed and tree stages, which
the start layout's release run passed, give way to the start's hash check and ``make mask-list``, which
XORs every GDS layer of the start and final layouts and fails if any layer below V1 differs.
``make rebuild-check`` rebuilds the start layout from its release commit and compares the DEF's sha256.

Release 1.4.1 rejoins REVISION bit 0 from its tie-low to its tie-high. The RTL of release 1.4 already gives
the two CTRL.ENABLE outcomes that the release states (see the interface, Where requests meet), so the
change needs no spare gate.

RTL freeze
----------

The RTL is frozen at commit 80392c2, which removed a false loop in the FFT crossbar that the sign-off
rtl check reported. Later RTL changes need a reason from a report, a review or a failing test. The changes
since are the macro clock gates of release 1.2 (commit c7821ee), whose reason is the power report of
release 1.1, and the REVISION register of release 1.4 (commit 8e793af). A layout that is changed in metal
after tape-out must tell software which revision it is, and the metal revision cell behind REVISION gives
that value a place in the metal layers (Spare cells and metal revision). Release 1.4.1 sets
METAL_REVISION to 1 (commit 6cb9678), the smallest RTL change that gives that release's outcomes, since
the RTL of release 1.4 already reads FREQ_CORR as 0 from the cycle after a clearing commit and drops a
pending or computing step or correction at the stop (``runs/eco_trial.rst``).

Release 1.5 mends six faults at the ports, each shown by a bench case that fails on the RTL of release
1.4.1 and passes on the mended RTL (``runs/release_1_5.rst``):

=================================================== ================================== ================
Fault                                               Bench case                         Commit
=================================================== ================================== ================
Window backoff limited to CP short, not one less    backoff_clamp                      0e1923a
Timing error compared with 0, not with the turn     tracking, stop_pending,            2156885
that the backoff gives                              window_hold
LOOP and TRS_CINIT taken at readout, not at the     loop_commit                        45e11fc
transform start
CTRL.ENABLE cleared and set between two boundaries  reenable_partway                   11f67e6
Correction computed during an rf restart kept from  reset_correction                   d312c9f
the NCO
hresetn against a commit in flight                  bus_reset_commit                   c8fff89
=================================================== ================================== ================

The new layout is made on all layers, so METAL_REVISION returns to 0 (commit c57eaee).

Release 1.6 mends two faults at the ports of release 1.5, shown by bench cases that fail on the RTL of
release 1.5 and pass on the mended RTL (``runs/release_1_6.rst``). One change mends both: each descriptor
held in the core carries sticky stopped and restarted marks in place of the one-bit epoch.

=================================================== ================================== ================
Fault                                               Bench case                         Commit
=================================================== ================================== ================
TRS symbols of the run before a clearing commit     reenable_readout,                  002624b
give an update after CTRL.ENABLE is set again       reenable_readout_run
An update measured before two rf restarts is taken  double_restart                     002624b
as current, with its step and LATE_UPDATE
=================================================== ================================== ================

Release 1.7 mends one more fault of the same cause, shown by bench cases that fail on the RTL of release 1.6
and pass on the mended RTL (``runs/release_1_7.rst``). Every descriptor held in the core now takes the
stopped mark in each cycle in which the committed ``CTRL.ENABLE`` is 0, so every way in which the loop can
start again after the enable has been 0 finds the earlier run's symbols stopped.

=================================================== ================================== ================
Fault                                               Bench case                         Commit
=================================================== ================================== ================
TRS symbols of the run before a clearing commit     reenable_rf_reset,                 538ebfd
give an update when an rf reset restarts the loop   rf_reset_reenable
while the enable is 0, or holds it while the
enable is cleared and set
=================================================== ================================== ================

Releases
--------

Each release is named by its design commit, the commit that its release run was made from. A release's
figures come from one ``make signoff`` on a fresh clone of that commit with an empty build folder, and the
README lists them.

Release 1.7 is the design of commit 78ba67a, and is not signed off: its run gave SIGNOFF OPEN on the
sign-off timer's fault in shift alone, with every own check passed. It mends one fault at the ports of
release 1.6 (RTL freeze) on a new layout on all layers, with METAL_REVISION 0, and its tree stage takes a
root padding step of the macro tree only if it gains 3 ps of lead (Clock tree budget).

Release 1.6 is the design of commit b938e0b, and is not signed off: its run gave SIGNOFF OPEN on the
sign-off timer's fault in shift alone, with every own check passed. It mends two faults at the ports of
release 1.5 (RTL freeze) on a new layout on all layers, with METAL_REVISION 0.

Release 1.5 is the design of commit 6d738a1, and is not signed off: its run gave SIGNOFF OPEN on the
sign-off timer's fault in shift alone, with every own check passed. It mends six faults at the ports of
release 1.4.1 (RTL freeze) on a new layout on all layers, with the spare groups and metal revision cell of
release 1.4 and METAL_REVISION 0. The metal-only stage of release 1.4.1 stays in the tree and runs at
commit 66d1508.

Release 1.4.1 is the design of commit 66d1508, and is not signed off: its run gave SIGNOFF OPEN on the
frozen check's M1 item, which counts the moved V1 cut as an M1 change while the M1 mask is unchanged, and on
the timer fault of release 1.4. It is the release 1.4 layout with REVISION bit 0 rejoined in V1 and M2
(Metal-only change), with METAL_REVISION 1 and the CTRL.ENABLE outcomes defined in the interface.

Release 1.4 is the design of commit ea81e2a, and is not signed off: its run gave SIGNOFF OPEN on the
sign-off timer's fault in shift alone (Spare cells and metal revision), and one own check, the hand-off
read-back, missed by 0.2 ps. It adds the spare groups and the metal revision register to release 1.3,
gives the macro clock gates a trunk of their own (Clock tree budget), and holds 1,279 hold buffers and
delay cells at 75.9 mW on the workload. Its final DEF is kept in ``eco/release_1_4`` as the start of the
metal-only release 1.4.1.

Release 1.3 is the design of commit c437178, and is signed off. It keeps the RTL, the netlist, the pins and
every margin of release 1.2.1, and removes the causes of most hold padding (Clock tree budget, Timing
closure): 1,195 hold buffers and delay cells against 4,712, at 75.3 mW on the workload.

Release 1.2.1 is the design of commit 4e12aea, and is signed off. It has the RTL, netlist and layout of
release 1.2, with every pin placed from the pin file of release 1.2, so its final DEF differs only in the
placement status of 292 pins. It adds the macro clock check in an extra bench and on the netlists, bench
run reenable and the DRC window count.

Release 1.2 is the design of commit 51ee1b5, and is signed off. It gates every macro clock pin (Macro
clocks), which took the workload's power from 187.0 to 74.9 mW. Its RTL differs from the frozen RTL only
in the three macro wrappers. It keeps the outline, power grid and routing layers of release 1.1, with the
outline now a setting of the floorplan, and the pin placer moved some pins along their edges (see the pin
order).

Release 1.1 is the design of commit dbbc1d7, and is signed off. It routes signals on M2 to M7 (see Power
grid), and has the same RTL, synthesized netlist, placement and clock tree as release 1.0.

Release 1.0 is the design of commit 476530f. Its sign-off run failed drc alone, on two markers of the V0
width rule where the router's M1 wires crossed cell pins.
