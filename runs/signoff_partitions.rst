.. ---------------------------------------------------------------------------
.. signoff_partitions.rst
.. Whole sign-off runs of the two partitions
.. ---------------------------------------------------------------------------

=======================================
Whole Sign-off Runs of the Partitions
=======================================

1. Result
=========

The sign-off command ran whole on ``ruo_bank`` and ``ruo_apply`` with the
final layouts of runs ``bank_06_hold`` and ``apply_02_hold`` (layout commit
43dd113, benches of commit 6c3b9e9). Both ended in SIGNOFF PASS, in every
mode (func, mbist, shift) at the slow and fast corners. The runs were made
with ``--record``, which wrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS ruo_bank: 27 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record
   SIGNOFF PASS ruo_apply: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

The following table gives the main figures of the two runs.

.. table:: Sign-off figures of the partitions

   ============================ ============ ============
   Figure                       ruo_bank     ruo_apply
   ============================ ============ ============
   setup slack (ps)             +30.4        +18.8
   hold slack (ps)              +9.0         +14.4
   placed cells                 19,862       27,783
   cells after synthesis        15,528       20,086
   cell area (um2)              2,784.2      4,711.7
   die area (um2)               8,682.8      6,839.3
   final utilization (%)        61.2         73.6
   IR drop (%, limit 0.5)       0.19         0.19
   power (mW)                   17.4         5.9
   SRAM power in it (mW)        15.2         0
   clock skew (ps)              42           29
   clock slew at typical (ps)   28.0         24.8
   port skew (ps)               23.5         15.4
   mutants caught (%)           93.3         96.7
   control mutants caught (%)   95           100
   lines / branches (%)         99.2 / 98.9  100 / 100
   router violations            0            0
   ============================ ============ ============

2. Earlier Attempt
==================

A first whole run of the bank failed in three places, and each was mended
before the run above.

* ``structure``: ``scan_mode`` is unread in the bank, which has no test mux
  of its own. It is now listed under ``[[allow]]`` with that reason.
* ``power`` and ``ir``: the workload run failed on the final netlist because
  the bank bench required ``scan_out`` to be low, which the stitched chains
  drive. The check was taken out of both partition benches.
* ``record``: ``runs/signoff.csv`` had no row for the bank.

3. Not Covered
==============

IR drop and power rest on the SRAM's Liberty power plus 1.5 mW for each
SRAM and on the workload of each partition bench, so they are estimates.
The bank's power comes from its own bench's random run, not from the top's
sustained workload. ASAP7 has no antenna rules, so ``antenna`` is not
applicable.
