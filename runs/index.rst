Runs
====

Every run that decided something has a record beside this table. Slack is the worst setup slack at SS with the
run's parasitics (placement: estimated wires and ideal clocks), in ps; hold is the worst hold slack at FF before hold
repair unless the record says otherwise. Area is the standard-cell area in um², macros left out.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - way-place-1
     - ``l1d_way``
     - ``4c69635``
     - placement, abstract
     - +2.2
     - 0
     - -35.5
     - 1,295 (probe)
     - not run
     - 809
     - :doc:`2026-12-20-way-place`
   * - way-place-2
     - ``l1d_way``
     - ``4c69635`` with a trial floorplan
     - placement, global route
     - +3.8
     - 0
     - not read
     - 5,528
     - not run
     - not read
     - :doc:`2026-12-20-way-place`
   * - top-place-1
     - ``l1d_cache``
     - ``48ded4c``
     - placement
     - -3.0
     - -3.0
     - +0.9
     - 112,000 (trial)
     - not run
     - 8,033
     - :doc:`2026-12-20-top-place`
   * - way-place-3
     - ``l1d_way``
     - ``62dd8c6`` with three trial floorplans
     - placement, global route (probes)
     - -34.4 at global route (A)
     - not read
     - not read
     - 0 (A), 0 (C)
     - not run
     - not read
     - :doc:`2026-12-20-way-route`
   * - way-route-1
     - ``l1d_way``
     - working tree before ``85a0c3b``
     - detailed route, stopped
     - -27 after the tree
     - not read
     - -73
     - 0
     - 9 when stopped
     - not read
     - :doc:`2026-12-20-way-route`
   * - way-route-3
     - ``l1d_way``
     - ``85a0c3b``
     - GDS, views, sign-off
     - -54 (sign-off)
     - -7,807 (flow)
     - +9.5 (sign-off)
     - 0
     - 1
     - 845
     - :doc:`2026-12-20-way-route`
   * - way-route-4
     - ``l1d_way``
     - ``85a0c3b`` with reset at 550 ps
     - detailed route, stopped
     - -79 at global route
     - not read
     - not read
     - 0
     - not read
     - not read
     - :doc:`2026-12-20-way-route`
   * - way-route-7
     - ``l1d_way``
     - ``45d726c``
     - GDS, views
     - -37.1 (flow)
     - -3,012 (flow)
     - +7.5 (flow)
     - 0
     - 0
     - not read
     - :doc:`2026-12-20-way-route`
   * - way-route-8
     - ``l1d_way``
     - ``77f4dcd`` without the slew margins
     - GDS, views, partial sign-off
     - +14.4 (flow)
     - 0
     - +6.9 (flow)
     - 0
     - 0
     - not read
     - :doc:`2026-12-20-way-route`
   * - way-route-9
     - ``l1d_way``
     - ``77f4dcd``
     - GDS, views, sign-off
     - +12.7 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 896
     - :doc:`2026-12-20-way-route`
   * - top-place-2
     - ``l1d_cache``
     - ``62dd8c6`` with fences
     - detailed placement failed
     - -630.9
     - -427,649
     - not read
     - not run
     - not run
     - not read
     - :doc:`2026-12-20-top-route`
   * - top-place-3
     - ``l1d_cache``
     - ``85a0c3b``
     - placement, trial global route
     - +5.7
     - 0
     - not read
     - 5,457 (trial)
     - not run
     - not read
     - :doc:`2026-12-20-top-route`
   * - top-route-1
     - ``l1d_cache``
     - ``85a0c3b``
     - clock tree, stopped
     - -356 after the tree
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`2026-12-20-top-route`
   * - top-route-2
     - ``l1d_cache``
     - ``45d726c``
     - clock tree, stopped
     - -357 after the tree
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`2026-12-20-top-route`
   * - top-cts-1
     - ``l1d_cache``
     - ``45d726c`` with balanced levels
     - clock tree (probe)
     - -687 after the tree
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`2026-12-20-top-route`
   * - top-cts-2
     - ``l1d_cache``
     - ``77f4dcd``
     - clock tree (probe)
     - -189 after the tree
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`2026-12-20-top-route`
   * - top-cts-3
     - ``l1d_cache``
     - ``77f4dcd`` with the way pins near the root
     - clock tree (probe)
     - -398 after the tree
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`2026-12-20-top-route`
   * - top-route-3
     - ``l1d_cache``
     - ``b785af4`` and later routing settings
     - clock tree, global route
     - -97.2 at global route
     - -7,377
     - -38.0 at global route
     - 26,457
     - not run
     - not read
     - :doc:`2026-12-20-top-route`
   * - flat-cts-1
     - both
     - ``b785af4``
     - flat timing, clock insertion (estimated wires)
     - -118.6
     - -18,287
     - -66.2
     - not run
     - not run
     - not read
     - :doc:`2026-12-20-top-route`
   * - top-gr-1
     - ``l1d_cache``
     - ``0b92f5c``, top-route-3's clock tree database, lower layer derating
     - global route (probe, stopped after nine iterations)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - :doc:`2026-12-21-top-route`
   * - top-gr-2
     - ``l1d_cache``
     - ``d5a0977`` (placement), lower layer derating
     - global route of the placed top (probe)
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - :doc:`2026-12-21-top-route`
   * - top-cts-4
     - ``l1d_cache``
     - ``d5a0977`` placement with top-route-3's clock tree settings
     - clock tree (probe, stopped in hold repair)
     - -128 after the tree
     - not read
     - -202 (more than 6,900 hold buffers)
     - not run
     - not run
     - not read
     - :doc:`2026-12-21-top-route`
   * - top-route-4
     - ``l1d_cache``
     - ``d5a0977``; final stage at ``b028820``
     - GDS, views, whole sign-off run
     - -37.1 (sign-off, SS)
     - -185 (sign-off, SS)
     - -15.0 (sign-off, FF, after repair)
     - 0
     - 0 after detailed routing; sign-off drc passes (331 of 1,653 windows drawn)
     - 8,977
     - :doc:`2026-12-21-top-route`
   * - flat-final-1
     - both
     - ``b028820``
     - flat timing, clock insertion (extracted)
     - -68.9
     - -825
     - -16.1 (FF, after repair)
     - not run
     - not run
     - not read
     - :doc:`2026-12-21-top-route`
   * - way-route-10
     - ``l1d_way``
     - ``a86ad2e``
     - GDS, views, sign-off
     - +6.4 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0
     - 889
     - :doc:`2026-12-21-way-route`
   * - top-fp-1
     - ``l1d_cache``
     - ``095decc``, outline 449.28 x 224.64
     - global route (stopped)
     - +6.8 (placement)
     - not read
     - not read
     - 23 gcells at iteration 10
     - not run
     - not read
     - :doc:`2026-12-21-top-outline`
   * - top-fp-2
     - ``l1d_cache``
     - ``095decc``, outline 441.07 x 231.12
     - global route (stopped)
     - -33.3 (tree)
     - not read
     - 4,006 hold buffers
     - 94 gcells at iteration 10
     - not run
     - not read
     - :doc:`2026-12-21-top-outline`
   * - top-fp-3
     - ``l1d_cache``
     - ``c4743e9`` with the final grid
     - global route (stopped)
     - +1.0 (tree)
     - not read
     - 5,659 hold buffers
     - 12 gcells at iteration 10
     - not run
     - not read
     - :doc:`2026-12-21-top-outline`
   * - top-ir-1
     - ``l1d_cache``
     - ``095decc``, floorplan of top-fp-1
     - static drop probe
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-21-top-outline`
   * - top-route-5
     - ``l1d_cache``
     - ``11daeae``, sign-off at ``32d20b2``
     - GDS, sign-off
     - -85.3 (sign-off)
     - see record
     - -15.8 (sign-off, FF)
     - 0
     - 0 (router)
     - see record
     - :doc:`2026-12-21-top-route-5`
   * - flat-final-2
     - both levels, flat
     - ``32d20b2``
     - flat timing and clocks on the routed databases of top-route-5 and way-route-10
     - -398.6
     - -61,759
     - -12.9
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-21-top-route-5`
   * - way-sramgate-2
     - ``l1d_way``
     - ``df66dcb`` (branch ``sram-clock-gates``)
     - GDS, sign-off (all checks but record pass)
     - +21.1 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - 942
     - :doc:`2026-12-21-way-sram-gates`
   * - top-route-6
     - ``l1d_cache``
     - ``02c4997``, sign-off at ``10247a0``
     - GDS, sign-off
     - -59.6 (sign-off)
     - -3,947
     - -14.1 (sign-off, FF)
     - 0
     - 2 shorts (router)
     - see record
     - :doc:`2026-12-21-top-route-6-7`
   * - flat-final-3
     - both levels, flat
     - ``10247a0``
     - flat timing and clocks on the routed databases of top-route-6 and way-route-10
     - -59.6
     - -10,696
     - -13.5
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-21-top-route-6-7`
   * - top-route-7
     - ``l1d_cache``
     - ``10247a0``
     - GDS, sign-off timing (``-D stage=base``)
     - -81.4 (sign-off)
     - -4,631
     - -27.8 (sign-off, FF)
     - 0
     - 12 (router, after 30 iterations)
     - see record
     - :doc:`2026-12-21-top-route-6-7`, :doc:`2026-12-22-top-eco`
   * - top-route-6-eco
     - ``l1d_cache``
     - ``e9958e3``
     - ECO stage on top-route-6, GDS
     - +3.3 (flow's final report)
     - 0
     - not read
     - n/a
     - 2 shorts (router, top-route-6)
     - see record
     - :doc:`2026-12-22-top-eco`
   * - flat-final-4
     - both levels, flat
     - ``e9958e3``
     - flat timing and clocks on top-route-6-eco and way-route-10
     - -46.7
     - -649
     - -12.0
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-22-top-eco`
   * - top-route-7-eco
     - ``l1d_cache``
     - ``e9958e3``
     - ECO stage on top-route-7, GDS, sign-off
     - -46.9 (sign-off)
     - -233
     - -7.1 (sign-off, FF)
     - n/a
     - 12 (router, top-route-7)
     - see record
     - :doc:`2026-12-22-top-eco`
   * - flat-final-5
     - both levels, flat
     - ``e9958e3``
     - flat timing and clocks on top-route-7-eco and way-route-10
     - -105.1
     - -12,737
     - -13.0
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-22-top-eco`
   * - way-route-11
     - ``l1d_way``
     - ``03e0dfb``
     - GDS, views, sign-off (SIGNOFF PASS), a repeat of way-route-10 on another machine
     - +6.4 (sign-off)
     - 0
     - +6.6 (sign-off, FF)
     - 0
     - clean
     - see record
     - :doc:`2026-12-22-top-route-8`
   * - top-route-8
     - ``l1d_cache``
     - ``03e0dfb``
     - global route and its repairs; detailed routing not ended
     - -74.5 (global route)
     - -32,807
     - -85.3 (after hold repair, global route)
     - 0
     - not run
     - see record
     - :doc:`2026-12-22-top-route-8`
   * - top-route-9
     - ``l1d_cache``
     - ``9354acf``
     - global route and its repairs; detailed routing stopped after 7 iterations (17,133 violations), not converging
     - -120.6 (global route, final report)
     - -546
     - -4.9 (after hold repair, global route)
     - 0
     - not run
     - see record
     - :doc:`2026-12-22-top-route-9`
   * - top-route-10
     - ``l1d_cache``
     - ``835e47d``
     - global route and its repairs; detailed routing stopped after 3 iterations (43,296 violations), not converging
     - -5.5 (global route, final report)
     - -9
     - -20.8 (before hold repair; no violation after it, global route)
     - 0
     - not run
     - see record
     - :doc:`2026-12-23-top-route-10`
   * - top-route-11
     - ``l1d_cache``
     - ``0b4bfbc``
     - global route and its repairs (equal to top-route-7's); routed with top-route-7's figures (12 violations after 30 iterations, 6 h 47 min on this machine); sign-off's timing checks of the routed database and the first ECO stage equal top-route-7's; routing ECO stage begun
     - -81.4 (sign-off, routed, before the ECO stages)
     - -4,631 (sign-off)
     - -27.8 at FF (sign-off)
     - 0
     - 12 router violations
     - see record
     - :doc:`2026-12-23-top-route-11`
   * - top-route-12
     - ``l1d_cache``
     - ``d45e605`` (branch ``top-pad``)
     - one site of cell padding in placement; global route 20.69% and 1,374,683 um of wire against top-route-11's 16.61% and 1,109,833 um: worse, stopped, not merged
     - not run
     - not run
     - not run
     - not run
     - not run
     - see record
     - :doc:`2026-12-23-top-route-12`
   * - way-route-12
     - ``l1d_way``
     - ``54fe877``
     - GDS, views, sign-off (SIGNOFF PASS), way-route-10's figures again from an empty build folder
     - +6.4 (sign-off)
     - 0
     - +6.6 (sign-off, FF)
     - 0
     - clean
     - 889
     - :doc:`2026-12-24-top-route-13`
   * - top-route-13
     - ``l1d_cache``
     - ``f1923a6``
     - top-route-11's flow from an empty build folder, equal to it up to global routing (-84.19 ps in the stage's final report); detailed routing in segments: the router's first ten iterations equal top-route-11's (1,286 violations) in half its time; the script's own schedule after them converged slowly (1,049 after 13 iterations) and was stopped; the router's schedule for all 31 iterations begun again (12 violations after 31 iterations, top-route-11's figures throughout, 3.5 h)
     - -84.2 (global route, final report)
     - not read
     - not read
     - 0
     - not run
     - see record
     - :doc:`2026-12-24-top-route-13`
   * - way-route-13
     - ``l1d_way``
     - ``0befec6``
     - GDS, views, sign-off (SIGNOFF PASS), way-route-10's figures again from an empty build folder
     - +6.4 (sign-off)
     - 0
     - +6.6 (sign-off, FF)
     - 0
     - clean
     - 889
     - :doc:`2026-12-24-top-route-14`
   * - top-route-14
     - ``l1d_cache``
     - ``c1c547f``
     - the two RTL repairs and the reset constraint repair; global route without overflow (1,099,951 um); the flow's setup view led by a test mode reset path into the writeback send gate's enables (-365 ps), which the new constraints still bound at 1,176 ps; 9,441 hold buffers after the tree, 13 late register tree leaves behind one misplaced branch buffer; functional setup at global route -140.9 ps (read outside the flow); detailed routing restarted from the global route and stopped in its 15th of 31 iterations (485 violations after 14, iterations of 19 min and growing); ends at global route
     - -365.0 (global route repair, flow's view, test mode path)
     - -48,118 (flow's view)
     - -84.2 (before the repair at global route)
     - 0
     - not run
     - not read
     - :doc:`2026-12-24-top-route-14`
   * - top-route-15
     - ``l1d_cache``
     - ``e96fc95``, tree from ``9411628``
     - the two RTL repairs, and every reset bypass end bounded at 4 ns with the synchronizers' asynchronous pins at their functional bounds; laid out from synthesis; the tree stage run again with the register tree's far branch buffers moved to their leaves (``9411628``): leaves' spread 25.4 ps (sd), still 8,297 hold cells (3,068 on paths from input ports, led by the lookup inputs at the die's west edge); global route without overflow (1,093,991 um), setup repair to -240.5 ps (flow's view, load response paths), hold repair from -136.9 ps running, not finished
     - -240.5 (global route repair, flow's view)
     - -32,019 (flow's view)
     - -136.9 (before the repair at global route)
     - 0
     - not run
     - not read
     - :doc:`2026-12-25-top-route-15`
   * - way-route-13, sign-off again
     - ``l1d_way``
     - ``6cc9405``
     - way-route-13's database signed off again after the forwarded word's check (the way's sign-off runs the top's testbench): SIGNOFF PASS, 28 checks, the same figures
     - +6.4 (sign-off)
     - 0
     - +6.6 (sign-off, FF)
     - 0
     - clean
     - 889
     - :doc:`2026-12-25-top-route-16`
   * - top-route-16
     - ``l1d_cache``
     - ``6cc9405`` (flow of ``62d9435``)
     - all four repairs; the forwarded word checked against its source's flips; the repair after the tree on the platform's clock wire estimate: 13,609 hold cells after the tree, and the hold repair after global routing 1,619 endpoints from -148.9 ps, finished in 80 min; global route without overflow (1,109,731 um); setup -170.0 ps at global route (flow's view and sign-off constraints alike, load response MSHR registers clocked 122 ps early); setup -170.0 ps at global route, TNS -12,285 ps (sign-off constraints); detailed routing's segment 0 (iterations 0 to 11, flow of ``2ff3903``) left 330 violations; sign-off's timing, routing, placement and drop groups on the routed database before the ECO stages (partial run): the figures here, with 94 slew pins over (worst 896 ps), port-register skew 177.8 ps and VSS drop 2.02%; flavour ECO stage run, routing ECO stage running when this was written
     - -103.8 (sign-off groups, SS, routed before the ECO stages)
     - -6,086 (same)
     - -50.3 (same, FF, scan inputs)
     - 0
     - 330 (router, segment 0)
     - not read
     - :doc:`2026-12-25-top-route-16`
   * - way-route-14
     - ``l1d_way``
     - ``f8f5b14`` (flow of ``895534e``)
     - GDS and views from an empty build folder for top-route-17; sign-off at ``87386a8`` (27 December): SIGNOFF PASS at ``l1d_way``, 28 checks, every recorded figure equal to way-route-10's
     - +6.4 (sign-off, SS)
     - 0 (same)
     - +6.6 (sign-off, FF)
     - 0
     - 0 (router)
     - 889
     - :doc:`2026-12-26-top-route-17`, :doc:`2026-12-27-top-route-17-eco`
   * - top-route-17
     - ``l1d_cache``
     - ``f8f5b14`` (flow of ``895534e``)
     - the make signoff build of ``895534e`` again from an empty build folder, to read the DRC faults that it reported; every figure through global routing equals top-route-16's (no overflow, 1,109,731 um, setup -170.03 ps at global route), and through the flavour ECO stage: segment 0 left 330 violations, setup -103.78 ps in the flow's final report; routing ECO stage running when this was written
     - -103.8 (flow's final report, before the ECO stages)
     - -6,615 (same)
     - not read
     - 0
     - 330 (router, segment 0)
     - not read
     - :doc:`2026-12-26-top-route-17`
   * - top-route-17-eco
     - ``l1d_cache``
     - ``3cbe499``, then ``a6c6fd4`` (ECO stages on top-route-17)
     - sign-off's drc alone on the flavour ECO stage's GDS: five rules beyond a stock block's, 41 markers, each on a router violation of segment 0; routing ECO stage at ``3cbe499``: first pass 24,896 violations (top-route-16's count), 5,587 after 30 passes, 92% in the channel, stopped in its first round; the cause, the ECO sessions' SDC read before the extraction (410 spurious output hold misses, 1,671 hold cells); at ``a6c6fd4`` the flavour ECO stage reads sign-off's figures (setup -103.8 ps over 205 endpoints) and the hold repair adds 401 cells; its detailed routing not yet run when this was written
     - not read
     - not read
     - not read
     - 0
     - 5,587 (router, routing ECO stage, after 30 passes)
     - not read
     - :doc:`2026-12-27-top-route-17-eco`
