.. ---------------------------------------------------------------------------
.. top_06_final.rst
.. Top on the latest partition views
.. ---------------------------------------------------------------------------

=================================
Top on the Latest Partition Views
=================================

1. Result
=========

The top was rebuilt from synthesis to the GDS on the partition views and GDS
of the runs bank_06_hold and apply_02_hold. Global routing
ended without overflow, detailed routing closed with no fault, and the GDS
holds both partitions merged, with the SRAMs as empty cells.

.. code-block:: text

   [INFO CTS-0901]  Latency 204.4 - 495.1 ps, skew 290.7 ps, largest slew at a register 36.6 ps
   Total          4341185        219535            5.06%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

The following table gives the figures of each stage at the slow corner, and
hold at the fast corner. The final stage is timed on extracted parasitics.

.. table:: Top by stage

   ================== ========= ========= ========= ========= ========
   Stage              setup WNS hold WNS  cells     cell area util.
                      (ps)      (ps)                (um2)     (%)
   ================== ========= ========= ========= ========= ========
   final              +55.1     +10.0     17,014    1,626.1   70.6
   ================== ========= ========= ========= ========= ========

Hold repair put in 326 buffers after the clock tree and 576 after global
routing. The total wire length is 124,433 um.

2. Sign-off Groups
==================

The sign-off command was run on the final DEF for slack, electrical rules,
placement, macros, the power grid, routing and clocks, and all seven passed.
The partitions are timed by their Liberty views, not flat.

.. table:: Sign-off groups of the routed top

   ============ ======== ================================================
   Group        Result   Figures
   ============ ======== ================================================
   slack        pass     func and mbist setup +52.3 ps, hold +5.8 ps;
                         shift hold +5.0 ps
   electrical   pass     19 of 19 items
   placement    pass     4 of 4 items
   macros       pass     11 of 11 items
   grid         pass     7 of 7 items
   routing      pass     5 of 5 items, 124,433 um of wire
   clocks       pass     slew 22.6 ps, skew 31.4 ps, port skew 18.8 ps
   ============ ======== ================================================

Setup in sign-off lies 3 ps below the final report and hold 4 ps below it.

3. Clock Balance
================

The tree builder balances the top's registers against the partitions'
clock pins plus the insertion delay of their views. The following table
gives the arrivals at the slow corner from the final layout, as the flow
reads them.

.. table:: Clock arrival at the slow corner

   ================ ============ ====================== ==================
   Sink             Pin (ps)     Insertion in the view  Registers (ps)
                                 (ps, min to max)
   ================ ============ ====================== ==================
   top registers                                        384 to 404
   u_bank0..3       183 to 189   222 to 279             405 to 468
   u_apply          155          265 to 311             420 to 466
   ================ ============ ====================== ==================

The top's registers are clocked at the partitions' earliest insertion, 30
to 50 ps before the middle of their range. Paths into the partitions gain
that time for setup, and paths out of them lose it. The next run is
recorded in Top Registers Balanced to the Partitions.

4. Power Grid
=============

The grid analysis of the final layout, with the power estimate and feed
points of the earlier records, reads 1.11 % on VDD (worst at u_bank3) and
1.35 % on VSS (worst at u_apply). These are estimates.

5. Not Checked
==============

The sign-off groups for power and IR, antennas, DRC, LVS and the levels
check were not run. The IR figure of the sign-off command needs the power
run on the final netlist.
