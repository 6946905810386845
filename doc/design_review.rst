Design review
=============

The architecture was reviewed before design work by working concrete cases
through it. A second set of cases (R2) was taken after the specification was
written. Bench runs are named by their ``+test`` argument; tile-bench
runs carry the prefix ``tile:``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A vertical edge at x = 8m + 0.4 makes column 0 partial and columns 1
       to 7 full in every screen tile. With one dealing rotation the eight
       partial pixels of each record land on one tile, 24 cycles a record
       where the costs give 10.
     - serious
     - Partial and full pixels are dealt from two rotations that carry over
       between records (specification, Dealing).
     - top run ``edges``
   * - DR-2
     - Triangles of eight partial pixels, one per tile. Packet-store entries
       held until lane retirement live 14 to 20 cycles, and four entries give
       1,600 to 2,300 partial pixels per 1,000 cycles.
     - serious
     - A tile releases its entry when the end marker leaves the packet-read
       stage. E = 8 is derived from that loop (specification, Packet
       broadcast and release).
     - top run ``workload``
   * - DR-3
     - Updates A and B to one index with different tags: B reads before A
       writes, evicts the old entry a second time and overwrites A, which is
       lost. With equal tags B merges into stale data.
     - serious
     - The update entering the read stage compares its index with the merge
       stage and takes the older merged entry, tag included, in place of the
       read data (specification, Retirement and banks).
     - bank cycle model; top run ``directed``
   * - DR-4
     - A pixel corner 2^-24 px outside an edge that cuts across it: both
       rounded crossings fall beyond the corner, fail the on-side test, and
       zmin comes out inside the true range.
     - serious
     - The on-side test uses the exact signs of the edge at the side's
       corners. The inside test accepts points within the crossing's error
       bound and each crossing depth is widened by it (specification,
       Crossing of an edge with a pixel side).
     - tile run ``tile:directed``, and the exact-evaluation check in every
       bench run
   * - DR-5
     - A triangle whose only record is empty is never broadcast and never
       frees its slot, so setup stalls after 64. An empty last record leaves
       its entry waiting. A lane opened with no tiles retires an inverted
       range.
     - serious
     - Empty records deal nothing and open no lane, the slot is freed at the
       last record, end markers release entries as tokens, and a flush
       belongs to no triangle (specification, Coverage and triangles).
     - top run ``directed``
   * - DR-6
     - A credit counter behind a clock gate gets no edge during reset and
       keeps its power-up value.
     - serious
     - The clock-gate wrapper ORs the reset into the enable.
     - every top-bench run in the four-state simulator from an unknown
       start (run ``place-2``), and the sign-off command's gate-level runs
       from random starts of the tile (run ``tile-signoff-1``) and of the
       top with its large clock gates split into copies that share the
       enable (run ``top-route-2``)
   * - DR-7
     - A vertex at depth 1.0 on a pixel side widens zmax to 1 + d, which
       wraps to 0; depth 0 wraps zmin to all ones.
     - serious
     - The unorm conversion saturates (specification, Reduction and
       conversion).
     - tile run ``tile:directed`` and top run ``directed``
   * - DR-8
     - If the tile synthesizes 15% over its estimate, the size rule picks
       N = 3, which gives 2,000 partial pixels per 1,000 cycles against the
       goal of 2,660.
     - serious
     - The rate follows N, and the goal is restated if the first count sets
       N other than 4. The trial synthesis set N = 2, and the goal became
       1,320 partial pixels per 1,000 cycles at the RTL freeze.
     - run ``trial-synthesis``, and top run ``workload`` (1,329 in run
       ``closure-1``)
   * - DR-9
     - 6,000 scan flops take 2,200 um², leaving 0.084 um² per other cell. The
       700 um strip summed to 716 um and was not 5:1.
     - serious
     - The outline is derived from the cell area after synthesis and scan
       swap, which gives a tile of 85.752 x 190.080 um and a strip of
       993.60 x 198.72 um (specification, Floorplan). Every tile's channel
       gets a register slice.
     - runs ``trial-synthesis``, ``place-2``, ``tile-signoff-1`` and
       ``top-route-1``, and the outline item of the layout check
   * - DR-10
     - The last update before a flush stays in the merge register; the first
       update to that screen tile after the flush merges into the old bounds.
     - minor
     - Flush, invalidate and initialization clear the forwarding state.
     - bank message model; top run ``flush``
   * - DR-11
     - The cell ceilings allowed three times the estimate.
     - minor
     - The planned cells set the size check's ceiling at twice the
       estimates. That gave 72,000 for the tile and 60,000 for the top at
       first, and 110,250 and 114,000 once the trial synthesis corrected the
       estimates.
     - sign-off size check
   * - DR-12
     - A registered depth_ready forces a bubble or a duplicate word.
     - minor
     - depth_ready drives the output register's load and the queue pop, and
       inputs have two-entry skid buffers.
     - top run ``random`` (random back-pressure on every port)
   * - DR-13
     - The register port refused accesses during initialization, so the
       initialized bit always read 1.
     - minor
     - The register port accepts accesses as soon as both domains are out of
       reset.
     - top run ``registers``
   * - DR-14
     - 5% OCV each way on about 400 ps of clock path is 40 ps, not 20, and a
       separate macro tree adds more to the bank's forward loop.
     - minor
     - Each SRAM's clock pin is hung near the pin, on a leaf or through a
       buffer of its own from the net above, where its clock with the pin's
       own load arrives nearest that of the register that reads it. The
       loop budget is about 380 ps.
     - the routed top's sign-off slack in run ``top-route-2``, with setup
       and hold met in both modes at every corner and the SRAMs clocked 10
       to 33 ps after their readers. In run ``top-route-1``, with each SRAM
       on the leaf that matched its reader before the SRAM's load was added,
       bank 0's SRAM was clocked about 150 ps after its reader. The bank-loop
       check of run ``closure-1`` gives +17.5 ps at SS (bank 4), an estimate
       on the SRAMs' typical-only views.
   * - R2-1
     - A triangle with vertices (10.25, 10.25), (10.75, 10.25) and (10.25,
       10.75) lies inside one pixel; only its vertices give candidates, and
       a packet of plane, edges and reciprocals has no vertices.
     - serious
     - The packet carries the three vertices. Edges are evaluated from them,
       and the 368 used bits fit in 512 (specification, Setup packet).
     - tile run ``tile:directed``; model self-test
   * - R2-2
     - Small triangles that straddle a screen-tile boundary open two lanes
       every 3 cycles; with lanes living about 21 cycles, eight lanes give
       about 1.5 partial pixels a cycle against 2.67.
     - serious
     - Sixteen lanes, derived from two records every 3 cycles over a 22-cycle
       lane lifetime (specification, Reduction lanes).
     - top run ``workload`` (a mesh whose triangles straddle screen tiles)
   * - R2-3
     - A pixel of screen tile T still queued when invalidate is written
       reaches the bank after the walk and leaves a valid entry that merges
       with the next frame.
     - serious
     - Invalidate stops intake, lets every accepted record reach its bank,
       walks the banks and then resumes intake (specification, Screen-tile
       bounds and the cache).
     - top run ``registers``
   * - R2-4
     - The specification both allowed and refused register accesses during
       initialization.
     - minor
     - The register port refuses only during reset of either domain. Only
       the coverage and setup ports wait for initialization (specification,
       Clocks and resets).
     - top run ``registers``
