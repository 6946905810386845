Sign-off of release 1.1's RTL
=============================

``make -k -j 2 THREADS=8 signoff`` ran on a fresh clone of commit
``e085c62`` with an empty build folder and an empty home, from 06:36 to
08:48. The tile signed off. The top passed 28 checks and failed one, the
static drop at the tiles' supply pins, which commit ``e7aa563`` answers with a
denser M8 and M9 mesh. That commit has not yet had a whole sign-off run.

.. image:: pictures/record-1.1.png
   :width: 100%

::

    SIGNOFF PASS dbg_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL dbg_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record
            fail drop/VDD: 2.4625 % (at most 2), 15.5 mV at u_tile5 (658.081, 86.13)
            fail drop/VSS: 2.3941 % (at most 2), 15.1 mV at u_tile1 (121.95, 86.13)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - this run
   * - tile cells, registers (synthesis)
     - 55,144, 11,155
     - 41,946, 7,230
   * - top's own cells (synthesis)
     - 56,791
     - 45,089
   * - tile outline
     - 85.752 x 190.080 um
     - 71.280 x 163.620 um
   * - top outline
     - 993.60 x 198.72 um
     - 861.30 x 172.26 um
   * - setup at SS, hold at FF, tile (sign-off)
     - +14.0, +5.6 ps
     - +5.9, +7.0 ps
   * - setup at SS, hold at FF, top (sign-off)
     - +1.6, +5.0 ps
     - +9.2, +6.2 ps
   * - flat timing, func (own check)
     - +4.4, +5.5 ps
     - +3.1, +6.6 ps
   * - flat timing, shift (own check)
     - +759.0, +5.5 ps
     - +661.9, +6.6 ps
   * - bank loop at SS, top view and flat
     - +17.5 ps (bank 4)
     - +19.2 ps (bank 4), +18.8 ps (bank 0)
   * - skew across the hierarchy, SS and FF (every register)
     - 73.1 ps at SS
     - 66.1 ps, 37.7 ps
   * - power on the bench's run, top with eight tiles, and a tile
     - 140.6 mW, 8.28 mW
     - 150.9 mW, 9.83 mW
   * - static drop, top and tile
     - 1.58% (VDD), 0.26%
     - 2.46% (VDD, fails), 0.21%
   * - partial pixels per 1,000 cycles, workload
     - 1,329
     - 1,330
   * - latency, last tile result to cache write
     - 8 cycles
     - 8 cycles
   * - mutants, tile and top (all, control)
     - 29 and 20; 27 and 19
     - 29 and 20; 27 and 17
   * - coverage, top (lines, branches)
     - 100%, 99.5%
     - 100%, 99.0%
   * - SLVT cells
     - 0%
     - 0%

Equivalence was proved at both levels, the scan shift passed through 80
chains (the longest 904 flops) with 0 errors, the unknown-state reset with 0
errors, and ``make latency`` and ``make rate`` passed.

The tiles draw 19% more power on 28% less area than in release 1.0, and the
top's mesh of M8 and M9 straps every 30 um no longer carried it within the
top's 2%. With straps every 15 um, on the same tile and the top laid out again
from its synthesis, ``signoff run --only ir`` read 0.88% on VDD and 0.90% on
VSS, both at bank 4's SRAM, and ``--only slack,electrical`` passed with +8.6 ps
of setup and +3.3 ps of hold.

Not done in this run: the release bars, the hand-off views, and a whole
sign-off of commit ``e7aa563``. The run's recorded figures were not committed,
because its top failed; the record is renewed by the next whole run.
