# Release 1.4.1 change list, applied to the final layout of release 1.4
#
# rejoin PIN NEW                 move a routed net from PIN to the open pin NEW beside it, by moving its V1
#                                cut and M2 stub (flow/eco_rejoin.py), with no other wire changed
# disconnect PIN                 take PIN off its net
# connect PIN DRIVER             put PIN on the net of DRIVER (a pin, or LABEL/PIN of a spare taken earlier)
# spare LABEL KIND NEAR          take the nearest free spare cell of KIND (nand2, nor2, inv, buf, aoi21,
#                                oai21, xor2, ao22, delay) to the cell NEAR
#
# The router routes again the nets that disconnect and connect change. The RTL of release 1.4 already
# gives both CTRL.ENABLE outcomes of the release, so the change needs no spare gate. REVISION.METAL goes
# from 0 to 1: bit 0 of the metal revision cell moves its join from the tie-low to the tie-high beside it.

rejoin u_ahb_regs/u_revision/g_bit[0].u_low/L u_ahb_regs/u_revision/g_bit[0].u_high/H
