Design review
=============

The architecture was reviewed before design work by working concrete cases
through it. A second set of cases (R2) was taken after the specification was
written. Bench runs are named by their ``+test`` argument; tile-bench
runs carry the prefix ``tile:``. A third set (R3) was taken on the size budget
of release 1.1 (specification, Size budget) before its RTL changes, and each
row gives what the RTL of release 1.1 does about it. The project's own
benches are named by their make target (``latency``, ``rate``) or, for the
tile's extra benches, by their top module. A fourth set (ER) was taken on
the plan of release 1.2, which adds ``HITS`` as a functional ECO on the routed
top of release 1.1 (specification, Hit counter).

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
   * - R3-1
     - The plan read the triangle's constants where they are used. With the
       end marker on a partial pixel in the packet-read stage in cycle R, the
       top can write the next triangle's first beat into the released entry
       from about R + 10, while that pixel's last crossing slots read
       gradients and edge steps until R + 12, so they mix two triangles.
     - serious
     - A tile reads an entry only in its packet-read stage, and every later
       stage works from registered copies, so the top may write a released
       entry from the cycle after ``release_valid`` (specification, Packet
       broadcast and release). A read up to three cycles after the
       packet-read stage cannot be seen at the ports and is listed as a gap
       in the verification document.
     - ``tile_reuse_tb`` (every release answered by a broadcast into the
       entry in the next cycle; fails on a crossing slot that reads the
       reciprocals from the store)
   * - R3-2
     - A record queue of two entries, each reserved for about five cycles,
       carries at most 400 records per 1,000 cycles. Triangles of eight
       partial pixels on screen-tile corners give four records each and need
       about 667.
     - serious
     - A record queue of three entries (571 records per 1,000 cycles), the
       smallest that keeps corner traffic at release 1.0's rate
       (specification, Dealing and Size budget).
     - ``rate`` (corner traffic 1,142 partial pixels per 1,000 cycles against
       1,141 in release 1.0), run ``size-2``
   * - R3-3
     - Twelve lanes derived from the workload's average record of 6.3 partial
       pixels: corner traffic needs about 19 lanes busy, and twelve give 857
       partial pixels per 1,000 cycles, against 1,143 with sixteen.
     - serious
     - Sixteen lanes are kept, the most that the tile's 4-bit lane number
       allows. The throughput goal covers the workload, and the specification
       states the corner figure, which stays below it as in release 1.0
       (specification, Throughput).
     - ``rate``, top run ``workload``, run ``size-2``
   * - R3-4
     - Retiring one lane a cycle: lanes on banks 1 to 3 that complete in the
       same cycle, with no bank, index or screen tile in common, are written
       8, 9 and 10 cycles after their results, past the bound of 9.
     - serious
     - Complete lanes retire in opening order, up to eight a cycle, through
       the 8x8 crossbar, with a retire pointer over the ring of lanes in
       place of an age matrix (specification, Retirement and banks).
     - ``latency`` (lanes on four and on eight banks completing together:
       8 and 8 cycles; one lane a cycle gave 10 and 14)
   * - R3-5
     - At N = 5 the first slot reads edge 1 before one pair of edge products
       can give it, and at N = 6 the plane products have one idle cycle where
       vertices 1 and 2 need two, so the accepted range 2 to 6 breaks.
     - serious
     - Two pairs of edge products from N = 5 on; at N = 6 vertex 2 is the
       corner depth plus the gradients times its offsets inside the pixel
       (specification, Tile pipeline).
     - tile bench at N = 2 to 6 on copies with only N changed, run
       ``size-2``
   * - R3-6
     - Sharing an evaluator's multipliers over two cycles: a triangle whose
       six crossings fall on evaluator 0 in slots 0 and 1 never leaves the
       two cycles free, and a dynamic schedule makes the partial pixel 19
       cycles long.
     - minor
     - Not built. The N evaluators take one pair a cycle as in release 1.0.
     - ``latency`` (18 cycles through the tile for a partial pixel)
   * - R3-7
     - Entry and lane pointers that wrap at a power of two: with four entries
       the fifth triangle gets entry 4, selects no entry and reads a packet of
       zeros.
     - minor
     - Both pointers wrap at ``PACKET_ENTRIES`` and ``LANES``, with
       assertions where they are produced.
     - top runs ``directed`` and ``workload`` with the assertions (seen to
       fire on a pointer that wraps at a power of two)
   * - R3-8
     - The lane and entry counts rested on runs with no record, and the
       combined sizes were never run together.
     - minor
     - Run record ``size-2`` holds the rates of the final sizes, measured
       together.
     - run ``size-2``
   * - R3-9
     - The top's planned savings add up to about 11,160 cells against the
       11,391 needed, with no margin.
     - minor
     - The final RTL was counted: 44,908 cells of the top's own with the tile
       as a black box, under the 45,400 of the release bar.
     - ``make size``, run ``size-2``
   * - R3-10
     - A setup skid of 368 bits leaves ``rast_setup_packet[511:368]`` with no
       register behind it, against the interface's rule that every input is
       registered at the pin.
     - minor
     - The interface names the reserved bits as the exception, and the top's
       sign-off configuration allows them as unread inputs with that reason.
     - sign-off design and structure checks of the top
   * - R3-11
     - The plan's first tile step built ceil(6 / ``PARTIAL_CYCLES``)
       evaluators, one at N = 2, since a line crosses at most two sides of a
       square. The requirements define N as the number of crossing
       evaluators.
     - serious
     - N evaluators again, each taking one of the twelve pairs a cycle in
       order of edge (specification, Tile pipeline).
     - tile bench at N = 2 to 6, run ``size-2``
   * - ER-1
     - Eight partial pixels a triangle on one screen tile give an update
       every 6 cycles, almost all hits. ``UPDATES`` read first and ``HITS``
       about 108 cycles later read 10 and 27, so the planned rule that
       ``HITS`` never exceeds ``UPDATES`` at a read is false, and ``UPDATES``
       also wraps first.
     - serious
     - Both counters step in the same cycle for the same update and are
       final when ``idle`` reads 1. The misses are (``UPDATES`` - ``HITS``)
       mod 2^32 when both are read while idle. Under traffic each lies
       between its earlier read and the model's count, and no order is given
       (interface, Registers).
     - top bench: the idle check after every test and the bounded reads under
       traffic
   * - ER-2
     - An ICGx1 hung on a leaf net and driving 32 SDFHx1 clock pins gives
       about 110 ps of delay and a slew near the 320 ps limit, so the new
       flops would be clocked about 110 ps after their leaf, against 80.4 ps
       of skew over all registers and a limit of 120.
     - serious
     - The counter's gate hangs one level above the leaves and drives its
       flops through one clock buffer. Of the nets above the leaves near the
       counter, the layout keeps the one that clocks the new flops nearest
       the ``UPDATES`` counter's flops.
     - own checks ``clock-skew`` and ``flat-timing`` (hold at FF) on the ECO
       top at commit ``274c78e``; the top laid out from its sources since
       builds the counter's tree with the rest
   * - ER-3
     - Repair upsizes a BUFx2 to a BUFx4 in a packed row after the ECO adds
       loads, the legalizer moves it or a neighbour, and the frozen placement
       fails.
     - serious
     - Every start cell is locked in place and kept from repair, so that
       repair only sizes new cells and adds buffers in free sites. The
       layout stage fails if a start cell moved, was removed, or took a
       master of another footprint.
     - the frozen check and the ``cells_moved`` goal of the ECO's sign-off, at
       commit ``274c78e``
   * - ER-4
     - A configuration was read as needing a locked limits file of its own
       name.
     - minor
     - None needed: the ECO's configuration includes the top's locked limits
       file unchanged, which the lock check accepts and which fails it once
       that file changes.
     - lock check of the ECO's sign-off, at commit ``274c78e``
   * - ER-5
     - With only the synthesized netlist changed, the ECO's configuration
       would still name release 1.1's RTL, bench and model. Its RTL check
       then fails at the first read of 0x0028, and its unchanged bench reads
       0x0028 only after reset, so a mutant of the hit decision survives.
     - serious
     - The ECO's design file names the patched RTL, model, bench and
       specification, which make copies under ``build/`` before every run,
       CI's included.
     - the ECO's sign-off fault ``hits_decision``, caught by the bench alone
       at commit ``274c78e``; the top's sign-off plants the same fault in
       ``rtl/`` as ``top_hit_decision``
