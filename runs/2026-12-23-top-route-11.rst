top-route-7's global route again, with today's flow after it (top-route-11)
===========================================================================

top-route-11 is the top at commit ``0b4bfbc``: the ways' M6 pairs back at offset 1.35 um in the top's grid, and the
clock nets' own global route of ``9354acf`` and ``835e47d`` switched off (``L1D_CLOCK_FIRST=0`` in ``route.mk``),
so that synthesis to global routing is top-route-7's flow (``10247a0``) again. Why: top-route-9 and -10 did not
converge in detailed routing, with the same placement and tree as top-route-7, whose routing ended at 12
violations (record of top-route-10, "Where the violations lie"). The routing ECO stage (``way_straps.tcl``) centres
each way's M6 pair on the routed database, where the grid no longer does.

The build folder was a new one (the way's views of way-route-11 linked in). Synthesis, floorplan, placement, tree
and global route ran at 3 threads beside top-route-10's detailed routing, detailed routing and the stages after
it at 12.

Synthesis to global route
-------------------------

Stage times: synthesis 209 s, floorplan 163 s, placement 1,101 s, tree 935 s (3 threads).

Every figure read so far equals top-route-7's, so the flow repeats it at another thread count:

- Repair before global routing: 817 slew violations, 1,933 buffers in 804 nets.
- Global route: no overflow after 21 extra congestion iterations, 16.61% of the resources.
- Repair after it: 447 slew violations, 718 buffers in 434 nets; setup repair to -69.436 ps over 124 endpoints
  (``u_store.queue_data[5]``), as in top-route-7.
- Hold repair: 1,840 endpoints from -79.4 ps.

Detailed routing
----------------

Not ended when this record was written.

What was not checked
--------------------

- Nothing after the global route.
