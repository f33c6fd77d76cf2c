.. ---------------------------------------------------------------------------
.. apply_03_code7_runs.rst
.. Apply engine's code 7 runs back in the run list
.. ---------------------------------------------------------------------------

==============================================
Apply Engine's Code 7 Runs Back in the Run List
==============================================

1. Cause and Fix
================

Release 1.2 signed off the apply engine with ``+test=unsigned_min`` at
seeds 1 and 2. When that ECO's bench was merged into ``tb/`` for release 1.3,
the two runs stayed in the apply bench but left the run list of the apply
engine's design description, so the sign-off command's bench, coverage,
mutant and gate-simulation groups, and CI with them, no longer ran them.
Reduction code 7 in hit chains, eviction with a full window, the flush
after a lowering hit and a run across a bucket end were then checked at the
apply level only by random traffic.

Both runs are back in ``designs/ruo_apply.json``, which now lists 11 of the
12 runs that the sign-off command allows. The RTL, the bench, the netlist
and the layout are unchanged.

2. Runs
=======

The apply engine's function groups of the sign-off command were run again
on the working build of commit 521b02b with the new run list, in three
work runs (``--only design,bench``, ``--only coverage,mutants`` and
``--only gatesim,power``, each at 4 cores). Every item passed.

.. table:: Apply engine's function groups with 9 and 11 runs

   ============================ =================== ===================
   Figure                       9 runs (rel. 1.5)   11 runs
   ============================ =================== ===================
   bench runs passed            9 of 9              11 of 11
   line coverage                100%                100% (246 of 246)
   branch coverage              100%                100% (139 of 139)
   mutants caught               96.7%               96.7% (29 of 30)
   control mutants caught       100%                100% (20 of 20)
   gate-level runs passed       18 of 18            22 of 22
   power, workload (est.)       5.6 mW              5.61 mW
   ============================ =================== ===================

The two runs end as follows in the sign-off bench (Verilator).

.. code-block:: text

   unsigned_min: 3369 updates, atomics 905 + 828, combined 850 + 786, 0 errors
   BENCH PASS

The one surviving mutant is the same as before, an inverted clock pin of a
descriptor-table clock gate (survivor 7), which the runs without cell
delays cannot see. The extra runs do not change the mutant score, since
every other drawn mutant was already caught by the nine runs. Power comes
from the workload run, which did not change.
