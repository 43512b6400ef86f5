Releases
========

Each release of the block is listed here with the commit it was made
from, the run its figures come from, the verdicts of sign-off at both
levels and what it left open. The layouts of a release are those that
``make signoff`` builds from its commit, so a release can be rebuilt from
the commit alone.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - figures
     - ``rs_tile``
     - ``duckweed_rs``
   * - 1.0
     - layouts and sign-off b88d4c7, sign-off record a1e35d4, documents
       dd6976e
     - run 09
     - SIGNOFF PASS, 27 passed (release run 28 passed, at b88d4c7)
     - SIGNOFF PASS, 29 passed (release run 30 passed, at a1e35d4)
   * - 1.0.1
     - 7fd79c5 (layouts of b88d4c7, unchanged)
     - runs 09 and 10
     - SIGNOFF PASS, release run 28 passed
     - SIGNOFF PASS, release run 30 passed
   * - 1.1
     - a4b9e88 (layouts 91b3342, sign-off record 8c59a53)
     - run 11
     - SIGNOFF PASS, 27 passed (release run 28 passed)
     - SIGNOFF PASS, 29 passed (release run 30 passed)
   * - 1.2
     - 6843227 (layouts b693ef5, sign-off record 6f253d3)
     - run 12
     - SIGNOFF PASS, 26 passed (release run 28 passed)
     - SIGNOFF PASS, 28 passed (release run 30 passed)

Release 1.0
-----------

The first release of the full design. One ``make signoff`` of a clean
checkout at b88d4c7 into an empty build folder built both layouts (the
top's layout J after its ECO) and ended with no failed step. Its sign-off
record was committed as a1e35d4, and ``signoff run --release`` passed at
both levels on the same checkout. The commits after a1e35d4 up to dd6976e
change only documents and run records.

Figures of the release: tile setup +4.9 ps at SS and hold +6.7 ps at FF;
top setup +20.8 ps and hold +6.1 ps; flat timing across the hierarchy
+3.5 ps setup at SS and +5.7 ps hold at FF; idle 9.3% and partial load
30.2% of 76.997 mW; static drop 1.35% and 1.50% at the top, 0.18% and
0.20% in the tile; SLVT 25.6% of cells.

Left open in 1.0:

* the tile's mutant survivor 91, not taken up, and the top's survivors 94
  and 101, listed without an effect at the ports;
* flat setup margin at SS of +3.5 ps on the grant broadcasts from
  ``u_tile7`` to ``u_tile0``;
* tile timing views handed on without derates, and the tile Liberty
  written from the layout flow's own extraction;
* the checks that sign-off leaves out or does not judge, as listed in the
  README under Open items.

Release 1.0.1
-------------

A release of tests, check scripts and documents on the layouts of 1.0. The
RTL and every layout script are unchanged, so the layouts and their
sign-off figures are run 09's. Its release runs were made on a clean
checkout of 7fd79c5, with the build's layouts from run 09, and gave the
same figures: tile setup +4.9 ps and hold +6.7 ps, top setup +20.8 ps and
hold +6.1 ps, 0 judged DRC markers at either level. A ``make signoff`` of
a clean checkout of the same commit, with run 09's layouts found up to
date, ended with no failed step.

What changed:

* the testbench's cancel run checks unused sources, tags given again and
  entries written again around a missing load, cycle by cycle at
  ``issue_``; the tile's survivor 91 stays, with the argument in run 10
  that it has no effect at the ports;
* two rules for rename in the interface (review finding W2);
* the top's power at full load and idle by cell class and by unit
  (``make power-breakdown``, in the integration notes under Power);
* ``make signoff`` runs its six power and drop runs three at a time;
* the README lists what is open, and this record lists the releases.

Left open in 1.0.1: survivors 91, 94 and 101; no detection of a breach of
the rename rules; flat setup margin at SS of +3.5 ps (``u_tile7`` to
``u_tile0``) and +4.6 ps (``u_dispatch`` to ``u_tile4``); tile views
without derates and the tile Liberty from the layout flow's extraction;
and the checks that sign-off leaves out or does not judge, as listed in
the README under Open items.

Release 1.1
-----------

The top's layout K (run 11), which takes out most of the top's timing and
slew repair: the layout flow's crosstalk cures are turned off in the top's
repair, since neither the specification nor sign-off asks for crosstalk
margins, and the grant chains are built after the repair's buffers and
inverter pairs are taken out. The RTL, the testbench, the tile's layout,
the die, the tile positions, the pins and the layers are those of 1.0.
One ``make signoff`` of a clean checkout at 91b3342 into an empty build
folder, with ``--record``, built both layouts and ended with no failed
step; its record is 8c59a53, which changes only the top's rows.
``signoff run --release`` passed at both levels on clean checkouts of
124ddac (the tile) and 8c59a53 (the top), with that build's layouts.

Figures of the release, against 1.0: the top's placed cells 40,596
(59,731); the top's own cells 18.444 mW at full load (24.628) and
4.492 mW at idle (6.063); block power 70.813 mW (76.997); the top's cell
area 5,228 um2 (7,062); top setup +19.1 ps (+20.8) and hold +7.5 ps
(+6.1); the tile unchanged at +4.9 ps setup and +6.7 ps hold; flat timing
+17.3 ps setup at SS (+3.5) and +7.6 ps hold at FF (+5.7); idle 7.9% and
partial load 28.8% of full load; static drop 1.65% and 1.36% at the top,
1.83% and 1.56% for the block (2.29% and 1.95% at 1.25 times); SLVT
24.6% of cells, 12,525 at the top (20,190).

Left open in 1.1: the top's Liberty against flat timing misses the views
check's 5 ps at the ``issue_`` outputs (6.3 ps at FF, 5.6 ps at SS); survivors 91, 94 and
101; no detection of a breach of the rename rules; tile views without
derates and the tile Liberty from the layout flow's extraction; and the
checks that sign-off leaves out or does not judge, as listed in the README
under Open items. The flat setup margin of 1.0 (+3.5 ps) is no longer
open.

Release 1.2
-----------

Release 1.1 with crosstalk, glitch power and hand-off views measured
(run 12). The top's layout is layout K with a BUFx4 beside each of the
936 tile ``issue_`` pins, so that the tile's port buffer no longer drives
the M7 wire to the south edge; the tile's views are written from the
handed SPEF's extraction with the derates in their checks; and
``make signoff`` now also runs the crosstalk timing, the quiet-net noise
bound, glitch power and the views check, each with its fault. The RTL, the
testbench, the tile's layout, the die, the tile positions, the pins and
the layers are those of 1.1. One ``make signoff`` of a clean checkout at
b693ef5 into an empty build folder, with ``--record``, built both layouts;
both levels passed sign-off, and its failed steps were the crosstalk
timing and the noise bound, and the views check of that revision, whose flat side still read the layout flow's tile SPEF. Its record is 6f253d3, which changes
only the top's rows. ``signoff run --release`` passed at both levels on
clean checkouts of b693ef5 (the tile) and 6f253d3 (the top), with that
build's layouts, before ``signoff/pending`` took the two own rows.

Figures of the release, against 1.1: top setup +35.7 ps (+19.1) and hold
+6.1 ps (+7.5); flat timing +26.5 ps setup at SS (+17.3) and +6.2 ps
hold at FF (+7.6); the top's placed cells 40,642 (40,596); the top's own cells 18.799 mW at full load (18.444) and 4.511 mW at idle (4.492); block power 71.168 mW (70.813); the top's cell area 5,214 um2 (5,228); idle 7.8% and partial load 28.6% of full load (7.9% and 28.8%), with glitches 7.5% and 28.2%, and the block's full load with glitches 72.993 mW, 1.026 times sign-off's; static drop 1.39% and 1.26% at the top, 1.96% and 1.83% for the block at 1.25 times (2.29% and 1.95%); SLVT 24.1% of cells, 11,300 at the top (12,525).

Left open in 1.2: crosstalk timing (flat SS setup -371.0 ps, FF hold
-12.3 ps with neighbours counted), the quiet-net noise bound (1,055 top
and 76 tile nets over the margin at SS), the tile's view against flat
timing at the tile pins (hold up to 25.9 ps less slack with the view at SS, setup 77.9 ps on ``free_count[4]``), survivors 91, 94 and 101, no
detection of a breach of the rename rules, and the checks that sign-off
leaves out or does not judge, as listed in the README under Open items.

