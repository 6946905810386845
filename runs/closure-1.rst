Clean rebuild and sign-off of both levels
=========================================

``make -k -j 3 signoff`` with ``THREADS=8``, from a fresh clone of commit
``d2f17bd`` with an empty ``build/`` link and an empty ``HOME``: both levels
from the RTL to GDS, ``signoff run --record`` at the tile and then at the top,
the own checks across the hierarchy, equivalence, the scan shift simulation
and the unknown-state reset run on the netlists it built. It took 2 hours 27
minutes (13:41 to 16:08). Both levels signed off::

    SIGNOFF PASS dbg_tile: 27 passed; not applicable: frozen, macros, antenna,
      rebuilt, levels, faults, record
    SIGNOFF PASS dbg_top: 29 passed; not applicable: frozen, antenna, rebuilt,
      faults, record

.. image:: pictures/closure-1.png
   :width: 100%

The make target itself ended with exit 2. One own-check session, flat timing
in shift mode at FF, was killed by the kernel's out-of-memory handler after it
had printed its verdict line (hold +5.5 ps), while two other flat sessions of
11 GB each and the top's sign-off ran beside it. It was run again alone on the
same build and passed with the same figure. ``make signoff`` should be run
with ``-j 2`` at most on a 48 GB machine.

What changed since ``top-route-2``
----------------------------------

* RTL (commit ``1f696fd``, reason: the pending row ``placed_setup_dbg_top``
  and the top's tightest sign-off path): the dispatch skid loads its free
  write slot in every cycle in which ready is high, so its clock-gate enables
  come from the ready and write-pointer flops instead of from
  ``rast_setup_valid``.
* Limits renewed at RTL freeze: the throughput goal restated for N = 2, the
  outlines joined as die-area goals, the cell estimates corrected. Both
  pending rows are removed and ``signoff/pending`` is empty.
* Benches: new tile cases (run record ``mutants-3``), new top cases and the
  STATUS and reset outcomes (run record ``mutants-4``, which came after this
  run's commit, so the top's mutant figures here are those of the earlier
  bench, with the same survivors).
* Own checks: the bank-loop report, and every session a make target of its
  own.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-route-2``
     - ``closure-1``
   * - top worst setup, placed (flow)
     - -21.7 ps, ``rast_setup_valid`` to the skid's gate enables
     - +24.8 ps
   * - top worst setup, routed (flow, final stage)
     - +3.1 ps
     - +3.6 ps
   * - skid gate enables, routed, SS (top view of the bank-loop check)
     - +9.8 ps from ``rast_setup_valid``
     - +37.6 ps from ``u_setup.u_skid.in_ready``
   * - top setup, sign-off (func, SS)
     - +12.6 ps, the skid's gate enable
     - +1.6 ps, ``rast_setup_packet[185]`` to a skid data flop
   * - top hold, sign-off (FF)
     - +10.6 ps
     - +5.0 ps, lane to lane along a scan chain
   * - tile setup and hold, sign-off
     - +14 ps, +5.6 ps
     - +14 ps, +5.6 ps (same layout)
   * - flat setup func SS, hold func FF
     - +8.0 ps, +5.8 ps
     - +4.4 ps, +5.5 ps
   * - flat setup shift SS, hold shift FF
     - +762.6 ps, +5.8 ps
     - +759.0 ps, +5.5 ps
   * - skew across both levels, SS and FF
     - 69.8 ps, 57.1 ps
     - 72.1 ps, 48.1 ps
   * - port skew at the top, SS
     - 23.8 ps
     - 24.5 ps (limit 37.0)
   * - static drop, VDD and VSS
     - 1.58%, 1.51%
     - 1.58%, 1.51%
   * - power on the workload, SS
     - 139.7 mW
     - 140.6 mW
   * - synthesized cells, top
     - 57,245
     - 56,791
   * - mutants, top (all, control)
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - mutants, tile (all, control)
     - 27 of 30, 19 of 20 (``mutants-1`` survivors)
     - 29 of 30, 20 of 20

Both outlines are unchanged: 85.752 x 190.080 um for the tile and 993.60 x
198.72 um for the top. Equivalence of both routed netlists with the RTL was
proved, the scan shift went through all 80 chains with 0 errors, the
unknown-state reset run found no unknown control output, SLVT cells are 0%,
and the tile's utilization is 67.6%.

The worst paths
---------------

Tile: ``g_cross[1].u_cross.parameter_t[11]`` to ``depth_high[25]`` (setup
+14 ps) and a scan-chain hop in the packet store (hold +5.6 ps at FF).

Top: ``rast_setup_packet[185]`` into ``u_dispatch.u_setup.u_skid.g_entry[0]``
(setup +1.6 ps). The moved enables removed the old worst path, but the skid's
data flops now decide the margin. Every input budget of 330 ps is set against
the mean register arrival, which is about 600 ps into the tree at SS, and the
5% derates on that latency, launch late and capture early, cost some 60 ps
that no common-path credit returns for a port. The same derates at FF ask for
about 70 ps of hold delay on the port's wire (the input budget's minimum is
0), which the repair after the clock tree put in as five buffers, about 155 ps
at SS. A sixth hold buffer sits on the branch to entry 0 alone. The hold slack
of that endpoint at FF is about 50 ps, so the chain is longer than the routed
design needs. The tightest hold is a lane-to-lane scan hop (+5.0 ps at FF).

The bank loop
-------------

The merge-and-forward loop through the registered SRAM read data, checked by
``make bank-loop`` in both views, has its worst setup slack at SS in bank 4:
+17.5 ps from ``u_bank4.u_sram.u_ram/rd_out[27]`` to ``write_zmax[16]``, the
same in the flat view and in the top's view with the tile's Liberty. The SRAM
is clocked about 615 ps into the tree and its read data leaves 240 ps later
(855 ps). Twelve cells of the depth compare take it to 1,137 ps, and the merge
select (AO22, AO32) to the merge register's D pin at 1,206 ps, against a
required time of 1,223 ps. Per bank the worst is 53.3, 61.6, 49.6, 21.2, 17.5,
23.0, 43.5 and 48.3 ps. The SRAMs have a typical view only, so these figures
are estimates. The loop is not the tightest class: the input paths into the
setup skid above are 13 ps tighter in flat timing (+4.4 ps) and 19 ps tighter
in the top's view (-1.5 ps by the timer of the own check, +1.6 ps by the
sign-off command).

Not done or open
----------------

* The top's setup margin is 1.6 ps. Shortening the hold chain on the skid
  inputs, or registering them nearer the pins, is the next closure step.
* Top mutants 4, 11, 12 and control 91 survive (run record ``mutants-4``), and
  tile mutant 25 (run record ``mutants-3``).
* Flat shift hold at FF passed only in a second session after the first was
  killed for memory, as above.
