Release 1.4 start layout
========================

This folder holds the final layout of release 1.4 (commit ea81e2a), the start of every metal-only release
made on it. ``make eco-start`` wrote all four files from that release's build; none is edited by hand.

================================ ====================================================================
File                             Content
================================ ====================================================================
``walpolar_dfe.def.gz``          final DEF, compressed with ``gzip -n -9``
``walpolar_dfe.def.sha256``      sha256 of the uncompressed DEF, which the ECO stage checks
``chains.txt``                   scan chain record, written by the chain order of the clock tree stage
``spare_groups.tsv``             spare groups, written by the spare cell stage
================================ ====================================================================

The DEF's sha256 is dec02f7d7c3fc9067984cc36da99f994424b48b1629e0037e9f4a5a2dc5b82ed. ``make rebuild-check``
rebuilds the layout from commit ea81e2a and compares it with this hash.
