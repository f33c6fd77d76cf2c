.. ---------------------------------------------------------------------------
.. integration.rst
.. Notes for integrating the engine into the chip
.. ---------------------------------------------------------------------------

=============================
Serin-RUO Integration Notes
=============================

1 Clocks
========

The engine takes one clock on ``clk``. In function it must be 937.5 MHz
(1.0666 ns) and run whenever either reset is asserted. During scan shift the
tester drives the same pin at 200 MHz.

The engine divides ``clk`` by two with a clock gate and forwards the result
on ``axi_clk_out``. The AXI4-Lite master must be clocked by ``axi_clk_out``
and by nothing else, because the AXI ports are timed against it at the pin.
The master then runs at 468.75 MHz. When a joint reset ends, one low phase of
``axi_clk_out`` can be longer than usual. No phase is ever shorter than one
core period.

The ingress and egress ports are timed on ``clk`` at the pin. The port
budgets below are the part of the period that lies outside the engine, for
inputs and outputs alike. Every port is modelled as driven by a
``BUFx2_ASAP7_75t_R`` and loaded with 8 fF.

=========================  ===============  ===============
Ports                      Clock            Outside budget
=========================  ===============  ===============
``rx_*``                   ``clk``          480 ps
``mem0_*``, ``mem1_*``     ``clk``          533 ps
``s_axi_*``                ``axi_clk_out``  850 ps
every port in scan shift   ``clk``          2.5 ns
=========================  ===============  ===============

2 Resets
========

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
active low and asynchronous at the pins, and the engine synchronizes them on
``clk``. Each must be held low for at least 16 core cycles with ``clk``
running. At power-up both must be asserted together, overlapping by at least
2 core cycles, because the divider phase is known only after such a joint
reset. The AXI master must be reset whenever ``axi_rst_n`` is asserted,
since a transfer in flight at an AXI reset is lost. The effect of each
reset alone is given in the interface document (Serin-RUO Interface,
section 6).

The descriptor table has no reset and keeps its contents through a core
reset. After power-up, software must commit every descriptor it uses before
the first update of that kernel is sent, because an unwritten descriptor
gives atomics with an undefined address, opcode and value. It may change a
descriptor or RANGE_SHIFT only while the engine is idle (Serin-RUO Interface,
section 5.2). A descriptor commit or MBIST start written just before a core
reset is lost and must be written again after the reset.

3 Memory Engine Atomics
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

4 Power
=======

The engine has one supply pair, VDD and VSS. The top mesh is on M8 and M9
and is fed from the bumps over the block. The IR analysis of the top uses
the bumps below, with pads of 16 um, measured from the lower left corner of
the outline. The chip bump plan must give at least this density over the
block.

======  ========  ======================  =================================
Rail    Pitch     First bump (x, y)       Bumps over 353.16 x 176.58 um
======  ========  ======================  =================================
VDD     50 um     25 um, 25 um            7 columns x 4 rows = 28
VSS     50 um     50 um, 50 um            7 columns x 3 rows = 21
======  ========  ======================  =================================

The two rails are offset by 25 um in x and y, which puts each VSS bump at
the centre of a square of the VDD grid. The mesh straps are laid on this grid, and the IR
estimate holds for bumps at these positions. The top row of VDD bumps
(y = 175 um) and the east column of VSS bumps (x = 350 um) lie close to the
edge, and their pads reach past the outline.

The static IR-drop limit of 2% of the supply is shared as 1.5% for the top
mesh and 0.5% inside each partition. The drop between the chip's supply and
the bumps is outside this budget. The analysis assumes every SRAM draws
1.5 mW beyond its Liberty power, as all 32 do during MBIST (an estimate, from
the SRAM's typical-only library). The top's estimated drop is given in
section 9.3 of the specification (Serin-RUO Specification).

5 Pins
======

The outline of the block is 353.16 x 176.58 um (62,361 um2), a 2:1
rectangle frozen with the RTL. The pins are placed on its edges according
to the data flow.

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

6 Hand-Off Views
================

The Makefile builds the hand-off views from a clean checkout with
``make handoff``, which runs the flow of every level first where needed. The
views of the top contain the partitions. The views below are produced.

===================  =============================================================
View                 Contents
===================  =============================================================
GDS                  layout of ``ruo_top`` with both partitions merged
LEF                  abstract of ``ruo_top`` (outline, pins, obstructions M1 to M7)
Liberty              timing model of ``ruo_top`` per corner, slow and fast
netlist              routed Verilog netlist with scan chains stitched
SPEF                 extracted parasitics per corner
SDC                  constraints per mode (func, mbist, shift)
===================  =============================================================

Timing of paths through the SRAMs rests on the SRAM's typical-only library.
Liberty figures for those paths, the IR figures and the SRAM power are
estimates. The scan chain lengths are taken from the flow's report, and the
tester procedures are in the test description (Serin-RUO Test Description).
