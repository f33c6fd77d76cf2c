.. ---------------------------------------------------------------------------
.. top_09_scan_exit.rst
.. Reset assertions after a scan test
.. ---------------------------------------------------------------------------

==================================
Reset Assertions After a Scan Test
==================================

1. Cause
========

The test description lets any number of core cycles pass between the end
of a scan test (``scan_mode`` back to 0) and the joint reset that must
follow. Each ``ruo_reset_sync`` keeps sampling its pin and counting its
release stretch while ``scan_mode`` is 1, and masks only its outputs. A
pin that is low in the last capture cycles, or scan data left in these
flops, therefore asserts the internal reset once ``scan_mode`` falls, with
both pins high. ``axi_port_open`` then closes, and the RTL assertion
``gate_closes_in_reset``, which was disabled only while ``scan_mode`` was 1,
stopped the simulation. The ports are undefined in that window, and the
joint reset resets the AXI master, so the assertion was wrong there and the
logic was not.

2. Fix
======

Both assertions on ``axi_port_open`` are out of force from ``scan_mode``
rising until the joint reset after the scan test has ended (both pins seen
low together, then both pins and both internal resets high). The tracking
flops stand with the assertions in a block that synthesis does not read,
so the synthesized netlist of the patched RTL is equal byte for byte to the
one before, and the layout is release 1.5's. The change is part of the
current top's RTL patch, with the new bench case ``scan_exit`` in its bench
patch (Serin-RUO Test Description, section 3.5) and the planted fault
``scan_exit_check_early`` in the sign-off configuration. The comments of
the three constraint files of the top say where the assertions hold. The
top rebuilt from them gave the same DEF at every stage, byte for byte.

3. Runs
=======

Before the fix, the sign-off bench group on the patched bench failed in
``axi_reset`` at the first pass of the case. With a higher error limit the
assertion fired in every one of the eight passes, at the third core edge
after ``scan_mode`` fell, before the joint reset began.

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 126 s
         fail run/test=axi_reset: %Error: ruo_top.sv:466: Assertion failed in
         ruo_tb.dut.gate_closes_in_reset: axi_port_open closed while axi_rst_n was high

After the fix the function groups of ``ruo_top-reset_guard`` were run on
the working build (work run ``w16_top_fn1``, 8 cores, lock, design, bench,
gatesim, coverage, power, mutants and faults). All passed.

.. table:: Top's function groups before and after the scan exit case

   ============================== ==================== ====================
   Figure                         release 1.5          w16_top_fn1
   ============================== ==================== ====================
   bench runs passed              12 of 12             12 of 12
   simulation time of the runs    not recorded         27.0 s (limit 40 s)
   gate-level runs passed         24 of 24             24 of 24
   line / branch coverage         99.7% / not recorded 99.75% / 99.72%
   mutants caught, all / control  93.3% / 90%          93.3% / 90%
   planted faults caught          15 of 15             16 of 16
   MBIST cycles, sign-off bench   2,860                2,860
   ============================== ==================== ====================

The four mutant survivors are those of release 1.5 (runs/mutants_top.rst).
The new fault printed the assertion's message in the fault run.

.. code-block:: text

   faults scan_exit_check_early pass the command exited with 2 and printed
   'axi_port_open closed while axi_rst_n was high'

The power figure of this run (5.68 mW) counts only the top's own cells,
because the partitions' sign-off runs were not under ``build/signoff`` on
this machine. It does not compare with the release figure, which the next
release run gives.

4. Not Checked
==============

The case captures at 937.5 MHz from the functional state. No scan pattern
is loaded and none is unloaded, so this does not test the synchronizers
with arbitrary scan data, which the assertions' window covers by reasoning
alone.
