Run 02: first placement of both levels
======================================

Both levels were taken through floorplan, scan swap, global placement,
chain stitching, detailed placement and placement repair at commit 88f299f
(``DEPTH`` 16). Timing is at SS with scan flops, clock gates, 5% derates,
32 ps setup uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - WNS (ps)
     - TNS (ns)
     - global-route overflow
     - outline (um)
   * - ``rs_tile``
     - 25,564 and 1,322 taps
     - +7.7
     - 0
     - 17
     - 54.864 x 120.960
   * - ``duckweed_rs``
     - 51,606 and 10,084 taps and end caps
     - -64.4
     - -2.73
     - 80,337
     - 262.224 x 308.340

The tile meets timing after repair. Before repair its worst path was the
``grant_valid`` register to its output pin, 43.5 ps short of the first
0.93 ns output budget.

The top misses on three groups of paths, each of which ends at a tile pin
whose budget was a first guess.

* Store-barrier lookup to ``u_tileN/alloc0_barrier``: 766 ps against 550.
  The tile only loads the barrier into an entry flop behind that pin.
* Flush register to ``u_tileN/flush_age``: 273 ps against 150.
* Crossbar payload to ``alloc*_src*_tag``: 548 ps against 450.

The global route overflows by 80,337. Each tile is a full M1 to M6
blockage, so over the tiles only vertical M7 is left to the top, and every
horizontal top wire must fit in the spine, the channels and the margins.
Between 2,300 and 3,000 nets cross each vertical cut, against 1,208 counted
from the pins. Wider spines (47.5 to 60.5 um), regions for the top's units
and keeping cells out of the channels were tried at DEPTH 24 and moved the
overflow only between 69,000 and 112,000.

Next: derive the tile's budgets from the top's placed arrivals, and keep
the tile's signals on M2 to M5 so that its abstract leaves M6 between its
straps to the top's horizontal wiring.
