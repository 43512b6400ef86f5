Duckweed-RS interface
=====================

Duckweed-RS holds the eight memory reservation stations of the core. Rename
sends up to eight micro-ops a cycle on ``disp_``, each naming one of eight
queues. Queue N is tile ``u_tileN`` and feeds pipe N. Pipes 0 to 3 are load
pipes and pipes 4 to 7 are load/store pipes. Every queue issues its oldest
ready micro-op each cycle on ``issue_``. This note gives every port and
register, the cycle at which each event takes effect, and the outcome
wherever two requests meet on one entry, tag, store pointer or resource. It
is the reference for the testbench and the reference model.

Conventions
-----------

* Cycles are ``core_clk`` cycles unless stated. "Cycle c" is the cycle in
  which a port value is sampled at the closing rising edge.
* Per-slot and per-pipe fields are packed into flat vectors. Field F of
  slot or pipe i occupies ``[W*i + W-1 : W*i]``, with W the field width.
* A store pointer (``sptr``) is 7 bits: bit 6 is the wrap bit and bits 5:0
  index the 64-entry store-status table. A store pointer is given again
  only after its store has retired or been removed by a flush, so at most
  64 stores are in flight.
* Physical tags are 8 bits. Age tags are 10 bits and circular.
* ``DEPTH`` is the number of entries in a queue. It is a parameter of
  ``rs_tile`` within 16 to 32 and is not visible as a port. The testbench
  learns it from the start-up credits or from the ``CONFIG`` register.

Age order
~~~~~~~~~

The block gives every dispatched slot an age tag in dispatch order. Age
``a`` is *as young or younger than* age ``f`` when ``(a - f) mod 1024 <
512``. Rename keeps fewer than 512 memory micro-ops between dispatch and
retire, so this comparison is exact for all live micro-ops.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - core clock, 937.5 MHz (period 1.06667 ns)
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, synchronous to ``core_clk``
   * - ``fabric_clk``
     - in
     - 1
     - AHB-Lite clock, 400 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - fabric reset, active low, synchronous to ``fabric_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - held high during scan test; holds the asynchronous clear of the
       core-reset synchronizer in the fabric domain inactive
   * - ``scan_in``
     - in
     - 20
     - chain inputs: bits 2N and 2N+1 are tile N's chains, bits 16 to 18
       the top's core chains, bit 19 the fabric chain
   * - ``scan_out``
     - out
     - 20
     - chain outputs, same numbering; held low until chains are stitched

Dispatch (north edge)
---------------------

One slot is a micro-op. A slot is taken when ``disp_valid[i]`` is high.
Slot order is program order: slot 0 is oldest.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - per slot
     - description
   * - ``disp_valid``
     - 8
     - 1
     - slot holds a micro-op
   * - ``disp_queue``
     - 24
     - 3
     - queue (and pipe) number
   * - ``disp_uop``
     - 320
     - 40
     - opaque payload, passed to ``issue_uop``
   * - ``disp_load``
     - 8
     - 1
     - micro-op is a load
   * - ``disp_store``
     - 8
     - 1
     - micro-op is a store (never together with ``disp_load``)
   * - ``disp_dest_valid``
     - 8
     - 1
     - micro-op writes ``disp_dest_tag``
   * - ``disp_dest_tag``
     - 64
     - 8
     - destination physical tag
   * - ``disp_src1_tag``, ``disp_src2_tag``
     - 64 each
     - 8
     - source physical tags
   * - ``disp_src1_ready``, ``disp_src2_ready``
     - 8 each
     - 1
     - source already available (covers every ``wake_`` up to cycle d-1)
   * - ``disp_barrier``
     - 8
     - 1
     - load only, ignored for other micro-ops: wait for the store named
       by ``disp_sptr``
   * - ``disp_sptr``
     - 56
     - 7
     - a store's own pointer, or a load's barrier pointer
   * - ``disp_flush``
     - 1
     -
     - flush request
   * - ``disp_flush_age``
     - 10
     -
     - age tag of the oldest micro-op to remove, or the next age the
       block would give, when it removes none

Rename must send at most two slots to one queue in a cycle, and each only
with a credit. A source that names no register is sent ready, and its tag
field must not name the destination of a load that may still be granted
(a tag that rename never gives to a load will do). Every source compares
its tag field with the broadcasts, ready or not, so such a source would
take the load's mask and lose its ready bit on the load's miss. If that
load is then flushed, no ``wake_`` follows and the micro-op waits for the
next load on the tag. Rename gives a tag to a new destination only after
every micro-op that read its old value has left the block or was removed
by a flush, and after the old value's ``wake_``, or its producer's removal
by a flush. Otherwise a reader still issued in a shadow would take the new
load's broadcast and issue again after its miss, with the new value.

Credits (north edge)
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - per queue
     - description
   * - ``credit_count``
     - 48
     - 6
     - number of entries returned to rename in this cycle

Wakeup and cancel (east edge)
-----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - per lane
     - description
   * - ``wake_valid``
     - 8
     - 1
     - external wakeup lane valid
   * - ``wake_tag``
     - 64
     - 8
     - physical tag now available
   * - ``cancel_pipe``
     - 8
     - 1
     - bit q: the load on ``issue_`` of pipe q in cycle c-3 missed or was
       dropped

External wakeups are not speculative. Every load's destination tag comes
again on ``wake_`` when its data is written back, hit or miss. A flushed
load never comes on ``wake_``. A load that misses, issued in cycle i, comes
on ``wake_`` no earlier than cycle i+4, after its cancel. An earlier refill
would wake dependents that the pipe is about to drop, and they would never
be re-armed. A load that hits comes on ``wake_`` no earlier than cycle
i+1, and never when the pipe drops it.

Store status (west edge)
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - per event
     - description
   * - ``stq_resolve_valid``
     - 4
     - 1
     - a store's address is resolved
   * - ``stq_resolve_ptr``
     - 28
     - 7
     - that store's pointer
   * - ``stq_retire_valid``
     - 2
     - 1
     - a store has retired
   * - ``stq_retire_ptr``
     - 14
     - 7
     - that store's pointer

The store queue sends no event for a store that a flush removes, from the
cycle after ``disp_flush`` on. A late event for it would clear the barrier
of a load that waits on the next store to take the same pointer.

Fill bus (west in, east out)
----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``fill_in_valid``
     - 1
     - beat valid
   * - ``fill_in_data``
     - 552
     - beat data
   * - ``fill_out_valid``
     - 1
     - ``fill_in_valid`` of cycle c-2
   * - ``fill_out_data``
     - 552
     - ``fill_in_data`` of the last valid beat that has passed both stages

The two stages have no reset, and the bus passes beats during and after a
core reset exactly as at any other time. ``fill_out_valid`` in cycle c+2
equals ``fill_in_valid`` in cycle c in every cycle. A stage loads its data
only when its valid input is high, so ``fill_out_data`` holds the last
valid beat while ``fill_out_valid`` is low. The load-store unit holds
``fill_in_valid`` low while its own reset is asserted, which clears both
stages within two cycles of reset.

Issue (south edge)
------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - per pipe
     - description
   * - ``issue_valid``
     - 8
     - 1
     - a micro-op is issued on pipe p in this cycle
   * - ``issue_uop``
     - 320
     - 40
     - payload from dispatch
   * - ``issue_load``, ``issue_store``
     - 8 each
     - 1
     - kind
   * - ``issue_dest_valid``
     - 8
     - 1
     - from dispatch
   * - ``issue_dest_tag``
     - 64
     - 8
     - from dispatch
   * - ``issue_src1_tag``, ``issue_src2_tag``
     - 64 each
     - 8
     - from dispatch
   * - ``issue_sptr``
     - 56
     - 7
     - from dispatch
   * - ``issue_age``
     - 80
     - 10
     - age tag given at dispatch
   * - ``issue_mask``
     - 256
     - 32
     - shadow mask of the micro-op in this cycle (see below)

The payload fields are don't-care while ``issue_valid[p]`` is low.

AHB-Lite slave (east edge, ``fabric_clk``)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``ahb_hsel``
     - in
     - 1
   * - ``ahb_haddr``
     - in
     - 12
   * - ``ahb_htrans``
     - in
     - 2
   * - ``ahb_hwrite``
     - in
     - 1
   * - ``ahb_hsize``
     - in
     - 3
   * - ``ahb_hwdata``
     - in
     - 32
   * - ``ahb_hready``
     - in
     - 1
   * - ``ahb_hreadyout``
     - out
     - 1
   * - ``ahb_hresp``
     - out
     - 1
   * - ``ahb_hrdata``
     - out
     - 32

A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high at a rising edge of ``fabric_clk``. Bursts are taken as single
transfers. Only word transfers are supported: a transfer with ``ahb_hsize``
other than 2 or with ``ahb_haddr[1:0]`` not zero gets an ERROR response.
Every other transfer crosses to the core domain through a request and
acknowledge handshake and is answered with OKAY after a number of wait
states that the handshake sets (at least four ``fabric_clk`` cycles).

Registers
~~~~~~~~~

All registers live in the core domain. An address in the 4 KB window that
is not listed reads zero and ignores writes, with an OKAY response. Bits
that the table does not name read zero.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x000 + 4n, n = 0..15
     - ``COUNT_LO[n]``
     - RO
     - 0
     - bits 31:0 of counter n. The read copies bits 47:32 of the same
       counter into ``COUNT_HI`` in the same core cycle.
   * - 0x040
     - ``COUNT_HI``
     - RO
     - 0
     - bits 47:32 of the counter last read through ``COUNT_LO``, in bits
       15:0
   * - 0x044
     - ``COUNT_EN``
     - RW
     - 0
     - bit n enables counter n
   * - 0x048
     - ``COUNT_CLEAR``
     - WO
     - 0
     - writing 1 to bit n clears counter n; reads zero
   * - 0x04C
     - ``STATUS``
     - RW1C
     - 0
     - bit q is the sticky contract-breach flag of queue q; writing 1
       clears it
   * - 0x050
     - ``CONFIG``
     - RO
     - DEPTH
     - bits 5:0 hold ``DEPTH``

A counter clear wins over its increment in the same cycle. A breach that is
detected in the cycle in which software clears its flag leaves the flag
set.

Counters
~~~~~~~~

Each counter is 48 bits and adds its event count in every core cycle in
which it is enabled. It wraps at 2^48. Events are added two cycles after
they are seen at the registered ports, so a read sees every event up to
two cycles before it. Enable and clear act at the adder, so the count of an
enabled window is exact.

.. list-table::
   :header-rows: 1

   * - counter
     - event counted each cycle
   * - 0 to 7
     - ``issue_valid[n]``
   * - 8
     - slots taken into the dispatch register (0 to 8)
   * - 9
     - flushes taken into the dispatch register
   * - 10
     - bits set in the registered ``cancel_pipe``
   * - 11
     - valid lanes in the registered ``wake_``
   * - 12
     - valid events in the registered ``stq_``
   * - 13
     - speculative wakeups sent by the tiles (``grant_valid``)
   * - 14
     - micro-ops dropped by contract breaches
   * - 15
     - core cycles

Pipeline
--------

Dispatch and allocation
~~~~~~~~~~~~~~~~~~~~~~~

A slot on ``disp_`` in cycle d is captured by the dispatch register at the
end of d. In cycle d+1 the block gives it an age tag, looks up its store
barrier, steers it to its tile and writes it into an entry at the end of
d+1. The entry can be selected in d+2 and appears on ``issue_`` in d+3 at
the earliest, so dispatch to earliest issue is three cycles.

* Age tags. Slot i gets ``base + (number of valid slots before i)``, where
  ``base`` is the age counter, or ``disp_flush_age`` when the group carries
  a flush. The counter then becomes ``base + (number of valid slots)``.
  Every valid slot takes an age, dropped ones included.
* Steering. Each tile takes the first two valid slots in slot order that
  name it, on its allocation ports 0 and 1. A third or later slot to the
  same queue is dropped (a contract breach).
* Entry choice. The tile writes allocation port 0 into its lowest free
  entry and port 1 into the next free entry. An entry is free when it is
  not valid at the start of d+1. If there are fewer free entries than
  micro-ops, port 1 and then port 0 are dropped (a contract breach). A
  drop never touches a valid entry.
* Ready bits at dispatch. A source is ready in its entry if
  ``disp_srcK_ready`` was set, or if a wakeup in cycle d+1 matches it
  (below). A wakeup that reaches the tiles in cycle d, which is a tile
  grant in d-1, is not applied to the slot. Rename never sees those, and
  the load's later ``wake_`` covers the miss.
* Flush group. When the group carries a flush, its slots capture only the
  ``wake_`` lanes in d+1, never a grant broadcast. A load granted in d
  broadcasts in d+1 even if the flush removes it, and rename may already
  have given its tag to a slot of the new group. A true wakeup that is
  missed this way is covered by the load's later ``wake_``.

Wakeup
~~~~~~

A tile sees 16 broadcasts in each cycle: the grant broadcasts of the eight
tiles (cycle t+1 for a load granted in cycle t) and the eight ``wake_``
lanes registered at the east edge (cycle c+1 for a ``wake_`` in cycle c).
Each source of each valid entry, and each source of a micro-op being
allocated, compares its tag with all 16 in that cycle. A match sets the
ready bit at the end of the cycle. Select reads only registered ready
bits, so:

* A load granted in t wakes a dependent that can be granted in t+2 and
  issued in t+3, two cycles after the load's ``issue_`` in t+1. This is
  the two-cycle wakeup loop.
* A ``wake_`` in cycle c allows a grant in c+2 and ``issue_`` in c+3.

A grant broadcast is sent only for a granted load with ``dest_valid``.
Stores and micro-ops without a destination send none.

Shadow masks
~~~~~~~~~~~~

A grant broadcast is speculative: it assumes that the load hits. A source
woken by it records which loads it depends on. The mask of a source is
defined over eight pipes and the ages 1 to 6 of a load, where age k in
cycle c means the load was granted in cycle c-k. Bit (k, q) is set when the
source depends on the load granted on pipe q in cycle c-k.

* A grant broadcast from tile N in cycle t+1 carries bit (1, N), which is
  the granted load itself, and the union of both sources' masks of the
  granted entry in cycle t, each bit one age older.
* A source that captures a broadcast takes that broadcast's mask. If
  several broadcasts match one source in one cycle, it takes their union.
  If any matching broadcast is a ``wake_`` lane, the source becomes ready
  with an empty mask, because the data exists.
* Every mask grows one age older each cycle. A bit at age 6 is dropped at
  the end of its cycle.
* Since a broadcast is captured at the end of its cycle, stored masks hold
  ages 2 to 6 only, and a broadcast holds age 1 (its own load, implied by
  which tile sent it) and ages 3 to 6. Stored masks are 40 bits and the
  broadcast and ``issue_mask`` encodings are 32 bits. Bit (k, q) of
  ``issue_mask`` for pipe p is bit ``32*p + 8*(k-3) + q``, k = 3..6.

``issue_mask`` in cycle t+1 is the union of the issued micro-op's two
source masks in its grant cycle t, each bit one age older. The grant
broadcast carries the same 32 bits. A source that captures a wakeup in its
own grant cycle does not change the mask that goes out with that grant.

Cancel
~~~~~~

A load on ``issue_`` of pipe q in cycle i (granted in i-1) reports a miss
with ``cancel_pipe[q]`` in cycle i+3. A pipe also reports a cancel for
every load that it drops because of another cancel. ``cancel_pipe`` is
registered at the east edge (visible in i+4) and again in each tile
(visible in i+5). The tile applies it in cycle i+5, the *apply cycle*,
which is six cycles after the grant, so the cancelled load's bit is at age
6. In the apply cycle, for every cancelled pipe q:

* every source whose mask holds (6, q) loses its ready bit and its mask at
  the end of the cycle;
* every issued entry with such a source is re-armed: its issued bit is
  cleared and it waits for the source again;
* an entry with such a source is not eligible in that cycle, so it is not
  granted, and neither ``issue_`` nor its grant broadcast follows;
* a broadcast arriving in that cycle whose mask holds (6, q) is not
  captured by any source, allocating micro-ops included.

After the miss, the load's tag comes on ``wake_`` when its data returns,
and the re-armed entries wake again. A cancel for a pipe whose ``issue_``
carried no load in cycle i has no effect.

Eligibility, select and issue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry is eligible in cycle t when it is valid, not issued, both sources
are ready, it is not a load waiting on its barrier, and no cancel applied
in t touches its sources. Each tile grants the oldest eligible entry, in
dispatch order (two micro-ops allocated together are ordered by their
slot). The granted entry is read into the issue register and appears on
``issue_`` in t+1. The entry stays valid and is marked issued.

Free
~~~~

An issued entry whose two source masks are empty leaves the queue at the
end of that cycle. An entry granted in t with empty masks therefore leaves
at the end of t+1. An entry whose masks are not empty stays, issued, until
they drain (it leaves at the end of the cycle in which both are empty) or a
cancel re-arms it.

Store barrier
~~~~~~~~~~~~~

The store-status table has 64 entries. Each holds the wrap bit, the age tag
and a pending bit of the last store that used its index.

* A store in the dispatch register in d+1 writes its entry at the end of
  d+1 with its wrap bit, its age and pending set.
* A ``stq_`` event in cycle c is registered at the west edge and takes
  effect in c+1: pending clears at the end of c+1 if the entry's wrap bit
  equals the event's. A store's own dispatch write wins over an event on
  the same index in the same cycle. A store's ``stq_`` events come no
  earlier than cycle d+1 of its dispatch, and a store may retire without a
  resolve event.
* A flush in d+1 clears pending at the end of d+1 for every pending entry
  whose age is as young or younger than the flush age. Stores in the
  flush's own group are then written as usual.
* A load with ``disp_barrier`` looks up its pointer in d+1. Its barrier is
  set if the entry has the same wrap bit, is pending, is not cleared by an
  event or a flush in d+1, or if an older store in the same group has the
  same pointer. A different wrap bit means the named store has retired.
* An entry with its barrier set compares its pointer with the ``stq_``
  events in each cycle, and clears the barrier at the end of the cycle on
  a match of the whole 7-bit pointer.

A load's barrier concerns eligibility only. A store never waits on a
barrier.

Flush
~~~~~

``disp_flush`` in cycle f is captured with its slots and acts in f+1:

* Every valid entry whose age is as young or younger than
  ``disp_flush_age`` is removed at the end of f+1, issued entries in a
  shadow included.
* An entry removed in f+1 is not granted in f+1: no ``issue_`` and no
  grant broadcast follow.
* The slots that arrive with the flush are the first of the correct path.
  They are kept and numbered from the flush age.
* Micro-ops dispatched before cycle f are entries by f+1, so there is no
  other micro-op in transit to remove.

Credits
~~~~~~~

``credit_count[q]`` in cycle x+2 is the number of micro-ops that left
queue q in cycle x. The tile registers its count once, and the top
registers it again at the north edge. The count covers:

* entries that left (granted and freed, freed when a shadow drains, or
  removed by a flush), and
* slots to queue q dropped as contract breaches in the allocation cycle
  (d+1), which are counted with the entries that leave in d+1.

After a core reset the block returns ``DEPTH`` credits for every queue, in
one cycle, exactly once. Counting the first cycle with ``core_rst_n`` high
as cycle 0, the start-up credits appear in cycle 4, alone (no other credit
is returned in that cycle, since no slot has been taken yet). The block
ignores ``disp_`` slots and ``disp_flush`` until that cycle. From it on,
slots are taken, and rename holds no credits until it has seen them.

Contract breach
~~~~~~~~~~~~~~~

A third or later slot to one queue in one cycle, or a slot that finds no
free entry, is dropped without touching any queue entry. A dropped store
still writes its store-status entry and still sets the barrier of a younger
load of its group that names it. The dropped slot's credit is returned as
above, the sticky bit of its queue in ``STATUS`` is set, and counter 14
counts it. A breach of allocation cycle d+1 is detected in d+2: ``STATUS``
is set at the end of d+2, and counter 14 counts it as an event of d+1.

Simultaneous events
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - events in one cycle
     - outcome
   * - flush and allocation to a queue
     - the allocated slots belong to the flush's group: they are kept and
       take ages from the flush age. Entries removed by the flush are not
       free for them until the next cycle.
   * - flush and grant of a removed entry
     - no grant: no ``issue_``, no broadcast
   * - flush and grant of an older entry
     - the grant proceeds
   * - cancel and grant of an entry with a cancelled bit
     - no grant; the entry stays valid and not issued, with the source not
       ready
   * - cancel and wakeup broadcast with a cancelled bit
     - the broadcast is not captured
   * - ``wake_`` lane and grant broadcast on the same tag
     - the source is ready with an empty mask
   * - slot of a flush group and a grant broadcast on its tag
     - not captured; only ``wake_`` lanes wake a flush group's slots
   * - cancel of a source's old mask and a capture in the same cycle
     - the source ends with the capture; an issued entry with that source
       is still re-armed, and the entry is not eligible in that cycle
   * - ``wake_`` lane and cancel on a source
     - the source ends ready with an empty mask; an issued entry with
       that source is still re-armed and issues again
   * - flush and cancel on one entry
     - the entry is removed
   * - ``stq_`` event and lookup of a load naming that store
     - no barrier
   * - store and a younger load in one group on the same pointer
     - the load's barrier is set
   * - store dispatch and ``stq_`` event on the same index
     - the dispatch write wins
   * - flush and a store in the table younger than the flush age
     - its pending bit clears before loads of the flush's group look up
   * - two slots to one queue
     - both taken, slot order sets their age order
   * - three or more slots to one queue
     - the first two taken, the rest dropped as breaches
   * - two ``stq_`` events on one pointer
     - the same as one
   * - counter clear and increment
     - the clear wins

Resets
------

Core reset
~~~~~~~~~~

``core_rst_n`` passes four register stages in the top, and the tiles take
the second stage and register it once more. A core reset of at least one cycle empties every queue and clears
the dispatch register, the store-status table, the counters, ``COUNT_EN``,
``STATUS``, the issue outputs and the credit outputs. Counting the first
cycle with ``core_rst_n`` low as cycle 0, ``disp_`` is ignored from cycle
0, ``credit_count`` is zero from cycle 2 and ``issue_valid`` from cycle 4,
and all stay so until the start-up credits. The root gate is held open
from the second cycle of reset (the first in which the registered reset
can reach it) and each tile's gate from the third, until the tiles have
left reset, so that every gated register takes its reset. For a reset of L cycles, slots and flushes
offered up to cycle L+3 are ignored, and the first slot taken is the one
offered in cycle 4 after the release, the cycle of the start-up credits.
A core reset sets the age counter to 0. From cycle L+4 of a core reset,
``wake_``, ``cancel_pipe`` and ``stq_`` concern only micro-ops dispatched
after it. The fill bus is not affected.

A core reset alone leaves the fabric domain running. From the cycle after
the reset is seen there, every AHB transfer, including one in progress,
ends with an ERROR response, until the core domain has left reset. A
transfer answered with ERROR has no effect. A transfer under way when
``core_rst_n`` falls that is answered OKAY took effect once, before the
reset.

The fabric side sees the release a fixed number of ``fabric_clk`` edges
later. Number from 1 the rising edges of ``fabric_clk`` at which
``core_rst_n`` is high again. A transfer whose address phase is sampled on
edges 1 to 4 ends with ERROR, and one sampled on edge 5 or later is served,
with wait states.
Edge 5 comes more than 10 ns after the release, well after the core
registers leave reset in cycle 4. A release that falls within the setup and
hold window of a rising edge may be counted from the next edge.

Fabric reset
~~~~~~~~~~~~

``fabric_rst_n`` resets the AHB slave's bus-facing registers directly, so
the slave leaves reset on the same edge as the master and takes a transfer
in the first cycle after. ``ahb_hreadyout`` is high and ``ahb_hresp`` low
while it is in reset. A transfer in progress is abandoned. An abandoned
write either takes effect whole or not at all. The core side of a
handshake that was under way completes by itself, and the next transfer
waits (with wait states) until it has. The slave raises no request in the
first three ``fabric_clk`` cycles after a fabric reset, so that an
acknowledge still on its way from the core side is seen first. A fabric
reset alone does not affect the core domain.

An ERROR response takes two cycles, as AHB-Lite requires: ``ahb_hresp``
high with ``ahb_hreadyout`` low, then both high. IDLE and BUSY transfers
get a zero-wait OKAY. The write data is taken in the data phase, and only
bits 15:0 are stored by any register.

Clock gating
------------

Registers are gated at three levels. The gates never change a result.

.. list-table::
   :header-rows: 1

   * - gate
     - open while
   * - root (top, feeds the tiles)
     - any tile is busy, the dispatch register holds a slot or a flush,
       or the core domain is in reset
   * - tile
     - the tile is busy, a slot is being allocated to it, or it is in
       reset
   * - entry payload
     - the entry is being written
   * - fill stage
     - its valid input is high
   * - dispatch slot payload
     - ``disp_valid`` of the slot is high

A tile is busy when it holds a valid entry, its issue or grant outputs
are valid, or its registered credit count is not zero. External wakeups,
cancels and store events never open a gate. The ``wake_`` registers
capture every cycle. The top holds the ``wake_`` lanes to the tiles at zero
unless, in the previous cycle, a tile was busy or the dispatch register
held a slot, or the dispatch register holds a slot now. It holds the
``stq_`` events to the tiles at zero unless the first of these holds, since
only valid entries use them (the store-status table takes them directly).
A tile holds the broadcasts to its entries' comparators at zero while it
is not busy, and those to its allocation comparators while it is not
allocating.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block (ns)
   * - ``disp_*``, ``core_rst_n``
     - ``core_clk``
     - input 0.43
   * - ``credit_*``
     - ``core_clk``
     - output 0.43
   * - ``wake_*``, ``cancel_*``
     - ``core_clk``
     - input 0.375
   * - ``stq_*``, ``fill_in_*``
     - ``core_clk``
     - input 0.53
   * - ``fill_out_*``
     - ``core_clk``
     - output 0.53
   * - ``issue_*``
     - ``core_clk``
     - output 0.48
   * - ``ahb_*``, ``fabric_rst_n``
     - ``fabric_clk``
     - input and output 1.25
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - input and output 0.5 (3.0 in scan shift)

Every input is registered before it reaches any logic other than its
register's clock gate, and every output comes from a register.
