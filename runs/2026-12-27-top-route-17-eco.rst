top-route-17-eco: the routing ECO stage mended for the router's last violations
===============================================================================

The ECO stages on top-route-17's routed database (the ``make signoff`` build of ``895534e``, flow unchanged up to the
routing ECO stage), with the routing ECO stage of ``cd0c4f0``. The make targets pin 12 threads a stage and 14 for the
routing ECO stage. The way is way-route-14.

The way's sign-off
------------------

``signoff run signoff/l1d_way.toml -j 4 --record`` on way-route-14's database at ``87386a8``: SIGNOFF PASS at
``l1d_way``, 28 checks passed, and each of the 18 recorded figures equal to way-route-10's (setup +6.4 ps at SS, hold
+6.6 ps at FF, power 50.5 mW, 5,647 cells after synthesis), so ``runs/signoff.csv`` did not change.

What the deck reads on the top
------------------------------

``signoff run signoff/l1d_cache.toml -D stage=eco --only drc -j 4`` on the flavour ECO stage's GDS, whose wires are
detailed routing's segment 0 (330 router violations), ran 3,014 s. In 216 of the die's 1,080 windows (the draw favours
those with the most wires) five rules beyond a stock block's fail:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Places (um), and the router's violation at each
   * - M4.AUX.3 (M4 may not bend)
     - 8
     - (161.60 and 161.70, 116.38), (172.40 and 172.50, 122.86), (172.40 and 172.50, 124.46), (172.21 and 172.31,
       126.89): the two ends of a supply via stack's M4 pad at (161.652, 116.370), (172.452, 122.850), (172.452,
       124.470) and VSS (172.260, 126.900); at each the router left a short of a signal M4 wire to the pad (VDD with
       net13778, net32343 and net30445, VSS with west_carry[274]), and the merged shape bends
   * - M4.S.1
     - 8
     - at the same pads and at the VSS stack at (161.46, 123.10): the router's M4 spacings of signal wires to the pads
   * - M4.S.2 (end-to-end, 40 nm)
     - 18
     - nine places: the router's end-of-line spacings (e.g. (171.68 to 171.71, 127.44), sr_check[83] and net31437)
       and metal spacings (e.g. (162.48 to 162.49, 127.15), lk0_data[379] and lk0_data[89]) on M4, in the channel
       square at x 162 to 175 and 206 to 209 um and at (202.4, 98.7)
   * - M5.S.2
     - 4
     - (172.00, 126.85 and 126.87), (207.85, 127.14): the router's M5 metal spacings there
   * - V4.S.1-2-3
     - 3
     - (171.68, 127.36), (161.94, 127.55), (207.85, 127.14): two M4 shorts and an M5 spacing of the router's

Each of these 41 markers lies on a violation box of the router's report (5_route_drc.rpt), read marker by marker;
where the router reported nothing, the sampled windows hold no marker beyond a stock block's rules. The faults of the reported build are of the same kinds (M4 bends at
kept stacks, end-to-end gaps on M4 and M5) in the same square, so they are violations that the routing ECO stage's
detailed routing left on its result. Of segment 0's 330 violations, 154 lie within 0.5 um of the centre line of an
M5 supply pair (the pairs stand every 5.4 um, where an even spread would give about 61): the via stacks under the
pairs, one at every rail, are where the router most often fails.

Two defects of the routing ECO stage follow from its script:

- Its incremental global route ran in a session that never set the flow's layer derating (a setting of the global
  router, not of the database; the flow sets it in ``pre_global_route.tcl``), so the changed nets' guides could use
  every M2 and M3 track of the channel's pin rows, which the flow's own global route leaves to pin access. On
  top-route-16 the stage's first pass of detailed routing then left 24,896 violations.
- After its 30 passes, whatever the router left went on to fill, the GDS and sign-off.

The mend (``cd0c4f0``, with the rounds reading the router's own report since the next commit): the stage sets the
flow's derating before its incremental global route, and after its passes gives what the router's report lists
the treatment that the base run's violations get
(their signal nets lose their wires and get new guides, a supply via stack that a violation touches on M3 or M4 is
removed, and detailed routing runs again), for at most two rounds. Probes before the run: the procedures read a
check (``drt::check_drc``) of the flavour ECO database's square at (170 to 175, 125 to 128) um (126 violations, 66
nets, 8 stacks, 6 removed and 2 already gone); a way database was routed twice in one session after 20 of its nets
lost their wires, both times to 0 violations; the router's report is written at ``drt::step_end`` with the
violations it leaves (27 after a first pass alone on the way). A check of the whole top took 37 GB within five
minutes and was stopped, so the rounds read the router's report instead; the first start of the stage, at 03:53
UTC with the check, was stopped in its global route for this.

Not changed: the stacks themselves. The M5 pairs every 5.4 um over the logic hold the channel's drop within the
limit (the plan, under Power); thinning them, or keeping cells from under them, needs a new floorplan and layout.

The routing ECO stage
---------------------

Started again at 04:06 UTC on 27 December with the flow of ``3cbe499``. Its hold session (fast corner alone) and
repairs gave the figures of top-route-16's (1,671 hold cells added or resized, 109 repair cells added and 50
resized, setup +5.5 ps estimated before extraction, 180 slew pins over the flow's 250 ps), it removed the same 33
supply via stacks and moved the same 16 M6 straps, and sent 3,779 nets to the incremental global route, now with
the flow's derating (its M2 resource read 1,159,878 against the flow's global route's 1,538,381, which counts no
routed wire). The router's first pass stopped once at a pin without access point (DRT-1231 on net15661, as on
top-route-16), the stage destroyed that net's wires and started it again, and the pass then left 24,896 violations
in 13.6 minutes: the same count as top-route-16's, so the derating changed nothing that the first pass shows. Its
violations are spread over every layer from M2 to M7 (shorts: 2,825 on M2, 2,354 on M3, 1,904 on M4, 1,229 on M5,
1,067 on M6, 707 on M7). The first pass around violations took about 28 minutes.

.. list-table:: The router's violations after each pass (pass 0 visits the whole block; the others rip up around
   violations, their costs doubling every five passes)
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 10
     - 20
     - 30
   * - Violations
     - 24,896
     - 17,331
     - 7,955
     - 6,666
     - 6,091
     - 5,906
     - 5,678
     - 5,625
     - 5,587

From pass 5 on the count fell by well under 1% a pass: the passes stall. Pass 30 ended at 07:06 UTC. The router's
report then (``6_1_eco_route_round1_drc.rpt``) holds 5,587 violations: 2,768 shorts, 1,913 end-of-line keep-outs,
328 metal spacings, 268 end-of-line spacings, 247 cut spacings and 63 cut shorts; by layer M2 1,432, M3 1,246, M4
1,167, M5 717, M6 468, M7 247 and 310 on cuts. 5,132 of them lie in the channel between the way rows (y 80 to
140 um), the densest 20 um square at (220 to 240, 100 to 120) um with 674, by the core clock's root buffer; 667 name
a net that the hold session changed, and 206 name a supply net. They name 2,904 signal nets, and 134 of them touch a
supply via stack on M3 or M4.

What this shows: the routing ECO stage cannot route its changed nets (3,779, most of them the hold session's 1,671
new or resized cells in the channel) back into the routed top. Its first pass routes them over the wires already
there, and passes that rip up only around violations leave about 5,600 in the channel, most of them between nets
that the hold session did not change. The faults that the reported build's deck found (eleven markers in its sampled windows) are
taken to be the few of these violations whose shapes break a geometric rule there: a short along one track merges
two wires into one rectangle, which the deck does not flag, and shorts and opens are the routing and LVS checks'
to find. That build's routing and LVS figures were not reported, so this is inferred, not read.

Round 1 began at 07:10 UTC: 87 more supply via stacks removed (120 in all, from 33 in the first step), 2,904 wires
destroyed and their nets marked for the incremental global route.

Why the hold repair is so large
-------------------------------

A probe on the flavour ECO stage's database, loaded as the hold session loads it (OpenROAD with the fast corner
alone, the stage's SDC, then sign-off's functional SDC, then the extraction), read hold -48.1 ps over 410 endpoints,
TNS -9,787 ps (the hold session's own figure: -50.6 ps, 412). All but a few of them are output ports: l2_wb_data 206,
ld0_resp_data and ld1_resp_data 64 each, scan_out 21, and every response valid, hit, miss, replay, error, ready and
MSHR bit. Sign-off's SDC times a port from the core clock's mean register arrival, by a -reference_pin at a register
that ``at_mean_arrival`` picks from the clock arrivals when the SDC is read. Read before the extraction, it picked
rw_set[1], which the extracted tree clocks at 419.0 ps at FF, 77.5 ps after the mean of 341.5 ps; the worst output's
register, l2_wb_data[204], is clocked at 305.9 ps. A second probe that reads the extraction first and the SDC after
it, as sign-off reads them, read hold -29.5 ps over 128 endpoints (TNS -719 ps), 97 of them the store queue's and
stage's registers, the rest refill, writeback and directory registers and three l2_wb_data endpoints. The hold session, and the flavour ECO stage and the routing ECO stage's main session alike, read the SDC
before the extraction, so the hold session put 1,671 delay cells on 410 output paths that sign-off does not find
missing, and that is the ECO that the router cannot take.

The mend (``a6c6fd4``): the three sessions read the extraction first. The flavour ECO stage, the routing ECO stage and
the last ECO stage run again on top-route-17 from 07:20 UTC.

The ECO stages again (flow of ``a6c6fd4``)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - before (SDC before the extraction)
     - now (SDC after it)
   * - flavour ECO stage, before its swaps (both corners): setup at SS, hold at FF
     - -103.8 ps over 1,764 endpoints (TNS -88,404 ps); -72.7 ps over 548
     - -103.8 ps over 205 endpoints (TNS -6,086 ps, sign-off's figures on top-route-16's routed database); -74.1 ps
       over 202
   * - flavour ECO stage, after its swaps
     - 1,472 cells swapped; setup -1,436.3 ps, hold -35.6 ps
     - 547 cells swapped (SLVT 7.4% of logic cells); setup -92.7 ps (55 endpoints), hold -47.9 ps (97)
   * - routing ECO stage, hold session (fast corner alone)
     - -50.6 ps over 412 endpoints; 1,671 cells added or resized, 3,223 nets changed
     - -27.3 ps over 60 endpoints, to +10.0 ps; 401 cells added or resized, 792 nets changed
   * - routing ECO stage, main session (slow corner alone), before and after its repairs
     - setup to +5.5 ps, 180 slew pins over the flow's 250 ps; 109 cells added, 50 resized
     - setup -92.7 ps (87 endpoints) to -50.7 ps (32), 519 to 180 slew pins; 109 cells added, 55 resized; the
       setup repair stopped short (RSZ-0062)
   * - nets sent to the incremental global route
     - 3,779
     - 1,360

The flavour ECO stage's intermediate setup figure after its setup swaps (-1,663.7 ps, then -92.7 ps after its hold
swaps; -1,233.2 and -1,436.3 ps in the first start) was not read further. The flavour ECO stage's final report read
a static drop of 2.35% (14.8 mV), the flow's own analysis, not sign-off's.

Not yet known, and the next step
--------------------------------

The first start's round 1 was stopped at 07:20 UTC, before its global route ended, for the run with the SDC read
after the extraction; its result is not known. In the second start the incremental global route took about 50
minutes, the router's first pass stopped once at DRT-1231 on net15661 as before, and the pass then left 27,375
violations (shorts: 2,686 on M2, 2,419 on M3, 2,111 on M4, 1,408 on M5, 1,228 on M6, 865 on M7), more than the
first start's 24,896 with a third of its changed nets. So the first pass's count does not follow the ECO's size:
the stage's way of routing (a first pass in the router's incremental mode over the whole routed top, then passes
that rip up only around violations) disturbs the top far beyond the changed nets, and the smaller hold repair
does not mend the DRC faults by itself. Its later passes, the last ECO stage, the GDS and sign-off had not run when
this record was last written (09:15 UTC).

The next step that these figures point to: after the ECO's repairs, route the whole top again from its guides with
the router's own schedule (segment 0 of the base run went from 53,620 to 330 violations in 12 iterations and 79
minutes; top-route-7's 30 iterations ended at 12), and keep the rounds for what that leaves. Not run here.

Not changed, and noticed: the flow's own stages read the SDC before their parasitics too. ``post_cts.tcl`` reads the
flow's SDC (with the port budgets' reference picked from the tree's arrivals without wires) before
``estimate_parasitics -placement``, and the SDC that it writes carries that reference register into global routing,
detailed routing and the final report; ``abstract.tcl`` reads the way's SDC before the way's extraction when it
writes the way's views. Changing either lays both levels or the top out again; neither was changed here.
