.. ---------------------------------------------------------------------------
.. spec.rst
.. Serin-RUO engine specification and plan
.. ---------------------------------------------------------------------------

=========================
Serin-RUO Specification
=========================

1 Design
========

Serin-RUO is the remote-update offload engine of a graph-analytics NIC. It
accepts two vertex updates per core cycle from the receive packet engine,
sorts them by vertex range into buckets held in SRAM, and drains buckets
through two combining lanes. A lane reduces the updates to one vertex before
they leave as memory atomics. The engine is built in ASAP7 and timed at
937.5 MHz at the SS corner (0.63 V, 100 C) with OCV. Hold is also checked at
the FF corner. The 32 SRAMs have memory BIST, and every flop is on a scan
chain.

Ports, registers and the outcome of requests that meet are specified in the
interface document (Serin-RUO Interface).

1.1 Levels
----------

The engine has three levels, and every file, constraint and report uses
these names. The planned cell counts are estimates from the storage of each
level.

=============  ======================  ===========================================  =============  ==========
Level          Instances               Contents                                     Planned cells  Layers
=============  ======================  ===========================================  =============  ==========
``ruo_top``    one                     ingress, hashing, bank credits, AXI4-Lite    10,000 own     M1 to M7
                                       registers, MBIST sequencer, clock divider,
                                       reset synchronizers, test control
``ruo_bank``   ``u_bank0``..           64 bucket queues in eight SRAMs, pointers,   20,000 each    M1 to M5
               ``u_bank3``             enqueue, drain arbiter, collars, BIST
``ruo_apply``  ``u_apply``             two lanes with bank buffers, combining       23,000         M1 to M6
                                       windows, descriptor table, egress
=============  ======================  ===========================================  =============  ==========

The engine holds about 113,000 placed cells and 32 SRAMs. M8 and M9 carry
power only. Each SRAM, clock gate and synchronizer is instantiated through a
wrapper: ``ruo_sram`` (one SRAM and the two clock gates of its read and write
clocks), ``ruo_clock_gate`` (``ICGx1_ASAP7_75t_R``), ``ruo_sync`` and
``ruo_reset_sync``. The partitions are instantiated with no parameter
override, so every size is a constant of the package ``ruo_pkg``.

The SRAM is ``fakeregfile_128x64``: one read and one write port, 128 words of
64 bits, 8.36 x 33.6 um, every pin on the left edge in M4. Its library has a
typical view only, so its 218 ps read access and every figure derived from
it are estimates.

1.2 Sizes
---------

The sizes below are the constants of ``ruo_pkg``.

================  =====  ==================================================
Constant          Value  Meaning
================  =====  ==================================================
``BANKS``         4      banks, two per lane
``BUCKETS``       64     bucket queues per bank (``BUCKET_BITS`` = 6)
``SLOTS``         16     updates per bucket
``SRAMS``         8      SRAMs per bank, rows of 7 bits (``ROW_BITS``)
``ENQ_DEPTH``     16     bank input FIFO, in updates
``LANE_CREDITS``  8      lane buffer entries per bank
``AGE_TICK``      16     core cycles per age tick (``AGE_BITS`` = 8)
``WINDOW``        8      combining window entries per lane
``KERNELS``       16     descriptor table entries
``DESC_W``        77     descriptor width in bits
================  =====  ==================================================

The bank storage holds 4 x 64 x 16 = 4,096 updates. The input FIFOs, lane
buffers, windows and ingress stages add about 120 more.

The requirements estimate the cells of each level, and the locked limits
allow twice that number after synthesis. The following table gives the
estimates against the cells of synthesis and of the final layouts of
release 1.3 (run ``spare_cells``, fill, tap and decap cells left out). The
placed cells are the function's, counted by ``checks/cell_breakdown.py``,
and the spare gates and their tie cells (section 8.6) are counted apart.

=============  ==========  ===========  ============  ==================  ======
Level          Estimate    Synthesis    Placed        Placed, all copies  Spares
=============  ==========  ===========  ============  ==================  ======
``ruo_bank``   20,000      14,870       18,230        72,920 (four)       1,932
``ruo_apply``  23,000      20,313       24,160        24,160              441
``ruo_top``    10,000      5,420        12,064        12,064              312
engine         113,000                                109,144             2,685
=============  ==========  ===========  ============  ==================  ======

The bank lies under its estimate because its storage is in SRAMs and its
pointers take fewer gates than estimated. The apply engine's layout adds
1,645 hold buffers to its synthesized cells, most of them on scan links.
The top holds few cells of its own logic (about 3,900 and 1,550 flops), and
layout more than doubles it with the buffers that drive its long wires to
the partitions and 1,061 hold buffers on its port paths and the partition
pins (runs ``hold_recovery`` and ``spare_cells``).

2 Data Path
===========

2.1 Update Format
-----------------

An update is 64 bits wide and carries a 28-bit vertex ID, a 32-bit operand
and a 4-bit kernel ID. An ingress beat carries two updates, and update 0 is
the older one. The bit layout of updates and atomics is given in the
interface document (Serin-RUO Interface, section 3).

2.2 Ingress and Hashing
-----------------------

``rx_ready`` is driven by a flop and backed by a two-entry skid buffer, so no
port path is combinational. Each update is hashed in a stage of its own:

.. code-block:: text

   range  = vid >> RANGE_SHIFT             (shift 28 to 31 gives range 0)
   h      = range[7:0] ^ range[15:8] ^ range[23:16] ^ {4'b0, range[27:24]}
   bank   = h[1:0]
   bucket = h[7:2]                          (h[2 +: BUCKET_BITS] in general)

The top keeps one credit counter per bank. It starts at ``ENQ_DEPTH`` (16)
and falls by one for every update issued to that bank, and it rises by one
for every set bit of that bank's ``enq_credit``. A beat is issued only when
both of its updates have credit, which means two credits when both go to one
bank. The issue registers drive ``enq_valid``, ``enq_data`` and
``enq_bucket`` of all four banks in the same cycle.

2.3 Bank Storage
----------------

Each bank holds 64 ring queues of 16 slots. Slot ``s`` of bucket ``b`` is
stored in SRAM ``s[2:0]`` at row ``{b, s[3]}``, so consecutive updates of one
bucket fall in different SRAMs. Two writes in one cycle can therefore
conflict only when two different buckets put their tails in the same SRAM,
and a drain reads one SRAM per cycle. Head (4 bits), tail (4 bits), count
(5 bits, 0 to 16) and age (8 bits) of every bucket are held in flops.

Each of the eight ``ruo_sram`` instances (``u_sram0`` to ``u_sram7``) sits
behind a collar (``ruo_collar``). The read and write clocks of every SRAM are
gated by its read and write enables, and the write mask is tied to all ones.
Read data appears 218 ps after the clock edge (estimate) and is captured by a
flop at the next edge.

2.4 Enqueue
-----------

An update enters the bank input FIFO (16 updates). Every update that leaves
the FIFO returns one credit on ``enq_credit``, registered, with up to two per
cycle. The enqueue pipeline has three stages: FIFO, tail and SRAM select,
then the SRAM write through the collar.

Up to two SRAM writes are issued per cycle, in order. The two updates at the
FIFO head go together unless their slots fall in the same SRAM, in which case
the older one goes first. An update whose bucket is full (count 16) waits,
and nothing behind it passes. The count of a bucket rises when its write is
issued.

When both updates at the head go to one bucket, the younger one is checked
against the count after the older one's write. At a count of 15 only the
older one is written, and the younger one stays at the FIFO head, where it
finds the bucket full in the next cycle. A read lowers the count only from
the cycle after it issues, so the slot it frees is written no earlier than
the cycle after the SRAM has read it.

2.5 Drain
---------

A bucket is eligible for drain when one of these holds:

* its count is 16,
* ``cfg_age_limit`` is not 0 and its age has reached ``cfg_age_limit``,
* ``cfg_drain_all`` is 1 and its count is not 0,
* ``cfg_low_water`` is not 0 and its count is at least 12 and at least
  ``cfg_low_water``,
* no bucket of the bank is eligible by the four rules above,
  ``cfg_low_water`` is not 0 and its count is at least ``cfg_low_water``
  (section 4.3).

A bucket that is granted or still being read is never eligible, because its
count still includes the updates that the drain has claimed.

A prescaler ticks every 16 core cycles. On a tick the age of every non-empty
bucket rises by one and saturates at 255. The age of a bucket restarts from
0 with its first update, and a grant clears it. The age of an empty bucket is
never used. With egress ready and nothing else in its bank, an update alone
in its bucket leaves on ``mem*_*`` 16L to 16L + 16 core cycles after its
beat is taken, where L is AGE_LIMIT.

Eligible buckets are granted in four classes, and a class is served only
while no bucket of an earlier one is eligible:

1. full buckets, and aged or drain-all buckets whose age has reached 255,
2. buckets holding 12 or more under the low-water rule,
3. the other aged and drain-all buckets,
4. the other low-water buckets.

A full bucket stops the in-order input FIFO at its next update, and a bucket
near full soon will. Served late, either can use up the top's credits for
the bank and stop the ingress. A bucket that is being read is refilled from
the FIFO as its reads free slots, however, so hot buckets can keep the first
two classes busy for as long as their traffic lasts. A due bucket therefore
joins the full ones once its age saturates. Within a class, a 64-way
rotating-priority arbiter grants one bucket at a time, with priority starting
just after the last granted bucket. The drain of a bucket granted in cycle g
proceeds as follows.

=====  ==================================================================
Cycle  Step
=====  ==================================================================
g      arbitration, the grant is registered
g+1    head and count snapshot, first read issued, SRAM row and select
       registered
g+2    SRAM read
g+3    8:1 read mux (by ``slot[2:0]``) into the ``drn_data`` flop
g+4    first update at ``drn_*``
=====  ==================================================================

The grant thus takes the two cycles that the requirement allows, and the
first update reaches the port at g+4 against a limit of g+6. The grant
snapshots the count, and updates that arrive during the drain wait for a
later grant. ``drn_last`` marks the last update of the snapshot. There is no
output queue behind the ``drn_data`` flop.

The bank holds ``LANE_CREDITS`` (8) credits after reset. It issues a read
only while it holds a credit and consumes the credit as the read issues.
Each ``drn_credit`` pulse returns one, which can be spent in the cycle after
the pulse. A new grant needs a credit that no granted and not yet read
update has claimed, so the arbiter grants in one of two cases:

* the drain is idle (no grant in the snapshot cycle and no read left) and
  the bank holds at least one credit,
* the last read of the current bucket issues in this cycle and the bank holds
  at least two credits.

The second case lets consecutive buckets read back to back. Because a grant
always finds its first credit free, the first update reaches the port at g+4
with any credit pattern.

The time that an update spends in a bank is bounded while ``cfg_age_limit``
is not 0 or ``cfg_drain_all`` is 1. The bound uses the terms below.

=====  ==================================================================
Term   Meaning
=====  ==================================================================
T      core cycles per age tick (16)
A      saturated age (255 ticks)
B      buckets per bank (64)
S      slots per bucket (16)
r      rate at which the lane serves the bank, in updates per cycle
k      updates ahead of the update in the input FIFO (0 to 15)
=====  ==================================================================

With egress always ready, r is 1 while the other bank of the lane has
nothing to drain and 1/2 while it has, because the lane then takes up to one
bucket of the other bank after each bucket of this one (section 2.7). A
grant is followed by the next within S/r cycles. An update accepted at
``enq_*`` in cycle t, which meets no full bucket at the FIFO head, reaches
``drn_*`` by

.. code-block:: text

   t + T*A + B*S/r + k + 7

The update leaves the FIFO by t + k + 1. The age of its bucket was cleared by
then, by the update itself or by the last grant of the bucket, so it
saturates within T*A + 1 more cycles, and the bucket requests in the first
class one cycle later. It keeps requesting until it is granted, and the
rotation reaches it after at most B - 1 other grants, or after the drain in
progress and B - 2 others. This takes at most (B - 1)*S/r cycles, plus 1/r
cycles for a credit when the drain is idle. The update is at most the 16th
of its snapshot, so it reaches the port within 4 + (S - 1)/r cycles of the
grant.

A full bucket at the FIFO head holds the update back as well. Such a bucket
is in the first class, so it is granted within the same (B - 1)*S/r + 1/r
cycles of its request, and the head moves on two cycles after the grant,
once the first read has lowered the count. Each block thus lasts at most
B*S/r + 3 cycles, and an update meets at most k + 1 blocks, one for each
update ahead of it and one for its own bucket.

The bound does not depend on ``cfg_age_limit``, so it is the same at the
reset value of 64 and at the largest value, 255. The table below gives it for
an update that finds the FIFO empty and meets no block, and for the worst
case of k = 15 with 16 blocks. A rate of 1/4 stands for a lane that takes
one update of the bank every four cycles.

=====  ===========================  ===========================
r      FIFO empty                   worst case
=====  ===========================  ===========================
1      5,111 cycles (5.45 us)       21,558 cycles (22.99 us)
1/2    6,135 cycles (6.54 us)       38,966 cycles (41.56 us)
1/4    8,183 cycles (8.73 us)       73,782 cycles (78.70 us)
=====  ===========================  ===========================

A due bucket joins the full ones only at the saturated age, because a full
bucket must still go ahead of aged buckets under sustained traffic. Served
in one class with every aged and drain-all bucket, full buckets wait longer,
the input FIFO stops more often behind them, and the sustained rate falls
below two updates per cycle at some settings of the age limit and the
low-water rule. The bank bench run ``age_bound`` checks the bound above with
hot buckets beside an aged one.

2.6 Credit Loop
---------------

The credit loop runs from a lane pop to the first cycle in which the lane can
pop the update that the returned credit released. A lane with 8 entries per
bank pops one update per cycle only if this loop is at most 8 cycles long,
because pops 0 to 7 empty the buffer and pop 8 needs the update released by
pop 0. A longer loop of L cycles gives 8/L updates per cycle. The
requirement allows 10 cycles, but the design limit is 8. The loop as built
is 6 cycles, with ports and top wiring included, as the table below shows.

=====  ==================================================================
Cycle  Step
=====  ==================================================================
0      the lane pops an update
1      the lane credit flop drives ``drnN_credit``
2      the bank credit input flop holds it, the read issues and the SRAM
       row and select are registered
3      SRAM read
4      8:1 read mux into the ``drn_data`` flop
5      update at ``drn_*``, written into the lane buffer entry
6      the lane can pop it
=====  ==================================================================

2.7 Lanes
---------

Lane 0 serves banks 0 and 1, and lane 1 serves banks 2 and 3. A lane has an
8-entry buffer per bank and returns ``drnN_credit`` (registered) for every
update it pops. It takes whole buckets, with ``drn_last`` ending one, and
alternates between its two banks at bucket boundaries. If the other bank has
nothing buffered, it stays with the same bank. It pops one update in every
cycle in which one is available and egress does not hold it back. While a
lane drains one bank, the other bank fills its 8 buffer entries, so a lane
keeps its rate of one update per cycle across a bank switch.

2.8 Combining Window
--------------------

Each lane has a window of 8 entries keyed by (vertex ID, kernel ID). The
lane pipeline has three stages before egress:

1. buffer pop, reduction read from the descriptor table, FP32 operand
   canonicalization, key match, and the decision to combine, allocate, evict
   or flush,
2. ALU stage 1, with the write-back of integer and FP32 min and max results,
3. ALU stage 2, with the write-back of FP32 add results.

On a hit the operand is reduced into the entry. A miss takes a free entry if
there is one. With a full window, a miss evicts the oldest allocated entry
that is not busy to egress and is allocated in its place. An allocation and
an eviction take effect at the end of the pop cycle, so the key match of the
next update already sees them. Two back-to-back updates to a new key
therefore share one entry, and no key is ever valid in two entries. An entry
is busy while a hit to it is in the ALU stages, and a busy entry is never the
victim and is not flushed until its write-back is done.

The update with ``drn_last`` ends its bucket. Every entry that is valid after
its pop is then marked flush-pending. Pending entries are flushed to egress
one per cycle, oldest first, while the next bucket's updates take the freed
entries. A flush waits in a cycle in which the lane evicts, in which the
oldest pending entry that is not busy is hit, or in which egress has no
room. A miss of the
next bucket may take a flush-pending entry as its victim, and that eviction
is the flush of the entry. Egress takes at most one atomic per lane per
cycle.

A flush-pending entry still matches its key. A hit on it combines the
operand into the entry, which stays pending and is flushed after its
write-back. Because a key always hashes to one bucket, this happens when a
lane drains a bucket again while an entry of its last drain is still
pending, whether the drains follow each other or a short bucket of the
other bank lies between them. A run of one key then continues across the
bucket end, and the entry can leave after younger pending entries.

Integer reductions and FP32 min and max take one ALU stage and forward their
result to the next update with no stall. FP32 add takes both stages, and
each entry keeps two partial sums, P0 and P1, which successive hits use in
turn:

* allocation: P0 = x0,
* hit i (i = 1, 2, ...) with i odd: P1 = x1 when i = 1, else P1 = P1 + x_i,
* hit i with i even: P0 = P0 + x_i,
* eviction or flush: the value is P0 + P1 if P1 was used, else P0.

A hit on every cycle to one vertex therefore never stalls the lane. The
order of these additions is part of the specification, because FP32 add is
not associative. The window starts P1 at -0 and always forms P0 + P1 in
egress. Because -0 is the identity of FP32 add for every canonical operand,
this gives the value above.

2.9 Descriptor Table
--------------------

The descriptor table has 16 entries of 77 bits, indexed by kernel ID, in
flops with no reset. It is written only by ``kdt_we`` and keeps its contents
through a core reset. Each lane reads it twice, for the reduction in the pop
cycle and for the rest of the descriptor in egress. The fields are placed as
follows.

==========  =======  =====================================================
Field       Bits     Values
==========  =======  =====================================================
reduction   [2:0]    0 int32 add, 1 int32 min (signed), 2 int32 max
                     (signed), 3 int32 OR, 4 FP32 add, 5 FP32 min,
                     6 FP32 max, 7 int32 min (unsigned, from release
                     1.2)
size_log2   [4:3]    element size of 1, 2, 4 or 8 bytes
opcode      [12:5]   egress opcode
base        [76:13]  64-bit base address
==========  =======  =====================================================

Code 7 is the unsigned int32 minimum from release 1.2. In releases 1.0 and
1.1 it is reserved and acts as int32 add. Like the other integer
reductions it takes one ALU stage and forwards its result to the next
update without a stall, and its operands are not made canonical.

The atomic address is base + (vertex ID << size_log2), wrapping at 64 bits.
The address and opcode come from the descriptor read as the atomic enters
egress. Because descriptors change only while the engine is idle, this gives
the same result as a read at allocation.

A descriptor must be written before the first update of its kernel is sent.
An unwritten descriptor gives an undefined address, opcode and value. In a
four-state simulation its reduction code is unknown and makes the lane's
control unknown.

2.10 Egress
-----------

Each lane drives one 128-bit valid/ready stream, lane 0 on ``mem0_*`` and
lane 1 on ``mem1_*``. An atomic from the window passes two egress stages.
The first reads the descriptor, forms the address and starts P0 + P1, and
the second selects the value. The atomic then enters the output register
that drives ``mem*_valid`` and ``mem*_data``, or a three-entry skid buffer
behind it while the output register is held.

Every atomic holds one of four places from the cycle it leaves the window
to its handshake. The lane pops and flushes only while a place is free. With
``mem*_ready`` held high an atomic holds its place for three cycles, so four
places let the lane send one atomic in every cycle. With three places (a
two-entry skid buffer) the lane would stall in every fourth cycle. When
``mem*_ready`` falls, the skid buffer takes the three atomics still in the
egress stages.

3 Arithmetic
============

Integer reductions use two's complement with a wrapping add, signed min and
max, and bitwise OR. Code 7 (from release 1.2) takes both values as
unsigned 32-bit numbers, so 0xFFFFFFFF orders above every other value.

Every FP32 operand is made canonical when it enters the window, at
allocation or on a hit. A subnormal becomes a zero of the same sign, and any
NaN becomes 0x7FC00000. The FP32 rules are as follows.

* Add gives the exactly rounded IEEE 754 sum (round to nearest even) of the
  canonical operands. A subnormal result becomes a zero of its sign, any NaN
  result is 0x7FC00000, +0 + -0 gives +0 and overflow gives infinity.
* Min and max are minimumNumber and maximumNumber of IEEE 754-2019. If exactly
  one operand is a NaN, the result is the other operand. Two NaNs give
  0x7FC00000, and -0 orders below +0.

An update can reach memory either combined with others in the window or
alone in its own atomic, depending on what else is in the window at the
time. For min, max, OR and the integer add, the value in memory must not
depend on which of these happened, so the window and the memory engine must
use one associative and commutative operation. minimumNumber and
maximumNumber are such operations once -0 is ordered below +0 and a NaN acts
as an empty operand. An older minNum, or a min that may return either zero,
would let the final memory value depend on whether two updates met in the
window. The unsigned minimum of code 7 is associative and commutative as
well, so the rule holds for it too. The memory engine's FP32 atomics must
follow these same rules, including the flush of subnormals to zero. FP32
add is the one exception, and its result depends on the grouping, which is
why section 2.8 fixes the order of the additions.

4 Throughput
============

4.1 Core Clock
--------------

The core clock is set by the port's update rate at 128 wire bits per update,
plus 20%, shared by two lanes:

.. code-block:: text

   200 Gb/s / 128 b x 1.2 / 2 = 937.5 MHz      (period 1.0666 ns)

Each lane retires one update per cycle, so the sustained rate of the engine
is two updates per cycle. The drain has no spare capacity over the ingress.
A backlog that builds up while a lane stands idle can only be worked off by
stopping the ingress, and storage only delays the point at which
``rx_ready`` falls. Traffic to a single bucket drains at 16 updates in 18
cycles, because a bucket is granted again only after its last read.

4.2 Sustained-Rate Workloads
----------------------------

The rate is measured by two runs of the top-level testbench, each printing
``FIGURE updates_per_cycle``. The figure is the number of updates accepted
divided by the cycles from the first to the last accepted beat. Both runs
must reach 2.00, which means that ``rx_ready`` never falls in the window.

==========  ==========================================================
Run         Traffic
==========  ==========================================================
workload    40,000 beats (80,000 updates), ``rx_valid`` always 1,
            egress always ready, vertex ranges uniformly random over
            all 256 buckets, 25% of updates repeat one of the last 64
            keys, kernels mixed with 30% of updates FP32 add
hot         20,000 beats, every bucket holds one FP32-add vertex (all
            updates of a bucket carry the same vertex ID), otherwise as
            workload
==========  ==========================================================

The window of 40,000 cycles is long compared with the 4,096 updates of bank
storage. If the drain sustains r updates per cycle, storage fills at 2 - r
per cycle, and the roughly 4,200 updates of all buffers are full after
4,200 / (2 - r) cycles. Any drain below about 1.9 updates per cycle must
therefore drop ``rx_ready`` inside the window, and a smaller shortfall shows
as soon as storage runs full.

4.3 Low-Water Drain
-------------------

With only full buckets eligible, and ageing off or set long, traffic that
visits the 256 buckets in turn at two updates per cycle fails. Each bucket receives one
update every 128 cycles, so all buckets reach 16 at nearly the same time,
about 2,048 cycles after the start, when storage is full. Until then no
bucket is eligible and the lanes stand idle. After that almost every beat
waits for its bucket to drain, and storage must empty at the lane rate
before the sweep can run freely again. The rate falls to about 1.08 updates
per cycle.

The low-water rule makes a bucket with at least ``LOW_WATER`` updates (4
after reset) eligible whenever no bucket of its bank is eligible by the other
rules. In the same sweep a bank receives 0.5 updates per cycle, spread over
its 64 buckets, and a bucket reaches 4 updates after 512 cycles. From then on
a lane drains a bank whenever it would otherwise stand idle. A lane stays
idle only while every bucket of its bank holds fewer than 4 updates, so the
backlog of a bank stays below about 3 x 64 = 192 updates plus the buckets in
drain. Storage never fills and no beat waits. The rule never delays a full or
aged bucket, because it applies only when none of those is eligible.

5 Clocks, Resets and Modes
==========================

5.1 Clocks
----------

The clocks below are named the same in every constraint file.

===============  ====================================  =========  ==========
Clock            Source                                Period     Modes
===============  ====================================  =========  ==========
``core_clk``     port ``clk``                          1.0666 ns  func, mbist
``axi_clk``      divider clock gate, every second      2.1333 ns  func, mbist
                 ``core_clk`` edge
``axi_clk_out``  output port ``axi_clk_out``,          2.1333 ns  func, mbist
                 forwarded ``axi_clk``
``scan_clk``     port ``clk``                          5.0 ns     shift
===============  ====================================  =========  ==========

Both functional clocks come from one source, so every transfer between the
core and AXI domains is a synchronous path timed as such, with no
synchronizer. The AXI4-Lite port delays are given against ``axi_clk_out`` at
its pin.

5.2 Clock Divider
-----------------

The flop ``div_phase`` toggles on every core cycle, during resets as well.
It is forced to 0 once, in the cycle in which the joint reset ends (both
synchronized resets asserted). Forcing to 0 can only lengthen a phase and
never shortens one. ``axi_clk`` is the output of a ``ruo_clock_gate`` on
``clk`` with ``div_phase`` as its enable and ``scan_en`` as its test enable,
so it passes every second core edge in function and every edge while
``scan_en`` is 1. ``axi_clk_out`` is driven from ``axi_clk``. In function
``axi_clk_out`` never runs faster than 468.75 MHz, and the AXI domain is
clocked through every reset.

In a four-state simulation ``div_phase`` is unknown until the first joint
reset ends. A simulation must therefore start with both resets asserted
together. The AXI domain's flops are unknown with it, so the five AXI
handshake outputs pass an AND gate with ``axi_port_open``, a flop on
``core_clk`` that follows ``axi_rst_n_internal`` one core cycle later. The
outputs are then low and known from the fifth core edge of an AXI reset.
The gate closes only while ``axi_rst_n`` holds the AXI master in reset, and
it opens while the slave's handshake flops still hold their reset value of
0, so a pin first rises at an ``axi_clk`` edge and is sampled by the master
at the next one. The path from ``axi_port_open`` to the pins therefore has a
multicycle exception of two core cycles, the period of ``axi_clk_out``, and
two RTL assertions check both conditions in every simulation. They are out
of force from ``scan_mode`` rising until the joint reset after the scan test
has ended, because the state that a scan test leaves in the reset
synchronizers can assert either internal reset with both pins high. The
ports are undefined there, and that joint reset also resets the master.

5.3 Resets
----------

``rst_n`` (core domain) and ``axi_rst_n`` (AXI domain) are active low and
asynchronous at the pins. Each is synchronized on ``core_clk`` by a
``ruo_reset_sync`` with 3 synchronizing flops and then stretched, so that the
internal reset stays asserted for 8 core cycles after the synchronized input
deasserts. All logic uses its internal reset synchronously. ``core_rst_n``
resets the core domain and drives the ``rst_n`` port of every partition
straight from its flop. ``axi_rst_n_internal`` is generated on ``core_clk``
and used by the ``axi_clk`` flops, and that path is timed as a core to AXI
transfer. ``scan_mode`` holds both internal resets inactive.

Each synchronizer also raises a pending flag two core cycles before its
internal reset asserts. The pending flag of the core reset closes
``rx_ready``, and either flag closes the AXI readys, so no port accepts a
transfer in the cycles just before the logic behind it is reset.

Each reset must be held for at least 16 core cycles at its pin with ``clk``
running. The internal reset then lasts at least 21 core cycles, and the AXI
domain sees at least ten ``axi_clk`` edges in reset. This clears every
pipeline and handshake of either domain, since each is reset synchronously
in one edge. Two resets count as a joint reset when their pin assertions
overlap by at least 2 core cycles.

A reset of the core domain alone discards every queued update and keeps the
registers and descriptors. A reset of the AXI domain alone returns the
registers to their defaults while the engine keeps running. Their effects at
the ports are given in the interface document (Serin-RUO Interface,
section 6).

5.4 Modes
---------

Timing is signed off in three modes, with these signals held by case
analysis.

=======  ===================  ===========  ============  =============  ======================
Mode     Clocks               BIST select  ``scan_en``   ``scan_mode``  Purpose
=======  ===================  ===========  ============  =============  ======================
func     ``core_clk``,        0            0             0              normal traffic
         ``axi_clk``,
         ``axi_clk_out``
mbist    as func              1            0             0              March C- at speed
shift    ``scan_clk``         free         timed,        1              scan shift and capture
                                           2.5 ns
=======  ===================  ===========  ============  =============  ======================

In shift only ``scan_mode`` is held, because an inserted enable may not keep
one value in every mode. ``scan_en`` stays a timed input, so the gated
registers receive hold repair in shift. Every other port is held to the same
2.5 ns as the scan ports in shift, since the tester applies them all with one
timing.

6 Memory BIST
=============

6.1 Collars
-----------

Each SRAM has a collar that muxes its write and read inputs between the
function (``bist_sel`` = 0) and the BIST controller (``bist_sel`` = 1). Read
data goes straight to the function, and the collar compares it on a side
path with a registered comparator, so the collar adds no stage to a
functional path. A mismatch sets ``bist_fail[s]`` of SRAM ``s``, which stays
set until the next ``bist_start``.

6.2 Algorithm
-------------

Each bank has one BIST controller (``ruo_bank_bist``) that runs March C- on
its eight SRAMs in parallel, one operation per cycle over rows 0 to 127. The
test runs twice, with these six elements.

.. code-block:: text

   up(w0)  up(r0,w1)  up(r1,w0)  down(r0,w1)  down(r1,w0)  up(r0)

In the first pass "0" is the all-zero word. In the second pass "0" is a
checkerboard, 0x5555555555555555 at even rows and 0xAAAAAAAAAAAAAAAA at odd
rows, and "1" is its complement. This makes 20 operations per word and 2,560
cycles of operations. With the input flop of ``bist_start`` and the registered
compare, ``bist_done`` is high from cycle s + 2,564, where s is the cycle in
which ``bist_start`` is high. ``bist_done`` falls in the cycle after
``bist_start`` and stays high from the end of the run until the next one. The
apply engine holds no SRAM and has no BIST controller.

6.3 Sequencer
-------------

The sequencer in the top runs these steps after a write of 1 to
``MBIST_CTRL[0]`` while it is not busy.

1. Set busy and clear done. Hold ``rx_ready`` low, so the ingress closes,
   while a beat already in the skid buffer still goes on. Force
   ``cfg_drain_all`` to 1 at every bank.
2. Wait until the engine idle condition (section 6.4) has held for 16
   consecutive cycles.
3. Drive ``bist_sel`` = 1 to all four banks, and 2 cycles later a one-cycle
   ``bist_start``.
4. Wait for ``bist_done`` from all four banks, then capture the 32
   ``bist_fail`` bits into ``MBIST_FAIL``.
5. Drive ``bist_sel`` = 0, and in the next cycle a one-cycle ``bist_clear``,
   which clears head, tail, count and age of every bucket.
6. Release the forced drain and ``rx_ready``. Clear busy, set done, and set
   pass when ``MBIST_FAIL`` is 0.

March C- overwrites every word and leaves a pattern behind. Step 2 makes
sure that no accepted update is still in storage, and step 5 makes sure that
no pattern word is ever drained as an update.

6.4 Idle Condition
------------------

The engine is idle when all of the following hold:

* the top ingress is empty (skid buffer, hash and issue stages),
* every bank credit counter is at ``ENQ_DEPTH``,
* every bank ``stat_idle`` is 1,
* the apply engine ``stat_idle`` is 1.

A bank's ``stat_idle`` is registered and means that every count is 0, the
input FIFO, enqueue and drain pipelines are empty, no grant is in progress
and the credits are back at 8. The apply engine's ``stat_idle`` is
registered and means that every lane buffer, pipeline, window entry and
egress skid buffer is empty. An update in flight between levels is covered
by the credit counters, while the registered idle outputs lag the state they
report by a few cycles. For this reason STATUS.idle and the sequencer both
require the condition to hold for 16 consecutive core cycles.

6.5 Cycle Budget
----------------

A run on an idle engine takes 2,564 cycles from ``bist_start`` to
``bist_done`` (section 6.2). The plan adds 16 cycles of quiesce and a few tens
of cycles for the sequencer steps and the register transfers, about 2,600 to
2,700 in all. The limit is under 5,000 core cycles from the accepted start
write to done, and the testbench measures it and prints it as ``FIGURE
mbist_cycles``. With storage full and egress always ready, the drain before
step 2 adds about 2,100 cycles (4,200 updates at two per cycle), and the
planned total of about 4,800 cycles still fits the limit.

7 Scan
======

Every flop is a scan flop (``SDFHx1``), which is why the RTL uses only
synchronous resets. The RTL of every level has its scan ports with the
outputs tied low. The flow swaps the flops after the floorplan and stitches
the chains by placement after the first global placement. The chain counts
below are constants of ``ruo_pkg``.

=============  ================  ==========  ============  ==================
Level          Constant          Chains      Top ports     Flops at 400 each
=============  ================  ==========  ============  ==================
``ruo_bank``   ``BANK_CHAINS``   10 each     40            4,000 per bank
``ruo_apply``  ``APPLY_CHAINS``  18          18            7,200
``ruo_top``    ``TOP_CHAINS``    8           8             3,200
=============  ================  ==========  ============  ==================

The 66 chains (``SCAN_CHAINS``) hold at most 400 flops each. The apply engine
holds about 6,540 flops, more than 16 chains can take, so it has 18. A chain
never leaves its level except through ports, so each partition chain runs
straight to its top ports. The port allocation and the shift procedure are
in the test description (Serin-RUO Test Description, section 1). The chain
lengths are checked on the placed design by the floorplan check and on the
stitched netlist by the scan shift simulation.

Besides the SRAM clocks, the register groups that load under an enable are
clocked through ``ruo_clock_gate`` (``ICGx1``) in every level. Every clock
gate has its test enable on ``scan_en``, so that shift reaches every flop.

8 Floorplan
===========

8.1 Frozen Sizes
----------------

The outline and core of each level are frozen with the RTL (RTL freeze).
Coordinates in this section are in um from the lower left corner of a
level's die, and the core is the area that holds the standard cell rows. The
frozen sizes are given below.

=============  ===============  ==========  ===============  ==============================
Level          Die (um)         Die area    Core (um)        Core corners (um)
=============  ===============  ==========  ===============  ==============================
``ruo_bank``   112.05 x 77.49   8,683 um2   110.106 x 75.33  0.972, 1.08 to 111.078, 76.41
``ruo_apply``  46.224 x 147.96  6,839 um2   44.28 x 145.8    0.972, 1.08 to 45.252, 146.88
``ruo_top``    331.56 x 165.78  54,966 um2  329.4 x 163.62   1.08, 1.08 to 330.48, 164.7
=============  ===============  ==========  ===============  ==============================

Starting utilization counts the cells and macros of the floorplan over the
core area. The cells are those of synthesis after the scan swap, with one
tie cell on each tied pin. The floorplan check reads the figure from each
partition's floorplan and holds it within 2 percentage points of the target.
The following table gives the figures of the frozen partitions.

=============  =========  =========  =========  ======  ===========  =================
Level          Cells      Macros     Core       Target  Starting     Run
               (um2)      (um2)      (um2)              utilization
=============  =========  =========  =========  ======  ===========  =================
``ruo_bank``   2,431      2,247      8,294      56%     56.4%        ``bank_06_hold``
``ruo_apply``  3,986      0          6,456      62%     61.7%        ``apply_02_hold``
=============  =========  =========  =========  ======  ===========  =================

The width of a bank is set by its SRAM row. Eight SRAMs of 8.36 um and four
pin channels of 10.8 um take 110.08 um, which the core width of 110.106 um
holds on the 0.054 um site grid. A core height of 75.33 um (279 rows) then
brings the bank to its target. The apply engine holds 6,537 flops and no
macro. Its core height of 145.8 um covers the ``drn_*`` pins of both bank
rows at the top, and the width of 44.28 um follows from the target.

The top's outline is derived from the frozen partitions. Two bank rows of
77.49 um and the centre channel of 8.1 um take 163.08 um, which the core
height of 163.62 um holds with the 1.08 um core margins, so the outline has
no strip of its own above the banks and is 165.78 um high. The 2:1 ratio
then gives 331.56 um of width (54,966 um2, within the 55,000 um2 goal). Two
banks of 112.05 um, the apply engine of 46.224 um, two channels and an east
column of 8.1 um each take 294.65 um of the core width of 329.4 um, which
leaves the west column 34.8 um. The control logic has no region of its own:
it is placed in the west column, the channels and the strips above and
below the apply engine, near the partition pins it drives, and its pins
take the north edge over the west column and the first bank column. The
first outline of 353.16 x 176.58 um (62,361 um2) had a north strip of 10 um
for that logic, in which its cells took under 8% of the area outside the
partitions.

8.2 Regions
-----------

The top follows the data flow from west to east. The partitions are packed
against an east column of 8.1 um, which holds the egress port buffers
beside the ``mem*`` pins of the apply engine, with channels of 8.1 um between
them. The west column takes the rest of the width and holds the ingress
logic. The AXI4-Lite registers, the MBIST sequencer, the divider, the resets
and the test control are placed by timing in the west column, the channels
and the strips beside the apply engine. The following table gives the
placement of the final layout (run ``top_08_outline``).

====================  ==============================  ==================  ==================
Region                Place                           x (um)              y (um)
====================  ==============================  ==================  ==================
ingress logic         west column                     1.08 to 35.856      1.08 to 164.7
control and test      channels, strips and the west   as placed           as placed
                      column
``u_bank0``           north row, west, N              35.856 to 147.906   86.688 to 164.178
``u_bank1``           north row, east, N              156.048 to 268.098  86.688 to 164.178
``u_bank2``           south row, west, FS             35.856 to 147.906   1.11 to 78.6
``u_bank3``           south row, east, FS             156.048 to 268.098  1.11 to 78.6
``u_apply``           east of the banks, N, centred   276.192 to 322.416  8.64 to 156.6
                      on the centre channel
egress port buffers   east column                     322.416 to 330.48   1.08 to 164.7
====================  ==============================  ==================  ==================

The floorplan check reports the top's own cells by region on the final
layout (run ``top_08_outline``), as the table below gives. The strip north
of the apply engine holds the descriptor and configuration registers beside
the engine's ``kdt_`` and ``cfg_`` pins.

===========================================  ==========  ===========  ===========
Region                                       Area (um2)  Cells (um2)  Utilization
===========================================  ==========  ===========  ===========
west column                                  5,690       633          11.1%
centre channel, west                         906         260          28.7%
centre channel, east                         906         136          15.0%
channel between the bank columns             1,332       284          21.3%
channel between the banks and ``u_apply``    1,324       40           3.0%
strip north of ``u_apply``                   374         184          49.1%
strip south of ``u_apply``                   350         0            0.0%
east column                                  1,319       46           3.5%
all regions                                  12,326      1,582        12.8%
===========================================  ==========  ===========  ===========

Banks 0 and 1 are drained by lane 0 and banks 2 and 3 by lane 1. The south
banks are mirrored about the x axis (FS), so that the channel-side pins of
all four banks meet in the centre channel and their SRAM rows lie along the
outer edges. The top places its repeaters in the channels and in its own
regions.

The channels are set to 8.1 um, and placement on its grid gives the widths
below. The channel check measured them on the final layout (run
``top_08_outline``), and all are under the limit of 10 um.

==========================================  ==============
Channel                                     Width (um)
==========================================  ==============
between the bank columns                    8.142
between the east banks and ``u_apply``      8.094
between the bank rows (centre channel)      8.088
east column, ``u_apply`` to the core edge   8.064
``u_apply`` to the south core edge          7.560
banks to the south core edge                0.030
==========================================  ==============

8.3 Bank
--------

A bank is drawn for the north row of the top. Its eight SRAMs stand in a row
along the north edge of the core, upright (orientation N or FN only), so that
their M4 supply stripes cross the bank's M5 straps. They form four facing
pairs. The west SRAM of each pair is flipped (FN), so that the pin edges of a
pair face one pin channel of 10.8 um, and the pairs stand back to back, flush
with the west and east edges of the core. A pin channel also holds some of
the hold buffers of its SRAM inputs. The logic fills the strip of about 41 um
below the row.

An SRAM obstructs M1 to M4 over its whole outline, so the row leaves no
horizontal track below M5 over 34 um of the bank height. All east-west
wires (read data to the 8:1 read mux, write data to the collars, the pointer
selects) must pass through the logic strip, whose height therefore decides
whether the bank routes. The pin wires that leave a channel can drop to the
logic on M5 over the SRAMs, so a channel of 10.8 um carries its 290 wires.

Before global routing, an obstruction on M5 is placed along each SRAM pin
edge, from 0.4 um inside the SRAM to 0.1 um outside it. A via from M5 onto a
pin would put its M4 pad between the SRAM's M4 obstruction and the end of its
M4 supply stripe, where detailed routing leaves spacing faults that it cannot
clear. With the strips in place, each pin is reached from the channel
along its M4 track.

The first shape, a die of 135 x 62.91 um with pin channels of 16.5 um, had a
logic strip of 27 um, too low for the east-west wires, and failed global
routing. The following table gives the shapes that led to the frozen bank.

=======================  ===============  =======  ===========  ================================
Run                      Core (um)        Pin      Starting     Result
                                          channel  utilization
                                          (um)
=======================  ===============  =======  ===========  ================================
``bank_01_congestion``   133.056 x 60.75  16.5     56.1%        global route overflow of 4,930
                                                                tracks
``bank_02_pin_access``   110.106 x 73.71  10.8     not read     18 router faults at SRAM pins
``bank_03_utilization``  110.106 x 73.71  10.8     57.3%        routed with the M5 strips, no
                                                                fault
``bank_04_final``        110.106 x 75.33  10.8     56.1%        routed, timing met
``bank_05_rtl``          110.106 x 75.33  10.8     56.4%        drain priority RTL
``bank_06_hold``         110.106 x 75.33  10.8     56.4%        hold margin of 16 ps, frozen
=======================  ===============  =======  ===========  ================================

8.4 Apply Engine
----------------

The apply engine holds no macro. Lane 0 is placed in its north half and
lane 1 in its south half, next to the ``mem0_*`` and ``mem1_*`` pins.

8.5 Layers and Pins
-------------------

A bank routes signals on M1 to M5 with its straps on M5, and the apply
engine on M1 to M6 with its straps on M6. The top routes on M1 to M7,
horizontally over the banks on M6 and vertically over every partition on M7.
M8 and M9 carry the top's power mesh.

The top's pins follow the data flow, with ingress on the west edge, egress
on the east edge and control and test on the north edge (Serin-RUO
Integration Notes, section 5). The partition pins are placed on these edges.

=============  ===========================  ==================================
Level          Pins                         Edge
=============  ===========================  ==================================
``ruo_bank``   ``enq_*``                    west
``ruo_bank``   ``drn_*``                    east
``ruo_bank``   all others                   south, facing the centre channel
                                            in the north row
``ruo_apply``  ``drn0_*`` to ``drn3_*``     west
``ruo_apply``  ``mem0_*``, ``mem1_*``       east, lane 0 in the north half
``ruo_apply``  all others                   north, facing the strip above
                                            it
=============  ===========================  ==================================

8.6 Spare Cells
---------------

Every level carries groups of spare gates, so that a functional change after
masks can be made by a metal-only ECO. A spare is an unused gate whose inputs
are tied low and whose output is left open. An ECO cuts a spare's input from
its tie, connects it and its output to the nets of the change, and changes
no base layer.

The mix of a group is sized from the release 1.2 ECO of reduction code 7
(ECO of the Unsigned Minimum, section 2), the one functional change that the
engine has had. Each lane's part of it added 13 gates near that lane's
reduction compare. The table below gives each lane's part by function.

=========  ======  ======  =====
Function   Lane 0  Lane 1  Group
=========  ======  ======  =====
AND2       4       2       4
OR2        3       4       4
XOR2       4       4       4
NOR3       1       1       1
OR3        1       1       1
INV        0       1       2
=========  ======  ======  =====

A group of the partitions therefore holds the 19 spares below and two tie
cells. Every function of the ECO is present in both the RVT and the SLVT
flavour where a lane needed more than one of it, since the threshold of a
cell is set by its base layers and an ECO can only choose among the spares
that exist. The larger inverter and the buffer give drive for a long ECO
net.

=================  ======  =====  ======
Cell               Flavor  Count  Sites
=================  ======  =====  ======
``AND2x2``         R, SL   2, 2   24
``OR2x2``          R, SL   2, 2   24
``XOR2x2``         R, SL   2, 2   44
``NAND2x1``        R       1      6
``NOR2x1``         R       1      6
``NOR3x1``         R       1      11
``OR3x1``          SL      1      6
``INVx2``          R       1      4
``INVx4``          R       1      6
``BUFx4``          R       1      7
``TIELOx1``        R       2      6
all                        21     144
=================  ======  =====  ======

The cells take 144 sites of 0.054 um (2.10 um2). They fill a block of two
rows, the lower row up to half of the sites (70) and the upper row the rest
(74), so the block measures 3.996 x 0.54 um. Seven of the 19 spares are
SLVT.

Each lane's part of the release 1.2 ECO maps onto one group by metal changes
alone, as the following table gives. A function that the mix lacks is built
from two spares, and the last column gives the pair.

=========================  ==============================  =========================
ECO gate (both lanes)      Spare                           Built from two spares
=========================  ==============================  =========================
code 7 detect (NOR3)       ``NOR3x1``                      ``OR3x1`` and ``INVx2``
code 7 complement (OR3)    ``OR3x1``                       ``NOR3x1`` and ``INVx2``
decode AND2 (up to 4)      ``AND2x2`` (R or SL)            ``NAND2x1`` and ``INVx2``
decode and compare OR2     ``OR2x2`` (R or SL)             ``NOR2x1`` and ``INVx2``
(up to 4)
sign XOR2 (4)              ``XOR2x2`` (R or SL)            none needed
compare INV (lane 1)       ``INVx2``                       none needed
=========================  ==============================  =========================

The top's own logic holds no reduction, and its regions are long and narrow,
so the reach rule below sets its group count by area, not by cells. A group
of the top holds one ``AND2x2`` (RVT), ``OR2x2`` (SLVT), ``XOR2x2``,
``NAND2x1``, ``NOR2x1``, ``INVx2`` and ``BUFx4`` (RVT), and one tie cell:
8 cells and 49 sites (0.71 um2) in a block of 1.404 x 0.54 um.

No group holds a flop. A spare flop needs a clock. Tied low, its clock pin
makes it an unclocked register in the timing checks. On a clock net it
becomes a sink of the clock tree, which the protection of the spares forbids.
As a scan flop off every chain it would also fail the scan checks. The
release 1.2 ECO needed no flop, because the code register and the window
registers that it reused already existed.

Tie-offs. Every spare input is tied to a ``TIELOx1`` of its own group, so an
ECO only cuts and reroutes metal within reach of the change. A group of the
partitions splits its 37 inputs between its two tie cells (19 and 18), and a
group of the top ties its 12 inputs to one. Outputs are left unconnected,
and no spare output drives a net.

Placement. Every placed standard cell of a level must lie within 20 um
(Manhattan distance, from the cell's centre) of a group centre. The groups
are set out by rule from the standard cell rows of the floorplan:

1. The row area is the core's rows after the floorplan has cut them at the
   macro keep-outs (1 um around every macro), less the hard placement
   blockages. The soft blockages that the macro placement leaves over a
   bank's SRAM pin channels only keep global placement out. The tie cells,
   hold buffers, clock buffers and clock gates of the SRAM inputs are
   placed there, so the pin channels are row area and hold groups.
2. At the top, the channel between the east banks and ``u_apply`` and the
   east column carry the drain buses and the egress port buffers. Their
   rows over the height of ``u_apply`` and its keep-out are left out of the
   row area. A soft placement blockage over the channel keeps global
   placement from putting the top's own logic there, so both hold only
   repeaters. The strip south of ``u_apply`` faces no pin of the top's logic,
   so its rows end at the east banks, and it holds no cell and no group.
3. Runs of adjacent rows with the same left and right ends form the
   rectangles of the row area.
4. A rectangle of W x H um is divided into nx x ny equal cells, with nx and
   ny chosen for the fewest cells for which W/(2 nx) + H/(2 ny) is at most
   17.8 um. A group is placed at the centre of each cell.
5. A group's block is centred on its point, on the nearest row boundary
   (within 0.135 um) and site (within 0.027 um), and is moved along its rows
   by the least distance that clears a tap cell, at most 2 um. Every point
   of a cell therefore lies within 17.8 + 2.16 um of its group's centre.

The rule covers the row area, so it holds for every cell that the flow may
place there. The one exception is at the top: repeaters (buffers, inverters
and hold delay cells, clock buffers included) that the flow places in the
two left-out areas of step 2 are not held to the rule. Any other cell there
must meet it. The following table gives the rectangles, groups and spare
area of each level, with the standard-cell area of the release 1.2 layouts
for the share.

=============  ===================================  ======  ==========  ============  =====
Level          Rectangles (um), nx x ny             Groups  Spare area  Std cells     Share
=============  ===================================  ======  ==========  ============  =====
``ruo_bank``   logic strip 110.1 x 40.2, 5 x 3;     23      48.3 um2    2,699 um2     1.8%
               four pin channels 8.7 x 35.1, 1 x 2
``ruo_apply``  core 44.3 x 145.8, 3 x 7             21      44.1 um2    4,341 um2     1.0%
``ruo_top``    west column 33.8 x 78.6 and          39      27.9 um2    1,567 um2     1.8%
               33.8 x 79.1, 2 x 5 each; centre
               channel with the west column
               268.0 x 5.9, 10 x 1; channel
               between the bank columns 6.1 x
               78.6 and 6.1 x 79.1, 1 x 3 each;
               strip north of ``u_apply`` 61.3 x
               7.0, 3 x 1
=============  ===================================  ======  ==========  ============  =====

The engine holds 152 groups (23 in each bank) and 265 um2 of spares, 1.6% of
its standard-cell area. Of its 2,685 spares and tie cells, 830 are SLVT,
which adds about 0.7 points to the SLVT share of the release 1.2 layouts
(3.5% of 108,880 cells). The bank's utilization rises by about 0.6 points
and the apply engine's by 0.7 points.

Naming and protection. A group ``N`` holds ``spare_gN_`` followed by the
cell's function, its flavour and an index (``spare_g7_xor2_sl1``). Its tie
cells are ``spare_gN_tie0`` and ``spare_gN_tie1``, and their nets
``spare_gN_tie0_net`` and ``spare_gN_tie1_net``, since a net and a cell of
one name cannot stand in one Verilog module. The groups are inserted by a
stage of their own after the floorplan, its setup repair of the synthesized
netlist (which only resizes and removes buffers) and the power grid, and
before global placement, the first stage that places cells by timing. They
are placed as fixed, and every spare, tie cell and tie net is marked
do-not-touch, so no later stage moves, resizes, buffers or removes them.
They join no scan chain and no clock net, and the fill cells are placed
around them.

9 Power
=======

9.1 IR-Drop Budget
------------------

The static IR-drop limit of 2% of the supply is shared between the levels,
because their drops add. The top has 1.5% and each partition 0.5%. The drop
is judged with every SRAM drawing 1.5 mW beyond its Liberty power
(estimate), as all 32 do in MBIST, which adds 48 mW.

The read and write clocks of each SRAM are gated by their enables. An
ungated SRAM draws about 5.2 mW from its clock pins alone at 937.5 MHz,
which would judge the grid at 3.4 times the stated SRAM power.

9.2 Grid
--------

The supply pins of a bank are its M5 straps of 0.408 um, and those of the
apply engine its M6 straps of 0.288 um, both at a pitch of 5.4 um. The top's
IR analysis takes a partition's whole current into each of its straps at
the partition's middle, from where it runs along the strap to the nearest
via stacks. On the bank's first straps of 0.12 um that stretch and its
stacks held about 9 mV of the drop (run ``top_08_outline``), so the straps
are the widest that the layer allows below its 0.48 um limit, for about 16%
of the bank's M5 tracks.

The top's own straps are on M5, M6 and M7 at one pitch of 5.4 um, and every
column, channel and strip of the top is at least 7.5 um wide, so each holds
a strap of each rail on each layer. The floorplan check holds every region
to this. The first outline's east column of 4.32 um held no VSS strap on M6
over most of its height and dropped 2.73% on VDD (run ``top_07_clock_balance``).

The top's mesh on M8 and M9 has straps of 2.0 um in VDD and VSS pairs, as
wide and dense as the layers allow. The M9 pitch of 6.25 um puts two or three
straps of each rail under every 16 um bump pad (Serin-RUO Integration Notes,
section 4.2). The M8 pitch is set close to 6.25 um so that a whole number of
pitches, 14 of 6.112 um, separates the middles of the two bank rows, and a
strap of each rail passes a quarter pitch from the middle of every bank.

Via stacks join the mesh to the partitions. A bank's M5 straps meet the M8
mesh through stacks cut to four rows of vias, because a full stack under a
2 um strap closed about 30 of the M6 tracks that the top routes over the
banks and left global routing with overflow (run ``top_02_bump_mesh``). The
apply engine gets M7 straps of its own at the core pitch, a pair of them
centred on its middle, joined to its M6 straps and to the M8 mesh. Its first
stacks from M6 straight to M9 left M7 landings over the deck's maximum width
of 0.64 um and cut spacing under 45 nm (run ``top_07_clock_balance``).

9.3 IR-Drop Estimate
--------------------

The sign-off command's IR check runs at the typical corner (0.7 V), fed at
the bumps of the chip's grid only, with the power of the sustained workload
and each partition at the power of its own sign-off run. The following table
gives the drop of the final layout (run ``top_08_outline``).

=====  ======  ======  ============================================
Rail   Drop    Limit   Worst at
=====  ======  ======  ============================================
VDD    0.57%   1.5%    ``u_bank2`` and ``u_bank3``, at their middles
VSS    0.61%   1.5%    ``u_bank0`` and ``u_bank1``, at their middles
=====  ======  ======  ============================================

Both figures are estimates, because the SRAM has a typical view only and
each SRAM counts with 1.5 mW beyond its Liberty power (80.7 mW in all). The
first outline dropped 2.73% on VDD in its east column and 1.66% on VSS at
the banks (run ``top_07_clock_balance``). Inside the partitions the drop is
0.19% or less, judged by each partition's own run against its 0.5%.

10 Partition Budgets
====================

10.1 Port Budgets
-----------------

Every partition output is driven by a flop, and every input goes to a flop
through no more than a short decode. A path between partitions is
therefore flop to flop, through the sender's output logic, the top's route
and the receiver's input logic. The first plan split the core period into
40% for each partition and 20% (213 ps) for the route. On the release 1.0
top the routes took more: up to 447 ps from a bank's ``drn_data`` pins to
the apply engine, and up to 137 ps from the apply engine's egress pins to
the top's ports across the 8.1 um east column. The budgets below are
therefore derived from the measured routes and the partitions' own times.

The top takes, at each partition pin, an outside delay: the time from the
reference register's clock to the pin's arrival, or from the pin to the
far register's required time. Its latest value comes from the slow corner
and its earliest from the fast corner, each worst over the four bank
placements. A partition's own timing gives its inside time at the same
pin. The period left for both is 1,066.6 ps less the 32 ps setup
uncertainty, 1,034.6 ps. Each group's maximum is placed inside the window
between the outside delay that the top takes and the period less the
partition's inside time, near its middle and rounded to 5 ps, so that
both sides keep a margin. Each group's minimum lies 10 ps or more under
the earliest delay that the top keeps, rounded down to 5 ps. The SDC
applies the same maximum and minimum at both corners, which is
conservative: at the fast corner the top takes less than the slow
corner's maximum, and at the slow corner it arrives later than the fast
corner's minimum.

On a drain path the bank's clock-to-output, the route and the apply
engine's input time share one period, so each group's two budgets are set
together from three allowances. The table gives the times of release 1.0
and the allowances.

.. table:: Drain path allowances (ps, slow corner)

   ==============  ==============  ==============  ==============  ==========  ==========
   Group           Sender inside   Route           Receiver        Sender      Receiver
                   (allowed)       (allowed)       inside          output      input
                                                   (allowed)       delay       delay
   ==============  ==============  ==============  ==============  ==========  ==========
   ``drn_data``    300.5 (309.6)   447.2 (470.4)   338.1 (254.6)   725         780
   ``drn_valid``   259.8 (290.0)   333.3 (370.0)   363.1 (374.6)   745         660
   ``drn_last``    229.8 (260.0)   394.5 (420.0)   315.7 (354.6)   775         680
   ``drn_credit``  226.1 (260.0)   229.4 (260.0)   235.1 (514.6)   775         520
   ==============  ==============  ==============  ==============  ==========  ==========

The times in the table were measured on the final layouts of release 1.0.
The apply engine's ``drnN_data`` input time of 338 ps held five hold
buffers (222 ps at the slow corner), which its closure with a minimum
input delay of 0 ps and a hold margin of 16 ps had put there, so its
allowance is set for an input without them.

The egress route keeps its port buffer. The apply engine's output pin
carries 10.7 fF of its internal wire, so its slew reaches 107 ps, and the
top put a wire buffer at the pin, the port buffer and a slew buffer for
the 8 fF port load, three buffers and up to 137 ps within 9 um. Without
the port buffers the route took 130 ps less, but the ports then needed 4
to 5 hold buffers a bit at the fast corner (1,024 in all), so the budget
takes the route: the top's 533 ps plus 227 ps, 760 ps in all, which
leaves the apply engine 274.6 ps for its clock-to-output of 249 ps. The
top took up to 721 ps on release 1.1.

The minima were found in three rounds. A partition closed with a minimum
above what the top keeps uses its own hold slack, and the top then needs
no hold buffer on that path, so its earliest arrival falls. Each round set
the missed minima 10 ps under the top's new earliest delay, closed both
partitions and the top again, and ran the budget check. The third round
passed at every pin of every instance in all three modes.

The following table gives every group's budgets in func and mbist. In
shift every port has a latest outside delay of 3 ns of the 5 ns period,
which covers the top's 2.5 ns and its route (up to 2,945 ps on release
1.0 and 2,943 ps on release 1.1), and the earliest delays of the table.

.. table:: Port budgets of the partitions (ps)

   =============  ==================  =========  =====  =====  =========  =========  =========  =========
   Partition      Group               Direction  Max    Min    1.0 top    1.0 top    1.1 top    1.1 top
                                                               max        min        max        min
   =============  ==================  =========  =====  =====  =========  =========  =========  =========
   ``ruo_bank``   ``enq_bucket``      input      600    -5     174.8      6.9        190.5      21.5
   ``ruo_bank``   ``enq_valid``       input      580    5      400.0      19.5       416.2      39.9
   ``ruo_bank``   ``enq_data``        input      545    -10    199.8      4.0        447.7      21.1
   ``ruo_bank``   ``enq_credit``      output     485    -10    303.8      63.1       249.5      1.8
   ``ruo_bank``   ``drn_data``        output     725    -20    698.8      38.2       517.7      38.2
   ``ruo_bank``   ``drn_valid``       output     745    20     670.0      87.4       545.5      93.8
   ``ruo_bank``   ``drn_last``        output     775    -10    652.0      85.3       369.9      105.2
   ``ruo_bank``   ``drn_credit``      input      520    5      401.9      51.7       336.3      39.0
   ``ruo_bank``   ``cfg_age_limit``   input      625    0      334.4      30.8       488.0      39.3
   ``ruo_bank``   ``cfg_drain_all``   input      605    20     265.8      41.2       374.3      67.3
   ``ruo_bank``   ``cfg_low_water``   input      635    0      276.7      45.3       432.0      33.7
   ``ruo_bank``   ``bist_sel``        input      565    15     317.5      5.8        360.5      46.0
   ``ruo_bank``   ``bist_start``      input      555    -5     355.8      17.5       359.2      52.6
   ``ruo_bank``   ``bist_clear``      input      590    -5     247.9      38.2       245.8      67.2
   ``ruo_bank``   ``bist_done``       output     505    -5     227.1      49.7       234.8      38.4
   ``ruo_bank``   ``bist_fail``       output     510    -10    228.2      29.2       253.1      3.0
   ``ruo_bank``   ``stat_idle``       output     500    -5     338.1      39.1       322.9      13.0
   ``ruo_bank``   ``rst_n``           input      415    55     348.6      64.4       327.1      69.5
   ``ruo_bank``   ``scan_en``         input      595    25     ``-``      ``-``      ``-``      ``-``
   ``ruo_bank``   ``scan_mode``       input      595    0      ``-``      ``-``      ``-``      ``-``
   ``ruo_bank``   ``scan_in``         input      730    0      572.7      12.4       655.1      27.0
   ``ruo_bank``   ``scan_out``        output     655    30     658.1      69.1       604.7      56.7
   ``ruo_apply``  ``drnN_data``       input      780    25     693.4      53.7       592.5      75.4
   ``ruo_apply``  ``drnN_valid``      input      660    60     582.8      102.5      446.6      126.2
   ``ruo_apply``  ``drnN_last``       input      680    20     627.5      88.1       430.9      112.2
   ``ruo_apply``  ``drnN_credit``     output     775    25     425.3      70.3       339.1      38.2
   ``ruo_apply``  ``mem*_data``       output     760    -10    718.2      33.1       720.9      22.6
   ``ruo_apply``  ``mem*_valid``      output     760    5      674.7      43.3       692.4      31.9
   ``ruo_apply``  ``mem*_ready``      input      600    -30    579.2      -16.4      596.9      3.5
   ``ruo_apply``  ``kdt_data``        input      430    10     196.5      16.4       210.1      38.6
   ``ruo_apply``  ``kdt_index``       input      400    10     120.0      18.1       224.6      55.3
   ``ruo_apply``  ``kdt_we``          input      400    10     110.3      16.4       191.2      54.8
   ``ruo_apply``  ``stat_combined``   output     655    80     367.3      132.1      370.1      115.2
   ``ruo_apply``  ``stat_idle``       output     615    45     295.8      112.4      413.3      154.9
   ``ruo_apply``  ``stat_sent``       output     615    30     300.9      99.2       420.7      117.5
   ``ruo_apply``  ``rst_n``           input      605    140    314.8      111.8      439.8      177.7
   ``ruo_apply``  ``scan_en``         input      590    65     ``-``      ``-``      ``-``      ``-``
   ``ruo_apply``  ``scan_mode``       input      590    0      ``-``      ``-``      ``-``      ``-``
   ``ruo_apply``  ``scan_in``         input      590    -20    340.2      0.4        337.9      11.6
   ``ruo_apply``  ``scan_out``        output     550    0      374.9      53.2       375.5      25.1
   =============  ==================  =========  =====  =====  =========  =========  =========  =========

The columns 1.0 and 1.1 give what the top took on the final layouts of
release 1.0 and release 1.1, from the budget SDCs of ``make handoff``
(func, which mbist equals). Release 1.0 would miss two of these budgets,
the bank's ``scan_out`` maximum (658.1 against 655) and its ``bist_sel``
minimum (5.8 against 15). The budget check (Serin-RUO Own Checks) compares
the budgets that the top derives from its final layout with these at every
pin of every instance and fails where the top takes more. A ``rst_n``
input fans out to every register behind it and keeps most of the period
for its reset tree. ``mem*_ready`` reaches the apply engine before its
mean clock arrival, hence the negative minimum.

10.2 Hold Margins
-----------------

Hold is repaired in three steps, each with the margin that its estimate of
the wires needs. After the clock tree and after global routing the wires
are estimated, and the repair mends only ends that miss (a margin of
-0.01 ps, which also keeps the repair from padding ends that meet hold
narrowly). The hold ECO on the routed database then extracts the wires,
reads them at each corner, and repairs with 2 ps. On the routed layouts of
release 1.0, the extracted wires took at most 2.3 ps from the placement
estimate at 19 ends in 20 (4.3 ps at 99 in 100), and the sign-off
extraction read hold 0.2 to 0.9 ps apart from the flow's. Flat timing of
release 1.0 read the hold of every path inside a partition in shift at the
fast corner equal to the partition's own run, so no margin is kept for
the top. Only the port paths differ, and the port budgets cover them (run
``hold_recovery``).

A partition's timing view asks its input pins for less than the earliest
delay that the partition was closed against, so the top can meet hold at a
pin and still give the partition too little. The top's hold ECO therefore
also pads every partition pin whose earliest delay, counted as the budget
check counts it at the fast corner, lies below the closure minimum of its
port group. It takes the middle of the partition's internal clock tree in
place of the reference register, which lies later than the reference's
early arrival and earlier than its late one, so it pads slightly more than
the check needs. In release 1.3 it added 183 buffers at 116 pins, most of
them on the descriptor writes into ``u_apply``, whose registers sit beside
the engine's pins on an early branch of the top's tree (run
``spare_cells``).

10.3 Clock Balance
------------------

The clock tree of the top does not balance its registers against the
partitions' internal clocks by itself. After the tree is built, the layout
measures at the slow corner the mean clock arrival at the top's registers
and, for each partition, the arrival at its clock pin plus the middle of
the internal insertion delay of its view (``min_clock_tree_path`` and
``max_clock_tree_path``). Each group more than 40 ps earlier than the latest
gets a ``BUFx12_ASAP7_75t_R`` ahead of it, at most three rounds in all, so
that paths into and out of a partition see about the same skew. The
following table gives the arrivals of the final layout (run
``top_08_outline``), by the layout's placement estimate.

================  ==============  ==============
Registers         Before (ps)     After (ps)
================  ==============  ==============
top               652             652
``u_bank0``, 2    606             638
``u_bank1``, 3    585             617
``u_apply``       596             628
================  ==============  ==============

11 Targets
==========

The design is signed off against the targets below, at SS (0.63 V, 100 C)
with 5% OCV, and for hold also at FF. Targets that the sign-off command does
not measure are checked by the project's own scripts (Serin-RUO Own Checks)
or by the testbench.

==========================  =========================================  ===============================
Target                      Value                                      Checked by
==========================  =========================================  ===============================
core clock                  937.5 MHz (1.0666 ns), ``axi_clk``         sign-off timing, flat timing
                            2.1333 ns, ``scan_clk`` 5.0 ns             across both levels
clock uncertainty           setup 32 ps, hold 8 ps, in every mode      sign-off timing
cell mix                    SLVT at most 28% of cells                  SLVT share script
ingress ports               480 ps in and out, on ``core_clk``         sign-off port budgets
egress ports                533 ps in and out, on ``core_clk``         sign-off port budgets
AXI4-Lite ports             850 ps in and out, against                 sign-off port budgets
                            ``axi_clk_out``
ports in shift              2.5 ns, every port                         sign-off port budgets
port drivers and loads      ``BUFx2_ASAP7_75t_R``, 8 fF                constraints
starting utilization        bank 56%, apply engine 62%                 floorplan check
channels                    at most 10 um                              channel width check
static IR drop              1.5% top, 0.5% each partition, 2% in       sign-off IR
                            all, at 1.5 mW extra per SRAM (estimate)
MBIST                       all 32 SRAMs in under 5,000 core cycles    testbench run ``mbist``
scan chains                 at most 400 flops                          floorplan check, scan shift
                                                                       simulation
unknown control outputs     none after the joint reset                 four-state reset check
sustained rate              2.00 updates per cycle in both runs of     testbench runs ``workload``
                            section 4.2                                and ``hot``
drain                       grant in 2 cycles, first update at the     bank testbench, apply
                            port within 6 (4 as built), credit loop    testbench run ``credit_loop``
                            at most 8 (6 as built)
==========================  =========================================  ===============================

Figures that rest on the SRAM's typical-only view are estimates. These are
the read access, the SRAM power, the IR drop and the slack of paths through
an SRAM. To cover the missing corners, the constraints derate the SRAM arcs
by 10% each way in place of the 5% OCV of other cells.

12 Release 1.4 Configuration Guard
==================================

Release 1.4 makes the hardware enforce the procedure for changing the
hashing and the descriptors (Serin-RUO Interface, section 5.2). It is built
by a metal-only ECO on the routed top of release 1.3, from the spare cells
of section 8.6. The partitions, the outline, the ports, the budgets, the
clocks and the limits are those of release 1.3.

12.1 Function
-------------

While CTRL.drain_all is 1, the ingress is closed. ``rx_ready`` is low from
the first core edge after the edge at which the CTRL write takes effect
(the ``axi_clk_out`` edge at which ``s_axi_bvalid`` rises), so exactly one
more beat can be taken, in that core cycle. A beat already in the skid
buffer is still taken in, as after an MBIST start. The drain of all buckets
then empties the engine, and STATUS.idle is reached while a sender keeps
offering beats. Clearing CTRL.drain_all raises ``rx_ready`` at the first
core edge after the write takes effect, unless a reset, an MBIST run or a
full skid buffer holds it low.

A write to RANGE_SHIFT with WSTRB[0] = 1, or to KDT_CONFIG(k), is a
configuration write. The guard is open while CTRL.drain_all and STATUS.idle
are both 1. A configuration write performed while the guard is closed is
refused. It gets SLVERR, RANGE_SHIFT keeps its value, and no descriptor is
committed. Both flags are sampled once, at the ``axi_clk_out`` edge at
which the write is performed, and that one sample decides both the
response and the effect. STATUS.idle alone would not do, because it lags
the ingress by a cycle and a beat accepted just before the write would be
hashed with the old shift while the next beat takes the new one. With
drain_all set no beat can enter after the one taken at the first core edge,
and a write cannot be performed until the idle flag has fallen for it. A
RANGE_SHIFT write with WSTRB[0] = 0 changes nothing and gets OKAY, as in
release 1.3. Writes to the shadow base, CTRL, AGE_LIMIT, LOW_WATER and
MBIST_CTRL, and every read, behave as in release 1.3.

Edges below are counted as in the interface (Serin-RUO Interface, section
6), where core edge 0 is the first rising edge of ``clk`` at which the reset
pin is seen at its new level. The guard meets resets and MBIST as follows.

=====================================  ===========================================================
Case                                   Outcome
=====================================  ===========================================================
boot and every core reset              CTRL.drain_all is 0 after a joint reset, so every
                                       configuration write is refused until software sets it.
                                       After a core reset STATUS.idle rises at core edge 30 with
                                       no traffic, so a write performed at edge 31 or later can
                                       be accepted. Software sets CTRL.drain_all, polls
                                       STATUS.idle and then writes. The descriptor table holds
                                       unknown values after power-up, so the sender must still be
                                       held after a joint reset until every descriptor in use is
                                       committed, as in release 1.3.
AXI reset alone                        CTRL.drain_all returns to 0, which opens the ingress, and
                                       RANGE_SHIFT returns to 0 under traffic as in release 1.3.
                                       Configuration writes are refused until software sets
                                       CTRL.drain_all again.
core reset alone                       CTRL.drain_all is kept, so an ingress closed by it stays
                                       closed after the reset. A configuration write in flight is
                                       performed at the first ``axi_clk_out`` edge after the
                                       handshake, and its outcome follows the idle flag at that
                                       edge. The reset clears the flag at core edge 5, so a write
                                       performed at edge 5 or earlier can be accepted and one at
                                       edge 6 or later is refused. Response and effect agree,
                                       except that a KDT_CONFIG commit performed at core edges 3
                                       to 5 is answered OKAY and can be lost, as in release 1.3,
                                       because it reaches the descriptor table after the core
                                       reset has taken hold. Release 1.5 refuses it (section 13).
MBIST start while drain_all is 1       the run proceeds as in release 1.3. At its end ``rx_ready``
                                       stays low until CTRL.drain_all is cleared.
drain_all cleared during a run         the ingress stays closed until the run ends, and
                                       configuration writes are refused from then on
configuration write during a run       accepted only with CTRL.drain_all = 1. The sequencer tests
                                       only after its idle wait, and STATUS.idle stays 1 to the end
                                       of the run (in all 2,587 busy cycles of a run on an idle
                                       engine), so such a write in the test phase is accepted.
=====================================  ===========================================================

12.2 Change Sites
-----------------

The change is made on release 1.3's routed top. Synthesis spread the
register decode over the north strip and the centre channel, so the change
touches four sites. Each site is found by query, and the nets that it
needs are identified by Liberty-function simulation of their cones against
the registers that they depend on. The table gives each site, its anchor
cell in release 1.3's layout, and the existing nets that the change taps.

====  ==========================  ===================  ==========================================
Site  Purpose                     Anchor (um)          Existing nets tapped
====  ==========================  ===================  ==========================================
S1    ingress close               ``rx_ready`` flop    next state of ``rx_ready``, QN of
                                  (29.3, 92.6)         ``ctrl_drain_all`` (84.4, 83.7)
G     guard open                  STATUS.idle flop     QN of ``idle``, QN of ``ctrl_drain_all``
                                  (112.9, 82.1)
S2    RANGE_SHIFT load            load enable AO21     RANGE_SHIFT decode, write enable with
                                  (82.9, 83.4)         byte 0
S3    KDT_CONFIG commit           decode AND2          write enable with the KDT_CONFIG decode
                                  (150.8, 122.3)       (feeds the commit flop and the 17 field
                                                       loads 130 um to the north-east)
S4    write response              ``s_axi_bresp[1]``   next state of ``s_axi_bresp[1]``,
                                  flop (33.0, 132.3)   synchronized AXI reset
====  ==========================  ===================  ==========================================

The gates of each site follow. Both flags of the guard come from flops
whose only output is QN, so one NOR2 near the idle flop makes the open
signal.

====  ===========================================  =====  =====  ====  ====  ===  ===
Site  Logic                                        AND2   OR2    NAND  NOR2  INV  BUF
====  ===========================================  =====  =====  ====  ====  ===  ===
S1    next ``rx_ready`` AND NOT drain_all          1                              2
G     open = NOR(QN idle, QN drain_all)                                1          1
S2    decode AND open into the load enable;        1             1     1
      refused = NOR(NAND(enable, decode), open)
S3    decode AND open to the commit and field      1                   1     1    1
      loads; refused = NOR(NOT decode, open)
S4    SLVERR = old OR ((refused S2 OR refused S3)  1      2
      AND reset released)
all                                                4      2      1     3     1    5
====  ===========================================  =====  =====  ====  ====  ===  ===

A site uses the free spare of each function in the group nearest its
anchor. An existing net whose new loads lie more than 25 um from its driver
is tapped through a spare buffer beside the driver, so that its old loads
keep their slew. A net whose loads lie more than 60 um from its driver gets
a spare buffer, from the group that splits the run most evenly without a
detour of more than a tenth, or from the driver's own group where no group
lies on the way. This gives one tap and four repeaters. The drain_all QN,
an SDFHx1 output that already has two loads, is tapped at g23 for S1
(78 um on, split at g22) and for G (27 um). The open signal runs to S3
(73 um, split at g25), the S2 refused term to S4 (112 um, split at g21),
and the S3 refused term to S4 (125 um over ``u_bank0``, driven from g34,
since no group lies on the way). With release 1.3's groups (section 8.6)
the choice is as follows.

=====  ===================  =========================================  ==============
Group  Centre (um)          Spares used                                Serves
=====  ===================  =========================================  ==============
g11    (26.8, 93.5)         AND2                                       S1
g22    (68.1, 82.6)         BUF                                        S1 repeater
g24    (121.7, 82.6)        NOR2                                       G
g23    (94.9, 82.6)         AND2, NAND2, NOR2, BUF                     S2, drain_all tap
g21    (41.3, 82.6)         BUF                                        S2 repeater
g25    (148.5, 82.6)        BUF                                        G to S3
g34    (152.0, 125.3)       AND2, INV, NOR2, BUF                       S3
g15    (26.8, 125.3)        OR2, AND2                                  S4
g17    (26.8, 141.0)        OR2                                        S4
=====  ===================  =========================================  ==============

Every site has at least two groups within 30 um of its anchor: S1 six
(nearest g11 at 3.3 um), G two (g24 at 9.3 um, g23 at 18.6 um), S2 two
(g23 at 12.7 um, g22 at 15.7 um), S3 two (g34 at 4.2 um, g33 at 24.7 um)
and S4 three (g15 at 13.2 um, g17 at 14.8 um). The change uses 16 of the
top's 273 spares in 9 of its 39 groups, and no spare of a partition. The
XOR2s and the second group of each site are left for a later fix of this
change.

12.3 Layers
-----------

A spare's input is cut from its tie by removing the tie net's wires and
vias and rerouting the tie net to the pins that remain. Every changed net
is routed again on M2 to M7, the top's signal layers, with the wires of
every other net held in place. The new V1 cuts land on the cells' M1 pins,
and their landing pads lie inside the pin shapes, so the M1 mask is meant to
stay as it is. The ECO therefore changes V1 to M7. V7, M8, V8 and M9, the
base layers and the partitions' layouts stay as they are, and no cell is
added, removed, moved or resized. The hand-off compares each level's GDS of
release 1.4 with release 1.3's layer by layer, which shows whether the M1
mask is unchanged.

12.4 Paths
----------

The change adds the following paths. All are timed as in release 1.3 with
no new constraint, in every mode at both corners. A path from ``core_clk``
to the divided clock, or back, has one core period for setup and is checked
for hold at the same edge.

===================================  ===============================  ============================
Path                                 Cells added on the path          Clocks
===================================  ===============================  ============================
``ctrl_drain_all`` to ``rx_ready``   BUF, BUF, AND2                   divided to core
``idle`` and ``ctrl_drain_all`` to   (BUF), NOR2, AND2, AO21 and      core to divided, divided to
RANGE_SHIFT                          load buffers                     divided
``idle`` and ``ctrl_drain_all`` to   NOR2, BUF, AND2 and the          core to divided, divided to
the KDT commit and fields            existing 130 um buffer chain     divided
``idle`` and ``ctrl_drain_all`` to   NOR2, BUF, NOR2, BUF, OR2,       core to divided, divided to
``s_axi_bresp[1]``                   AND2, OR2                        divided
write decode to ``s_axi_bresp[1]``   NAND2 or INV, NOR2, BUF, OR2,    divided to divided
                                     AND2, OR2
synchronized AXI reset to            AND2, OR2                        core to divided
``s_axi_bresp[1]``
next state of ``rx_ready``           AND2 before the D pin            core to core
write decode to the KDT commit       AND2 in the chain                divided to divided
===================================  ===============================  ============================

No hold buffer may be added. The paths between the two clocks are checked
for hold at the same edge, so they hold only while the added cells and
wire outlast the skew between the trees. If one misses hold, spares of the
groups on its way that are still free are put in series with it, since the
buffers there are used: an XOR2 with one input left on its tie passes its
other input, and the inverters of two groups (g21, g22 and g23 each keep
one) form a pair.

13 Release 1.5 Reset Guard
==========================

Release 1.5 closes a gap that releases 1.3 and 1.4 leave at a core reset.
A KDT_CONFIG or MBIST_CTRL write performed while the core reset is being
taken can be answered OKAY and still be lost, because its effect reaches
the core domain only after the reset has taken hold (Serin-RUO Interface,
section 6, as of release 1.4). The rule that no port accepts a transfer
while the logic behind it is in reset applies to those writes too. Release
1.5 is built by a second metal-only ECO, on release 1.4's routed top, from
spares that release 1.4 left free. The partitions, the outline, the ports,
the budgets, the clocks and the limits are those of release 1.4.

13.1 Function
-------------

A core write is a KDT_CONFIG(k) write or an MBIST_CTRL write with bit 0
set. These are the only writes whose effect is made in the core domain.
The other registers are held in the AXI domain and copied into the core
domain in every core cycle, so a write to them takes effect whatever the
state of the core reset.

A core write performed while the core reset is pending is refused. It gets
SLVERR, no descriptor is committed, no MBIST run is started, and the
release 1.4 rules do not change its outcome. Edges are counted as in the
interface (Serin-RUO Interface, section 6). Core edge 0 of a reset is the
first rising edge of ``clk`` at which the pin is seen low. The pending flag
of the core reset synchronizer (section 5.3) rises after core edge 2 and
falls after core edge 11 counted from the pin's rise, and the flag is
sampled at the ``axi_clk_out`` edge at which the write is performed. Scan
mode holds the flag low.

Only the response is changed. A core write performed at edge 3 or later
loses its effect to the reset itself, as in release 1.4, so the commit and
the start need no gate of their own, and the response now agrees with that
loss.

The two ends of the window follow from the paths into the core domain.

=====================  ================================  ====================================
Write performed at     Response                          Effect
=====================  ================================  ====================================
core edge 2 or         OKAY, or SLVERR under the         a KDT_CONFIG commit reaches the
earlier                release 1.4 guard                 descriptor table at core edge P + 3
                                                         at the latest (edge 5), and the table
                                                         has no reset, so it is kept. An MBIST
                                                         start reaches the sequencer at edge
                                                         P + 2 (edge 4 at the latest), the
                                                         run starts and the reset ends it at
                                                         edge 5, as any run in flight.
core edge 3 or later   SLVERR                            none
of the reset
readys open again      as outside a reset                as outside a reset
after the reset
=====================  ================================  ====================================

Here P is the core edge at which the write is performed. A commit
performed at edge P drives ``kdt_we`` from edge P + 2, and a start reaches
the sequencer at edge P + 2. Both are flops of the core domain, which the
reset clears from edge 5 until core edge 12 after the pin rises, so every
core write performed from edge 3 to edge 10 after the rise loses its
effect. A write is
performed at the ``axi_clk_out`` edge after its second handshake, and the
last handshake before the readys close is at the first ``axi_clk_out``
edge at or after core edge 3. A write whose handshakes both come before
that edge is therefore performed at core edge 6 at the latest, which lies
in the window for every reset of the minimum length. No write can be
performed later in the reset, because the readys stay closed until after
core edge 13 after the rise. A write that has only its address or only its
data when the readys close waits, and is performed after the readys open
again, when the core domain has left the reset. The outcome does not
depend on the phase of ``axi_clk_out``.

An MBIST start performed at edge 2 or earlier leaves nothing to see after
the reset, since the reset clears STATUS and MBIST_FAIL. It counts as
taken because the sequencer received it, and the interface states it that
way. A core write in a joint reset is refused by the same rule, counted
from the core pin, and its response can be lost with the AXI domain's
reset or still be given, depending on the order of the pins. A core write
performed before the core pin is seen can take effect with its OKAY lost,
when ``axi_rst_n`` came first. In an AXI reset alone the
core domain is not reset, and a core write performed before the AXI
domain's readys close still takes effect, possibly without a response,
because the AXI master is reset with the block. RANGE_SHIFT, CTRL.drain_all
and the release 1.4 guard keep their behaviour, and an MBIST run is as in
release 1.4.

13.2 Change Sites
-----------------

The change is made on release 1.4's routed top. It touches two sites,
each found by query, with the nets that it taps identified by
Liberty-function simulation of the cones of the changed registers.

====  ===========================  ======================  ==========================================
Site  Purpose                      Anchor (um)             Existing nets tapped
====  ===========================  ======================  ==========================================
R     core reset pending           AO21 (146.8, 85.5)      complement of the core reset's pending
                                                           flag, the only net of that function
                                                           driven from the synchronizer's flops
W     response                     KDT_CONFIG write AND2   the KDT_CONFIG write before the 1.4
                                   (151.0, 122.4)          guard, the MBIST start write at the copy
                                                           of its buffer chain nearest the gate,
                                                           release 1.4's refused KDT term
====  ===========================  ======================  ==========================================

With ``pending_n`` the complement of the pending flag, the response takes
one more term, made of four gates.

===========================================================  ====  ====  ===
Logic                                                        AND2  OR2   INV
===========================================================  ====  ====  ===
core write = KDT write OR start write                              1
pending = NOT ``pending_n``                                              1
core refused = core write AND pending                        1
refused = 1.4 refused KDT term OR core refused, into the           1
1.4 driver to the response flop
all                                                          1     2     1
===========================================================  ====  ====  ===

The next state of ``mbist_request``, which is the start write, holds the
synchronized AXI reset from a flop on ``core_clk``, and its decode runs
east to the AND5 at (208.3, 85.5) that applies the reset and back. It
reaches the response late, so site W takes the copy of that chain nearest
its gates, 8.9 um away, and puts the first three gates in one group. The
refused term joins release 1.4's refused KDT term ahead of the buffer in
g34 that drives it over ``u_bank0`` to the response site, so the response
path of release 1.4 (section 12.2) carries it, with its qualification by
the released AXI reset, and no new net crosses the bank.

Spares are taken by the rules of section 12.2: the free spare of each
function in the group nearest the site's anchor, a tap buffer where new
loads lie more than 25 um from the driver of an existing net that keeps
its old loads, and a repeater where loads lie more than 60 um from the
driver. The OR2 beside release 1.4's driver is taken first, then the other
gates next to the KDT_CONFIG write. A spare that release 1.4 used is never
taken. The new loads of ``pending_n`` lie 19 um from its driver, so it
needs no tap. With the spares left free by release 1.4 the choice is as
follows (centres from the layout).

=====  ===================  ================================  ======================
Group  Centre (um)          Spares used                       Serves
=====  ===================  ================================  ======================
g33    (152.0, 98.8)        OR2, INV, AND2                    core refused term
g34    (152.0, 125.3)       OR2                               into the 1.4 driver
=====  ===================  ================================  ======================

The change uses 4 of the 257 spares that release 1.4 left free, in 2
groups, and no spare of a partition. After it, 253 spares of the top are
free, and every group keeps its XOR2.

13.3 Layers
-----------

As in release 1.4 (section 12.3), spare inputs are cut from their ties, the
changed nets are routed again on M2 to M7 with every other wire held, and
no cell is added, removed, moved or resized. V7, M8, V8 and M9, the base
layers and the partitions' layouts stay as they are. The hand-off lists
the masks that differ from release 1.4 and from release 1.3 for each
level.

13.4 Paths
----------

The change adds the following paths. All are timed in every mode at both
corners like any other data path, with no new constraint, exception or
multicycle. A path from ``core_clk`` to the divided clock has one core
period for setup and is checked for hold at the same edge.

==================================  ===================================  ================
Path                                Spares on the path                   Clocks
==================================  ===================================  ================
core reset synchronizer to          INV, AND2, OR2, then release 1.4's   core to divided
``s_axi_bresp[1]``                  BUF, OR2, AND2, OR2
AXI reset synchronizer to           OR2, AND2, OR2, then release 1.4's   core to divided
``s_axi_bresp[1]``                  BUF, OR2, AND2, OR2
write decode to                     OR2, AND2, OR2, then release 1.4's   divided to
``s_axi_bresp[1]``                  BUF, OR2, AND2, OR2                  divided
==================================  ===================================  ================

The AO21 that drives ``pending_n`` also reads ``scan_mode``, so the
change adds paths from that port. Every mode's constraints hold
``scan_mode`` by case analysis (section 5.4), so they are constant in
every mode. The flow's constraints for all modes at once leave it free,
so the ECO's timing step times each mode with that mode's own constraints.

No hold buffer may be added, as in release 1.4. A path that misses hold
takes free spares of the groups on its way in series, by the rule of
section 12.4.
