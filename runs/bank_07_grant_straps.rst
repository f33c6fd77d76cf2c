.. ---------------------------------------------------------------------------
.. bank_07_grant_straps.rst
.. Bank with the promoted grant and wide straps
.. ---------------------------------------------------------------------------

============================================
Bank with the Promoted Grant and Wide Straps
============================================

1. Change
=========

Two changes redo the bank from synthesis. The grant order promotes a due
bucket to the first class once its age saturates (commit a4afdf9), after a
review showed that an aged update could wait for as long as hot buckets kept
the full and near-full classes busy. The bank's M5 supply straps widen from
0.12 um to 0.408 um. At the top the IR analysis takes the bank's whole
current into each strap at the bank's middle, and on the first layout of
the new top outline (run ``top_08_outline``) the current pattern showed the
drop there.

.. code-block:: text

   M5 strap at x = 69.528 um, VSS, around the bank's middle (y = 125.426 um)
     123.895 to 125.426 um   0.78 mA   (to the M8 stack 1.5 um below)
     125.426 to 130.007 um   0.41 mA   (to the M8 stack 4.6 um above)

At 3.86 ohm/um on the 0.12 um strap the lower stretch alone holds 4.6 mV,
and the stack of four cut rows about 5 mV more, of the 11.1 mV (1.58%) that
the top read at the bank. A strap of 0.408 um, the widest of the layer's
allowed widths below its 0.48 um limit, takes a third of that resistance and
gives each stack three columns of cuts. It takes about 16% of the bank's M5
tracks.

2. Result
=========

The bank was laid out again at commit a4afdf9 with the wide straps. Its
first whole sign-off run passed every check except the record of its
figures, which the change moved. After the collar select of commit 1bf8133
added two case-analysis exceptions, a whole run with ``--record`` gave
SIGNOFF PASS and renewed the figures.

.. code-block:: text

   SIGNOFF PASS ruo_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Bank before and after

   ======================== ============== ==============
   Figure                   bank_06_hold   bank_07
   ======================== ============== ==============
   synthesized cells        15,528         14,871
   placed cells             19,862         18,936
   setup slack, sign-off    +30.4 ps       +30.3 ps
   hold slack, sign-off     +9.0 ps        +15.3 ps
   IR drop, own run         0.19%          0.17%
   mutants caught           29 of 30       29 of 30
   age_bound worst wait     not run        5,058 cycles
   ======================== ============== ==============

Synthesis maps the changed RTL to 14,871 cells, where the unchanged RTL
gave 15,536 in a trial synthesis of the same version, so the fall comes
from the different mapping of the pointer logic, and fewer repair buffers
follow it.

3. Not checked
==============

The bank's sign-off DRC ran on 36 of its 96 windows. The drain latency on
the new bank netlist is in the own checks of the release run.
