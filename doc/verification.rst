Verification
============

Two benches check the design against the reference model, which is untimed
and bit-exact to the specification, and against an exact rational evaluation
of each pixel's true depth range that the benches compute themselves. Both
were written from the specification and the interface document alone. Each
run ends in ``BENCH PASS`` or ``BENCH FAIL`` and runs in Verilator and in the
four-state simulator. In run ``closure-1`` the sign-off command ran both
benches on the RTL and on the netlists, and every run passed.

Tile bench
----------

``dbg_tile_tb`` drives broadcasts, pixel records and tokens under the credit
rule and checks every result, credit and release.

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``random``
     - 250 random triangles from sub-pixel to 150 pixels, extreme planes,
       random pixel subsets, missed pixels sent as partial, random gaps
   * - ``directed``
     - a triangle inside one pixel, corners about 2^-8 px outside an edge,
       vertices at depth 0 and 1 on pixel sides, extreme gradients, missed
       partial pixels, edges with the smallest and largest reciprocals, a
       unit edge standing on a top side or lying on a left side, a steep
       200-pixel edge crossing the right half of top sides
   * - ``rate``
     - sustained partial and full pixels, and full pixels with end-marker
       tokens at one record a cycle
   * - ``tokens``
     - tokens, end markers on pixels, entry reuse, reset in mid-traffic

Top bench
---------

``dbg_top_tb`` matches every depth-port transfer with the head of the model's
queue for its bank, checks that every update leaves exactly once after the
final flush, and watches the register port's four-phase protocol.

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``workload``
     - an 800-triangle mesh of a ground plane in perspective, every triangle
       at least 8 partial pixels, depth unit always ready. It prints
       ``partial_pixels_per_kcycle`` (1,329 in run ``closure-1``) and gives
       the activity for power
   * - ``edges``
     - vertical and horizontal edge records. It prints the cycles per record
       (13 in run ``closure-1``)
   * - ``latency``
     - an isolated update and the eviction it later causes. It prints
       ``result_to_write_cycles`` (8 in run ``closure-1``)
   * - ``random``
     - random traffic with back-pressure on the setup, coverage and depth
       ports, empty records, flushes, counter reads, enable off and on
   * - ``flush``
     - flush in mid-stream, at the end and of an empty cache; ``flush_done``;
       a write of 1 to ``flush_done`` moved cycle by cycle across the end of a
       flush, where exactly one of the value the write returns and the value it
       leaves must be set
   * - ``registers``
     - reset values, access types, unmapped addresses, ``STATUS`` read
       through the initialization walk (``idle`` and ``initialized`` both 0),
       counters, invalidate ordering
   * - ``resets``
     - each reset alone and both together, at the minimum length, in
       mid-traffic and in each cycle of a register handshake, with an access
       in the first cycle after each; both resets with ``test_mode`` high
   * - ``reset_writes``
     - a write to ``CONTROL`` in flight when ``rst_n``, ``rst_reg_n`` or both
       are asserted, swept in clk cycles over the whole handshake; the value
       read afterwards must match the model (for ``rst_n``, landed exactly
       when ``reg_ack`` rose after ``rst_n`` rose; for both, never landed) or,
       for ``rst_reg_n``, land whenever ``reg_ack`` answered and whenever an
       earlier reset let it land
   * - ``directed``
     - the design review's cases and the bank's model-checking
       counterexamples:
       empty records, pixel-less triangles, flush inside a triangle,
       back-to-back updates to one screen tile and to one index, updates
       right after a flush and an invalidate, ``depth_ready`` toggling,
       saturation, lanes retiring under bank conflicts; the steepest planes
       of both signs; runs of pixel-less triangles timed against the
       broadcast rate (more than 3.5 cycles a group fails); a lane-order
       sweep in which every lane is the slow one at spacings 1 to 7; each
       tile in turn held back behind the others while entries are reused

Project benches
---------------

Three benches of the project's own run in the simulator outside the sign-off
command's bench check: ``make latency`` runs the two latency benches and
``make rate`` the rate bench. The tile's reuse bench is an extra bench of the
tile's sign-off configuration, so the sign-off command runs it in its coverage
and mutant checks.

.. list-table::
   :header-rows: 1

   * - bench
     - content
     - fails on
   * - ``tile_latency_tb``
     - one pixel at a time through the tile
     - a cycle count other than the specification's Latency section, a wrong result
   * - ``top_latency_tb``
     - isolated updates and their evictions, timed at the tile ports and
       the bank memories; then record 0 with 16 partial pixels on bank 0
       and one full pixel on each of banks 1 to 3, and record 0 with 24
       partial pixels and one full pixel on each of banks 1 to 7, whose
       results all leave one cycle after record 0's
     - a segment other than the specification's Latency section, more than 9 cycles from
       a last tile result to its cache write, a wrong cache entry
   * - ``tile_reuse_tb``
     - 160 small triangles whose last pixel at the tile is the partial pixel
       with the latest crossing slot, some followed by an end-marker token;
       every release is answered by a broadcast into the released entry in
       the next cycle
     - a result other than the model's, a release answered late, a late
       pixel that left before its entry was written again
   * - ``top_rate_tb``
     - ``+traffic=corners``: 500 triangles on screen-tile corners, four
       records of two partial pixels each. ``+traffic=edges``: 600
       triangles across screen-tile edges, two records of four partial
       pixels each. Depth unit always ready
     - an eviction other than the model's, an entry left after the final
       flush, a hang, a missing figure; the rates are printed and not judged

Each rate run prints ``TRAFFIC_partial_pixels_per_kcycle`` and
``TRAFFIC_records_per_kcycle`` over the window from a fifth to nine tenths of
its records, as the workload run does.

Known gaps
----------

These are not checked by any bench yet:

* Four mutants of the top survive (run record ``mutants-4``). Three are shown
  there to change no port: a corner-order select of tile 0's bounds reduction
  (argued from the crossing rule, not proved by a tool), a lost reset of tile
  7's ``first_valid`` and bank 4's ``write_valid`` reset to 1 (both covered by
  the reset, cycle by cycle). Tile 6's release slice stuck at 1 needs tile 6
  to lag the others by more than the time to re-broadcast an entry, which no
  stream has reached; it is believed unobservable, not proved.
* The ``flush_done`` sweep and the write-over-reset sweeps run at one phase
  relation of ``clk`` and ``clk_reg``, that of the bench's clocks.
* The reuse bench cannot see a packet-store read up to three cycles after
  the packet-read stage. The top's broadcast into a released entry is
  written at the end of the third cycle after the last read, so such a read
  still returns the released packet. A read from the fourth cycle on, such
  as a crossing slot reading the reciprocals from the store, fails the
  bench.
* In both rate traffics every record has an even number of partial pixels,
  so the dealing rotation never splits a record across the two halves of a
  lane's first fold, and the compare between the halves is not exercised by
  them.
* One tile mutant survives (run record ``mutants-3``): the far corner's clamp
  in ``pick_low`` stuck, which is equivalent at the ports because the clamp's
  only reader takes the minimum with a value that is never larger. The
  combinational part is proved by the equivalence checker, the single reader
  and common enable are read from the RTL.

Coverage
--------

All runs of each bench together reach, by the sign-off command's count (run
``release-1.0``):

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``dbg_tile``
     - 100% (470 of 470)
     - 98.5% (133 of 135)
   * - ``dbg_top``
     - 100% (1,337 of 1,337)
     - 99.5% (375 of 377)

The two tile branches not reached test ``pair(step) < 12`` in the crossing
evaluator, which is always true with two evaluators of six slots each.
