Way with its SRAM clocks on the flops
=====================================

Run way-route-10 hardened the way again at commit ``a86ad2e``: the same RTL, floorplan and grid as way-route-9, with
new minimum input delays and a new clock tree. The flow ran with ``make way-views`` on 4 threads, the thread count
at which the way's flow is now pinned. A first build of the flow in a folder of its own gave the same netlist,
DEF and views as the build under ``build/flow/l1d_way``, and only the GDS headers' dates differed.

Cause
-----

The way clocked its SRAMs 93.2 ps ahead of its flops' mean at SS (51.0 ps at FF), because its SRAM inputs came
straight from the way's pins with a minimum input delay of zero and needed the SRAMs' 50 ps of hold from nothing.
Across both levels that gave a clock skew of 143.7 ps at SS (run flat-final-1), and it cost setup on the refill
write bus.

Fix
---

The minimum input delay is now the top's real earliest arrival at a way pin, less the skew that the levels keep.
On the routed top-route-4, at FF with its sign-off parasitics and the way's fast view, the smallest of the 4,840
timed way inputs was 44.3 ps after its launching flop's clock (``vr_en`` of way 5: 31.7 ps of clock to ``QN``, 12.3
ps in an inverter, 0.3 ps of wire). Less 30 ps between the levels' flops, that is 14.3 ps, and the way takes 10 ps in
both modes. With 0 ps in the shift mode, the first build missed shift hold by 26.7 ps at FF.

After the tree, each SRAM's clock pin hangs on a copy of its nearest ungated leaf buffer, the tree builder's seven
delay buffers are taken out, and each group of sinks (each clock gate's flops, the ungated flops, each SRAM) is
brought to the latest flop group by ``BUFx4f`` stages, the SRAMs 10 ps ahead as a margin for their inputs' hold.
Clock wires are estimated at M4's resistance (the platform's 51 ohm/um is about twice the routed wires). The SRAM
inputs' hold is repaired with ``HB`` cells. Each scan input gets a buffer of its own: without one, sign-off failed
``port_buffers`` on ``scan_in[0]``, where way-route-9 had a hold cell by chance.

Two other schemes were tried in the first builds and dropped. Copies of the leaf buffer placed at each SRAM, with
the balance stages stacked beside the SRAMs, made the shared net slow after routing (61.8 fF): the far SRAMs arrived
up to 49 ps late at FF and sign-off hold was -16.7 ps. Leaving the SRAMs on the tree builder's macro tree, which also
carries the six clock gates, dragged every gated branch about 150 ps later, and that run was stopped at the tree.

Figures
-------

Sign-off (``signoff run signoff/l1d_way.toml -j 4 --record``) at commit ``a86ad2e``::

    SIGNOFF PASS l1d_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    die_area_um2=5707.3 power_mw=50.535 setup_slack_ns=0.006429 hold_slack_ns=0.006599

Clock arrivals are late arrivals from the way's ``clk`` port at SS and FF on the sign-off parasitics, with the
port's driving cell and root wire (50.4 ps at SS in way-route-10), read by a probe of the sign-off database.

.. list-table::
   :header-rows: 1

   * - Figure
     - way-route-9
     - way-route-10
   * - setup slack at SS, hold slack at FF (ps)
     - +12.7, +10.0
     - +6.4, +6.6
   * - sign-off clock skew (ps)
     - 44.1
     - 28.3
   * - flops at SS, min / mean / max (ps)
     - 250.0 / 291.2 / 302.0
     - 272.5 / 281.9 / 300.0
   * - SRAMs at SS, min / mean / max (ps)
     - 186.3 / 198.0 / 209.9
     - 248.4 / 258.3 / 268.5
   * - SRAM lead on the flops' mean, SS / FF (ps)
     - 93.2 / 51.0
     - 23.6 / 14.4
   * - flop spread, SS / FF (ps)
     - 52.0 / 30.9
     - 27.5 / 19.0
   * - hold cells
     - 464
     - 639
   * - utilization, IR drop
     - 58.3%, 0.634%
     - 58.2%, 0.634%
   * - power at TT (mW)
     - 50.70
     - 50.54
   * - mutant draw
     - 25 of 30
     - 27 of 30

Power
-----

Of the 36.7 mW in ``power/instances.tsv`` of way-route-9, 34.0 mW is the 14 SRAMs' own Liberty power, 32.0 mW of it
at their clock pins (1.345 pJ an edge on both edges, 2.29 mW a macro at 850 MHz), although each macro's ``ce`` is
high in only 15 to 34% of the workload's cycles. The way's 5,150 cells take 2.7 mW (clock tree 0.87, repair buffers
0.75, logic 0.69, port buffers 0.21, flops 0.14, hold cells 0.03 mW), about 0.52 uW a cell against the top's 0.58.
The reported 50.7 mW also adds the specification's 14.0 mW of assumed SRAM power (``power.macro_mw``) on top of the
Liberty figure. The fault is the SRAM clocks, which no gate stops.

The mend was tried on a branch of its own (``sram-clock-gates``, commit ``a927b21``, not merged): each SRAM wrapper
clocks its macro through the project's clock gate with ``ce`` as the enable, and the flow hangs each SRAM's clock
buffer below its gate. The way's power fell from 50.5 to 25.2 mW, but its sign-off failed: with 20 gates where there
were 6 the tree grew a level deeper (the flops' mean insertion at SS from 282 to 346 ps), and setup missed by 20.8 ps
with the SRAMs 10 ps ahead of the flops and by 2.3 ps with them 25 ps behind, at ``rw_en`` into a data SRAM, where
the inverted ``rw_en`` select of the write-data multiplexers (84 loads over four banks) also broke the slew limit on
40 pins (up to 351 ps). That net, split by bank, is the next step; the fault stays open.

Not checked
-----------

Flat timing and the flat clock check with this way and the top of the new outline are in the top's run record. The
30 ps between the levels is checked only there and by the top's own hold at the way pins against the way's fast
view, whose hold time at ``rw_en`` rose from 63.6 to 88.3 ps.
