Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Findings R1 to
R11 come from that review. A second review of the same kind followed once
the pipeline, the resets and the gating were worked out cycle by cycle, and
gave S1 to S6. W1 was found while the specification was written, and W2 by the
testbench's cases for unused sources and tags given again, after the
release of 1.0, and P1 by the repair census of release 1.1. W3 was found
by the testbench's one-cycle core reset stepped across a fabric period,
after the release of 1.2, and its fix was reviewed in the same way. Every
finding was fixed in the plan, and the fixes are part of the specification
and the Duckweed-RS interface. Later work that changes the architecture is
reviewed in the same way and added here.

The last column gives what has been run. Testbench results are at commit
d63ba51, the frozen RTL with the handshake patch, where all twelve runs
pass in Verilator and in the four-state simulator. Layout results are from Run 07 (both levels routed, whole
sign-off runs).

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 16 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - With the tag compare in the select cycle (tag fan-out to 48
       comparators, 9-bit compare, 16-way OR, ready, eligible, age matrix
       over 24, read) the path came to about 1,270 ps at SS in RVT, some
       300 ps over the period. All-LVT left a few picoseconds.
     - serious
     - The compare moves into the broadcast cycle and writes registered
       ready bits and masks. Select is ready bits, age matrix and read.
       ``wake_`` is registered at the east edge first.
     - placed timing of ``rs_tile`` at SS with scan, gates, OCV and
       uncertainty, then sign-off timing
     - Closed. ``rs_tile`` passes sign-off with setup +4.9 ps at SS in Run
       07.
   * - R2
     - The fill bus, the broadcasts and the allocation buses of four tiles
       came to some 1,850 wires beside the crossbar. On M4 and M6 alone the
       spine was near 65 um, and with 1:2.5 tiles the die aspect was near
       1.3.
     - serious
     - The allocation buses are counted. ``disp_`` and ``credit_`` sit over
       the middle columns. A cell-free band lets M2 carry the fill bus. Tiles
       are 1:2.2 and the aspect is held at most 1.2.
     - floorplan check in CI, global route of the top without overflow
     - Closed. With a 60.48 um spine, 11.664 um channels and an aspect of
       1.191 the top's global route leaves 153 gcell edges over their
       adjusted capacity, all with free tracks, and the detailed route has
       no violation (Run 07).
   * - R3
     - An ``stq_`` event arriving at 530 ps reached the root gate enable
       near 745 ps, while the root gate, which sees the clock about 340 ps
       early, needed it by about 635 ps. ``disp_`` missed by about 30 ps.
     - serious
     - Every event port is registered on an ungated branch first. Root and
       tile enables use registered valids only. Port payload registers are
       gated locally by their own valid.
     - gating checks in placed and signed-off timing at SS, both levels
     - Closed. Gating checks pass in sign-off at both levels with the
       clock trees built (Run 07).
   * - R4
     - Random ``wake_`` traffic in the idle run changed the wakeup
       registers every cycle and kept every gate open by the plan's enable
       rule. Idle came near 47% of full load against 15%, and partial load
       near 55% against 40%.
     - serious
     - Root and tile gates open only for a valid entry, a micro-op in
       transit or a pending flush, and in reset (S5). External events never
       open them. An idle tile holds its broadcast inputs at zero. The
       hold of the ``wake_`` registers was replaced by S1.
     - power-ratio script on the routed netlists of both levels with
       ``test=workload``, ``test=idle`` and ``test=partial``
     - Closed. Idle is 9.5% and partial load 30.8% of full load (Run 07).
   * - R5
     - With VDD and VSS alternating on a 50 um grid, the bumps of one rail
       are 100 um apart. A grid fed at one point for each bump had read
       2.7% on this kit at 1.6 W/mm2 with denser bumps, above the top's
       share of 1.9% at the time.
     - serious
     - M8 and M9 straps run through every bump row and column, and
       sign-off feeds each bump over its 16 um pad. The split becomes 0.3%
       for the tile and 2.1% for the top, 2.4% at full load and 3% at 1.25
       times.
     - sign-off IR at both levels with the bump sources
     - Closed. The tile drops 0.20%. The top drops 1.35% on VDD and
       1.50% on VSS, with 2 um M8 and M9 straps at a quarter of the bump
       pitch and a second M7 pair in each channel; the block is at 2.13%
       at 1.25 times full load (Run 09; 2.49% on layout H, Run 08).
   * - R6
     - Load L granted in t, cancel applied five cycles later in the plan. A
       dependent D granted the cycle before broadcast with L's bit in its
       last place, the bit was dropped, and D's dependent E issued with no
       bit that the cancel matched. A 32-bit mask lost the bit a cycle
       earlier still.
     - serious
     - The mask keeps a bit through the apply cycle. In that cycle the
       cancel also removes eligibility, the ``grant_`` and ``issue_``
       valids and every capture of a broadcast holding the bit. A pipe
       reports a cancel for every load it drops. S2 moved the apply cycle
       and set the encodings.
     - pipeline model with the chain L, D, E across tiles, ``test=cancel``
     - ``test=cancel`` passes. Pipeline model passes.
   * - R7
     - At ``DEPTH`` 30 and above the full-load run holds 8 ``DEPTH`` + 16
       live micro-ops, at least half of 512, and a flush with 9-bit tags
       keeps a younger micro-op or removes an older one.
     - serious
     - Age tags are 10 bits, and the testbench asserts that fewer than 512
       memory micro-ops are live.
     - ``test=flush`` at an age span beyond eight full queues, the
       assertion in every run
     - ``test=flush`` passes, and the assertion holds in all twelve runs.
   * - R8
     - A flush arrived with two slots for queue 2, both were removed in
       transit without a credit, and after eight such flushes rename could
       not send to queue 2 again.
     - serious
     - A flush removes only micro-ops dispatched in earlier cycles. Its own
       slots are kept and numbered from the flush age. A credit returns for
       every removed micro-op, and a removed load sends no ``grant_``
       wakeup.
     - message model, ``test=flush``, credit balance at the end of every
       run
     - ``test=flush`` passes, and the credit balance holds in all twelve
       runs. Message model passes.
   * - R9
     - Two synchronizers on one asynchronous deassertion released rename a
       cycle after the block, and the start-up credits arrived while rename
       was still in reset.
     - serious
     - Both resets are synchronous to their clocks at the ports, so rename
       and the block leave reset on the same edge. The credits follow the
       internal reset pipeline and appear in cycle 4.
     - ``test=reset_core`` with dispatch attempts up to the first cycle
       slots are taken, credit balance
     - ``test=reset_core`` passes.
   * - R10
     - A write in the first cycle after a fabric reset met a slave still
       held by its synchronizer and was lost. A counter write caught by a
       core reset completed after the slave had answered ERROR, and the
       late acknowledge ended the next read with stale data.
     - serious
     - Bus-facing flops are reset by ``fabric_rst_n`` directly. Any
       transfer that meets the core reset ends with ERROR. A new request
       waits for the acknowledge to fall, and the core side acts only
       after it has seen the request low. S4 set the core reset crossing.
     - ``test=reset_fabric``, ``test=reset_core``, ``test=ahb``, sign-off
       clock-domain crossing check
     - ``test=reset_core``, ``test=reset_fabric`` and ``test=ahb`` pass.
       The one-cycle core reset during a ``COUNT_EN`` write found a fault,
       fixed in commit d1e0195 by taking the request synchronizer out of
       reset. Clock-domain crossing check not run.
   * - R11
     - Three micro-ops to one queue in a cycle, or a dispatch without a
       credit, dropped a micro-op or overwrote an entry without a trace.
     - minor
     - The surplus micro-op is dropped without touching a valid entry, its
       credit is returned, and the queue's sticky bit in ``STATUS`` is set.
     - ``test=breach`` reading ``STATUS`` over AHB, the assertion that it
       stays clear in every other run
     - ``test=breach`` passes, and ``STATUS`` stays clear in the other
       eleven runs.
   * - S1
     - The ``wake_`` registers were held while the block was empty. A
       ``wake_`` in the cycle in which its dependent was dispatched into an
       empty block was lost, and the dependent waited for a wakeup that
       never came again.
     - serious
     - The ``wake_`` registers capture every cycle, tags gated by their
       own valid. Toggling is suppressed after them. The top holds the
       lanes at zero unless a tile was busy in the previous cycle or a
       slot is in transit, each tile's entry comparators see them behind
       a registered ``busy``, and the allocation comparators see them
       gated only by ``alloc0_valid``.
     - ``test=idle`` and ``test=partial``, which end with a ``wake_`` in
       the cycle of the first dispatch into an empty block, ``test=idle``
       for the power ratio
     - ``test=idle`` and ``test=partial`` pass. Idle power is 9.5% of full
       load (Run 07).
   * - S2
     - The cancel passes the east-edge register and the tile register, so
       it is applied six cycles after the grant. With five ages in the mask
       a load's bit was gone a cycle before its cancel, and its dependents
       escaped.
     - serious
     - The logical mask has ages 1 to 6. Stored masks hold ages 2 to 6 (40
       bits) and broadcasts ages 3 to 6 (32 bits) with the own bit implied.
     - pipeline model, which also checks that stored age-1 and broadcast
       age-2 bits never occur, ``test=cancel``
     - ``test=cancel`` passes, with the apply cycle six cycles after the
       grant. Pipeline model passes.
   * - S3
     - A store removed by a flush never resolves or retires, so its table
       entry stayed pending. A later load naming that pointer, which the
       predictor can still hold, waited for an event that never came.
     - serious
     - The table keeps each store's age. A flush clears pending for every
       removed store before the loads of the flush's group and later look
       up.
     - ``test=barrier`` (loads naming a flushed store), message model
     - ``test=barrier`` passes. Message model passes.
   * - S4
     - Used directly, the core reset changed the slave's state between
       fabric clock edges, since its assertion is asynchronous. A reset of
       the core's read-data holding register could change the data of a
       read that the fabric side was completing.
     - serious
     - The synchronizer with asynchronous clear is followed by two plain
       ``fabric_clk`` flops, and the slave reads only the last. The
       holding register has no reset.
     - ``test=reset_core`` during AHB reads and writes, sign-off
       clock-domain crossing check
     - ``test=reset_core`` passes. Clock-domain crossing check not run.
   * - S5
     - Root and tile gates opened only for valid entries, micro-ops in
       transit or a flush. After power-up, or a reset of an idle block,
       they stayed closed, and the gated registers never took their
       synchronous reset.
     - serious
     - Both gates are forced open in reset, by reset flops on branches that
       the gates do not stop, until the tiles have left reset.
     - ``test=reset_core`` from idle and busy, the four-state simulation
       after reset
     - ``test=reset_core`` passes in both simulators. The four-state
       check script is not written yet.
   * - S6
     - With the fill stages on the core reset, a core reset of the block
       alone dropped the beats that the load-store unit was sending through
       it.
     - serious
     - The fill stages have no reset, valid included. A beat in the first
       cycle after a core reset passes normally. The load-store unit holds
       its valid low in its own reset.
     - ``test=reset_core`` with beats during and right after reset, the
       four-state simulation
     - ``test=reset_core`` passes in both simulators.
   * - W1
     - Load L is granted in f and broadcasts in f+1. A flush in the
       dispatch register in f+1 removes L, and rename has given L's tag to
       a source of a slot in the flush's own group. The slot captured L's
       broadcast in its allocation cycle and could issue before its real
       producer.
     - serious
     - The slots of a flush group capture only the ``wake_`` lanes in their
       allocation cycle. A true wakeup missed this way, from an older load
       that survives the flush, is covered by that load's later ``wake_``.
     - ``test=flush`` with a flush group allocated in the cycle of a grant
       broadcast on its tag; message model
     - ``test=flush`` passes. The message model fails without the rule
       (the same case, found independently) and passes with it.

   * - W2
     - A micro-op reads one source and sends the other ready with a tag
       field that names a younger load L. The ready source takes L's
       broadcast, L misses and is flushed, and no ``wake_`` comes for a
       flushed load, so the micro-op waits for the next load on that tag.
       In the same way, a tag given again while an old reader is issued in
       another load's shadow re-arms that reader on the new load's miss,
       and it issues again with the new value.
     - serious
     - Two rules for rename in the interface: an unused source's tag field
       names no load that may still be granted, and a tag is given again
       only after every reader of its old value has left the block or was
       removed by a flush. The RTL is unchanged.
     - ``test=cancel`` with unused sources on a missing load (five timings,
       either source, same and other tile), readers of a tag given again,
       and entries written again around a missing load
     - ``test=cancel`` passes in both simulators at commit 13bc582, with
       the issue cycles that the interface gives.

   * - P1
     - The plan runs the fill bus between its two stages on M2 in the
       spine's band without repeaters, stage 1 in the west part and stage
       2 in the east part. At 46 ohm and 0.185 fF a um, 200 um of M2 has
       about 170 ps of distributed delay and a slew beyond the library's
       limits, so the bus needs repeaters wherever its stages sit. In
       layout J placement had put both stages in the east half, and the
       crosstalk cures of the layout tool's repairs had added chains of
       about ten buffers a bit.
     - minor
     - The stages are left to placement and the bus takes repeaters for
       slew; the crosstalk cures are turned off. Fencing the stages at the
       two ends made the input paths so short that hold repair added about
       2,000 buffers.
     - The repair census and power breakdown of the top (Run 11)
     - 1.9 repeaters a bit and 2,082 fill-bus cells against 5,595;
       the fill bus takes 1.94 mW at idle against 2.93 (Run 11).
   * - W3
     - ``core_rst_n`` low for one cycle, and a ``COUNT_EN`` write whose
       address phase is sampled on the first fabric edge after it falls.
       The slave sees the reset two or three fabric edges late, raises the
       request in that time and drops it one edge later with ERROR. The
       core side leaves reset about five core cycles after the reset edge,
       sees the request low in its first cycle and then performs the late
       write, and ``COUNT_EN`` then reads the written value.
     - serious
     - The core side looks for the low request only from seven cycles
       after its own reset, after the late request has risen. The slave
       holds a new request for three fabric cycles after it sees the core
       domain leave reset. ``fabric_clk`` must not stop while a transfer
       is under way. The review of the fix found that a write cut off by
       a one-cycle fabric reset can take the next transfer's address when
       the request reaches the core side later than its address, which
       needs a ``fabric_clk`` above about 480 MHz within the 1 ns bound on
       each crossing path. At 400 MHz it cannot occur, and it is not
       changed.
     - ``test=reset_core`` with the reset stepped across a fabric period
       in 0.1 ns steps; random resets of both domains with synchronizer
       models that resolve either way, at 270 to 650 MHz, outside the
       testbench
     - ``test=reset_core`` passes with the handshake patch (commit
       d63ba51, and in the top's sign-off on the RTL and on the ECO's
       netlist, Run 14) and fails on the frozen RTL ("AHB: read of 044
       gave 0000a5a5"); the random runs found only the fabric-reset case
       above, from 641 MHz up with ideal wires.

Two points were noted without change.

* Dispatch to earliest issue is three cycles, against a limit of six. The
  credit loop, about six cycles now that credits return two cycles after
  entries leave, sustains one issue per pipe per cycle at ``DEPTH`` 16.
  ``test=workload`` prints ``issue_rate`` 1.000,
  ``dispatch_to_issue_cycles`` 3 and ``wakeup_loop_cycles`` 2.
* By one count, ``DEPTH`` 24 came near 32,000 cells a tile, so the sizing
  rule could choose a smaller ``DEPTH``. The first synthesis gave 33,356
  cells at 24 and 23,256 at 16, and ``DEPTH`` is 16.
