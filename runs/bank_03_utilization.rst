.. ---------------------------------------------------------------------------
.. bank_03_utilization.rst
.. Bank routed at 57.3 % starting utilization
.. ---------------------------------------------------------------------------

==========================================
Bank Routed at 57.3 % Starting Utilization
==========================================

1. Result
=========

With the M5 strips on the SRAM pin edges the bank routed without a fault and
met timing in the final report. The floorplan check then read the starting
utilization as 57.3 %, inside the 2 % tolerance but above the specification's
56 %.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-9010] 192 gcell edges exceed the adjusted capacity by 203 tracks;
   all have free tracks.
   utilization_pct 57.3

2. Cause
========

The die had been sized from the synthesis area of the earlier RTL (2,081
um2 of cells). The new RTL gives 2,116 um2, and the floorplan holds 2,406 um2
of cells in all, because every tie-off pin (the 512 write-mask pins among
them) gets its own tie cell and every flop becomes a scan flop.

3. Fix
======

The core was made taller at the same width, from 273 to 279 rows (73.71 to
75.33 um), which gives 56.1 %. The channel width and the SRAM row stay as
they were.
