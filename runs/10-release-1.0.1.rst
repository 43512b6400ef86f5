Run 10: release 1.0.1, the tile's survivor 91, and where the top's power goes
=============================================================================

Release 1.0.1 changes tests, check scripts and documents only. The RTL
stays frozen and no layout was built again: every layout figure is
layout J's from run 09 (commit b88d4c7), and the layout files that
``make signoff`` builds from this release's commit are the same.

Survivor 91 of the tile
-----------------------

The mutant ties the ``live`` input to 1 in the capture term of entry 2's
second source (``capture_bcast = live & hit_bcast``). In the RTL ``live``
is the entry's valid bit, shared by both sources of the entry, so the
mutant differs from the design only while entry 2 is not valid, when its
second source captures the broadcasts that match its old tag field.

The bench's new cases, written from the interface (Wakeup, Shadow masks,
Cancel, Free), drive the situations in which a source that does not gate
the micro-op still sees broadcasts:

* a source sent ready because the micro-op does not use it, whose tag
  field names a load that is granted and then misses, in five timings
  (granted in the broadcast cycle, allocated in it, waiting on its other
  source past the apply cycle, issued in another load's shadow, older
  than the load, which is then flushed), with either source unused and
  the load in the same or another tile;
* readers of a tag that rename gives to a new load that misses, some
  issued in another shadow, some already gone;
* entries 0 to 3 of a tile removed by a flush or freed, and written again
  in the cycles up to and including the apply cycle of the missing load
  that their former micro-ops named.

Each case checks the cycles in which the micro-op is on ``issue_`` and
its ``issue_mask``, worked out from the interface apart from the bench's
model, which still compares every port in every cycle. Run on altered
copies of the RTL outside the repository, the cases fail when a ready
source ignores broadcasts, when an issued entry ignores them, when a
written entry keeps its former mask, and when a written entry keeps its
former place in the age order; the bench before them passed the first
two. They found no disagreement between the RTL and the interface.

With the cases in, sign-off's bench, coverage and mutant checks of both
levels (``signoff run ... --only bench,coverage,mutants --record``, each on
its own ``--out``, at commit 13bc582) gave the same verdicts as in run 09,
and mutant 91 survives again::

  PASS  mutants      2 of 2 items passed, 221 s
          note: survivor 91 (control): rtl/rs_tile_source.sv:46: g_entry[2].u_entry.u_src1.live stuck at 1 in 'live & hit_bcast', in the logic of g_entry[2].u_entry.u_src2.capture_bcast

Why no legal stimulus shows the mutant at the ports. While entry 2 is not
valid, the extra captures change only its second source's ready bit and
mask, and through ``killed`` its issued bit. None of these reaches a port
before it is written again:

* eligibility and freeing (``eligible``, ``leaving``) are both gated by
  the entry's valid bit, so the entry is neither granted nor freed;
* the issue register and the grant broadcast read an entry's mask through
  its grant bit, which select sets only for an eligible entry;
* the tile's clock-gate enable depends on valid entries, allocation and
  issue, not on source state;
* the allocation write has priority over a capture in the source and over
  the issued bit in the entry, so in the cycle after allocation the entry
  holds exactly the values that the design would give it.

The only places where the stale values can be seen are the scan chain in
shift mode, where the state of a free entry is not specified, and power.
The mutant is therefore equivalent at the ports in function mode. It stays
listed as a survivor with this argument; the design and the draw are
unchanged.

The cases also showed two hazards that the interface allowed, now review
finding W2. An unused source whose tag field names a younger load that
misses and is then flushed waits for a ``wake_`` that may never come, and
a tag given again while a reader of its old value is still issued in a
shadow makes that reader issue again with the new value. Two rules for
rename, now in the interface, exclude both; the RTL is unchanged and does
not detect a breach.

Power runs side by side
-----------------------

``make signoff`` used to run the six power and drop runs behind
``power-ratios`` one after another. In run 09's build they ended at
00:12, 00:24, 00:40, 01:00, 01:19 and 01:37, so about 100 minutes in all.
Each run spends most of its time in a single-threaded gate-level
simulation and the IR solve, so the step now runs three at a time
(``POWER_JOBS``), which the tile-to-top order allows: the three tile runs,
then the three top runs, each of which needs its tile figure first.

``make -j 3 power-ratios`` into an empty folder, on layout J, took 1,828 s
(about 15 minutes a phase), with a load average below 7 on 15 cores. Its
figures are run 09's to the last digit: idle 9.3%, partial 30.2% of
76.997 mW, top drop 1.3527% VDD and 1.5046% VSS.

Where the top's power goes
--------------------------

``make power-breakdown`` joins the power runs' instance tables (power of
every leaf instance with the run's activity and TT parasitics, as
sign-off's power check computed it) with a class table written by the
cell-class script on the routed top: the class of every instance, as
``make cell-classes`` counts it, and the units that it serves. Registers
and clock gates carry their unit in their names. Every other cell takes
the units of the registers, tile input pins and output ports that its
output reaches through cells without a unit; a cell that reaches several
units is split evenly, and cells that reach only scan pins count as scan.
The sums equal sign-off's internal, switching and leakage figures of the
top's cells to the last digit. The script fails on a cell that lacks a
class or a power line, an unparsed line, or sums more than 0.1% away from
the report. Both faults fail it::

  FAIL 978 instances of the workload power table have no class and unit, such as _24631_
  FAIL duckweed_rs idle: power table .../instances.tsv:50001: unparsed line: FILLER_551_1227	FILL

The tables below come from the power runs of this run (folder of the
side-by-side timing above) and equal those of run 09's build.

By unit:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - full load (mW)
     - share
     - idle (mW)
     - share
   * - dispatch register and steering
     - 21,800.4
     - 9.018
     - 36.6%
     - 0.257
     - 4.2%
   * - fill-bus stages
     - 7,886.0
     - 4.789
     - 19.4%
     - 2.929
     - 48.3%
   * - wakeup and cancel fan-out
     - 4,568.6
     - 3.544
     - 14.4%
     - 0.816
     - 13.5%
   * - tile outputs to the ``issue_`` ports
     - 5,436.0
     - 3.183
     - 12.9%
     - 0.059
     - 1.0%
   * - clock tree and root gate
     - 593.5
     - 2.590
     - 10.5%
     - 1.375
     - 22.7%
   * - store-status table
     - 10,908.5
     - 1.076
     - 4.4%
     - 0.288
     - 4.8%
   * - performance counters
     - 4,141.8
     - 0.168
     - 0.7%
     - 0.135
     - 2.2%
   * - credit return
     - 1,162.4
     - 0.090
     - 0.4%
     - 0.090
     - 1.5%
   * - scan
     - 1,772.0
     - 0.084
     - 0.3%
     - 0.028
     - 0.5%
   * - AHB-Lite port
     - 1,429.6
     - 0.078
     - 0.3%
     - 0.078
     - 1.3%
   * - reset stages
     - 30.3
     - 0.009
     - 0.0%
     - 0.009
     - 0.1%
   * - no load (two full adders)
     - 2.0
     - 0.000
     - 0.0%
     - 0.000
     - 0.0%
   * - top cells
     - 59,731
     - 24.628
     - 100%
     - 6.063
     - 100%

By class (``make cell-classes``):

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - full load (mW)
     - share
     - idle (mW)
     - share
   * - timing and slew repair: top logic
     - 14,466
     - 7.893
     - 32.0%
     - 0.503
     - 8.3%
   * - synthesized logic
     - 20,792
     - 3.961
     - 16.1%
     - 1.516
     - 25.0%
   * - timing and slew repair: fill bus
     - 4,634
     - 2.970
     - 12.1%
     - 1.815
     - 29.9%
   * - timing and slew repair: other tile outputs
     - 4,593
     - 2.599
     - 10.6%
     - 0.060
     - 1.0%
   * - clock tree
     - 566
     - 2.588
     - 10.5%
     - 1.374
     - 22.7%
   * - grant chains
     - 1,320
     - 1.798
     - 7.3%
     - 0.107
     - 1.8%
   * - output ports
     - 2,077
     - 0.982
     - 4.0%
     - 0.260
     - 4.3%
   * - hold buffers
     - 3,863
     - 0.926
     - 3.8%
     - 0.215
     - 3.5%
   * - timing repair: restructured logic
     - 5,204
     - 0.495
     - 2.0%
     - 0.099
     - 1.6%
   * - input port buffers
     - 841
     - 0.273
     - 1.1%
     - 0.106
     - 1.7%
   * - timing and slew repair: other input ports
     - 717
     - 0.142
     - 0.6%
     - 0.006
     - 0.1%
   * - timing and slew repair: scan controls
     - 648
     - 0.001
     - 0.0%
     - 0.001
     - 0.0%
   * - timing and slew repair: grant broadcasts
     - 10
     - 0.001
     - 0.0%
     - 0.001
     - 0.0%

What the tables say for the next job, which recovers power and area from
the top:

* Timing and slew repair buffers are 55% of the top's full-load power
  (13.6 of 24.6 mW) and 25,068 of its 59,731 placed cells. The largest single share is the
  dispatch unit's allocation buses to the tiles, 5.9 of its 9.0 mW.
* The path from the tiles' ``issue_`` pins to the south ports takes
  3.2 mW in 5,436 buffers, a pure cost of the pin placement.
* At idle the fill bus is half of the top (2.9 of 6.1 mW): the idle run
  keeps a fill beat on the bus in 30% of cycles (50% at full load), and
  the fill stages are not behind the root gate. The clock tree is next
  at 1.4 mW.
* The grant chains' 1,320 SLVT buffers leak 0.096 mW at full load, a
  quarter of the top's leakage. Idle leaks more than full load (0.460
  against 0.383 mW), from state-dependent leakage in the library.
* Sign-off's clock figure (2.678 mW at full load, 1.438 at idle) is the
  clock tree's cells with the 132 clock gates; the table counts the gates
  in their units.
* Split evenly, the 2,491 cells that feed both the tiles' barrier inputs
  and the allocation buses count half to dispatch and half to the
  store-status table, and the synchronous reset's fan-out counts in the
  units that it resets.

Sign-off of the bench and the release
-------------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - coverage (lines, branches)
     - mutants (all, control)
     - survivors
   * - ``rs_tile``
     - 12 of 12 runs
     - 100%, 100% (139 and 29)
     - 100% (30 of 30), 95% (19 of 20, 2 proved equivalent)
     - 91
   * - ``duckweed_rs``
     - 12 of 12 runs
     - 100%, 100% (432 and 84)
     - 100% (30 of 30), 90% (18 of 20, 1 proved equivalent)
     - 94, 101

The bench's figures (issue rate 1, dispatch to issue 3 cycles, wakeup loop
2 cycles, window 66.1 to 1665.1 ns) were written to ``runs/signoff.csv``
again and are unchanged, so the record has no new line. The cancel run
now takes 3,596 cycles (2,998 before).

``signoff run --release`` on a clean checkout of 7fd79c5, each level on
its own ``--out``, with the build folder of run 09's clean-checkout layouts
(the layout files are those that this commit builds, since no layout
script changed):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, hold (ps)
     - DRC
   * - ``rs_tile``
     - ``SIGNOFF PASS rs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults``
     - +4.9 (SS), +6.7 (FF)
     - 0 judged; 12,044 in 9 stock rules on 36 of 78 windows
   * - ``duckweed_rs``
     - ``SIGNOFF PASS duckweed_rs: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
     - +20.8 (SS), +6.1 (FF)
     - 0 judged; 247,714 in 16 stock rules on 173 of 864 windows

Every figure equals run 09's: power 76.997 mW, drop 1.50% on VSS at the
top and 0.20% in the tile, 59,731 placed cells at the top.

make signoff
------------

``make signoff SIGNOFF_JOBS=8`` on a clean checkout of 7fd79c5 (no
``--record``), with the layout folders of run 09's clean-checkout build
copied into its build folder: the content stamps found synthesis, both
layouts, the tile views and the ECO up to date, so no layout step ran.
Every step after that ran from scratch, the top's release run and CI
beside it for part of the time. It took 8,385 s and ended
``failed steps: none``:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - signoff-tile
     - ``SIGNOFF PASS rs_tile: 28 passed``
   * - signoff-top
     - ``SIGNOFF PASS duckweed_rs: 30 passed``
   * - scan shift and reset from X, both levels, with their faults
     - pass; 20 chains, 27,843 scan flops
   * - flat timing and its fault
     - SS and FF pass; the fault fails with FF hold -8.5 ps
   * - power-ratios (six runs, three at a time)
     - idle 9.3%, partial 30.2% of 76.997 mW; about 27 minutes
       (09:23 to 09:50)
   * - power-breakdown
     - the tables above, to the last digit
   * - slvt-share
     - 25.6%
   * - clock trees, check faults
     - pass; every fault fails its script with the expected line

Open
----

* Survivor 91 of the tile stays, with the argument above; the top's
  survivors 94 and 101 stay, without an effect at the ports.
* Review finding W2: the rename rules are in the interface, but the block
  does not detect a breach of them.
* Flat setup margin at SS stays +3.5 ps (grants from ``u_tile7`` to
  ``u_tile0``) and +4.6 ps (steering of ``u_dispatch`` to ``u_tile4``).
* The tile views handed on carry no derates, and the tile's Liberty comes
  from the layout flow's own extraction.
* The checks that sign-off leaves out or does not judge stand in the
  README under Open items.
* The ``make signoff`` of this release did not build its layouts: they
  were copied from run 09's build and found up to date (below).
