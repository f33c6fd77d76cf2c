.. ---------------------------------------------------------------------------
.. release_1_2.rst
.. Release 1.2 run from a clean checkout
.. ---------------------------------------------------------------------------

======================================
Release 1.2 Run from a Clean Checkout
======================================

1. Run
======

Commit 68bb17a was cloned into an empty folder with an empty build folder,
beside a link to the lock folder, and the whole build and sign-off ran in
one command with the release bars of the sign-off command at every level.

.. code-block:: sh

   git clone ... && ln -s EMPTY_FOLDER build
   make -k signoff SIGNOFF_FLAGS=--release      # 84 minutes, exit 0
   make handoff                                 # on the same build, exit 0

``make signoff`` synthesized and laid out the three levels of release 1.1,
the hold ECO of each level included, applied the patches of
``eco/unsigned_min`` to a copy, synthesized the patched RTL, ran the ECO on
the apply engine's final database, wrote its views, merged the top's GDS
again with it, ran ``signoff run -j 4 --release`` on ``ruo_bank.toml``,
``ruo_apply_eco.toml`` and ``ruo_top_eco.toml`` in that order, and then the
project's own checks on the ECO'd design. The final DEFs of the bank, the
top and the ECO'd apply engine are equal byte for byte to those of the
working build of run ``eco_unsigned_min``, whose sign-off runs with
``--record`` wrote the figures in runs/signoff.csv that the release run's
``record`` check compared with.

CI (``.ci/run`` with an empty HOME) in a fresh clone of commit 394fd6c,
whose change after 68bb17a is the apply engine's layout picture, passed all
11 steps in 19 minutes 57 seconds (``ci: 11 passed, 0 failed``), while the
release run shared the machine.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS ruo_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ruo_apply-unsigned_min: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ruo_top-unsigned_min: 31 passed; not applicable: antenna, rebuilt, faults
   own checks of release 1.2 passed
   hand-off views of release 1.2 agree with the layouts and netlists

.. table:: Main figures of the release run

   ========================  ============  =============  =============
   Figure                    ruo_bank      ruo_apply      ruo_top
                                           (ECO)          (ECO)
   ========================  ============  =============  =============
   setup slack               +30.6 ps      +22.3 ps       +6.1 ps
   hold slack (FF)           +8.3 ps       +8.0 ps        +11.6 ps
   static IR drop            0.10%         0.22%          0.61%
   mutants caught            96.7%         96.7%          96.7%
   synthesized cells         14,870        20,313         5,420
   placed cells              18,308        24,218         12,079
   cell area                 2,699.3 um2   4,392.4 um2    1,567.5 um2
   power (workload, est.)    17.3 mW       5.4 mW         80.5 mW
   cells added / removed                   26 / 0         0 / 0
   cells moved / resized                   0 / 0          0 / 0
   nets rerouted                           63             0
   DRC markers judged        0             0              0
   ========================  ============  =============  =============

3. Own checks
=============

.. table:: Own checks of the release run on the ECO'd design

   ============================  =============================================
   Check                         Result
   ============================  =============================================
   floorplan, all levels         starting utilization, pins, layers,
                                 orientations and chains pass
   SLVT share                    3.18% of the engine's cells
   four-state reset              no control output unknown, patched RTL and
                                 netlists
   scan shift                    10, 18 and 66 chains shift intact
   drain latency, bank netlist   worst 4 cycles over 38 grants, limit 6
   netlist simulation            patched top bench: MBIST 2,836 cycles,
                                 workload and hot 2.000 updates a cycle, SRAM
                                 faults found
   flat timing                   setup +16.3 ps, hold +7.9 ps, every mode and
                                 corner
   partition budgets             every pin of every instance within the
                                 closure budgets, func, mbist and shift
   ============================  =============================================

.. code-block:: text

   PASS ruo_apply func: 1208 pin budgets of 1 instances within the closure budgets, 50 ports untimed at the top
   PASS hold func fast worst slack 7.9 ps from u_apply/u_lane1.u_window.entry_parity[4]$_DFFE_PP_/QN to u_apply/u_lane1.reduce_entry[3]$_DFF_P_/SI
   PASS workload: updates_per_cycle 2.000

4. Not checked
==============

The sign-off DRC drew its default windows on these layouts (116 of the
top's 578, 36 of the bank's 96 and 36 of the apply engine's 75), and the
rest of each die was not checked by DRC. No further seed ran on them. The
configurations of release 1.1 were not run on this build. The hold-buffer
aim of release 1.1 stays missed at 8,041 (``signoff/pending``). SRAM timing,
power and IR drop rest on the SRAM's typical-only view and are estimates.
