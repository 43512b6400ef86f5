run,commit,level,stage,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,cells,record
01,c6278e7,rs_tile,synthesis,+7,0,not run,not run,not run,2604,23356,01-depth.rst
01,42883d2,duckweed_rs,synthesis,-85,not run,not run,not run,not run,n/a (tiles as timing models),25211,01-depth.rst
02,88f299f,rs_tile,placement,+7.7,0,not run,17,not run,3523,25564,02-first-placement.rst
02,88f299f,duckweed_rs,placement,-64.4,-2.73,not run,80337,not run,6099,51606,02-first-placement.rst
04,4074602,rs_tile,placement,+12.4,0,not run,32,not run,3650,27987 with taps,04-budgets-and-congestion.rst
04,4074602,duckweed_rs,placement,-30.9,-0.125,not run,4406,not run,60120 with tiles,62052 with taps and tiles,04-budgets-and-congestion.rst
05,a36f049,rs_tile,placement,+12.4,0,not run,32,not run,3650,27987 with taps,05-ci-and-floorplan-check.rst
05,a36f049,duckweed_rs,placement,-30.9,-0.125,not run,4406,not run,60120 with tiles,62052 with taps and tiles,05-ci-and-floorplan-check.rst
06,b94e857,rs_tile,route,+1.5,0,+6.0 (FF),0,0 (router),not read,not read,06-tile-routed.rst
07,8fc6612,rs_tile,sign-off (whole run),+4.9,0,+6.7 (FF),0,0 (router and deck),3713.7 cells 27415 placed,22404 synthesized,07-signoff-tile-route-top.rst
07,0d723f7,duckweed_rs,global route (A),not run,not run,not run,6437,not run,not read,not read,07-signoff-tile-route-top.rst
07,0d723f7,duckweed_rs,route (B),-61.5,-3.005,-11.4 (SS),113,2 (router),not read,not read,07-signoff-tile-route-top.rst
07,0d723f7,duckweed_rs,route (C),-68.4,-1.087,+6.3,not kept,2 (router),not read,not read,07-signoff-tile-route-top.rst
07,ae00cb7,duckweed_rs,route (D),-68.6,-1.168,+5.3,278,0 (router),not read,not read,07-signoff-tile-route-top.rst
07,e9666b4,duckweed_rs,sign-off (E; stopped before drc),met,0,met,200,0 (router),not read,not read,07-signoff-tile-route-top.rst
07,088f2d4,duckweed_rs,sign-off (F; whole run),+18.8,0,+7.0 (FF),153,27089 (deck; V6 spacing in grid vias),7582 cells 83512 die,24688 synthesized,07-signoff-tile-route-top.rst
08,3726710,duckweed_rs,global route (G; grid of 3726710 but M7 pairs every 5.4 um; stopped),-43.7,not read,not run,452,not run,not read,not read,08-closure-grid-drc-flat.rst
08,3726710,duckweed_rs,sign-off checks (H; --only slack electrical clocks routing ir drc),+4.1,0,+6.2 (FF),252,0 (deck; 250043 in stock rules not judged),not read,not read,08-closure-grid-drc-flat.rst
08,d65bd47,duckweed_rs,route and ECO (I; tile check margin; flat setup -19.9),not run,not run,not run,567,0 (router),not read,not read,08-closure-grid-drc-flat.rst
08,0835751,rs_tile,make signoff (clean checkout; layout built at 77dedd0),+4.9,0,+6.7 (FF),0,0 (deck; 12044 in stock rules not judged),3713.7,27415 placed,08-closure-grid-drc-flat.rst
08,0835751,duckweed_rs,make signoff (clean checkout; layout H built at 77dedd0),+4.1,0,+6.2 (FF),252,0 (deck; 250043 in stock rules not judged),7091.3 cells 83512 die,60373 placed,08-closure-grid-drc-flat.rst
09,19c01b4,duckweed_rs,signoff run --release (H; tile's release at dba4610 passed too),+4.1,0,+6.2 (FF),252,0 (deck; stock rules not judged),7091.3 cells 83512 die,60373 placed,09-flat-closure-release.rst
09,b88d4c7,duckweed_rs,route and ECO (J; derated tile views; 300 buffer pairs removed; flat setup +3.5),+20.8,0,+6.1 (FF),284,0 (router),7062.1,59731 placed,09-flat-closure-release.rst
09,b88d4c7,duckweed_rs,drc --seed 2 and --seed 3 (J),not run,not run,not run,not run,0 (deck; 255380 and 250172 in stock rules not judged),not read,not read,09-flat-closure-release.rst
09,b88d4c7,rs_tile,make signoff (clean checkout),+4.9,0,+6.7 (FF),0,0 (deck; 12044 in stock rules not judged),3713.7,27415 placed,09-flat-closure-release.rst
09,b88d4c7,duckweed_rs,make signoff (clean checkout; layout J),+20.8,0,+6.1 (FF),284,0 (deck; 247714 in stock rules not judged),7062.1 cells 83512 die,59731 placed,09-flat-closure-release.rst
09,b88d4c7,rs_tile,signoff run --release (clean checkout),+4.9,0,+6.7 (FF),0,0 (deck; stock rules not judged),3713.7,27415 placed,09-flat-closure-release.rst
09,a1e35d4,duckweed_rs,signoff run --release (clean checkout; layout J),+20.8,0,+6.1 (FF),284,0 (deck; 247714 in stock rules not judged),7062.1 cells 83512 die,59731 placed,09-flat-closure-release.rst
10,13bc582,rs_tile,"signoff --only bench,coverage,mutants (cancel run with unused sources and tags given again; survivor 91 stays)",not run,not run,not run,not run,not run,not read,not read,10-release-1.0.1.rst
10,13bc582,duckweed_rs,"signoff --only bench,coverage,mutants (same bench)",not run,not run,not run,not run,not run,not read,not read,10-release-1.0.1.rst
10,7fd6f71,duckweed_rs,"power and drop runs three at a time (layout J; 1828 s; idle 9.3%, partial 30.2%) and power breakdown",not run,not run,not run,not run,not run,not read,59731 placed,10-release-1.0.1.rst
10,7fd79c5,rs_tile,signoff run --release (clean checkout; layout of run 09),+4.9,0,+6.7 (FF),0,0 (deck; 12044 in stock rules not judged),3713.7,27415 placed,10-release-1.0.1.rst
10,7fd79c5,duckweed_rs,signoff run --release (clean checkout; layout J of run 09),+20.8,0,+6.1 (FF),284,0 (deck; 247714 in stock rules not judged),7062.1 cells 83512 die,59731 placed,10-release-1.0.1.rst
10,7fd79c5,both,make signoff (clean checkout; layouts of run 09 found up to date; failed steps: none; 8385 s),+20.8,0,+6.1 (FF),284,0 (deck; 247714 in stock rules not judged),7062.1 cells 83512 die,59731 placed,10-release-1.0.1.rst
11,b88d4c7,duckweed_rs,global route (J from run 09's build read again for the repair census; stage power estimate 20.32 mW),-22.4,-0.178,not run,284,not run,not read,59824 placed,11-repair-cost.rst
11,94590a9,duckweed_rs,global route (K: crosstalk cures off; stage power estimate 16.08 mW),-8.2,-0.032,not run,896,not run,not read,40545 placed,11-repair-cost.rst
11,72ff561 and patch,duckweed_rs,global route (K with fill stages fenced and area priced at 3; estimate 16.95 mW; dropped),-7.0,-0.025,not run,536,not run,not read,43927 placed,11-repair-cost.rst
11,72ff561 and patch,duckweed_rs,global route (K with area priced at 3 and slack spent; estimate 15.74 mW; dropped),-27.3,-0.067,not run,660,not run,not read,41794 placed,11-repair-cost.rst
11,94590a9,duckweed_rs,route and ECO (K; sign-off --only slack electrical passed; flat setup +17.3 SS; hold +7.6 FF),not read,0,not read,896,0 (router),5228.2,40596 placed,11-repair-cost.rst
11,91b3342,both,make signoff (clean checkout; empty build folder; --record; failed steps: none; 10729 s),+19.1,0,+7.5 (FF),896,0 (deck; 217859 in stock rules not judged),5228.2 cells 83512 die,40596 placed,11-repair-cost.rst
11,124ddac,rs_tile,signoff run --release (clean checkout; layout of the release build),+4.9,0,+6.7 (FF),0,0 (deck; 12044 in stock rules not judged),3713.7,27415 placed,11-repair-cost.rst
11,8c59a53,duckweed_rs,signoff run --release (clean checkout; layout K of the release build),+19.1,0,+7.5 (FF),896,0 (deck; 217859 in stock rules not judged),5228.2 cells 83512 die,40596 placed,11-repair-cost.rst
11,8c59a53,duckweed_rs,signoff run --only drc --seed 2 (layout K of the release build),not run,not run,not run,896,0 (deck; 227981 in 15 stock rules not judged),5228.2 cells 83512 die,40596 placed,11-repair-cost.rst
11,8c59a53,duckweed_rs,signoff run --only drc --seed 3 (layout K of the release build),not run,not run,not run,896,0 (deck; 218464 in 16 stock rules not judged),5228.2 cells 83512 die,40596 placed,11-repair-cost.rst
12,b88d4c7,duckweed_rs,"route and ECO (J rebuilt from its commit with release 1.1's tile, for crosstalk timing; flat SS setup -426.6 with neighbours, +14.0 without)",not read,not read,not read,not read,not run,not read,not read,12-crosstalk-glitch-views.rst
12,a0f48d3,duckweed_rs,"global route (K with issue drivers; -498.5 with neighbours; estimate 15.61 mW)",-6.1,-0.012,+24.1,1064,not run,not read,40605 placed,12-crosstalk-glitch-views.rst
12,a0f48d3,duckweed_rs,"route and ECO (K with issue drivers; signoff --only slack electrical passed)",+35.7,0,+6.1 (FF),1064,0 (router),not read,not read,12-crosstalk-glitch-views.rst
12,a0f48d3 and patch,duckweed_rs,"global route (attempt 1: repair and cures under the coupling term; -240.5 with neighbours; estimate 24.89 mW; dropped)",-92.3,-0.447,+24.8,263,not run,not read,65710 placed,12-crosstalk-glitch-views.rst
12,a0f48d3 and patch,duckweed_rs,"global route (attempt 2: a free track beside 3,946 bus nets; dropped)",not read,not read,not read,847783,not run,not read,not read,12-crosstalk-glitch-views.rst
12,a0f48d3 and patch,duckweed_rs,"global route (attempt 3: as 1 with area priced at 1.2; -350.5 with neighbours; estimate 21.85 mW; dropped)",-110.4,-1.330,+24.2,336,not run,not read,62877 placed,12-crosstalk-glitch-views.rst
12,81f3a96 and patch,rs_tile,"route and ECO (attempt 1: coupling term from placement; -40.7 with neighbours; signoff --only slack electrical failed)",-20.7,not read,+1.1 (FF),96,not run,not read,not read,12-crosstalk-glitch-views.rst
12,81f3a96 and patch,rs_tile,"route and ECO (attempt 2: coupling term from the tree; -56.8 with neighbours; signoff --only slack electrical failed)",-26.7,not read,+1.8 (FF),not read,not run,not read,not read,12-crosstalk-glitch-views.rst
12,81f3a96 and patch,rs_tile,"route and ECO (attempt 3: as 2 with port buffers kept and the ECO without the term; -91.9 with neighbours; signoff --only slack electrical: slack failed)",-5.0,not read,+6.7 (FF),not read,not run,not read,not read,12-crosstalk-glitch-views.rst
12,b693ef5,both,"make signoff (clean checkout; empty build folder; --record; failed steps: crosstalk-timing noise-bound views-check)",+35.7,0,+6.1 (FF),1064,0 (deck; 219690 in stock rules not judged),5214.3 cells 83512 die,40642 placed,12-crosstalk-glitch-views.rst
12,b693ef5,rs_tile,signoff run --release (clean checkout; layout of the release build),+4.9,0,+6.7 (FF),0,0 (deck; stock rules not judged),3713.7,27415 placed,12-crosstalk-glitch-views.rst
12,6f253d3,duckweed_rs,"signoff run --release (clean checkout; the build held no report of the tile's sign-off; failed levels and record)",+35.7,0,+6.1 (FF),1064,0 (deck; 219690 in stock rules not judged),5214.3 cells 83512 die,40642 placed,12-crosstalk-glitch-views.rst
12,6f253d3,duckweed_rs,signoff run --release (clean checkout; layout of the release build with the tile's sign-off report beside it),+35.7,0,+6.1 (FF),1064,0 (deck; 219690 in stock rules not judged),5214.3 cells 83512 die,40642 placed,12-crosstalk-glitch-views.rst
12,a3c8d39,both,"make views-check on the release build of b693ef5 (views against sign-off pass, the top's Liberty within 3.5 ps of flat timing; the tile pins fail: hold -25.9 ps at SS, setup -77.9 ps on free_count[4])",not run,not run,not run,not run,not run,not read,not read,12-crosstalk-glitch-views.rst
13,a9c9724,both,"make signoff (clean checkout; stopped after the top's sign-off failed constrained: scan_en's false paths between the clocks' references left crossings unbounded)",+31.4,0,+9.8 (FF),880,not read,5306.9 cells 83512 die,41577 placed,13-handshake-scan-enable.rst
13,7f37b61,duckweed_rs,"signoff run --early on the synthesized netlist in CI (sdc fails: set_max_delay 10 ns against the 1 ns limit)",not run,not run,not run,not run,not run,not read,24628 synthesized,13-handshake-scan-enable.rst
13,664c5fc,both,"make signoff (clean checkout; empty build folder; --record; 6343 s; failed steps: signoff-top (crossings in shift mode) crosstalk-timing noise-bound power-breakdown views-check)",+31.4,0,+9.8 (FF),880,0 (deck; 222657 in stock rules not judged),5306.9 cells 83512 die,41577 placed,13-handshake-scan-enable.rst
13,ec3999e,duckweed_rs,"signoff run --record on the build of 664c5fc, own out folder (SIGNOFF PASS, 28 passed; 2198 s)",+31.4,0,+9.8 (FF),880,0 (deck; stock rules not judged),5306.9 cells 83512 die,41577 placed,13-handshake-scan-enable.rst
13,664c5fc,rs_tile,"make signoff, tile's sign-off (SIGNOFF PASS, 26 passed; layout unchanged, DEF equal byte for byte to a build of b9b0d1f)",+4.9,0,+6.7 (FF),86,0 (deck; 12044 in stock rules not judged),3713.7,27415 placed,13-handshake-scan-enable.rst
14,d63ba51,duckweed_rs,"handshake ECO on the frozen top (release 1.2 rebuilt from the frozen RTL, 40642 placed cells; 12 cells added, 21 nets routed again, no router violation)",not read,not read,not read,1064,0 (router),not read,40654 placed,14-handshake-eco.rst
14,d63ba51,both,"make signoff (clean clone; stopped in the tile's sign-off: reset_core failed in the tile's bench, which read the frozen AHB modules)",not read,not read,not read,not read,not read,not read,not read,14-handshake-eco.rst
14,d3adb36,duckweed_rs,"make signoff (clean clone; empty build folder; --record; 5887 s; SIGNOFF PASS, 29 passed; failed steps: netsim-top (scan plan) crosstalk-timing noise-bound views-check)",+35.3,0,+6.1 (FF),1064,0 (deck; 219689 in stock rules not judged),5216.5 cells 83512 die,40654 placed,14-handshake-eco.rst
14,d3adb36,rs_tile,"make signoff, tile's sign-off (SIGNOFF PASS, 26 passed; DEF equal to run 13's)",+4.9,0,+6.7 (FF),86,0 (deck; 12044 in stock rules not judged),3713.7,27415 placed,14-handshake-eco.rst
14,2356dd5,duckweed_rs,"netsim-top and netsim-faults-top on the build of d3adb36 (all 20 chains shift; both faults caught)",not run,not run,not run,not run,not run,not read,not read,14-handshake-eco.rst
14,d3adb36,duckweed_rs,"frozen top on the build of d3adb36: signoff --only parasitics,slack with its own configuration, and crosstalk timing of the top at SS (hold -4.4 ps with neighbours)",+35.7,0,+6.1 (FF),not read,not run,not read,40642 placed,14-handshake-eco.rst
