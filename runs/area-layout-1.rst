First layouts of release 1.1's RTL
==================================

The area-recovered RTL was laid out at eight threads with the outline that the
floorplan now derives from the bank row, first with the top of an earlier
step of the recovery (one lane retired a cycle, twelve lanes), then with the
top as committed (commit ``90f7c81``, the layout scripts of release 1.0), and
the tile was timed by the sign-off command's ``slack`` and ``electrical``
groups at both levels.

Outline
-------

The center is as wide as its bank row needs (197.8 um, four facing pairs of
16.72 um SRAMs with a 6 um logic channel in each pair and 8 um between pairs),
and the strip's height follows from 5:1 and the tiles' area::

    floorplan: cell area 6497.7 um2, outline 71.280 x 163.620 um
    floorplan: die 861.300 x 172.260 um, tiles 71.280 x 163.620 um, center 201.060 um wide
    floorplan: 561 signals cross each inner tile on M6, 26% of its 2177 free tracks

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - this layout
   * - tile
     - 85.752 x 190.080 um (16,300 um²)
     - 71.280 x 163.620 um (11,663 um²)
   * - top
     - 993.60 x 198.72 um (197,448 um²)
     - 861.30 x 172.26 um (148,368 um²)
   * - center
     - 217.6 um
     - 201.1 um

Timing
------

Worst slack in ps, setup at SS and hold at FF, from the flow's own reports and
from the sign-off command on the same layout:

.. list-table::
   :header-rows: 1

   * - level
     - placement
     - clock tree
     - global route, repaired
     - routed repair
     - sign-off
   * - tile
     - +16.0, +18.8
     - -0.9, +8.0
     - -7.0, +8.1
     - -1.0, +7.9
     - +4.0, +7.6
   * - top
     - +9.1, +21.5
     - -2.1, +8.0
     - +8.8, +8.6
     - +3.8, +9.5
     - +7.2, +9.3

The tile's sign-off passed, but the top's failed one item::

    fail min_period/func/SS: -0.001063 ns (at least 0), u_tile0/clk; 8 of 8 endpoints miss, by 0.008504 ns in all

The tile's timing view carries the tile's own worst register-to-register
path as the minimum period of its clock pin, and the view is written from the
flow's extraction, where the tile ended 1.1 ps short. The path runs from the
second stage of the plane products to the corner stage's depths
(``u_corner.depth_sum_b[9]`` to ``u_corner.corner_depth[60]``), through the
61-bit sum of the two halves and the offset and the clamp to 47 bits that
release 1.1 added there. The routed repair stopped at -0.67 ps by its own
estimate, having no more cells to size, and a trial at its highest effort
ended at -1.5 ps.

Merging the two halves into one sum a stage earlier shortened the path in
synthesis, but synthesis then spent 2,500 cells more elsewhere and the tile
rose to 44,432 cells, over its bar, so that change was dropped.

Fix
---

The stages that read the corner stage have about 200 ps in hand, and the
corner stage's hold about 36 ps. Its gated clock now gets one buffer
(BUFx4) after the clock gate, once the tree is built, so that the stage is
clocked later by one buffer's delay. On the same placement the tile then
ended at +2.5 ps setup and +7.6 ps hold after the routed repair, with the worst
path in a crossing evaluator.

Not checked here
----------------

The top's own sign-off groups other than ``slack`` and ``electrical`` were
not run on this layout; the run that follows (``record-1.1``) takes
both levels through every group.
