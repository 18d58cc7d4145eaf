Way rebuilt, and the top from synthesis with centred way supply pairs (way-route-11, top-route-8)
================================================================================================

Both runs use the flow of commit ``03e0dfb`` on a newly installed machine whose build folder began empty.

way-route-11
------------

``make way-views`` (4 threads): synthesis 27 s, floorplan 50 s, placement 99 s, tree 114 s, routing 429 s, final
49 s, views 28 s. ``signoff run signoff/l1d_way.toml -j 3 --record``::

    SIGNOFF PASS l1d_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures written to ``runs/signoff.csv`` equal way-route-10's to the last digit (the file is unchanged): setup
+6.429 ps at SS, hold +6.599 ps at FF, 5,647 cells, 106,220 um of wire, 50.535 mW, die 5,707.3 um². The way
repeats exactly at a pinned thread count on another machine.

top-route-8
-----------

``make top-eco-final`` at ``03e0dfb``, 12 threads for every stage, with way-route-11's views. The change against
top-route-7 is the top grid's way macro grid (M6 offset 1.698 um), which centres each way's M6 VSS and VDD pair on
the way's centre row, where sign-off's drop analysis feeds the way's current in (VSS read 2.02% on top-route-7-eco;
a probe with the pair moved read 1.18%). The ECO stages that follow the routed top are unchanged.

Stage times: synthesis 86 s, floorplan 98 s, placement 467 s, tree 342 s, global route with its repairs 6,952 s.

- Tree: the same figures as top-route-7: 6,493 hold endpoints, 2,053 hold buffers, none left.
- Global route: no overflow, 16.48% of the resources, 1,101,039 um (1,147 s).
- Repair after it: 429 slew violations, 679 buffers in 412 nets, 41 cells resized (382 s). Setup repair ended at
  -74.5 ps over 159 endpoints (top-route-7: -69.4 ps over 124), the worst
  ``u_refill.g_slot[2].u_gate.u_icg_split4/ENA``, the refill slots' clock-gate enables named in the closure issue.
- Hold repair at the global route found 1,973 endpoints from -125.8 ps and stopped at -85.3 ps (TNS -2,879 ps) with
  RSZ-0064, on ``lk1_ptag[10]$_DFF_P_/SI``, a scan shift input; the step took 4,802 s of the stage's 6,952
  (top-route-7 ended this step at -15.1 ps on ``l2_wb_addr[35]``).

Hold path at the global route
-----------------------------

A probe session (a script outside the repository, 2 threads, on a copy of ``5_1_grt.odb`` with the functional
SDC and global-route parasitics) read the worst hold path at FF, -84.6 ps: a scan shift hop from
``u_dir.entry_line[134]`` (the MSHR directory) into ``lk1_ptag[10]`` through three hold buffers. The data path is
short (80 ps); the miss is clock skew inside the core clock, 153 ps: the launch register's clock arrives at 307.6 ps
through the gated directory branch, the capture register's at 461.2 ps through the ``clk_regs`` tree, whose root
``clkbuf_0_clk_regs`` drives 62.1 fF and reaches ``clkbuf_1_0_0_clk_regs`` with 248.5 ps of slew and 82.6 ps of wire,
and whose fourth level reaches ``clkbuf_leaf_218_clk_regs`` with 186.7 ps of slew and 62.1 ps of wire. The tree
step had met hold on every endpoint with placement estimates; on the global routes, these two clock wires of the
register tree are long and weakly driven, and delay insertion on the data side cannot make up 150 ps. The fix
belongs to the tree (repeaters or a stronger drive on the register tree's upper levels, or a non-default rule on
their routes), not to hold buffers; it is not made here. The routing ECO's fast-corner hold session would read
the same skew on the routed database.

Detailed routing began at 16:26 UTC (12 threads). It had not ended when this record was written, so nothing after
the global route is judged here: no detailed routing result, ECO stage, sign-off, flat timing, drop figure or
picture of top-route-8 exists yet.

What was not checked
--------------------

- The strap check of the top's floorplan (every way's M6 pair centred, none moved) was run in an earlier probe on a
  floorplan of the same commit, not on top-route-8's own database.
- The static drop with the centred pairs is known only from the probe on top-route-7's database, not from a
  sign-off run of a routed top.
- The routing ECO stage (``eco_route.tcl``) has not yet completed on any top.
