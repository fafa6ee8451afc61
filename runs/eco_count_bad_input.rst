ECO cell count on bad inputs
============================

``scripts/eco_count.tcl`` holds a revision to the specification's limit of 300
cells added or moved in the partition and 200 at the top. It compares the
revision's final database with the base's by instance name, with fill left
out, and counts cells added, removed, resized and moved. Cells added and moved
count against the limit.

No routed revision existed when it was written, so it was run on revision B's
database as the ECO script left it before routing (the eight bank-select gates
added and legalized, the eight tie cells removed), and on copies of that
database spoiled on purpose. Each spoil below was the only change to its copy.
Every run compared against ``build/vca_stripe/6_final.odb`` and was started as
``LEVEL=vca_stripe REVISION_DB=COPY openroad -no_init -exit scripts/eco_count.tcl``
unless the table says otherwise.

==========================================  ======  ========================================================================
input                                       status  lines printed
==========================================  ======  ========================================================================
the unspoiled database                      0       ``cells added 8``, ``cells removed 8``, ``cells moved 0``,
                                                    ``ok    8 cells added or moved, at most 300``
292 cells moved by one site                 0       ``ok    300 cells added or moved, at most 300``
293 cells moved by one site                 1       ``MISS  301 cells added or moved, at most 300``
301 cells moved by one site                 1       ``MISS  309 cells added or moved, at most 300``
a database that does not exist              1       ``Error: eco_count.tcl, 61 .../missing.odb does not exist``
``LEVEL=natron_vca``, no top database       1       ``Error: eco_count.tcl, 60 build/natron_vca/6_final.odb does not exist``
``LEVEL=natron_vca`` with                   1       ``Error: eco_count.tcl, 60 build/vca_stripe/6_final.odb holds vca_stripe,
``BASE_DB=build/vca_stripe/6_final.odb``            not natron_vca``
==========================================  ======  ========================================================================

The top's limit of 200 was not run, since no top revision exists yet.
