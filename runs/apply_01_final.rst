.. ---------------------------------------------------------------------------
.. apply_01_final.rst
.. First route of the apply engine
.. ---------------------------------------------------------------------------

=================================
First Route of the Apply Engine
=================================

1. Result
=========

The apply engine was routed for the first time on its planned core of
44.28 x 145.8 um (61.7 % starting utilization, signal routing on M2 to M6)
and taken to the final report and the GDS without a change to its settings.
Global routing found no overflow, and detailed routing closed with no fault.

.. code-block:: text

   Total     820375   261739   31.90%   0 / 0 / 0
   [INFO GRT-9011] Tightest area (41.0, 84.4) (43.3, 86.6) um: 106% of what
   detailed routing can fill; 0.2% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.

The following table gives the figures of each stage at the slow corner, and
hold at the fast corner. The final stage is timed on extracted parasitics.

.. table:: Apply engine by stage

   ================== ========= ========= ============= ========= ========
   Stage              setup WNS hold WNS  cells         cell area util.
                      (ps)      (ps)                    (um2)     (%)
   ================== ========= ========= ============= ========= ========
   placement          +24.0     +9.8      23,327        4,186.6   64.8
   clock tree         +21.7     +9.5      26,044        4,507.2   69.8
   final              +21.0     +6.2      26,431        4,539.2   70.3
   ================== ========= ========= ============= ========= ========

2. Notes
========

Hold repair put in 2,115 buffers after the clock tree and 442 more after
global routing, most of them on scan links between neighbouring flops. The
worst setup paths run through the FP32 partial sums of the combining window
and the egress adder. The worst hold path is a scan link in a lane buffer.
