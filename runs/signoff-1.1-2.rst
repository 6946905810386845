Whole sign-off of release 1.1 after the flat hold fix, record renewed
======================================================================

``make -k -j 2 THREADS=8 signoff`` ran on a fresh clone of commit ``bc8ca54``
with an empty build folder and an empty home, from 17:32 to 19:50. The
layout is layout f2 of run record ``closure-1.1``: the top's routed repair
gives the 1,063 registers behind the core inputs 15 ps more hold uncertainty
than the constraints. Its DEFs equal, byte for byte, those of the layout in
the working build and of a local CI run of the same commit. Both levels
signed off, the sign-off command renewed ``runs/signoff.csv``
(``--record``), and every own check passed, so ``signoff/pending`` is empty.

::

    SIGNOFF PASS dbg_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dbg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines of the reports::

    dbg_tile slack setup/func/SS pass 0.005879 ns (at least 0), u_sequencer.pixel_full$_DFF_P_/QN
      to u_edge.g_pair[0].product_dy_top[27]$_DFF_P_/D
    dbg_tile slack hold/func/FF pass 0.006973 ns (at least 0), g_cross[0].u_cross.start_depth[27]$_DFF_P_/QN
      to u_operands.u_sum.copy[527]$_DFF_P_/SI
    dbg_top slack setup/func/SS pass 0.009448 ns (at least 0), rast_setup_valid
      to u_dispatch.u_setup.held[5]$_DFF_P_/D
    dbg_top slack hold/func/FF pass 0.003685 ns (at least 0), scan_in[64]
      to u_regfile.g_counter[2].value[21]$_DFF_P_/SI
    dbg_top ir drop/VDD pass 1.4148 % (at most 2), 8.91 mV at u_tile3 (284.488, 86.13)
    dbg_top ir drop/VSS pass 1.4375 % (at most 2), 9.06 mV at u_tile2 (203.22, 86.13)
    dbg_top clocks port_skew/func/SS/clk pass 0.025833 ns (at most 0.037035)
    dbg_top power total pass 150.6 mW on the run test=workload, mode func, corner SS

Against run ``signoff-1.1``
---------------------------

Only the top's routed repair changed, so the tile's figures repeat run
``signoff-1.1`` exactly.

.. list-table::
   :header-rows: 1

   * - figure
     - run ``signoff-1.1``
     - this run
   * - top setup at SS, hold at FF (sign-off)
     - +9.5 ps (lanes' fold), +3.7 ps
     - +9.4 ps (``rast_setup_valid`` to the skid's ``held[5]``), +3.7 ps
   * - flat timing, func: setup at SS, hold at FF
     - +3.1 ps, -4.8 ps (failed, listed)
     - +3.1 ps, +0.1 ps
   * - flat timing, shift: setup at SS, hold at FF
     - +653.8 ps, -4.8 ps (failed, listed)
     - +653.8 ps, +0.1 ps
   * - bank loop at SS, top's view and flat
     - +19.1 ps, +18.3 ps (bank 4)
     - +19.1 ps, +18.3 ps (bank 4)
   * - skew across the hierarchy, SS and FF (70,064 registers on ``clk``)
     - 80.4 ps, 54.6 ps
     - 80.4 ps, 54.6 ps
   * - top's placed cell area, power on the workload
     - 12,439.2 um2, 150.5 mW
     - 12,454.8 um2, 150.6 mW

Equivalence was proved at both levels, the scan shift passed through 80
chains (the longest 904 flops) with 0 errors, the unknown-state reset with 0
errors at both levels, ``make latency`` and ``make rate`` passed, SLVT is 0%
of 493,320 cells and the tile's utilization 64.7%.

A weakness that this run shows
------------------------------

The top's worst setup path is now an input wire with a hold buffer:
``rast_setup_valid`` to ``u_dispatch.u_setup.held[5]`` at +9.4 ps, of which
29 ps is one hold buffer (``hold126012``, BUFx2) that the routed repair put
there for the 15 ps margin; without it the path would have about +38 ps.
That end met hold by +15.3 ps in the top's view before, 2.7 ps short of the
18 ps aimed at, and the smallest buffer the repair chose gives 29 ps at SS.
The lanes' fold paths, which set the top's margin in run ``signoff-1.1``,
are 0.1 ps behind. So the top's setup margin is again set, by 0.1 ps, by a
hold buffer on an input wire, which the job's target excludes. It is listed
as open in the release record; the fix (a hold repair that keeps the setup
slack of those ends above the lanes', or a finer delay cell on them) needs
another layout and sign-off.
