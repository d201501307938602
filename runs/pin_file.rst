Pins held by the pin file
=========================

Release 1.2 had its pins placed anew by the pin placer, which moved 257 of them along their edges for the
gated netlist. From commit 8b49cc5 the floorplan places every signal pin from the pin file
(``constraints/pins.csv``) instead, and the pin placer no longer runs. The file was written by ``make
pin-file PIN_COMMIT=51ee1b5`` from the final layout of the release 1.2 run, whose DEF has the sha256 prefix
283e7aaba789c8c6. It has 870 rows: 187 pins on the north edge, 105 on the south edge, 290 on the west edge
and 288 on the east edge. The pin order page generated from it has the same table as the page of release
1.2, and only its opening paragraph changed.

Stops on a spoiled pin file
---------------------------

``make pin-file-selftest`` runs the floorplan stage on four spoiled copies of the file, each in a scratch
folder, and requires that the stage stops with the message given and writes no floorplan:

.. code-block:: text

   selftest: missing stopped: floorplan: ERROR pin file: port test_mode has no row
   selftest: unknown stopped: floorplan: ERROR pin file: line 877 names spare_in, which is no port of walpolar_dfe
   selftest: overlap stopped: floorplan: ERROR pin file: el_ready and el_valid overlap on M5
   selftest: track stopped: floorplan: ERROR pin file: el_valid at 77.832, 159.258 um is off the M5 tracks
   4 passed, 0 failed

The floorplan also stops on a pin listed twice, a pin whose direction differs from its port's, a pin that
does not reach the edge that its row names, and a layer that runs across the edge. These were not run on
spoiled copies. After placing, the stage compares each pin's shape with its row and stops on any
difference.

``make pin-order-selftest`` runs the pin order check on six spoiled inputs and sees it fail on each: a pin
moved by 1 nm, a pin on another layer, a wider pin shape, two bits swapped, a pin missing from the layout,
and a bus step changed in the page.

Rebuilt layout against release 1.2
----------------------------------

``make final THREADS=8`` on commit d66a0f9, with the stages from synthesis on rebuilt in the working
folder, took 7.5 minutes. The synthesized netlist is byte-for-byte that of the release 1.2 run (sha256
prefix a3fc715ae70684b5). The final DEF differs from the release 1.2 run's in 292 lines of its 1,518,568,
all in the PINS section:

.. code-block:: text

   <         + PLACED ( 77820 159258 ) N ;
   >         + FIXED ( 77820 159258 ) N ;

These are the 292 pins that the pin placer had placed, which release 1.2 left with the status PLACED.
``place_pin`` gives a pin the status FIXED, as it did for the 578 PLL and pass-through pins in release
1.2. Every pin has the position, layer and shape of release 1.2, and every other line of the DEF is equal,
so the placement, clock tree, routing and hold cells are those of release 1.2. The GDS is equal to the
release 1.2 run's except for the time stamps in its 265 library and structure headers. The pin order
check of the rebuilt layout passes:

.. code-block:: text

   pin order check: PASS, 870 pins of the layout and the page agree with the pin file in name, direction, edge, layer, position and shape

The flow's own slack on the final layout equals release 1.2's (+9.2 ps setup, wide SS; +6.3 ps hold,
shift FF). The release 1.2.1 run rebuilt the same final DEF (sha256 prefix 7f3f0c454d002eed) from a fresh
clone of commit 4e12aea, and its pin order check passed on all 870 pins. Its sign-off figures equal those
of release 1.2.
