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

Every flop of the engine is a scan flop (``SDFHx1``) on one of 62 chains.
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
``scan_*[55:40]``    ``u_apply`` chains 0 to 15       ``ruo_apply``
``scan_*[61:56]``    top chains 0 to 5                ``ruo_top``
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

The project's scan shift simulation runs on the stitched netlist of each
level. It loads a pattern through every chain with ``scan_mode`` and
``scan_en`` at 1, and compares what leaves each ``scan_out`` with the
pattern, inverted as section 1.1 describes, after as many cycles as the
chain's length from the stitching report. A chain that is missing, too long
or broken fails the check.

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
written from the specification. On every run it checks each atomic against
its key's updates (Serin-RUO Interface, section 3.2), the lane, the address
and the opcode, and it checks the counters against the traffic. It runs as
follows.

======================  ============================================================
Run                     Checks
======================  ============================================================
``+test=workload``      sustained rate of 2.00 updates per cycle on the mixed
                        workload (``FIGURE updates_per_cycle``), ``rx_ready`` never
                        low in the window
``+test=hot``           the same rate with one FP32-add vertex per bucket
``+test=mbist``         MBIST with partly filled buckets, a beat in the last cycle
                        before the start and traffic offered during the run, every
                        update delivered, pass, ``FIGURE mbist_cycles`` under 5,000
``+test=descriptor``    descriptor rewritten after a drain and idle, base words
                        written while the kernel is unused, old and new descriptors
                        applied correctly
``+test=core_reset``    core reset in mid-traffic, outputs quiet and ``rx_ready``
                        low during it, an AXI read in flight completes, an access in
                        the first cycle after
``+test=axi_reset``     AXI reset in mid-traffic and mid-transfer, registers back to
                        their reset values, traffic continues, an access in the
                        first cycle after
``+test=resets``        both resets at 16 core cycles, alone and together,
                        ``axi_rst_n`` 4 cycles after ``rst_n``, at every cycle
                        offset of a register transfer, from a random start, and no
                        two rising edges of ``axi_clk_out`` closer than 2 core
                        periods
``+test=backpressure``  random ``mem0_ready`` and ``mem1_ready``, no loss or
                        duplication, valid and data held while not ready
``+test=aged``          drain of full, aged and low-water buckets, drain_all and
                        idle
``+test=sweep``         traffic that visits all 256 buckets in turn at two updates
                        per cycle, rate of 2.00
``+test=errors``        SLVERR on unmapped addresses, write strobes, AW before W and
                        W before AW, back-to-back accesses, FP32 NaN, zero and
                        subnormal operands of min, max and add
======================  ============================================================

3.2 Partition Testbenches
-------------------------

The bank testbench drives one ``ruo_bank`` from a model of the top and a
lane, and checks that every update leaves exactly once, in bucket order, in
whole buckets ending with ``drn_last``. Its runs are ``+test=random``,
``latency`` (first update at the port within the bound after a grant),
``credits`` (credits withheld at random), ``full_rate`` (full buckets in a
row, one update per cycle with the lane popping every cycle), ``conflict``
(two writes to one SRAM in a cycle), ``age``, ``low_water``, ``bist``
(``bist_done``, no failure, then ``bist_clear`` empties every bucket) and
``reset`` (reset in mid-traffic and an access in the first cycle after).

The apply testbench drives ``ruo_apply`` from four bank models that respect
the credits, and checks every atomic against a window model with
bit-exact reductions. It covers the window hazards of the design review
(DR-2), a hot vertex with one pop per cycle, 32 pops in 32 cycles across a
bank switch, egress backpressure, a descriptor write between buckets, every
reduction with corner operands, and a reset in mid-traffic.

3.3 Other Checks
----------------

A four-state simulation of ``ruo_top`` checks that no control output is
unknown once the joint reset has ended. The scan shift simulation of section
1.3 runs on each level. Every testbench also runs on the synthesized and the
routed netlists.
