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
