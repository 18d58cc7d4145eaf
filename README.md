# DAVOS-L1D

DAVOS-L1D is the L1 data cache of an out-of-order application core: 32 KB in eight ways of 64 sets with 64 B lines,
virtually indexed and physically tagged, MOESI, SEC-DED on tags and data, two load ports and a store-address probe
port, 16 MSHRs, a six-beat refill buffer on credits and a two-line writeback buffer towards L2, and an AHB-Lite
register port on the fabric clock. It is built in ASAP7 for 850 MHz as two levels: the way partition `l1d_way`
(four data banks, four check macros and three tag copies), hardened once and placed eight times, and the top
`l1d_cache`, which holds the port logic, the MSHR file, way select, pseudo-LRU, the refill and writeback buffers and
the AHB-Lite bridge.

![The placed top level, run top-place-1](runs/l1d_cache_place.png)

## Status

The design is **not signed off**. The trial netlist is done: the specification, the protocol models, the full-size
RTL and testbench, the constraints of both levels, and both levels placed at full size at 1.176 ns. Routing, the
clock trees, scan stitching, GDS, views and the whole sign-off run are the next pass. The layout figures below are
from commit `48ded4c` (runs `way-place-1` and `top-place-1`; the RTL has not changed since), and the bench figures
from commit `7edf2e9`.

| Target | Specification | Measured | State |
|---|---|---|---|
| Load latency, index to response at the pins | at most 6 cycles | 5 (bench, all runs) | met |
| Probe latency | at most 6 cycles | 4 (bench, all runs) | met |
| Load hits a cycle, conflict-free | 2.0 | 2.0 (workload run) | met |
| Probes a cycle, without commits or refills | 1.0 | 1.0 (workload run) | met |
| Refill cycles a line | 2.0 | 2.0 (workload run) | met |
| Setup slack at placement, SS, within 5% of the period | -59 ps or better | way +2.2 ps, top -3.0 ps | met at placement |
| Way utilization | 54% | 56.0% | met, but global route overflows (1,295) |
| Plain channels between ways | at most 12 um | 5.5 um | met |
| Outline | about 2:1 | 476.1 x 239.8 um (1.99:1) | met |
| Cells | about 184,000 | about 92,000 after synthesis (8 x 5,586 + 47,387) | far short; nothing padded |
| SLVT share | at most 25% | way 10.3%, top 12.1% after placement | met at placement |
| Clock insertion and skew | 590 ps, 100 ps | not measured (no clock tree yet) | open |
| Static IR drop | 1.5% per level | not measured | open |
| Routing, DRC, LVS, timing with parasitics | sign-off | not run | open |

The protocol models (`make model`, outside CI, about 50 minutes) pass at their four configurations, and each of the
18 runs with a fix switched off fails on the check it protects (`doc/models.rst`). Rules that the models found are
not yet checked against the specification and the RTL: a probe's upgrade allocated while another miss chooses its
victim, the way-disable mask used at victim choice, the allocation count, and two timing decisions (wake-up, what an
eviction waits for) that differ from the RTL as built.

What is open, with its reason, is listed in `signoff/pending` and in the run records under `runs/`. The top's mutant
draw catches 26 of 30 and 19 of 20, the way's passes; the survivors and their reasons are in `doc/verification.rst`.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | behavioural models of the fakeram macros, named by the sign-off configuration |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of the L1-L2 messages and of the pipeline (`make model`) |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks, by level, and the constraints by level and mode |
| `signoff/` | sign-off configuration of both levels, the locked limits, and the open items |
| `designs/` | the design description of each level for the sign-off command |
| `doc/` | the plan, the interface specification, integration notes, the design review, verification and models |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the CI test command and the floorplan checks |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and bench checks at both levels, the mutant draws of both levels, the
way's flow through placement with its floorplan check and an early sign-off run, and the top's synthesis with an
early sign-off run. Other targets: `make way-abstract`, `make top-place`, `make way-check-floorplan`,
`make top-check-floorplan`, `make top-picture` and `make model`.

Tools needed: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, the ASAP7 kit as installed with the flow, Verilator, Icarus Verilog,
KLayout, and rumur for `make model`. `build/` holds every result and is never committed.
