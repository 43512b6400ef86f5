Run 11: the top's repair cells, their causes, and release 1.1
==============================================================

Release 1.0.1 signed off layout J with 59,731 placed cells at the top
against 24,688 synthesized, and 55% of the top's full-load power in
timing and slew repair (run 10). This run finds what the flow inserted,
where and why, before any change, and then takes the cost out at its
causes without changing the function, the cycle timing or the outline.

Where the inserted cells come from
----------------------------------

The census counts every cell that the flow inserted in layout J by what it
serves, by the repair that inserted it (from its name prefix: slew and
capacitance, wire length, setup rebuffering, restructured logic, hold,
port buffer), by the first stage database that holds it, and by its
size, threshold flavour and the routed length of the net that it drives
(``flow/repair_census.tcl`` and ``scripts/repair_census.py`` on the
routed and the stage databases of run 09's build, with the class table
of ``flow/cell_classes.tcl``).

.. list-table:: Inserted cells of layout J by group
   :header-rows: 1

   * - group
     - cells
     - repairs
     - first held at the global route
     - median net, cells a tree
   * - allocation buses and dispatch
     - 12,667
     - setup 5,966, slew 3,454, restructured 2,913, length 334
     - 6,665
     - 29.9 um, 4.5
   * - fill bus
     - 5,595
     - slew 2,691, setup 2,213, port 456, length 235
     - 2,989
     - 30.4 um, 3.7
   * - issue outputs
     - 5,337
     - setup 3,493, slew 1,148, port 355, length 341
     - 1,429
     - 25.0 um, 5.7
   * - hold buffers
     - 3,863
     - hold
     - 1,312
     - 0.7 um, 2.6
   * - wakeup and cancel fan-out
     - 2,437
     - setup 1,052, slew 883
     - 1,703
     - 34.6 um, 8.5
   * - ``disp_`` inputs
     - 1,079
     - port 489, setup 362, slew 120
     - 153
     - 14.0 um, 1.7
   * - clock tree
     - 566
     - tree
     - (tree step)
     - 

The largest single step is the repair at the global route. Its log in
run 09's build (excerpt in ``tools/logs/``) counts 2,777 nets that meet
their limits with too little margin for routing, 8,038 long wires and
13,326 nets into or over a tile that are given sharper edges, and
18,314 buffers inserted in 14,721 nets; setup repair then took out 11,157 buffers and put in 1,937. The
13,326 nets are the router's crosstalk cures: every net that runs into a
tile or over one gets edges sharper than any slew limit asks for, so
that a switching neighbour cannot move it. Neither the specification
nor sign-off asks for crosstalk margins (sign-off times without
coupling), and the same cure had already put 1,964 long-wire and 135
sharper-edge repairs into the placement.

By group:

* Allocation buses. The dispatch register and the steering crossbar sit
  at the spine centre and drive about 1,500 allocation pins of the
  eight tiles, 20 to 130 um away along the spine. The tile takes the
  payload as late as 810 ps into the cycle, so these nets have slack;
  the cells are chains of BUFx2 and BUFx3 (8,800 of 12,667), 2,816
  trees of 4.5 cells, one about every 25 um, on M2 to M7 in near equal
  shares. Half of them first appear at the global route, where the
  crosstalk cure put in 3,410 as slew repairs.
* Fill bus. The plan puts stage 1 in the west part of the spine and
  stage 2 in the east part. Placement put both stages at 160 to 240 um
  of the 265 um die, so each ``fill_in_data`` bit runs about 190 um from
  its west pin to stage 1 against the 530 ps input budget. Bit 229, for
  example, has eleven buffers (BUFx3 to BUFx12f) 12 to 37 um apart. The
  wires run 36% on M2, 29% on M4 and 14% on M6; the band's M2 carries
  them only in part, and not between the stages.
* Issue outputs. Each bit runs from the tile's pin at the spine to the
  south edge, over the south tiles on M7 (44% of the wire), 120 um for
  a south tile and 280 um for a north one. 936 chains of 5.7 one-load
  buffers, mostly BUFx2; 2,570 were put in by timing-driven placement
  and 1,103 by the crosstalk cure.
* ``disp_`` inputs. The north pins over the middle columns reach the
  dispatch register through the north channels with a port buffer each
  and short chains (1.7 cells a tree); the cost on these ports is hold.
* Hold buffers. 3,863 RVT BUFx2 and BUFx4, 2,354 from the repair after
  the tree, 1,312 at the global route and 197 in the ECO, in chains of
  up to 7 on nets under 1 um. Their trees start at input ports: 1,287 at
  ``disp_uop``, 600 at the ``disp_`` tags, 329 at ``wake_tag`` and 181 at
  ``stq_``. These ports have a least input delay of 0, and their
  registers sit late on the ungated branch (443 to 475 ps of insertion
  against the mean), so the early data path must make up the clock's
  late derate, the 8 ps hold uncertainty and the repair's 5 ps margin.

Three attempts, judged at the global route
-------------------------------------------

Each attempt ran the top's flow from the floorplan with the tile of run
09 unchanged, and was judged at the global route by the repair census,
the placed cells and ``make stage-power`` (typical corner, default
activity, placement wires; it compares layouts and is no sign-off
figure).

* K: the crosstalk cures turned off in the top's repair settings (under
  ``tools/``, see ``tools/README.rst``). Every remaining repair is asked for
  by a slew, capacitance, setup or hold limit. The placement repair then
  found 45 slew violations and no long wire, and the repair at the global
  route put in 366 buffers instead of 18,314. With the cures off, the
  repair buffers the grant nets with inverter pairs as well as buffers,
  so the grant-chain step now takes out both before it builds its chains.
* K with the fill stages fenced: stage 1 with its gates at the west end of
  the spine (14 um wide) and stage 2 at the east end, as the plan first
  placed them, and area priced at 3 in place of 20. The port paths become
  short, and the hold repair after the tree padded every ``fill_in`` bit
  (3,633 hold buffers against 1,764 in K, the worst end at
  ``u_fill_bus.g_group[3].west_q[66]``). The fill bus itself took 2,878
  cells against 2,082, since the run between the stages still needs
  repeaters for slew on M2 (46 ohm a um). Dropped.
* K with area priced at 3 and the repair allowed to spend slack on area
  and power, without fences: 1.2% more cells, 2% less estimated
  power, and the global route ended at -27 ps on the grant broadcasts
  against -8 ps in K. Dropped, since it trades the flat margin for little.

.. list-table:: The top at the global route
   :header-rows: 1

   * - layout
     - placed cells
     - estimated power (mW)
     - worst setup (ps)
     - hold buffers
     - overflow after repair
   * - J (release 1.0)
     - 59,824
     - 20.32
     - -22.4
     - 3,666
     - 343 tracks on 284 edges
   * - K
     - 40,545
     - 16.08
     - -8.2
     - 3,309
     - 906 tracks on 896 edges
   * - K, fill stages fenced
     - 43,927
     - 16.95
     - -7.0
     - 5,312
     - 549 tracks on 536 edges
   * - K, area at 3, slack spent
     - 41,794
     - 15.74
     - -27.3
     - 4,232
     - 667 tracks on 660 edges

Every overflowing gcell edge still had free tracks, and K's detailed
route and ECO ended with no router violation. K went on to routing, its
ECO and sign-off's timing (``--only slack,electrical``): both pass.

By group, K keeps 5,613 cells on the allocation buses (chains of 3.0
cells, median net 34 um), 2,082 on the fill bus (1.9 cells a bit,
median net 60 um, still 36% of the wire on M2 and 34% on M4), 1,772 on
the issue outputs (1.9 a bit, median net 74 um, 54% on M7), 3,360 hold
buffers, and a clock tree of 379 buffers against 566. Stage 1 and
stage 2 of the fill bus still sit side by side in the east half, and the
specification now says so.

The top's power by class, before and after
-------------------------------------------

From ``make power-breakdown`` on sign-off's own power runs of each
layout: J from run 10, K from this run. A wire's switching power counts at
the cell that drives it, so where a repeater went, its wire's power moved
to the cell before it (synthesized logic and output port buffers gained).

.. list-table::
   :header-rows: 1

   * - class
     - cells J
     - cells K
     - full load J (mW)
     - full load K (mW)
     - idle J (mW)
     - idle K (mW)
   * - timing and slew repair, top logic
     - 14,466
     - 4,824
     - 7.893
     - 3.983
     - 0.503
     - 0.178
   * - timing and slew repair, fill bus
     - 4,634
     - 1,444
     - 2.970
     - 1.181
     - 1.815
     - 0.719
   * - timing and slew repair, tile outputs
     - 4,593
     - 925
     - 2.599
     - 0.658
     - 0.060
     - 0.002
   * - timing and slew repair, other inputs and scan
     - 1,375
     - 408
     - 0.144
     - 0.050
     - 0.008
     - 0.043
   * - synthesized logic
     - 20,792
     - 20,581
     - 3.961
     - 5.205
     - 1.516
     - 1.562
   * - clock tree
     - 566
     - 379
     - 2.587
     - 2.250
     - 1.374
     - 1.154
   * - grant chains
     - 1,320
     - 1,312
     - 1.798
     - 1.713
     - 0.107
     - 0.107
   * - output port buffers
     - 2,077
     - 1,588
     - 0.982
     - 1.602
     - 0.260
     - 0.374
   * - hold buffers
     - 3,863
     - 3,360
     - 0.926
     - 0.715
     - 0.215
     - 0.134
   * - restructured logic
     - 5,204
     - 4,878
     - 0.495
     - 0.746
     - 0.099
     - 0.080
   * - input port buffers
     - 841
     - 897
     - 0.273
     - 0.340
     - 0.106
     - 0.139
   * - top cells (placed, no fill, decap, taps or tiles)
     - 59,731
     - 40,596
     - 24.628
     - 18.444
     - 6.063
     - 4.492

By unit, the dispatch register and steering went from 9.018 to 6.960 mW
at full load, the fill bus from 4.789 to 3.183 (2.929 to 1.942 at idle),
the tile outputs to ``issue_`` from 3.183 to 1.732, the wakeup and cancel
fan-out from 3.544 to 3.094, and the clock tree from 2.590 to 2.252 (1.375
to 1.154 at idle); the table by unit is in the integration notes (Power).

Release 1.1
-----------

One ``make signoff`` of a clean checkout at commit 91b3342, into an empty
build folder with ``SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``, built both
layouts and ended with ``failed steps: none`` after 10,729 s (2 h 59 min,
with other runs beside it). The tile's layout came out as release 1.0's,
with the same figures in ``runs/signoff.csv``, and the top's routed DEF
after the ECO is byte for byte the one that the experiment built (md5
8432644d), so every layout figure above is the release's. The record was
committed as 8c59a53; it changes only the top's rows: cell area 7,062.06
to 5,228.23 um2, block power 76.997 to 70.813 mW, setup slack +20.8 to
+19.1 ps, hold slack +6.1 to +7.5 ps and wire length 1.233 to 1.125 m.

Sign-off in that run::

  SIGNOFF PASS rs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS duckweed_rs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  goals        7 of 7 items passed, 0 s
  PASS  drc          3 of 3 items passed, 4061 s
          note: 217859 markers lie in 18 rules that stock blocks break too, and are not judged

The top's worst setup is +19.1 ps at SS and its worst hold +7.5 ps at FF
(function mode at FF: hold +7.5 ps; at TT +13.6; at SS +17.6). The
release runs (``signoff run --release``), each on a clean checkout with
the release build's layouts copied in, the tile's at 124ddac and the
top's at 8c59a53::

  SIGNOFF PASS rs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS duckweed_rs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their record checks passed (19 of 19 figures of the tile, 20 of 20 of the
top, within 2% of ``runs/signoff.csv``), and the top's deck run again
found no judged marker and 217,859 not judged in 18 rules. Two more
draws of the deck's windows on the release layout (``signoff run --only
drc --seed 2`` and ``--seed 3``, each on its own folder, at 8c59a53)
passed as well: no judged marker, and 227,981 markers in 15 and 218,464
in 16 rules that stock blocks break too.

The project's own checks in the same ``make signoff``:

* flat timing across the hierarchy: SS setup +17.3 ps, SS hold +18.8 ps,
  FF hold +7.6 ps, FF setup +240.3 ps; its fault (a hold buffer taken
  out) fails at -8.5 ps;
* scan shift through all 20 chains and reset from unknown at both levels
  pass, and each of their faults fails;
* power: idle 7.9% and partial load 28.8% of 70.813 mW; static drop at
  the top 1.65% VDD and 1.36% VSS, in the tile 0.18% and 0.20%;
* power breakdown: ``PASS placed cells: 40596 against at most 45000``,
  ``PASS full load: 18.444 against at most 20.000``, ``PASS idle: 4.492
  against at most 5.000``;
* SLVT 24.6% of 259,916 cells; the top's 12,525 SLVT cells against 20,190
  in 1.0;
* the clock tree at SS: the top's 3,781 registers at 404 to 439 ps, the
  eight tile clock pins at 201 to 212 ps.

``make views`` and ``make views-check`` ran afterwards on a copy of the
release build. The views at both levels equal sign-off's worst setup and
hold in both modes (tile +4.9 and +6.7 ps, top +19.1 and +7.5 ps). The
second part of the check, the top's Liberty against flat timing port by
port, fails::

  FAIL SS issue_age[56] setup: 318.6 ps from the view, 324.1 ps flat
  FAIL FF issue_src1_tag[41] setup: 413.4 ps from the view, 407.1 ps flat
  timing view against flat timing, within 5 ps: FAIL

Every other port group is within 2.9 ps. On layout J the largest
difference was 3.7 ps. The two worst ports were traced in both timers: on each, the tile's
output buffer (a BUFx2 inside ``u_tile5``) drives about 25 fF of the top's
wire to a small repeater, 44 to 46 ps of wire delay away, and the slew at
the far end is 150 ps at FF and 210 ps at SS. Flat timing computes that
wire with the tile's driver on one RC tree; the top's Liberty joins the
tile's Liberty, which gives delay and slew at the tile's pin for a lumped
load, to the top's wire, and the two differ there by 5 to 6 ps. The paths were reported with the check's own
timing setup, one port at a time, from the views folder of the release
build. The check stays as it is and the miss is listed in the README.

Targets and what is held
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (runs 09, 10)
     - 1.1 (this run)
     - bound
   * - top placed cells
     - 59,731
     - 40,596
     - at most 45,000
   * - top's own cells, full load
     - 24.628 mW
     - 18.444 mW
     - at most 20.0 mW
   * - top's own cells, idle
     - 6.063 mW
     - 4.492 mW
     - at most 5.0 mW
   * - block power at full load (``power_mw``)
     - 76.997 mW
     - 70.813 mW
     - at most 72.4 mW
   * - top's ``cell_area_um2``
     - 7,062 um2
     - 5,228 um2
     - at most 7,062 um2
   * - flat timing, SS setup and FF hold
     - +3.5 ps, +5.7 ps
     - +17.3 ps, +7.6 ps
     - at least +3.5 and +5.7 ps
   * - idle and partial load, of full load
     - 9.3%, 30.2%
     - 7.9%, 28.8%
     - at most 15% and 40%
   * - SLVT share of the block; SLVT cells at the top
     - 25.6%; 20,190
     - 24.6%; 12,525
     - at most 35%; at most 20,190
   * - static drop, block at 1.25 times full load (VDD, VSS)
     - 1.92%, 2.13%
     - 2.29%, 1.95%
     - at most 3%
   * - die, tile positions, channels, pin edges, layers
     - 
     - unchanged
     - unchanged

The die, the tile positions, the pins and the layers come from the same
floorplan and pin scripts as in 1.0, and the pin count by edge and layer
of the routed top is the same (integration notes, Pins). The RTL and
``tb/`` are unchanged since 1.0; sign-off's lock check compares ``tb/``
with its locked copy and passes.
