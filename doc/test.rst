.. ---------------------------------------------------------------------------
.. test.rst
.. Scan, memory BIST and testbench runs
.. ---------------------------------------------------------------------------

============================
Serin-RUO Test Description
============================

1 Scan
======

1.1 Chains
----------

Every flop of the engine is a scan flop (``SDFHx1``) on one of 66 chains,
the ``SCAN_CHAINS`` of the package ``ruo_pkg``: 10 in each bank
(``BANK_CHAINS``), 18 in the apply engine (``APPLY_CHAINS``) and 8 in the
top (``TOP_CHAINS``). A chain never leaves its level except through ports,
so each partition chain runs straight from a top ``scan_in`` port to the
partition and back to the top ``scan_out`` port of the same bit. The
following table gives the allocation of the top ports and the chain lengths
that the scan shift measured on the netlists of run ``release_1_0``
(Release 1.0 Run from a Clean Checkout, section 3).

===================  ===============================  =============  ===================
Top port bits        Chains                           Level          Lengths (flops)
===================  ===============================  =============  ===================
``scan_*[9:0]``      ``u_bank0`` chains 0 to 9        ``ruo_bank``   9 x 294, 1 x 292
``scan_*[19:10]``    ``u_bank1`` chains 0 to 9        ``ruo_bank``   9 x 294, 1 x 292
``scan_*[29:20]``    ``u_bank2`` chains 0 to 9        ``ruo_bank``   9 x 294, 1 x 292
``scan_*[39:30]``    ``u_bank3`` chains 0 to 9        ``ruo_bank``   9 x 294, 1 x 292
``scan_*[57:40]``    ``u_apply`` chains 0 to 17       ``ruo_apply``  17 x 364, 1 x 349
``scan_*[65:58]``    top chains 0 to 7                ``ruo_top``    7 x 194, 1 x 192
===================  ===============================  =============  ===================

Top bit ``n`` of a partition's slice connects to bit ``n`` minus the slice's
lowest bit of the partition's ``scan_in`` and ``scan_out`` (for example
``scan_in[12]`` is ``u_bank1.scan_in[2]``). The engine holds 19,839 scan
flops (4 x 2,938 in the banks, 6,537 in the apply engine and 1,550 in the
top). The longest chain has 364 flops against the limit of 400, so one
complete load or unload takes 364 shift cycles, 1.82 us at the scan clock.

``SDFHx1`` has only an inverted output, and the flow stitches each chain
from QN to the next scan input. Every flop therefore inverts the bit it
passes on, and so may a buffer or inverter that the flow placed between
two flops. A tester must take the polarity of each chain from its stitched
netlist, not from its length.

1.2 Shift and Capture
---------------------

Scan runs with ``clk`` at 200 MHz (``scan_clk``, 5.0 ns) in shift and in
capture. The tester applies and strobes every port with a budget of 2.5 ns
against ``clk``, as the shift constraints give (Serin-RUO Integration
Notes, section 8). The test pins take the values below.

=============  ===========  =============  ====================================
Pin            Shift        Capture        Note
=============  ===========  =============  ====================================
``scan_mode``  1            1              holds both internal resets inactive
``scan_en``    1            0              test enable of every clock gate
``clk``        200 MHz      200 MHz        one capture pulse or more
``scan_in``    chain data   don't care
``scan_out``   chain data   not strobed
``rst_n``,     don't care   don't care     internal resets held inactive while
``axi_rst_n``                              ``scan_mode`` is 1
=============  ===========  =============  ====================================

A pattern is applied as follows.

1. Set ``scan_mode`` to 1 and keep it there for the whole scan test.
2. Set ``scan_en`` to 1 and shift with ``clk`` for as many cycles as the
   longest chain in use. While ``scan_en`` is 1 every clock gate passes
   every edge, the divider's gate included, so the AXI domain shifts on
   ``clk`` with the rest.
3. Set ``scan_en`` to 0 and pulse ``clk`` to capture. The clock gates then
   follow their functional enables, and the AXI domain is clocked on every
   second edge of ``clk``. Both reset pins low together clear the divider
   phase as the end of a joint reset does, which can lengthen one low phase
   of the AXI clock by one core cycle.
4. Set ``scan_en`` to 1 and unload while the next pattern is loaded.

``axi_clk_out`` forwards the scan clock in shift and is not strobed. After
a scan test, ``scan_mode`` must return to 0 and both resets must be asserted
together before functional use. Until that joint reset ends, either internal
reset can assert from the state that the scan test left, and the ports are
undefined.

1.3 Shift Check
---------------

The project's scan shift simulation (``make check-scan LEVEL=...``, Serin-RUO
Own Checks, section 3) runs on the stitched netlist of each level with
``scan_mode`` and ``scan_en`` at 1 and the clock at 5 ns. It shifts 64
random bits through every chain and takes the length of a chain from the
first bit that leaves its ``scan_out``, and the polarity from that bit. A
chain passes when every bit then arrives in order with that polarity and the
length is at most 400. A ``scan_out`` that no flop drives fails. The
floorplan check also traces the chains of the placed design and holds each
to 400 flops and to its own ``scan_out``. In run ``release_1_0`` every chain
of every level shifted intact on the final netlists (10 of 10, 18 of 18 and
66 of 66), and the floorplan check measured the same lengths (Release 1.0
Run from a Clean Checkout, section 3).

1.4 Spare Cells
---------------

The spare gates of every level (Serin-RUO Specification, section 8.6) lie
outside every chain. No group holds a flop, so a spare has no scan input
and nothing to load or unload. Its inputs are tied low and its output is
open, so no fault on a spare can reach a chain, a captured value or a port.
The spares therefore need no test. A spare that a later ECO connects
becomes part of the function and is tested with it, by the chains around
it and the testbench runs of the changed function. The floorplan check
holds every placed level to this, since no spare pin may sit on any net
but the tie nets of its own group (Serin-RUO Own Checks, section 12).

2 Memory BIST
=============

2.1 Sequence and Register Map
-----------------------------

The memory BIST runs in function at speed, with ``scan_mode`` and
``scan_en`` at 0 and ``clk`` at 937.5 MHz. The tester controls it through
the AXI4-Lite port, clocked by ``axi_clk_out``. The registers below take
part (Serin-RUO Interface, section 4.1).

=======  ============  ======  ==================================================
Address  Register      Access  Fields used
=======  ============  ======  ==================================================
0x004    STATUS        RO      [1] mbist_busy, [2] mbist_done, [3] mbist_pass
0x020    MBIST_CTRL    W       [0] write 1 to start, ignored while busy
0x024    MBIST_FAIL    RO      [31:0] bit 8b + s set when SRAM s of bank b failed
=======  ============  ======  ==================================================

Bit 0 of STATUS (idle) is not part of the result. mbist_done is cleared by
the next start, and mbist_pass and MBIST_FAIL are valid while mbist_done is
set. The sequence is as follows.

1. Hold ``rst_n`` and ``axi_rst_n`` low together for at least 16 core cycles,
   then release both.
2. Write 0x00000001 to MBIST_CTRL. The response is OKAY.
3. Read STATUS until bit 2 (mbist_done) is 1. Bit 1 (mbist_busy) is 1 while
   the run is in progress.
4. Read STATUS once more and check bit 3 (mbist_pass).
5. Read MBIST_FAIL for the result of each SRAM.

The register accesses of a passing part are listed below.

==========  ===========  =========  ==============  =========================
Step        Access       Address    Data            Expected
==========  ===========  =========  ==============  =========================
2           write        0x020      0x00000001      OKAY
3           read, poll   0x004      bits [2:1]      01 (busy), then 10 (done)
4           read         0x004      bits [3:1]      110
5           read         0x024      all             0x00000000
==========  ===========  =========  ==============  =========================

A failing part reads 010 in STATUS bits [3:1], and every set bit of
MBIST_FAIL names one SRAM. Bit 8b + s belongs to the SRAM instance
``u_bank<b>/u_sram<s>.u_mem`` of the final netlists (``u_sram<s>`` of bank
``b`` in the RTL), as the following table gives.

==============  ============  ==========================================
MBIST_FAIL      Bank          SRAM instances
==============  ============  ==========================================
[7:0]           ``u_bank0``   ``u_sram0`` to ``u_sram7``, bit s for SRAM s
[15:8]          ``u_bank1``   ``u_sram0`` to ``u_sram7``
[23:16]         ``u_bank2``   ``u_sram0`` to ``u_sram7``
[31:24]         ``u_bank3``   ``u_sram0`` to ``u_sram7``
==============  ============  ==========================================

A tester that sees no mbist_done within 5,000 core cycles (5.33 us) of the
start write fails the part.

2.2 Algorithm and Cycle Count
-----------------------------

All 32 SRAMs are tested at once, eight per bank, each bank by its own
controller. The controller runs March C- over rows 0 to 127 with one
operation per cycle, in these six elements.

.. code-block:: text

   up(w0)  up(r0,w1)  up(r1,w0)  down(r0,w1)  down(r1,w0)  up(r0)

The test runs twice. In the first pass "0" is the all-zero word. In the
second pass "0" is a checkerboard, 0x5555555555555555 at even rows and
0xAAAAAAAAAAAAAAAA at odd rows, and "1" is its complement. This makes 20
operations per word and 2,560 cycles of operations, and a bank reports done
2,564 cycles after its start. The sequencer adds a quiesce of at least 16
idle cycles before the test and the clearing of every bucket after it
(Serin-RUO Specification, sections 6.3 and 6.5). A failing bit in any word
of an SRAM sets its MBIST_FAIL bit, and the run does not locate the failing
word.

The measured count from the start write to mbist_done is given below,
against the limit of 5,000 core cycles.

==================  ======  =====================================================
Design              Cycles  Run
==================  ======  =====================================================
RTL                 2,844   ``release_1_0``, sign-off goals of ``ruo_top``
final netlists      2,836   ``release_1_0``, netlist simulation (Release 1.0 Run
                            from a Clean Checkout, section 3)
==================  ======  =====================================================

Both runs start MBIST with 200 beats held in partly filled buckets. With
storage full and egress always ready, the drain before the test adds about
2,100 cycles, and the planned total of about 4,800 cycles still fits the
limit.

The figure depends on the updates held when the run starts, and moved with
the patched benches of the ECOs as follows.

==================  ===========  ======  ===================================================
Design              Bench        Cycles  Run
==================  ===========  ======  ===================================================
RTL                 release 1.4  2,860   ``release_1_4``, sign-off bench of
                                         ``ruo_top-config_guard``
final netlists      release 1.4  2,844   ``release_1_4``, netlist simulation
==================  ===========  ======  ===================================================

The 16 cycles come from the bench, not from the design. The release 1.4
bench sets and clears CTRL.drain_all around the set-up of the kernels, so
the ``mbist`` run starts 24 core cycles later. The bench draws a random
value in every idle cycle, so the 436 updates queued before the start
fall in other buckets, and only the drain of step 1 of the sequence
(Serin-RUO Specification, section 6.3) changes length. The quiesce, the
test (2,565 cycles) and the clearing take the same cycles in every run.
The sign-off command's simulator draws another random stream than the
simulator of the own checks, so one bench gives different traffic in the
two. In the own checks' simulator the same bench gives 2,844 cycles on
release 1.4's RTL and on its netlists, and release 1.3's bench 2,836 on
release 1.3's RTL. The bench polls STATUS every 8 core cycles, so the
figure moves in steps of 8.

2.3 Fault Injection
-------------------

The simulation model of the SRAM can hold stuck-at and coupling faults, so
that a testbench can show a faulty SRAM being reported. Faults are selected
at time 0 by the plusarg ``+sram_fault=FAULT[,FAULT...]``, and without it
the model behaves as a fault-free SRAM. Each instance takes its bank ``B``
and SRAM ``S`` from the digits after ``u_bank`` and ``u_sram`` in its
instance path, which holds on the RTL and on the netlists. An entry that
cannot be read stops the run with an error. The forms of a fault are listed
below, with ``ROW`` from 0 to 127 and ``BIT`` from 0 to 63.

==================================  ==========================================================
Fault                               Effect
==================================  ==========================================================
``B.S:sa0:ROW:BIT``                 cell (``ROW``, ``BIT``) reads 0
``B.S:sa1:ROW:BIT``                 cell (``ROW``, ``BIT``) reads 1
``B.S:cfin:ROW:BIT:VROW:VBIT``      every write that changes cell (``ROW``, ``BIT``) inverts
                                    cell (``VROW``, ``VBIT``)
``B.S:cfid0:ROW:BIT:VROW:VBIT``     as ``cfin``, but the write forces the victim cell to 0
``B.S:cfid1:ROW:BIT:VROW:VBIT``     as ``cfin``, but the write forces the victim cell to 1
==================================  ==========================================================

An SRAM holds at most 8 coupling faults. The top-level run
``+test=mbist_fault`` places sixteen faults of all five forms, four in each
bank and two at each SRAM index. The expected MBIST_FAIL is given apart from
the faults, as ``+expect_mbist_fail=b6699649`` (hexadecimal), so a lost or
misplaced fault fails the run. A run without ``+sram_fault`` or with an expected value of 0
fails as well. The run stores 200 beats, starts MBIST, and expects STATUS
bits [3:1] to read 010 (done, neither busy nor pass) and every MBIST_FAIL bit
to match. It then sends 4,000 beats, checks every atomic and the counters,
and expects STATUS and MBIST_FAIL unchanged. The faults must lie in rows 64
to 127, which hold buckets 32 to 63, because the run sends traffic to buckets
0 to 31 alone and a fault in a used row would corrupt the stored updates.

3 Testbench Runs
================

3.1 Top-Level Testbench
-----------------------

The top-level testbench of ``ruo_top`` is self-checking against a reference
written from the specification. In every run it checks each atomic against
its key's updates (Serin-RUO Interface, section 3.2), with its lane, address
and opcode. It also checks that no control output is unknown after the
power-on joint reset, that ``mem*_valid`` and ``mem*_data`` hold while not
ready, that B and R responses hold until taken, and that no two rising edges
of ``axi_clk_out`` come closer than 2 core periods. During a core reset it
expects ``rx_ready`` and ``mem*_valid`` low, and during either reset the AXI
readys low, from 8 core cycles after the pin falls until 11 core cycles
after it rises. After each drain it waits for STATUS.idle, expects every
accepted update in an atomic, and checks ACCEPTED, SENT and COMBINED
(accepted less sent).

At every reset, the power-on reset included, the testbench also measures the
five AXI4-Lite handshake outputs at the ports against the reset cycles of the
interface (Serin-RUO Interface, section 6) and fails on a difference of one
edge. Core edges are counted from edge 0, the first rising edge of ``clk``
that sees a reset pin at its new level, which the testbench knows because it
drives the pins itself. A channel is free when no transfer taken on it is
still waiting for its response. The measurements are listed below.

=============================  ==============================================================
Event                          Pass condition
=============================  ==============================================================
last handshake before a reset  the ready of every free channel is high at the stated edge,
                               and every ready is low from the next ``axi_clk_out`` edge
                               until the readys are high again
last B or R handshake          a response valid at an ``axi_clk_out`` edge from edge 0 of
                               ``axi_rst_n`` on is still valid at the stated edge
``s_axi_bvalid``,              low and known from edge 5 of ``axi_rst_n`` until the first
``s_axi_rvalid``               handshake after the reset
readys high again              the ready of every free channel is high after the stated edge
                               and at the next ``axi_clk_out`` edge
first handshake after a reset  a request offered from the first cycle after the release is
                               taken at the next ``axi_clk_out`` edge after the readys are
                               high again
=============================  ==============================================================

At power-on only the levels from edge 5 and the release are judged, because
the readys were never open before. Each reset prints one ``INFO`` line with
the measured edges, and each of the three reset runs fails unless it has
measured every case that it lists, which covers both phases of
``axi_clk_out`` at each pin. The AXI master of the testbench is reset with
``axi_rst_n`` and drops the requests it has queued. In the two 16-cycle
resets of ``+test=axi_reset`` it keeps running for six core edges after the
pin falls, as a master behind its own reset synchronizer would, so that
handshakes at the last edges before the reset can be offered.

The runs are listed below, with the seed where a run takes one
(``+seed=N``).

========================  ============================================================
Run                       Checks
========================  ============================================================
``+test=workload``        40,000 beats of the mixed workload, ``FIGURE
                          updates_per_cycle`` of at least 2.00 and ``rx_ready`` never
                          low in the measured window
``+test=hot``             20,000 beats with one FP32-add vertex per bucket, the same
                          figure and limit
``+test=mbist``           200 beats left in partly filled buckets with ageing and low
                          water off (no atomic, STATUS.idle low), MBIST started while
                          traffic is offered, a second start while busy, no beat
                          accepted while busy, pass and MBIST_FAIL of 0, ``FIGURE
                          mbist_cycles`` under 5,000, every update delivered after
``+test=mbist_fault``     sixteen SRAMs with injected faults, four in each bank and
                          two at each SRAM index, reported in MBIST_FAIL and STATUS,
                          then traffic delivered (section 2.3)
``+test=descriptor``      the words of an unused kernel written while others run, KDT
                          registers reading 0, then after a drain and idle an FP32-add
                          kernel rewritten as int32 OR at a new base and an add
                          rewritten as max, each atomic under the right descriptor
``+test=core_reset``      core reset in mid-traffic just after a read address is
                          taken, the read completing with its value, a write offered
                          during the reset and a read offered in the first cycle after
                          it both taken at the first edge after the reset, a beat
                          taken soon after the release, RW registers kept, then two
                          16-cycle core resets in traffic with edge 0 on and off an
                          ``axi_clk_out`` edge, each with a request taken at the last
                          edge before the readys close and its response held through
                          the reset, descriptors kept through all three resets
``+test=axi_reset``       AXI reset with a write address taken and its data held
                          back and a read response held, both lost, ingress running
                          on, a read and a write in the first cycle after the release,
                          registers and the shadow back to their reset values, then
                          two 16-cycle AXI resets in traffic in both phases, each with
                          a response taken at the last B or R edge and a request taken
                          at the last edge before the readys close and lost, then the
                          ``scan_exit`` case (section 3.5)
``+test=resets``, seed 3  16-cycle resets of four kinds (core alone, AXI alone, both,
                          AXI 4 cycles after core) at 13 offsets from the handshake of
                          a RANGE_SHIFT write, from 5 cycles before it to 7 after, the
                          core copy of RANGE_SHIFT probed by lane, a KDT_CONFIG commit
                          at the same offsets from a core reset, twelve joint resets
                          in traffic in every order of fall and release and in both
                          phases, each with a response held at the fall, then five
                          kinds from a random start state with traffic, backpressure
                          and a read in flight, and a read in the first cycle after
                          every reset
``+test=backpressure``,   6,000 beats with ``mem*_ready`` 45%, ``rx_valid`` 80% and AXI
seed 5                    response ready 60% of cycles, no loss or duplication
``+test=aged``            a full bucket draining at its 16th update through window
                          evictions, 15 updates staying with ageing and low water off,
                          an age limit of 3 ticks, one update in every bucket under a
                          limit of 6 ticks with none drained within 5 ticks, a
                          low-water mark of 5, drain_all on partly filled buckets, ages
                          saturating at 255 in every bucket, and a full bucket of
                          paired updates in every bucket, each drained at the same
                          latency after its last beat
``+test=sweep``           20,000 beats that visit the 256 buckets in turn with an age
                          limit of 255, ``FIGURE sweep_updates_per_cycle`` of at least
                          2.00
``+test=errors``          SLVERR and no effect on unmapped addresses, writes to RO
                          registers ignored, strobes 0001, 1110 and 0000, field widths,
                          AW before W and W before AW, back-to-back accesses with slow
                          responses, and FP32 and integer corner operands of every
                          reduction against fixed expected values
========================  ============================================================

The KDT_CONFIG commit of ``+test=resets`` must take effect at every offset
except where its handshake fell at one of the last two ``axi_clk_out`` edges
before the readys closed. The interface lets such a commit be lost, so the
run then writes the descriptor again, as software must, before it sends
updates of that kernel. The reset requirements of the specification are
covered by the runs in the following table.

=======================================  =============================================
Requirement                              Runs
=======================================  =============================================
each reset alone in mid-traffic          ``core_reset``, ``axi_reset``, and kinds 0 and
                                         1 of ``resets`` from a random start
both resets together                     ``resets``: kinds 2 and 3 at every offset,
                                         twelve joint resets in traffic, kinds 2 to 4
                                         from a random start
minimum length of 16 core cycles         two resets each of ``core_reset`` and
                                         ``axi_reset``, every reset of ``resets``
random start state                       ``resets``, five kinds
every cycle of a transfer between        ``resets``: RANGE_SHIFT with four kinds and
clocks                                   KDT_CONFIG with a core reset, at offsets -5
                                         to 7 from the handshake
access in the first cycle after a reset  ``core_reset``, ``axi_reset``, every reset of
                                         ``resets``
=======================================  =============================================

From release 1.4 the testbench is patched for the configuration guard
(Serin-RUO Specification, section 12), and the release 1.4 configuration
of the sign-off command runs the patched copy. Wherever it changes
RANGE_SHIFT or commits a descriptor, it follows the configuration procedure
(Serin-RUO Interface, section 5.2). It sets CTRL.drain_all, reads STATUS
until idle, writes, and clears CTRL.drain_all. In every run it takes the
edge at which a write is performed from the rise of ``s_axi_bvalid``. While
CTRL.drain_all is 1 it expects ``rx_ready`` low from the first core edge
after that edge, so at most one more beat is taken. After a clear on an
idle engine, it expects ``rx_ready`` low at the edge of the clear and high
after the next edge. The response of each configuration write is predicted
from CTRL.drain_all and STATUS.idle at its edge. STATUS.idle is known to be
1 after a read with drain_all set, and 0 from core edge 6 of a core reset to
edge 30 after its release. Where the flag is not known, only the agreement
of response and effect is judged. The reference applies a configuration
write only when it is answered OKAY, so the read-back, the lanes and the
descriptors show any disagreement.

The sign-off command takes at most 12 runs, so the four cases of the guard
follow a released run in the same simulation, after a joint reset of the
minimum length with the engine empty. ``drain_close`` follows
``backpressure``, ``config_refused`` follows ``errors``,
``config_after_reset`` follows ``resets`` and ``mbist_guard`` follows
``mbist``. Each case can also be run alone under its own name
(``+test=drain_close``). The cases and the runs that release 1.4 changes
are listed below.

===============================  ============================================================
Run or case                      Checks
===============================  ============================================================
``+test=descriptor``             as before, but kernel 7 is committed through the procedure
                                 while the sender keeps offering beats at the closed ingress
``+test=resets``, seed 3         as before, with the procedure before each RANGE_SHIFT write
                                 and commit. A write performed up to edge 5 of a core reset
                                 is accepted, and one from edge 6 is refused. After a core
                                 reset alone the ingress stays closed until CTRL.drain_all
                                 is cleared. A refused commit is written again. From release
                                 1.5 a commit performed from core edge 3 of a core reset is
                                 refused (section 3.4).
``+test=backpressure``, seed 5   as before. The beats of the held-egress case are accepted
                                 before CTRL.drain_all is set.
``drain_close``                  six closings under a sender offering a beat every cycle,
                                 two of them with egress ready 60%. Exactly one beat is
                                 taken at the first core edge after the CTRL write, and none
                                 later. STATUS.idle is reached with a beat still offered,
                                 with no update lost or duplicated and the counters exact. A
                                 new RANGE_SHIFT is written while closed, and the first beat
                                 after the clear is taken two core edges after it.
``config_refused``               RANGE_SHIFT and KDT_CONFIG writes answered SLVERR with no
                                 effect, with drain_all 0 on an idle engine and under
                                 traffic, and with drain_all 1 and atomics held in egress.
                                 Later traffic is checked on the lanes of the old shift and
                                 under the old descriptor. Writes with WSTRB[0] = 0 are
                                 answered OKAY and change nothing. The shadow base, CTRL,
                                 AGE_LIMIT and LOW_WATER are written as before, and the
                                 shadow is taken by the next commit. Eight rounds of writes
                                 meet the guard as it opens, each read back, with none
                                 refused after the first accepted, and one commit at a
                                 varying delay after drain_all. A write just after the clear
                                 is refused.
``config_after_reset``           a configuration write in the first cycle after a core, an
                                 AXI and a joint reset in both phases, each refused, with
                                 CTRL.drain_all kept only by the core reset. Writes performed
                                 at edges 29 to 32 after the core reset ends are refused up
                                 to edge 30 and accepted from edge 31, for RANGE_SHIFT and
                                 KDT_CONFIG. Writes performed at edges 1 to 6 after ``rst_n``
                                 falls are accepted up to edge 5 and refused at edge 6, and
                                 from release 1.5 a commit is refused from edge 3.
``mbist_guard``                  a run started with CTRL.drain_all at 1 and traffic offered,
                                 which passes within 5,000 cycles with STATUS.idle read as 1
                                 while busy, RANGE_SHIFT and KDT_CONFIG accepted during the
                                 run, and no beat until CTRL.drain_all is cleared. A run with
                                 drain_all cleared during it takes no beat while busy,
                                 refuses writes from then on and takes traffic after the
                                 run. A run with drain_all at 0 refuses the writes. Later
                                 traffic is checked under the resulting shift and
                                 descriptors.
===============================  ============================================================

The four cases fail on release 1.3's RTL, and so does every run of the
patched bench, because its common set-up expects the ingress to close. The
guard's hand mutants of release 1.4 ran outside the repository and were
lost. They are kept from release 1.5 as planted faults of the sign-off
command (section 3.4).

3.2 Partition Testbenches
-------------------------

The bank testbench drives one ``ruo_bank`` from a model of the top that
respects the input-FIFO credits and a model of the lane that returns
``drn_credit`` in the cycle after each pop. In every run it checks that each
update leaves exactly once, in bucket order, in runs of at most 16 that end
with ``drn_last`` and hold every update written before the grant. It also
checks that ``drn_valid`` never comes without a credit, that ``enq_credit``
returns in issue order, that a bank waiting for a credit sends within 6
cycles of it (8 when a new grant is needed), that partial runs appear only
when ageing, the low-water rule or drain_all allows them, and that
``stat_idle`` follows the bank's state. The runs are listed below.

=========================  ============================================================
Run                        Checks
=========================  ============================================================
``+test=random``, seeds    six phases of random ages, low-water marks, pop patterns
1 and 2                    and issue rates
``+test=latency``          a filled bucket at ``drn_*`` within 11 cycles of its last
                           update, drain_all within 10 cycles, credits withheld and
                           then returned one at a time
``+test=credits``          random pops with long pauses on full and partial buckets,
                           then drain_all with few pops
``+test=full_rate``        8 full buckets drained in 128 consecutive cycles with the
                           lane popping every cycle, three times
``+test=conflict``         1,200 beats whose two tail slots fall in one SRAM
``+test=age``              age limits of 1 to 3 ticks on sparse traffic
``+test=low_water``        a mark of 5, no bucket left at or above it, and no bucket
                           below it drained
``+test=bist``             ``bist_done`` cleared by ``bist_start`` and set within
                           2,700 cycles, no failure, no ``drn_valid`` during the run,
                           ``bist_clear`` emptying every bucket, twice with traffic
                           between
``+test=reset``            16-cycle reset in mid-traffic, an update enqueued in the
                           first cycle after it
=========================  ============================================================

The apply testbench drives ``ruo_apply`` from four bank models that respect
the credits. It checks every atomic bit-exactly as the reduction of a run of
consecutive updates of its key, with its address, opcode, lane and zero upper
bits, and it checks ``stat_sent``, ``stat_combined`` and ``stat_idle``. In
runs with egress always ready it also follows a sequential window model. The
runs are listed below.

=========================  ============================================================
Run                        Checks
=========================  ============================================================
``+test=random``, seeds    four phases of random buckets with random egress ready
1 and 2
``+test=window``           (K1..K8, K1, K9), (K1..K8, K9, K1) and (K, K) in the middle
                           and at the end of a bucket, for int32 add and FP32 add, in
                           every bank
``+test=hot``              one FP32-add vertex per bucket, every lane popping in
                           consecutive cycles across a bank switch
``+test=credit_loop``      full buckets with the bank models at the 8-cycle loop limit,
                           every lane still popping in consecutive cycles across a bank
                           switch
``+test=backpressure``     egress ready 20%, 40% and 60% of cycles
``+test=descriptor``       every descriptor rewritten while idle, three times
``+test=corners``          every reduction code with corner operands
``+test=reset``            reset in mid-traffic, an update sent in the first cycle
                           after it
``+test=unsigned_min``,    code 7 in both lanes and every bank: every ordered pair of
seeds 1 and 2              0, 1, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFE and 0xFFFFFFFF,
                           with the hit in the next pop and eight pops later and
                           each pair also sent to a signed-minimum kernel; pairs that
                           differ in one compare bit; chains of 16 hits; eviction
                           with a full window; a flush after a lowering hit; runs of
                           one key across a bucket end; random buckets with egress
                           ready 30% and 90% of cycles
=========================  ============================================================

3.3 Code 7 Runs
---------------

Reduction code 7 became the unsigned minimum in release 1.2, by an ECO on
the apply engine, and from release 1.3 the change is part of the RTL, the
model and the benches in the repository. The apply bench holds the
``unsigned_min`` runs above. The top bench programs kernel 9 with code 7 and
an unsigned-minimum opcode, follows code 7 in its reference, and adds to its
``errors`` run two fixed code-7 cases, the 36 ordered corner pairs and 32
pairs that differ in one bit. The sign-off command runs both benches in CI.

When the ECO was made, these benches were run against the RTL of release
1.1. There 9 of the 11 apply runs failed, at kernels 7 and 15 alone (the
kernels with code 7), while ``window`` and ``hot``, which use no code 7,
passed. The benches of release 1.1 in turn failed on the RTL with code 7 at
code 7 alone, every top-bench value error at kernel 9, with lines such as
the following.

.. code-block:: text

   workload: lane 1 atomic value 0xc7f464ae opcode 0x5b for key (vid 0x1951d82, kid 9) ... fits no run of its 2 pending updates

3.4 Reset Guard Cases
---------------------

Release 1.5 adds the reset guard (Serin-RUO Specification, section 13) as a
second patch of the bench, applied after that of release 1.4. Every run
predicts the response of a core write (a KDT_CONFIG commit or an MBIST
start) from the core reset's pending window, from core edge 3 after
``rst_n`` falls to edge 11 after it rises, with P taken from the rise of
``s_axi_bvalid``. Three sweeps run inside released runs, and each can also
be run alone by name (``+test=reset_guard_sweep`` runs all three).

=====================  ====================  ================================================  ======
Case                   Run                   Sweep                                             Points
=====================  ====================  ================================================  ======
``reset_guard_core``   ``core_reset``        a core reset alone, KDT_CONFIG and RANGE_SHIFT,   32
                                             P from -3 to 6, both phases of ``axi_clk_out``,
                                             the guard open and closed, AW and W in either
                                             order, and AW or W alone as the readys close
``reset_guard_joint``  ``resets``, seed 3    joint resets with ``axi_rst_n`` together with     128
                                             ``rst_n`` and 2 and 10 core cycles before and
                                             after it, the same writes
``reset_guard_mbist``  ``mbist``             an MBIST start at a core reset and in the same    132
                                             five joint orders, on an idle engine and during
                                             a run, and an MBIST_CTRL write of 0 at edges 3
                                             to 6 of a core reset, which must be answered
                                             OKAY and start nothing
=====================  ====================  ================================================  ======

Each point checks that the response and the effect agree and follow the
interface's edge table (Serin-RUO Interface, section 6). A commit answered
OKAY must be seen by the atomics of its kernel after the reset, and a
refused one never. A RANGE_SHIFT write follows the release 1.4 guard, and
an MBIST start leaves no run after the reset. In a joint reset the effect
is judged at every point and the response wherever one is given. The
sweeps start from random states (traffic and register values drawn from
the seed) and pass on seeds 1 to 7.

On release 1.4's RTL the runs ``core_reset``, ``resets`` and ``mbist``
fail, with messages such as ``performed at core edge 3 of the reset,
answered 00, expected SLVERR`` and, for the lost commits, atomics that
disagree with the new descriptor. The other nine runs pass there, since
release 1.5 changes nothing else that they see.

The hand mutants of both guards are kept as planted faults in
``tests/faults/``, each a patch of the patched RTL that names, in the
sign-off configuration of ``ruo_top-reset_guard``, the run that must fail
and the error that it must print. The sign-off ``faults`` check plants each
one in a copy of the project (``make fault-plant``) and runs that one run
(``make check-fault-run``). The faults and their runs are given below.

================================  =============================================  ==============
Fault                             Change                                         Run
================================  =============================================  ==============
``guard_ingress_open``            drain_all no longer closes the ingress         ``core_reset``
``guard_without_idle``            the guard opens without STATUS.idle            ``resets``
``guard_without_drain_all``       the guard opens without CTRL.drain_all         ``resets``
``guard_idle_inverted``           the guard reads STATUS.idle inverted           ``core_reset``
``guard_range_shift_unlisted``    RANGE_SHIFT is not a configuration write       ``resets``
``guard_kdt_unlisted``            KDT_CONFIG is not a configuration write        ``resets``
``guard_strobe_ignored``          a RANGE_SHIFT write without byte 0 counts      ``errors``
``guard_no_slverr``               a refused configuration write answers OKAY     ``resets``
``guard_range_shift_loads``       RANGE_SHIFT loads while the guard is closed    ``resets``
``guard_commit_unguarded``        a descriptor commits while the guard is        ``core_reset``
                                  closed
``reset_no_slverr``               a core write at a core reset answers as in     ``core_reset``
                                  release 1.4
``reset_kdt_unlisted``            KDT_CONFIG is not a core write                 ``core_reset``
``reset_start_unlisted``          an MBIST start is not a core write             ``mbist``
``reset_start_any_data``          an MBIST_CTRL write of 0 counts as a core      ``mbist``
                                  write
``reset_late_window``             the refusal starts with the internal reset,    ``core_reset``
                                  two edges late
``scan_exit_check_early``         ``gate_closes_in_reset`` is in force from the  ``axi_reset``
                                  fall of ``scan_mode``
================================  =============================================  ==============

Every changed register has a fault: ``rx_ready`` (the first),
RANGE_SHIFT, the KDT commit and its fields, and ``s_axi_bresp[1]``. The
hand mutants of release 1.4 that moved the idle flag by a cycle are not
kept, because the flag is outside the guard's patch and the sign-off
command's own mutants cover it.

3.5 Scan Exit Case
------------------

A scan test ends with ``scan_mode`` returning to 0 and a joint reset, and
any number of core cycles may pass between the two (section 1.2). The case
``scan_exit`` follows ``axi_reset`` in the same run and can also be run
alone. It starts from a configured, idle engine and makes eight passes. In
each, ``scan_mode`` rises with ``scan_en`` at 0 and ``clk`` at 937.5 MHz,
``axi_rst_n`` (alone or with ``rst_n``) is low from capture cycle 6, and
``scan_mode`` falls shortly after the pins rise, so the pulse ends in the
last capture cycles. A joint reset of the minimum length follows. The
passes are listed below, four fixed and four drawn from the seed.

====  ==================  ==========  =====================  =====================
Pass  Pins low            Low         ``scan_mode`` falls    Joint reset after
                          (cycles)    after the pins rise    ``scan_mode`` falls
====  ==================  ==========  =====================  =====================
0     ``axi_rst_n``       16          1                      4
1     both                16          1                      24
2     ``axi_rst_n``       24          8                      24
3     both                24          8                      4
4-7   either              16 to 24    1 to 8                 4 to 24
====  ==================  ==========  =====================  =====================

Nothing at the ports is judged from ``scan_mode`` rising until both pins
are high at the end of the joint reset, and the testbench's AXI master
starts no transfer in that span. From the release on every check of the
testbench applies. A read offered in the first cycle after the release must
be taken at the first edge after the readys open, and each pass then
repeats the power-on set-up, commits every descriptor, sends 200 beats with
every atomic checked, drains to STATUS.idle and checks the counters. The
RTL assertions on ``axi_port_open`` (Serin-RUO Specification, section 5.2)
must not fire in any pass. The planted fault ``scan_exit_check_early``
(section 3.4) puts ``gate_closes_in_reset`` in force from the fall of
``scan_mode``, and the case then fails at the third core edge after that
fall in every pass.


3.6 Other Checks
----------------

The project's own checks (Serin-RUO Own Checks) cover the rest. The
four-state reset check (``make check-xprop``) runs ``ruo_top`` from an
unknown state through a joint reset of 16 core cycles and traffic, and fails
on any unknown control output. From release 1.4 its patched copy commits
the descriptors through the configuration procedure and expects each commit
to be answered OKAY. The scan shift simulation of section 1.3 runs
on each level, and the floorplan check holds each placed level to its
utilization, pin sides, macro orientation, routing layers and chains. The
SLVT share, the channel widths and flat timing across both levels have a
script each. The sign-off command runs the three testbenches on the RTL and
on the netlists.

3.7 Results
-----------

The following table gives the results of the test runs of run
``release_1_0`` (commit 321c773) on the final layouts, from its record
(Release 1.0 Run from a Clean Checkout).

==============================  ==============================  =========================
Run                             Result                          Section of the run record
==============================  ==============================  =========================
scan shift, ``ruo_bank``        10 of 10 chains intact          3
scan shift, ``ruo_apply``       18 of 18 chains intact          3
scan shift, ``ruo_top``         66 of 66 chains intact          3
top bench on the netlists       ``mbist``, ``mbist_fault``,     3
                                ``workload`` and ``hot`` pass,
                                MBIST in 2,836 cycles, 2.000
                                updates a cycle
sign-off, every level           SIGNOFF PASS, benches, gate     2
                                simulation and goals included
four-state reset, RTL           pass                            3
four-state reset, netlists      pass                            3
==============================  ==============================  =========================

4 Not Done
==========

No scan patterns have been generated, and there is no fault coverage
figure for stuck-at or transition faults. The scan shift simulation moves
data through the chains and checks their length and polarity. It does not
simulate a capture. The scan exit case (section 3.5) runs capture cycles at
speed from the functional state, on the RTL and in the sign-off gate
simulation, but no pattern is loaded or unloaded in any simulation.
Capture is timed at the scan clock of 200 MHz only, so an at-speed capture
with ``clk`` at 937.5 MHz and ``scan_mode`` at 1 is not covered by any
constraint. No tester program (pattern file, timing sets or chain
description for a pattern generator) has been written. The memory BIST
reports a failing SRAM and not the failing word or bit, and it has no
retention test. The SRAM is a simulation model with a typical-only library,
so MBIST has never run against a silicon SRAM model with its own timing.
The spare cells of every level are not tested either (section 1.4).
