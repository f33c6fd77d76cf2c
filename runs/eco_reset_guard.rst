.. ---------------------------------------------------------------------------
.. eco_reset_guard.rst
.. Reset guard ECO on release 1.4's top
.. ---------------------------------------------------------------------------

=========================
ECO of the Reset Guard
=========================

Release 1.5 adds the reset guard (Serin-RUO Specification, section 13) to
release 1.4's routed top by metal alone, from spares that release 1.4 left
free. A KDT_CONFIG commit or an MBIST start performed from core edge 3 of
a core reset is now refused with SLVERR, where releases 1.3 and 1.4
answered OKAY and lost it (design review G-9). This record covers the work
runs of commits 0b560d3 to the release commit and the layout that ``make
eco-top`` builds from them. The release run is recorded in
runs/release_1_5.rst.

1 Plan and Review
=================

The plan (specification section 13, interface sections 2.2, 4.1, 5.3 and
6) was committed in 0b560d3 and reviewed before the ECO script and patches
were committed. The review found seven faults, rows RG-1 to RG-7 of the
design review, section 10 (commit bbaeccd). The one that changed the logic
is RG-1. The response term took the next state of ``mbist_request``, which
carries the synchronized AXI reset from a ``core_clk`` flop through an AND5
east of the channel and back, and with the planned NOR2s in two groups the
path into ``s_axi_bresp[1]`` was estimated at -5.7 ps in ``func``. The
response gates now sit in one group next to the nearest copy of that chain.
Working the plan's own edge table after the review showed that the planned
gates on the KDT commit and the MBIST start were redundant, because the
reset clears the core flops that would carry a write performed from edge
3 (commit a37b642). They were left out, so the ECO changes the response
alone.

2 Spares and Nets
=================

The stage simulates the cones of ``mbist_request``, the KDT commit, the
response flop and ``s_axi_awready`` on 512 register states, with the core
reset pending in about half of them, and finds the complement of the
pending flag (``_05689_``, AO21 ``_09550_`` at 146.8, 85.5 um), the
KDT_CONFIG write (``_05028_``), the copy of the MBIST start write nearest
the gates (``net7197``, 8.9 um from the OR2) and release 1.4's refused KDT
term (``eco_guard_kdt_refused``, from ``spare_g34_nor2_r0``). No exact
reset-free copy of the start decode exists, since the AND3 before the AND5
decodes only part of the address, so the copy with the AXI reset is used
and the response path qualifies it again. The spares chosen are given
below.

==================  ==================  ==========================================  ==========
Spare               Position (um)       Function                                    Distance
==================  ==================  ==========================================  ==========
spare_g34_or2_sl0   (151.8, 125.1)      1.4 refused term OR core refused, into      0.3 um
                                        release 1.4's buffer to the response
spare_g33_or2_sl0   (151.8, 98.7)       core write = KDT write OR start write       8.9 um
spare_g33_inv_r0    (152.1, 99.0)       pending = NOT ``pending_n``                 18.8 um
spare_g33_and2_r0   (151.5, 98.7)       core refused = core write AND pending       0.3 um
==================  ==================  ==========================================  ==========

The distance is from the driver of the existing net that the spare reads.
No new load lies more than 25 um from its driver, so no tap buffer was
needed, and no net is longer than 60 um, so no repeater. Ten nets changed:
the 4 new nets, the 2 tie nets that lost inputs and 4 nets that gained a
pin (``_05028_``, ``_05689_``, ``net7197``, ``eco_guard_kdt_refused``).
The stage checks the next states of ``s_axi_bresp[1]``, ``mbist_request``
and the KDT commit against the specification on the same register states,
and that no new net reaches another register. Seen failing once: with the
AND2 fed ``pending_n`` in place of the inverted flag, the check stopped the
stage (``ECO: check failed: s_axi_bresp[1] next state``).

Release 1.4's stage was moved onto shared procedures
(``flow/scripts/eco_common.tcl``) and rebuilt: DEF, netlist, SPEF and spare
list were byte for byte as before, and its GDS differed only in the record
dates, with no layer different.

3 Routing and Layers
====================

The 10 nets were routed with every other wire held as special wiring, 122
um in all, with no violation. The splice kept every component and the
other 13,047 nets of release 1.4's DEF as they were. The sign-off
``frozen`` check against release 1.4's DEF (run ``w15_top_a``) passed on
all 11 items with 0 changes, and the goals on cells added, removed, moved
and resized are all 0. The layer comparison with release 1.4's GDS is
given below.

===========  ==================  ====================
Layer        By cell (um2 XOR)   Flat mask (um2 XOR)
===========  ==================  ====================
M1           0.010               0
V1 to V6     0.005 to 0.010      same
M2 to M7     0.14 to 1.93        0.12 to 1.90
===========  ==================  ====================

Masks to remake against release 1.4: V1 to V6 and M2 to M7, the same set
as release 1.4 against release 1.3. The M1 mask is unchanged.

4 Timing
========

The stage now times each mode with its own constraints, at each corner in
a session of its own (review RG-2). The worst paths through the new spares
are given below in ps. The ``mbist`` mode gave the same figures as
``func``, and in ``shift`` the new paths are held constant by
``scan_mode``.

==================  =================================================  ========  ========
Spare               Worst path                                         SS setup  FF hold
==================  =================================================  ========  ========
spare_g33_or2_sl0   AXI reset synchronizer to ``s_axi_bresp[1]``       +94.2     +294.6
spare_g33_and2_r0   AXI reset synchronizer to ``s_axi_bresp[1]``,      +94.2     +148.5
                    hold from the core reset synchronizer
spare_g33_inv_r0    core reset synchronizer to ``s_axi_bresp[1]``      +434.2    +148.5
spare_g34_or2_sl0   AXI reset synchronizer to ``s_axi_bresp[1]``       +94.2     +148.5
==================  =================================================  ========  ========

The path from the AXI reset synchronizer into the response had +190.4 ps
in release 1.4 and has +94.2 ps now. The top's worst slack is unchanged at
+21.7 ps setup and +12.1 ps hold in the stage's timing, and no hold buffer
was needed.

5 Bench, Faults and Own Checks
==============================

The bench patch (``eco/reset_guard/tb.patch``) was written from the
specification and sweeps a KDT_CONFIG commit, a RANGE_SHIFT write and an
MBIST start across core resets alone and joint resets in both pin orders
(Serin-RUO Test Description, section 3.4). Its three cases run inside
``core_reset``, ``resets`` and ``mbist``, which fail on release 1.4's RTL,
and the other nine runs are unchanged there. The hand mutants of both
guards are 15 planted faults in ``tests/faults/``. One of them, an
MBIST_CTRL write of 0 refused in the pending window, survived the first
version of the bench, and the bench gained a case for it. The sign-off
``faults`` check then caught all 15 (run ``w15_faults2``).

.. code-block:: text

   PASS  faults       15 of 15 items passed, 31 s

``make own-checks`` on the ECO's layout passed every check. The netlist
simulation now also runs ``core_reset``, so every run with the new cases
runs on the ECO's netlists.

==============================  =============================================
Check                           Result
==============================  =============================================
floorplan and spares            306, 697 and 775 items, the top's with both
                                ECOs' lists, 20 spares used
SLVT share                      4.03% (limit 28%)
channels                        10 of 10, 7.56 to 8.14 um
four-state reset                9 of 9 outputs known, RTL and netlists
scan shift                      10, 18 and 66 chains intact
netlist simulation              7 of 7 runs, MBIST in 2,844 cycles, 2.000
                                updates a cycle, then ``core_reset`` alone
                                once it joined the list
flat timing                     18 of 18 sessions, setup +17.9 ps, hold +7.5 ps
partition budgets               every pin of every instance, all modes
==============================  =============================================

6 DRC Windows
=============

The sign-off DRC checks 116 of the die's 578 windows in each run, drawn with
a weight on dense wiring, and ``flow/scripts/drc_window_account.py`` lists
which windows the changed nets cross and which runs checked them. Both
ECOs' nets are counted. The 10 nets of this ECO cross 6 windows of release
1.5's layout, and these were counted only from draws on that layout. The
33 nets of release 1.4 cross 43 windows, and their wiring is the same in
both layouts, so a draw on release 1.4's layout counts for such a window
when no net of this ECO crosses it. Every run was clean.

Draws on release 1.5's layout: seed 0 (runs ``w15_top_a`` and
``w15_top_rec2``), seeds 1 to 3, and seeds 13, 15, 16, 18 and 27. A run
writes the GDS of each drawn window a few minutes after it starts, before
any rule runs, so seeds 12 to 31 were started in turn, their windows read
by the account script, and each run stopped unless it drew a window that
no clean run had checked yet. Seeds 13, 15, 16, 18 and 27 ran to the end,
clean. Seeds 12, 14, 17, 19 to 26 and 28 to 31 were stopped and count for
nothing. Seeds 14 and 28 drew only windows that seeds 13 and 27 also
drew.

.. code-block:: text

   15,12    146.28   117.02     6  s13 s18          (this ECO's nets)
    4,10     39.01    97.52     1  s15              (release 1.4's nets)
    7,12     68.26   117.02     1  s13
   10,12     97.52   117.02     1  s16
   12,12    117.02   117.02     1  s18
   14,12    136.52   117.02     1  s27

Every window is now checked. This ECO's 10 nets cross 6 windows, all
checked on release 1.5's layout. Release 1.4's 33 nets cross 43 windows,
of which 38 were checked on release 1.5's layout and the other 5, which no
net of this ECO crosses, on release 1.4's (seeds 4, 5, 9, 10 and 11 there).
The windows that no changed net crosses were left to the default draw.

7 Before and After
==================

The table compares release 1.4's release run with the work runs of this
ECO.

===================  ====================  ===============================
Figure               Release 1.4           Release 1.5 (work)
===================  ====================  ===============================
top setup            +18.6 ps              +18.6 ps (w15_top_a)
top hold             +12.0 ps              +12.0 ps (w15_top_a)
flat setup / hold    +17.9 / +7.5 ps       +17.9 / +7.5 ps (own checks)
response path        +190.4 ps             +94.2 ps (ECO timing step)
(AXI reset to
``s_axi_bresp[1]``)
top wire length      138,587 um            138,660 um (w15_top_a)
nets rerouted        33 against 1.3        10 against 1.4
spares used, top     16 of 273             20 of 273, 253 free
spares used, bank    0 of 437              0 of 437
spares used, apply   0 of 399              0 of 399
cells added, moved   none                  none
DRC                  clean                 clean (w15_top_a, seeds)
LVS                  pass                  pass (w15_top_a)
===================  ====================  ===============================

8 Failed or Not Checked
=======================

* The first stage run found no net of the pending flag's complement,
  because the cones it simulated did not reach the flag. The AW ready's
  next state, which the flag closes, was added to the cones.
* No exact reset-free copy of the MBIST start decode exists in the
  netlist (RG-1), so the response term reads the copy that holds the AXI
  reset. The response path is qualified by the released AXI reset in any
  case, and the path from the AXI reset synchronizer is timed as a core to
  divided path with +94.2 ps.
* One planted fault, an MBIST_CTRL write of 0 refused in the pending
  window, survived the first bench, which then gained a case for it.
* The first whole work run of the patched bench did not finish: the
  reset guard's sweeps made the sign-off simulator's build of the bench
  run for over 17 minutes, and the run was stopped. The sweep points were
  then queued and run from one call site, which brought the front end to
  48 s. A scratch build of that bench, made outside the sign-off command
  to time its C++ compile, did not finish in 30 minutes, and the bench,
  coverage, mutants, gate simulation, power, goals and record of
  ``ruo_top-reset_guard`` were listed in ``signoff/pending``. The
  command's own build then compiled the same bench in CI and in run
  ``w15_top_rec2`` (front end 3 min 29 s, C++ compile 6 min 49 s on a
  loaded machine), so the rows were stale, and CI failed on them. The
  scratch build's slowness was not explained. The rows were removed, and
  ``w15_top_rec2`` gave SIGNOFF PASS with every check (section 9).
* Each DRC window crossed by a changed net was checked by at least one
  clean draw, most of them by one draw only (section 6). The rest of the
  die's windows had only the draws of these runs.

9 Whole Sign-off
================

Run ``w15_top_rec2`` was ``signoff run signoff/ruo_top_reset_guard.toml -j 4
--record`` on the working build, with ``signoff/pending`` empty. It
wrote the 17 figures of ``ruo_top-reset_guard`` in runs/signoff.csv.
The lines of the report that carry figures are as follows.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1102 s
   PASS  gatesim      24 of 24 items passed, 1477 s
   PASS  mutants      2 of 2 items passed, 3095 s
   PASS  drc          3 of 3 items passed, 3163 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       15 of 15 items passed, 31 s
   figures: bench_updates_per_cycle=2 bench_mbist_cycles=2860 ...
     power_mw=80.327 period_ns=1.0666 setup_slack_ns=0.018641
     hold_slack_ns=0.011959 ...
   SIGNOFF PASS ruo_top-reset_guard: 31 passed; not applicable: antenna,
     rebuilt, record

The mutants caught 28 of 30 (93.3%) and 18 of 20 of the control group
(90%), the same draw and the same four survivors as release 1.4's run
``w14_top_f``. Three of them are explained in runs/mutants_top.rst. The
fourth, the enable of bank 0 bucket 20's pointer clock gate stuck at 1,
was not listed in release 1.4's records and is now explained there too.
