.. ---------------------------------------------------------------------------
.. top_10_reset_pins.rst
.. Reset pin effects measured for the documents
.. ---------------------------------------------------------------------------

============================================
Reset Pin Effects Measured for the Documents
============================================

1. Cause
========

Two statements about the reset pins were found false, while the design
meets the requirements in both. The reset table of the interface gave the
rise of ``rx_ready`` after an AXI reset alone at core edge 7 or 8, but
those are the edges of the first beat, as the rest of that section counts
them. The test description said that the reset pins have no effect while
``scan_mode`` is 1. The reset synchronizers sample their pins in scan mode
too, and the divider takes the joint reset from the synchronized pins with
no ``scan_mode`` term (Serin-RUO Specification, section 5.2). Both pins low
together in capture therefore force ``div_phase`` to 0 as the end of a
joint reset does, and ``scan_mode`` still holds both internal resets
inactive.

2. Run
======

A short simulation of the top's RTL with both ECO patches applied (the
patched copy that ``make eco-src`` writes) measured both effects again. Its
bench was written for this check and is not kept in the repository. It
drove the pins as follows, with ``mem0_ready`` and ``mem1_ready`` high.

* AXI reset alone: joint reset, CTRL.drain_all set, ``rx_valid`` held high,
  then ``axi_rst_n`` low for 16 core cycles, started in each phase of
  ``axi_clk_out``. Core edge 0 is the first edge that sees the pin low.
* Scan capture: joint reset, idle engine, then ``scan_mode`` 1 and
  ``scan_en`` 0, both pins (or ``rst_n`` alone) low at cycle 6 for 16 to 19
  cycles, with the interval between ``axi_clk_out`` rising edges recorded.

The table gives the results.

.. table:: Reset pin effects on the patched RTL

   =================================  ==============  ===========  =====================
   Case                               ``rx_ready``    First beat   Divider
   =================================  ==============  ===========  =====================
   AXI reset, ``axi_clk_out`` high    edge 6          edge 7       running
   AXI reset, ``axi_clk_out`` low     edge 7          edge 8       running
   both pins low 16 or 18 cycles      not measured    -            phase forced to 0
   both pins low 17 or 19 cycles      not measured    -            forced, one 3-cycle
                                                                   AXI period
   ``rst_n`` alone low                not measured    -            unchanged
   =================================  ==============  ===========  =====================

The first two rows are the AXI reset alone and the rest are in scan
capture, where the ingress was not observed. Which lengths give the long
AXI period depends on the phase in which the pins fall. No internal reset
was asserted in any capture case. Before the change the interface gave edge 7
or 8 as the rise of ``rx_ready``, and the test description gave the pins no
effect in scan mode.

3. Change
=========

The ``rx_ready`` cell of the reset table (Serin-RUO Interface, section 6)
now gives the edges of the first beat. The test description's pin table
and capture step (Serin-RUO Test Description, section 1.2) say that the
internal resets are held inactive and that both pins low together clear
the divider phase. No design, constraint or check file changed, and no
layout run was made.
