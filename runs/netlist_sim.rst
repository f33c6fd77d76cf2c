.. ---------------------------------------------------------------------------
.. netlist_sim.rst
.. Simulation of the whole engine on its final netlists
.. ---------------------------------------------------------------------------

=========================================
Netlist Simulation of the Whole Engine
=========================================

1. Result
=========

The top-level bench passes all three runs on the final netlists of every
level, with zero delay. MBIST of all 32 SRAMs ends in 2,836 core cycles
(limit under 5,000), and both traffic runs hold 2.000 updates a cycle with
no stall. The layouts are those of commit ``43dd113``, unchanged at ``8c4191f``, where the run was made.

2. Setup
========

The simulation is built and run by ``make check-netlist-sim``
(``tools/checks.mk``) in the four-state simulator, with the same cell models
as the netlist run of the reset check. The following table lists its inputs.

.. table:: Inputs

   ==================== ===================================================
   Input                Files
   ==================== ===================================================
   bench                ``tb/ruo_tb.sv``, ``tb/ruo_ref_pkg.sv``
   top                  ``build/ruo_top/final/ruo_top.v``
   bank (4 instances)   ``build/ruo_bank/final/ruo_bank.v``
   apply engine         ``build/ruo_apply/final/ruo_apply.v``
   cells                kit RVT models, LVT and SLVT copies of them
   SRAM                 ``models/fakeregfile_128x64.sv``
   timing               zero delay, no specify blocks
   options              ``+period_ns=1.0666``, seed 1, 3 threads
   ==================== ===================================================

The bench holds ``scan_en`` and ``scan_mode`` at 0. The command was
``make -o final check-netlist-sim CHECKS_BUILD=/var/cache/ruo/gls/checks
CHECK_THREADS=3``, which reads the netlists as they stand and reruns no
layout stage.

3. Figures
==========

The following table gives each run's figures. Each run ended with
``BENCH PASS`` and exit status 0.

.. table:: Runs

   ========== ========================= ======== ============ ========
   Run        Figure                    Limit    Cycles run   Result
   ========== ========================= ======== ============ ========
   mbist      mbist_cycles 2836         < 5,000  4,350        PASS
   workload   updates_per_cycle 2.000   2.000    40,978       PASS
   hot        updates_per_cycle 2.000   2.000    20,930       PASS
   ========== ========================= ======== ============ ========

The workload measured 80,000 updates in 40,000 cycles and the hot run
40,000 in 20,000, both with no stall cycle. The target closed with
``3 passed, 0 failed`` in 10 s of wall time, builds included.

4. Notes
========

As a check of the check, a scratch copy of the bank netlist with one SRAM
read bit left open fails the mbist and hot runs with unknown data and
control outputs, and a cut netlist, a missing file and a time-out each
fail with their first error line.
