.. ---------------------------------------------------------------------------
.. release_1_1.rst
.. Release 1.1 run from a clean checkout
.. ---------------------------------------------------------------------------

======================================
Release 1.1 Run from a Clean Checkout
======================================

1. Run
======

Commit b35d99b was cloned into an empty folder with an empty build folder,
beside a link to the lock folder, and the whole build and sign-off ran in
one command with the release bars of the sign-off command at every level.

.. code-block:: sh

   git clone ... && ln -s EMPTY_FOLDER build
   make -k signoff SIGNOFF_FLAGS=--release      # 79 minutes, exit 0
   make handoff                                 # on the same build

``make signoff`` synthesized and laid out the three levels, the hold ECO of
each level included, wrote the partitions' views, ran ``signoff run
signoff/LEVEL.toml -j 4 --release`` on the bank, the apply engine and the
top in that order, and then the project's own checks, the partition budget
check and the whole-engine netlist simulation among them. The final DEFs of
all three levels are equal byte for byte to those of the working build of
run ``hold_recovery`` (attempt C), whose sign-off runs wrote the figures in
runs/signoff.csv that the release run's ``record`` check compared with.

CI (``.ci/run`` with an empty HOME) in a fresh clone of commit 93cd07c,
whose changes after b35d99b are records only, passed all 8 steps in
16 minutes (``ci: 8 passed, 0 failed``).

A first try added ``--record`` to the release bars, and the sign-off
command refused it at once (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``), so the figures
were recorded in runs of their own first.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS ruo_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ruo_apply: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ruo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks passed
   hand-off views agree with the layouts and netlists

.. table:: Main figures of the release run

   ========================  ============  ============  ============
   Figure                    ruo_bank      ruo_apply     ruo_top
   ========================  ============  ============  ============
   setup slack               +30.6 ps      +22.3 ps      +6.1 ps
   hold slack (FF)           +8.3 ps       +8.0 ps       +11.6 ps
   static IR drop            0.10%         0.22%         0.61%
   mutants caught            96.7%         96.7%         96.7%
   synthesized cells         14,870        20,269        5,420
   placed cells              18,308        24,192        12,079
   cell area                 2,699.3 um2   4,389.4 um2   1,567.5 um2
   power (workload, est.)    17.3 mW       5.4 mW        80.5 mW
   DRC markers judged        0             0             0
   ========================  ============  ============  ============

3. Own checks
=============

.. table:: Own checks of the release run

   ============================  =============================================
   Check                         Result
   ============================  =============================================
   floorplan, bank / apply       starting utilization, pins, layers,
                                 orientations and chains pass
   SLVT share                    3.17% of the engine's cells
   four-state reset              no control output unknown, RTL and netlists
   scan shift                    10, 18 and 66 chains shift intact, longest
                                 364 flops
   drain latency, bank netlist   worst 4 cycles over 38 grants, limit 6
   netlist simulation            MBIST 2,836 cycles, workload and hot 2.000
                                 updates a cycle, SRAM faults found
   flat timing                   setup +16.3 ps, hold +7.9 ps, every mode and
                                 corner
   partition budgets             every pin of every instance within the
                                 closure budgets, func, mbist and shift
   ============================  =============================================

.. code-block:: text

   PASS ruo_bank func: 2072 pin budgets of 4 instances within the closure budgets, 2 ports untimed at the top
   PASS ruo_apply func: 1208 pin budgets of 1 instances within the closure budgets, 50 ports untimed at the top
   PASS hold func fast worst slack 7.9 ps from u_apply/u_lane1.u_window.entry_parity[4]$_DFFE_PP_/QN to u_apply/u_lane1.reduce_entry[3]$_DFF_P_/SI

4. Not checked
==============

The sign-off DRC drew its default windows on these layouts (116 of the
top's 578, 36 of the bank's 96 and 36 of the apply engine's 75), and the
rest of each die was not checked by DRC. No further seed ran on them. The
hold-buffer aim of release 1.1 (7,084 in the engine) is missed at 8,041 and
listed in ``signoff/pending`` (runs/hold_recovery.rst). SRAM timing, power
and IR drop rest on the SRAM's typical-only view and are estimates.
