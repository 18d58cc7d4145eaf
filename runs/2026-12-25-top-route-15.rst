The top laid out again with every reset bypass end bounded loosely (top-route-15)
================================================================================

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

So the tree's late branch was not what made the hold repair large. A read of the worst path shows the cause of
most of it: the lookup ports' registers stand at the west edge of the die under their pins (``clkbuf_leaf_212``
at (5.6, 95.3) um drives 27 of them), and their clock arrives at 579.7 ps (SS, estimated wires), while the ports'
budgets count from a register near the tree's mean arrival, clocked at 513.1 ps; with the flow's 25 ps input hold
margin these inputs missed hold by up to 105 ps before the repair, and ``ld1_ptag[27]`` now runs through six hold
buffers to ``lk1_ptag[27]``. The scan inputs
follow, where the chains run between leaves. Why top-route-13's tree stage needed fewer (its record gives 2,053
from the resizer's closing message, which may count only a last pass; its tree stage took 415 s against 630 s here)
was not read, as its database is gone.
