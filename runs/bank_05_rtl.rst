.. ---------------------------------------------------------------------------
.. bank_05_rtl.rst
.. Bank rebuilt on the drain priority change
.. ---------------------------------------------------------------------------

==========================================
Bank Rebuilt on the Drain Priority Change
==========================================

1. Result
=========

The bank RTL changed the order in which the arbiter grants eligible buckets
(full buckets first, then buckets near full). The bank was synthesized again
and built to its views with the settings of the previous run. Synthesis gave
15,536 cells instead of 15,041, the starting utilization rose from 56.1 to
56.4 %, and the layout closed as before.

.. code-block:: text

   [INFO GRT-9010] 247 gcell edges exceed the adjusted capacity by 250
   tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.

The following table compares the final stage of the two runs, at the slow
corner for setup and the fast corner for hold.

.. table:: Bank before and after the RTL change

   ============================== ============ ============
   Figure                          previous     this run
   ============================== ============ ============
   setup WNS final (ps)            +30.3        +24.4
   hold WNS final (ps)             +10.4        +6.6
   sign-off setup slack (ps)       +30.6        +25.9
   sign-off hold slack (ps)        +10.6        +6.3
   overflow (tracks)               166          250
   router violations               0            0
   cells final                     20,178       20,788
   cell area final (um2)           2,746.4      2,778.3
   wire length (um)                159,521      163,706
   ============================== ============ ============

The sign-off groups of slack, electrical rules, placement, macros, the power
grid and routing passed on this database. The worst hold path at the fast
corner is a scan link in the input FIFO (u_enqueue.g_entry[15].stored[44] to
g_entry[9].stored[44]), with 6.3 ps to spare.
