Run 01: trial synthesis and the choice of DEPTH
===============================================

The tile was synthesized alone at the slow corner (SS, 0.63 V, 100 C) with a
1066.67 ps clock and 32 ps of setup uncertainty, RVT with LVT and SLVT
allowed, at four values of ``DEPTH``. The commit is c6278e7 with
``DEPTH`` passed as a parameter.

.. list-table::
   :header-rows: 1

   * - DEPTH
     - cells
     - flops
     - area (um2)
     - estimated slack (ps)
   * - 16
     - 23,256
     - 2,992
     - 2,595
     - +7
   * - 17
     - 24,475
     - 3,177
     - 2,748
     - +2
   * - 20
     - 28,462
     - 3,738
     - 3,202
     - +0
   * - 24
     - 33,356
     - 4,500
     - 3,812
     - +5
   * - 32
     - 44,017
     - 6,072
     - 5,085
     - +6

An entry costs about 1,200 cells, most of it in the 16-way tag compares and
the 40-bit mask unions of its two sources. The plan sets ``DEPTH`` nearest
23,000 cells a tile, so we took 16. The select path (cancel register,
eligibility, age-matrix select, 16-to-1 read) met the clock at every depth
without restructuring, with no tag compare in it.

With the registered credit counts of the next change, DEPTH 16 gives 23,356
cells, 2,999 flops and +7 ps. The project's synthesis script, which keeps
every register and maps only flops with scan twins, gives 21,838 cells and
2,999 registers for the same RTL.

The top was synthesized with the tiles as timing models: 25,211 cells and
3,798 registers, against the block owner's estimate of 16,000. The store
table (8,000 cells with its 64 age tags and 8 lookups) and the crossbar
(6,000) take most of it.
