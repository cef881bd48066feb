.. ============================================================================
.. 10_rule_deck_draws.rst  Rule deck on further window draws
.. ============================================================================

======================================
Run 10: rule deck on further draws
======================================

The project's own tile checker (``make drc-full``, ``scripts/drc_full.py``
and ``drc_clip.py``) and the draw counter (``scripts/drc_coverage.py``)
were withdrawn after this run, because a home-made sign-off checker is
outside the scope of the specification. The sign-off command's DRC check,
whose draw passed at both levels, is the check of the rule deck. The
figures below stay as a record of what was run.

1. Runs
=======

The sign-off command runs the kit's rule deck on 128 of the block's 640
windows and on 271 of the harness's 1,353, a fifth of each die, and
another ``--seed`` draws other windows. An earlier harness draw found 24
M4.S.2 markers at the block buffers' pins that the block's own draw had
missed (run 06). To cover more of each die, ``signoff run ... --only drc
--seed N`` ran on the layout of the closing runs (the block DEF of commit
4872bf6, byte for byte the one that the clean build of dba77f5 made), each
draw with its own ``--out`` and two cores, three or four side by side.

The report does not name the windows. ``scripts/drc_coverage.py`` finds
each one from the clip that the command leaves in ``drc/windowN.gds``, by
the centre of the clip's via shapes, which the clip keeps only inside the
window and its halo, and counts the windows over the die that the draws
cover together. A window with no via at all (in the notch or the
harness's frame) is counted as drawn but not placed.

=============  ========  =======  ========  ============  ==========
Draw           Windows   Markers  Stock     New windows   Covered
                         judged   markers   over the die  so far
=============  ========  =======  ========  ============  ==========
block, whole   128       0        131,801   126           26.2%
run (default)
block seed 1   128       0        135,610   71            41.0%
block seed 2   128       0        129,622   51            51.7%
block seed 3   128       0        126,674   31            58.1%
block seed 4   128       0        134,738   19            62.1%
block seed 5   128       0        134,091   19            66.0%
block seed 6   128       0        131,764   13            68.8%
block seed 7   128       0        133,960   7             70.2%
block seed 8   128       0        131,496   6             71.5%
block seed 9   128       0        132,552   8             73.1%
block seed 10  128       0        130,749   6             74.4%
block seed 11  128       0        132,618   4             75.2%
harness,       271       0        294,247   225           16.6%
whole run
(default)
harness seed   271       0        288,954   155           28.1%
1
harness seed   271       0        307,395   126           37.4%
2
harness seed   271       0        288,955   97            44.6%
3
harness seed   271       0        296,687   84            50.8%
4
harness seed   271       0        286,832   66            55.7%
5
harness seed   271       0        299,335   56            59.8%
6
harness seed   271       0        279,154   48            63.3%
7
=============  ========  =======  ========  ============  ==========

Each block draw took 38 to 44 minutes on two cores, and each harness draw
35 to 64 minutes on two or three cores. In each harness draw 38 to 52 windows
held no via, in the frame round the copies, and could not be placed, so
the harness's coverage is counted without them. Every draw passed, with no marker in a rule that the
command judges. The stock markers lie in the 13 or 14 rules that stock
blocks break too (V4.M5.AUX.2, V2.M3.AUX.2 and V5.M6.AUX.2 are most of
them), which the command notes and does not judge.

2. Coverage
===========

The draws do not fall evenly. A draw of a fifth of the windows, made
uniformly, would add a fifth of the windows still undrawn. The second
block draw did (71 of 354), but later draws added ever less than that
(19 of 201 for the fifth, 4 of 123 for the twelfth). The windows left undrawn lie mostly over the memories, the survivor
banks along the south edge and the block buffers, which hold few shapes,
so the draw seems to favour windows with many shapes. Twelve draws covered
361 of the 480 windows over the L (75.2%), against the 90% aimed at, and
at the last rate another 30 or more draws would be needed. The harness,
with eight draws, covers 857 of its 1,353 windows (63.3%), and its last
draws also added fewer windows each (48 of 496 for the eighth).

The coverage of the command's draws stays short of 90% at both levels.
Run 12 runs the flow's deck in the project's own check over the windows
that the draws left out. No marker was found in
any window drawn, so no flow change followed. The undrawn windows over
the memories were the place of the earlier M4.S.2 markers, whose cause
(an M5 strap over the block buffers' pins) the macro step now checks for
every memory (run 06).

.. code-block:: text

   $ scripts/drc_coverage.py --def build/flow/final.def <whole run> <seeds 1 to 11>
   drc_coverage: die of 640 windows of 9.720 x 9.720 um, 480 of them over the die
   ...
   drc_coverage: SHORT 361 of 480 windows over the die (75.2%) against 90%
