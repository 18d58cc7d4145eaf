The trunk nets' clock routes, reserved in the full route (top-route-10)
=======================================================================

top-route-10 is the top at commit ``835e47d``, built by ``make top-eco-final`` in the build folder of top-route-9:
synthesis, floorplan, placement and the tree are top-route-9's (their inputs' content is unchanged), and the make
flow ran again from the global route, whose script changed (12 threads). The change and its cause are in the record
of top-route-9 (section "Detailed routing"): there every clock net's clock route was read back over a full route that
had not reserved it, and detailed routing stood at 17,133 violations after seven iterations.

What changed
------------

``route_clock_first.tcl`` now keeps the clock route's routes for the tree's trunk nets only (clock nets with no
register, latch, clock gate or macro among their loads), and the full route runs around each trunk route as a thin
routing obstruction, one track high on its layer (M3 and above), taken out again once the full route is done. Leaf
nets keep the full route's routes.

Global route (``5_1_grt``)
--------------------------

From the stage's log and final report (``5_global_route.rpt``):

- Clock route of the clock nets alone as in top-route-9 (25,974 um). 288 trunk nets have a clock route of their own;
  their obstructions: 1,629 shapes, 4,067 um on M4 and 2,558 um on M5, none on M3 (the rest of the trunk routes is
  on M2, which is not obstructed).
- Full route: no overflow after 20 extra congestion iterations (top-route-9: 19), 16.53% of the resources, 1,101,134
  um (top-route-9: 16.48%, 1,100,908 um); the route took 2,266 s with the clock route. The full route again detoured
  ``clknet_0_clk_regs`` (351.1 um for a half perimeter of 70.2 um), whose clock route replaced it: 13.5 fF of wire, as
  in top-route-9.
- The merged routes against the full route's busiest edge of each layer (the measure of top-route-9's record, same
  script): 275 routes over it on 209 M4 edges, none on other layers (top-route-9: 1,266 on 1,019 M4 edges, 55 on M3,
  11 on M2), the rest mostly at x = 240 to 280 um, y = 100 to 120 um.
- Before the repairs: hold -20.8 ps, setup -131.3 ps (top-route-9: -20.9 and -245.5 ps).
- repair_design: 433 slew violations, 668 buffers in 416 nets, 41 cells resized (152 s).
- Setup repair: 108 endpoints from -288.9 ps (way 7's ``lk0_ptag`` inputs) to -1.0 ps on one endpoint
  (``u_store.queue_mask[7]``); hold repair: 733 endpoints from -20.8 ps, all to the 10 ps margin with 789 buffers
  (505 s for both; top-route-9: 654 endpoints, 501 buffers).
- The stage's final report, after the detailed placement and incremental routes that follow the repairs: setup
  -5.53 ps over 6 endpoints (TNS -9.27 ps), the worst ``lk0_ptag[2]`` into way 6; no hold violation; 16 pins over
  the flow's 250 ps slew limit, the worst way 2's ``sr_idx[1]`` at 332.1 ps, no capacitance miss. top-route-9's
  final report read -120.57 ps over 22 endpoints, hold -4.88 ps and 20 slew pins (worst 488.8 ps).
- Stage time 3,555 s (top-route-9: 3,475 s).

Detailed routing began at 05:44 UTC on 2026-12-23 (12 threads). Its first iteration ended at 06:26 UTC with 76,143
violations (top-route-9: 73,243; top-route-7: 56,021; top-route-6: 42,324), most on M2 to M4 (shorts 12,531, 2,983
and 5,606; end-of-line keep-outs 14,589, 5,232 and 6,121). That run stopped with the session. make resumed it from
the same global route at 06:46 UTC, again at 12 threads, with the same first iteration; it was stopped at 09:15 UTC
after its third iteration as not converging:

=========  ============  ===========
Iteration  top-route-10  top-route-9
=========  ============  ===========
1          76,143        73,243
2          45,255        41,188
3          43,296        38,618
=========  ============  ===========

The fix of this run did not help: with only the trunk nets' clock routes kept, detailed routing converged no
faster than in top-route-9 (a little slower), so the read-back clock routes are not shown to be the cause.

Where the violations lie
------------------------

Read from top-route-9's report of its fifth iteration (18,392 violations; the router writes one every fifth
iteration, and top-route-10 did not reach one) and from top-route-10's databases, by scripts outside the
repository:

- 90% of the violations lie in the first rows of cells before the ways' pin edges: 11,685 at y = 95.5 to 104 um
  (the lower row's pin edge is at 92.3 um and its rows begin 3.24 um above it), 5,247 at y = 124 to 133.4 um (the
  upper row's edge), 1,396 in the 20 um between them and 64 in the halo gaps. Most are under ways 1 and 2 of the
  lower row (x = 116 to 208 um) and ways 5 to 7 of the upper row. By layer: M2 6,892, M4 4,740, M3 3,913.
- In x = 120 to 260 um, the cell area of the 2 um bands at y = 96 to 100 um is 41 to 45% after the tree and 59 to 74%
  after the global route stage (45% in the middle of the channel): 1,054 of the 2,185 repeaters that the repair
  before global routing inserts lie in those strips, mostly BUFx16f, on the lookup buses that run from way to
  way along the pin edges (``lk0_ptag``, ``lk1_ptag``, ``lk0_idx``).
- The global route's use of each layer's gcell edges is even across the channel's height (M4 about 9 routes an
  edge against a busiest edge of 13, M2 7 of 11, M6 6.5 of 8): the global router does not see the strips as
  fuller than the middle of the channel.
- The repair before global routing found the same 817 slew violations and inserted the same 1,933 buffers in 804
  nets as in top-route-6 and -7, and the tree's figures equal top-route-7's (record of top-route-8): the placement
  and tree are top-route-7's. What differs from top-route-7 is the global route: the ways' M6 offset in the grid
  (``03e0dfb``) changes the M6 resources over the ways and with them the routes of the whole block, and the clock
  routes of ``9354acf`` and ``835e47d`` change them again.

top-route-7's twelve last violations lay in the same strips (x = 167 and 205 um, y = 100 to 110 um): the strips
are close to what the router can resolve in both, and top-route-7's global route left it enough. Which of the two
changes took that margin away was not tested. Run top-route-11 takes both back, to repeat top-route-7's global
route and routing with the flow of today.

What was not checked
--------------------

- Whether the merged routes' 275 crossings over M4's busiest edge are real overflow: the router's own capacity of
  each edge was not read.
- Nothing after the third iteration of detailed routing: no detailed route, ECO stage, sign-off, flat timing, drop
  figure or picture of top-route-10.
- Where top-route-10's own violations lie was not read (it reached no report); the map above is top-route-9's.
