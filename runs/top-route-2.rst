Second routed top: clock gates split, SRAM clocks hung by arrival, denser grid
==============================================================================

The top was taken again from synthesis to GDS with the tile of run
``tile-signoff-1`` as eight hardened copies, after the changes below, and
judged by ``signoff run signoff/dbg_top.toml -j 8 --record``. The build is
the one that ``make`` makes from the committed files: the top was synthesized
against the final tile views, and CI's clean build of the same commit wrote
the same routed DEF for both levels (sha256 ``70eac414...`` for the top,
``98dc144b...`` for the tile), in a ``make ci`` of 37 minutes that passed.

.. image:: pictures/top-route-2.png
   :width: 100%

What changed since ``top-route-1``
----------------------------------

* RTL, with the crossings report of ``top-route-1`` as the reason: the
  test_mode bypass of both reset synchronizers passes an AND2 cell behind the
  new ``dbg_test_gate`` wrapper, kept through synthesis and layout, so that
  with test_mode held low the raw resets reach only the synchronizers. The
  mux had been merged into OA222 cells whose redundant term carried rst_n to
  ``u_reset.core_pipe[0]`` with test_mode at 0.
* Constraints: chain 79's scan ports take their functional delays on
  clk_reg; the shift constraints bound the clk/clk_reg crossings as the
  functional ones do (every chain holds flops of one clock); sign-off
  patience 3 for the timing audit.
* Flow: scan_en bounded to 3 ns from its port during repair (placement had
  strung it through 57 buffers, 3.4 ns), test_mode buffered (its case
  analysis had kept every repair off its net), the bypass gates
  ``dont_touch``, 20 ps of hold uncertainty at the tiles' clock pins in the
  flow (flat timing had read hold at tile inputs some 14 ps worse than the
  views).
* Clock tree: clock gates over more than 128 registers split by location
  into copies over at most 64 (21 gates, 101 copies); each SRAM's clock pin
  hung where its clock, with the pin's load, arrives nearest its reader's,
  which put all ten behind a buffer of their own from the net above the
  leaves.
* Routed repair at the top, as at the tile.
* Grid: M6 straps every 5.4 um (10.8 before) and M7 every 10.8 um (21.6).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - 3_place
     - -21.7
     - -76.5
     - +19.3
   * - 4_cts, tree built
     - -278.7
     - -7,484
     - -66.4
   * - 4_cts, repaired
     - -18.0
     - -179.5
     - +7.9
   * - 5_1 global route
     - -11.2
     - -66.9
     - -16.1
   * - 5_2 global-route repair
     - -5.7
     - -20.0
     - +8.1
   * - 5_route, extracted
     - +1.9
     - 0
     - -7.2
   * - 5_eco, routed repair, extracted
     - +3.1
     - 0
     - +10.8
   * - 6_final
     - +3.1
     - 0
     - +10.8

The placed misses are ``rast_setup_valid`` into the setup skid's clock
gates, which the tree then moves. Right after the tree, before repair, the
worst ends were ``scan_en`` against its 3 ns bound, since the port's delay
then counts from the mean register arrival, and the enables of the far pixel
slices' clock gates; repair took both up. Global routing left 28 gcell edges
over (151 in ``top-route-1``), detailed routing no violation, and the routed
repair's one round no violation either. Synthesis gave 57,263 cells
(``top-route-1``: 56,627 against older tile views).

Clock tree
----------

The tree of clk reaches the center's registers at a mean of 600.3 ps at SS
and the eight tile pins within 291.4 to 329.1 ps of the port (a spread of
37.8 ps; 17.2 ps in ``top-route-1``); with the tile's own 311 to 325 ps, the
tiles' registers sit some 20 to 50 ps after the center's. clk_reg's tree
reaches its 58 registers at 136.6 to 143.4 ps. The ten SRAMs are clocked at
652 to 673 ps at SS, 10 to 33 ps after their readers (the setup SRAMs are the
latest); on a leaf alone, in the first try of this run, they were 25 to 90 ps
late.

Sign-off
--------

``signoff run signoff/dbg_top.toml -j 8 --record`` (signoff 1.6d), 99
minutes at eight threads, most of it in drc (400 windows) and the timing
audit (83 minutes, within the patience of 3). Lines from the run::

    PASS  size, design, structure, placement, bench, grid, coverage, equiv,
          crossings, rtl, electrical, parasitics, slack, corners, macros,
          gatesim, lvs, power, routing, ir, mutants, exceptions, clocks,
          constrained, sdc, drc, levels, lock
    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.012595 ns, rast_setup_valid to
                 u_dispatch.u_setup.u_skid.g_entry[0].u_gate.u_icg_split5/ENA
            hold/func/FF: 0.010627 ns, u_dispatch.u_broadcast.released_entry[7]
                 to u_bcast_slice2.out_data[243]/SI
            setup/shift/SS: 0.80106 ns; hold/shift/FF: 0.010627 ns
    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/clk: 0.023835 ns (at most 0.037035); 0 of 1443
                 port registers over
            slew/func/TT: 40.063 ps (at most 60)
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.5822 % (at most 2), 9.97 mV at u_bank5.u_sram.u_ram
            drop/VSS: 1.5144 % (at most 2), 9.54 mV at u_bank4.u_sram.u_ram
    PASS  mutants      27 of 30 (90%) and 19 of 20 (95%) caught
    PASS  drc          0 violations
    OPEN  goals        1 of 2 items passed
            fail bench_partial_pixels_per_kcycle: 1329 (at least 2660) [open]
    figures: synth_cells=57245 die_area_um2=1.9745e+05 cell_area_um2=14291
      wire_length_um=1.3564e+06 power_mw=139.68 setup_slack_ns=0.012595
      hold_slack_ns=0.010627 clock_skew_ns=0.068378 port_skew_ns=0.040177
    SIGNOFF OPEN dbg_top (not signed off): 28 passed; open: goals; not
      applicable: frozen, antenna, rebuilt, faults, record

Every check passes. The top is not signed off only because of the throughput
goal, written for ``CROSS_EVALUATORS`` = 4 and listed in ``signoff/pending``
since the trial synthesis set N = 2. The SRAMs have typical views only, so
their paths, their power and the drop at them are estimates, as the command
notes. The figures are in ``runs/signoff.csv``.

Checks outside the sign-off command, on the same layout:

* ``scripts/check_layout.tcl`` on the placed and the routed top (the top's
  halves of ``make check`` and ``make check-final``): outline, pins, macros,
  scan chains (16, the longest 1,062 flops) and supplies pass; routed, every
  signal net is routed, there is no router violation, every supply pin is
  joined, and the flow's slack is +3.1 ps setup and +10.8 ps hold; placed,
  the -21.7 ps miss is the one pending row.
* the command's early checks on the routed DEF: ``constrained`` and ``sdc``
  pass.
* equivalence of the routed netlist with the RTL: proved (mode replace),
  after ``scripts/fold_gate_copies.py`` found each of the 101 clock-gate
  copies to take its original's clock, enable and test enable and folded it
  into the original.
* ``make scan-sim`` and ``make xcheck`` on the routed top: a shift through
  all 80 chains (longest 1,395 flops, 1,459 cycles, no error), and no
  control output unknown after reset.

Own checks across the hierarchy
-------------------------------

On the routed netlists and the flow's parasitics of both levels (the tile of
``tile-signoff-1``, each of its eight copies read by its path):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func, SS setup
     - +8.0 ps, no failing endpoint
   * - flat timing, func, FF hold
     - +5.8 ps, no failing endpoint
   * - flat timing, shift, SS setup
     - +762.6 ps
   * - flat timing, shift, FF hold
     - +5.8 ps
   * - clock skew across both levels
     - 69.8 ps at SS, 57.1 ps at FF over all registers of both levels (the
       setup SRAM u_low the latest at SS), against 120 ps
   * - SLVT share
     - 0% per level and of 683,161 cells in all
   * - tile utilization
     - 67.6% against 68%

In ``top-route-1`` flat hold inside tile 5 missed by 8.6 ps at its scan
inputs; the top's flow now keeps 20 ps of hold uncertainty at the tiles'
clock pins, and flat hold meets.

What remains
------------

* The throughput goal (1,329 partial pixels per 1,000 cycles at N = 2
  against 2,660 written for N = 4).
* The placed top misses by 21.7 ps into the setup skid's clock gates from
  ``rast_setup_valid``, which the tree's split gates take up; the gating
  check there stays the top's tightest path (+12.6 ps at sign-off).
* ``make signoff`` was not run end to end from a clean checkout in one go:
  the tile's sign-off is that of ``tile-signoff-1``, and the top's flow, its
  sign-off and the own checks were run as separate steps on the build that
  ``make`` makes.
