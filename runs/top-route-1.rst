First routed top and its sign-off run
=====================================

The top was taken from placement to GDS with the tile of run
``tile-signoff-1`` as eight hardened copies, and judged by ``signoff run
signoff/dbg_top.toml -j 8 --record``. It is not signed off: it routes with
no router violation, but its clock tree leaves setup and hold misses, and the
sign-off command fails the items listed below, each now in
``signoff/pending``.

.. image:: pictures/top-route-1.png
   :width: 100%

Outline
-------

The die is 993.60 x 198.72 um (197,448 um², 5:1). The core's north and
south edges lie 4.32 um inside the die, on rows that are also M4 tracks, so
that the tiles and SRAMs at the core's edges have their pins on tracks; at
4.05 um the router found no access to 5,162 macro pins and stopped. The
tiles stand at 10 um apart, four mirrored on each side of a 217.6 um center.

Two builds
----------

The sign-off run judged a top synthesized against the tile's views from an
earlier tile layout (the same RTL; the views changed in clock insertion and
port arcs), because its synthesis was not repeated when the tile was routed
again. CI's clean build synthesizes the top against the final tile views and
reaches different figures. Both are listed; the CI build is the one that
rebuilds from the committed files.

.. list-table::
   :header-rows: 1

   * - stage
     - sign-off build WNS / hold (ps)
     - CI build WNS / hold (ps)
   * - 3_place
     - +34.0 / +18.6
     - -15.6 / +20.2
   * - 4_cts
     - -153.2 / -75.9
     - -176.3 / -84.0
   * - 5_route, extracted
     - -84.8 / -89.1
     - -86.9 / -56.8
   * - 6_final
     - -84.8 / -85.4
     - -111.9 / -47.0

Both routed with no router violation. The routed repair stage is left out at
the top: on the sign-off build it ran eleven rounds in 15 minutes, setup
slack fell from -85 to -143 ps and hold stayed near -82 ps.

Clock tree
----------

The tree is built from the clk pin at the north center, with each tile's
clock pin counted at the insertion delay of its view (about 320 ps at SS).
The eight tile pins arrive within 17.2 ps of each other (373.5 to 390.7 ps),
and the center's registers at a mean of 659.5 ps, about 40 ps before the
tiles' registers (pin plus the tile's own 311 to 325 ps). Each SRAM's clock
pin joins the leaf of the register on its own clock whose arrival matches
that of the register that reads it. clk_reg has its own tree of 14 leaf
buffers, 160 to 165 ps.

The misses come from that tree. The tree builder balances branches behind
clock gates against the rest coarsely, so the dispatcher's skid entries (on
clock gates) are clocked apart from the registers that feed them, and the
setup SRAMs' write data pass hold buffers that then cost setup. Bank 0's SRAM, on a leaf that matched its reader's arrival before the
SRAM's own load was added, is clocked about 150 ps after the register that
takes its read data. Hold repair leaves the skid entries and the setup
SRAMs' inputs, whose registers also end setup misses.

Sign-off
--------

Lines from the run (sign-off build)::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 31 unread inputs: reg_addr[0], reg_addr[1], reg_wdata[10] ...
    FAIL  crossings    8 of 10 items passed
            fail unlisted/func: u_reg_front.reg_rdata[18] (clk_reg) to scan_out[79] (clk)
            fail reset/rst_n: rst_n to u_reset.core_pipe[0]: stage 1 of 2 must feed one
                 flip-flop of its own clock ..., rst_reg_n to u_reg_front.reg_ack ...
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 15 pins over; worst u_tile7/test_mode 1.189 ns (at most 0.32)
    FAIL  slack        28 of 36 items passed
            fail setup/func/SS: -0.081097 ns, rast_setup_valid to u_dispatch.u_setup.held[5]
            fail hold/func/FF: -0.0646 ns, bcast_data[188] to u_dispatch.u_setup.low_done/SI
            fail setup/shift/SS: -1.5834 ns, scan_en to u_tile0/scan_en
            fail hold/shift/SS: -0.38304 ns, u_reg_front.request to u_request_sync.stage1
    FAIL  gatesim      0 of 16 items passed
            fail synth/test=workload: depth_valid high while the core is in reset or initializing
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.5756 % (at most 2), 22.5 mV at u_bank4.u_sram.u_ram
    FAIL  clocks, sdc, constrained, exceptions
            error run: openroad had not finished after 60 minutes (patience = 3 ...)
    PASS  drc          3 of 3 items passed, 5790 s
    PASS  levels       1 of 1 items passed
    OPEN  goals        bench_partial_pixels_per_kcycle: 1329 (at least 2660)
    PASS  lock, size, design, placement, grid, equiv, bench, rtl, coverage,
          parasitics, macros, corners, power, lvs, routing, mutants
    figures: synth_cells=56627 die_area_um2=1.9745e+05 cell_area_um2=12897
      wire_length_um=1.3558e+06 power_mw=137.24 setup_slack_ns=-1.5834
      hold_slack_ns=-0.38304
    SIGNOFF FAIL dbg_top (not signed off): 18 passed; failed: gatesim,
      structure, crossings, ir, slack, clocks, electrical, sdc, constrained,
      exceptions; open: goals

The run took 96 minutes at eight threads, 80 of them in drc (400 windows).

What each needs:

* ``structure``: the register port leaves the low address bits and write
  data above bit 2 unread, which the specification allows; they are now
  listed under ``[[allow]]``.
* ``crossings``: scan chain 79 runs on clk_reg, but the functional
  constraints give ``scan_out[79]`` a delay on clk, so its last flop is seen
  as a crossing into clk. The reset items trace the raw resets through the
  test_mode bypass of the reset synchronizers into the first pipeline
  stage and the register front end, although the functional mode holds
  test_mode at 0; why the trace passes the bypass is not yet understood.
* ``electrical``: test_mode is held by case analysis in both modes, so no
  step buffered its net to the tiles.
* ``slack``: the functional misses are the tree's, above. In shift, scan_en
  reaches the tiles 1.58 ns late for the 5 ns shift clock after the tester's
  1.5 ns, and the register handshake's synchronizers are timed as a
  same-clock path in shift.
* ``gatesim``: the top bench checked ``depth_valid`` from the first cycle of
  the initial reset, before the reset stages act, and failed from a random
  start state; the bench now waits 16 cycles, as it did for a reset in
  traffic, and takes no depth transfer before then. A run of ``--only
  bench,gatesim`` on the same layout then passed (16 of 16).
* ``clocks``, ``sdc``, ``constrained``, ``exceptions``: the one timing audit
  session that serves them, func at SS, had not finished after 60 minutes;
  its log holds a thousand warnings that clk and clk_reg have no common
  period. None of the four was judged.
* ``ir``: 3.6% on VDD and 3.4% on VSS at bank 4's SRAM against 2%.

Own checks across the hierarchy
-------------------------------

``make own-checks`` on the routed netlists and parasitics of both levels
(sign-off build; the top's and the tile's SPEF from the flow's extraction,
each tile copy read by its path; 109 minutes in all):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func, setup at SS
     - -84.9 ps, TNS -8,679 ps, 352 endpoints; worst path across a tile
       boundary +88.6 ps
   * - flat timing, func, hold at FF
     - -65.8 ps, 2,305 endpoints; inside the tiles -8.6 ps on scan inputs of
       tile 5, where the tile alone met hold by 5.6 ps
   * - flat timing, shift, setup at SS
     - -1,630.5 ps (scan_en to the tiles)
   * - flat timing, shift, hold at FF
     - -250.9 ps, 2,342 endpoints
   * - clock skew across both levels, clk
     - 90.0 ps at SS (576.6 to 666.6 ps over 105,176 registers), 64.8 ps at
       FF; worst pair across a tile boundary 39.6 ps; passes 120 ps
   * - clock skew, clk_reg
     - 19.7 ps at SS, 4.7 ps at FF
   * - SLVT share
     - 0% per level and over the design (674,748 cells)
   * - tile utilization
     - 67.6% against 68%

Each flat-timing miss stands in ``signoff/pending``. The skew is taken from
the midpoint of each register's early and late arrival, and in shift mode
and at TT it was not measured.

Scan and reset on the routed netlists: ``make scan-sim`` shifted through
all 8 tile chains and all 80 top chains (longest 1,395 flops, 0 errors) and
``make xcheck`` found no control output unknown after reset at either level.
Both routed netlists were proved equal to the RTL (``make equiv``).
