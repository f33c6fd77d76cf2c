.. ---------------------------------------------------------------------------
.. bank_04_final.rst
.. Bank routed at 56.1 % starting utilization
.. ---------------------------------------------------------------------------

==========================================
Bank Routed at 56.1 % Starting Utilization
==========================================

1. Result
=========

The bank was built from synthesis to the GDS and its abstract views on a core
of 110.106 x 75.33 um (die 112.05 x 77.49 um), at 56.1 % starting
utilization with signal routing on M2 to M5. Detailed routing closed with no
fault, and the final report met setup and hold at both corners.

.. code-block:: text

   Total     746575   278101   37.25%   4 / 4 / 166
   [INFO GRT-9010] 148 gcell edges exceed the adjusted capacity by 154
   tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.

The following table gives the figures of each stage at the slow corner, and
hold at the fast corner. The final stage is timed on extracted parasitics.

.. table:: Bank by stage

   ================== ========= ========= ========= ========= ========
   Stage              setup WNS hold WNS  cells     cell area util.
                      (ps)      (ps)                (um2)     (%)
   ================== ========= ========= ========= ========= ========
   placement          +32.9     +0.1      18,686    2,563.4   58.0
   clock tree         +6.5      +10.0     19,798    2,702.2   59.7
   final              +30.3     +10.4     20,178    2,746.4   60.2
   ================== ========= ========= ========= ========= ========

Hold repair put in 781 buffers after the clock tree and 377 after global
routing. The total wire length is 159,521 um.

2. Sign-off Groups
==================

The sign-off command was run on the final DEF for the groups of slack,
electrical rules, placement, macros, the power grid, routing and clocks. All
seven passed. Its timing covers the modes func, mbist and shift at the slow and
fast corners with OCV, and it reads the SRAM paths as estimates because the
SRAM has a typical view only.

.. table:: Sign-off groups of the routed bank

   ============ ======== ========================================
   Group        Result   Figures
   ============ ======== ========================================
   slack        pass     setup +30.6 ps, hold +10.6 ps
   electrical   pass     19 of 19 items
   placement    pass     4 of 4 items
   macros       pass     7 of 7 items
   grid         pass     7 of 7 items
   routing      pass     5 of 5 items, 159,520 um of wire
   clocks       pass     slew 27.5 ps, skew 29.5 ps, port skew 17.8 ps
   ============ ======== ========================================

The mean clock arrival at the registers is 271 ps at the slow corner. IR
drop, antennas, DRC and LVS were not run on this database.
