Top mutants after the fourth round of bench cases
=================================================

``signoff run signoff/dbg_top.toml --only mutants -j 4`` on commit
``b8d2790``, with the bench changes of this record. The RTL includes the
dispatch skid's new clock-gate enable. The draw is the one of ``mutants-2``.
Before the bench changes (same RTL, bench of commit ``9fb453a``)::

    PASS  mutants      2 of 2 items passed, 912 s
    all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

After them::

    PASS  mutants      2 of 2 items passed, 742 s
    all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The same four mutants survive both runs. Three are shown below to change no
port under any input that the specification allows. The fourth stays open.
Each mutant was also built into a copy of the RTL and run through every run
of the bench in Verilator (seed 1), where all pass; mutants 4 and 11 were
applied to every tile there, not to one.

Mutant 4 turns the near-corner select of ``pick_low`` and ``pick_high`` into
``order_lowest ^ 2'b11`` (with ``corner_x_first``) or ``order_lowest``
(without). The picks then return some inside corner, or none, when the
lowest corner is outside the triangle. That never changes a result. With the
lowest corner inside, both designs pick it. With the lowest corner outside,
take any inside corner ``c``. If ``c`` is next to the lowest corner, the side
between them holds a point where the triangle's boundary crosses it, inside
the other two edges, and the crossing rule of the specification always
accepts that crossing with ``lo`` at most the plane's depth there, which is
at most ``Z(c)`` because the lowest corner is lowest along that side. If
``c`` is the highest corner, either a neighbour of it is outside (a crossing
on that side is below ``Z(c)``) or both are inside and lower. So every inside
corner lies at or above the least crossing candidate, the pixel's ``LO`` is
that least candidate in both designs, and the clamp is monotone. ``pick_high``
follows by symmetry about the highest corner. Full pixels pick the lowest
corner in both. The argument rests on the crossing evaluators meeting the
specification, which the benches check; it was not proved by a tool, since a
module-level check leaves the candidate inputs free.

Mutant 11 removes the reset of tile 7's ``first_valid``, so the flop takes
``pixel_valid`` in every cycle. Its readers are ``second_valid``, which has a
reset, and the enable of the second-stage clock gate, which the reset holds
open. Let cycle r be the first with ``tile_rst`` high. At the edge ending r,
``first_valid`` may take 1 in the mutant, and ``pixel_valid`` (sequencer,
synchronous reset) takes 0. At the edge ending r + 1, with ``tile_rst``
still high, ``second_valid`` takes 0 in both and ``first_valid`` takes
``pixel_valid`` = 0 in both; every gated register loaded the same data in
both cycles, because the reset opens the gates. From then on the states are
equal. This needs ``tile_rst`` high for two cycles in a row. ``tile_rst`` is
``rst_n`` passed through the two-flop synchronizer and three plain registers
(or the test-mode bypass), so it stays high for at least the reset's length
less one cycle: 15 cycles at the minimum of 16, 53 at the binding minimum of
four ``clk_reg`` cycles (40 ns at 740.7 ps).

Mutant 91 resets bank 4's ``write_valid`` to 1. While the reset is high, and
in the first cycle after it, the bank then writes its SRAM at
``write_index``: stale entries of the merge stage in the first two reset
cycles, then index 0 with the all-zero entry that the walk writes. Every
other reader of ``write_valid`` is harmless there: ``evict_push`` needs
``victim_valid``, which resets to 0; ``release_room`` needs ``write_reads``,
which is 0 for the initialization walk and feeds only ``reserved``, itself
reset; ``last_write``, ``ev_update`` and the bank's ``idle`` do not change,
since ``write_index`` is 0, ``write_kind`` is the walk's and ``walk_active``
is 1; the walk issues no reads, so the port conflict in ``issue`` does not
arise. One cycle after the reset ``write_valid`` is 0 in both designs and
every flop is equal. The SRAM differs only at indices written during the
reset, and the initialization walk writes all 256 indices with zero before
any read, since no command reaches the bank until ``initialized``. The
victim registers that load from the read data during the reset are reloaded
before any use. This holds for any reset of one cycle or more.

Mutant 12 holds tile 6's release slice at 1, so the broadcast clears tile 6's
hold on the entry that tile 6 released last, over and over. That matters only
when the entry is allocated again while tile 6's last release is its previous
use, and the other seven allocations pass before tile 6 reads the packet of
that use a last time: the other tiles must release the use, the pointer must
come round through seven more allocations of at least two cycles each, and
the new packet must reach tile 6 (about six cycles after the start) before
tile 6 reads its last record of the use. The dealing rotations keep tile 6's
partial-pixel count within one of every other tile's, and a tile takes at
most one record a cycle, so tile 6 runs ahead of the others in queued work
by little more than one partial pixel. A new ``directed`` case holds each
tile back in turn with 60 triangles of four kinds: eight partial pixels;
one full pixel; a full pixel for the slow tile ahead of a record that gives
the others theirs and the slow tile a token; and two partial pixels and a
lone last pixel for the slow tile, so that the others take their tokens at
once. A probe in a copy of the RTL, outside the bench, measured tile 6
releasing an entry up to 15 cycles after the last of the other tiles in that
run, against 10 before, but the mutant was not caught with seeds 1 to 8. It
is believed unobservable; that is argued, not proved.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - status
   * - 4 (all)
     - tile 0's ``order_near`` select bit 1 inverted (``dbg_bounds_reduce``)
     - survives, unobservable by the crossing rule: every inside corner
       other than the lowest lies at or above an accepted crossing; argued
       from the specification, not proved by a tool
   * - 11 (all)
     - tile 7's ``first_valid`` loses its reset (``dbg_vertex_unit``)
     - survives, unobservable: states equal two cycles into any reset of two
       or more cycles, and the minimum gives 15
   * - 12 (all)
     - tile 6's release slice stuck at 1 (``dbg_top``)
     - survives: needs tile 6 to lag by more than the re-broadcast time with
       the pointer come round; not reached by the new lagging-tile case
   * - 91 (control)
     - bank 4's ``write_valid`` reset to 1 (``dbg_bank``)
     - survives, unobservable: extra writes only during and one cycle after
       reset, all overwritten by the initialization walk before any read

Not done: a tool proof of mutants 4 and 12, and runs of the mutated copies
in the four-state simulator.
