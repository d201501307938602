scan_en tree
============

The whole sign-off run on the layout of commit e701188 failed electrical on 40 pins up to 46 ps over the
320 ps slew limit at SS. Three repairs on the flow's side left the misses on the scan_en tree (runs.csv rows
signoff_electrical, signoff_case_ports and signoff_x8_tree), because every scene held scan_en constant.

Cause
-----

scan_en was held at 0 in wide and narrow and at 1 in shift, so no scene timed its net and no repair saw it.
The tree that reached the SE pins had been grown by the placer's repair before the chains were stitched:
596 buffers and inverters in 12 levels, with arrivals spread over 1 ns. In a scan test the enable changes
between shift and capture on scan_clk edges, so in shift it is a data input like the other ports there.

Fix
---

The shift constraints now leave scan_en free and time it as an input against scan_clk with the budget of
the other shift ports (3 ns, minimum 0); the sign-off configuration lists it with them. The placement
stage takes out the buffers that earlier repair hung on scan_en and builds a tree from the places of the
11,051 SE pins: leaves of at most 44 pins, found by splitting the pins at the median of their wider spread,
then 16 and 4 buffers a driver, and a BUFx16f beside the port. Repair after global routing then sees the
tree in the shift scenes, where it resized and rebuffered part of it.

The first build of the tree named each buffer like its net. The sign-off extraction then left all 277 tree
nets without parasitics (parasitics failed in the --only run of that layout), so the buffers now take names
of their own (``scan_en_buffer_*``) beside the nets (``scan_en_tree_*``).

Results
-------

``flow/enable_report.tcl`` walks the tree from the port on the final layout, reads the flow's extraction at
one corner (``make enable-report``) and reports the worst slew on the tree's pins and the late arrival at the sinks in shift.

=============================== ========================== ==========================
Figure                          Before (e701188)           After (476530f)
=============================== ========================== ==========================
Buffers and levels              596 in 12 (BUF and INV)    284 in 6 (BUF)
Worst slew, SS                  329.1 ps                   268.3 ps
Worst slew, FF                  166.4 ps                   182.1 ps
Arrival spread at SE pins, SS   1,055.4 ps                 339.2 ps
Arrival spread at SE pins, FF   516.9 ps                   176.7 ps
Worst hold at SE pins, FF       not timed                  +91.8 ps
=============================== ========================== ==========================

The after column is the final layout of commit 476530f, the release candidate, and its sign-off figures
are in ``runs/signoff_excerpts.rst``. The same tree on the layout before the PLL synchronizers got their
own clock buffers (commit d89c132) had 298 buffers, 251.3 ps and 155.8 ps of worst slew. Repair left the
root as a BUFx2 and split some leaves, so the tree has six levels rather than the four that were planned.
The worst slew is at a rotator flop whose leaf also serves pass-through flops on the west edge.

With signals on M2 to M7 (commit 55d46c2, ``runs/routing_layers.rst``) the same tree of 284 buffers in 6
levels reads 256.9 ps of worst slew at SS and 156.3 ps at FF, an arrival spread of 340.5 ps at SS and
174.1 ps at FF, and +88.9 ps of worst hold at the SE pins at FF.

Leaving scan_en free in shift also times the capture paths under scan_clk. Their hold across trees adds
to the delay cells of the shift crossings (``runs/hold.rst``).
