One site of cell padding against the routing hot spots before ways 1 and 5 (top-route-12)
=======================================================================================

top-route-12 is the top at commit ``d45e605`` (branch ``top-pad``, on ``8aa8a3f``), in a build folder of its own,
with way-route-11's views. Its only change against top-route-11 is one site of padding on each side of every cell,
in global placement (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1``) and in every legalisation
(``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``, which the flow's own scripts before global routing and before the
tree now set too).

Why: top-route-11's detailed routing repeats top-route-7's, and its late iterations (12 to 26 minutes each on this
machine, with one core busy) work on three spots of about 10 x 15 um before the pin edges of ways 1 and 5, which
held 778 of the 873 violations after iteration 10: wide select logic (NAND2 and OA211 pairs on select nets of 31
to 53 loads, OR3 reductions) beside the lookup buses' BUFx16f repeaters, at about 6 nets a square micron (record of
top-route-11). The flow had no cell padding. One site on each side leaves room for pin access between cells and
makes the global placer spread such clusters; its cost is wire length and cell area in placement's eyes.

Synthesis to the tree, 8 threads beside top-route-11's detailed routing: synthesis 237 s, floorplan 199 s,
placement 1,124 s, tree 837 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-11
     - top-route-12
   * - Global placement, final area in the placer's eyes
     - 7,875.8 um² (+5.95%)
     - 9,272.7 um² (+5.41%), the padding counted
   * - Legalised wire length (HPWL)
     - 751,675 um
     - 789,005 um (+5.0%)
   * - Setup after placement (flow's view, SS)
     - -2.28 ps
     - +0.77 ps
   * - Spot (160, 96) to (176, 112) at placement: cells, area, nets
     - 812, 41%, 1,272
     - 717, 34%, 1,116
   * - Spot (166, 116) to (180, 132)
     - 629, 32%, 1,098
     - 526, 31%, 991
   * - Spot (198, 92) to (210, 108)
     - 464, 28%, 979
     - 379, 25%, 516
   * - Hold repair after the tree: endpoints, buffers, area
     - 6,493, 2,053, +1.2%
     - 6,639, 5,381, +1.2%
   * - Repair before global routing
     - 817 slew violations, 1,933 buffers in 804 nets
     - 842 slew violations, 1,894 buffers in 833 nets

The spot figures are from a probe script outside the repository on each run's ``3_place.odb`` (before the repair
ahead of global routing, which adds the lookup buses' repeaters). The hold repair after the tree inserted 2.6
times the buffers of top-route-11 for the same area; why was not read.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-11
     - top-route-12
   * - Overflow after the congestion iterations
     - none
     - none
   * - Resources used (M2 / M3 / M4 / M5 / M6 / M7)
     - 16.61% (22.9 / 17.1 / 24.4 / 13.6 / 15.5 / 7.0)
     - 20.69% (27.1 / 22.3 / 26.0 / 18.5 / 16.8 / 13.7)
   * - Wire length
     - 1,109,833 um
     - 1,374,683 um (+23.9%)
   * - Global router's time
     - 48 min
     - 1 h 46 min

With 5% more wire length at placement, the global route came out 24% longer and needed twice the time, every layer
fuller; why the route grew five times more than the placement's wire length was not read. Judged at the
global route the change is worse, and the run was stopped in the repair after it. Meanwhile top-route-11's late
iterations became short again (9 and 7 minutes for iterations 18 and 19, 22 violations after iteration 22), so the
change is not needed to finish that run. It stays on branch ``top-pad``, not merged.

What was not checked
--------------------

- Whether the padding shortens detailed routing, the reason for the run: not routed (stopped at the global route).
- The spots' density after the repair before global routing, which adds the repeaters that crowd them.
- Why the hold repair after the tree needed 5,381 buffers, and why the global route grew by 24%.
