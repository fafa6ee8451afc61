Floorplan check on a spoiled database
=====================================

``scripts/check_floorplan.tcl`` was run once on a copy of a placed partition
that we spoiled on purpose, to see that it fails. The copy was made from the
partition's ``3_place.odb`` (the run with 9,736 scan flops, before the scan
enable relaxation) in an OpenROAD session that

* turned bank 1 from R0 to MY, so that its pins face away from bank 0,
* moved ``pix_valid`` to the east edge with ``place_pin``,
* disconnected the SI pin of the last flop of chain 2.

It was then checked with
``PLACED_DB=/tmp/stripe_bad.odb LEVEL=vca_stripe openroad -no_init -exit scripts/check_floorplan.tcl``,
which exited with status 1. The lines that were not ``ok``::

   MISS  pins pix_* on the west edge: not pix_valid
   MISS  pixel pins centered on the west edge (38.4 um against 48.9)
   MISS  u_accumulator/g_bank\[1\].u_bank/u_regfile/u_macro in R0, pins facing its pair (MY)
   Error: check_floorplan.tcl, 515 chain 2: 0 scan loads after 2433 flops

The unspoiled database passed all 56 checks. A missing database also fails
(``build/natron_vca/3_place.odb does not exist``, status 1). The top's keep-out
and partition checks were not tried on a spoiled top.
