The top laid out with the two RTL repairs and the reset constraint repair (way-route-13, top-route-14)
======================================================================================================

Three repairs change what the top is laid out from. The directory now keeps a refilled way out of victim choice for
the full 16 cycles from its tag write (``accade4``), the store unit logs the uncorrectable event of a partial store
whose old word is a forwarded poisoned word (``a1f05b3``), and the flow's constraints no longer bound both reset
inputs to 4 ns from their ports (``c1c547f``). The build folder of top-route-13 was gone, so both levels were built
from the committed files (``make way-views``, then ``make top-eco-final`` at 12 threads), from 17:41 UTC.

Reset bounds in the flow's constraints
--------------------------------------

The flow's constraints had given ``set_max_delay 4000 -ignore_clock_latency -from`` both reset ports, for the paths
through the synchronizers' scan mode selection. That exception replaces the functional constraints' own bound for
the same start, so no flow stage held the paths into the synchronizers' asynchronous pins to 1,176 ps (``rst_n``)
and 2,500 ps (``hresetn``). The loose bound now runs ``-to`` the registers' data pins, less the asynchronous pins
that ``all_registers -data_pins`` also returns. Read with OpenSTA on the top's floorplan database (a script outside
the repository, slow corner):

.. list-table::
   :header-rows: 1

   * - Paths
     - Bound, constraints of ``a3efbca``
     - Bound, constraints of ``c1c547f``
   * - ``rst_n`` to the core reset and pin-reset synchronizers' ``RESETN`` (6 pins)
     - 4000
     - 1176
   * - ``hresetn`` to the fabric reset and pin-reset synchronizers' ``RESETN`` (10 pins)
     - 4000
     - 2500
   * - ``rst_n`` through the bypass to register data pins (``l2_wb_addr[10]`` and others)
     - 4000
     - 4000

The same read on the tree's database shows what the new constraints leave out: the bypass also reaches the seven
clock-gate enables of the writeback send gate (``u_writeback.u_send_gate.u_icg`` and ``u_icg_split1`` to ``6``),
which are not register data pins, so they keep the functional bound of 1,176 ps. With the port's input delay
counted from the tree's mean arrival (547 ps), that path misses by 327 ps after the tree (worst -326.73 ps, TNS
-6,416 ps against -45.45 ps and -4,202 ps with the constraints of ``a3efbca``), and the flow's repairs chase it. It is
a test mode path, which sign-off's functional and shift modes do not time (scan mode is held by case analysis), so
it over-constrains the flow without relaxing any target. It is not mended in this run, so that the routed database
stays the make flow's: the next layout should bound every bypass end (clock-gate enables and output ports too), for
example by keeping the loose bound ``-from`` the ports and the functional bounds ``-from`` the ports ``-to`` the
asynchronous pins.

Way (way-route-13)
------------------

Stage times at 4 threads: synthesis 48 s, floorplan 87 s, placement 250 s, tree 264 s, routing 845 s, final 73 s,
views 47 s (the machine shared with the start of the top's bench runs). ``signoff run signoff/l1d_way.toml -j 3
--record`` at ``0befec6``::

    SIGNOFF PASS l1d_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal way-route-10's (setup +6.4 ps at SS, hold +6.6 ps at FF, 5,647 cells, 50.535 mW), except the
probe rate with store commits, which the testbench now counts over the probes' acceptance span (0.4, before 0.394).
A first run of the same command at 17:42 UTC failed gatesim and mutants on a testbench case that was being written
at the time (``models``, exclusion bound) and is not counted.

Top (top-route-14), synthesis to global route
---------------------------------------------

Stage times at 12 threads: synthesis 145 s, floorplan 150 s, placement 837 s, tree 688 s. Synthesis gives 43,866
cells (29,793 um²).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-14
     - top-route-13 (and top-route-11)
   * - Legalised wire length (HPWL)
     - 751,294.6 um
     - 751,674.8 um
   * - Setup after placement (flow's view, SS)
     - -1.48 ps
     - -2.28 ps
   * - Setup after the tree's repair (flow's view)
     - -239.0 ps, 7 endpoints, the writeback send gate's enables
     - not read
   * - Hold repair after the tree
     - 6,644 endpoints from -122.3 ps (``lk0_ptag[6]``), 9,441 buffers (+1.3% area)
     - 2,053 buffers
   * - Repair before global routing
     - 785 slew violations, 1,798 buffers in 778 nets
     - 817, 1,933 buffers in 804 nets
   * - Global route
     - no overflow, 16.49% of the resources, 1,099,951 um
     - no overflow, 16.61%, 1,109,833 um
   * - Repair after it
     - 428 slew violations, 668 buffers in 414 nets; setup to -365.0 ps over 427 endpoints (the send gate's
       enables), hold 2,194 endpoints from -84.2 ps to -9.2 ps (``u_dir.u_victim.g_set[52].node_q[6]``, a scan
       input) in 7,055 s
     - 447, 718 buffers in 434 nets; setup to -69.4 ps over 124 endpoints, hold 1,840 endpoints from -79.4 ps to
       -15.1 ps
   * - Global route stage
     - 12,490 s, 55,594 um² of cells (56%)
     - 5,231 s

The hold repair after the tree inserted 4.6 times top-route-13's buffers. A read of the tree's database outside the
repository (FF libraries alone, estimated wires) gives the same hold slack with the flow's constraints of
``a3efbca`` and of ``c1c547f`` (worst -97.73 ps, TNS -164,354 ps in that read, against the flow's +10 ps after
repair in its own two-corner view), so the constraints do not cause it; the tree's leaf buffer
``clkbuf_leaf_1_clk_regs`` took 110.6 ps against about 30 ps for its neighbours, which points at an uneven tree, not
proven. The worst hold endpoints before repair were the lookup ports' registers and scan inputs. A second read of
the tree's database (slow corner, estimated wires) gives the arrival at the output of each of the register tree's
209 leaf buffers: a standard deviation of 40 ps, and 13 leaves 75 to 121 ps after the mean, all in the channel
between the two rows of ways at x 94 to 132 um and y 116 to 129 um (ways 0 and 4). No leaf drives more than 30
sinks, so the late leaves come from the tree's upper levels or their wires there.

A third read of the same database (the same settings, scripts outside the repository) walked each leaf's drivers
back to the clock port and gave each branch buffer's place and arrivals. All 13 late leaves hang from one branch
buffer of the tree's fourth level, ``clkbuf_4_3__f_clk_regs``, which the tree builder placed at (77.2, 94.5) um, at
the south edge of the channel, while its 15 leaves lie 20 to 60 um to the north-east of it (x 79 to 132 um, y 115 to
129 um). Its input arrives at 1,057.7 ps and its leaves' inputs at 1,131.8 to 1,205.9 ps, against 1,113.1 to
1,125.9 ps for the 14 leaves of its sibling ``clkbuf_4_2__f_clk_regs`` beside it at (71.8, 94.5) um, whose leaves
lie around it. The path from the root to these leaves also runs west along the channel to x 74 um and back east to
x 132 um (``clkbuf_1_0_0`` at 149.1 um, ``clkbuf_1_0_1`` at 103.2 um, ``clkbuf_2_0_0`` at 83.0 um,
``clkbuf_3_1_0`` at 74.5 um). Why the builder gave this buffer leaves so far from it was not read, nor whether
top-route-13's tree had the same shape (its database is gone). The branch clocks at most about 370 registers (15
leaves of 13 to 27 sinks), so it does not by itself account for the 6,644 endpoints that missed hold after the tree,
whose worst were input ports; the rest of the hold repair's size was not read.

The flow's setup figures are led by the send gate's test mode path, so the global-route database was read again
outside the repository with the sign-off functional constraints alone (slow corner, wires estimated from the global
route, the way's slow view): worst setup -140.9 ps at way 7's pin ``lk0_ptag[8]``, TNS -14.5 ns, then way 3's
``lk0_ptag[8]`` (-124.8 ps), ``data_error_syndrome[24]`` (-119.8 ps) and the ``lk1_ptag[23]`` pins of ways 3 and 7.
The reset paths into the synchronizers meet their functional bound with 62 ps to spare. These are the lookup
broadcast's paths that top-route-7-eco also missed at sign-off (-46.9 ps there, after routing and its ECO stage); the
same read was not made on top-route-13, so the two runs are not compared on it.

Detailed routing
----------------

Detailed routing began at 21:40 UTC at fourteen threads (``b7b1ca7``; the make run was stopped after the global
route was written and started again, and resumed at detailed routing by content hash). That start ended with the
stop of the machine (its log was last written at 21:47 UTC); the global route database was kept, and ``make top-eco-final`` started
the stage again from it at 22:13 UTC (RTL and flow of ``c1c547f``, same settings, fourteen threads), on a machine
without other work except two short single-thread reads of the tree's database (above).

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - Violations after it, top-route-14
     - 58,506
     - 24,118
     - 23,408
     - 9,244
     - 5,449
     - 4,043
     - 2,845
     - 2,296
     - 1,982
     - 1,763
     - 1,030
     - 801
     - 579
     - 485
   * - Elapsed (min), top-route-14
     - 30.8
     - 33.9
     - 21.7
     - 19.0
     - 14.0
     - 10.1
     - 8.9
     - 9.2
     - 11.8
     - 12.5
     - 12.7
     - 15.2
     - 18.8
     - 19.1
   * - Violations after it, top-route-13
     - 56,021
     - 23,070
     - 21,211
     - 7,631
     - 4,123
     - 3,209
     - 2,251
     - 1,891
     - 1,488
     - 1,286
     - 873
     - 701
     - 477
     - 331

Every iteration leaves 5 to 30% more violations than top-route-13's and takes 1.7 to 3 times as long, and the later
iterations grow longer, not shorter: from iteration 7 on, the machine's load average stayed near 1.5 of the 14
threads (read at 02:16 UTC over 15 minutes), so the time goes into a few routing windows that one thread each works
on, not into the block as a whole. The router's report after iteration 10 (written every five iterations) gives where:
of its 1,030 violations (461 on M2, 225 on M4, 219 on M3), 492 lie in one 10 um square at x 160 to 170 um, y 100 to
110 um, and 90 and 168 more in the squares above it and north-east of it: the channel between ways 1 and 5, where
top-route-7, -11 and -13 also left their last violations. A read of the global route database there (outside the
repository) gives 57% of the square's area in cells: 251 cells of the flattened logic, 134 of the channel's
stations, 34 placement repair buffers, 32 wire repeaters, 26 of the directory and only 8 hold buffers. The peak
memory was 31.0 GB.

At 02:22 UTC, in iteration 14, the 17 iterations left would have taken about 5 h at the last iterations' pace,
past the time at which this work stops, and the router writes nothing before its end, so the stage was stopped
there and top-route-14 ends at its global route. Its synthesis netlist, placement, tree and global route databases
and its logs were kept outside the build folder. The next layout is top-route-15 (record of top-route-15).

Not read or not run
-------------------

- Detailed routing was stopped after 14 iterations; nothing after the global route exists for this run: no final
  stage, ECO stages, sign-off of the top, flat timing or project checks.
- Why the hold repair after the tree needed 9,441 buffers.
