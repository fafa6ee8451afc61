Mutants of the top-level bench
==============================

``signoff run signoff/natron_vca.toml --only mutants`` draws 30 mutants over
all modules and 20 more in control logic, and the bench must catch 26 and 14.

=========================================  ==============  ===========
bench                                      all (bar 26)    control (bar 14)
=========================================  ==============  ===========
12 runs as first written                   21 of 30        16 of 20
with the cases tracking, lone_stripe,      25 of 30        16 of 20
band and faint added to existing runs
=========================================  ==============  ===========

The second row is from the run at commit 390071d (621 s at six threads,
``build/signoff/mut-work``). The new scans caught mutant 4 and 16 (dense run:
stripe 3 tracking alone, so the tracker's reference stripe changes), 13 (flush
run: faint contacts make the fit's peak shallow, so low bits of a partial sum
matter) and 22 (classes run: a stripe enabled after sitting out a scan).

Nine survive. We worked each through by hand; none was proved by a tool.

* 2, 17, 100 and 105 look equivalent. Bit 0 of a 6-bit line number does not
  change the compare ``>= 8``. The accumulator's skid register only fills
  while the decide register is valid, so the two emptiness terms agree. The
  clear with one address bit inverted still visits all 128 words before
  ``beat_ready`` rises. The tracker's pair registers loading every cycle are
  read only one cycle after the pairing fires.
* 29 and 110 change only which words are rewritten with their own data, or the
  order of drain records, which the specification leaves free.
* 92 needs a cell row shorter than 8 lines between two rows, which the
  tracker's step size does not allow. Not proved.
* 7 changes which status snapshot from before a core reset still reaches the
  ring, which the specification leaves open.
* 20 matters only on an exact rounding tie in the y fit. A search of 1,024
  noise-free offsets in the model found none, because the sums come in
  multiples of 128, and the bench has no way to feed the fit directly.

The bar of 26 is not met, and ``natron_vca:mutants`` stays in
``signoff/pending`` with this figure.

The partition's own draw (``signoff run signoff/vca_stripe.toml --only
mutants``, the same bench through ``dut.u_stripe0`` to ``u_stripe3``, 393 s at
eight threads, at commit 5428e15) also caught 25 of 30, with control logic
passing. Its survivors: 28 holds bit 23 of a working sum at 0, which no tile
sum reaches (sums are below 2^20), so it looks equivalent; 18 inverts bit 5 of
one working sum, which moves a tile's fit by less than the offset's 1/16
pixel step in the bench's scans; 6 and 23 disturb the mask shadow load of one
group, 7 the drain arbiter's round-robin order (the record order is free) and
91 the issue stage's extra-slot count, and were not analysed further. They
need better tests. ``vca_stripe:mutants`` stays in ``signoff/pending``.
