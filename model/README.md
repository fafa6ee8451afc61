# Reference model and testbench cases

`natron_vca_model.py` computes what Natron-VCA delivers for one scan, from the
register writes and the four pixel streams: the drain records of every stripe,
the offset after each tile row and the class unit's records. It follows the
arithmetic of the specification bit for bit and has no notion of cycles, so it
says nothing about throughput, stalls in time or the order of records.
`gen_cases.py` renders synthetic scans from a cell map and a true offset, runs
the model and writes one folder per case in `tests/cases/` in the format the
testbench reads.

Python 3.11 and numpy are all it needs.

    python3 model/gen_cases.py                  # rewrite every case, or only those named
    python3 model/natron_vca_model.py tests/cases/drift     # recompute a case from its hex files
    python3 -m pytest model -q                  # self-tests, and every case against the model

The generator is deterministic, so a second run rewrites the same bytes. The
correlator grid width `N_SHIFT_X` is read from `rtl/vca_pkg.sv`, and the cases
must be regenerated when it changes, because the tracked offsets depend on it.

## How a scan is rendered

Image column `x` of line `y` shows map position `x + ox(y)`, `y + oy(y)` for a
true offset given in 1/256 pixel, sampled bilinearly from an ideal image in
which every contact instance has its own gray level (its class's level, a few
gray levels of spread, about 0.4% of contacts opened to 40% and 0.4% shorted by
+70) on a background of 60. A few gray levels of noise are added. The four
stripes share the map and the true offset but not the gray levels.

Register writes put every map word (`MAP_LO` only when it changes), the class
words that the case uses, `CLASS_OF`, `OFS` and finally `CTRL`. Every case
enables all four stripes with the same number of beats and ends with
`marker_err` and `row_skip` clear in every stripe.

A case can also write `OFS` during the scan. `scan_regs.hex` then holds one
word `{line[15:0], address[11:0], data[31:0]}` per write, and `info.hex`
counts them in its eighth word. The model loads the filter with the written
offset before the named line, after the fits of every earlier tile row, and
that line and the ones after it use the new offset (line 0 of a tile row keeps
the one before). The testbench holds every stream before beat 0 of the line
until `OFS_NOW` shows the value, which makes the hardware do the same. Writes
of other registers, writes at line 0, and with tracking on writes at line 0 of
any tile row are refused, because the model has no cycles to place them by.

## Cases

| case | lines | offset (1/16 px) | what it covers |
|---|---|---|---|
| workload | 192 | tracked from (0, 0), `drift_k` 2 | conflict-free map (at most one contact in any 4 columns), true offset (5/16, 4/16) px, no bank conflict at the tracked offset, `cand_all` 1 |
| dense | 128 | (0, 0) | map ID = 4 (y mod 8) + (x mod 4), four updates on four banks in every beat |
| drift | 192 | tracked from (11, 7), `drift_k` 1 | true y creeps from 7/16 to 9/16 in tile row 0 and on to 15/16, true x ramps from 11/16 to 2.6 px, so the offset in use crosses a whole pixel in x at line 65, the x peak leaves the grid center and y fractions of 8/16 and more are used |
| edges | 128 | (160, -512) | contacts on all four cell edges, the east partial cell (cell 16) left out, 32 lines above the map |
| edges_neg | 64 | (-160, 511) | the west partial cell (cell -1) left out, y fraction 15/16 |
| hazards | 128 | (0, 0) | four updates on one bank in a beat, two on one bank, contacts 2 and 6 (same bank, other word) in consecutive beats, contacts spanning 2, 4 and 16 beats, contact 20 with 1,152 pixels near 240 (count and sum saturate) and contact 21 with 1,152 pixels near 100 (count alone saturates) |
| classes | 128 | (-512, 0) | `cand_all` 0, `class_k` 7, all 64 class words written, flags open and short (see below) |
| flush | 64 | (511, 200) | flush after the last beat, both open cell rows drained |
| rowstep | 192 | tracked from (0, -16), `drift_k` 0 | y offset in use drops from 0 to -2 px at line 129, so map line 127 (cell row 1) follows map line 128 (cell row 2) and is still accumulated into row 1 |
| offset_write | 192 | (4, -512), written (-24, 496) at line 98, (20, -512) at line 100 and (40, 511) at line 162 | the write at line 98 reaches cell row 2 while row 0 is still open and the one at line 162 reaches row 3 while row 1 is open, so each new row waits for an open row of its parity to drain; the write at line 100 steps back into the open row 1 |

The cases `tracking`, `lone_stripe`, `band`, `faint`, `exact_fit`, `scatter` and
`two_banks` were added for mutants the first bench missed. They are described
where `model/gen_cases.py` builds them and in `runs/mutants.rst`.

`edges`, `edges_neg` and `flush` set the flush flag. In the other cases only the
rows finished during the scan come out, so the newest cell row (and the one
before it when the scan ends within 8 lines of a row start) stays in the banks.

In `classes` every contact of a class has one gray level and the offset is a
whole number of pixels without noise, so every record of a class has the same
mean. The class means then depend only on how many records of each class came
before, the flagged records of a class are the first ones of that class in
output order, and `expect_class.hex` holds the 64 class words after the scan.
Classes 17 and 42 have a zero margin on the side of their contacts, so their
means settle 64 sixteenths away and all 1,088 of their records are flagged,
which is more than the candidate buffer holds. Class 5 is flagged open for its
first 96 records, and class 63 sits exactly on its mean with zero margins and
is never flagged.

## Choices where the specification is silent

- `seq` counts candidate records written since the core reset.
- The filter state is not defined outside 18 bits. The model stops with an
  error when a measurement would take it there, and no case comes near it.
- A partial last line is not modelled.
