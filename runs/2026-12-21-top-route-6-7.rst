Top routes with a slew limit over the design (top-route-6 and top-route-7)
=========================================================================

Both runs take up the causes that top-route-5 left open (its record names them): the long wires to the far ways
that the repair left unbuffered, the channel's logic grid, one clock-gate branch 190 um wide, the hold buffers on
the store queue's setup paths and the scan inputs' hold at FF. Timing is at SS with 5% derates and 35 ps of setup
uncertainty unless a figure says otherwise. Both used way-route-10's views and GDS.

top-route-6
-----------

Run top-route-6 is top-route-5's placement and tree, routed again with the flow of commit ``02c4997``: a slew limit
of 250 ps over the whole design in the repair after global routing, since the ways' views give their input pins
none. Global routing at 5 threads, detailed routing at 10 and the final stage at 8, by hand through the flow's own
targets in a build folder of its own (``build/flow/l1d_cache_b``).

- Global routing: no overflow (15.57% of the resources). The repair inserted 2,130 buffers in 1,013 nets for 1,046
  slew violations (24 min); the timing repair then took 44 min and left setup at -66.5 ps on the store queue
  (``u_store.queue_mask[7]``, 128 endpoints) and hold at -20.3 ps on a scan shift path (``entry_set[3]`` SI).
  top-route-5 had -125.3 ps at the same point, on the tag broadcast to way 7.
- Detailed routing: 42,324 violations after the first iteration, 2 from the 14th on, and 2 M2 shorts left after the
  20 iterations allowed (``_27400_`` with ``u_channel.east_carry[187]`` at (188.7, 103.8) um, ``_26286_`` with
  ``_27245_`` at (167.9, 102.6) um); 2 h 16 min, peak 27.4 GB. The limit is raised to 30 iterations for the
  following runs (commit ``10247a0``).
- The flow's final report: worst setup slack -59.57 ps.

Sign-off: see the table at the end.

top-route-7
-----------

Run top-route-7 runs the top again from synthesis with the flow of commits ``e445e40`` to ``10247a0``, through
``make top-grt`` and ``make top-final`` in the main build (4 threads, detailed routing 10):

- ``pdn.tcl``: M5 and M6 every 5.4 um over the logic in place of 10.8 um. top-route-5's worst drop sat in the
  channel's logic, where a row's rails collect current over 5.4 um of 18 nm M2 on each side of a strap.
- ``gate_split.tcl``: a clock gate's loads more than 80 um from the middle of their group get a gate of their own.
  Two gates had such loads: ``u_writeback.u_capture_gate`` (its 293 loads now on gates of 38, 3, 1 and 6 x 42 or 41)
  and ``u_refill.u_write_gate`` (38 and 4 beside six of 42 or 43); 71 gate copies in all.
- The flow's constraints: the 25 ps input hold margin moves off the store commit inputs (its hold buffers sat on the
  store queue's setup paths) and onto the scan inputs (-15.8 ps at FF in top-route-5).
- ``pre_global_route.tcl``: the long wires are buffered on placement parasitics before global routing (1,933 buffers
  in 804 nets for 817 slew violations, in 38 s).

Two attempts were stopped on the way, and the causes went into the flow:

- A hold margin of 20 ps after the tree (in place of 10) left the tree's hold repair at -64.6 ps on the lookup
  ports' tag registers with 7.8 ns of TNS, where 10 ps had mended every endpoint in top-route-5. The margin is 10
  again (commit ``0adaef0``), and the run restarted from the tree: 6,493 endpoints, 2,053 hold buffers, no
  endpoint left.
- Without the buffering before global routing, the repair after it stayed over an hour at the same place (the
  router's congestion iterations run again for every new repeater's dirty nets, seen in a stack trace of the
  process); stopped, and the buffering moved ahead of global routing.

Global routing then had no overflow after 21 extra iterations (16.61% of the resources, 36 min). The repair after it
found 447 slew and 2 capacitance violations (718 buffers in 434 nets), and the timing repair took setup from
-258.0 ps (way 7's ``lk0_ptag[11]``) to -69.4 ps (124 endpoints) and hold to -15.1 ps (``l2_wb_addr[35]``)::

    final |      24 |     419 |      102 |      5 |    23 |    +0.0% |  -69.436 |   -31740.8 |    -5670.2 |    124 | u_store.queue_data\[5\]$_DFF
    final |       1 |       0 |            0 |    +0.4% | -15.138 | -90.761 | l2_wb_addr[35]$_SDFF_PP0_/D

The store queue's worst path is logic, not hold buffers: from ``sc_paddr[4]`` (530 ps input budget) through the
address compare of the queue's entries (three levels of OR4), an enable with a fanout of 23 and the data
multiplexer into ``u_store.queue_data[5]``, with its flop clocked 110 ps after the reference register. On placement
parasitics the same path met by 8.4 ps; on the global routes it missed by 69 ps. No hold buffer is on it now. It
asks for a shallower compare or another budget, which the RTL freeze and the specification's port budgets leave
for a later change; it is not mended here.

Detailed routing began at 20:34 UTC and had not ended when this record was written; it is not judged here.

Sign-off of top-route-6
-----------------------

``signoff run signoff/l1d_cache.toml -D top=l1d_cache_b -j 5 --record`` at commit ``10247a0``, beside
top-route-7's detailed routing::

    SIGNOFF FAIL l1d_cache (not signed off): 23 passed; failed: routing, lvs; open: ir, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-5
     - top-route-6
   * - setup at SS
     - -85.3 ps, 126 endpoints
     - -59.6 ps, 208 endpoints (``u_dir.s4_port[0]`` to ``u_load1.hit_s4``)
   * - hold at FF
     - -15.8 ps, 131 endpoints
     - -14.1 ps, 98 endpoints (``scan_in[17]`` into its chain's first flop)
   * - slew at SS; capacitance
     - 318 pins (worst 644 ps); 2 pins
     - 41 pins (worst 462 ps at ``_46755_/C``); none; and ``scan_in[22]`` meets logic unbuffered
   * - clocks
     - clock slew 187.2 ps at TT (30 pins), port skew 60.4 ps
     - clock slew 188.0 ps at TT (29 pins, the same gated leaf), port skew 55.9 ps (passes)
   * - static IR drop
     - 2.02% VDD, 2.19% VSS
     - 2.13% VDD, 2.11% VSS, at ``clkbuf_4_8__f_clk_regs`` (161.5, 95.9) um (same grid)
   * - crossings
     - fail (old names)
     - pass (1,210 crossings under five entries)
   * - routing, LVS
     - pass
     - fail: the two M2 shorts above
   * - DRC, power, mutants, levels, goals
     - pass
     - pass (power 430.8 mW; mutants 27 of 30 and 19 of 20)

Flat timing of top-route-6 with way-route-10 (``make flat FLAT_RESULTS_l1d_cache=...``, run flat-final-3): setup
-59.6 ps at SS (551 endpoints), hold -5.7 ps at SS and -13.5 ps at FF (116 endpoints); insertion 596.5 ps at SS
(``u_miss.entry_line[30]``), skew 153.9 ps at SS and 135.2 ps at FF. flat-final-2 on top-route-5 read -398.6 ps:
the unbuffered wires to the far ways are gone. The top's flops still spread from 455.2 to 596.5 ps once routed.

Layout picture of top-route-6 (M4 pale blue, M6 orange, M7 red): ``runs/l1d_cache_top_route_6.png``.

Not checked on these databases: the project's own checks (reset simulation, SLVT, channels, scan shift) and the
bus plan figures, which stay those of top-route-5; top-route-7's detailed routing, final stage and sign-off.
