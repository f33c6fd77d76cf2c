.. ---------------------------------------------------------------------------
.. release_1_5.rst
.. Release 1.5 run from a clean checkout
.. ---------------------------------------------------------------------------

======================================
Release 1.5 Run from a Clean Checkout
======================================

1. Run
======

Commit c429722 was cloned into an empty folder with an empty build folder,
beside a link to the lock folder, and the whole build and sign-off ran in
one command with the release bars of the sign-off command at every level.

.. code-block:: sh

   git clone ... && ln -s EMPTY_FOLDER build
   make -k signoff SIGNOFF_FLAGS=--release      # 90 minutes, exit 0
   make handoff                                 # on the same build, exit 0

``make signoff`` synthesized the three levels from ``rtl/`` and laid them
out as release 1.3, applied the patches of ``eco/config_guard/`` and then
``eco/reset_guard/`` to a copy of the sources, synthesized each patched top
again as its reference, ran the configuration guard ECO on the top's
routed database and the reset guard ECO on its result, and then ran
``signoff run -j 4 --release`` on ``ruo_bank.toml``, ``ruo_apply.toml`` and
``ruo_top_reset_guard.toml`` in that order, and the project's own checks.
The final DEFs of all three levels and of both ECOs, and the reset guard's
netlist, SPEF and list of used spares, are equal byte for byte to those of
the working build, whose run ``w15_top_rec2`` with ``--record`` wrote the
figures in runs/signoff.csv that the ``record`` check compared with.

The run shared the machine with one or two DRC runs of further seeds at
three threads each (section 5).

CI (``.ci/run`` with an empty HOME) in a fresh clone of commit c429722,
without the lock folder beside it, so that the ``lock`` check was not
applicable there, passed all 9 steps in 12 minutes 27 seconds (``ci: 9
passed, 0 failed``), with the top's function groups in a lane of their
own beside the other steps. It shared the machine with one DRC run of a
further seed at three threads. With the steps in a row, the CI of the
previous landing took 22 minutes 43 seconds.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS ruo_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ruo_apply: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ruo_top-reset_guard: 32 passed; not applicable: antenna, rebuilt
   own checks of release 1.5 passed
   hand-off views of release 1.5 agree with the layouts and netlists

The following table gives the main figures of the release run. The
partitions are release 1.3's layouts, rebuilt, and give the same figures.

.. table:: Main figures of the release run

   ========================  ============  =============  ===================
   Figure                    ruo_bank      ruo_apply      ruo_top-reset_guard
   ========================  ============  =============  ===================
   setup slack               +14.9 ps      +12.4 ps       +18.6 ps
   hold slack (FF)           +10.6 ps      +7.3 ps        +12.0 ps
   static IR drop (est.)     0.11%         0.22%          0.61%
   mutants caught            96.7%         96.7%          93.3%
   line coverage             99.2%         100%           99.7%
   synthesized cells         14,870        20,313         5,451 (patched RTL)
   placed cells              18,705        24,601         12,376
   cells added, removed,     none          none           0, 0, 0, 0
   moved, resized
   nets rerouted                                          10 against 1.4
   wire length               160,114 um    149,342 um     138,660 um
   power (workload, est.)    17.3 mW       5.6 mW         80.3 mW
   MBIST cycles (bench)                                   2,860
   planted faults caught                                  15 of 15
   DRC markers judged        0             0              0
   ========================  ============  =============  ===================

The top's 32 passed checks include ``record``, which compared the 17
figures of ``w15_top_rec2``, and ``faults``, which planted the 15 hand
mutants of both guards and saw the named bench check fail on each.

3. Own checks
=============

.. table:: Own checks of the release run

   ============================  =============================================
   Check                         Result
   ============================  =============================================
   floorplan, all levels         306, 697 and 775 items, the top's spare plan
                                 with both ECOs' lists of used spares (20)
   SLVT share                    4.03% of the engine's cells
   channels                      10 of 10, 7.56 to 8.14 um
   four-state reset              9 of 9 control outputs known, RTL and
                                 netlists, with the patched four-state bench
   scan shift                    10, 18 and 66 chains shift intact
   drain latency, bank netlist   worst 4 cycles over 38 grants, limit 6
   netlist simulation            8 of 8 runs with the patched bench (mbist,
                                 workload, hot, mbist_fault, backpressure,
                                 errors, resets, core_reset), MBIST 2,844
                                 cycles, 2.000 updates a cycle
   flat timing                   18 of 18, setup +17.9 ps, hold +7.5 ps,
                                 every mode and corner
   partition budgets             every pin of every instance within the
                                 closure budgets, func, mbist and shift
   ============================  =============================================

.. code-block:: text

   PASS grant to port: worst 4 cycles over 38 grants
   PASS mbist: mbist_cycles 2844
   PASS core_reset: no figure
   PASS hold func fast worst slack 7.5 ps from u_apply/u_lane0.u_window.entry_parity[6]$_DFFE_PP_/QN to u_apply/u_lane0.u_window.entry_parity[7]$_DFFE_PP_/SI

The sign-off bench counts 2,860 MBIST cycles and the netlist simulation
2,844, for the reason given in Serin-RUO Test Description, section 2.2.

4. Hand-off
===========

``make handoff`` on the same build wrote and checked the views of every
level, the list of GDS layers of each level whose shapes differ from
release 1.3's GDS and, new in this release, from release 1.4's, both of
which make rebuilds in the same build. The spare report of the top names
the ECO that used each spare.

.. code-block:: text

   masks that differ: none                                    (ruo_bank, against 1.3 and 1.4)
   masks that differ: none                                    (ruo_apply, against 1.3 and 1.4)
   masks that differ: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7     (ruo_top, against 1.3)
   masks that differ: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7     (ruo_top, against 1.4)
   spares used by the ECOs: 20 in 10 groups (config_guard 16, reset_guard 4), 253 free

The partitions of release 1.5 are release 1.3's, so their lists are empty
by construction. As in release 1.4, the top's M1 mask is unchanged, since
the new V1 cuts land inside the cells' pins.

5. Not checked
==============

The sign-off DRC of the release run drew its default windows (116 of the
top's 578, 36 of the bank's 96 and 36 of the apply engine's 75). The
windows crossed by the changed nets of both ECOs were drawn by further
seeds on the same layouts, and the account is given in the ECO record of
the reset guard, section 6. SRAM timing, power and IR drop rest on the
SRAM's typical-only view and are estimates. ``signoff/pending`` lists no
open item.
