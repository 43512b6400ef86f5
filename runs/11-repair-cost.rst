Run 11: the top's repair cells, their causes, and release 1.1
==============================================================

Release 1.0.1 signed off layout J with 59,731 placed cells at the top
against 24,688 synthesized, and 55% of the top's full-load power in
timing and slew repair (run 10). This run finds what the flow inserted,
where and why, before any change, and then takes the cost out at its
causes without changing the function, the cycle timing or the outline.

Where the inserted cells come from
----------------------------------

We counted every cell that the flow inserted in layout J by what it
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
run 09's build reads::

  [INFO RSZ-9914] 2777 nets meet their limits too narrowly for what routing may add.
  [INFO RSZ-0037] Found 8038 long wires.
  [INFO RSZ-9972] Found 13326 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 18314 buffers in 14721 nets.

and setup repair then took out 11,157 buffers and put in 1,937. The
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
