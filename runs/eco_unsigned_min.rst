.. ---------------------------------------------------------------------------
.. eco_unsigned_min.rst
.. Reduction code 7 as unsigned minimum by ECO
.. ---------------------------------------------------------------------------

=======================================
ECO of the Unsigned Minimum
=======================================

1. Plan
=======

Release 1.2 makes reduction code 7, reserved and acting as int32 add in
releases 1.0 and 1.1, the unsigned int32 minimum (Serin-RUO Specification,
section 2.9). Only the reduction ALU of the two lanes of ``ruo_apply``
changes. The RTL change is two lines in ``ruo_reduce_alu`` and a constant
in ``ruo_pkg``, kept as ``eco/unsigned_min/rtl.patch``. The layout change is
a script on release 1.1's final database of the apply engine
(``flow/scripts/eco_unsigned_min.tcl``, ``make eco-apply``), not a new
synthesis or placement.

Release 1.1's apply engine is flat. Registers keep their RTL names, and
combinational cells are numbered. The script therefore finds every object
from the lane's register names and by function. The window write cone of a
lane (the fan-in of its 256 ``partial0`` inputs, about 2,740 cells) is
evaluated on 128 register states with the Liberty functions of its cells,
with code 1 (signed minimum) in ``reduce_reduction``. The nets that give
the signed compare of accumulator and operand, and whose driver reads none
of the others, are the compare. The nets that carry bit 31 of either value
are the signs. Then, in each lane:

1. Code 7 is decoded as code 1. The decode is the set of cells that read
   only the code register. Each decode net that other logic reads, and whose
   value differs between codes 7 and 1, gets an OR2 with "code is 7" or an
   AND2 with its complement. The FP32-add decode, which selects the
   accumulator ahead of the compare, is equal for both codes and gets none.
2. While the code is 7, both signs are inverted inside the compare's cone,
   since a < b unsigned exactly when (a ^ 2^31) < (b ^ 2^31) signed. A gate
   that passes a sign on (buffer, inverter, accumulator select) is left
   alone. A sign-reading gate with a load outside the compare's cone keeps
   that load, and the compare takes a copy of it.
3. The patched cone is evaluated again. Every ``partial0`` input must equal
   its reference in every vector: the unpatched value for codes 0 to 6, and
   for code 7 the unpatched cone at code 1 with its compare nets forced to
   the unsigned compare.

New cells start at the centre of the pins that they join. The fill cells
within 2 um (x) and 0.3 um (y) of that point give way, every other cell is
locked, and the legalizer places only the new cells. The nets whose pins
changed lose their wires and are routed by the incremental global route and
the detailed router, then fill, extraction per corner and timing follow.
No repair was needed. The final stage, the GDS and the timing views (one
corner a session) are made as for the release. The top's own layout is
release 1.1's, and only its GDS is merged again with the apply engine's new
GDS (``make eco-top``).

The goals in the ECO's sign-off configurations come from this plan: at most
30 cells added (26 planned), none removed or moved, at most 80 nets
rerouted (55 with changed pins, and the router's neighbours), and nothing
of the top's own changed.

2. Cells Touched
================

The following table gives the cells that the script adds, from the log of
the ECO stage of the working build (the release run repeats it exactly).

=======  ==========================================  ======================  =======
Lane     Cells                                       Kind                    Count
=======  ==========================================  ======================  =======
0 and 1  ``..._is_code7``, ``..._not_code7``         NOR3, OR3               2 + 2
0        ``..._decode0`` to ``..._decode5``          OR2, AND2 on the        6
                                                     decode nets that
                                                     differ
1        ``..._decode0`` to ``..._decode3``          OR2, AND2               4
0 and 1  ``..._sign0`` to ``..._sign3``              XOR2 on the sign nets   4 + 4
0        ``..._compare0`` (copy of ``_23690_``)      AND2                    1
1        ``..._compare0`` to ``..._compare2``        OR2, INV, OR2           3
         (copies of ``_22232_``, ``_27126_``,
         ``_27123_``)
all                                                                          26
=======  ==========================================  ======================  =======

The compare of lane 0 is net ``_17640_``, the last gate of a chain of 13
gates. In lane 1 synthesis merged part of the decode into the compare, and
two nets (``_13416_`` and ``_13418_``) carry it. The scan inputs of the
code register's chain stay on their nets, so no chain link changes.

A comparison of the final DEF with release 1.1's found 37 existing nets
with new wires and 26 new nets, and no clock net among them. The sign-off
command counts 63 nets rerouted, 26 cells added, and none removed, resized
or moved. It counts none of the 212 fill cells that gave way.

3. Paths after the Change
=========================

Every new cell has more than 200 ps of setup slack and 74 ps of hold slack.
The worst path through the compare of lane 0 runs from the entry select
through the accumulator mux and the compare chain into ``partial0``, with
no new cell on it:

.. code-block:: text

   Startpoint: u_lane0.reduce_entry[7]$_DFF_P_
   Endpoint: u_lane0.u_window.g_entry[0].partial0[26]$_DFF_P_
    908.7 ^ _31260_/Y (OA331x1_ASAP7_75t_SL)
   1230.3 ^ u_lane0.u_window.g_entry[0].partial0[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     38.6   slack (MET)

The first version of the script put an XOR on the compare's output and
moved every load of the code register to remapped nets. Its worst path
read -8.4 ps: the remap's NOR3 and OR2 (57 ps) delayed the FP32-add decode
that selects the accumulator, ahead of the 13-gate compare chain, and the
XOR (38 ps) lengthened the chain. Remapping only the decode nets that
differ between the codes gave +2.8 ps, and inverting the signs inside the
compare instead of its output gave +18.6 ps, against +18.8 ps before the
ECO. The sign bits enter the chain at its last gates, so their XORs lie off
its longest path.

4. Review
=========

The plan was reviewed after the first version of the script had run, and
the review's findings were then applied to it (Serin-RUO Design Review,
section 7). The script already left alone the gates that pass a sign on
(ECO-1). The copy rule became stricter, from "reaches another register" to
"has a load outside the compare's cone", which adds one copy in lane 1
(ECO-3). The vectors gained every ordered pair of the corner values and
pairs that agree above each bit, so that a compare of the upper bits cannot
pass for the whole compare (ECO-4); the compares found stayed the same. The
check of step 3 is a screen whose code-7 reference follows the unpatched
netlist (ECO-2), and the proof of the function is sign-off's equivalence
with the patched RTL.

The check was seen to fail on a bad patch. A copy of the script that left
the first sign net of each lane uninverted stopped with the following line.

.. code-block:: text

   Error: eco_bad.tcl, 648 ECO: u_lane0 u_lane0.u_window.g_entry\[0\].partial0\[0\]$_DFF_P_ differs from its reference for code 7

The sign-off command's mutants of the patched RTL, with its default draw,
caught 29 of 30 over all modules and 20 of 20 in control logic on the
apply engine's ECO configuration. No mutant of that draw lies in the new
code, and the one survivor (a clock gate of the descriptor table, clock
inverted) is the survivor of release 1.1's own draw on the released RTL
and bench (CI run of the release 1.2 checkout). Further draws with
seeds 1 to 12 all met the bars, and seed 9 drew the one mutant in the new
compare (``accumulator[19]`` stuck at 0 in ``accumulator < operand``), which
``+test=unsigned_min +seed=2`` caught. 197 mutants of the new logic made by
hand in scratch copies (the compare inverted, made signed or tied, the case
item removed or its arms swapped, each compare input bit stuck, each result
bit flipped) were caught by ``+test=unsigned_min +seed=1``, except three
that cannot change a result: ``<=`` in place of ``<``, operand bit 0 stuck
at 1 and accumulator bit 0 stuck at 0. These hand mutants are not part of
the repository.

5. Figures
==========

The following table gives the apply engine before and after the ECO, from
the final stage's report and the sign-off command's logic checks on the
working build.

============================  ==================  ==================
Figure                        Release 1.1         Release 1.2
============================  ==================  ==================
cells (final report)          25,543              25,569
cell area (um2)               4,428.8             4,431.8
setup slack, flow (ps)        +18.8               +18.6
hold slack at FF, flow (ps)   +7.9                +7.9
flat setup / hold (ps)        +16.3 / +7.9        +16.3 / +7.9
cells added / removed         (start)             26 / 0
cells resized / moved         (start)             0 / 0
nets rerouted                 (start)             63
equivalence (equiv, rtl)      (start)             PASS, PASS
============================  ==================  ==================

The working build's benches, mutants and the sign-off of every level are
recorded with the release run of release 1.2 (Release 1.2 Run from a Clean
Checkout).
