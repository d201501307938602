Mode-switch netlist simulation
==============================

The run ``switch100`` drives 12 symbols at 100 MS/s: four of 512 points on pll_slow, a commit to a
2,048-point part for four symbols on pll_fast, and a commit back to 512 points for the last four. The
readout takes 240 to 456 elements a symbol, inside the rate table of the design plan, with el_ready held
low for 32 cycles at each symbol's first word and 10% of the other cycles at random. ``make mode-switch``
runs it on the final netlist in the four-state simulator with ``tb/netlist_run.sh``, which names the net
of the core_clk mux select to the bench so that each switch is timed from the select change, as the plan
defines it. The bench alone times a switch at core_clk_out only.

Figures
-------

Every run gave the same figures. The netlists were those of the global routing and final stages of four
layouts before the power grid change, the final netlist of commit e701188 (3,424 s), the final netlist
of commit 476530f, the release 1.0 layout, in its clean-checkout ``make signoff`` (``make mode-switch``,
3,183 s; its self-test passed in 460 s), and the final netlist of commit 55d46c2, the release 1.1 layout,
in its clean-checkout ``make signoff`` (2,570 s; self-test 364 s):

================================================= ==================== ===========
Figure                                            Limit                Measured
================================================= ==================== ===========
Longest switch, from the select change            28,935 ps            9,764 ps
Longest gap, last old edge to first new edge      (reported)           7,051 ps
Shortest core_clk_out phase, high and low         at least 452 ps      452 ps
Peak fill of the capture buffer                   1,024 sample times   512
Symbols exact against the model                   all                  12 of 12
Element words compared                            all                  3,528
================================================= ==================== ===========

The shortest phase is half a pll_fast period, the glitch-free mux's own minimum. A run takes about 55
minutes on one core in the four-state simulator. A Verilator build of the netlist took an hour by itself
and the run 31 minutes more, so the four-state simulator is used.

Self-test
---------

``make mode-switch-selftest`` replaces, in a copy of the netlist, the second stage of the synchronizer
that brings the slow gate's state to the fast side with an inverter. The fast gate then opens one pll_fast
edge after the slow gate closes, and the bench stops with "core_clk_out low pulse of 0.237 ns" at
28.655 us. The target passes only on that failure.

Not checked
-----------

The simulation has no cell delays, so the pulse check sees the mux's logic, not its timing; the hold and
setup of the mux synchronizers are the sign-off timing's. Only this one bypass is caught: a bypass on the
slow side still leaves 1.356 ns low, and bypassing only the select synchronizers changes no phase.
