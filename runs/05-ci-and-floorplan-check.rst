Run 05: CI on a clean clone, and the supply check
=================================================

``.ci/run`` was run on a fresh clone of commit 5abc75e with an empty
``HOME``, as CI runs it. It took 16 minutes on the 15-core machine::

  === frontend: pass (454 s)
  === tile-place: pass (88 s)
  === equivalence: pass (11 s)
  === early: pass (366 s)
  === floorplan: pass (40 s)
  6 passed, 0 failed

The front-end sign-off gave bench 16 of 16 and mutants 2 of 2 (436 s),
with survivors 5, 18, 94 and 101, which change only clock-gate enables or
the release of the core-reset synchronizer in the fabric domain by one
fabric cycle (run 03). Equivalence proved the tile's netlist after global
placement, with chains stitched, equal to its RTL. Early sign-off passed
sdc, constrained and exceptions at both levels; the top was judged on its
synthesized netlist without the tile's timing view, so paths through the
tiles were not judged there.

The floorplan check then gained a test of supply pins and macros. On the
placed tile and top of run 04 it failed::

  FAIL 4 supply pins off VDD and VSS: scan_end_scan_out_0/VDD scan_end_scan_out_0/VSS ...
  FAIL 8 supply pins off VDD and VSS: scan_end_scan_out_16/VDD scan_end_scan_out_16/VSS ...

The inverters and buffers that end each scan chain are added after the
grid has connected every cell. The stitch script now connects them, and the
check passes on the tile again (commit a36f049).

Both levels were then rebuilt from that commit, from synthesis through
placement repair, the tile's views and the top's global route. The figures
repeat run 04 exactly (tile +12.4 ps, top -30.9 ps and -125.2 ps, overflow
4,406), and the floorplan check passes on the top as well::

  ok   die 262.2 x 310.5 um, aspect 1.184, at most 1.2
  ok   0 supply pins off VDD and VSS
  ok   8 macros placed inside the core without overlap
  floorplan check: 0 failed
