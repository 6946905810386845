Whole sign-off after the hold buffers' flavour change, record renewed
=====================================================================

``make -k -j 2 THREADS=8 signoff`` ran on a fresh clone of commit ``a909f0a``
with an empty build folder and an empty home, from 23:00 to 00:30. The only
change since run ``signoff-1.1-2`` is in the top's routed repair: hold
buffers on the paths from core inputs with under 20 ps of setup slack take
their LVT flavour where their loads keep 3 ps of hold with the core inputs'
extra hold uncertainty (layout f3 of run record ``closure-1.1``). The tile's
DEF equals that of run ``release-1.1`` byte for byte. Both levels signed off,
the sign-off command renewed ``runs/signoff.csv`` (``--record``; only the
top's setup slack changed), and every own check passed, so
``signoff/pending`` stays empty.

::

    SIGNOFF PASS dbg_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dbg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines of the reports::

    dbg_top slack setup/func/SS pass 0.010593 ns (at least 0),
      u_lanes.g_input[7].zmax_inverted[17]$_DFF_P_/QN to u_lanes.g_lane[10].u_lane.fold_zmax[12]$_DFF_P_/D
    dbg_top slack hold/func/FF pass 0.003685 ns (at least 0), scan_in[64]
      to u_regfile.g_counter[2].value[21]$_DFF_P_/SI
    dbg_top ir drop/VDD pass 1.4148 % (at most 2), 8.91 mV at u_tile3 (284.488, 86.13)
    dbg_top ir drop/VSS pass 1.4375 % (at most 2), 9.06 mV at u_tile2 (203.22, 86.13)
    dbg_top clocks port_skew/func/SS/clk pass 0.025833 ns (at most 0.037035)
    dbg_top power total pass 150.6 mW on the run test=workload, mode func, corner SS
    dbg_top mutants all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    dbg_tile mutants all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)

Against run ``signoff-1.1-2``
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run ``signoff-1.1-2``
     - this run
   * - top setup at SS (sign-off), worst path
     - +9.4 ps, ``rast_setup_valid`` to the skid's ``held[5]`` through a
       29 ps RVT hold buffer
     - +10.6 ps, the lanes' fold path (``g_input[7]`` to lane 10's
       ``fold_zmax[12]``)
   * - top's worst paths from ``rast_setup_valid`` at SS (sign-off)
     - +9.4 ps (``held[5]``)
     - +16.5 ps (``held[5]``), +18.1 ps (``held[4]``)
   * - top hold at FF (sign-off)
     - +3.7 ps
     - +3.7 ps
   * - flat timing, func and shift: hold at FF; setup at SS
     - +0.1 ps, +0.1 ps; +3.1 ps, +653.8 ps
     - +0.1 ps, +0.1 ps; +3.1 ps, +653.8 ps
   * - bank loop at SS, top's view and flat
     - +19.1 ps, +18.3 ps (bank 4)
     - +19.1 ps, +18.3 ps (bank 4)
   * - skew across the hierarchy, SS and FF (70,064 registers on ``clk``)
     - 80.4 ps, 54.6 ps
     - 80.4 ps, 54.6 ps
   * - top's cells, placed cell area, power on the workload
     - 103,018, 12,454.8 um2, 150.6 mW
     - 103,018, 12,455 um2, 150.6 mW

The top's setup margin is therefore set by the lanes' fold paths and no
longer by a hold buffer on an input wire. In the top's own view the lanes'
paths read 1.1 ps better than in run ``signoff-1.1-2``; this run does not
show why. The flow's final stage reads the top at +4.7 ps setup and +5.4 ps
hold (+3.2 ps and +5.4 ps before).
Equivalence was proved at both levels, ``make latency`` and ``make rate``
passed (segments 9, 13 and 2 cycles, result to write 8), SLVT is 0% of
493,320 cells and the tile's utilization 64.7%. Mutants count the extra
bench here (tile 29 of 30, 20 of 20; top 27 of 30, 17 of 20).
