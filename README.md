# Duckweed-RS

Duckweed-RS holds the memory reservation stations of a mobile out-of-order
core. Rename sends up to eight memory micro-ops a cycle; each goes to one of
eight queues, one per memory pipe (four load pipes, four load/store pipes).
Every queue issues its oldest ready micro-op each cycle, with speculative
wakeup behind loads, cancel and re-arm on a miss, and store barriers from a
64-entry store-status table. The block is built on ASAP7 at 937.5 MHz as one
hardened queue tile, `rs_tile`, placed eight times, and the top,
`duckweed_rs`, which holds dispatch, steering, credits, wakeup fan-out,
performance counters, an AHB-Lite port on the fabric clock and two stages of
the 552-bit L2 fill bus.

![Placed top level](runs/duckweed_rs_place.png)

**Status: not signed off.** RTL, testbench, protocol models, constraints
and both levels placed; the tile is also routed to GDS, and sign-off's
timing, clock, electrical and routing checks pass on it. The top's clock
tree and routing, the power and IR runs, DRC, LVS and the whole sign-off of
both levels come next. Open items are listed in `signoff/pending`.

## Targets and results

Figures come from the runs in `runs/` (table `runs/runs.csv`); the
commit of each is given there. Placement figures are at SS (0.63 V, 100 C)
with scan flops, clock gates, 5% derates, 32 ps setup uncertainty and ideal
clocks; the routed figures of the tile are sign-off's, from extracted
parasitics.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, tile, placed | 937.5 MHz (1066.67 ps) | WNS +12.4 ps after placement repair | 04 |
| core clock, tile, routed, sign-off | setup and hold at SS, TT and FF | setup +1.5 ps (SS), hold +6.0 ps (FF); skew 13.5 ps | 06 |
| core clock, top | 937.5 MHz | WNS -30.9 ps, TNS -125 ps after placement repair | 04 |
| issue rate, dependence-free stream | at least 1.0 per pipe per cycle | 1.000 | 03 |
| dispatch to earliest issue | at most 6 cycles | 3 | 03 |
| wakeup loop | exactly 2 cycles | 2 | 03 |
| testbench, coverage, mutants | all runs pass, 90% lines and branches, bars of the limits | 12 of 12 runs; coverage passes; 28 of 30 and 18 of 20 mutants | 03 |
| cells per tile | about 23,000 (ceiling 46,000) | 22,404 synthesized at DEPTH 16 | 04 |
| cells of the top | about 16,000 (ceiling 32,000) | 23,153 synthesized (3,798 registers) | 05 |
| tile shape | 1:2.2 to 1:2.5 at 52% | 54.864 x 122.040 um, 1:2.224, 52% | 04 |
| die | near-square, aspect at most 1.2 | 262.224 x 310.500 um, aspect 1.184 | 04 |
| channels | at most 12 um | 10.8 um | 04 |
| top global route | no overflow | 4,406 (2.0% of the die over capacity) | 04 |
| setup and hold of the top, extracted | no violation | not run | |
| static IR drop | 0.3% tile, 2.1% top at full load | not run | |
| idle and partial-load power | at most 15% and 40% of full load | not run | |
| SLVT share | at most 35% of cells | 5.7% of the synthesized tile; not counted on a final netlist | 02 |
| DRC, LVS, sign-off verdict | SIGNOFF PASS at both levels | not run; the routed tile has no router violation | 06 |

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and self-checking testbench |
| `model/` | Murphi models of the message protocol and of the wakeup and cancel pipeline |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, scan and report scripts, flow settings by level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | the project's own checks |
| `designs/`, `signoff/` | sign-off configuration and limits of each level |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
| `tests/` | own test inputs (`tests/cases/`) and deliberate faults for the own checks (`tests/faults/`) |

## Building

The tools the project needs: the machine's `signoff` command (the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Verilator and Rumur (for `make model`).

| command | what it does |
| --- | --- |
| `make sim` | the twelve testbench runs in Verilator |
| `make sim-four-state` | the same runs in the four-state simulator |
| `make model` | the Murphi models (outside CI) |
| `make tile-place`, `make top-place` | synthesis, floorplan, scan, placement of each level |
| `make ci` | what CI runs |
| `.ci/run` | the CI entry point; it prints `N passed, N failed` |

`build/` holds every result and is never committed.
