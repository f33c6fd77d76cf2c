.. ---------------------------------------------------------------------------
.. bank_06_hold.rst
.. Bank with a hold margin of 16 ps
.. ---------------------------------------------------------------------------

================================
Bank with a Hold Margin of 16 ps
================================

1. Result
=========

The previous bank left 6.3 ps of hold at the fast corner in the sign-off
timing, on a scan link inside the input FIFO. Flat timing at the top reads
hold inside a block 4 to 6 ps worse than the block's own run, so that margin
was too small to hand over. The repair margin for hold went from 10 to 16 ps
in both partitions, with the RTL and every other setting unchanged.

The following table compares the two runs. The sign-off figures cover the
modes func, mbist and shift at the slow, typical and fast corners.

.. table:: Bank before and after the hold margin

   ============================== ============ ============
   Figure                          margin 10    margin 16
   ============================== ============ ============
   sign-off setup slack (ps)       +25.9        +30.4
   sign-off hold slack (ps)        +6.3         +9.0
   worst internal hold, flow (ps)  +6.6         +13.9
   hold buffers (tree, route)      796, 415     1,578, 349
   cells final                     20,788       21,502
   cell area final (um2)           2,778.3      2,832.0
   overflow (tracks)               250          328
   router violations               0            0
   ============================== ============ ============

2. Notes
========

The worst hold path is now an input (scan_in[8] to the SI pin of
u_enqueue.g_entry[11].stored[19]), whose minimum input delay of 0 is set by
the port budget. Inside the bank the flow's final report reads at least
13.9 ps. Routing took about 8 ps of hold from the repair after global
routing.

The sign-off groups of slack, electrical rules, placement, macros, the power
grid, routing and clocks passed. The clock pins see at most 28.0 ps of slew
at the typical corner, the skew is 42 ps and the port skew 23.5 ps, and the
mean clock arrival is 254 ps at the slow corner. The overflow exceeds the
router's adjusted capacity only, with free tracks on every edge. IR drop,
antennas, DRC and LVS were not run on this database.
