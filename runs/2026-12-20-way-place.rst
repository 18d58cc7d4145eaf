Way partition, first placement at full size
============================================

Run ``way-place-1`` on commit ``4c69635``: ``make way-abstract`` with ``NUM_CORES=8``, the real RTL of ``l1d_way``
at 1.176 ns. Synthesis 33 s, floorplan 73 s, placement 136 s, abstract 35 s.

The way is much smaller than the requirements estimate. Synthesis gives 5,586 cells (5,572 standard cells and 14
macros), of which 617 are flops and 6 clock gates, against about 21,000 expected. After scan swap, port buffers and
repair, placement holds 7,334 cells besides 818 taps. The core is 61.452 x 88.020 um at 56.0% utilization: the column
of bank, bank, check, check and three tag macros sets its height, and the area sets its width.

Setup at SS is met at placement with ideal clocks, 5% derates, 10% on the SRAM views and 35 ps of uncertainty::

    Startpoint: lk1_ptag[6] (input port clocked by core_clk)
    Endpoint: lk1_data[40]$_SDFF_PN0_
    ...
                                   1109.79   data arrival time
                                   1112.03   data required time
                                      2.24   slack (MET)

The path is the tag compare against the ptag input at its 650 ps budget, then the hit fanned out to 72 data gates:
ten cells and about 460 ps inside the way. Hold at FF is -35.5 ps on the tag macros' ``wd_in`` before any hold
repair, which the flow does after the clock tree.

Global routing, tried on the placed database as a probe, overflows in the top 20 um of the way, where about 1,000 nets
from the 1,179 north-edge pins must spread past the macro columns::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2               91851         41537           45.22%             3 /  0 / 106
    M3              117654         74164           63.04%             0 /  4 / 1040
    M4               89400         31002           34.68%             6 /  0 / 33
    M5               85863         36365           42.35%             0 /  2 / 116
    Total           384768        183068           47.58%             9 /  6 / 1295

The design review assumed an 84 to 90 um pin edge for these pins, and the way is 61 um wide at 54%. Probes at lower
utilization gave 193 overflow at 48% (69 um wide) and none at 42% (79 um wide).

A second floorplan was tried in ``build/flow/l1d_way_try_A`` (run ``way-place-2``): a wide way of 88.88 x 61.02 um
with the macros turned R270 in two rows along the south edge, pins facing north, and the logic in a 22 um band under
the pins. It placed with +3.8 ps of setup slack but overflowed by 5,528 (M3 4,616). The router gave no capacity over
the north macro row even on M5, which the fakeram LEFs leave open, and used M5 for only 31 of 377 wires crossing it.
Removing the grid or the macros' M4 obstructions left the overflow nearly unchanged. The cause was not found.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Core (um)
     - Utilization
     - WNS at SS (ps)
     - Global-route overflow
   * - way-place-1
     - columns, tags at the north edge
     - 61.45 x 88.02
     - 56.0%
     - +2.2
     - 1,295
   * - way-place-2
     - two rows of turned macros at the south edge
     - 88.88 x 61.02
     - 56%
     - +3.8
     - 5,528

Open: the way does not route at 54% yet. The next step is to find why the global router sees no M5 capacity over the
fakerams; failing that, the utilization target is listed as missed and the way is widened. Detailed routing, the
clock tree and scan stitching were not run.
