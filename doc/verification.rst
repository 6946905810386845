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
   * - ``hits``
     - the hit counter's directed cases, listed below
   * - ``status``
     - a ``STATUS`` read swept across the end of an invalidate, with a
       stalled depth port released one ``clk`` cycle later in each of 19
       trials, and across the end of a flush moved one cycle a trial in 19
       more; every read must be one of the two words legal before and after
       the end, in that order, and both must be seen

Register checks
^^^^^^^^^^^^^^^

Every ``STATUS`` access, reads and writes alike (a write returns the value
from before it), is held to three rules: reserved bits read 0, ``idle``
never reads 1 beside ``initialized`` = 0 or ``invalidate_busy`` = 1, and once
a flush has been accepted before the access's request and after the last
write that cleared ``flush_done``, ``idle`` reads 1 only with ``flush_done``
set. A flush accepted during a clearing write's handshake is left out of the
last rule.

After every run the bench waits for ``idle`` and checks ``HITS`` against the
model's hits and (``UPDATES`` - ``HITS``) mod 2^32 against the model's
misses. The reads under traffic take ``HITS`` too, each between its earlier
read and the model's count. The ``registers`` run checks its reset value,
and that writes of 0 and of all ones leave it unchanged. The ``hits`` run's
directed cases are each checked for their exact steps of ``UPDATES``,
``HITS`` and evictions:

.. list-table::
   :header-rows: 1

   * - case
     - updates, hits, evictions
   * - a miss into an invalid entry
     - 1, 0, 0
   * - a hit from the SRAM read
     - 1, 1, 0
   * - a miss that evicts
     - 1, 0, 1
   * - eight updates to one screen tile from an invalid entry (forwarded hits)
     - 8, 7, 0
   * - two tags in turn on one entry (forwarded misses)
     - 8, 0, 8
   * - tags in pairs on one entry (forwarded hits right after misses)
     - 8, 3, 5
   * - a hit in every bank
     - 16, 8, 0
   * - updates just after a flush
     - 3, 1, 11
   * - updates just after an invalidate
     - 2, 1, 0

The top's sign-off plants three faults, each of which the bench alone must
catch: ``top_hit_decision`` takes the registered hit from the SRAM read
alone and drops the forwarded hit, ``idle_beside_invalidate`` lets the
dispatcher drop its busy term once the invalidate is pushed, and
``idle_before_flush_done`` leaves a flush's done pulses out of ``idle``. On
the last two the ``status`` run fails with ``STATUS`` = 0x0000000B at three
releases of its invalidate sweep and 0x00000003 at two flushes of its flush
sweep. The bench cannot see forwarding directly, so a change of the bank's
timing could move the ``hits`` cases off the forward path while their counts
still pass. Counter wrap at 2^32 is not exercised, as for the other counters.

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

Surviving mutants
-----------------

On the RTL of releases 1.1 and 1.3 the sign-off command's mutant check passes its bars with
the locked benches alone: 27 of 30 and 20 of 20 at the tile, 27 of 30 and 17
of 20 at the top (runs ``release-1.1``, ``release-1.1-2`` and
``release-1.3``). Tile mutants 7 (bit 1 of the
vertex unit's copy of the origin stuck at 1) and 20 (bit 9 of an edge sum
inverted in a crossing evaluator's edge select) survive the locked benches
alone; runs that also count the tile's reuse bench, an extra bench, catch
both (29 of 30 in run ``signoff-1.1``, where mutant 2 is the only
survivor). One mutant of the tile's draw survives every bench,
and six of the top's, five of which lie in tile RTL. Each is believed to change no output
under the inputs that the specification allows, so no bench can catch it. The
table gives the reason and what proves it. Tile numbers are those of the
tile's draw, top numbers those of the top's.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - status
   * - tile 2 (all)
     - the edge unit's ``second_phase`` loses its reset
     - unobservable: states equal after two reset cycles, and every tile
       reset lasts at least 15; argued from the RTL, the checker gave no
       answer
   * - top 4 (all)
     - tile 0's ``order_near`` select bit 1 inverted (``dbg_bounds_reduce``)
     - unobservable by the crossing rule; argued, the checker gave no answer
   * - top 6 (all)
     - bit 29 of tile 7's negative saturation of ``E_2(c00)`` stuck at 1
       (``dbg_edge_unit``)
     - unobservable: proved by the equivalence checker on the value's
       readers, with the register paths read from the RTL
   * - top 13 (all)
     - tile 6's release slice stuck at 1 (``dbg_top``)
     - open: believed unobservable, not proved
   * - top 91 (control)
     - bank 4's ``write_valid`` reset to 1 (``dbg_bank``)
     - unobservable: extra writes only in and one cycle after reset, all
       overwritten by the initialization walk; argued from the RTL
   * - top 103 (control)
     - tile 5's origin gate always enabled (``dbg_pixel_sequencer``)
     - unobservable: the extra loads are never read; argued from the RTL,
       the checker gave no answer
   * - top 105 (control)
     - tile 0's ``slot_plane`` stuck at 1 (``dbg_corner_eval``)
     - unobservable with resets of 15 cycles: every read of the plane delay
       line falls on its own sample's arrival; argued from the RTL, the
       checker's difference needs core_rst pulses of one cycle

Where the checker was tried on a whole tile, the mutated RTL was synthesized
and compared with the tile's RTL from a reset of three cycles, with free
registers and ``scan_en`` and ``test_mode`` held at 0. That set-up proves the
unchanged RTL equal to itself in 35 s. For mutants 2 (with the wrapper
below), 4 and 103 it ended with no answer (exit 2) after 300 to 600 s,
since the mutated registers hold other values than the original's between
reads and no register relation covers that. For mutant 105 it found a
difference (exit 1), which needs resets shorter than the top gives. No
answer is not a proof, so these rest on the readings below. Each mutated
copy of the tile (2, 4, 6, 103, 105) also passes every run of the tile bench
in Verilator (seed 1).

Mutant 2 makes ``second_phase`` take ``first_phase`` in a reset cycle, in
place of 0. The register only opens the clock gates of the stored edge
values, and the reset opens those gates too. At the first reset edge
``first_phase`` is cleared and ``second_phase`` may take 1. At the second it
takes the cleared ``first_phase``, and from then on every register is equal.
A difference therefore needs a reset of exactly one cycle. A tile's
``core_rst`` comes from ``rst_n`` through the reset pipeline, so it lasts at
least 15 cycles (Specification, Clocks and resets). The whole-tile check was
also run with a wrapper that lengthens every ``core_rst`` pulse by one cycle
(``tests/mutants/tile_reset_stretch.sv``), and gave no answer in 600 s.

Mutant 4 turns the near-corner select of ``pick_low`` and ``pick_high`` into
``order_highest`` (with ``corner_x_first``) or ``order_lowest`` (without).
The argument of release 1.0 holds unchanged. With the lowest corner inside,
both designs pick it. With it outside, every inside corner lies at or above
an accepted crossing on a side next to a lower corner, so the pixel's ``LO``
is the least crossing candidate in both designs, and ``HI`` follows by
symmetry. It rests on the crossing evaluators meeting the specification's
crossing rule, which the benches check.

Mutant 6 stores ``E_2(c00)`` as -1.5 * 2^30 in place of -2^31 when the value
saturates negative. Its readers are the corner sign (bit 31, unchanged), the
crossing evaluators' side test and start value, and the inside tests of the
crossings of edges 0 and 1 on the top and left sides. ``|dy|`` and ``|dx|``
are below 2^22, so a step along a side is below 2^30 and neither side from
``c00`` is crossed by edge 2. The start value is then never used, because the
scale stage loads only for a crossed side, and what a reset passes on from
it is reloaded before the next valid read. In the inside test
``256 E + T s`` stays below about -2^37 in both designs for ``T`` in [0, 1], so
the test fails in both. The checker proved this for all inputs on a module
of the RTL's own lines (the saturation, the clamp of ``T``, the two products
and ``test_first``) against the mutated copy (``tests/mutants``, equivalent,
exit 0, 4 s). Set to bit 30 instead, the same check fails (exit 1), since
-2^30 lets the test pass.

Mutant 13 holds tile 6's release slice at 1, so the broadcast keeps clearing
tile 6's hold on the entry that tile 6 released last. With four entries,
when tile 6 is the slowest tile the pointer allocates an entry again soon
after tile 6 releases it, and that new use then loses tile 6's hold. The
result is wrong only if the entry is allocated a third time, and its packet
reaches tile 6, before tile 6 reads the second use's last record. Tile 6
must then still be reading the second use some ten cycles (the release and
broadcast paths) after its previous release, while the other seven have
released that use. The dealing rotations keep every tile's partial-pixel
count within one of the others, and release 1.0's lagging-tile case measured
tile 6 up to 15 cycles behind the last other tile without catching it. It is believed
unobservable, which is argued, not proved.

Mutant 91 resets bank 4's ``write_valid`` to 1. The argument of release 1.0
holds: the bank then writes its SRAM during the reset and in the cycle after
it, every other reader of ``write_valid`` is held off by the reset, and one
cycle after the reset every flop is equal. The SRAM differs only at indices
that the initialization walk writes with zero before any read.

Mutant 103 opens the sequencer's origin gate in every cycle, so the origin
takes the offset of vertex 2 whenever no pixel is read and no partial pixel
is in its first phase. The origin (``offset_x[0]`` and ``offset_y[0]``) is
read by the corner evaluator's first stage with ``pixel_valid`` or phase 1
or 2, and in phase 0 by the edge unit and the vertex unit's inside test.
``pixel_valid`` follows ``read_pixel`` by one cycle, and each phase follows
the one before it by one cycle, so every read comes one cycle after a load
that both designs make with the same select. Reset opens every gate, so
registers loaded during a reset may differ, but their valid flags are
cleared and they are reloaded before the next valid read.

Mutant 105 holds ``slot_plane`` at 1, so the plane candidates move down
their delay line in every cycle instead of with their pixel. Nothing else
reads ``slot_plane``, so the corner registers and vertex values that the
pick takes are the same in both designs, and ``plane_full`` is an ungated
shift register in both. A pick of cycle t therefore reaches stage s at
t + s in both designs, and only the original holds it there. A full pixel
reads ``plane_low[ALIGN]`` and a partial pixel ``plane_low[PARTIAL_PLANE]``
exactly when its own pick arrives (``PARTIAL_PLANE = ALIGN - PICK_SLOT``),
before any later pick, so both designs read the same value.

The checker's difference for mutant 105 lies on ``res_zmax`` while
``res_valid`` is 0, in frame 129 of its search (a repeat with a waveform
found one in frame 99). Its inputs pulse ``core_rst`` for single cycles in
mid-traffic. A reset opens every gate, so the accumulator and the result
register load from plane stages whose contents differ, and the result
register then holds that value until the next result. Every stage of the
delay line also loads in every reset cycle in the original, so after about
nine reset cycles (``ALIGN`` = 6 stages, the accumulator and the result
register) both designs hold the same values. A tile reset lasts at least 15
cycles, so the difference cannot arise inside the top.

The same mechanism limits the readings of mutants 6 and 103. A value that
differs when a reset begins can reach ``res_zmin`` and ``res_zmax`` through
gates that the reset opens, so those readings hold for resets longer than
the path from the changed register to the result register. During a reset
the origin loads in both designs and the edge values are cleared by the
cleared phases, but the lengths of those paths were not counted against
the 15 cycles.

Known gaps
----------

These are not checked by any bench yet:

* The ``flush_done`` sweep, the ``status`` sweeps and the write-over-reset
  sweeps run at one phase relation of ``clk`` and ``clk_reg``, that of the
  bench's clocks, and move the walk's end against a fixed read instead of
  placing reads at random phases.
* The ``status`` run's flush sweep flushes an empty cache only.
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
* Mutant 13 of the top's draw, which survives and is not proved
  unobservable (Surviving mutants above).

Coverage
--------

All runs of each bench together reach, by the sign-off command's count (run
``release-1.3``):

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``dbg_tile``
     - 100% (469 of 469)
     - 98.6% (146 of 148)
   * - ``dbg_top``
     - 100% (1,364 of 1,364)
     - 99.0% (403 of 407)

The two tile branches not reached test ``pair(step) < 12`` in the crossing
evaluator, which is always true with two evaluators of six slots each. The
top's bench leaves the same two and, in the tiles' edge unit, the saturated
sides of ``saturate`` and of the clamp of the second-stage edge value, which
its traffic does not reach.
