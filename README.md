# DAVOS-L1D

DAVOS-L1D is the L1 data cache of an out-of-order application core: 32 KB in eight ways of 64 sets with 64 B lines,
virtually indexed and physically tagged, MOESI, SEC-DED on tags and data, two load ports and a store-address probe
port, 16 MSHRs, a six-beat refill buffer on credits and a two-line writeback buffer towards L2, and an AHB-Lite
register port on the fabric clock. It is built in ASAP7 for 850 MHz as two levels: the way partition `l1d_way`
(four data banks, four check macros and three tag copies), hardened once and placed eight times, and the top
`l1d_cache`, which holds the port logic, the MSHR file, way select, pseudo-LRU, the refill and writeback buffers and
the AHB-Lite bridge.

![The routed way partition, run way-route-9](runs/l1d_way_final.png)

![The routed top at the new outline, run top-route-7: M4 in pale blue, M6 in orange, M7 in red over the eight ways](runs/l1d_cache_top_route_7.png)

## Status

The design is **not signed off**. The way partition is signed off: run way-route-10 (commit `a86ad2e`) gives
SIGNOFF PASS at `l1d_way` (28 checks passed), and way-route-11 (commit `03e0dfb`, rebuilt from an empty build folder
on another machine) repeats it with the same figures. The top's latest runs have not reached sign-off. top-route-8 (commit `03e0dfb`, the
ways' M6 supply pairs centred for the static drop on VSS) reached detailed routing only: at its global route setup
was -74.5 ps and hold -85.3 ps on scan shift inputs, from 153 ps of skew inside the core clock
(`runs/2026-12-22-top-route-8.rst`). top-route-9 (commit `9354acf`) found the cause, the global router detouring a
few upper-level clock nets of the register tree around the channel, and routed the clock nets alone first, keeping
those routes: its hold repair met every endpoint, but its detailed routing stood at 17,133 violations after seven
iterations and was stopped
(`runs/2026-12-22-top-route-9.rst`). top-route-10 (commit `835e47d`) kept the clock routes of the tree's trunk nets
only, and its detailed routing converged no faster (43,296 violations after three iterations, stopped;
`runs/2026-12-23-top-route-10.rst`). With the same placement and tree as top-route-7 in both, 90% of top-route-9's
violations lay in the first rows of cells before the ways' pin edges, and the difference from top-route-7 lay in the
global route: the ways' M6 offset in the top's grid and the clock routes. top-route-11 (commit `0b4bfbc`) takes
both back (the routing ECO stage centres each way's pair instead); its global route repeats top-route-7's figures
exactly, and so does its detailed routing, iteration by iteration, to top-route-7's 12 violations after 30
iterations (6 h 47 min on this machine, whose late iterations took up to 26 minutes on three spots of about 10 x 15
um before the pin edges of ways 1 and 5, where select logic and lookup-bus repeaters crowd). Sign-off's timing checks
of its routed database and the first ECO stage give top-route-7's figures again; the routing ECO stage had begun
when this was written (`runs/2026-12-23-top-route-11.rst`, layout picture `runs/l1d_cache_top_route_11.png`). top-route-12 (commit `d45e605`, branch `top-pad`) tries one
site of cell padding in placement against those spots; its global route came out 24% longer
(20.69% of the resources against 16.61%), and it was stopped there, not merged (`runs/2026-12-23-top-route-12.rst`). The commits of the branches `top-pad` and
`sram-clock-gates` did not land: only their records are in this repository. top-route-11's build folder was then
lost, and top-route-13 (commit `f1923a6`) built both levels again from the committed files: the way (way-route-12)
gives SIGNOFF PASS with way-route-10's figures, and the top equals top-route-11 through its global route. Its
detailed routing was tried in segments that each write their database (`flow/l1d_cache/detail_route.tcl`); after
the router's own first ten iterations (1,286 violations, top-route-11's figure, in half of top-route-11's time on a
machine without other work) the script's own schedule converged far more slowly, so the stage runs the router's
schedule in one segment again. That run had begun when this was written, and the record reads where the
routing hot spots come from: the victim select's per-set state and read multiplexers, column 1's station and the
lookup buses' repeater banks, together in the channel between ways 1 and 5 (`runs/2026-12-24-top-route-13.rst`). The routing ECO stage
(`eco_route.tcl`) that the make flow runs after the routed top has not yet completed on any top. The top's figures below are therefore still those of top-route-7-eco. The top is routed at the new outline within the specification's
102,000 um² (441.07 x 231.12 um). The make flow now ends the top with an ECO stage that only swaps cells between
threshold-voltage flavours (same outline and pins, no cell moved, no wire changed): it balances the clock tree across
both levels and mends setup, slew and hold where a swap can (`make top-eco`; `runs/2026-12-22-top-eco.rst`). The
latest top, top-route-7-eco (top-route-7 routed with the flow of `10247a0`, then the ECO stage of `e9958e3`), gives
SIGNOFF OPEN: 23 checks pass and six are open, each on a row of `signoff/pending` (the record check does not apply
to the recording run itself). It passes crossings, equivalence, the RTL comparison, gate-level simulation, the bench,
coverage, mutants, power, DRC and the clock slew at TT (now that the wide clock-gate leaf has gates of its own), IR
on VDD, and misses on setup (-46.9 ps at SS, 19 endpoints), hold at FF (-7.1 ps, 11 endpoints on the store inputs), slew (30
pins at SS, on long wires), port-register clock skew at FF (63.0 ps against 58.8), IR on VSS (2.02%) and 12
violations that detailed routing left after its 30 iterations (routing and LVS are open on them). The same ECO stage on
top-route-6 gave -8.7 ps of setup at sign-off and the only clock skew across both levels within 100 ps at SS (92.5
ps), but not at FF (113.0 ps). Flat timing across both levels misses (see the table). The way with its SRAM clocks
gated (branch `sram-clock-gates`, `df66dcb`) passes every way check but the record at 25.07 mW against 50.54, and is
not merged until the top is run with its views. Every miss is in `signoff/pending` with its figure and reason, and
the figures of the sign-off runs are in `runs/signoff.csv`.

The figures below are from runs way-route-10 (commit `a86ad2e`) and top-route-7-eco (flow of `10247a0`, ECO stage,
sign-off and flat timing at `e9958e3`; flat timing is run flat-final-5), unless a row names another run; the project's
own checks were run on top-route-7-eco at `e9958e3`. **RTL freeze** is declared at commit `d5a0977`. The RTL changed
once since, at `c4743e9`, for finding R28 of the design review (a lookup that reads an uncorrectable tag ends in an
error and allocates nothing).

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
| DRC, LVS | sign-off | way clean (way-route-10); top DRC passes (the deck ran on a sample of 216 of the die's 1,080 windows), routing and LVS fail on 12 violations that detailed routing left after 30 iterations, two of them shorts (top-route-7-eco) | way met, top open |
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
early sign-off run. On a fresh clone of commit `591cbe5` with an empty HOME, 11 steps passed and none failed; the
chain self-test step came later and was run on its own.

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
