Run 09: flat timing closed at the top, redundant buffers removed, release 1.0
=============================================================================

Run 08 left one own script failing on layout H: flat timing of the top
with its eight tiles missed setup at SS by 15.8 ps on 470 endpoints, while
sign-off, which times the tiles by their Liberty views, passed the same
paths by 4.1 ps or more. This run found where the paths lose their time,
laid the top out against tile views that hold the tile's inner OCV
(layout J, the third attempt at this class), removed the repair buffers
that only fed a second one beside them (class 5 of the closure), and
built, signed off and released both levels from a clean checkout. Every
layout step ran on 8 threads with seed 1.

Flat timing into the tiles
--------------------------

The flat script was extended for this analysis only (a scratch copy, not
committed) to give the worst slack of each class of path, by where it
starts and ends: the top's registers, the tiles' registers and the ports.
On layout H (clean-checkout build of run 08):

.. list-table::
   :header-rows: 1

   * - paths
     - SS setup (ps)
     - endpoints below 0
     - FF hold (ps)
   * - top register to tile register (dispatch, wakeup, cancel)
     - -15.8
     - 462
     - +121.9
   * - tile register to tile register (grant broadcasts)
     - -8.7
     - 8
     - +7.6 (scan inside a tile)
   * - tile register to top register
     - +60.6
     - 0
     - +84.3
   * - tile register to output port (``issue_``)
     - +16.0
     - 0
     - +85.2
   * - input port to top register
     - +4.1
     - 0
     - +6.5
   * - top register to top register
     - +1.6
     - 0
     - +7.6

The worst path, ``u_dispatch.g_slot[0].steer_queue_q[0]`` to
``u_tile1/g_entry[9].u_entry.u_src1.mask[23]``, spends 605 ps in the top
from the launch register's clock (460.8 ps) to the tile pin and 367 ps
inside the tile; its capture clock reaches the tile pin at 188.0 ps and
the tile's register 196.0 ps later. Sign-off reads the tile part as one
setup check of the tile's view, written without derates, so the 5% late
derate on the 367 ps of data and the 5% early derate on the 196 ps of
clock inside the tile are missing there. Those two come to 28 ps of the
37.7 ps between sign-off's +21.9 ps and flat -15.8 ps on this path; the
rest was not broken down.

The first two attempts (run 08) changed what the layout flow asked at the
tiles' clock pins: 35 ps more setup uncertainty there (layout I) closed the
tile paths (-0.3 ps) but its tree came out later (mean register arrival
474.5 ps against 433.2) and ``fill_in`` inputs missed by 19.9 ps. The third
attempt gives the layout flow the tile's true checks instead of a margin.
The timer writes a block's timing model with the derates of the session
applied inside each check, so the tile's views were written a second time
with the SDC's 5% derates kept (``build/rs_tile/views/ocv``, SS and FF).
Against the plain views, every setup check of a tile input grows by 6.3
to 42.2 ps (31.6 on average over 647 inputs), every hold check by 14.0 to
30.4 ps (20.3 on average), and the clock-to-output arcs stay the same,
since the top derates those itself. The top's layout, its placed reports
and its ECO time the tiles with these views; the plain views stay the ones
handed on and signed off.

Layout J (after its ECO), flat, timed the same way:

.. list-table::
   :header-rows: 1

   * - paths
     - H, SS setup (ps)
     - J, SS setup (ps)
     - H, FF hold (ps)
     - J, FF hold (ps)
   * - top register to tile register
     - -15.8
     - +4.6
     - +121.9
     - +122.3
   * - tile register to tile register
     - -8.7
     - +3.5
     - +7.6
     - +7.6
   * - tile register to top register
     - +60.6
     - +64.3
     - +84.3
     - +70.6
   * - tile register to output port
     - +16.0
     - +31.0
     - +85.2
     - +77.1
   * - input port to top register
     - +4.1
     - +18.9
     - +6.5
     - +5.7
   * - top register to top register
     - +1.6
     - +20.4
     - +7.6
     - +8.8

J's tree is later than H's (register latency 238.7 to 465.1 ps by the
tree builder's report, against 202.5 to 437.2 ps), as I's was, but the
repair now sees the tile paths as flat timing does and closes both sides.
Flat timing of J: SS setup +3.5 ps (``u_tile7/grant_tag[5]`` to
``u_tile0``), SS hold +13.5 ps, FF hold +5.7 ps (``ahb_haddr`` inputs),
FF setup +228.9 ps; every tile's worst setup end lies between +3.5 ps
(``u_tile0``) and +51.5 ps (``u_tile6``). Sign-off's ``slack`` and
``electrical`` checks on the same layout, each on its own ``--out``,
passed; its figures are those of the clean checkout below, whose layout is
byte for byte the same.

Redundant buffers
-----------------

The top's ECO now removes the first buffer of each pair of timing or slew
repair buffers (``rebuffer``, ``load_slew``, ``max_length``, ``wire``,
``split``) in which it drives only the second, within 5 um of it: its
driver then drives the second buffer over the same wire. Hold buffers,
port buffers, the clock tree and the grant chains (kept from repairs) are
left. On J this removed 300 buffers; the ECO's setup and hold repair that
follows found no violation, and flat timing and sign-off's slack were as
above with them removed. ``make cell-classes``:

.. list-table::
   :header-rows: 1

   * - class
     - H (run 08)
     - J
   * - synthesized logic
     - 18,756
     - 20,792
   * - timing repair, logic restructured (``remap``)
     - 7,162
     - 5,204
   * - timing and slew repair: top logic
     - 14,984
     - 14,466
   * - timing and slew repair: tile outputs other than grants
     - 4,959
     - 4,593
   * - timing and slew repair: fill bus
     - 4,644
     - 4,634
   * - timing and slew repair: other inputs and scan controls
     - 1,332
     - 1,365
   * - hold buffers
     - 3,774
     - 3,863
   * - port buffers (input and output)
     - 2,872
     - 2,918
   * - grant chains, and repair on grant nets
     - 1,337
     - 1,330
   * - clock tree
     - 553
     - 566
   * - taps and row ends
     - 10,290
     - 10,290
   * - placed cells without fill
     - 70,663
     - 70,021

Fewer cells of the netlist were restructured by repair on J (5,204 against
7,162), so more keep their synthesized names.

Clean checkout
--------------

A fresh clone at commit b88d4c7 ran ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` into an empty build folder. It
built both layouts in 26 minutes; the tile's DEF and netlist and the top's
DEF and netlist were byte for byte those of the trial build above. The six
power and drop runs of the three workloads were started by hand in the
same checkout (``make tile-power-runs top-power-runs``) once the layouts
stood, and ``make views`` ran beside the sign-off. ``runs/signoff.csv`` is
that run's record (committed as a1e35d4)::

  SIGNOFF PASS rs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  PASS  slack        39 of 39 items passed, 816 s
  PASS  ir           2 of 2 items passed, 1728 s
  PASS  mutants      2 of 2 items passed, 3947 s
          note: survivor 94 (control): rtl/rs_tile.sv:472: u_tile5.drop1 inverted ...
          note: survivor 101 (control): rtl/rs_counter.sv:38: u_counters.g_counter[14].u_counter.u_gate.enable stuck at 1
  PASS  drc          3 of 3 items passed, 4994 s
          note: the deck ran on 173 of the die's 864 windows; --seed draws others
          note: 247714 markers lie in 16 rules that stock blocks break too, and are not judged
  SIGNOFF PASS duckweed_rs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  failed steps: none

.. list-table::
   :header-rows: 1

   * - figure
     - H (run 08)
     - J (this run)
   * - top setup, SS / hold, FF (sign-off)
     - +4.1 / +6.2 ps
     - +20.8 / +6.1 ps
   * - worst setup and hold ends of the top
     - ``disp_flush_age[1]`` to ``flush_hit[59]``; ``ahb_hwdata[7]``
     - ``disp_flush_age[1]`` to ``flush_hit[57]``; ``ahb_haddr[7]``
   * - flat timing, SS setup / SS hold / FF hold
     - -15.8 / +16.1 / +6.5 ps
     - +3.5 / +13.5 / +5.7 ps
   * - static drop at full load, VDD / VSS
     - 1.81% / 1.22%
     - 1.35% (9.5 mV) / 1.50% (10.5 mV)
   * - judged DRC markers (default draw)
     - 0
     - 0
   * - power at full load (TT)
     - 77.185 mW
     - 76.997 mW
   * - power idle and partial, share of full load
     - 7.1 and 23.4 mW (9.3% and 30.3%)
     - 7.1 and 23.2 mW (9.3% and 30.2%)
   * - SLVT share (top alone)
     - 25.4% (32.6%)
     - 25.6% (33.8%)
   * - top clock, SS: register insertion, tile pins
     - 422 to 459 ps, 209 to 218 ps
     - 434 to 473 ps, 234 to 244 ps
   * - global route, gcell edges over adjusted capacity
     - 252
     - 284, all with free tracks; no router violation
   * - top cells placed, cell area, wire
     - 60,373, 7,091 um2, 1.243 m
     - 59,731, 7,062 um2, 1.233 m

The tile is unchanged from run 08 (same DEF), with the same figures:
setup +4.9 ps, hold +6.7 ps, drop 0.18% and 0.20%. Every own script
passed: flat timing at SS and FF (the figures above; the port reference
at SS is ``u_store_table.g_entry[38].wrap_q``, mean of the top's 3,781
registers 446.5 ps), scan shift of all 20 chains and the reset from
unknown at both levels with their faults, the flat script's own fault,
the power ratios, the SLVT share, the clock-tree reports and the check
faults. The block's static drop, the sum of both levels, is 1.54% on VDD
and 1.71% on VSS at full load, 1.92% and 2.13% at 1.25 times (limit 3%).

``make views`` and ``make views-check`` ran on the same checkout. Timed
from its views folder alone, each level gave sign-off's worst setup and
hold exactly (tile +4.9 and +6.7 ps, top +20.8 and +6.1 ps, both modes),
and the top's Liberty lay within 3.7 ps of flat timing at every port at
SS and 2.8 ps at FF, the largest on ``issue_`` outputs.

The worst drop cells of J, from ``scripts/drop_map.py`` on sign-off's
``ir`` folder::

  VDD: worst 9.5 mV (1.35% of 0.7 V)
      9.5 mV  ( 139.37,  311.85)  clkbuf_leaf_2__04305_
      9.5 mV  ( 139.67,  311.85)  _30196_
  VSS: worst 10.5 mV (1.50% of 0.7 V)
     10.5 mV  ( 136.57,  252.18)  rebuffer15112
     10.5 mV  ( 136.46,  252.18)  clkbuf_0__04283_

Both lie in the middle channel, the VDD one at its north end under the
clock's entry, the VSS one between the north tiles; the later tree and
the cells that moved with it shift the drop between the rails, and both
stay under the 1.9% that the closure aimed at.

DRC draws
---------

The ``drc`` check with two other draws of windows ran on the trial build
of J (the same layout), each on its own ``--out``:

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - judged markers
     - markers in stock rules, not judged
   * - default (the clean-checkout run)
     - 173 of 864
     - 0
     - 247,714 in 16 rules
   * - ``--seed 2``
     - 173 of 864
     - 0
     - 255,380 in 16 rules
   * - ``--seed 3``
     - 173 of 864
     - 0
     - 250,172 in 16 rules

Release
-------

Layout H's release runs had been left unfinished in run 08. On the run 08
clean checkout at commit 19c01b4 the top's ``signoff run --release``
passed (``SIGNOFF PASS duckweed_rs: 30 passed``), beside the tile's at
dba4610 (28 passed). H was not tagged, since J closes flat timing.

On this run's clean checkout, with the record in place:

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - verdict
   * - ``rs_tile``
     - b88d4c7
     - ``SIGNOFF PASS rs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults``
   * - ``duckweed_rs``
     - a1e35d4 (b88d4c7 with the record)
     - ``SIGNOFF PASS duckweed_rs: 30 passed; not applicable: frozen, antenna, rebuilt, faults``

Release 1.0 is tagged ``v1.0`` on the commit that records these runs. CI
(``.ci/run`` with an empty HOME on a fresh clone of a1e35d4) passed: 6
passed, 0 failed, in about 21 minutes.

Open
----

* The tile's mutant survivor 91 (``g_entry[2].u_entry.u_src1.live``
  stuck at 1 in the capture of the second source's broadcast) was not
  taken up; the top's survivors 94 and 101 stay listed as without an
  effect at the ports.
* Flat setup at SS has 3.5 ps of margin, on the grant broadcasts from
  ``u_tile7`` to ``u_tile0``.
* The tile views handed on carry no derates, so paths into a tile timed
  from its view alone read up to 42 ps more setup slack than flat timing
  (integration notes, Status).
