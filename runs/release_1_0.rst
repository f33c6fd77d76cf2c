.. ---------------------------------------------------------------------------
.. release_1_0.rst
.. Release 1.0 run from a clean checkout
.. ---------------------------------------------------------------------------

======================================
Release 1.0 Run from a Clean Checkout
======================================

1. Run
======

Commit 321c773 was cloned into an empty folder with an empty build folder,
beside a link to the lock folder, and the whole build and sign-off ran in
one command with the release bars of the sign-off command at every level.

.. code-block:: sh

   git clone ... && git checkout 321c773 && ln -s EMPTY_FOLDER build
   make -k signoff SIGNOFF_FLAGS=--release      # 69 minutes, exit 0
   make handoff                                 # on the same build

``make signoff`` synthesized and laid out the three levels, wrote the
partitions' views, ran ``signoff run signoff/LEVEL.toml -j 4 --release`` on
the bank, the apply engine and the top in that order, and then the
project's own checks, the whole-engine netlist simulation among them.

A first clean run of commit abe0bae gave the same three verdicts. CI in a
fresh clone of that commit then failed one step: the constraint check of
the top's synthesized netlist found no flop for the AXI port gate's
multicycle path, whose query named the scan flop's master, which exists
only after the layout's scan swap. Commit 321c773 takes any flop master in
the func and mbist constraints, and CI in a fresh clone of it passed all 8
steps in 14.5 minutes. The change leaves the layouts alone: the final DEFs
of both runs are equal byte for byte.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS ruo_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ruo_apply: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ruo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks passed

.. table:: Main figures of the release run

   ========================  ============  ============  ============
   Figure                    ruo_bank      ruo_apply     ruo_top
   ========================  ============  ============  ============
   setup slack               +30.3 ps      +18.8 ps      +43.8 ps
   hold slack (FF)           +15.3 ps      +14.4 ps      +5.2 ps
   static IR drop            0.17%         0.19%         0.61%
   mutants caught            96.7%         96.7%         96.7%
   line / branch coverage    99.2 / 98.9%  100 / 100%    99.7 / 99.4%
   synthesized cells         14,871        20,086        5,420
   placed cells              18,936        27,783        12,680
   die area                  8,683 um2     6,839 um2     54,966 um2
   power (workload, est.)    17.3 mW       5.9 mW        80.7 mW
   DRC markers judged        0             0             0
   ========================  ============  ============  ============

The layouts are those of runs ``bank_07_grant_straps``,
``apply_02_hold`` and ``top_08_outline``: the final DEFs of all three levels
are equal byte for byte to theirs, and only the GDS headers differ.

3. Own checks
=============

.. table:: Own checks of the release run

   ============================  =============================================
   Check                         Result
   ============================  =============================================
   floorplan, bank / apply       56.0% / 61.7% starting utilization, pins,
                                 layers, orientations and chains
   floorplan, top                regions and straps, 12.8% of the regions'
                                 area in top cells, no region above 49.1%
   SLVT share                    2.57% of the engine's cells
   channels                      7.56 to 8.14 um, limit 10 um
   four-state reset              no control output unknown, RTL and netlists
   scan shift                    10, 18 and 66 chains shift intact, longest
                                 364 flops
   drain latency, bank netlist   worst 4 cycles over 38 grants, limit 6
   flat timing                   setup +13.7 ps, hold +6.5 ps, every mode and
                                 corner, every loaded driver annotated
   netlist simulation            MBIST 2,836 cycles, SRAM faults found
                                 exactly (MBIST_FAIL 0xb6699649), workload and
                                 hot 2.000 updates a cycle
   ============================  =============================================

4. Not checked
==============

The sign-off DRC drew 116 of the top's 578 windows, 36 of the bank's 96 and
36 of the apply engine's 75, and the rest of each die was not checked by
DRC. Further seeds on the same layouts covered 38%, 52% and 69% of the
windows (runs/drc_seeds.rst). SRAM
timing, power and IR drop rest on the SRAM's typical-only view and are
estimates.
