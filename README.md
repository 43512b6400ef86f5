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

The floorplan of the routed top after its ECO (run 11, layout K) is drawn
to scale from its DEF by `make picture`. The grey areas are the top's own
cells.

**Status: signed off, release 1.1 (commit a4b9e88).** Both levels
pass their whole sign-off from one `make signoff` of a clean checkout at
91b3342 with `--record` (`SIGNOFF PASS rs_tile`, `SIGNOFF PASS
duckweed_rs`, run 11), which ended with no failed step, flat timing
across the hierarchy included; `signoff run --release` passes at both
levels on a clean checkout with that run's record (the tile at 124ddac and the top at 8c59a53; the commits after 8c59a53 change only documents, run records and a log excerpt). Release
1.1 meets its four targets: the top's own cells are 40,596 placed and take
18.444 mW at full load and 4.492 mW at idle, and the block 70.813 mW.
One own check outside `make signoff` fails: `make views-check` finds the
top's Liberty 6.3 ps from flat timing at the `issue_` outputs, against its
5 ps (see Open items). Nothing is pending at sign-off, so
`signoff/pending` stays removed; what is still open or was left out is
listed below under Open items. The RTL is frozen (see the specification, RTL
freeze). Every release, with its commit, run and verdicts, is listed in the
release record (Releases, under `doc/`).

## Targets and results

Figures of the top's layout come from run 11 (`runs/11-repair-cost.rst`):
one `make signoff` on a clean checkout at commit 91b3342, with
`SIGNOFF_FLAGS=--record`, which built both layouts into an empty build
folder. The tile's layout, the RTL and the testbench are those of release
1.0, so rows of the tile and of function cite run 09, where they were
first measured, and run 10 for the bench, coverage and mutant figures;
run 11's sign-off passed the same checks again, with the same bench
figures in its record and the same mutant survivors.
`runs/runs.csv` gives the commit of every layout. Timing is sign-off's, at
SS (0.63 V, 100 C) for setup and at SS, TT and FF for hold, with extracted
parasitics, 5% derates and 32 ps and 8 ps of uncertainty, unless the row
says otherwise.

| target | required | measured | run |
| --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS at both levels | `SIGNOFF PASS rs_tile` (27 passed; 28 in the release run), `SIGNOFF PASS duckweed_rs` (29 passed; 30 in the release run) | 11 |
| core clock, tile | 937.5 MHz (1066.67 ps), setup and hold | setup +4.9 ps (SS), hold +6.7 ps (FF); clock skew 17.0 ps | 09 |
| core clock, top | 937.5 MHz, setup and hold | setup +19.1 ps (SS), hold +7.5 ps (FF), both modes at SS, TT and FF; tile clock pins within 11.4 ps | 11 |
| flat timing, top with eight tiles (own script) | no violation | SS setup +17.3 ps, SS hold +18.8 ps, FF hold +7.6 ps | 11 |
| issue rate, dependence-free stream | at least 1.0 per pipe per cycle | 1.000 | 09 |
| dispatch to earliest issue | at most 6 cycles | 3 | 09 |
| wakeup loop | exactly 2 cycles | 2 | 09 |
| testbench, coverage, mutants | all runs pass, 90% lines and branches | 12 of 12 runs; 100% lines and branches at both levels; mutants 100% and 90% (top), 100% and 95% (tile) | 10 |
| cells per tile | about 23,000 (ceiling 46,000) | 22,404 synthesized at DEPTH 16, 27,415 placed | 09 |
| cells of the top | about 16,000 (ceiling 32,000) | 24,688 synthesized, 40,596 placed | 11 |
| top's placed cells, release 1.1 | at most 45,000 (59,731 in 1.0) | 40,596 | 11 |
| top's own power, release 1.1 (own script) | at most 20.0 mW at full load and 5.0 mW at idle (24.628 and 6.063 in 1.0) | 18.444 mW and 4.492 mW | 11 |
| block power at full load, release 1.1 | at most 72.4 mW (76.997 in 1.0) | 70.813 mW | 11 |
| top's cell area, release 1.1 | at most 7,062 um2 (1.0) | 5,228 um2 | 11 |
| tile shape | 1:2.2 to 1:2.5 at 52% | 54.864 x 122.040 um, 1:2.224, 52% at floorplan | 07 |
| die | near-square, aspect at most 1.2 | 264.816 x 315.360 um, 83,512 um2, aspect 1.191 | 11 |
| channels | at most 12 um | 11.664 um | 07 |
| routing | tile M1 to M6, top to M7, grid to M9 | tile M2 to M5, top M2 to M7; no router violation at either level | 11 |
| DRC | no class of error beyond a stock block's | no judged marker at either level, in three draws of windows at the top | 11 |
| static IR drop at full load | 0.3% tile, 2.1% top (3% block at 1.25 times full load) | tile 0.18% VDD, 0.20% VSS; top 1.65% VDD, 1.36% VSS; block 2.29% VDD and 1.95% VSS at 1.25 times | 11 |
| idle and partial-load power (own script) | at most 15% and 40% of full load | idle 7.9%, partial 28.8% of 70.8 mW | 11 |
| SLVT share (own script) | at most 35% of cells | 24.6% of 259,916 cells (top alone 30.9%, each tile 23.4%) | 11 |
| scan (own script) | full scan, every chain shifts | 20 chains, all shift; the two core-reset synchronizer flops are the only flops without scan | 11 |
| reset from unknown (own script) | no control output unknown | pass at both levels | 11 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | all written; timed from the views folder alone, both levels equal sign-off's worst setup and hold; the top's Liberty lies within 2.9 ps of flat timing at every port but the `issue_` outputs, which miss the check's 5 ps (see Open items) | 11 |

## Open items

These stay open in the release, or were left out of its checks. Figures
come from run 11 and its release runs unless the item names another run.

| item | figure | run |
| --- | --- | --- |
| mutant survivors | tile survivor 91 (entry 2's second source captures broadcasts while the entry is not valid) has no effect at the ports in function mode, since allocation writes the source before the entry can be granted or freed; the cancel run's cases for unused sources, tags given again and entries written again do not catch it (argument in run 10); top survivors 94 (`u_tile5.drop1` inverted in the tile's `busy`, which feeds only clock-gate enables) and 101 (the clock-gate enable of counter 14 stuck at 1, while the counter's register reloads its own value) have no effect at the ports | 10, 09 |
| rename's rules (review W2) | the block does not detect an unused source whose tag field names a load in flight, or a tag given again while a reader of its old value is still queued; such a micro-op can wait for a `wake_` that never comes, or issue again with the new value | 10 |
| tile views handed on | no derates, so paths into a tile timed from its view alone read up to 42 ps more setup slack than flat timing; the tile's Liberty comes from the layout flow's own extraction, about 9% more wire capacitance than the handed SPEF, and `issue_` ports differ by up to 12 ps from flat timing on the handed SPEFs | 09, 07 |
| RTL against netlist | not a full proof at either level: 2 of 9,164 compare points of the tile (`left_count[1]`, `left_count[2]`) and 47 of 18,323 of the top (the value bits of counter 14) rest on 20,000 random cycles | 11 |
| equivalence | compared only with `scan_en` at 0, and `scan_out` not compared; the scan paths are covered by the scan shift simulation through every chain | 11 |
| clock-domain crossings | the static crossing `u_tile*.free_count` is listed with its reason and not verified; the shift mode is not searched | 11 |
| LVS | the kit has no LVS deck: metal and vias are traced to the cells' pins, no device is extracted, and the tiles are not traced inside at the top | 11 |
| top's Liberty against flat timing (own check, `make views-check`) | fails on layout K: the `issue_` outputs differ by up to 5.6 ps of setup slack at SS and 6.3 ps at FF, against the check's 5 ps, on ports with 318 to 458 ps of setup slack; every other port is within 2.9 ps. On both failing ports the tile's BUFx2 output drives about 25 fF of the top's wire, 44 to 46 ps long, to a small repeater (slew at its end 150 ps at FF, 210 ps at SS); flat timing computes it as one RC tree, the Liberty as the tile's lumped-load arc joined to the top's wire | 11 |
| DRC | the deck runs on 173 of the top's 864 windows (36 of the tile's 78), and 217,859 markers in 18 rules that stock blocks also break (12,044 in 9 in the tile) are not judged; two more draws of windows on the top found no judged marker (227,981 markers in 15 stock rules and 218,464 in 16) | 11 |
| crosstalk | sign-off times every path without coupling between neighbouring wires, and since layout K the top's timing repair runs without the layout tool's crosstalk cures, so no figure in this release says how far switching neighbours move the long nets of the top (grant broadcasts, allocation buses, fill bus, `issue_` outputs, wakeup and cancel fan-out) | 11 |
| fanout | no limit, since neither the Liberty nor the SDC sets one | 11 |
| power | glitch power is left out (the activity comes from a simulation without cell delays), and the block's power counts every tile at the figure of the tile's own run of the same workload | 11 |
| corners | one set of RC rules serves the slow and the fast corner | 11 |
| routing | nets with a non-default rule are checked against the LEF's spacing, not the rule's | 11 |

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
| `make power-breakdown` | the top's own power at full load and idle by cell class and by unit, cell by cell from the same power runs, against the targets of release 1.1 |
| `make repair-census`, `make stage-power STAGE=5_1_grt` | the cells that the layout flow inserted in the routed top, by group, repair, stage, size and wire; the top's power estimate at one stage of its layout |
| `make flat-timing`, `make netsim-top`, `make slvt-share` | the project's own checks (each has a target that plants its fault) |
| `make picture` | the floorplan picture above |
| `make ci` | what CI runs |
| `.ci/run` | the CI entry point; it prints `N passed, N failed` |

`build/` holds every result and is never committed.
