Trial synthesis and the choice of N
===================================

The tile was synthesized alone at the slow corner (LVT and RVT, registers
kept, scan-free netlist) for three values of ``CROSS_EVALUATORS``, from the
tile RTL of commit a3c18dd with only the package parameter changed.

.. list-table::
   :header-rows: 1

   * - N
     - cells
     - registers
     - area (um²)
     - synthesis estimate of the clock
   * - 4
     - 71,844
     - 11,955
     - 10,285.9
     - missed by 32 ps
   * - 3
     - 63,373
     - 11,481
     - 9,253.1
     - missed by 121 ps
   * - 2
     - 55,521
     - 10,781
     - 8,238.3
     - missed by 67 ps

Each crossing evaluator costs about 8,000 cells. Most of the rest is the
arithmetic that every N shares: the six 23x23 edge products and two 36x23
depth products per pixel, their pipelines carrying the edge values at four
corners (47 bits each) and the depth at four corners (61 bits each), and the
8 x 368-bit packet store. The plan's estimate of 36,000 cells and 6,000 flops
is about half of this.

With a top of about 60,000 cells, eight tiles give about 635,000 cells at
N = 4, 567,000 at N = 3 and 504,000 at N = 2. The rule of the plan, nearest
to 320,000, picks N = 2, and the package now sets it. At N = 2 a partial pixel
takes 6 cycles, so the partial-pixel rate is 1,333 per 1,000 cycles against
the goal of 2,660, which was written for N = 4. That goal is listed as open.
At N = 4 the tile also sits at the size check's ceiling of 72,000 cells.

Not done: no reduction of the shared arithmetic was tried, and the top was not
yet synthesized when N was chosen.
