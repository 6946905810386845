Release 1.1
===========

Release 1.1 is commit ``90d46bc``, built from a fresh clone with an empty
``build/`` link, an empty ``HOME`` and ``THREADS=8``, and judged with the
release bars at both levels. Both levels passed::

    SIGNOFF PASS dbg_tile: 28 passed; not applicable: frozen, macros, antenna,
      rebuilt, levels, faults
    SIGNOFF PASS dbg_top: 30 passed; not applicable: frozen, antenna, rebuilt,
      faults

It carries release 1.0's function, ports, clocks and targets in less area:
at the same N = 2, a fifth fewer synthesized cells at each level, a strip
13% narrower and lower, and a tile 28% smaller. Release 1.0 stays buildable
from its commit ``d48a47f``.

.. image:: pictures/release-1.1.png
   :width: 100%

The routed top of this run: the eight tiles with their placed cells, the two
setup SRAMs at the north edge of the center, the eight bank SRAMs along its
south edge, and the center's units coloured where their registers stand.

How it was run
--------------

A first release run, of commit ``11fd3d5`` (run ``release-1.1``, 21:27 to
23:01, ``make -k -j 2 THREADS=8 release`` on a fresh clone with an empty
``build/`` link and an empty ``HOME``), passed at both levels with every own
check and the views, but the top's worst setup path was still an input wire
through a hold buffer (+9.4 ps, 0.1 ps below the lanes' fold paths). The
release was therefore made again after the routed repair's change (commit
``a909f0a``, layout f3 of run record ``closure-1.1``):

* ``make -k -j 2 THREADS=8 signoff`` on a fresh clone of ``a909f0a`` wrote the
  record (run ``signoff-1.1-3``, 23:00 to 00:30). Its ``runs/signoff.csv``
  was committed as ``90d46bc``, which changes only run records.
* A fresh clone of ``90d46bc``, with an empty ``build/`` link and an empty
  ``HOME``, ran ``make -k -j 2 THREADS=8 release`` from 00:38 to 02:10
  (run ``release-1.1-2``, 92 minutes). It built both levels from the
  RTL to GDS, ran ``signoff run --release`` at the tile and then at the top,
  the own checks, equivalence, the scan shift and the unknown-state reset,
  then ``make views``, ``make check-views`` and ``make views-test``; make's
  exit status was 0.

Each release run held every recorded figure to the record (``record`` items:
17 of 17 at the tile, 19 of 19 at the top), and the figures below equal those of run ``signoff-1.1-3``.
Under the release bars the mutants and coverage count the locked benches
only. ``signoff/pending`` is empty. Figures below are from run
``release-1.1-2`` unless named otherwise; those of the tile, and of the top
other than its setup paths, equal run ``release-1.1``'s.

From 1.0 to 1.1
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run ``release-1.0``)
     - release 1.1 (run ``release-1.1-2``)
   * - synthesized cells, tile (sign-off's count)
     - 55,144
     - 41,946 (-23.9%; bar 44,100)
   * - synthesized cells, top's own (sign-off's count)
     - 56,791
     - 45,133 (-20.5%; bar 45,400)
   * - registers, tile and top's own
     - 11,155 and 15,984
     - 7,230 and 12,272
   * - synthesized cell area, tile and top's own (``make size``)
     - 8,253.8 and 8,695.2 um2
     - 5,970.6 and 7,101.2 um2 (run ``size-2``)
   * - placed cell area, tile and top's own (sign-off)
     - 10,946.6 and 14,592.9 um2
     - 7,487.3 and 12,454.8 um2
   * - outline, tile
     - 85.752 x 190.080 um (16,299.7 um2)
     - 71.280 x 163.620 um (11,662.8 um2), 64.7% utilization
   * - outline, top
     - 993.60 x 198.72 um (197,448 um2)
     - 861.30 x 172.26 um (148,368 um2), 5:1
   * - power on the workload at SS, top with eight tiles, and a tile
     - 140.6 mW, 8.28 mW
     - 150.6 mW, 9.83 mW
   * - worst setup at SS and hold at FF, tile (sign-off)
     - +14.0 ps, +5.6 ps
     - +5.9 ps, +7.0 ps
   * - worst setup at SS and hold at FF, top (sign-off)
     - +1.6 ps, +5.0 ps
     - +10.6 ps, +3.7 ps
   * - flat timing, func: setup at SS, hold at FF (own check)
     - +4.4 ps, +5.5 ps
     - +3.1 ps, +0.1 ps
   * - flat timing, shift: setup at SS, hold at FF (own check)
     - +759.0 ps, +5.5 ps
     - +653.8 ps, +0.1 ps
   * - bank loop at SS, top's view and flat
     - +17.5 ps (bank 4), both
     - +19.1 ps and +18.3 ps (bank 4)
   * - partial pixels per 1,000 cycles, workload
     - 1,329
     - 1,330
   * - latency, last tile result to cache write
     - 8 cycles
     - 8 cycles; segments 9, 13 and 2 as specified (bench ``latency``)
   * - CI
     - 2,445 s at the landing of release 1.0; 2,131 s locally
     - 970 s at the last landing of this work; 800 s locally for ``ae8a126``, beside a sign-off run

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
     - +5.9 ps
     - +10.6 ps
   * - hold, sign-off (FF)
     - +7.0 ps
     - +3.7 ps
   * - mutants, locked bench only (all, control)
     - 27 of 30, 20 of 20
     - 27 of 30 (1 more proved equivalent), 17 of 20
   * - line and branch coverage, locked bench only
     - 100% (469 of 469), 98.6% (146 of 148)
     - 100% (1,352 of 1,352), 99.0% (402 of 406)
   * - synthesized cells
     - 41,946
     - 45,133
   * - outline
     - 71.280 x 163.620 um
     - 861.30 x 172.26 um
   * - placed cell area
     - 7,487.3 um2
     - 12,454.8 um2
   * - power on the workload, SS
     - 9.83 mW (the tile's own run)
     - 150.6 mW, of which 136.4 mW counted as macro power (the eight tiles
       at 9.835 mW each and the ten SRAMs)
   * - static drop
     - 0.20% (VDD), 0.21% (VSS)
     - 1.41% (VDD), 1.44% (VSS)
   * - port skew, clk at SS
     - 10.4 ps (limit 37.0)
     - 25.8 ps (limit 37.0)
   * - partial-pixel rate (bench ``workload``)
     - n/a
     - 1,330 per 1,000 cycles

Across both levels (own checks on the same build):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func
     - setup +3.1 ps at SS, hold +0.1 ps at FF
   * - flat timing, shift
     - setup +653.8 ps at SS, hold +0.1 ps at FF
   * - clock skew over every register on ``clk``
     - 80.4 ps at SS, 54.6 ps at FF over 70,064 registers (limit 120)
   * - bank merge-and-forward loop, SS
     - +19.1 ps in the top's view, +18.3 ps flat (bank 4); a path outside the
       loop is tighter: +10.6 ps in the top's view (the lanes' fold path),
       +3.1 ps flat (inside a tile)
   * - SLVT cells
     - 0% of 493,320
   * - tile utilization
     - 64.7%
   * - equivalence, routed netlists against the RTL
     - proved at both levels
   * - scan shift, 80 chains
     - 0 errors, longest chain 904 flops (tile), 815 (top)
   * - reset from an unknown state
     - 0 errors at both levels

Lines of the reports::

    dbg_tile slack setup/func/SS pass 0.005879 ns (at least 0),
      u_sequencer.pixel_full$_DFF_P_/QN to u_edge.g_pair[0].product_dy_top[27]$_DFF_P_/D
    dbg_tile slack hold/func/FF pass 0.006973 ns (at least 0),
      g_cross[0].u_cross.start_depth[27]$_DFF_P_/QN to u_operands.u_sum.copy[527]$_DFF_P_/SI
    dbg_top slack setup/func/SS pass 0.010593 ns (at least 0),
      u_lanes.g_input[7].zmax_inverted[17]$_DFF_P_/QN to u_lanes.g_lane[10].u_lane.fold_zmax[12]$_DFF_P_/D
    dbg_top slack hold/func/FF pass 0.003685 ns (at least 0), scan_in[64]
      to u_regfile.g_counter[2].value[21]$_DFF_P_/SI
    dbg_top ir drop/VDD pass 1.4148 % (at most 2), 8.91 mV at u_tile3 (284.488, 86.13)
    dbg_top ir drop/VSS pass 1.4375 % (at most 2), 9.06 mV at u_tile2 (203.22, 86.13)
    dbg_top clocks port_skew/func/SS/clk pass 0.025833 ns (at most 0.037035)
    dbg_top mutants all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    dbg_top mutants control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The top's mutant survivors under the release bars are 4, 6 and 13 of the
whole draw and 91, 103 and 105 of the control draw; the verification
document lists each with what catches it or why it stands.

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
     - 48.9 MB
     - 165.5 MB
   * - LEF abstract
     - 160 kB
     - 172 kB
   * - Liberty at SS, TT and FF, one session a corner
     - 1.00, 1.00 and 0.99 MB
     - 2.34, 2.34 and 2.34 MB
   * - netlist with scan
     - 6.0 MB
     - 11.2 MB
   * - SPEF
     - 46.2 MB
     - 155.1 MB
   * - hand-off SDC, func and shift
     - 119 kB each
     - 323 kB each

The read-back found each abstract's size equal to its outline (71.280 x
163.620 um and 861.300 x 172.260 um) and its pins equal to the netlist's
ports (380 and 989) besides ``VDD`` and ``VSS``. Every Liberty view of both
levels carries the same pins, each timed against its own clock except
``test_mode`` and the inputs that no cell reads (1 at the tile, 175 at the
top). The netlists linked all 52,715 instances of the tile and 103,036 of
the top against the cells, the SRAMs and the tile's view (1,820 and 16,858
of them taps, decaps and fill, which have no timing view), each SPEF
annotated every net with a load (219 and 56 drivers without a load left
bare), and each hand-off SDC read on its netlist with no warning. ``make
views-test`` then fed the read-back seven broken views, one of each kind (a
missing LEF pin, a wrong LEF size, a missing Liberty pin, an unlinked cell,
an instance without a timing view, an unannotated net and an SDC object that
matches nothing), and each was caught ("views test: every case as
expected"). The GDS is not read back, since the sign-off command's DRC and
LVS judge it.

Open
----

* **Closed here: the top's setup margin and the input wires.** In run ``release-1.1``
  (commit ``11fd3d5``) the top's worst setup path was ``rast_setup_valid``
  to ``u_dispatch.u_setup.held[5]`` at +9.4 ps, through one 29 ps RVT hold
  buffer, 0.1 ps below the lanes' fold paths. In this release the routed
  repair gives ten such buffers their LVT flavour (run record
  ``closure-1.1``, layout f3): the top's worst setup path is the lanes' fold
  path at +10.6 ps, and the paths from ``rast_setup_valid`` have +16.5 ps and
  more (run ``signoff-1.1-3``). Those ends keep their hold buffers, which
  flat hold at FF needs, in the faster flavour.
* **Thin margins.** Flat timing's hold at FF is +0.1 ps in both modes, on the
  scan hop into ``u_regfile.g_counter[2].value[21]``; the tile's setup is
  +5.9 ps and the top's hold +3.7 ps (sign-off).
* **Sizes against the plan.** The aims of 24,000 cells a tile at N = 2 and
  30,000 in the top are not reached (41,946 and 45,133); the release bars are.
  The size rule still gives N = 2 (run ``size-2``).
* **Power** rose from 140.6 to 150.6 mW on the workload, about 7%, mostly in
  the tiles (9.83 mW against 8.28 mW each).
* **Surviving mutants** are listed in the verification document, with top
  13 neither caught nor proved unobservable.
* The SRAMs have a typical view only, so timing through them, their power
  and the drop at them are estimates.
