Revision C of the top
=====================

Revision C is made by ``flow/scripts/revision_c.tcl`` (edits in
``flow/scripts/revision_c_edits.tcl``) with ``make -C flow revision-c``, on
revision B's routed top. Revision B's top is the base top on revision B's
partition views (``make -C flow revision-b-top``): its database is a copy of
the base's, and its GDS is streamed again with revision B's partition. So
revision C's ECO reads the base top's ``5_3_eco.odb`` as copied there, with
revision B's partition views loaded. All figures below come from the build
of this session on the top of commit ``44f3716`` (``clean_rebuild.rst``).

The RTL
-------

``CTRL`` bit 12 travels to the core in the settings copy. In the revision's
RTL (``eco/revision_c/rtl.patch``) it goes on top of the settings word, as bit
224, so that every bit of the base keeps its place: the synthesis of the
revised sources has the base's registers under the same names and three more,
``u_registers/ctrl[12]``, ``u_settings_cdc.snap_settings[224]`` and
``u_settings_cdc.core_settings[224]``. The class unit keeps ``write_go`` as
``write_valid`` and holds the SRAM's ``ce`` and ``we`` low in the write-back
cycle of a flagged record while the bit is set; a read or mailbox cycle never
falls on that cycle. An earlier form of the patch put the bit between
``cand_all`` and ``load_x``, which moves every higher settings bit by one, and
gated ``write_go``, which renames the class unit's ``write_go`` register in
synthesis; either would have needed renamed registers in the layout. The
ring's unit bench follows the new packing (``eco/revision_c/bench.patch``).
The revised copy's bench passed its 12 runs and its unit benches (accumulator
8 of 8, top 6 of 6) before the layout was touched.

The edits
---------

Each new register is a copy of bit 11 (``cand_all``) of the same register:
the same cell, the same clock net, the same scan enable, and a copy of the
logic ahead of its D pin that depends on the bit's own slice (its own QN,
and ``access_wdata[11]`` or the previous stage's QN), with shared logic such
as the write enable and the reset left shared. The new flop goes into bit
11's scan chain just ahead of it. A read of ``CTRL`` returns bit 12 through a
new decode of address 1 and an AO21 into ``access_rdata[12]``. The SRAM's
``ce_in`` and ``we_in`` each get an AND2 with ``not_held = write_go_n |
freeze_n | (write_open_n & write_short_n)`` from one AO211.

These edits, applied to the synthesized base netlist without scan, were proved
equal to the revision's synthesis by ``signoff run --only equiv`` on a scratch
configuration (6 of 6 items); the unedited netlist failed it with the three
registers unpaired.

=====================================  ==========================================================
figure                                 value
=====================================  ==========================================================
cells added                            21: 3 SDFHx1, 9 copies of slice logic, 6 for the read of
                                       ``CTRL``, 3 for the SRAM enables
cells removed, resized, moved          0, 0, 0 (``scripts/eco_count.tcl``: 21 of 200)
nets routed again                      53, none for a pin without access point
other nets the router changed          44
router time                            2,590 s at 5 threads (0 violations after 4 passes;
                                       345 after the first)
scan chains                            ``clk`` chain 18 from 1,011 to 1,012 flops, ``ring_clk``
                                       chain 19 from 847 to 849; ``tests/scan_shift/run.sh`` on
                                       the revision's netlist passes every chain
=====================================  ==========================================================

Timing in mode ``func`` at SS (setup) and FF (hold), on the start's
parasitics and on a fresh extraction of the revision (``5_3_eco.rpt``):

================================================  ==============  ==============
path                                              start           revision C
================================================  ==============  ==============
worst setup, whole design                         +24.8 ps        +24.9 ps
worst hold, whole design                          +2.1 ps         +2.1 ps
into the class SRAM's ``ce_in`` and ``we_in``     +220.7 ps       +206.9 ps
into the new registers, setup / hold              (none)          +526.1 / +42.4 ps
from the new registers, setup / hold              (none)          +550.1 / +21.1 ps
================================================  ==============  ==============

Sign-off
--------

``signoff run signoff/natron_vca_revision_c.toml -j 5 --record`` was
stopped at the end of the session, before its mutant and DRC checks ended.
By then 25 checks had passed, among them equiv 6 of 6 (against the
synthesis of the revised sources), rtl 6 of 6, frozen 7 of 7, bench 16 of
16, coverage, gatesim 24 of 24, slack 36 of 36, clocks, crossings and LVS,
and one had failed, the base top's miss::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 4 ports meet logic with no buffer or pad between: pix0_valid, pix1_valid, pix2_valid, pix3_valid

Revision C is therefore not signed off. It must be made again on the top
rebuilt with its port buffers (``clean_rebuild.rst``).

The first run of ``--only frozen`` failed as it should, on the three new
clock sinks::

   fail clock_tree: 3 changes: u_registers.ctrl[12]$_SDFFE_PN0P_ (added), u_settings_cdc.core_settings[224]$_DFFE_PP_ (added), u_settings_cdc.snap_settings[224]$_DFFE_PP_ (added)

They are listed under ``[frozen] except`` with their reason.

At the partition level revision C is revision B's layout against revision C's
sources (``signoff/vca_stripe_revision_c.toml``, with nothing of the
partition allowed to change), which gave SIGNOFF PASS, 29 passed.
