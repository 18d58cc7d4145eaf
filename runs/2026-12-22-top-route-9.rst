The register tree's detoured clock routes (top-route-9)
=======================================================

The build folder began empty again on this machine. ``make way-views`` rebuilt the way at ``503e2ea`` (4 threads;
synthesis to views about 29 minutes, the same flow as way-route-11), and ``make top-eco-final`` the top (12 threads):
synthesis, floorplan and placement as in top-route-8 (placement 852 s on this machine against 467 s), and the tree
with the same figures as top-route-8 (6,493 hold endpoints, 2,053 hold buffers, none left; 622 s).

Cause: clock nets detoured by the global router
-----------------------------------------------

top-route-8's record put the -85.3 ps of hold at its global route on two long, weakly driven wires of the register
tree. Probes on this run's tree database and on attempt 1's (scripts outside the repository, 2 or 3 threads) read it
again:

- At placement the register tree has no long wire. Its root ``clkbuf_0_clk_regs`` (``BUFx24``, at (186.0, 130.0) um,
  on the channel's north edge under the upper row of ways) drives two level-one buffers 36 and 34 um away, and every
  clock net of the tree has its loads within 100 um of its driver but the clock entry net (146.3 um) and one trunk net
  (134.0 um).
- A global route of this tree with the flow's settings and every layer open to clock nets routed
  ``clknet_0_clk_regs`` over 358.0 um (55.9 fF of wire, against about 12 fF straight) and ``clknet_1_1_1_clk_regs``
  over 158.5 um for a load 26.6 um away. The root net's guides go up to M7 over way 5, along the north strip on M2 at
  y = 223 um, and back down on M3 through the plain channels at x = 149 and 217 um, as if the horizontal layers along the channel there were full (inferred
  from the route; the router's usage was not read, and the overflow report at the 10th congestion iteration of
  attempt 2's full route lists 64 gcells, in the channel at y = 100 to 113 um and over way 2, none at y = 130 um). On the tree of attempt 1 below, with the
  platform's clock layers (M4 to M7), the same nets took 344.3 and 183.0 um, and a delay net of the core tree
  (``delaynet_9_core_clk``) 198.9 um for a load 22.5 um away. The other clock nets with the most wire against the
  distance to their farthest load are leaf nets of 20 to 30 pins, 30 to 56 um of wire among loads within 5 to 9 um
  of their driver, about their Steiner length.
- The clock layer range changes the layers, not the detour: the top's full global route with clock nets on M2 to M7
  (attempt 2) has 1,101,039 um of wire, as top-route-8's with M4 to M7.

Attempts
--------

1. Repeaters on long clock wires after the tree (``repair_clock_nets`` with a 100 um limit, before the ways' trunk
   joins). It found three long wires (the clock entry net and two nets of the core trunk), none in the register
   tree, and the tree step then needed 4,508 hold buffers instead of 2,053: the repeaters sat on one side of
   balanced branches. Stopped after its global route (2,045 s) and taken out.
2. Clock routing layers M2 to M7 (``MIN_CLK_ROUTING_LAYER``). Same 2D routes (above); stopped after its global route
   and taken out.
3. The clock nets keep the routes of a global route of their own (``route_clock_first.tcl``, sourced by the hook
   before global routing): the flow's first full global route is preceded by a route of the clock nets alone (every
   signal net held out as special for it), and those routes are read back over the clock nets' routes of the full
   route. The router's incremental mode could not do this: a net whose pins have not moved is not routed again
   (reconnecting a pin, moving an instance and back, or swapping a master to itself gave "rerouting 0 nets" on the
   way's database), and nets that the full route had not seen crash it (signal 11). On the way's database the
   clock nets' routes came back from the clock route (the clock root net's wire fell from 12.44 to 7.50 fF).

Result of attempt 3
-------------------

top-route-9 is the top built with attempt 3 at commit ``9354acf`` (12 threads), from the tree above. Its global
route stage:

- The clock nets alone: 25,974 um of clock routes, no clock net over twice its pins' half perimeter and 40 um
  (lengths from the guides). The full route after it: no overflow, 16.48% of the resources, 1,100,908 um
  (top-route-8: 1,101,039 um), 1,551 s with the clock route; in it two clock nets were over that bound,
  ``clknet_0_u_miss.g_entry[11].line_clk`` (238.8 um for a half perimeter of 41.5 um) and ``clknet_0_clk_regs``
  (189.2 um for 70.2 um), and all clock routes together took 27,489 um.
- With the clock route's routes put in: ``clknet_0_clk_regs`` has 13.5 fF of wire (55.9 fF on the detoured route
  of the probe) and ``clknet_1_1_1_clk_regs`` 8.2 fF, and all 1,010 clock nets of the clock route took its routes.
  Worst hold slack -20.9 ps, worst setup slack -245.5 ps on global-route parasitics, before the repairs. A first try
  of this step read back the clock route's file alone, which the router takes as the whole set of routes: every
  signal net lost its route, and the repair after it stopped on RSZ-0074 (no route for a net's pins); the step now
  writes the full route out, puts in each clock net's routes and reads the merged set back.
- The repair after it: 411 slew violations, 635 buffers in 390 nets, 38 cells resized (165 s; top-route-8: 429, 679
  in 412, 41); the incremental route after it 21 s.
- Setup repair: 110 endpoints from -282.0 ps (way 7's ``lk0_ptag`` inputs) to -6.9 ps over 18 endpoints (worst
  ``u_store.queue_tag[32]``); top-route-8 ended this step at -74.5 ps over 159.
- Hold repair: 654 endpoints from -20.9 ps (``u_dir.entry_line[305]`` SI), all repaired to the 10 ps margin with 501
  hold buffers, 563 s for both repairs together; top-route-8 found 1,973 endpoints from -125.8 ps and stopped at
  -85.3 ps after 4,802 s.
- The stage took 3,475 s (top-route-8: 6,952 s). Its final report, after the detailed placement and incremental
  routes that follow the repairs: setup -120.57 ps over 22 endpoints (TNS -545.67 ps), the worst ``lk0_ptag[32]``
  into way 7, where two wires of the repeater chain now take 96.5 and 160.8 ps with 293.7 and 483.6 ps of slew;
  hold -4.88 ps on one endpoint; 20 pins over the flow's 250 ps slew limit (worst 488.8 ps at ``place13762/A``, the
  same chain), no capacitance miss. The lookup tag chain into way 7 is the setup residual of the earlier runs. A probe on the
  stage's database read its wires: the repeater ``wire26395`` stands at (81.3, 9.3) um, west of way 0's bottom
  edge, between ``rebuffer26873`` at (123.8, 96.0) um in the channel (129 um of route, 86 um on M3 and 42 on M2)
  and ``place13762`` at (222.1, 97.3) um in the channel (227 um of route, 139 um on M2 and 87 on M3): a repeater put
  about 90 um off the chain's straight line, and both wires on the two most resistive routing layers. Which step
  put the repeater there, and why the router kept those wires below M4, was not read.

Detailed routing
----------------

The first detailed route (23:20 UTC on 2026-12-22) ended with the session. The make flow ran it again from the same
global route (content unchanged) at 00:57 UTC on 2026-12-23, at 12 threads, with the same first iteration, and it
was stopped after its seventh iteration at 04:43 UTC as not converging:

=========  ==========  ===========
Iteration  Violations  Elapsed
=========  ==========  ===========
0          73,243      40 min
1          41,188      43 min
2          38,618      26 min
3          24,041      31 min
4          20,156      23 min
5          18,392      27 min
6          17,133      21 min
=========  ==========  ===========

top-route-6 had 42,324 after its first iteration and 2 from its 14th on (2 h 16 min in all). After iteration 3,
violations lay on M2 to M4 (shorts 3,884, 1,429 and 2,001; end-of-line keep-outs 3,498, 2,105 and 3,240).

Cause, read from the global route's segment files (a script outside the repository): the full route had no
overflow, but the clock routes read back over it took tracks that it had filled. Taking the busiest use of any
gcell edge of each layer in the full route as that layer's capacity (M4: 10 routes), the merged set puts 1,266
routes over it on 1,019 M4 edges (55 on M3, 11 on M2), mostly in the channel between x = 160 and 270 um and
y = 100 and 120 um, and 2,447 routes onto M4 edges that the full route had within one of that figure. The clock
route, with no other net in the way, ran clock nets along M4 in the channel. Replacing only the 13 clock nets whose
full route was over 1.3 times their clock route and 10 um longer would still have put 578 routes over it, and only
the two worst 54.

That the read-back clock routes slowed the convergence is inferred, not proven: top-route-10, with the fix below,
began its detailed routing with 76,143 violations, and the ways' M6 supply pairs centred since ``03e0dfb`` are the
other change since top-route-7 (see top-route-10's record). The fix (commit ``835e47d``, run top-route-10): only the clock tree's trunk nets (no register, latch, clock gate or
macro among their loads: about 300 nets and 5,700 um of the clock route's 25,974 um, against 711 leaf nets with
20,298 um) keep their clock routes, and the full route runs around each of their clock routes as a thin routing
obstruction, one track high on its layer (M3 and above), which the full route takes out of the gcells' capacity. A
first try that obstructed every clock net's route (8,378 obstructions) was still in its full route's congestion
iterations after 21 of 30 (at 3 threads) and was stopped for this one. On the way's tree database, the obstructions
of 298 trunk segments took about four fifths of a track per gcell edge that they cross out of the router's
resources (a probe comparing its resource tables with and without them).

The way's two timing views in one session
------------------------------------------

Earlier records suspected that the top's flow, which reads the way's slow and fast views into one session (STA-1140:
both name their library ``l1d_way``), times the ways at FF with slow figures. A probe with the static timer on a
netlist of one way (a clock port on ``clk``, an input on ``lk0_valid`` and an output on ``lk0_hit``) read:

- With propagated clocks, as in the flow from the tree on, the fast corner of the two-view session gives the same
  figures as a session with the fast view alone: ``lk0_hit`` at 215.40 ps (max) and 214.52 ps (min), and the hold
  check at ``lk0_valid`` -91.44 ps. Giving the two libraries different names changes nothing.
- With ideal clocks, as at placement, the fast corner takes the way's internal clock latency (its
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs) from the slow view: ``lk0_hit`` at -8.11 ps (max) and
  46.98 ps (min), against 78.43 and 110.56 ps with the fast view alone.

So the two-view session is not what made the top's hold at FF differ between two-corner and fast-only sessions
after the tree (-35.5 against -5.1 ps in an earlier session); that difference is still not explained.

What was not checked
--------------------

- Nothing after the global route of top-route-9 is judged here: its detailed route was stopped, and there is no ECO
  stage, sign-off, flat timing, drop figure or picture of it.
- The capacity figure used for the merged routes is the busiest edge of each layer in the full route, not the
  router's own capacity of each edge, which was not read.
