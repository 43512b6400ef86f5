Run 14: the register handshake as an ECO on release 1.2's top
==============================================================

Run 13 laid the top out again for the register handshake repair. The new
placement and repair drew 20.042 mW in the top's own cells at full load,
over the 20.0 mW target of release 1.1 that release 1.2 met with 18.799 mW,
and moved the crosstalk, noise and views figures of release 1.2 the wrong
way. Here the repair is made as an ECO on release 1.2's routed top, which
keeps its placement, repair and figures.

Cause
-----

The synthesized top of run 13 had 60 fewer cells than release 1.2's, and
its placed top 935 more. By class, from ``make power-breakdown`` at full
load, the difference is all placement and repair:

.. list-table:: Top's own cells at full load by class, run 13 against the ECO (cells, mW)
   :header-rows: 1

   * - class
     - run 13 (new layout)
     - run 14 (release 1.2 with the ECO)
   * - synthesized logic
     - 22,145, 5.935
     - 21,841, 6.205
   * - timing and slew repair of the top's logic
     - 5,458, 4.549
     - 4,566, 3.860
   * - clock tree
     - 515, 2.559
     - 379, 2.262
   * - grant chains
     - 1,320, 1.809
     - 1,312, 1.690
   * - output ports
     - 1,587, 1.656
     - 1,606, 1.652
   * - timing and slew repair of the fill bus
     - 1,528, 1.547
     - 1,432, 1.242
   * - hold buffers
     - 3,646, 0.886
     - 3,359, 0.675
   * - restructured logic
     - 3,250, 0.355
     - 4,200, 0.555
   * - other classes
     - 2,128, 0.746
     - 1,959, 0.724
   * - top's own cells
     - 41,577 placed, 20.042
     - 40,654 placed, 18.865

Run 13's placement needed 892 more repair cells on the top's logic, a
clock tree with 136 more buffers, and 287 more hold buffers. Nothing in the
handshake asks for them, so the repair is made on the layout that did not
need them.

The ECO
-------

``rtl/`` holds release 1.2's RTL again, and the change of 77903eb and
6737fef stands in ``eco/handshake.patch``, which make applies to a copy
under ``build/handshake/``. The top's layout rules are unchanged, so make
rebuilds release 1.2's routed top from the frozen RTL, and its DEF carries
40,642 placed cells as in release 1.2. A copy of it is kept in ``frozen/``,
and ``flow/eco_handshake.tcl`` changes that copy:

* the core side's ``settle`` counter: three SDFHx1 flops with the names
  that synthesis gives the patched RTL's register, on the AHB core's clock
  leaf, and six gates for its next state and ``settled``,
* ``seen_low`` is set only when settled: an AND2 of ``settled`` and the
  request synchronizer's low output now drives its next-state gate in
  place of that output,
* the slave's request hold: each of its two ``settle`` bits is ANDed with
  ``core_run_q2``,
* scan: the three flops join chain 18 ahead of ``seen_low``, which makes
  it 1,264 flops long. An even chain ends in a buffer, so the inverter at
  its end becomes a BUFx4 of the same name.

Only the new cells and that buffer are legalized, with every other cell
locked. The 21 nets whose pins changed lose their wires and are routed
again by the incremental global route and the detailed router, which
reported no violation, and the fill is placed again. Sign-off's
``frozen`` check compares the result with the frozen DEF::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 1 changes
            note: clock_tree: frozen.except allows 3 changes

with ``cells_added`` 12, ``cells_removed`` 0, ``cells_resized`` 1 (the
chain's last cell), ``cells_moved`` 1 and ``nets_rerouted`` 21, which are
the configuration's own goals. The top's configuration
(``signoff/duckweed_rs.toml``) is now the ECO's, with the patched RTL, its
synthesis and the frozen start. The frozen top keeps a configuration of its
own (``signoff/duckweed_rs_frozen.toml``), and the settings that both share
are in ``signoff/duckweed_rs.common.toml``.

The synthesis of the patched RTL equals run 13's netlist byte for byte,
and the top's ``equiv`` and ``rtl`` checks prove the ECO's netlist against
it and against the patched RTL. ``test=reset_core`` passes in sign-off's
bench on the RTL and in its gate-level runs of both netlists, and all
twelve runs pass in ``make sim`` and ``make sim-four-state`` at d63ba51.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` of a clean clone
at d63ba51 stopped in the tile's sign-off: the tile is tested in the top's
bench, which still read the frozen AHB modules, so its ``reset_core`` run
failed (bench, coverage, mutants and gatesim), and ``signoff-layout`` had
not synthesized the patched RTL for the top's configuration. Both were
mended in d3adb36. A second clean clone at d3adb36 built both levels into
an empty folder and ran every step in 5,887 s:

* ``SIGNOFF PASS rs_tile: 26 passed`` and ``SIGNOFF PASS duckweed_rs: 29
  passed``, ``frozen`` and ``goals`` included (lock not applicable, since
  the clone had no locked files beside it).
* ``netsim-top`` failed: the scan plan shared the top's 3,784 flops
  evenly, as the layout's stitching does, and expected 1,261, 1,261 and
  1,262 flops in chains 16 to 18, against 1,260, 1,260 and 1,264. The plan
  now takes flops that an ECO adds to a chain (5c2312f, 2356dd5), and on
  the same build all 20 chains shift, and the cut-chain and lost-reset
  faults are caught. With a count of 2 in place of 3, the plan expects
  1,260, 1,261 and 1,263 and the shift run would fail.
* ``crosstalk-timing``, ``noise-bound`` and ``views-check`` failed, as in
  release 1.2, with the figures below. Every other step and fault passed.

The DEFs of the frozen top and the ECO's top equal those of the first
clone and of a working build byte for byte, and the tile's DEF equals
run 13's. The picture drawn
by ``make picture`` equals release 1.2's.

.. list-table:: Run 14 against release 1.2 and run 13
   :header-rows: 1

   * - figure
     - 1.2 (run 12)
     - run 13
     - run 14
   * - top's own cells, full load and idle (targets 20.0, 5.0 mW)
     - 18.799, 4.511 mW
     - 20.042, 4.771 mW
     - 18.865, 4.512 mW
   * - crosstalk, top with the tile's model, SS setup with neighbours
     - -285.8 ps
     - -337.3 ps
     - -285.8 ps
   * - crosstalk, flat, SS setup with neighbours
     - -371.0 ps
     - -383.9 ps
     - -371.0 ps
   * - crosstalk, top and flat, hold with neighbours, SS and FF
     - -4.4, -12.3 ps
     - passes, -11.2 ps
     - -4.9, -12.3 ps
   * - quiet nets over the margin at the top, SS and FF
     - 1,055 and 980 of 8,525
     - 1,096 and 1,003 of 8,712
     - 1,055 and 980 of 8,531
   * - views check at the tile pins, hold at SS and FF
     - -25.9, -13.9 ps
     - -26.0, -14.7 ps
     - -25.9, -13.9 ps
   * - views check at the tile pins, setup at SS
     - -77.9 ps
     - -31.7 ps
     - -77.9 ps
   * - top setup (SS), hold (FF)
     - +35.7, +6.1 ps
     - +31.4, +9.8 ps
     - +35.3, +6.1 ps
   * - flat timing SS setup, SS hold, FF hold
     - +26.5, +20.8, +6.2 ps
     - +26.2, +20.8, +7.6 ps
     - +26.6, +20.8, +6.2 ps
   * - top's synthesized and placed cells
     - 24,688, 40,642
     - 24,628, 41,577
     - 24,628, 40,654
   * - block power at full load (goal 72.4 mW)
     - 71.168 mW
     - 72.143 mW
     - 70.966 mW
   * - top's cell area
     - 5,214 um2
     - 5,307 um2
     - 5,216 um2
   * - idle and partial load
     - 7.8%, 28.6%
     - 8.1%, 28.9%
     - 7.9%, 28.6%
   * - static drop, top VDD and VSS
     - 1.39%, 1.26%
     - 1.23%, 1.41%
     - 1.39%, 1.26%
   * - block drop at 1.25 times full load
     - 1.96%, 1.83%
     - 1.77%, 2.02%
     - 1.96%, 1.83%
   * - SLVT share, top's SLVT cells
     - 24.1%, 11,300
     - 23.9%, 10,928
     - 24.1%, 11,300
   * - global route overflow at the top
     - 1,064
     - 880
     - 1,064
   * - DRC markers in stock rules, not judged (default draw)
     - 219,690
     - 222,657
     - 219,689

The power breakdown passes::

    PASS placed cells: 40654 against at most 45000
    PASS full load: 18.865 against at most 20.000
    PASS idle: 4.512 against at most 5.000

The top's own cells read 0.066 mW above release 1.2. The twelve new cells
draw 3.4 uW, nearly all in the three settle flops' clock pins. The rest
comes with the patched RTL's workload run: the tile, whose layout is
unchanged, also reads 6.513 mW in its own run against 6.546 mW in release
1.2, as it did in run 13, so the block's full load fell to 70.966 mW.

Every crosstalk, noise and views figure equals release 1.2's, but the hold
at SS with neighbours, -4.9 ps against -4.4 ps, on the same path
(``disp_sptr[54]`` into ``u_dispatch.g_slot[7].fields_q[5]``). Its delays
are the same to 0.1 ps. Sign-off takes the port reference register
nearest the mean clock arrival, and the three new flops moved that choice
from ``u_store_table.g_entry[54].age_q[9]`` (early 394.7 ps at SS) to
``u_counters.g_counter[2].u_counter.value[12]`` (394.2 ps), so every input
budget starts 0.5 ps earlier. The frozen top, timed by sign-off with its
own configuration and by the crosstalk check, still reads -4.4 ps, and
+35.7 ps of setup where the ECO's reads +35.3 ps for the same reason. It
stays listed in ``signoff/pending`` with its cause.

``scan_en`` in shift mode at the top, read with OpenSTA on sign-off's
databases and parasitics of the ECO's top: 3,922 endpoints on
``core_clk``, setup +5,043 ps at SS (a dispatch register's scan enable),
hold +99.1 ps at SS and +39.4 ps at FF. The tile is unchanged since run
13. No ``signoff run --release`` was made.
