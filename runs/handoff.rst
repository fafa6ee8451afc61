Hand-off views, first trial
===========================

``make handoff`` was tried on the signed-off partition of flow ``6bd2cd9`` and
on the earlier routed top of flow ``3277241``, because the top is being
rebuilt and the revisions' databases are not built yet. The trial ran in a
build folder of its own, into which the partition's final files, views and
stamps were copied. Make was told not to remake the final database
(``make -C flow handoff-vca_stripe -o build/vca_stripe/6_final.odb
COMMIT=...``), and the stamps of the copied views matched the scripts, so
no stage of the flow ran again. The folder had no git checkout, so the
manifests name a placeholder commit. Every session ran at two threads.

Partition
---------

The target copied the GDS, LEF, Liberty, netlist and SPEF, wrote the SDC of
both modes and the manifest in 2 min 45 s::

  # vca_stripe, base: hand-off views, written by flow/handoff.mk (make handoff)
  # from build/vca_stripe, database 6_final.odb 8386d87a44c07fd71ab58edfb73697f986a2cec9db4d3a03efd152afb6c2b5ee
  150bba85cc37b39e5ade26256a496328b0566657c1dbde946a2118d3ad9d119e  vca_stripe_func.sdc

The database hash and the GDS hash (``22a13b09...``) are the ones that the
partition's SIGNOFF PASS report lists among its inputs. The SDC files differ
only in the period (943 ps against 10 ns), the case
analysis on ``scan_en`` and the scan budgets (282.9 ps against 3 ns), and the
reference register that the mean arrival picks. Read back in plain OpenSTA
with the kit's SS libraries, the netlist, the SPEF and ``vca_stripe_func.sdc``,
without the sign-off command's SDC helpers, ``check_setup`` was clean and
the worst setup slack was +42.4 ps on ``u_resampler/s2_part[133]``, as in
the partition's sign-off run. The partition has no keep-out, so its LEF came
out unchanged.

The scan shift simulation (``tests/scan_shift/run.sh``) on the hand-off
netlist passed::

  trace vca_stripe: 7220 scan flops, chains 1805 1805 1805 1805
  chain 0: 1805 flops, pattern ok
  SCAN SHIFT PASS

Each chain inverts, since 1,805 is odd.

Top on the earlier database
---------------------------

``abstract.tcl`` serves the top as it stands. Its three sessions took about
a minute each and wrote the top's Liberty, its LEF and the mean register
arrival of ``clk``: 486.18 ps at SS, 367.69 ps at TT and 300.43 ps at FF.
The LEF obstructed the whole outline on M1 to M7, the PLL keep-out
included, which would keep the chip from placing the column PLL in it::

    LAYER M7 ;
     RECT  0 0 271.296 407.16 ;

``flow/scripts/keepout_lef.tcl`` now cuts every keep-out of the database (a
hard placement blockage with routing obstructions on every layer that the
abstract obstructs) out of the obstructions of the hand-off LEF::

  Keep-out 236.296 372.16 271.296 407.16 um left free of obstructions
  1 keep-outs, 11 obstruction rectangles cut, routing layers M1 M2 M3 M4 M5 M6 M7

==============================  =============================  ========================================
                                abstract.tcl                   hand-off LEF
==============================  =============================  ========================================
obstruction per layer           0 0 271.296 407.16             0 0 271.296 372.16 and
                                                               0 372.16 236.296 407.16
keep-out free                   no                             on every layer
==============================  =============================  ========================================

With the top's folder named by ``HANDOFF_FROM_base_natron_vca`` and the
output in a separate folder, ``make -C flow handoff-base-natron_vca`` then
wrote the top's SDC of both modes and the manifest in 1 min 55 s. Read back
in OpenSTA with the earlier partition's SS view, ``natron_vca_func.sdc`` gave
-1.9 ps of setup and -3.9 ps of hold, the flow's own extracted figures for
that top (``top_route.rst``). The crossing bounds came out as
``set_max_delay -ignore_clock_latency`` with their ``set_false_path -hold``.

The 361 signal pins of the earlier top and of the rebuild's floorplan
database have the same names, layers and boxes. They differ only in the
supply pins, which the floorplan does not yet hold.

Not done
--------

The revisions' folders do not exist yet, so ``handoff-revision_b`` and
``handoff-revision_c`` were only expanded (``make -n``). Until the revision
rules exist, the base's pattern rules match ``build/revision_b/vca_stripe``
with ``revision_b/vca_stripe`` as the level and would start a synthesis
there, so those rules must name each revision's final files. Nothing builds
revision B's top (the base top on revision B's partition views) yet. The
manifests of a real hand-off need a git checkout. The views of the rebuilt
top, its SDC read-back and its chain lengths wait for its routed database.
