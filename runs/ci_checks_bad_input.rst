Flow checks on bad inputs
=========================

The placement stage stops on an unconstrained endpoint, an illegal macro or a
supply pin left open, and make stops a stage whose log shows a constraint or
query that names nothing. Each of these was seen to fail once.

Constraint that names nothing, and unconstrained endpoints
----------------------------------------------------------

We copied ``constraints/vca_stripe.sdc`` and renamed the port of the scan
output delay to ``scan_exit``, which does not exist. The placement stage's
``check_setup`` block, run on the placed partition with that copy, stopped
the session with status 1::

   [WARNING STA-0366] port 'scan_exit' not found.
   Error: ci_bad.tcl, 11 check_setup:
   Warning: There are 4 output ports missing set_output_delay.
     scan_out[0]
   ...
   Warning: There are 4 unconstrained endpoints.

The warning line alone is what make's ``grep`` on the stage log catches (its
status was 0, so the recipe's ``! grep`` fails).

Supply pin left open
--------------------

This one came up in a real run. The first placement of the partition ran the
supply check before a ``global_connect`` after repair, and stopped with::

   Error: dev_rest.tcl, 66 Supply pin u_accumulator/_3114__4/VDD is not connected

The buffer was one that repair had added. ``place.tcl`` now connects the
supplies again after detailed placement, ahead of the check.

Illegal macro
-------------

The first placement of the top stopped with
``Macro u_stripe0 is off the site grid``. ``place_macro`` had put the
partition on the M4 and M5 tracks, 24 nm off the site grid, which is legal,
so that test was dropped and the stage now checks that every macro is fixed,
inside the core and apart from the others. A macro that breaks those rules
has not been tried.

Revision design files
---------------------

``scripts/revision_designs.py --check`` (a CI step) compares each
``designs/LEVEL_revision_X.json`` with what its generator writes from the
base's design file. Run on the clean files it passed (status 0). With two
spaces put into one plusarg of ``designs/natron_vca_revision_c.json`` it
failed with status 1 and::

   revision design files differ from their generator: designs/natron_vca_revision_c.json

With the file restored it passed again. The generator also rewrote the
committed ``designs/vca_stripe_revision_b.json`` byte for byte.
