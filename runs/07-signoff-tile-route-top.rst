Run 07: the tile signed off, the top routed
===========================================

Both levels were rebuilt from synthesis on a new machine, with the tile's
views now written from its routed layout, and the top was taken through
its clock tree, routing and GDS for the first time. The whole sign-off ran
on both levels. The tile's figures are from commit 41652cb; the top's
layouts A to F are at the commits that the run table gives, the last (F)
at 088f2d4. Every layout step ran on 8 threads with seed 1.

Tile
----

The tile's flow is unchanged since run 06 and repeats it: setup -6.4 ps
after the tree by the flow's own estimate, no router violation, GDS after
8.5 minutes from synthesis. Its LEF and Liberty are now written from the
routed database with its extracted parasitics and a propagated clock, one
session a corner, from an SDC without the driving cell, derates and
uncertainty. The views carry the tree's latency (181 to 208 ps at SS, 108
to 131 ps at FF), and the top's tree builder balances against it.

The first abstract of the routed tile blocked M1 to M5 whole, and the top's
router found no access to any pin::

  [ERROR DRT-0073] No access point for u_tile0/drop_count[0] (rs_tile). 6536 pins have none

The abstract now keeps the shapes as drawn within 1 um of the tile's edge,
and replaces its grown M6 shapes by the 56 supply straps themselves.

The whole sign-off run on the tile passes::

  SIGNOFF PASS rs_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +4.9 / +43.8 / +53.9 ps
   * - hold slack, func, SS / TT / FF
     - +13.7 / +10.7 / +6.7 ps
   * - clock latency at SS, skew, port skew
     - 218 ps, 17.0 ps, 8.6 ps
   * - power, full-load window (TT)
     - 6.546 mW (clock 1.034, leakage 0.100)
   * - static drop at full load
     - 0.201% (limit 0.3%)
   * - coverage, mutants
     - 100% lines and branches; 96.7% and 95%
   * - cells, utilization
     - 22,404 synthesized, 27,415 placed, 59.4%
   * - DRC
     - no violation; 12,044 markers in 9 rules that stock blocks also break
       are not judged, on 36 of the die's 78 windows

The first whole run had failed only on its own pending rows and on two
structure items: ``free_count[5]``, always 0 at ``DEPTH`` 16, and the
``test_mode`` input, which no tile logic reads. Both are listed with their
reasons in the tile's configuration. The run with ``--record`` then wrote
``runs/signoff.csv``.

Top
---

Two RTL changes came from the top's reports before the layout below:

* The store table's age compares with the flush age moved a cycle ahead
  (commit 6aa53aa), for the -30.9 ps of run 04 on the barrier inputs.
* ``slot_any`` became its own register (commit 8fc6612). After the first
  global route the worst path ran from the dispatch register at the centre
  through the wakeup-lane gates at the east end to ``u_tile0/ext_tag[19]``
  at -99 ps.

Four layouts followed, each judged at global route and then by sign-off's
slack check.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - global route
     - router
     - setup (SS)
     - hold
   * - A
     - routed tile's abstract, channels 10.8 um, spine 55.62 um
     - 6,437 tracks over, 2.3% of the die over capacity
     - not run
     -
     -
   * - B
     - channels 11.664 um, spine 60.48 um, 15% of M4 to M7 held back
     - 113 gcell edges over, all with free tracks
     - 2 markers at the clock pin
     - -61.5 ps, 199 ends, -3.01 ns
     - -11.4 ps
   * - C
     - repair prices area low, wide rules for late nets
     - log not kept
     - 2 markers at the clock pin
     - -68.4 ps, 59 ends, -1.09 ns
     - +6.3 ps
   * - D
     - clock pin inside the die at 32 nm, tree skew bar 10 ps
     - 278 over
     - no violation
     - -68.6 ps, 54 ends, -1.17 ns
     - +5.3 ps
   * - E
     - a repeater chain of its own for each grant net
     - 200 over
     - no violation
     - met (sign-off)
     - met (sign-off)
   * - F
     - M8 and M9 at half the bump pitch, then the ECO
     - 153 over
     - no violation
     - +18.8 ps
     - +7.0 ps (FF)

In A the overflow lay along the whole spine and at the tiles' pin edges.
B widened the spine by the track count at 55% use, kept the aspect under
1.2 with wider channels, and held back fewer tracks on the layers that
carry the spine's straight buses. The two router markers of B and C were
a width-table and a minimum-area rule on M7 at ``core_clk``, whose pin was
64 nm wide and straddled the die's edge.

The top's clock tree in D puts the tile clock pins at 231 ps and the top's
registers at up to 464 ps at SS, which with the tiles' own 218 ps balances
the tiles' registers against the top's. The tree builder reports the
registers 90.3 ps apart over all paths and edges.

Every failing setup path in D is a grant broadcast between two tiles far
apart along the spine::

  fail setup/func/SS: -0.068604 ns (at least 0), u_tile3/grant_tag[2] to u_tile4/bcast_tag[26]; 54 of 12972 endpoints miss, by 1.168 ns in all

The tile's clock-to-output arc is 306 ps and its setup arc at the
broadcast input 424 ps. Between the two tiles the top spends 370 ps in a
chain of 17 buffers, mostly ``load_slew`` and ``rebuffer`` cells of 15 to
25 ps each with small loads. The final report counts 43,391 timing-repair
buffers in the top. Pricing area low and high effort did not shorten the
chain (C, D). Hold now passes at every corner.

In E each of the 328 grant nets loses those buffers after the clock tree
and gets a BUFx12f driver beside its source pin and one BUFx12f at each
other tile column along the spine, which drives that column's two tiles
and the next repeater outwards. The chains carry ``dont_touch``, so the
later repairs leave them. The layout tool's timer on the flow's parasitics
then read setup +13.1 ps at SS and hold +4.9 ps at FF, and sign-off's
whole run on E passed slack in both modes at all three corners.

That run failed two checks that had no pending row::

  fail slew/func/SS: 6 pins over; worst grant_repeater41043/A 0.3784 ns (at most 0.32)
  fail drop/VDD: 4.795 % (at most 2.1), 33.6 mV at clkbuf_leaf_12_core_clk (128.196, 301.05)
  fail drop/VSS: 4.142 % (at most 2.1), 29 mV at hold57370 (127.953, 307.26)

The six slew misses are repeater inputs at the end of long spans. The drop
was worst in the north of the middle channel, where the clock trunk and
the ``disp_`` port buffers sit, 20 to 30 um of M7 from the nearest M8
strap: with straps only at the bump rows and columns, none ran above the
last bump row. In F a pair of M8 and M9 straps also runs halfway between
bump rows and columns and out to the die's edges.

The ECO stage then mends slew on the routed database. Its first form
released the chains and ran the general repair with 15 ps of setup in
hand; it resized 8,483 cells and inserted 1,088 buffers, and the router
left 37,547 markers, so that form was dropped. The ECO now gives each pin
over its limit a buffer halfway from its driver and touches nothing else
before the timing repair. On F it added nine slew buffers and eight hold
buffers and routed with no violation.

The whole sign-off run on F (commit 088f2d4, with ``--record``) took 70
minutes::

  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  ir           1 of 2 items passed
          fail drop/VDD: 3.5826 % (at most 2.1), 25.1 mV at rebuffer3064 (127.899, 294.57)
  FAIL  drc          3 of 4 items passed
          fail rule/V6.S.1-2-3: 27089 of 'Min. spacing between V6 : 45nm' at (146.54, 182.79) in duckweed_rs ...
          note: the deck ran on 173 of the die's 864 windows; --seed draws others
  PASS  levels       1 of 1 items passed
  PASS  goals        4 of 4 items passed
  figures: ... setup_slack_ns=0.018796 hold_slack_ns=0.007041 ... power_mw=78.387
  SIGNOFF FAIL duckweed_rs (not signed off): 27 passed; failed: ir, drc

The drop on VDD fell from 4.80% to 3.58% and on VSS from 4.14% to 2.04%
with the extra M8 and M9 straps. The rest of VDD's drop sits where the
north bump of the middle column is a VSS bump, right over the clock trunk
and the ``disp_`` port buffers, so the nearest VDD bumps are 50 um away.
The DRC markers lie in the V6 arrays of the grid's M2-to-M7 via stacks,
which take the default cut pitch; the connection of the tiles' M6 pins to
the M7 straps already uses a wider one. Neither was changed after this
run: each needs a new layout and a whole sign-off run, which did not fit
in this run. The mutant survivors are the four of runs 03 and 05.

Flat timing (the project's script, both routed netlists, each tile
instance with its own parasitics) gave on D::

  FAIL SS func: setup worst slack -109.1 ps, 7259 endpoints
  FAIL FF func: hold worst slack -2.6 ps, 2 endpoints

and on F::

  FLAT TIMING SS: PASS   (setup +10.5 ps, hold +7.1 ps)
  FAIL FF func: hold worst slack -4.1 ps, 68 endpoints

The 68 hold misses on F are ``disp_`` inputs into the dispatch register.
Flat, the SDC's port delays count from the mean clock arrival of all
registers, the tiles' included, which lies later than that of the top's
own registers, from which sign-off counts them; the top's own hold at FF
passes in sign-off. The timer that runs the flat check is also stricter
than sign-off's on output arcs and on inputs tied together, by about
20 ps and 12 ps on the tile.

Power and drop of the three workloads on E (sign-off's power and IR
checks, one run a workload, the tiles at the tile's own figure of the same
workload, the six empty tiles of the partial run at the idle figure)::

  workload      26.0439    52.3696    78.4135   8 x tile at workload
  idle           6.1814     1.0759     7.2573   8 x tile at idle
  partial       12.3504    11.5996    23.9500   2 x tile at partial + 6 x tile at idle
  PASS idle/full load 9.3% (at most 15%)
  PASS partial/full load 30.5% (at most 40%)

The columns are the top's own cells, the eight tiles and the block, in mW.
The SLVT share of the whole block is 28.2% (the top alone 45.6%, each tile
23.4%), under the 35% limit.

``make signoff`` was not run end to end from a clean checkout in this run.
Each of its steps ran on the same files: the layout of both levels with the
ECO, the whole sign-off of each level, the netlist simulations with their
faults, flat timing and its fault, the power and drop runs of the three
workloads, the SLVT share and the clock-tree reports.
