Top level to GDS
================

Run top-route-4 took the top from synthesis to GDS at commit ``d5a0977``, with the routed views of way-route-9.
Each stage ran through ``make top-place``, ``make top-cts``, ``make top-route`` and ``make top-final`` with
``TOP_NUM_CORES`` of 6 (placement), 8 (clock tree) and 12 (routing and the ECO). Timing is at SS with 5% derates and
35 ps of setup uncertainty on ``core_clk``, the top timed alone against the way's views, unless a figure says
otherwise.

Channel reduction
-----------------

The congestion report of top-route-3 listed 19,712 units of overflow, nearly all in the channel between x = 160 and
360 um and most of it between 200 and 320 um, the middle of the row of ways. Among the nets that it names at the
overflowing gcells between 200 and 320 um, the most frequent were the top's repair buffers (60,475 mentions), repeaters inside ``u_channel``
(46,797) and the way output buses (the victim read return alone 17,100). ``u_channel`` OR-reduced the 4,408 way output
bits as one 8-input OR a bit, so the placer put each OR tree at the centroid of its eight way pins, in the middle of
the channel, and every bit of every way ran there and back.

RTL change (reason: this congestion report): the reduction is now a chain of one combinational stage a floorplan
column (``l1d_channel_west``, ``l1d_channel_station`` twice, ``l1d_channel_east``), each an OR gate a bit for the
column's two ways and the chain from the neighbouring column; the west-bound buses run from the east column
westwards and the east-bound ones the other way. The modules carry ``keep_hierarchy``, so synthesis keeps the
chain's order. The chain's ends are modules of their own rather than the middle one with an input held at zero,
since synthesis carries no constant into a kept module and each such bit would have needed a tie cell. The
function is unchanged: the bench (16 of 16), coverage (3 of 3) and the mutant draw (2 of 2) pass on the new RTL.

After placement the stages' cells stand in their columns (mean x of 166, 234, 269 and 337 um, against column centres
of 149, 218, 287 and 355 um). A trial global route of the placed top (probe top-gr-2, layer derating as below, up to
30 congestion iterations) had no overflow after three::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3111120        421470           13.55%             0 /  0 /  0
    M4             3426669        571806           16.69%             0 /  0 /  0
    M6             2959618        229421            7.75%             0 /  0 /  0
    Total         20600518       2038573            9.90%             0 /  0 /  0

The demand fell from 2.55 M to 2.04 M and the global wire length from 1.62 M to 1.28 M um. A probe of the same
derating and iteration count on top-route-3's database (top-gr-1) was stopped after nine iterations, once the new
placement was at hand, and gave no figure.

Clock tree
----------

The first tree on the new placement (probe top-cts-4, settings of top-route-3) left setup between -104 and -128 ps
through its repair and then needed more than 6,900 hold buffers, the worst at -202 ps on scan inputs, when it was stopped. Its log shows the
cause::

    clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -balance_levels -no_insertion_delay
    [WARNING CTS-0132] -balance_levels is obsolete.

``-balance_levels`` does nothing in this OpenROAD, and ``-no_insertion_delay``, which top-route-3 used to keep the
ways' insertion from their views out of the balance, also leaves out the latency of the 45 gated branches (writeback lines, refill slots, MSHR and directory entries),
so the tree did not balance them against the free-running flops, and the top's flops spread over 250 ps (399 to 649
ps at SS in top-route-3).

The ways now leave the tree altogether: their clock pins are taken off before it is built (``pre_cts.tcl``), the
tree is built with insertion delay on (``-sink_clustering_enable -repair_clock_nets``), so it balances the gated
branches, and the ways then hang on a trunk of their own (``way_clock.tcl``): a BUFx24 in the middle of the channel,
fed from the net that carries the register tree, drives one BUFx16f a column, standing between the column's two clock
pins, and a delay buffer ahead of each puts the way pins about 190 ps ahead of the top flops' mean, since the way
clocks its own flops 119 to 236 ps after its pin. After the tree, on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - top-route-3
     - top-route-4
   * - top register clock pins
     - 399 to 649 ps
     - 575 to 630 ps for 90% of them (1% at 302 ps or less, the fabric clock's; largest 687 ps)
   * - way clock pins
     - about 446 ps, on the register leaves
     - 379 to 406 ps, on the trunk
   * - setup after the tree's repair
     - -142 ps (114 endpoints)
     - -45.8 ps (166 endpoints)
   * - hold buffers
     - 7,266
     - 6,297

The setup misses after the tree lay on inputs: ``sc_paddr`` into the store queue (108 endpoints, the queue's flops
clocked 65 ps before the mean that the port budget counts from), ``l2_req_ready`` into the miss engine (33),
``l2_rf_valid`` into the refill slots' clock gate enables (6: a gate's clock runs about 230 ps ahead of its flops,
and the enable arrives after the port's 645 ps budget), and ``lk0_ptag`` and ``lk1_ptag`` into the ways (10, a
broadcast to eight ways on BUFx3 repeaters with 170 ps slews). Paths from the way outputs met, the worst with
+2.8 ps, so the trunk's lead splits the way boundary about evenly.

Scan chains
-----------

The twelve core chains now take a vertical strip each, down its west half and up its east half, and their ports
move to the north edge above the chain's ends (``chains.tcl``). The chain ends now stand 8 to 123 um below the north
edge, against up to 300 um in top-route-3; the scan outputs no longer show among the setup misses.

Global route
------------

The layer derating is now 25% on M2, 20% on M3 and 10% on M4 to M7 (the platform's 25% everywhere before), the
router may take 30 congestion iterations, and the repair after global routing runs again, now that the incremental
route has no overflow to stop on. Global routing took 76 s and left no overflow (demand 2.07 M, 10.0%); the repair
found 170 slew violations and fixed most, then repaired setup to -39.9 ps (25 endpoints, TNS -261 ps; the worst on
the refill slots' clock gate enables) and hold with 710 buffers; 158 pins stay over their slew limit, the worst at
869 ps on the repeaters of the MSHR match logic in ``u_dir``. The stage took 15.5 minutes.

Detailed route
--------------

Detailed routing took 50 minutes on 12 threads (peak memory 26.6 GB) and ended clean: violations after each
iteration were 22,387, 4,613, 3,515, 384, 87, 53, 24, 18, 9, 9, 6, 6 and 0. Wire length 1.19 M um, 715,904 vias;
M2 236,000 um, M3 262,000, M4 341,000, M5 179,000, M6 136,000, M7 40,000, nothing on M1, M8 or M9. The whole route
stage took 66 minutes.

ECO
---

A scripted ECO on the routed database (extraction, repair, legalization with untouched cells locked, wires of the
touched nets destroyed, incremental global route, detailed route) was tried in place of the flow's fill stage.
On the extracted wires it read setup -50.7 ps (TNS -490 ps), hold -24.3 ps and 419 slew violations; the repair
inserted 28 buffers and 852 hold buffers, resized 203 cells and touched 2,106 nets. The incremental global route
printed nothing, and detailed routing then worked on the whole block: 2,291,131 violations at 60% of its first
iteration, 31 GB of memory, after 8 minutes. It was stopped, and the script left the flow; the final stage is the
flow's own. The figures above are those that the ECO would have had to mend.

Final
-----

The flow's final stage took 12 minutes. Its first run (``make top-final`` at ``4f0bed7``) wrote a netlist and a
SPEF that could not be read back: the trunk buffer and its net were both called ``way_clock_trunk``, so the sign-off
run stopped its netlist checks on ``ERROR: Cannot add cell `\way_clock_trunk' because a signal with the same name
was already created`` and found one loaded net without parasitics. The net was renamed on the routed database
(``5_route.odb``, one ``rename`` call, no geometry touched) to ``way_clock_trunk_net``, the name that
``way_clock.tcl`` gives it since ``b028820``, and the final stage ran again. The stamps of the clock tree stage were
written anew for that script change by hand; a build from the clock tree on, which would give the new name from the
start, was not run.

On its own extraction, against the flow's constraints, the final report reads setup -21.8 ps (TNS -79 ps) and a
static drop of 6.6% on VDD and 7.7% on VSS, the largest in the channel's densest logic. The standard cells cover
8,977 um2 (the ways 45,658 um2 of the 54,635 um2 of the design area), 35% of the core.

Sign-off
--------

The first whole run of ``signoff run signoff/l1d_cache.toml`` on the final database with the clash above stopped its
netlist checks (rtl, structure, crossings, equiv, power, ir) on the netlist, and was stopped during its DRC. The
second whole run (``-j 8`` then stopped for a configuration fix, and a third at ``-j 14 --record``, 36 minutes) read
the renamed database. Between them the configuration gained ``[[allow]]`` entries for the 28 inputs that the design
does not read (``ahb_htrans[0]``, ``ahb_hwdata[15]`` and ``[31:18]``, the byte offsets ``ld0_idx[2:0]`` and
``ld1_idx[2:0]``, the line offset ``pr_idx[5:0]``) and ``[[crossing]]`` entries for the configuration and
error-record handshakes (synchronisers), their held data (qualified) and the two resets; a run of structure and
crossings alone then passed both.

The third run (verdict FAIL) passed 23 checks: lock, size, placement, crossings, structure, equiv, design, coverage,
bench, grid, macros, gatesim, parasitics, corners, power, mutants (26 of 30), lvs, exceptions, constrained, sdc,
routing, drc (331 of 1,653 windows of 10 um drawn; 92,303 markers in 19 rules that stock blocks break too) and goals.
It failed::

    OPEN  electrical   1 of 13 items passed
            fail slew/func/SS: 419 pins over; worst place15462/A 0.8182 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst place15141/Y 93.77 fF (at most 92.16)
    OPEN  slack        26 of 33 items passed
            fail setup/func/SS: -0.037137 ns, l2_rf_valid to u_refill/g_slot[0].u_gate.u_icg/ENA; 9 of 23921 endpoints miss
            fail hold/func/FF: -0.015037 ns, ld0_idx[7] to u_front.lk0_idx[4]$_DFF_P_/D; 37 of 23913 endpoints miss
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 18.581 % (at most 1.5), 130 mV at g_way[1].u_way (218.004, 47.25)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 114.44 ps (at most 60), u_ctrl.u_sync_cfg_ack.meta$_DFF_PN0_/CLK; 18 of 9518 pins over
    FAIL  rtl          3 of 6 items passed
            fail registers: 852 of 9460 registers' next states differ from the RTL
    FAIL  levels       0 of 1 items passed
            fail l1d_way: build/signoff/l1d_way/report.json says FAIL, but changed since: rtl/l1d_channel_reduce.sv

Diagnosis, as far as it was read. The slew misses lie on long repeater nets of the top's placement (the worst a
BUFx6f net of 9 pins over 235 um into the MSHR directory's match logic): the top's flow kept no slew or capacitance
margin, unlike the way's 20%, and its repair after global routing left 158 pins over. A probe on the final database
(its SPEF read at both corners, ``repair_design -slew_margin 20 -cap_margin 20``, nothing written) found 821 pins
within the margin, resized 543 cells, inserted 135 buffers and left 4 slew violations and no capacitance violation,
so a repair on extracted wires with that margin would mend them, if an ECO can route its changes. The setup miss is the input
``l2_rf_valid`` into the refill slots' clock gate enables, whose clock runs about 230 ps ahead of their flops now that
the tree balances the gated branches; the hold misses are inputs into their port registers. The static drop is worst
inside the ways' outlines: each way's 50.7 mW reaches its M5 supply pins through the top's straps over it (9 on M6, 3
on M7, 2 each on M8 and M9 a net over way 1), fed only at the block's 13 M9 pin shapes a net. The clock slew is on
fabric-clock leaves. The rtl comparison found 228 RTL registers without a partner in the netlist, and its random
runs then differ on 852 registers, 3 outputs and 687 way inputs, while the netlist against the synthesized netlist
(equiv) and the bench on the final netlist (gatesim) pass. Its list of unmatched points (``rtl/points.txt`` of the
run) shows registers without a namesake: the RTL's unpacked array ``history_set [2]`` of 6 bits stands in the netlist
as ``history_set[0][0]`` to ``[0][11]``, and ``sw_data``, ``u_store.stage_set``, ``u_sched.way_busy`` and others have
no register of their name. That the differences follow from these unpaired registers is a reading of that list, not
a proof; keeping the RTL's register names through synthesis is the next step. The levels check asks for a way
sign-off run newer than the change of ``rtl/l1d_channel_reduce.sv``, which the way's bench reads; the way's own
run was repeated for that (below). The misses of ir, clocks and rtl were added to ``signoff/pending`` while this run
went on, after it had read the list, so its verdict is FAIL.

The way's whole run was then repeated at ``8b5c72a`` (``signoff run signoff/l1d_way.toml -j 14 --record``, 7
minutes): SIGNOFF OPEN, 26 checks pass and the mutant draw stays open at 25 of 30, as in way-route-9. A fourth whole
run of the top at the same commit (``-j 14 --record``, 36 minutes) read the list with every miss above on it and gave

    SIGNOFF OPEN l1d_cache (not signed off): 23 passed; open: rtl, ir, slack, clocks, electrical, levels

with the same figures as the third; levels is open because the way's own run is.

Flat timing and clock insertion (run flat-final-1)
--------------------------------------------------

``make flat FLAT_THREADS=4`` at ``b028820``, on the routed and extracted databases of both levels (each way copy's SPEF
by ``read_spef -path``), propagated clocks:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - flat setup
     - -68.9 ps, 57 endpoints, TNS -825 ps
     - +152.8 ps
     - 0
   * - flat hold
     - -3.5 ps, 5 endpoints
     - -16.1 ps, 37 endpoints, TNS -214 ps
     - 0
   * - insertion, block pin to any flop or SRAM
     - 585.5 ps
     - 374.2 ps
     - 590 ps
   * - top flops
     - 505.6 to 585.5 ps
     - 300.0 to 374.2 ps
     -
   * - ways' flops
     - 505.2 to 577.8 ps
     - 300.6 to 351.0 ps
     -
   * - ways' SRAMs
     - 441.8 to 485.6 ps
     - 264.3 to 297.8 ps
     -
   * - skew across both levels
     - 143.7 ps
     - 109.9 ps
     - 100 ps
   * - fabric clock, insertion and skew
     - 218.8 ps, 91.2 ps
     - 154.5 ps, 80.4 ps
     - 590 ps, 100 ps

Against flat-cts-1 (estimated wires at the top, the ways on the register leaves) the insertion fell from 747 to 586
ps and the skew from 348 to 144 ps at SS. The skew that is left is the ways' SRAMs, which the way clocks ahead of its
flops so that their inputs keep 50 ps of hold from the way's pins; the flops of both levels alone spread over 80 ps
at SS and 74 ps at FF. The worst setup path runs from a top register into a way SRAM on the refill write bus (an
estimate on the typical-only SRAM view); the bus plan gives the figures of every bus.

Own checks on the routed databases
----------------------------------

``make checks`` at ``b028820``: the four-state reset simulation passes (25 control outputs known from the release
on); SLVT is 16.8% of the cells of both levels (way 20.3%, top 13.3%); the way's utilization is 58.3% and the plain
channels are 5.40 um; the scan shift passes through the way's 4 chains (219 cycles) and the top's 29 chains (843
cycles).

``make top-views`` wrote the top's LEF and its Liberty at SS, TT and FF, each in a session with one corner loaded.
``make handoff`` at ``6b5f1df`` then collected both levels' GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
SDC by mode under ``build/handoff/``.
