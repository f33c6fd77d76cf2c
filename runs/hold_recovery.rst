.. ---------------------------------------------------------------------------
.. hold_recovery.rst
.. Hold repair at its causes and port budgets that hold
.. ---------------------------------------------------------------------------

=====================================================
Hold Repair at its Causes and Port Budgets that Hold
=====================================================

1. Cause
========

One cell in eight of release 1.0 was a hold buffer. The following table
gives them by level (``checks/cell_breakdown.py`` on the final DEFs of the
release run).

.. table:: Hold buffers of release 1.0

   =============  ============  ============  ==========================
   Level          Hold buffers  Placed cells  Hold margin of the repair
   =============  ============  ============  ==========================
   ``ruo_top``    1,928         12,680        20 ps
   ``ruo_bank``   1,756 each    18,944        16 ps
   ``ruo_apply``  5,217         27,783        16 ps
   engine         14,169        116,207
   =============  ============  ============  ==========================

Most of them sat on scan links. A script that follows each chain of hold
buffers to its end counted 4,109 of the apply engine's 5,217 and 1,185 of
the bank's 1,756 in front of an ``SI`` pin. An ``SDFHx1`` link from ``QN``
to the next flop's ``SI`` has 33 to 42 ps of clock-to-output at the fast
corner with its 5% early derate, against an ``SI`` hold time of 4 to 15 ps
and the 8 ps hold uncertainty, so a link between two flops whose clocks
arrive together meets hold by about 10 to 25 ps. A margin of 16 ps put a
buffer on most of them, and the layout's repair also pads ends that meet
the margin narrowly (tools/README.rst, section 3).

The apply engine's ``drnN_data`` inputs held five hold buffers each
(222 ps at the slow corner), because the partition was closed with a
minimum input delay of 0 ps, while the top delivers its drain data 54 ps
or more later. The same buffers made the input 338 ps long at the slow
corner.

The partitions were closed with 640 ps and 0 ps on most ports. The budget
check, run on the hand-off of the release build, fails in every partition
mode.

.. code-block:: text

   FAIL ruo_bank func: the top takes more than the closure budget at 30 of 2072 pin budgets of 4 instances
   FAIL ruo_apply func: the top takes more than the closure budget at 232 of 1208 pin budgets of 1 instances
     u_bank0/drn_data[50] max 698.8 ps, closure 640.0 ps
   FAIL ruo_bank shift: the top takes more than the closure budget at 84 of 2080 pin budgets of 4 instances
   FAIL ruo_apply shift: the top takes more than the closure budget at 251 of 1210 pin budgets of 1 instances
   0 passed, 6 failed

2. Measurements
===============

Each margin was measured on the final layouts of release 1.0 at the fast
corner, per endpoint, with the placement estimate of the wires against the
extracted SPEF of the same database.

.. table:: Change of hold slack from the placement estimate to extracted wires (ps)

   =============  ========  ==========  ==========  ========
   Level          1 in 20   1 in 100    1 in 1000   Median
   =============  ========  ==========  ==========  ========
   ``ruo_apply``  -2.3      -4.3        -9.7        +0.1
   ``ruo_bank``   -1.7      -3.9        -6.3        +0.6
   =============  ========  ==========  ==========  ========

The flow's final report read the worst hold 0.2 ps (bank), 0.4 ps (apply
engine) and 0.9 ps (top) apart from the sign-off command's extraction. Flat
timing of both levels in shift at the fast corner, dumped per endpoint,
read every endpoint inside the partitions equal to the partitions' own runs
(6,134 endpoints of the apply engine and 1,875 of each bank, all within
0.01 ps). Only the port paths differed, by up to 10 ps at the apply
engine's egress stage behind ``mem*_ready``. The margin of 4 to 6 ps that
release 1.0 kept for the top is therefore not needed inside a partition,
and the port budgets take over the port paths.

The egress route from the apply engine's pins to the top's ports took up to
137 ps across the 8.1 um east column. The pins and ports are aligned (for
example ``mem1_data[51]`` at y = 75.65 um on both). The apply engine's
output pin carries 10.7 fF of its internal wire in its view, so it drives
with 107 ps of slew, and the top placed a BUFx8 wire buffer 1.2 um from the
pin (61 ps), its port buffer (BUFx2, 27 ps) and a BUFx3 for the 8 fF port
load (42 ps).

3. Attempts
===========

Three configurations were built to the final stage. The first two used
the first derived budgets (specification, section 10.1).

- A: hold margin 2 ps after the tree, after global routing and in the new
  ECO on extracted wires (``flow/scripts/hold_eco.tcl``), and the egress
  outputs without port buffers (removed before the repair of the placed
  design). The egress route lost 130 ps of setup, but at the fast corner
  the ports then needed 4 to 5 hold buffers a bit (1,024 in all), so the
  port buffers were put back. A first try with no output port buffers at
  all also took the buffer off ``axi_clk_out`` (slews of 644 ps) and built
  a clock tree of 21 levels.
- B: margin -0.01 ps on estimated wires, which keeps the repair from
  padding ends that meet hold, and 2 ps in the ECO. At the top's global
  route a margin of 2 ps had added 1,520 buffers after the last end that
  missed was mended. The budget check then failed at 213 of the bank's
  2,072 pin budgets and 166 of the apply engine's 1,208, most of them
  minimum delays of 25 to 80 ps that the top no longer kept once it padded
  nothing.
- C: as B, with the minima lowered in three rounds to 10 ps under the
  top's earliest delay of the round, and the maxima of the egress outputs,
  both resets, the bank's scan input and output and the apply engine's
  status outputs raised inside their windows. The third round passed the
  check at every pin in all three modes.

.. table:: Final stage of each attempt (flow report, ps)

   =======  ================  ================  ================  ==================  ============
   Attempt  Top setup / hold  Bank setup /      Apply setup /     Hold buffers: top,  Budget check
                              hold              hold              bank, apply
   =======  ================  ================  ================  ==================  ============
   1.0      +43.0 / +6.1      +26.0 / +15.5     +13.7 / +14.0     1,928, 1,756,       fails
                                                                  5,217
   A        +65.8 / +12.0     +44.5 / +11.0     +19.9 / +6.7      2,696, 628, 1,027   not run
   B        +34.2 / +12.1     +25.6 / +9.4      +23.7 / +5.6      1,644, 545, 571     fails
   C        +16.4 / +12.0     +25.1 / +8.9      +14.1 / +7.9      1,547, 1,174,       passes
                                                                  1,798
   =======  ================  ================  ================  ==================  ============

The engine holds 6,235 hold buffers in A, 4,395 in B and 8,041 in C. Only C
keeps the budgets, and it misses the aim of 7,084 (half of 14,169), so the
item stands in ``signoff/pending`` as ``hold_buffers`` with this figure.
The banks' count doubled from B to C: with the minima of the enqueue,
configuration and BIST inputs 5 to 35 ps lower, each of the four copies
pads those inputs (335 chains in front of logic, 523 buffers, against none
in B).

4. Scan Links
=============

After C, 1,349 of the apply engine's 1,798 hold buffers still sit in front
of an ``SI`` pin. Of the links that run from one flop's ``QN`` to the next
flop's ``SI`` through hold buffers alone, the bank buffers 509 of 2,746
and the apply engine 321 of 6,468 (links through an inverter of the
stitch were not traced). Every buffered link of these joins two flops on
different clock leaf nets, against 41% (bank) and 14% (apply engine) of
the links without a buffer that share one. The chains are stitched by
location after global placement, before the tree exists, so a link can
cross from one leaf cluster to the next. Ordering each chain by leaf net
after the tree would take most of these buffers away. It was not tried in
this run.

5. Result
=========

The following table compares release 1.0 with the final layouts of C,
from the sign-off command's reports (run ``release_1_1`` for 1.1). Power is
the sign-off power check's workload power at the typical corner, on the
SRAM's typical-only view, and is an estimate.

.. table:: Release 1.0 against release 1.1

   ==========================  ===================  ===================
   Figure                      Release 1.0          Release 1.1
   ==========================  ===================  ===================
   hold buffers, top           1,928                1,547
   hold buffers, bank (each)   1,756                1,174
   hold buffers, apply engine  5,217                1,798
   hold buffers, engine        14,169               8,041
   placed cells, top           12,680               12,079
   placed cells, bank (each)   18,936               18,308
   placed cells, apply engine  27,783               24,192
   placed cells, engine        116,207              109,503
   cell area, top (um2)        1,582.1              1,567.5
   cell area, bank (um2)       2,730.5              2,699.3
   cell area, apply (um2)      4,711.7              4,389.4
   setup / hold, top (ps)      +43.8 / +5.2         +6.1 / +11.6
   setup / hold, bank (ps)     +30.3 / +15.3        +30.6 / +8.3
   setup / hold, apply (ps)    +18.8 / +14.4        +22.3 / +8.0
   flat setup / hold (ps)      +13.7 / +6.5         +16.3 / +7.9
   workload power (mW, est.)   80.72                80.48
   ==========================  ===================  ===================

The top's setup slack is thinner because its worst path now runs from
``mem1_ready`` into the apply engine (+6.1 ps), whose budget of 600 ps
leaves the engine 434.6 ps inside. Flat timing reads the engine's paths
with +16.3 ps of setup and +7.9 ps of hold, both more than release 1.0's.

6. Not Checked
==============

The ordering of scan chains by clock leaf was not tried. The ECO's repair
pads ends that meet its 2 ps narrowly, which added 199 (bank), 283 (apply
engine) and 294 (top) buffers in C. A margin under 0 there would leave
them out but lets hold fail by that margin at sign-off, so it was not
used. The seed draws of the sign-off DRC ran on release 1.0 only.
