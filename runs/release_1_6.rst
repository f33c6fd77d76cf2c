.. ---------------------------------------------------------------------------
.. release_1_6.rst
.. Release 1.6 run from a clean checkout
.. ---------------------------------------------------------------------------

======================================
Release 1.6 Run from a Clean Checkout
======================================

1. Run
======

Commit 9ad0be8 was cloned into an empty folder with an empty build folder,
beside a link to the lock folder, and the whole build and sign-off ran in
one command with the release bars of the sign-off command at every level.

.. code-block:: sh

   git clone ... && ln -s EMPTY_FOLDER build
   make -k signoff SIGNOFF_FLAGS=--release      # 106 minutes, exit 0
   make handoff                                 # on the same build, 5 minutes, exit 0

The build is that of release 1.5. The top's patched sources now hold the
window of the reset assertions after a scan test and the ``scan_exit``
case of the bench, and the apply engine's run list holds its two
``unsigned_min`` runs. The final DEFs of all three levels and of both
ECOs, and the reset guard's netlist, SPEF and synthesized reference, are
equal byte for byte to those of the working build on this machine, whose
top was built from the same constraint files.

The run printed its own-check and hand-off verdicts under the label
"release 1.5", because the Makefile's release label was raised only in
the commit after 9ad0be8. The label names no file and changes no result.

CI (``.ci/run`` with an empty HOME) in a fresh clone of commit 9ad0be8
passed all 9 steps in 15 minutes 35 seconds (``ci: 9 passed, 0 failed``)
while it shared the machine with this release run.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS ruo_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ruo_apply: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ruo_top-reset_guard: 32 passed; not applicable: antenna, rebuilt
   own checks of release 1.5 passed
   hand-off views of release 1.5 agree with the layouts and netlists

The following table gives the main figures of the release run. The
layouts are release 1.5's, rebuilt, and give the same figures, so only
the function figures that the new runs touch can move.

.. table:: Main figures of the release run

   ========================  ============  =============  ===================
   Figure                    ruo_bank      ruo_apply      ruo_top-reset_guard
   ========================  ============  =============  ===================
   setup slack               +14.9 ps      +12.4 ps       +18.6 ps
   hold slack (FF)           +10.6 ps      +7.3 ps        +12.0 ps
   static IR drop (est.)     0.11%         0.22%          0.61%
   bench runs                12            11             12
   mutants caught            96.7%         96.7%          93.3%
   line coverage             99.2%         100%           99.75%
   synthesized cells         14,870        20,313         5,451 (patched RTL)
   placed cells              18,705        24,601         12,376
   wire length               160,114 um    149,342 um     138,660 um
   power (workload, est.)    17.3 mW       5.6 mW         80.3 mW
   MBIST cycles (bench)                                   2,860
   planted faults caught                                  16 of 16
   DRC markers judged        0             0              0
   ========================  ============  =============  ===================

The top's 32 passed checks include ``record``, which compared its figures
with runs/signoff.csv, and ``faults``, which planted the 16 faults and saw
the named bench check fail on each, ``scan_exit_check_early`` among them
with the message of ``gate_closes_in_reset``.

3. Own checks
=============

.. table:: Own checks of the release run

   ============================  =============================================
   Check                         Result
   ============================  =============================================
   SLVT share                    4.03% of the engine's cells
   channels                      10 of 10, 7.56 to 8.14 um
   four-state reset              9 of 9 control outputs known, RTL and
                                 netlists, with the patched four-state bench
   scan shift                    10, 18 and 66 chains shift intact
   drain latency, bank netlist   worst 4 cycles over 38 grants, limit 6
   netlist simulation            8 of 8 runs with the patched bench, MBIST
                                 2,844 cycles, 2.000 updates a cycle
   flat timing                   every mode and corner, setup +17.9 ps, hold
                                 +7.5 ps
   partition budgets             every pin of every instance within the
                                 closure budgets, func, mbist and shift
   ============================  =============================================

4. Hand-off
===========

.. code-block:: text

   masks that differ: none                                    (ruo_bank, against 1.3 and 1.4)
   masks that differ: none                                    (ruo_apply, against 1.3 and 1.4)
   masks that differ: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7     (ruo_top, against 1.3)
   masks that differ: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7     (ruo_top, against 1.4)
   spares used by the ECOs: 20 in 10 groups (config_guard 16, reset_guard 4), 253 free

Against release 1.5 no mask differs, since every DEF is the same.

5. Not checked
==============

The sign-off DRC drew its default windows. The windows crossed by either
ECO's nets were drawn by further seeds on the same layout in release 1.5
(runs/eco_reset_guard.rst, section 6), and the layout has not changed
since. The netlist simulation of the own checks does not run
``axi_reset``, so the ``scan_exit`` case ran on the netlists only in the
sign-off gate simulation, without delays. SRAM timing, power and IR drop
rest on the SRAM's typical-only view and are estimates.
``signoff/pending`` lists no open item.
