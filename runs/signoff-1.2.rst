Whole sign-off of release 1.2, record renewed
=============================================

``make -k -j 2 THREADS=8 signoff`` ran on a fresh clone of commit ``91865d9``
with an empty build folder and an empty home, from 04:05 to 06:24 (139
minutes). It built the tile and the base top from the frozen sources, made
the ECO of release 1.2 on the base top (run record ``eco-hits-1``), and ran
the sign-off command with ``--record`` at the tile, the base top and the ECO
top, one after the other. All three passed, and make's exit status was 0::

    SIGNOFF PASS dbg_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dbg_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dbg_top_hits: 30 passed; not applicable: lock, antenna, rebuilt, record

The clone stood in a scratch folder with no locked files beside it, so the
lock check had nothing to compare and was not applicable in this run. The
lock check of every configuration passes in the working copy, and the
release run (``release-1.2``) runs it. The tile's and the base top's DEF equal
those of the working build byte for byte, as does the ECO top's DEF, and
the tile's and the base top's figures equal those of run ``signoff-1.1-3``.
The command added the ECO top's 17 figures to ``runs/signoff.csv``; the rows
of the tile and the base top were written again unchanged.

Lines of the ECO top's reports::

    slack setup/func/SS pass 0.010593 ns (at least 0), u_lanes.g_input[7].zmax_inverted[17]$_DFF_P_/QN
      to u_lanes.g_lane[10].u_lane.fold_zmax[12]$_DFF_P_/D
    slack hold/func/FF 0.003198 ns (at least 0), scan_in[64] to u_regfile.g_counter[2].value[21]$_DFF_P_/SI
    frozen placement pass 0 changes
    goals cells_moved pass 0 (at most 0)
    faults hits_decision pass caught by bench:run/test=directed: BENCH FAIL (2 errors), after: BENCH ERROR
      at cycle 18639: directed, HITS: register 0x0028 reads 0x000008e5, expected 0x000006d3 ...
    equiv registers pass 12332 of 12332 registers' next states proved equal to the synthesised netlist
    rtl registers pass 12332 of 12332 registers' next states proved equal to the RTL
    clocks slew/func/TT pass 54.905 ps (at most 60), u_regfile.g_counter[6].value[8]$_DFF_P_/CLK
    ir drop/VDD pass 1.4146 % (at most 2), 8.91 mV at u_tile3 (284.488, 86.13)
    ir drop/VSS pass 1.4373 % (at most 2), 9.05 mV at u_tile2 (203.22, 86.13)
    power total pass 150.4 mW on the run test=workload, mode func, corner SS
    mutants all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)

Base top and ECO top
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``dbg_top`` (release 1.1's top)
     - ``dbg_top_hits`` (ECO top)
   * - setup at SS (sign-off), worst path
     - +10.6 ps, the lanes' fold path
     - +10.6 ps, the same path
   * - hold at FF (sign-off), worst path
     - +3.7 ps, scan hop into ``g_counter[2].value[21]``
     - +3.2 ps, the same hop
   * - shift setup at SS (sign-off)
     - +663.9 ps
     - +662.0 ps
   * - registers, synthesized cells (sign-off's count)
     - 12,272, 45,133
     - 12,332, 45,393
   * - placed cells, cell area
     - 86,160, 12,454.8 um2
     - 86,508, 12,504.3 um2
   * - cells added, moved, removed, resized; nets rerouted
     -
     - 348, 0, 0, 0; 652
   * - power on the workload at SS, of it macros and clock
     - 150.6 mW, 136.4 mW, 4.27 mW
     - 150.4 mW, 136.4 mW, 4.23 mW
   * - drop, VDD and VSS
     - 1.41%, 1.44%
     - 1.41%, 1.44%
   * - port skew at SS (clk)
     - 35.9 ps
     - 35.9 ps
   * - mutants, all and control; lines and branches
     - 27 of 30 (1 proved equivalent), 17 of 20; 100%, 99.0%
     - 27 of 30 (1 proved equivalent), 17 of 20; 100%, 99.0%
   * - partial pixels per 1,000 cycles, result to write
     - 1,330, 8 cycles
     - 1,330, 8 cycles

The ECO's hold margin at FF is 0.5 ps less than the base's on the same scan
hop, and its power 0.1 mW less on the same workload. The bench of the ECO top
is the patched one, whose workload run is unchanged, and the command read
the new flops' activity from it. The own checks of this run read the ECO top:
flat timing +3.1 ps setup at SS and +0.6 ps hold at FF in func, +653.6 ps and
+0.6 ps in shift; skew 80.4 ps at SS and 54.6 ps at FF over 70,124 registers
on ``clk``; the bank loop +19.1 ps in the top's view and +18.3 ps flat (bank
4); SLVT 0% of 493,668 cells. Equivalence was proved at the tile, the base
top and the ECO top, the scan shift and the unknown-state reset ran with 0
errors, and ``make latency`` and ``make rate`` passed.
