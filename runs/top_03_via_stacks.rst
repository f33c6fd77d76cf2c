.. ---------------------------------------------------------------------------
.. top_03_via_stacks.rst
.. Via stacks cut to four rows
.. ---------------------------------------------------------------------------

===========================
Via Stacks Cut to Four Rows
===========================

1. Result
=========

With the stacks into the partitions cut to four rows or columns of vias,
global routing ended without overflow, detailed routing closed with no
fault, and timing improved slightly.

.. code-block:: text

   Total          4342569        225002            5.18%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

2. Power Grid
=============

The grid analysis with the estimated MBIST power of First Pass of the Top
Through the Final Stage (section 2) then read 1.21 % on VDD and 3.33 % on
VSS, against the specification's 1.5 % for the top. The VSS drop was worst
at u_apply. VDD has four rows of bumps over the block and a column right
over the apply engine (x = 325 um), and VSS only three rows, in the columns
at the engine's two edges (x = 300 and 350 um). With each pair straddling a
multiple of 6.25 um, every pad covered two straps of its rail. The next run
is recorded in VSS Straps Centred on the Bumps.
