.. ---------------------------------------------------------------------------
.. top_01_first_pass.rst
.. First pass of the top through the final stage
.. ---------------------------------------------------------------------------

==============================================
First Pass of the Top Through the Final Stage
==============================================

1. Result
=========

The top was taken from synthesis to the final stage on the clock tree
abstracts of an earlier partition build (banks of 135 x 62.91 um) and the
first power mesh (M8 and M9 straps of 1.6 um at a pitch of 21.6 um). The
partitions had no GDS yet, so the merged GDS holds them as empty cells.
Global routing ended without overflow and detailed routing without a fault.

.. code-block:: text

   [INFO CTS-0901]  Latency 218.7 - 530.9 ps, skew 312.2 ps, largest slew at a register 37.3 ps
   Total          4438548        226973            5.11%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

The following table gives the timing at the clock tree, at the slow corner
for setup and the fast corner for hold.

.. table:: First pass at the clock tree

   ==================== ========= ========= ======== ========= ========
   Stage                setup WNS hold WNS  cells    cell area util.
                        (ps)      (ps)               (um2)     (%)
   ==================== ========= ========= ======== ========= ========
   placement            +120.8    +9.2      13,661   1,352.7   68.9
   clock tree           +80.5     +10.0     13,972   1,398.1   68.9
   ==================== ========= ========= ======== ========= ========

2. Power Grid
=============

The static drop of the mesh was estimated with the grid analysis of the
layout tool at the typical corner (0.7 V), fed at the bumps of the
integration notes. The partitions have no power of their own in their
abstracts, so each was given an estimate as an instance power. The
following table gives the estimate, which holds for MBIST, when every SRAM
is accessed in every cycle.

.. table:: Power estimate for the IR analysis

   ============== ============ ==============================================
   Instance       Power (mW)   Basis
   ============== ============ ==============================================
   each bank      41.2         logic 9.0 (routed bank at an activity of 0.1),
                               and 8 SRAMs of 2.52 (one clock edge pair per
                               cycle from the Liberty) plus 1.5
   apply engine   16.5         routed engine at an activity of 0.1
   top cells      4.1          top at an activity of 0.1
   total          185.4
   ============== ============ ==============================================

Six bumps of each rail had no strap of their rail under the pad, because
the 21.6 um strap pitch does not divide the 50 um bump pitch, and the drop
read 13.3 % on VDD and 19.9 % on VSS. The mesh was therefore redrawn on the
bump grid.

3. Not Checked
==============

The final stage had no timing report yet, and the sign-off command was not
run on this database.
