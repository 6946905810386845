Cell account of release 1.0
===========================

Both levels were synthesized at the slow corner (SS, LVT and RVT, registers
kept, scan-free netlist) twice: once flat, as the flow does, and once with
the cells grouped by module, from which ``make size`` counts cells, registers
and area by unit instance and by module, and the tile's cells by pipeline
stage. The run is at commit ``2f1df78``, whose RTL, constraints and synthesis
script are those of release 1.0 (``d48a47f``). No layout was run. These
tables are the baseline that later reductions of the RTL are measured against.

How it was run
--------------

::

    make THREADS=2 -o build/dbg_tile/dbg_tile.lef tile-synth top-synth size size-test

The top's synthesis times the tiles by the tile's Liberty view at SS. The
tile's views (``dbg_tile_SS.lib`` and ``dbg_tile.lef``) were copied from a
separate layout build of the release-1.0 sources into ``build/dbg_tile``, and
``-o`` kept make from rebuilding the tile's layout for them. The whole command
took 2 minutes 16 seconds on two threads. The flat runs estimated the clock
as missed by 84 ps at the tile and met with 6 ps to spare at the top, before
any layout.

Each account checks that its netlist adds up to the figures that its own
synthesis run reported, and that these equal the flat run's cells, registers
and area. Both levels matched exactly::

    dbg_tile: synthesis of commit 2f1df78 (as committed), SS corner, cells grouped by module
    totals equal the flat synthesis: 55,144 cells, 11,155 registers, 8,253.840 um2
    dbg_top: synthesis of commit 2f1df78 (as committed), SS corner, cells grouped by module
    totals equal the flat synthesis: 56,809 cells, 15,984 registers, 104,806.712 um2

Cells include macros. The top's 56,809 cells are 56,791 standard cells and
18 macros (eight tiles and ten SRAMs), which is the 56,791 that run
``release-1.0`` gives for the top. Its area of 104,806.7 um² holds
87,573.0 um² of tiles and 8,538.6 um² of SRAMs, so the top's own standard
cells take 8,695.2 um². Registers are flip-flops. Clock gates are counted
as cells but not as registers, as in the flat run.

Whether the grouping can differ from the flat run at the top was also tried.
Without the tile's Liberty view (the tile as a bare black box), the flat and
the grouped runs both gave 56,993 cells and 15,984 registers, so they agreed
there too. The top's count does move with the tile's view, by 184 cells in
this case, so a reduction of the top must be measured against a baseline with
the same tile view. Where the totals differ, the account prints its tables
from the grouped netlist under a ``MISMATCH`` line with the difference in
cells, registers and area, assigns the difference to no unit, writes no file
and fails, so ``make size`` stops.

Tile by unit
------------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um²)
     - share of cells
   * - ``u_corner``
     - 19,195
     - 2,815
     - 2,735.3
     - 34.8%
   * - ``g_cross[0].u_cross``
     - 7,403
     - 685
     - 996.1
     - 13.4%
   * - ``g_cross[1].u_cross``
     - 7,316
     - 685
     - 1,006.2
     - 13.3%
   * - ``u_vertex``
     - 5,456
     - 674
     - 756.6
     - 9.9%
   * - ``u_reduce``
     - 4,227
     - 874
     - 585.7
     - 7.7%
   * - ``u_sequencer``
     - 3,424
     - 573
     - 526.6
     - 6.2%
   * - ``u_store``
     - 3,249
     - 2,944
     - 876.5
     - 5.9%
   * - ``u_operands``
     - 2,908
     - 1,280
     - 471.0
     - 5.3%
   * - ``dbg_tile`` itself (pin registers, clock gates, glue)
     - 1,535
     - 302
     - 196.5
     - 2.8%
   * - ``u_queue``
     - 431
     - 323
     - 103.3
     - 0.8%
   * - total
     - 55,144
     - 11,155
     - 8,253.8
     - 100%

Tile by pipeline stage
----------------------

A register's stage is the least number of registers, itself included, on a
path from a ``pix_*`` input pin to its data pin, through logic and not
through clock pins or clock gates. A logic cell takes the least stage of the
registers it feeds. The packet store and the input queue, with the logic that
feeds only their registers, are groups of their own. The right column gives
the units that hold most of each row.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - registers
     - area (um²)
     - share of cells
     - units
   * - 1
     - 41
     - 40
     - 11.8
     - 0.1%
     - pin registers of ``dbg_tile``
   * - 2
     - 282
     - 49
     - 41.6
     - 0.5%
     - ``u_sequencer`` 91%
   * - 3
     - 3,162
     - 524
     - 486.3
     - 5.7%
     - ``u_sequencer``
   * - 4
     - 17,564
     - 1,609
     - 2,372.6
     - 31.9%
     - ``u_corner`` 76%, ``u_vertex`` 22%
   * - 5
     - 3,677
     - 778
     - 546.3
     - 6.7%
     - ``u_corner`` 77%, ``u_vertex`` 23%
   * - 6
     - 4,268
     - 1,090
     - 645.6
     - 7.7%
     - ``u_corner`` 71%, ``u_vertex`` 18%, ``dbg_tile`` 11%
   * - 7
     - 3,665
     - 942
     - 543.4
     - 6.6%
     - ``u_operands`` 45%, ``u_reduce`` 34%, ``g_cross`` 14%
   * - 8
     - 4,755
     - 1,066
     - 687.1
     - 8.6%
     - ``g_cross`` 56%, ``u_operands`` 26%, ``u_reduce`` 17%
   * - 9
     - 9,228
     - 934
     - 1,263.4
     - 16.7%
     - ``g_cross`` 96%
   * - 10
     - 2,873
     - 230
     - 371.1
     - 5.2%
     - ``g_cross`` 94%
   * - 11 to 14
     - 1,536
     - 356
     - 209.6
     - 2.8%
     - ``u_reduce``
   * - packet store
     - 3,249
     - 2,944
     - 876.5
     - 5.9%
     - ``u_store``
   * - input queue
     - 432
     - 323
     - 103.4
     - 0.8%
     - ``u_queue``
   * - not reached from the pixel pins
     - 272
     - 270
     - 78.9
     - 0.5%
     - broadcast pin registers, reset register
   * - clock gates and their enables
     - 73
     - 0
     - 13.2
     - 0.1%
     - ``u_reduce``, ``g_cross``
   * - logic to the output pins only
     - 67
     - 0
     - 3.2
     - 0.1%
     - ``dbg_tile``

Top by unit
-----------

Repeated units are summed. The sixteen lanes ranged from 859 to 945 cells
and the eight banks from 1,573 to 1,589, since each instance is optimized
where it stands.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um²)
     - share of cells
   * - ``u_lanes``
     - 25,132
     - 4,192
     - 3,508.8
     - 44.2%
   * - of which 16 x ``g_lane[i].u_lane``
     - 14,374
     - 2,960
     - 2,106.8
     - 25.3%
   * - of which ``u_retire``
     - 6,869
     - 800
     - 988.1
     - 12.1%
   * - of which ``dbg_lanes`` itself
     - 3,794
     - 432
     - 397.6
     - 6.7%
   * - ``u_bank0`` to ``u_bank7``, with their SRAMs
     - 12,642
     - 4,000
     - 7,431.0
     - 22.3%
   * - ``u_dispatch``, with the setup SRAMs
     - 10,968
     - 4,343
     - 4,987.3
     - 19.3%
   * - of which ``u_queue`` (dealer queue)
     - 3,890
     - 1,847
     - 736.7
     - 6.8%
   * - of which ``u_output``
     - 1,965
     - 322
     - 265.8
     - 3.5%
   * - of which ``u_setup``
     - 1,769
     - 1,072
     - 3,440.3
     - 3.1%
   * - of which ``u_dealer``
     - 1,399
     - 416
     - 223.3
     - 2.5%
   * - of which ``u_broadcast``, ``u_coverage`` and ``dbg_dispatch`` itself
     - 1,945
     - 686
     - 321.3
     - 3.4%
   * - ``dbg_top`` itself, with the eight tiles
     - 3,013
     - 48
     - 87,724.1
     - 5.3%
   * - slices (8 broadcast, 8 pixel, 8 result)
     - 2,963
     - 2,840
     - 840.0
     - 5.2%
   * - ``u_regfile``
     - 1,144
     - 254
     - 156.8
     - 2.0%
   * - ``u_evict_arb``
     - 753
     - 221
     - 126.4
     - 1.3%
   * - ``u_reg_front``, ``u_flush_collect``, ``u_invalidate_collect``,
       ``u_reset``
     - 194
     - 86
     - 32.9
     - 0.3%
   * - total
     - 56,809
     - 15,984
     - 104,806.7
     - 100%

What stands out
---------------

In the tile, the corner evaluation is a third of the cells, and stage 4,
where ``u_corner`` and ``u_vertex`` form the first partial products of the
edge and plane terms, is the largest stage at 17,564 cells. The two crossing
evaluators are another quarter, mostly in their multiply stage (stage 9).
The packet store is 2,944 registers (eight entries of 368 bits) and holds a
quarter of the tile's registers but only 5.9% of its cells. Eight registers
of ``u_vertex`` (the low bits of ``vertex_depth[0]``, which the RTL shifts
left by 8) hold a constant and remain only because every register is kept.

At the top, the reduction lanes and retirement are 44% of the cells. The
sixteen lanes alone, at about 900 cells each, have more cells than the eight
banks (14,374 against 12,642). Each bank's two queues take 700 of its 1,580 cells. The
slices of the tile transport are almost all registers (2,840 of 2,963 cells).
In area the top's standard cells (8,695 um²) now exceed one tile's
(8,254 um²).

Checks
------

``make size-test`` fed the tile's account ten inputs, and each gave the
expected outcome::

    ok   as_built: totals equal the flat synthesis: 55,144 cells, 11,155 registers, 8,253.840 um2
    ok   cut_at_line: refused, FAIL .../cut.v ends inside a module, so it is cut short
    ok   cut_in_line: refused, FAIL .../cut_mid.v does not end with a full line, so it may be cut short
    ok   statement: refused, FAIL .../statement.v:109431: line not understood in module dbg_bounds_reduce: always @(posedge clk) _0001_ <= 1;
    ok   unknown_cell: refused, FAIL instances of cells that no Liberty file holds: NAND2x9_ASAP7_75t_R
    ok   dropped_instance: refused, FAIL .../dropped.v counts 55128 cells, 11155 registers, 8252.440 um2, but its synthesis run reported 55144, 11155 and 8253.840
    ok   no_top: refused, FAIL top module dbg_tile not in the netlist
    ok   flat_differs: refused, MISMATCH the grouped netlist differs from the flat synthesis by -1 cells, +0 registers and +0.000 um2; ...
    ok   flat_short: refused, FAIL flat synthesis log .../flat_short.log has no 'registers' line
    ok   flat_missing: refused, FAIL flat synthesis log .../none.log not found

Taking out one instance of a clock-gate variant cost 16 cells, since that
variant is placed 16 times. A second grouped synthesis of the tile wrote the
same netlist byte for byte, and the account of it was the same file.

Not run or open
---------------

* No layout was run, so the figures are synthesized cells before scan
  insertion, buffering, the clock tree and repair.
* The stage rule takes the least stage, so a register that is reached early
  by a control path (a valid or a slot flag) counts in that stage even where
  its data comes later. The stage of control registers is not separated from
  that of the datapath.
* The grouping follows the synthesis, which optimizes across module borders
  before it groups, so a few cells sit in a parent rather than in the unit
  that the RTL gives them (for example 11% of stage 6 in ``dbg_tile``
  itself).
* The top has no stage account. The search reads pin directions of single-bit
  Liberty pins only, and at the top it stops on the bus pins of the tile's
  view.
* The top's figures rest on the tile's timing view from the release-1.0
  layout, and its SRAM area on their typical-only views.
