Bus plan
========

The long buses join the top's west and east logic columns to the eight copies of ``l1d_way``. Every way input is
driven by a top flop and every way output leaves a way flop, so each bus is a one-cycle transfer that crosses one way
pin. The top routes the buses along the channel and over the ways on M6 and M7, and drops to each way's pins on M5 and
M3 at the way's channel edge. The ways are crossed above their own routing (M1 to M5), so no way carries a
feedthrough. Way outputs are gated by their hit or enable and OR-reduced in the channel, so the return buses need no
multiplexer select from the top. The reduction is a chain of one combinational stage a floorplan column (no register),
each holding one OR gate a bit for its two ways (lower and upper row): the returns to the west column (load returns,
probe state, store read return) run from the east column westwards, and those to the east column (probe tag, victim
read return) the other way, so that each bit crosses the channel once. The stages are kept as modules in synthesis
(``l1d_channel_station`` and its two ends), so the chain keeps its order and the placer puts each stage between its
ways. As one 8-input OR a bit, the reduction was drawn to the middle of the channel, and global routing overflowed
there (run top-route-3).

Buses
-----

Widths are the way ports of the bus, counted in the placed netlist, for one way copy. Signals that differ between
the copies (``pc_victim``, ``sr_valid``, ``sw_en``, ``rw_en``, ``vr_en``, ``tw_en``) count once in the width and
reach one way each. Repeaters are the buffers on the trees that join the bus's way pins to the first logic cell on
the top's side, counted in the top's database once for all eight copies.

.. list-table::
   :header-rows: 1
   :widths: 20 18 8 12 14 8 8 12

   * - Bus
     - Way ports
     - Width
     - Direction
     - Layers
     - Stations
     - Repeaters
     - Feedthroughs
   * - lookup broadcast
     - ``lk0_``, ``lk1_``, ``pc_`` inputs
     - 136
     - west to all ways
     - M6, M7; pins M5, M3
     - none
     - 620
     - none
   * - load return, port 0
     - ``lk0_`` outputs
     - 77
     - ways to west
     - M6, M7; pins M5, M3
     - none
     - 161
     - none
   * - load return, port 1
     - ``lk1_`` outputs
     - 77
     - ways to west
     - M6, M7; pins M5, M3
     - none
     - 158
     - none
   * - probe results (hit, valid, state, tag)
     - ``pc_`` outputs
     - 43
     - ways to west and east
     - M6, M7; pins M5, M3
     - none
     - 140
     - none
   * - store read request
     - ``sr_`` inputs
     - 10
     - west to all ways
     - M6, M7; pins M5, M3
     - none
     - 23
     - none
   * - store read return
     - ``sr_`` outputs
     - 80
     - ways to west
     - M6, M7; pins M5, M3
     - none
     - 160
     - none
   * - store write
     - ``sw_`` inputs
     - 90
     - west to ways
     - M6, M7; pins M5, M3
     - none
     - 217
     - none
   * - refill write
     - ``rw_`` inputs
     - 296
     - east to all ways
     - M6, M7; pins M5, M3
     - none
     - 512
     - none
   * - victim read request
     - ``vr_`` inputs
     - 8
     - east to all ways
     - M6, M7; pins M5, M3
     - none
     - 16
     - none
   * - victim read return
     - ``vr_`` outputs
     - 288
     - ways to east
     - M6, M7; pins M5, M3
     - none
     - 460
     - none
   * - tag write
     - ``tw_`` inputs
     - 63
     - east to all ways
     - M6, M7; pins M5, M3
     - none
     - 68
     - none

The layers are the plan's. The repeater counts in this table come from the placed top of run top-place-1; the counts
after routing are under Figures below.

No bus has a station. The spare cycle of each round trip stays unused, and the load and probe latencies stay at 5
and 4 cycles. A station is added only where the flat timing of the routed design calls for one.

The way port ``tw_probe`` is held at 1 by the top's miss engine in every cycle, so synthesis ties it and it carries
no timed path. It is counted in the width of the tag write bus.

Segment timing
--------------

A way pin splits each bus path in two segments. On an input bus the segments are from a top register to the way pin
and from the way pin to a way register or SRAM pin. On an output bus they are from a way register to the way pin and
from the way pin to a top register. Each segment is timed against its share of the cycle, as given by the way's own
port budgets:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Direction
     - Top's share
     - Way's share
   * - way inputs
     - 650 ps from the mean clock arrival to the way pin
     - 491 ps from the way pin to the register, after 35 ps of uncertainty
   * - way outputs
     - 705 ps from the way pin to the top register, uncertainty included
     - 436 ps from the mean clock arrival to the way pin

A segment's slack is the time left in its share. The two segment slacks of one path add up to its flat slack, so a
negative segment slack with a positive flat slack means that the other level has given up the time. The boundary
time is taken at the way's first cell on an input, so the top's share holds the whole wire from the top's driver to
that cell, and at the way's driving cell on an output.

The flat checks fail on a negative flat slack only. Segment slacks show where the budget split lies wrong.

Figures
-------

The latest figures are from run flat-final-1: ``make flat FLAT_THREADS=4`` at commit ``b028820`` on the routed and
extracted databases of runs top-route-4 and way-route-9, with propagated clocks. Setup is at SS and hold at FF, both
in ps. Paths that end at or start from an SRAM pin rest on the typical-only fakeram views with a 10% derate and are
marked.

.. list-table::
   :header-rows: 1
   :widths: 24 13 13 13 13 12 12

   * - Bus
     - Top register to way pin
     - Way pin to way register
     - Way register to way pin
     - Way pin to top register
     - Flat setup slack
     - Flat hold slack (FF)
   * - lookup broadcast
     - -97.4
     - -81.3
     -
     -
     - -22.8
     - +61.7
   * - load return, port 0
     -
     -
     - +112.0
     - -173.4
     - +22.9
     - +6.7
   * - load return, port 1
     -
     -
     - +64.4
     - -222.0
     - -16.4
     - +2.8
   * - probe results
     -
     -
     - +170.4
     - -181.4
     - +75.0
     - +7.7
   * - store read request
     - +164.7
     - +33.3
     -
     -
     - +232.6 (SRAM)
     - +95.8
   * - store read return
     -
     -
     - +86.9
     - +182.2
     - +340.8
     - +9.9
   * - store write
     - +86.1
     - -104.0
     -
     -
     - +29.8 (SRAM)
     - +83.2
   * - refill write
     - +93.8
     - -162.7
     -
     -
     - -68.9 (SRAM)
     - +43.0
   * - victim read request
     - +211.0
     - +46.0
     -
     -
     - +359.4 (SRAM)
     - +84.6
   * - victim read return
     -
     -
     - +84.1
     - +163.6
     - +309.7
     - +14.1
   * - tag write
     - +183.3
     - -63.3
     -
     -
     - +151.4 (SRAM)
     - +94.5

Over the whole design the run gives -68.9 ps of setup at SS (57 endpoints, TNS -825 ps) and -16.1 ps of hold at FF
(37 endpoints); the flops of both levels are clocked 505 to 586 ps after the block pin at SS and the ways' SRAMs 442
to 486 ps. The way's trunk runs the ways' pins about 190 ps ahead of the top's flops, so the way's own flops run level
with the top's, and the segment budgets, which count from the mean clock arrival, shift with it: the segments into the
ways' SRAMs (refill write, store write, tag write) lose the SRAMs' lead of about 80 ps, and the return buses' way pin
to top register segments run past their 705 ps while the way's own share has 64 to 170 ps left. The refill write bus
misses by 68.9 ps into the SRAM and the load return of port 1 by 16.4 ps; the lookup broadcast misses by 22.8 ps (after the
tree, its worst path ran on BUFx3 repeaters with slews near 170 ps). No bus needs a station for its wire: the misses come from the clock scheme
and the repeaters' sizes.

Repeaters after routing (``make flat-repeaters``, the same databases): lookup broadcast 853, load returns 28 and 29,
probe results 52, store read request 23, store read return 0, store write 259, refill write 399, victim read request
6, victim read return 0, tag write 117. The return buses now have few or none: the reduction's stages stand between
the ways and drive the next stage directly.

The figures of run flat-cts-1 follow, for comparison: ``make flat-timing FLAT_STAGE=final FLAT_PARASITICS=estimated``
with the top's clock tree database of run top-route-3 in place of its final one, and the routed way of run way-route-9. Both
levels' wires are placement estimates and the clocks are propagated, so the run fails as a check and every figure is
an estimate. Setup is at SS and hold at FF, both in ps, after the top's hold repair. Paths that end at or start from an
SRAM pin rest on the typical-only fakeram views with a 10% derate and are marked.

.. list-table::
   :header-rows: 1
   :widths: 24 13 13 13 13 12 12

   * - Bus
     - Top register to way pin
     - Way pin to way register
     - Way register to way pin
     - Way pin to top register
     - Flat setup slack
     - Flat hold slack (FF)
   * - lookup broadcast
     - +112.5
     - +72.2
     -
     -
     - +276.9
     - -48.4
   * - load return, port 0
     -
     -
     - -10.8
     - -46.5
     - +30.9
     - +152.7
   * - load return, port 1
     -
     -
     - -7.9
     - -66.7
     - +35.9
     - +157.8
   * - probe results
     -
     -
     - +34.0
     - -102.0
     - +54.6
     - +147.2
   * - store read, request
     - +347.1
     - +154.6
     -
     -
     - +522.3 (SRAM)
     - -45.6
   * - store read, return
     -
     -
     - -9.8
     - +213.4
     - +266.3
     - +169.1
   * - store write
     - +150.1
     - +36.4
     -
     -
     - +400.1 (SRAM)
     - -55.7
   * - refill write
     - +131.5
     - +36.8
     -
     -
     - +232.3 (SRAM)
     - -66.2
   * - victim_read_request
     - +316.1
     - +184.2
     -
     -
     - +603.3 (SRAM)
     - -59.5
   * - victim_read_return
     -
     -
     - -36.0
     - +348.0
     - +441.4
     - +70.3
   * - tag write
     - +340.7
     - +73.5
     -
     -
     - +545.8 (SRAM)
     - -62.0

Over the whole design the run gives -118.6 ps of setup at SS (317 endpoints) and -66.2 ps of hold at FF (3,488
endpoints). The ways' flops are clocked 628 to 747 ps after the block pin at SS and the top's 399 to 649 ps, so the
segments that leave a way lose up to about 100 ps against their share, and the hold misses lie on paths into the
ways. No bus needs a station yet: the misses come from the clock tree, not from the wires.

The earlier figures below are from run flat-place-1: ``make flat-timing FLAT_STAGE=place FLAT_PARASITICS=estimated`` on the
placed databases of runs way-place-1 and top-place-1. Its wires are placement estimates and its clocks are ideal,
since neither level had a clock tree, so every figure is an estimate and the run fails as a check. Setup is at SS,
hold at FF before hold repair, both in ps. Paths that end at an SRAM pin rest on the typical-only fakeram views with
a 10% derate; the buses whose worst path does so are marked.

.. list-table::
   :header-rows: 1
   :widths: 24 13 13 13 13 12 12

   * - Bus
     - Top register to way pin
     - Way pin to way register
     - Way register to way pin
     - Way pin to top register
     - Flat setup slack
     - Flat hold slack (FF)
   * - lookup broadcast
     - +112.6
     - -4.3
     -
     -
     - +200.6
     - +32.9
   * - load return, port 0
     -
     -
     - +240.4
     - -132.4
     - +195.2
     - +43.2
   * - load return, port 1
     -
     -
     - +220.5
     - -100.9
     - +235.6
     - +36.2
   * - probe results
     -
     -
     - +287.0
     - -36.7
     - +285.4
     - +40.6
   * - store read request
     - +198.5
     - +33.7
     -
     -
     - +242.6 (SRAM)
     - +89.1
   * - store read return
     -
     -
     - +210.2
     - +358.5
     - +600.3
     - +94.8
   * - store write
     - +80.9
     - +52.4
     -
     -
     - +232.4 (SRAM)
     - +66.6
   * - refill write
     - +120.3
     - +19.0
     -
     -
     - +376.6 (SRAM)
     - +49.1
   * - victim read request
     - +354.4
     - +66.9
     -
     -
     - +523.1 (SRAM)
     - +69.7
   * - victim read return
     -
     -
     - +215.6
     - +252.8
     - +524.1
     - +77.1
   * - tag write
     - +264.1
     - +124.8
     -
     -
     - +443.9 (SRAM)
     - +2.9

Every bus has a positive flat slack. The load returns and the probe results miss the top's share by up to 132 ps,
while the way's own share of those paths has more than 200 ps left: the way's output flops drive the pins early,
and the OR-reduction along the channel with the wire to the west column takes longer than 705 ps allows. The lookup
broadcast is the reverse by 4 ps. For the block as a whole, the same run gives a worst setup slack of -3.0 ps at SS
(one endpoint in the top's store queue, as in top-place-1) and a worst hold slack of -3.8 ps at FF over 232
endpoints, against +0.9 ps for the top timed alone with the way's abstract.

Checks
------

The flat checks read both levels' netlists, written from their databases without the physical-only cells, and
link ``l1d_cache`` with every way copy. The top's SPEF is read first, then the way's SPEF once for each copy under its
instance path. The top's functional constraints are read unchanged, since they name only ports, clocks and library
cells, and the SRAM cells take the 10% derate of a typical-only view. Clocks are propagated. Each corner runs in a
session of its own with 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Result
   * - ``make flat-timing``
     - Worst setup and hold slack, TNS and failing endpoints at SS and FF, and the segment and flat slacks of every
       bus above. Reports in ``build/flat/STAGE/PARASITICS/timing_CORNER.*``.
   * - ``make flat-clock``
     - Clock insertion from the ``clk`` pin to every flop and SRAM clock pin in the top and in every way copy, as the
       largest and smallest late arrival, and the skew between them, for ``core_clk`` and ``fabric_clk`` at SS and
       FF. Reports in ``build/flat/STAGE/PARASITICS/clock_CORNER.*``.
   * - ``make flat-repeaters``
     - Width and repeater count of every bus, read from the top's database.
   * - ``make flat-selftest``
     - Runs each check on a top netlist that has lost way copy 1 (``tests/cases/flat/missing_way.sed``), the
       repeater count on a database without ways and the extraction on an unrouted database, and fails unless each
       of them fails for that reason.

A check fails on a missing file, a way count other than the top's ``WAYS``, an instance without a Liberty view, more
than 10 loaded drivers without parasitics, a constraint that names a cell or net, a missing or unclocked sink set, a
negative slack, an insertion above 590 ps or a skew above 100 ps. Every figure is printed on a line of its own that
begins with ``FIGURE``.

The default, ``FLAT_STAGE=final``, reads ``6_final.odb`` of both levels and their ``6_final.spef``, or extracts the
SPEF with OpenRCX into ``build/flat/final/`` where the flow wrote none. ``FLAT_STAGE=place`` reads the placed
databases with no parasitics and ideal clocks, and ``FLAT_PARASITICS=estimated`` adds placement estimates. Both are
dry runs that always fail.

The layers that each bus takes are still to be read from the routed database; the layout picture of run top-route-4
shows the channel's wires on M4 and M6, a few M6 wires over the ways' pin edges, and M7 wires across the upper row of
ways to the ports on the north edge.
