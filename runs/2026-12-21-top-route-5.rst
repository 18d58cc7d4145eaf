Top at the new outline
======================

Run top-route-5 took the top from synthesis to GDS at the outline of 441.07 x 231.12 um, with the flow of commit
``11daeae`` and the views of way-route-10. Synthesis, floorplan, placement and the tree ran through ``make top-place
top-cts`` (``TOP_NUM_CORES`` 6), routing through ``make top-route`` (10), and the final stage by hand through the
flow's ``do-finish do-gds`` (8), beside other runs on the machine. Timing is at SS with 5% derates and 35 ps of
setup uncertainty unless a figure says otherwise.

Tree and routing
----------------

After the tree, on placement parasitics with the clock wires estimated on M5, the core registers arrived at SS
between 420 ps (5th percentile) and 492 ps, 442 ps on average (255 ps at FF), and setup and hold met after the
tree's repair (+1.9 ps and +0.7 ps). The ways' column buffers ran 190 to 203 ps at SS against the 212 ps that the
230 ps lead asks, and took 0 or 1 delay buffer. The repair inserted 2,944 hold buffers at the tree and 309 after
global routing, 3,253 in all against top-route-4's 7,216.

Global routing had no overflow after 13 of the 30 congestion iterations::

    Total         10304867       1604445           15.57%             0 /  0 /  0

Detailed routing began with 36,837 violations and ended clean after 13 iterations, in 2 h 13 min on 10 threads
with other runs beside it (peak 27.4 GB).

Timing
------

The repair after global routing left setup at -65.4 ps on the store commit inputs into the store queue, and the
hold repair that followed took it to -125.3 ps on the physical tag broadcast to the far ways::

    pc_ptag[19]$_DFF_P_/QN ... place13200/Y (BUFx5) 78 fF ... 734.56 ps slew, 245.60 ps wire
    g_way[7].u_way/pc_ptag[19]                      -125.31 slack (VIOLATED)

The ways' timing views give their input pins no slew limit, so the repair left the wires of about 300 um from the
west column to ways 3 and 7 unbuffered. The sign-off run read the same cause on the routed database. The fix, a
slew limit of 250 ps over the whole design in the repair after global routing, is in ``pre_global_route.tcl`` at
commit ``02c4997``. A second route of this run's placement and tree with it (top-route-6) reached -66.5 ps after
global routing, with 2,130 buffers inserted in 1,013 nets, and was stopped in its detailed routing to leave the
machine to the sign-off run.

The store queue's inputs carry hold buffers, which the flow's input hold margin of 25 ps asks for and which sit on
their setup paths (three in series on ``sc_paddr[3]`` to ``u_store/queue_data[33]`` in probe top-fp-2).

Sign-off
--------

``signoff run signoff/l1d_cache.toml -j 6 --record`` at commit ``32d20b2`` with this run's databases. The pending
list that it read did not yet carry the rows for crossings, clocks and IR, which were written from this run:

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-4 (old outline)
     - top-route-5
   * - setup at SS (ps)
     - -37.1, 9 endpoints
     - -85.3, 126 endpoints (``pc_ptag[19]`` to way 7)
   * - hold at FF (ps)
     - -15.0, 37 endpoints
     - -15.8, 131 endpoints (scan inputs into their chains' first flops)
   * - slew at SS, capacitance
     - 419 pins, 1 pin
     - 318 pins (worst 644 ps), 2 pins
   * - crossings
     - pass
     - fail: the entries name the registers of the hierarchical netlist, and flat synthesis keeps further
       registers (the receiving side's ``rx_*``) that need entries of their own
   * - clocks
     - clock slew 114.4 ps at TT on 18 fabric-clock pins
     - clock slew 187.2 ps at TT on 30 core-clock pins (the worst ``u_writeback.check_way[1]``), port-register skew
       60.4 ps at SS against 58.8
   * - static IR drop
     - 18.6%
     - 2.02% on VDD, 2.19% on VSS (the ways' pins at most 8.3 mV, the worst in the channel's logic beside way 1)
   * - levels
     - open (way open)
     - fail: the way's GDS had been replaced by an identical build with other timestamps after the way's own run
   * - rtl
     - 852 registers differ, 228 unpaired
     - pass, 7 of 7
   * - mutants
     - 26 of 30
     - 27 of 30 (control 19 of 20)
   * - passing
     - 
     - lock, size, placement, structure, design, grid, macros, equiv, parasitics, corners, coverage, lvs, bench,
       rtl, power, exceptions, constrained, sdc, routing, gatesim, mutants

The way's sign-off was then repeated on the GDS in place (``signoff run signoff/l1d_way.toml -j 12 --record``,
SIGNOFF PASS, 28 passed), and a run of the top's levels, power and IR checks alone (``--only levels,power,ir``)
passed levels, read 429.4 mW with each way at the 50.54 mW of its run, and the same drop::

    fail drop/VDD: 2.0209 % (at most 1.5), 14.1 mV at clkbuf_4_8__f_clk_regs (161.46, 95.85)
    PASS  levels       1 of 1 items passed

Flat timing and clocks
----------------------

``make flat`` on the routed and extracted databases of this run and way-route-10 (run flat-final-2):

.. list-table::
   :header-rows: 1

   * - Figure
     - flat-final-1 (old outline)
     - this run
   * - setup at SS (ps)
     - -68.9, 57 endpoints
     - -398.6, 820 endpoints (refill write: top segment -203.5, way segment -280.0)
   * - hold at FF (ps)
     - -16.1, 37 endpoints
     - -12.9, 147 endpoints
   * - insertion at SS / FF (ps)
     - 585.5 / 374.2
     - 597.0 / 433.0 (limit 590)
   * - skew at SS / FF (ps)
     - 143.7 / 109.9
     - 148.8 / 133.3 (limit 100)
   * - top flops at SS (ps)
     - 505.2 to 585.5
     - 456.5 to 597.0
   * - ways' flops / SRAMs at SS (ps)
     - SRAMs 441.8 to 485.6
     - flops 472.2 to 566.5, SRAMs 448.2 to 535.0
   * - fabric clock at SS (ps)
     - skew 91.2
     - 111.0 to 120.6, skew 9.6

The ways' SRAMs now arrive with the ways' flops, but the top's own flops spread over 140 ps after routing, against
about 70 ps in the tree builder's estimate on M5 wires, and their latest arrival sets both the insertion and the skew.
The clock nets are routed where the router finds room, mostly below M5. The segment misses on every bus from the
west column to the far ways follow the unbuffered wires above.

Own checks on the routed databases (``make checks``): four-state reset simulation pass, SLVT 10.8% across both
levels, plain channels 5.40 to 5.83 um and way utilization pass, scan shift through all 29 chains in 857 cycles pass.

What went unchecked
-------------------

The top's views were not written and the hand-off was not collected for this run. Top-route-6 was not finished. The
30 pins of the clock slew miss were not traced to their leaf.
