.. ---------------------------------------------------------------------------
.. release_1_4.rst
.. Release 1.4 run from a clean checkout
.. ---------------------------------------------------------------------------

======================================
Release 1.4 Run from a Clean Checkout
======================================

1. Run
======

Commit f4d75bb was cloned into an empty folder with an empty build folder,
beside a link to the lock folder, and the whole build and sign-off ran in
one command with the release bars of the sign-off command at every level.

.. code-block:: sh

   git clone ... && ln -s EMPTY_FOLDER build
   make -k signoff SIGNOFF_FLAGS=--release      # 99 minutes, exit 0
   make handoff                                 # on the same build, exit 0

``make signoff`` synthesized the three levels from ``rtl/`` and laid them
out as release 1.3, applied the patches of ``eco/config_guard/`` to a copy
of the sources, synthesized the patched top again as the reference, ran the
configuration guard ECO on the top's routed database, and then ran
``signoff run -j 4 --release`` on ``ruo_bank.toml``, ``ruo_apply.toml`` and
``ruo_top_config_guard.toml`` in that order, and the project's own checks.
The final DEFs of all three levels and the ECO's DEF are equal byte for
byte to those of the working build, whose run ``w14_top_f`` with
``--record`` wrote the figures in runs/signoff.csv that the ``record``
check compared with. The ECO's GDS differs from the working build's only
in its header, which holds the time of writing.

The run shared the machine for its first 35 minutes with a CI run and two
DRC runs of further seeds, which made it about 14 minutes longer than the
85 minutes of release 1.3.

CI (``.ci/run`` with an empty HOME) in a fresh clone of commit f4d75bb
passed all 9 steps in 23 minutes 4 seconds (``ci: 9 passed, 0 failed``)
while the release run shared the machine. A second fresh clone of the same
commit, run after the release run with the machine otherwise idle, passed
all 9 steps in 19 minutes 28 seconds, within the aim of 20 minutes.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS ruo_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ruo_apply: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ruo_top-config_guard: 31 passed; not applicable: antenna, rebuilt, faults
   own checks of release 1.4 passed
   hand-off views of release 1.4 agree with the layouts and netlists

The following table gives the main figures of the release run. The
partitions are release 1.3's layouts, rebuilt, and give the same figures.

.. table:: Main figures of the release run

   ========================  ============  =============  ====================
   Figure                    ruo_bank      ruo_apply      ruo_top-config_guard
   ========================  ============  =============  ====================
   setup slack               +14.9 ps      +12.4 ps       +18.6 ps
   hold slack (FF)           +10.6 ps      +7.3 ps        +12.0 ps
   static IR drop (est.)     0.11%         0.22%          0.61%
   mutants caught            96.7%         96.7%          93.3%
   line coverage             99.2%         100%           99.7%
   synthesized cells         14,870        20,313         5,441 (patched RTL)
   placed cells              18,705        24,601         12,376
   cells added, removed,     none          none           0, 0, 0, 0
   moved, resized
   nets rerouted                                          33
   wire length               160,114 um    149,342 um     138,587 um
   power (workload, est.)    17.3 mW       5.6 mW         80.3 mW
   MBIST cycles (bench)                                   2,860
   DRC markers judged        0             0              0
   ========================  ============  =============  ====================

The sign-off bench measured MBIST in 2,860 cycles on the RTL of release
1.4, against 2,844 in release 1.3's sign-off run. The whole-engine netlist
simulation of the same run measured 2,844 cycles. Both are under the limit
of 5,000.

3. Own checks
=============

.. table:: Own checks of the release run

   ============================  =============================================
   Check                         Result
   ============================  =============================================
   floorplan, all levels         utilization, pins, layers, orientations,
                                 chains and the spare plan pass, the top
                                 with the ECO's list of 16 used spares
   SLVT share                    4.03% of the engine's cells
   channels                      10 of 10, 7.56 to 8.14 um
   four-state reset              no control output unknown, RTL and netlists,
                                 with the patched four-state bench
   scan shift                    10, 18 and 66 chains shift intact
   drain latency, bank netlist   worst 4 cycles over 38 grants, limit 6
   netlist simulation            7 of 7 runs with the patched bench (mbist,
                                 workload, hot, mbist_fault, backpressure,
                                 errors, resets), MBIST 2,844 cycles,
                                 2.000 updates a cycle
   flat timing                   setup +17.9 ps, hold +7.5 ps, every mode and
                                 corner
   partition budgets             every pin of every instance within the
                                 closure budgets, func, mbist and shift
   ============================  =============================================

.. code-block:: text

   PASS grant to port: worst 4 cycles over 38 grants
   PASS resets: no figure
   PASS hold func fast worst slack 7.5 ps from u_apply/u_lane0.u_window.entry_parity[6]$_DFFE_PP_/QN to u_apply/u_lane0.u_window.entry_parity[7]$_DFFE_PP_/SI

4. Hand-off
===========

``make handoff`` on the same build wrote and checked the views of every
level and, new in this release, the list of GDS layers of each level whose
shapes differ from release 1.3's GDS, which make rebuilds from ``rtl/`` in
the same build. The spare report of the top marks the spares that the ECO
used.

.. code-block:: text

   masks that differ: none                                    (ruo_bank)
   masks that differ: none                                    (ruo_apply)
   masks that differ: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7     (ruo_top)
   spares used by the ECO: 16 in 9 groups, 257 free

The partitions of release 1.4 are release 1.3's, so their lists are empty
by construction. The top's M1 shapes differ by 0.038 um2 in the cells'
instances (the landing pads of new V1 cuts), which lie inside the pins, so
the M1 mask is unchanged.

5. Not checked
==============

The sign-off DRC drew its default windows on these layouts (116 of the
top's 578, 36 of the bank's 96 and 36 of the apply engine's 75). On the
top, five further seeds on the same layout left 7 of the 43 windows that
the ECO's nets cross unchecked (ECO record of the configuration guard,
section 6). SRAM timing, power and IR drop rest on the SRAM's typical-only
view and are estimates. ``signoff/pending`` lists no open item.
