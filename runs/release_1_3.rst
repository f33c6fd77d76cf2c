.. ---------------------------------------------------------------------------
.. release_1_3.rst
.. Release 1.3 run from a clean checkout
.. ---------------------------------------------------------------------------

======================================
Release 1.3 Run from a Clean Checkout
======================================

1. Run
======

Commit 29f0fdb was cloned into an empty folder with an empty build folder,
beside a link to the lock folder, and the whole build and sign-off ran in
one command with the release bars of the sign-off command at every level.

.. code-block:: sh

   git clone ... && ln -s EMPTY_FOLDER build
   make -k signoff SIGNOFF_FLAGS=--release      # 85 minutes, exit 0
   make handoff                                 # on the same build, exit 0

``make signoff`` synthesized the three levels from ``rtl/``, laid them out
with the spare-cell stage after each floorplan and the top's budget pads in
its hold ECO, wrote the partitions' timing views, ran ``signoff run -j 4
--release`` on ``ruo_bank.toml``, ``ruo_apply.toml`` and ``ruo_top.toml`` in
that order, and then the project's own checks. No patch was applied. The
final DEFs of all three levels are equal byte for byte to those of the
working build of run ``spare_cells``, whose sign-off runs with ``--record``
wrote the figures in runs/signoff.csv that the release run's ``record``
check compared with.

CI (``.ci/run`` with an empty HOME) in a fresh clone of commit 29f0fdb
passed all 8 steps in 19 minutes 19 seconds (``ci: 8 passed, 0 failed``), while the
release run shared the machine.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS ruo_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ruo_apply: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ruo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks of release 1.3 passed
   hand-off views of release 1.3 agree with the layouts and netlists

The following table gives the main figures of the release run. Placed cells
are the sign-off command's count, spares included; the function's cells
and the spares are given apart in the spare-cell record (runs/spare_cells.rst).

.. table:: Main figures of the release run

   ========================  ============  =============  =============
   Figure                    ruo_bank      ruo_apply      ruo_top
   ========================  ============  =============  =============
   setup slack               +14.9 ps      +12.4 ps       +19.4 ps
   hold slack (FF)           +10.6 ps      +7.3 ps        +11.9 ps
   static IR drop (est.)     0.11%         0.22%          0.61%
   mutants caught            96.7%         96.7%          96.7%
   synthesized cells         14,870        20,313         5,420
   placed cells              18,705        24,601         12,376
   spare groups / cells      23 / 483      21 / 441       39 / 312
   cell area                 2,734.0 um2   4,467.5 um2    1,547.3 um2
   power (workload, est.)    17.3 mW       5.6 mW         80.3 mW
   DRC markers judged        0             0              0
   ========================  ============  =============  =============

3. Own checks
=============

.. table:: Own checks of the release run

   ============================  =============================================
   Check                         Result
   ============================  =============================================
   floorplan, all levels         starting utilization (bank 56.1%, apply
                                 engine 62.0%), pins, layers, orientations,
                                 chains and the spare-cell plan pass; worst
                                 reach 18.7, 17.7 and 16.2 um
   SLVT share                    4.03% of the engine's cells, spares included
   four-state reset              no control output unknown, RTL and netlists
   scan shift                    10, 18 and 66 chains shift intact
   drain latency, bank netlist   worst 4 cycles over 38 grants, limit 6
   netlist simulation            MBIST 2,836 cycles, workload and hot 2.000
                                 updates a cycle, SRAM faults found
   flat timing                   setup +17.9 ps, hold +7.5 ps, every mode and
                                 corner
   partition budgets             every pin of every instance within the
                                 closure budgets, func, mbist and shift
   ============================  =============================================

.. code-block:: text

   spare reach: 18705 placed standard cells, spares included, 0 over 20 um; left out 0 unplaced
   PASS ruo_apply func: 1208 pin budgets of 1 instances within the closure budgets, 50 ports untimed at the top
   PASS hold func fast worst slack 7.5 ps from u_apply/u_lane0.u_window.entry_parity[6]$_DFFE_PP_/QN to u_apply/u_lane0.u_window.entry_parity[7]$_DFFE_PP_/SI

4. Hand-off
===========

``make handoff`` on the same build wrote and checked the views of every
level (14 of 14 items of each level's view check passed, the corner order
of every clock arc included) and, new in this release, the spare-cell
report of each level from its final layout.

.. code-block:: text

   483 spare cells in 23 groups written to build/handoff/ruo_bank/ruo_bank_spares.tsv
   441 spare cells in 21 groups written to build/handoff/ruo_apply/ruo_apply_spares.tsv
   312 spare cells in 39 groups written to build/handoff/ruo_top/ruo_top_spares.tsv

5. Not checked
==============

The sign-off DRC drew its default windows on these layouts (116 of the
top's 578, 36 of the bank's 96 and 36 of the apply engine's 75), and the
rest of each die was not checked by DRC. No further seed ran on them. The
spares' own function was not simulated, since no spare drives a net. SRAM
timing, power and IR drop rest on the SRAM's typical-only view and are
estimates. ``signoff/pending`` lists no open item.
