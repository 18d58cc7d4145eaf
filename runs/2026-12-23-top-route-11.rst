top-route-7's global route again, with today's flow after it (top-route-11)
===========================================================================

top-route-11 is the top at commit ``0b4bfbc``: the ways' M6 pairs back at offset 1.35 um in the top's grid, and the
clock nets' own global route of ``9354acf`` and ``835e47d`` switched off (``L1D_CLOCK_FIRST=0`` in ``route.mk``),
so that synthesis to global routing is top-route-7's flow (``10247a0``) again. Why: top-route-9 and -10 did not
converge in detailed routing, with the same placement and tree as top-route-7, whose routing ended at 12
violations (record of top-route-10, "Where the violations lie"). The routing ECO stage (``way_straps.tcl``) centres
each way's M6 pair on the routed database, where the grid no longer does.

The build folder was a new one (the way's views of way-route-11 linked in). Synthesis, floorplan, placement, tree
and global route ran at 3 threads beside top-route-10's detailed routing, detailed routing and the stages after
it at 12.

Synthesis to global route
-------------------------

Stage times: synthesis 209 s, floorplan 163 s, placement 1,101 s, tree 935 s (3 threads).

Every figure read so far equals top-route-7's, so the flow repeats it at another thread count:

- Repair before global routing: 817 slew violations, 1,933 buffers in 804 nets.
- Global route: no overflow after 21 extra congestion iterations, 16.61% of the resources.
- Repair after it: 447 slew violations, 718 buffers in 434 nets; setup repair to -69.436 ps over 124 endpoints
  (``u_store.queue_data[5]``), as in top-route-7.
- Hold repair: 1,840 endpoints from -79.4 ps to -15.138 ps (``l2_wb_addr[35]``), as in top-route-7.
- The stage's final report: setup -84.19 ps (TNS -5,815 ps). Stage time 8,997 s at 3 threads.

Detailed routing
----------------

The build folder was then put in the place of the main one (the top-route-10 folder kept beside it) and ``make
top-eco-final`` resumed at detailed routing at 10:10 UTC, 12 threads. Its first iteration ended with 56,021
violations, top-route-7's figure (top-route-10: 76,143), so detailed routing repeats top-route-7's too, at 12
threads against its 10. The first iteration ended at 12:29 UTC; the router's own elapsed times (pin access 4 min,
track assignment 1 min, the iteration about 25 min) account for about half an hour of the 2 h 19 min, and the
rest is unexplained by its log (a stall of the machine is likely, not proven). The router numbers its
iterations from 0: the next two ended with 23,070 and 21,211 violations, the second of them at about 13:25 UTC
(top-route-10: 45,255 and 43,296; top-route-9: 41,188 and 38,618). An earlier version of this record took 21,211
for the figure after iteration 1.

The run was stopped with that session, and ``make top-eco-final`` resumed it from its global route (content
unchanged) at 15:15 UTC the same day, in the next session, 12 threads. It repeats top-route-7's figures again, iteration by iteration so
far (top-route-7: 4,123 after the fifth, 331 after the 14th, 12 after the 30th):

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
   * - Violations after it
     - 56,021
     - 23,070
     - 21,211
     - 7,631
     - 4,123
     - 3,209
     - 2,251
     - 1,891
     - 1,488
     - 1,286
     - 873
     - 701
     - 477
     - 331
     - 274
     - 233
     - 163
     - 163
   * - Elapsed (min)
     - 29
     - 42
     - 23
     - 17
     - 10
     - 7
     - 6
     - 9
     - 9
     - 12
     - 15
     - 18
     - 17
     - 19
     - 20
     - 26
     - 17
     - 16

From the seventh iteration on, the router's processor time is two to five times its elapsed time at 12 threads, and
``vmstat`` read one core busy: the iterations wait on a few workers. The router's report after the tenth iteration
(``5_route_drc.rpt-10.rpt``) puts 778 of its 873 violations in three spots of about 10 x 15 um before the pin edges
of ways 1 and 5: around (164, 100), (172, 124) and (204, 100) um, on M2 (327 in all), M3 (191) and M4 (241);
end-of-line keep-outs (387), shorts (232), spacings (97) and cut spacings (45). top-route-7's last 12 violations lay
in the first and third spot. A probe on the global-route database (a script outside the repository) read the cells
in them:

.. list-table::
   :header-rows: 1

   * - Spot (um)
     - Cells
     - Cell area
     - Nets with a pin there
     - Most frequent cells
   * - (160, 96) to (176, 112)
     - 1,022
     - 64%
     - 1,652
     - BUFx16f 116, BUFx2 109, OR3x1 106, SDFHx1 105, OA211x2 90, NAND2x1 77
   * - (166, 116) to (180, 132)
     - 747
     - 48%
     - 1,306
     - OR3x1 151, BUFx16f 90, OA211x2 87, NAND2x1 81, SDFHx1 52
   * - (198, 92) to (210, 108)
     - 591
     - 50%
     - 1,202
     - OR3x1 119, BUFx16f 115, NAND2x1 54, OA211x2 53, AO21x1 49

The nets with most pins in them are select nets of 31 to 53 loads (placement buffers driving NAND2 and OA211 pairs,
a wide select), beside the lookup buses' BUFx16f repeaters; about 6 nets a square micron. The flow sets no cell
padding (the kit's default, 0 sites). A change at the cause was tried beside the run (top-route-12, one site of cell padding; its
global route came out 24% longer, and it was not taken further; record of top-route-12).

The late iterations then shortened again (9 and 7 minutes for iterations 18 and 19, under 5 minutes from the 24th
on): 106, 79, 54, 54, 22, 22, 22, 22, 18, 17, 16 and 12 violations after iterations 18 to 29, top-route-7's
figures. Detailed routing ended at 22:01 UTC with 12 violations, the stage 24,404 s (6 h 47 min from the resumption,
peak 31.0 GB). The 12 lie where top-route-7's did: on M3 at (204.9, 99.6), (205.4, 100.3), (167.1, 101.8) and
(167.1, 105.6) um, on M2 at (167.0 to 167.2, 110.0) and (168.2, 102.4), and on M4 at (167.5, 106.4); six end-of-line
keep-outs, one end-of-line spacing, three spacings and two shorts.

Final stage and ECO stages
--------------------------

The final stage took 833 s; its report reads setup -81.44 ps at SS (TNS -8,206.7 ps), top-route-7's -81.4 ps.

Sign-off's timing checks on the routed database before the ECO stages (``signoff run signoff/l1d_cache.toml -D
stage=base --only corners,parasitics,slack,clocks,electrical``, 3 jobs, ``build/signoff/tr11_base``) give
top-route-7's figures (record of the ECO stage, column "top-route-7 (before the ECO stage)"): corners and
parasitics pass; setup -81.4 ps at SS over 200 endpoints (``lk0_ptag[25]`` to way 7's pin), hold -27.8 ps at FF over
106 endpoints in both modes (``l2_wb_addr[35]``), 68 pins over the slew limit at SS (worst 604.4 ps at
``place13656/A``), 25 at TT and 19 at FF. The clock check had not ended when this record was written.

The first threshold-voltage ECO stage (``eco_vt.tcl``) then took 764 s, and every figure that it printed equals
top-route-7-eco's: 36 clock swaps, setup -46.9 ps over 7 endpoints and hold -29.7 ps over 865 endpoints in the
flow's view after its last step, 498 slew pins over 250 ps. The routing ECO stage (``eco_route.tcl``) began at
22:40 UTC, after the first stage's final report (702 s). What it printed before this record was written (the flow's
view, timed by its own parasitics, not by sign-off):

- Hold session at the fast corner alone: the writeback send clock's gates to ICGx2, then hold from -5.1 ps (4
  endpoints) to +10.0 ps (none) with 159 hold buffers; 407 cells added or resized, 813 nets changed.
- Main session at the slow corner: before its repairs, setup -46.9 ps over 17 endpoints and hold -4.0 ps over 4
  endpoints (the slow corner's hold, which this stage does not repair), 498 slew pins over its limit.
- The 12 router violations name 824 signal nets; three VDD via stacks (M2 to M5) at (204.85, 99.63), (167.05,
  101.79) and (167.05, 105.57) um were removed, and 16 M6 supply straps over the ways moved.
- After repair_design and the setup repair: setup -21.0 ps over 5 endpoints, 124 slew pins; 133 cells added and 58
  resized. 1,203 nets touched, 273 wires destroyed, and its detailed routing began.

The session's end stops it in detailed routing; make resumes the stage from its start by content hash.

The layout picture of the routed top-route-11 is ``runs/l1d_cache_top_route_11.png`` (M4 pale blue, M6 orange, M7
red); it shows the same routes as top-route-7's picture.

What was not checked
--------------------

- Nothing after the first ECO stage: the routing ECO stage has still not completed on any top; no full sign-off
  run, flat timing or drop figure of top-route-11. Of sign-off, only the timing checks of the routed database
  before the ECO stages were run, and its clock check had not ended.
- That the M6 offset, and not the clock routes, took top-route-9's and -10's margin away was not tested: both were
  taken back together.
