.. ---------------------------------------------------------------------------
.. integration.rst
.. Notes for integrating the engine into the chip
.. ---------------------------------------------------------------------------

=============================
Serin-RUO Integration Notes
=============================

1 Block
=======

The engine is handed over as one hard block, ``ruo_top``, built in ASAP7 and
timed at 937.5 MHz at the SS corner (0.63 V, 100 C) with 5% OCV, and for
hold also at the FF corner. Its two partitions are hardened inside it and
merged into its GDS, so the chip needs the top's views alone. The partitions'
views are handed over as well, so that a partition can be timed or checked
on its own against the budgets that the top leaves it (section 9). The
levels are listed below.

=============  ============================  =========================================
Level          Instances                     Views handed over
=============  ============================  =========================================
``ruo_top``    one                           block views for the chip (section 10)
``ruo_bank``   ``u_bank0`` to ``u_bank3``    partition views and budget SDC
``ruo_apply``  ``u_apply``                   partition views and budget SDC
=============  ============================  =========================================

The views handed over are those of release 1.6, whose layouts are those of
release 1.5. Its partitions are those of release 1.3, in which every level was laid out again from the RTL of
release 1.2 with groups of spare cells, and its top is release 1.3's with
the metal-only ECOs of releases 1.4 and 1.5 (section 13). Figures in these
notes name the run that measured them.
Section 12 lists what was not checked and the known limitations.

2 Clocks
========

The engine takes one clock on ``clk``. In function it must be 937.5 MHz
(1.0666 ns) and run whenever either reset is asserted. It may stop low while
neither reset is asserted. The engine then keeps its state, and
``axi_clk_out`` stays low. During scan the tester drives the same pin at
200 MHz.

The engine divides ``clk`` by two with a clock gate and forwards the result
on ``axi_clk_out``. The AXI4-Lite master must be clocked by ``axi_clk_out``
and by nothing else, because the AXI ports are timed against it at the pin.
The master then runs at 468.75 MHz. When a joint reset ends, one low phase of
``axi_clk_out`` can be longer than usual. No phase is ever shorter than one
core period. The clocks at the pins are given below.

================  =========  ==============================  ===============================
Pin               Dir        Function and memory BIST        Scan
================  =========  ==============================  ===============================
``clk``           in         ``core_clk``, 937.5 MHz         ``scan_clk``, 200 MHz (5.0 ns)
                             (1.0666 ns)
``axi_clk_out``   out        ``clk`` divided by 2,           ``clk`` forwarded at 200 MHz,
                             468.75 MHz (2.1333 ns)          not strobed
================  =========  ==============================  ===============================

``axi_clk_out`` is a generated clock at the pin and carries no data timing.
Inside the engine every register is clocked from ``clk`` through the block's
own clock tree, whose insertion delay is part of the Liberty view.

3 Resets
========

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
active low and asynchronous at the pins, and the engine synchronizes them on
``clk``. The minimum lengths are given below, all with ``clk`` running at
937.5 MHz.

=================  ============  ===============================================
Reset              Domain        Minimum
=================  ============  ===============================================
``rst_n``          core          16 core cycles low (17.1 ns)
``axi_rst_n``      AXI           16 core cycles low (17.1 ns)
joint reset        both          both low, overlapping by at least 2 core cycles
=================  ============  ===============================================

At power-up both resets must be asserted together as a joint reset, because
the divider phase is known only after one. The AXI master must be reset
whenever ``axi_rst_n`` is asserted, since a transfer in flight at an AXI
reset is lost. The effect of each reset alone is given in the interface
document (Serin-RUO Interface, section 6).

The descriptor table has no reset and keeps its contents through a core
reset. After power-up, software must commit every descriptor it uses before
the first update of that kernel is sent, because an unwritten descriptor
gives atomics with an undefined address, opcode and value. It may change a
descriptor or RANGE_SHIFT only while the engine is idle (Serin-RUO Interface,
section 5.2). A core write performed from core edge 3 of a core reset is
refused with SLVERR, and a run in progress ends with the reset. Software
writes them again after the reset.

4 Power
=======

4.1 Supply Pins
---------------

The engine has one supply pair and no power domains. Its LEF abstract
carries two supply pins, ``VDD`` (USE POWER) and ``VSS`` (USE GROUND), whose
shapes are the straps of the top mesh on M8 and M9. The partitions and the
SRAMs draw from the same pair through the mesh.

4.2 Bumps and IR Share
----------------------

The top mesh is on M8 and M9 and is fed from the chip's bumps over the
block. The chip places the block on its bump grid as the table below gives,
with positions measured from the lower left corner of the outline. Each
rail has its own square grid, and the two are offset by 25 um in x and y,
so each bump of one rail sits at the centre of a square of the other. With
this alignment both rails have the same 7 columns over the 331.56 um width
and 3 full rows over the 165.78 um height, and the pattern is symmetric
about the outline's centre.

======  ========  ========================  =======  ==========================
Rail    Pitch     Bump (x, y), i, j >= 0    Pads     Over the outline
======  ========  ========================  =======  ==========================
VDD     50 um     3.28 + 50i, 20.39 + 50j   16 um    7 columns x 3 rows, and a
                                                     fourth row in part
VSS     50 um     28.28 + 50i, 45.39 + 50j  16 um    7 columns x 3 rows, and a
                                                     row below in part
======  ========  ========================  =======  ==========================

The west column of VDD bumps and the east column of VSS bumps lie 3.28 um
inside the outline, and the top row of VDD and the bottom row of VSS reach
past it, so their pads land on the block only in part. A pad feeds every M9
strap of its rail that lies wholly under it, along the strap's length under
the pad. The IR analysis models this with feed points 2 um apart on those
straps (``signoff/ruo_top_bumps.toml``, written by
``flow/scripts/bump_sources.py`` from the top's DEF). No other point feeds
the mesh.

The static IR-drop limit of 2% of the supply is shared as 1.5% for the top
mesh and 0.5% inside each partition. The drop between the chip's supply and
the bumps is outside this budget. The analysis assumes every SRAM draws
1.5 mW beyond its Liberty power, as all 32 do during MBIST (an estimate, from
the SRAM's typical-only library). The top's estimated drop is given in
section 9.3 of the specification (Serin-RUO Specification).

5 Pins
======

5.1 Outline and Edges
---------------------

The outline of the block is 331.56 x 165.78 um (54,966 um2), a 2:1
rectangle. The pins are placed on its edges according to the data flow.

========  ====================================================  =======================
Edge      Pins                                                  Faces
========  ====================================================  =======================
west      ``rx_valid``, ``rx_ready``, ``rx_data``               receive packet engine
east      ``mem0_*`` (north half), ``mem1_*`` (south half)      memory engine
north     ``clk``, ``rst_n``, ``axi_rst_n``, ``axi_clk_out``,   control and test
          ``s_axi_*``, ``scan_en``, ``scan_mode``,
          ``scan_in``, ``scan_out``
========  ====================================================  =======================

Signals of the engine use M1 to M7 and its supplies M8 and M9. Because the
block uses every metal layer, chip signals must not be routed over it.

5.2 Pin Map
-----------

The signal pins of the LEF abstract are listed below by edge, with their
layer. The exact pin positions are those of the LEF abstract, which the
hand-off check holds to the layout (section 10).

========  ==========================================  =====  =======
Edge      Ports                                       Pins   Layer
========  ==========================================  =====  =======
west      ``rx_data[127:0]``, ``rx_valid``,           130    M4
          ``rx_ready``
east      ``mem0_data[127:0]``, ``mem0_valid``,       130    M4
          ``mem0_ready`` (north of ``mem1_*``)
east      ``mem1_data[127:0]``, ``mem1_valid``,       130    M4
          ``mem1_ready``
north     ``clk``, ``rst_n``, ``axi_rst_n``,          4      M7
          ``axi_clk_out``
north     ``s_axi_*`` (19 ports of the AXI4-Lite      106    M7
          slave, without PROT)
north     ``scan_en``, ``scan_mode``,                 134    M7
          ``scan_in[65:0]``, ``scan_out[65:0]``
========  ==========================================  =====  =======

The clock, reset and AXI4-Lite pins take the western quarter of the north
edge, above the west column and the first bank column, and the scan pins
the rest of it, above the partitions whose chains they feed. The north pins
are on M7 because they lie over the banks, which keep M1 to M5. The supply
pins ``VDD`` and ``VSS`` are not in this count (section 4.1). The
scan ports are allocated to the chains as the test description gives
(Serin-RUO Test Description, section 1).

6 Memory Engine Atomics
=======================

An update can reach memory either combined with others or in an atomic of
its own, depending on the traffic. The memory engine must apply each
atomic with exactly the operation that the window used, or the value in
memory will depend on the grouping. The reduction of a kernel is set in its
descriptor, and its opcode is carried in bits [103:96] of the atomic. The
memory engine must implement the operations below for the opcodes that
software assigns to them.

==============  ==================================================================
Reduction       Operation required in the memory engine
==============  ==================================================================
int32 add       two's complement add, wrapping
int32 min, max  signed compare
int32 OR        bitwise OR
FP32 add        IEEE 754 add, round to nearest even, subnormal operands and
                results flushed to zero of the same sign, any NaN result
                0x7FC00000, +0 + -0 = +0
FP32 min, max   IEEE 754-2019 minimumNumber and maximumNumber, subnormal
                operands flushed to zero of the same sign, -0 ordered below
                +0, two NaNs giving 0x7FC00000
==============  ==================================================================

FP32 add is not associative, so its memory value depends on the grouping in
any case. The engine fixes its own summation order (Serin-RUO Specification,
section 2.8), but the grouping follows the traffic, and a sum in memory can
differ in its last bits between runs.

7 Port Budgets
==============

The ingress and egress ports are timed on ``clk`` and the AXI ports against
``axi_clk_out``, both at the pin. The budgets below are the part of the
period that lies outside the engine, for inputs and outputs alike, with a
minimum of 0 for hold. Every port is modelled as driven by a
``BUFx2_ASAP7_75t_R`` and loaded with 8 fF.

=========================  ===============  =====================================
Ports                      Clock            Outside budget
=========================  ===============  =====================================
``rx_*``                   ``clk``          480 ps
``mem0_*``, ``mem1_*``     ``clk``          533 ps
``s_axi_*``                ``axi_clk_out``  850 ps
``scan_*``                 ``clk``          213.3 ps in function and memory BIST
every port in scan         ``clk``          2.5 ns
=========================  ===============  =====================================

A budget on ``clk`` counts from the clock at the engine's registers, not
from the pin. The constraints take one register of the top whose clock
arrival lies nearest the mean of all, and the hand-off SDC names it with
its arrival in the file header. In the hand-off views of the release build
it is clocked 509 to 580 ps after ``clk`` at the slow corner and 292 to
331 ps at the fast corner, early to late (hand-off record, Hand-Off Views,
section 1). A chip that times the block by its Liberty view must add this
insertion to the budgets above, or take the arrival from the view's clock
tree path. Both resets are bounded by a maximum delay of one core period to
their synchronizers and have no hold check.

8 Constraints per Mode
======================

8.1 Modes
---------

The block is timed in three modes, each with its own SDC. Every mode has a
clock uncertainty of 32 ps for setup and 8 ps for hold, derates of 0.95 and
1.05 on cells and nets, and the port model of section 7. The modes differ
as follows.

=======  ===============================  ================================  ===========================
Mode     Clocks                           Held by case analysis             Port delays
=======  ===============================  ================================  ===========================
func     ``core_clk`` on ``clk``,         ``scan_en`` 0, ``scan_mode`` 0,   section 7, resets bounded
         ``axi_clk`` at the divider's     ``bist_sel`` 0 at every bank      by one core period
         gate, ``axi_clk_out`` at the
         pin
mbist    as func                          as func, ``bist_sel`` 1           as func
shift    ``scan_clk`` on ``clk``,         ``scan_mode`` 1                   2.5 ns on every port but
         ``axi_clk_out`` at the pin                                         ``axi_clk_out``
=======  ===============================  ================================  ===========================

In every mode, bits [127:104] of both egress words are held at 0, because
the apply engine ties them low and its timing view cannot show it. In shift
``scan_en`` stays a timed input, so the gated registers keep their hold
checks.

8.2 Hand-Off SDC
----------------

The project's constraints find some objects by query and take their port
budgets from a helper of the sign-off command. The hand-off SDC of each
level and mode is therefore resolved on the final layout and written as
plain SDC, with every object named and every value filled in. It sources no
file and uses no procedure. Its port delays count from the register named
in its header (``-reference_pin``), so it is read against the final netlist
of its level, together with the partitions' Liberty views at the top.

Each file is read alone in OpenSTA against the final netlist by ``make
handoff``, which fails on an object that matches nothing and on a gap of
``check_setup`` that is not explained. The gaps below are explained and
remain in the top's files. The partitions' files have none.

==============================================  ============  ==============================================
Object                                          Modes         Reason
==============================================  ============  ==============================================
``rst_n``, ``axi_rst_n``, no input delay        func, mbist   asynchronous, bounded by a maximum delay to
                                                              their synchronizers
first stage of each reset synchronizer,         func, mbist   reached only from the reset pins, bounded by
unconstrained                                                 the same maximum delay
``axi_clk_out``, no output delay,               all           generated clock at the pin, no data output
unconstrained
==============================================  ============  ==============================================

9 Partition Budgets
===================

The partitions are closed with the port budgets of the specification
(Serin-RUO Specification, section 10.1), a latest and an earliest outside
delay for each port group, derived from the top's routes and set so that
the top keeps them in all four bank placements. The budgets that the top
leaves each partition are taken from the top's own timing, with the
partitions' Liberty views, at every partition pin. Maximum delays come from
the latest input arrival and the earliest output required time at the slow
corner, and minimum delays from the earliest arrival and the latest
required time at the fast corner. Each is turned into a port delay of the
partition's own SDC form, counted from the same reference register as the
partition's constraints, so that the partition timed alone sees the slack
that the top gives it. ``make handoff`` writes them as
``ruo_bank_MODE_budget.sdc`` and ``ruo_apply_MODE_budget.sdc``, worst over
the instances, one for each mode.

The budget check compares the top's budget at every pin of every instance
with the budget that the partition was closed with, and fails where the
top takes more: a larger maximum or a smaller minimum. It runs in ``make
signoff`` and passed on the layouts of release 1.1 in all three modes
(2,072 pin budgets of the four banks and 1,208 of the apply engine in func,
run ``release_1_1``), and again on those of release 1.2 (the same counts,
run ``release_1_2``). On the layouts of release 1.3 it passes with the same
counts once the top's hold ECO pads the pins where the top gave less than
the closure minimum (Serin-RUO Specification, section 10.2, run
``spare_cells``). The specification's table gives what the top took on
release 1.0 and release 1.1 for each group. On the release 1.0 hand-off the
check fails in all six partition modes (run ``hold_recovery``), because
those partitions were closed with 640 ps and 0 ps on most ports.

Some partition ports carry no path at the top in a mode, so the top gives
them no budget and the budget SDC keeps the value that the partition was
closed with. The check counts them as untimed at the top. They are listed
below with the reason for each, from the budget check of run ``release_1_2``.

=============  ==========================  ===========  ==============================================
Partition      Ports                       Modes        Reason
=============  ==========================  ===========  ==============================================
``ruo_apply``  ``mem0_data[127:104]``,     all three    outputs tied to 0, the zero field of the egress
               ``mem1_data[127:104]``                   word (48 ports)
``ruo_apply``  ``scan_en``                 func, mbist  held at 0 by case analysis
``ruo_apply``  ``scan_mode``               all three    held by case analysis, at 0 in func and mbist
                                                        and at 1 in shift
``ruo_bank``   ``scan_en``                 func, mbist  held at 0 by case analysis
``ruo_bank``   ``scan_mode``               all three    held by case analysis, at 0 in func and mbist
                                                        and at 1 in shift
=============  ==========================  ===========  ==============================================

That gives 50 untimed ports of the apply engine and 2 of the bank in func
and mbist, and 49 and 1 in shift, where ``scan_en`` is a timed scan input.
Each reason holds at the ports of the top too, so none of these ports needs
a budget.

A partition that is changed must be closed again against these budgets,
and the check run on the new top. A partition closed with an earliest delay
above what the top keeps uses its own hold slack, and the top's earliest
arrival then falls, so the minima sit 10 ps or more under the top's
earliest delay.

10 Hand-Off Views
=================

``make handoff`` builds the views of every level from the final layouts
into ``build/handoff/LEVEL/``. It runs the layout of a level first where
that is out of date. The views of the top contain the partitions. The
views are listed below.

=============  ===============================  ==================================================
View           Files                            Contents
=============  ===============================  ==================================================
GDS            ``LEVEL.gds``                    final layout, at the top with both partitions
                                                merged
LEF            ``LEVEL.lef``                    abstract with outline, pins, supply pins and
                                                obstructions on every layer in use
Liberty        ``LEVEL_slow.lib``,              timing model per corner (SS, FF, TT), written in
               ``LEVEL_fast.lib``,              a session of its own from the final layout and
               ``LEVEL_typical.lib``            parasitics
netlist        ``LEVEL.v``                      final Verilog netlist with the scan chains
                                                stitched
SPEF           ``LEVEL.spef``                   parasitics of the final layout, one extraction
                                                for every corner
SDC            ``LEVEL_func.sdc``,              resolved plain SDC per mode (section 8.2)
               ``LEVEL_mbist.sdc``,
               ``LEVEL_shift.sdc``
budget SDC     ``LEVEL_MODE_budget.sdc``        partitions only, budgets from the top's timing
                                                (section 9)
=============  ===============================  ==================================================

The SPEF holds one extraction, which serves every corner, because the kit
has one set of extraction rules. Sign-off also times every corner on one
extraction, so the SPEF is the one that the levels were signed off with.

Before it passes, ``make handoff`` checks every view against its source.
The LEF must have the layout's die size, the layout's signal pins by name,
direction and edge, and both supply pins. Every Liberty view must have one
cell of the level's name whose ports match the final netlist by name,
direction and width, and every clock arc (clock to output and clock tree
latency) must be faster at FF than at TT, and at TT than at SS. Every SDC
must read alone as section 8.2 gives. The sizes of the views and the result
of the checks are recorded in the hand-off record (Hand-Off Views, sections
1 and 3).

11 Estimates
============

The SRAM (``fakeregfile_128x64``) has a typical-only Liberty view, a LEF
abstract and no layout. The figures below rest on these views and are
estimates.

====================================================  ===================================================
Figure                                                Rests on
====================================================  ===================================================
SRAM read access (218 ps) and every SRAM arc in the   typical-only SRAM library, derated by 10% each way
bank's and the top's Liberty views at every corner    in place of the 5% OCV of other cells
setup and hold slack of every path through an SRAM,   the same library
in the partitions' and the top's timing
SRAM power, partition and top power, static IR drop   SRAM Liberty power plus 1.5 mW for each SRAM
(section 4.2)
DRC and LVS inside the 32 SRAM outlines               the SRAM's LEF abstract, since the GDS holds the
                                                      SRAM as an empty cell, to be replaced by its
                                                      real layout
MBIST cycle count and fault reporting                 the project's simulation model of the SRAM
====================================================  ===================================================

12 Known Limitations
====================

Every level of release 1.4 gives SIGNOFF PASS in its release run, whose
verdicts the README gives with the run that made them. The sign-off command's list of open
items is empty. The following limitations remain.

* The sign-off command's DRC runs the platform's deck on a draw of each
  die's windows of at most 10 um, weighted to the windows with the most
  wires. The release run's draw and the further seeds of run
  ``drc_seeds`` covered 220 of the top's 578 windows (38%), 50 of the
  bank's 96 (52%) and 52 of the apply engine's 75 (69%), and found no
  marker beyond the rules that the kit's own blocks break (Sign-off DRC
  Draws on the Release Layouts, section 3). The rest of each die was not
  checked by DRC.
* These draws ran on the layouts of release 1.0. On the layouts of releases
  1.1 to 1.3 only each release run's own draw ran (116 of the top's
  windows and 36 of each partition's in release 1.1). On release 1.4's
  top, six draws covered 36 of the 43 windows that the ECO's rerouted
  nets cross, and 7 over ``u_bank0`` were not checked (ECO record of the
  configuration guard, section 6).
* No spare group holds a flop, so a change that needs a new register cannot
  be made in metal alone. A group of the top holds seven gates, fewer than
  a lane's part of the release 1.2 ECO (section 13).
* The Liberty views of the top and of the partitions are written from the
  layout's constraints, which time the scan paths with the functional
  ones, and not from the constraints of one mode.
* The hand-off SDC counts port delays from a register inside the level and
  reads only against the netlist. A chip timed with the Liberty view uses
  the budgets of section 7 instead.
* In an AXI reset alone, a KDT_CONFIG or MBIST_CTRL write in the last two
  ``axi_clk_out`` cycles before the readys close can take effect without a
  response (Serin-RUO Interface, section 6), because the AXI master is
  reset with the block. At a core reset, from release 1.5, such a write is
  refused with SLVERR from core edge 3, and its response and effect agree.
  Releases 1.3 and 1.4 could answer it OKAY and lose it.

13 Spare Cells
==============

Every level carries groups of spare gates for a metal-only ECO (Serin-RUO
Specification, section 8.6). A spare's inputs are tied low by a tie cell of
its own group and its output is open. The groups are set out on a grid
over the standard-cell rows, so every placed cell of a level lies within
20 um of a group centre. The following table gives the groups of each
level.

=============  ======  ==================================================  =====  ==========
Level          Groups  Cells of a group                                    Ties   Spare area
=============  ======  ==================================================  =====  ==========
``ruo_bank``   23      ``AND2x2``, ``OR2x2``, ``XOR2x2`` (2 RVT, 2 SLVT    2      48.3 um2
                       each), ``NAND2x1``, ``NOR2x1``, ``NOR3x1``,
                       ``OR3x1`` (SLVT), ``INVx2``, ``INVx4``, ``BUFx4``
``ruo_apply``  21      as the bank                                         2      44.1 um2
``ruo_top``    39      ``AND2x2``, ``OR2x2`` (SLVT), ``XOR2x2``,           1      27.9 um2
                       ``NAND2x1``, ``NOR2x1``, ``INVx2``, ``BUFx4``
=============  ======  ==================================================  =====  ==========

A group of the partitions can rebuild either lane's part of the release
1.2 ECO of reduction code 7 on its own. A function that a group lacks is
made from two spares (an AND2 from ``NAND2x1`` and ``INVx2``, an OR3 from
``NOR3x1`` and ``INVx2``). No group holds a flop, so a change that needs a
new register cannot be made in metal alone.

The groups are named ``spare_gN_`` with the cell's function, flavour and
index (``spare_g7_xor2_sl1``). The tie cells are ``spare_gN_tie0`` and
``spare_gN_tie1`` and drive ``spare_gN_tie0_net`` and ``spare_gN_tie1_net``.
Every spare is fixed and marked do-not-touch in the layout databases, joins
no scan chain and no clock net, and has fill placed around it. The
hand-off holds a report of every spare of each level, with its cell,
position and tie net (``LEVEL_spares.tsv``), written from the final layout.

An ECO uses a spare as follows:

1. The spare input's connection to its tie net is cut, and the input is
   connected to the net that the change needs. The output is connected to
   the load's net, whose old driver is cut.
2. Only the changed nets are routed again, with the rest of the wiring
   held.
3. The level is extracted again, and its timing and its views are written
   again as for a release.

A metal-only ECO may change the vias from V1 upward and the routing layers
of the level: M2 to M5 in a bank, M2 to M6 in the apply engine and M2 to M7
at the top. The cells, their M1 and the power mesh on M8 and M9 stay as
they are. A change in a bank changes all four copies, since they share one
layout.

13.1 Release 1.4 Configuration Guard
------------------------------------

Release 1.4 is the first change made with the spares (Serin-RUO
Specification, section 12). It adds the configuration guard to release
1.3's routed top. ``make eco-top`` rebuilds release 1.3's top from its
sources and applies the change in a stage of its own, as follows.

1. The RTL, bench and model changes are patches, applied to a copy of the
   sources. The copy is synthesized again as the reference of the
   equivalence check.
2. The change sites are found in the routed netlist by simulating the
   Liberty functions of the cones that load the changed registers.
3. The nearest group to each site gives the spares, by query. A long net
   gets a spare buffer as a repeater, and a flop output that would drive a
   long new branch gets a spare buffer beside the flop.
4. The spare inputs are cut from their tie nets and connected, and the
   next state of every changed register is checked against the
   specification on 512 register states.
5. The 33 changed nets are routed with every other wire held, and the
   result is spliced into release 1.3's DEF. The splice fails if any
   other component or net differs.
6. The layout is extracted and timed at each corner, and the netlist, the
   parasitics and the GDS are written again.

The change used 16 spares in 9 of the top's 39 groups and no spare of a
partition. It changed the vias V1 to V6 and the routing layers M2 to M7,
and the hand-off lists, for each level, the masks that differ from release
1.3 (``LEVEL_changed_layers.txt``). The spare report marks each spare as
used, free or tie. The spares left free after release 1.4 are given below.

=============  ======  ==========  ===========  =======================================
Level          Groups  Spares      Used by 1.4  Free
=============  ======  ==========  ===========  =======================================
``ruo_bank``   23      437         0            437 in every bank, all groups whole
``ruo_apply``  21      399         0            399, all groups whole
``ruo_top``    39      273         16           257, of which 30 groups whole, 6 with
                                                6 free, g15 with 5, g23 and g34 with 3
=============  ======  ==========  ===========  =======================================

Groups g23 (about 95, 83 um) and g34 (about 152, 125 um), nearest the
register decode, have lost their AND2, NOR2, BUF and either NAND2 or INV.
A later change at those sites should take spares from the neighbouring
groups, at the cost of a repeater.

13.2 Release 1.5 Reset Guard
----------------------------

Release 1.5 is the second change made with the spares (Serin-RUO
Specification, section 13). It refuses a KDT_CONFIG commit or an MBIST
start performed while a core reset is pending, on release 1.4's routed
top. ``make eco-top`` rebuilds release 1.4's top, as in section 13.1, and
then applies the change in a stage of its own, in the same steps. Its
patches are applied after those of release 1.4, and the stage is given
release 1.4's list of used spares, so that it never takes one of them.

The change used 4 spares in 2 groups of the top (g33 and g34), routed 10
nets, and changed the vias V1 to V6 and the routing layers M2 to M7 against
release 1.4. The hand-off writes, for each level, the masks that differ
from release 1.3 (``LEVEL_changed_layers.txt``) and from release 1.4
(``LEVEL_changed_layers_1_4.txt``). Both lists hold V1 to V6 and M2 to M7
for the top and nothing for the partitions, whose layouts are those of
release 1.3. The spare report names the ECO that used each spare
(``config_guard`` or ``reset_guard``), or marks it free or tie. The spares
left free after release 1.5 are given below.

=============  ======  ==========  ===========  =======================================
Level          Groups  Spares      Used         Free
=============  ======  ==========  ===========  =======================================
``ruo_bank``   23      437         0            437 in every bank, all groups whole
``ruo_apply``  21      399         0            399, all groups whole
``ruo_top``    39      273         16 by 1.4,   253, of which 29 groups whole, 6 with
                                   4 by 1.5     6 free, g15 with 5, g33 with 4, g23 with
                                                3 and g34 with 2
=============  ======  ==========  ===========  =======================================

Groups g23, g33 and g34 near the register decode keep an XOR2 each, g33
also a BUF, NAND2 and NOR2, and g34 a NAND2. A third change at the decode
should take spares from g24, g32 and g35, which are whole, at the cost of
a repeater.
