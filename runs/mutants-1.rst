First mutant runs
=================

``signoff run --only mutants`` at both levels, on the RTL and benches of run
``place-2``.

Tile: passed, with four survivors that still need sharper tile-bench cases::

    PASS  mutants      2 of 2 items passed, 207 s
    survivor 7 (all): dbg_cross_operands.sv:95: u_operands.sum_edge[32] inverted
    survivor 25 (all): dbg_bounds_reduce.sv:43: 'value[37:0] != '0' stuck at 0, in u_reduce.pick_low
    survivor 27 (all): dbg_cross_eval.sv:71: g_cross[0].u_cross.slot_step[2] inverted
    survivor 99 (control): dbg_pixel_sequencer.sv:55: '!head_token' stuck at 1, in u_sequencer.gap

Top: the first run caught 23 of 30 in the draw over all modules (85% needed)
and passed the control draw::

    FAIL  mutants      1 of 2 items passed, 1005 s
    fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

The survivors were the lane-order flops of retirement, a corner-order select
in tile 0's bounds reduction, the forward select of bank 1, tile 7's
vertex-unit valid left unreset, tile 6's release slice stuck at 1, the
empty-record test of the coverage queue and one bit of tile 5's release
entry. New directed cases (every lane busy on one bank with records that
complete out of order, 32 back-to-back updates to one screen tile in every
bank, full pixels at every gradient sign, entry pressure with tiny triangles,
resets in mid-pixel) caught the lane-order and forward survivors, and the
control draw's bank 3 forward survivor with them::

    OPEN  mutants      1 of 2 items passed, 721 s
    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The remaining five stand in ``signoff/pending``. The corner-order select may
be close to equivalent, since a crossing or an equal corner always beats the
second-lowest corner; the release survivors need a tile to lag by more than
the time to re-broadcast an entry, which the even dealing rotations prevent
in every stream tried. The same work found a difference between the
reference model and the specification (the model held an empty record that
does not close its triangle until its packet arrived), now fixed in the
model.
