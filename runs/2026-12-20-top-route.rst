Top level, first pass to GDS
============================

The top was taken from the placement of run top-place-1 to GDS in four runs. Each uses ``make top-final`` (or
``make top-place``) with ``TOP_NUM_CORES=4`` for the probes and 8 for the full runs, and the way's views named in the
table below. Timing is at SS with 5% derates and 35 ps of setup uncertainty on ``core_clk``.

Channel and fences
------------------

A trial global route of top-place-1 overflowed by 112,000. Its layout picture showed why: the placer drew almost all
of the top's logic into the 43.2 um channel between the rows, beside the way pins, because nearly every unit talks to
the ways, and left the side columns nearly empty. Two ways out were tried on the same RTL and way views.

Run top-place-2 fenced the units into the plan's regions: port logic, directory and store unit in the west column,
miss engine and both buffers in the east, the AHB-Lite bridge in the north strip. Placement put the logic against
the columns' inner edges, and timing fell apart, because units that exchange signals every cycle now stood 400 um
apart (the directory in the west and the miss engine in the east, the bridge in a 10.8 um strip)::

    Startpoint: u_miss/evict_request_id[0]$_DFFE_PP_
    Endpoint: u_store/queue_tag[31]$_DFFE_PP_
    ...
    worst slack max -630.92
    tns max -427648.81

The legalizer also failed on 3,027 repair buffers, which belong to no fence (``DPL-0034``). Fences stay out until the
units are split along the plan's columns in the RTL.

Run top-place-3 kept the placer free and doubled the channel to 86.4 um (320 rows). The outline grew to 562.464 x
282.960 um (1.99:1). Placement met timing (+5.7 ps, TNS 0), and a trial global route with ten congestion iterations
left 5,457 overflow, at most 4 in a gcell and spread over the plain channel and the ways in the middle of the row,
with 14% of the resources used::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3159395        586177           18.55%             4 /  0 / 1973
    M4             3099197        632364           20.40%             4 /  0 / 1849
    M6             2362573        346918           14.68%             4 /  0 / 1598
    Total         18527173       2656325           14.34%            15 /  9 / 5457

This channel was taken. The full runs route with ``-allow_congestion``, so that the detailed router meets what
overflow is left.

Reset
-----

Run top-route-1 (views of way-route-3) stopped in the repair after the clock tree, at -356 ps on the ways' reset
pins: the reset left the top's synchronizer, crossed the top's reset tree and then, inside the way, fanned out to
every flop, all in one cycle::

    1151* | ... |  -351.216 |   -36711.4 |  -427743.8 |   1709 | g_way\[1\].u_way/rst_n

The way now registers its reset at the pin (way-route-7).

Clock tree
----------

Run top-route-2 (views of way-route-7 taken after its clock tree) stopped at -357 ps after the tree. The stock tree
gave the ungated flops, which are spread over the whole die, six or seven levels and each gated group two or three.
Three probes of the clock tree stage alone, on the placed database of top-route-2 with the routed views of
way-route-8, followed:

.. list-table::
   :header-rows: 1

   * - Probe
     - Tree
     - Register latency at SS
     - Worst setup after the tree
   * - top-cts-1
     - levels balanced
     - 724 ps, 233 ps of it in delay buffers
     - -687 ps, reset through the scan-mode bypass (a flow constraint fault) and clock gate enables
   * - top-cts-2
     - levels balanced, the ways' insertion left out
     - about 355 ps, way pins at about 446 ps
     - -189 ps, way outputs into the ECC record
   * - top-cts-3
     - as top-cts-2, way pins fed near the root
     - 120 to 676 ps
     - -398 ps

In top-cts-1 the tree builder read the ways' clock tree path from their views (236 ps) and delayed every register to
match, which put them 724 ps from the pin. The flow constraints also timed the resets through the synchronizers'
scan-mode bypass at the core period; that path exists only in shift mode and is now bounded like the scan ports.
Top-cts-2's settings were taken. The ways' flops then run about 330 ps after the top's at SS, so paths from the ways
into the top lose that much, and the insertion to the ways' flops is about 680 ps, over the specification's 590.

Routing
-------

Run top-route-3 (commit ``b785af4``, views of way-route-9) repaired setup after the tree to -142 ps (114 endpoints,
TNS -3.4 ns), led by ``scan_out[24]``: the chain's last flop stands about 300 um from the north edge, and its output
buffer sits beside the flop, so the port net is one long unbuffered wire. Hold was repaired to +10 ps with 7,266
buffers, most on the scan inputs of flops whose clocks differ by up to 270 ps.

Global routing then took longer than the session allowed. With ten congestion iterations the first pass took 20
minutes and then repeated all ten after each round in which the router relaxed a few clock nets' double spacing;
that rule is now taken off every net before routing (98 nets). With three iterations the overflow was 26,457::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3168351        614928           19.41%             8 /  0 / 11948
    M4             3107564        617672           19.88%             7 /  0 / 8456
    M6             2365321        370371           15.66%             4 /  1 / 5912
    Total         18553140       2553933           13.77%            23 / 11 / 26457

The incremental global route after ``repair_design`` had not ended after 15 minutes, so this first pass skips the
repair after global routing and stops detailed routing after ten iterations. Two more faults then stopped the stage
at its end. The flow's incremental route around its power recovery (which is off) stopped on the overflow that the
first route was allowed to leave (``GRT-0116``), and allowed it, dropped the routes, so that estimating the
parasitics failed (``EST-0005 Run global_route before estimating parasitics``); that incremental route is now skipped.
The antenna repair, which the kit does not need (it has no antenna rules), dropped them too and is now skipped.

First figures across both levels
--------------------------------

With the top's clock tree database of top-route-3 in place of a final one, estimated wires at both levels and the
routed way of way-route-9, the project's own checks gave (run flat-cts-1 and the checks of the same databases):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - flat setup at SS
     - -118.6 ps, 317 endpoints, TNS -18.3 ns
     - 0
   * - flat hold at FF
     - -66.2 ps, 3,488 endpoints, on the buses into the ways
     - 0
   * - clock insertion at SS (FF)
     - 747 ps (527 ps)
     - 590 ps
   * - clock skew across both levels at SS (FF)
     - 348 ps (249 ps)
     - 100 ps
   * - SLVT share, both levels
     - 16.7% (way 20.3%, top 13.2%)
     - 25%
   * - plain channels
     - 5.40 um
     - 12 um
   * - scan shift
     - 29 chains intact and in order, 843 cycles
     - pass
   * - four-state reset simulation
     - no control output unknown
     - pass

At SS the top's flops are clocked 399 to 649 ps after the block pin, the ways' SRAMs 578 to 673 ps and the ways'
flops 628 to 747 ps. The ways' clock pins sit at the leaf level of the top's register tree and each way adds its own
236 ps, so both the insertion and the skew miss. The plan's trunk, with a tap for each way's clock pin ahead of the
register leaves, is the next change; a first attempt to hang the way pins near the root by script (top-cts-3) fed them
through a repair buffer on the clock port and made the spread worse.

With these settings global routing of top-route-3 ends in 10 minutes with the 26,457 overflow above. Timing on its
global routes, with the top alone against the way's views: setup -97.2 ps (166 endpoints, TNS -7.4 ns), hold
-38.0 ps (94 endpoints), 296 pins over their slew limit, clock skew 246 ps.

Not run: detailed routing to its end, GDS, views and the sign-off run of the top, and so flat timing with extracted
parasitics. Detailed routing of top-route-3 was still going when this record was written.
