.. ---------------------------------------------------------------------------
.. drc_whole_die.rst
.. Attempts at a DRC of the whole top die
.. ---------------------------------------------------------------------------

======================================
Attempts at a DRC of the Whole Top Die
======================================

1. Runs
=======

The platform's KLayout deck was run beside the other work on the GDS of
the top of run ``top_08_outline``, with the partitions' layouts merged in.
The last three runs read a copy of the GDS that kept only the layers from
V0 up. The following table gives each run and how far it got.

.. table:: Whole-die runs

   =====================================  =========  ======================================
   Run                                    Threads    Outcome
   =====================================  =========  ======================================
   whole deck, flat, as the flow runs it  1          stopped after 43 minutes at deck line
                                                     186 of 561 (ACTIVE rules)
   whole deck in tiles of 40 um with      6 set,     stopped after 11 minutes at deck line
   2 um borders, apply engine alone       1.2 used   186
   metal and via layers only, in tiles    6 set,     stopped after 10 minutes at deck line
                                          1 used     262
   metal and via layers only, flat        2          stopped after 110 minutes at deck line
                                                     322 (M3.S.6)
   metal and via layers only, in 8        8 runs of  seven strips finished in 25 to 35
   vertical strips of 41.4 um with 2 um   1 each     minutes with markers in 26 rules, not
   margins                                           judged. The eighth stopped at deck
                                                     line 328
   =====================================  =========  ======================================

2. Result
=========

No run judged the whole die. The project no longer makes these runs,
because the sign-off command's DRC is the project's DRC.
