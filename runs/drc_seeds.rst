.. ---------------------------------------------------------------------------
.. drc_seeds.rst
.. Sign-off DRC draws on the release 1.0 layouts
.. ---------------------------------------------------------------------------

===========================================
Sign-off DRC Draws on the Release Layouts
===========================================

1. Runs
=======

The sign-off command's DRC runs the platform's KLayout deck on a draw of
the die's windows, 36 or a fifth of them, whichever is more, and favours
the windows with the most signal wires. The release run made the default
draw, with no seed given, on every level. Four more draws were made on the same
layouts, in the release checkout (commit 321c773) with its build folder,
by the commands below.

.. code-block:: sh

   signoff run signoff/ruo_top.toml --only drc --seed 7 -j 4 --out /var/cache/ruo/seeds/top_7
   signoff run signoff/ruo_top.toml --only drc --seed 11 -j 4 --out /var/cache/ruo/seeds/top_11
   signoff run signoff/ruo_bank.toml --only drc --seed 7 -j 2 --out /var/cache/ruo/seeds/bank_7
   signoff run signoff/ruo_apply.toml --only drc --seed 7 -j 2 --out /var/cache/ruo/seeds/apply_7

The input checksums in each report equal those of the release run's report
of the same level, so every draw read the release layouts. Each of the four
runs ends in SIGNOFF PARTIAL, since only ``drc`` was run. The logs of the
top's and the bank's seed 7 give the following lines.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1561 s
           note: the deck ran on 116 of the die's 578 windows; --seed draws others
           note: 123813 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 577 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: the deck ran on 36 of the die's 96 windows; --seed draws others
           note: 45902 markers lie in 9 rules that stock blocks break too, and are not judged

2. Results
==========

The following table gives the ``drc`` check of every draw. Its three items
are ``gds/wires``, ``gds/cells`` and ``deck``. A judged marker is one in a
rule that the kit's own blocks do not break, and any such marker fails the
check. Stock markers are counted and not judged.

.. table:: DRC check of each draw

   ===========  =========  =======  =========  ===========  =======  ==============
   Level        Seed       Windows  Verdict    Judged       Stock    Stock rules
                           drawn               markers      markers
   ===========  =========  =======  =========  ===========  =======  ==============
   ruo_top      default    116      PASS, 3/3  0            121,284  15
   ruo_top      7          116      PASS, 3/3  0            123,813  14
   ruo_top      11         116      PASS, 3/3  0            127,432  14
   ruo_bank     default    36       PASS, 3/3  0            42,937   9
   ruo_bank     7          36       PASS, 3/3  0            45,902   9
   ruo_apply    default    36       PASS, 3/3  0            18,809   11
   ruo_apply    7          36       PASS, 3/3  0            18,737   12
   ===========  =========  =======  =========  ===========  =======  ==============

No draw found a judged marker on any level.

3. Windows Covered
==================

The die is cut into ``ceil(width / 10 um)`` columns and ``ceil(height /
10 um)`` rows of equal size, so a window is at most 10 um on a side and
the grid starts at the die's lower left corner. Each ``window*.gds`` holds
every shape that touches its window grown by 0.6 um, whole and not cut at
the margin, and one tap cell. It also holds the die boundary, so its
bounding box is the whole die. The window was therefore taken from the
bounding box of the via layers V1 to V4 (layers 21, 25, 35 and 45), read
with KLayout's Python module. In all 492 clips that box lies within 0.03 um
of one grid window grown by 0.6 um, and fits no other window.

The grid of each level is given below.

.. table:: Window grid

   ===========  ==================  ==============  ==================
   Level        Die (um)            Grid            Window (um)
   ===========  ==================  ==============  ==================
   ruo_top      331.56 x 165.78     34 x 17 = 578   9.752 x 9.752
   ruo_bank     112.05 x 77.49      12 x 8 = 96     9.338 x 9.686
   ruo_apply    46.224 x 147.96     5 x 15 = 75     9.245 x 9.864
   ===========  ==================  ==============  ==================

No draw repeated a window within itself. Every draw favours the same dense
windows, so each further seed adds fewer new ones, as the following table
shows.

.. table:: New windows of each draw

   ===========  =========  ============  ==============
   Level        Seed       New windows   Covered so far
   ===========  =========  ============  ==============
   ruo_top      default    116           116
   ruo_top      7          51            167
   ruo_top      11         53            220
   ruo_bank     default    36            36
   ruo_bank     7          14            50
   ruo_apply    default    36            36
   ruo_apply    7          16            52
   ===========  =========  ============  ==============

The following table gives the distinct windows that all draws of a level
covered together.

.. table:: Windows covered by all draws

   ===========  =====  =============  ========  ======  ===========
   Level        Draws  Windows drawn  Distinct  Share   Not checked
   ===========  =====  =============  ========  ======  ===========
   ruo_top      3      348            220       38.1%   358
   ruo_bank     2      72             50        52.1%   46
   ruo_apply    2      72             52        69.3%   23
   ===========  =====  =============  ========  ======  ===========

The top's windows hold the partitions' layouts as merged into its GDS. These
are counted for the top only.

4. Not Checked
==============

The rest of each die (358 windows of the top, 46 of the bank and 23 of the
apply engine) was not checked by DRC. The stock markers were not judged. The
SRAM has no layout, so the bank's draws took it as its LEF pins.
