.. ---------------------------------------------------------------------------
.. top_07_clock_balance.rst
.. Top registers balanced to the partitions
.. ---------------------------------------------------------------------------

========================================
Top Registers Balanced to the Partitions
========================================

1. Change
=========

The tree builder balanced the top's registers against the partitions'
earliest internal clock (min_clock_tree_path of their views). After the tree
is built, one BUFx12 is now put ahead of every branch that reaches no
partition. In this tree that is the single branch that holds all the top's
registers, the divider's gate included.

.. code-block:: text

   [INFO FLW-0041] register clock delayed on 1 branches: clkbuf_2_1_0_clk/A

2. Result
=========

The following table gives the clock arrivals before and after, as the flow
reads them from the final layout. A partition's registers are its pin
arrival plus the insertion range of its view.

.. table:: Clock arrival at the registers

   ================= ============ ============ ============ ============
   Registers         slow before  slow after   fast before  fast after
                     (ps)         (ps)         (ps)         (ps)
   ================= ============ ============ ============ ============
   top               384 to 404   411 to 431   216 to 226   230 to 239
   u_bank0..3        405 to 468   404 to 466   225 to 258   225 to 257
   u_apply           420 to 466   420 to 466   241 to 265   241 to 265
   ================= ============ ============ ============ ============

The top's registers now lie 13 to 20 ps before the middle of the
partitions' ranges at the slow corner and 7 to 19 ps at the fast corner.
Hold repair put in 994 buffers after global routing, against 576 before.

The sign-off groups for slack, electrical rules, placement, macros, the
power grid, routing and clocks all passed, and setup and hold in sign-off
lie within 1 ps of the final report.

.. table:: Final report and sign-off

   ==================== ============= ============= ============ ============
   Run                  setup, final  setup,        hold, final  hold,
                        report (ps)   sign-off (ps) report (ps)  sign-off
                                                                 (ps)
   ==================== ============= ============= ============ ============
   before               +55.1         +52.3         +10.0        +5.0
   after                +53.8         +54.5         +12.1        +12.0
   ==================== ============= ============= ============ ============

3. Power Grid
=============

The grid analysis of the final layout, with the power estimate and feed
points of the earlier records, reads 1.21 % on VDD, worst in the east column
beside the apply engine, and 1.35 % on VSS, worst at u_apply. These are
estimates.

4. Not Checked
==============

The sign-off command's power, IR, antenna, DRC, LVS and levels checks were
not run.
