Mutants of the top-level bench
==============================

``signoff run signoff/natron_vca.toml --only mutants`` draws 30 mutants over
all modules and 20 more in control logic, and the bench must catch 26 and 14.
``signoff run signoff/vca_stripe.toml --only mutants`` draws its own 30 and 20
in the partition and runs the same bench, with the mutant in all four of
``u_stripe0`` to ``u_stripe3``.

=========================================  ==============  ===========  ==============  ===========
bench                                      top, all        top,         partition,      partition,
                                           (bar 26)        control      all (bar 26)    control
                                                           (bar 14)                     (bar 14)
=========================================  ==============  ===========  ==============  ===========
12 runs as first written                   21 of 30        16 of 20
with the cases tracking, lone_stripe,      25 of 30        16 of 20     25 of 30        20 of 20
band and faint added to existing runs
with exact_fit after drift and scatter     26 of 30        16 of 20     28 of 30        20 of 20
after hazards
with two_banks after edges                 26 of 30        16 of 20     29 of 30        20 of 20
with offset_write after rowstep            26 of 30        17 of 20
=========================================  ==============  ===========  ==============  ===========

The second row is from the run at commit 390071d (621 s at six threads,
``build/signoff/mut-work``), and its partition figures from commit 5428e15.
The new scans caught mutant 4 and 16 (dense run: stripe 3 tracking alone, so
the tracker's reference stripe changes), 13 (flush run: faint contacts make
the fit's peak shallow, so low bits of a partial sum matter) and 22 (classes
run: a stripe enabled after sitting out a scan).

The third row is from commit 8ee31dd at four threads (838 s for the top in
``build/signoff/mut-top``, 429 s for the partition in
``build/signoff/mut-stripe``). Both levels now pass their bars, and their rows
have left ``signoff/pending``. ``--only lock,design,bench,coverage`` still
passes at the top, with 100% of lines and branches and 30.9 s for all runs
together.

The fourth row is from commit 19b7279 (883 s for the top and 435 s for the
partition, at four threads on a loaded machine). ``two_banks`` caught
partition 7, described below, as a hang. With it the runs took 36.0 s together
in the top's ``--only lock,design,bench,coverage``, which still passes with
100% of lines and branches.

The fifth row is from the top's ``--only mutants`` run after ``offset_write``
was added (1,058 s at three threads, on a copy of the repository with this
bench, the model and the cases of commit 7fad40e). The control mutants caught
rise to 17 of 20, with one more proved equivalent by the tool; 92 is caught
by ``test=rowstep,seed=13``. The partition's mutants were not run again with
this case. The bench ran all twelve runs in 26.9 s on three pinned cores, and
``rowstep`` grew from 133.7 to 200.7 us of simulated time (about 1.1 s).

The new cases
-------------

Before these cases no tracked scan could see a wrong mask group, because every
map in a tracked case repeats every 8 or 4 columns, so all groups of a mask row
hold the same bits. Nor could a scan see a small error in one correlation sum,
because the fits of those scans are far from any rounding step.

``exact_fit`` places contacts in columns 0 to 54 of map line 0 alone, so the
correlator sees only image lines 63, 0 and 1 of each tile row. Those lines are
written so that the three x shifts give equal sums (the x fit has no maximum
and gives 0) and the y fit's quotient ``(16 |N| + E) / 2E`` is exactly 3 in every
tile, with N = 2,200 and E = 7,040 over four stripes. Tracking runs with
``drift_k`` 0, so the offset after the tile row is the last tile's fit,
(0, 3/16). The generator checks every tile's measurement. It caught:

* top 20, the divider's 3V term one too large, which gives 2/16 instead of 3
  (``OFS_NOW reads x 0 y 2``),
* partition 18, bit 5 of the working sum of shift 3 inverted, which unbalances
  the flat x sums and gives -16 (``OFS_NOW reads x -16 y 3``),
* partition 6, group 7 of the upper mask row loaded with group 6's bits, which
  lets bright pixels of line 63 into the upper neighbour (``x 0 y 16``), and
  also partition 23 (``x -1 y 7``).

``scatter`` puts a random contact on seven pixels in ten, so beats load the
banks in every pattern, including two updates on bank 2 or bank 3 alone, which
the hazards map lacks. It runs with tracking on and a flush. It caught
partition 91, where such a beat gets no extra bank cycle and its second update
is lost (a record that the model does not have), and partition 23, where the
mask groups of even map words hold the odd words' bits (the offset comes out
3/16 instead of 2/16 in x).

``two_banks`` puts random contacts of banks 0 and 1 alone on seven pixels in
ten, with tracking off and a flush, so that at the end of the scan only two bank
queues hold records. It caught partition 7, which changes one term of the drain
arbiter's round robin. After a grant to bank ``b`` the order becomes ``b + 1``,
``b + 2``, ``b``, and bank ``b - 1`` is never offered. Bank 1 then keeps the
drain while it has records, and bank 0, left alone, is never granted, so the
flush never ends and the edges run stops on its watchdog. This is more than the
free order of records, which the earlier analysis took it for.

Each scan follows its run's own scan after a core reset. All twelve runs took
27.4 s together in ``tb/run_bench.sh`` before ``two_banks`` and 33.3 s after it
on a busier machine. Each case adds 0.65 MB to ``tests/cases``, which now holds
23 MB.

Survivors at the top
--------------------

Seven survive since ``offset_write`` (eight before). We worked each through by hand; none was proved by a tool.

* 2, 17, 100 and 105 look equivalent. Bit 0 of a 6-bit line number does not
  change the compare ``>= 8``. The accumulator's skid register only fills
  while the decide register is valid, so the two emptiness terms agree. The
  clear with one address bit inverted still visits all 128 words before
  ``beat_ready`` rises. The tracker's pair registers loading every cycle are
  read only one cycle after the pairing fires.
* 29 and 110 change only which words are rewritten with their own data, or the
  order of drain records, which the specification leaves free.
* 92 (caught since ``offset_write``) needs a cell row shorter than 8 lines
  between two open rows, so that a new row finds the row two before it still
  open. The tracker's step size does not allow it, but an ``OFS`` write during
  a scan does. With ``ofs_y`` at -32 pixels, row 2 starts at line 160, and a
  write of +31 pixels taken at line 162 starts row 3 while row 1 is open. The
  interface document now specifies such a write, the model follows it, and
  ``offset_write`` writes ``OFS`` three times during a scan. Under the mutant
  ``CONTACTS`` stands at 6,622 where the model classifies 5,632.
* 7 changes which status snapshot from before a core reset still reaches the
  ring. The interface document now states that this is free: until
  ``core_ready`` reads 1 the status registers show the last copy from before
  the reset or one from after it, depending on the phase of two asynchronous
  clocks, so software must not rely on either. It survives, and no test was
  written for it.

Not tested by the bench: an ``OFS`` write with tracking on and one at line 0
of a tile row (both only in the model's self-tests), and a write while the
streams are not held, where stripes may take it one line apart.

Survivors of the partition
--------------------------

One survives. 28 holds bit 23 of a working sum at 0, which no tile sum
reaches (sums are below 2^20), so it looks equivalent.

Survivors 28, 109 and 111 of the top
------------------------------------

A later draw of the top's mutants left three survivors that the sections
above do not cover. Each is applied to one instance only. None of them is
caught now and no test was added, because two look equivalent and the third
changes only what the specification leaves free. No tool proved any of
them.

* 28 holds ``beat_valid & beat_parity`` at 1 in ``read_even`` of
  ``u_stripe0.u_row_buffers``, so the even SRAM is enabled in every cycle
  without a beat unless the held beat lies on the scan's first line. It
  looks equivalent. The beat register keeps the last accepted beat, which
  wrote its word (even line) or read the even SRAM at its index (odd line)
  in its own valid cycle, and no other write reaches the even SRAM before
  the next beat. So an idle cycle writes the same word to the same address
  again, or reads the same word again. The even SRAM's read register does
  change after such a rewrite, but the output selects the odd SRAM until a
  beat of an odd line has read the even SRAM again.
* 111 holds ``beat_valid && line_start`` at 1 in ``beat_wait`` of
  ``u_stripe1.u_accumulator.u_rows``. It looks equivalent. ``beat_wait``
  is used only in ``decide_fire``, which also needs a beat in the decide
  register, so the mutant could only stall a beat that is not a line start.
  Such a beat carries its line start's map line, since the map line comes
  from the line table, which is written once a line. That line start either
  made its row the newest or found it equal to or older than the newest
  row, so the beats after it never see a fresh row. After a flush
  ``line_known`` is clear and the next beat counts as a line start.
* 109 inverts bit 0 of the sweep pointer's reset value in bank 3 of
  ``u_stripe0``, so the first sweep after a core reset starts at word 1
  instead of word 0. It is not equivalent, but it changes only the order of
  drain records and the time that a flush or a new row waits for the bank
  to drain. Nothing but a core reset sets the pointer, so at every later
  sweep its position is as arbitrary in the design as in the mutant. The
  order of records is free under "Cell rows and drain" in the
  specification, and neither wait has a bound in cycles. Like 29 and 110 it
  survives, and no test was written for it.

We ran each mutant in a scratch copy of the RTL, none of which was
committed. For 28 and 111 the copy kept the real logic and computed the
mutated signals beside it in all four stripes: a second pair of row
buffer SRAMs under the mutated enable, compared with the real output in
every cycle after a beat that is not on a scan's first line, and the
mutated ``beat_wait`` compared with the real one whenever the decide
register held a beat. For 109 the copy changed the reset value in
``u_stripe0``'s bank 3 alone, as the tool does, and listed that bank's
drain records.

=======================================  ===========================================================
run                                      result
=======================================  ===========================================================
bench on the design (12 runs)            12 pass, 16.0 s for the runs and 64 s with the build
28 and 111 beside the design, the        12 pass. 28: 3,243,698 rewrites and 3,426,313 repeated
bench's 12 runs                          reads over the four stripes, the output equal every time
                                         it is used. 111: the wait differs in 261,225 cycles, none
                                         of them with a beat in the decide register
the same, seeds 1 to 16 of eleven runs   176 pass. 28: 50.0 million rewrites and 50.8 million
(176 runs)                               repeated reads; 111: 4.3 million differing cycles. The
                                         only mismatches came at 0 and 1 ns of the
                                         ``resets`` runs, from their random start state before the
                                         first reset
109 in ``u_stripe0``'s bank 3, the       12 pass, 16.2 s. ``dense``: 159 of the bank's 523 records
bench's 12 runs                          come in another order. ``flush``: the fourth streaming
                                         flush ends later, its new scan starts at stream beat 2,876
                                         instead of 2,861, and the bank drains 558 records instead
                                         of 556
Yosys's equiv passes, ``vca_acc_rows``   130 of 131 points proven, ``beat_wait`` unproven
against 111's copy
top's ``--only mutants`` on ``bdf8063``  PASS, 26 of 30 and 17 of 20 caught (611 s at four
                                         threads). 28, 109 and 111 survive with 2, 7, 17 and 100,
                                         and the tool set 29 and 105 aside by its rule
=======================================  ===========================================================

The comparisons are simulation only. A proof would need the behaviour of
the units in front of each block (the beat register's one valid cycle per
beat, one map line per line), which a module-level equivalence check does
not see. On ``vca_acc_rows`` alone it leaves ``beat_wait`` unproven, since
that port shows the mutant in every cycle without a beat. The mismatches
before reset show that both comparisons fire.

Weaknesses:

* 28 costs an SRAM access in nearly every idle cycle of ``u_stripe0``. Only
  a power figure could show it, and the bench measures none.
* Since the order of drain records and the time that a flush takes are
  free, the bench compares records as a set and bounds drain time only by
  each run's watchdog. A fault that keeps the set but drains late, such as
  109, passes.
