Whole sign-off of release 1.1 with the record renewed
=====================================================

``make -k -j 2 THREADS=8 signoff`` ran on a fresh clone of commit ``2c206c3``
with an empty build folder and an empty home, from 14:06 to 15:49. Both
levels signed off, and the sign-off command renewed ``runs/signoff.csv``
(``--record``). One own check failed: flat timing's hold at FF, on three ends
fed by the input ``rast_setup_valid``, in both modes. It is listed in
``signoff/pending`` with its reason, so the release bars, under which nothing
may be open, were not run.

.. image:: pictures/signoff-1.1.png
   :width: 100%

::

    SIGNOFF PASS dbg_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dbg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines of the reports::

    dbg_tile slack setup/func/SS 0.005879 ns (at least 0), u_sequencer.pixel_full$_DFF_P_/QN
      to u_edge.g_pair[0].product_dy_top[27]$_DFF_P_/D
    dbg_tile slack hold/func/FF 0.006973 ns (at least 0), g_cross[0].u_cross.start_depth[27]$_DFF_P_/QN
      to u_operands.u_sum.copy[527]$_DFF_P_/SI
    dbg_tile ir drop/VSS 0.20635 % (at most 1), 1.3 mV at clkbuf_leaf_9_clk (41.31, 14.58)
    dbg_top slack setup/func/SS 0.009547 ns (at least 0), u_lanes.g_input[7].zmax_inverted[17]$_DFF_P_/QN
      to u_lanes.g_lane[10].u_lane.fold_zmax[12]$_DFF_P_/D
    dbg_top slack hold/func/FF 0.00373 ns (at least 0), u_bank4.write_zmax[3]$_DFFE_PP_/QN
      to u_bank4.u_sram.u_ram/wd_in[27]
    dbg_top ir drop/VDD 1.4148 % (at most 2), 8.91 mV at u_tile3 (284.488, 86.13)
    dbg_top ir drop/VSS 1.4375 % (at most 2), 9.06 mV at u_tile2 (203.22, 86.13)
    dbg_top clocks port_skew/func/SS/clk 0.025793 ns (at most 0.037035)
    dbg_top mutants all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    dbg_top mutants control 85 % (at least 70), 17 of 20 caught
    dbg_top coverage lines 100 % (at least 90), 1352 of 1352 covered
    dbg_top coverage branches 99.015 % (at least 90), 402 of 406 covered

What changed since run ``record-1.1``
-------------------------------------

* The top's M8 and M9 straps every 15 um in place of 30 (commit ``e7aa563``).
  The static drop at the top fell from 2.46% (VDD) and 2.39% (VSS) to 1.41%
  and 1.44%, both at tiles' supply pins.
* The setup SRAMs one track lower and the top's repair settings (run
  ``closure-1.1``). The layout repeated that run's kept layout at every stage:
  +23.2 ps after placement, +4.6 ps setup and +5.4 ps hold after routing, in
  the flow's own timing. The tile repeated run ``record-1.1`` exactly.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - run ``record-1.1``
     - this run
   * - synthesized cells, tile and top's own (sign-off's count)
     - 55,144 and 56,791
     - 41,946 and 45,089 (run ``size-2``)
     - 41,946 and 45,133
   * - registers, tile and top's own
     - 11,155 and 15,984
     - 7,230 and 12,272
     - 7,230 and 12,272
   * - placed cell area, tile and top's own
     - 10,946.6 and 14,592.9 um2
     - 7,487 um2 (tile)
     - 7,487.3 and 12,439.2 um2
   * - setup at SS, hold at FF, tile (sign-off)
     - +14.0, +5.6 ps
     - +5.9, +7.0 ps
     - +5.9, +7.0 ps
   * - setup at SS, hold at FF, top (sign-off)
     - +1.6, +5.0 ps
     - +9.2, +6.2 ps
     - +9.5, +3.7 ps
   * - flat timing, func, setup at SS and hold at FF (own check)
     - +4.4, +5.5 ps
     - +3.1, +6.6 ps
     - +3.1, -4.8 ps (fails, listed)
   * - flat timing, shift, setup at SS and hold at FF (own check)
     - +759.0, +5.5 ps
     - +661.9, +6.6 ps
     - +653.8, -4.8 ps (fails, listed)
   * - bank loop at SS, top's view and flat
     - +17.5 ps (bank 4)
     - +19.2 ps, +18.8 ps
     - +19.1 ps and +18.3 ps, both bank 4
   * - skew across the hierarchy, every register, SS and FF
     - 73.1 ps at SS
     - 66.1 ps, 37.7 ps
     - 80.4 ps, 54.6 ps (limit 120)
   * - port skew of clk at SS (sign-off)
     - 24.5 ps
     -
     - 25.8 ps (limit 37.0)
   * - power on the bench's run, top with eight tiles, and a tile
     - 140.6 mW, 8.28 mW
     - 150.9 mW, 9.83 mW
     - 150.5 mW, 9.83 mW
   * - static drop, top and tile
     - 1.58%, 0.26%
     - 2.46% (fails), 0.21%
     - 1.44%, 0.21%
   * - partial pixels per 1,000 cycles, workload
     - 1,329
     - 1,330
     - 1,330
   * - latency, last tile result to cache write
     - 8 cycles
     - 8 cycles
     - 8 cycles; segments 9, 13, 18 and 2 as specified
   * - mutants, tile and top (all, control)
     - 29 and 20; 27 and 19
     - 29 and 20; 27 and 17
     - 27 of 30 and 17 of 20 at the top; tile 90% and 100% by the locked
       bench alone
   * - coverage, top (lines, branches)
     - 100%, 99.5%
     - 100%, 99.0%
     - 100%, 99.0%
   * - SLVT cells
     - 0%
     - 0%
     - 0% of 493,116 placed cells of the block

Equivalence was proved at both levels, the scan shift passed through 80
chains (the longest 904 flops, 968 cycles) with 0 errors, the unknown-state
reset with 0 errors at both levels, and ``make latency`` and ``make rate``
passed. The tile's utilization is 64.7% (limit 68%).

The open own check
------------------

Flat timing's hold at FF fails by 4.8 ps (TNS -9.3 ps) on three ends,
``u_dispatch.u_setup.held[3]``, ``[4]`` and ``[2]``, in the func and the shift
mode. Each path starts at the input ``rast_setup_valid`` and takes six cells
to the setup store's slot counter. An input's minimum delay counts from the
mean register arrival. The top's view takes that mean over the top's own
registers, where the register nearest it is clocked at 293.3 ps at FF. In
flat timing, the mean also takes in the tiles' 57,840 registers, and the input
arrives about 14 ps sooner: the path's times there give a reference near
279 ps, and the block's earliest register at FF is a tile's, at 277.7 ps. The top's own view gives held[3] +9.2 ps and held[2] +8.1 ps, and
the sign-off passed hold at +3.7 ps. Every other end meets hold in flat
timing, the least by +0.3 ps. The routed repair kept 3 ps in hand, by the top's
view, which was too little here.

Not done in this run: the release bars, the hand-off views and their
read-back, which wait for this hold miss to be closed or its reference to be
settled.
