.. ---------------------------------------------------------------------------
.. interface.rst
.. Ports, registers and ordering of the engine
.. ---------------------------------------------------------------------------

=====================
Serin-RUO Interface
=====================

1 Ports
=======

``ruo_top`` receives updates on a 128-bit valid/ready stream on the west
edge, sends memory atomics on two 128-bit streams on the east edge, and is
controlled through an AXI4-Lite slave on the north edge. Every output port
is driven by a flop, except ``axi_clk_out`` and the five AXI handshake
outputs, which are a flop of the AXI domain ANDed with a flop on ``clk``
(section 6). Those five are valid only at rising edges of ``axi_clk_out``.
The ports are listed below. A
port marked async is sampled through a synchronizer.

=======================  ===  =====  ===============  ====================================================
Port                     Dir  Width  Clock            Description
=======================  ===  =====  ===============  ====================================================
``clk``                  in   1                       core clock, 937.5 MHz in function, scan clock in shift
``rst_n``                in   1      async            core-domain reset, active low
``axi_rst_n``            in   1      async            AXI-domain reset, active low
``rx_valid``             in   1      ``core_clk``     ingress beat valid
``rx_ready``             out  1      ``core_clk``     ingress beat accepted when both are 1
``rx_data``              in   128    ``core_clk``     update 0 in [63:0], update 1 in [127:64]
``mem0_valid``           out  1      ``core_clk``     lane 0 atomic valid
``mem0_ready``           in   1      ``core_clk``     lane 0 atomic accepted when both are 1
``mem0_data``            out  128    ``core_clk``     lane 0 atomic (section 3.2)
``mem1_valid``           out  1      ``core_clk``     lane 1 atomic valid
``mem1_ready``           in   1      ``core_clk``     lane 1 atomic accepted when both are 1
``mem1_data``            out  128    ``core_clk``     lane 1 atomic
``axi_clk_out``          out  1                       ``clk`` divided by 2, clock of the AXI master
``s_axi_awaddr``         in   12     ``axi_clk_out``  write address, byte address
``s_axi_awvalid``        in   1      ``axi_clk_out``  write address valid
``s_axi_awready``        out  1      ``axi_clk_out``  write address ready
``s_axi_wdata``          in   32     ``axi_clk_out``  write data
``s_axi_wstrb``          in   4      ``axi_clk_out``  write byte strobes
``s_axi_wvalid``         in   1      ``axi_clk_out``  write data valid
``s_axi_wready``         out  1      ``axi_clk_out``  write data ready
``s_axi_bresp``          out  2      ``axi_clk_out``  write response, OKAY (00) or SLVERR (10)
``s_axi_bvalid``         out  1      ``axi_clk_out``  write response valid
``s_axi_bready``         in   1      ``axi_clk_out``  write response ready
``s_axi_araddr``         in   12     ``axi_clk_out``  read address, byte address
``s_axi_arvalid``        in   1      ``axi_clk_out``  read address valid
``s_axi_arready``        out  1      ``axi_clk_out``  read address ready
``s_axi_rdata``          out  32     ``axi_clk_out``  read data
``s_axi_rresp``          out  2      ``axi_clk_out``  read response, OKAY (00) or SLVERR (10)
``s_axi_rvalid``         out  1      ``axi_clk_out``  read data valid
``s_axi_rready``         in   1      ``axi_clk_out``  read data ready
``scan_en``              in   1      ``scan_clk``     scan shift enable, 0 in function
``scan_mode``            in   1      static           test mode, 0 in function, 1 in shift
``scan_in``              in   66     ``scan_clk``     chain inputs
``scan_out``             out  66     ``scan_clk``     chain outputs, tied low in RTL
=======================  ===  =====  ===============  ====================================================

The AXI4-Lite slave has no PROT signals. Its port timing is referred to
``axi_clk_out`` at its pin, and the AXI master must be clocked by that
output. ``axi_clk_out`` is high for one high phase of ``clk`` (533 ps) and
low for 1.6 ns, so the master must accept a high time of 533 ps. The scan chain allocation is given in the test description
(Serin-RUO Test Description, section 1).

2 Handshakes
============

2.1 Streams
-----------

The ingress and both egress streams follow one rule set. A transfer takes
place on a rising edge of ``clk`` at which valid and ready are both 1. Once a
sender raises valid, it keeps valid high and the data stable until the
transfer. A receiver may raise or drop ready at any time, before or after
valid. The engine drives ``mem0_valid``, ``mem1_valid`` and ``rx_ready``
from flops and never makes them depend on an input of the same cycle.

Both halves of an ingress beat always carry an update. ``rx_ready`` is low
while the core domain is in reset, while an MBIST run is in progress
(section 5.3), from release 1.4 while CTRL.drain_all is 1 (section 5.2), and
while the engine cannot take a whole beat. The egress
streams are independent of each other, and each carries at most one atomic
per cycle.

2.2 AXI4-Lite
-------------

The slave follows AXI4-Lite with these rules.

* One write and one read may be outstanding at a time. After an AW and a W
  transfer, no further AW or W is accepted until the B transfer has taken
  place. After an AR transfer, no further AR is accepted until the R
  transfer has taken place.
* AW and W may arrive in either order or in the same cycle. B follows both.
* Reads and writes are independent. A read of a register while a write to it
  is outstanding returns the old or the new value. Software that needs the
  new value waits for B.
* Addresses are byte addresses of 32-bit registers, decoded on bits [11:2].
  Bits [1:0] of ``s_axi_awaddr`` and ``s_axi_araddr`` are ignored.
* Every field of an RW register lies in byte 0, so a write to an RW register
  takes effect only when ``s_axi_wstrb[0]`` is 1, and the other strobe bits
  are ignored. A write with ``s_axi_wstrb[0]`` at 0 leaves the register
  unchanged and gives OKAY.
* The W registers (MBIST_CTRL, KDT_BASE_LO, KDT_BASE_HI and KDT_CONFIG)
  ignore ``s_axi_wstrb`` and take the whole data word.
* A mapped address gives OKAY, except a refused configuration write from
  release 1.4 (section 5.2) and a core write refused at a core reset from
  release 1.5 (section 6), which give SLVERR. An unmapped address gives
  SLVERR, a write to it is ignored and a read returns 0.
* A write to an RO register is ignored and gives OKAY. A read of a W register
  returns 0 and gives OKAY.
* ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low while
  either domain is in reset.

``s_axi_bvalid`` rises at the first ``axi_clk_out`` edge after the later of
the AW and W handshakes, and ``s_axi_rvalid`` at the first edge after the AR
handshake. The next AW or W is taken no earlier than the edge after the B
handshake, and the next AR no earlier than the edge after the R handshake.

3 Data Formats
==============

3.1 Updates
-----------

An update is 64 bits wide, and an ingress beat carries two of them.

===========  ============  =========================================
Field        Update bits   Beat bits (update 0, update 1)
===========  ============  =========================================
vertex ID    [27:0]        [27:0], [91:64]
operand      [59:28]       [59:28], [123:92]
kernel ID    [63:60]       [63:60], [127:124]
===========  ============  =========================================

Update 0 of a beat is older than update 1. The key of an update is the pair
(vertex ID, kernel ID). The vertex range, and from it the bank and bucket,
is given by the hash in the specification (Serin-RUO Specification,
section 2.2). Banks 0 and 1 send their atomics on ``mem0_*`` and banks 2 and
3 on ``mem1_*``.

3.2 Atomics
-----------

Every atomic is a 128-bit word built from the descriptor of its kernel.

============  =========  ====================================================
Field         Bits       Value
============  =========  ====================================================
address       [63:0]     base + (vertex ID << size_log2), wrapping at 64 bits
value         [95:64]    reduction of the run (below)
opcode        [103:96]   opcode of the descriptor
zero          [127:104]  0
============  =========  ====================================================

The updates of one key are divided into consecutive runs in the order in
which they were accepted. Each run leaves as one atomic whose value is the
reduction of its run, by the rules of the specification (Serin-RUO
Specification, sections 2.8 and 3). A run of FP32 add uses two partial sums
in turn, so the value depends on the position of each update in its run.
A run ends when its window entry is evicted or flushed. The length of the
runs is not fixed at the ports, and a testbench checks the division into
runs rather than the choice of victim. A run normally ends within one drain
of its bucket. When a lane drains a bucket again while an entry of its last
drain is still pending, a run can continue across the bucket end (section
5.1). After a drain of all buckets
and STATUS.idle, every accepted update is in exactly one atomic.

4 Registers
===========

4.1 Register Map
----------------

The register map uses 32-bit registers at byte addresses. Reset values are
those of the reset named in the last column.

==================  =================  ======  ===================================================  ============
Address             Name               Access  Fields (reset value)                                 Reset
==================  =================  ======  ===================================================  ============
0x000               CTRL               RW      [0] drain_all (0), closes the ingress from 1.4       axi_rst_n
0x004               STATUS             RO      [0] idle, [1] mbist_busy (0), [2] mbist_done (0),    rst_n
                                               [3] mbist_pass (0)
0x008               RANGE_SHIFT        RW      [4:0] shift (0), guarded from 1.4 (section 5.2)      axi_rst_n
0x00C               AGE_LIMIT          RW      [7:0] limit in ticks of 16 core cycles (64),         axi_rst_n
                                               0 disables ageing
0x010               LOW_WATER          RW      [4:0] count (4), 0 disables the rule, and so does    axi_rst_n
                                               a count above 16
0x020               MBIST_CTRL         W       [0] write 1 to start, ignored while busy,            none
                                               refused in a core reset from 1.5 (section 6)
0x024               MBIST_FAIL         RO      [31:0] bit 8b + s: SRAM s of bank b failed (0)       rst_n
0x030               ACCEPTED           RO      [31:0] updates accepted at ingress (0)               rst_n
0x034               COMBINED           RO      [31:0] updates combined into a window entry (0)      rst_n
0x038               SENT               RO      [31:0] atomics sent on both lanes (0)                rst_n
0x100 + 16k         KDT_BASE_LO(k)     W       [31:0] base[31:0] into the shadow                    axi_rst_n
0x104 + 16k         KDT_BASE_HI(k)     W       [31:0] base[63:32] into the shadow                   axi_rst_n
0x108 + 16k         KDT_CONFIG(k)      W       [2:0] reduction, [5:4] size_log2, [15:8] opcode,     none
                                               commits descriptor k, guarded from 1.4
                                               (section 5.2), refused in a core reset from
                                               1.5 (section 6)
==================  =================  ======  ===================================================  ============

Here k runs from 0 to 15. Unused bits read as 0. Every other address is
unmapped, including 0x10C + 16k. The reduction codes and the element sizes
are listed in the specification (Serin-RUO Specification, section 2.9).
Reduction code 7 is the unsigned int32 minimum from release 1.2, and in
releases 1.0 and 1.1 it acts as int32 add. The atomic's operation at the
memory engine follows the opcode field, so a kernel that uses code 7 is
given the opcode of an unsigned minimum.

STATUS.idle is 1 when the engine has been idle for 16 consecutive core
cycles (Serin-RUO Specification, section 6.4). With no beat taken, it reads 1
from the 19th core edge after the last atomic transfer. mbist_done is cleared by the
next start, and mbist_pass is valid while mbist_done is 1. A RANGE_SHIFT of
28 to 31 maps every update to range 0.

4.2 Counters
------------

ACCEPTED, COMBINED and SENT count in the core domain, wrap at 32 bits and are
cleared by a core reset. Each is built from four 8-bit segments whose carries
come from flags registered a cycle early. All segments change on the same
edge, so the 32-bit value is exact in every cycle. ACCEPTED counts two for
every ingress beat, COMBINED counts every update reduced into an existing
window entry, and SENT counts every egress transfer. ACCEPTED includes a
beat from the second core edge after its transfer, and SENT an atomic from
the third. Once the engine is idle,
ACCEPTED equals COMBINED + SENT modulo 2\ :sup:`32`, counted from the same
core reset.

The AXI domain reads core-domain values directly, because both clocks come
from one source. A read returns all 32 bits as sampled at one core edge
between the AR transfer and the R transfer, so a counter value is never
torn.

4.3 Descriptor Shadow
---------------------

The 64-bit base is written into a shadow register shared by all 16
descriptors. KDT_BASE_LO(k) and KDT_BASE_HI(k) write its two halves, and the
k of their address is ignored. A write to KDT_CONFIG(k) copies the shadow
base with the reduction, size_log2 and opcode of its data into descriptor k,
in one cycle of the core domain. The commit drives ``kdt_data`` with
KDT_CONFIG[2:0] in bits [2:0], KDT_CONFIG[5:4] in [4:3], KDT_CONFIG[15:8] in
[12:5] and the shadow base in [76:13]. The shadow keeps its value after a commit,
so descriptors with one base need only one pair of base writes. The shadow is
cleared by an AXI reset. The descriptor table itself has no reset. It holds
unknown values after power-up and keeps its contents through a core reset.
Every kernel in use must be committed before the first update of that kernel
is sent. An update of a kernel whose descriptor was never written leaves as
an atomic with an undefined address, opcode and value, and in a four-state
simulation it makes the lane's control unknown.

5 Requests That Meet
====================

5.1 Data Path
-------------

The outcome of requests that meet on one resource in the data path is given
below.

=====================================  ==============================================================
Case                                   Outcome
=====================================  ==============================================================
two updates of one beat to one bucket  both are stored, update 0 first, and drain in that order. With
                                       15 updates already in the bucket, update 1 waits for room as
                                       an update to a full bucket does.
two updates to one SRAM in a cycle     the writes are serialised, the older update first
update to a full bucket                enqueue of that bank waits, and no later update of that bank
                                       passes it. The bank's credits run out and the ingress stops
                                       at the next beat that needs that bank.
hit and eviction on one window entry   an entry with a hit in flight is busy and is never the victim
                                       or flushed before its write-back. The victim is the oldest
                                       entry that is not busy.
flush overlapping the next bucket      flushes leave one per cycle, oldest first. A miss of the next
                                       bucket may take a flush-pending entry, and that eviction is
                                       its flush.
hit on a flush-pending entry           the update is combined into the entry, which stays pending
                                       and is flushed after its write-back. Its atomic carries
                                       updates of both drains and may leave after the atomics of
                                       younger pending entries. This happens when a lane drains a
                                       bucket again while an entry of its last drain is pending.
atomics of different keys              order free, on one lane and between lanes
atomics of one key                     in the order of the key's updates, on the lane of its bank
=====================================  ==============================================================

5.2 Configuration Against Traffic
---------------------------------

RANGE_SHIFT and the descriptors may change only while the engine is idle.
From release 1.4 the hardware enforces this. A configuration write is a
RANGE_SHIFT write with WSTRB[0] = 1 or a KDT_CONFIG(k) write. It is accepted
only while CTRL.drain_all and STATUS.idle are both 1, and is otherwise
refused with SLVERR and no effect. The procedure is as follows, and the
sender need not stop.

1. Write 1 to CTRL.drain_all. The ingress closes, and beats that the sender
   keeps offering wait at the port.
2. Read STATUS until idle is 1.
3. Write RANGE_SHIFT and the descriptors. Each gives OKAY.
4. Write 0 to CTRL.drain_all. The ingress opens again.

No update is lost or duplicated. The cycles are given in the specification
(Serin-RUO Specification, section 12.1). The other registers may be written
at any time. In releases 1.0 to 1.3, CTRL.drain_all does not lower
``rx_ready``, a configuration write is never refused, and the sender must
stop first, because STATUS.idle is not reached while updates keep arriving.
The table gives the outcome from release 1.4 and, where it differs, before
it.

==============================  =================================================================
Case                            Outcome
==============================  =================================================================
CTRL.drain_all set              ``rx_ready`` is low from the first core edge after the write takes
                                effect (the ``axi_clk_out`` edge at which ``s_axi_bvalid`` rises).
                                One more beat can be taken in that core cycle. Every accepted
                                update is drained and sent, and STATUS.idle follows.
CTRL.drain_all cleared          ``rx_ready`` rises at the first core edge after the write takes
                                effect, unless a reset, an MBIST run or a full skid buffer holds
                                it low
descriptor written with         every later update of that kernel uses the new descriptor
drain_all and idle at 1
descriptor written otherwise    refused with SLVERR, and descriptor k keeps its value. Before
                                release 1.4, atomics of that kernel still in the engine have
                                undefined addresses, opcodes and values. The 64-bit base is never
                                torn, and other kernels are not affected.
RANGE_SHIFT written otherwise   refused with SLVERR, and RANGE_SHIFT keeps its value. Before
                                release 1.4, every update is still delivered once, but for keys in
                                flight the order of atomics and the division into runs are
                                undefined.
drain_all or idle changing      the write's response and its effect follow the one value of both
next to a configuration write   flags at the edge at which the write is performed
RANGE_SHIFT reset by an AXI     every update is still delivered once, but for keys in flight the
reset alone during traffic      order of atomics and the division into runs are undefined, in
                                every release. Software runs the procedure again after the reset.
shadow base written at any      takes effect, as in release 1.3
time
CTRL, AGE_LIMIT or LOW_WATER    takes effect in the core domain within a few core cycles of the
written during traffic          write, with no loss or duplication of updates
counter read during traffic     value of one core cycle (section 4.2)
==============================  =================================================================

5.3 MBIST Against Traffic
-------------------------

An MBIST run starts with the write of 1 to MBIST_CTRL[0] and runs as the
specification describes (Serin-RUO Specification, section 6.3). Its effect
at the ports is as follows.

* ``rx_ready`` is low from the cycle after the start write reaches the core
  domain until the run has ended. A beat already in the skid buffer is still
  taken in.
* Every update accepted before ``rx_ready`` fell is drained and sent as
  atomics before the SRAMs are tested.
* After the test every bucket is cleared, so no BIST pattern ever appears on
  egress. Traffic offered during the run waits and is accepted afterwards.
* A start written while mbist_busy is 1 is ignored and gives OKAY.
* From release 1.5, a start performed at core edge 3 or later of a core
  reset is refused with SLVERR and starts no run (section 6). This holds
  while a run is in progress too, so the rule above of an ignored start
  with OKAY does not apply then.
* CTRL.drain_all keeps its value, and the forced drain ends with the run.
  From release 1.4, a run started while CTRL.drain_all is 1 leaves
  ``rx_ready`` low at its end until CTRL.drain_all is cleared, and clearing
  CTRL.drain_all during a run opens the ingress only when the run ends.
* From release 1.4, a configuration write during a run is decided by
  CTRL.drain_all and STATUS.idle as at any other time. The test begins only
  after the idle wait, and STATUS.idle stays 1 from then to the end of the
  run, so with CTRL.drain_all at 1 a configuration write in the test phase
  is accepted.
* A run on an idle engine takes under 5,000 core cycles from the start write
  to mbist_done.

6 Resets
========

``rst_n`` and ``axi_rst_n`` must each be held low for at least 16 core cycles
with ``clk`` running. They may be asserted alone, or together in any order.
Two resets whose low periods overlap by at least 2 core cycles are a joint
reset. An overlap of exactly 1 core cycle gives either a joint reset or two
resets alone. Every simulation and every power-up starts with a joint reset, because
the divider phase is unknown until one ends.

The effect of each reset is given below.

======================  ===============================  ===============================
Item                    ``rst_n`` alone                  ``axi_rst_n`` alone
======================  ===============================  ===============================
queued updates          discarded                        kept and delivered
``rx_ready``            low                              unaffected, but from release
                                                         1.4, if CTRL.drain_all held it
                                                         low, a beat can be taken again
                                                         from core edge 7 or 8 after
                                                         ``axi_rst_n`` falls
``mem*_valid``          low                              unaffected
STATUS, MBIST_FAIL,     cleared                          kept
counters
RW registers, shadow    kept                             return to reset values
descriptor table        kept                             kept
MBIST run               ends, collars back to function   continues
AXI readys              low                              low
AXI transfer accepted   completes                        lost
before the reset
``axi_clk_out``         keeps running at half rate       keeps running at half rate
======================  ===============================  ===============================

A joint reset has both effects.

The resets are asynchronous at the pins and take effect through the
synchronizers. Core edge 0 is the first rising edge of ``clk`` at which the
reset pin is seen at its new level, and every cycle of this section counts
from it. The last beat can be taken at core edge 3 after ``rst_n`` falls,
and the next at core edge 14 after it rises unless CTRL.drain_all or an
MBIST run holds ``rx_ready`` low. The last atomic can be taken at core edge
5 after the fall. A beat accepted between the pin falling and ``rx_ready``
falling is discarded with the rest.

The AXI4-Lite outputs follow the cycles below, where the readys are
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``. The times hold for either reset alone and for a joint reset. A reset pulse
shorter than its minimum length has no specified effect.

==============================  ==============================================
Event                           Cycle
==============================  ==============================================
last AW, W or AR handshake      at the first ``axi_clk_out`` rising edge at or
before a reset                  after core edge 3 after either pin falls (the
                                earlier pin, in a joint reset)
readys low                      from the next ``axi_clk_out`` rising edge on
last B or R handshake before    at the first ``axi_clk_out`` rising edge at or
an AXI reset                    after core edge 4 after ``axi_rst_n`` falls
``s_axi_bvalid``,               low from core edge 5 after ``axi_rst_n``
``s_axi_rvalid``                falls, until the first response after the reset
readys high again               after the first ``axi_clk_out`` rising edge at
                                or after core edge 13 after the pin rises (the
                                later pin, in a joint reset)
first handshake after a reset   at the next ``axi_clk_out`` rising edge, when
                                the master is then valid
==============================  ==============================================

During a reset of the AXI domain, alone or joint, and from power-up until
the first joint reset ends, the five handshake outputs (the readys,
``s_axi_bvalid`` and ``s_axi_rvalid``) are low from core edge 5 of the reset
on. They are held low by a flop on ``clk``, so they are known in a
four-state simulation even while the divider phase is not. A core reset
alone closes only the readys, and a response already pending is still given.
``s_axi_bresp``, ``s_axi_rresp`` and
``s_axi_rdata`` are undefined while the valids are low.

``axi_clk_out`` keeps running at half the rate of ``clk`` through a reset
of either domain alone. During a joint reset it also runs, from a phase that
is unknown until the joint reset ends. As the joint reset ends the phase is
set to a known value, which can lengthen one low phase of ``axi_clk_out`` by
one core period and never shortens one. No ``axi_clk_out`` cycle is ever
shorter than 2.1333 ns.

An AXI transfer in flight at a core reset completes with its normal response,
except a core write refused from release 1.5 as given below. A read returns the value of its register at the sample edge, which may be a
cleared counter. A write to a register of the AXI domain takes effect, except
that from release 1.4 a configuration write follows STATUS.idle at the edge
at which it is performed. The reset clears STATUS.idle at core edge 5, so
such a write performed at edge 5 or earlier can be accepted and one
performed at edge 6 or later is refused, depending on the phase of
``axi_clk_out``.

A core write is a KDT_CONFIG write or an MBIST_CTRL write with bit 0 set,
the two writes whose effect is made in the core domain. Its outcome at a
core reset, alone or joint, is given below, where P is the core edge of the
``axi_clk_out`` edge at which the write is performed (one ``axi_clk_out``
cycle after its later handshake). The response and the effect always agree
from release 1.5, in either phase of ``axi_clk_out``.

=========================  ==========================  ==========================================
Write performed at         Release 1.5                 Releases 1.3 and 1.4
=========================  ==========================  ==========================================
P = 2 or earlier           as without a reset. A       as release 1.5
                           commit reaches the table
                           by edge 5 and is kept. A
                           start reaches the
                           sequencer by edge 4, and
                           the reset ends the run.
P = 3 to 5                 SLVERR, no effect           OKAY (or SLVERR by the 1.4 guard), and the
                                                       commit or start is lost
P = 6 or later, until the  SLVERR, no effect           KDT_CONFIG refused by the 1.4 guard, or
readys open again                                      in 1.3 answered OKAY and lost; an MBIST
                                                       start answered OKAY and lost
=========================  ==========================  ==========================================

Every write in flight when the readys close is performed by core edge 6,
so it falls in one of the three rows. A write that has only its
address or only its data at that point is performed after the readys open
again, when the core domain has left the reset. An MBIST start in the first
row leaves nothing to see after the reset, which clears STATUS and
MBIST_FAIL. In a joint reset the rows count from the core pin, and the
response follows the AXI reset. It can be lost, or still be given when
``axi_rst_n`` is seen several core cycles after ``rst_n``. When
``axi_rst_n`` is seen first, a core write in the first row can take effect
with its OKAY lost. In an AXI reset alone a KDT_CONFIG or MBIST_CTRL write performed in the
last two ``axi_clk_out`` cycles before the readys close can take effect
without a response. Any other AXI transfer in flight at an AXI reset is
lost, and the AXI master must be reset with it. Descriptors committed
earlier are kept. After either reset, the core domain takes the values of
the RW registers within a few core cycles.

From release 1.4, CTRL.drain_all is 0 after a joint reset and after an AXI
reset alone, so every configuration write is refused until software sets it.
After a core reset, alone or joint, STATUS.idle is 0 until core edge 30
after ``rst_n`` rises, with no traffic, so a configuration write performed
at edge 31 or later can be accepted. Software does not count cycles. It
follows the procedure of section 5.2 and polls STATUS.idle. Because the
descriptor table is unknown after power-up, the sender must still be held
after a joint reset until every descriptor in use is committed. An AXI reset
alone returns CTRL.drain_all to 0, which opens the ingress, and RANGE_SHIFT
to 0 (section 5.2). A core reset alone keeps CTRL.drain_all, so an ingress
closed by it stays closed after the reset.

7 SRAM Model
============

The project model of ``fakeregfile_128x64`` uses the kit's pin names
(``rclk``, ``wclk``, ``ren_in``, ``wen_in``, ``raddr_in``, ``waddr_in``,
``wdata_in``, ``wmask_in``, ``rdata_out``) and behaves as follows.

* At a rising ``rclk`` with ``ren_in`` = 1, ``rdata_out`` takes the word at
  ``raddr_in``. It holds that value until the next read.
* At a rising ``wclk`` with ``wen_in`` = 1, the word at ``waddr_in`` becomes
  (``wdata_in`` & ``wmask_in``) | (old & ~``wmask_in``).
* A read and a write of one address at the same edge return the old word.
* Read data appears 218 ps after the edge (estimate) and is captured by a
  flop at the next edge.

``ruo_sram`` wraps the model with two clock gates, which gate ``rclk`` by the
read enable and ``wclk`` by the write enable, and ties ``wmask_in`` to all
ones. Its pins are ``clk``, ``test_en`` (``scan_en``), ``ren``,
``raddr[6:0]``, ``rdata[63:0]``, ``wen``, ``waddr[6:0]`` and
``wdata[63:0]``.

8 Partition Ports
=================

Every partition output is driven by a flop, and every partition input goes
to a flop, through at most a short decode, before use. Both partitions take
``clk``, ``rst_n`` (the synchronized core reset, synchronous and active low),
``scan_en`` and ``scan_mode`` from the top. ``scan_en`` drives the test
enable of every clock gate.

8.1 ruo_bank
------------

The bank has the following ports besides the common ones.

=================  ===  =====  =================================================================
Port               Dir  Width  Description
=================  ===  =====  =================================================================
``scan_in``        in   10     chain inputs (``BANK_CHAINS``)
``scan_out``       out  10     chain outputs, tied low in RTL
``enq_valid``      in   2      bit i: update slot i carries an update for this bank
``enq_data``       in   128    slot 0 in [63:0], slot 1 in [127:64]
``enq_bucket``     in   12     bucket of slot 0 in [5:0], slot 1 in [11:6]
``enq_credit``     out  2      each set bit returns one input-FIFO credit
``drn_valid``      out  1      an update to the lane
``drn_data``       out  64     the update
``drn_last``       out  1      last update of the drained bucket
``drn_credit``     in   1      one pulse per update the lane popped from this bank's buffer
``cfg_age_limit``  in   8      age limit in ticks of 16 core cycles, 0 disables ageing
``cfg_low_water``  in   5      low-water count, 0 disables the rule
``cfg_drain_all``  in   1      level, every non-empty bucket is eligible
``bist_sel``       in   1      collars select the BIST controller (1) or the function (0)
``bist_start``     in   1      one-cycle pulse, run March C- on all 8 SRAMs
``bist_clear``     in   1      one-cycle pulse, clear head, tail, count and age of every bucket
``bist_done``      out  1      level, set when the run ends, cleared by ``bist_start``
``bist_fail``      out  8      bit s: SRAM s failed, held until the next ``bist_start``
``stat_idle``      out  1      bank idle (Serin-RUO Specification, section 6.4)
=================  ===  =====  =================================================================

8.2 ruo_apply
-------------

The apply engine has the following ports besides the common ones. N runs
from 0 to 3, and ``drnN_*`` connects to the ``drn_*`` ports of
``u_bankN``.

=================  ===  =====  =================================================================
Port               Dir  Width  Description
=================  ===  =====  =================================================================
``scan_in``        in   18     chain inputs (``APPLY_CHAINS``)
``scan_out``       out  18     chain outputs, tied low in RTL
``drnN_valid``     in   1      update from bank N
``drnN_data``      in   64     the update
``drnN_last``      in   1      last update of the bucket
``drnN_credit``    out  1      one pulse per update popped from the buffer of bank N
``mem0_valid``     out  1      lane 0 egress (banks 0 and 1)
``mem0_ready``     in   1
``mem0_data``      out  128
``mem1_valid``     out  1      lane 1 egress (banks 2 and 3)
``mem1_ready``     in   1
``mem1_data``      out  128
``kdt_we``         in   1      one-cycle write of a whole descriptor
``kdt_index``      in   4      kernel ID of the descriptor written
``kdt_data``       in   77     descriptor (Serin-RUO Specification, section 2.9)
``stat_combined``  out  2      bit l: lane l combined one update into a window entry this cycle
``stat_sent``      out  2      bit l: lane l sent one atomic this cycle
``stat_idle``      out  1      apply engine idle (Serin-RUO Specification, section 6.4)
=================  ===  =====  =================================================================

The ``mem0_*`` and ``mem1_*`` ports connect straight to the top ports with
no logic between.
