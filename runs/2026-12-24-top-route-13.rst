Both levels again from an empty build folder, and the top's detailed routing in segments (way-route-12, top-route-13)
=====================================================================================================================

The build folder of top-route-11, with its routed database and its first ECO stage, was gone at the start of this
work, so both levels were built again from the committed files with ``make way-views`` and ``make top-eco-final``.
The flow is top-route-11's (``0b4bfbc``) up to global routing. Detailed routing changed: the stage now runs in
segments that each write their database (``flow/l1d_cache/detail_route.tcl``, commits ``54fe877`` and ``f1923a6``),
because on this machine the stage takes about 6.8 h and the router writes nothing before its last iteration, so a
stop of the machine lost all of it (record of top-route-11).

Way (way-route-12)
------------------

Stage times at 4 threads: synthesis 28 s, floorplan 59 s, placement 97 s, tree 123 s, routing 494 s, final 60 s,
views 39 s. ``signoff run signoff/l1d_way.toml -j 2`` (``build/signoff/l1d_way``)::

    SIGNOFF PASS l1d_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal way-route-10's and way-route-11's, and its record check passes against ``runs/signoff.csv``:
setup +6.4 ps at SS, hold +6.6 ps at FF, 5,647 cells, 889.37 um² of cells, 50.535 mW, 5,707.3 um² of die.

Top (top-route-13), synthesis to global route
---------------------------------------------

Stage times at 12 threads: synthesis 104 s, floorplan 87 s, placement 620 s, tree 415 s, global route and its
repairs 5,231 s (the tree stage was stopped once, at its end, to take up the later segment length; make resumed at
global routing by content hash). Every figure read equals top-route-11's (and so top-route-7's):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-13
     - top-route-11
   * - Legalised wire length (HPWL)
     - 751,674.8 um
     - 751,675 um
   * - Setup after placement (flow's view, SS)
     - -2.28 ps
     - -2.28 ps
   * - Hold buffers after the tree
     - 2,053
     - 2,053
   * - Repair before global routing
     - 817 slew violations, 1,933 buffers in 804 nets
     - the same
   * - Global route wire length
     - 1,109,833 um
     - 1,109,833 um
   * - Repair after it
     - 447 slew violations, 718 buffers in 434 nets
     - the same
   * - The stage's final report, setup at SS
     - -84.19 ps
     - -84.19 ps

Detailed routing in segments
----------------------------

Segment 0 runs the router's own schedule for iterations 0 to 9 from the global route, as an uncut run does, and
writes ``5_2_route_seg0.odb``. Each later segment starts the router again from the database before it, in single
steps (``detailed_route -single_step_dr``, ``drt::step_dr``, ``drt::step_end``): one pass in the router's
incremental mode, which visits the whole block and finds the violations that the database holds, then five
iterations that rip up only around violations, with size-7 workers at offsets 0 to -6 and costs that double every
seven iterations. Five segments make the 30 iterations of the uncut stage; routing stops at the first segment that
ends without a violation. A segment runs again only when its stamp (the hash of the stage's inputs and the segment
before) differs, so that make resumes after the last segment written.

The router's schedule table is compiled in and not printed, so the later segments' costs are the script's own:
from iteration 10 on the route is not the uncut run's, and it is not known whether it converges as well. The
router's ``-droute_end_iter N`` runs iterations 0 to N, both counted (seen on the way: ``-droute_end_iter 1`` ran two
iterations).

Tried on the way's global route at 2 threads (outside the build, with two iterations in segment 0 and three in each
later one): segment 0 ended with 556 violations after two iterations; segment 1's incremental pass found 534 and
its three iterations left 34, 1 and 1; segment 2's pass found the 1 and its second iteration left none. Each
segment wrote the violation report (``5_route_drc.rpt``) that the routing ECO stage reads; the way's incremental
pass took 1 min 21 s against 3 min 12 s for its first full iteration.

Segment 0 began at 01:45 UTC and wrote its database at 03:11 UTC (5,193 s, peak 31.1 GB at 12 threads), with
top-route-11's figures after every iteration, but in about half the time: top-route-11's detailed routing shared
the machine with top-route-12's placement, tree and global route (8 threads), and its iterations took 1.6 to 2.5
times as long.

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
   * - Elapsed (min), top-route-13
     - 18.1
     - 20.8
     - 10.6
     - 8.2
     - 4.3
     - 4.3
     - 4.4
     - 3.8
     - 3.9
     - 4.9
   * - Elapsed (min), top-route-11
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

Segment 1 started at 03:12 UTC from segment 0's database; its incremental pass (9.7 min) found the same 1,286
violations. Its own schedule then converged far more slowly than the router's:

.. list-table::
   :header-rows: 1

   * - Iteration (counted from 0 over both segments)
     - 10
     - 11
     - 12
   * - Violations after it, top-route-13 (segment 1's own schedule)
     - 1,219
     - 1,112
     - 1,049
   * - Elapsed (min), top-route-13
     - 13.2
     - 2.8
     - 3.4
   * - Violations after it, top-route-11 (the router's schedule, uncut)
     - 873
     - 701
     - 477

Whether the restart (which drops the router's history of where violations were) or the script's costs make the
difference was not read. Segment 1 was stopped at 03:47 UTC, and the flow now runs the router's own schedule for
the whole stage in one segment (``-droute_end_iter 30``, iterations 0 to 30, commit ``860717e``); the later
segments stay in the script, off. make started that segment at 03:48 UTC from the global route. On this machine
without other work its first ten iterations took 1.5 h, against 2.9 h in top-route-11, so the stage is expected to
take a few hours, within a session but not with the ECO stages after it.

The restarted stage repeats top-route-11's figures again: 56,021 violations after iteration 0 (at 04:11 UTC), 1,286
after iteration 9 and 873 after iteration 10 (05:23 UTC, 8.5 min for that iteration against 15 in top-route-11),
then 701, 477, 331, 274, 233, 163, 163, 106, 79, 54, 54 and 22 after iterations 11 to 22 (06:56 UTC), every one
top-route-11's figure. The stage ended with 12 violations after 31 iterations (0 to 30; the last two left 12 each),
top-route-11's figure, and wrote ``5_2_route_seg0.odb`` with its stamp at 07:11:58 UTC (12,292 s, 3 h 25 min). The stages after
it (fill, final, the ECO stages) had begun when this record was last written; nothing after detailed routing was
read.

Where the hot spots come from
-----------------------------

A probe (a script outside the repository) ran the repair before global routing on this run's tree database, as
``pre_global_route.tcl`` does, and read what lies in the three spots of top-route-11's late iterations:

.. list-table::
   :header-rows: 1

   * - Spot (um)
     - Cells, cell area, nets
     - Most frequent cells (of them added by the repair)
   * - (160, 96) to (176, 112)
     - 982, 61%, 1,589
     - BUFx2 107, OR3x1 106, BUFx16f 106 (106), SDFHx1 105, OA211x2 90, NAND2x1 77, BUFx12f 29 (29)
   * - (166, 116) to (180, 132)
     - 729, 46%, 1,278
     - OR3x1 151, OA211x2 87, BUFx16f 82 (82), NAND2x1 81, BUFx2 54, SDFHx1 52
   * - (198, 92) to (210, 108)
     - 581, 49%, 1,199
     - OR3x1 123, BUFx16f 110 (110), NAND2x1 54, OA211x2 53, AO21x1 49, SDFHx1 45

- Of the repair's 1,933 buffers, 1,371 are BUFx16f (1.188 um wide). In 20 um bins they lie in front of the ways'
  pin edges along the channel (x 140 to 300 um, y 80 to 140 um), up to 175 a bin. Their loads in the box x 160 to
  210, y 92 to 132 are mostly the pins of ways 0, 4, 1 and 5 (232, 232, 143 and 135 pins): the lookup, tag-write
  and refill-write buses (``lk0_idx``, ``lk0_ptag``, ``tw_tag``, ``tw_check_*``, ``rw_data``, ``rw_check``).
- The nets of 30 or more pins with 10 or more of them in that box (76 nets) are driven, through placement buffers,
  by ``lookup_line_s3[p]`` bits 0 and 1 of the three lookup ports (the set index's low bits), by
  ``u_dir.u_victim.update_way``, by ``scan_en`` and by one OA21 gate.
- The victim select (``l1d_victim_select``: a pseudo-LRU tree of 7 bits for each of the 64 sets, read for the three
  lookup ports through 64-to-1 multiplexers whose selects are those set-index bits) has its 500 registers at x 156
  to 205 um and y 101 to 124 um (10th to 90th percentile), in the channel between ways 1 and 5. By instance name,
  the spots hold 1,082 synthesised gates without a module name, 537 repair buffers, 271 cells of column 1's
  station, 129 registers of the victim select and 105 cells of column 0's station.

So the spots are where the victim select's state array and its read multiplexers, the station of column 1 and
the lookup buses' repeater banks meet in the channel. A change at that cause was not tried: placing the victim
select elsewhere (the west column holds the lookup front that drives its set index and the MSHR directory that
takes its victim), or giving the bus repeaters planned room, judged at placement and then by the router's late
iterations.

What was not checked
--------------------

- Why the later segments converged slowly (the restart or the costs).
- The probe's spot figures are from the repair run on the tree database outside the flow, not from the run's own
  global-route database; the repair's figures (817, 1,933, 804) equal the run's.
