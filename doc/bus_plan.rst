Bus plan
========

The long buses join the top's two logic columns to the eight copies of ``l1d_way``. The die is 449.28 x 224.64 um.
Inside a margin of 2.16 um, a west and an east logic column of 87.2 um each take the full height of the core, and
the ways stand between them in two rows of four, 270.65 um wide, with a channel of 38.88 um between the rows. The
lower row is placed R0 and the upper row MX, so every way's pins and clock pin face the channel, and the ways of a
row stand 5.4 um apart. The west column faces the load-store unit's pins and the east column the L2 channels.

Every way input is driven by a top flop and every way output leaves a way flop, so each bus to or from the ways is a
one-cycle transfer that crosses one way pin. The top routes along the channel on M4 and M6 and over the ways on M6
and M7, and reaches the way pins on M5 and M3 at the way's channel edge. A way routes on M2 to M5 and has all of its
signal pins on that one edge, so a bus between the columns runs along the channel or over the ways, above the ways'
own layers, and no way carries a feedthrough. The plain channels between the ways carry no logic.

Way outputs are gated by their hit or enable and OR-reduced in the channel, so the return buses need no multiplexer
select from the top. The reduction is a chain of one combinational stage a column of ways (no register), each
holding one OR gate a bit for the column's lower and upper way. The returns to the west column (load returns, probe
state, store read return) run from the east end of the chain westwards, and those to the east column (probe tag,
victim read return) the other way, so that each bit crosses the channel once. The stages are kept as modules in
synthesis (``l1d_channel_station`` and its two ends), so the chain keeps its order and the placer puts each stage
between its ways.

The core clock enters at the middle of the north edge and runs south over the middle plain channel to a BUFx24 in
the middle of the channel. That buffer drives one BUFx16f for each column of ways, standing between the column's two
clock pins, with delay buffers ahead of it. The ways' trunk runs ahead of the top's flops by the way's own
insertion, so the flops of both levels arrive together.

Buses
-----

.. list-table::
   :header-rows: 1
   :widths: 20 22 14 14 10 20

   * - Bus
     - Signals
     - Direction
     - Planned layers
     - Station
     - Cycle
   * - lookup broadcast
     - ``lk0_``, ``lk1_``, ``pc_`` way inputs
     - west to all ways
     - M6 in the channel, pins M5 and M3
     - none
     - s1
   * - load return, port 0
     - ``lk0_`` way outputs
     - ways to west
     - M6 in the channel, pins M5 and M3
     - spare cycle
     - s3
   * - load return, port 1
     - ``lk1_`` way outputs
     - ways to west
     - M6 in the channel, pins M5 and M3
     - spare cycle
     - s3
   * - probe results (hit, valid, state, tag)
     - ``pc_`` way outputs
     - ways to west and east
     - M6 in the channel, pins M5 and M3
     - none
     - s3
   * - store read request
     - ``sr_`` way inputs
     - west to all ways
     - M6 in the channel, pins M5 and M3
     - none
     - ``i+2``
   * - store read return
     - ``sr_`` way outputs
     - ways to west
     - M6 in the channel, pins M5 and M3
     - none
     - ``i+4``
   * - store write
     - ``sw_`` way inputs
     - west to ways
     - M6 in the channel, pins M5 and M3
     - none
     - ``i+8``
   * - refill write
     - ``rw_`` way inputs
     - east to all ways
     - M6 in the channel, pins M5 and M3
     - spare cycle
     - W0 and W1
   * - victim read request
     - ``vr_`` way inputs
     - east to all ways
     - M6 in the channel, pins M5 and M3
     - spare cycle
     - eviction read, as s1
   * - victim read return
     - ``vr_`` way outputs
     - ways to east
     - M6 in the channel, pins M5 and M3
     - spare cycle
     - as s3
   * - tag write
     - ``tw_`` way inputs
     - east to all ways
     - M6 in the channel, pins M5 and M3
     - none
     - W2, and the tag sweep
   * - MSHR entries and slot grants
     - new directory entries, E to M tag writes, slot grants (112 bits)
     - west to east
     - M6 along the channel, M4 where no way lies below
     - none
     - the cycle after s4 for a new entry
   * - slot requests, writeback lines and error events
     - slot requests, writeback buffer lines, victim error events, end of the sweep (134 bits)
     - east to west
     - M6 along the channel, M4 where no way lies below
     - none
     - one cycle
   * - load-store unit ports
     - ``ld0_``, ``ld1_``, ``ld_wake_``, ``pr_``, ``sc_``
     - west edge to west column and back
     - M4 pins
     - none
     - s0 in, s4 and s5 out for probes and loads
   * - L2 channels
     - ``l2_``
     - east edge to east column and back
     - M4 pins
     - none
     - one cycle each way
   * - clock trunk to the ways
     - ``clk`` of every way
     - north edge to the channel and along it
     - not planned by layer
     - none
     - not applicable

The widths of the way buses and of the two port groups are counted in the netlist of the flat run and given with the
figures. Signals that differ between the way copies (``pc_victim``, ``sr_valid``, ``sw_en``, ``rw_en``, ``vr_en``,
``tw_en``) count once in a way bus's width and reach one way each. The widths of the two buses between the columns
are those of the RTL.

The way port ``tw_probe`` is held at 1 by the top's miss engine in every cycle, so synthesis ties it and it carries
no timed path. It is counted in the width of the tag write bus and shows as its way pins without a timed path.

No bus has a station. The load return, the refill write and the victim read each keep a spare cycle in their round
trip, for a station flop where the flat timing of the routed design calls for one, and the load and probe latencies
stay at 5 and 4 cycles until then. A station on the load return would make the load latency 6, the requirements'
limit, and the interface specification would change with it.

Segment timing
--------------

A way pin splits each bus path in two segments. On an input bus they run from a top register to the way pin and from
the way pin to a way register or SRAM pin. On an output bus they run from a way register to the way pin and from the
way pin to a top register. Each segment is timed against its share of the cycle, as the way's own constraints give it:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Way pins
     - Top's share
     - Way's share
   * - inputs
     - 650 ps from the mean clock arrival to the way pin
     - 491 ps from the way pin to the register, after 35 ps of uncertainty
   * - ``lk0_ptag``, ``lk1_ptag``, ``pc_ptag``
     - 550 ps from the mean clock arrival to the way pin
     - 591 ps from the way pin to the register, after 35 ps of uncertainty
   * - outputs
     - 705 ps from the way pin to the top register
     - 436 ps from the mean clock arrival to the way pin, after 35 ps of uncertainty
   * - inputs, hold
     - data at the way pin no earlier than the way's minimum input delay after the mean clock arrival
     - the rest of the hold slack, after 8 ps of uncertainty
   * - outputs, hold
     - the rest of the hold slack
     - data at the way pin no earlier than the way's minimum output delay and 8 ps after the mean clock arrival

A segment's slack is the time left in its share. The two segment slacks of one path add up to its flat slack, so a
negative segment slack with a positive flat slack means that the other level has given up the time. The boundary
time is taken at the way's first cell on an input, so the top's share holds the whole wire from the top's driver to
that cell, and at the way's driving cell on an output. The segment slacks show where the split lies wrong, and the
flat checks fail on a negative flat slack only.

The buses between the columns have the whole cycle, 1,141 ps after uncertainty, from a register in one column to a
register in the other. The port groups are timed against the block's port budgets (DAVOS-L1D plan, Port budgets).

Repeaters
---------

The repeaters of a segment are the buffers on its wires, found in the flat netlist and placed from the databases.
On the top's side of an input bus they are the buffers between each way pin and the first logic cell behind it, and
on the way's side those between the pin and the way's first logic cells. On an output bus they are the buffers
between the way's output flop or last logic cell and its pin, and on the top's side those from the pin through the channel's stages to
the first logic cell beyond them. Between the columns they are the buffers on the worst path to each endpoint, after
the last logic cell of the launching column, and at a port those between the pin and its first logic cell. Hold
repair's buffers are counted apart from the repeaters. A repeater's spacing is its distance along x and y from the
pin that drives it, and the routed layers are the shares of routed length of the segment's nets on the top's side.

Figures
-------

.. include:: bus_plan_figures.rst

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
     - Worst setup and hold slack, TNS and failing endpoints at SS and FF, and each way bus's flat slack and segment
       slacks. Reports in ``build/flat/STAGE/PARASITICS/timing_CORNER.*``.
   * - ``make flat-clock``
     - Clock insertion from the ``clk`` pin to every flop and SRAM clock pin in the top and in every way copy, as the
       largest and smallest late arrival, and the skew between them, for ``core_clk`` and ``fabric_clk`` at SS and
       FF. Reports in ``build/flat/STAGE/PARASITICS/clock_CORNER.*``.
   * - ``make flat-repeaters``
     - Width and repeater count of every way bus, read from the top's database.
   * - ``make flat-bus-figures``
     - This plan's figures, written to ``doc/bus_plan_figures.rst`` by ``scripts/bus_plan_figures.tcl`` (a session
       at SS and one at FF on the flat run's netlists and parasitics), ``scripts/bus_plan_layout.tcl`` (spacing and
       layers from both databases) and ``scripts/bus_plan_figures.py``. The run's name and commit are given as
       ``FLAT_RUN_NAME`` and ``FLAT_RUN_COMMIT``, the way's port budgets are read from its constraints at that
       commit, and the buses are listed in ``scripts/bus_plan_buses.txt``.
   * - ``make flat-selftest``
     - Runs each check on a top netlist that has lost way copy 1 (``tests/cases/flat/missing_way.sed``), the
       repeater count on a database without ways and the extraction on an unrouted database, and fails unless each
       of them fails for that reason.
   * - ``make flat-bus-figures-selftest``
     - Runs the figures' last step on figures with one segment's slack removed (``tests/cases/bus_plan``) and against
       a flat run log with another worst slack, and the SS session on a bus table with a bus whose way ports don't
       exist, and fails unless each of them fails for that reason without writing a fragment.

A check fails on a missing file, a way count other than the top's ``WAYS``, an instance without a Liberty view, more
than 10 loaded drivers without parasitics, a constraint that names a cell or net, a missing or unclocked sink set, a
negative slack, an insertion above 590 ps or a skew above 100 ps. Every figure is printed on a line of its own that
begins with ``FIGURE``.

The figures fail to be written when a segment has no endpoint or no slack, when a buffer can't be found in its
database, when a segment on the top's side has no routed wire, or when the block's worst setup slack at SS and hold
slack at FF differ from those in the flat run's logs, which shows that other databases were read. ``make
flat-timing`` splits every way input at 650 ps, the tags included, so its lookup broadcast segment slacks differ from
those given here by up to 100 ps.

The default, ``FLAT_STAGE=final``, reads ``6_final.odb`` of both levels and their ``6_final.spef``, or extracts the
SPEF with OpenRCX into ``build/flat/final/`` where the flow wrote none. ``FLAT_STAGE=place`` reads the placed
databases with no parasitics and ideal clocks, and ``FLAT_PARASITICS=estimated`` adds placement estimates. Both are
dry runs that always fail.
