The routed top's ECO stage, and top-route-7 to the end (top-route-7, top-route-6-eco, top-route-7-eco)
======================================================================================================

Three things are recorded here: the end of run top-route-7 (its detailed routing and final stage), the ECO stage
that now follows every routed top (``flow/l1d_cache/eco_vt.tcl``, ``make top-eco``, commits ``c688cf1`` and
``e9958e3``), and that stage on two routed tops: top-route-6 (``build/flow/l1d_cache_b``, run top-route-6-eco) and
top-route-7 (the main build, run top-route-7-eco). Timing is at SS with 5% derates and 35 ps of setup uncertainty
unless a figure says otherwise. Both tops used way-route-10's views and GDS.

top-route-7: detailed routing and final stage
---------------------------------------------

Detailed routing ran from top-route-7's global route (flow of ``10247a0``, 10 threads): 56,021 violations after the
first iteration, 4,123 after the fifth, 331 after the 14th, 22 from the 21st to the 25th, and 12 left after the 30
iterations allowed; 2 h 41 min, peak 29.7 GB. The 12 lie in two spots of the channel, around (167, 100 to 110) um
and (205, 100) um: three M3 spacings between signal wires and VDD, an M3 short
(``u_channel.vr_data[1433]`` with ``net26644``), an M2 short (``u_miss.record_line[32]`` with a station's net), and
seven end-of-line keep-out and spacing faults on M2 and M4 between two pairs of nets. top-route-6 had its two M2
shorts in the same x range (168 and 189 um). The cause was not proven; the VDD shapes on M3 point at the via stacks
of the denser M5 and M6 straps over the logic (every 5.4 um since top-route-7), which take M2 to M4 tracks where the
channel's stations are densest. The final stage took 6 min.

The layout picture of the routed top-route-7 is ``runs/l1d_cache_top_route_7.png`` (M4 pale blue, M6 orange, M7
red).

The ECO stage
-------------

The stage swaps cells between the kit's R, L and SL flavours and does nothing else. In the kit's LEF the three
flavours of each of the 212 masters differ only in the implant layers (checked by a script over all of them before
the stage was written), so a swap moves no cell and changes no wire, the extraction of the routed database stays
valid, and the stage only writes the database and GDS again. It runs in the variant ``eco``; sign-off, flat timing,
the project's checks and the hand-off read that variant from here on (``-D stage=base`` judges the routed database
before it). Its steps, each in the flow's view (the flow's SDC, both corners, the routed database's SPEF):

1. Clock balance: a clock buffer or gate whose sinks are all late takes a faster flavour, one whose sinks are all
   early a slower one, one cell at a time, and a swap stays only if the larger of the slow and fast spreads does not
   grow, the sinks behind the cell moved the right way, the flow's hold WNS does not fall by more than 0.5 ps and
   its TNS not by more than 200 ps over the step, and a slower cell leaves its loads' slew at 65 ps or less at SS. A
   way's clock pin stands for its SRAMs and flops through its view's minimum and maximum clock tree paths plus
   24 ps (the view's paths are taken with an ideal edge; flat timing of top-route-6 read them 21 to 28 ps longer
   with about 53 ps of slew at the pin). The fast corner's late arrivals are taken as the early ones times
   1.05 / 0.95. It stops at a spread of 90 ps.
2. Slew: the driver of each pin over 300 ps takes a faster flavour, twice.
3. Setup: on each path under a 10 ps margin, cells take a faster flavour one at a time, each kept only if its
   endpoint's slack rises and hold through it stays at zero or above (or where it was).
4. Hold: cells on paths that miss hold (not the capturing register, not the clock tree) take a slower flavour where
   the setup slack through them stays at 10 ps.

The stage stops with an error if a cell was added, removed or moved, changed function, or if any net lost its wire.

What was found on the way:

- The first version used the resizer's own swap move (``repair_timing -setup -sequence vt_swap``) for step 3. On
  top-route-6 it brought the flow's setup from -59.6 to +10.0 ps with 111 swaps, but sign-off then read -121.5 ps of
  hold at SS and a failed parasitics check: 353 nets had lost their wires. A probe on the same database counted the
  nets without wires after each command: none after loading, after opening the incremental global route and after a
  ``replace_cell``, 246 after ``repair_timing -sequence vt_swap``. Step 3 is therefore the stage's own, through
  ``replace_cell``, and the wire check was added. The wire check was not run against that first database, so it is
  not yet seen to fail on a bad input.
- A swap notifies the global router, which crashes in ``addDirtyNet`` unless its incremental mode is open: the stage
  opens it and never closes it.
- The flow's worst setup slack printed right after step 3 is wrong in every run so far (-1,048.5 ps with no failing
  endpoint on top-route-6, -1,239.9 ps with 7 on top-route-7), while the figure after step 4 agrees with the flow's
  final report and with sign-off. It is a stale figure of the timer after many ``replace_cell`` calls; the per-path
  slacks that step 3 acts on were not shown to be affected, but that was not proven either.
- A version of step 1 that also bounded the loss of setup slack (20 ps below the start) was tried on top-route-7 in
  a build of its own (``build/flow/l1d_cache_c``): the flow's final setup came to -12.2 ps in place of -46.9 ps, but
  the clock spread stayed at 131 ps in place of 115 ps. It was not kept.

top-route-6-eco
---------------

The stage as committed at ``e9958e3`` on top-route-6's routed database (``make top-eco
TOP_BUILD=build/flow/l1d_cache_b``). 30 clock swaps took the spread in the stage's view from 155.5 to 90.0 ps at SS
and from 125.0 to 103.2 ps at FF; 399 swaps in all, SLVT at 8.0% of the logic cells. The flow's final report: setup
+3.3 ps.

An earlier run of the stage on the same database, with the clock balance at SS alone and without the hold bound,
was judged by sign-off for timing (``--only corners,parasitics,slack,clocks,electrical``): setup -5.7 ps at SS (5
endpoints, ``l2_rf_valid`` into a split clock gate's enable), hold -19.8 ps at FF (7 endpoints, the scan inputs), 27
pins over the slew limit at SS (worst 453.7 ps at ``_46755_/C``), and the clock check failing only on the 188 ps
clock slew at TT of ``u_writeback.capture_clk``'s wide leaf; port skew passed.

Flat timing of top-route-6-eco (``build/flat/final_b``): setup -46.7 ps at SS (94 endpoints; the worst is the core
reset's release into way 5's ``reset_n``, where a ``BUFx2`` drives 32 loads with 180 ps of slew into the way's
``HB4`` hold cell), hold -17.1 ps at SS (1 endpoint) and -12.0 ps at FF (5). Clocks across both levels: insertion
548.5 ps at SS and 413.5 ps at FF, skew 92.5 ps at SS (passes) and 113.0 ps at FF (misses).

top-route-7-eco
---------------

The stage at ``e9958e3`` on top-route-7's routed database, in the main build (``make top-eco``, 5 min, and 6 min for
the final report and GDS). In the flow's view:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Slew pins over 250 ps
     - Clock spread SS / FF (ps, stage's view)
   * - before
     - -81.4 (200 endpoints)
     - -42.3 (1,389)
     - 510
     - 195.5 / 163.9
   * - after the clock balance (36 swaps)
     - -142.6
     - -31.4
     - 510
     - 115.2 / 115.7
   * - after the slew swaps (54)
     - -132.2
     - -31.4
     - 500
     - 
   * - after the setup and hold swaps (844 in all)
     - -46.9 (7 endpoints)
     - -29.7 (865)
     - 498
     - 

The balance slowed the register tree's upper buffers, which also launch the lookup port's tag registers: the worst
path after the stage is ``lk0_ptag[22]`` to way 7's pin, whose launching clock arrives at 575.7 ps and whose last
repeater drives 367 ps of slew into the way. SLVT is at 8.2% of the logic cells.

Sign-off of top-route-7-eco: see the table below. Flat timing (``build/flat/final``): setup -105.1 ps at SS (255
endpoints), hold -13.0 ps at FF (32 endpoints), +3.4 ps at SS; clocks across both levels: insertion 583.2 ps at SS and
445.4 ps at FF, skew 112.2 ps at SS and 120.2 ps at FF, the top's flops from 493.6 to 583.2 ps at SS, the ways' SRAMs
from 470.9 to 518.4 ps and their flops from 495.0 to 549.9 ps.

Sign-off
--------

``signoff run signoff/l1d_cache.toml`` at ``e9958e3``; the first column is top-route-6's sign-off at ``10247a0``
(its record), the second and third ran the timing checks alone (``--only corners,parasitics,slack,clocks,electrical``;
``-D stage=base`` on top-route-7, ``-D top=l1d_cache_b`` on top-route-6-eco), and the last is the whole run with
``--record`` (``build/signoff/top7_eco``).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-6
     - top-route-7 (before the ECO stage)
     - top-route-6-eco
     - top-route-7-eco
   * - verdict
     - SIGNOFF FAIL, 23 passed
     - timing only
     - timing only
     - SIGNOFF OPEN, 23 passed; open: routing, ir, lvs, slack, clocks, electrical
   * - setup at SS (ps)
     - -59.6 (208 endpoints)
     - -81.4 (200)
     - -8.7 (12)
     - -46.9 (19, TNS -233)
   * - hold (ps)
     - -14.1 at FF (98, scan inputs)
     - -27.8 at FF (106)
     - -21.1 at SS (1), -15.8 at FF (7), scan inputs
     - -7.1 at FF (11, store inputs)
   * - slew pins over 320 ps at SS (worst, ps)
     - 41 (462)
     - 68 (604)
     - 27 (454)
     - 30 (604)
   * - unbuffered ports
     - scan_in[22]
     - none
     - scan_in[22]
     - none
   * - clocks
     - clock slew 188 ps at TT (29 pins)
     - port-register skew 96.6 ps at SS, 90.5 at TT, 86.0 at FF (limit 58.8)
     - clock slew 187.0 ps at TT (24 pins); port skew passes
     - port-register skew 63.0 ps at FF (43 registers)
   * - IR drop (VDD / VSS)
     - 2.13% / 2.11%
     - not run
     - not run
     - within 1.5% / 2.02%
   * - routing, LVS
     - 2 M2 shorts
     - not run
     - not run
     - 12 violations, 2 of them shorts
   * - DRC
     - pass
     - not run
     - not run
     - pass (216 of 1,080 windows)
   * - power (mW)
     - 430.8
     - not run
     - not run
     - 431.6
   * - mutants
     - 27 of 30
     - not run
     - not run
     - 27 of 30, 19 of 20 in control logic

The project's own checks on top-route-7-eco (``make checks``): the four-state reset simulation, SLVT share (10.8%
across both levels, the top 8.2%), utilization and channels (5.40 to 5.83 um) and the scan shift (29 chains, 857
cycles) pass. ``make flat-bus-figures`` wrote ``doc/bus_plan_figures.rst`` from flat-final-5.

Routing probe on top-route-7
----------------------------

A probe (a script outside the repository, on a copy of top-route-7's ``5_route.odb`` in ``build/flow/l1d_cache_c``)
destroyed the wires of the 11 signal nets named in the router's 12 violations and routed again with the stepwise
schedule of ``eco.tcl`` (first pass in the router's incremental mode, then passes around the violations only, 6
threads). The first pass swept the block in the time of a full pass and, unlike the earlier ECO attempts with
repairs, met no DRT-1231 stop; it left 87 violations, then 34, 15, 13, 13 and 2 after the fifth pass, and 2 after
the 30th (58 min in all; at least 18.2 GB of memory stayed free). Both shorts are gone. The two left are M3
spacings between VDD and ``u_channel.east_carry[507]`` at (204.9, 99.6) um and ``_02136_`` at (167.1, 101.8) um,
the VDD shapes of the power grid's via stacks named above. The database was written (``5_route_rerouted.odb``) but
not taken further: the ECO stage, the final report and sign-off were not run on it, and the script is not in the
flow.

What was not checked
--------------------

- The stage's guards (moved cells, changed function, lost wires) have not yet been seen to fail on a bad input.
- The top-route-6-eco database had no full sign-off run, only the timing checks above (on its first version) and flat
  timing.
- The 12 routing violations of top-route-7 are not repaired in any signed-off database: the probe above left 2 and
  was not taken to sign-off, and the scripted routing ECO (``eco.tcl``) with repairs is still unproven.
