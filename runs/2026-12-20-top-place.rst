Top level, first placement at full size
========================================

Run ``top-place-1`` on commit ``48ded4c``: ``make top-place`` with ``NUM_CORES=4``, the top's RTL with the eight ways
as black boxes timed by the way's placed abstract of run ``way-place-1``. Synthesis 117 s, floorplan 126 s,
placement 664 s (global placement 4:39, resize 1:51, detailed placement and repair 3:15).

Synthesis gives 47,387 standard cells (9,525 flops) and 6,552 um², about three times the requirements' estimate of
16,000 cells for the top and above the 32,000 planned in the specification's limits (the size check allows 1.5
times). Placement ends with 60,353 cells and 8,033 um², SLVT 12.1%.

The outline is 476.064 x 239.760 um (1.99:1). Its height is two ways, the 43.2 um channel, the 10.8 um north strip
and a row. The row of four ways and three plain channels is 270.65 um wide, with channels of 5.508 um. The logic needs
only about 17,000 um², so the 2:1 ratio sets the side columns: 80.352 um at the west and 120.528 um at the east.

Earlier runs of the same day reached -384 ps, then -142 ps, -126 ps and -95 ps at placement, as the channel was
widened from 24.3 to 43.2 um (a trial global route at 24.3 um had not converged after 30 minutes), placement density
lowered to 0.45 with routability-driven placement off (it inflated cells by 70 to 180% and diverged), and a setup
repair added after detailed placement. This run meets the goal of -59 ps::

    Startpoint: u_refill/refill_request_id[0]$_DFF_P_
    Endpoint: u_store/queue_doomed[0]$_SDFF_PN0_
                                   1124.31   data arrival time
                                   1121.32   data required time
                                     -2.99   slack (VIOLATED)

The worst path runs from the refill buffer's request id in the east column through the directory's refill-way
lookup and about twelve levels of store-slot logic to the store queue in the west column: 29 stages, about 1,020 ps
of cells and 175 um. It is logic depth first. Carrying the refill's way with its beat, or registering the lookup,
would remove it; the RTL was left as it is for now, since the goal is met.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup at SS (ps)
     - Hold, ideal clocks (ps)
   * - ``core_clk``
     - -2.99, one endpoint, TNS -2.99
     - +0.89 at FF, +13 at SS
   * - ``fabric_clk``
     - +650
     - +40.6

``signoff run --early`` on the synthesized netlist passes lock, constrained, exceptions and sdc; the 32 way scan
outputs have no driver yet, which only an early run allows. ``check_power_grid`` connects VDD and VSS, and
``check_placement`` is clean. The floorplan check (``scripts/check_top_floorplan.tcl``) passes, and failed once on a
copy with ``l2_rf_credit`` moved to the west edge.

A trial global route after placement (five congestion iterations) left 112,000 overflow (M6 48,000, M4 39,000, M2
21,000), horizontal and over the middle way columns; with the M6 and M7 adjustment at 0.10 it was 75,000. The
placer packs the logic into the channel and the middle of the columns. The top is not routable as placed; this is
the first work of the next pass. Not run: clock tree, routing, scan stitching, IR drop, the way's scan arcs (the
way's ``scan_out`` pins have no arcs in its views, so the top's ``scan_out[0..31]`` stay unconstrained until the
way's chains are stitched).
