.. ---------------------------------------------------------------------------
.. spare_cells.rst
.. Spare-cell groups in every level, release 1.3
.. ---------------------------------------------------------------------------

==============================
Spare Cells of Release 1.3
==============================

1. Plan
=======

Release 1.3 lays out every level again from the RTL of release 1.2 with
groups of spare gates for metal-only ECOs (Serin-RUO Specification, section
8.6). The mix of a group follows the release 1.2 ECO of reduction code 7:
each lane's 13 gates map onto one group of the partitions, and a function
that the mix lacks is made from two spares. A group of the partitions holds
19 spares and two tie cells (2.10 um2), a group of the top 7 spares and one
tie cell (0.71 um2). No group holds a flop. The groups stand at the centres
of a grid laid over the rectangles of standard-cell rows, fine enough that
every placed cell lies within 20 um of a group centre.

The plan was reviewed before any layout script changed. The review found
seven faults (Serin-RUO Design Review, section 8), among them a tie net
named like its tie cell, which no netlist reader accepts (SP-1), and the
soft blockages over the bank's SRAM pin channels, which the first plan
read as keep-outs and which would have left the 580 cells there out of
reach (SP-2). The plan was changed before the stage was written.

A stage between floorplan and placement (``flow/scripts/spare_cells.tcl``)
inserts the groups by query from the rows, places them fixed and
do-not-touch and ties their inputs. The stages of release 1.1's flow then
run unchanged. The floorplan check holds each placed level to the plan.

2. Runs that decided something
==============================

The runs below were made on the working build, in this order.

* ``spare_cells_top_reach``. The first top layout with groups failed the
  reach rule at three flops of the register block that placement had put in
  the channel west of ``u_apply``, which holds no group by the plan.

  .. code-block:: text

     FAIL spares: cell u_regs.kdt_commit_index[2]$_DFFE_PP_ at 269.973 119.745 is 50.814 um from the nearest group centre, over 20 um

  A soft placement blockage now keeps global placement out of that channel,
  so it holds only the repeaters of the repairs.
* ``spare_cells_top_strip``. The strip south of ``u_apply`` held no cell in
  release 1.2, and a hard placement blockage was set over it (review SP-4).
  The legalizer's check then stopped at the tap cells of its rows
  (``DPL-0033``, 90 fixed cells under a placement blockage). The strip's
  rows now end at the east banks instead.
* ``spare_cells_budgets``. With the groups and the channel blockage in
  place, the top met hold everywhere, but the partition budget check failed
  at 82 of the apply engine's 1,208 pin budgets and 2 of the bank's.

  .. code-block:: text

     FAIL ruo_apply func: the top takes more than the closure budget at 82 of 1208 pin budgets of 1 instances
       u_apply/kdt_data[15] min -4.0 ps, closure 10.0 ps

  The descriptor registers of the top now sit beside the engine's ``kdt_``
  pins and on an early branch of the top's clock tree (247.8 ps at the fast
  corner, against 305.9 ps in release 1.2), so their data reaches the
  engine 46 ps earlier relative to its clock pin. The engine's timing view
  asks those pins for less than the 10 ps that the engine was closed
  against, so the top's hold repair saw nothing to mend. The top's hold ECO
  now pads every partition pin below its closure minimum, counted as the
  budget check counts it (``flow/scripts/budget_pad.tcl``). It added 183
  buffers at 116 pins, and the check then passed at every pin in all three
  modes. The padding of ``mem0_ready`` took the top's worst setup path from
  +51.1 ps to +22.6 ps in the flow's report.
* ``spare_cells_nospare``. To see what the groups did to the apply engine,
  the same RTL and settings ran without the spare stage. The engine then
  held 946 hold buffers, against 1,645 with the groups.

3. Cause of the moved figures
=============================

The hold buffers of every level moved, and the engine's count fell from
8,041 to 6,802, under the aim of 7,084. Most of them sit on scan links. On
the apply engine, 1,048 of the loads that a hold buffer drives are scan
inputs with the groups, against 481 without them and 1,326 in release 1.2.
A scan link runs from a flop to its neighbour in the stitched order, and
the order and the tree's leaf of each flop follow the placement, which the
fixed groups change. The clock tree stage then meets 1,068 hold misses with
the groups and 420 without them (apply engine, same RTL and settings), and
repairs them first. The count therefore follows the placement more than
the groups' own area, and the same flow gave 946 to 1,798 on equal logic.

The bank's worst setup path moved from a drain output (+25.1 ps in the
flow's report of release 1.2) to ``enq_valid[0]`` into the bucket select
(+11.7 ps). In release 1.2 that path had 28.1 ps. It now carries a hold
buffer (``hold3437``, 32.5 ps) that the repair put on the flop's input for
the hold path from ``enq_bucket[7]``, whose earliest delay is -5 ps. The
bank's clock tree latency rose by about 30 ps with the new placement,
which made that hold path tighter.

4. Figures
==========

The following table compares release 1.2, from its release run, with the
working build of release 1.3 (slack and IR drop from the sign-off command,
cells by ``checks/cell_breakdown.py``, spare area and utilization by the
floorplan check). Cells without spares are the function's cells. Release
1.2's apply engine is release 1.1's with the 26 cells of its ECO.

.. table:: Release 1.2 against release 1.3

   ================================  ==================  ==================
   Figure                            Release 1.2         Release 1.3
   ================================  ==================  ==================
   setup / hold, bank (ps)           +30.6 / +8.3        +14.9 / +10.6
   setup / hold, apply engine (ps)   +22.3 / +8.0        +12.4 / +7.3
   setup / hold, top (ps)            +6.1 / +11.6        +19.4 / +11.9
   flat setup / hold (ps)            +16.3 / +7.9        +17.9 / +7.5
   placed cells, bank (each)         18,308              18,230 + 483 spare
   placed cells, apply engine        24,218              24,160 + 441 spare
   placed cells, top                 12,079              12,064 + 312 spare
   placed cells, engine              109,529             109,144 + 2,685
                                                         spare
   spare groups (bank, apply, top)   none                23, 21, 39
   spare area (bank, apply, top)     none                48.3, 44.1,
                                                         27.9 um2
   spare share of cell area          none                1.80%, 1.00%, 1.83%
   hold buffers, bank (each)         1,174               1,024
   hold buffers, apply engine        1,798               1,645
   hold buffers, top                 1,547               1,061 (183 budget
                                                         pads)
   hold buffers, engine              8,041               6,802
   utilization, bank                 60.2%               59.5%, 60.1% with
                                                         spares
   utilization, apply engine         68.6%               68.5%, 69.2% with
                                                         spares
   starting utilization              56.0%, 61.7%        56.1%, 62.0%
   SLVT share of cells               3.18%               4.03%
   IR drop, bank / apply (est.)      0.10% / 0.22%       0.11% / 0.22%
   IR drop, top, VDD / VSS (est.)    0.57% / 0.61%       0.57% / 0.61%
   DRC markers judged                0, 0, 0             0, 0, 0
   ================================  ==================  ==================

The sign-off command counts the spares among its placed cells (bank
18,705, apply engine 24,601, top 12,376). Each level's working run of the
sign-off command gave SIGNOFF PASS with ``--record`` (bank 28, apply engine
27 and top 29 checks passed), which wrote the figures of release 1.3 into
``runs/signoff.csv``.

Global routing ended with overflows of the same size as in release 1.2:
765 tracks on the bank (904 in release 1.2, which the detailed router has
always cleared), 2 on the apply engine (1) and 3 on the top (1). The
detailed router left no violation on any level. No ``constant_output`` or other entry was
needed for the tied spares: the structure check passed on every level
without one, so no ``[[allow]]`` was added.

5. Not checked
==============

The sign-off DRC drew its default windows on these layouts, and the rest of
each die was not checked by DRC. The spares' function was not simulated,
since no spare drives a net. IR drop and SRAM timing rest on the SRAM's
typical-only view and are estimates.
