Run 04: tile budgets from the top, and the top's congestion
===========================================================

These runs start from run 02 (top WNS -64.4 ps, global-route overflow
80,337) and end at commit 4074602. All figures are at SS after placement
repair, with scan flops, clock gates, 5% derates, 32 ps of setup
uncertainty and ideal clocks.

Tile budgets
------------

The first tile budgets were guesses. The top's placed arrivals at the tile
pins showed three groups failing only because the top delivered after the
budget, while the tile's path behind each pin is short::

  IN alloc_barrier  worst slack -64.4 at u_tile3/alloc0_barrier  arrival 766.2
  IN alloc_src_tag  worst slack -42.6 at u_tile4/alloc0_src2_tag arrival 547.8
  IN flush          worst slack -43.8 at u_tile3/flush_age[2]    arrival 272.7

Each input budget is now the top's arrival on the group's worst-slack path
plus 10% for routing, and each output budget the period less the top's
required time at the pin. The broadcast inputs stay at 0.32 ns because they
start the tile's own wakeup path. The table is in the specification's
section on the tile's port budgets.

Opening M6 over the tiles
-------------------------

Each tile was a full M1 to M6 blockage, so only vertical M7 crossed the
tiles. The tile now routes signals on M2 to M5, and its abstract blocks M6
only at its 56 grid straps.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
     - die over 100%
     - top WNS / TNS (ps)
   * - 02
     - previous
     - 80,337
     - 10.9%
     - -64.4 / -2,727
   * - top1
     - new budgets, M6 open over the tiles
     - 6,038
     - 4.3%
     - -28.4 / -158
   * - top2
     - soft keep-outs over the channels (rejected)
     - 17,648
     - 6.4%
     - -220.7 / -17,407
   * - top3
     - top1, scan pins over each tile's column
     - 11,522
     - 4.3%
     - -12.3 / -39.5
   * - top4
     - top3 at placement density 0.45 (rejected)
     - 6,305
     - 2.8%
     - -94.2 / -1,223
   * - top5
     - top3, tile pins ordered by data flow (kept)
     - 4,406
     - 2.0%
     - -30.9 / -125.2
   * - top6
     - top5, a region for the dispatch register (rejected)
     - 139,974
     - 16.3%
     - -111.9 / -6,518

* top2. The channels hold over a third of the rows outside the tiles. With
  them closed the top's logic moved to the die margins and the barrier and
  wakeup paths lost 130 to 190 ps.
* top3. ``scan_out[0]`` crossed the die diagonally (-18.6 ps). The scan
  pins of tile N now sit over tile N's column. The overflow total doubled
  for 16 moved pins while the share over capacity stayed at 4.3%, so later
  runs were judged by that share and by where the overflow lies.
* top4. Spreading the cells eased routing but lengthened the store-barrier
  lookup by 80 ps.
* top5. The hot nets were the dispatch register's buses to the tiles'
  allocation pins, which sat at the left end of every tile's edge and so at
  the mouth of the middle channel. The allocation pins now take the middle
  of the edge, with grant and credits beside them. The tile's own overflow
  rose from 12 to 32.
* top6. Holding the dispatch register at the spine centre brought the 708
  dispatch and credit wires and the eight allocation buses to one spot.

Where it stands
---------------

.. list-table::
   :header-rows: 1

   * - level
     - WNS (ps)
     - TNS (ps)
     - global-route overflow
     - outline (um)
   * - ``rs_tile``
     - +12.4
     - 0
     - 32
     - 54.864 x 122.040
   * - ``duckweed_rs``
     - -30.9
     - -125.2
     - 4,406 (2.0% of the die)
     - 262.224 x 310.500, aspect 1.184

The top's misses are the store-barrier pins of tiles 0, 2, 3 and 7 (the
worst arrives at 911.6 ps against 880.7 required) and three bits of counter
14 (-15.9, -13.4, -1.9 ps). The barrier path is about 30 stages from the
store table's flush-age register through the lookup and the crossbar; no
placement change closed it. The remaining overflow lies at the ends of the
middle channel and in channel 1. Neither level is routed, and no clock tree
is built.
