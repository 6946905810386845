Tile mutants after the third round of bench cases
=================================================

``signoff run signoff/dbg_tile.toml --only mutants -j 4`` on commit
``5640bb8``, with the tile bench changes of this record. The draw numbers
the mutants as in ``mutants-1``, whose four tile survivors are treated here.

::

    PASS  mutants      2 of 2 items passed, 220 s
    all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
    note: survivor 25 (all): rtl/tile/dbg_bounds_reduce.sv:43: 'value[37:0] != '0' stuck at 0
          in 'value[38] && (value[37:0] != '0)', in the logic of u_reduce.pick_low

The bench of the same state passes in Verilator under the sign-off command
and in the four-state simulator (seed 1). Built as the mutant check builds it,
with no mutant on, it also passes every run with seeds 2 to 7::

    PASS  bench        7 of 7 items passed, 50 s
    figures: bench_tile_partial_pixels_per_kcycle=166 bench_tile_full_pixels_per_kcycle=1000
      bench_tile_token_stream_records_per_kcycle=1000

Mutant 7 inverts bit 0 of the sum-stage copy of ``E_1(c00)``, which only the
inside test of edge 1 reads, for crossings of edges 0 and 2 with the top and
left sides. The flip moves ``F_1 + 4|s_1|`` by 256, so it decides the test
only where the crossing lies less than one unit of ``E_1`` from edge 1's
line. The new ``directed`` cases stand a unit edge 1 on the top side (``v1``
one unit above it, ``v2`` on it at an odd offset ``a``, ``v0`` 700 units
below), or lay it on the left side. Edge 0 then crosses the side less than
one unit from ``v2``, edge 2 crosses it at ``v2``, and ``E_1(c00) = -a`` is
odd, so the mutant rejects both crossings. The gradients' signs are chosen so
that the crossing of edge 0 is the pixel's lowest or highest candidate. With
gradients of 2^26 (1/16 per pixel) the mutant's zmin or zmax moves by several
hundred, and the first failing result is narrower than the exact range (zmax
8,392,752 against the model's 8,393,504 and an exact floor of 8,393,446).

Mutant 27 inverts bit 23 of evaluator 0's slot mask for pair 4 (edge 1, top
side). In that slot bit 23 of ``E_1(c00)`` is cleared, and in the slots of
pairs 0, 2, 8 and 10 it is ORed into ``E_0(c00)`` or ``E_2(c00)``. The
normalized distance keeps 17 bits of ``|Ea| >> (n - 9)``, so bit 23 reaches it
only for ``n >= 16``, an edge of 128 pixels or more along the side. The random
triangles reach 150 pixels but are sampled in 6x6 windows, and no earlier
directed case had such an edge at a top side. The new case is a triangle
whose right edge is edge 1, with ``dy_1 = -51,206`` and ``dx_1 = 2,000``,
sampled in rows 3,100 to 3,111. There ``E_1(c00)`` runs from 0.17 to 12.8
million, and bit 23 is set in rows 3,102 to 3,110, where the crossing lies 169
to 249 units from ``c00``. The mutant moves the crossing 164 units toward
``c00``, into the triangle. With ``gx = -2^20`` and ``gy = 2^22`` the true
crossing is the pixel's lowest point, so zmin rises by about 10,500 (model
6,816,170, mutant 6,826,655). A second triangle negates both gradients and
checks zmax.

Mutant 99 loads the sequencer's gap counter for a token whose ``pix_full`` is
0, as if it were a partial pixel, so the next record waits 5 cycles. Results
and their order are unchanged. The ``rate`` run now sends 200 triangles of
three full pixels and an end-marker token, with ``pix_full`` low on the token,
and requires one record a cycle over 600 cycles: 600 records unmutated, 267
with the mutant.

The same work found that the ``tokens`` run caught mutant 99 in the latest
draw only through the bench. The tile's outputs are free for two cycles after
``core_rst`` rises, but the bench ignored only the first. In that run the
first cycle held the release of entry 6 and the second the release of entry
2, which the bench then compared with entry 6. The bench now ignores both
cycles, and ``tokens`` passes with the mutant.

Mutant 25 is equivalent. The mutated clamp is the one of the far corner in
``pick_low``. For corner depths from 2^38 + 1 to 2^39 - 1 in Q.38 (depth above
1.0 and below 2.0) it returns ``value[38:0]`` in place of ``CLAMP_TOP`` =
2^38, and nothing else changes. ``pick_corner_low`` has one reader, the
unsigned minimum with ``vertex_low[0]`` into ``pair_low_a``.
``vertex_low[0]`` is ``CLAMP_TOP`` or the clamp of a vertex depth, so it is at
most 2^38, and both registers load on the same enable from the same pixel. The
minimum is therefore ``vertex_low[0]`` in both designs. The equivalence
checker proved this for all inputs on a module made of the RTL's own lines
(``clamp``, the corner picks, the vertex clamp and the compare of
``pair_low_a``) against the same module with the mutation, synthesized
(equivalent, exit 0, 6 s). With ``pick_low`` itself as the output the same
check fails (exit 1), so the proof does depend on the minimum. A check of the
whole ``dbg_bounds_reduce`` against its mutated copy gave no answer after 447
s, since the two ``pick_corner_low`` registers differ and cannot be paired.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - status
   * - 7 (all)
     - ``u_operands.sum_edge[32]`` inverted (``dbg_cross_operands``)
     - caught by ``directed``: unit edge 1 standing on a top or left side
   * - 25 (all)
     - ``value[37:0] != '0`` stuck at 0 in the far corner's clamp of
       ``pick_low`` (``dbg_bounds_reduce``)
     - survives, equivalent at the ports: the changed values lie above 2^38,
       and their only reader takes the minimum with a value of at most 2^38;
       the combinational part is proved, the single reader and common enable
       are read from the RTL
   * - 27 (all)
     - evaluator 0's ``slot_step[2]`` inverted in bit 23 of the start-value
       mask (``dbg_cross_eval``)
     - caught by ``directed``: steep 200-pixel right edge 1 crossing the
       right half of top sides
   * - 99 (control)
     - ``!head_token`` stuck at 1 in the gap counter
       (``dbg_pixel_sequencer``)
     - caught by ``rate``: full pixels and tokens at one record a cycle

Not checked: the equivalence of mutant 25 on the whole tile, which rests on
the structural reading above, and the four-state runs with other seeds.
