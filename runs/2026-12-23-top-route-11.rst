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
- Hold repair: 1,840 endpoints from -79.4 ps to -15.138 ps (``l2_wb_addr[35]``), as in top-route-7.
- The stage's final report: setup -84.19 ps (TNS -5,815 ps). Stage time 8,997 s at 3 threads.

Detailed routing
----------------

The build folder was then put in the place of the main one (the top-route-10 folder kept beside it) and ``make
top-eco-final`` resumed at detailed routing at 10:10 UTC, 12 threads. Its first iteration ended with 56,021
violations, top-route-7's figure (top-route-10: 76,143), so detailed routing repeats top-route-7's too, at 12
threads against its 10. The first iteration ended at 12:29 UTC; the router's own elapsed times (pin access 4 min,
track assignment 1 min, the iteration about 25 min) account for about half an hour of the 2 h 19 min, and the
rest is unexplained by its log (a stall of the machine is likely, not proven). The second iteration ended at
about 13:25 UTC with 21,211 violations (top-route-10: 45,255; top-route-9: 41,188).

The run had not ended when this record was written, and the session's end stops it; make resumes it from the
global route (content unchanged) in a build folder that survives.

What was not checked
--------------------

- Nothing after the first iteration of detailed routing: no routed database, ECO stage (the routing ECO stage has
  still not completed on any top), sign-off, flat timing, drop figure or picture of top-route-11.
- That the M6 offset, and not the clock routes, took top-route-9's and -10's margin away was not tested: both were
  taken back together.
