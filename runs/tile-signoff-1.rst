Tile to GDS and sign-off
========================

The tile of commit ``25c1c4e`` taken from synthesis to GDS with ``make
tile-gds`` (eight threads) and judged by ``signoff run signoff/dbg_tile.toml
-j 6 --record``: **SIGNOFF PASS**, 26 checks passed, in 26 minutes. The
figures stand in ``runs/signoff.csv``.

.. image:: pictures/dbg_tile_route.png
   :width: 30%

Outline
-------

The outline is 85.752 x 190.080 um (16,299.7 um²), from the synthesized cell
area with 22% growth for repair, the scan_en tree and hold buffers, at 68%
target utilization. The final layout holds 11,018.6 um² of cells and taps
over the core, 67.6% (``final.tcl``'s count; sign-off counts 10,946.6 um² of
cells without taps). The earlier outline, 80.352 x 181.980 um, reached 75%
after the tree once repair paid for speed, and was given up.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - note
   * - synthesis
     - -84 (estimate)
     -
     -
     - 55,144 cells, 11,155 registers
   * - 3_place
     - +23.3
     - 0
     - +18.9
     - 62.2% utilization
   * - 4_cts
     - +11.8
     - 0
     - +8.1
     - tree 311 to 325 ps, 13.8 ps skew by the tree builder
   * - 5_1_groute
     - -1.1
     - -1.1
     - +3.6
     - 37% of tracks, M4 48%
   * - 5_route
     - +8.5
     - 0
     - +5.8
     - 0 router violations, 367,593 um of wire
   * - 6_final
     - +8.5
     - 0
     - +5.8
     - decap and fill
   * - sign-off
     - +14
     -
     - +5.6
     - all modes and corners

Changes that closed it
----------------------

The first route of this session (``tile-route-1``'s flow with hold repaired
at FF too) ended at -43.7 ps. The worst paths ran between clock-gated
branches whose clocks differed by 45 to 60 ps: about 20 ps of tree skew and
the 5% derates on some 200 ps of tree below the clock gates. Four changes
were made, each for a cause seen in the paths:

* ``core_rst`` is registered at the tile's pin, so it no longer reaches the
  clock-gate enables from the port.
* The crossing evaluators pick their operands from the parameter stage's
  step into registers, which takes the six-way select out of the adder path.
* Repair prices area lower (hook ``repair_settings``): at the default price
  it stopped about 40 ps short with cells still to size. The outline grew to
  keep 68%.
* The tree's leaves aim at 50 ps of slew at SS (hook ``clock_tree``), not
  37 ps. Skew by the tree builder's count fell from 20 to 12 ps and the
  setup lost to the tree from 34 to 24 ps.

The first full sign-off run, on the layout before the last two fixes below,
failed these items::

    fail unread_input: test_mode
    fail slew/func/SS: 20 pins over; worst u_reduce.u_pick_gate.u_icg/SE 0.365 ns (at most 0.32)
    fail port_buffers: 3 ports meet logic with no buffer or pad between: bcast_valid, pix_valid, scan_en
    fail setup/func/SS: -0.002916 ns, 8 of 22365 endpoints
    fail hold/shift/SS: -0.05025 ns, scan_en to u_reduce.res_zmax[17]$_DFF_P_/SE

``test_mode`` is unread in the tile and is listed under ``[[allow]]``. The
flow now leaves ``scan_en`` free instead of at 0, with the tester's earliest
arrival, so that its tree is repaired for slew and shift paths for hold, and
every port gets a buffer. The gate-level runs then failed because the bench
sampled outputs in the first cycle of the initial reset, which the pin
register of ``core_rst`` leaves undefined; the bench now gives the first two
cycles of every reset, as it already did for a reset in traffic.

From the passing run::

    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      8 of 8 items passed
    PASS  mutants      2 of 2 items passed
    figures: synth_cells=55144 cell_area_um2=10947 wire_length_um=3.6719e+05
      power_mw=8.2797 setup_slack_ns=0.014 hold_slack_ns=0.0056
    SIGNOFF PASS dbg_tile: 26 passed

Not judged here: the sign-off command's drc runs on 36 of the die's windows
(``--seed`` draws others), ASAP7 has no LVS deck (wires and vias are traced
to the cells' pins) and no antenna rules. The tile's views for the top were
written from this layout, one corner a session; the top's flat timing
across both levels is in the top's record.

Second run on the same layout
-----------------------------

The same tile was judged again with signoff 1.6d (``signoff run
signoff/dbg_tile.toml -j 8``, 18 minutes), on the build that CI's clean
checkout also makes (the same routed DEF, sha256 ``98dc144b...``)::

    PASS  slack        30 of 30 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS dbg_tile: 27 passed; not applicable: frozen, macros, antenna,
      rebuilt, levels, goals, faults

Its figures lie within the sign-off command's 2% of ``runs/signoff.csv``.
