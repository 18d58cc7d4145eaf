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
