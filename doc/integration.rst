Integration notes
=================

DAVOS-L1D is delivered as one hard block, ``l1d_cache``, which contains eight placed copies of the hardened way
partition ``l1d_way``. The block is 441.07 x 231.12 um (101,940 um², 1.91:1). The ways stand in two rows of four,
the lower row placed R0 and the upper row MX, so that the pins of every way face the 41.04 um channel between the
rows. A logic column of 83.4 um on the west edge and one of 84.0 um on the east edge take the rest of the width, and
a strip of 4.32 um under the north edge holds the clock's entry buffer and the port buffers. The core lies 2.16 um
inside the die on every side.

The load-store unit connects on the west edge, L2 on the east edge, and the fabric, scan, clocks and resets on the
north edge. The south edge has no pins. Inside the block, signals are routed on M2 to M7, and M8 and M9 carry only
power. The ports and their protocols are given in the interface specification, and the floorplan, clocking and
budgets are derived in the plan.

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 30

   * - Edge
     - Ports
     - Pins
     - Layer
   * - west
     - ``ld0_``, ``ld1_``, ``ld_wake_``, ``pr_``, ``sc_``
     - 436
     - M4
   * - east
     - ``l2_``
     - 624
     - M4
   * - north
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``ahb_``, ``scan_``
     - 150
     - M5

Views
-----

``make handoff`` collects the views of both levels under ``build/handoff/``, one folder a level, and writes
``build/handoff/MANIFEST.txt``. Each level's run and the commit of that run must be named on the command line::

    make handoff HANDOFF_RUN_WAY=<run> HANDOFF_COMMIT_WAY=<commit> HANDOFF_RUN_TOP=<run> HANDOFF_COMMIT_TOP=<commit>

The target fails when a name or a commit is missing. The manifest gives every file's level, kind, corner or mode,
size, SHA-256, run and commit. It is written only when every view of both levels is present and not empty and each
SDC holds its port budgets, and ``make handoff-selftest`` shows it failing on a missing view, an SDC without port
budgets and a missing run name. The SDC files are taken from the named commit, not from the working tree.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - View
     - Files of a level (``LEVEL`` is ``l1d_cache`` or ``l1d_way``)
     - Contents
   * - GDS
     - ``LEVEL.gds``
     - Final layout. The top's GDS contains the way's layout. The SRAMs (``fakeram7_128x64``, ``fakeram7_64x21``,
       ``fakeram7_64x28``) are referenced by name only, since the kit has no layout for them, so the chip's GDS
       merge must supply them.
   * - LEF
     - ``LEVEL.lef``
     - Abstract of class BLOCK with its signal pins, obstructions over every layer that the level uses (M1 to M9
       at the top, M1 to M5 in the way), and the supply pins ``VDD`` and ``VSS`` (M9 at the top, M5 in the way).
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Timing models at SS, TT and FF, each written in a session with one corner loaded, from the functional SDC
       without a driving cell on the clock ports.
   * - Netlist
     - ``LEVEL.v``
     - Final netlist. The top's netlist instantiates ``l1d_way`` as a module.
   * - SPEF
     - ``LEVEL.spef``
     - The flow's own extraction of the final layout (OpenRCX with the platform's single set of rules).
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of the functional and the scan shift mode, with the port budgets below.

Every timing figure through an SRAM rests on the typical-only fakeram view, so it is an estimate, and both levels'
Liberty models carry that estimate. The Liberty models hold the functional mode only. The SDC files take the
procedure ``at_mean_arrival`` from the sign-off command's ``sdc.tcl``, which a chip-level analysis must provide in
the same form (``-clock CLOCK`` before the clock tree, and after it a reference pin at the registers' mean clock
arrival).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 14 18 28

   * - Clock (SDC name)
     - Port
     - Mode
     - Period
     - Setup / hold uncertainty
     - Loads
   * - ``core_clk``
     - ``clk``
     - func
     - 1.176 ns
     - 35 / 8 ps
     - ways, core logic, load-store and L2 ports
   * - ``fabric_clk``
     - ``hclk``
     - func
     - 2.5 ns
     - 75 / 8 ps
     - AHB-Lite bridge and registers
   * - ``core_clk``, ``fabric_clk``
     - ``clk``, ``hclk``
     - shift
     - 10 ns
     - 35 / 8 ps
     - every scan chain

The two functional clocks are asynchronous to each other. Both must run while their resets are asserted.

The core clock pin is on M5 at the middle of the north edge, above the plain channel between the second and third
columns of ways. A ``BUFx24_ASAP7_75t_L`` under the pin, in the north strip, drives the root net. The root runs
south to a ``BUFx24`` in the middle of the channel, which drives one ``BUFx16f`` for each column of ways, placed
between the clock pins of its two ways. The top's own register tree is built from the same root net. The ways'
trunk runs ahead of the top's flops by the way's own insertion from its clock pin, so the flops and SRAMs of both
levels arrive together. After routing, the top's ECO stage balances the tree further by threshold-voltage flavour
alone (faster buffers and gates where all their sinks are late, slower where all are early), with no cell moved.

The fabric clock pin stands above the west column, beside the AHB-Lite pins. Its loads (the bridge, the fabric
registers and the first stages of the synchronizers) sit together under those pins at the north end of the west
column.

The specification limits insertion from ``clk`` to any flop or SRAM, across both levels, to 590 ps and the skew
between them to 100 ps, so that the load-store unit and L2 can be matched to the block. The insertion and skew
of the core clock across both levels, with the run that they come from, are given in the table of targets under
Status in the README, and an open one stands in ``signoff/pending``; the flat clock check (``make flat-clock``)
reports the fabric clock's as well.

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are active low and asynchronous at the
pin. Each passes a synchronizer in its own domain, so a domain's logic is reset from at most the third rising edge
of its clock after the assertion until the fourth or fifth edge after the release. The ways register the core reset
once more, which the ports do not show. With ``scan_mode`` high, each reset is taken straight from its pin.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - While it is asserted
     - After the release
   * - ``rst_n``
     - Every MSHR, both buffers, the store queue and every request in flight are cleared, and accepted requests get
       no response. ``ld0_ready``, ``ld1_ready``, ``pr_ready``, ``sc_ready``, ``l2_link_up`` and every response
       and L2 valid output are low. The fabric registers keep their values.
     - The tags of every way are swept to invalid (64 cycles) and the way-disable mask is fetched from the fabric
       registers. The core ports and ``l2_link_up`` rise within 100 core cycles, provided the fabric logic is out
       of reset. The cache is then empty.
   * - ``hresetn``
     - The registers return to their reset values, the ECC log and counts are cleared and any error injection is
       disarmed. ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY, and no transfer is performed. The core keeps
       running with the mask that it holds, and its ports stay ready. A ``WAY_DISABLE`` write that is still crossing
       when ``hresetn`` is asserted may or may not reach the core, and the core may take the reset mask before the
       fabric logic is out of reset. ECC events in this time may be lost.
     - The fabric logic is out of reset within 6 ``hclk`` cycles, and the fabric must start no transfer to the
       block before then. The core fetches the mask again (every way enabled) within 16 core and 16 fabric cycles.

A core reset alone is destructive. The cache's contents are lost with its dirty lines, so the system must treat it
as the loss of the core's L1 data. While ``l2_link_up`` is low, L2 must send no refill beat and no writeback credit
and must forget every request, incomplete writeback and credit of this cache. Both sides start from their reset
credits when it rises. The block has no input that reports an L2 reset, so L2 must not be reset alone while
``l2_link_up`` is high. When both resets are asserted, ``rst_n`` must stay asserted for at least three fabric-clock
cycles after ``hresetn`` is asserted. The core ports and ``l2_link_up`` then stay low until the fabric logic is out of
reset and the mask has been fetched.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are its M9 straps over their whole length,
1.6 um wide, vertical, one of each net every 10.8 um. The chip's grid lands on them on M9. Below them the block's
grid is as follows (``flow/l1d_cache/pdn.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 44

   * - Layer
     - Width (um)
     - Pitch for each net (um)
     - Use
   * - M9
     - 1.6
     - 10.8
     - supply pins, vertical
   * - M8
     - 1.6
     - 5.4
     - horizontal
   * - M7
     - 0.544
     - 2.7 over the ways, 10.8 elsewhere
     - vertical
   * - M6
     - 0.288
     - 2.7 over the ways, 5.4 elsewhere
     - horizontal, lands on the ways' M5 supply pins
   * - M5
     - 0.12
     - 5.4, and 4.32 inside a way
     - the logic's straps, and the way's own supply pins
   * - M1, M2
     - 0.018
     - 0.54
     - rails

The specification's static drop limit of 3% per rail is spent inside the block: 1.5% from the M9 straps to the
ways' M5 pins and 1.5% inside each way. The top's sign-off reads the drop with the M9 straps as the feeds, that is
with the full supply along each strap, so the drop in the chip's grid up to the straps is not part of it and must be
held by the chip. The analysis assumes 2.0 mW for each ``fakeram7_128x64`` and 0.6 mW for each ``fakeram7_64x28``
or ``fakeram7_64x21``, and takes the cells' power from the testbench's sustained workload, which gives a block power
of 431.6 mW in run top-route-7-eco. The worst drop of each level, with the run that it comes from, is given in the
table of targets under Status in the README.

Port budgets
------------

The budgets of both levels count from the mean clock arrival at the registers behind the ports, so clock insertion
cancels. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output is loaded with 4 fF. The top's budgets are
the specification's. Setup uncertainty leaves 1,141 ps of a core cycle, and the last column is what is left inside
the block, less 25 ps of setup at the register and about 74 ps of clock to output.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 34

   * - Ports of ``l1d_cache``, func mode
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Left inside the block
   * - ``ld0_``, ``ld1_``, ``pr_``, ``ld_wake_``
     - ``core_clk``
     - 470
     - 590
     - 646 ps pin to flop, 477 ps flop to pin
   * - ``sc_``
     - ``core_clk``
     - 530
     - 590
     - 586 ps pin to flop, 477 ps flop to pin
   * - ``l2_``
     - ``core_clk``
     - 645
     - 645
     - 471 ps pin to flop, 422 ps flop to pin
   * - ``ahb_``
     - ``fabric_clk``
     - 1,250
     - 1,250
     - 1,150 ps pin to flop, 1,101 ps flop to pin
   * - ``scan_in``, ``scan_out`` of chains 0 to 27
     - ``core_clk``
     - 470
     - 590
     -
   * - ``scan_in[28]``, ``scan_out[28]``
     - ``fabric_clk``
     - 470
     - 590
     -
   * - ``rst_n``
     - ``core_clk``
     - 470
     -
     - at most 1,176 ps to the synchronizer, no hold check
   * - ``hresetn``
     - ``fabric_clk``
     - 470
     -
     - at most 2,500 ps to the synchronizer, no hold check

The minimum input and output delay of every port is 0. In the functional mode ``scan_en`` and ``scan_mode`` are
held low. Paths between the two clocks are bounded by the core period (1,176 ps) and have no hold check, because
every crossing is a two-flop synchronizer or data held by a handshake. In the shift mode, every port has 2.0 ns of
input and output delay against its domain's shift clock, ``scan_en``, ``scan_mode``, ``rst_n`` and ``hresetn`` are
held high, and paths between the clocks are bounded by the shift period.

The way's budgets are the project's own and follow from the stage table in the plan. Every way input is driven by a
top flop across the channel, and every way output goes to a register in a top column.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 34

   * - Ports of ``l1d_way``
     - Input delay, max / min (ps)
     - Output delay, max / min (ps)
     - Reason
   * - every input but the tags, func
     - 650 / 10
     -
     - the top keeps 650 ps for clock to output and the broadcast over up to 400 um, the way 491 ps
   * - ``lk0_ptag``, ``lk1_ptag``, ``pc_ptag``, func
     - 550 / 10
     -
     - the tags only cross the channel, and the way needs 591 ps for the tag compare and hit gating
   * - every output, func
     -
     - 705 / 0
     - the top keeps 705 ps for the channel and its register, the way 436 ps
   * - every port, shift
     - 2,000 / 10
     - 2,000 / 0
     - the same top flops drive the way's inputs while shifting

The 10 ps minimum is the top's earliest arrival at a way pin at FF, 44.3 ps in run top-route-4, less 30 ps that
the two levels' flops may stand apart, rounded down. A top that drives a way input straight from a flop's ``QN``
output would leave about 1 ps of it. Hold at every way pin is checked by the top's sign-off and by the flat hold
check at FF (``make flat-timing``). The flat setup and hold slack across both levels, with the run that they come
from, are given in the table of targets under Status in the README.

Scan
----

Scan is full. Every flop except the reset and handshake synchronizers is on a chain, and every chain holds one
clock domain. ``scan_en`` is the shift enable and the test enable of every clock gate, and ``scan_mode`` takes both
resets straight from their pins. In scan shift, both clocks run at 100 MHz, ``scan_en`` and ``scan_mode`` are high
and ``rst_n`` and ``hresetn`` are held high. In the functional mode, ``scan_en`` and ``scan_mode`` are tied low.

The block has ``2 x WAYS + 13`` chains, 29 with eight ways, on ``scan_in[28:0]`` and ``scan_out[28:0]`` on the north
edge. Each way has four chains. The lower row's way ``w`` and the upper row's way ``w + 4`` face each other across
the channel, so their chains are joined in pairs.

.. list-table::
   :header-rows: 1
   :widths: 16 14 46 24

   * - Chains
     - Domain
     - Path
     - Ports
   * - ``4w + k`` (``w``, ``k`` of 0 to 3)
     - core
     - chain ``k`` of way ``w``, then chain ``k`` of way ``w + 4``
     - on the north edge
   * - 16 to 27
     - core
     - the top's core logic, one vertical strip a chain, down its west half and up its east half
     - above the chain's two ends
   * - 28
     - fabric
     - the top's fabric logic
     - on the north edge

Each way chain holds 154 or 155 flops, a core chain of the top about 792 and the fabric chain 161, and a shift
through every chain takes 857 cycles (the scan shift check, ``make checks-scan``, which lists each chain's length
and inversion; the run that it was last read on is named in the table of targets under Status in the README).

Way abstracts
-------------

The way's LEF of run way-route-10 is 63.288 x 90.180 um. Its 1,179 signal pins are on the north edge, on M5 and
M3, with the clock on M5, so they face the channel in both rows. Its supply pins are its M5 straps, one of each net
every 4.32 um. The way's Liberty models are written at SS, TT and FF from its functional SDC, with the budgets
above.

The top's flow reads the way's LEF and Liberty models at every stage, and its final stage merges the way's GDS into
the top's. The top's sign-off compares the way's LEF with the one that the top was built with, compares its Liberty
models and its RTL with the LEF's pins, and runs LVS over the merged GDS. The chip needs the way's views only for a
flat analysis, since the top's views already contain the ways. Such an analysis reads each level's netlist, links
the top, and reads the way's SPEF once for each copy (``read_spef -path g_way[w].u_way``), as ``make flat`` does.
The top's sign-off times the ways by their Liberty models, so a path that crosses a way's boundary is timed in
full, with the wires and clocks of both levels, only by a flat analysis.

Open items
----------

The block is not signed off. The way is signed off (SIGNOFF PASS; the run is named under Status in the README). The top's latest verdict, with
the run that it comes from and the checks left open, is given under Status in the README, and each open item stands
in ``signoff/pending`` with its figure. Two points
concern the integration directly. The SRAMs are fakeram macros without a layout and with typical-only timing, so
the SRAMs that take their place must have the same pins and size, and every figure through them must be read again.
The SDC files need ``at_mean_arrival`` from outside the hand-off.
