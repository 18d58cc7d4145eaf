# DAVOS-L1D

DAVOS-L1D is the L1 data cache of an out-of-order application core: 32 KB in eight ways of 64 sets with 64 B lines,
virtually indexed and physically tagged, MOESI, SEC-DED on tags and data, two load ports and a store-address probe
port, 16 MSHRs, a six-beat refill buffer on credits and a two-line writeback buffer towards L2, and an AHB-Lite
register port on the fabric clock. It is built in ASAP7 for 850 MHz as two levels: the way partition `l1d_way`
(four data banks, four check macros and three tag copies), hardened once and placed eight times, and the top
`l1d_cache`, which holds the port logic, the MSHR file, way select, pseudo-LRU, the refill and writeback buffers and
the AHB-Lite bridge.

![The routed way partition, run way-route-9](runs/l1d_way_final.png)

![The routed top, run top-route-16 before its ECO stages: M4 in pale blue, M6 in orange, M7 in red; the ways are not drawn](runs/l1d_cache_top_route_16_routed.png)

## Status

The design is **not signed off**.

**Way partition: signed off.** Run way-route-14, built by `make signoff` from an empty build folder with the flow of
`895534e`, gives SIGNOFF PASS at `l1d_way` at commit `87386a8`: 28 checks pass, and every recorded figure equals
way-route-10's (commit `a86ad2e`), which the table gives.

**Top: not signed off with the current RTL and constraints.** Four repairs have no signed-off top layout yet: the
RTL at `accade4` (a refilled way stays out of victim choice for 16 cycles from its tag write), `a1f05b3` (an
uncorrectable event for each store that reads a poisoned forwarded word) and `000bdcc` with `6cc9405` (a forwarded
word is decoded against the check flips that its source wrote), and the flow's constraints at `c1c547f` and
`e96fc95` (rst_n and hresetn bounded into the synchronizers' asynchronous pins at 1,176 and 2,500 ps in every
stage). Each RTL repair has a testbench case that fails on the RTL before it. The layout that carries all four is
top-route-17 (flow of `895534e`; every figure through the flavour ECO stage equals top-route-16's): global route
without overflow (1,109,731 um), setup -170.0 ps there; detailed routing's segment 0 left 330 violations; the flow's
final report reads setup -103.8 ps. Sign-off groups run on top-route-16's routed database before its ECO stages (a
partial run, not a sign-off) read setup -103.8 ps at SS, hold -50.3 ps at FF (scan inputs), 94 pins over the slew
limit, port-register clock skew 177.8 ps and VSS drop 2.02%. The routing ECO stage, which repairs hold, slew and
setup with new cells and routes the changed nets and the router's violations again, has not yet completed on this
layout (`runs/2026-12-27-top-route-17-eco.rst`); so the top's rows of the table below still give top-route-7-eco's
figures, made with the RTL and constraints before the four repairs, and `signoff/pending` says for each row which
build its figure comes from.

**Top DRC: cause read, not mended.** Sign-off's deck finds rules beyond a stock block's broken in the top's GDS (M4
bends, M4 and M5 end-to-end spacing, and more; `signoff/pending`, `l1d_cache:drc`). Each such marker on
top-route-17's flavour ECO GDS (41) lies on a violation that detailed routing reported and left: a signal wire
shorted to a supply via stack's M4 pad reads as an M4 bend, an end-of-line spacing as M4.S.2. The routing ECO stage
leaves thousands of them on top-route-17: its router's first pass, over the whole routed top in the router's
incremental mode, leaves about 25,000 violations, and its passes around violations stall near 5,600 in the channel
between the way rows; the rounds that route its leftovers again (`cd0c4f0`, `3cbe499`) remove dozens of supply via
stacks at that size. Since `a6c6fd4` the ECO stages read the SDC after the extraction, as sign-off does, which
brought the stage's hold repair from 1,671 cells to 401, but not its first pass (27,375 violations). Routing the
whole top again after the ECO's repairs, with the router's own schedule, has not been run. The runs and figures
are in `runs/2026-12-27-top-route-17-eco.rst`.

top-route-7-eco (top-route-7 routed with the flow of `10247a0`, then the flavour ECO stage of `e9958e3`) gives SIGNOFF
OPEN: 23 checks pass and six are open. The probe rate with store commits running misses the requirement. Every miss
is in `signoff/pending` with its figure, run and reason; the figures of the sign-off runs are in `runs/signoff.csv`,
and each run's record is listed in `runs/index.rst`.

The figures below are from runs way-route-10 (commit `a86ad2e`) and top-route-7-eco (flow of `10247a0`, ECO stage,
sign-off and flat timing at `e9958e3`; flat timing is run flat-final-5), unless a row names another run; the project's
own checks were run on top-route-7-eco at `e9958e3`. **RTL freeze** is declared at commit `d5a0977`; the RTL changed
since at `c4743e9`, for finding R28 of the design review (a lookup that reads an uncorrectable tag ends in an error
and allocates nothing), and at `accade4`, `a1f05b3`, `000bdcc` and `6cc9405` for the repairs above.

| Target | Specification | Measured | State |
|---|---|---|---|
| Load latency, index to response at the pins | at most 6 cycles | 5 (bench, all runs) | met |
| Probe latency | at most 6 cycles | 4 (bench, all runs) | met |
| Load hits a cycle, conflict-free | 2.0 | 2.0 (workload run) | met |
| Probes a cycle, outside sub-bank conflicts, store commits included | 1.0 | 0.400 with store commits running (workload run); 1.0 without commits or refills | missed |
| Refill cycles a line | 2.0 | 2.0 (workload run) | met |
| Way setup slack at SS, hold at FF (sign-off, extracted) | 0 or better | +6.4 ps, +6.6 ps (way-route-10) | met |
| Top setup slack at SS, hold at FF (sign-off, extracted, with the way's views) | 0 or better | -46.9 ps (19 endpoints; before the ECO stage -81.4 ps, 200 endpoints), hold -7.1 ps (11 endpoints, store inputs) (top-route-7-eco); top-route-6-eco: -8.7 ps and -15.8 ps | open |
| Top slew and capacitance (sign-off) | within the Liberty limits | 30 pins over 320 ps at SS (worst 604 ps, long wires), no capacitance miss, every port buffered (top-route-7-eco) | open |
| Flat timing across both levels, SS and FF (extracted) | 0 or better | -105.1 ps at SS (255 endpoints), hold -13.0 ps at FF (32 endpoints) (flat-final-5); top-route-6-eco: -46.7 ps and -12.0 ps (flat-final-4) | open |
| Clock insertion, block pin to any flop or SRAM | at most 590 ps | 583.2 ps at SS, 445.4 ps at FF (flat-final-5; flat-final-3 before the ECO stage: 596.5 ps) | met |
| Clock skew across both levels | within 100 ps | 112.2 ps at SS, 120.2 ps at FF (flat-final-5); top-route-6-eco: 92.5 ps at SS, 113.0 ps at FF (flat-final-4); third attempt, see `signoff/pending` | missed |
| Way utilization | 54% | 54% at sizing, 58.2% routed (way-route-10) | met (core sized at 54%, band 54 to 60%) |
| Plain channels between ways | at most 12 um | 5.40 to 5.83 um (top-route-7-eco) | met |
| Outline | about 2:1; die at most 102,000 um² (top) and 5,770 um² (way) | top 441.07 x 231.12 um, 101,940 um², 1.91:1 (top-route-5); way 5,707 um² (way-route-10) | met |
| Cells | the requirements estimate about 184,000 | about 93,500 after synthesis (8 x 5,647 + 48,352), nothing padded or cut; planned counts of the specification 11,300 a way and 97,000 for the top | below the estimate |
| SLVT share | at most 25% | 10.8% across both levels (way 13.5%, top 8.2%) (top-route-7-eco, way-route-10) | met |
| Static IR drop | 1.5% per level | way 0.63% (way-route-10); top: VDD within the limit, VSS 2.02% over way 6, fed over its M9 straps with each way at 50.5 mW (top-route-7-eco; top-route-6: 2.13% and 2.11%) | way met, top missed on VSS |
| DRC, LVS | sign-off | way clean (way-route-10); top: a `make signoff` build of `895534e` failed the deck on four rules beyond a stock block's, and top-route-17's flavour ECO GDS (detailed routing's segment 0, 330 router violations) on five (41 markers in 216 of 1,080 windows, each on a router violation); top-route-7-eco: the deck passed on its sample, routing and LVS failed on 12 violations that detailed routing left, two of them shorts | way met, top open |
| Scan shift through every chain | every chain intact and in order | way 4 chains of 154 or 155 flops, top 29 chains (16 through way pairs, 12 core of about 792 flops, 1 fabric), shifted in 857 cycles on the routed databases (top-route-7-eco, way-route-10) | met |
| Four-state reset simulation | no control output unknown after reset | 27 control outputs known from the release on | met |
| Netlist against the RTL (sign-off rtl) | every register paired, no difference | 7 of 7 items (top-route-7-eco) | met |
| Clock-domain crossings (sign-off) | every crossing listed with its scheme | 1,210 crossings under five entries (synchroniser, two qualified words, two resets) (top-route-7-eco) | met |
| Coverage | 90% of lines and branches | top 99.7% and 99.0%, way 100% | met |
| Mutants | sign-off draw | top 27 of 30 and 19 of 20 in control logic (top-route-7-eco), way 27 of 30 (way-route-10; 85% needed) | met |

What is open, with its figure and reason, is listed in `signoff/pending` and in the run records under `runs/`
(`runs/index.rst` is the table of runs). The protocol models (`make model`, outside CI, about 50 minutes) pass, and
every fault run fails on the check it protects; the rules they found are stated in `doc/interface.rst` and checked
in the bench's `models` run.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | behavioural models of the fakeram macros, named by the sign-off configuration |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of the L1-L2 messages and of the pipeline (`make model`) |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks by level, constraints by level and mode, and the make files of the checks and the hand-off |
| `signoff/` | sign-off configuration of both levels, the locked limits, and the open items |
| `designs/` | the design description of each level for the sign-off command |
| `doc/` | the plan, the interface specification, integration notes, the design review, verification, models and the bus plan |
| `runs/` | the table of runs, a record of each run that decided something, and the recorded sign-off figures |
| `scripts/` | the CI test command, the floorplan checks and the project's own sign-off scripts |
| `tests/cases/` | the bad inputs on which the project's own checks are seen to fail |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and coverage checks at both levels, the mutant draws of both
levels, the way's flow through placement with its floorplan and scan chain check (and that check failing on four bad
copies of the placed way, `make checks-floorplan-selftest`) and an early sign-off run, and the top's synthesis with an
early sign-off run. On a fresh clone of commit `98c544b` with an empty HOME, 12 steps passed and none failed.

`make signoff` builds both levels from a clean checkout to GDS and views (`make way-views top-views`, the top through
its ECO stage, several hours on 8 to 10 cores; the top's detailed routing alone takes about 3 to 7 h on 12 threads,
the longer with other work on the machine), runs `signoff run` at each level with `--record`, and then the project's own checks: `make checks`
(four-state reset simulation in Icarus, SLVT share, utilization and channel widths, scan shift through every chain)
and `make flat` (flat timing of both levels in OpenSTA at SS and FF with each way copy's SPEF, and clock insertion
and skew across both levels). `make checks-selftest` and `make flat-selftest` show each own check failing on its
bad input. `make handoff HANDOFF_RUN_WAY=... HANDOFF_COMMIT_WAY=... HANDOFF_RUN_TOP=... HANDOFF_COMMIT_TOP=...` collects the
hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and each mode's SDC) under
`build/handoff/` with a manifest of each file's level, corner, checksum, run and commit. `make top-eco-selftest` shows the ECO stage's guards finding a moved cell, a changed function and a lost wire. Other
targets: `make top-eco`, `make way-picture-final`, `make top-picture`, `make top-picture-final`, `make model`.
Two scripts stay in the tree outside the build and CI: `flow/l1d_cache/route_clock_first.tcl` (the clock nets'
own global route first, `L1D_CLOCK_FIRST=1`), which ran in top-route-9 at `9354acf` and top-route-10 at `835e47d`,
and the segments after the first of `flow/l1d_cache/detail_route.tcl` (`TOP_DRT_SEGMENTS` above 1), which ran in
top-route-13 at `f1923a6`.

Tools needed: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, the ASAP7 kit as installed with the flow, Verilator, Icarus Verilog,
KLayout, OpenSTA, Python 3, and rumur for `make model`. `build/` holds every result and is never committed.
