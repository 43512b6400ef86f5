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

![Floorplan of the routed top: eight tiles in two rows, the spine between them with the fill-bus band, the channels, and the M8 and M9 supply straps](runs/duckweed_rs_floorplan.png)

The floorplan of the routed top after its ECO (run 07, layout F) is drawn
to scale from its DEF by `make picture`. The grey areas are the top's own
cells.

**Status: not signed off.** The RTL is frozen (see the specification,
RTL freeze). Both levels are routed to GDS. The tile passes its whole
sign-off (`SIGNOFF PASS rs_tile`, run 07). The top meets setup and hold in
both modes at every corner, routes without a violation and passes LVS,
equivalence, the netlist simulations, mutants and coverage in sign-off,
but two checks fail: its static drop at full load (3.58% on VDD against
its 2.1% share) and DRC, where the V6 cuts of the grid's via stacks stand
too close. The project's flat timing across the hierarchy misses hold at
FF by 4.1 ps on port paths. These items stand in `signoff/pending`, and
run 07 records the figures below.

## Targets and results

Figures come from the runs in `runs/` (table `runs/runs.csv` gives the
commit of each). Timing is sign-off's, at SS (0.63 V, 100 C) for setup and
at SS, TT and FF for hold, with extracted parasitics, 5% derates and 32 ps
and 8 ps of uncertainty, unless the row says otherwise.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, tile | 937.5 MHz (1066.67 ps), setup and hold | setup +4.9 ps (SS), hold +6.7 ps (FF); clock skew 17.0 ps | 07 |
| core clock, top | 937.5 MHz, setup and hold | setup +18.8 ps (SS), hold +7.0 ps (FF), both modes at SS, TT and FF; tile clock pins within 13.3 ps | 07 |
| flat timing, top with eight tiles (own script) | no violation | SS setup +10.5 ps, hold +7.1 ps; FF hold -4.1 ps on 68 `disp_` inputs, whose port delays count from the mean clock arrival of all registers, tiles included | 07 |
| issue rate, dependence-free stream | at least 1.0 per pipe per cycle | 1.000 | 07 |
| dispatch to earliest issue | at most 6 cycles | 3 | 07 |
| wakeup loop | exactly 2 cycles | 2 | 07 |
| testbench, coverage, mutants | all runs pass, 90% lines and branches | 12 of 12 runs; tile 100% lines and branches; mutants 96.7% and 95% | 07 |
| cells per tile | about 23,000 (ceiling 46,000) | 22,404 synthesized at DEPTH 16, 27,415 placed | 07 |
| cells of the top | about 16,000 (ceiling 32,000) | 24,688 synthesized (3,852 registers) | 07 |
| tile shape | 1:2.2 to 1:2.5 at 52% | 54.864 x 122.040 um, 1:2.224, 52% at floorplan | 07 |
| die | near-square, aspect at most 1.2 | 264.816 x 315.360 um, 83,512 um2, aspect 1.191 | 07 |
| channels | at most 12 um | 11.664 um | 07 |
| routing | tile M1 to M6, top to M7, grid to M9 | tile M2 to M5, top M2 to M7; no router violation at either level | 07 |
| static IR drop at full load | 0.3% tile, 2.1% top | tile 0.201%; top 3.58% on VDD (over), 2.04% on VSS | 07 |
| idle and partial-load power (own script) | at most 15% and 40% of full load | idle 9.5%, partial 30.8% of 78.4 mW | 07 |
| SLVT share (own script) | at most 35% of cells | 28.4% of 279,894 cells (top alone 46.5%, each tile 23.4%) | 07 |
| scan (own script) | full scan, every chain shifts | 20 chains, 27,843 scan flops, all shift; the two core-reset synchronizer flops are the only flops without scan | 07 |
| reset from unknown (own script) | no control output unknown | pass at both levels | 07 |
| sign-off verdict | SIGNOFF PASS at both levels | tile PASS; top FAIL, 27 checks passed, ir and drc failed (27,089 V6 spacing markers in the grid's via stacks) | 07 |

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
| `tests/cases/` | the project's own test inputs: scripts that plant a deliberate fault in a copy of each own check's input. Files taken from elsewhere would stand in `tests/fixtures/`, and there are none |

## Building

The tools the project needs: the machine's `signoff` command (the project's
sign-off; only its SIGNOFF PASS counts as signed off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Verilator and Rumur (for `make model`).

| command | what it does |
| --- | --- |
| `make sim` | the twelve testbench runs in Verilator |
| `make sim-four-state` | the same runs in the four-state simulator |
| `make model` | the Murphi models (outside CI) |
| `make tile-place`, `make top-place` | synthesis, floorplan, scan, placement of each level |
| `make tile-gds`, `make top-gds` | clock tree, routing, fill and GDS of each level |
| `make top-eco` | the scripted ECO on the routed top, with its GDS written again |
| `make signoff` | both levels from a clean checkout to GDS, sign-off on each, and the project's own checks with their faults |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make power-ratios` | the power ratios and the static drop of the three workloads, from sign-off's power and IR checks run once a workload |
| `make flat-timing`, `make netsim-top`, `make slvt-share` | the project's own checks (each has a target that plants its fault) |
| `make picture` | the floorplan picture above |
| `make ci` | what CI runs |
| `.ci/run` | the CI entry point; it prints `N passed, N failed` |

`build/` holds every result and is never committed.
