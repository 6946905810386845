Runs
====

One row per run that decided something. Slacks are at SS with 5% derates and
the specification's uncertainty, with ideal clocks before the clock tree, and
hold at FF once both corners are loaded. Figures of the top rest on the
tile's views and on the SRAMs' typical-only Liberty. Runs from
``tile-signoff-1`` on are on the frozen RTL (commit ``2e910d3``);
``top-route-2`` has the one change since, the reset bypass gate (commit
``552e2fd``).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um²)
     - record
   * - trial-synthesis
     - dbg_tile
     - synthesis, N = 4, 3, 2
     - -32, -121, -67 (synthesis estimate)
     -
     -
     -
     -
     - 10,286; 9,253; 8,238
     - ``trial-synthesis.rst``
   * - place-1
     - dbg_tile
     - placement, N = 2
     - -8.6
     - -86.3
     - -5.9
     - not routed
     - not routed
     - 9,530
     - ``place-2.rst``
   * - place-1
     - dbg_top
     - placement, 8 top chains
     - -1.6
     - -1.6
     - -7.4
     - not routed
     - not routed
     - not recorded
     - ``place-2.rst``
   * - place-2
     - dbg_top
     - placement, 16 top chains, two-entry bank queues
     - +25.1
     - 0
     - -9.9
     - not routed
     - not routed
     - 12,920
     - ``place-2.rst``
   * - tile-route-1
     - dbg_tile
     - detailed route, outside CI
     - -17.6
     - -1,565
     - +9.2 (SS); -6.6 at FF, not repaired
     - 5 gcell edges at global route
     - 0
     - 67.4% utilization
     - ``tile-route-1.rst``
   * - tile-signoff-1
     - dbg_tile
     - GDS and sign-off, SIGNOFF PASS
     - +8.5 (flow), +14 (sign-off)
     - 0
     - +5.8 (flow), +5.6 (sign-off)
     - 8 gcell edges at global route
     - 0
     - 10,947 (67.6% with taps)
     - ``tile-signoff-1.rst``
   * - mutants-2
     - dbg_top
     - mutants, 27 of 30 and 19 of 20
     -
     -
     -
     -
     -
     -
     - ``mutants-2.rst``
   * - top-route-1
     - dbg_top
     - GDS and sign-off
     - -84.8
     - -9,440
     - -85.4
     - 151 gcell edges at global route
     - 0
     - 152,602 with the tiles
     - ``top-route-1.rst``
   * - top-route-2
     - dbg_top
     - GDS and sign-off, SIGNOFF OPEN (the throughput goal alone)
     - +3.1 (flow), +12.6 (sign-off)
     - 0
     - +10.8 (flow), +10.6 (sign-off)
     - 28 gcell edges at global route
     - 0
     - 14,291 (own cells)
     - ``top-route-2.rst``
   * - mutants-3
     - dbg_tile
     - mutants, 29 of 30 and 20 of 20
     -
     -
     -
     -
     -
     -
     - ``mutants-3.rst``
   * - mutants-4
     - dbg_top
     - mutants, 27 of 30 and 19 of 20
     -
     -
     -
     -
     -
     -
     - ``mutants-4.rst``
   * - closure-1
     - both
     - clean ``make signoff``, SIGNOFF PASS at both levels
     - +1.6 (top, sign-off), +14 (tile)
     - 0
     - +5.0 (top, sign-off), +5.6 (tile)
     - 24 gcell edges at global route (top)
     - 0
     - 14,593 (top's own cells), 10,947 (tile)
     - ``closure-1.rst``
   * - release-1.0
     - both
     - clean rebuild, SIGNOFF PASS with the release bars at both levels, views
       read back
     - +1.6 (top, sign-off), +14 (tile)
     - 0
     - +5.0 (top, sign-off), +5.6 (tile)
     - 24 gcell edges at global route (top), as ``closure-1``
     - 0
     - 14,593 (top's own cells), 10,947 (tile)
     - ``release-1.0.rst``
   * - size-1
     - both
     - synthesis at SS, flat and grouped by module, cells by unit and by
       tile stage, no layout
     - -84 (tile), +6 (top), synthesis estimate
     -
     -
     -
     -
     - 8,254 (tile), 8,695 (top's own cells)
     - ``size-1.rst``
   * - size-2
     - both
     - synthesis at SS of release 1.1's RTL, cells by unit, the size rule at
       N = 2, 3 and 4, rates by lane, queue and entry count, no layout
     - -35 (tile), synthesis estimate
     -
     -
     -
     -
     - 5,971 (tile), 7,101 (top's own cells)
     - ``size-2.rst``
   * - area-layout-1
     - both
     - GDS, release 1.1's RTL on the new outline, sign-off slack and
       electrical groups
     - +4.0 (tile), +7.2 (top), sign-off
     - 0
     - +7.6 (tile), +9.3 (top), sign-off
     -
     -
     -
     - ``area-layout-1.rst``
   * - repair-1
     - dbg_top
     - GDS of release 1.0's RTL with the hold repairs changed, sign-off slack
       and electrical groups
     - +18.5 (sign-off)
     - 0
     - +1.7 (sign-off)
     -
     - 0
     -
     - ``repair-1.rst``
   * - record-1.1
     - both
     - GDS and whole sign-off of release 1.1's RTL from a fresh clone
     - +5.9 (tile), +9.2 (top), sign-off
     - 0
     - +7.0 (tile), +6.2 (top), sign-off
     -
     - 0
     - 7,487 (tile)
     - ``record-1.1.rst``
   * - closure-1.1
     - dbg_top
     - GDS of release 1.1's top, five layouts from the floorplan on, in the
       flow's own timing
     - +23.2 after placement, +4.6 routed (kept layout)
     - 0
     - +5.4 (kept layout)
     -
     -
     -
     - ``closure-1.1.rst``
   * - signoff-1.1
     - both
     - GDS and whole sign-off of release 1.1 from a fresh clone, record renewed
     - +5.9 (tile), +9.5 (top), sign-off
     - 0
     - +7.0 (tile), +3.7 (top), sign-off; flat -4.8 at FF (listed)
     -
     - 0
     - 7,487.3 (tile), 12,439.2 (top's own)
     - ``signoff-1.1.rst``
   * - signoff-1.1-2
     - both
     - GDS and whole sign-off of release 1.1 from a fresh clone after the
       flat hold fix, record renewed
     - +5.9 (tile), +9.4 (top), sign-off; flat +3.1
     - 0
     - +7.0 (tile), +3.7 (top), sign-off; flat +0.1
     -
     - 0
     - 7,487.3 (tile), 12,454.8 (top's own)
     - ``signoff-1.1-2.rst``
   * - release-1.1
     - both
     - fresh clone of ``11fd3d5``, GDS, SIGNOFF PASS with the release bars at
       both levels, views read back
     - +5.9 (tile), +9.4 (top), sign-off; flat +3.1
     - 0
     - +7.0 (tile), +3.7 (top), sign-off; flat +0.1
     -
     - 0
     - 7,487.3 (tile), 12,454.8 (top's own)
     - ``release-1.1.rst``
   * - signoff-1.1-3
     - both
     - GDS and whole sign-off from a fresh clone after the hold buffers'
       flavour change on the core inputs, record renewed
     - +5.9 (tile), +10.6 (top), sign-off; flat +3.1
     - 0
     - +7.0 (tile), +3.7 (top), sign-off; flat +0.1
     -
     - 0
     - 7,487.3 (tile), 12,455 (top's own)
     - ``signoff-1.1-3.rst``
   * - release-1.1-2
     - both
     - fresh clone of ``90d46bc`` (layout f3), GDS, SIGNOFF PASS with the
       release bars at both levels, views read back; release 1.1
     - +5.9 (tile), +10.6 (top), sign-off; flat +3.1
     - 0
     - +7.0 (tile), +3.7 (top), sign-off; flat +0.1
     -
     - 0
     - 7,487.3 (tile), 12,455 (top's own)
     - ``release-1.1.rst``
   * - eco-hits-1
     - dbg_top (ECO)
     - the hit counter added to the routed top of release 1.1 as an ECO, four
       tries, fill and GDS; equivalence, layout checks, own checks
     - +4.9 (flow's final); flat +3.1
     - 0
     - +5.3 (flow's final); flat +0.6
     -
     - 0
     - 348 cells added, none moved
     - ``eco-hits-1.rst``
   * - signoff-1.2
     - all three
     - fresh clone of ``91865d9``: tile, base top and ECO top to GDS, whole
       sign-off of each with the record renewed
     - +5.9 (tile), +10.6 (top and ECO top), sign-off; flat +3.1
     - 0
     - +7.0 (tile), +3.7 (top), +3.2 (ECO top), sign-off; flat +0.6
     -
     - 0
     - 7,487.3 (tile), 12,504.3 (ECO top's own)
     - ``signoff-1.2.rst``
   * - release-1.2
     - tile, ECO top
     - ``274c78e`` in run ``signoff-1.2``'s build folder: SIGNOFF PASS with
       the release bars at the tile and the ECO top, views from the ECO top
       read back; release 1.2
     - +5.9 (tile), +10.6 (ECO top), sign-off; flat +3.1
     - 0
     - +7.0 (tile), +3.2 (ECO top), sign-off; flat +0.6
     -
     - 0
     - 7,487.3 (tile), 12,504.3 (ECO top's own)
     - ``release-1.2.rst``
   * - doc-figures-1
     - dbg_top
     - RTL simulation of ``4603803``: reset to ready, register port edges,
       ``CONTROL`` writes, depth-port waits, packet-store rate at N = 2 to 6;
       no synthesis or layout
     -
     -
     -
     -
     -
     -
     - ``doc-figures-1.rst``
   * - top-route-3
     - dbg_top
     - the top laid out again from its sources, with the hit counter and the
       repair of ``idle``, to GDS; layout and own checks
     - +2.9 (flow's final); flat +2.8
     - 0
     - +4.0 (flow's final); flat +4.0
     -
     - 0
     - 12,795.8 (top's own)
     - ``top-route-3.rst``
   * - signoff-1.3
     - both
     - fresh clone of ``e528081``: both levels to GDS, whole sign-off of each
       with the record renewed
     - +5.9 (tile), +14.6 (top), sign-off; flat +2.8
     - 0
     - +7.0 (tile), +3.6 (top), sign-off; flat +4.0
     -
     - 0
     - 7,487.3 (tile), 12,795.8 (top's own)
     - ``signoff-1.3.rst``
   * - release-1.3
     - both
     - ``c4c6c99`` in run ``signoff-1.3``'s build folder: SIGNOFF PASS with
       the release bars at both levels, views read back; release 1.3
     - +5.9 (tile), +14.6 (top), sign-off; flat +2.8
     - 0
     - +7.0 (tile), +3.6 (top), sign-off; flat +4.0
     -
     - 0
     - 7,487.3 (tile), 12,795.8 (top's own)
     - ``release-1.3.rst``
