Cell account of release 1.1's RTL
=================================

Both levels of the area-recovered RTL were synthesized at the slow corner
(SS, LVT and RVT, registers kept, scan-free netlist), flat as the flow does
and grouped by module for ``make size``, at commit ``b9ee7c7``. The top was
synthesized with the tile's timing view from the layout of the same commit.
The sizes of the record queue, the lanes and the packet-store entries were
chosen from the bench runs below, each on a copy of the RTL with one constant
changed. No sign-off was run for this record.

::

    make THREADS=3 size size-rule
    make latency rate

Counts against release 1.0
--------------------------

The release bar is a fifth fewer synthesized cells at each level: at most
44,100 in the tile and 45,400 of the top's own. Both levels are under it. The
top's count below holds its 18 macros (eight tiles and ten SRAMs), so its own
standard cells are 45,089, against 56,791 in release 1.0 (run ``size-1``).

.. list-table::
   :header-rows: 1

   * - level
     - cells, 1.0
     - cells, 1.1
     - registers, 1.0
     - registers, 1.1
     - cell area, 1.0 (um²)
     - cell area, 1.1 (um²)
   * - ``dbg_tile``
     - 55,144
     - 41,946
     - 11,155
     - 7,230
     - 8,253.8
     - 5,970.6
   * - ``dbg_top``, own standard cells
     - 56,791
     - 45,089
     - 15,984
     - 12,272
     - 8,695.2
     - 7,101.2

The grouped netlists equal the flat runs exactly at both levels::

    dbg_tile: totals equal the flat synthesis: 41,946 cells, 7,230 registers, 5,970.641 um2
    dbg_top: totals equal the flat synthesis: 45,107 cells, 12,272 registers, 75,910.159 um2

The synthesis estimate of the clock is missed by 35 ps at the tile (84 ps in
release 1.0).

Tile by unit
------------

.. list-table::
   :header-rows: 1

   * - unit
     - cells, 1.0
     - cells, 1.1
     - registers, 1.1
   * - ``u_corner`` (plane products, corner stage)
     - 19,195
     - 9,212
     - 860
   * - ``g_cross[0]`` and ``g_cross[1]`` (crossing evaluators)
     - 14,719
     - 15,440
     - 1,364
   * - ``u_edge`` (edge products, new)
     -
     - 5,135
     - 624
   * - ``u_vertex``
     - 5,456
     - 382
     - 165
   * - ``u_reduce``
     - 4,227
     - 3,488
     - 770
   * - ``u_sequencer``
     - 3,424
     - 3,026
     - 571
   * - ``u_store`` (4 entries in place of 8)
     - 3,249
     - 1,751
     - 1,472
   * - ``u_operands``
     - 2,908
     - 1,312
     - 779
   * - ``dbg_tile`` itself
     - 1,535
     - 1,772
     - 302
   * - ``u_queue``
     - 431
     - 428
     - 323
   * - total
     - 55,144
     - 41,946
     - 7,230

Top by unit
-----------

.. list-table::
   :header-rows: 1

   * - unit
     - cells, 1.0
     - cells, 1.1
     - registers, 1.1
   * - ``u_lanes`` (lanes, retirement and crossbar)
     - 25,132
     - 15,213
     - 2,560
   * - ``u_bank0`` to ``u_bank7`` with their queues and SRAMs
     - 12,642
     - 14,591
     - 3,544
   * - ``u_dispatch`` with the setup SRAMs
     - 10,968
     - 9,688
     - 3,763
   * - slices (4 broadcast, 8 pixel, 8 result)
     - 2,963
     - 1,840
     - 1,796
   * - ``dbg_top`` itself with the eight tiles
     - 3,013
     - 1,547
     - 48
   * - ``u_regfile``
     - 1,144
     - 1,073
     - 254
   * - ``u_evict_arb``
     - 753
     - 958
     - 221
   * - ``u_reg_front``, ``u_reset`` and the done collectors
     - 194
     - 197
     - 86
   * - total
     - 56,809
     - 45,107
     - 12,272

The banks grew by about 1,950 cells although they lost 456 registers, since
synthesis now places the crossbar's bank selection in the bank queues, and
the retirement's own cells fell from 6,869 to about 1,000 inside ``u_lanes``.
Complementing the slice and center input registers removed about 3,100
inverters that the scan flop's inverted output had needed.

The size rule
-------------

The whole block, eight tiles and the top's own cells with the tile as a box,
synthesized from copies of the package with only ``CROSS_EVALUATORS``
changed::

    size-rule: N = 2, tile 41946 cells, top 44890 of its own, block 380458
    size-rule: N = 3, tile 49414 cells, top 44890 of its own, block 440202
    size-rule: N = 4, tile 56540 cells, top 44890 of its own, block 497210

N = 2 stays nearest 320,000, so the rule gives no other N. The locked tile
bench passes at N = 2 to 6 on copies with only N changed (``signoff run
signoff/dbg_tile.toml --only design,bench``: 14 design and 7 bench items at
each N).

Record queue, lanes and entries
-------------------------------

The rate bench (``make rate``) and the top bench's workload run, on copies of
commit ``b9ee7c7`` with the lane count and the record queue's depth changed,
in partial pixels per 1,000 cycles:

.. list-table::
   :header-rows: 1

   * - lanes
     - record queue
     - corners
     - edges
     - workload
   * - 12
     - 2
     - 800
     - 1,333
     - 1,329
   * - 12
     - 3
     - 856
     - 1,333
     - 1,329
   * - 14
     - 3
     - 1,000
     - 1,333
     - 1,330
   * - 16
     - 2
     - 800
     - 1,333
     - 1,330
   * - 16
     - 3
     - 1,142
     - 1,333
     - 1,330
   * - 16
     - 4
     - 1,141
     - 1,333
     - 1,330

Release 1.0's top gives 1,141, 1,333 and 1,329. Sixteen lanes and a record
queue of three are the smallest sizes that keep corner traffic within 2% of
release 1.0. The workload alone would allow twelve lanes and a queue of two.

The whole top bench (``signoff run signoff/dbg_top.toml --only bench``) on
copies with only ``PACKET_ENTRIES`` changed:

.. list-table::
   :header-rows: 1

   * - entries
     - workload
     - bench
   * - 2
     - 1,183
     - fails ``directed``: 64 groups of a pixel-less and a one-pixel triangle
       take 440 cycles, where the coverage port needs 3 a group
   * - 3
     - 1,333
     - fails ``directed``: the same case takes 292 cycles
   * - 4
     - 1,330
     - passes
   * - 8
     - 1,328
     - passes

Four entries are the fewest with which every run of the locked bench passes.

Latency on the same commit (``make latency``): 9 cycles from the coverage
input register to the tile's input register, 13 and 18 through the tile, 8
from result to write (8 with lanes on four and on eight banks completing
together), 2 from the write to ``depth_valid``.

Not run for this record: coverage, mutants, layout and sign-off.
