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
   * - detailed routing, segment 0 (iterations 0 to 11, 14 threads)
     - 4,741
     - 330 violations; 53,620, 20,299, 19,748, 5,918, 3,378, 2,583, 2,023, 1,656, 1,411, 1,178, 529 and 330 after
       each iteration
     - 9,455 s, the same figures
   * - fill, final
     - 17, 451
     - setup -103.78 ps, TNS -6,615.06 ps in the flow's final report
     - 30 s, 678 s, the same figures
   * - flavour ECO stage, its final report
     - 548, 452
     -
     - 1,061 s, 597 s

Every figure up to the ECO stages equals top-route-16's, as runs at a fixed thread count repeat, so the database
that the reported build signed off is expected to be the one that this build reaches. The stages ran in about
half of top-route-16's times on a machine without other work. The routing ECO stage began at 02:08 UTC on
27 December.

Where the reported faults lie
-----------------------------

The routing ECO stage's log repeats top-route-16's: 330 router violations, 3,428 signal nets routed again, 38
violations against a supply via stack, of which 33 stacks are removed (the others touch a stack already removed),
and 16 M6 straps moved. Removed VDD stacks stand on the column at x 172.452 um at y 119.07 and every 0.54 um from
122.85 to 127.71 um except 125.55, and at six places on the column at x 161.652 um, the highest at y 127.17. The reported M4 and M5
end-to-end spacings at (171.97 to 173.00, 126.52 to 127.45) um lie between the removed stacks at y 126.63, 127.17
and 127.71 um, and the M4 bend at (161.60, 127.70) um sits on the place of the next stack up from a removed one on
the x 161.652 um column, which was kept. Whether the faults are signal wires that the stage routed again there, or
shapes that the stack removal left, has not been read. The two bends at (231.61 and 231.71, 106.92) um are not near
a removed stack.

Not run or not read
-------------------

The routing ECO stage was running when this was written, and sign-off had not been reached, so the DRC faults
themselves have not been read on a database here, and nothing was changed for them. The routing ECO stage writes
nothing until it ends, so a stop before then loses it, and it runs again from the flavour ECO stage's database.
