.. ---------------------------------------------------------------------------
.. eco_config_guard.rst
.. Configuration guard ECO on release 1.3's top
.. ---------------------------------------------------------------------------

=================================
ECO of the Configuration Guard
=================================

Release 1.4 adds the configuration guard (Serin-RUO Specification, section
12) to release 1.3's routed top by metal alone, from the spare groups of
section 8.6. This record covers the work runs of commits 0bd5d5b to
b5294fa and the layout that ``make eco-top`` builds from them, which a
rebuild on a new machine gave again bit for bit (the same DEF and the same
slack through every spare). The release run is recorded in
runs/release_1_4.rst.

1 Plan and Review
=================

The plan (specification section 12, interface sections 5.2, 5.3 and 6)
was reviewed before the ECO script and patch were committed. The review
found seven faults, rows G-1 to G-7 of the design review, section 9. The
one that changed the logic is G-1: STATUS.idle alone lags the ingress by a
cycle, so the guard now opens only while CTRL.drain_all and STATUS.idle are
both 1, made by a NOR2 of the two flops' QN outputs in place of the planned
inverter. A draft of the RTL change had been simulated in a scratch copy
before the review, to measure the cycle at which STATUS.idle rises after a
reset.

2 Spares and Nets
=================

The stage found the four change sites by simulating the cones of the
changed registers on 512 register states weighted to RANGE_SHIFT and
KDT_CONFIG writes: the RANGE_SHIFT load enable ``_06790_`` (AO21 at 83.1,
83.6 um), the KDT_CONFIG write ``_05028_`` from ``_08891_`` (151.0, 122.4),
and the released AXI reset on ``net7021`` nearest the response flop. The
spares chosen, with their distance from the pins that they serve, are
given below.

==================  ==================  ===========================================  ==========
Spare               Position (um)       Function                                     Distance
==================  ==================  ===========================================  ==========
spare_g23_buf_r0    (95.2, 82.8)        tap of the drain_all QN                      11 um
spare_g22_buf_r0    (68.4, 82.8)        drain_all repeater to S1                     27 um
spare_g11_and2_r0   (26.3, 93.3)        next ``rx_ready`` AND NOT drain_all (S1)     3 um
spare_g24_nor2_r0   (121.4, 82.8)       guard open = idle AND drain_all              9 um
spare_g23_and2_r0   (94.3, 82.5)        RANGE_SHIFT decode AND open (S2)             13 um
spare_g23_nand2_r0  (94.3, 82.8)        RANGE_SHIFT write                            13 um
spare_g23_nor2_r0   (94.7, 82.8)        RANGE_SHIFT write refused                    13 um
spare_g21_buf_r0    (41.6, 82.8)        refused repeater to S4                       53 um
spare_g25_buf_r0    (148.9, 82.8)       open repeater to S3                          27 um
spare_g34_and2_r0   (151.5, 125.1)      KDT_CONFIG write AND open (S3)               4 um
spare_g34_inv_r0    (152.1, 125.4)      KDT_CONFIG write, inverted                   4 um
spare_g34_nor2_r0   (151.8, 125.4)      KDT_CONFIG write refused                     4 um
spare_g34_buf_r0    (152.4, 125.4)      refused driver to S4, over ``u_bank0``       4 um
spare_g15_or2_sl0   (26.6, 125.1)       either write refused (S4)                    13 um
spare_g15_and2_r0   (26.3, 125.1)       refused outside an AXI reset                 13 um
spare_g17_or2_sl0   (26.6, 140.8)       next ``s_axi_bresp[1]`` OR refused           15 um
==================  ==================  ===========================================  ==========

16 spares in 9 groups, and 33 nets changed: 16 new nets, 8 tie nets that
lost inputs, and 9 nets that gained or lost pins (``_01507_``,
``_01508_``, ``_02654_``, ``_02678_``, ``_05028_``, ``_05707_``,
``net7021``, ``net7371``). The stage checks the next state of every changed
register (``rx_ready``, the five RANGE_SHIFT bits, the KDT commit and its 17
field flops, ``s_axi_bresp[1]``) against the specification on the same
register states, and that no new net reaches another register.

The first layout tapped the drain_all QN (an SDFHx1 output) at 43 um and
80 um from the flop. Sign-off then read a slew of 0.327 ns at five pins of
that net against 0.32 ns (``electrical``, run ``w14_top_b``). The tap rule
of specification section 12.2 was added, a buffer beside the flop (g23),
and ``electrical`` passed on the next layout (run ``w14_top_c``).

3 Routing and Layers
====================

The changed nets lost their wires, every other net's wires became special
wiring in the router's session, and the router routed 686 um on M2 to M7
with no violation in three iterations. The splice kept every component and
the other 13,020 nets of release 1.3's DEF as they were, and the sign-off
``frozen`` check passed on base layers, placement, clock tree, ports, pins,
pin order, outline and the V7, M8, V8 and M9 metal.

The first configuration also held M1, and ``frozen`` failed on it: the new
V1 cuts bring their landing pads (``VIA12``, 32 changes). M1 was taken off
the frozen list. The layer comparison of the two GDS files
(``checks/gds_layer_diff.py``) gives the masks that differ.

===========  ==================  ====================
Layer        By cell (um2 XOR)   Flat mask (um2 XOR)
===========  ==================  ====================
M1           0.037               0
V1           0.030               0.030
M2 to M7     1.1 to 9.6          1.0 to 9.6
V2 to V6     0.012 to 0.048      same
===========  ==================  ====================

The M1 mask is unchanged, because every landing pad lies inside the pin
that it lands on. Masks to remake: V1 to V6 and M2 to M7.

4 Timing
========

The stage reads the layout back, extracts it and times the worst setup and
hold path through every used spare, at each corner in a session of its own
(flow constraints, func). The tightest are given below, in ps.

==================  ====================================  ==========  ==========
Spare               Path                                  SS setup    FF hold
==================  ====================================  ==========  ==========
spare_g11_and2_r0   ``rx_valid`` to ``rx_ready``          +82.9       +53.0
spare_g17_or2_sl0   AXI reset to ``s_axi_bresp[1]``       +190.8      +69.1
spare_g24_nor2_r0   ``idle`` to the KDT fields            +162.0      +133.8
spare_g22_buf_r0    drain_all to ``rx_ready``             over 500    +109.9
==================  ====================================  ==========  ==========

No new path needed a hold fix. Sign-off timing of the ECO's layout (run
``w14_top_c``, slack and electrical in all three modes at both corners)
passed with setup +18.6 ps and hold +12.0 ps.

5 Bench and Own Checks
======================

The patched bench (``eco/config_guard/tb.patch``) was written from the
specification and follows the configuration procedure. Its four cases of
the guard run as parts of the released runs ``backpressure``, ``errors``,
``resets`` and ``mbist``, because the sign-off command takes at most 12
runs (Serin-RUO Test Description, section 3.1). A first version listed
them as four runs of their own, and the ``design`` check of run
``w14_top_e`` failed on it.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 49 s
           fail bench/runs: 16 runs (at most 12)

Run ``w14_top_f`` (a whole work run of ``ruo_top-config_guard``) then
passed every check, the bench, coverage, mutants and gate simulation
included. Every run of the patched bench fails on release 1.3's RTL, and
each of 14 hand mutants of the guard fails at least one run. The bench
found two faults in the documents, rows G-8 and G-9 of the design review:
STATUS.idle falls at core edge 5 of a core reset and not 4, and a
KDT_CONFIG commit performed at core edges 3 to 5 is answered OKAY and can
be lost. Both are now stated, and the design is unchanged.

``make own-checks`` on the ECO's layout passed every check. The figures
are given below.

==============================  =============================================
Check                           Result
==============================  =============================================
floorplan and spares            306, 697 and 775 items, the top's with the
                                ECO's list of 16 used spares
SLVT share                      4.03% (limit 28%)
channels                        10 of 10, 7.56 to 8.14 um
four-state reset                9 of 9 outputs known, RTL and netlists, with
                                the patched four-state bench
scan shift                      10, 18 and 66 chains intact
drain latency                   bank netlist, as release 1.3
netlist simulation              7 of 7 runs on the three levels' netlists
                                (``mbist``, ``workload``, ``hot``,
                                ``mbist_fault``, ``backpressure``,
                                ``errors``, ``resets``), MBIST in 2,844
                                cycles, 2.000 updates a cycle
flat timing                     18 of 18 sessions, setup +17.9 ps, hold +7.5 ps
partition budgets               every pin of every instance, all modes
==============================  =============================================

6 DRC Windows
=============

The sign-off DRC checks 116 of the die's 578 windows of 9.75 um, drawn with
a weight on dense wiring. ``flow/scripts/drc_window_account.py`` takes each
window that a run checked from the run's window files and lists the
windows that the 33 changed nets cross. Seed 0 is the draw of the release
run, since the draw depends only on the layout and the seed, and seeds 1
to 5 are further draws (runs ``w14_top_d`` and ``w14_top_drc_s1`` to
``_s5``). Every run was clean.

.. code-block:: text

   run seed0: 116 windows, 24 of them crossed by a changed net
   run seed1: 116 windows, 22 of them crossed by a changed net
   run seed2: 116 windows, 24 of them crossed by a changed net
   run seed3: 116 windows, 22 of them crossed by a changed net
   run seed4: 116 windows, 27 of them crossed by a changed net
   run seed5: 116 windows, 25 of them crossed by a changed net
   windows crossed by a changed net: 43, checked by some run: 36, not checked: 7

The windows along the centre channel (row 8, y 78 to 88 um), where most of
the changed nets run, were checked by every draw, and so were the windows
of every used group. After four seeds 15 windows were still unchecked, and
seeds 4 and 5 took that to the 7 given below. All 7 lie over ``u_bank0``,
where the top's own wiring is sparse, and each is crossed by one changed
net on M6 or M7.

=========================================================  ===============
Window origin (um)                                         Changed nets
=========================================================  ===============
(39.01, 97.52), (39.01, 107.27), (58.51, 87.77)            1 each
(68.26, 117.02), (97.52, 117.02), (117.02, 117.02),        1 each
(136.52, 117.02)
=========================================================  ===============

7 Before and After
==================

The table compares release 1.3's release run with the work runs of the
ECO. The release run of release 1.4 (runs/release_1_4.rst) gave the same
figures on the same layout.

===================  ====================  ===============================
Figure               Release 1.3           Release 1.4 (work)
===================  ====================  ===============================
top setup            +19.4 ps              +18.6 ps (w14_top_f)
top hold             +11.9 ps              +12.0 ps (w14_top_f)
flat setup / hold    +17.9 / +7.5 ps       +17.9 / +7.5 ps (own checks)
top wire length      137,999 um            138,587 um (w14_top_f)
spares used, top     0 of 273              16 of 273, 257 free
spares used, bank    0 of 437              0 of 437
spares used, apply   0 of 399              0 of 399
IR drop VDD / VSS    0.57% / 0.61% (est.)  0.57% / 0.61% (est., w14_top_f)
DRC                  clean                 clean (w14_top_d, seeds 1 to 5)
LVS                  pass                  pass (w14_top_d, w14_top_f)
===================  ====================  ===============================

8 Failed or Not Checked
=======================

* The 7 DRC windows of section 6 crossed by a changed net were not drawn
  by any of the six seeds. The router reported no violation on the
  changed nets, and the sign-off ``routing`` check passed, but the kit's
  deck has not seen those windows.
* The hand mutants of the guard ran in the simulator outside the sign-off
  command and are not kept in the repository.
* The first layout failed ``electrical`` on the drain_all QN slew (section
  2), and the first bench failed ``design`` on its run count (section 5).
* The picture (``doc/ruo_top_config_guard_eco.png``, made by ``make
  eco-picture`` from the layout of ``make eco-top``) labels each used group
  with its count of used spares, since the spares themselves are too small
  at that scale.
* The stage was seen failing on a bad patch: with the RANGE_SHIFT gate fed
  the inverted idle, the check of the edited cones failed on all five
  RANGE_SHIFT bits. The splice was seen failing on an edited DEF with one
  held net moved by 36 nm.
