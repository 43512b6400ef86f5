Run 03: front-end sign-off of the top
=====================================

The sign-off command was run on the top with the checks that need only the
sources, at commit d1e0195 with ``DEPTH`` 16::

  signoff run signoff/duckweed_rs.toml -j 8 --only lock,design,bench,mutants,coverage

It took 8 minutes on 8 cores, most of it in mutants (476 s). Excerpt of the
report::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 12 s
  PASS  coverage     3 of 3 items passed, 80 s
  PASS  bench        16 of 16 items passed, 80 s
  PASS  mutants      2 of 2 items passed, 476 s
  figures: bench_issue_rate=1 bench_dispatch_to_issue_cycles=3 bench_wakeup_loop_cycles=2

The three goals of the limits (issue rate at least 1.0, dispatch to issue
at most 6 cycles, wakeup loop exactly 2) are met by the workload run.

Before this run, the twelve testbench runs had found one fault.
``reset_core`` wrote ``COUNT_EN`` over AHB, reset the core domain for one
cycle during the write, and read back 0x0000FFFF where the reset must have
left 0. The core side's request synchronizer was cleared by the reset and
read as a low request, so the core side took the still-high request of a
transfer that the fabric side had already ended with ERROR. The
synchronizer now has no reset (commit d1e0195), and all twelve runs pass.

Six mutants survived, within the bars (26 of 30 and 14 of 20).

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - answer
   * - 11, ``steer_drop_q[2]`` stuck at 0
     - credits for a fourth and later crossbar drop to one queue in one
       cycle
     - no run sent more than three surplus slots to one queue; a breach
       case with eight slots to one queue is added
   * - 27, flush compare of the store table
     - a flushed store stays pending
     - the flushed-store case did not make the load wait on an event that
       never comes; the case is sharpened
   * - 5 and 101, counter clock-gate enables
     - a counter's gate opens in more cycles
     - power only; not visible at the ports
   * - 94, ``drop1`` term of a tile's ``busy``
     - the tile and root gates open in more cycles
     - power only; not visible at the ports
   * - 18, first stage of the core-reset synchronizer in the fabric
       domain stuck at 1
     - the fabric side sees the end of a core reset one fabric cycle
       earlier
     - the interface does not fix that latency, so no port check can
       see it; listed as a weakness of the bench
