First synthesis and the butterfly count
=======================================

The first synthesis of the full design was run twice, once with each legal value of NUM_BFU, from the RTL
of commit 917d7ac with the top-level parameter added (commit 932e678). Both runs used the SS libraries of
RVT, LVT and SLVT, the wide mode's constraints, registers kept as written and the kit ICG for enabled
registers, on 4 threads each (``SYNTH_PARAMETERS=NUM_BFU=2`` and ``NUM_BFU=4``, output in
``build/synth_trial/``).

============================= ============= =============
Figure                        NUM_BFU = 2   NUM_BFU = 4
============================= ============= =============
Cells, macros included        41,980        50,966
Cells without buffers, ties   41,932        50,904
Registers                     9,918         10,823
Cells of u_fft                12,773        21,456
Cell area with macros (um2)   14,057        15,278
Worst path after synthesis    +2.4 ps       -4.6 ps
2,048-point transform         11,271 cycles 5,709 cycles
============================= ============= =============

The worst path is the synthesis tool's own estimate, with ideal clocks and wires by fan-out, over the paths
it lists by module. With four units it lies in the product stage of a butterfly unit, and the path from the
core reset synchronizer to el_valid misses its output budget by 14 ps.

The planned size is about 50,000 cells. Four butterfly units land 966 cells above it and two units 8,020
cells below it, so the top sets ``NUM_BFU = 4``. Nothing was added to or taken from the design to reach the
size. With four units the transform takes half the cycles, so the rate table of the plan gives a far
larger readout load at every rate, and the capture buffer peaks at 510 sample times in the bench's run at
100 MS/s (run rate100), where two units would have reached about 1,013.

The tracking unit takes 8,243 cells, of which about 2,300 hold the 18 group sums of the first TRS symbol for
both antennas (the design review's case R8).
