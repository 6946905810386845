Run top-route-3: the top laid out again from its sources
========================================================

The top of release 1.2 was release 1.1's routed top with the hit counter
added by an ECO. The counter is now in the sources, together with the
repair of ``idle`` (commit ``4603803``), so the top is laid out from
synthesis with the same floorplan, flow and settings as release 1.1's. The
tile is unchanged and its rebuild gives release 1.1's DEF.

The repair of ``idle``
----------------------

A ``STATUS`` read could return 0x0000000B, ``idle`` and ``invalidate_busy``
both 1, in two cycles at the end of every invalidate. The dispatcher's busy
term was ``head_valid | (invalidate_busy & ~invalidate_issued)``, so it fell
once the invalidate command was pushed, and ``idle`` then followed the banks
alone. With W the cycle of the banks' last walk write, each bank's ``idle``
rises at W+1, while the done pulse passes the bank's ``invalidate_done``
register and the collector and clears ``invalidate_busy`` at W+3. The busy
term is now ``head_valid | invalidate_busy``. A flush had the same gap:
``idle`` rose at W+1 and ``STATUS.flush_done`` at W+4, so the top's ``idle``
now also reads 0 while a bank's flush-done pulse or the collected pulse is in
flight. ``initialized`` and ``idle`` already rose in one cycle.

The top bench's ``status`` run sweeps a ``STATUS`` read across the end of an
invalidate and of a flush one ``clk`` cycle a trial, and every ``STATUS``
access is held to the rules of the interface document. With either half of
the repair undone (the faults ``idle_beside_invalidate`` and
``idle_before_flush_done``), the bench fails::

    STATUS 0x0000000b reads idle beside invalidate_busy
    invalidate STATUS sweep: with the port released 81 cycles after the write, STATUS reads 0x0000000b, expected 0x0000000a or 0x00000003
    STATUS 0x00000003 reads idle after a flush that has not set flush_done

On the repaired RTL every run passes, and the sign-off command's faults
check found all three of the top's planted faults caught by the bench
alone (run ``signoff-1.3``).

Layout
------

Synthesis gives 45,279 cells and 12,332 registers (45,393 for the patched
synthesis of release 1.2, with the old ``idle``). The stages, in the flow's
own timing::

    stage 3_place: worst setup slack 51.9 ps, tns 0.0 ps, worst hold slack 18.1 ps
    stage 4_cts: worst setup slack 6.7 ps, tns 0.0 ps, worst hold slack 0.5 ps
    stage 5_2_groute_repair: worst setup slack 7.2 ps, tns 0.0 ps, worst hold slack 2.1 ps
    stage 5_route: worst setup slack 8.7 ps, tns 0.0 ps, worst hold slack 4.0 ps
    stage 5_eco: worst setup slack 3.2 ps, tns 0.0 ps, worst hold slack 3.0 ps
    stage 6_final: worst setup slack 2.9 ps, tns 0.0 ps, worst hold slack 4.0 ps

The floorplan script placed the tiles, SRAMs and pins as in release 1.1 (die
861.300 x 172.260 um, center 201.060 um wide, 1,240 taps in short rows).
Scan gives 15 chains of at most 819 flops on ``clk`` and one of 58 on
``clk_reg``. The routed check passes at both levels, with every signal and
clock net within its routing layers (96,138 nets at the top, at or below
M7). The chain from synthesis to the top's GDS and views took 4 minutes on 8
threads.

Own checks on this build (the same DEFs as run ``signoff-1.3``, byte for
byte):

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2 (run ``release-1.2``)
     - this run
   * - flat func, setup at SS
     - +3.1 ps
     - +2.8 ps, at ``u_pix_slice7``'s clock-gate enable
   * - flat func, hold at FF
     - +0.6 ps (scan hop into ``g_counter[2].value[21]``)
     - +4.0 ps (scan hop into ``u_bank6.merge_index[2]``)
   * - flat shift, setup at SS and hold at FF
     - +653.6 ps, +0.6 ps
     - +493.3 ps, +4.0 ps
   * - bank loop, top's view and flat
     - +19.1 ps, +18.3 ps (bank 4)
     - +16.4 ps, +13.3 ps (bank 6); a path outside the loop is tighter by
       1.8 and 10.5 ps
   * - skew over the 70,124 registers on ``clk``, SS and FF
     - 80.4 ps, 54.6 ps
     - 56.7 ps, 36.2 ps
   * - SLVT cells
     - 0%
     - 0% (of 500,934)

.. image:: pictures/dbg_top_route.png
   :width: 100%

Not run here: the sign-off command, which run ``signoff-1.3`` ran on the
same layout.
