Sizing: N_SHIFT from the first synthesis
========================================

The first synthesis of both levels ran in OpenROAD-flow-scripts (``flow/``,
``make -C flow synth``, ASAP7 LVT, ``SYNTH_ARGS = -noabc``) at the planned
``N_SHIFT`` = 15 (5 x 3 shifts).

=============  ==========  =================================================
level          cells       largest parts
=============  ==========  =================================================
vca_stripe     40,246      correlator 17,307, resampler 5,496, map fetch
                           4,806, accumulator with banks 9,450
natron_vca     29,845      drift tracker 10,835, registers 2,517, class unit
(own logic)                with divider 3,678, drain arbiter 1,675
=============  ==========  =================================================

The partition is 55% over its planned 26,000 cells and the top's own logic
about twice its planned 14,000. The correlator and the tracker grow with
``N_SHIFT``. A generic Yosys count of the partition at the three sizes
(``synth -flatten``, macros as black boxes, before the final correlator
changes) gave 19,965 cells at 9, 24,137 at 15 and 28,390 at 21, and the
mapped count runs 1.2 to 1.7 times the generic one depending on ABC. By either
measure 9 lies nearest to 26,000, so ``N_SHIFT`` is set to 9 (3 x 3) in
``rtl/vca_pkg.sv``. The test cases were regenerated for it
(``model/gen_cases.py``); only the drift case's expected offsets changed.

With 3 shifts in x the only shift with a measured neighbour on both sides is
the grid center, so each tile measures within one pixel of the center in x as
well as in y. The center follows the offset every tile row, so tracking is
kept for drift of less than about a pixel per tile row.

The design is still above the planned counts at ``N_SHIFT`` = 9; the figures
of the synthesis at 9 are added below when it has run. Nothing was padded or
cut to move the count.
