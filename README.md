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

The design is **not signed off**. The way partition is signed off: way-route-13's database gives SIGNOFF PASS at
`l1d_way` with 28 checks and way-route-10's figures, at commit `0befec6` and again at `6cc9405`, since the way's
sign-off runs the top's testbench (way-route-10, commit `a86ad2e`, and way-route-12 gave the same figures).

Four repairs are not yet laid out to the end and signed off at the top. The RTL changed at `accade4` (a refilled way
stays out of victim choice for the full 16 cycles from its tag write), at `a1f05b3` (the second of two back-to-back
partial stores over a poisoned word logs and counts its uncorrectable event) and at `000bdcc` and `6cc9405` (a partial
store whose old word an older store in the pipe wrote checks that word against the poison and injection flips of its
check byte, so a check-bit flip injected into the older store's write is logged, counted and corrected or kept
poisoned as a read would find it). The flow's constraints changed at `c1c547f` and `e96fc95` (placement, the repairs
and the ECO stages hold the reset paths into the synchronizers' asynchronous pins to their functional bounds of 1,176
and 2,500 ps, and bound every reset bypass path of test mode at 4 ns). Each RTL repair has a testbench case that fails
on the RTL before it. Run top-route-16 (commit `6cc9405`, whose flow repairs hold after the tree on the platform's
clock wire estimate since `62d9435`) lays the top out with all four: its global route has no overflow (1,109,731 um),
setup after the stage's repair is -170.0 ps (the load response's MSHR registers, clocked about 120 ps before the
directory registers that feed them), hold is repaired there in 80 minutes. Its detailed routing (segment 0, iterations 0 to 11 of
the router's schedule, flow of `2ff3903`; a first attempt of 31 iterations in one session was lost at a stop) left
330 violations. Sign-off's timing, routing, placement and drop groups on that routed database, before the ECO
stages, read setup -103.8 ps at SS (205 endpoints), hold -50.3 ps at FF (195 endpoints, scan inputs), 94 pins over
the slew limit (worst 896 ps, long wires that leave the channel over the ways), port-register clock skew 177.8 ps
at SS and VSS drop 2.02% (a partial run, not a sign-off). The flavour ECO stage ran; the routing ECO stage, which
repairs hold, slew and setup with new cells and routes the changed nets and the router's violations again, added
1,671 hold cells and 109 repair cells, and its detailed routing's first pass left 24,896 violations; it was still
running, with nothing written, when this was written (`runs/2026-12-25-top-route-16.rst`). On the routed top the
core clock's arrivals spread from 445 ps (5%) to 704 ps (99%) at SS: the register tree's east half runs about
50 ps behind its west half, and two branches of the clock gates' tree, one through a chain of up to five of the
tree builder's latency buffers, run 100 to 200 ps late; these make the setup and port-skew misses. Runs top-route-14 and top-route-15, with
the first three repairs, ended at global route (their records). The channel square between ways 1 and 5 where detailed
routing of every earlier top left its last violations holds 1,106 signal pins in top-route-16's global route, against
1,644 in top-route-14's; nothing was changed for it, and whether detailed routing agrees is not yet known. Until the
top is signed off, the top's figures below are top-route-7-eco's, made from the RTL and constraints before these
repairs.

A `make signoff` build of commit `895534e` from an empty build folder, its database not read here, reported the
top's DRC failing on four rules of the deck beyond a stock block's (M4 bends at 6 places, M4 and M5 end-to-end
spacing twice each, one more rule not named in its summary), all but two of them in the channel square between
ways 1 and 5 where detailed routing leaves its last violations. They stand in `signoff/pending` under
`l1d_cache:drc`, not mended. The same build was started again here at 21:47 UTC on 26 December (runs way-route-14 and
top-route-17, flow as at `895534e`; no flow file has changed since); every figure up to the ECO stages equals top-route-16's (330 router violations after segment 0), and the routing ECO stage was running when this was written (`runs/2026-12-26-top-route-17.rst`). Since `0d12323` the bench's
`refill` run also fails on a load that is replayed where no replay cause of the specification applies, which a
fault in the MSHR directory's reservation term had passed.

top-route-7-eco (top-route-7 routed with the flow of `10247a0`, then the flavour ECO stage of `e9958e3`) gives
SIGNOFF OPEN: 23 checks pass and six are open, each on a row of `signoff/pending`. It misses setup (-46.9 ps at SS,
19 endpoints), hold at FF (-7.1 ps, 11 endpoints on the store inputs), slew (30 pins at SS, on long wires),
port-register clock skew at FF (63.0 ps against 58.8), static drop on VSS (2.02%) and 12 violations that detailed
routing left after its 30 iterations (routing and LVS are open on them). Flat timing across both levels misses (see
the table). Later tops repeated top-route-7 through detailed routing (top-route-11 and top-route-13, whose routed
database was lost with its build folder before its ECO stages); the routing ECO stage (`eco_route.tcl`) that the make
flow runs after the routed top has not yet completed on any top laid out here. The probe rate with store commits running misses
the requirement (see the table). The way with its SRAM clocks gated (way power 25.1 mW against 50.5) did not land; its
record is `runs/2026-12-21-way-sram-gates.rst`. Every miss is in `signoff/pending` with its figure and reason, the
figures of the sign-off runs are in `runs/signoff.csv`, and each run's record is listed in `runs/index.rst`.

The figures below are from runs way-route-10 (commit `a86ad2e`) and top-route-7-eco (flow of `10247a0`, ECO stage,
sign-off and flat timing at `e9958e3`; flat timing is run flat-final-5), unless a row names another run; the project's
own checks were run on top-route-7-eco at `e9958e3`. **RTL freeze** is declared at commit `d5a0977`. The RTL changed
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
| DRC, LVS | sign-off | way clean (way-route-10); top DRC passes (the deck ran on a sample of 216 of the die's 1,080 windows), routing and LVS fail on 12 violations that detailed routing left after 30 iterations, two of them shorts (top-route-7-eco); the `make signoff` build of `895534e` reported four DRC rules failing at the top (see above) | way met, top open |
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
early sign-off run. On a fresh clone of commit `f8f5b14` with an empty HOME, 12 steps passed and none failed.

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

Tools needed: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, the ASAP7 kit as installed with the flow, Verilator, Icarus Verilog,
KLayout, OpenSTA, Python 3, and rumur for `make model`. `build/` holds every result and is never committed.
