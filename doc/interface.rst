Judithel-DBG interface
======================

The macro has four interfaces: the coverage and setup ports from the coarse
rasterizer on the north edge, the depth-unit port on the south edge, and the
register port on the west edge. Every output, ready included, comes straight
from a register. Every input is registered at the pin, except ``depth_ready``
and the reserved bits 511:368 of ``rast_setup_packet``, which nothing reads.

Data ports use valid and ready. A transfer takes place in a cycle in which
both are high. A sender never waits for ready before raising valid, and holds
valid and data until the transfer.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 740.7 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low
   * - ``clk_reg``
     - in
     - 1
     -
     - register clock, 10 ns, asynchronous to ``clk``
   * - ``rst_reg_n``
     - in
     - 1
     - ``clk_reg``
     - register front-end reset, active low
   * - ``rast_setup_valid``
     - in
     - 1
     - ``clk``
     - setup packet valid
   * - ``rast_setup_ready``
     - out
     - 1
     - ``clk``
     - setup store can take a packet
   * - ``rast_setup_packet``
     - in
     - 512
     - ``clk``
     - setup packet (specification, Setup packet)
   * - ``rast_cov_valid``
     - in
     - 1
     - ``clk``
     - coverage record valid
   * - ``rast_cov_ready``
     - out
     - 1
     - ``clk``
     - coverage queue can take a record
   * - ``rast_cov_x``, ``rast_cov_y``
     - in
     - 11 each
     - ``clk``
     - screen tile
   * - ``rast_cov_full``
     - in
     - 64
     - ``clk``
     - fully covered pixels, bit ``8 py + px``
   * - ``rast_cov_partial``
     - in
     - 64
     - ``clk``
     - partially covered pixels, bit ``8 py + px``
   * - ``rast_cov_flush``
     - in
     - 1
     - ``clk``
     - 1: flush command, with masks, tile and ``last`` ignored
   * - ``rast_cov_last``
     - in
     - 1
     - ``clk``
     - last record of the triangle
   * - ``depth_valid``
     - out
     - 1
     - ``clk``
     - eviction valid
   * - ``depth_ready``
     - in
     - 1
     - ``clk``
     - depth unit takes the eviction
   * - ``depth_x``, ``depth_y``
     - out
     - 11 each
     - ``clk``
     - screen tile of the evicted entry
   * - ``depth_zmin``, ``depth_zmax``
     - out
     - 24 each
     - ``clk``
     - bounds, unorm
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - access request, four-phase
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - 1: write
   * - ``reg_addr``
     - in
     - 16
     - ``clk_reg``
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - access done, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in test; bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 80
     - ``clk``, ``clk_reg``
     - tile ``t``'s chain ``c`` on bit ``8 t + c`` (0 to 63), the top's own
       chains on bits 64 to 79
   * - ``scan_out``
     - out
     - 80
     - ``clk``, ``clk_reg``
     - as ``scan_in``

Register port
-------------

The port is a four-phase request and acknowledge. The host sets ``reg_we``,
``reg_addr`` and ``reg_wdata``, then raises ``reg_req`` and holds all four
until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high.
The host then drops ``reg_req``, and the next access starts after ``reg_ack``
has fallen. The front end raises its request level on the ``clk_reg`` edge
after the one that samples ``reg_req``, and the core performs the access on
the third ``clk`` edge after that, or the fourth when the synchronizer
resolves late. ``reg_ack`` rises on the third ``clk_reg`` edge after the
performing edge, or the fourth (run ``doc-figures-1``). The port accepts
accesses whenever both domains are out of reset, during initialization too.
Addresses are byte addresses of 32-bit
registers; the two low bits are ignored. An address that holds no register
reads 0 and ignores writes, and is acknowledged like any other. A write also
returns data on ``reg_rdata``: the register's value from before the write, as
a read in the same cycle would give it.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ``ID``
     - RO
     - 0x44424731
     - identification
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0x00000001
     - control bits, below
   * - 0x0008
     - ``STATUS``
     - RO, bit 2 W1C
     - 0x00000000
     - status bits, below
   * - 0x0010
     - ``TRIANGLES``
     - RO
     - 0
     - setup packets accepted
   * - 0x0014
     - ``RECORDS``
     - RO
     - 0
     - coverage records accepted, flush records included
   * - 0x0018
     - ``PARTIAL_PIXELS``
     - RO
     - 0
     - partial pixels dealt
   * - 0x001C
     - ``FULL_PIXELS``
     - RO
     - 0
     - full pixels dealt
   * - 0x0020
     - ``UPDATES``
     - RO
     - 0
     - bank updates applied
   * - 0x0024
     - ``EVICTIONS``
     - RO
     - 0
     - transfers on the depth port
   * - 0x0028
     - ``HITS``
     - RO
     - 0
     - bank updates that merged into a valid entry of the same tag (added in
       release 1.2)

``CONTROL`` and ``STATUS`` hold these bits, and bits not listed read 0.

.. list-table::
   :header-rows: 1

   * - register
     - bit
     - field
     - meaning
   * - ``CONTROL``
     - 0
     - ``enable``
     - 0 stops setup and coverage intake
   * - ``CONTROL``
     - 1
     - ``invalidate``
     - writing 1 starts an invalidate, reads 0. A write of 1 while an
       invalidate runs joins it. A read performed on the ``clk`` edge on
       which the invalidate ends, or on the next, still returns
       ``invalidate_busy`` = 1, and a write of 1 performed on either edge
       starts a new invalidate (run ``doc-figures-1``)
   * - ``STATUS``
     - 0
     - ``idle``
     - no work held in the design
   * - ``STATUS``
     - 1
     - ``initialized``
     - every bank has finished its initialization walk
   * - ``STATUS``
     - 2
     - ``flush_done``
     - a flush has finished, sticky, cleared by writing 1
   * - ``STATUS``
     - 3
     - ``invalidate_busy``
     - an invalidate is in progress

Counters are 32 bits and wrap. ``idle`` is 1 when no record, pixel, lane,
update, eviction or bank walk is held anywhere in the design. A setup packet
counts only while it passes the setup skid, so ``idle`` can read 1 while setup
packets wait in the setup store for their coverage. ``initialized``
is 0 from reset until every bank has invalidated its entries. The
initialization walk counts as held work, so ``idle`` reads 0 whenever
``initialized`` reads 0, and both read 1 from the same cycle on. In the same
way ``idle`` reads 0 whenever ``invalidate_busy`` reads 1, and after a flush
it reads 1 only once ``flush_done`` has been set, so that every ``STATUS``
read agrees with ``idle``.

Every update counts in ``UPDATES``, and an update that merged into a valid
entry with the same tag counts in ``HITS`` as well, whether the entry was read
from the SRAM or forwarded from the update ahead of it. Every other update is
a miss: it wrote a new entry into an invalid one or evicted the old entry.
Both counters step in the same cycle for the same update. Flush, invalidate
and initialization walks are not updates and count in neither, and a write to
``HITS`` leaves it unchanged. Both counts are final once ``idle`` reads 1, so
``UPDATES`` and ``HITS`` read while ``idle`` reads 1 give the number of
misses since reset, modulo 2^32, as ``(UPDATES - HITS) mod 2^32``. In
release 1.1, 0x0028 holds no register and reads 0.

``flush_done`` is set when every bank has finished the walk of a flush, and
stays set until a write with bit 2 set clears it. A set and a clearing write
in the same cycle leave it set. An access in the cycle of the set returns the
value from before it, so a write of 1 in that cycle returns ``flush_done`` = 0
and leaves it 1, while a write one cycle later returns 1 and leaves it 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two updates to one screen tile
     - applied in the order their records were accepted
   * - updates to one bank index with different tags
     - applied in order, each evicting the entry that the one before it wrote
   * - flush and updates
     - every update accepted before the flush is applied and then evicted by
       the flush, and every update after it lands in the emptied cache
   * - invalidate and updates
     - every record accepted before intake stopped is applied, then
       invalidated without an eviction
   * - evictions from different banks
     - their order on the depth port is free. The port takes the heads of the
       banks' eviction queues round robin, so once an eviction is at the head
       of its bank's queue, at most nine transfers of other banks come before
       its own (run ``doc-figures-1``)
   * - evictions of one screen tile
     - leave in the order they were made
   * - a register write to ``CONTROL`` and traffic
     - takes effect at the next record boundary of the coverage queue, and a
       record already accepted is processed. After a write of ``enable`` = 0,
       both readies fall on the ``clk`` edge after the one that performs it,
       so each port can take one more transfer in the cycle between the two
       (run ``doc-figures-1``)
   * - a register read of a counter and the event it counts
     - the order is free, and a read returns the count before or after that
       event
   * - reads of ``UPDATES`` and ``HITS`` under traffic
     - each read returns a count between that counter's earlier read and the
       number of its events so far (updates applied, or hits among them). The
       two reads are separate
       accesses, so no order between the two values holds (``HITS`` can read
       above ``UPDATES``), and the misses follow only from reads while
       ``idle`` reads 1
   * - ``STATUS.flush_done`` set and cleared in one cycle
     - the set wins, and the clearing write returns 0
   * - a setup packet and a coverage record in one cycle
     - both are taken, and a pixel record whose triangle's packet is still in
       the setup skid buffer waits for it
   * - reset of ``clk`` during a register access
     - an access not yet performed, or whose acknowledge the reset cleared
       before ``clk_reg`` saw it, is performed after the core leaves reset.
       One already acknowledged completes with its data from before the reset.
       A write therefore lands exactly when ``reg_ack`` rises after ``rst_n``
       has risen; a write acknowledged earlier was performed before the reset
       and is cleared by it
   * - reset of ``clk_reg`` during a register access
     - ``reg_ack`` falls on the third ``clk_reg`` edge of the reset; a request
       that reached the core before the reset is still performed. A write
       either lands or is dropped. One that ``reg_ack`` answered has landed,
       and a write that lands with the reset at some point lands with any
       later reset
   * - both resets, asserted together, during a register access
     - the access is dropped: a write performed before the core reset is
       cleared by it, and none is performed after it, so the registers read
       their reset values

Tile ports
----------

The tile is used only inside the top. Every input is registered at the tile's
pin and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``core_rst``
     - in
     - 1
     - synchronous reset, active high, the last stage of the reset pipeline,
       registered at the pin like every other input
   * - ``bcast_valid``
     - in
     - 1
     - broadcast beat valid
   * - ``bcast_entry``
     - in
     - 3
     - packet-store entry
   * - ``bcast_beat``
     - in
     - 1
     - 0 for packet bits 255:0, 1 for bits 511:256
   * - ``bcast_data``
     - in
     - 256
     - packet half
   * - ``pix_valid``
     - in
     - 1
     - pixel record or token valid
   * - ``pix_token``
     - in
     - 1
     - 1: an end marker with no pixel
   * - ``pix_end``
     - in
     - 1
     - end marker: the entry is released after this record
   * - ``pix_entry``
     - in
     - 3
     - packet-store entry of the triangle
   * - ``pix_tx``, ``pix_ty``
     - in
     - 11 each
     - screen tile
   * - ``pix_px``, ``pix_py``
     - in
     - 3 each
     - pixel in the screen tile
   * - ``pix_full``
     - in
     - 1
     - 1 for a full pixel, 0 for a partial one
   * - ``pix_lane``
     - in
     - 4
     - lane
   * - ``pix_last``
     - in
     - 1
     - the tile's last pixel of the record
   * - ``credit``
     - out
     - 1
     - one cycle high for each record taken from the input queue
   * - ``release_valid``
     - out
     - 1
     - the entry is released
   * - ``release_entry``
     - out
     - 3
     - the released entry
   * - ``res_valid``
     - out
     - 1
     - pixel result valid
   * - ``res_lane``, ``res_last``
     - out
     - 4, 1
     - the pixel's lane and ``last``
   * - ``res_zmin``, ``res_zmax``
     - out
     - 24 each
     - the pixel's bounds
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - the tile's chains

The top sends at most ``TILE_QUEUE_DEPTH`` records (pixels and tokens) that
have not been returned by ``credit``. Both beats of a packet reach the tile
before the first record that names its entry, and an entry is not broadcast
again until the tile has released it. A tile gives one result for every pixel
record and none for a token, in the order of its records. Results have no
back-pressure.
