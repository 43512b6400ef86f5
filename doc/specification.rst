Duckweed-RS specification
=========================

Duckweed-RS holds the eight memory reservation stations of the core. It is
built on ASAP7 for a 937.5 MHz core clock as two levels. The queue tile
``rs_tile`` is hardened once and placed eight times as ``u_tile0`` to
``u_tile7``. Tile N is queue N and feeds pipe N. The top ``duckweed_rs``
holds everything else: the port registers, the steering crossbar, age-tag
allocation, the store-status table, the wakeup and cancel fan-out, credit
return, the performance counters, the AHB-Lite slave and the two stages of
the L2 fill bus. There are no macros other than the tiles.

Every port and register of the block, and the cycle at which each event
takes effect at the ports, is given in the Duckweed-RS interface, and its
tables are not repeated here. The sizes in this note were first estimated
from the ASAP7 Liberty and LEF data and from hand counts. Run 01 (trial
synthesis and the choice of DEPTH) and Run 02 (first placement of both
levels) have since replaced several of them. The table under Figures says
which figures are measured and which remain estimates.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - unit
     - level
     - content
   * - entry array
     - tile
     - ``DEPTH`` entries. Payload of 84 bits (``uop`` 40, load, store,
       dest valid, dest tag 8, two source tags 16, store pointer 7, age
       10) behind one clock gate per entry. State of 85 bits on the tile
       clock (valid, issued, two ready bits, barrier valid, two 40-bit
       stored masks).
   * - age matrix
     - tile
     - one flop for each pair of entries, ``DEPTH`` (``DEPTH`` - 1) / 2
       bits (120 at ``DEPTH`` 16), written on allocation
   * - wakeup comparators
     - tile
     - each source of each entry and of the two allocating micro-ops
       against the 16 broadcasts of the cycle, with mask capture and the
       cancel kill check
   * - select
     - tile
     - eligibility, age-matrix select, one-hot grant, ``DEPTH``-to-1
       AND-OR read
   * - issue and grant registers
     - tile
     - 117 bits for ``issue_``, 41 bits for ``grant_``
   * - tile control
     - tile
     - cancel register (8 bits), reset flop, tile gate, the registered
       free and drop counts, the ``busy`` register
   * - port registers
     - top
     - dispatch register (8 slots of 81 bits, flush valid and 10-bit age),
       ``wake_`` register (8 lanes of 9 bits), cancel register (8),
       ``stq_`` register (6 events of 8 bits), credit register (8 x 6)
   * - steering crossbar
     - top
     - for each tile the first two valid slots in slot order that name it
   * - age-tag allocation
     - top
     - 10-bit counter, advanced by the number of valid slots
   * - store-status table
     - top
     - 64 entries of wrap bit, pending bit and 10-bit age
   * - wakeup and cancel fan-out
     - top
     - tile grants to every tile, ``wake_`` lanes and ``stq_`` events held
       at zero while the block is idle, cancel to every tile
   * - reset stages and root gate
     - top
     - ``reset_q1`` to ``reset_q4`` and two release flops on the ungated
       branch, and the root clock gate of the tiles
   * - performance counters
     - top
     - 16 counters of 48 bits on ``core_clk``
   * - AHB-Lite slave
     - top
     - bus-facing registers on ``fabric_clk``, request and acknowledge
       handshake, core-side register access
   * - fill bus
     - top
     - two stages of valid and 552 data bits, data behind 8 clock gates
       of 69 bits each

Every clock gate is an instance of ``clock_gate`` around the kit's
``ICGx1_ASAP7_75t_R``. Every synchronizer is a ``sync_bit`` or the single
``sync_reset``.

Queue depth and cell counts
---------------------------

``DEPTH`` is 16. The plan sets it within 16 to 32, to the value that brings
the tile nearest 23,000 cells. The first synthesis of the tile alone (Run
01, commit c6278e7) gave 23,256 cells at ``DEPTH`` 16 and 33,356 at 24. An
entry costs about 1,200 cells, most of it in the tag compares and mask
unions of its two sources, which grow as (2 ``DEPTH`` + 4) sources x 16
lanes x 8 bits. The select path met the clock at every depth tried.

With the registered credit counts (see Credits) the tile at ``DEPTH`` 16
has 23,356 cells and 2,999 flops. The project's synthesis script, which
keeps every register and maps flops only to cells with scan twins, gives
21,838 cells for the same RTL, and the floorplan is sized from that
netlist.

The top, synthesized with the tiles as timing models, has 25,211 cells
(23,120 with the project's script) against the block owner's estimate of
16,000. The store-status table (about 8,000 cells, with its 64 age tags and
eight lookups) and the crossbar (about 6,000) account for most of the
difference.

Pipeline
--------

The block sustains one issue per pipe per cycle on a dependence-free
stream. Dispatch to earliest issue is three cycles and the wakeup loop is
two. The table follows one load L from dispatch. L is dispatched in cycle d
and granted in cycle t = d + 2 at the earliest.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - event
   * - d
     - L on ``disp_``, captured by the dispatch register at the end of d
   * - d+1
     - age tag, barrier lookup and steering in the top. The crossbar
       drives the tile's allocation port, the allocating sources compare
       with the broadcasts of d+1, and the entry is written at the end of
       d+1.
   * - t
     - L is selected, granted and read into the issue and grant registers
   * - t+1
     - L on ``issue_`` and on its tile's ``grant_``. Every tile compares
       the broadcast with every source and writes ready bits and masks at
       the end of t+1.
   * - t+2
     - a dependent D can be granted
   * - t+3
     - D on ``issue_``, two cycles after L
   * - t+4
     - ``cancel_pipe`` for L at the port if L missed (L issued in t+1)
   * - t+5
     - cancel in the east-edge register
   * - t+6
     - cancel in each tile's register, which is the apply cycle. L's bit
       is at age 6.
   * - t+7
     - L's bit is gone. An entry whose only bit was L's leaves at the
       end of t+7.

Allocation
~~~~~~~~~~

The crossbar gives each tile the first two valid slots in slot order that
name it, on ``alloc0_`` and ``alloc1_``. ``alloc1_valid`` implies
``alloc0_valid``. The tile writes port 0 into its lowest free entry and
port 1 into the next, where free means not valid at the start of the cycle.
A port without a free entry is dropped, port 1 first, and counted on
``drop_count``. The new entries are written into the age matrix as younger
than every valid entry, and port 0 as older than port 1.

The top sends the final barrier bit, after its table lookup, and the age
tag. A source is ready in its entry if rename sent it ready or if a
broadcast of cycle d+1 matches it, with the exception for a flush group
given under Flush. A micro-op in the dispatch register is in transit, and
it counts as activity for the isolation of the wakeup inputs (see Clock
gating).

Wakeup
~~~~~~

A tile sees 16 broadcasts each cycle, the grants of the eight tiles
(``bcast_``) and the eight registered ``wake_`` lanes (``ext_``). The tag
compare sits in the broadcast cycle. Each source compares its 8-bit tag
with all 16, and a match sets the ready bit and captures the mask at the
end of that cycle. Select then reads only registered ready bits, so no tag
compare is on the select path.

A match always captures. The source's ready bit and mask are overwritten by
the union of the matching broadcasts, unless the cancel kill check removes
them. A source that matches a ``wake_`` lane ends ready with an empty mask,
whatever else matches, because ``wake_`` is not speculative.

Select and grant
~~~~~~~~~~~~~~~~

An entry is eligible when it is valid, not issued, both sources are ready,
its barrier is clear, and no cancel applied in the cycle touches its
sources. The age matrix picks the oldest eligible entry, and the one-hot
grant reads it through an AND-OR mux into the issue register. A granted
load with ``dest_valid`` also loads the grant register with its tag and
mask. The flush removal, a 10-bit circular compare of each entry's age with
``flush_age``, gates only the valid bits of the two registers after select.

Shadow masks
~~~~~~~~~~~~

The logical mask of a source has one bit (k, q) for each pipe q = 0..7 and
each age k = 1..6, 48 bits in all. Age k in cycle c means that the load was
granted on pipe q in cycle c - k. Ages 1 to 6 cover the grant cycle up to
the apply cycle of the load's cancel.

Two encodings are stored and sent.

* A stored source mask holds ages 2 to 6 in 40 bits, bit 8(k-2)+q.
* A broadcast mask, ``grant_mask`` and ``issue_mask`` hold ages 3 to 6 in
  32 bits, bit 8(k-3)+q. A broadcast from tile N also carries bit (1, N),
  the granted load itself, which is implied by the lane and never sent as
  a wire.

Capture of broadcast j at the end of cycle c into a mask valid in c+1 sets
stored age 2 of pipe j, and copies broadcast ages 3 to 5 into stored ages 4
to 6. The broadcast's age-6 bits would be age 7 and are dropped, after they
have been used for the kill check in c. Every cycle a stored mask ages by
one place and its age-6 bits are dropped. The grant register takes
(src1 | src2) of the selected entry aged by one place, so stored ages 2 to
5 become ages 3 to 6.

The narrow encodings are exact because two positions are empty by
construction.

* A stored mask never holds age 1. A broadcast is captured at the end of
  its cycle, so its own bit is at age 2 when it is first stored.
* A broadcast never holds age 2. A broadcast in t+1 comes from an entry
  selected in t, which read its stored masks in t. An age-2 bit in t+1
  belongs to a load granted in t-1, whose broadcast in t is captured at the
  end of t and is not yet in the masks that select read in t.

The pipeline model checks both properties cycle by cycle.

Cancel
~~~~~~

``cancel_pipe`` at the port in cycle c is registered at the east edge on
the ungated branch (visible in c+1) and again in each tile (visible in
c+2). The tile applies it in c+2. For a load granted in t and issued in
t+1, the cancel arrives in t+4 and is applied in t+6, with the load's bit
at age 6. For each cancelled pipe q in the apply cycle:

* a source whose stored mask holds (6, q) loses its ready bit and its mask
  at the end of the cycle,
* an issued entry with such a source has its issued bit cleared and waits
  again,
* an entry with such a source is not eligible in the cycle,
* a broadcast whose mask holds (6, q) is not captured by any source,
  allocating micro-ops included.

The tile's cancel register and reset flop are clocked by the tile's input
clock, ahead of the tile gate. They run whenever the root gate is open.
While no tile is busy there are no masks anywhere, so a stale cancel value
acts on nothing when the root gate opens again.

Free
~~~~

An issued entry whose two stored masks are both empty in cycle x leaves at
the end of x. An entry granted in t with empty masks leaves at the end of
t+1. An entry that depends on a load granted in t stays at least to the end
of t+7, past the apply cycle, unless a cancel re-arms it. The tile counts
the entries that leave and returns the count one cycle later on
``free_count`` (see Credits).

Flush
~~~~~

A flush in the dispatch register in cycle f+1 removes every valid entry
whose age is as young as or younger than ``flush_age``, issued entries in a
shadow included. Entries are removed at the end of f+1. An entry that both
leaves and is removed counts once. A removed entry granted in f+1 gives no
``issue_`` and no broadcast, because rename may already have reused its
tag. The slots that arrive with the flush are the first of the correct path.
They are kept, and the age counter restarts at the flush age for them.
Micro-ops dispatched before the flush cycle are entries by f+1, so there is
nothing else in transit to remove.

The slots of a flush group capture only the ``wake_`` lanes in f+1, never a
grant broadcast. A load granted in f broadcasts in f+1 even when this flush
removes it, and rename may already have given its destination tag to a
slot of the group. If the slot captured that broadcast, it would be woken
by a removed load and could issue before its real producer. A true wakeup
that a flush-group slot misses this way, from an older load that survives
the flush, is covered by that load's later ``wake_``. The tile holds the
grant broadcasts to its allocation comparators at zero while
``flush_valid`` is high.

Store barrier
~~~~~~~~~~~~~

The store-status table holds, for each of its 64 indexes, the wrap bit, the
10-bit age and the pending bit of the last store that used the index. In
d+1 a dispatched store writes its entry with pending set. A registered
``stq_`` event clears pending when its wrap bit matches, and a dispatch
write wins over an event on the same index in the same cycle. A flush clears
pending for every entry whose store is as young as or younger than the flush
age, in the flush cycle and ahead of the lookups of the flush's own group.
A removed store never resolves or retires, so without this clear its entry
would stay pending. The 64 age compares are made one cycle early, in d,
between ``disp_flush_age`` at the port and the age that each entry will
hold in d+1, and registered. The flush cycle then only qualifies them with
the captured flush, which keeps the compares off the barrier path to the
tiles (Run 07).

A load with a barrier looks its pointer up in d+1. The barrier is set if the
entry has the same wrap bit and is pending after the events and the flush of
d+1, or if an older store in the same group has the same pointer. In the
tile the entry then compares its 7-bit pointer with the six registered
``stq_`` events each cycle and clears the barrier on a match.

Credits
~~~~~~~

The tile registers two counts. ``free_count`` gives the entries that left at
the end of the previous cycle and ``drop_count`` the allocation ports
dropped in the previous cycle. The credit register of each queue sits on
the ungated branch at the north edge. It loads the tile's ``free_count +
drop_count`` plus the slots that the crossbar dropped for that queue, which
wait one cycle in a register to join the tile's counts. ``credit_count`` in
cycle x+2 therefore counts what left the queue in cycle x. At most ``DEPTH``
entries leave and 8 slots are dropped in one cycle, 40 at ``DEPTH`` 32, so
6 bits hold every count.

Both registers are there for timing. Without the tile's register the path
ran from ``flush_age`` across the spine, through the age compare of every
entry and the count of leaving entries, and back across the spine to the
credit adder. It did not fit one cycle at either threshold (see Other
paths).

After a core reset the credit register loads ``DEPTH`` at the end of cycle 3,
where cycle 0 is the first cycle with ``core_rst_n`` high, so
``credit_count`` equals ``DEPTH`` in cycle 4 (see Core reset). Rename must
send at most two micro-ops to one queue in a cycle, and only with a credit.
A surplus micro-op is dropped without touching a valid entry, its credit is
returned, and the queue's sticky bit in ``STATUS`` is set.

Clock gating
------------

Clocks are gated at three levels in the queues, and locally at the port
registers and the fill bus. Every enable is built from registered signals,
because a port event that arrives 375 to 530 ps into the cycle cannot reach
a root or tile gate in time (see Timing budgets).

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - gate
     - clocks
     - enable
   * - root (top, one)
     - the eight tiles
     - any tile ``busy``, any valid slot or the flush in the dispatch
       register, ``reset_q1``, ``reset_q2`` or ``reset_q3`` low
   * - tile (one a tile)
     - the tile except its reset flop and cancel register
     - ``busy``, ``alloc0_valid``, ``core_rst_n`` low at the tile input,
       or the tile's reset flop low
   * - entry payload (one an entry)
     - the entry's 84 payload bits
     - a write to that entry
   * - issue and grant (two a tile)
     - the payload of the issue register and of the grant register
     - an eligible entry, or an eligible load with a destination
   * - dispatch slot payload
     - one slot's payload in the dispatch register
     - ``disp_valid`` of the slot at the port
   * - ``wake_`` tag
     - one lane's tag
     - ``wake_valid`` of the lane at the port
   * - fill stage data
     - 69 bits of one stage
     - the stage's valid input

``busy`` is a register in the tile. It is set for the next cycle when the
tile holds a valid entry, writes a slot, grants an entry or drops a port, so
it is high whenever ``issue_valid``, ``grant_valid``, ``free_count`` or
``drop_count`` is not zero, as well as while entries are valid. External
wakeups, cancels and store events never open the root or a tile gate. The
store-status table, the counters, the age counter, the AHB slave, the reset
stages and the port registers sit on the ungated branch.

The ``wake_`` valid flops capture every cycle. Holding them while the block
was empty lost a ``wake_`` that arrived in the cycle in which its dependent
was dispatched into an empty block, and that wakeup never comes again.
Idle toggling is therefore suppressed after the registers.

* The top holds the ``wake_`` lanes to the tiles at zero unless a tile was
  busy in the previous cycle or the dispatch register holds a slot. The
  previous cycle's activity (any tile ``busy`` or a slot in the dispatch
  register) comes from a register, ``active_q``, because the tiles' ``busy``
  outputs reach the spine too late to gate the lanes in the same cycle. An
  entry that is valid in a cycle was valid or in transit in the cycle
  before, so ``active_q`` covers every entry, and the dispatch register's
  own valid bits cover the slots in transit.
* The ``stq_`` events go to the tiles behind ``active_q`` alone, because
  only entries use them there. The store-status table takes them directly.
* In each tile the entry comparators and the entries' store-event compares
  see their inputs behind the ``busy`` register. The comparators of the two
  allocation ports see the broadcasts directly, gated only by
  ``alloc0_valid`` and, for the grant broadcasts, by the flush-group rule.

The root gate is forced open from the second cycle of a core reset, when
``reset_q1`` falls, and each tile gate from the third, when its
``core_rst_n`` input falls. Both stay open until ``reset_q3`` and the tile's
reset flop have released, so that every gated register takes its
synchronous reset even when the block was idle or its state is unknown
after power-up. The flops that drive these enables are on branches that the
gates do not stop. The top's stages run on the ungated branch, and the
tile's reset flop runs on the tile's input clock, which the forced root
gate keeps running.

Resets
------

ASAP7 has no scan flop with an asynchronous reset, so the logic uses
synchronous resets. ``core_rst_n`` and ``fabric_rst_n`` are synchronous to
their clocks at the ports, and each can be asserted alone at any time.

Core reset
~~~~~~~~~~

The core reset passes four plain scan flops in the top. They are not
synchronizers, because the port is synchronous. The tiles take the second
stage and register it once more.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - stage
     - clock
     - drives
   * - ``reset_q1``
     - ungated
     - ``reset_q2``, root gate enable, the top's reset and the use of
       the dispatch register
   * - ``reset_q2``
     - ungated
     - the tiles' ``core_rst_n`` input, ``reset_q3``, root gate enable
   * - tile reset flop
     - tile input
     - all tile logic, tile gate enable
   * - ``reset_q3``
     - ungated
     - ``reset_q4``, root gate enable, the start-up pulse
   * - ``reset_q4``
     - ungated
     - the start-up pulse and the use of the dispatch register

Two more flops record that ``reset_q1`` to ``reset_q3`` (``settled_q``) and
``reset_q1`` to ``reset_q4`` (``running_q``) were all high in the cycle
before. The top's registers are reset while ``reset_q1`` or ``settled_q`` is
low, and the dispatch register's slots and flush are used only while
``reset_q1`` and ``running_q`` are high. Every stage takes part, so that a
reset of one or two cycles holds the top, the credits and the slots as long
as a long one does.

With cycle 0 the first cycle of a reset (the port low):

* In cycle 1 ``reset_q1`` is low. The slot offered in cycle 0 is not used,
  the root gate is forced open, and the top's registers take their reset,
  so ``credit_count`` is zero from cycle 2.
* In cycle 2 ``reset_q2`` is low at the tiles, and the tile gates are forced
  open.
* In cycle 3 the tile reset flops are low. The tile logic takes its reset
  at the end of cycle 3, so ``issue_valid`` is zero from cycle 4.

A reset of one cycle at the port is therefore long enough, since the root
gate is open in cycles 1 to 3 and the tile gate in cycles 2 and 3.

With cycle 0 the first cycle with the port high again, ``reset_q1`` is high
from cycle 1, ``reset_q2`` from 2, ``reset_q3`` and the tile flops from 3 and
``reset_q4`` from 4. The start-up pulse (``reset_q1`` to ``reset_q3`` high,
``reset_q4`` low) loads ``DEPTH`` into every credit register at the end of
cycle 3, and the forced gates close then. The top's registers leave reset in
cycle 4. The slot offered in cycle 4 is in the dispatch register in cycle 5,
when ``running_q`` is high, so it is the first slot taken. For a reset of L
cycles, slots and flushes offered up to cycle L+3 of the reset are ignored.

A core reset alone leaves the fill bus and the fabric domain running. The
core reset reaches the fabric domain through ``sync_reset``, which clears
asynchronously on ``core_rst_n`` low and releases on ``fabric_clk``. Two
more plain ``fabric_clk`` flops follow, and the slave reads only the last
of them, so the slave sees the core reset on a clock edge. ``test_mode``
holds the asynchronous clear inactive. From the cycle after the slave sees
the core in reset until it sees it leave, a pending or new transfer ends
with the ERROR response and the request is dropped. The next transfer
waits for the acknowledge to fall.

The core side acts on a request only once it has seen the request low,
and it looks for the low request only from seven cycles after its own
reset. Until the slave sees a core reset, up to three ``fabric_clk`` edges
after ``core_rst_n`` falls, it can still take a transfer and raise its
request, which it drops on the next edge. The core side's registers leave
reset in cycle 4, counting the first cycle with the port high as cycle 0,
so it looks for the low request from cycle 11, when the synchronizer shows
the request as it was at the start of cycle 10. For a reset of one cycle,
counting from the start of that cycle, the late request rises by 6.4 ns
(the port's 430 ps, the 1 ns bound on the path to the reset synchronizer
and two fabric periods) and falls by 8.9 ns, and the core side first
samples it at 11.7 ns. A late request that is still high then is ignored
until it has been seen low, and one that has fallen is never seen. A
transfer that the slave has answered with ERROR therefore has no effect.

The slave holds a new request for three ``fabric_clk`` cycles after it
sees the core domain leave reset, as it does after a fabric reset. It sees
the release on the fourth edge after it, so no new request rises within
seven fabric periods (17.5 ns) of the release, and the core side has seen
the request low by then. ``fabric_clk`` must not stop while a transfer is
under way, because a slave stopped in that window would raise the request
of a transfer taken before a core reset only once its clock runs again.

The request synchronizer on the core side has no reset, so that after a
core reset it shows the real level of the request at once. The core
side's read-data holding register has no reset either, so a core reset
cannot change the data of a read that the fabric side is completing.

Fabric reset
~~~~~~~~~~~~

``fabric_rst_n`` resets the slave's bus-facing registers (``hreadyout``,
``hresp``, ``hrdata`` and the request state) directly, so the slave leaves
reset on the same edge as the master and takes a transfer in the first
cycle after. There is no fabric reset crossing into the core domain. When
the fabric side is reset its request falls, and the core side ends the
handshake by itself. The core side takes the address, write flag and write
data together when it starts an access, so an abandoned write takes effect
whole or not at all.

The core side can hold its acknowledge high until about three core cycles
(3.2 ns) after the fabric reset edge. The slave therefore raises no request
in the first three ``fabric_clk`` cycles after a fabric reset, and its first
request rests on a sample of the acknowledge taken 5 ns after that edge. A
transfer taken in that time waits with wait states. A fabric reset alone
does not touch the core domain.

An ERROR response, for a core reset or for an unsupported size or
alignment, takes two cycles, ``ahb_hresp`` high with ``ahb_hreadyout`` low
and then both high.

Fill bus
~~~~~~~~

The two fill stages have no reset, valid included. A core reset of the
block alone would otherwise drop the beats that the load-store unit sends
through it, and a beat in the first cycle after a core reset passes like any
other. The load-store unit holds ``fill_in_valid`` low during its own reset,
which clears both stages within two cycles.

Scan
----

Scan is full. Every flop is a scan flop except the two flops of
``sync_reset``, which have an asynchronous clear. Every clock gate has its
test enable on ``scan_en``, so all gated clocks run during shift.
``test_mode`` is high during scan test. Chains stay in one clock domain.
Both clocks shift at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 20 18 30 32

   * - ``scan_in`` bits
     - domain
     - chains
     - flops a chain (estimate)
   * - 2N, 2N+1
     - ``core_clk``
     - tile N, two chains
     - about 1,500
   * - 16 to 18
     - ``core_clk``
     - top, three chains
     - about 1,250
   * - 19
     - ``fabric_clk``
     - top, one chain
     - under 100

A tile has its own scan ports, declared in its RTL with ``scan_out`` tied
low. The chains are inserted and stitched in the tile's layout and connected
to the top ports by the top. A tile has 169 flops an entry, 120 in the age
matrix and 175 in the issue, grant, cancel, reset, count and ``busy``
registers, 2,999 at ``DEPTH`` 16, which is the synthesized count. The top
has 3,798 registers in its trial synthesis. The longest chain sets the
shift time, about 15 us a load at 100 MHz.

Tile interface
--------------

``rs_tile`` is a hardened partition, so its ports are fixed here. Every
output comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - root-gated clock from the top
   * - ``core_rst_n``
     - in
     - 1
     - ``reset_q2`` of the top, registered once more in the tile
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable (test enable of every gate), test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - the tile's two chains
   * - ``alloc0_valid``
     - in
     - 1
     - allocation port 0 holds a micro-op
   * - ``alloc0_uop``
     - in
     - 40
     - payload
   * - ``alloc0_load``, ``alloc0_store``
     - in
     - 1 each
     - kind
   * - ``alloc0_dest_valid``, ``alloc0_dest_tag``
     - in
     - 1, 8
     - destination
   * - ``alloc0_src1_tag``, ``alloc0_src1_ready``
     - in
     - 8, 1
     - source 1
   * - ``alloc0_src2_tag``, ``alloc0_src2_ready``
     - in
     - 8, 1
     - source 2
   * - ``alloc0_barrier``
     - in
     - 1
     - final barrier after the table lookup
   * - ``alloc0_sptr``
     - in
     - 7
     - store pointer
   * - ``alloc0_age``
     - in
     - 10
     - age tag
   * - ``alloc1_*``
     - in
     - 88
     - port 1, the same fields as port 0
   * - ``flush_valid``, ``flush_age``
     - in
     - 1, 10
     - flush from the dispatch register, acts in this cycle
   * - ``bcast_valid``, ``bcast_tag``
     - in
     - 8, 64
     - grant broadcasts of tiles 0 to 7, tile j at index j
   * - ``bcast_mask``
     - in
     - 256
     - 32 bits a tile, ages 3 to 6
   * - ``ext_valid``, ``ext_tag``
     - in
     - 8, 64
     - registered ``wake_`` lanes
   * - ``cancel_pipe``
     - in
     - 8
     - registered once in the top, again in the tile
   * - ``stq_valid``, ``stq_ptr``
     - in
     - 6, 42
     - registered events, 0 to 3 resolve, 4 and 5 retire
   * - ``issue_valid``, ``issue_uop``
     - out
     - 1, 40
     - issued micro-op
   * - ``issue_load``, ``issue_store``, ``issue_dest_valid``
     - out
     - 1 each
     - kind and destination valid
   * - ``issue_dest_tag``, ``issue_src1_tag``, ``issue_src2_tag``
     - out
     - 8 each
     - tags
   * - ``issue_sptr``, ``issue_age``
     - out
     - 7, 10
     - store pointer, age tag
   * - ``issue_mask``
     - out
     - 32
     - shadow mask, ages 3 to 6
   * - ``grant_valid``, ``grant_tag``, ``grant_mask``
     - out
     - 1, 8, 32
     - granted load with ``dest_valid``
   * - ``free_count``
     - out
     - 6
     - entries that left at the end of the previous cycle
   * - ``drop_count``
     - out
     - 2
     - allocation ports dropped in the previous cycle
   * - ``busy``
     - out
     - 1
     - the tile held a valid entry, wrote a slot, granted an entry or
       dropped a port in the previous cycle

The signal pin count follows from the table. It does not depend on
``DEPTH``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - group
     - pins
   * - clock, reset, scan and test
     - 8
   * - allocation, 2 x 88
     - 176
   * - flush
     - 11
   * - grant broadcasts, 8 x (1 + 8 + 32)
     - 328
   * - ``wake_`` lanes, 8 x 9
     - 72
   * - cancel
     - 8
   * - ``stq_`` events, 6 x 8
     - 48
   * - issue
     - 117
   * - grant
     - 41
   * - free, drop, busy
     - 9
   * - total
     - 818

Floorplan
---------

The die is near-square. Two rows of four tiles sit above and below a
horizontal spine. The south row is placed as drawn and the north row is
mirrored about the x axis, so every tile has its pin edge on the spine.
Channels between tiles are 11.664 um wide.

Tile outline
~~~~~~~~~~~~

The tile's core area is its cell area divided by the starting utilization
of 52%, at 1:2.2 width to height. The outline script takes the cell area
from the synthesized netlist with each flop counted as the scan flop that
replaces it, about 3,250 um2 at ``DEPTH`` 16 (0.149 um2 a cell, against the
0.14 um2 planned from a hand count of the kit's cells). It adds a margin of
1.08 um on each side and steps the width on a 0.432 um grid (8 sites) and
the height on 0.54 um (two rows), so that sites, tracks and rows line up in
every placement of the tile at the top. Of the widths near the ideal one it
keeps the outline that comes closest to 52% without being squatter than
1:2.2.

The tile measured in Run 02 is 54.864 by 120.960 um, 1:2.205, at 51.9%
utilization at floorplan. With the budgets and pin order of Run 04 it is
54.864 by 122.040 um, 1:2.224, at 52%. At 1:2.5 it would be near 52.2 by 127.2 um, and
the die aspect would rise to about 1.28, which is not near-square.

The 818 signal pins sit on the 54.864 um spine edge on M3 and M5. That edge
has 1,524 M3 tracks (36 nm) and 1,143 M5 tracks (48 nm). Using every second
track gives about 1,330 pin slots, 61% filled. The supply pins are on M6.

The pins follow the data flow, from left to right as drawn: ``issue_``
(117), then reset, scan, store events, cancel and external wakeups (137),
then grant and credits (50), then allocation and flush (187), then the
broadcasts (328). The allocation group takes the middle of the edge, where
the buses from the crossbar arrive, with grant beside it because the grant
outputs start the wakeup loop.

The tile routes its signals on M2 to M5. M6 carries only its grid straps,
and its abstract blocks M6 only at those straps, so the top can route
horizontally on M6 over every tile.

Spine
~~~~~

The spine's height follows from its horizontal track demand. The worst cut
is beside the crossbar at the centre, where the allocation buses of the four
tiles on one side, the broadcasts of all eight tiles and the shared event
buses run side by side. The count comes from the tile's pins.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - bus
     - wires
   * - allocation buses, 4 tiles x 2 x 88
     - 704
   * - grant broadcasts, 8 x (1 + 8 + 32)
     - 328
   * - ``ext_`` lanes, 8 x 9
     - 72
   * - ``stq_`` events, 6 x 8
     - 48
   * - flush, 1 + 10
     - 11
   * - cancel
     - 8
   * - tile reset
     - 1
   * - free, drop and busy of 4 tiles, 4 x 9
     - 36
   * - total
     - 1,208

The fill bus (553 wires) runs apart, on M2 in a band of the spine that is
kept free of cells. The issue buses do not add to the cut. Each north tile's
``issue_`` crosses the spine vertically and runs over the south tile of its
column on M7 to the south edge, and ``disp_`` comes down over the north
tiles in the same way.

The kit's technology LEF gives horizontal pitches of 36 nm on M2, 48 nm on
M4 and 64 nm on M6, and 80 nm on M8, which carries the grid. M4 gives 20.8
tracks a um and M6 15.6, 36.5 together. We count 55% of them as usable,
20.1 a um, because the grid straps, the vias and the pins take the rest.

* The 1,208 wires need 1,208 / 20.1 = 60.1 um of M4 and M6, 112 row pairs
  (60.48 um).
* The fill bus needs 553 wires at 80% of 1/0.036 um, 22.2 a um, which is
  24.9 um, 47 row pairs (25.38 um).
* The band with 9.72 um of cells on each side needs 44.82 um, less than the
  M4 and M6 demand.

The spine is therefore 60.48 um. The band runs along its middle, and 17.55
um of rows sit on each side of it, next to the tile pins. The top's cells
sit in those rows, in the channels and in the margins. At the platform's
M2 values of 46 ohm and 0.185 fF a um a fill wire's distributed delay is
about 0.0043 ps x L2 (L in um), near 170 ps over 200 um, and its slew at
that length is beyond the library's limits, so the bus still needs
repeaters. In the layout each bit has about two, 60 um apart at the
median, with 36% of its wire on M2 and 34% on M4 (Run 11).

The first global route of the top (Run 02) overflows by 80,337. Each tile
is a full blockage from M1 to M6, so over the tiles only vertical M7 is left
to the top, and every horizontal top wire must fit in the spine, the
channels and the margins. Between 2,300 and 3,000 nets cross each vertical
cut, against the 1,208 counted from the pins, so the derivation above holds
for the buses but not for the top's own nets. Wider spines (47.5 to 60.5 um)
tried at ``DEPTH`` 24 moved the overflow only between 69,000 and 112,000.

Run 04 keeps the tile's signals on M2 to M5 and leaves M6 between its
straps to the top. With the tile's budgets taken from the top and the tile
pins ordered by data flow, the overflow falls to 4,406, with 2.0% of the
die over capacity, at the ends of the middle channel and in channel 1.

In Run 07 the tile's abstract comes from its routed layout and blocks M1 to
M5 except within 1 um of its edge. The first global route on it overflows
by 6,437 tracks, mostly along the spine. Counting 55% of the M4 and M6
tracks instead of 60% (60.48 um), channels of 11.664 um instead of 10.8,
and holding back 15% of M4 to M7 in the global route instead of 25% bring
the overflow to 113 gcell edges, all with free tracks. The detailed router
then leaves two markers, both at the clock pin, which was drawn at a width
that M7's width table does not allow.

Die outline
~~~~~~~~~~~

With margins of 5.184 um at the sides and 5.4 um at the top and bottom:

* width 5.184 + 4 x 54.864 + 3 x 11.664 + 5.184 = 264.816 um,
* height 5.4 + 122.04 + 60.48 + 122.04 + 5.4 = 315.360 um,
* aspect 315.360 / 264.816 = 1.191, area 83,512 um2 (0.0835 mm2).

These are the figures of the routed floorplan in Run 07 (Run 04 had
262.224 by 310.500 um, aspect 1.184). They are the die outline that 52%
tile utilization and the spine's track count give, and are frozen with the
RTL as the goal on die area.

Pins and top logic
~~~~~~~~~~~~~~~~~~

The block has 3,009 signal pins.

.. list-table::
   :header-rows: 1
   :widths: 14 56 12 18

   * - edge
     - ports
     - pins
     - layers
   * - north
     - ``disp_``, ``credit_``, ``core_clk``, ``core_rst_n`` over the two
       middle tile columns (120.5 um), scan inputs and test ports over the
       west column, scan outputs over the east column
     - 751
     - M5, M7
   * - south
     - ``issue_``, each pipe over the column of its tile
     - 936
     - M5, M7
   * - west
     - ``fill_in_``, ``stq_``, on the spine (60.48 um)
     - 601
     - M4, M6
   * - east
     - ``fill_out_``, ``wake_``, ``cancel_``, ``ahb_``, ``fabric_clk``,
       ``fabric_rst_n``, on the spine
     - 721
     - M4, M6

Each end of the spine has 2,027 tracks of M4 and M6 together. The pins take
every second track, so the east end is 71% filled and the west end 59%. In
the spine the dispatch register, the crossbar and the credit register sit at
the centre. The two fill stages are left to placement, which puts both in
the east half, so each ``fill_in`` bit crosses the die before stage 1.
Fenced at the two ends of the spine, the stages made the input paths so
short that hold repair padded every bit, with about 2,000 more hold buffers
and 800 more repeaters (Run 11). The
``stq_`` registers and the store-status table are at the west end. The
``wake_`` and cancel registers, the AHB slave and the ``fabric_clk`` tree
are at the east end.

Clocking
--------

``core_clk`` enters at the centre of the north edge, above the middle
channel, and runs down that channel to the spine centre. There it splits
into the ungated branch, which feeds the port registers, the reset stages,
the store-status table, the counters, the AHB core side and the fill stages,
and the root gate, which feeds a balanced trunk to the four tile columns.
Inside a tile the tree starts at the tile gate near the centre of the spine
edge, and the entry gates sit below it. The top's tree is balanced against
the clock latency in the tile's timing model, so flops in different tiles
see the same arrival within the port skew bar.

``fabric_clk`` enters at the east end and feeds a small tree for the AHB
slave. In shift mode both clocks run at 100 MHz.

Power grid and IR drop
----------------------

Tiles use M1 to M6. Their grid is M1 and M2 rails with M5 and M6 straps, and
their supply pins are on M6. The top routes signals up to M7 and adds M7
straps over the tiles, joined to the tile pins, and M8 and M9 straps fed
from the package's bumps. The bumps are on a 50 um grid, VDD and VSS
alternating in both directions, so the bumps of one rail are 100 um apart
along each axis. Sign-off feeds each bump over its 16 um pad, and 30 bump
sites fall on the die, 15 for each rail.

The top's own cells hang from the M1 and M2 rails of the spine and channel
rows, which reach M7 through via stacks at every strap. The grid is sized
for their current:

* M7 pairs of 0.544 um straps every 10.8 um over the whole die. A channel
  is 11.664 um wide, so the pitch leaves one pair in it, and the far side of
  a channel would hang on up to 9 um of rail. Each channel therefore gets a
  second pair halfway between the pairs of the pitch, where it fits, so no
  channel cell is more than about 3 um of rail from a stack. Over the tiles
  and the spine the pitch stays 10.8 um, since a 5.4 um pitch everywhere took
  the tracks that the dispatch and grant nets need (40 ps of setup lost at
  global route in run 08).
* M8 and M9 straps of 2 um, the widest the layers allow, for each net at a
  quarter of the bump pitch (12.5 um), so that every bump feeds its strap
  and no cell is more than 6.25 um of M7 from an M8 strap. M8 and M9 are
  thin (0.4 ohm a square).
* Via stacks from the rails to M7 with 78 nm between cuts, which keeps V6
  cuts 46 nm apart against the rule's 45 nm; the tiles' M6-to-M7 arrays take
  0.34 by 0.08 um and M8 to M9 0.114 um.

The limit is 3% of static drop on each rail at 1.25 times full-load power.
Static drop scales with current, so this is 3% / 1.25 = 2.4% at full load.
The drop inside a tile and the drop from the bumps to the tile pins add, so
the 2.4% is shared.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - share
     - of VDD
     - at 0.63 V
     - workload
   * - tile, M6 pins to cells
     - 0.3%
     - 1.9 mV
     - full load
   * - top, bumps to tile pins and top cells
     - 2.1%
     - 13.2 mV
     - full load
   * - block
     - 2.4%
     - 15.1 mV
     - full load
   * - block
     - 3.0%
     - 18.9 mV
     - 1.25 x full load

The tile and top shares are the limits of the two levels at the full-load
workload. The measured drop of each workload is in the integration notes.

Timing budgets
--------------

Budgets are at SS, 0.63 V, 100 C, at the period of 1066.67 ps, with 32 ps of
setup uncertainty and a 5% derate on the data path. The tables in this
section were worked out by hand at ``DEPTH`` 24 before the first synthesis.
Cell delays are read from the kit's SS Liberty tables at 40 ps input slew
and the load shown. Wire delays use the platform's layer resistance and
capacitance with buffers about every 80 um. They remain estimates. The
placed figures of Run 02, with ideal clocks, replace them where they exist.

* In Run 02 the top missed by 64.4 ps (TNS -2.73 ns) on three groups of
  paths, each ending at a tile pin whose budget was a first guess: the
  barrier lookup to ``alloc0_barrier`` (766 ps against 550), the flush
  register to ``flush_age`` (273 ps against 150), and the crossbar payload
  to the source tags (548 ps against 450).
* The tile's budgets are now derived from the top (table below). In Run 04
  the tile meets the clock at +12.4 ps after placement repair, and the top
  misses by 30.9 ps (TNS -125 ps), within the 5% of the period that the
  placed stage allows. Its misses are the barrier pins of tiles 0, 2, 3 and
  7 (911.6 ps against 880.7) and three bits of counter 14.

Tile port budgets
~~~~~~~~~~~~~~~~~

Each input budget is the top's placed arrival on the group's worst-slack
path in Run 02 plus 10% for routing, rounded up to 10 ps. Each output
budget is the period less the top's required time at the tile pin. The
broadcast inputs stay at 0.32 ns, below the top's 0.334 ns, because they
start the tile's own wakeup path, so the top must deliver them earlier. In
shift mode every port has 3.2 ns (the top's 3.0 ns and 0.2 ns of wire).

.. list-table::
   :header-rows: 1
   :widths: 44 10 22 24

   * - ports
     - dir
     - top arrival or need (ps)
     - budget (ns)
   * - ``alloc*_valid``
     - in
     - 402
     - 0.45
   * - ``alloc*`` payload (uop, kind, destination, pointer, age)
     - in
     - 730
     - 0.81
   * - ``alloc*_src*`` (tags and ready bits)
     - in
     - 548
     - 0.61
   * - ``alloc*_barrier``
     - in
     - 766
     - 0.85
   * - ``flush_*``
     - in
     - 273
     - 0.30
   * - ``bcast_*``
     - in
     - 334
     - 0.32
   * - ``ext_*``
     - in
     - 518
     - 0.57
   * - ``cancel_pipe``
     - in
     - 641
     - 0.71
   * - ``stq_*``
     - in
     - 366
     - 0.41
   * - ``core_rst_n``
     - in
     - 528
     - 0.59
   * - ``issue_*``
     - out
     - 816
     - 0.82
   * - ``grant_*``
     - out
     - 927
     - 0.93
   * - ``busy``
     - out
     - 486
     - 0.49
   * - ``free_count``
     - out
     - 649
     - 0.65
   * - ``drop_count``
     - out
     - 817
     - 0.82
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - both
     - top budget 0.50 and wire
     - 0.70

The data path may take (1066.67 - 32 - setup) / 1.05. With the scan flop's
setup of 33 ps at RVT and 25 ps at LVT that is 954 ps and 962 ps.

Select cycle
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 58 14 14 14

   * - step
     - RVT (ps)
     - LVT (ps)
     - basis
   * - clock to output of a ready or mask flop (``SDFHx1``, 5 fF)
     - 120
     - 90
     - 1 cell
   * - ready and eligible, with the cancel kill (AOI22, NAND4, NOR3)
     - 149
     - 116
     - 3 levels
   * - eligible fan-out to ``DEPTH`` rows over 120 um (BUFx8, 33 fF)
     - 97
     - 82
     - 1 buffer
   * - age-matrix select over 24 (AOI22, NAND4, NOR3, AND2)
     - 193
     - 151
     - 4 levels
   * - grant fan-out to about 160 read bits
     - 123
     - 96
     - 2 buffers
   * - 24-to-1 read (AOI22, NAND4, NOR3)
     - 149
     - 116
     - 3 levels
   * - read wire to the issue register at the spine edge
     - 92
     - 78
     - 1 buffer
   * - data path
     - 923
     - 729
     -
   * - with 5% derate
     - 969
     - 765
     -
   * - setup and 32 ps uncertainty
     - 65
     - 57
     -
   * - required
     - 1,034
     - 822
     -
   * - slack at 1066.67 ps
     - +32
     - +244
     -

The RVT slack is within the error of this estimate, so we plan LVT cells on
the select path. The logic depth is the same from ``DEPTH`` 16 to 32, and
the wire steps grow with the square root of the tile area, so the table is
conservative at 16.

Wakeup broadcast
~~~~~~~~~~~~~~~~

The longest broadcast runs from a grant register in a tile at one end of
the die to the comparators of a tile at the other end, about 250 um across
the spine (three columns of 65.7 um and the spine's height) and up to 120 um
inside the receiving tile.

.. list-table::
   :header-rows: 1
   :widths: 66 17 17

   * - step
     - RVT (ps)
     - LVT (ps)
   * - clock to output of the grant register (``SDFHx1``, 5 fF)
     - 120
     - 90
   * - tile pin across the spine to the far tile, three BUFx8 segments
     - 198
     - 160
   * - input isolation AND2
     - 53
     - 42
   * - tag fan-out to 52 comparators over the tile, two buffer levels
     - 129
     - 103
   * - 8-bit compare with the broadcast kill (XNOR2, NAND4, NOR3)
     - 150
     - 115
   * - match fan-out, mask union over lanes and write select
     - 218
     - 173
   * - data path
     - 868
     - 683
   * - with derate, setup and uncertainty
     - 976
     - 774
   * - slack at 1066.67 ps
     - +90
     - +293

The table assumes that the isolation enable reaches the AND gates before the
broadcast, about 320 ps into the cycle. The entry comparators are gated by
the tile's ``busy`` register, which reaches them through its buffers near
200 ps (estimate). The allocation comparators are gated by
``alloc0_valid``, which comes through the crossbar late in the cycle, but
their own source tags come through the crossbar later still, so the enable
does not lengthen their path. In the top the ``wake_`` lanes are gated by
``active_q`` and the dispatch register's valid bits, both registers. Gating
the entries with ``busy | alloc0_valid``, or the lanes with the tiles'
``busy`` outputs of the same cycle, would have put enables near 630 ps and
500 ps on this path.

Clock-gate enables
~~~~~~~~~~~~~~~~~~

An enable must meet the setup of the gate's latch (71 ps for ``ICGx1`` at
RVT) at the gate's own clock arrival, which is earlier than that of the
flops that launch the enable. We take the root gate as 340 ps early, the
tile gate as 150 ps early and a leaf-level gate as 60 ps early. These
latencies are estimates until the clock trees are built. The placement runs
time every gate enable with ideal clocks, and no gating check failed in
Run 02.

.. list-table::
   :header-rows: 1
   :widths: 18 44 12 14 12

   * - gate
     - latest enable term and path
     - arrival (ps)
     - required (ps)
     - margin (ps)
   * - root
     - ``busy`` of a far tile, across the spine, OR of 20 terms
     - 491
     - 624
     - 132
   * - tile
     - ``alloc0_valid``, dispatch register, steering, spine, OR
     - 523
     - 814
     - 291
   * - entry
     - ``alloc0_valid`` and the lowest free entry, fan-out over the tile
     - 629
     - 904
     - 275
   * - dispatch slot
     - ``disp_valid`` at 430 ps, 125 um over the north tile
     - 569
     - 904
     - 335
   * - fill stage 1
     - ``fill_in_valid`` at 530 ps, fan-out to 8 gates
     - 604
     - 904
     - 300
   * - ``wake_`` tag
     - ``wake_valid`` at 375 ps
     - 428
     - 904
     - 476

Required times are 1066.67 ps less the gate's early arrival, its setup and
the uncertainty. A port event fed to the root gate would fail. An ``stq_``
event arriving at 530 ps, carried to the spine centre and through the OR,
reaches the root gate near 840 ps against 624 ps.

Other paths
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - path
     - content
     - RVT slack (ps)
     - LVT slack (ps)
   * - barrier in the allocation cycle
     - dispatch register, 64-entry lookup with event and flush clear,
       crossbar, spine, write into ``DEPTH`` entries
     - -130
     - +70
   * - flush removal of a grant
     - ``flush_age`` across the spine, compare in every entry, read with
       the grant, gate the valid bits
     - +80
     - +240
   * - credit return in one cycle (not built)
     - ``flush_age`` across the spine, compare in every entry, count of
       leaving entries, back across the spine, add, credit register
     - -770
     - -480

The barrier path needs LVT and the flush compare of all 64 table entries in
parallel with the index decode. Placed, it is the worst path of the top
(see above). The credit return path does not fit the cycle at either
threshold, because it crosses the spine twice around a compare and a
``DEPTH``-input count. The tile therefore registers its counts, and credits
return one cycle later at the port (see Credits).

Age tag bound
-------------

Age tags are 10 bits and circular. Age a is as young as or younger than age
f when (a - f) mod 1024 < 512. This is exact while two live tags are less
than 512 apart. The core keeps fewer than 512 memory micro-ops between
dispatch and retire, and the block itself holds at most 8 ``DEPTH`` + 16
(the entries, the dispatch register and the slots at the port), which is
144 at ``DEPTH`` 16 and 272 at ``DEPTH`` 32. Nine bits would give a
half-space of 256, which 8 ``DEPTH`` + 16 reaches at ``DEPTH`` 30. The
testbench asserts in every run that fewer than 512 memory micro-ops are
live.

Libraries and corners
---------------------

Setup is signed off at SS, 0.63 V, 100 C, and hold at SS and FF, with 5%
OCV and extracted parasitics. RVT is the base flavour for flops and ties.
LVT and SLVT are allowed for repair, and SLVT stays at most 35% of cells.
Port drivers are ``BUFx4_ASAP7_75t_R`` and port loads 5 fF.

The top is laid out against a second set of the tile's timing views, at SS
and FF, written from the routed tile with the 5% derates kept. Their setup
and hold checks at the tile's inputs then hold the OCV of the tile's inner
data and clock paths, as timing the block flat does: on average 31.6 ps
more setup and 20.3 ps more hold than the views without derates (Run 09).
The views without derates are the ones handed on and signed off. Laid out
against those alone, the top passed sign-off's setup by 4.1 ps and missed
flat timing by 15.8 ps on the dispatch paths into the tiles (Run 08).

Clock trees of both levels are built from SLVT buffers (``BUFx4`` to
``BUFx16f``), and the gates stay RVT ``ICGx1``. The grant broadcasts run
from a register in one tile to the select logic of every other tile in one
cycle, so the launch and capture clocks share only the trunk down to the
spine centre. OCV counts 10% of the latency below that point against the
path, and the same buffers in RVT are about 1.5 times slower at SS, which
would add some 20 ps of derate to every broadcast path. The clock cells are
few, so the leakage price is small. Measured in run 07 (SS, extracted):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - level
     - insertion (ps)
     - skew (ps)
     - clock power at TT, full load (mW)
   * - ``rs_tile``
     - 218
     - 17.0
     - 1.03
   * - ``duckweed_rs``, top registers
     - 443 to 475
     - 33.6
     - 2.46
   * - ``duckweed_rs``, tile clock pins
     - 226 to 239
     - 13.3 spread
     -

The top's figure for clock power leaves out the tiles, whose trees count in
their own 1.03 mW each.

Verification
------------

The testbench is self-checking and written from this specification and the
Duckweed-RS interface, not by the RTL's author. It compares the block with a
reference model cycle by cycle at the ports. Every run checks the credit
balance at its end, asserts that fewer than 512 memory micro-ops are live,
and asserts that ``STATUS`` stays clear unless the run breaches the rename
contract on purpose. There are twelve runs, together under 40 s. Sign-off
also passes ``+period_ns=1.06667``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - run
     - content
   * - ``test=workload``
     - all queues full, eight dispatches and eight issues a cycle, with
       load chains across tiles. Prints ``FIGURE issue_rate``,
       ``FIGURE dispatch_to_issue_cycles`` and
       ``FIGURE wakeup_loop_cycles``, and gives the full-load activity.
   * - ``test=idle``
     - clocks on, no dispatch, queues empty, random ``wake_``, ``cancel_``
       and ``stq_`` traffic. Gives the idle activity. Ends with a ``wake_``
       in the cycle of the first dispatch into an empty block.
   * - ``test=partial``
     - tiles 0 and 4 loaded at full rate, the other six empty. Gives the
       partial-load activity. Ends like ``test=idle``.
   * - ``test=cancel``
     - misses with chains L, D, E across tiles, cancels in the apply cycle
       against grants and broadcasts, cancels for dropped loads, ``wake_``
       and cancel on one source
   * - ``test=flush``
     - flushes with slots in transit, with grants of removed and older
       entries, with a flush group allocated in the cycle of a grant
       broadcast on its tag, with stores in the table, and at an age span
       beyond eight full queues
   * - ``test=barrier``
     - loads behind stores, events in the lookup cycle, a store and a
       younger load in one group, wrap bits, loads naming flushed stores
   * - ``test=reset_core``
     - one-cycle and longer core resets alone in mid-traffic and during AHB
       writes, a transfer started inside a reset, dispatch attempts up to
       the start-up credits, fill beats during and right after a reset, an
       access in the first cycle after, and a ``COUNT_EN`` write taken on
       the first fabric edge after a one-cycle reset falls, with the reset
       stepped across a fabric period in 0.1 ns steps
   * - ``test=reset_fabric``
     - fabric resets alone during a read and a write, at every wait state
       of each, with the next transfer in the first cycle after
   * - ``test=breach``
     - three slots to one queue, a slot without a credit, ``STATUS`` read
       over AHB, credit return of dropped slots
   * - ``test=ahb``
     - register map, ``COUNT_HI`` copy, clear against increment, ERROR for
       size and alignment, unlisted addresses
   * - ``test=random +seed=1``
     - mixed random traffic of every kind
   * - ``test=random +seed=2``
     - the same with a second seed

At commit d63ba51, on the frozen RTL with the handshake patch, all twelve
runs pass in Verilator and in the four-state simulator.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (``test=workload``)
     - requirement
     - measured
   * - ``issue_rate``
     - 1 per pipe per cycle
     - 1.000
   * - ``dispatch_to_issue_cycles``
     - at most 6
     - 3
   * - ``wakeup_loop_cycles``
     - 2
     - 2

Protocol models
~~~~~~~~~~~~~~~

The rules for wakeup, cancel, replay and credits are model-checked in
Murphi at the smallest size at which requests collide. The models were
written alongside the RTL, not before it.
``make model`` runs both models outside CI. Each must finish within five
minutes, or it is cut down and this section says what the cut leaves out.

* The message model covers rename, the block and the pipes. A message that
  a state does not expect is an error. It checks that credits and entries
  are conserved, that no micro-op is stranded, and that order follows age
  across flushes.
* The pipeline model covers wakeup, cancel and free cycle by cycle, with the
  stored masks, the broadcasts, the age matrix and only the stalls and
  bypasses stated here. It checks that no dependent of a cancelled load
  issues without a matching bit, that no entry is stranded, and that stored
  age-1 and broadcast age-2 bits never occur.

Each counterexample becomes a testbench case. Both models pass on the
interface as it stands (message model 9.1 million states in 147 s, pipeline
model 1.2 million states in 125 s). The message model failed on the first
text: a load granted in the cycle of a flush broadcasts in the next, and a
slot of the flush's group that rename gave the removed load's register
took that stale wakeup. That gave the flush-group rule, which ``test=flush``
repeats. The models also fixed two rules for the neighbours: a missed load
comes on ``wake_`` no earlier than four cycles after its ``issue_``, and the
store queue sends no event for a store that a flush removed. The model
notes (Protocol models, in the model folder) list their sizes, what they
leave out and every decision they took.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

Sign-off runs mutants of the RTL against the testbench from the first
landing whose testbench passes, and a surviving mutant gets a better test.
Coverage is collected from RTL freeze on, in every CI run.

Project checks
~~~~~~~~~~~~~~

Sign-off covers the testbench on RTL and netlists, equivalence, clock-domain
crossings, timing in both modes, electrical rules, the grid and static IR,
DRC and LVS. Our own short scripts cover the rest:

* a scan shift simulation through all 20 chains,
* a four-state simulation in which no control output is unknown after
  reset, with ``fill_in_valid`` held low during reset,
* flat timing across the hierarchy,
* the power ratios, idle at most 15% and partial load at most 40% of full
  load, from the three workload runs on the routed netlists of both levels,
* the SLVT share, at most 35% of cells,
* the floorplan and scan check in CI (utilization, keep-outs, pin sides,
  chains and routing layers).

CI runs the lock, design, bench, mutant and coverage checks of sign-off,
the flow through global placement with an equivalence proof of its
netlist, and the early sign-off checks of each level. ``make signoff``
rebuilds both levels from a clean checkout to GDS, runs sign-off on each,
and then the scripts above with the deliberate fault that each must catch.
The power ratios and the static drop of the three workloads come from
sign-off's own power and IR checks, run once for each workload. The top
counts its eight tiles at the tile's figure of the same run, and in the
partial run the six empty tiles at the idle run's figure.

RTL freeze
----------

The RTL was frozen at commit 8fc6612. Its last two changes before the
freeze came from the layout of the top (Run 07):

* The store table's 64 age compares with the flush age moved one cycle
  ahead, after the placed top missed setup by 30.9 ps on the barrier inputs
  of four tiles, about 30 stages from the flush-age register (Run 04).
* ``slot_any`` became a register of its own, after the first global route
  of the top put the dispatch register's valids through the wakeup-lane
  gates at the east end on the worst path (-99 ps at ``u_tile0/ext_tag``).

Neither changes what is seen at the ports. Later RTL changes need a reason
from a report, a review or a failing test. A change that must leave a
layout in place is made as an ECO on the frozen design, and any other is
laid out again. One change has been made since the freeze, from a failing
test: the register handshake's wait after a core reset (see Core reset).
It is an ECO on release 1.2's routed top, so ``rtl/`` keeps the RTL of
release 1.2 and the change stands in ``eco/handshake.patch``, which make
applies to a copy for simulation, synthesis and sign-off. The script
``flow/eco_handshake.tcl`` adds its 12 cells to the rebuilt routed top of
release 1.2 and swaps the last cell of scan chain 18, and no other cell
moves (Run 14). The die outline of the frozen design, 264.816 by 315.360 um
(83,512 um2, aspect 1.191, see Die outline), joins the limits as the goal
on die area.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 26 22 30 22

   * - figure
     - planned
     - current
     - source
   * - ``DEPTH``
     - 24
     - 16
     - Run 01
   * - tile cells
     - 23,000
     - 22,404 synthesized (23,356 in the trial synthesis)
     - Run 01, Run 04
   * - top cells
     - 16,000
     - 24,688 synthesized (25,211 in the trial synthesis), 40,596 placed
       (59,731 in release 1.0)
     - Run 01, Run 11
   * - average cell area with scan flops
     - 0.14 um2
     - 0.149 um2
     - Run 02 floorplan
   * - tile outline
     - 55.30 by 120.96 um
     - 54.864 by 122.040 um, 1:2.224, 52%
     - Run 04 floorplan
   * - spine height
     - 45.09 um, band 25.11 um
     - 60.48 um, band 25.38 um, derived from the pins at 55% track use
     - Run 07
   * - die outline
     - 267.2 by 297.0 um
     - 264.816 by 315.360 um, aspect 1.191
     - Run 07
   * - tile and top timing, routed, sign-off
     - no violation
     - tile setup +4.9 ps (SS), hold +6.7 ps (FF); top setup +20.8 ps (SS), hold +6.1 ps (FF);
       flat across the hierarchy setup +3.5 ps (SS), hold +5.7 ps (FF)
     - Run 09
   * - top routing
     - no overflow
     - global route 284 gcell edges over their adjusted capacity, all
       with free tracks; no violation after detailed routing
     - Run 09
   * - scan chain lengths
     - 2,400, 1,200, under 100
     - 16 tile chains of 1,499 and 1,500, three top chains of 1,260,
       1,260 and 1,264, and 70 on the fabric clock
     - Runs 07 and 14, scan shift simulation
   * - clock latency at SS
     - 340, 150, 60 ps
     - tile pins 234 to 244 ps, the tile's own tree 218 ps, the top's
       registers 434 to 473 ps
     - Run 09, clock-tree report
   * - bump sites on the die
     - about 30
     - 30 (5 columns by 6 rows)
     - Run 07
   * - static drop at full load, top
     - 2.1% of VDD
     - 1.35% on VDD, 1.50% on VSS
     - Run 09
