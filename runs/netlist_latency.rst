.. ---------------------------------------------------------------------------
.. netlist_latency.rst
.. Drain latency of the bank on its final netlist
.. ---------------------------------------------------------------------------

=====================================
Drain Latency on the Bank Netlist
=====================================

1. Result
=========

The bank testbench passes its ``latency`` and ``credits`` runs on the final
bank netlist with zero delay, with the BIST controller and the eight collars
in place. The worst grant-to-port latency measured at the ports is 4 cycles
over 38 grants, against a limit of 6, which is the g+4 of the drain table
(Serin-RUO Specification, section 2.5). Every figure is the same on RTL, and
the two logs match line for line. The run was made at commit ``01fe19f``.
The stage hashes of the bank's layout match the committed inputs there, so
the DEF is that of the committed layout.

2. Setup
========

The check is run by ``make check-drain-latency`` (``tools/checks.mk``), which
writes the bank's netlist from its final DEF as the scan and reset checks do
and runs both testbench runs on it. ``DRAIN_VIEW=rtl`` runs the same runs on
the bank's RTL. The following table lists the inputs of the netlist run.

.. table:: Inputs

   ==================== ===================================================
   Input                Files
   ==================== ===================================================
   bench                ``tb/ruo_bank_tb.sv``
   sizes                ``rtl/ruo_pkg.sv`` (constants only)
   bank                 netlist written from
                        ``build/ruo_bank/final/ruo_bank.def``
   cells                kit RVT models, LVT and SLVT copies of them
   SRAM                 ``models/fakeregfile_128x64.sv`` of ``01fe19f``
   timing               zero delay, no specify blocks
   options              ``+period_ns`` left at 1.0666, seed 1, 3 threads
   ==================== ===================================================

The bench reaches the bank at its ports alone and holds ``scan_en``,
``scan_mode`` and ``scan_in`` at 0. The netlist has no package, so the
package of sizes is compiled beside it. The commands were
``make check-drain-latency CHECKS_BUILD=/var/cache/ruo/netlat/checks
CHECK_THREADS=3``, and the same with ``DRAIN_VIEW=rtl``. Each took about
1 s of wall time, the netlist included.

3. Measurement
==============

The grant is internal to the bank, so it is bounded from the ports. The bench
times a grant when it returns a credit while the lane holds all 8, no run is
open and a bucket is known to be eligible. If ``drn_credit`` is high in
cycle c, the credit can first be spent in c+1. A
grant needs an unclaimed credit, so it cannot come earlier than c+1. The
bench counts from c+1 to the first ``drn_valid`` of the new run. This figure
is an upper bound on the grant-to-port latency and must not exceed 6
(``+grant_limit=N`` sets another limit). The bench prints the worst figure
and closes each run with a count of the bounds that held and the checks that
failed, which the check requires to read ``N passed, 0 failed``.

4. Figures
==========

The following table gives the figures of both runs. Each run ended with
``BENCH PASS`` and exit status 0, the latency run with ``50 passed, 0
failed`` and the credits run with ``299 passed, 0 failed``.

.. table:: Figures

   ================================== ======== ======== ======== =========
   Figure                             Limit    RTL      Netlist  Samples
   ================================== ======== ======== ======== =========
   grant to port, worst               6        4        4        38
   last update of a full bucket to    11       7        7        8
   its first at ``drn_*``
   ``cfg_drain_all`` set to first     10       6        6        4
   update
   credit to next update, in a run    6        4        4        299 in all
   credit to next update, new grant   8        5        5
   ================================== ======== ======== ======== =========

All 38 grant samples come from the credits run. The last two rows give the
worst over both runs.

5. Notes
========

As a check of the check, a limit of 3 cycles fails the credits run.

.. code-block:: text

   make check-drain-latency DRAIN_ARGS=+grant_limit=3 CHECKS_BUILD=/var/cache/ruo/netlat/checks
     DRAIN_BUILD=/var/cache/ruo/netlat/checks/drain_latency/limit3 CHECK_THREADS=3
   ERROR cycle 2008 (2140528): first update of a new grant at drn 4 cycles after the credit was usable, limit 3
   176 passed, 20 failed
   FAIL /var/cache/ruo/netlat/checks/drain_latency/limit3/credits.log: exit status 1

Limits of 5 and 4 cycles still pass, because the netlist delivers at g+4. A
scratch copy of the netlist with two more register stages on every
``drn_*`` output passes at exactly 6 cycles. One with three fails the
credits run, first on the 6-cycle bound from a credit to the next update of
a run. A missing netlist stops make before any run.

The following were not checked:

* The latency run gives no grant sample. Its credits-withheld phase uses full
  buckets whose input credits came back while a bucket held 16 updates, so
  the bench does not treat them as known to be eligible.
* The runs use seed 1 only and zero delay. Timing is covered by the
  sign-off's slack checks.
* The other runs of the bank bench were run on RTL (all 11 pass, in the
  simulator and in the sign-off's bench group), not on the netlist.
