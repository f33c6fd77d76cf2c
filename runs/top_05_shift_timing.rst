.. ---------------------------------------------------------------------------
.. top_05_shift_timing.rst
.. Sign-off groups and shift timing of the routed top
.. ---------------------------------------------------------------------------

===================================================
Sign-off Groups and Shift Timing of the Routed Top
===================================================

1. Result
=========

The sign-off command was run on the final DEF for slack, electrical rules,
placement, macros, the power grid, routing and clocks. Six groups passed.
Slack failed in mode shift only, on two causes.

.. code-block:: text

   fail output_setup/shift/SS: -0.099896 ns (at least 0), clk to axi_clk_out
   fail hold/shift/SS: -0.025033 ns (at least 0), rst_n to u_core_reset.u_sync.first_stage$_DFF_P_/D
   fail hold/shift/FF: -0.019057 ns (at least 0), rst_n to u_core_reset.u_sync.first_stage$_DFF_P_/D; 40 of 5703 endpoints miss

2. Cause
========

The layout is repaired against one constraint file, in which the resets
have no hold check and the AXI inputs are timed against axi_clk_out. In
shift both are timed on the scan clock from the registers' mean arrival, and
the synchronizers' first stages and the AXI registers are clocked up to
25 ps later than that mean.

The shift constraints timed axi_clk_out as a data output. Its falling edge
came through the whole register clock tree and missed the strobe by 100 ps.
Feeding the port buffer from the divider's gate, ahead of the tree, cured
that but made the rising edge 59 ps too early for the output hold check.
The two checks leave no window for a clock with half a period high, once
the uncertainty is taken off.

3. Fix
======

The layout constraints now carry the shift hold checks on the resets and
the AXI inputs, and the repair gave each reset 3 buffers. A first version
set the reset delays with -add_delay, so the delay read before the tree
(from the clock edge, with no reference pin) stayed beside the one read
after it, and the repair put 25 buffers (980 ps) on each reset. The shift
constraints declare axi_clk_out a generated clock at its pin, as function
mode does, so the tester does not strobe it. The port buffer was returned to
the tree. The constraint groups (sdc, constrained, exceptions) pass with the
new file.

The following table gives the sign-off slack of each run, the worst over
the three corners. Mode mbist reads the same as func.

.. table:: Sign-off slack before and after

   =============================== ========= ========= ========= =========
   Run                             func      func hold shift     shift
                                   setup     (ps)      setup     hold
                                   (ps)                (ps)      (ps)
   =============================== ========= ========= ========= =========
   before                          +62.6     +10.6     -99.9     -25.0
   port buffer at the gate         +39.0     +10.8     +4.8      -58.6
   generated clock, hold checks    +34.1     +10.7     +1777.6   +10.7
   =============================== ========= ========= ========= =========

The last two rows were timed with newer partition views than their layouts
were built with. The worst setup path of the last runs from mem1_ready into
u_apply, whose new view asks for a longer setup at the pin.
