The top laid out again with every reset bypass end bounded loosely (top-route-15)
=================================================================================

top-route-14's detailed routing could not end before this work stopped (record of top-route-14), and its flow's
constraints still held the reset bypass into the writeback send gate's seven clock-gate enables at the functional
1,176 ps, a test mode path that the flow's repairs chased (-365 ps at global route). top-route-15 lays the top out
again with the RTL of top-route-14 (both RTL repairs) and the flow's constraints of ``e96fc95``: the loose 4 ns bound
now runs ``-from`` both reset ports, and ``-from -to`` bounds of 1,176 ps (``rst_n``) and 2,500 ps (``hresetn``) to
the registers' asynchronous pins outrank it there. The way is way-route-13's (signed off, record of top-route-14).
``make top-eco-final`` at twelve threads from 02:27 UTC, from synthesis (every stage's hash holds the constraints).

Reset bounds
------------

Read with OpenSTA on top-route-14's floorplan database with the new flow constraints (a script outside the
repository, slow corner; the floorplan's netlist is the same as this run's, 43,866 cells after synthesis):

.. list-table::
   :header-rows: 1

   * - Paths
     - Bound, constraints of ``c1c547f``
     - Bound, constraints of ``e96fc95``
   * - ``rst_n`` to the core reset and pin-reset synchronizers' ``RESETN`` (6 pins)
     - 1176
     - 1176
   * - ``hresetn`` to the fabric reset and pin-reset synchronizers' ``RESETN`` (10 pins)
     - 2500
     - 2500
   * - ``rst_n`` and ``hresetn`` through the bypass to register data pins
     - 4000
     - 4000
   * - ``rst_n`` to the writeback send gate's enables (``u_writeback.u_send_gate.u_icg`` and others)
     - 1176
     - 4000
   * - ``rst_n`` to the ways' ``rst_n`` pins
     - 1176
     - 4000

No output port is reached from ``rst_n`` in that read. Sign-off's own constraints are unchanged: they bound both
resets by their functional bounds and hold scan mode at 0.

Synthesis to the tree
---------------------

Stage times at twelve threads: synthesis 148 s (43,866 cells, as top-route-14), floorplan 137 s, placement 850 s.
The legalised wire length is 751,489.1 um (top-route-14: 751,294.6 um), and setup after placement in the flow's view
+0.67 ps (top-route-14: -1.48 ps).

The first tree stage of this run (the flow of ``e96fc95``, 634 s) was stopped once written, before its global
route had done anything: its hold repair after the tree again found 6,555 endpoints. The tree's database of
top-route-14 was then read again (record of top-route-14): all 13 of its latest leaves hang from one branch buffer
placed 20 to 60 um from them. The flow now moves such buffers to the centre of their leaves after the tree is built
(``flow/l1d_cache/cts_branches.tcl``, ``9411628``): a buffer of the register tree that drives leaf buffers and stands
more than 20 um from their centre goes there with its dummy loads, and the design is legalised. On top-route-14's
tree database that step moved seven buffers by 24 to 59 um and took the leaves' spread from a standard deviation of
40.1 ps to 26.0 ps (latest leaf 1,296 to 1,244 ps; leaves more than 75 ps after the mean 13 to 4), read with
estimated wires at SS outside the repository.

make then ran the tree stage again from this run's placement (630 s). The builder's tree differs from
top-route-14's; the step moved six buffers (``clkbuf_4_8``, ``4_9``, ``4_11``, ``4_14``, ``4_6`` and ``4_3``) by
27.8 to 68.7 um. Read on the tree's database (same settings as above): 213 leaves, mean 1,182.4 ps, standard
deviation 25.4 ps, 1,123.0 to 1,236.8 ps, none more than 75 ps after the mean. The hold repair after the tree still
found 6,239 endpoints from -105.2 ps (``lk1_ptag[27]``), and stopped with RSZ-0064 at -25.5 ps (TNS -2,205.8 ps,
last at ``u_ctrl.rec_data[34]``'s scan input) after 339 s. The database holds 8,297 hold cells, against 9,405 in
top-route-14's (counted by name in both databases; the resizer's closing message counts only its last pass: 246
here).

So the tree's late branch was not what made the hold repair large. Walking back from each hold cell through
buffers only (outside the repository), 3,068 of the 8,297 hold cells (top-route-14: 3,420 of 9,405) lie on paths
from an input port; the rest were not classified. A read of the worst path shows why the inputs need them: the
lookup ports' registers stand at the west edge of the die under their pins (``clkbuf_leaf_212``
at (5.6, 95.3) um drives 27 of them), and their clock arrives at 579.7 ps (SS, estimated wires), while the ports'
budgets count from a register near the tree's mean arrival, clocked at 513.1 ps; with the flow's 25 ps input hold
margin these inputs missed hold by up to 105 ps before the repair, and ``ld1_ptag[27]`` now runs through six hold
buffers to ``lk1_ptag[27]``. The scan inputs
lead the repair's later iterations. Why top-route-13's tree stage needed fewer (its record gives 2,053
from the resizer's closing message, which may count only a last pass; its tree stage took 415 s against 630 s here)
was not read, as its database is gone.

Global route
------------

The global route stage began at 03:13 UTC. Figures from its log (the flow's view: the flow's constraints, both
corners, wires from the global route), against top-route-14's:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-15
     - top-route-14
   * - Repair before global routing
     - 785 slew violations, 1,827 buffers in 780 nets
     - 785, 1,798 buffers in 778 nets
   * - Global route
     - no overflow, 16.42% of the resources, 1,093,991 um, 2,003 s
     - no overflow, 16.49%, 1,099,951 um, 2,192 s
   * - Repair of slew and capacitance after it
     - 493 slew violations, 771 buffers in 471 nets, 654 s
     - 428, 668 buffers in 414 nets, 2,140 s
   * - Setup repair after it
     - 328 endpoints from -532.6 ps (``u_load0.replay_s4``) to -240.5 ps over 124 endpoints
       (``load_resp_mshr[1]``), RSZ-0062
     - 581 endpoints from -669.1 ps (``load_resp_mshr[0]``) to -365.0 ps over 427 endpoints, led by the send
       gate's enables
   * - Hold repair after it
     - 2,770 endpoints from -136.9 ps (``u_writeback.check_half``'s scan input); running when this was written
     - 2,194 endpoints from -84.2 ps, 7,055 s

With every reset bypass end bounded loosely, the flow's setup view is now led by functional paths: the load
response's MSHR number and the load port's replay flag, the paths that also led top-route-14 before its repair. The
flow's view of them is more pessimistic than a read with sign-off's functional constraints (top-route-14: -140.9 ps
at global route in that read, ``lk0_ptag[8]`` to way 7); that read was not repeated here. The hold repair starts
worse than top-route-14's because the tree stage's repair stopped at -25.5 ps. At its pace the stage was not
expected to end before this work stopped, and it writes its database only at its end.

Not read or not run
-------------------

- Everything after the global route stage: detailed routing, the final stage, the ECO stages, sign-off of the top,
  flat timing and the project's checks.
- Why the lookup ports' registers are clocked 67 ps after the register that their budgets count from, and whether
  giving them an earlier branch of the tree would take most of the hold repair away.
- Why the channel square at x 160 to 170 um, y 100 to 110 um holds half of detailed routing's violations (record of
  top-route-14), and what would thin it.
