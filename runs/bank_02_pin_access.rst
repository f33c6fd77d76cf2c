.. ---------------------------------------------------------------------------
.. bank_02_pin_access.rst
.. Bank detailed route at the SRAM pins
.. ---------------------------------------------------------------------------

=================================
Bank Detailed Route at SRAM Pins
=================================

1. Result
=========

The first detailed route of the narrower bank ended with 18 violations after
eight rounds, all of them on M4 at the pin edges of three SRAMs.

.. code-block:: text

   [WARNING DRT-9910] 18 violations are left after 8 rounds; this layout
   does not close.
   5 at ( 75.20 60.06 ) - ( 75.27 60.12 ): pins or wires hemmed in by
   obstructions or supply wires
   Metal Spacing  net:_03645_ inst:u_sram0.u_mem  (9.2320, 51.9840) on M4
   Metal Spacing  net:VSS net:net1169             (75.2030, 60.0960) on M4

2. Cause
========

Each failing net reached its pin with a via from M5 over the SRAM. The M4
pad of that via lies inside the SRAM outline, between the M4 obstruction
(0.1 um inside the edge) and the end of the SRAM's own M4 supply stripe
(0.048 um inside the edge), and breaks spacing to both. Ripping up the five
nets and routing them again gave 12 violations at the same pins. Rows held
2.5 um away from the SRAM sides, which keeps the strap via stacks off the pin
edges, also left 12, so the straps were not the cause.

3. Fix
======

Before global routing, a routing obstruction on M5 is placed along each SRAM
pin edge, from 0.4 um inside the SRAM to 0.1 um outside it. The router then
reaches every pin along its own M4 track from the channel, where the pins
stand three tracks apart.

The following table compares the runs. The third column is the run with the
M5 strips, which also carries the bank's new RTL (15,041 cells from
synthesis instead of 14,583).

.. table:: Bank detailed route before and after the M5 strips

   ============================== ============ ============ ============
   Figure                          first route  rows 2.5 um  M5 strips
   ============================== ============ ============ ============
   router violations               18           12           0
   overflow (tracks)               71           175          203
   setup WNS final (ps)            n/a          n/a          +25.9
   hold WNS final, fast (ps)       n/a          n/a          +7.4
   cells final                     n/a          n/a          20,189
   ============================== ============ ============ ============

The overflow of the last run lies on columns of gcells that hold a strap's
via stack, where the router's adjusted capacity is low. The router reports
free tracks on every one of those edges, and detailed routing closed. The
first route and the run with 2.5 um rows stopped after detailed routing.
