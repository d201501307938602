# Release 1.4.1 change list, applied by flow/eco.tcl to the final layout of release 1.4
#
# disconnect PIN                 take PIN off its net
# connect PIN DRIVER             put PIN on the net of DRIVER (a pin, or LABEL/PIN of a spare taken earlier)
# spare LABEL KIND NEAR          take the nearest free spare cell of KIND (nand2, nor2, inv, buf, aoi21,
#                                oai21, xor2, ao22, delay) to the cell NEAR
#
# The RTL of release 1.4 already gives both CTRL.ENABLE outcomes of the release, so the change needs no
# spare gate. REVISION.METAL goes from 0 to 1: bit 0 of the metal revision cell moves its one load from
# the tie-low to the tie-high beside it.

disconnect _3764_/A
connect _3764_/A u_ahb_regs/u_revision/g_bit[0].u_high/H
