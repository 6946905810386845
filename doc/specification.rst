Judithel-DBG specification
==========================

Judithel-DBG is the conservative-raster depth-bounds generator of one raster
engine. It receives triangle setup packets and coarse coverage from the coarse
rasterizer, computes a conservative depth range for every covered pixel, folds
the pixel ranges into one range per 8x8 screen tile, and keeps those ranges in
a 2,048-entry cache whose victims are sent to the depth unit. The macro is
signed off at 1.35 GHz (740.7 ps) at SS, 0.63 V, 100 C on ASAP7 (run
``closure-1``). The ports and registers are specified in the interface
document.

Levels and parameters
---------------------

The design has two levels. ``dbg_tile`` is one hardened master placed eight
times. ``dbg_top`` holds the dispatcher, the reduction network, the crossbar,
the eight cache banks, the register file and the eight tile instances.

.. list-table::
   :header-rows: 1

   * - parameter
     - value
     - meaning
   * - ``CROSS_EVALUATORS`` (N)
     - 2 (planned 4, accepted 2 to 6)
     - crossing evaluators per tile
   * - ``PARTIAL_CYCLES``
     - ceil(12 / N), 6 at N = 2
     - tile cycles spent on a partial pixel
   * - ``TILES``
     - 8
     - tile instances
   * - ``PACKET_ENTRIES`` (E)
     - 4
     - packet-store entries in each tile
   * - ``LANES`` (L)
     - 16
     - reduction lanes
   * - ``SETUP_SLOTS``
     - 64
     - setup packets held in the setup store
   * - ``TILE_QUEUE_DEPTH``
     - 8
     - entries of a tile's input queue
   * - ``TILE_SCAN_CHAINS``
     - 8
     - scan chains of one tile
   * - ``TOP_SCAN_CHAINS``
     - 16
     - scan chains of the top's own flops

The parameters stand in ``dbg_pkg``. The tile is instantiated without
parameter overrides. The tile holds exactly N crossing evaluators, its other
shared units follow N as the Tile pipeline section gives, and it refuses an N
outside 2 to 6 at elaboration. N is set by the rule that the total cell count come
nearest 320,000: the first synthesis gave a tile of 71,844 cells at N = 4,
63,373 at N = 3 and 55,521 at N = 2 (run record ``trial-synthesis``), so
N = 2 is nearest, although every N overshoots. The first estimates, 36,000
cells a tile at N = 4 and 30,000 cells of the top's own, are corrected to
55,000 a tile at N = 2 by the trial synthesis and to 57,000 at the top by the
top's synthesis of run ``top-route-2`` (57,245 cells). The sign-off
size check takes 1.5 times the configured count as its ceiling, 110,250 for
the tile and 114,000 for the top, about twice the corrected estimates. The
plan of release 1.1 is derived in the Size budget section.

Number formats
--------------

Coordinates are unsigned fixed point with 8 sub-pixel bits. A screen is
2,048 by 2,048 screen tiles of 8 by 8 pixels, so a pixel coordinate has 14
integer bits and a vertex coordinate is 22 bits (14.8). The rasterizer clips
every vertex to the screen, ``0 <= x, y < 16384`` pixels.

Depth is signed fixed point with 30 fractional bits. The depth at vertex 0 is
a 32-bit value (Q2.30, sign included). The depth gradients per pixel are
36-bit values (Q6.30, sign included), so a gradient is below 32 in
magnitude.

Results leave as 24-bit unorm. A depth ``z`` maps to ``z * (2^24 - 1)``; the
minimum is rounded down, the maximum is rounded up, and both saturate to 0 and
``2^24 - 1``.

Setup packet
------------

A setup packet is 512 bits. Bits above 367 are reserved: the rasterizer sends
them as zero and the design ignores them. Vertex ``i`` is ``v_i = (x_i,
y_i)``. The rasterizer orders the vertices so that every edge function below
is non-negative inside the triangle, and culls triangles of zero area.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 21:0, 43:22
     - ``x0``, ``y0``
     - unsigned 14.8
   * - 65:44, 87:66
     - ``x1``, ``y1``
     - unsigned 14.8
   * - 109:88, 131:110
     - ``x2``, ``y2``
     - unsigned 14.8
   * - 163:132
     - ``z0``, depth at ``v0``
     - signed Q2.30
   * - 199:164
     - ``gx``, depth change per pixel in x
     - signed Q6.30
   * - 235:200
     - ``gy``, depth change per pixel in y
     - signed Q6.30
   * - 257:236, 279:258, 301:280
     - ``rx0``, ``rx1``, ``rx2``, reciprocals of ``|dx_i|``
     - reciprocal format
   * - 323:302, 345:324, 367:346
     - ``ry0``, ``ry1``, ``ry2``, reciprocals of ``|dy_i|``
     - reciprocal format
   * - 511:368
     - reserved
     - zero

Edge ``i`` runs from ``v_i`` to ``v_(i+1 mod 3)``, with ``dx_i = x_(i+1) -
x_i`` and ``dy_i = y_(i+1) - y_i`` (signed, 23 bits, in 1/256 pixel). The
tile computes ``dx_i`` and ``dy_i`` from the vertices.

A reciprocal field is ``{n[4:0], m[16:0]}`` with ``n`` in bits 21:17. For a
value ``d`` with ``1 <= |d| < 2^22``, ``n`` is the bit length of ``|d|``
(``2^(n-1) <= |d| < 2^n``) and ``m = floor((2^(n+16) - 1) / |d|)``, so
``2^16 <= m < 2^17``. For ``d = 0`` the field is zero and never read, since
no edge crosses a side parallel to it.

The bit budget is 132 bits of vertices, 104 bits of plane and 132 bits of
reciprocals, 368 in all. The setup skid and the tile's packet store keep only
those 368 bits. The high setup SRAM stores zeros in the reserved bits, and
``rast_setup_packet[511:368]`` drive no register.

Per-pixel depth bounds
----------------------

All arithmetic in this section is exact integer arithmetic on the scaled
values given, so the reference model and the RTL agree bit for bit.

Pixel and corners
^^^^^^^^^^^^^^^^^

A pixel record gives the screen tile ``(tx, ty)`` and the pixel ``(px, py)``
in it. The pixel is the closed square ``[X, X+1] x [Y, Y+1]`` with ``X = 8 tx
+ px`` and ``Y = 8 ty + py``. In 1/256 pixel, ``Xs = 256 X`` and ``Ys = 256
Y``. The corners are ``c00 = (Xs, Ys)``, ``c10 = (Xs+256, Ys)``, ``c01 = (Xs,
Ys+256)`` and ``c11 = (Xs+256, Ys+256)``.

Edge values (units of 2^-16 square pixels, 47-bit signed)::

    E_i(c00) = dy_i * (Xs - x_i) - dx_i * (Ys - y_i)
    E_i(c10) = E_i(c00) + 256 dy_i
    E_i(c01) = E_i(c00) - 256 dx_i
    E_i(c11) = E_i(c00) + 256 dy_i - 256 dx_i

A point is inside edge ``i`` when ``E_i >= 0``, so the triangle is closed.

Plane values at 38 fractional bits (Q.38, 61-bit signed)::

    Z(c00) = z0 * 2^8 + gx * (Xs - x0) + gy * (Ys - y0)
    Z(c10) = Z(c00) + gx * 2^8
    Z(c01) = Z(c00) + gy * 2^8
    Z(c11) = Z(c00) + gx * 2^8 + gy * 2^8

Candidates
^^^^^^^^^^

Each candidate is a pair ``(lo, hi)`` in Q.38. The pixel's bounds are taken
over all candidates.

1. Corner. For a full pixel, all four corners are candidates, with ``lo = hi
   = Z(c)``. For a partial pixel, a corner is a candidate only when
   ``E_i(c) >= 0`` for all three edges.
2. Vertex (partial pixels only). Vertex ``k`` is a candidate when ``Xs <= x_k
   <= Xs + 256`` and ``Ys <= y_k <= Ys + 256``. Then ``lo = hi = Z(c00) + gx
   * (x_k - Xs) + gy * (y_k - Ys)``, where both offsets are 0 to 256.
3. Crossing (partial pixels only), for each of the twelve pairs of an edge
   ``i`` and a pixel side, as below.

A full pixel is taken as covered by the triangle, as the coarse rasterizer
states, and only its corners are evaluated.

Crossing of an edge with a pixel side
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The sides run from corner ``a`` to corner ``b``:

.. list-table::
   :header-rows: 1

   * - side
     - ``a`` to ``b``
     - ``d``, reciprocal
     - ``g``
     - step ``s_j`` of other edge ``j``
   * - 0, top
     - ``c00`` to ``c10``
     - ``dy_i``, ``ry_i``
     - ``gx``
     - ``dy_j``
   * - 1, bottom
     - ``c01`` to ``c11``
     - ``dy_i``, ``ry_i``
     - ``gx``
     - ``dy_j``
   * - 2, left
     - ``c00`` to ``c01``
     - ``dx_i``, ``rx_i``
     - ``gy``
     - ``-dx_j``
   * - 3, right
     - ``c10`` to ``c11``
     - ``dx_i``, ``rx_i``
     - ``gy``
     - ``-dx_j``

The pairs are numbered ``p = 4 i + side``, 0 to 11. The evaluation of pair
``p`` with ``Ea = E_i(a)`` and ``Eb = E_i(b)``:

1. The edge crosses the side when exactly one of ``Ea`` and ``Eb`` is
   negative. Otherwise the pair gives no candidate. This test is exact.
2. Normalized distance: ``A = |Ea|``, which is at most ``256 |d|``, and with
   ``{n, m}`` from the reciprocal field::

       A' = A >> (n - 9)      when n >= 9
       A' = A << (9 - n)      when n < 9

   so ``A' < 2^17``.
3. Crossing parameter: ``T = floor(A' * m / 2^17)``, the distance from ``a``
   along the side in 1/65536 pixel. Since ``A' <= |d| 2^(17-n)`` and ``m <
   2^(n+16) / |d|``, ``T`` is below ``2^16`` and fits 16 bits.
4. Inside test: for each other edge ``j``, with ``s_j`` from the table::

       F_j = E_j(a) * 2^8 + s_j * T
       accept when F_j + 4 |s_j| >= 0

   The pair gives a candidate only when both other edges accept it.
5. Depth, at 46 fractional bits::

       W  = Z(a) * 2^8 + g * T
       lo = floor((W - 4 |g|) / 2^8)
       hi = ceil((W + 4 |g|) / 2^8)

Error bound. Write ``t`` for the exact crossing parameter ``A / (256 |d|)``.
Each of the three roundings in steps 2 and 3 rounds down, and together they
lose less than 4 units of ``2^-16``: the shift of ``A`` loses less than one
unit of ``A'``, worth ``m / 2^17 < 1``; the rounding of ``m`` loses less than
2 in ``2^17``, worth less than 2; and the floor loses less than 1. So ``t``
lies in ``[T, T + 4) / 2^16``. Moving the point by ``4 / 2^16`` of a pixel
along the side changes edge ``j`` by at most ``4 |s_j| * 2^-8`` in the units
of ``E``, which is ``4 |s_j|`` in the units of ``F_j``, and changes the depth
by at most ``4 |g|`` in the units of ``W``. So a true crossing inside the
other two edges is always accepted, and its true depth lies in ``[lo, hi]``. A
point accepted in error lies on edge ``i`` within that tolerance of the lines
of the other two edges. Near a sharp vertex such a point can lie well outside
the triangle, so the range can widen up to the plane's range over the pixel,
and a partial pixel that the triangle misses can still give a range. Every
result stays conservative.

Reduction and conversion
^^^^^^^^^^^^^^^^^^^^^^^^

With ``LO`` the least ``lo`` and ``HI`` the greatest ``hi`` over all
candidates::

    lo30 = floor(LO / 2^8)
    hi30 = ceil(HI / 2^8)
    zmin = clamp(floor(lo30 * (2^24 - 1) / 2^30), 0, 2^24 - 1)
    zmax = clamp(ceil(hi30 * (2^24 - 1) / 2^30), 0, 2^24 - 1)

A pixel with no candidate gives the empty range ``zmin = 2^24 - 1``,
``zmax = 0``, which is the identity of the fold below. Every rounding widens
the range, so no bound is tighter than the exact minimum and maximum of the
plane over the pixel's part of the triangle.

Tile pipeline
-------------

The sequencer reads a pixel's packet from the packet store in the packet-read stage and registers
what the pipeline needs: the edge steps ``dy_i`` and ``x_i - x_(i+1)``, the offsets ``Xs - x_i``
and ``Ys - y_i`` of the corner ``c00`` from the three vertices, the plane and the reciprocals. No
later stage reads the store. A full pixel leaves the pixel registers after one cycle. A partial
pixel holds them for ``PARTIAL_CYCLES`` cycles, because the next pixel is issued only then, and
the tile shares its arithmetic over those cycles.

Plane and edge products
^^^^^^^^^^^^^^^^^^^^^^^

One pair of plane products (``gx`` and ``gy`` times a 23-bit offset) serves every pixel. In the
first cycle of a pixel it takes ``Z(c00)``. In the cycles after a partial pixel's first cycle, in
which the next pixel cannot yet use it, it takes the plane at the vertices::

    Z(v_k) = z0 * 2^8 + gx * (x_k - x0) + gy * (y_k - y0)

which equals the vertex value of candidate 2 exactly. The plane at vertex 0 is ``z0 * 2^8``.

The edge values are needed only for partial pixels. One or two pairs of edge products take them
while the partial pixel is held, so that edge ``e`` is in the corner stage by the slot that first
reads it, ``floor(4 e / N)`` cycles after the pixel's first slot:

.. list-table::
   :header-rows: 1

   * - N
     - edge product pairs
     - edges in cycles 0, 1, 2 of the partial pixel
     - plane products in cycles 1, 2
   * - 2 to 4
     - 1
     - edge 0, edge 1, edge 2
     - vertex 1, vertex 2
   * - 5
     - 2
     - edges 0 and 1, edge 2
     - vertex 1, vertex 2
   * - 6
     - 2
     - edges 0 and 1, edge 2
     - vertex 1 (cycle 2 belongs to the next pixel)

At N = 6 the next pixel can take the plane products in cycle 2, so vertex 2 is computed as
``Z(c00) + gx * (x_2 - Xs) + gy * (y_2 - Ys)`` from two products of the gradients with the 9-bit
offsets inside the pixel, added to the corner depth at ``c00``. Its value matters only when the
vertex lies in the pixel, where both offsets are 0 to 256, and the 47-bit saturation of the corner
depth cannot move a sum of that size across the clamp to ``[0, 2^38]``.

The edge products keep, for each edge, the values at ``c00``, ``c10`` and ``c01`` saturated to 32
bits and the sign at ``c11``. Beyond ``2^31`` only the sign of an edge value is read, because a
crossed side has ``|E| <= 256 |d| < 2^30`` at its ends. Plane values are saturated to 47 bits at
the corners, because beyond ``2^45`` in Q.38 the conversion saturates whatever a crossing adds.

Crossing schedule
^^^^^^^^^^^^^^^^^

The corner stage holds a partial pixel for ``PARTIAL_CYCLES`` slots, numbered 0 from the pixel's
first cycle there. In slot ``s`` evaluator ``k`` takes pair ``p = s N + k`` of the Crossing section
(edge ``p / 4``, side ``p mod 4``), and a pair numbered 12 or more is idle. Together the N
evaluators take the twelve pairs in ``PARTIAL_CYCLES`` slots, in order of edge. Each evaluator is
a pipeline of five stages:

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - operands read
   * - normalize
     - crossing test from the two corner signs, ``A'`` from ``|Ea|``
     - edge values, reciprocals
   * - scale
     - ``A' * m`` in two halves
     - edge steps and gradients
   * - parameter
     - ``T``
     - edge values and depths at the start corners
   * - multiply
     - ``s_j * T`` and ``g * T`` in halves
     -
   * - candidate
     - inside tests, ``lo`` and ``hi``
     -

Each operand of the crossing stages is copied once per partial pixel into a chain of registers
whose last copy holds it for exactly the ``PARTIAL_CYCLES`` cycles in which its stage reads it.
A copy holds for ``PARTIAL_CYCLES`` cycles, so an operand needs one copy more for every
``PARTIAL_CYCLES`` cycles by which its reading stage trails its source:

.. list-table::
   :header-rows: 1

   * - operand
     - source
     - first read
     - copies at N = 2, 3, 4, 5, 6
   * - reciprocals
     - pixel registers
     - slot 0, three cycles after the pixel registers
     - 1, 1, 1, 1, 2
   * - edge steps, gradients
     - pixel registers
     - scale stage of slot 0, five cycles after the pixel registers
     - 1, 2, 2, 2, 3
   * - edge values and depths at the start corners
     - corner stage and edge products, once the last edge is in
     - parameter stage of slot 0
     - 1, 1, 1, 1, 2
   * - vertex inside flags and the plane at vertex 0
     - pixel registers, first cycle only
     - with the vertex depths
     - 2, 2, 2, 2, 3

The corners and vertices of a full pixel are picked in its only slot. Those of a partial pixel
are picked in the slot in which its last edge arrives, slot 2 at N = 2 to 4 and slot 1 at N = 5
and 6, and meet the crossings of its first slot at the accumulator with that many delay stages
fewer than a full pixel's corners take.

Screen-tile bounds and the cache
--------------------------------

The ranges of one coverage record (one triangle on one screen tile) fold into
one update, ``zmin`` by minimum and ``zmax`` by maximum. An update with the
empty range is applied like any other: it can allocate an entry, evict
another tile's entry, and leave the cache later as the empty range, which the
depth unit reads as a screen tile with no depth.

The cache has eight banks of 256 entries. Screen tile ``(x, y)`` maps to:

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - bank
     - ``{y[0], x[1:0]}``
   * - index
     - ``{y[4:1], x[5:2]}``
   * - tag
     - ``{y[10:5], x[10:6]}``, 11 bits

An entry is 64 bits: ``valid`` (bit 59), ``tag`` (58:48), ``zmax`` (47:24)
and ``zmin`` (23:0); bits 63:60 are zero. An update reads the entry at its
index and then:

* on a valid entry with an equal tag, writes the entry with ``min`` of the
  two ``zmin`` and ``max`` of the two ``zmax``;
* on a valid entry with another tag, sends the old entry to the depth unit
  (its screen tile is rebuilt from tag, index and bank) and writes the update
  as the new entry;
* on an invalid entry, writes the update as the new entry.

Updates to one bank apply in the order that their records were accepted, so
updates to one screen tile apply in triangle order.

Flush. A coverage record with the flush command is ordered behind every
earlier record. Every bank then sends each valid entry to the depth unit and
invalidates it, and records behind the flush wait for every bank's walk.
``STATUS.flush_done`` is set when all banks have finished.

Invalidate. Writing 1 to ``CONTROL.invalidate`` stops coverage intake. The
records already accepted (the skid buffer included) reach their banks; the
invalidate then follows the last of them through the record queue as a lane
with no tiles. Every bank then invalidates all entries without sending them,
and intake resumes. ``STATUS.invalidate_busy`` is 1 from the write until the
walk ends. An invalidate waits behind a pixel record whose setup packet has
not arrived. An invalidated entry is written as zero.

Initialization. After reset every bank invalidates its 256 entries. The
coverage and setup ports accept nothing until then, and
``STATUS.initialized`` reads 0 until then. Both readies rise on the 264th
``clk`` edge after ``rst_n`` rises, or the 265th when the reset synchronizer
resolves late (run ``doc-figures-1``).

Flush, invalidate and initialization also clear the forwarding state of every
bank.

Depth-unit order. Evictions of one bank leave in the order they were made, so
evictions of one screen tile leave in order. The order between banks is free.

Coverage and triangles
----------------------

Setup packets are stored in arrival order. A pixel record belongs to the
oldest triangle that is not yet closed, and the record with ``last`` set
closes it. A pixel record waits in the coverage queue until its triangle's
packet has arrived. A flush record belongs to no triangle and does not close
one. A record with both masks empty deals nothing and opens no lane; when it
is a triangle's last record it still closes the triangle.

A record that is neither a flush nor its triangle's last record and has both
masks empty is dropped when it is taken. Every other pixel record waits for
its triangle's packet to be stored. Setup intake stays open during an
invalidate while ``CONTROL.enable`` is 1, so that a record accepted ahead of
its packet cannot block the walk. ``CONTROL.enable`` = 0 stops both ports,
during an invalidate too, so an invalidate behind a record whose packet has
not arrived ends only after ``enable`` is set again. With such a record
waiting, a driver that clears ``enable``, writes ``invalidate`` and waits for
``invalidate_busy`` = 0 before it sets ``enable`` again waits for ever.

A mask bit ``k`` is pixel ``(px, py) = (k mod 8, k div 8)``. A pixel whose
full and partial bits are both set is a partial pixel.

Dealing
-------

A record's partial pixels, in mask order, are dealt first, then its full
pixels. Partial pixel ``j`` of a record goes to tile ``(P0 + j) mod 8`` and
full pixel ``j`` to tile ``(F0 + j) mod 8``, where ``P0`` and ``F0`` are the
two rotation pointers. After the record, ``P0`` advances by the record's
partial count and ``F0`` by its full count, modulo 8. Both start at 0 after
reset. In each cycle the dealer sends up to eight consecutive pixels of one
kind, at most one to each tile, and stops at a tile that has no credit.

A record reaches the dealer through two pipeline stages and a record queue of
three entries. The stages count the pixels of each mask row and sum them into
row starts. They never wait, so a record is pushed only when a queue entry is
reserved for it, and the reservation is held from the push until the record
is loaded into the dealer's head register, about five cycles. The queue's
depth therefore sets the record rate. Two entries carry at most 400 records
per 1,000 cycles, and three carry 571, which the corner traffic of the
Throughput section needs.

A dealt pixel carries ``last`` when it is its tile's last pixel of the
record. End-marker tokens go out in the record's first cycle to the tiles that
get no pixel from it, each as soon as that tile has credit; a token carries
the entry and ``pix_end`` and costs its tile one sequencer cycle, which can
overlap the idle cycles after a partial pixel. The lane's participating
tiles are the tiles that received at least one pixel.

Packet broadcast and release
----------------------------

Before a triangle's first pixel is dealt, its packet is sent to all eight
tiles in two beats of 256 bits (low half first) into one of the E entries of
every tile's packet store. A triangle with no pixels is never broadcast. When
a broadcast triangle's last record has been dealt, each tile gets an end
marker: on its last pixel of that record, or as a token with no pixel. A tile
releases the entry, and sends a release to the top, when the marker leaves
the tile's packet-read stage. An entry is allocated again once all eight
tiles have released it. The setup slot is freed at the triangle's last
record. The broadcast register drives one register slice for each pair
of neighbouring tiles (0 and 1, 2 and 3, 4 and 5, 6 and 7), and each slice
drives the broadcast pins of both tiles. The allocation pointer wraps at
``PACKET_ENTRIES``, and entry numbers 4 to 7 are never used.

A tile never reads a packet-store entry after its release. The top may therefore write a released
entry from the cycle after ``release_valid`` on the tile's port. The tile reads an entry only in
its packet-read stage, and the release register is loaded as the end marker leaves that stage, so
the last read of an entry comes one cycle before ``release_valid``. Every later stage works from
the pixel registers and the copies of the Tile pipeline section. A broadcast beat on the port in
the cycle after ``release_valid`` is taken by the tile's pin register and written into the store
at the end of the third cycle after the last read.

Derivation of E. With triangles of eight partial pixels, one for each tile,
a triangle arrives every 3 cycles at N = 4. An entry lives from allocation
through the broadcast (2 cycles), the transport to the tile (2), the input
queue and packet-read stage (2), the release back to the top (2) and the
count of releases (1), about 9 cycles with empty queues, plus queue waiting.
Eight entries cover 24 cycles of lifetime at one triangle every 3 cycles,
which leaves the tile's 8-entry queue room to absorb jitter.

Reduction lanes
---------------

The dealer opens a lane for each record that deals at least one pixel, and
for each flush record, in coverage order. A lane holds the screen tile, the
participating tiles and whether it is a flush. A lane folds every tile result
that carries its number, and is complete once each participating tile has
returned its result marked ``last``. A flush lane is complete when it is
opened.

The center input register holds every tile's result for one cycle. In the
next cycle each lane selects, from the results that carry its number, the
least minimum and the greatest maximum. The order of every pair of tiles is
compared once and shared by all lanes, and a tie goes to the lower tile. In
the cycle after that the lane merges the selected range into its own range
and is marked complete once no participating tile owes its last result.
Tiles are never stalled: a lane takes one result from every tile in every
cycle. Lanes are opened in ring order, lane 0 first after reset, and the
dealer waits when the next lane in the ring is still in use.

Derivation of L. A lane lives from dealing to retirement. At N = 4 that is 2
cycles of transport, about 3 of queue and sequencing, the tile's pipeline, 2
cycles back, 2 cycles of folding and 1 of retirement, about 22 cycles. The
required rate is one triangle every 3 cycles; small triangles that straddle a
screen-tile boundary give two records each, so up to two lanes open every 3
cycles, and ``22 * 2 / 3`` is about 15 lanes. Sixteen lanes are used.

Retirement and banks
--------------------

Complete lanes retire in the order they were opened, up to eight in a cycle.
Retirement stops at the first lane that is not complete, whose bank is
already taken in that cycle or whose bank queue is full. A flush or
invalidate lane needs every bank. A bank that took a command in the cycle
before counts as full, because its queue does not show that command yet.

Lanes open and retire in ring order, so the open lanes follow a one-hot
retire pointer without a gap, and a lane's age is its distance from the
pointer. Each retiring lane takes at least one bank, so only the eight lanes
from the pointer can retire in a cycle. Retirement looks at these eight as
slots 0 to 7 and needs no order between pairs of lanes. The pointer moves
past every lane that retires.

The 8x8 crossbar steers each retiring lane to its bank's command queue in the
next cycle. It selects for each bank the retired lane that needs that bank,
and reads the command (kind, index, tag and range) from the lane itself. The
lane is free in that cycle and can be opened again, but it loads its record
and range only at the end of the cycle, so the command is still intact. No
command register sits between the lanes and the queues.

Each bank owns one single-port 256x64 SRAM behind a two-entry command queue.
An update takes a read cycle and a write cycle two cycles later. The port
gives writes priority, so under load a bank issues two reads and then two
writes, one update every two cycles. The read of an update can come before the
write of the update ahead of it, but never before the write of the one ahead
of that, so the merge stage is the only stage to compare with. The index and
tag compares with the merge stage are registered in the read cycle. On an
index match the merge stage takes the older update's merged entry, tag
included, in place of the SRAM read data. Only the compare of the read data's
tag stays in the forward loop.

Every read reserves a slot in the bank's two-entry eviction queue and is
issued only while a slot is free. In the merge stage the entry that the
update replaces, read from the SRAM or forwarded, is written into the
reserved slot. In the write stage that slot becomes a queue entry when the
update made a victim, and the reservation is released otherwise. When the
update ahead pushes its victim in the same cycle, the later entry takes the
slot after it. A bank therefore never drops an eviction and stalls only at
its read stage.

A flush or invalidate at the head of the command queue starts a walk that
takes the place of the read stage. A flush walk reads and rewrites every
index and sends each valid entry to the eviction queue; an invalidate walk and
the walk after reset write one index a cycle without reading. Walk entries
pass through the merge register as invalid entries, which clears the
forwarding state: an update that reads while the walk's last entry is in the
merge stage gets that invalid entry. A bank reports a walk done after its
last write; evictions that the walk made can still be queued then. A command
is not taken in a cycle in which the queue is full, even if it pops.

Model checking
^^^^^^^^^^^^^^

The bank's ordered read-modify-write was model-checked before its RTL was
written, with two Murphi models that ``make model`` runs. The message model
has the retirement side, one bank and the depth unit with back-pressure, three
screen tiles (two on one index), three updates, a two-entry command queue, a
one-entry eviction queue, a flush in mid-run, an invalidate and a final
flush. A message that a state does not expect is an error. The pipeline model
has the bank cycle by cycle with its queues, stages, single port, forward,
walks and eviction reservation, at four updates, a two-entry command queue and
a two-entry eviction queue, with the depth unit's ready free in every cycle.
Its eviction queue is a ring of two slots, written in the merge stage and
made valid in the write stage, as in the RTL since release 1.1. The message
model reaches 4,300 states and the pipeline model 104,507, with no error.
They check data (every write equals an in-order reference cache), order per
screen tile, that every update leaves exactly once after the final flush
unless an invalidate dropped it, and that the drained state stays reachable.
Both leave out the rest of the 256-entry walk (two indices stand in for it)
and real bound values, which are modelled as the set of updates folded into an
entry. Each model was seen to fail on planted faults (no forward, forward on
an equal tag only, no eviction reservation, forward that skips walk entries, a
flush reported done at the start of its walk, and a replaced entry written
under the write pointer while the update ahead pushes its victim), and each
counterexample of the first five is a directed bench case.

Hit counter
-----------

The register map holds a hit counter beside ``UPDATES``, which the interface
document gives in full with the rules for reading the two together:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0028
     - ``HITS``
     - RO
     - 0
     - bank updates that merged into a valid entry of the same tag, 32 bits,
       wrapping

An update hits when the entry that the merge stage takes is valid and has
the update's tag, whether it was read from the SRAM or forwarded from the
update ahead. The update then merges into it. Every other update misses: it
writes a new entry into an invalid one, or evicts the old entry. Entries of a
flush, invalidate or initialization walk are not updates and never hit.

Each bank registers the merge stage's hit decision (``hit``) into the write
stage as ``write_hit``, beside ``write_kind`` on the write stage's gated
clock, and registers ``ev_hit`` (``write_valid & write_hit``) beside
``ev_update``. The register file registers the eight hit events
(``hit_event``), sums them into a 4-bit ``hit_count`` and adds that to a
32-bit counter (``g_counter[6]``) behind a clock gate of its own. These
stages match those of ``UPDATES`` one for one, so both counters step in the
same cycle for the same update. The read mux returns the counter at word 10
(0x0028). The counter adds 60 flops, two in each bank and 44 in the register
file, and one clock gate.

Latency
-------

The uncontended latency from a screen tile's last tile result to its cache
write is 8 cycles, against the limit of 9:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - tile result register
   * - 1
     - channel register slice
   * - 2
     - center input register
   * - 3
     - lane fold, eight inputs to one
   * - 4
     - accumulate, lane complete
   * - 5
     - retirement and crossbar into the bank queue
   * - 6
     - SRAM read
   * - 7
     - merge into the merge register
   * - 8
     - SRAM write

The other segments of an isolated update, counted from the cycle in which
the coverage input register holds the record (the cycle after the transfer)
with its packet already broadcast, at N = 2:

.. list-table::
   :header-rows: 1

   * - segment
     - cycles
   * - coverage input register to the tile's input register
     - 9
   * - tile input register to tile result register, full pixel
     - 13
   * - tile input register to tile result register, partial pixel
     - 18
   * - cache write to ``depth_valid`` of the victim it makes
     - 2

So an update of one full pixel that evicts an entry shows ``depth_valid`` 32
cycles after its coverage transfer: 9 + 13 to the result, 8 to the write and 2
to the port. A broadcast ahead of the first pixel adds cycles before the
dealer and none after the result.

A full pixel takes 13 cycles from the tile's input register to its result register at N = 2:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage of a full pixel
   * - 0
     - tile input register
   * - 1
     - packet read
   * - 2
     - pixel registers
   * - 3
     - plane partial products
   * - 4
     - plane halves
   * - 5
     - corner stage
   * - 6 to 9
     - corner pick, pair, join and rounding to Q.30
   * - 10, 11
     - delay to the end of the crossing pipeline
   * - 12
     - accumulator
   * - 13
     - result register

The crossing candidates of a slot are folded by a tree of one level per cycle,
``max(1, ceil(log2 N))`` levels, and a full pixel's plane candidate is delayed to match. A partial
pixel's last slot enters the corner stage ``PARTIAL_CYCLES - 1`` cycles after its first. A pixel
issued after a partial pixel enters ``PARTIAL_CYCLES`` cycles later, so results leave in input
order:

.. list-table::
   :header-rows: 1

   * - N
     - full pixel
     - partial pixel
   * - 2
     - 13
     - 18
   * - 3
     - 14
     - 17
   * - 4
     - 14
     - 16
   * - 5
     - 15
     - 17
   * - 6
     - 15
     - 16

The latency testbench checks the figures of the configured N = 2.

Throughput
----------

A partial pixel costs a tile ``PARTIAL_CYCLES`` cycles (ceil(12 / N)) and a
full pixel one cycle, so the eight tiles sustain 8,000 / ``PARTIAL_CYCLES``
partial pixels per 1,000 cycles. At N = 2 that is 8 every 6 cycles, 1,333 per
1,000 cycles, against the throughput goal of at least 1,320. At N = 3 it
would be 2,000 and at N = 4 2,667. The dealer (8 pixels a cycle), the
broadcast (one triangle every 2 cycles) and the banks (one update every 2
cycles each) exceed that rate on triangles of eight or more partial pixels.
The four packet-store entries hold about 286 triangles per 1,000 cycles, so
from N = 4 on, where the tiles could take more, triangles of eight partial
pixels give about 2,290 partial pixels per 1,000 cycles (2,285 at N = 4, 5
and 6 on single-record triangles, run ``doc-figures-1``).
The record queue, the packet-store entries and the lanes are sized in the
Size budget section.

Small triangles can open records faster than the workload does. A triangle
of eight partial pixels that lies on a screen-tile corner gives four records
of two partial pixels, and one that straddles a screen-tile edge gives two
records of four. The rate bench measures both with the depth unit always
ready. Corner traffic is bounded by the record queue and the lanes, and gives
1,142 partial pixels per 1,000 cycles (571 records). Edge traffic gives
1,333, the tiles' rate (run ``size-2``). The throughput goal covers the
workload run, and corner traffic stays below it, as it did in release 1.0
(1,141).

Size budget
-----------

The size rule keeps N = 2: the whole block synthesizes to 380,458 cells at
N = 2, 440,202 at N = 3 and 497,210 at N = 4, and 2 is nearest 320,000 (run
``size-2``). At N = 2 the tile synthesizes to 41,946 cells (7,230
registers) and the top to 45,133 cells of its own in the sign-off's count
(run ``release-1.1-2``), 45,089 in the unit account (12,272 registers, run
``size-2``). That is the planned size. It is set by what each unit of the
function needs, in the tables below, and no cell is added or left out to
reach a figure.

The tile is a shared part and N crossing evaluators. The two evaluators take
15,440 cells, about 7,700 each, and the shared part 26,506, so the tile needs
about 26,500 + 7,700 N cells: 41,900 at N = 2, 49,600 at N = 3 and 57,300
at N = 4, within 2% of the 49,414 and 56,540 that the size rule's synthesis
gives at N = 3 and 4. No unit of the top follows N, so the top needs about
45,100 cells of its own at any N.

The first plan gave 36,000 cells a tile at N = 4 (about 24,000 at N = 2)
and 30,000 in the top. Beside four evaluators of about 7,700 cells, its
36,000 leave about 5,000 for the shared part, which needs 26,500. In the top,
the lanes with the crossbar and the banks alone need 29,800. Release 1.0
synthesized to 55,144 cells a tile and 56,791 of the top's own (run
``size-1``). Release 1.1 keeps the function, the ports, the clocks and every
target with at least a fifth fewer synthesized cells at each level, at most
44,100 in the tile and 45,400 in the top. The tables give each unit's cells in
release 1.0 and as planned, which is release 1.1's count (run ``size-2``),
what this specification needs of the unit, and what release 1.1 does.

Tile
^^^^

.. list-table::
   :header-rows: 1

   * - unit
     - cells, 1.0
     - cells planned
     - what the function needs
     - release 1.1
   * - corner evaluation and edge products
     - 19,195
     - 14,347 (9,212 and 5,135)
     - the plane at four corners for every pixel; edge values only for
       partial pixels, which arrive at most once every ``PARTIAL_CYCLES``
       cycles
     - one pair of plane products for every pixel, and one pair of edge
       products (two from N = 5) that take one edge a cycle while a partial
       pixel is held (Tile pipeline)
   * - crossing evaluators
     - 14,719
     - 15,440 (7,720 each)
     - N evaluators for the twelve edge and side pairs in
       ``PARTIAL_CYCLES`` cycles
     - unchanged, N evaluators taking one pair a cycle in order of edge
   * - vertex unit
     - 5,456
     - 382
     - the plane at each vertex, a constant of the triangle, for partial
       pixels only
     - taken from the plane products in their idle cycles after a partial
       pixel, and only the in-pixel tests kept
   * - crossing operands
     - 2,908
     - 1,312
     - the start corners' edge values and depths and the triangle's
       constants, held for a partial pixel's slots
     - one chain of copies, each loaded once per partial pixel
   * - packet store
     - 3,249
     - 1,751
     - E entries of 368 bits
     - four entries (below)
   * - reduction, sequencer, queue, pin registers
     - 9,617
     - 8,714 (3,488, 3,026, 428 and 1,772)
     - minimum and maximum over the candidates, the pixel's offsets from the
       vertices, the input queue of ``TILE_QUEUE_DEPTH`` records
     - unchanged in function
   * - shared part, all but the evaluators
     - 40,425
     - 26,506
     -
     -
   * - tile at N = 2
     - 55,144
     - 41,946
     -
     -

Top
^^^

The top's counts hold its 18 macros: the eight tiles in the last unit's row,
the eight bank SRAMs and the two setup SRAMs in theirs.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, 1.0
     - cells planned
     - what the function needs
     - release 1.1
   * - lanes, retirement and crossbar
     - 25,132
     - 15,213
     - enough lanes for the rate (below), retirement of up to eight lanes a
       cycle in opening order through the 8x8 crossbar
     - sixteen lanes that fold eight inputs to one with shared tile orders,
       and a retire pointer over the ring of lanes in place of an age matrix
       of all lane pairs (Retirement and banks)
   * - banks with their queues and SRAMs
     - 12,642
     - 14,591
     - the model-checked read, merge and write pipeline with two-entry command
       and eviction queues
     - the replaced entry goes straight into its reserved eviction slot, and
       the victim register goes; the crossbar's bank selection is counted
       here now
   * - dispatcher with the setup SRAMs
     - 10,968
     - 9,688
     - the 9-cycle segment to the tile's input register, a record queue deep
       enough for the record rate, the 368 used bits of a packet
     - a record queue of three entries in place of four, and a setup skid of
       368 bits
   * - register slices
     - 2,963
     - 1,840
     - one register slice each way between the center and every tile
     - one broadcast slice for each pair of neighbouring tiles, and slices
       that hold the complement, so that the scan flop's inverted output needs
       no inverter
   * - register file, eviction arbiter, front end, top itself
     - 5,104
     - 3,775 (1,073, 958, 197 and 1,547)
     - as specified
     - the center input register holds the complement
   * - top, macros included
     - 56,809
     - 45,107
     -
     -
   * - top's own cells
     - 56,791
     - 45,089
     -
     -

Derivation of L and E at N = 2. A lane lives from dealing to retirement: 5
cycles to the tile's input register, 18 through the tile for a partial pixel,
5 back to retirement, and the tile's sequencing of its other pixels of the
record, about 28 cycles at the least. The workload's records hold 6.3 partial
pixels on average, so at the tiles' rate a record opens every 4.7 cycles and
about six lanes are busy, and twelve lanes would hold the workload (1,329
partial pixels per 1,000 cycles). Corner traffic, four records of two partial
pixels per triangle, opens a record every 1.5 cycles and would keep about 19
lanes busy. Sixteen lanes, the most that the tile's 4-bit lane number allows,
and a record queue of three hold it at 1,142 partial pixels per 1,000 cycles,
release 1.0's figure (1,141). Twelve lanes give 856 and a queue of two gives
800. An entry lives from its allocation to the eighth tile's release. Three
entries hold the workload's rate, but every run of the top bench passes only
from four, so four are used (run ``size-2``). The derivations for N = 4 in
the sections on broadcast and lanes gave release 1.0's sizes.

Floorplan
---------

The macro is a strip with its long edges north and south, between the coarse
rasterizer and the depth unit. From west to east it holds a 5 um margin, four
tiles with 10 um channels, the center, four tiles with 10 um channels and a
5 um margin. The western tiles are mirrored (MY) and the eastern ones placed
as drawn (R0), so every tile's pin edge faces the center, and every tile is
flush with the core's north and south edges. The strip is 5:1, its height is
the tile's height plus an edge margin above and below, and the center takes
the width that remains.

The center must hold the bank row: four facing pairs of 16.72 um bank SRAMs,
each pair with a 6 um logic channel between its pin edges, and 8 um between
pairs and at the row's ends, 197.76 um in all. The tile's outline is solved
from its cell area so that the strip is 5:1 with a center of exactly that
width. With ``A`` the tile's area, ``H`` its height, 4.05 um edge margins and
the widths above::

    5 (H + 2 x 4.05) = 2 x 5 + 8 A / H + 8 x 10 + 197.76

The floorplan script rounds ``H`` up to an even number of rows and the width
``A / H`` up to four sites. The top then rounds each edge margin up to
4.32 um, twice the 2.16 um step at which a row edge is also an M4 track, so
that the macros' pins at the core's edges lie on tracks. That widens the
center past the bank row's need.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - tile
     - 71.280 x 163.620 um (11,662.8 um²)
     - 6,497.7 um² of cells after scan swap, grown by 22% for repair, the
       scan_en tree and hold buffers, at 68% utilization: ``A`` = 11,657.6
       um², so ``H`` = 163.52 um, rounded to 606 rows, and a width of 1,320
       sites (run ``area-layout-1``); 64.7% of the outline is cells and taps
       after routing (run ``release-1.1-2``)
   * - strip (die)
     - 861.30 x 172.26 um (148,368 um²)
     - the tile's height and two 4.32 um margins, 5:1
   * - center
     - 201.06 um wide
     - 861.30 um less two 5 um margins, eight tiles and eight 10 um
       channels; the bank row takes 197.76 um of it, so the pairs stand
       8.66 um apart

The floorplan script refuses a center in which the pairs would stand less
than 7.5 um apart, and a core lower than a bank SRAM, a setup SRAM and 40 um
of logic between them (42 + 46.8 + 40 um against 163.62 um).

The tile's signal pins are on its west edge in M4, its clock pin in the
middle of that edge, and its supply pins are M5 straps; it routes on M1 to
M5. In the center the two setup SRAMs sit at the north edge with their pin
edges facing the dispatcher between them, under the rasterizer pins in the
middle third of the north edge. A 606-row tile puts the core's north edge off
the M4 track grid, so the setup SRAMs end up to one 48 nm track below that
edge, never above it. The eight bank SRAMs stand along the south edge in four
facing pairs, each pair's pins on a shared logic channel, with the
depth-unit pins in the middle third of the south edge. The register port,
``clk_reg`` and ``rst_reg_n`` are on the west edge, ``clk`` and ``rst_n`` at
the north center, and the scan ports on the south edge outside the middle
third, on the side of the tiles whose chains they carry. Taps in the short
channel rows are added by script.

The top routes signals on M1 to M7. Over each inner tile, M6 carries the
signals of the three tiles beyond it and one broadcast bus, 561 signals on
26% of the 2,177 M6 tracks that the supply straps leave free (run
``area-layout-1``). The floorplan script fails above half.

The tile's grid has M1 and M2 rails and M5 straps every 5.4 um, which are
its supply pins. In the top, M6 straps every 5.4 um and M7 straps every
10.8 um join the tiles' M5 and the center's grid to an M8 and M9 mesh, 1.6
um straps every 15 um, that carries the macro's supply pins. The M6 and M7
pitches are set by the drop at the SRAMs and the tiles, whose currents reach
the grid through their own M4 and M5 pins. The M8 and M9 pitch is set by the
tiles of release 1.1, which draw more power on less area than those of
release 1.0: with straps every 30 um the top's drop at the tiles' pins was
2.46% on ``VDD`` and 2.39% on ``VSS`` against the top's 2% (run
``record-1.1``), and with straps every 15 um it is 1.41% and 1.44% (run
``release-1.1-2``).

Clocking
--------

``clk`` enters at the north center. One tree reaches the eight tile clock
pins, balanced to each other, and the center's registers, which are balanced
to the tiles' registers by counting each tile pin with the insertion delay of
the tile's view. The skew across both levels must stay within 120 ps. A
clock gate over more than 128 registers is split by location into copies over
at most 64 before the tree is built, so that its clock pin is not reached far
ahead of its registers and its enable keeps most of the cycle. Each SRAM's
clock pin is hung on the register tree near the pin, rather than on a tree of
its own: on a nearby leaf, or through a buffer of its own from the net above
the leaves, wherever its clock, with the pin's load, arrives nearest that of
the register that takes its read data. ``clk_reg`` has a small tree of its
own.

The tile's tree runs from its west pin with leaves aimed at a 50 ps slew at
SS and a 30 ps bound on skew, so that the registers on port paths stay within
the sign-off command's 30 ps of the mean arrival (run ``tile-signoff-1``:
311 to 325 ps).

Clocks and resets
-----------------

``clk`` clocks everything except the register front end, which runs on
``clk_reg``. The two are asynchronous. ``rst_n`` and ``rst_reg_n`` are active
low.

``rst_n`` passes a two-flop synchronizer at the center and a pipeline of
registers to the center and to every tile, so that all leave reset in the same
cycle. Each tile registers ``core_rst`` once more at its pin, so its logic
leaves reset one cycle after the center. Initialization lasts longer than
that, so no record or broadcast reaches a tile in its last reset cycle.
Outputs are undefined until the reset stages have acted: up to 16 cycles of
``clk`` at the top, two at a tile. Control flops have synchronous resets, and
datapath flops have none. While the core is in reset or initializing, the
coverage and setup ports accept nothing. The register port refuses only during
reset of either domain.

The front end's reset is also synchronized into ``clk``, where it stops the
core from taking new register accesses. A reset of ``clk`` alone clears the
core and its register file but not the ``clk_reg`` half of the front end. An
access that the core has not performed, or whose acknowledge the reset cleared
before ``clk_reg`` saw it, is performed after the core leaves reset, on the
registers as they are after reset. An access whose acknowledge ``clk_reg`` has
already seen is completed with the data read before the reset, which can
happen while ``rst_n`` is still low. A reset of ``clk_reg`` alone clears the
``clk_reg`` half and drops ``reg_ack`` on the third ``clk_reg`` edge after
``rst_reg_n`` falls; an access whose request reached the core before that
reset is still performed. Both resets asserted together drop an access in
flight: the core reset clears a write that was performed before it, and the
front-end reset removes the request, so nothing is performed after it. The
access word is taken at the ``clk_reg`` edge that first samples ``reg_req``
high.

Minimum reset lengths: ``rst_n`` low for 16 ``clk`` cycles and 4 ``clk_reg``
cycles; ``rst_reg_n`` low for 4 ``clk_reg`` cycles and 16 ``clk`` cycles.
The ``clk_reg`` terms bind. A core reset must outlast the handshake of an
access that the core performed just before it, about ``2 Tr + 5 Tc`` (23.7
ns), or that access is performed a second time; a front-end reset must
outlast an abandoned request in the core's synchronizer, about ``2 Tr + Tc``
(20.7 ns). Four ``clk_reg`` cycles cover both with margin.

Test
----

Scan is full: every flop is a scan flop, chains hold at most 1,500 flops of
one clock, and ``scan_en`` drives every clock gate's test enable.
``test_mode`` bypasses the reset synchronizers, through a kept AND gate
behind the ``dbg_test_gate`` wrapper, so that with ``test_mode`` low the raw
resets reach no register but the synchronizers' first stages. The tile has
``TILE_SCAN_CHAINS`` chains and the top passes them to its own ports, followed
by the top's ``TOP_SCAN_CHAINS`` chains.
