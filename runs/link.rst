Element link against core_clk_out
=================================

The modem clocks its link registers from core_clk_out, so the locked limits now count the link budgets
from that pin. The constraints had timed the link against the mean arrival of core_clk at the registers,
which is optimistic for hold at the modem, and for the el_ready round trip, by the delay from that mean
to the core_clk_out pin.

Fix
---

``constraints/link.sdc`` now times el_valid, el_data and el_tag (450 ps out, minimum 0) and el_ready
(400 ps in, minimum 0) against core_clk_out, the generated clock on the output port, with no reference
pin. core_clk_out takes the uncertainty of the core clock of its mode (27.1 ps of setup in wide, 54.3 ps
in narrow, 8 ps of hold). The link registers and the tap of core_clk_out were left where they were, since
the round trip meets in both modes at both corners.

Results
-------

``flow/link_report.tcl`` times the link on the final layout with the flow's extraction, one mode and
corner in each session (``make link-report``), and writes the worst paths to ``build/flow/final/link``.
The table is from the layout of commit 55d46c2, the first with signals on M2 to M7
(``runs/routing_layers.rst``). Slack is in ps; the core_clk_out arrival is at the port, from the PLL
pin's edge.

====== ====== ============== ============= ============== ============ =================
Mode   Corner el_ready setup el_ready hold outputs setup  outputs hold core_clk_out at
                                                                       the port
====== ====== ============== ============= ============== ============ =================
wide   SS     +70.2          +136.7        +128.9         +87.6        291.9 ps
wide   FF     +252.4         +61.3         +280.2         +41.5        180.6 ps
narrow SS     +947.3         +136.7        +1,006.0       +87.6        290.9 ps
narrow FF     +1,129.5       +61.3         +1,157.3       +41.5        179.9 ps
====== ====== ============== ============= ============== ============ =================

The worst el_ready path in wide at SS goes to the demapper's skid buffer
(``u_demapper/skid_data[5][4]``): core_clk_out at the port at 291.9 ps, 400 ps of budget, 11.7 ps to
the port, and the capture register clocked at 1,117.7 ps after the next edge, 70.2 ps to spare. The
worst hold of the offered words at FF is ``el_data[6]``: its register is clocked at 134.5 ps and the word
reaches the port at 223.2 ps, against core_clk_out at 180.6 ps, 41.5 ps to spare.

The layout of commit 476530f (release 1.0), with signals on M1 to M7, gave +44.9 ps for el_ready at SS
and +38.7 ps for the output hold at FF, with core_clk_out at 293.9 ps (SS) and 183.3 ps (FF).

The sign-off command takes the budget against the forwarded clock: its slack and sdc checks read these
constraints in the release run (``runs/signoff_excerpts.rst``).
