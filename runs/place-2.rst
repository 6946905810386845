First placements at full size
=============================

Both levels were synthesized, floorplanned, scan-swapped, placed and repaired
at full size with ``CROSS_EVALUATORS`` = 2 (``make place``). The tile was
placed once (``place-1``); the top twice (``place-1`` and ``place-2``).

Top, place-1
------------

The top synthesized to 65,103 cells, about 64,400 without buffers and ties,
above the size check's ceiling of 60,000 (1.5 times the planned 40,000). It
held 18,192 flops, and the eight top chains of the interface held up to
2,591 flops each against the limit of 1,500. The layout check printed::

    scan: chain 64 on clk, 2591 flops
    stage 3_place: worst setup slack -1.6 ps, tns -1.6 ps, worst hold slack -7.4 ps

Cause: each of the eight banks had a four-entry command queue and a
four-entry eviction queue, 544 of its 776 flops, where the retirement stage
sends a bank at most one command every two cycles and the bank model was
checked with two entries of each. Fix: both queues cut to two entries, and
the top's own chains raised from 8 to 16 (15 on ``clk``, one on ``clk_reg``),
which widens ``scan_in`` and ``scan_out`` to 80 bits.

Top, place-2
------------

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - synthesized cells
     - 65,103
     - 56,695
   * - flops
     - 18,192
     - 15,984
   * - longest top chain
     - 2,591
     - 1,062
   * - WNS / TNS after placement (ps)
     - -1.6 / -1.6
     - +25.1 / 0
   * - worst hold after placement (ps)
     - -7.4
     - -9.9

The layout check (``scripts/check_layout.tcl``) passed every item::

    ok   utilization 28.7% of the free core (13557.3 um2 of cells, core 950.29 x 181.98 um)
    ok   989 signal pins on their edges and layers
    ok   tiles checked for orientation, edges and channels
    ok   15984 scan flops on 16 chains, the longest 1062
    ok   worst setup slack 25.1 ps after placement

Tile, place-1
-------------

The tile placed in an 80.35 x 181.98 um outline at 65.2% of the free core,
with eight chains of at most 1,348 flops. Its worst paths are in the vertex
unit and the crossing evaluators::

    stage 3_place: worst setup slack -8.6 ps, tns -86.3 ps, worst hold slack -5.9 ps
    u_vertex.product_y_low[34] -> u_vertex.second_step[43]                -8.6 ps
    g_cross[1].u_cross.parameter_t[2] -> g_cross[1].u_cross.depth_low[36]  -8.0 ps

This is within the placement goal of -37 ps and stands in ``signoff/pending``
until the clock tree and repair after it.

Sources and benches
-------------------

``signoff run --only lock,design,bench`` on the RTL of this run::

    dbg_top:  PASS lock, PASS design (14 of 14), PASS bench (12 of 12)
    figures: bench_partial_pixels_per_kcycle=1329 bench_edge_cycles_per_record=13
             bench_edge_cycles_per_record_horizontal=13 bench_result_to_write_cycles=8
    dbg_tile: PASS lock, PASS design (14 of 14), PASS bench
    figures: bench_tile_partial_pixels_per_kcycle=166 bench_tile_full_pixels_per_kcycle=1000

The eight top-bench runs also passed in the four-state simulator, each from
an unknown start, with the same figures (1,329 partial pixels per 1,000
cycles, 13 cycles per edge record, 8 cycles from result to write).

Not run: clock trees, routing, GDS, and the sign-off command's timing, layout
and deck checks; hold and shift-mode repair; flat timing across the levels.

.. image:: pictures/dbg_tile_place.png
   :width: 20%
