Run 13: register handshake after a core reset, and scan_en in shift mode
========================================================================

Two faults of release 1.2 are mended here, and both levels are laid out
and signed off again. The register handshake let a write that the slave
had answered with ERROR take effect after a one-cycle core reset, and no
sign-off mode timed a path from the ``scan_en`` port.

Register handshake after a one-cycle core reset
-----------------------------------------------

The new case of ``test=reset_core`` holds ``core_rst_n`` low for one core
cycle, with a ``COUNT_EN`` write whose address phase is sampled on the
first ``fabric_clk`` edge after the fall, and steps the fall across a
fabric period in 0.1 ns steps. On the RTL of release 1.2 it fails::

    MISMATCH cycle 2550: AHB: read of 044 gave 0000a5a5
    BENCH FAIL test=reset_core seed=1 cycle=2551

The slave learns of a core reset through ``sync_reset`` and two plain
flops, so two or three fabric edges after the fall. In that window it
still took the transfer (IDLE to BUSY with ``core_run_q2`` high), raised
the request on the next edge and dropped it one edge later with ERROR.
After a one-cycle reset the core side left reset in cycle 4, about
5.3 ns after the reset edge, saw the request still low in its first
cycle, which is all that its guard asked for (the request synchronizer's
missing reset and ``seen_low`` of d1e0195, which covered only a request
already high at the release), and then acted on the late request. A
``COUNT_CLEAR`` or ``STATUS`` write took the same path.

Fix (77903eb):

* The core side counts seven cycles after its own reset before it looks
  for the low request. Counting from the clock edge of a one-cycle reset,
  the late request rises by 6.4 ns (430 ps at the port, the 1 ns bound on
  the path to the reset synchronizer, two fabric periods) and falls by
  8.9 ns, and the first sample counted is taken at 11.7 ns. A late request
  still high then is ignored until it has been seen low.
* The slave's three-cycle request hold after a fabric reset now also
  restarts while it sees the core domain in reset, so no new request rises
  within seven fabric periods (17.5 ns) of the release, after the core
  side has seen the request low. Without it the core side would see the
  first new request already high and never act (the transfer would hang).

All twelve runs pass in Verilator and in the four-state simulator at
77903eb. The fix was reviewed by working cases through it: the
testbench's phase sweep, and outside the testbench random core and fabric
resets (1 to 40 cycles, back to back, the port 0 to 430 ps after the
edge) with synchronizer models that resolve a sample within 60 ps of a
change either way, at ``fabric_clk`` from 270 to 650 MHz. Only one fault
was found, and it is not the handshake's reset path: a write cut off by a
one-cycle fabric reset can be captured with the next transfer's address,
because ``req_addr`` is loaded in the address phase and ``req_wdata`` as
the request rises. It needs the core side's capture after the next
address phase, which with ideal wires took a ``fabric_clk`` of 641 MHz or
more, and within the 1 ns bound on each crossing path about 480 MHz. At
400 MHz it cannot occur; it is listed, not changed.

The review also showed that the specification's first argument (the late
request falls before the first sample) does not hold at the bottom of that
range, where the fall can come at 12.0 ns; the criterion is the rise,
which the specification and the RTL comment now give (6737fef, the same
netlist from synthesis).

scan_en in shift mode
---------------------

Sign-off's functional SDCs hold ``scan_en`` at 0 and the shift SDCs held
it at 1, so no path from the port to a scan enable or clock-gate test
enable was timed. The shift SDCs now take ``scan_en`` as an input with
the shift budget (3.0 ns at the top, 3.2 ns in the tile) and keep
``test_mode`` at 1. Only sign-off, flat timing, crosstalk timing and the
hand-off SDCs read these files, so the layouts were not touched by it.

The tile has one clock, and its first version passed. At the top it took
three tries, each judged by sign-off on the routed top of a9c9724:

.. list-table::
   :header-rows: 1

   * - commit
     - top's shift SDC
     - outcome
   * - a9c9724
     - ``scan_en`` referenced to both clocks, false paths from each
       clock's reference to the other clock's registers
     - ``constrained`` fails: the false paths leave 72 ``fabric_clk``
       and 3,922 ``core_clk`` scan enables on an unbounded crossing
   * - 7f37b61
     - the same, with the crossing held to one shift period by
       ``set_max_delay -ignore_clock_latency``
     - ``sdc`` fails in CI's early run: ``set_max_delay: 10 (at most 1)``,
       the limit on any set_max_delay; 1 ns cannot hold a port with 3 ns
       outside the block
   * - 2ec86bc
     - ``scan_en`` referenced to ``core_clk`` alone; the AHB slave's 72
       scan enables and test enables held at 1 by case analysis
     - no path from ``scan_en`` reaches ``fabric_clk``; 3,922 endpoints
       timed

So the 72 enables of the fabric domain stay untimed, and the README lists
them. The ``scan_en`` tree at the top is long: the layout's repair left a
chain of about 25 small inverters and buffers to the far registers, 2.2 to
2.4 ns at SS, which the 10 ns shift period covers with 4.3 ns to spare.

Sign-off
--------

One ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` of a clean
clone at 664c5fc into an empty build folder built both layouts and ran
every step in 6,343 s. The tile's DEF equals a build of b9b0d1f byte for
byte; the top was laid out again from the new synthesis (24,628 cells).
The run ended with five failed steps: ``signoff-top``,
``crosstalk-timing``, ``noise-bound``, ``power-breakdown`` and
``views-check``.

``signoff-top`` failed one check, the first time the shift mode was
searched for crossings::

    FAIL  crossings    7 of 8 items passed
            fail qualified/u_ahb_slave.req_addr: in mode shift, u_ahb_core.addr[2]
            takes u_ahb_slave.req_addr with no select, enable or clock gate that
            follows from a listed synchroniser out of fabric_clk ...

With ``scan_en`` free, it also opens the core side's capture gate, so in
that mode the payload's qualifier is not the synchronized request alone.
The configuration now gives the shift mode an entry of its own, scheme
other, for ``req_addr`` and ``req_wdata`` (ec3999e; sign-off finds no
shift-mode crossing from ``req_write``). ``signoff run --record`` of the
top at ec3999e on the same build, in a folder of its own, gave
``SIGNOFF PASS duckweed_rs: 28 passed`` in 2,198 s.

.. list-table:: Run 13 against release 1.2
   :header-rows: 1

   * - figure
     - 1.2 (run 12)
     - run 13
   * - top setup (SS), hold (FF)
     - +35.7, +6.1 ps
     - +31.4, +9.8 ps
   * - flat timing SS setup, SS hold, FF hold
     - +26.5, +20.8, +6.2 ps
     - +26.2, +20.8, +7.6 ps
   * - top's synthesized and placed cells
     - 24,688, 40,642
     - 24,628, 41,577
   * - top's own cells, full load and idle (targets 20.0, 5.0 mW)
     - 18.799, 4.511 mW
     - 20.042, 4.771 mW
   * - block power at full load (goal 72.4 mW)
     - 71.168 mW
     - 72.143 mW
   * - top's cell area
     - 5,214 um2
     - 5,307 um2
   * - idle and partial load
     - 7.8%, 28.6%
     - 8.1%, 28.9%
   * - static drop, top VDD and VSS
     - 1.39%, 1.26%
     - 1.23%, 1.41%
   * - block drop at 1.25 times full load
     - 1.96%, 1.83%
     - 1.77%, 2.02%
   * - SLVT share, top's SLVT cells
     - 24.1%, 11,300
     - 23.9%, 10,928
   * - top's register clock arrivals at SS, tile clock pins
     - 408 to 442 ps, 10.7 ps spread
     - 397 to 426 ps, 7.5 ps spread
   * - crosstalk, flat SS setup with neighbours
     - -371.0 ps
     - -383.9 ps
   * - quiet nets over the margin at SS, top
     - 1,055 of 8,525
     - 1,096 of 8,712
   * - tile pins, view against flat, SS hold
     - -25.9 ps on 1,901 pins
     - -26.0 ps on 1,860 pins
   * - DRC markers in stock rules, not judged (default draw)
     - 219,690
     - 222,657

The top's own power now misses the release 1.1 target by 0.042 mW::

    PASS placed cells: 41577 against at most 45000
    FAIL full load: 20.042 against at most 20.000
    PASS idle: 4.771 against at most 5.000

The handshake itself adds a three-bit counter and one reset term; the rest is a different
placement and repair of the new netlist. By class, the synthesized logic
draws 5.935 mW, timing and slew repair of the top's logic 4.549 mW, the
clock tree 2.559 mW and the fill bus's repair 1.547 mW. No power recovery
was tried on this layout, so the miss stands in ``signoff/pending``.

``scan_en`` in the shift mode, read with OpenSTA on sign-off's databases
and parasitics of this layout (the top's DEF equals that of a9c9724):

.. list-table::
   :header-rows: 1

   * - level
     - endpoints
     - setup at SS
     - hold at SS
     - hold at FF
   * - ``rs_tile``
     - 3,018
     - +6,316 ps (tile gate)
     - +31.5 ps
     - +17.5 ps
   * - ``duckweed_rs``, ``core_clk``
     - 3,922
     - +4,280 ps (root gate)
     - +122.5 ps
     - +40.4 ps

Every other step passed, with its fault where it has one: scan shift
through all 20 chains and reset from unknown at both levels, flat timing,
power ratios, glitch power (idle 7.7%, partial 28.5%, full load 1.023
times sign-off's), the SLVT share, the clock-tree reports and the views
against sign-off and the top's Liberty against flat timing (within 4.2 ps
at every port). Crosstalk timing, the noise bound and the tile pins of the
views check fail as in run 12, with the figures above and in
``signoff/pending``. No ``signoff run --release`` was made. The AHB
slave's 72 scan enables are held at 1 in the top's shift mode, so no
check here times ``scan_en`` to them.
