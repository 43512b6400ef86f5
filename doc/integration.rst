Duckweed-RS integration notes
=============================

Duckweed-RS is delivered as one hardened block, ``duckweed_rs``, which
contains eight instances of the hardened queue tile ``rs_tile``. It has no
other macros. The die is 264.816 by 315.360 um, the outline frozen with the
RTL (Run 07). Every port and register is specified in the Duckweed-RS
interface, and the floorplan, budgets and clocking are derived in the
Duckweed-RS specification.

Floorplan and pins
------------------

The tiles stand in two rows of four, 54.864 by 122.040 um each, with
11.664 um channels between the columns. The south row (``u_tile0`` to
``u_tile3``, west to east) is placed as drawn at y = 5.400 um, and the north
row (``u_tile4`` to ``u_tile7``) is mirrored about the x axis at
y = 187.920 um, so that every tile's pins face the 60.48 um spine between
the rows. A band from y = 144.720 to 170.100 um across the whole spine is
kept free of cells and carries the fill bus on M2. The top routes its
signals on M2 to M7 and the tiles on M2 to M5. M6 holds only the tiles'
straps, and M8 and M9 carry only the top's supply grid.

Every signal pin sits on the die edge, at least two tracks of its layer
from the next.
The counts and layers below are those of the routed top after its ECO
(Run 11, layout K; the same as on J, H and F). Coordinates are from the die's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 10 52 10 28

   * - edge
     - ports and position
     - pins
     - layers
   * - north
     - ``disp_``, ``credit_``, ``core_rst_n`` and ``core_clk`` over the two
       middle tile columns (x = 71.7 to 193.1 um). ``scan_en``,
       ``test_mode`` and ``scan_in[16]`` to ``[19]`` over the west column,
       ``scan_out[16]`` to ``[19]`` over the east column, and the pins of
       tile N's chains over tile N's column.
     - 751
     - M5 438, M7 313
   * - south
     - ``issue_``. Pipe N (N < 4) leaves below the west half of tile N's
       column and pipe N + 4 below its east half.
     - 936
     - M5 540, M7 396
   * - west
     - ``fill_in_`` and ``stq_`` within the spine (y = 127.44 to 187.92 um)
     - 601
     - M4 347, M6 254
   * - east
     - ``fill_out_``, ``wake_``, ``cancel_``, ``ahb_``, ``fabric_clk`` and
       ``fabric_rst_n`` within the spine
     - 721
     - M4 417, M6 304

``core_clk`` is a single M7 pin 32 nm wide and 864 nm long at
x = 133.072 um, which lies wholly inside the die at its north edge, since
M7's width table allows no pin that straddles the edge. The supply enters
only through the bumps (see Power grid).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - clock
     - frequency
     - notes
   * - ``core_clk``
     - 937.5 MHz (1.06667 ns)
     - the cluster clock, 7500 MT/s divided by 8. Enters at the centre of
       the north edge.
   * - ``fabric_clk``
     - 400 MHz (2.5 ns)
     - AHB-Lite clock, asynchronous to ``core_clk``. Enters at the east
       end.

Both clocks run in functional mode, and both shift at 100 MHz in scan
mode. ``fabric_clk`` may stop between transfers, from power-up too, while
the core domain runs, and register transfers wait for it. It must not stop
while a transfer is under way, as the Duckweed-RS specification explains
under Core reset.

The top's tree is balanced against the clock latency in the tile's
timing view, so the tile registers and the top's own registers see about
the same arrival.

Clock latency
~~~~~~~~~~~~~

The insertion delays below are measured from the clock pin with extracted
parasitics and propagated clocks, without derates. The top's figures come
from the clock-tree report of the routed top after the handshake ECO
(Run 14), and the tile's from its timing views (Run 07; the tile is
unchanged since).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - clock and end points
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk`` to the top's 3,784 registers
     - 410 to 442, mean 428
     - not reported
     - 255 to 292, mean 272
   * - ``core_clk`` to the eight tile clock pins
     - 206 to 216
     - not reported
     - 130 to 137
   * - tile clock pin to the tile's registers, in the tile's Liberty
     - 181 to 208
     - 134 to 158
     - 108 to 131
   * - ``fabric_clk`` to the AHB slave's 72 registers
     - 122 to 130
     - not reported
     - 72 to 78

The port budgets (see Port timing) count from the clock at the top's own
registers, not from the clock pin. At SS that edge is about 428 ps after the edge at
``core_clk``, so the chip's clock tree must reach the block's ``core_clk``
pin that much earlier than the registers that talk to its ports, or the
neighbours' budgets must allow for the difference. The same holds for
``fabric_clk`` with about 129 ps.

Resets
------

Both resets are active low and synchronous to their own clock at the port.
The block does not synchronize them to their own clocks, so they must come
from reset controllers on those clocks.

* ``core_rst_n`` comes from the core's reset controller, the same one that
  resets rename, so that rename and the block leave reset on the same
  ``core_clk`` edge.
* ``fabric_rst_n`` comes from the fabric's reset controller, so that the AHB
  master and the slave leave reset on the same ``fabric_clk`` edge.

The two domains are independent. Either reset can be asserted alone at any
time, in mid-traffic, and one cycle of its clock is long enough. A core
reset runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - cycles counted from
     - cycle
     - at the ports
   * - the first with ``core_rst_n`` low
     - 0
     - ``disp_`` is ignored from this cycle on
   * -
     - 2
     - ``credit_count`` is zero
   * -
     - 4
     - ``issue_valid`` is zero
   * - the first with ``core_rst_n`` high
     - 4
     - ``credit_count`` returns ``DEPTH`` (16) for every queue, once. The
       slot offered in this cycle is the first the block takes.

For a reset of L cycles, slots and flushes offered up to cycle L+3 of the
reset are ignored. The start-up credits are the only credits rename holds
after a core reset (see Rename).

* While the fabric side sees the core domain in reset, every AHB transfer,
  including one in progress, ends with a two-cycle ERROR response. A
  transfer answered with ERROR has no effect. The first transfer served
  after a core reset gets wait states, because the slave raises no request
  in the first three ``fabric_clk`` cycles after it sees the core domain
  leave reset.
* A fabric reset alone does not touch the core domain. The slave takes a
  transfer in the first cycle after it, but raises no request to the core
  side in the first three ``fabric_clk`` cycles, so that transfer gets wait
  states.
* The fill bus has no reset (see Fill bus).

Port timing
-----------

Budgets are the time outside the block, at SS, measured from the mean clock
arrival at the block's registers, with 32 ps of setup and 8 ps of hold
uncertainty and 5% OCV. The minimum delay outside the block is zero for
every port. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs see 5 fF.
Every input goes to a register (or its clock gate) and every output comes
from a register.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - ports
     - clock
     - edge
     - input (ns)
     - output (ns)
   * - ``disp_*``, ``core_rst_n``
     - ``core_clk``
     - north
     - 0.43
     -
   * - ``credit_*``
     - ``core_clk``
     - north
     -
     - 0.43
   * - ``wake_*``, ``cancel_*``
     - ``core_clk``
     - east
     - 0.375
     -
   * - ``stq_*``
     - ``core_clk``
     - west
     - 0.53
     -
   * - ``fill_in_*``
     - ``core_clk``
     - west
     - 0.53
     -
   * - ``fill_out_*``
     - ``core_clk``
     - east
     -
     - 0.53
   * - ``issue_*``
     - ``core_clk``
     - south
     -
     - 0.48
   * - ``ahb_*``, ``fabric_rst_n``
     - ``fabric_clk``
     - east
     - 1.25
     - 1.25
   * - ``scan_in``, ``scan_out``, functional mode
     - chain clock
     - north
     - 0.5
     - 0.5
   * - every port, shift mode
     - 100 MHz
     -
     - 3.0
     - 3.0

Crosstalk
~~~~~~~~~

Sign-off and the budgets above time every path without coupling between
neighbouring wires, and the top's repair runs without the layout tool's
crosstalk cures since layout K. ``make crosstalk-timing`` times both
levels and the flat top with switching neighbours counted (the layout
tool's coupling term at factor 2, on sign-off's own parasitics, with
sign-off's derates, uncertainty and port references), and fails on any
negative slack. The term follows each net's wire load, so its figures are
a bound rather than a prediction. They are far from met: on the release
layout every group of the top's paths and the tile's select and tag match
lose 100 to 420 ps of setup at SS, and hold at the ``disp_`` inputs misses
by about 12 ps at FF (Run 12, which gives the table by group). An
integrator who times the block with coupling should expect the same, and
the port budgets above hold only without it.

The cures that the layout tool offers do not close it within the block's
area and power: repaired under the coupling term, the top halves its miss
for 25,000 more cells and 9 mW, and the tile closes its inner paths but
fails sign-off at its ports. A free track beside each bus wire does not fit
the spine. Closing it would take a longer cycle for the broadcast and
allocation paths or stronger, shorter wires than the outline allows.

Rename
------

Rename owns the credits of the eight queues.

* After a core reset rename holds no credits. It receives ``DEPTH`` (16) for
  each queue on ``credit_count`` in cycle 4, once. ``DEPTH`` can also be read
  from ``CONFIG``.
* After that, ``credit_count[q]`` in cycle x+2 is the number of micro-ops
  that left queue q in cycle x. Rename adds it to its count.
* Rename sends a slot only with a credit, and at most two slots to one
  queue in a cycle. Slot order is program order.
* Source ready bits cover every ``wake_`` up to the cycle before dispatch.
  A source that names no register is sent ready, with a tag field that
  names no load that may still be granted.
* A tag is given to a new destination only after every micro-op that read
  its old value has left the block or was removed by a flush, and after
  the old value's ``wake_``, or its producer's removal by a flush. Freeing
  a tag when the next writer of its register retires meets this.
* A flush carries the age of the oldest micro-op to remove, or the next age
  the block would give, when it removes none. Slots sent with the flush
  are the first of the correct path.
* Fewer than 512 memory micro-ops are live between dispatch and retire.

A breach of these rules is contained. A third or later slot to one queue in
a cycle, or a slot that finds no free entry, is dropped without touching a
queue entry, its credit is returned, the queue's sticky bit in ``STATUS`` is
set, and counter 14 counts it. A dropped store still writes its
store-status entry and still sets the barrier of a younger load of its
group that names it. The dropped micro-op is lost, so a breach is
an error of rename and ``STATUS`` is for debug.

Pipes
-----

Each pipe receives ``issue_`` from a register in its tile, one micro-op per
cycle at most. The payload is don't-care while ``issue_valid`` is low.

* Wakeups behind a load assume a hit. A load on ``issue_`` of pipe q in
  cycle i that misses must be reported with ``cancel_pipe[q]`` in cycle
  i+3.
* A pipe must also report a cancel, at the same offset from its issue, for
  every load that it drops because of another cancel.
* ``issue_mask`` names the loads that an issued micro-op depends on, by pipe
  and age, with the layout given in the interface. A micro-op whose mask
  holds a cancelled load must be dropped by the pipe. The block re-arms it
  and issues it again.
* Every load's destination tag must come on ``wake_`` when its data is
  written back, hit or miss, at most eight a cycle. This is what wakes the
  micro-ops that a cancel re-armed.
* No ``wake_`` may be sent for a flushed load.
* ``stq_`` carries up to four address-resolved and two retired events a
  cycle, each with the store's 7-bit pointer.

Fill bus
--------

The 552-bit L2 fill bus belongs to the load-store unit, which sets its
latency and its end budgets. It enters at the west end of the spine, passes
two flop stages in the block and leaves at the east end. Its latency
through the block is two ``core_clk`` cycles: ``fill_out_valid`` in cycle
c+2 equals ``fill_in_valid`` in cycle c, and ``fill_out_data`` holds the
last valid beat while the valid is low.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - stage
     - placement and timing
   * - input pins
     - west edge, on M4 and M6 within the spine, 0.53 ns input budget
   * - stage 1
     - west half of the spine. Its valid flop runs every cycle, and its
       data sits behind eight clock gates of 69 bits, opened by
       ``fill_in_valid``.
   * - stage 1 to 2
     - straight on M2 in the cell-free band, without repeaters, about
       170 ps over 200 um (estimate from the platform's wire values)
   * - stage 2
     - east half of the spine, gated like stage 1 by its own valid input
   * - output pins
     - east edge, on M4 and M6 within the spine, 0.53 ns output budget

The stages have no reset, valid included, so the bus runs through a core
reset of the block. The load-store unit must hold ``fill_in_valid`` low
while its own reset is asserted, for at least two cycles, which clears both
stages. After power-up ``fill_out_valid`` is unknown until then.

Scan and test
-------------

Scan is full, with 20 chains. Each chain keeps to one clock and is not
inverting. The lengths are those of the routed netlists (Run 07).

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - ``scan_in``, ``scan_out`` bits
     - clock
     - chains
     - flops a chain
   * - 2N, 2N+1
     - ``core_clk``
     - tile N
     - 1,499 and 1,500
   * - 16 to 18
     - ``core_clk``
     - top
     - 1,260, 1,260 and 1,264
   * - 19
     - ``fabric_clk``
     - top, AHB slave
     - 70

``scan_en`` is the shift enable and the test enable of every clock gate,
so every gated clock runs while it is high. ``test_mode`` holds the
asynchronous clear of the core reset synchronizer in the fabric domain
inactive. The two flops of that synchronizer are the only flops outside the
chains, 27,846 scan flops in all. In functional operation both are held
low.

The test protocol is as follows.

* Shift: ``scan_en`` and ``test_mode`` high, both clocks at up to 100 MHz.
  ``scan_in`` changes after the falling edge and ``scan_out`` is sampled
  before it. The resets are synchronous, so they reach no flop while
  ``scan_en`` is high, and the shift simulation holds them high. A load
  takes 1,500 cycles, 15 us at 100 MHz.
* Capture: ``scan_en`` low and ``test_mode`` still high, so the fabric
  domain does not see a core reset through the synchronizer.
* Shift is timed by the shift mode at 100 MHz, at both levels. In that
  mode ``test_mode`` is held at 1 and ``scan_en`` is an input on
  ``core_clk`` with the 3.0 ns budget of every port, so its paths to the
  scan enables and clock-gate test enables of ``core_clk`` are timed for
  setup and hold. The AHB slave's 72 on ``fabric_clk`` are held at 1 and
  not timed, because every path between the clocks is held to 1 ns, which
  a port with 3 ns outside the block cannot meet. Capture is timed by the
  functional mode, which holds ``scan_en`` low, since ``test_mode``
  reaches nothing but that clear.

The project checks the chains only by simulation. Every chain of the routed
top shifts a pattern end to end in 4,772 cycles (Run 07). No test patterns
or fault coverage are delivered, since the flow has no pattern generation.

Hand-off views
--------------

``make views`` writes the hand-off views of both levels from their routed
databases into ``build/views/rs_tile/`` and ``build/views/duckweed_rs/``.
Every file is named after its level.

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - view
     - files
     - content
   * - GDS
     - ``LEVEL.gds``
     - merged layout
   * - LEF
     - ``LEVEL.lef``
     - abstract. Every layer in use is closed inside the block, and shapes
       within 1 um of its edge are kept as drawn so that the pins can be
       reached. The tile's supply pins are its M6 straps. The top's are the
       M8 and M9 straps that the bumps feed, and the rest of M8 and M9 is
       blocked, 1 um clear of every strap, so that the chip's grid can only
       continue the straps there.
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing model of the routed level, one corner a session, with the
       handed SPEF and propagated clocks, from the functional SDC without
       drivers and uncertainty. The tile's model holds the SDC's derates in
       its setup and hold checks, minimum period and pulse width, and
       leaves its delay and clock-tree arcs underated for the top's own
       derates, as flat timing has them. The top's model is written without
       derates, from an underated copy of the tile's. The arcs hold the
       level's clock tree, 221 to 235 ps in the tile and 408 to 442 ps at
       the top's registers at SS (Run 12).
   * - netlist
     - ``LEVEL.v``
     - routed gate-level Verilog with scan
   * - SPEF
     - ``LEVEL.spef``
     - parasitics extracted by OpenROAD from the routed DEF with the kit's
       rules and via resistances, as sign-off extracts them
   * - SDC
     - ``LEVEL_CORNER.MODE.sdc``
     - constraints of the functional and shift modes at SS, TT and FF,
       which read without the sign-off tool

The tile's Liberty and the handed SPEF of both levels come from one
extraction, OpenROAD's, as sign-off's does. OpenROAD's own
``write_timing_model`` leaves derates out of every arc, so the tile's model
is written by the layout tool, which keeps them in the checks (Run 12).

Port references
~~~~~~~~~~~~~~~

The project's SDCs count each port budget from the mean clock arrival at
the level's registers, through a helper of the sign-off tool that gives
every port delay the register nearest that mean as its reference pin. The
mean is taken over the level's own rising-edge registers, midway between
early and late arrival, without clock gates and, at the top, without the
tiles. A delay counts from the clock's late arrival at that register for
``-max`` and its early arrival for ``-min``, with the 5% derates. The
hand-off SDCs carry these arrivals as numbers, added to the input budgets
and taken off the output budgets, so that every delay counts from the
clock's edge at the block's clock port. Each corner has its own file,
since the arrivals differ, and each file names its register and arrivals.
At SS the top's ``core_clk`` budgets count from
``u_fill_bus.g_group[5].west_q[10]``, reached between 394.3 and 452.7 ps
(Run 11, layout K), and the tile's from ``issue_src2_tag[3]``, between
200.0 and 236.8 ps.

Agreement
~~~~~~~~~

``make views-check`` makes three comparisons. It times each level in
OpenROAD from its own folder alone, the top with the tile's Liberty, and
holds the worst setup at SS and hold at FF of each mode to sign-off's
within 2 ps. It times the top's Liberty in place of its netlist against
flat timing of both levels' netlists with their handed SPEFs, and holds
the setup and hold slack of every port within 5 ps. And it times the top
with the tile's Liberty against flat timing at every pin of the eight
tiles, both sides with one port reference rule and without reconvergence
credit, within 5 ps. On Run 12's build:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - level
     - setup at SS, views (ps)
     - sign-off (ps)
     - hold at FF, views (ps)
     - sign-off (ps)
   * - ``rs_tile``
     - 4.9
     - 4.9
     - 6.7
     - 6.7
   * - ``duckweed_rs``
     - 35.7
     - 35.7
     - 6.1
     - 6.1

The top's Liberty now lies within 3.5 ps of flat timing at every port (the
``issue_`` outputs at SS, 3.2 ps at TT, 2.4 ps at FF; the scan ports within
2.8 ps). On layout K it missed by 6.3 ps at the ``issue_`` outputs, where
the tile's BUFx2 drove about 25 fF of the top's M7 wire, which the tile's
view can only take as a lumped load; a BUFx4 now sits beside each tile
``issue_`` pin and takes the wire.

At the tile pins the tile's view still differs from flat timing by more
than 5 ps (Run 12): hold reads up to 25.9 ps less slack with the view at
SS on 1,901 pins (``u_tile6/bcast_mask[207]``) and 13.9 ps at FF on 488,
and up to 10.1 ps more at SS on 72 pins (``u_tile7/issue_valid``); setup
reads 77.9 ps less at SS on 703 pins (``u_tile7/free_count[4]``). The
derates are now right (the same differences stand with both sides
underated). The layout tool that writes the view times some of the tile's
cells differently from OpenSTA (an AO32x1 of 45 ps in one and 67 ps in the
other on the worst hold pin), and ``free_count[5]`` is tied low in the
tile, which a view cannot say, so a path through the top's credit adder
reads as live. A case analysis of 0 on ``u_tile*/free_count[5]`` in the
top's SDC would cure the second; it changes the top's constraints and so
its layout. Where the view reads less slack it is safe for an integrator;
the 72 pins where it reads more are ``issue_valid`` and a few ``issue_``
bits, with over 200 ps of hold slack at SS and 90 ps at FF.

Two cases need care when the block is timed from its views:

* The core reset's path into the fabric domain's reset synchronizer is
  bounded in the SDC by ``set_max_delay -ignore_clock_latency``. The
  Liberty's arcs hold the fabric tree's latency, so timed from the Liberty
  that path shows about 70 ps more slack than in the block. It is closed
  inside the block (58.6 ps at SS in sign-off, Run 09; not read again on
  layout K, where sign-off's check of it passes).
* In OpenSTA the kit's clock gates pass no clock while their test enable is
  held at 1, as the top's shift mode holds the AHB slave's two gates. The
  registers behind them are then untimed in that mode unless the
  sequential libraries are read without the condition on the gates' clock
  arcs, as ``make views-check`` reads them.

Power
-----

Power comes from sign-off's power check at TT, one run for each of the
testbench's three workloads, over each run's steady window of 1,500
cycles. The activity comes from a run without cell delays, so glitch power
is left out. The top counts each tile at the tile's own figure for the
same workload, and in the partial run the six empty tiles at the idle
figure. The block's figures rest on the tile's own run rather than on the
tiles' activity inside the top, so they are estimates. The next three
tables come from the clean-checkout ``make signoff`` of Run 14 (commit
d3adb36), and the breakdown further on from Run 11 (layout K, commit
91b3342).

The testbench prints what each workload did over its window. Full load is
eight dispatches and eight issues a cycle with every credit used in the
cycle after it returns. A queue then holds 12 of its 16 entries, since a
freed entry takes four cycles to come back (credit out, rename, dispatch
register, write), which is as full as a queue can be while it issues every
cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - workload
     - dispatches a cycle
     - issues a cycle
     - mean valid entries, queues 0 to 7
   * - full load (``test=workload``)
     - 8.000
     - 8.000
     - 12.00 in every queue, no credit unused
   * - idle (``test=idle``)
     - 0.000
     - 0.000
     - 0.00 in every queue
   * - two tiles loaded (``test=partial``)
     - 2.000
     - 2.000
     - 12.00 in queues 0 and 4, 0.00 elsewhere

.. list-table::
   :header-rows: 1
   :widths: 24 12 13 13 12 12 14

   * - part and workload
     - total (mW)
     - internal
     - switching
     - leakage
     - clock
     - of full load
   * - one tile, full load
     - 6.513
     - 3.992
     - 2.420
     - 0.100
     - 1.034
     -
   * - one tile, idle
     - 0.135
     - 0.006
     - 0.007
     - 0.122
     - 0.010
     -
   * - one tile, loaded in the partial run
     - 5.415
     - 3.513
     - 1.798
     - 0.104
     - 1.034
     -
   * - top cells, full load
     - 18.865
     - 6.646
     - 12.006
     - 0.213
     - 2.352
     -
   * - top cells, idle
     - 4.512
     - 2.064
     - 2.203
     - 0.246
     - 1.222
     -
   * - top cells, partial
     - 8.686
     - 3.215
     - 5.241
     - 0.229
     - 1.525
     -
   * - block, full load
     - 70.966
     -
     -
     -
     -
     - 100%
   * - block, idle
     - 5.588
     -
     -
     -
     -
     - 7.9% (limit 15%)
   * - block, partial (2 tiles loaded, 6 idle)
     - 20.323
     -
     -
     -
     -
     - 28.6% (limit 40%)

Clock power is part of internal and switching power. Static drop comes
from sign-off's IR check on the same runs, with ideal supplies at the bump
feed points (top) or at the tile's M6 pins (tile). The top's partial run
takes all eight tiles at the loaded tile's power, so its drop bounds the
partial case from above. The block's drop is the sum of the two levels'.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - level and workload
     - VDD
     - VSS
     - limit
     - at 1.25 times
   * - tile, full load
     - 0.18% (1.28 mV)
     - 0.20% (1.41 mV)
     - 0.3%
     -
   * - tile, idle
     - 0.02%
     - 0.03%
     -
     -
   * - tile, partial
     - 0.18%
     - 0.20%
     -
     -
   * - top, full load
     - 1.39% (9.7 mV)
     - 1.26% (8.8 mV)
     - 2.1%
     -
   * - top, idle
     - 0.52%
     - 0.42%
     -
     -
   * - top, all tiles loaded
     - 0.93%
     - 0.81%
     -
     -
   * - block, full load
     - 1.57%
     - 1.46%
     - 2.4%
     - 1.96% and 1.83% (limit 3%)

The top's worst cells at full load sit at the centre of the die. The VDD
one is among the steering cells at the north edge of the spine, where
release 1.1's shorter repair chains leave the crossbar's cells closer
together, and the VSS one is among the dispatch register's clock gates in
the middle channel between the north tiles (Run 11, layout K). In release
1.0 (layout J) the VDD drop was 1.35% and the VSS drop 1.50%.

Where the top's power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` splits the top's own power cell by cell, from the
instance tables of the same full-load and idle power runs, so activity and
parasitics are sign-off's. A cell takes its unit from its name where
synthesis kept one (registers, clock gates). Every other cell, repair and
hold buffers included, serves the units whose registers, tile input pins or
output ports its output reaches, and a cell that reaches several units is
split evenly between them. Cells that reach only scan pins count as scan.
The sums equal sign-off's internal, switching and leakage figures of the
top's cells. The table compares release 1.0 (layout J, Run 10) with
release 1.1 (layout K, Run 11), whose layout flow no longer puts in the
repairs' crosstalk cures.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - unit
     - cells, 1.0
     - cells, 1.1
     - full load, 1.0 (mW)
     - full load, 1.1 (mW)
     - idle, 1.0 (mW)
     - idle, 1.1 (mW)
   * - dispatch register and steering
     - 21,800
     - 14,545
     - 9.018
     - 6.960
     - 0.257
     - 0.191
   * - fill-bus stages
     - 7,886
     - 4,345
     - 4.789
     - 3.183
     - 2.929
     - 1.942
   * - wakeup and cancel fan-out
     - 4,569
     - 3,117
     - 3.544
     - 3.094
     - 0.816
     - 0.642
   * - tile outputs to the ``issue_`` ports
     - 5,436
     - 1,996
     - 3.183
     - 1.732
     - 0.059
     - 0.004
   * - clock tree and root gate
     - 594
     - 394
     - 2.590
     - 2.252
     - 1.375
     - 1.154
   * - store-status table
     - 10,909
     - 9,413
     - 1.076
     - 0.838
     - 0.288
     - 0.256
   * - performance counters
     - 4,142
     - 3,592
     - 0.168
     - 0.142
     - 0.135
     - 0.105
   * - credit return
     - 1,162
     - 692
     - 0.090
     - 0.086
     - 0.090
     - 0.086
   * - scan
     - 1,772
     - 1,372
     - 0.084
     - 0.074
     - 0.028
     - 0.029
   * - AHB-Lite port
     - 1,430
     - 1,106
     - 0.078
     - 0.074
     - 0.078
     - 0.074
   * - reset stages
     - 30
     - 24
     - 0.009
     - 0.009
     - 0.009
     - 0.009
   * - top cells
     - 59,731
     - 40,596
     - 24.628
     - 18.444
     - 6.063
     - 4.492

Cell counts of units are the placed cells without fill, decap, taps and
tiles, and hold the shared cells' fractions (the store-status table's
lookups feed the tiles' barrier inputs, so some cells are half dispatch
and half store-status table). A wire's switching power counts at the cell
that drives it, so where a repeater went, its wire's power moved to the
cell before it.

By class, in release 1.1, synthesized logic takes 5.205 mW at full load,
timing and slew repair 5.872 (top logic 3.983, fill bus 1.181, tile
outputs 0.658, other inputs 0.050) against 13.6 in release 1.0, the
clock tree 2.250, the grant chains 1.713, output port buffers 1.602,
restructured logic 0.746, hold buffers 0.715 and input port buffers 0.340.

* The allocation buses still take most of the dispatch unit's power, now
  in chains of about three cells a net.
* At idle the fill bus takes 1.94 of the top's 4.49 mW. The idle run keeps
  a fill beat on the bus in 30% of cycles (50% at full load), and the
  fill stages are not behind the root gate. The clock tree is next at
  1.15 mW.
* The 1,312 SLVT buffers of the grant chains leak 0.095 mW at full load,
  two fifths of the top's leakage.
* Sign-off's clock figure (2.341 mW at full load, 1.216 at idle) is the
  clock tree with the 132 clock gates, which the table counts in their
  units.

Power grid
----------

The block has one supply pair, VDD and VSS, signed off at 0.63 V at SS. Its
grid is fed from the package's 50 um bump array through M9 and M8. VDD and
VSS bumps alternate in both directions, so the bumps of one rail are 100 um
apart along each axis.

The block's share of static drop is 2.4% of VDD at full load (0.3% in the
tiles and 2.1% from the bumps to the tile pins), which is 3% at 1.25 times
full load. The drop above the bumps is not part of it. Signals of the block
stay at or below M7.

Bumps
~~~~~

Sign-off places the bump array centred on the die, and the block must be
placed on the package's bump grid at the same offset.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - bumps on the die
     - 30, in 5 columns and 6 rows, 15 for VDD and 15 for VSS
   * - bump centres, from the die's south-west corner
     - x = 32.408 + 50 i um (i = 0 to 4), y = 32.680 + 50 j um
       (j = 0 to 5)
   * - rail of bump (i, j)
     - VDD where i + j is even, VSS where it is odd
   * - pad
     - 16 um, wholly inside the die
   * - M9 straps (vertical)
     - a VDD and a VSS strap, each 2 um wide and 2 um apart, under every
       bump column and at a quarter of the bump pitch, every 12.5 um
   * - M8 straps (horizontal)
     - the same along every bump row and every 12.5 um between rows
   * - feed in sign-off
     - five points on the M9 strap of the bump's own rail under each pad,
       75 points a rail

The figures come from the top's grid script and from the bump sources that
are generated from the routed top (Run 09, layout J; the same as on H and
K, whose die and grid are unchanged). Under the north bump of the middle
column (i = 2, j = 5), which is a VSS bump, lie the clock trunk and the
``disp_`` port buffers. With a second M7 pair in each channel the worst
VDD cell drops 11.6 mV, among the steering cells at the north edge of the
spine's centre, and the worst VSS cell 9.5 mV, in the middle channel
between the north tiles (Run 11, layout K).

ASAP7 DRC classes
-----------------

The kit has no sign-off DRC deck. Sign-off runs the flow's KLayout deck and
judges only the rules that the platform's stock blocks do not break. The
markers of the rules that stock blocks break too are counted and not
judged. A die of more than 36 windows of 10 um is checked on a fifth of
them, so the counts below cover 173 of the top's 864 windows and 36 of the
tile's 78 (Run 07 for the tile, Run 07 layout F for the top). On layout
K, Run 11, the top's not judged markers number 217,859 in 18 rules in the
default draw of windows, and 227,981 in 15 rules and 218,464 in 16 rules
in the draws of ``--seed 2`` and ``--seed 3``; none is judged in any of
the three. On layout J, Run 09, they numbered 247,714 in 16 rules in the
default draw, and 255,380 and 250,172 in 16 rules in the draws of
``--seed 2`` and ``--seed 3``; none was judged in any of the three.

.. list-table::
   :header-rows: 1
   :widths: 26 44 15 15

   * - rule
     - what it checks
     - top
     - tile
   * - V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2, V7.M8.AUX.2
     - a via exactly as wide as the metal above it across that metal
     - 187,608
     - 6,675
   * - M4.S.3, M4.S.4, M4.S.5, M5.S.5
     - tip-to-tip spacing and least parallel run of M4 and M5 on adjacent
       tracks
     - 13,705
     - 3,043
   * - M5.W.2
     - widest horizontal M5 (480 nm)
     - 3,882
     -
   * - M1.S.2
     - M1 spacing beside an edge longer than 36 nm
     - 4,461
     - 1,186
   * - LIG.S.4-5, LIG.LISD.S.7, LIG.SDT.S.8, GATE.S.1, GATE.ACTIVE.S.4,
       V0.S.1, V1.S.4
     - spacing and pitch rules of the local interconnect, gate, V0 and V1
     - 4,411
     - 1,140
   * - all 18 rules (top) and 9 rules (tile)
     -
     - 214,067
     - 12,044

On layout F one rule outside these classes failed on the top: V6.S.1-2-3
(V6 cuts at least 45 nm apart), with 27,089 markers in the V6 arrays of
the grid's M2-to-M7 via stacks. Those stacks now keep 78 nm between cuts,
and layouts H, J and K have no judged marker (Runs 08, 09 and 11). The tile has none. A
chip-level run of the same deck will find the markers of the classes above
inside the block as well.

Status
------

Both levels pass their whole sign-off (Run 14): ``SIGNOFF PASS rs_tile``
and ``SIGNOFF PASS duckweed_rs`` in one ``make signoff`` of a clean
checkout at commit d3adb36 with ``--record``. The top is release 1.2's
routed top with the register handshake change made as an ECO, 12 cells
added and nothing else moved but the last cell of one scan chain. Flat
timing across the hierarchy passes (SS setup +26.6 ps, SS hold +20.8 ps,
FF hold +6.2 ps). Three of the project's own checks fail and stand in
``signoff/pending``: crosstalk timing, which finds every group of the
top's paths and the tile's select and tag match short by 100 to 420 ps of
setup with switching neighbours counted (see Crosstalk); the bound on
glitches that neighbours throw onto quiet nets (1,055 top and 76 tile nets
over the margin); and the views check at the tile pins, where the tile's
view misses flat timing by up to 25.9 ps of hold and 77.9 ps of setup (see
Agreement). The views agree with sign-off and the top's Liberty with flat
timing at every port. The top's own cells draw 18.865 mW at full load and
4.512 mW at idle, within the 20.0 and 5.0 mW of release 1.1. Glitch power
holds every power target. The scan enables of the AHB slave are not
timed in shift mode (see Scan and test).
