.. ---------------------------------------------------------------------------
.. eco_config_guard.rst
.. Configuration guard ECO on release 1.3's top
.. ---------------------------------------------------------------------------

=================================
ECO of the Configuration Guard
=================================

Release 1.4 adds the configuration guard (Serin-RUO Specification, section
12) to release 1.3's routed top by metal alone, from the spare groups of
section 8.6. This record covers the work runs of commit 0bd5d5b and the
layout that ``make eco-top`` builds from it. The release run, the patched
bench and the own checks of release 1.4 are still to come (section 6).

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

5 Before and After
==================

The table compares the work runs with release 1.3's runs.

===================  ====================  =====================
Figure               Release 1.3           Release 1.4 (work)
===================  ====================  =====================
top setup            +19.4 ps              +18.6 ps (w14_top_c)
top hold             +11.9 ps              +12.0 ps (w14_top_c)
top wire length      137,999 um (w13_top)  138,563 um (w14_top_b)
spares used          0                     16 of 273 (top)
DRC                  clean                 clean (w14_top_b)
LVS                  pass                  pass (w14_top_b)
===================  ====================  =====================

6 Failed or Not Checked
=======================

* The patched bench is not written, so ``bench``, ``coverage``,
  ``mutants``, ``gatesim``, ``power``, ``ir``, the bench goals and the
  whole-engine netlist simulation of release 1.4 have not run. Release
  1.3's bench fails the workload run on release 1.4 by design. These stand
  in ``signoff/pending``.
* DRC and LVS ran on the layout before the drain_all tap (``w14_top_b``,
  clean). The final layout differs by one buffer's nets and has not had
  its own DRC run. The sign-off DRC draws windows weighted to dense wiring,
  and which of them cross a rerouted net was not recorded yet.
* A work run of ``make own-checks`` on release 1.4 (before the netlist
  writer fix below) passed the floorplan and spare checks of every level
  (the top's 775 items with the ECO's list of 16 used spares), SLVT share,
  channels, scan shift through all 10, 18 and 66 chains, drain latency,
  flat timing (18 of 18 mode and corner sessions) and the partition budget
  check. The four-state reset check failed: release 1.3's four-state bench
  stops at its watchdog, since its configuration writes are now refused.
  The whole-engine netlist simulation did not start, because the ECO's
  netlist still held the physical cells (decap, tap, fill). The finish
  session now writes it without them, as the flow's final stage does. No
  release run has been made.
* The picture (``doc/ruo_top_config_guard_eco.png``) shows the rerouted
  nets over the north-west quarter. The spares are too small to see at
  that scale and are given in section 2.
* The stage was seen failing on a bad patch: with the RANGE_SHIFT gate fed
  the inverted idle, the check of the edited cones failed on all five
  RANGE_SHIFT bits. The splice was seen failing on an edited DEF with one
  held net moved by 36 nm.
