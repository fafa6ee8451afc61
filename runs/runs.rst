Runs
====

Every run is timed at SS for setup and FF for hold, with 5% OCV (10% on the
SRAMs, whose views are typical only, so the figures are estimates) and 28/8 ps
of uncertainty. Placed runs have ideal clocks and estimated parasitics, and
their hold is before any repair; routed runs have the built tree and
extracted parasitics. WNS and TNS are the flow's own mode, in which scan_en
is free. Overflow is the global placer's density overflow and the total
overflow of global routing. DRC counts ``check_placement`` violations at
placement and the router's violations once routed. The top's figures rest on
the partition's timing views.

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
stripe, flow bd52297             routed      +37.7     0        -3.3      0 GRT              0     8,878, 48.8% of
                                                                                                   18,187 core
top, flow 3277241                routed      -1.9      -1.9     -3.9      0 GRT              0     80,471 with the
                                                                                                   four partitions
stripe, flow 6bd2cd9             routed      +42.4     0        +2.5      0 GRT              0     8,787, 48% of
(SRAM clock buffers, chains in                                                                     18,187 core
leaf order, rtl fix)
top, on the partition of         global      -109.5    -1,233   +1.2      0 GRT              not   not routed
6bd2cd9                          route                                                       run
top, channel chains, flow        global      +15.9     0        +2.1      0 GRT              not   31,034 cells
4bc793e                          route                                                       run
top, flow 5576022 (base)         routed      +20.6     0        +0.4      0 GRT              0     110,463 die,
                                                                                                   sign-off
stripe, rebuilt from an empty    routed      +42.4     0        +2.5      0 GRT              0     as 6bd2cd9
folder, 82f4423
top, rebuild of 82f4423          global      -36.5     -304.5   +1.9      0 GRT              not   31,044 cells
                                 route                                                       run
top, chain dont_touch, BUFx6f    global      -27.4     -196.8   +2.6      0 GRT              not   31,035 cells
(7793453)                        route                                                       run
top, chain BUFx12f SLVT,         routed      +24.8     0        +2.1      0 GRT              0     31,032 cells at
44f3716                                                                                            global route
top, port buffers, adc5d72       placed      +12.1     0        -14.2     not run            0     not routed
revision C on the top of         routed      +24.9     0        +2.1      0 GRT              0     21 cells added
44f3716
stripe, first release run        routed      +42.4     0        +2.5      0 GRT              0     as 6bd2cd9, same
                                                                                                   database
top, first release run           global      +10.7     0        +1.1      0 GRT              not   31,038 cells
(port buffers)                   route                                                       run
top, first release run           routed      +17.1     0        +0.4      0 GRT              0     sign-off +16.2 /
                                                                                                   +0.4 ps
revision C, first release run    routed      +17.2     0        +0.4      0 GRT              0     21 cells added
stripe, release 1.0 e4bf0e3      routed      +42.4     0        +2.5      0 GRT              0     as 6bd2cd9, same
                                                                                                   database
top, release 1.0 e4bf0e3         global      +10.7     0        +1.1      0 GRT              not   31,038 cells
                                 route                                                       run
top, release 1.0 e4bf0e3         routed      +17.1     0        +0.4      0 GRT              0     sign-off +16.2 /
                                                                                                   +0.4 ps, DEF as
                                                                                                   d4d822f
revision C, release 1.0          routed      +17.2     0        +0.4      0 GRT              0     21 cells added
make signoff of da9b749          routed      as 1.0    0        as 1.0    0 GRT              0     five PASS, revision
(not on this machine)                                                                              C's top FAIL (order)
stripe, release 1.0.1 853b677    routed      +42.4     0        +2.5      0 GRT              0     as 6bd2cd9, same
                                                                                                   database
top, release 1.0.1 853b677       global      -5.1      -5.8     +1.1      0 GRT              not   31,034 cells
                                 route                                                       run
top, release 1.0.1 853b677       routed      +21.6     0        +0.2      0 GRT              0     sign-off +21.2 /
                                                                                                   +0.2 ps
revision C, release 1.0.1        routed      +21.9     0        +0.3      0 GRT              0     21 cells added
stripe, 8d236ee (same as         routed      +42.4     0        +2.5      not read           not   as 6bd2cd9, same
1.0.1)                                                                                       read  database
top, mended keeper 8d236ee       global      -33.5     -201.1   -0.2      not read           not   30,931 cells
                                 route                                                       run
top, mended keeper 8d236ee       routed      +14.0     0        +0.1      not read           not   sign-off failed
                                                                                             read  port skew
top, mended keeper 2d4097a       global      -30.5     -209.6   -3.2      not read           not   30,913 cells;
                                 route                                                       run   chains regrouped
top, mended keeper 2d4097a       routed      -13.0     not      -0.1      not read           not   ECO's own
                                                       read                                  read  extraction
top, keeper restructured         global      -0.1      -0.1     +3.9      0 GRT              not   30,854 cells
8f6da9b                          route                                                       run
top, keeper restructured         routed      +13.6     0        +2.0      0 GRT              not   ECO's extraction
8f6da9b                                                                                      read
top, run 9 (4069194, same        routed      +13.8     0        +2.0      0 GRT              0     sign-off +11.9 /
stages as 8f6da9b), after ECO                                                                      +2.0 ps; 6 resized
revision C, run 9                routed      +14.0     0        -0.5      0 GRT              0     22 added; sign-off
                                                                                                   hold -0.5 ps
revision C, run 10 (e960fb6,     routed      +14.0     0        +2.0      0 GRT              0     23 added
hold cell)
top, a9dd069 (pin buffers,       global      -0.2      -0.2     +4.0      0 GRT              not   30,882 cells
chain end mended)                route                                                       run
top, a9dd069, after ECO          routed      +5.7      0        +4.3      0 GRT              0     4 resized;
(runs 11 and 12)                                                                                   sign-off +3.0 /
                                                                                                   +4.3 ps
revision C on a9dd069's top      routed      +5.7      0        +4.3      0 GRT              0     23 added;
                                                                                                   sign-off +2.8 /
                                                                                                   +4.3 ps
===============================  ==========  ========  =======  ========  =================  ====  ===================

The records of these runs are ``stripe_placement.rst``,
``top_placement.rst``, ``stripe_route.rst``, ``top_route.rst`` and
``stripe_closure.rst``, ``top_rebuild.rst``, ``top_closure.rst``, ``clean_rebuild.rst``,
``revision_b.rst``, ``revision_c.rst``, ``release_trial.rst`` (the first
release run, of ``d4d822f``), ``release.rst`` (release 1.0, ``e4bf0e3``) and
``release_1_0_1.rst`` (the failed run of ``da9b749`` and release 1.0.1,
``853b677``) and ``flush_step_keeping.rst`` (the step keeper's mend and its
layouts). Both levels pass ``scripts/check_floorplan.tcl`` and
give SIGNOFF PARTIAL, with nothing failing, in the early sign-off run.
