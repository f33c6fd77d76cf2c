.. ---------------------------------------------------------------------------
.. own_checks.rst
.. Project checks on the final layouts
.. ---------------------------------------------------------------------------

=====================================
Project Checks on the Final Layouts
=====================================

The project's own checks were run again on the final layouts of the
release run (commit abe0bae), where all of them pass, the four-state check
on the netlists included. Their figures are in runs/release_1_0.rst,
section 3. The sections below record their first run, on the layouts of
commit 43dd113.

1. Result
=========

The project's own checks were run on the final layouts of all three levels
at commit 43dd113, through ``make own-checks``. The floorplan, SLVT share,
channel and flat timing checks pass. The four-state check passes on RTL and
fails on the netlists, which is a result of the design. The scan shift first
failed on the apply engine and the top, because the scan bench drove 16 and
62 chains, the counts from before the chains were added. With the bench
driving 18 and 66 chains (commit 0f1dcce), all chains of every level shift
intact.

The following table gives each check, what it read, its figure and its
result.

.. table:: Checks on the final layouts

   ===================== =============================== ================================ ======
   Check                 Input                           Figure                           Result
   ===================== =============================== ================================ ======
   Floorplan, ruo_bank   final and floorplan DEF         56.4 % utilization, 10 chains    pass
   Floorplan, ruo_apply  final and floorplan DEF         61.7 % utilization, 18 chains    pass
   Floorplan, ruo_top    final DEF, partition LEFs       5 partitions, 66 chains          pass
   SLVT share            final DEFs, bank four times     3.92 % of 118,737 cells          pass
   Channel widths        top final DEF, partition LEFs   widest 8.136 um                  pass
   Four-state, RTL       RTL of ruo_top                  9 of 9 outputs never unknown     pass
   Four-state, netlist   final netlists of all levels    5 outputs unknown in 11 samples  fail
   Scan shift, ruo_bank  final netlist                   10 of 10 chains intact           pass
   Scan shift, ruo_apply final netlist                   18 of 18 chains intact           pass
   Scan shift, ruo_top   final netlists of all levels    66 of 66 chains intact           pass
   Flat timing           final netlists and SPEFs        setup +13.7 ps, hold +11.9 ps    pass
   ===================== =============================== ================================ ======

2. Flat Timing
==============

The top was timed flat with both partitions in every mode at both corners,
on the final netlists written from the DEFs and on the final SPEF of each
level (the bank's under ``u_bank0`` to ``u_bank3``). The same SPEF serves
both corners, since the router extracts one. Every driver with a load was
annotated. The 95 drivers without parasitics drive nothing (unused
full-adder carry outputs and spare tie cells).

The following table gives the worst setup and hold slack of each session
and the ends of the worst path. Register names are given without their
cell suffix.

.. table:: Worst slack by mode and corner

   ====== ====== ======== ================================================ ============================================
   Mode   Corner Slack    Worst path start                                 Worst path end
                 (ps)
   ====== ====== ======== ================================================ ============================================
   func   slow   +13.7    u_apply/u_lane0.u_egress.first_partial1[23]      u_apply/u_lane0.u_egress.u_add.stage_sum[18]
   func   slow   +30.5 h  u_bank0/u_enqueue.bucket1[4]                     u_bank0/u_enqueue.write1_row[5]
   func   fast   +287.0   mem1_ready                                       u_apply/u_lane1.u_egress.skid_count[1]
   func   fast   +11.9 h  mem0_ready                                       u_apply/u_lane0.u_egress.sent
   mbist  slow   +13.7    u_apply/u_lane0.u_egress.first_partial1[23]      u_apply/u_lane0.u_egress.u_add.stage_sum[18]
   mbist  slow   +30.5 h  u_bank0/u_enqueue.bucket1[4]                     u_bank0/u_enqueue.write1_row[5]
   mbist  fast   +287.0   mem1_ready                                       u_apply/u_lane1.u_egress.skid_count[1]
   mbist  fast   +11.9 h  mem0_ready                                       u_apply/u_lane0.u_egress.sent
   shift  slow   +1760.7  scan_en                                          u_ingress.enq_data[421] (SE)
   shift  slow   +30.5 h  u_bank0/u_enqueue.bucket1[4]                     u_bank0/u_enqueue.write1_row[5]
   shift  fast   +2084.7  scan_en                                          u_ingress.enq_data[248] (SE)
   shift  fast   +12.1 h  u_ingress.enq_data[492]                          u_ingress.enq_bucket[46] (SI)
   ====== ====== ======== ================================================ ============================================

Rows marked h are hold, the others setup. The worst setup path runs
through the FP32 partial sum of the egress adder in lane 0, as in the apply
engine's own final run.

3. Scan Chains
==============

The floorplan check follows each chain through the placed DEF, and the scan
shift measures it in simulation. Both gave the same lengths. At the top, 58
of the 66 chains run straight through a partition and hold no flop of the
top.

The following table gives the chains of each level.

.. table:: Chain lengths

   ========= ====== ========= ========================= =======
   Level     Chains Scan      Lengths                   Longest
                    flops
   ========= ====== ========= ========================= =======
   ruo_bank  10     2,938     9 x 294, 1 x 292          294
   ruo_apply 18     6,537     17 x 364, 1 x 349         364
   ruo_top   8 own  1,549     7 x 194, 1 x 191          194
   ========= ====== ========= ========================= =======

Every chain is within the limit of 400 flops. The shift bench first drove
16 chains of the apply engine and 62 of the top, against 18 and 66 in the
netlists, and the check failed on that count. With the bench's counts set
to the package's (``APPLY_CHAINS`` 18, ``SCAN_CHAINS`` 66), ``make
check-scan`` shifted all 18 chains of the apply engine and all 66 of the top
intact, with the lengths above (18 passed, 0 failed and 66 passed, 0
failed).

4. Four-State Reset
===================

On RTL the bench sampled 1,224 times, accepted 160 beats and saw 318
atomics, and no control output was ever unknown. On the netlists the five
AXI4-Lite handshake outputs are unknown for 5.5 core cycles after the pins
rise.

.. code-block:: text

   FAIL s_axi_awready unknown in 11 samples, first at 17322 ps
   FAIL s_axi_wready unknown in 11 samples, first at 17322 ps
   FAIL s_axi_bvalid unknown in 11 samples, first at 17322 ps
   FAIL s_axi_arready unknown in 11 samples, first at 17322 ps
   FAIL s_axi_rvalid unknown in 11 samples, first at 17322 ps

The divider's phase flop is unknown until it is forced to 0 as the
synchronized joint reset ends, so its clock gate enable is unknown until
about 21 ns and ``axi_clk`` has no clean edge before 23 ns. In the cell
models a flop clocked by an unknown edge keeps an unknown output, so the AXI
registers take their reset value only at that first clean edge
(``s_axi_awready`` is 0 from 23.2 ns). The RTL takes an unknown clock edge as
a rising edge and hides this. The gap lies inside the stretched AXI reset,
so on silicon, where the phase has a value, the outputs are low. The check
fails and was left as it is. Resetting the phase while both synchronized
resets are asserted, or holding the handshake outputs low from a core
domain reset flop, would make the outputs known at the release.

5. Fixes to the Checks
======================

The checks had been run on small cases only. On the real layouts they
failed on their own plumbing in the following ways, and were mended.

* The floorplan check at the top did not follow a chain through a
  partition, and wanted 8 ``scan_in`` ports where the top has 66. It now
  passes from a partition's ``scan_in[k]`` to its ``scan_out[k]``.
* Chain 64 of the top was lost after 154 flops. The stitcher took the
  reset flop's output, whose repaired reset tree puts the next scan input
  eight buffer levels down, and the search stopped at seven. It now goes 32
  levels deep.
* The top's SDC finds the divider's gate among all clock gates of the
  hierarchy. Read flat, it found every gate of the partitions as well, and
  ``create_generated_clock`` stopped the session (STA-7640). Each session
  now resolves the SDC on the top with the partitions' abstracts first and
  reads the result flat.
* The 95 drivers without a load failed the annotation test. They are now
  counted apart, and a partly annotated driver now fails.
* Flat timing looked for SPEFs of a sign-off run, which ``make own-checks``
  does not make. It now reads the final SPEFs.
* The scan check passed with chains that the bench never drove. It now
  counts the chain results against the width of ``scan_in``.
* ``make own-checks`` stopped at the first failing check and ran the
  four-state check on RTL only. It now runs every check, the four-state
  check on the final netlists as well, and fails at the end.

The following table gives the results before and after these fixes.

.. table:: Checks before and after

   ===================== =============================== ===============================
   Check                 Before                          After
   ===================== =============================== ===============================
   Floorplan, ruo_top    642 passed, 61 failed           706 passed, 0 failed
   Flat timing           cannot run (STA-7640)           18 passed, 0 failed
   Scan shift, ruo_apply 16 passed, 2 chains not driven  16 passed, 1 failed
   Scan shift, ruo_top   62 passed, 4 chains not driven  62 passed, 1 failed
   ===================== =============================== ===============================

6. Not Checked
==============

The fast corner was timed on the same SPEF as the slow one, not on an
extraction of its own. Flat timing does not count unconstrained endpoints.
The four-state check ran on the final netlists with the kit's cell models
and no timing. The scan lengths of the apply engine and the top rest on the
copy of the bench described in section 3.
