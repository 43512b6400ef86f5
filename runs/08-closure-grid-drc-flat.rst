Run 08: the top's grid, its DRC and flat timing
===============================================

Run 07 left the top with two sign-off failures (static drop 3.58% on VDD,
27,089 V6 spacing markers) and the flat timing script with a 4.1 ps hold
miss at FF. This run reworked the top's grid, gave its via stacks a legal
cut pitch, moved the flat script's port reference to the top's own
registers and found why flat timing reads less setup than sign-off into
the tiles. Layouts G, H and I are new top layouts at the commits that the
run table gives; every layout step ran on 8 threads with seed 1.

Static drop
-----------

Sign-off's voltage map of F (``scripts/drop_map.py`` on its ``ir`` folder,
worst drop in 20 um squares) put the VDD hot spot in the north of the
middle channel, x 120 to 140 um, y 260 to 300 um::

  VDD: worst 25.1 mV (3.58% of 0.7 V)
     25.1 mV  ( 127.95,  294.57)  rebuffer3296
     25.1 mV  ( 127.90,  294.57)  rebuffer3064
    300    8   8   8   6   8  12  20  14  10   7   6   6   6   6
    280    8   .   .   5   .   .  25   .   .   7   5   .   .   6
    260    8   .   .  10   .   .  21   .   .   9   6   .   .   6
  VSS: worst 14.2 mV (2.04% of 0.7 V)
     14.2 mV  ( 136.35,  242.46)  load_slew72232

Along the cell row at y = 294.57 the drop falls from 25.1 mV at x = 127.7
to 16.5 mV under the channel's only VDD strap at x = 135.5. So 8.6 mV
accrues on the M1 and M2 rails (18 nm wide, 28 ohm/um together), and
16.5 mV between the bumps and the foot of the via stack. The channel is
11.664 um wide and the M7 pitch of 10.8 um gives it one pair of straps,
here at its east side; the clock trunk and the dispatch registers draw the
most current in the top. Above M7, each net had one 1.6 um M8 and M9 strap
every 25 um, and M8 and M9 are 0.4 ohm a square.

Each idea was first tried on F's placement with the grid rebuilt
(``pdngen -ripup`` and the new grid script, then sign-off's ``ir`` check
alone on its own ``--out``):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - F as built
     - 3.58%
     - 2.04%
   * - 2 um M8 and M9 straps at a quarter of the bump pitch
     - 2.42%
     - 1.39%
   * - as above, M7 pairs every 5.4 um over the whole die
     - 1.15%
     - 1.15%
   * - as above, M7 at 10.8 um and a second pair in each channel
     - 1.31%
     - 1.37%

M8 and M9 allow 2 um at most (PDN-0107), so the bump straps repeat every
12.5 um instead of growing wider. Layout G took the 5.4 um M7 pitch: at
its first global route 452 gcell edges were over (153 on F), and after
repair setup stood at -43.7 ps (``core_rst_n`` to the fabric reset
synchronizer) and -19.5 ps (the root gate's enable). G was stopped there.
The committed grid keeps 10.8 um over the tiles and the spine and adds
one pair in each channel where it fits between the pairs of the pitch
(62.64 and 127.44 um; the east channel already has its pair in the
middle).

Layout H, with that grid, reads at full load::

  VDD: worst 12.7 mV (1.81% of 0.7 V)
     12.7 mV  ( 262.28,  140.67)  clkbuf_leaf_60_core_clk
  VSS: worst 8.5 mV (1.22% of 0.7 V)
     8.5 mV  ( 117.61,  131.22)  grant_repeater40523

The north of the middle channel now reads 8 to 9 mV. The new worst cell
sits at the east end of the spine, beyond the last VDD strap at 254.3 um,
among the AHB slave and the ``fabric_clk`` tree.

DRC
---

The V6 spacing markers lay in the stacks from the rails to M7, whose V6
arrays put cuts 34 nm apart. The connection now takes a cut pitch of
78 nm, which leaves 46 nm between V6 cuts and 54 nm between V5 cuts::

  via6_7_544_36_1_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32 + CUTSPACING 46 46 + ROWCOL 1 7

The other connections already had legal pitches: the tiles' M6 pins to M7
at 0.34 by 0.08 um, M7 to M8 at the default 78 nm (46 nm between V7 cuts)
and M8 to M9 at 0.114 um.

Sign-off's ``drc`` check alone on layout H (its own ``--out``, the default
draw of windows) found no judged marker; its only failure was the pending
row that the fix made stale::

  FAIL  drc          3 of 4 items passed, 5245 s
          fail pending/*: nothing fails under the pending row duckweed_rs:drc: remove the row
          note: the deck ran on 173 of the die's 864 windows; --seed draws others
          note: 250043 markers lie in 18 rules that stock blocks break too, and are not judged

Among the markers that are not judged, a few are new beside F's: M4.W.5
(86 in the first 36 windows) at the ends of short M4 signal segments, for
example ``_22909_`` from x = 69.273 um at y = 128.7 um, GCUT.AUX.1 (78),
and M2.A.1, M3.A.1, M3.W.1, M6.W.5 and V1.M2.EN.2, under ten each in those
windows.

Flat timing
-----------

Linked flat, the SDC's port reference took the mean clock arrival of all
registers, the tiles' 2,999 each included. The flat script now reads the
SDC without its helper and references each clock's port delays to the
register of the top's own logic nearest the mean of the top's registers.
On F that moved the ``core_clk`` reference to
``u_fill_bus.g_group[4].east_q[4]`` at FF (mean 287.1 ps over 3,781
registers) and cured the 68 ``disp_`` hold misses: hold +7.6 ps at FF,
setup +10.5 ps at SS.

Flat timing reads less setup slack than sign-off on two kinds of path:

* Into a tile. The tile's view gives each input a setup check that holds
  the tile's inner data and clock paths, and a check carries no OCV
  derate, while flat timing derates every cell of them. On F the grant
  path from ``u_tile7/grant_mask[9]`` to ``u_tile4/bcast_mask[233]`` had
  +40.7 ps in sign-off, with a setup check of 347.7 ps at the pin, and
  +11.5 ps flat, where the path runs 592 ps inside ``u_tile4`` behind
  196 ps of its clock tree. On H the dispatch path to
  ``u_tile1/alloc1_src1_tag[5]`` had +21.9 ps in sign-off and -15.8 ps
  flat. Flat timing is the right figure here and binds.
* At a tile's own outputs, timed alone against their budgets. OpenSTA,
  which sign-off runs, places an output's required time at the reference
  register's late clock arrival, with no derate and no reconvergence
  credit; the layout tool's timer derates that clock path early and gives
  the credit. With the same reference pin
  (``issue_src2_tag[3]``), ``grant_mask[25]`` had +17.7 ps in OpenSTA and
  +1.6 ps in the layout tool (sign-off +18.8 ps). Inputs agree within
  0.5 ps (``alloc1_barrier``: +5.0 and +4.5 ps). These budgets are the
  interface between the levels; the paths themselves are timed end to end
  in the flat run of the block.

Layout H failed flat setup at SS: 443 endpoints from the dispatch register
(worst -15.8 ps), 19 from the wake lanes (-5.7 ps) and 8 grant broadcasts
from ``u_tile7`` (-8.7 ps). Layout I asks 35 ps more setup at the tiles'
clock pins in the layout flow only (``TILE_CHECK_MARGIN``): 5% of 590 ps
of inner data and 218 ps of inner clock is 40 ps, and the flow's own timer
reads about 10 ps less than sign-off's there.

Layout I, at commit d65bd47, closed the paths into the tiles in flat
timing (worst -0.3 ps into ``u_tile0``, from -15.8 ps), but its tree came
out later: the mean arrival of the top's registers at SS rose from 433.2
to 474.5 ps, and inputs that count from it lost time. ``fill_in_data`` to
the west fill stage missed flat setup by 19.9 ps and ``core_rst_n`` to the
fabric reset synchronizer by 10.6 ps, paths that sign-off times the same
way, since both timers agree on inputs. The margin was taken out again
(commit 89df52f), and H stays the release layout.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - global route
     - sign-off setup (SS)
     - hold (FF)
     - flat setup (SS)
   * - F
     - run 07
     - 153 edges over
     - +18.8 ps
     - +7.0 ps
     - +10.5 ps
   * - G
     - M7 pairs every 5.4 um, wide M8 and M9 straps, legal cut pitch
     - 452 edges over; -43.7 ps after repair
     - stopped
     -
     -
   * - H
     - M7 at 10.8 um with a second pair in each channel
     - 252 edges over, all with free tracks
     - +4.1 ps
     - +6.2 ps
     - -15.8 ps
   * - I
     - H with 35 ps more setup at the tiles' clock pins in the flow
     - 567 edges over
     - not run
     - not run
     - -19.9 ps

On H the router left no violation, and sign-off's slack, electrical,
clocks and routing checks passed. The worst setup path runs from
``disp_flush_age[1]`` to the store table's ``flush_hit[59]`` at +4.1 ps.

Mutants
-------

The four survivors of runs 03 to 07 were worked through on mutated copies
of the RTL with the old and the new bench:

* 5, a counter's gate held shut during reset: the counter kept its count
  across a core reset. ``test=reset_core`` now counts on all sixteen
  counters in mid-traffic, with a flush before each reset, and reads them
  all back as zero after it. The mutant fails with ``COUNT_LO[9] read 1``.
* 18, the fabric-side synchronizer of the core reset one stage short: the
  slave served a transfer one ``fabric_clk`` edge early. The interface now
  gives the edge (ERROR up to the fourth edge after the release, served
  from the fifth), and the bench reads on both. The mutant fails with
  ``transfer on fabric edge 4 after a core reset was not answered ERROR``.
* 94, tile 5's ``busy`` with ``drop1`` inverted, and 101, counter 14's gate
  always open: both pass the new bench too. ``busy`` feeds only the tile
  and root gates and the gating of wake lanes into the tile, and the
  counters count ungated events, so no port changes; counter 14's register
  loads its own value in every cycle that the gate would have closed. They
  stay listed as survivors with no observable effect. A bench that binds
  to ``busy`` was refused by sign-off's design check (``bench/inside``).

Cells of the top
----------------

``make cell-classes`` counts the routed top's placed cells by what they
serve, following each inserted buffer back to the first driver that is no
buffer (layout H):

.. list-table::
   :header-rows: 1

   * - class
     - cells
   * - synthesized logic (24,688 cells before layout, some restructured)
     - 18,756
   * - timing repair, logic restructured (``remap``)
     - 7,162
   * - timing and slew repair: top logic (dispatch crossbar, wake fan-out)
     - 14,984
   * - timing and slew repair: tile outputs other than grants
     - 4,959
   * - timing and slew repair: fill bus
     - 4,644
   * - hold buffers
     - 3,774
   * - port buffers and repair behind ports
     - 3,617
   * - grant chains (drivers and repeaters)
     - 1,317
   * - timing and slew repair on grant nets
     - 20
   * - scan-enable tree
     - 587
   * - clock tree
     - 553
   * - taps and row ends
     - 10,290
   * - placed cells without fill
     - 70,663

The grant chains already take out the repair buffers on the 328 grant nets
when they are built. On layout F, of 16,059 buffers that drive a single
other buffer, 13,600 stand more than 5 um from it, which is repeater
spacing on long wires; of the 2,413 pairs closer than that, 1,945 are hold buffers in
series. Removing the remaining few hundred was not tried in this run.

Clock cells
-----------

Both levels' trees use SLVT buffers, now stated in the specification
(Libraries and corners) with the reason: the grant broadcasts share only
the trunk to the spine centre, and OCV counts 10% of the latency below it,
so RVT buffers (1.5 times slower at SS) would cost every broadcast some
20 ps.

Clean checkout
--------------

A fresh clone at commit 77dedd0 built both levels with ``make
signoff-layout`` into an empty build folder in 25 minutes; its tile and
top DEFs and the tile's Liberty were byte for byte those of H. The same
checkout was then brought to commit 0835751, whose layout files are the
same, and ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` found the
layouts up to date and ran both sign-offs and every own script (126
minutes). The six power and drop runs of the three workloads were started
by hand in the same checkout (``make tile-power-runs top-power-runs``)
while the top's sign-off ran, and the ``power-ratios`` step found them up
to date. ``runs/signoff.csv`` is that run's record::

  SIGNOFF PASS rs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  PASS  slack        39 of 39 items passed, 538 s
  PASS  ir           2 of 2 items passed, 1369 s
  PASS  lvs          7 of 7 items passed, 1496 s
  PASS  mutants      2 of 2 items passed, 1967 s
          note: survivor 94 (control): rtl/rs_tile.sv:472: u_tile5.drop1 inverted ...
          note: survivor 101 (control): rtl/rs_counter.sv:38: u_counters.g_counter[14].u_counter.u_gate.enable stuck at 1
  PASS  drc          ...
          note: the deck ran on 173 of the die's 864 windows; --seed draws others
          note: 250043 markers lie in 18 rules that stock blocks break too, and are not judged
  SIGNOFF PASS duckweed_rs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  failed steps: flat-timing

.. list-table::
   :header-rows: 1

   * - figure
     - F (run 07)
     - H (this run)
   * - top setup, SS / hold, FF
     - +18.8 / +7.0 ps
     - +4.1 / +6.2 ps
   * - static drop at full load, VDD / VSS
     - 3.58% / 2.04%
     - 1.81% / 1.22%
   * - judged DRC markers
     - 27,089 (V6.S.1-2-3)
     - 0
   * - flat timing, SS setup / FF hold
     - +10.5 / -4.1 ps (old port reference)
     - -15.8 / +6.5 ps
   * - power at full load, idle, partial (TT)
     - 78.4, 7.5, 24.2 mW
     - 77.2, 7.1, 23.4 mW (9.3% and 30.3%)
   * - SLVT share
     - 28.4%
     - 25.4%
   * - top clock, SS: register insertion, tile pins
     - 443 to 475 ps, 226 to 239 ps
     - 422 to 459 ps, 209 to 218 ps
   * - top cells placed, cell area
     - 60,574, 7,582 um2
     - 60,373, 7,091 um2

The other own scripts passed: scan shift of all 20 chains and the reset
from unknown at both levels with their faults, the flat script's own
fault, the power ratios, the SLVT share, the clock-tree reports and the
check faults. The tile's mutant run still has one survivor of its own
(91, ``g_entry[2].u_entry.u_src1.live`` stuck at 1 in the capture of the
second source's broadcast), which this run did not take up.

``make views`` and ``make views-check`` then ran on the same checkout. Timed
from its views folder alone, each level gave sign-off's worst setup and
hold exactly (tile +4.9 and +6.7 ps, top +4.1 and +6.2 ps, both modes),
and the top's Liberty lay within 3.8 ps of flat timing at every port, the
largest on ``issue_`` outputs.

Not run
-------

``signoff run --release`` on the same checkout at commit dba4610 (the
record above in place): the tile's passes (``SIGNOFF PASS rs_tile: 28
passed``); the top's had passed every check up to mutants when this record
was written and did not finish, so the release is not made.

A third draw of windows for the ``drc`` check: the run with ``--seed 3``
on H was stopped to free the machine for the clean-checkout run and is not
done. The second draw, ``--seed 2`` on the clean checkout's H (its own
``--out``), passed::

  PASS  drc          3 of 3 items passed, 7976 s
          note: the deck ran on 173 of the die's 864 windows; --seed draws others
          note: 260548 markers lie in 15 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - judged markers
     - markers in stock rules, not judged
   * - default (H, and the clean-checkout run)
     - 173 of 864
     - 0
     - 250,043 in 18 rules
   * - ``--seed 2``
     - 173 of 864
     - 0
     - 260,548 in 15 rules
   * - ``--seed 3``
     - not run
     -
     -

Removing the few hundred buffer pairs that stand side by side was not
tried.
