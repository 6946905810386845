Whole sign-off of release 1.3, record renewed
=============================================

``make -k -j 2 THREADS=8 signoff`` ran on a fresh clone of commit ``e528081``
beside the locked files, with an empty build folder and an empty home, from
15:38 to 17:08 (90 minutes). It built the tile and the top from the sources,
with the hit counter and the repair of ``idle`` in the top (run record
``top-route-3``), and ran the sign-off command with ``--record`` at the tile
and then at the top. Both passed, and make's exit status was 0::

    SIGNOFF PASS dbg_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dbg_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The lock check passed at both levels (0 of 6 locked files missing or
changed). The tile's and the top's DEF equal those of the working build of
run ``top-route-3`` byte for byte, and the tile's figures equal those of run
``release-1.1-2``. The command wrote the top's 17 figures to
``runs/signoff.csv``; the tile's rows were written again unchanged.

Lines of the top's reports::

    slack setup/func/SS pass 0.01458 ns (at least 0), u_dispatch.u_output.pix_valid[7]$_DFF_P_/QN
      to u_pix_slice7.g_gated.u_gate.u_icg/ENA
    slack hold/func/FF pass 0.003581 ns (at least 0), u_dispatch.u_setup.high_done$_DFF_P_/QN
      to u_dispatch.u_setup.u_high.u_ram/we_in
    faults idle_beside_invalidate pass caught by bench:run/test=status: BENCH FAIL (6 errors) ...
      STATUS 0x0000000b reads idle beside invalidate_busy
    faults idle_before_flush_done pass caught by bench:run/test=flush: BENCH FAIL (2 errors) ...
      STATUS 0x00000003 reads idle after a flush that has not set flush_done
    faults top_hit_decision pass caught by bench:run/test=directed: BENCH FAIL (2 errors) ...
      directed, HITS: register 0x0028 reads 0x000008e5, expected 0x000006d3
    rtl registers pass 12332 of 12332 registers' next states proved equal to the RTL
    clocks port_skew/func/SS/clk pass 0.015482 ns (at most 0.037035)
    ir drop/VDD pass 1.4146 % (at most 2), 8.91 mV at u_tile3 (284.488, 86.13)
    ir drop/VSS pass 1.4378 % (at most 2), 9.06 mV at u_tile2 (203.22, 86.13)
    power total pass 151 mW on the run test=workload, mode func, corner SS
    mutants all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    mutants control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The mutant survivors are those of releases 1.1 and 1.2 (top 4, 6 and 13,
control 91, 103 and 105). The fault ``idle_before_flush_done`` was caught
first by the ``flush`` run, through the flush rule on a clearing write's
returned value; the ``status`` run catches it as well (run
``top-route-3``).

Own checks and netlist runs
---------------------------

Flat timing across both levels: func +2.8 ps setup at SS and +4.0 ps hold at
FF, shift +493.3 ps and +4.0 ps. Skew across the hierarchy 56.7 ps at SS and
36.2 ps at FF against 120 ps. The bank loop +16.4 ps in the top's view and
+13.3 ps flat (bank 6), with no floor set. SLVT 0% at both levels, tile
utilization 64.7%. Both routed netlists were proved equal to their RTL by the
project's own proof. The scan shift through the 80 chains (longest 904, at
the top 819) and the reset from an unknown state ran with 0 errors. The
latency bench passed, and the rate bench printed 1,142 partial pixels per
1,000 cycles on corners and 1,333 on edges.
