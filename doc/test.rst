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

Every flop of the engine is a scan flop (``SDFHx1``) on one of 66 chains.
A chain never leaves its level except through ports, so each partition's
chains run straight from the top's ``scan_in`` ports to its own and back to
the top's ``scan_out`` ports. The chains are allocated to the top ports as
follows.

===================  ===============================  =================
Top port bits        Chains                           Level
===================  ===============================  =================
``scan_*[9:0]``      ``u_bank0`` chains 0 to 9        ``ruo_bank``
``scan_*[19:10]``    ``u_bank1`` chains 0 to 9        ``ruo_bank``
``scan_*[29:20]``    ``u_bank2`` chains 0 to 9        ``ruo_bank``
``scan_*[39:30]``    ``u_bank3`` chains 0 to 9        ``ruo_bank``
``scan_*[57:40]``    ``u_apply`` chains 0 to 17       ``ruo_apply``
``scan_*[65:58]``    top chains 0 to 7                ``ruo_top``
===================  ===============================  =================

Top bit ``n`` of a partition's slice connects to bit ``n`` minus the slice's
lowest bit of the partition's ``scan_in`` and ``scan_out`` (for example
``scan_in[12]`` is ``u_bank1.scan_in[2]``). A chain holds at most 400 flops.
The exact length of every chain is given by the flow's stitching report for
each level, and the tester patterns are built from that report.

``SDFHx1`` has only an inverted output, and the flow stitches each chain
from QN to the next scan input. Every flop therefore inverts the bit it
passes on. A bit shifted in on ``scan_in`` leaves ``scan_out`` inverted when
the chain has an odd number of flops.

1.2 Shift and Capture
---------------------

Scan runs with ``clk`` at 200 MHz (``scan_clk``, 5.0 ns). Every port is
applied and measured with a 2.5 ns budget against ``clk``.

* ``scan_mode`` is 1 for the whole scan test. It holds both internal resets
  inactive, so the reset pins have no effect while it is 1.
* ``scan_en`` is 1 during shift and 0 during capture. While it is 1, every
  clock gate passes every edge, including the divider's gate, so the AXI
  domain shifts on ``clk`` with the rest.
* During capture the clock gates follow their functional enables, and the
  AXI domain is clocked on every second edge of ``clk``.

After a scan test, ``scan_mode`` must return to 0 and both resets must be
asserted together before functional use.

1.3 Shift Check
---------------

The project's scan shift simulation (``make check-scan LEVEL=...``, Serin-RUO
Own Checks, section 3) runs on the stitched netlist of each level with
``scan_mode`` and ``scan_en`` at 1. It shifts 64 random bits through every
chain and takes the length of a chain from the first bit that leaves its
``scan_out``, and the polarity from that bit. A chain passes when every bit
then arrives in order with that polarity and the length is at most 400. A
``scan_out`` that no flop drives fails. The floorplan check also traces the
chains of the placed design and holds each to 400 flops and to its own
``scan_out``.

2 Memory BIST
=============

2.1 Tester Sequence
-------------------

The memory BIST runs in function at speed, with ``scan_mode`` and
``scan_en`` at 0 and ``clk`` at 937.5 MHz. The tester controls it through
the AXI4-Lite port, clocked by ``axi_clk_out``. The sequence is as follows.

1. Hold ``rst_n`` and ``axi_rst_n`` low together for at least 16 core cycles,
   then release both.
2. Write 0x00000001 to MBIST_CTRL (0x020). The response is OKAY.
3. Read STATUS (0x004) until bit 2 (mbist_done) is 1. Bit 1 (mbist_busy) is
   1 while the run is in progress.
4. Read STATUS once more and check bit 3 (mbist_pass).
5. Read MBIST_FAIL (0x024). Bit 8b + s set means that SRAM ``u_sram<s>`` of
   bank ``u_bank<b>`` failed.

The register accesses of a passing part are listed below.

==========  ===========  =========  ==============  =========================
Step        Access       Address    Data            Expected
==========  ===========  =========  ==============  =========================
2           write        0x020      0x00000001      OKAY
3           read, poll   0x004      bits [2:1]      01 (busy), then 10 (done)
4           read         0x004      bits [3:1]      110
5           read         0x024      all             0x00000000
==========  ===========  =========  ==============  =========================

Bit 0 of STATUS (idle) is not part of the result. The run takes under 5,000
core cycles (5.33 us) from the write to mbist_done. A tester that sees no
mbist_done after that time fails the part.

2.2 What the Run Covers
-----------------------

All 32 SRAMs are tested at once, eight per bank, with March C- on two
backgrounds (20 operations per word, 2,560 cycles). The algorithm, the
quiesce before the test and the clearing of the buckets after it are
described in the specification (Serin-RUO Specification, section 6). A
failing bit in any word of an SRAM sets its MBIST_FAIL bit. The run does not
locate the failing word.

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
(accepted less sent). The runs are listed below, with the seed where a run
takes one (``+seed=N``).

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
``+test=descriptor``      the words of an unused kernel written while others run, KDT
                          registers reading 0, then after a drain and idle an FP32-add
                          kernel rewritten as int32 OR at a new base and an add
                          rewritten as max, each atomic under the right descriptor
``+test=core_reset``      core reset in mid-traffic just after a read address is
                          taken, the read completing with its value, a write offered
                          during the reset accepted only after it, a beat taken soon
                          after the release, RW registers and descriptors kept
``+test=axi_reset``       AXI reset with a write address taken and its data held
                          back, the write lost, ingress running on, a read in the
                          first cycle after the release, registers and the shadow
                          back to their reset values
``+test=resets``, seed 3  16-cycle resets of four kinds (core alone, AXI alone, both,
                          AXI 4 cycles after core) at 8 offsets after a RANGE_SHIFT
                          write, the core copy of RANGE_SHIFT probed by lane, then each
                          kind from a random start state with traffic, backpressure
                          and a read in flight
``+test=backpressure``,   6,000 beats with ``mem*_ready`` 45%, ``rx_valid`` 80% and AXI
seed 5                    response ready 60% of cycles, no loss or duplication
``+test=aged``            a full bucket draining at its 16th update through window
                          evictions, 15 updates staying with ageing and low water off,
                          an age limit of 3 ticks, a low-water mark of 5, drain_all on
                          partly filled buckets, and ages saturating at 255
``+test=sweep``           20,000 beats that visit the 256 buckets in turn with an age
                          limit of 255, ``FIGURE sweep_updates_per_cycle`` of at least
                          2.00
``+test=errors``          SLVERR and no effect on unmapped addresses, writes to RO
                          registers ignored, strobes 0001, 1110 and 0000, field widths,
                          AW before W and W before AW, back-to-back accesses with slow
                          responses, and FP32 and integer corner operands of every
                          reduction against fixed expected values
========================  ============================================================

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
=========================  ============================================================

3.3 Other Checks
----------------

The project's own checks (Serin-RUO Own Checks) cover the rest. The
four-state reset check (``make check-xprop``) runs ``ruo_top`` from an
unknown state through a joint reset of 16 core cycles and traffic, and fails
on any unknown control output. The scan shift simulation of section 1.3 runs
on each level, and the floorplan check holds each placed level to its
utilization, pin sides, macro orientation, routing layers and chains. The
SLVT share, the channel widths and flat timing across both levels have a
script each. The sign-off command runs the three testbenches on the RTL and
on the netlists.
