Integration notes
=================

DAVOS-L1D is delivered as one hard block, ``l1d_cache``, which contains eight placed copies of the hardened way
partition ``l1d_way``. The core places one block beside its load-store unit, with the load-store unit on the west
edge, L2 on the east edge and the fabric, scan and clocks on the north edge. The ports, registers and protocols are
specified in the interface specification, and the floorplan, clocking and budgets in the plan.

Views
-----

``make views`` builds the hand-off views of both levels from the routed databases and places them in
``build/views/l1d_cache/`` and ``build/views/l1d_way/``. The way's views are needed only for a flat analysis, since
the top's views already contain the ways.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - View
     - File
     - Notes
   * - GDS
     - ``l1d_cache.gds``
     - Ways and SRAM abstracts merged with their layouts.
   * - LEF
     - ``l1d_cache.lef``
     - Abstract with pins, obstructions on M1 to M7, and supply pins on M9.
   * - Liberty
     - ``l1d_cache_slow.lib``, ``l1d_cache_typ.lib``, ``l1d_cache_fast.lib``
     - Timing models at SS, TT and FF, each written in a session with one corner.
   * - Netlist
     - ``l1d_cache.v``, ``l1d_way.v``
     - Final netlists. The top instantiates the way as a module.
   * - SPEF
     - ``l1d_cache_CORNER.spef``, ``l1d_way_CORNER.spef``
     - Extracted parasitics for each corner, for flat timing.
   * - SDC
     - ``l1d_cache_func.sdc``, ``l1d_cache_shift.sdc``
     - Constraints by mode, copied from ``flow/constraints/``, with the port budgets below.

Every timing figure through an SRAM rests on the typical-only fakeram view and is an estimate, and the Liberty models
carry that estimate.

Port budgets
------------

The budgets count from the mean clock arrival at the block's port registers. Inputs must arrive within the input
delay, and outputs are valid at the output delay. Inputs are characterized with a ``BUFx2_ASAP7_75t_R`` driver and
outputs with a 4 fF load.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 18 18

   * - Ports
     - Clock
     - Period
     - Input delay
     - Output delay
   * - ``ld0_``, ``ld1_``, ``ld_wake_``, ``pr_``
     - ``clk``
     - 1.176 ns
     - 0.470 ns
     - 0.590 ns
   * - ``sc_``
     - ``clk``
     - 1.176 ns
     - 0.530 ns
     - 0.590 ns
   * - ``l2_``
     - ``clk``
     - 1.176 ns
     - 0.645 ns
     - 0.645 ns
   * - ``ahb_``
     - ``hclk``
     - 2.5 ns
     - 1.25 ns
     - 1.25 ns
   * - every port in shift mode
     - both
     - 10 ns
     - 2.0 ns
     - 2.0 ns

Clock insertion from the block's clock pin to any flop or SRAM is limited to 590 ps, and skew across both levels to
100 ps, so the load-store unit and L2 can match it. Neither has been measured yet, since no clock tree has been
built.

Clocks and resets
-----------------

``clk`` (850 MHz) and ``hclk`` (400 MHz) are asynchronous to each other, and both run at 100 MHz in scan shift. Both
clocks must run while their resets are asserted. ``rst_n`` and ``hresetn`` are asynchronous and active low, and the
block synchronizes each in its own domain.

After the core reset is released, the block sweeps its tags for 64 cycles and fetches the way-disable mask from the
fabric domain. It raises ``ld0_ready``, ``ld1_ready``, ``pr_ready``, ``sc_ready`` and ``l2_link_up`` only when both
are done, which needs the fabric domain out of reset. The fabric must not start an AHB-Lite transfer to the block in
the first six ``hclk`` cycles after ``hresetn`` is released. Either reset may be applied alone while the other domain
runs. A core reset alone loses the cache's contents, dirty lines included, so the system must treat it as the loss of
the core's L1 data. A fabric reset alone returns the registers to their reset values and enables every way again.

L2 side
-------

The L2 port of the block must meet these obligations, which the interface specification states in full:

* It holds six refill beat credits at reset and whenever ``l2_link_up`` rises, and sends a beat only with a credit.
* It sends exactly two beats for every request, beat 0 and then beat 1, without interleaving lines, and grants E or
  M for a unique request.
* It returns writeback credits without waiting for refill credits.
* It handles requests and writebacks in the order in which they are at the pins.
* While ``l2_link_up`` is low, it sends no beat and no credit, and it forgets the block's requests, incomplete
  writebacks and credits.

The block has no input that reports an L2 reset. L2 must therefore not be reset alone while ``l2_link_up`` is high,
and the system resets the block's core domain together with it.

Scan
----

The block has ``2 x WAYS + 13`` scan chains, 29 with eight ways, on ``scan_in`` and ``scan_out``. Chain ``4w + k``
(``w`` below ``WAYS/2``) runs through chain ``k`` of way ``w`` in the lower row and then chain ``k`` of way
``w + WAYS/2`` above it, since the two face each other across the channel. The next twelve chains run through the
top's core domain and the last one through its fabric domain. No chain is longer than about 800 flops.
``scan_en`` is the shift enable and the test enable of every clock gate. ``scan_mode`` takes both resets
straight from their pins. The reset and handshake synchronizers are not on the chains. In functional mode,
``scan_en`` and ``scan_mode`` are tied low.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with pins on M9. The static IR drop limit of 3% per rail is
shared inside the block, 1.5% from the M9 pins to the ways' pins and 1.5% inside each way, so the chip's grid must
deliver the full supply at the block's M9 pins. The analysis assumes 2.0 mW for each ``fakeram7_128x64`` and 0.6 mW
for each ``fakeram7_64x28`` or ``fakeram7_64x21``, which is 112 mW of SRAM power for eight ways. M8 and M9 above the
block carry only power.

AHB-Lite window
---------------

The block decodes ``ahb_haddr[11:0]``, a window of 4 KB, and the fabric selects it with ``ahb_hsel``. The registers
occupy offsets 0x00 to 0x18, the rest of the window reads 0 and ignores writes, and only aligned 32-bit transfers are
allowed.

Status
------

No hand-off view has been built yet, and nothing has been signed off. The way has been synthesized and placed, and
its placed abstract (63.612 x 90.180 um) serves the top's floorplan, but it does not yet route at its target
utilization. The block's outline is estimated at 436.3 x 220.3 um in the plan. The run records list each run and its
result as the work proceeds.
