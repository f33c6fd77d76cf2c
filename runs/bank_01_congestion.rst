.. ---------------------------------------------------------------------------
.. bank_01_congestion.rst
.. Bank global route at the first floorplan
.. ---------------------------------------------------------------------------

=====================================
Bank Global Route at 133 x 61 um Core
=====================================

1. Result
=========

The bank reached the clock tree at 56.1 % starting utilization on a core of
133.056 x 60.75 um, and global routing then failed with an overflow of 4,930
tracks on M2 to M5. The router's summary named the cause.

.. code-block:: text

   Total     731529   347819   47.55%   9 / 7 / 4930
   [WARNING GRT-9012] 20% of the die asks for more than detailed routing can
   fill, up to 152% near (74.1, 23.9) um.
   [WARNING GRT-1285] 890 nets must cross the edge of the area from (0.0, 0.0)
   to (98.6, 62.9) um, but at these settings the router counts 740 tracks
   across it, so the route can't finish.

2. Cause
========

The SRAMs obstruct M1 to M4 over their whole outline, so a row of them leaves
no horizontal track over 34 um of the block height. Every east-west wire must
pass through the logic strip below the row, which was 27 um high. A count of
the nets whose pins lie on both sides of a vertical line at x = 74 um gave
1,144, and most of them are read data of the far SRAMs on their way to the
8:1 read mux (about 320), write data on its way to the collars, and the
bucket pointer selects. A congestion map showed the overflow as horizontal
demand in the strip from x = 70 to 110 um and as vertical demand at the
mouths of the two middle pin channels. The cell density of the strip was
about 50 % everywhere, so a lower placement density would not have freed
tracks.

3. Fix
======

The core was made narrower and taller at the same area. The pin channels
went from 16.5 to 10.8 um, the core from 133.056 x 60.75 to 110.106 x 73.71
um, and the logic strip from 27 to 39 um. A channel of 10.8 um still carries
its 290 pin wires, because they can also drop to the logic on M5 over the
SRAMs. A second shape with 13 um channels (118.7 x 68.3 um, which would have
kept the bank 70 um high) was also routed globally and left 634 tracks of
overflow with 4.9 % of the die above capacity, so it was not taken.

The following table compares the two runs. Timing is taken after the clock
tree, because the failed run has none at global route.

.. table:: Bank before and after the floorplan change

   ============================== ================ ================
   Figure                          133 x 61 um      110 x 74 um
   ============================== ================ ================
   overflow (tracks)               4,930            71
   die above capacity              19.5 %           1.5 %
   wire demand (gcell tracks)      347,819          271,536
   setup WNS at the tree (ps)      +5.4             +5.3
   hold WNS at the tree (ps)       +9.9             +10.0
   cells at the tree               19,415           19,248
   ============================== ================ ================

The 71 tracks that remain exceed the router's adjusted capacity only, and the
router reports free tracks on every one of those edges.
