Stripe partition placement
==========================

The partition is synthesized by ORFS (hierarchical, WC corner, LVT, no adder
map, ``-noabc``) and then placed by our own stages: ``floorplan.tcl``,
``pdn.tcl`` and ``place.tcl``. Three placements decided the settings that the
flow now uses. The numbers are from ``build/vca_stripe/3_place.rpt`` and the
stage logs.

First cut
---------

The first run used the correlator as first written, at N_SHIFT = 15::

   49571 9.84E+03 cells          (3,741 of them ABC buffers, 10,403 flops)
   Outline: cells 7136 um2, macros 3230 um2, core 22535 um2 at 46%, 229.50 x 98.28 um
   Design area 10805 um^2 48% utilization.

Taps, end caps, port buffers and repair added 6% to the cell area of the scan
netlist, so the placed partition came out at 47.9% where 46% was planned. The
outline formula now counts the cell area at 1.06 times its synthesized value
(``placement_growth`` in ``floorplan.tcl``).

The detailed placer failed on 1,990 cells in the accumulator region::

   [ERROR DPL-0036] Detailed placement failed.

The density cap over that region is a blockage with a maximum density, and the
detailed placer takes it for a hard blockage. The cap now guides global
placement only and is removed before detailed placement. Global placement kept
the region at 24% cell density against 50% elsewhere.

Scan enable
-----------

In the flow scan_en is left free, so that hold repair will see the shift
paths into SI. It was then timed at the core clock with 30% of the period as
input delay, and its tree from the south edge to every SDFH set the worst
slack (a rerun with 9,736 flops)::

   worst slack max -24.2
   tns max -13453.9
   u_correlator/g_group[6].u_group.data_out[283]$_DFF_P_/SE   -24.15 (VIOLATED)

scan_en switches only in shift mode, at 10 ns, and sign-off holds it constant
in each mode, so the flow now gives its paths ten core cycles for setup
(``set_multicycle_path -setup 10``, hold at the launch edge). Sign-off never
sees that exception.

Current placement
-----------------

RTL as of commit aec2f53, N_SHIFT = 15:

======================================  ===================================
figure                                  value
======================================  ===================================
synthesized cells                       33,267 (2,154 ABC buffers, 7,228 flops)
outline                                 core 204.12 x 89.10 um, die 206.28 x 91.26 um
placed cells                            36,142, of which 3,438 taps and end caps
utilization (cells, taps, macros)       45.9%
SLVT cells                              0
WNS / TNS, flow mode                    +4.9 ps / 0
WNS, func mode (scan_en held at 0)      +4.9 ps
WNS, shift mode                         +6,736 ps
hold at FF, ideal clocks                -5.6 ps (before hold repair)
bank select, worst of 16 registers      +175.6 ps
scan chains                             4 x 1,807 flops
global routing trial                    0 overflow, 15.3% of M2 to M6 used
======================================  ===================================

The paths into bank select are the ``slot_bank`` registers of
``u_accumulator/u_merge``. The worst starts at ``decide_beat[7]`` and has 11
cells, so revision B's XOR fits in the 175 ps that are left.

The worst path of the partition starts at the ``pix_valid`` port and ends at
``u_ingress.next_line[15]``: after the 410 ps input budget, the input buffer
drives 37 loads (273 ps of slew), then an inverter, three OR5, an XOR and an
AND, 4.9 ps of slack. That is the beat and line counting working on the raw
port, and it goes for the RTL owner: registering ``pix_valid`` first, as the
skid buffer does for the data, would take the port out of the counters' path.

What was not checked
--------------------

No clock tree is built, so hold and the clock-gate paths are not meaningful
yet, and the SRAM clock pins are still on the plain clock net. The timing
views written for the top (``abstract.tcl``) come from this placement with
ideal clocks and are estimates.
