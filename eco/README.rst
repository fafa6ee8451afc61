Late changes: revisions B and C
===============================

The base design stays frozen, so ``make`` still rebuilds it. Each revision is
a set of patches against the base sources, and ``eco/apply.sh`` makes a
patched copy from them. Revision C is made on top of revision B. The physical
part of each change, a script on the routed database, is not in this folder.

Revision B: bank select with the instance column
------------------------------------------------

The accumulator's bank becomes ``contact[1:0] ^ c[1:0]``, where ``c`` is the
cell column of the instance. The drain rebuilds the contact ID as
``{word[2:0], bank ^ word[4:3]}``, because ``word[4:3]`` holds ``c[1:0]``.
Records on ``drn_`` and ``cand_`` are the same as in the base design for the
same image. Only the stall cycles of a beat can change. The logic added is two
XOR gates in each of the four bank selects of a stripe, which sit on the
decide stage ahead of the merge register, and an XOR of each bank's contact
rebuild with the bank's constant number (at most two inverters). No pipeline
stage is added.

A new case, ``clustered``, holds eight contacts whose IDs (0, 4, ... 28) all
sit on bank 0 without the column term. They are 6 pixels wide at a pitch of
8, so that 2 pixels of background lie between neighbours, across the cell
edge too. The scan runs at an offset of (37, 4) sixteenths, so ``ix`` is 2 and
every gap falls inside a beat. The bench now compares each measured window
with the model's count of bank stall cycles, which ``info.hex`` carries in its
ninth word, and fails if the rate is 0.5% off. Without stalls it still
requires exactly 16 pixels per cycle.

Revision C: flagged contacts hold their class mean
--------------------------------------------------

``CTRL`` bit 12, ``freeze_flagged``, reserved in the base, becomes a
read-write bit. It goes to the core in the settings copy with the other
``CTRL`` bits. With the bit set, a contact flagged open or short skips the
class unit's write-back, so its class mean stays as it was. With the bit
clear the design behaves as the base design.
The bit goes on top of the settings word (bit 224), so that every bit of the
base keeps its place and every register of the base its name. The change adds
one flop in the ring's ``CTRL`` register, one in the settings snapshot and one
in the core's copy, and holds the class SRAM's ``ce`` and ``we`` low in the
write-back cycle of a flagged record while the bit is set. A read or mailbox
cycle never falls on a write-back cycle, since both wait for ``write_valid``
to fall, so the SRAM is simply idle in that cycle.

A new case, ``freeze``, has 5% of contacts opened and 5% shorted, with
``class_k`` 1 and margins of 20 gray levels. On the model's record order, the
class means stay within 177 sixteenths of the written ones with the bit set
and no flag differs from a judgement against the written means. With the bit
clear the means move up to 1,247 sixteenths and 246 of the 2,048 records get
a flag that the written means do not give. The bench runs the case with the
bit set and cand_all 1, so that every record's class mean and flags are
replayed. The next scan of the same run writes ``CTRL`` with the bit clear,
and its replay would fail if a mean were still held.

Files
-----

==================================  ===========================================================
patch                               files
==================================  ===========================================================
``revision_b/rtl.patch``            ``rtl/stripe/vca_acc_bank_select.sv``,
                                    ``rtl/stripe/vca_acc_contact_rebuild.sv``
``revision_b/model.patch``          ``model/natron_vca_model.py``, ``model/gen_cases.py``,
                                    ``model/test_model.py``, ``model/README.md``
``revision_b/bench.patch``          ``tb/natron_vca_tb.sv``, ``tests/unit/acc/vca_accumulator_tb.sv``
``revision_b/doc.patch``            ``doc/spec.rst``
``revision_c/rtl.patch``            ``rtl/top/vca_registers.sv``, ``rtl/top/natron_vca.sv``,
                                    ``rtl/top/vca_class_unit.sv``
``revision_c/model.patch``          ``model/natron_vca_model.py``, ``model/gen_cases.py``,
                                    ``model/test_model.py``, ``model/README.md``
``revision_c/bench.patch``          ``tb/natron_vca_tb.sv``, ``tb/vca_tb_candidate.sv``,
                                    ``tb/vca_tb_pkg.sv``, ``tests/unit/top/class_tb.sv``,
                                    ``tests/unit/top/ring_tb.sv``
``revision_c/doc.patch``            ``doc/spec.rst``, ``doc/interface.rst``
==================================  ===========================================================

The case files are not stored. ``eco/apply.sh`` runs the patched
``model/gen_cases.py``, which rewrites every folder of ``tests/cases`` in the
copy (about 15 s). The old cases come out byte for byte as in the base except
``info.hex``, which gains the ninth word.

Applying
--------

``make revision-b-src`` and ``make revision-c-src`` call
``eco/apply.sh b build/revision_b/src`` and ``eco/apply.sh c
build/revision_c/src``. The script copies ``Makefile``, ``rtl``, ``tb``,
``model``, ``tests``, ``doc``, ``designs``, ``constraints``, ``signoff`` and
``flow`` into the folder, applies the patches without fuzz and stops with an
error naming the patch when one does not apply. The copy is made once for a
given content of those files, the patches and the script: it is written under
a temporary name into ``build/revision_b/src-KEY`` (KEY from the inputs'
SHA-256 sums), moved in whole, and ``build/revision_b/src`` is a link to it,
replaced in one rename, so that a sign-off run reading the copy never sees one
being written. The bench, the model tests and
the sign-off function checks then run from inside the copy, for example
``make model`` and ``make bench`` in ``build/revision_c/src``.

Throughput
----------

The bench measures lines 16 to 47 of one tile row (8,192 beats per stripe).
The base figure comes from the base bench binary run on the ``clustered``
case from the revision B copy (``+test=workload +case=clustered
+keep_going``). That run ends in BENCH FAIL, because the base bench holds
every measured window to 16 pixels per cycle.

=========================  ==================  ================  ================  ======================
case and lines             design              cycles            pixels per cycle  run
=========================  ==================  ================  ================  ======================
``clustered``, 16 to 47    base                10,732            12.213            base bench on the case
``clustered``, 16 to 47    revision B          10,432            12.564            ``test=hazards,seed=5``
``clustered``, 0 to 63     base                16,384 + 2,540    13.852            model
``clustered``, 0 to 63     revision B          16,384 + 2,240    14.076            model
``workload``, 80 to 111    revisions B and C   8,192             16.000            ``test=workload``
``dense``, 80 to 111       revisions B and C   8,192             16.000            ``test=dense``
=========================  ==================  ================  ================  ======================

Both measured windows match the model's stall count exactly (8,192 beats plus
2,540 or 2,240 stall cycles). The ``workload`` case needs no new map: its
contacts are never closer than 4 columns, so no beat holds two updates under
either mapping, and it still runs at 16 pixels per cycle.

Note that revision B separates only the updates of a beat that lie in two
cell columns, which is the one beat across each cell edge when ``ix`` is not
a multiple of 4. Two contacts of one cell with equal ``contact[1:0]`` in one
beat still share a bank. In ``clustered`` that leaves 2,240 of the 2,540
stall cycles, so the case gains 2.9% and stays well below 16. The column term can also add
stalls where the base has none. For example, the ``dense`` map at ``ix`` = 1
or 3 costs one cycle at each of the 15 cell edges of a line (15 cycles in
256, or 15.1 pixels per cycle) under revision B and none in the base, as the
model counts it. The bench runs ``dense`` at ``ix`` = 0 only.

What was run
------------

All runs were made on patched copies made by ``eco/apply.sh``. The three
bench rows ran one after another on the same three pinned cores of a loaded
machine.

==============================================  ============================================================
check                                           result
==============================================  ============================================================
``make model``                                  revision B 67 passed, revision C 69 passed
``make bench``, revision B                      12 of 12 runs pass, 25.6 s
``make bench``, revision C                      12 of 12 runs pass, 33.9 s
base bench                                      12 of 12 runs pass, 34.7 s
``make unit``, ``make xcheck``                  all pass in both copies
==============================================  ============================================================

Wall times moved by a third with the machine's load, so the simulated times
are the better comparison. They add up to 2,339 us in the base, 2,410 us in
revision B (``hazards`` grows from 197 to 268 us) and 2,434 us in revision C
(``classes`` grows from 359 to 383 us). The run count stays at twelve, and the
watchdogs of ``hazards`` and ``classes`` went up to 550 and 700 us.

Each new check was seen to fail on a design without its change:

* The revision B bench on the base RTL fails ``test=hazards,seed=5`` at the
  ``clustered`` window: 12.213 pixels per cycle over 10,732 cycles against
  the model's 12.564.
* The revision C bench on the revision B RTL fails ``test=classes,seed=7`` on
  the read-back of ``CTRL`` (``0000090f`` instead of ``0000190f``).
* The revision C bench on the revision C RTL with the write-back gate taken
  out fails the same run in the ``freeze`` scan with a class replay mismatch.
* ``eco/apply.sh`` stops with an error when a base file under a patch has
  changed, and on an unknown revision.

Sign-off function checks
------------------------

Each was run from inside the patched copy with ``signoff run ... -j 3`` and
its own ``--out`` folder. None of them is a sign-off of a revision.

=============================================  =============================================================
run                                            result
=============================================  =============================================================
revision B, ``vca_stripe.toml``,               PASS. Coverage 100% of 599 lines and 269 branches. The bench
``--only design,bench,coverage``               note says the runs took 41 s together on the loaded machine.
revision C, ``natron_vca.toml``,               PASS. Coverage 100% of 1,217 lines and 505 branches.
``--only design,bench,coverage``
revision B, ``vca_stripe.toml``,               PASS, 29 of 30 caught, 20 of 20 control (541 s)
``--only mutants``
revision C, ``natron_vca.toml``,               PASS, 27 of 30 caught, 17 of 20 control, one more proved
``--only mutants``                             equivalent (994 s)
=============================================  =============================================================

The two mutants drawn in the new bank select (partition 18, top 24) are
caught. No mutant was drawn in the class unit's new write gate, which the
third failing check above covers instead. Every survivor also survived in the
base design's runs. The partition's survivor 29 holds bit 23 of the last
shift's working sum at 0, which no tile sum reaches (sums stay below 2^20),
the same case as the base design's survivor 28. The top's survivors 2, 7, 17,
100, 105 and 110 are the ones described for the base design in the record of
the mutant runs, and the base design's survivor 29 is caught here. Top revision B and the partition under revision C were not
run on their own, since revision C holds revision B's RTL and the
partition's RTL does not change from B to C.

Open points
-----------

* Revision B does not recover throughput on cells whose contacts of equal
  ``contact[1:0]`` lie close together inside one cell (see Throughput). It
  only spreads a cell's entries over the four banks and separates beats that
  cross a cell edge.
* Under revision B the ``two_banks`` case no longer confines records to two
  banks, since contacts 4n and 4n + 1 land on banks 0 and 1 in columns with
  ``c[1]`` clear and on banks 2 and 3 in the others. The drain arbiter's
  mutant that this case was written for (partition 7) is now caught first by
  the flush of ``clustered``, in which the flush never ends.
* The bench's bounds for records left out with ``cand_all`` 0 do not model
  ``freeze_flagged``. They cover every class mean that the records can reach
  without it, which is a wider range, so they can miss an error but never
  fail a correct design. Only the ``freeze`` case (``cand_all`` 1) checks the
  bit exactly at the top, and the class unit's own bench covers it with and
  without ``cand_all``.
* Gate-level simulation, equivalence, crossings and every physical check of
  the revisions were not run. They need the ECO scripts and sign-off
  configurations of the revisions with their ``[frozen]`` tables. The design
  review table was not extended for the two changes.
