The top laid out with the forwarded word's check and the repair after the tree on realistic clock wires (top-route-16)
=====================================================================================================================

top-route-16 lays the top out with all four repairs that change it: the directory's exclusion bound (``accade4``),
the logged event of a partial store over a forwarded poisoned word (``a1f05b3``), the reset bounds of the flow's
constraints (``e96fc95``), and the check of a forwarded word against the flips that its source wrote into its check
byte (``000bdcc``, reworked in ``6cc9405``). The way is way-route-13's. ``make top-eco-final`` at twelve threads, from
synthesis at 07:07 UTC.

The forwarded word's check
--------------------------

A partial store whose old word comes from an older store still in the pipe took that word's poison from a flag
that recorded only the poison that the older store propagated. A data flip that ERR_INJECT applied to the older
store's check byte was carried in the forwarded check entry but never seen, so the younger store logged nothing
and wrote the merged word clean. The testbench's ecc run now has the case (one and two flipped check bits, first
store mask ``0f`` and ``ff``): on the RTL before the repair it fails with 24 errors (ECC_STATUS and ECC_COUNT stay 0,
and the load of the two-bit case hits), and it passes after.

The first form of the repair ran the full data decoder over the forwarded word and its forwarded check byte, in M
between the forward select and the merge's encoder. A first layout with it (synthesis 29,905.7 um² of cells, against
29,793 before; placement met setup in the flow's view, +0.2 ps, HPWL 766,168.1 um) was stopped in its tree stage,
where setup repair stood at -57.7 ps at ``u_store.source_entry[6]`` on that path after 330 iterations. A source's
word is its own clean merge, and its check byte is that merge's code with the poison and injection flips applied,
so a read of it gives exactly those flips as its syndrome. Each source now keeps the flips that it wrote, and the
decoder is given a zero word against them, which leaves only its column compares on the path (29,880.9 um²; bench
16 of 16).

Repair after the tree on the platform's clock wire estimate
-----------------------------------------------------------

top-route-15's global route stage met 2,770 hold endpoints from -136.9 ps, although the repair after the tree had
left 161 (-25.5 ps), and it was still repairing them one buffer at a time with incremental routing after two hours
(record of top-route-15). The tree is built with clock wires estimated at M5 (19 mohm/um), and the repair after the
tree used the same estimate, but the global router lays most of the leaf wiring lower: of top-route-14's 54,672 um
of clock net guides, 40,862 um lie on M1 to M3 (M2 has 46 mohm/um). Reads outside the repository (FF libraries, the
flow's constraints, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Database, clock wire estimate
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Endpoints
   * - top-route-15 tree, M5
     - -25.5
     - -1,713
     - 161
   * - top-route-15 tree, M3
     - -53.3
     - -11,557
     - 1,304
   * - top-route-15 tree, the platform's clock wire (51 mohm/um)
     - -89.4
     - -53,626
     - 3,114
   * - top-route-14 global route (after its repairs), M5
     - -0.1
     - 0
     - 1
   * - top-route-14 global route, the platform's clock wire
     - -87.8
     - -72,474
     - 2,698
   * - top-route-14 global route, global route parasitics
     - -17.1
     - -119
     - 17

The repair after the tree now runs on the platform's estimate (``post_cts.tcl`` sources the layer parasitics file
again before its estimate, ``62d9435``); the tree itself is still built on the M5 estimate. A direct read came after
that change was made: top-route-15's tree database, routed globally outside the repository with the flow's layer
settings and no repair, gives hold at FF with global route parasitics of -118.7 ps, TNS -43,530 ps over 1,348
endpoints. The same database with placement parasitics gives -25.5 ps, -1,713 ps and 161 endpoints with the M5
clock estimate, -31.1 ps, -1,888 ps and 182 with M4, -53.3 ps, -11,557 ps and 1,304 with M3, and -88.9 ps, -51,017 ps
and 3,047 with the platform's clock wire. The platform's estimate comes closest in total (TNS), and spreads it over
twice the endpoints, so the repair after the tree now mends about what global routing shows and some endpoints that
it does not; M3 would have left three quarters of the TNS to the repair after global routing.

A global route of top-route-15's tree database with ``set_routing_layers -clock M4-M7`` was tried first, to keep the
clock wires where the tree's estimate puts them: it gave the same routes as without it (1,076,080 um, 556,329 vias,
no overflow, 39 minutes each), so the router did not take the layer range up for these nets.

Synthesis to the tree
---------------------

Stage times at twelve threads: synthesis 171 s, floorplan 146 s, placement 968 s, tree 1,818 s (the machine shared
with the way's sign-off run and single-thread reads). Synthesis gives 29,880.9 um² of cells. Placement meets setup in
the flow's view (+9.7 ps, no repair needed; HPWL 755,826.7 um). After the tree, the branch step moved 16 buffers by
20.8 to 41.9 um. Setup repair took 171 endpoints from -158.9 ps (``u_refill.g_slot[3].u_gate.u_icg_split1/ENA``) to
+1.7 ps. Hold repair found 7,857 endpoints from -156.5 ps (``u_refill.g_slot[1].poison_q[1]``) and stopped with
RSZ-0064 at -97.9 ps (TNS -17,119 ps, last at ``u_refill.g_slot[4].id_q[0]``'s scan input), with +1.9% of area. The
tree database holds 13,609 hold cells of 71,722 instances (top-route-15: 8,297).

Two wire repair buffers (BUFx16f) stand on the clock gates' tree, not on the register tree: ``wire15845`` on the net
from ``clkbuf_1_0_1_clk`` to leaves 4 and 6, and ``max_length15846`` on the net from a delay buffer to leaves 0 and
14. In top-route-15's tree two such buffers put 194 ps between a leaf and refill slot 5's split gate output at FF, against 20 ps at slot 4's (read with the
platform's clock wire estimate, outside the repository), and the worst hold endpoints left after the repair are the
refill slots' registers behind those gates. Where the buffers come from was not read.

Global route
------------

The global route stage began at 07:59 UTC and took 11,063 s. Figures from its log (the flow's view: the flow's
constraints, both corners, wires from the global route):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-16
     - top-route-15
   * - Repair before global routing
     - 722 slew violations, 1,777 buffers in 714 nets
     - 785, 1,827 buffers in 780 nets
   * - Global route
     - no overflow, 16.60% of the resources, 1,109,731 um, 40 min
     - no overflow, 16.42%, 1,093,991 um, 33 min
   * - Repair of slew and capacitance after it
     - 361 slew violations, 616 buffers in 354 nets
     - 493, 771 buffers in 471 nets
   * - Setup repair after it
     - 1,877 endpoints from -350.6 ps (``ecc_syndrome[1]``) to -158.1 ps over 120 endpoints
       (``load_resp_mshr[7]``), RSZ-0062; 1,148 buffers removed
     - 328 endpoints from -532.6 ps to -240.5 ps over 124 endpoints, RSZ-0062
   * - Hold repair after it
     - 1,619 endpoints from -148.9 ps (``entry_set[73]``'s scan input), TNS -38,711 ps, mended to +10.0 ps in
       2,170 iterations (about 80 min)
     - 2,770 endpoints from -136.9 ps, TNS -78,263 ps; not finished after two hours
   * - Final report of the stage
     - setup -170.0 ps, TNS -3,656.8 ps
     - not reached

With the repair after the tree on the platform's clock wire estimate, the hold repair after global routing met 58%
of top-route-15's endpoints and half its TNS, and finished, so the stage ended in 3.1 h. The cost is in cells: the
global route database holds 17,821 hold cells of 78,364 instances, and the setup repair after global routing took
out 1,148 buffers, most of them hold buffers that the repair after the tree had put on paths that global routing
then made critical.

From the stage's log and report::

    [INFO GRT-0018] Total wirelength: 1109731 um
    [INFO GRT-0303] Global routing runtime = 00:40:02
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 1619 endpoints with hold violations.
        final |       0 |     419 |            0 |    +0.7% |  10.002 |   0.000 | sw_data[46]$_DFF_P_/SI
    global route report_wns
    wns max -170.03

.. figure:: l1d_cache_top_route_16.png

   The global route database of top-route-16: cells in blue over the power grid; the ways, drawn without their
   outlines, stand in the two rows of grid without cells.

Read again outside the repository with the sign-off functional constraints alone (SS, global route parasitics, the
way's slow view), the database misses setup by -170.0 ps over 1,010 endpoints (TNS -12.3 ns). The worst paths end at
the load response's MSHR number registers (``load_resp_mshr[0]`` to ``[7]``) and the load port's replay flag
(``u_load0.replay_s4``), from the directory's line valid bits: the launch register is clocked at 526.7 ps and
``load_resp_mshr[7]`` at 405.0 ps, and two gates on the way drive long wires (264.5 ps at ``_41302_``, an OA222x2,
and 155.4 ps at ``_41305_``). The reset paths into the synchronizers meet their functional bounds with 44 ps to
spare. The channel square at x 160 to 170 um, y 100 to 110 um, where top-route-14's detailed routing spent its late
iterations, holds 1,106 signal pins in this database (top-route-14: 1,644); the densest squares now lie at x 210 to
250 um, y 100 to 110 um (up to 1,536).

Detailed routing
----------------

Detailed routing (the router's own schedule, 31 iterations, fourteen threads) began at 11:04 UTC on a machine
without other work, except single-thread reads of the kept global route database. Its first iterations, against the
two earlier runs:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
   * - Violations after it, top-route-16
     - 53,620
     - 20,299
     - 19,748
     - 5,918
   * - Elapsed (min), top-route-16
     - 34.1
     - 38.0
     - 20.0
     - 15.0
   * - Violations after it, top-route-14
     - 58,506
     - 24,118
     - 23,408
     - 9,244
   * - Violations after it, top-route-13
     - 56,021
     - 23,070
     - 21,211
     - 7,631

Each of these iterations leaves fewer violations than both earlier runs' (5,918 against 9,244 and 7,631 after
iteration 3). A stop of the machine ended the stage in its fifth iteration; the router writes its database only at
the end of the stage, so nothing of it was kept.

The 31 iterations of the router's schedule take about seven hours on the top (top-route-14: iterations 0 to 3 took
108 minutes, 4 to 12 another 113, 9 to 19 minutes each), longer than the machine runs between stops. From commit
``2ff3903`` the stage's segment 0 ends after iteration 11 (``TOP_DRT_FIRST_ITERS`` = 12) and writes its database;
its iterations are those of an uncut run, and later segments (the flow's own schedule in single steps, which
converged more slowly on top-route-13) can be added without running it again. Segment 0 started at 13:34 UTC on
2026-12-25 from the kept global route database (the same content, so placement, the tree and global routing did not
run again).

Segment 0 of detailed routing
-----------------------------

Segment 0 (iterations 0 to 11 of the router's schedule, fourteen threads) ran from 13:34 to 16:11 UTC (9,455 s)
with only single-thread probes beside it. Iterations 0 to 3 repeated the first attempt's counts exactly.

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
   * - Violations after it
     - 53,620
     - 20,299
     - 19,748
     - 5,918
     - 3,378
     - 2,583
     - 2,023
     - 1,656
     - 1,411
     - 1,178
     - 529
     - 330
   * - Elapsed (min)
     - 29.9
     - 36.3
     - 19.7
     - 15.0
     - 7.1
     - 6.2
     - 4.7
     - 5.8
     - 5.6
     - 8.2
     - 7.6
     - 6.5

The 330 violations left are 137 end-of-line keep-outs, 92 shorts, 42 metal spacings, 31 end-of-line spacings,
22 cut spacings and 6 cut shorts, on M2 (133), M3 (80), M4 (76), M5 (13) and vias; 268 of them lie in the channel's
north part between x = 160 and 210 um, y = 120 to 130 um (146 in the 10 um square at x = 170, 81 at x = 200),
around the middle station of channel column 1 and a column of VDD via stacks at x = 172.45 um, and 31 at y = 90
to 100 um near x = 200. The square at (160 to 170, 100 to 110) um, where earlier tops left their last violations,
holds none; the square north of it (y = 110 to 120 um) holds 13.

Iterations 4 to 11 took 52 minutes, against 113 for iterations 4 to 12 of top-route-14, whose counts were higher
at each (5,449 after iteration 4, 579 after 12). The routed wire is 1,003,260 um with 946,357 vias. The fill and
final stages followed (30 s and 678 s).

The flow's final report (both corners, the flow's constraints): setup -103.8 ps, TNS -6,615 ps; 542 pins over the
flow's own slew limit of 250 ps, the worst 896 ps at ``place13822/A``.

Routed picture (M4 pale blue, M6 orange, M7 red; the ways are not drawn): ``runs/l1d_cache_top_route_16_routed.png``.
Many nets of the channel leave it on M7, run on M6 over the ways, often out to the die's north and south edges,
and come back; these are the long wires of the slew misses. Whether the global route sent them there for
congestion in the channel or for the ways' blockages on the lower layers was not read.

Sign-off groups on the routed database
--------------------------------------

``signoff run signoff/l1d_cache.toml -D stage=base --only timing,routing,placement,ir -j 4`` on the routed
database before the ECO stages (SIGNOFF PARTIAL, not a sign-off; not recorded in ``runs/signoff.csv``). Placement,
parasitics, corners, constrained, exceptions and sdc pass. Open:

- slack: setup -103.8 ps at SS in the functional mode, 205 endpoints, TNS -6.09 ns, the worst
  ``u_dir.s4_port_line_valid[23]`` to ``load_resp_mshr[7]`` as at global route; hold -50.3 ps at FF (195
  endpoints, TNS -1.33 ns, the worst ``scan_in[22]`` to ``u_writeback.check_way[0]``'s scan input), -24.7 ps at TT
  (7) and -15.6 ps at SS (3), the same in both modes.
- electrical: 94 pins over the 320 ps slew limit at SS (64 at TT, 61 at FF), the worst 896 ps at ``place13822/A``
  and 863 ps at ``place14160/A``, repeater inputs on the long wires above.
- clocks: port-register skew 177.8 ps at SS (133 of 2,703 port registers over 58.8 ps; the worst
  ``u_writeback.check_way[0]`` at 652.5 ps against a mean of 474.6), 151.2 ps at TT and 133.4 ps at FF.
- ir: static drop on VSS 2.02% (14.1 mV over way 6, the same place and figure as top-route-7-eco); VDD passes.
- routing: 20 of 24 items fail on the violations that segment 0 left (cut shorts on V2 and V3, cut spacing on V3,
  end-of-line spacing on M5 and others).

Clock arrivals on the routed database
-------------------------------------

A probe outside the repository (OpenROAD, the routed database with its extraction, the functional constraints,
slow corner alone) read the core clock's arrival at 9,728 register and way clock pins, grouped by the tree
buffers they hang from (the AHB clock's 175 sinks at 105 to 112 ps aside). Percentiles over all: 5% 445.4 ps,
median 495.4 ps, 95% 613.1 ps, 99% 704.3 ps, latest 719.8 ps.

- The register tree (``clkbuf_regs_0_core_clk``, 4,678 sinks) averages 483.1 ps; its west half
  (``clkbuf_1_0_0_clk_regs``, 2,960 sinks) 463.7 ps and its east half (``clkbuf_1_1_0_clk_regs``, 1,718 sinks)
  516.4 ps, with leaves up to 572.8 ps. The worst setup path launches in the east half and captures in the west.
- The clock gates' tree (``clkbuf_0_clk`` at (233, 105) um, fed from the entry buffer at the die's north edge)
  reaches most gates at about 490 to 510 ps at their registers, but two of its branches run late: the one through
  ``delaybuf_8_core_clk`` (807 sinks, mean 632.5 ps, up to 716.5 ps) and the one through the wire buffer
  ``wire15845`` (1,002 sinks, mean 576.8 ps). In the first, ``max_length15846`` drives two leaf buffers 100 um
  west at x = 49 and 57 um, whose sixteen directory line gates clock about 700 registers at 613 to 623 ps, and
  ``clkbuf_leaf_1_clk`` feeds a chain of the tree builder's latency buffers (``delaybuf_7``, ``_6``, ``_3``,
  ``_4``, ``_5``, up to five in series) ahead of MSHR line gates and split writeback and refill gates, whose
  registers arrive at 659 to 720 ps.
- Port-register skew (sign-off: 177.8 ps at SS) and the setup misses follow from these spreads. Which estimate
  the tree builder balanced against, and why the routed gated branches came out 100 to 200 ps late, was not read.

ECO stages
----------

The flavour ECO stage (``eco``) ran from 16:23 to 16:50 UTC (1,061 s, its final report 597 s). The routing ECO
stage (``eco_route``) stopped seven minutes in: two of the base run's violations touch one VDD via stack at
(172.452, 126.090) um, the first removed the stack and the second found none ("no via stack"). From commit
``e95c590`` the stage passes over a violation whose stack an earlier one removed, and it was started again at
16:58 UTC. Its hold session (fast corner alone) took hold from -50.6 ps (412 endpoints, TNS -10,290 ps) to
+8.9 ps with 1,671 cells added or resized, and its main session read setup -92.6 ps (54 endpoints) and 519 slew
pins over the flow's 250 ps at SS before its repairs. Its slew repair took that to -63.3 ps and 181 pins, and its
setup repair to +5.5 ps (180 slew pins left), with 109 cells added and 50 resized; the changed nets are timed there
without their new wires, so these figures are estimates until extraction. It moved 16 M6 supply straps over the
ways, took out 38 supply via stacks at the router's violations, and sent 3,779 touched nets (464 wires destroyed)
to the incremental global route, which rerouted 1,886 nets in about 45 minutes. The detailed router's first pass
stopped at a pin without an access point on a net the stage had not touched (DRT-1231, ``net15661`` at
``u_dir.s4_port_line[62]``'s scan enable); the stage destroyed that net's wires and ran again as designed, and its
first pass ended with 24,896 violations at 18:29 UTC. It was in its first pass around violations (of at most 30)
when this record was last written, at 18:45 UTC, and is not expected to end before this work stops; it writes its
database only at its end.

Not yet decided: whether this stage's hold repair of 1,671 cells, made against a clock whose gated branches run
100 to 200 ps late, should precede a clock balance on the routed top, since each hold buffer that a balanced
clock no longer needs costs setup and routing.

Not read or not run
-------------------

- The ECO stages' results, a full sign-off of the top, flat timing and the project's checks.
- Why one half of the register tree is slower: on the worst path the launch register's branch (``clkbuf_1_1_0`` down
  to ``clkbuf_leaf_125``) takes 36.9 to 67.1 ps a level at SS with global route parasitics, where the capture
  register's branch (``clkbuf_1_0_0`` down to ``clkbuf_leaf_21``) takes 35.6 to 42.2 ps,
  so the two registers' clocks arrive 121.7 ps apart; whether the tree's upper nets or their estimate cause it was
  not read. Also whether the repair after the tree on the platform's estimate put hold buffers where setup then
  needed the time (1,148 buffers removed at global route).
- Where the two wire repair buffers on the clock gates' tree come from.
- A placement with a partial blockage (40%) over the old hot square was tried outside the repository on this run's
  floorplan; the placer left the square empty, and it was not taken further, since the square was not crowded in this
  run's placement (1,062 signal pins).
