Design review
=============

The plan was read for faults by reviewers with the statement of work and the
plan alone, in three passes (ordinary operation, limits and mode changes,
budgets), and later by a second reading of the plan and the requirements. Each
finding below was checked against the plan, and the plan (now the
specification) was changed for each. The last column names the bench run, own
check or flow run that covers it. Bench runs are named by their ``+test=``
plusarg in ``designs/natron_vca.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - ``pix3_valid`` drops for 20 cycles in the last line of a tile row.
       Stripes 0 to 2 overwrite tile k with tile k+1 before stripe 3 delivers
       tile k, and the stripes never pair again at full rate.
     - high
     - The top keeps enabled stripes within two accepted beats by holding the
       leading stripes' ``pix_ready``. The tracker pairs sets by tile number.
       A stopped stripe holds the others until its enable bit is cleared.
     - bench ``stopped`` (step keeping checked on every run);
       ``tests/drift_loop``
   * - DR-2
     - With ``ofs_y`` = 2.625 px a grid centered on the integer part never
       measures row 4, so the parabola has no outer neighbour.
     - high
     - The grid is centered on the offset rounded to whole pixels. The
       resampler and map fetch keep the floor and the fraction.
     - model self-test; bench ``drift``
   * - DR-3
     - Tile updates land at beats 0 and 16 of the next row's first line, when
       tiles latch their center, so stripes latch different centers.
     - high
     - The center is latched at the first beat of the previous tile row's last
       line and returned on ``corr_``. Sets pair only when centers agree.
       Offsets are taken per line, and line 0 of a tile row keeps the offset
       of the line before.
     - bench ``drift`` (offset ramp across a whole pixel at a tile-row boundary)
   * - DR-4
     - Contacts 0 and 4 of one instance share a word. Back-to-back updates of
       both add one entry's sum into the other.
     - high
     - Word mapping of DR-9; forwarding carries the whole 64-bit word.
     - bench ``hazards``; accumulator unit test
   * - DR-5
     - With an integer x offset of +10, pixels 1,014 to 1,023 fall in cell 16,
       whose column bits are 0, so both stripe edges add into one entry.
     - medium
     - Only pixels whose unwrapped cell column is 0 to 15 are accumulated.
     - bench ``edges``; model self-test
   * - DR-6
     - After an even number of settings writes a toggle handshake is back at
       0 and a core reset leaves the core on defaults; a mailbox toggle acted
       on in a reset cycle is lost.
     - high
     - Four-phase handshakes. When either domain leaves reset one full copy is
       made; busy stays set during a core reset and a pending mailbox write is
       made afterwards; ``pix_ready`` waits for the copy.
     - bench ``resets``
   * - DR-7
     - A core reset in mid-tile gives gated correlator groups no clock edge,
       so the next tile starts from old sums.
     - medium
     - The clock-gate wrapper ORs the synchronous reset into every enable.
     - bench ``resets`` (fresh scan after a mid-tile reset); stripe unit test
       (reset mid-tile, then a scan with correct sums)
   * - DR-8
     - A mailbox margin write lands between the class unit's read and
       write-back of the same class and is overwritten.
     - medium
     - A mailbox write to the class SRAM waits while an update of the same
       class is in flight.
     - bench ``classes``; class unit unit test
   * - DR-9
     - On a dense map every beat uses all four banks, so a drain that uses
       only free bank cycles never runs and throughput falls to 2.67 pixels
       per cycle.
     - high
     - Entry = cell-row parity, word = {column, contact[4:2]}. Every
       read-modify-write drains the finished row's entry of its word.
     - bench ``dense`` (FIGURE ``dense_pixels_per_cycle``, at least 16)
   * - DR-10
     - The revision B XOR costs 55 to 78 ps at SS against a 50 ps reserve,
       and the instance column path had none.
     - medium
     - Every path into bank select keeps 100 ps of setup slack; the column is
       registered to arrive with the contact ID.
     - slack of the bank-select paths on the routed partition with extracted
       parasitics: +148.4 ps at SS (``runs/stripe_route.rst``, flow
       ``bd52297``)
   * - DR-11
     - (5,000 + 3,230) / (200 x 92) = 44.7%, not 46%.
     - low
     - Utilization is cell plus macro area over core area, and the outline
       comes from that formula.
     - ``scripts/check_floorplan.tcl`` on the placed partition, and
       ``scripts/check_layout.tcl`` on the routed one (``runs/stripe_route.rst``)
   * - DR-12
     - M7 straps over the whole die cross the PLL keep-out.
     - low
     - Straps stop at the keep-out, which carries routing blockages on M1 to
       M7.
     - ``scripts/check_floorplan.tcl`` on the placed top and
       ``scripts/check_layout.tcl`` on the routed top, which looks for any
       instance, wire or via in the keep-out (``runs/top_route.rst``)
   * - R2-1
     - The y grid has three rows. With the offset at 7/16 and the drift at
       9/16 the largest sum is at +1, whose outer neighbour is not measured.
       A tracker that skips such tiles never follows the drift.
     - high
     - The peak is searched only among shifts with neighbours on both sides,
       the fit is limited to one pixel from it, and a fit with no maximum
       takes the larger neighbour.
     - model self-test; tracker unit test; bench ``drift`` (7/16 to 9/16 creep)
   * - R2-2
     - Reset clears registers only. Accumulator entries keep old or random
       sums, which mix into the next scan's first row and drain as false
       contacts.
     - high
     - After every core reset the accumulator zeroes all 128 words of its four
       banks, and ``pix_ready`` stays low until it is done.
     - bench ``resets`` (fresh scan after a mid-row reset, random start);
       accumulator unit test
   * - R2-3
     - An offset update in mid-line moves the rest of the line back into a
       cell row that is already draining, so a contact is sent twice.
     - high
     - The offset is taken per line. A row stays open for 8 lines into the
       next (``FINISH_LINES``), and parity comes from the map row.
     - bench ``rowstep``; accumulator unit test
   * - R2-4
     - The last cell row of a scan is finished only by the next row, so its
       contacts stay in the banks.
     - high
     - A flush command (``CMD.flush``) finishes every open row, drains it and
       sets ``flush_done``.
     - bench ``flush``
   * - R2-5
     - The drift filter keeps no fraction below 1/16 pixel, so a steady
       +7/16 measurement never moves the offset at ``k`` = 3.
     - medium
     - The filter state carries 8 more fraction bits and is rounded for
       ``ofs_``.
     - model self-test; tracker unit test
   * - R2-6
     - The class mean average has the same fault as R2-5 in the 12-bit word
       of the class SRAM: truncation pulls the mean down by up to ``2^k``
       sixteenths.
     - low
     - The update rounds, which bounds the error to ``2^(k-1)`` sixteenths of
       a gray level. The 28-bit word leaves no room for more fraction bits.
     - model self-test; class unit unit test

R2-6 was found while working R2-5 through the class unit.

Spare cells
-----------

The plan of spare cells for release 1.1 (``doc/floorplan.rst``, section Spare
cells) was read for faults by a reviewer who had no part in it, given the
statement of work, the change request and the floorplan alone. The reviewer
worked a spare too far from its logic, a spare flop on the wrong clock or
chain, and a change that needs a held layer through the plan, recomputing its
areas, counts and distances from the kit's LEF and Liberty. The plan was then
changed for each finding. Release 1.1 is not built yet, so the last column
names the check or run that is to cover each finding; none of them has run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - id
     - failing case
     - severity
     - fix
     - to be covered by
   * - SP-1
     - Nothing holds M5 and above while the change is routed. An ECO that
       destroys and reroutes every touched net loses their M5 and M6
       segments, the router also moves neighbouring nets, and a connection
       to an old M5 wire needs a new V4 cut, which is held. The class SRAM's
       ``ce_in`` and ``we_in`` are M4 pins, so a cut there can need V4.
     - high
     - Revision C is routed in a scratch session from the DEF with every
       other net made special, only the changed nets routed with M4 as
       their top layer, and their wiring spliced back. A pre-check lists
       each touched net as a tap or a cut with the layers of its old wiring
       there and stops on any that needs V4 or above. No fill is removed and
       no detailed placement runs. The ``[frozen]`` start is revision B's
       final top of the new base.
     - revision C's frozen check (``base_layers`` and ``layers``), with
       ``nets_rerouted`` equal to the pre-check's list
   * - SP-2
     - With the core copy in a ring cluster, its path to the class SRAM's
       enables is about 171 um at 943 ps on M1 and M3 alone, beyond what one
       spare drives inside the 320 ps slew limit. With the flop beside the
       SRAM, the minimum delay into ``we_in`` at FF is about 57 ps against
       50 ps of SRAM hold and 8 ps of uncertainty.
     - medium
     - The core copy is the spare flop of the cluster beside the class SRAM.
       The long wire is then the crossing from the ``ring_clk`` snapshot,
       bounded at 943 ps without clock latency and with no hold check,
       driven through spare ``BUFx2`` at the clusters on its way. A spare
       buffer of that cluster goes into the ``we_in`` path if hold needs it.
     - revision C's sign-off (slack at SS and FF on ``ce_in`` and ``we_in``,
       slew of the new nets, the crossing bound); a placement-stage estimate
       before routing
   * - SP-3
     - The plan's reach was measured in straight lines through macros, which
       block M1 to M4. The centers pushed out of banks 1 and 2 leave the
       8 um channel between them bare: (128.58, 1.08) is 57.2 um of route
       from the nearest cluster. A center on a halo's edge puts half a
       cluster into the halo.
     - medium
     - Reach is a route distance around macros, halos and the keep-out. A
       center must hold a whole cluster footprint clear of them, and a
       cluster is added where any point is still out of reach (one in the
       bank channel of the partition).
     - the floorplan check, which computes the route distance and reports the
       worst point
   * - SP-4
     - At thresholds of 29.7 and 45.0 um, deleting any one cluster still
       passes in 18 of 24 cases in the partition and 17 of 18 at the top, and
       a top without a ring cluster passes.
     - medium
     - The check's bound is the plan's worst route distance plus 1 um
       (29.5 and 40.0 um). It also holds each cluster's cells within 5 um of the cluster's planned
       center and every ``ring_clk`` spare flop inside the ring region.
     - the floorplan check, seen to fail on a placement without spares and on
       one with one cluster taken out
   * - SP-5
     - The plan did not say how the new registers get their enable and
       reset. Spare flops are on ungated leaves and ``SDFHx1`` has neither a
       reset nor ``Q``.
     - medium
     - All three registers are made as at 1.0, with a synchronous reset
       (``ctrl[12]``) or none and an enable that recirculates ``QN`` through
       spare gates. None has a clock gate or an asynchronous reset, since the
       design has no asynchronous reset on a scan flop.
     - revision C's ``equiv``; the bench's ring write and read of ``ctrl[12]``;
       the four-state reset check on revision C's netlist
   * - SP-6
     - One ``TIELOx1`` ties 39 input pins of a cluster (41 in a ring
       cluster), which a fanout limit or repair can catch.
     - low
     - Two ``TIELOx1`` in each cluster, at most 21 pins each.
     - the base's sign-off (``electrical``, fanout) and a count of the pins
       on each tie net after repair
   * - SP-7
     - ``XOR2xp5`` takes 134 ps at SS against 68 ps for revision B's
       ``XOR2x2``, so a change of revision B's kind on the merge path could
       not be made from the mix.
     - low
     - The clusters hold ``XOR2x2``. Revision B stays an all-layer change.
     - the partition's timing at placement with the spares in
   * - SP-8
     - The held layers left out V7, M8, V8, M9, V9 and Pad of the kit.
     - low
     - Every layer from V4 up is held.
     - revision C's frozen check, with the full list in its configuration
   * - SP-9
     - The ring-side distances held only at particular cell positions, which
       the plan did not give: a point in the ``ctrl[12]`` region is 26.1 um
       from every ring cluster.
     - low
     - The distances are stated at the cells' placed positions at 1.0, and
       the revision names each spare that it uses with its distance.
     - ``make -C flow eco-count-c`` of revision C
   * - SP-10
     - The stage of insertion was not named. CI stops after placement, and
       the chains are stitched right after global placement, so a later
       insertion leaves the spares out of CI's check and out of the chains.
     - low
     - The spares are inserted in the placement stage right after global
       placement, ahead of the chain stitch.
     - CI's floorplan check (spare counts and chain lengths); scan shift
       through every chain

The reviewer found no fault in the mix's size and area, the utilization
(46.3% at placement for the mix reviewed; 46.4% with the second tie cell,
the faster XOR and the added cluster), the cell shares, the flop and chain counts, shift hold
between neighbouring spare flops, the mapping of revision C's gates onto the
mix (27 gates), the layers that a reconnection needs (M1 to M4, V1 to V3),
and the ``ring_clk`` spares' places.
