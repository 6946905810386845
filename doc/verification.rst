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
       in the first cycle after each; both resets with ``test_mode`` high
   * - ``directed``
     - the review's cases and the bank's model-checking counterexamples:
       empty records, pixel-less triangles, flush inside a triangle,
       back-to-back updates to one screen tile and to one index, updates
       right after a flush and an invalidate, ``depth_ready`` toggling,
       saturation, lanes retiring under bank conflicts; the steepest planes
       of both signs; runs of pixel-less triangles timed against the
       broadcast rate (more than 3.5 cycles a group fails); a lane-order
       sweep in which every lane is the slow one at spacings 1 to 7

Known gaps
----------

These are not checked by any bench yet:

* ``STATUS.flush_done`` set and cleared in the same cycle.
* The outcome of a register write in flight across a reset; only its
  completion is checked, since the specification allows either outcome.
* ``STATUS.idle`` during initialization, whose value is not specified.
* Three mutants of the top survive (run record ``mutants-2``): a
  corner-order select of tile 0's bounds reduction, a lost reset of tile 7's
  ``first_valid``, and tile 6's release slice stuck at 1. The first two are
  believed unobservable at the ports (the near corner's depth is always
  covered by an edge crossing's bounds, and the flop follows a reset input
  within one cycle of the 16-cycle minimum reset); neither is proved. The
  third needs tile 6 to lag the others by more than the 11 to 12 cycles from
  release to re-broadcast, and the dealing keeps the tiles' partial-pixel
  counts within one of each other; 15 seeds of six stream shapes did not
  reach it. The sign-off run of ``top-route-2``, after the RTL's one change
  since freeze, drew the same mutants: the same three survive, and of the
  control draw the same one (91, a reset value of bank 4's ``write_valid``).
* Four mutants of the tile survive (run record ``mutants-1``).

Coverage
--------

All runs of each bench together reach, by the sign-off command's count:

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``dbg_tile``
     - 100% (465 of 465)
     - 98.5% (133 of 135)
   * - ``dbg_top``
     - 100% (1,334 of 1,334)
     - 99.5% (379 of 381)

The two tile branches not reached test ``pair(step) < 12`` in the crossing
evaluator, which is always true with two evaluators of six slots each.
