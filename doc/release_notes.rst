.. ---------------------------------------------------------------------------
.. release_notes.rst
.. Serin-RUO releases with their verdicts and figures
.. ---------------------------------------------------------------------------

=========================
Serin-RUO Release Notes
=========================

Serin-RUO, the remote-update offload engine of a graph-analytics NIC, is
released in ASAP7 at 937.5 MHz as a top (``ruo_top``), a bank partition
placed four times (``ruo_bank``) and an apply engine partition
(``ruo_apply``). A release is defined by its commit and is rebuilt from that
commit alone. In a clean checkout with an empty build folder, ``make -k
signoff SIGNOFF_FLAGS=--release`` takes every level to GDS, runs the
sign-off command ``signoff`` with its release bars on each level and then
runs the project's own checks. A level counts as signed off only when that
command reports SIGNOFF PASS. ``make handoff`` then ran on the same build
of each release and wrote the views of every level, checked against the
layouts (runs/handoff.rst).

The sign-off command's DRC runs on a draw of each die's windows, which are
at most 10 um on a side. The windows outside the draws were not checked by
DRC. Figures that rest on the SRAM's typical-only view (SRAM timing, power
and IR drop) are estimates and are marked "est." in the tables.

1 Release 1.0
=============

Release 1.0 is commit 321c773, the first release, with all three levels
built at full size. The release run (runs/release_1_0.rst) reproduced the
final DEFs of runs ``bank_07_grant_straps``, ``apply_02_hold`` and
``top_08_outline`` byte for byte, so these runs hold the layouts of the
release. The verdicts of the release run are given below.

===========  ============================================  ===========
Level        Verdict of ``signoff run --release``          Run
===========  ============================================  ===========
ruo_bank     SIGNOFF PASS (29 passed)                      release_1_0
ruo_apply    SIGNOFF PASS (28 passed)                      release_1_0
ruo_top      SIGNOFF PASS (30 passed)                      release_1_0
own checks   passed, the netlist simulation included       release_1_0
===========  ============================================  ===========

The following table gives the figures of each level in the release run
that are not compared with release 1.1 in section 2. Slack, cell counts,
cell area, hold buffers and power of release 1.0 are given there.

=========================  =============  =============  =============
Figure                     ruo_bank       ruo_apply      ruo_top
=========================  =============  =============  =============
synthesized cells          14,871         20,086         5,420
static IR drop (est.)      0.17%          0.19%          0.61%
mutants caught             96.7%          96.7%          96.7%
line / branch coverage     99.2 / 98.9%   100 / 100%     99.7 / 99.4%
DRC markers judged         0              0              0
=========================  =============  =============  =============

The DRC draw of the release run and the further seeds of run ``drc_seeds``
ran on the layouts of release 1.0 and covered the windows in the following
table. No draw found a marker beyond the rules that the kit's own blocks
break (Sign-off DRC Draws on the Release Layouts, section 3).

===========  =======  ==============  ===================  =======
Level        Windows  Release draw    With further seeds   Covered
===========  =======  ==============  ===================  =======
ruo_top      578      116             220                  38%
ruo_bank     96       36              50                   52%
ruo_apply    75       36              52                   69%
===========  =======  ==============  ===================  =======

2 Release 1.1
=============

Release 1.1 is commit b35d99b. The RTL and the testbenches are those of
release 1.0. The partitions are closed against port budgets that the top
keeps, and hold is repaired on extracted wires (Hold Repair at its Causes
and Port Budgets that Hold). The release run (runs/release_1_1.rst)
reproduced the final DEFs of run ``hold_recovery`` (attempt C) byte for
byte. The verdicts of the release run are given below.

===========  ============================================  ===========
Level        Verdict of ``signoff run --release``          Run
===========  ============================================  ===========
ruo_bank     SIGNOFF PASS (29 passed)                      release_1_1
ruo_apply    SIGNOFF PASS (28 passed)                      release_1_1
ruo_top      SIGNOFF PASS (30 passed)                      release_1_1
own checks   passed, the budget check and netlist          release_1_1
             simulation included
===========  ============================================  ===========

The following table compares releases 1.0 and 1.1, each from its release
run. Hold buffers are counted by ``checks/cell_breakdown.py``, and placed
cells and cell area by the sign-off command. The power is the workload
power of the top with the partitions, from the sign-off power checks.

==========================  ===================  ===================
Figure                      Release 1.0          Release 1.1
==========================  ===================  ===================
hold buffers, top           1,928                1,547
hold buffers, bank (each)   1,756                1,174
hold buffers, apply engine  5,217                1,798
hold buffers, engine        14,169               8,041
placed cells, top           12,680               12,079
placed cells, bank (each)   18,936               18,308
placed cells, apply engine  27,783               24,192
placed cells, engine        116,207              109,503
cell area, top (um2)        1,582.1              1,567.5
cell area, bank (um2)       2,730.5              2,699.3
cell area, apply (um2)      4,711.7              4,389.4
setup / hold, top (ps)      +43.8 / +5.2         +6.1 / +11.6
setup / hold, bank (ps)     +30.3 / +15.3        +30.6 / +8.3
setup / hold, apply (ps)    +18.8 / +14.4        +22.3 / +8.0
flat setup / hold (ps)      +13.7 / +6.5         +16.3 / +7.9
workload power (mW, est.)   80.72                80.48
==========================  ===================  ===================

The top's setup slack is smaller in release 1.1 because its worst path now
runs from ``mem1_ready`` into the apply engine. The budget of 600 ps on
that path leaves 434.6 ps inside the apply engine, and the engine uses most
of it. Flat timing of both levels reads the same path with more slack. The
hold slack of the top and of flat timing grew.

The hold repair took the engine from 14,169 hold buffers to 8,041. The aim
was half of release 1.0's count (7,084), which was missed. The item is open
as ``hold_buffers`` in ``signoff/pending`` (runs/hold_recovery.rst).

The following table gives the remaining figures of each level in the
release run. On the layouts of release 1.1 only the release run's DRC draw
ran, and no further seed.

=========================  =============  =============  =============
Figure                     ruo_bank       ruo_apply      ruo_top
=========================  =============  =============  =============
synthesized cells          14,870         20,269         5,420
static IR drop (est.)      0.10%          0.22%          0.61%
mutants caught             96.7%          96.7%          96.7%
DRC windows drawn          36 of 96       36 of 75       116 of 578
DRC markers judged         0              0              0
=========================  =============  =============  =============

3 Release 1.2
=============

Release 1.2 is commit 68bb17a. It makes reduction code 7, which acted as
int32 add in releases 1.0 and 1.1, the unsigned int32 minimum in both lanes
of the apply engine (Serin-RUO Specification, section 2.9). The change is a
functional ECO on release 1.1's routed database of the apply engine (ECO of
the Unsigned Minimum). The bank and the top's own layout are those of
release 1.1, and only the top's GDS is merged again with the apply engine's
new GDS.

At commit 68bb17a the RTL, model and testbenches are those of release 1.1,
and the changes of the ECO to them are patches in ``eco/unsigned_min``,
which make applies to a copy. The release run from that commit
(runs/release_1_2.rst) built the databases of release 1.1, applied the ECO,
signed off the bank and the ECO configurations of the apply engine and the
top, and ran the project's own checks on the ECO'd design. From release 1.3
on, these changes are part of the mainline RTL, model and testbenches, and
the patches, the ECO script, its sign-off configurations and its make
targets are no longer in the tree. Release 1.2 stays buildable from commit
68bb17a.

The verdicts of the release run are given below.

========================  ========================================  ===========
Level                     Verdict of ``signoff run --release``      Run
========================  ========================================  ===========
ruo_bank                  SIGNOFF PASS (29 passed)                  release_1_2
ruo_apply-unsigned_min    SIGNOFF PASS (29 passed)                  release_1_2
ruo_top-unsigned_min      SIGNOFF PASS (31 passed)                  release_1_2
own checks                passed on the ECO'd design, the budget    release_1_2
                          check and netlist simulation included
========================  ========================================  ===========

The following table gives the figures of the ECO, each column from the
release run of its release. Cells and nets are counted by the frozen check
of the sign-off command against the layouts of release 1.1.

==============================  ==================  ==================
Figure                          Release 1.1         Release 1.2
==============================  ==================  ==================
cells added, apply engine       (start)             26
cells removed, moved, resized   (start)             0, 0, 0
nets rerouted, apply engine     (start)             63
cells or nets changed, top      (start)             0
setup / hold, apply (ps)        +22.3 / +8.0        +22.3 / +8.0
setup / hold, top (ps)          +6.1 / +11.6        +6.1 / +11.6
flat setup / hold (ps)          +16.3 / +7.9        +16.3 / +7.9
cell area, apply (um2)          4,389.4             4,392.4
placed cells, apply engine      24,192              24,218
hold buffers, engine            8,041               8,041
==============================  ==================  ==================

The new cells lie in free sites next to the logic that they join, and no
cell of release 1.1 was moved. The layouts carry no spare cells, so the
change is a base-layer ECO (ECO of the Unsigned Minimum, section 1). The
ECO adds no hold buffer, and the item ``hold_buffers`` stays open.

The project's own checks on the ECO'd design gave the results in the
following table.

============================  =============================================
Check                         Result
============================  =============================================
floorplan, all levels         starting utilization, pins, layers,
                              orientations and chains pass
partition budgets             every pin of every instance within the
                              closure budgets in func, mbist and shift
scan shift                    10, 18 and 66 chains shift intact
four-state reset              no control output unknown on the patched RTL
                              and the netlists
netlist simulation            MBIST in 2,836 cycles, SRAM faults found,
                              2.000 updates a cycle in the workload and hot
                              tests
drain latency, bank netlist   worst 4 cycles over 38 grants, limit 6
SLVT share                    3.18% of the engine's cells
============================  =============================================

On the layouts of release 1.2 only the release run's DRC draw ran (116 of
the top's 578 windows and 36 of each partition's), and no further seed.

4 Release 1.3
=============

Release 1.3 is commit 29f0fdb. It lays out the RTL of release 1.2 again at
every level with groups of spare gates for metal-only ECOs (Serin-RUO
Specification, section 8.6). Function, ports, outlines, partition budgets,
clocks and limits are those of release 1.2. The changes of the release 1.2
ECO are part of ``rtl/``, ``tb/`` and ``model/``, and ``make signoff``
builds every level from them with no patch step.

A stage between floorplan and placement sets out 23 groups in each bank, 21
in the apply engine and 39 at the top, fixed and do-not-touch, with every
spare input tied within its group, and the floorplan check holds each level
to that plan. A soft blockage keeps the top's own logic out of the channel
west of the apply engine, and the top's hold ECO pads the partition pins
where the top gave a partition less than its closure minimum (run
``spare_cells``). The release run (runs/release_1_3.rst) gave the verdicts
below.

========================  ========================================  ===========
Level                     Verdict of ``signoff run --release``      Run
========================  ========================================  ===========
ruo_bank                  SIGNOFF PASS (29 passed)                  release_1_3
ruo_apply                 SIGNOFF PASS (28 passed)                  release_1_3
ruo_top                   SIGNOFF PASS (30 passed)                  release_1_3
own checks                passed, the budget check and netlist         release_1_3
                          simulation included
========================  ========================================  ===========

The following table compares the two releases, each from its own release
run. Cells are counted by ``checks/cell_breakdown.py`` (function and spares
apart), slack and IR drop by the sign-off command.

==============================  ==================  ===================
Figure                          Release 1.2         Release 1.3
==============================  ==================  ===================
setup / hold, bank (ps)         +30.6 / +8.3        +14.9 / +10.6
setup / hold, apply (ps)        +22.3 / +8.0        +12.4 / +7.3
setup / hold, top (ps)          +6.1 / +11.6        +19.4 / +11.9
flat setup / hold (ps)          +16.3 / +7.9        +17.9 / +7.5
placed cells of the function    109,529             109,144
spare cells (groups)            none                2,685 (152)
spare area                      none                265 um2
hold buffers, engine            8,041               6,802
SLVT share                      3.18%               4.03%
IR drop, top VDD / VSS (est.)   0.57% / 0.61%       0.57% / 0.61%
==============================  ==================  ===================

The engine's hold buffers fell under the aim of 7,084 that release 1.1 had
missed, so the item ``hold_buffers`` left the open list. The count follows
the scan order and the clock tree's leaves of each placement more than the
spares' area (runs/spare_cells.rst, section 3).

5 Release 1.4
=============

Release 1.4 is commit f4d75bb. It makes the hardware enforce the procedure for changing the
hashing and the descriptors. While CTRL.drain_all is 1 the ingress is
closed, and a RANGE_SHIFT or KDT_CONFIG write is accepted only while
CTRL.drain_all and STATUS.idle are both 1, and otherwise refused with
SLVERR and no effect (Serin-RUO Interface, section 5.2). The change is a
metal-only ECO on release 1.3's routed top, from 16 spares in 9 of its
groups, which leaves every cell, the clock tree, the pins and the V7 to M9
metal as they were (runs/eco_config_guard.rst). The partitions are release
1.3's.

The bench, the reference model and the four-state bench are patched to
follow the configuration procedure, and the bench checks the guard's cases
inside its released runs (Serin-RUO Test Description, section 3.1). The
bench found that STATUS.idle falls at core edge 5 of a core reset, and that
a KDT_CONFIG commit performed at core edges 3 to 5 of a core reset can be
lost, as in release 1.3. Both are now stated in the interface.

The release run (runs/release_1_4.rst) gave the verdicts below.

========================  ========================================  ===========
Level                     Verdict of ``signoff run --release``      Run
========================  ========================================  ===========
ruo_bank                  SIGNOFF PASS (29 passed)                  release_1_4
ruo_apply                 SIGNOFF PASS (28 passed)                  release_1_4
ruo_top-config_guard      SIGNOFF PASS (31 passed)                  release_1_4
own checks                passed, the four-state check and netlist  release_1_4
                          simulation with the patched benches
========================  ========================================  ===========

The following table compares the two releases, each from its own release
run. The partitions are unchanged, so only the top's figures move.

==============================  ==================  ===================
Figure                          Release 1.3         Release 1.4
==============================  ==================  ===================
setup / hold, top (ps)          +19.4 / +11.9       +18.6 / +12.0
flat setup / hold (ps)          +17.9 / +7.5        +17.9 / +7.5
top wire length                 137,999 um          138,587 um
spares used, top                0 of 273            16 of 273
cells added, removed, moved     none                none
top mutants caught              96.7%               93.3%
MBIST cycles, sign-off bench    2,844               2,860
IR drop, top VDD / VSS (est.)   0.57% / 0.61%       0.57% / 0.61%
masks to remake                 all                 V1 to V6, M2 to M7
==============================  ==================  ===================

The hand-off lists, for each level, the GDS layers that differ from release
1.3. Only the top's V1 to V6 and M2 to M7 differ.

6 Release 1.5
=============

Release 1.5 (commit c429722) closes the gap that releases 1.3 and 1.4
leave at a core reset. A KDT_CONFIG commit or an MBIST start
performed from core edge 3 of a core reset, alone or joint, is refused with
SLVERR, where those releases could answer it OKAY and lose it, because the
reset clears the core flops that carry it (Serin-RUO Interface, section 6).
The response and the effect of every write now agree at every edge of a
core reset, in either phase of ``axi_clk_out``. The change is a second
metal-only ECO, on release 1.4's routed top, from 4 spares in 2 groups
that release 1.4 left free, which leaves every cell, the clock tree, the
pins and the V7 to M9 metal as they were (runs/eco_reset_guard.rst). The
partitions are release 1.3's.

The bench, the reference model and the sign-off configuration carry the
patches of both ECOs. The bench sweeps a KDT_CONFIG commit, a RANGE_SHIFT
write and an MBIST start across core resets alone and joint resets in both
pin orders, inside its released runs (Serin-RUO Test Description, section
3.4), and the hand mutants of both guards are planted faults of the
sign-off command.

The release run (runs/release_1_5.rst) gave the verdicts below.

========================  ========================================  ===========
Level                     Verdict of ``signoff run --release``      Run
========================  ========================================  ===========
ruo_bank                  SIGNOFF PASS (29 passed)                  release_1_5
ruo_apply                 SIGNOFF PASS (28 passed)                  release_1_5
ruo_top-reset_guard       SIGNOFF PASS (32 passed, planted faults   release_1_5
                          and record included)
own checks                passed, the netlist simulation with       release_1_5
                          ``core_reset`` among its runs
========================  ========================================  ===========

The following table compares releases 1.4 and 1.5, each from its own
release run. The partitions are unchanged, so only the top's figures move.

==============================  ==================  ===================
Figure                          Release 1.4         Release 1.5
==============================  ==================  ===================
setup / hold, top (ps)          +18.6 / +12.0       +18.6 / +12.0
flat setup / hold (ps)          +17.9 / +7.5        +17.9 / +7.5
AXI reset to write response     +190.4 ps           +94.2 ps
(SS setup, ECO timing step)
top wire length                 138,587 um          138,660 um
spares used, top                16 of 273           20 of 273
cells added, removed, moved     none                none
top mutants caught              93.3%               93.3%
planted faults caught           not kept            15 of 15
MBIST cycles, sign-off bench    2,860               2,860
IR drop, top VDD / VSS (est.)   0.57% / 0.61%       0.57% / 0.61%
masks to remake against 1.4                         V1 to V6, M2 to M7
==============================  ==================  ===================

The hand-off lists, for each level, the GDS layers that differ from
releases 1.3 and 1.4. For the top both lists hold V1 to V6 and M2 to M7,
and the partitions' lists are empty.

7 Release 1.6
=============

Release 1.6 (commit 9ad0be8) keeps the layouts of release 1.5 at every
level, so its netlists and masks are release 1.5's. It changes what the
sign-off and the documents check and state.

* The two RTL assertions on ``axi_port_open`` (Serin-RUO Specification,
  section 5.2) are out of force from ``scan_mode`` rising until the joint
  reset after the scan test has ended. Release 1.5's assertions stopped a
  simulation in which a reset pin was low in the last capture cycles,
  which the test description allows. The top bench adds the ``scan_exit``
  case to its ``axi_reset`` run (Serin-RUO Test Description, section 3.5),
  and a planted fault keeps the old assertion's failure in the sign-off.
* The apply engine's run list holds the ``unsigned_min`` runs at seeds 1
  and 2 again, so the sign-off command and CI check reduction code 7 at the
  apply level with its directed cases.
* The documents give the low-water rule above 12, the response edges of
  the AXI slave, the lag of STATUS.idle and of the counters, the edges of
  the last beat and atomic at a core reset, a one-cycle reset overlap, a
  stopped clock, the window after a scan test, the latency of an aged
  update and the rate of a single bucket.

The release run (runs/release_1_6.rst) gave the verdicts below.

========================  ========================================  ===========
Level                     Verdict of ``signoff run --release``      Run
========================  ========================================  ===========
ruo_bank                  SIGNOFF PASS (29 passed)                  release_1_6
ruo_apply                 SIGNOFF PASS (28 passed)                  release_1_6
ruo_top-reset_guard       SIGNOFF PASS (32 passed, planted faults   release_1_6
                          and record included)
own checks                passed                                    release_1_6
========================  ========================================  ===========

The following table compares releases 1.5 and 1.6, each from its own
release run. Every DEF is the same, so only the function figures move.

==============================  ==================  ===================
Figure                          Release 1.5         Release 1.6
==============================  ==================  ===================
setup / hold, top (ps)          +18.6 / +12.0       +18.6 / +12.0
flat setup / hold (ps)          +17.9 / +7.5        +17.9 / +7.5
apply engine bench runs         9                   11
top line coverage               99.7%               99.75%
top mutants caught              93.3%               93.3%
planted faults caught           15 of 15            16 of 16
MBIST cycles, sign-off bench    2,860               2,860
masks to remake against 1.5                         none
==============================  ==================  ===================
