Runs
====

Every run below is placement only, timed at SS with ideal clocks, estimated
wire parasitics, 5% OCV (10% on the SRAMs, whose views are typical only, so
the figures are estimates) and 28/8 ps of uncertainty. WNS and TNS are the
flow's own mode, in which scan_en is free; hold is at FF with ideal clocks,
before any hold repair. Overflow is the global placer's density overflow and
the total overflow of a global routing trial (``make -C flow congestion``).
The DRC column counts ``check_placement`` violations, since nothing is routed.

===============================  ==========  ========  =======  ========  =================  ====  ===================
run                              stage       WNS (ps)  TNS      hold      overflow           DRC   area (um2)
===============================  ==========  ========  =======  ========  =================  ====  ===================
stripe, first cut (RTL of the    placed      +5.9      0        -1.2      0.195 GPL          0     10,805, 47.9% of
early correlator)                                                                                  22,554 core
stripe, 9,736 flops              placed      -24.2     -13,454  -4.1      not run            0     9,696, 46%
stripe, RTL aec2f53              placed      +4.9      0        -5.6      0.099 GPL, 0 GRT   0     8,391, 45.9% of
                                                                                                   18,187 core
top, RTL aec2f53                 placed      +1.9      0        -7.8      0.098 GPL, 0 GRT   0     80,280 with the
                                                                                                   four partitions
===============================  ==========  ========  =======  ========  =================  ====  ===================

The records of these runs are ``stripe_placement.rst`` and
``top_placement.rst``. Both levels pass ``scripts/check_floorplan.tcl`` and
give SIGNOFF PARTIAL, with nothing failing, in the early sign-off run.
