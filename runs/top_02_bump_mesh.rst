.. ---------------------------------------------------------------------------
.. top_02_bump_mesh.rst
.. Top on routed partitions with a mesh on the bump grid
.. ---------------------------------------------------------------------------

=====================================================
Top on Routed Partitions with a Mesh on the Bump Grid
=====================================================

1. Changes
==========

The routed partitions came with a new bank outline of 112.05 x 77.49 um, in
place of 135 x 62.91 um. Placed from the west as before, the banks would
have left 50 um between the apply engine and the east edge. The partitions
are now packed against an east column of 4.32 um with channels of 8.1 um,
and the west column takes the rest (60 um). The channel check passes on
every channel.

.. code-block:: text

   PASS u_apply / u_bank1 vertical channel 8.094 um
   PASS u_bank0 / u_bank2 horizontal channel 8.136 um
   PASS u_apply / core E edge channel 4.320 um
   10 passed, 0 failed

The M8 and M9 mesh was redrawn at the widest strap that the layers allow
(2.0 um) on a pair pitch of 6.25 um, which divides the 25 um bump grid, so
that every bump has straps of its rail under its pad.

2. Result
=========

Global routing left one gcell over capacity, in the corner of u_bank3 next
to both channels. Each via stack from a bank M5 strap to the 2 um M8 straps
filled the strap width with cuts, so about 30 M6 tracks were closed at every
M5 strap under every M8 strap, and the M6 routes over the banks had to pass
between them.

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:2 usage:3 congestion:1
       bbox = (290.1300, 75.2400) - (290.7000, 75.8100) on Layer -
   Total          4292453        226824            5.28%             1 /  0 /  3

Detailed routing still closed with no fault, and the final stage met setup
(+52.7 ps at the slow corner) and hold (+9.4 ps at the fast corner).

3. Fix
======

The stacks into the partitions were cut to four rows of vias (the bank) and
four columns (the apply engine). The next run is recorded in Via Stacks Cut
to Four Rows.
