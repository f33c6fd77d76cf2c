.. ---------------------------------------------------------------------------
.. design_review.rst
.. Findings of the plan reviews
.. ---------------------------------------------------------------------------

=========================
Serin-RUO Design Review
=========================

1 Scope
=======

The plan of the engine was reviewed against the requirements before design
work began, by working concrete cases through it step by step and
recomputing its budgets. Only faults that could be shown with a failing case
were recorded. The plan was corrected, and the corrected plan was reviewed a
second time. This document is kept as the result of both reviews. Each row
gives the failing case, its severity, the fix now in the specification
(Serin-RUO Specification) and the test or run that covers it.

Test names of the form ``+test=NAME`` are runs of the top-level testbench.
A name after "bank bench" or "apply bench" is a run (``+test=NAME``) of the
partition testbench of ``ruo_bank`` or ``ruo_apply``. The runs and the
project's own checks are described in the test description (Serin-RUO Test
Description, section 3).

2 First Review
==============

The first review found the following ten faults.

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 26 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A lane pops updates 0 to 7 of a 16-update bucket in cycles 0 to 7.
       With the credit loop counted from the credit leaving the lane and set
       at 8 cycles, update 8 can be popped only in cycle 9. Every bucket takes
       17 cycles and the engine reaches 1.88 updates per cycle (1.68 at a
       10-cycle loop).
     - high
     - The loop is counted from a pop to the first pop of the update its
       credit released, with a limit of 8 cycles and a budget of 6.
     - bank bench ``full_rate``, apply bench ``credit_loop`` and ``hot``,
       ``+test=workload``
   * - DR-2
     - The window holds K1 to K8 with K1 oldest. K1 hits in cycle t, and K9
       misses in t+1 and evicts K1's entry in t+2, as K1's write-back lands.
       K1's atomic leaves without its operand. Two back-to-back updates to a
       new key take two entries.
     - high
     - An entry with a hit in flight is busy and is never the victim or
       flushed. The key match also covers allocations and evictions in the
       pipeline.
     - apply bench ``window``, with (K1..K8, K1, K9), (K1..K8, K9, K1) and
       (K, K) mid-bucket and at a bucket end for int32 and FP32 add,
       ``+test=workload``
   * - DR-3
     - A bucket of 16 FP32 adds to one vertex waits one cycle per update for
       the two-stage adder. The bucket takes about 31 cycles and the engine
       falls to about 1.03 updates per cycle.
     - high
     - Each entry keeps two FP32 partial sums, used in turn, and adds them
       at eviction.
     - ``+test=hot``, apply bench ``hot``
   * - DR-4
     - Lane 0 serves bank 1 for 16 cycles while bank 0 grants buckets C and D
       (8 updates, all its credits) and then E. E's first update reaches the
       port about 10 cycles after its grant.
     - medium
     - The arbiter grants only while the bank holds a credit (refined by
       R2-4).
     - bank bench ``credits`` and ``latency``, which check the next update
       within 6 cycles of a credit (8 with a new grant)
   * - DR-5
     - A divider reset with the core domain either stops ``axi_clk_out``
       during a core reset, so an AXI read accepted then never completes, or
       runs it at 937.5 MHz. With ``axi_rst_n`` asserted 4 cycles after
       ``rst_n``, a synchronizer on the stopped clock never sees its reset.
     - high
     - Both resets are synchronized on ``core_clk``, the divider runs
       through every reset (refined by R2-3), and the AXI slave accepts
       nothing while either domain is in reset.
     - ``+test=core_reset``, ``+test=axi_reset``, ``+test=resets``,
       four-state reset check
   * - DR-6
     - Bucket 5 holds 3 updates when MBIST starts. March C- leaves a pattern
       in every word while the pointers stay. When bucket 5 ages, three
       pattern words drain as updates. An update arriving during MBIST is
       lost.
     - high
     - A start closes the ingress, drains every bucket and waits for idle
       before switching the collars. The pointers are cleared before the
       ingress opens again.
     - ``+test=mbist``
   * - DR-7
     - ``scan_en`` held at 0 in func and mbist and at 1 in shift keeps one
       value in every mode. With the clock gates' test enable held at 1, no
       edge is timed through them, gated registers get no shift hold repair
       and hold fails at FF.
     - high
     - Only ``scan_mode`` is held in shift. ``scan_en`` is a timed scan
       input with the 2.5 ns budget.
     - sign-off timing in mode shift, hold at FF
   * - DR-8
     - Kernel 2 (FP32 add) is rewritten as int32 OR at a new base in three
       32-bit writes. The next hit is ORed into the FP32 value and sent to
       the new array, and between the base writes atomics go to a torn
       address.
     - medium
     - Descriptors are written through a shadow that one write commits, and
       change only while the engine is idle.
     - ``+test=descriptor``, apply bench ``descriptor``
   * - DR-9
     - Flops were costed at 0.29 um2 (``DFFHQNx1``) instead of 0.3645 um2
       (``SDFHx1``). The apply engine's 4,700 flops of storage gave 77% on the
       planned 30 x 145 um core against a target of 62%.
     - high
     - Scan-flop area throughout, with the apply engine sized from its
       storage (39 x 146 um) and the outline at 326 x 163 um, then set from
       the first synthesis.
     - floorplan check of the placed level's utilization
   * - DR-10
     - With ungated SRAM clocks each SRAM draws about 5.2 mW at 937.5 MHz, so
       the grid is judged at 165 mW of SRAM power instead of 48 mW. The 2%
       IR budget had no split between levels.
     - medium
     - SRAM read and write clocks are gated by their enables, the IR run adds
       1.5 mW per SRAM, and the budget is 1.5% top and 0.5% per partition.
     - sign-off power on ``ruo_bank``, then sign-off IR at each level

3 Second Review
===============

The second review of the corrected plan found the following five faults.

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 26 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Buckets drain only when full or aged. Traffic that visits the 256
       buckets in turn fills them all together, the lanes stand idle until
       then, and afterwards almost every beat waits for its bucket. The rate
       falls to about 1.08 updates per cycle.
     - high
     - When no bucket of a bank is eligible otherwise, every bucket with at
       least LOW_WATER updates (4) is eligible.
     - ``+test=sweep``, ``+test=aged``, bank bench ``low_water``
   * - R2-2
     - The idle condition looked only at buckets, lane buffers, windows and
       egress. A beat accepted in the last cycle before an MBIST start was
       still in the ingress or a bank FIFO when idle was reported, and March
       C- destroyed it.
     - high
     - Idle covers every stage, FIFO and pipeline and the credit counters,
       and must hold for 16 consecutive cycles.
     - ``+test=mbist``, with traffic offered up to the start and during
       the run
   * - R2-3
     - With the divider gate held open during a joint reset, ``axi_clk_out``
       ran at the core rate on paths timed at 2.133 ns.
     - high
     - The divider phase toggles through every reset and is forced to 0 once
       as the joint reset ends, which can only lengthen a phase.
     - ``+test=resets``, and the spacing of ``axi_clk_out`` edges checked
       in every top-level run
   * - R2-4
     - A bank that read ahead into an output queue could spend its credits on
       an earlier bucket, so a held credit did not bound the first update of
       the next grant to 6 cycles.
     - medium
     - A new grant needs a credit that no granted update has claimed. The
       drain must be idle with a credit, or the last read of the current
       bucket must issue with two credits. The bank has no output queue.
     - bank bench ``credits`` and ``latency``
   * - R2-5
     - FP32 min and max of a NaN and of +0 and -0 were left open, so the
       value in memory could depend on whether two updates met in the
       window.
     - medium
     - FP32 min and max are minimumNumber and maximumNumber of IEEE
       754-2019, with -0 below +0 and NaNs made canonical.
     - ``+test=errors``, apply bench ``corners``

4 Review of the Changed Plan
============================

The plan changed after the second review: 66 scan chains, a three-entry
egress skid buffer, hits on flush-pending window entries, descriptors
without reset, the low-water drain rule, the divider forced at the end of a
joint reset, the unclaimed-credit grant rule, the idle rule and hand-placed
clock gates. The changed plan was reviewed once more against the
requirements alone. The review found the following four faults. It found
the other changes sound.

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 26 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The apply engine holds about 6,540 flops, but the floorplan was still
       sized from 5,200. At 6,540 flops the planned 39 x 146 um core is 68%
       full against the 62% target, and a core wide enough for 62% leaves no
       channel inside the planned 326 um outline.
     - high
     - The apply engine is sized from its synthesized netlist (6,537
       flops) at a core of 44.28 x 145.8 um and 61.7% starting
       utilization. The outline of 353.16 x 176.58 um keeps the 2:1 ratio,
       with channels of 8.1 um (section 8 of the specification).
     - floorplan check on the placed apply engine, channel check on the
       top
   * - R3-2
     - With drain-all set and one update in bucket 5, the back-to-back grant
       rule could grant bucket 5 again in the cycle of its only read, while
       its count still showed 1. The second drain would read a stale slot as
       a phantom update.
     - high
     - A bucket is never eligible while it is granted or being drained, and
       its count falls as each read issues.
     - bank bench ``buckets`` (drain-all on a bucket of four updates gives
       one run and no second grant while the bucket is read). The
       single-update case with low water 1 has no run of its own yet.
   * - R3-3
     - The apply engine's idle definition named the lane buffers, pipeline,
       window and skid buffer but not the egress stages and output register,
       so an atomic held by ``mem0_ready`` low could leave ``stat_idle`` set.
     - medium
     - ``stat_idle`` requires every atomic between issue and handshake to
       have left, output register included.
     - ``+test=backpressure`` (``STATUS.idle`` stays low while atomics wait
       at a held egress)
   * - R3-4
     - A key can still be flush-pending when its bucket is drained again
       after a bucket of the other bank, not only when one bucket drains
       twice in a row. A checker that follows the narrower wording would
       reject a correct run.
     - low
     - The specification states that a run continues whenever its key is
       still pending when its bucket is drained again.
     - apply bench ``window`` (bucket A of 8 keys, a bucket of the other
       bank, bucket A again: 17 updates, 13 atomics, runs across both
       drains accepted). The top-level checker accepts runs of any length.

5 Review of the Reset Gate
==========================

A four-state simulation of the netlists left the AXI handshake outputs
unknown inside the stretched reset, because the divider phase is unknown
until a joint reset ends. The plan therefore gained ``axi_port_open``, a flop
on ``core_clk`` that holds the five handshake outputs low through an AXI
reset, and the exact cycles at which the readys close and reopen. The
changed clock and reset plan was reviewed against the requirements alone.
The review found no high fault and the following seven.

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 26 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - A KDT_CONFIG or MBIST_CTRL write whose handshake is the last before a
       reset takes effect or is lost depending on the phase of
       ``axi_clk_out``, and in an AXI reset it can take effect without a
       response, while the interface called it lost.
     - medium
     - No logic change. The interface states that such a write can take
       effect or be lost, and that software repeats it after the reset.
     - none; the outcome is stated as either
   * - R4-2
     - The row for the last handshake before a reset did not hold for B and
       R, which continue through a core reset and can complete one edge
       later in an AXI reset.
     - low
     - The interface gives AW, W and AR a row, B and R their own, and names
       the pin of each.
     - ``+test=axi_reset``, ``+test=core_reset``
   * - R4-3
     - In one phase the gate opens one core cycle before the slave's flops
       leave reset, against the wording that it opens no earlier.
     - low
     - Reworded: the gate opens while the slave's flops still hold their
       reset values. The RTL assertion ``gate_opens_while_low`` checks it.
     - every top-level run (the assertion)
   * - R4-4
     - The interface said every output except ``axi_clk_out`` is driven by a
       flop. The five handshake outputs now pass an AND gate and can pulse
       between ``axi_clk_out`` edges.
     - low
     - The interface says so and that they are valid only at
       ``axi_clk_out`` rising edges.
     - none needed
   * - R4-5
     - The internal reset of a 16-cycle pulse lasts 21 core cycles at the
       worst alignment, not the stated 23, and the AXI domain sees ten
       edges, not more than ten.
     - low
     - The specification states 21 cycles and at least ten edges.
     - ``+test=resets`` at the minimum length
   * - R4-6
     - The time at which the core domain takes the RW register values after
       a reset is given only as a few core cycles.
     - low
     - Not changed. The registers are read by software, which waits for
       the readys.
     - none
   * - R4-7
     - The duty cycle of ``axi_clk_out`` was not stated. It is high for
       533 ps, not half its period.
     - low
     - The interface states the high and low times.
     - none needed

The review also worked the path from ``axi_port_open`` to the pins, which
has about 185 ps at the slow corner in one core cycle. The layout missed it
by 1.4 ps (runs/top_08.rst), so the path has a two-cycle exception, proven
by the assertions ``gate_closes_in_reset`` and ``gate_opens_while_low``.
Both assertions were seen to fail on changed RTL: a gate that also closes in
a core reset, and a gate that opens eight cycles late.

6 Review of the Grant Order
===========================

The bank's grant order (full buckets, then near-full ones under the
low-water rule, then due buckets, then the other low-water buckets) was
added after the third review. It was reviewed once against the requirements
and the specification alone, with the case of a hot bucket beside an aged
one as the first to work. The review found three faults.

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 26 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5-1
     - Two hot buckets of one bank, fed in batches of 16, are full or
       refilled at every arbitration, so the full class never empties and a
       bucket holding one aged update is never granted. With one hot
       bucket and a slow lane the same holds. The update never drains while
       the traffic lasts.
     - high
     - A due or drain-all bucket whose age has saturated at 255 joins the
       full buckets, so the rotation reaches it within 63 other grants. The
       specification bounds an update's time in a bank at
       T*A + B*S/r + k + 7 cycles (5,111 at r = 1 with an empty FIFO). One
       class of full and due buckets, as the review proposed, lost rate at
       some age limits and failed the bank bench's ``buckets`` run.
     - bank bench ``age_bound`` (24 cases, worst 5,058 cycles against
       6,135; 18 cases failed before the fix)
   * - R5-2
     - Two updates of one beat to a bucket at count 15 could both be
       written, the second over the oldest update.
     - medium
     - None needed in the RTL: the younger update is checked against the
       count after the older one's write and waits at count 15. The
       specification now states the rule.
     - bank bench ``conflict`` (head at slots 5 and 0), seen to fail on an
       RTL copy without the rule
   * - R5-3
     - The drain-all procedure waits for STATUS.idle, which never comes
       while the sender keeps sending.
     - low
     - The interface states that the sender stops before software waits
       for idle.
     - none needed

7 Review of the Release 1.2 ECO
===============================

The plan of the ECO that makes reduction code 7 the unsigned minimum (the
change, the cells it touches in each lane, placement, routing, timing and
the frozen scope) was reviewed once, against the requirements and the
specification alone. The first version of the ECO script had already been
run on the layout when the review took place, so the fixes below were made
to that script afterwards (ECO of the Unsigned Minimum, section 4). The
review found the following eight faults and risks.

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 26 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - A sign reaches the compare through an inverter (the operand
       register has QN only) or the accumulator select. If both the
       inverter and the compare gate behind it got an XOR, the sign would be
       inverted twice: code 7 with accumulator 0x00000001 and operand
       0x80000000 would write 0x80000000.
     - medium
     - A gate whose output is itself a sign passes it on and gets no XOR,
       so every path inverts a sign once. The script did so already; the
       plan now states it.
     - the ECO's check of the partial0 inputs; sign-off equiv and rtl;
       apply bench ``unsigned_min`` (pair 1, 0x80000000)
   * - ECO-2
     - The check in the script takes its code-7 reference from the
       unpatched netlist at code 1. Bit 31 of a signed minimum equals
       a[31] | b[31], and logic built that way would be copied into the
       reference: accumulator 5 and operand 0x80000000 would give
       0x80000005 in both.
     - medium
     - None in the script. Its check is a screen, and the proof is the
       sign-off command's equivalence of the ECO's netlist with the patched
       RTL and with its synthesis.
     - sign-off equiv and rtl; apply bench ``unsigned_min``
   * - ECO-3
     - A gate that reads a sign could also feed the partial0 inputs by
       another path than the compare, such as the data of the result mux,
       and would then change a value bit while the code is 7.
     - medium
     - A sign-reading gate is changed in place only when every load of its
       output lies in the compare's cone; otherwise the compare takes a
       copy (one more copy in lane 1, 26 cells in all).
     - the ECO's check; sign-off equiv and rtl
   * - ECO-4
     - On 128 random vectors a compare of bits 31:16 alone agrees with the
       whole compare with a probability of 0.998, so it could be taken for
       the compare.
     - low
     - The vectors hold every ordered pair of the corner values, equal
       values, and pairs that agree above bit k and differ below it for
       every k. The compares found are the same nets as before.
     - the ECO's log of the compare nets of each lane
   * - ECO-5
     - The 212 fill cells removed around the new cells could count as
       removed cells in the frozen placement and the ECO's goals.
     - medium
     - None needed: the sign-off command counts no fill cell (cells
       removed 0, cells moved 0).
     - sign-off frozen and goals of the apply engine's ECO configuration
   * - ECO-6
     - The whole-engine netlist simulation must use the patched reference.
       Kernel 9 keeps an add opcode while its window takes the unsigned
       minimum, so memory would add where the window takes the minimum.
       No code-7 run named operand values.
     - medium
     - The own checks of release 1.2 run the patched top bench on the
       netlists. Kernel 9 has an unsigned-minimum opcode in the patched
       bench. The apply bench's ``unsigned_min`` run holds the corner pairs
       and one-bit pairs. The mutant ``<=`` in place of ``<`` is equivalent.
     - netlist simulation of release 1.2; apply bench ``unsigned_min``;
       sign-off mutants
   * - ECO-7
     - The new cells have no manufacturing test of their own: "code is 7"
       stuck at 0 makes code 7 a signed minimum, and the scan shift, MBIST
       and the benches on a fault-free netlist still pass.
     - low
     - None. As for every other cell, the project runs no fault
       simulation; the test description says so.
     - none (Serin-RUO Test Description, section 4)
   * - ECO-8
     - The router may move neighbouring wires, and a clock or port net
       among them would change latency unseen by the frozen clock tree,
       which checks cells, places and sinks.
     - low
     - The ECO's DEF was compared with release 1.1's: 37 existing nets
       changed, none of them a clock net.
     - the ECO record's net comparison; flat hold at FF

8 Review of the Spare-Cell Plan
===============================

The spare-cell plan of release 1.3 (Serin-RUO Specification, section 8.6:
the mix of a group, tie-offs, the placement rule, naming and protection)
was reviewed once, against the requirements and the frozen floorplan,
before any layout script changed. The review rebuilt the rectangles from
the rows of the release 1.2 floorplans, set out the groups by the rule and
measured every placed cell of the release 1.2 layouts against them. It found
the following seven faults, and the plan was changed as the table gives.

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 26 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - Each tie cell and its net had one name (``spare_g7_tie0``). The
       written netlist then declares a wire and an instance of that name,
       which the simulators and the synthesis front end reject, so every
       netlist simulation would stop.
     - high
     - The tie nets are named ``spare_gN_tieK_net``.
     - floorplan check (no net named like a cell, seen failing on a bad
       input); sign-off gatesim and the whole-engine netlist simulation of
       release 1.3
   * - SP-2
     - The soft blockages of the bank's SRAM placement cover the four pin
       channels, so a rule that reads them as keep-outs leaves the 580
       cells placed there (tie cells, hold and clock buffers, clock gates)
       up to 51.3 um from a group.
     - medium
     - The keep-out is the 1 um row cut around each macro. The soft
       blockages only steer global placement, and the pin channels keep
       their 8 groups.
     - floorplan check, reach rule on the placed and final bank
   * - SP-3
     - The top's rows beside ``u_apply`` and in the east column held 556
       hold buffers and 4 clock buffers, up to 81.9 um from a group. The
       plan did not say what a repeater is.
     - medium
     - A repeater is a buffer, inverter or hold delay cell, clock buffers
       included. Only repeaters in those two areas are left out, and any
       other cell there must meet the rule. The first top layout with
       spares had three flops in the channel, up to 50.8 um from a group,
       so a soft placement blockage now keeps the top's own logic out of
       it.
     - floorplan check on the final top
   * - SP-4
     - The rule set three groups in the strip south of ``u_apply``, which
       held no standard cell.
     - low
     - The strip's rows end at the east banks, so it holds no cell and no
       group. The top has 39 groups. (A hard placement blockage, tried
       first, left the tap cells of those rows under it, which the
       legalizer's check rejects.)
     - floorplan check on the final top (group count)
   * - SP-5
     - The top's spares came to 3.2% of its 1,567 um2 of cells, over the
       aim of 1% to 2%, because its group held 83 sites.
     - low
     - The top's group holds seven gates and a tie cell in 49 sites
       (0.71 um2), 1.8% of the top's cells.
     - floorplan check figures of the top (runs/spare_cells.rst)
   * - SP-6
     - Three figures were wrong. The top's block area, the SLVT rise
       (0.7 points, not 0.8), and the reach bound, which left out the snap
       to the row and the site (up to 0.16 um), so 18 + 2 um could reach
       20.16 um.
     - low
     - The figures are corrected, and the grid bound is 17.8 um.
     - floorplan check, worst reach of every level
   * - SP-7
     - The plan called global placement the first timing-driven stage,
       but the floorplan stage already repairs setup on the synthesized
       netlist.
     - low
     - The plan says that the groups come after that repair, which only
       resizes and removes buffers, and before the first stage that
       places cells by timing.
     - specification, section 8.6

9 Review of the Configuration Guard ECO
=======================================

The plan of release 1.4 (Serin-RUO Specification, section 12, and the
interface sections on registers, configuration against traffic, MBIST and
resets) was reviewed once, against the requirements and the plan alone,
before any ECO script or patch was committed. The review worked boot
sequences, each reset alone and in mid-traffic, the MBIST cases, the new
paths at both corners and the spare choice through release 1.3's RTL and
routed top. It found the faults G-1 to G-7, and the plan was changed as
the table gives. The patched testbench, written later from the
specification, found G-8 and G-9 in the documents. The bench cases named
below run as parts of released runs (Serin-RUO Test Description, section
3.1).

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 26 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - The guard sampled STATUS.idle alone, which lags the ingress by a
       cycle, and nothing closed the ingress while drain_all was 0. A beat
       accepted one core cycle before a RANGE_SHIFT write performed with
       idle still 1 is hashed with the old shift, the next beat with the
       new one, so atomics of one key can leave out of order.
     - medium
     - A configuration write is accepted only while CTRL.drain_all and
       STATUS.idle are both 1. One NOR2 of the two QN outputs replaces the
       planned inverter, with the same gate count.
     - bench cases ``config_refused`` and ``drain_close``; the ECO's own
       check of the edited cones; sign-off ``equiv`` and ``rtl``
   * - G-2
     - With a sender that keeps offering beats after a joint reset, five
       beats enter before software can set drain_all, while the
       descriptors are still unknown, and a boot rule of polling
       STATUS.idle never ends with drain_all at 0.
     - medium
     - The boot sequence is written out: set drain_all, poll STATUS.idle,
       configure, clear drain_all. The sender is still held after a joint
       reset until every descriptor in use is committed, as in release
       1.3. A reset value of 1 for drain_all was not taken, since it would
       change every release 1.3 boot sequence.
     - bench case ``config_after_reset``; interface, section 6
   * - G-3
     - An AXI reset alone returns RANGE_SHIFT to 0 under traffic, outside
       the guard, and the order of atomics of keys in flight becomes
       undefined.
     - medium
     - The outcome is stated for every release, and software runs the
       procedure again after such a reset. Keeping RANGE_SHIFT through an
       AXI reset alone is beyond a metal change of this size.
     - interface, section 5.2
   * - G-4
     - The reset section still said that an AXI reset alone leaves
       ``rx_ready`` alone (it opens an ingress closed by drain_all) and that
       a write in flight at a core reset takes effect (a configuration write
       can now be refused, by the phase of ``axi_clk_out``). It counted
       edges two ways, and a fixed wait of 32 cycles cannot be applied by
       software.
     - medium
     - Both outcomes are stated, every edge is counted from edge 0 at the
       first edge that sees the pin, and software polls STATUS.idle.
     - bench case ``config_after_reset`` and run ``axi_reset``
   * - G-5
     - The handshake sections still listed the release 1.3 reasons for a
       low ``rx_ready`` and said that a mapped address always gives OKAY.
     - low
     - drain_all and the refused configuration write are added there.
     - bench response checks on every mapped address
   * - G-6
     - The plan named the drain_all path as the one new hold check between
       the clocks, but the guard, the reset term and the refused terms add
       more, and the fallback buffers that it named were already used.
     - low
     - Every new path is listed with its clocks, and the fallback names
       the spares that stay free (XOR2 with one input on its tie, pairs of
       inverters).
     - ECO timing report through every used spare at both corners; sign-off
       ``slack`` in all three modes
   * - G-7
     - The repeater rule as written (the group nearest the middle of a net)
       did not give the plan's choices, and left the 125 um refused net of
       S3 without a repeater on its way.
     - low
     - The rule is written as the script applies it. The 125 um net is
       driven by a BUFx4 from its own group, since no group lies over
       ``u_bank0``.
     - sign-off ``electrical`` (slew, capacitance) on the changed nets
   * - G-8
     - The documents said that a core reset clears STATUS.idle at core
       edge 4. The flag falls at edge 5, so a configuration write in
       flight at the reset and performed at edge 5 is still accepted (run
       ``resets``, seed 3, a RANGE_SHIFT write at edge 866 with edge 0 at
       861 answered OKAY).
     - low
     - The specification and the interface give edge 5, and the bench
       expects a write performed at edge 5 to be accepted and one at edge
       6 to be refused. The design is unchanged.
     - bench case ``config_after_reset`` (edges 1 to 6), run ``resets``
   * - G-9
     - The specification said that response and effect of a configuration
       write at a core reset always agree. A KDT_CONFIG commit performed at
       core edges 3 to 5 is answered OKAY and lost, because it reaches the
       descriptor table after the reset has taken hold (run ``resets``
       without the rewrite, atomics of the old descriptor). Release 1.3
       behaves alike.
     - low
     - The specification and the interface state the loss, and software
       repeats the commit after a core reset, as it already must for a
       commit in the last two cycles before the readys close. Closing the
       guard on the pending core reset would take more spares and another
       ECO pass, for a case that software already handles.
     - bench case ``config_after_reset`` (commits rewritten after the
       reset and checked by later atomics), run ``resets``

G-9 is fixed in release 1.5 by the reset guard (section 10, and
Serin-RUO Specification, section 13), which refuses such a commit with
SLVERR. The bench cases of section 10 cover it.

10 Review of the Reset Guard ECO
================================

The plan of release 1.5 (Serin-RUO Specification, section 13, and the
interface sections on the AXI4-Lite port, registers, MBIST and resets)
was reviewed once, against the requirements and the plan alone, before any
ECO script or patch was committed. The review worked a core reset alone
and a joint reset at every core edge from two before the pin is seen to the
readys closing, in both phases of ``axi_clk_out``, with a KDT_CONFIG
commit, a RANGE_SHIFT write and an MBIST start in flight, the end of the
reset, scan mode, the spare choice through release 1.4's routed top, and
the new paths timed on release 1.4's layout with the plan's connections
made in a scratch copy. It found the faults RG-1 to RG-7, and the plan was
changed as the table gives. The cases that it worked with no fault are
the edge table of the interface, section 6.

The reviewed plan also gated the KDT commit and the MBIST start with the
pending flag. Working its own edge table afterwards showed those gates to
be redundant: a core write performed from core edge 3 reaches ``kdt_we``
or the sequencer at edge 5 or later, while the reset clears them, and no
write can be performed after edge 6 until the readys open again after the
reset. The gates were left out, which saves four spares and keeps a gate
off release 1.4's tightest guard path, so the ECO changes the response
alone. The bench checks the effect at every edge, so a commit or start
that survived the reset would fail it.

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 26 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RG-1
     - The core write term took the next state of ``mbist_request``, which
       holds the synchronized AXI reset from a ``core_clk`` flop, so the
       path into ``s_axi_bresp[1]`` is core to divided with one core
       period, not divided to divided as listed. Its decode runs east to
       the AND5 at (208.3, 85.5) and back, arriving 350 ps before the
       required time, and with the planned NOR2 in g33, the 53 um to a NOR2
       in g35 and back to g34, the slack estimated with placement
       parasitics fell from +173.7 ps to -5.7 ps in ``func`` at SS.
     - high
     - No exact reset-free copy of the start decode exists (the AND3
       before the AND5 decodes only part of the address). Site W now takes
       the copy of the chain nearest its gates, 8.9 um away, and puts its
       OR2, INV and AND2 in one group (g33), with the OR2 into release
       1.4's driver in g34. The paths are listed with their clocks.
     - ECO timing step in ``func`` and ``mbist`` at both corners; sign-off
       ``slack``; flat timing
   * - RG-2
     - The tapped ``pending_n`` comes from an AO21 that also reads
       ``scan_mode``, so the change adds paths from that port. The flow's
       constraints for all modes leave ``scan_mode`` free as a core input,
       and there the path to the KDT fields was estimated at -264 ps.
     - medium
     - Every mode's constraints hold ``scan_mode`` by case analysis, so
       the paths are constant in each mode. The ECO's timing step now
       times each mode with its own constraints, for both ECOs.
     - ECO timing step per mode; sign-off ``slack`` and ``constrained``
   * - RG-3
     - The interface's AXI4-Lite rules named only the refused configuration
       write as a mapped address with SLVERR, and the reset text said that
       every transfer in flight at a core reset completes with its normal
       response. An MBIST start performed at core edge 3 gets SLVERR.
     - low
     - Both texts name the refused core write.
     - interface, sections 2.2 and 6; bench MBIST start sweep
   * - RG-4
     - A start performed at edge 3 during an MBIST run had two outcomes in
       the interface, OKAY by the busy rule and SLVERR by the new rule. The
       hardware gives SLVERR.
     - low
     - The MBIST section says that the refusal holds during a run too.
     - interface, section 5.3; bench MBIST start sweep during a run
   * - RG-5
     - With the last handshakes at edge 4, a write is performed at edge 6,
       in the third row of the interface's edge table, while the text said
       that every write in flight falls in the first two.
     - low
     - The text says one of the three rows.
     - bench sweep, last handshake at edge 4
   * - RG-6
     - The plan said that in a joint reset a refused core write loses its
       response. With ``axi_rst_n`` seen 10 core cycles after ``rst_n``, a
       write performed at edge 5 gets SLVERR, taken by the master before
       the AXI domain's handshake outputs close at edge 15. With
       ``axi_rst_n`` first, a core write in the first row takes effect with
       its OKAY lost.
     - low
     - The specification and the interface state both orders: the rows
       count from the core pin, and the response can be lost or still be
       given.
     - bench joint reset sweep in both orders
   * - RG-7
     - The group centres of the plan differed from the layout's by about
       0.3 um, and on the layout's positions g33 and g35 were equally near
       the KDT commit site, so the choice depended on an order the plan
       did not state.
     - low
     - Centres from the layout, and the order of the sites (R, W, K, M)
       is stated. The ECO prints every spare it takes with its position.
     - ECO log against the specification's table

