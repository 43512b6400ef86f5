Run 12: crosstalk, glitch power, hand-off views and release 1.2
===============================================================

Sign-off times every path without coupling between neighbouring wires,
and since layout K the top's repair runs without the layout tool's
crosstalk cures. This run measures what switching neighbours do to both
levels and to the flat top, bounds the glitches that they can throw onto
quiet nets, counts glitches in the power of the three workloads, and
mends the two gaps of the hand-off views (the ``issue_`` outputs of the
top's Liberty, and the tile's views without derates). The RTL, the
testbench, the die and the tile positions are those of release 1.1.

Crosstalk timing
----------------

Method
~~~~~~

The layout tool's own timer counts neighbours through the coupling term
of its sign-off aim. We use factor 2, which its documentation gives as the
reading of a sign-off timer with coupling (1 counts no neighbour), and
turn every other term of the aim off (fitted terms, port growth, virtual
clocks following the tree), so that the only change against sign-off's
timing is the coupling term. The parasitics are sign-off's own
(OpenROAD's extraction of the routed DEF with the kit's rules, couplings
over 0.1 fF kept as couplings), and the derates, uncertainty and port
budgets are sign-off's, with each level's port reference register taken
from sign-off's effective SDC. With factor 1 the figures equal those
without the aim. Without neighbours the check reads within 4.4 ps of
sign-off on setup and 6.2 ps on hold at every level; the two gaps that
were traced are cells with two inputs on one net, which the layout tool
switches together and OpenSTA does not.

Two properties of the term were found by probing it, and they make its
figures a bound rather than a prediction:

* It follows each net's wire capacitance more than its coupling
  capacitance. The tile's worst setup with neighbours is -359.9 ps with
  the SPEF as extracted, -335.5 ps with every coupling grounded, and
  -21.0 ps with the couplings removed, which takes the wire from 45.5 to
  18.7 pF.
* It reads slower edges where a port delay is written against a
  reference pin than against the clock alone (-359.9 against -248.6 ps
  on the tile's ``cancel_q[1]`` to ``issue_mask[6]``), so the check writes
  every port delay against the clock, shifted by the arrival at
  sign-off's reference register.

Each weak stage on a loaded wire roughly doubles its wire-load delay. On
the tile's worst path the SDFHx1 that drives 28 fF goes from 44 to 99 ps
and an AND5x1 on 8.6 fF from 89 to 150 ps.

Results on layouts J and K
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make crosstalk-timing`` times the tile alone, the top with the tile's
timing model (as sign-off times it, so only the top's own nets couple) and
the flat top with the tile's SPEF in every instance, in both modes, setup
and hold at SS and FF. Layout J (release 1.0, cures on) was built again
from its commit b88d4c7 with release 1.1's tile, which is 1.0's, and
extracted as sign-off extracts.

.. list-table:: Worst slack in ps without and with neighbours, functional mode
   :header-rows: 1

   * - level
     - SS setup, K
     - SS setup, J
     - SS hold, K / J
     - FF hold, K / J
   * - tile (J has K's tile)
     - +4.5 to -248.6
     - same
     - +7.5 to -3.3
     - +6.5 to -1.8
   * - top with the tile's model
     - +14.7 to -235.6
     - +20.3 to -214.9
     - +17.5 to -2.1 / +13.8 to -10.8
     - +7.5 to -11.9 / +6.1 to -6.1
   * - flat
     - +14.7 to -389.0
     - +14.0 to -426.6
     - +17.5 to -2.1 / +13.8 to -10.8
     - +6.9 to -11.9 / +6.1 to -6.1

FF setup stays positive everywhere (flat +177.3 ps on K and +185.7 on J
at the least), and the shift mode's setup keeps at least 646 ps.

.. list-table:: Flat top, SS setup, worst slack by group in ps (without, with neighbours)
   :header-rows: 1

   * - group
     - K
     - J
   * - grant broadcasts
     - +34.6, -389.0
     - +16.0, -426.6
   * - allocation buses
     - +80.1, -297.6
     - +14.0, -306.2
   * - wakeup and cancel fan-out
     - +98.8, -242.2
     - +17.7, -297.4
   * - tile select and tag match
     - +72.5, -237.0
     - +72.5, -240.4
   * - clock-gate enables
     - +55.9, -223.7
     - +32.4, -200.3
   * - ``issue_`` outputs
     - +149.4, -151.9
     - +82.4, -118.8
   * - ``disp_`` inputs
     - +14.7, -112.2
     - +20.3, -2.1
   * - fill bus in
     - +82.6, -72.9
     - +31.2, -105.8
   * - fill bus out
     - +171.4, -49.4
     - +97.6, -108.5
   * - fill bus between the stages
     - +611.3, +340.6
     - +576.7, +386.0
   * - other
     - +65.9, -260.9
     - +30.9, -261.6

Worst paths with neighbours on K: the grant broadcast
``u_tile7/grant_mask[0]`` to ``u_tile4/g_entry[6].u_entry.u_src2.mask[16]``
(+56.2 to -389.0 ps, the chain's driver and first repeater gain 69 and
62 ps); at the top with the model, ``u_dispatch.g_slot[7].fields_q[29]``
to ``u_tile0/alloc0_dest_tag[3]`` (-235.6 ps); in the tile,
``cancel_q[1]`` to ``issue_mask[6]`` (-248.6 ps). Hold fails on the
``disp_`` inputs, -2.1 ps at SS and -11.9 ps at FF on 62 endpoints.

What the cures of layout J bought: the ``issue_`` outputs, the ``disp_``
inputs and hold at the top's inputs read better on J, and nothing else
did. The grant broadcasts, the allocation buses and the fan-out read
worse on J, since its repair left weaker slack without neighbours, and J
fails by more overall.

Fix attempts at the top
~~~~~~~~~~~~~~~~~~~~~~~

Each attempt was built from layout K's synthesis with the ``issue_``
drivers (below) and judged at the global route, with the coupling term
on the global-route estimate, the placed cells and the stage power
estimate (``make stage-power STAGE=5_1_grt``). On the estimate the
coupling term reads some 60 to 90 ps worse than on the extraction.

.. list-table:: Attempts at the global route (SS, top with the tile's model)
   :header-rows: 1

   * - layout
     - change
     - setup without, with neighbours (ps)
     - hold with neighbours (ps)
     - placed cells
     - power estimate (mW)
     - overflow (tracks)
   * - K with issue drivers
     - none
     - -6.1, -498.5
     - -46.3
     - 40,605
     - 15.61
     - 1,064
   * - attempt 1
     - repair and cures under the coupling term, by timing window
     - -92.3, -240.5
     - +11.3
     - 65,710
     - 24.89
     - 263
   * - attempt 2
     - a free track beside every fill-bus, allocation and broadcast net
       (3,946 nets)
     - not timed
     - not timed
     - not counted
     - not run
     - 847,783
   * - attempt 3
     - attempt 1 with area priced at 1.2 (the tool's default)
     - -110.4, -350.5
     - +5.5
     - 62,877
     - 21.85
     - 336

* Attempt 1 cures by timing window, the tool's own cure for the nets that
  its analysis names. It halves the miss but adds 25,100 cells and 9.3 mW
  against the targets of at most 45,000 cells and 20.0 mW, and its repair
  spends 86 ps of slack without neighbours (the root gate's enable), which
  sign-off would fail. The grant broadcasts gain nothing, since their
  chains are kept from repair.
* Attempt 2 gives each bus a free track beside every wire. The fill band
  holds the 553 fill wires at 80% of its M2 tracks (specification,
  Floorplan), so a free track between them needs 160%, and the spine's M4
  and M6 are sized at 55% use; the global route overflows by 847,783
  tracks. Spacing within the held die is not routable.
* Attempt 3 prices area as the tool does by default, to keep the cures
  within the area. It still adds 22,300 cells and 6.2 mW and reads worse
  than attempt 1 with neighbours and without.

None of the three holds release 1.1's targets, so the top keeps layout
K's repair, and the crosstalk miss stays open with its figures.

Fix attempt in the tile
~~~~~~~~~~~~~~~~~~~~~~~

The tile was laid out once more from its synthesis with its repair and
cures under the coupling term (the same settings as attempt 1, with the
aim's layout parts off), routed, put through its ECO, and timed by
sign-off's slack and electrical checks and by the crosstalk check.

.. list-table:: Tile, functional mode, SS setup by group (ps, without and with neighbours)
   :header-rows: 1

   * - group
     - release 1.1 tile
     - tile under the coupling term
   * - tile select and tag match
     - +70.6, -248.6
     - +179.1, +17.4
   * - grant broadcasts
     - +18.8, -149.2
     - -15.8, -40.7
   * - clock-gate enables
     - +50.9, -91.6
     - +74.3, +47.6
   * - ``issue_`` outputs
     - +41.6, -59.5
     - +55.3, -12.3
   * - wakeup and cancel fan-out
     - +13.0, -26.7
     - -10.5, -37.9
   * - allocation buses
     - +4.5, -34.1
     - -21.1, -35.8

Inside the tile the cure works at its cause: the select and tag match
paths keep +17.4 ps with neighbours, for about 1,000 more cells at the
tree (27,997 against 26,999). The repair spent the ports' slack to get
there, though, and sign-off fails the tile: setup -20.7 ps without
neighbours (``alloc1_barrier`` into an entry's barrier, 102 endpoints) and
-15.8 ps on the ``grant_`` outputs, and 70 input ports reach logic with no
buffer (the repair removed 731 buffers at placement and 775 after the
tree). A second attempt put the tile under the coupling term only from its tree
on, so that the placement's repair and its port buffers stay as in
release 1.1. It ended the same way: the select and tag match paths at
-9.4 ps with neighbours, and sign-off failing with -26.7 ps of setup
without neighbours on 524 endpoints, -9.1 ps on the ``grant_`` outputs
and 94 input ports without a buffer, which the repair after the tree
removed. A third attempt kept the port buffers from the repair and ran
the tile's ECO without the coupling term, so that the ECO repairs what
sign-off sees. Electrical checks then pass, but setup misses by 5.0 ps on
8 endpoints (``alloc0_src1_tag[6]`` into a source mask), and the ECO gives
back most of the cure: -91.9 ps with neighbours on the select and tag
match, -84.9 ps on the grant broadcasts. The release therefore keeps
release 1.1's tile.

.. list-table:: Tile attempts, routed, after the ECO
   :header-rows: 1

   * - tile
     - sign-off setup, hold (ps)
     - port buffers
     - worst with neighbours, SS setup (ps)
   * - release 1.1
     - +4.9, +6.7
     - every port
     - -248.6
   * - 1: coupling term from placement
     - -20.7, +1.1
     - 70 inputs without
     - -40.7
   * - 2: coupling term from the tree
     - -26.7, +1.8
     - 94 inputs without
     - -56.8
   * - 3: as 2, port buffers kept, ECO without the term
     - -5.0, +6.7
     - every port
     - -91.9

Quiet nets
~~~~~~~~~~

No tool here reports crosstalk glitches: the layout tool's help lists no
noise report, the kit's NLDM libraries carry no noise tables (its
``report_lib_cell -noise`` gives only the rails), and its glitch mode of
the power profile is for logic glitches. ``make noise-bound`` therefore
bounds every net whose loads include a register data, scan or enable
input, a clock-gate enable or a clock pin, from sign-off's netlists and
SPEFs, against DC noise margins from the kit's own transistor models (an
ngspice transfer curve of the kit's INVx1 in each flavour at the corner's
supply and temperature, margins at the unity-gain points).

.. list-table:: DC noise margins of INVx1, low / high (V)
   :header-rows: 1

   * - corner
     - RVT
     - LVT
     - SLVT
   * - SS, 0.63 V, 100 C
     - 0.259 / 0.248
     - 0.218 / 0.241
     - 0.176 / 0.227
   * - FF, 0.77 V, 0 C
     - 0.302 / 0.329
     - 0.256 / 0.310
     - 0.213 / 0.280

Two bounds are taken. The charge share, VDD times the coupling over the
net's whole capacitance, holds for an undriven victim with every
aggressor stepping at once. The first-order bound sums each aggressor's
share times (tau/tr)(1 - exp(-tr/tau)), with tau the victim driver's
holding resistance plus the wire's largest resistance, times the net's
capacitance, and tr the aggressor driver's fastest edge. The holding
resistance is taken from the Liberty's delay growth with load, which
overstates it. A DC margin is conservative for a glitch shorter than a
gate delay.

On release 1.1's layouts, counting victims, those over the margin under
the charge share and those over it under the first-order bound
(sign-off's FF SPEF equals its SS SPEF, so the corners differ only in
their Liberty and margins):

.. list-table:: Quiet nets over the DC margin
   :header-rows: 1

   * - level
     - victims
     - SS, charge share / first order
     - FF, charge share / first order
   * - tile
     - 6,414
     - 337 / 76
     - 287 / 72
   * - top
     - 8,605
     - 2,137 / 1,087
     - 2,025 / 968

The worst are tile nets from INVx2 and INVx3 into the grant and issue mask
registers, with 12 to 16 fF of coupling against 4 to 7 fF of ground
(``_06399_``: 0.474 V under the first-order bound against the SLVT margin
of 0.213 V at FF), and at the top BUFx3 hold-buffer chains (``net197``,
0.441 V). At SS the first-order failures are 1 clock net, 7 enables, 26
scan and 42 data nets in the tile, and 1 clock net, 32 enables, 345 scan
and 709 data nets at the top; the two clock nets (``clknet_0__03016_`` and
``clknet_0_core_clk``, 0.179 and 0.180 V) lie 3 and 4 mV over the SLVT
margin of 0.176 V. On these nets tau is 90 to 260 ps
against aggressor edges of 6 to 20 ps, so the first-order bound stays near
the charge share: only timing windows, which this bound leaves out, could
clear them. ``make noise-bound`` fails on these nets; it stands in
``signoff/pending``.

Not analyzed: couplings under 0.1 fF (grounded by the extraction),
couplings between the top's wires and the tiles' own wires under them,
glitches that propagate through gates, timing windows of aggressors and
receivers and their logic correlation, supply, substrate and inductive
noise, the TT corner, and the wire beyond a port on the nets that ports
feed.

Glitch power
------------

Sign-off's power check takes its activity from a simulation without cell
delays, so glitches are left out. ``make glitch-power`` dumps the ports of
each workload from the testbench on the RTL (the top's ports, and those of
``u_tile0`` for the tile, as sign-off's tile runs take them), and the
layout tool's power profile replays each dump through the routed netlist
at TT with sign-off's TT parasitics, once without and once with gate
delays (its glitch mode), each followed by a power report over the
bench's steady window, which equals sign-off's. The glitch share is the
difference of the two replays of the same input; the replay without
delays is set beside sign-off's figure, and the check fails if they are
more than 10% apart. The top is linked flat for its replay and only its
own cells are summed, since with the tiles as models the tool moves their
1,336 outputs at random (idle then read 87% high). Each dump runs from
reset, and the window's power is the difference of two replays, to the
window's start and to its end, since a dump that starts in the window
starts its registers in random states.

On release 1.1's layouts (the tile is the same in 1.2):

.. list-table:: Power in mW at TT over the steady window
   :header-rows: 1

   * - level
     - workload
     - sign-off
     - replay without delays
     - with glitches
     - glitch share
   * - tile
     - full load
     - 6.546
     - 6.542
     - 6.766
     - +3.43%
   * - tile
     - idle
     - 0.135
     - 0.126
     - 0.126
     - 0
   * - tile
     - partial
     - 5.396
     - 5.392
     - 5.530
     - +2.57%
   * - top's own cells
     - full load
     - 18.444
     - 18.417
     - 18.490
     - +0.40%
   * - top's own cells
     - idle
     - 4.492
     - 4.421
     - 4.426
     - +0.11%
   * - top's own cells
     - partial
     - 8.773
     - 8.719
     - 8.765
     - +0.53%

The block, with every tile at the tile's figure as ``make power-ratios``
counts it, takes 72.617 mW at full load with glitches against sign-off's
70.813 mW, 1.025 times, inside the 1.25 times that the static-drop limit
assumes, so the drop was not run again. With glitches idle is 7.5% and
partial load 28.3% of full load. The top's glitch replays play about half
of their clock edges with delays (the mode's limit is 4,096 edges of
both clocks) and the tool scales the rest. The idle tile reads 6% below
sign-off, all of it leakage (0.114 against 0.122 mW), which we take to be
the random start of the payload flops that have no reset. Replayed flat,
the six empty tiles of the partial run draw 0.40 mW each rather than an
idle tile's 0.126 mW, which would put partial load at 30.9%, still inside
40%.

On release 1.2 (``make signoff`` at b693ef5) the tile's figures are the
same, and the top's own cells take 18.799 mW at full load (18.866 mW with
glitches, +0.41%), 4.511 mW at idle (4.446, +0.11%) and 8.789 mW at
partial load (8.775, +0.37%). The block takes 72.993 mW at full load with
glitches, 1.026 times sign-off's 71.168 mW; idle is 7.5% and partial load
28.2% of full load with glitches (30.8% with every tile as it ran in the
top's replay). Every target holds.

Hand-off views
--------------

The ``issue_`` outputs
~~~~~~~~~~~~~~~~~~~~~~

On layout K the top's Liberty read up to 6.3 ps (FF) and 5.6 ps (SS) from
flat timing at the ``issue_`` outputs, against the views check's 5 ps:
on both failing ports the tile's BUFx2 port buffer drove about 25 fF of the
top's M7 wire, 90 um and more, to a small repeater (run 11). The tile's
timing view can only take that wire as a lumped load, where flat timing
sees a resistive tree. The top's layout now puts a BUFx4 beside each of
the 936 tile ``issue_`` pins, after the tree and before the repair, kept
from later repairs, so that the tile's buffer drives a short stub and the
top's own buffer the wire (``flow/duckweed_rs/issue_drivers.tcl``). At the
global route this cost nothing: 40,605 placed cells against K's 40,545,
and a power estimate of 15.61 mW against 16.08. The same change lifts the
``issue_`` outputs with neighbours from -191.4 to -136.9 ps (top with the
tile's model, SS, on the routed layout).

The tile's views
~~~~~~~~~~~~~~~~

The tile's Liberty is now written from OpenROAD's extraction of the
routed tile, the SPEF that is handed on and that sign-off uses, in place
of the layout flow's own. We compared ``write_timing_model`` with and
without the SDC's derates in one session of the tile at SS:

* OpenROAD's model leaves derates out: the two files are equal byte for
  byte, although the session applied them (clock latency 170.6 to
  217.5 ps against 179.6 to 207.1 ps).
* The layout tool's model keeps them in its checks alone: the setup of
  ``bcast_tag[0]`` goes from 413.1 to 452.1 ps and its hold from 11.8 to
  31.5 ps, the minimum period from 898.6 to 962.2 ps. Its delay and clock
  tree arcs stay underated (``issue_age[0]`` 311.5 and 292.7 ps), and a
  timer at the top derates them with the top's own SDC (``grant_tag[0]``
  288.9 to 302.6 ps late, 267.4 to 253.3 ps early), which is what flat
  timing does.

So the handed tile Liberty is the layout tool's model with the derates
kept, and the top's own Liberty, which is written without derates, reads
a second, underated copy of it. The tile's LEF and the views that the
top's layout flow reads are unchanged. With the new views as the macro,
sign-off's timing of release 1.1's top is unchanged (SS setup +19.1 ps, FF
hold +7.5 ps), since its worst paths lie in the top's own logic; the worst
path through a tile pin at SS moves from +22.4 to +7.1 ps, against
+14.6 ps flat.

The views check now also compares the tile's view inside the top with
flat timing at every tile pin (6,544 pins, functional mode, SS and FF):
the top with the tile's Liberty in OpenROAD against flat timing of both
netlists with their handed SPEFs, with one port reference rule and
without reconvergence credit on either side (with it, flat pin slacks
read up to 49 ps better), within 5 ps. Its fault puts the underated tile
model in place of the handed one and must fail on setup read better than
flat by over 5 ps (it does: 5,496 pins, +41.9 ps at
``u_tile4/flush_age[1]``).

.. list-table:: Views check on release 1.1's layouts ("view" minus flat, ps)
   :header-rows: 1

   * - comparison (bound)
     - release 1.1 views
     - new tile views
   * - views against sign-off (2 ps)
     - pass, 0.0
     - pass, 0.0
   * - top's Liberty against flat (5 ps)
     - fail: SS ``issue_uop[223]`` -12.5, FF ``issue_src1_tag[41]`` +5.3
       (with the tile Liberty from the flow's extraction on both sides)
     - fail: SS ``issue_age[56]`` -5.6, FF ``issue_src1_tag[41]`` +6.4,
       every other port within 3.0
   * - tile pins, SS (5 ps)
     - fail: setup up to +37.3 (5,468 pins), hold up to +40.4 (5,966 pins)
     - fail: hold down to -26.2 (1,927 pins), +9.9 (63 pins), setup -94.4
       on ``free_count[4]`` (709 pins)
   * - tile pins, FF (5 ps)
     - fail: setup +23.7, hold +24.5
     - fail: hold down to -14.4 (473 pins), setup -51.1 on
       ``free_count[4]``

With the derates in place, the tile-pin comparison still fails, and by the
same amounts when both sides are timed without derates, so what is left
has other causes:

* The layout tool's timer, which writes the view, reads some of the
  tile's cells differently from OpenSTA: the fall hold of
  ``bcast_mask[207]`` is +2.65 ps in the layout tool and -21.9 ps in
  OpenSTA for the tile alone, one AO32x1 being 45 ps in one and 67 ps in
  the other. OpenROAD's own model agrees with its own checks to a median
  of 0.9 ps, but it has no derates and outliers of 24 ps. No view that the
  layout tool writes closes this, and OpenROAD's leaves out the derates.
* ``free_count[5]`` is tied low in the tile, which the view cannot say:
  flat timing sees the constant in the top's credit adder and the view
  does not, so a path through one inverter reads as live (the -94.4 ps).
  A case analysis of 0 on ``u_tile*/free_count[5]`` in the top's SDC would
  be the cure; it changes the top's constraints, and so its layout, and is
  left for the next layout.
* The ``issue_`` outputs, which the issue drivers address.

A path from a tile back into the same tile reads 11.2 ps pessimistic with
the view at SS (``u_tile0`` ``grant_tag[0]`` to ``bcast_tag[0]``), since a
Liberty model cannot hold the credit of the tile's own clock tree; the
check does not measure that. The top's own Liberty, written without
derates as before, has the gap that the tile's had, and the check cannot
see it, since it compares without derates.

On release 1.2 the ``issue_`` drivers close the top's Liberty against
flat timing: every port within 3.5 ps at SS (``issue_src2_tag[53]``),
3.2 ps at TT and 2.4 ps at FF, against 6.3 ps on layout K. The tile pins
miss as on release 1.1's layouts (see Verdicts below), for the causes
above.

Release 1.2
-----------

One ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` of a clean
clone at b693ef5 into an empty build folder built both layouts (the
tile's is release 1.1's, the top's is layout K with the issue drivers;
its DEF equals the experiment's byte for byte) and ran every step.

.. list-table:: Release 1.2 against 1.1
   :header-rows: 1

   * - figure
     - 1.1 (run 11)
     - 1.2 (run 12)
   * - top setup (SS), hold (FF)
     - +19.1, +7.5 ps
     - +35.7, +6.1 ps
   * - flat timing SS setup, SS hold, FF hold
     - +17.3, +18.8, +7.6 ps
     - +26.5, +20.8, +6.2 ps
   * - top's placed cells
     - 40,596
     - 40,642
   * - top's own cells, full load and idle
     - 18.444, 4.492 mW
     - 18.799, 4.511 mW
   * - block power at full load
     - 70.813 mW
     - 71.168 mW
   * - top's cell area
     - 5,228 um2
     - 5,214 um2
   * - idle and partial load
     - 7.9%, 28.8%
     - 7.8%, 28.6%
   * - static drop, top VDD and VSS
     - 1.65%, 1.36%
     - 1.39%, 1.26%
   * - block drop at 1.25 times full load
     - 2.29%, 1.95%
     - 1.96%, 1.83%
   * - SLVT share, top's SLVT cells
     - 24.6%, 12,525
     - 24.1%, 11,300
   * - top's register clock arrivals at SS, tile clock pins
     - 404 to 439 ps, 11.4 ps spread
     - 408 to 442 ps, 10.7 ps spread
   * - DRC markers in stock rules, not judged (default draw)
     - 217,859 in 18 rules
     - 219,690 in 18 rules

.. list-table:: Crosstalk timing, worst slack with neighbours (ps; without neighbours in brackets)
   :header-rows: 1

   * - check
     - J (1.0)
     - K (1.1)
     - 1.2
   * - tile, SS setup
     - -248.6 (+4.5)
     - -248.6 (+4.5)
     - -248.6 (+4.5)
   * - top with the tile's model, SS setup
     - -214.9 (+20.3)
     - -235.6 (+14.7)
     - -285.8 (+31.2)
   * - flat, SS setup
     - -426.6 (+14.0)
     - -389.0 (+14.7)
     - -371.0 (+31.2)
   * - flat, SS hold
     - -10.8 (+13.8)
     - -2.1 (+17.5)
     - -4.4 (+20.1)
   * - flat, FF hold
     - -6.1 (+6.1)
     - -11.9 (+6.9)
     - -12.3 (+6.1)

.. list-table:: Release 1.2, flat top, SS setup by group (ps, without and with neighbours)
   :header-rows: 1

   * - group
     - without
     - with
   * - grant broadcasts
     - +46.1
     - -371.0
   * - allocation buses
     - +58.7
     - -319.1
   * - wakeup and cancel fan-out
     - +69.1
     - -306.4
   * - tile select and tag match
     - +72.4
     - -245.1
   * - clock-gate enables
     - +73.2
     - -215.7
   * - ``issue_`` outputs
     - +124.3
     - -138.8
   * - ``disp_`` inputs
     - +31.2
     - -63.4
   * - fill bus in
     - +80.0
     - -83.7
   * - fill bus out
     - +167.3
     - -76.8
   * - fill bus between the stages
     - +635.0
     - +376.4
   * - other
     - +44.1
     - -325.0

Hold with neighbours misses at the ``disp_`` inputs (-4.4 ps at SS,
-12.3 ps at FF on 22 endpoints, ``disp_sptr[54]`` into
``u_dispatch.g_slot[7].fields_q[5]``), at the scan inputs (-10.9 ps at FF)
and on a wakeup lane (-6.5 ps at FF); shift-mode setup keeps hundreds of
ps. The quiet-net bound on release 1.2 counts 1,055 of the top's 8,525
victim nets over the margin at SS (980 at FF; 25 enables, 350 scan and 680
data nets, no clock net) and the tile's 76 and 72, as on release 1.1.

Verdicts
~~~~~~~~

``make signoff`` ran every step in about 12,400 s and ended with three
failed steps: ``crosstalk-timing``, ``noise-bound`` and ``views-check``.

* ``SIGNOFF PASS rs_tile`` (26 passed; lock not applicable, since the clean
  clone had no locked files beside it) and ``SIGNOFF PASS duckweed_rs`` (28
  passed, likewise). Every other own script and every fault passed: scan
  shift through all 20 chains and reset from unknown at both levels, flat
  timing and its fault, the crosstalk check's fault, the noise bound's
  fault, power ratios, glitch power and its faults, the power breakdown
  (40,642 placed cells, 18.799 and 4.511 mW against 45,000, 20.0 and
  5.0), the SLVT share, the clock-tree reports and the check faults.
* ``views-check`` at b693ef5 passed its comparison with sign-off (every
  level and mode within 0.0 ps) and failed the top's Liberty against flat
  timing on 40 ``issue_`` port checks at SS by 5.0 to 7.0 ps: that
  revision still timed the flat side with the layout flow's tile SPEF,
  while the tile's Liberty had been written from the handed SPEF. The
  check at a3c8d39 times both sides from the handed SPEFs and adds the
  tile pins; run on the same build it gave: views against sign-off pass (0.0 ps at both levels), the top's Liberty within 3.5 ps of flat timing at every port (``issue_`` outputs 3.5 ps at SS, 3.2 ps at TT, 2.4 ps at FF), and the tile pins fail (hold -25.9 ps at SS on 1,901 pins and +10.1 ps on 72, -13.9 ps at FF on 488 and +6.4 ps on 8; setup -77.9 ps at SS on ``u_tile7/free_count[4]``, 703 pins, and -37.7 ps at FF); the check took 1,121 s, and its two faults passed.
* ``signoff run --release`` on a clean checkout under the project folder,
  with the release build's layouts: ``SIGNOFF PASS rs_tile`` with 28
  passed at b693ef5 (2,415 s). The top's first release run at 6f253d3
  failed ``levels`` and ``record`` (power_mw 18.799 against 71.168),
  because its build held no report of the tile's own sign-off, so neither
  the tile's GDS was judged nor the tiles' power counted; with the tile's
  report of the same build beside it, ``SIGNOFF PASS duckweed_rs`` with 30
  passed (2,883 s). Both release runs were made before
  ``signoff/pending`` took the three own rows.
