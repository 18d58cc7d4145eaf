Top outline for the area bound
==============================

The specification's die-area goal bounds the top at 102,000 um², where run top-route-4 had 562.5 x 283.0 um
(159,188 um²) with an 86.4 um channel, a 10.8 um north strip and columns that held mostly port wires. The probes
below took the top from placement to a clock tree and a global route on smaller outlines before the run that
routes it. Each was run by hand into a folder of its own (``TOP_BUILD`` on make's command line), with the way's
views of run way-route-9 and ``TOP_NUM_CORES`` of 5 or 6, beside other work on the machine. Timing is at SS on
placement parasitics with 5% derates.

Outline
-------

Top-fp-1 kept 2:1 (449.28 x 224.64 um) with a 38.88 um channel and no north strip. Top-fp-2 went to 1.91:1
(441.07 x 231.12 um) for a 45.36 um channel. Both used the RTL and hierarchical synthesis of commit ``095decc``
and the first version of the new grid. In both, the placer filled the channel from end to end and put the rest of
the logic at the channel's ends in the two columns, the MSHR directory in the channel's west half and the fabric
logic under its pins at the top of the west column. The columns' outer parts stayed empty.

Global routing ran with the flow's thirty congestion iterations and was stopped at the seventeenth, with the
tenth iteration's congestion report read::

    top-fp-1: 23 gcells over capacity, each by 1, at x 120 to 280 um, y 80 to 120 um
    top-fp-2: 94 gcells over capacity, each by 1, at x 120 to 200 um, y 80 to 120 um

The nets named there are the directory's match logic, the channel stations of columns 1 and 2 and the tag-write
bus, in the channel beside ways 1 and 5. Neither probe was routed in detail.

The outline chosen is top-fp-2's, 441.07 x 231.12 um (101,940 um², 1.91:1), with the channel at 41.04 um and a
north strip of 4.32 um that keeps rows under the north pins for the clock's entry buffer and the port buffers.
Top-fp-3 is that outline with the working tree's RTL at ``c4743e9``, flat synthesis and the final grid; its
placement is the picture ``runs/l1d_cache_place.png``.

.. list-table::
   :header-rows: 1

   * - Probe
     - Die (um)
     - Channel (um)
     - Placement WNS (ps)
     - Mean register clock after the tree, SS (ps)
     - Setup WNS after the tree's repair (ps)
     - Hold buffers
     - Gcells over capacity, 10th iteration
   * - top-fp-1
     - 449.28 x 224.64
     - 38.88
     - +6.8
     - 647.2
     - not read
     - not read
     - 23
   * - top-fp-2
     - 441.07 x 231.12
     - 45.36
     - not read
     - 502.5
     - -33.3
     - 4,006
     - 94
   * - top-fp-3
     - 441.07 x 231.12
     - 41.04
     - +29.8
     - 469.2
     - +1.0
     - 5,659
     - see below

Clock tree
----------

In top-fp-2 the clock port's driving cell drove the 113 um wire from the north edge to the tree's root behind three
buffers that the tree builder's repair had put on it, 188 ps at SS before the root. An entry buffer under the pin in
the north strip now drives the root net: in top-fp-3 the root is reached after 42 ps.

The tree builder clustered the clock gates as macros, four at a time over up to 180 um, and then delayed the
register tree to the gated branches. In top-fp-3 three delay buffers (146 ps) stood ahead of the register tree, and
the core registers spread from 480 to 673 ps at SS, against the 590 ps insertion limit::

    bin 480: 296   bin 500: 497   bin 520: 1154  bin 540: 1475  bin 560: 1664
    bin 580: 1130  bin 600: 1633  bin 620: 1438  bin 640: 78    bin 660: 149

Trial trees on top-fp-3's placement, with nothing written and before the ways' trunk and the repair:

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings beyond the flow's
     - Core registers at SS, min / mean / max (ps)
   * - top-cts-t1
     - gates clustered by eight within 60 um, delay buffers derated to 0.6
     - 409.5 / 446.3 / 495.2
   * - top-cts-t2
     - delay buffers derated to 0.6
     - 430.8 / 472.9 / 516.5
   * - top-cts-t3
     - delay buffers derated to 0.6, registers clustered by 20 within 25 um
     - 423.7 / 467.1 / 509.7

The flow takes t1's settings.

A tree of the fabric clock's own, with small clusters, was built in a first run of the tree builder ahead of the
core clock's. The second run then failed with CTS-0065, and with ``reset_cts_config`` between the two it crashed
while placing dummy loads (signal 11 in ``TritonCTS::placeDummyCell``). Both trees come from one run of the tree
builder. The fabric logic now sits compact under its pins at the top of the west column, where a leaf buffer can
no longer be legalized 150 um away from its loads.

Clock gates of more than 48 loads are split by location before the tree (13 gates of 260 to 303 loads into 81).
After the tree's repair, top-fp-2 still missed setup by 33.3 ps at a refill slot's split gate enable, and top-fp-3
met it (+1.0 ps worst on the same endpoint).

Grid
----

A drop probe on top-fp-1's floorplan database (top-ir-1), with every standard cell removed and each way at its
sign-off power of 50.7 mW, with the sign-off command's sheet resistances and the M9 straps as the only feeds, read
the worst static drop on VDD for these grids over the ways:

.. list-table::
   :header-rows: 1

   * - Grid over the ways
     - Worst drop (mV)
   * - M6 every 5.4 um, M7 every 10.8 um, M8 every 5.4 um, M9 every 10.8 um
     - 32.7
   * - the same with M9 every 5.4 um
     - 33.4
   * - M7 every 5.4 um
     - 26.6
   * - M6 every 2.7 um
     - 16.9
   * - M6 every 2.7 um, 0.544 um wide
     - 17.3
   * - M6 every 1.62 um
     - 14.7
   * - M6 every 2.7 um, M7 every 5.4 um
     - 11.9
   * - M6 every 2.7 um, M7 every 5.4 um over the ways alone
     - 11.6
   * - M6 and M7 every 2.7 um over the ways alone
     - 8.4

The last is the grid, against the 10.5 mV that the top's 1.5% allows. The drop sits in the straps that meet the
ways' M5 pins: denser M9 did nothing, and M6 and M7 over the ways did most. The plan's reckoning had given 5 mV for
the grid of the first row, six times too little. The same probe with the standard cells given a uniform share of
22 mW read negative voltages in the logic on the routed top-route-4 and was not used.

Hold buffers of top-route-4
---------------------------

``scripts/hold_buffers.tcl`` follows each of top-route-4's 7,216 hold buffers to what it serves. About 5,500 sit on
scan shift paths, a flop's output into the next flop's scan input, within the refill buffer (2,230), the writeback
buffer (1,294), the miss engine (964) and the directory (430), where the chains pass between gated branches whose
clocks differ. The inputs ``ld0_ptag`` and ``ld1_ptag`` into their port registers took 513, ``sc_data`` and
``sc_paddr`` into the store unit's merge about 700, and ``l2_rf_data`` into the refill buffer 141.

What was not checked
--------------------

The probes were not routed in detail and their timing was not extracted. The congestion of top-fp-1 and top-fp-2 was
read at the tenth iteration, not at the end. The trial trees were judged on the registers' clock arrival alone,
before the ways' trunk and the repair.
