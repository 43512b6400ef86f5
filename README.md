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

The floorplan of the routed top after the handshake ECO (run 14) is drawn to scale from its DEF by `make picture`. The grey areas are the top's own
cells.

**Status: release 1.2 (commit 6843227), with two faults mended since
(runs 13 and 14). Both levels pass sign-off; three own checks fail, so
the block is not signed off by the project's rule.** After release 1.2
the register handshake was repaired, so that a write answered with ERROR
no longer takes effect after a one-cycle core reset, and the shift mode
now times `scan_en`. The handshake repair is an ECO on release 1.2's
routed top: `rtl/` keeps the frozen RTL, the change is `eco/handshake.patch`,
and `flow/eco_handshake.tcl` adds its 12 cells to the rebuilt top of
release 1.2, whose placement and repair stay as they were. The tile's
layout is unchanged. One `make signoff` of a clean checkout at d3adb36
with `--record` built both layouts and gives `SIGNOFF PASS rs_tile` and
`SIGNOFF PASS duckweed_rs`; its top scan shift run failed on the scan
plan's chain lengths, which 5c2312f and 2356dd5 mend, and passes on the
same build (run 14).

* Crosstalk timing fails. With switching neighbours counted, setup at SS
  reads -248.6 ps in the tile and -371.0 ps flat, and hold -12.3 ps at FF.
* The bound on glitches that neighbours throw onto quiet nets fails on
  1,055 top nets and 76 tile nets at SS.
* The views agree with sign-off, and the top's Liberty agrees with flat
  timing at every port. At the tile pins the tile's view still reads up to
  25.9 ps less hold slack than flat timing, so the views check fails.
* The scan enables of the AHB slave, on `fabric_clk`, are held at 1 in
  shift mode and not timed; every other `scan_en` path is.
* Glitch power is counted and holds every power target.

The failing checks stand in `signoff/pending` and are listed below under
Open items. The RTL was frozen, and has changed once since, for the
handshake, as an ECO (see the specification, RTL freeze). Every release,
with its commit, run and verdicts, is listed in the release record
(Releases, under `doc/`).

## Targets and results

Figures come from run 14 (`runs/14-handshake-eco.rst`): one
`make signoff` on a clean checkout at commit d3adb36, with
`SIGNOFF_FLAGS=--record`, which built both layouts into an empty build
folder, and the top's scan shift run at 2356dd5 on that build. The tile's
layout is that of release 1.0, so rows of the tile's layout cite run 09,
where they were first measured; run 14's sign-off passed the same checks
again.
`runs/runs.csv` gives the commit of every layout. Timing is sign-off's, at
SS (0.63 V, 100 C) for setup and at SS, TT and FF for hold, with extracted
parasitics, 5% derates and 32 ps and 8 ps of uncertainty, unless the row
says otherwise.

| target | required | measured | run |
| --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS at both levels | `SIGNOFF PASS rs_tile` (26 passed) and `SIGNOFF PASS duckweed_rs` (29 passed, the ECO's `frozen` check and goals included) in `make signoff` at d3adb36, whose clean checkout had no lock to compare | 14 |
| core clock, tile | 937.5 MHz (1066.67 ps), setup and hold | setup +4.9 ps (SS), hold +6.7 ps (FF); clock skew 17.0 ps | 09 |
| core clock, top | 937.5 MHz, setup and hold | setup +35.3 ps (SS), hold +6.1 ps (FF), both modes at SS, TT and FF; tile clock pins within 10.7 ps | 14 |
| flat timing, top with eight tiles (own script) | no violation; at least +3.5 ps SS setup and +5.7 ps FF hold | SS setup +26.6 ps, SS hold +20.8 ps, FF hold +6.2 ps | 14 |
| issue rate, dependence-free stream | at least 1.0 per pipe per cycle | 1.000 | 14 |
| dispatch to earliest issue | at most 6 cycles | 3 | 14 |
| wakeup loop | exactly 2 cycles | 2 | 14 |
| testbench, coverage, mutants | all runs pass, 90% lines and branches | 12 of 12 runs in Verilator and in the four-state simulator, on the frozen RTL with the handshake patch; 100% lines and branches at both levels; mutants 100% and 90% (top), 100% and 95% (tile) | 14 |
| cells per tile | about 23,000 (ceiling 46,000) | 22,404 synthesized at DEPTH 16, 27,415 placed | 09 |
| cells of the top | about 16,000 (ceiling 32,000) | 24,628 synthesized from the release RTL (24,688 from the frozen RTL), 40,654 placed | 14 |
| top's placed cells, release 1.1 | at most 45,000 (59,731 in 1.0) | 40,654 | 14 |
| top's own power, release 1.1 (own script) | at most 20.0 mW at full load and 5.0 mW at idle (24.628 and 6.063 in 1.0) | 18.865 mW and 4.512 mW | 14 |
| block power at full load, release 1.1 | at most 72.4 mW (76.997 in 1.0) | 70.966 mW | 14 |
| top's cell area, release 1.1 | at most 7,062 um2 (1.0) | 5,216 um2 | 14 |
| tile shape | 1:2.2 to 1:2.5 at 52% | 54.864 x 122.040 um, 1:2.224, 52% at floorplan | 07 |
| die | near-square, aspect at most 1.2 | 264.816 x 315.360 um, 83,512 um2, aspect 1.191 | 14 |
| channels | at most 12 um | 11.664 um | 07 |
| routing | tile M1 to M6, top to M7, grid to M9 | tile M2 to M5, top M2 to M7; no router violation at either level, the ECO's routing included | 14 |
| DRC | no class of error beyond a stock block's | no judged marker at either level (the top in the default draw of windows) | 14 |
| static IR drop at full load | 0.3% tile, 2.1% top (3% block at 1.25 times full load) | tile 0.18% VDD, 0.20% VSS; top 1.39% VDD, 1.26% VSS; block 1.96% VDD and 1.83% VSS at 1.25 times | 14 |
| idle and partial-load power (own script) | at most 15% and 40% of full load | idle 7.9%, partial 28.6% of 71.0 mW | 14 |
| SLVT share (own script) | at most 35% of cells | 24.1% of 259,974 cells (top alone 27.8%, each tile 23.4%); 11,300 SLVT cells at the top (20,190 in 1.0) | 14 |
| scan (own script) | full scan, every chain shifts | 20 chains, all shift (chain 18 three flops longer after the ECO); the two core-reset synchronizer flops are the only flops without scan | 14 |
| scan enable in shift mode | timed at both levels, or listed as not timed | tile: 3,018 scan enables and test enables, setup +6,316 ps and hold +31.5 ps at SS, +17.5 ps at FF; top: 3,922 on `core_clk`, setup +5,043 ps and hold +99.1 ps at SS, +39.4 ps at FF (own OpenSTA reading of sign-off's databases); the AHB slave's 72 on `fabric_clk` are held at 1 and not timed (see Open items) | 13, 14 |
| reset from unknown (own script) | no control output unknown | pass at both levels | 14 |
| crosstalk timing (own check) | no negative slack with switching neighbours counted, at both levels and flat, both modes, setup at SS, hold at SS and FF | fails: SS setup tile -248.6 ps, top with the tile's model -285.8 ps, flat -371.0 ps; hold -4.9 ps at SS and -12.3 ps at FF at the top and flat, -3.3 ps at SS in the tile (see Open items) | 14 |
| quiet-net noise (own bound) | no net into a register, clock gate or clock pin over the DC noise margin | fails under the first-order bound: tile 76 of 6,414 nets at SS, top 1,055 of 8,531 (see Open items) | 14 |
| glitch power (own check) | idle at most 15% and partial at most 40% with glitches; the block's full load with glitches within 1.25 times sign-off's | with glitches idle 7.5% and partial 28.3% of full load (30.8% with every tile as it ran); block full load 72.668 mW, 1.024 times sign-off's 70.966 mW, so the drop limit's 1.25 times holds | 14 |
| hand-off views (own check, `make views-check`) | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels; the views within 2 ps of sign-off, the top's Liberty within 5 ps of flat timing at every port, the tile's Liberty within 5 ps of flat timing at every tile pin | all written; views equal sign-off's worst setup and hold at both levels; the top's Liberty within 3.5 ps of flat timing at every port; the tile's Liberty inside the top misses at the tile pins (hold -25.9 ps at SS on 1,901 pins, +10.1 ps on 72, setup -77.9 ps on `free_count[4]`; see Open items) | 14 |

## Open items

These stay open, or were left out of the checks. Figures come from run 14
unless the item names another run.

| item | figure | run |
| --- | --- | --- |
| mutant survivors | tile survivor 91 (entry 2's second source captures broadcasts while the entry is not valid) has no effect at the ports in function mode, since allocation writes the source before the entry can be granted or freed; the cancel run's cases for unused sources, tags given again and entries written again do not catch it (argument in run 10); top survivors 94 (`u_tile5.drop1` inverted in the tile's `busy`, which feeds only clock-gate enables) and 100 (the clock-gate enable of counter 14 stuck at 1, while the counter's register reloads its own value; 101 before the handshake's change renumbered the mutants) have no effect at the ports; the same three survive on the release RTL | 10, 13, 14 |
| rename's rules (review W2) | the block does not detect an unused source whose tag field names a load in flight, or a tag given again while a reader of its old value is still queued; such a micro-op can wait for a `wake_` that never comes, or issue again with the new value | 10 |
| tile views handed on (own check, `make views-check`) | the tile's Liberty comes from the handed SPEF's extraction and holds the derates in its checks, but at the tile pins inside the top it still differs from flat timing by more than 5 ps: hold -25.9 ps at SS on 1,901 pins (`u_tile6/bcast_mask[207]`) and -13.9 ps at FF on 488, where the layout tool that writes the view times some of the tile's cells differently from OpenSTA; +10.1 ps on 72 pins (`issue_valid`); setup -77.9 ps at SS on 703 pins (`u_tile7/free_count[4]`) and -37.7 ps at FF, since the view cannot say that `free_count[5]` is tied low (a case analysis on it in the top's SDC would change the top's layout, which the handshake ECO keeps). A path from a tile back into itself reads 11.2 ps pessimistic with the view, and the top's own Liberty has no derates. It stands in `signoff/pending` | 14 |
| RTL against netlist | not a full proof at either level: 2 of 9,164 compare points of the tile (`left_count[1]`, `left_count[2]`) and 47 of 18,332 of the top (the value bits of counter 14) rest on 20,000 random cycles | 14 |
| equivalence | compared only with `scan_en` at 0, and `scan_out` not compared; the scan paths are covered by the scan shift simulation through every chain | 14 |
| clock-domain crossings | the static crossing `u_tile*.free_count` is listed with its reason and not verified; in shift mode, where `scan_en` also opens the core side's capture gate, the AHB payload from `req_wdata` into the core side's write data (8 of its bits in the released netlist) is listed as scheme other with its reason and not verified | 14 |
| LVS | the kit has no LVS deck: metal and vias are traced to the cells' pins, no device is extracted, and the tiles are not traced inside at the top | 14 |
| DRC | the deck runs on 173 of the top's 864 windows (36 of the tile's 78), and 219,689 markers in 18 rules that stock blocks also break (12,044 in 9 in the tile) are not judged; only the default draw of windows was run on the top of run 14 (release 1.1's layout K passed two more draws) | 14 |
| crosstalk timing (own check, `make crosstalk-timing`) | sign-off times every path without coupling. With neighbours counted (the layout tool's coupling term at factor 2 on sign-off's parasitics) every group of the top's paths and the tile's select and tag match lose 100 to 420 ps of setup at SS: flat -371.0 ps on the grant broadcasts, -319.1 ps on the allocation buses, -306.4 ps on the wakeup and cancel fan-out, tile -248.6 ps; hold misses at the `disp_` inputs by 4.9 ps at SS and 12.3 ps at FF, and in the tile by 3.3 ps at SS. On the frozen top of release 1.2 the SS hold reads -4.4 ps on the same path, since sign-off's port reference register moved 0.5 ps earlier when the ECO's three flops joined the clock tree (run 14). The term doubles the wire-load delay of weak stages on loaded wires and follows each net's wire load more than its couplings, so it bounds rather than predicts. Three attempts at the top (cures by timing window, a free track beside each bus wire, cures at the tool's area price) and three in the tile did not close it within the targets (run 12); it stands in `signoff/pending` | 14 |
| quiet-net noise (own bound, `make noise-bound`) | no installed tool reports crosstalk glitches, so a charge-share and a first-order bound against the kit's INVx1 DC noise margins stand in; under the first-order bound 76 tile nets and 1,055 top nets at SS are over the margin (worst 0.474 V against 0.213 V at FF, an INVx2 into a grant mask register). Timing windows, propagated glitches, couplings under 0.1 fF, couplings between the top's wires and the tiles' own, and the TT corner are not analyzed; it stands in `signoff/pending` | 14 |
| scan enable in shift mode | the scan enables and clock-gate test enables of the AHB slave (72, on `fabric_clk`) are held at 1 in the top's shift mode and not timed: sign-off holds every path between the clocks to 1 ns and allows no longer bound, and `scan_en`, referenced to `core_clk`, has 3 ns outside the block | 14 |
| register handshake at other fabric clocks | the specification's bounds hold at the 400 MHz of `fabric_clk`. A review of the handshake found that a write cut off by a one-cycle fabric reset can be taken with the next transfer's address when the request reaches the core side later than its address; that needs a `fabric_clk` above about 480 MHz within the 1 ns bound on each crossing path (641 MHz with ideal wires), and it was not changed. `fabric_clk` must not stop while a transfer is under way | 13 |
| fanout | no limit, since neither the Liberty nor the SDC sets one | 14 |
| power | glitches are counted by an own replay of the bench's port activity with gate delays (the top's replays play about half of their clock edges with delays and scale the rest), and the block's power counts every tile at the figure of the tile's own run of the same workload; replayed flat, the six empty tiles of the partial run draw 0.40 mW each rather than an idle tile's 0.13 mW, which would put partial load near 31% | 12, 14 |
| corners | one set of RC rules serves the slow and the fast corner | 14 |
| routing | nets with a non-default rule are checked against the LEF's spacing, not the rule's | 14 |

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, as frozen at release 1.2 |
| `eco/` | the RTL change made since as an ECO on the frozen top, as a patch that make applies to a copy |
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
| `make sim` | the twelve testbench runs in Verilator, on the release RTL |
| `make sim-four-state` | the same runs in the four-state simulator |
| `make model` | the Murphi models (outside CI) |
| `make tile-place`, `make top-place` | synthesis, floorplan, scan, placement of each level |
| `make tile-gds`, `make top-gds` | clock tree, routing, fill and GDS of each level |
| `make top-eco` | the scripted timing ECO on the routed top, with its GDS written again: release 1.2's top, rebuilt from the frozen RTL |
| `make eco-rtl`, `make top-handshake` | the release RTL (the frozen RTL with `eco/handshake.patch` applied to a copy under `build/handshake/`), and the handshake ECO on the routed top of release 1.2 |
| `make signoff` | both levels from a clean checkout to GDS, sign-off on each, and the project's own checks with their faults |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC (also run by `make signoff`) |
| `make power-ratios` | the power ratios and the static drop of the three workloads, from sign-off's power and IR checks run once a workload |
| `make power-breakdown` | the top's own power at full load and idle by cell class and by unit, cell by cell from the same power runs, against the targets of release 1.1 |
| `make repair-census`, `make stage-power STAGE=5_1_grt` | the cells that the layout flow inserted in the routed top, by group, repair, stage, size and wire; the top's power estimate at one stage of its layout |
| `make flat-timing`, `make netsim-top`, `make slvt-share` | the project's own checks (each has a target that plants its fault) |
| `make crosstalk-timing`, `make noise-bound`, `make glitch-power` | crosstalk timing of both levels and flat, the quiet-net noise bound, and glitch power of the three workloads (each has a target that plants its fault) |
| `make views-check` | the hand-off views against sign-off, the top's Liberty against flat timing at its ports, and the tile's Liberty against flat timing at the tile pins |
| `make picture` | the floorplan picture above |
| `make ci` | what CI runs |
| `.ci/run` | the CI entry point; it prints `N passed, N failed` |

`build/` holds every result and is never committed.
