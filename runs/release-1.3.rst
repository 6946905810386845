Release 1.3
===========

Release 1.3 is commit ``c4c6c99``: the tile of release 1.1 and a top laid out
again from its sources (run ``top-route-3``). The sources now hold the hit
counter that release 1.2 added by ECO, and ``STATUS.idle`` reads 0 through
the whole of an invalidate and through a flush until ``flush_done`` is set.
``make -k -j 2 THREADS=8 release`` ran in run ``signoff-1.3``'s clone and
build folder, moved to ``c4c6c99`` (no source of a build step changed, so
make rebuilt no stage), with an empty home, from 17:13 to 18:32 (78 minutes), and held
both levels to the release bars::

    SIGNOFF PASS dbg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbg_top: 31 passed; not applicable: frozen, antenna, rebuilt

make exited 0. At both levels the lock check passed (0 of 6 locked files
changed) and the record held (17 of 17 figures at the tile, 19 of 19 at the
top, within 2% of run ``signoff-1.3``). The own checks, equivalence, the scan
shift and the unknown-state reset gave run ``signoff-1.3``'s figures again.
The hand-off views were written from this build and read back
(``check-views``: 8 and 2 passed at each level; the top's Liberty at each
corner has 989 pins, each timed against its clock but ``test_mode`` and 175
unread inputs), and ``views-test`` caught each of its seven broken views.
The hand-off constraints count the top's port budgets from clock arrivals of
420.6 to 490.8 ps at SS and 263.4 to 305.4 ps at FF on ``clk``.

From 1.2 to 1.3, top
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run ``release-1.2``)
     - release 1.3 (run ``release-1.3``)
   * - layout
     - release 1.1's routed top with 348 cells added by ECO
     - laid out from synthesis on release 1.1's floorplan
   * - registers; synthesized cells (sign-off's count)
     - 12,332; 45,393
     - 12,332; 45,261
   * - placed cells, cell area (top's own)
     - 86,508, 12,504.3 um2
     - 93,774, 12,795.8 um2
   * - setup at SS, sign-off
     - +10.6 ps (the lanes' fold path)
     - +14.6 ps (a pixel slice's clock-gate enable)
   * - hold at FF, sign-off
     - +3.2 ps (scan hop into ``g_counter[2].value[21]``)
     - +3.6 ps (a setup SRAM's write enable)
   * - flat timing, func: setup at SS, hold at FF
     - +3.1 ps, +0.6 ps
     - +2.8 ps, +4.0 ps
   * - flat timing, shift: setup at SS, hold at FF
     - +653.6 ps, +0.6 ps
     - +493.3 ps, +4.0 ps
   * - bank loop at SS, top's view and flat
     - +19.1 ps, +18.3 ps (bank 4)
     - +16.4 ps, +13.3 ps (bank 6)
   * - skew over all registers on ``clk``, SS and FF
     - 80.4 ps, 54.6 ps
     - 56.7 ps, 36.2 ps
   * - port skew, clk at SS
     - 23.4 ps (limit 37.0)
     - 15.5 ps (limit 37.0)
   * - insertion delay on ``clk`` at SS and FF, early to late
     - 463.4 to 533.1 ps, 292.0 to 337.3 ps
     - 420.6 to 490.8 ps, 263.4 to 305.4 ps
   * - power on the workload at SS
     - 150.4 mW
     - 151.0 mW
   * - static drop, VDD and VSS
     - 1.41%, 1.44%
     - 1.41%, 1.44%
   * - partial pixels per 1,000 cycles; latency
     - 1,330; 8 cycles
     - 1,330; 8 cycles
   * - mutants, all and control (the configured bench alone)
     - 27 of 30 (1 more proved equivalent), 17 of 20
     - 27 of 30 (1 more proved equivalent), 17 of 20
   * - planted faults caught by the bench
     - 1 of 1
     - 3 of 3
   * - line and branch coverage
     - 100%, 99.0% (403 of 407)
     - 100%, 99.0% (403 of 407)
   * - longest scan chain, tile and top
     - 904, 848
     - 904, 819
   * - CI
     - 1,154 s locally, beside a sign-off run
     - 1,020 s locally for ``6fe942c``, beside a sign-off run

The tile is release 1.1's, rebuilt to the same DEF, and its figures are those
of run ``release-1.1-2``: +5.9 ps setup, +7.0 ps hold, 9.83 mW.

The new layout gives more setup margin at sign-off and less skew than
release 1.2's, and hold at FF in flat timing rose from +0.6 to +4.0 ps. The
bank loop's margin fell, with bank 6 now the worst bank, at +16.4 ps in the
top's view and +13.3 ps flat; the own checks set no floor on the loop for a
new layout, and the loop was not examined for the cause of the change.

Also in this release
--------------------

* The layout check holds every signal and clock net's wires, vias and
  patches to the level's routing layers (M5 at the tile, M7 at the top) and
  names the net and layer of a miss. It walked 54,180 nets at the tile and
  96,138 at the top, and its failing-input test catches a wire and a via
  raised to M6 at the tile.
* The interface, the specification and the integration notes give ten
  corrected or added figures and rules, measured in run ``doc-figures-1``.
* The files of release 1.2's ECO stay in the tree outside the build and CI,
  listed in ``eco/hits/README.rst``, and run at commit ``274c78e``.

Open
----

* The SRAMs have a typical view only, so timing, power and drop at them are
  estimates.
* The bench reaches the forward path in its ``hits`` run but cannot see it,
  and counter wrap at 2^32 is not exercised.
* The ``status`` sweeps run at one phase relation of the two clocks, and the
  flush sweep flushes an empty cache only.
* Top mutant 13 is neither caught nor proved. The other survivors are those
  of release 1.1.
