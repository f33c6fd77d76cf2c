.. ---------------------------------------------------------------------------
.. drc_whole_die.rst
.. Attempts at a DRC of the whole top die
.. ---------------------------------------------------------------------------

======================================
Attempts at a DRC of the Whole Top Die
======================================

1. Coverage of the sign-off DRC
===============================

The sign-off command's DRC cuts the die into windows of 10 um and runs the
platform's KLayout deck on a draw of them, weighted to the windows that
hold the most signal wires: 36 or a fifth, whichever is more. On the top of
run ``top_08_outline`` it drew 116 of the die's 578 windows (20%), and on
the bank 36 of 96. A window with few top wires, over the middle of a
partition, is seldom drawn, so further seeds would add little of the die.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2206 s
           note: the deck ran on 116 of the die's 578 windows; --seed draws others
           note: 121284 markers lie in 15 rules that stock blocks break too, and are not judged

2. Attempts
===========

Four runs of the platform's deck (``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``)
were made beside the other work, on the GDS of that layout with the
partitions' layouts merged in.

.. table:: Whole-die runs

   =====================================  =========  ======================================
   Run                                    Threads    Reached
   =====================================  =========  ======================================
   whole deck, flat, as the flow runs it  1          deck line 186 of 561 (ACTIVE rules)
                                                     after 43 minutes, stopped
   whole deck in tiles of 40 um with      6 set,     deck line 186 after 11 minutes on the
   2 um borders, apply engine alone       1.2 used   apply engine alone, stopped
   metal and via layers only, in tiles    6 set,     deck line 262 after 10 minutes,
                                          1 used     stopped
   metal and via layers only, flat        2          deck line 322 (M3.S.6) after 110
                                                     minutes, stopped
   metal and via layers only, cut into    8 runs of  seven strips finished in 25 to 35
   8 vertical strips of 41.4 um with      1 each     minutes, the eighth (the apply
   2 um margins, run side by side                    engine's) reached deck line 328
   =====================================  =========  ======================================

The last three runs keep the layers from V0 up (``checks/metal_layers.py``),
so the device and local interconnect rules, which see only the kit's cells,
find empty layers. The strips were cut from that copy with KLayout's clip,
which is hierarchical, and each strip was run flat.

The seven finished strips reported markers in 26 rules. Those of the V0
rules (43,941 of V0.AUX.1-2 alone) mark the copy, since V0 must land on the
local interconnect that the copy leaves out. The others, among them width
and area rules of M1 to M3 and V1 that the sign-off windows never met, were
not judged in the session: some of their markers are given in the
coordinates of the clipped subcells, not of the die, so they could not be
placed in their strips, told apart from the clip edges at the margins, or
matched to the sign-off run's rules that the kit's cells break.

3. Result
=========

No DRC deck has judged the whole top die. The sign-off command's DRC passes
on the 116 windows it draws, and the strip run finished seven of its eight
strips, but its markers were not judged. The check stays open in
``signoff/pending`` as ``drc_whole_die``. The next attempt runs the strips
on the full layer set, with the deck's report read in die coordinates and
the margins and the sign-off run's stock rules taken out.
