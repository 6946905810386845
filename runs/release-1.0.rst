Release 1.0
===========

Release 1.0 is commit ``d48a47f``, built from a fresh clone with an empty
``build/`` link, an empty ``HOME`` and ``THREADS=8``, and judged with the
release bars at both levels. Both levels passed::

    SIGNOFF PASS dbg_tile: 28 passed; not applicable: frozen, macros, antenna,
      rebuilt, levels, faults
    SIGNOFF PASS dbg_top: 30 passed; not applicable: frozen, antenna, rebuilt,
      faults

.. image:: pictures/release-1.0.png
   :width: 100%

How it was run
--------------

``make -k -j 2 release`` at commit ``25e35ba`` first built both levels from
the RTL to GDS (19:23 to 19:55, 32 minutes, five of them for the tile). Its
sign-off step stopped with an error of the sign-off command, which does not
write the record in a release run (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``). The target was
changed to apply the release bars in place of ``--record`` (commit
``d48a47f``, which changes only the Makefile's release target and the
documents, so no input of a layout stage), and started again in the same
clone at 20:14. Make found
every layout stage up to date and ran ``signoff run --release`` at the tile
and then at the top, the own checks, equivalence, the scan shift and the
unknown-state reset, then ``make views``, ``make check-views`` and ``make
views-test``. The release runs hold every main figure within 2% of the
record that run ``closure-1`` wrote for the same layout, so the record was
not written again.

The top's release run took 112 minutes (21:26 to 23:18), and the whole of
it, from the first synthesis to the views' read-back, four hours and seven
minutes (19:22 to 23:29) including the restart. The top's sign-off started
only at 21:26, because make gave the freed job slot to the own checks after
the tile's run.

The layout repeated run ``closure-1`` exactly: every stage's worst setup and
hold slack is the same at both levels (tile 8.5 ps and 5.8 ps, top 3.6 ps and
3.1 ps at the final stage).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``dbg_tile``
     - ``dbg_top``
   * - verdict, release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup, sign-off (func, SS)
     - +14.0 ps
     - +1.6 ps
   * - hold, sign-off (FF)
     - +5.6 ps
     - +5.0 ps
   * - mutants (all, control)
     - 29 of 30, 20 of 20
     - 27 of 30, 19 of 20
   * - line and branch coverage
     - 100% (470 of 470), 98.5% (133 of 135)
     - 100% (1,337 of 1,337), 99.5% (375 of 377)
   * - synthesized cells
     - 55,144
     - 56,791
   * - outline
     - 85.752 x 190.080 um
     - 993.60 x 198.72 um
   * - power on the workload, SS
     - 8.28 mW
     - 140.6 mW, of which 123.9 mW in the tiles and SRAMs
   * - static drop
     - 0.26%
     - 1.58% (VDD), 1.51% (VSS)
   * - port skew, clk at SS
     - n/a
     - 24.5 ps (limit 37.0)
   * - partial-pixel rate (bench ``workload``)
     - n/a
     - 1,329 per 1,000 cycles

Across both levels (own checks on the same build):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func
     - setup +4.4 ps at SS, hold +5.5 ps at FF
   * - flat timing, shift
     - setup +759.0 ps at SS, hold +5.5 ps at FF
   * - clock skew over every register
     - 72.1 ps at SS, 48.1 ps at FF (limit 120)
   * - bank merge-and-forward loop, SS
     - +17.5 ps (bank 4), flat and in the top's view; a path outside the loop
       is 13.2 ps tighter flat and 19.0 ps tighter in the top's view
   * - SLVT cells
     - 0% of 690,682
   * - tile utilization
     - 67.6%
   * - equivalence, routed netlists against the RTL
     - proved at both levels
   * - scan shift, 80 chains
     - 0 errors, longest chain 1,395 flops
   * - reset from an unknown state
     - 0 errors at both levels

Lines of the top's report::

    slack setup/func/SS pass 0.00157 ns (at least 0), rast_setup_packet[185]
      to u_dispatch.u_setup.u_skid.g_entry[0].data[185]$_DFF_P_/D
    slack hold/func/FF pass 0.005024 ns (at least 0),
      u_lanes.g_lane[1].u_lane.fold_zmax[24]$_DFF_P_/QN to
      u_lanes.g_lane[2].u_lane.fold_zmax[43]$_DFF_P_/SI
    ir drop/VDD pass 1.5822 % (at most 2), 9.97 mV at u_bank5.u_sram.u_ram
    clocks port_skew/func/SS/clk pass 0.024494 ns (at most 0.037035)
    record setup_slack_ns pass 0.00157, recorded as 0.00157 (within 0.0148)

The worst paths are those of run ``closure-1``. At the tile, setup +14 ps
from ``g_cross[1].u_cross.parameter_t[11]`` to ``depth_high[25]``, and hold
+5.6 ps at FF along a scan-chain hop. At the top, setup +1.6 ps from
``rast_setup_packet[185]`` into the setup skid's entry 0, and hold +5.0 ps
at FF along a lane-to-lane scan hop.

Views
-----

``make views`` wrote the hand-off views from this build into
``build/views``, and ``make check-views`` read them back with no miss.

.. list-table::
   :header-rows: 1

   * - view
     - ``dbg_tile``
     - ``dbg_top``
   * - GDS (the top's with the tile merged, SRAMs as references)
     - 70.6 MB
     - 204.0 MB
   * - LEF abstract
     - 178 kB
     - 170 kB
   * - Liberty at SS, TT and FF, one session a corner
     - 1.03, 1.03 and 1.02 MB
     - 2.73, 2.75 and 2.75 MB
   * - netlist with scan
     - 8.9 MB
     - 13.4 MB
   * - SPEF
     - 72.2 MB
     - 164.0 MB
   * - hand-off SDC, func and shift
     - 119 kB each
     - 323 kB each

The read-back found each abstract's size equal to its outline (85.752 x
190.080 um and 993.600 x 198.720 um) and its pins equal to the netlist's
ports (380 and 989) besides ``VDD`` and ``VSS``. Every Liberty view of both
levels carries the same pins, each timed against its own clock except
``test_mode`` and the inputs that no cell reads (1 at the tile, 31 at the
top). The netlists linked all 75,622 instances of the tile and
125,228 of the top against the cells, the SRAMs and the tile's view (2,467
and 19,768 of them taps, decaps and fill, which have no timing view), each SPEF annotated every net with a load, and each hand-off
SDC read on its netlist with no warning. ``make views-test`` then fed the
read-back seven broken views, one of each kind (a missing LEF pin, a wrong
LEF size, a missing Liberty pin, an unlinked cell, an instance without a
timing view, an unannotated net and an SDC object that matches nothing), and
each was caught. The GDS is not
read back, since the sign-off command's DRC and LVS judge it.

Not run or open
---------------

* ``make signoff`` was not run with ``--record`` for this build, since its
  layout equals that of run ``closure-1``, whose record stands and which the
  release runs' record check held to 2%.
* The top's setup margin is +1.6 ps. Shortening the hold chain on the
  skid inputs, or registering them nearer the pins, is the next closure step.
  The routed repair of the top also inserts 1,142 hold buffers for three
  failing endpoints and reroutes some 8,300 nets, which is most of the top's
  repair stage (16 minutes).
* Surviving mutants: top 4, 11, 12 and control 91 (run record
  ``mutants-4``), tile 25 (run record ``mutants-3``).
* The SRAMs have a typical view only, so timing through them, their power
  and the drop at them are estimates.
