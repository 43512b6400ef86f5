Duckweed-RS integration notes
=============================

Duckweed-RS is delivered as one hardened block, ``duckweed_rs``, which
contains eight instances of the hardened queue tile ``rs_tile``. It has no
other macros. The floorplanned outline is 262.224 by 308.340 um (first
placement, Run 02), and it may still change with the spine while the top's
routing is fixed. ``disp_``, ``credit_`` and the scan ports are on the north
edge and ``issue_`` on the south edge. The fill bus enters at the west end
of the spine and leaves at the east end, and ``wake_``, ``cancel_`` and AHB
are on the east edge. Every port and register is specified in the
Duckweed-RS interface, and the floorplan and budgets in the Duckweed-RS
specification.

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
mode. The block's own tree is balanced against the tile's clock latency,
and the block's timing model carries the insertion delay from each clock
port.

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
time, in mid-traffic, and one cycle of its clock is long enough.

* Counting the first cycle with ``core_rst_n`` low as cycle 0, the block
  ignores ``disp_`` from cycle 0, ``credit_count`` is zero from cycle 2 and
  ``issue_valid`` from cycle 4.
* Counting the first cycle with ``core_rst_n`` high as cycle 0, the block
  returns ``DEPTH`` credits for every queue in cycle 4, and the slot offered
  in cycle 4 is the first it takes.
* While the fabric side sees the core domain in reset, every AHB transfer,
  including one in progress, ends with a two-cycle ERROR response. A
  transfer answered with ERROR has no effect.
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
  A source that names no register is sent ready.
* A flush carries the age of the oldest micro-op to remove. Slots sent with
  the flush are the first of the correct path.
* Fewer than 512 memory micro-ops are live between dispatch and retire.

A breach of these rules is contained. A third or later slot to one queue in
a cycle, or a slot that finds no free entry, is dropped without touching a
valid entry, its credit is returned, the queue's sticky bit in ``STATUS`` is
set, and counter 14 counts it. The dropped micro-op is lost, so a breach is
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
two flop stages in the block and leaves at the east end. ``fill_out_valid``
in cycle c+2 equals ``fill_in_valid`` in cycle c, and ``fill_out_data`` holds
the last valid beat while the valid is low.

The stages have no reset, valid included, so the bus runs through a core
reset of the block. The load-store unit must hold ``fill_in_valid`` low
while its own reset is asserted, for at least two cycles, which clears both
stages. After power-up ``fill_out_valid`` is unknown until then.

Scan and test
-------------

Scan is full, with 20 chains.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - ``scan_in``, ``scan_out`` bits
     - clock
     - chains
   * - 2N, 2N+1
     - ``core_clk``
     - tile N
   * - 16 to 18
     - ``core_clk``
     - top
   * - 19
     - ``fabric_clk``
     - top, AHB slave

``scan_en`` is the shift enable and the test enable of every clock gate.
``test_mode`` is held high during scan test, where it holds the asynchronous
clear of the core reset synchronizer in the fabric domain inactive. Both are
held low in functional operation. The two flops of that synchronizer are the
only flops outside the chains. The tile chains hold 1,499 and 1,500 flops,
the top's three ``core_clk`` chains 1,260 or 1,261 and its ``fabric_clk``
chain 70, 27,843 scan flops in all (Run 07).

Hand-off views
--------------

``make views`` builds the hand-off views of both levels, ``rs_tile`` and
``duckweed_rs``, from the routed databases and writes them under
``build/views/``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - content
   * - GDS
     - merged layout of each level
   * - LEF
     - abstract with pins, obstructions and supply pins
   * - Liberty
     - timing model of the routed tile at SS, TT and FF, each written alone
       and with the tile's clock tree in its arcs (181 to 208 ps at SS)
   * - netlist
     - routed gate-level Verilog with scan
   * - SPEF
     - extracted parasitics
   * - SDC
     - constraints of the functional and shift modes

Power and static IR results for the full-load, idle and partial-load
workloads come from ``make power-ratios``, which prints them per level.
At TT the block takes 78.4 mW at full load, 7.5 mW idle and 24.2 mW with
two tiles loaded (Run 07).

Power grid
----------

The block has one supply pair, VDD and VSS, signed off at 0.63 V at SS. Its
grid is fed from the package's 50 um bump array through M9 and M8. VDD and
VSS bumps alternate in both directions, so the bumps of one rail are 100 um
apart along each axis. The block's M9 and M8 straps run through every bump
column and row and halfway between them, so the block must be placed on the
bump grid at the offset used in sign-off. Each bump feeds its strap over its
16 um pad.

The block's share of static drop is 2.4% of VDD at full load (0.3% in the
tiles and 2.1% from the bumps to the tile pins), which is 3% at 1.25 times
full load. The drop above the bumps is not part of it. Signals of the block
stay at or below M7.

Status
------

The tile is signed off (``SIGNOFF PASS``, Run 07). The top is routed to
GDS with no router violation and meets setup and hold in both modes at
SS, TT and FF, but its static drop at full load, 3.58% on VDD against its
2.1% share, is open, DRC finds the V6 cuts of the grid's via stacks too
close together, and the project's flat timing misses hold at FF by
4.1 ps on ``disp_`` inputs when the port delays count from the mean clock
arrival of all registers. The open items stand in the sign-off
configuration's pending list.
