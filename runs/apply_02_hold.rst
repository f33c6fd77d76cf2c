.. ---------------------------------------------------------------------------
.. apply_02_hold.rst
.. Apply engine with a hold margin of 16 ps
.. ---------------------------------------------------------------------------

========================================
Apply Engine with a Hold Margin of 16 ps
========================================

1. Result
=========

The first apply engine left 5.8 ps of hold at the fast corner in the
sign-off timing (scan_in[2] to a scan flop of the lane 0 adder), within the
4 to 6 ps that flat timing at the top can lose inside a block. The hold
repair margin went from 10 to 16 ps, as in the bank.

The following table compares the two runs.

.. table:: Apply engine before and after the hold margin

   ============================== ============ ============
   Figure                          margin 10    margin 16
   ============================== ============ ============
   sign-off setup slack (ps)       +29.1        +18.8
   sign-off hold slack (ps)        +5.8         +14.4
   setup WNS final, flow (ps)      +21.0        +13.7
   hold WNS final, flow (ps)       +6.2         +14.0
   hold buffers (tree, route)      2,115, 442   4,785, 432
   cells final                     26,431       29,134
   cell area final (um2)           4,539.2      4,751.1
   utilization final (%)           70.3         73.6
   overflow (tracks)               0            0
   router violations               0            0
   ============================== ============ ============

2. Notes
========

Most of the new buffers sit on scan links between neighbouring flops, where
the launch and capture clocks arrive within a few ps of each other. They
cost 212 um2 and 10 ps of setup on the FP32 adder paths of the egress
stage. The sign-off groups of slack, electrical rules, placement, the power
grid, routing and clocks passed (the engine holds no macro). The clock pins
see at most 24.8 ps of slew at the typical corner, the skew is 29 ps and the
port skew 15.4 ps, and the mean clock arrival is 289 ps at the slow corner.
IR drop, antennas, DRC and LVS were not run on this database.
