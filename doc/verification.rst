Verification
============

Two benches check the design against the reference model, which is untimed
and bit-exact to the specification, and against an exact rational evaluation
of each pixel's true depth range that the benches compute themselves. Both
were written from the specification and the interface document alone. Each
run ends in ``BENCH PASS`` or ``BENCH FAIL`` and runs in Verilator and in the
four-state simulator.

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
       partial pixels, edges with the smallest and largest reciprocals
   * - ``rate``
     - sustained partial and full pixels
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
       at least 8 partial pixels, depth unit always ready; prints
       ``partial_pixels_per_kcycle`` and gives the activity for power
   * - ``edges``
     - vertical and horizontal edge records; prints the cycles per record
   * - ``latency``
     - an isolated update and the eviction it later causes; prints
       ``result_to_write_cycles``
   * - ``random``
     - random traffic with back-pressure on the setup, coverage and depth
       ports, empty records, flushes, counter reads, enable off and on
   * - ``flush``
     - flush in mid-stream, at the end and of an empty cache; ``flush_done``
   * - ``registers``
     - reset values, access types, unmapped addresses, a status read during
       initialization, counters, invalidate ordering
   * - ``resets``
     - each reset alone and both together, at the minimum length, in
       mid-traffic and in each cycle of a register handshake, with an access
       in the first cycle after each
   * - ``directed``
     - the review's cases and the bank's model-checking counterexamples:
       empty records, pixel-less triangles, flush inside a triangle,
       back-to-back updates to one screen tile and to one index, updates
       right after a flush and an invalidate, ``depth_ready`` toggling,
       saturation, lanes retiring under bank conflicts

Known gaps
----------

These are not checked by any bench yet:

* ``STATUS.flush_done`` set and cleared in the same cycle.
* The outcome of a register write in flight across a reset; only its
  completion is checked, since the specification allows either outcome.
* ``STATUS.idle`` during initialization, whose value is not specified.
* Random start states; the sign-off command's gate-level runs cover them,
  and have not been run yet.
* Five mutants of the top and four of the tile survive (run record
  ``mutants-1``).
