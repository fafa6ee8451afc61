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

The design is still above the planned counts at ``N_SHIFT`` = 9. Nothing was
padded or cut to move the count.

Synthesis at N_SHIFT = 9
------------------------

The flow's synthesis of both levels at ``N_SHIFT`` = 9, from the release 1.0
run (``make signoff`` of ``e4bf0e3`` from an empty build folder,
``runs/release.rst``), read from each level's ``1_synth_stat.txt``. Each part
counts its submodules; the totals leave out the SRAMs (8 in the partition, 3 in
the top) and, at the top, the four partitions, as sign-off's ``synth_cells``
does.

=============  ==========  ==========  =================================================
level          cells       planned     largest parts
=============  ==========  ==========  =================================================
vca_stripe     33,089      26,000      correlator 12,472, accumulator with banks 9,027,
                                       resampler 5,362, map fetch 4,673, own 1,561
natron_vca     22,295      14,000      drift tracker 9,858, own 4,560, class unit with
(own logic)                            divider 3,214, registers 2,517, drain arbiter
                                       1,865, step keeper 286
=============  ==========  ==========  =================================================

Against the first synthesis at 15, the partition fell by 7,157 cells (the
correlator by 4,835) and the top's own logic by 7,550 (the drift tracker by
977). The partition stays 27% above its plan and the top's own logic 59%
above; the README lists both counts as open. The sign-off runs of release 1.0
give the same counts (``synth_cells`` 33,089 and 22,295 in
``runs/signoff.csv``).
