Way with its SRAM clocks gated (branch)
========================================

Cause
-----

The way's 50.5 mW in run way-route-10 is mostly its fourteen SRAMs: 34.0 mW of their Liberty power, nearly all of
it on their clock pins, which no gate stopped, plus the specification's fixed 14.0 mW of macro power. Each SRAM's
clock is gated with its own access enable (``ce``) on branch ``sram-clock-gates``. A first pass (commit
``a927b21``) halved the power (25.2 mW) but missed setup by 2.3 ps and the slew limit on 40 pins, all on one net:
synthesis had shared the inverted ``rw_en`` select of the four banks' write-data multiplexers, one net of 84 loads
with up to 351 ps of slew.

Fix
---

- Commit ``a47f68c``: each bank inverts ``rw_en`` in a kept inverter of its own, and its multiplexers select on
  that, so each net stays within its bank. The function is unchanged.
- Commit ``df66dcb``: the SRAM clocks are balanced level with the flops again (lead 0 ps in place of the first
  pass's -25 ps, which was only needed while the long select net existed).

Run way-sramgate-2 was built from ``df66dcb`` at four threads in a build folder of its own, and signed off there with
``signoff run signoff/l1d_way.toml -j 4``::

    SIGNOFF FAIL l1d_way (not signed off): 28 passed; failed: record
    fail cell_area_um2: 941.98, recorded as 889.37 / power_mw: 25.066, recorded as 50.535 / synth_cells: 5901, recorded as 5647

Every check but ``record`` passes; ``record`` fails only because the figures differ from those in
``runs/signoff.csv``, which a run with ``--record`` renews.

.. list-table::
   :header-rows: 1

   * - Figure
     - way-route-10 (main)
     - way-sramgate-1 (``a927b21``)
     - way-sramgate-2 (``df66dcb``)
   * - setup at SS
     - +6.4 ps
     - -2.3 ps
     - +21.1 ps
   * - hold at FF
     - +6.6 ps
     - +6.9 ps
     - +7.1 ps
   * - slew over the limit
     - 0
     - 40 pins at FF
     - 0
   * - power (workload, TT)
     - 50.54 mW
     - 25.18 mW
     - 25.07 mW, of it the SRAMs 8.72 mW (Liberty) + 14.0 mW (fixed)
   * - clock skew, port-register skew
     - 28.3, 19.3 ps
     - 28.4, 15.6 ps
     - 16.7, 9.0 ps
   * - mean insertion after the root wire at SS, flops / SRAMs
     - 231.5 / 208.0 ps
     - 273.1 / 291.3 ps
     - 256.2 / 252.0 ps
   * - largest insertion after the root wire at SS
     - 249.7 ps
     - 299.2 ps
     - 264.3 ps
   * - cell area, synthesised cells
     - 889.4 um², 5,647
     - 938.2 um², 5,735
     - 942.0 um², 5,901
   * - outline
     - 63.288 x 90.18 um
     - 63.504 x 90.18 um
     - 63.936 x 90.18 um (5,766 um², within 5,770)

The insertion figures come from an OpenSTA probe of the routed way (late rise arrival at each register clock pin),
not from the sign-off command; on way-route-10 the probe gives the plan's 231.5 and 208.0 ps.

Not merged, and what it needs
------------------------------

The branch is not merged into ``main``: the top's databases of this session (top-route-6 and top-route-7) were built
with way-route-10's views, and a gated way changes the views the top reads.

- The top's way lead (``L1D_WAY_CLOCK_LEAD``, 230 ps from way-route-10) would become about 256 ps, and the way's
  largest insertion grows by 15 ps against a top that already missed its 590 ps insertion limit (597.0 ps in
  top-route-5). Not checked at the top.
- The way is 0.648 um wider, so the top's row of four ways grows by 2.59 um and its west and east columns shrink by
  as much (the top's floorplan reads the width from the LEF). Not run at the top.
- ``doc/plan.rst`` still describes the ungated way.
- Unchecked: whether any path reads a macro's output on a cycle without its clock (the model holds it); power
  during scan shift, when every gate is open; the SRAMs' power, which is an estimate from typical-only Liberty plus
  the fixed macro power.
- The worst gate-enable setup is +26.6 ps at SS (``g_bank[1].u_bank.u_data.u_gate.u_icg/ENA``).
