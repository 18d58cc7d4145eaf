top-route-17: the make signoff build of 895534e again
=====================================================

A ``make signoff`` build of commit ``895534e`` from an empty build folder failed the top's sign-off on four rules
of the deck that the pending list did not cover, all of them faults that detailed routing left (the row
``l1d_cache:drc`` in ``signoff/pending`` gives that build's figures and places). Its database was not at hand, so
the same command was run here from an empty build folder to read it: ``make signoff`` at 12 threads for the top's
stages and 14 for detailed routing, as the make files pin them, starting at 21:47 UTC on 26 December. The way was
laid out again as way-route-14 on the way. The flow's files are those of ``895534e``; only the testbench, the
documents and the pending list changed after it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
     - top-route-16
   * - way, synthesis to views
     - 698
     - GDS and the three timing views; no overflow, 0 violations after detailed routing, setup +8.9 ps in the flow's
       final report; the way's sign-off was not run
     - (way-route-13)
   * - top synthesis, floorplan, placement
     - 85, 75, 415
     -
     -
   * - clock tree and its repairs
     - 742
     -
     - 1,818 (machine shared)
   * - global route and its repairs
     - 7,300
     - no overflow, 1,109,731 um; 1,148 buffers removed and 419 hold buffers added; setup -170.03 ps, TNS
       -3,656.81 ps in the stage's report
     - 11,063 s, the same figures

Every figure through global routing equals top-route-16's, as runs at a fixed thread count repeat, so the
database that the reported build signed off is expected to be the one that this build reaches. Detailed routing's
segment 0 began at 00:25 UTC on 27 December.

Not run or not read
-------------------

The ECO stages and sign-off had not been reached when this was written, so the DRC faults themselves have not been
read on a database here, and nothing was changed for them.
