.. ---------------------------------------------------------------------------
.. handoff.rst
.. Hand-off views of every level and their checks
.. ---------------------------------------------------------------------------

================
Hand-Off Views
================

1. Release Builds
=================

``make handoff`` on the build of the release 1.2 run (runs/release_1_2.rst)
was run again after the view check learned the corner order of the timing
views (section 4). Every clock arc, clock to output and clock tree latency,
is faster in the fast view than in the typical view, and faster there than
in the slow view. The check passed with 14 passed and 0 failed on every
level.

.. code-block:: text

   == views of ruo_bank
   PASS corner order: 90 clock arcs faster in the fast view than in the typical view
   PASS corner order: 90 clock arcs faster in the typical view than in the slow view
   == views of ruo_apply
   PASS corner order: 239 clock arcs faster in the fast view than in the typical view
   == views of ruo_top
   PASS corner order: 320 clock arcs faster in the fast view than in the typical view
   hand-off views of release 1.2 agree with the layouts and netlists

``make handoff`` ran on the build of the release 1.1 run
(runs/release_1_1.rst, commit b35d99b) after ``make signoff``, which had
already written the hand-off SDCs and the partition budgets for the budget
check, and exited 0 with every view in agreement with its layout and
netlist. The paragraphs below describe the same run on the release 1.0
build.

``make handoff`` ran on the build of the release run (runs/release_1_0.rst,
commit 321c773), after ``make signoff``, and exited 0. Every
view agrees with its layout and netlist, and every SDC reads alone in
OpenSTA against its final netlist. The views are those of the final layouts
of every level.

.. code-block:: text

   12 passed, 0 failed
   hand-off views agree with the layouts and netlists

.. table:: View sizes of the release build (bytes)

   ==================  ============  ============  ============
   View                ruo_top       ruo_bank      ruo_apply
   ==================  ============  ============  ============
   GDS                 90,178,078    30,776,808    37,923,600
   LEF                 106,699       42,008        103,870
   SPEF                16,637,924    29,840,770    29,386,830
   netlist             1,299,441     2,365,246     3,558,948
   Liberty, slow       1,532,782     674,799       1,598,227
   SDC, func           259,814       119,894       287,504
   budget SDC, func    none          118,068       284,252
   ==================  ============  ============  ============

The sections below record the first build of the target, on an earlier
layout of the top.

2. First Build
==============

``make handoff`` built the views of all three levels from the tree of
commit 0a69bdd, with the hand-off scripts of this change, in 2 min 30 s.
Every view agrees with its layout and netlist, and every SDC reads alone in
OpenSTA against its final netlist. The partitions' layouts are those of run
``signoff_partitions`` (layout commit 43dd113). The top's layout is the final
layout that run ``signoff_top`` read. No layout stage was run, because the
final and abstract stamps of every level were held with ``make -o``, and the
top's final files had the same checksums before and after.

The top is being floorplanned again. Its LEF, Liberty, SDC and the
partition budgets were made from the current top layout and will be made
again on the final top layout. At commit 2cf744b, which came in during this
work, the same target fails on the top (section 4), because the top's
constraints of that commit name a flop that the current top layout does not
have yet.

The following lines close the build.

.. code-block:: text

   PASS ruo_top ruo_top_func.sdc: read alone with no unmatched object
   4 passed, 0 failed
   PASS ruo_bank func: 259 ports budgeted, 2 untimed at the top, written to .../ruo_bank_func_budget.sdc
   PASS ruo_apply func: 604 ports budgeted, 50 untimed at the top, written to .../ruo_apply_func_budget.sdc
   6 passed, 0 failed
   == views of ruo_top
   PASS LEF pins 634 match the layout by name, direction and edge: 260 east, 244 north, 130 west
   PASS ruo_top_slow.lib ports 34 match the netlist by name, direction and width
   12 passed, 0 failed
   hand-off views agree with the layouts and netlists

3. Views
========

The views are in ``build/handoff/LEVEL/``. Their sizes in bytes are given
below.

=====================  ============  ============  ============
View                   ruo_top       ruo_bank      ruo_apply
=====================  ============  ============  ============
GDS                    92,789,660    31,071,866    37,923,600
LEF                    108,099       42,028        103,870
Liberty, slow          1,591,686     657,063       1,598,227
Liberty, fast          1,570,924     655,091       1,597,154
Liberty, typical       1,556,856     649,290       1,583,702
netlist                1,207,281     2,465,027     3,558,948
SPEF                   14,013,075    30,737,562    29,386,830
SDC, func              258,205       125,065       287,504
SDC, mbist             258,207       125,067       287,506
SDC, shift             271,037       125,286       288,118
budget SDC, func                     123,370       284,301
budget SDC, mbist                    123,373       284,304
budget SDC, shift                    123,339       284,546
=====================  ============  ============  ============

The view check found no disagreement. The following table gives what it
compared for each level, with 12 passed and 0 failed on every level.

===============  ==================================  ==================================
Level            LEF against the final DEF           Liberty against the netlist
===============  ==================================  ==================================
``ruo_top``      353.16 x 176.58 um, 634 pins        34 ports at each of 3 corners
``ruo_bank``     112.05 x 77.49 um, 262 pins         23 ports at each of 3 corners
``ruo_apply``    46.224 x 147.96 um, 655 pins        34 ports at each of 3 corners
===============  ==================================  ==================================

Each LEF also has ``VDD`` (USE POWER) and ``VSS`` (USE GROUND). The read
check of the SDC passed on all nine files and on the six budget files. The
top's files keep three explained gaps in func and mbist (the two reset
inputs without input delay, their synchronizers' first stages and
``axi_clk_out``) and ``axi_clk_out`` alone in shift. The partitions' files
have none. The budget derivation found the ports beyond their closure
budgets that the integration notes list (Serin-RUO Integration Notes,
section 9).

4. Check of the Check
=====================

A copy of the bank's LEF without the pin ``drn_last`` and a copy of its slow
Liberty view with ``stat_idle`` renamed to ``stat_busy`` were made in
``/tmp/badviews``. The check fails on them with exit status 1.

.. code-block:: text

   $ python3 checks/abstract_check.py ruo_bank --lef /tmp/badviews/ruo_bank.lef \
       --def build/ruo_bank/final/ruo_bank.def --netlist build/handoff/ruo_bank/ruo_bank.v \
       --liberty /tmp/badviews/ruo_bank_slow.lib
   FAIL LEF pin drn_last: in the layout, missing in the LEF
   FAIL ruo_bank_slow.lib port stat_idle: in the netlist, missing in the Liberty
   FAIL ruo_bank_slow.lib port stat_busy: in the Liberty, not in the netlist
   6 passed, 3 failed

A second copy, with ``drn_valid`` turned into an input on the north edge and
``enq_credit`` widened to 3 bits, failed on the direction, the edge and the
width. A missing LEF ends in ``FAIL cannot read`` and ``0 passed, 1 failed``.
The SDC read check fails on a copy of the bank's func SDC with one line
added that names a missing pin.

.. code-block:: text

   FAIL read: Warning 363: bad_func.sdc line 816, pin 'u_nosuch/D' not found.
   FAIL read: Warning 473: bad_func.sdc line 816, no valid objects specified for -to.
   0 passed, 2 failed

A timing view written in a session that has a slower corner loaded as well
can carry that corner's delays, which would hide hold misses wherever the
view is used. The corner order check fails on a fast view that is a copy of
the slow one. The small case in tests/cases/views shows it in the project's
tests on every landing.

.. code-block:: text

   FAIL corner order clk from clock tree (max_clock_tree_path): 320 ps in the fast view, 320 ps in the slow view
   FAIL corner order clk from clock tree (min_clock_tree_path): 300 ps in the fast view, 300 ps in the slow view
   FAIL corner order q from clk (rising_edge): 180 ps in the fast view, 180 ps in the slow view
   10 passed, 3 failed

The fault itself was looked for on the bank's release database. One session
with both corners loaded (``CORNERS="slow fast"``) wrote a fast view whose
``drn_last`` clock-to-output is 217.27 ps, as in the view of its own session,
against 408.55 ps in the slow view, and the corner order check passed on it.
The layout tool of this machine therefore did not show the fault. The views
are still written one corner a session.

5. Failed and Not Checked
=========================

At commit 2cf744b the top's func and mbist constraints hold a multicycle
path from the flop ``axi_port_open``, which the top layout of this build
predates. The resolution of both modes then matches nothing, and the
target stops there, as it should.

.. code-block:: text

   [WARNING STA-0349] instance '*axi_port_open*' not found.
   [WARNING STA-0471] set_multicycle_path does nothing: one of its lists is empty.
   make: *** [Makefile:220: .../ruo_top/ruo_top_func.sdc] Error 1

The following was not checked.

* The GDS was not compared with the LEF or the netlist beyond what the
  sign-off runs did. It holds the SRAM as an empty cell.
* The Liberty views were checked for their ports and for the order of
  their clock arcs' delays across the corners, not for their timing
  against the layout's own timing.
* The SPEF was copied as the router wrote it and not read back.
* The partition budgets rest on the top's timing with the partitions'
  Liberty views, not on flat timing across both levels.
* The bank's func and mbist SDC hold no collar select on the final netlist
  (Serin-RUO Integration Notes, section 12), and nothing in the target
  catches that.
