.. ---------------------------------------------------------------------------
.. cell_breakdown.rst
.. Placed cells of every level by flow step
.. ---------------------------------------------------------------------------

======================================
Placed Cells of Every Level, by Step
======================================

1. Method
=========

``checks/cell_breakdown.py`` reads a level's final DEF and sorts its cells
by the step that made them: flops by master, clock tree, hold, port and
repair buffers by the names that the layout gives them, fill, tap and decap
cells apart, and the rest as the logic of synthesis. The placed count leaves
out the physical cells and the macros, as the sign-off command's placement
figure does (11,506 for the first top, equal to its count).

.. code-block:: sh

   python3 checks/cell_breakdown.py build/ruo_top/final/ruo_top.def --macro ruo_bank --macro ruo_apply

2. Result
=========

The table below gives the final layouts of runs ``signoff_top`` (first
outline, commit 43dd113), ``top_08_outline`` (commit aeae1ec),
``bank_07_grant_straps`` and ``apply_02_hold``.

.. table:: Placed cells by step

   ================  ==========  ==========  ==========  ==========
   Step              top, first  top, new    bank        apply
                     outline     outline
   ================  ==========  ==========  ==========  ==========
   logic             3,884       3,868       12,393      13,473
   flops             1,550       1,551       3,036       6,641
   clock tree        90          98          240         606
   port buffers      554         456         260         605
   repair buffers    4,089       4,779       1,251       1,241
   hold buffers      1,339       1,928       1,756       5,217
   placed            11,506      12,680      18,936      27,783
   ================  ==========  ==========  ==========  ==========

The top synthesizes to 5,425 cells, 1,550 of them flops. The new outline
adds one flop (``axi_port_open``), and its logic and flops are otherwise the
same. Its long wires from the west column and the channels to the
partitions' pins take 690 more repair buffers, because the control logic no
longer has a strip beside the pins it drives. Its hold buffers rise by 589,
from the hold margin of 20 ps in place of 10 ps and the ports' paths into
the apply engine. The port buffers fall by 98.

The engine places 12,680 + 4 x 18,936 + 27,783 = 116,207 cells against the
estimate of about 113,000.
