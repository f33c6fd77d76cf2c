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
                                                     minutes, still running at the end of
                                                     the session
   =====================================  =========  ======================================

The last two runs keep the layers from V0 up (``checks/metal_layers.py``), so
the device and local interconnect rules, which see only the kit's cells,
find empty layers. The flat one's V0, M1 and M2 rules finished over the whole die, the
layers on which the layout's own cells and wires are densest. Their marker
counts were not read, because the deck writes its report only at the end.

3. Result
=========

No DRC deck covered the whole top die in this session. The whole-die check
stays open in ``signoff/pending`` as ``drc_whole_die``. A run of the metal
and via rules in tiles on more cores, or on the top without its partitions'
interiors (which their own runs judge), is the next attempt.
