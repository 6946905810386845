Top mutants after the second round of bench cases
=================================================

``signoff run signoff/dbg_top.toml --only mutants -j 4`` on the RTL of
commit ``2e910d3`` (the tile's pin-registered reset and the crossing
evaluators' operand select) with the top bench of commit ``f15d456``.

::

    mutants      2 of 3 items passed, 839 s
    all: 27 of 30 caught (26 needed)
    control: 19 of 20 caught (14 needed)

The third item was the pending row of ``mutants-1``, under which nothing
failed any more; the row is removed.

Three cases in ``directed`` and one in ``resets`` made the difference.
Runs of pixel-less triangles timed against the broadcast rate catch the
coverage queue's empty-record test (mutant 17) and, through the later entry
frees it causes, a release entry bit (23). A lane-order sweep built from the
dealing pointers, in which every lane in turn is the slow one at spacings 1
to 7, catches the retirement order flop (2) without depending on the random
stream, which an earlier version of the cases did.

Survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - status
   * - 4 (all)
     - tile 0's ``order_near`` select bit inverted
       (``dbg_bounds_reduce``)
     - believed unobservable: the near corner's depth is always covered by
       the bounds of the edge crossing beside it; not proved
   * - 11 (all)
     - tile 7's ``first_valid`` loses its reset (``dbg_vertex_unit``)
     - believed unobservable: the flop follows ``pixel_valid``, which does
       reset, within one cycle of a 16-cycle minimum reset; not proved
   * - 12 (all)
     - tile 6's release slice stuck at 1 (``dbg_top``)
     - not reached: it needs tile 6 to lag the others by more than the 11
       to 12 cycles from release to re-broadcast; the largest lag seen in a
       stress stream was 10 cycles
   * - 91 (control)
     - bank 4's ``write_valid`` reset value inverted
     - not worked on

Coverage at both levels was measured in the same round (sign-off's
``coverage`` check, all runs together): the tile 100% of lines and 98.5% of
branches, the top 100% of lines and 99.5% of branches.
