.. ---------------------------------------------------------------------------
.. top_08_outline.rst
.. Top on the 55,000 um2 outline with a grid in every region
.. ---------------------------------------------------------------------------

==========================================================
Top on the 55,000 um2 Outline with a Grid in Every Region
==========================================================

1. Cause
========

The whole sign-off run of the first outline (353.16 x 176.58 um, run
``signoff_top``) failed three ways, and the die area was above the goal of
55,000 um2 that the limits now carry.

.. code-block:: text

   fail drop/VDD: 2.73 % (at most 1.5), 19.1 mV at hold6228 (349.1, 65.1)
   fail drop/VSS: 1.66 % (at most 1.5), 11.6 mV at u_bank2
   M7.W.2 73 markers, V6.S.1-2-3 591 markers, in 130 of 648 windows

The worst VDD drop lay in the 4.32 um east column. The M5 and M7 straps of
one rail reached it, but its VSS M6 straps were 0.6 um pieces beside the
apply engine and its cells hung on long M1 rails. The VSS drop lay at the
banks: the IR analysis takes a partition's current into each strap at the
partition's middle, and the current then ran along the 0.12 um bank straps
to stacks of four cut rows. The DRC markers were the M6 to M9 via stacks of
the apply engine's grid, whose M7 landings were up to 1.25 um wide against
the deck's 0.64 um, with cuts 34 nm apart where they met the core grid's
vias.

2. Fix
======

- Outline of 331.56 x 165.78 um (54,966 um2). The bank rows and the centre
  channel fill the core's height, so the north strip is gone. The control
  logic is placed by timing in the west column (34.8 um), the channels and
  the strips beside the apply engine, and the clock, reset and AXI4-Lite
  pins take the western quarter of the north edge, on M7.
- The east column is 8.1 um, like the channels, and the apply engine is
  centred on the centre channel, with strips of 7.56 and 8.1 um above and
  below it.
- One pitch of 5.4 um for the top's M5, M6 and M7 straps (M7 was 10.8 um),
  so that every region of 7.5 um or more holds a strap of each rail on each
  layer. The floorplan check now reports each region and fails one without
  straps.
- The M8 pitch is 6.112 um, so that 14 pitches separate the middles of the
  bank rows and a strap of each rail passes 1.5 um from every bank's middle.
- The apply engine's grid has M7 straps of its own, a pair centred on its
  middle, joined to its M6 straps with a cut pitch of 78 nm and to M8 with
  114 nm, in place of the M6 to M9 stacks.
- The feed points are the chip's bump grid, 50 um a rail, VDD at
  (3.28 + 50i, 20.39 + 50j) um and VSS 25 um further on, symmetric about the
  outline's centre, with points every 2 um along each M9 strap under a
  16 um pad (``make bumps``).
- The tree balance is measured after the tree is built: the top's
  registers against each partition's pin arrival plus the middle of its
  internal tree, with one BUFx12 ahead of each group more than 40 ps early.
  With the fixed buffer ahead of the top's registers the new tree put them
  120 ps after the apply engine, and the ``mem*_ready`` paths into it missed
  by 13 ps.
- The hold margin of the layout is 20 ps, since extraction took up to 11 ps
  from the port paths into the apply engine at the fast corner.
- The banks come from run ``bank_07_grant_straps``, with M5 straps of
  0.408 um.

3. Result
=========

The layout of commit aeae1ec was judged by the sign-off command's slack,
clock, electrical and IR checks, and a first pass of the new outline with
the older banks by its DRC check. The figures below are from those runs,
and the record of the whole sign-off run of the release gives the final
ones.

.. table:: Top before and after

   ======================== ==================== ====================
   Figure                   signoff_top          top_08_outline
   ======================== ==================== ====================
   die area                 62,361 um2           54,966 um2
   setup slack, sign-off    +54.5 ps             +43.8 ps
   hold slack, sign-off     +12.0 ps             +5.2 ps
   IR drop VDD              2.73%                0.57%
   IR drop VSS              1.66%                0.61%
   DRC markers judged       664 (130 windows)    0 (116 windows)
   top cell area            1,646 um2            1,725 um2
   ======================== ==================== ====================

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       21 of 21 items passed
   PASS  electrical   19 of 19 items passed
   ir: VDD 0.57 %, VSS 0.61 %, worst at the banks' middles (4.3 mV)

The worst drop is still at the banks, now 4.3 mV on VSS and 4.0 mV on VDD,
of which most lies inside the banks' straps. The M8 alignment alone had cut
it from 11.6 to 11.1 mV with the narrow straps, and the wide straps took it
to 4.3 mV.

Before the layout, the first pass of the new outline missed setup by 1.4 ps
on the path from ``axi_port_open`` to ``s_axi_arready``, which is given two
core cycles since commit 2cf744b.

4. Not checked
==============

The DRC check of the sign-off command draws 116 of the die's 578 windows.
The rest of the die was not checked by DRC on this layout (runs/drc_seeds.rst
gives the windows that further draws on the release layouts covered).
