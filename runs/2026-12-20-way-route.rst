Way partition, first pass to GDS
================================

The way was carried from placement to GDS in seven runs on the same day, each started from the stage that the
previous one showed wrong. All ran ``make way-views`` with ``NUM_CORES=8`` (placement 2 minutes, clock tree 1,
global route 3 to 5, detailed route 19 to 22, final and GDS 1, views 1). Timing is at SS with 5% derates, 35 ps of
setup uncertainty and 10% on the typical-only SRAM views, so every figure through a fakeram is an estimate.

Pin band
--------

The placed way of run way-place-1 overflowed by 1,295 in global routing, nearly all on M3 in the band under the
north edge, where the tag stacks stood at both ends of the pin edge and left 32 um of it for the M3 pins. Three
probes of the placed way (way-place-3) tried the causes:

.. list-table::
   :header-rows: 1

   * - Probe
     - Floorplan
     - Core (um)
     - Global-route overflow
     - WNS at global route (ps)
   * - A
     - check macros at the north ends of the columns, 54%
     - 61.45 x 88.02
     - 0
     - -34.4 (before repair)
   * - B
     - tag stacks at the north edge, 48%
     - 69.12 x 88.02
     - not finished
     -
   * - C
     - tag stacks at the north edge, 42%
     - 78.95 x 88.02
     - 0
     - -11.4 (before repair)

The check macros are 5.51 um wide against the tags' 14.63 um, so with them at the north edge the pin band is 50 um
wide and M3 peaks at 61%::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3              117261         70991           60.54%             0 /  0 /  0
    M5               85510         41520           48.56%             0 /  0 /  0
    Total           383756        169586           44.19%             0 /  0 /  0

Floorplan A was taken, since it keeps the 54% of the plan. The macros stay in their two columns, south to north:
two data banks, three tag macros and the two check macros.

SRAM clocks and hold
--------------------

The tree builder's macro tree was kept off the SRAMs from the first session (their clock pins are taken off before the
tree and given their own buffers after it). Hanging those buffers on the nearest register leaf made the SRAMs late,
because the leaf nearest a macro was the root of the ungated register branch, 75 ps late at FF and only 16 ps at SS,
since the wire to the macro does not scale with the corner. Every write input of an SRAM comes from a way pin with a
minimum input delay of zero and needs 50 ps of hold, so hold at FF was -82 ps on the SRAM inputs, and no buffer could
mend it without breaking setup (way-route-1 and 2)::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    worst slack max -27.15
    worst slack min -73.38

The first attempt, before the delay cells were freed, stopped on the buffer cap (``RSZ-0060 Max buffer count
reached`` after 1,559 hold buffers). The stock macro tree (probe way-cts-1) left -47 ps. Feeding the SRAM buffers
from the tree's first buffer (way-cts-2) met hold at FF (+10 ps), but put the SRAMs 172 ps ahead of the flops at SS,
and setup at the write inputs then missed by 79 ps at global route (way-route-4). Delay buffers in front of each SRAM
buffer now bring it to about 80 ps ahead of the flops' mean arrival at SS, which both checks can take (way-route-7:
-4.4 ps setup and -0.1 ps hold after the tree, +0.03 ps setup after global routing).

Clock tree and budgets
----------------------

With the stock settings the tree builder put 115 ps of delay buffers ahead of the ungated flops, which then arrived
45 ps after the gated ones at SS, while the gated branches spread over 35 ps. The tree is now built with balanced
levels and a delay-buffer derate of 0.6, and without the root's double spacing, which broke M5 spacing against the
pin next to the clock pin (the single DRC fault of way-route-3)::

    violation type: Metal Spacing
        srcs: net:pc_valid net:clk
        bbox = (28.4880, 89.9880) - (28.5120, 90.1800) on Layer M5

Two paths were short of their budget after the tree. The physical tags feed the tag compare, whose hit gates 72 data
bits ahead of the s2 registers, and missed by 52 ps (probe way-cts-2); their input delay is now 550 ps instead of
650, because the top only carries them across the channel (the plan's port budgets give the derivation). The reset
fanned out from the pin to every flop's synchronous reset and missed by 46 ps at global route (way-route-3), and by
356 ps at the top, where it came from the top's reset synchronizer through its own tree. The way now registers its
reset at the pin (RTL change, commit ``510d5f0``), and the way leaves reset one cycle after the top.

Scan
----

The 617 scan flops are stitched by location after global placement into four chains of 154 or 155 flops on
``core_clk``. Each scan output has a buffer of its own, which sign-off asked for (``port_buffers``) in way-route-3.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps)
     - Hold (ps)
     - DRC
     - Outcome
   * - way-route-1
     - floorplan A, scan stitched, SRAM buffers at the nearest leaf, delay cells freed
     - -27 after the tree
     - -73
     - 9 when stopped
     - stopped in detailed routing, hold not repairable
   * - way-route-2
     - SRAM buffers beside their leaf, balanced levels
     - -54 after the tree
     - -82
     - not run
     - stopped in global routing
   * - way-route-3
     - SRAM buffers on the first level, tags at 550 ps
     - -85 final (reset)
     - +9.5 (sign-off)
     - 1
     - GDS and views; sign-off run below
   * - way-route-4
     - reset at 550 ps
     - -79 at global route (SRAM writes)
     - not read
     - not run
     - stopped in detailed routing
   * - way-route-7
     - SRAM delay buffers (80 ps lead), reset registered, no root spacing rule, scan output buffers
     - -37.1 final (SRAM writes)
     - +7.5
     - 0
     - GDS; the netlist had an instance and a net of one name, which sign-off could not read
   * - way-route-8
     - 40 ps setup margin in repair, SRAM lead 40 ps, names fixed
     - +14.4 final
     - +6.9
     - 0
     - GDS; sign-off failed 40 slew pins up to 334 ps
   * - way-route-9
     - 20% slew and capacitance margins
     - +12.7 (sign-off)
     - +10.0 (sign-off)
     - 0
     - sign-off OPEN, mutants only

The sign-off run of way-route-3 (``signoff run signoff/l1d_way.toml``) passed 24 checks, among them LVS, DRC,
equivalence, crossings, IR drop, coverage, mutants and the bench, and failed four: setup (-54 ps, ``rw_en`` to a
data bank's write input, 306 endpoints), electrical (one output buffer input at 334 ps of slew against 320, and the
unbuffered scan outputs), gate simulation (every run fails in cycles 0 and 1, before the power-up reset has reached
the logic, because the bench's L2 model checks the writeback channel from the first cycle) and the run record.

Result
------

Run way-route-9 (commit ``77f4dcd``; synthesis 38 s, floorplan 64, placement 136, clock tree 81, routing 422, final
64, views 52) is the way that the top uses. ``signoff run signoff/l1d_way.toml`` passes 26 checks and fails one:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +12.7 ps
   * - hold slack, func, FF
     - +10.0 ps
   * - clock latency at SS, skew
     - 268 ps, 44 ps
   * - cells placed, cell area, utilization
     - 7,584, 896 um², 58.3%
   * - static IR drop
     - 0.63%
   * - DRC, LVS, equivalence, gate simulation, coverage
     - pass (DRC counts only errors beyond a stock block's)
   * - power on the workload
     - 50.7 mW, 48.0 of it in the SRAMs
   * - mutants
     - 25 of 30 (83.3%, at least 85 needed), 19 of 20 in control logic

The mutant draw changed with the reset register: two survivors are the register's own reset value in the way
(``reset_n`` stuck at 1 for ``pc_hit`` and ``beat0_check``), which no run that starts from zeros can see. The reset
run now also starts from a random state (``+verilator+rand+reset+2``) to catch them. Not run on this database: flat
timing, clock insertion across both levels, and the scan shift simulation, which wait for the routed top.

.. image:: l1d_way_final.png
   :width: 45%
