`timescale 1ns / 1ps

module top_latency_tb;

  import dbg_pkg::*;
  import dbg_tb_pkg::*;

  localparam int COVERAGE_TO_TILE_CYCLES = 9;
  localparam int TILE_FULL_CYCLES = 13;
  localparam int TILE_PARTIAL_CYCLES = 18;
  localparam int RESULT_TO_WRITE_LIMIT = 9;
  localparam int WRITE_TO_DEPTH_CYCLES = 2;

  localparam int SETTLE_CYCLES = 120;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam real REG_PERIOD_NS = 10.0;

  typedef struct {
    int edge_number;
    int tile;
    bit token;
    logic [TILE_COORD_BITS-1:0] tx;
    logic [TILE_COORD_BITS-1:0] ty;
    logic [2:0] px;
    logic [2:0] py;
    bit full;
    logic [LANE_BITS-1:0] lane;
    bit last;
  } pixel_event_t;

  typedef struct {
    int edge_number;
    int tile;
    logic [LANE_BITS-1:0] lane;
    bit last;
    logic [UNORM_BITS-1:0] zmin;
    logic [UNORM_BITS-1:0] zmax;
  } result_event_t;

  typedef struct {
    int edge_number;
    int bank;
    logic [7:0] address;
    logic [63:0] data;
  } write_event_t;

  typedef struct {
    int edge_number;
    logic [TILE_COORD_BITS-1:0] x;
    logic [TILE_COORD_BITS-1:0] y;
  } depth_event_t;

  // a pixel as the dealing rules place it
  typedef struct {
    int tile;
    int k;
    bit full;
    bit alone;
  } dealt_t;

  // ports

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic rast_setup_valid = 1'b0;
  logic rast_setup_ready;
  logic [PACKET_BITS-1:0] rast_setup_packet = '0;
  logic rast_cov_valid = 1'b0;
  logic rast_cov_ready;
  logic [TILE_COORD_BITS-1:0] rast_cov_x = '0;
  logic [TILE_COORD_BITS-1:0] rast_cov_y = '0;
  logic [63:0] rast_cov_full = '0;
  logic [63:0] rast_cov_partial = '0;
  logic rast_cov_flush = 1'b0;
  logic rast_cov_last = 1'b0;
  logic depth_valid;
  logic [TILE_COORD_BITS-1:0] depth_x;
  logic [TILE_COORD_BITS-1:0] depth_y;
  logic [UNORM_BITS-1:0] depth_zmin;
  logic [UNORM_BITS-1:0] depth_zmax;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  dbg_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .clk_reg           (clk_reg),
    .rst_reg_n         (rst_reg_n),
    .rast_setup_valid  (rast_setup_valid),
    .rast_setup_ready  (rast_setup_ready),
    .rast_setup_packet (rast_setup_packet),
    .rast_cov_valid    (rast_cov_valid),
    .rast_cov_ready    (rast_cov_ready),
    .rast_cov_x        (rast_cov_x),
    .rast_cov_y        (rast_cov_y),
    .rast_cov_full     (rast_cov_full),
    .rast_cov_partial  (rast_cov_partial),
    .rast_cov_flush    (rast_cov_flush),
    .rast_cov_last     (rast_cov_last),
    .depth_valid       (depth_valid),
    .depth_ready       (1'b1),
    .depth_x           (depth_x),
    .depth_y           (depth_y),
    .depth_zmin        (depth_zmin),
    .depth_zmax        (depth_zmax),
    .reg_req           (1'b0),
    .reg_we            (1'b0),
    .reg_addr          (16'h0000),
    .reg_wdata         (32'h0),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  // tile ports and bank memory pins inside the top

  logic [TILES-1:0] bcast_valid;
  logic [TILES-1:0] pix_valid;
  logic [TILES-1:0] pix_token;
  logic [TILES-1:0][TILE_COORD_BITS-1:0] pix_tx;
  logic [TILES-1:0][TILE_COORD_BITS-1:0] pix_ty;
  logic [TILES-1:0][2:0] pix_px;
  logic [TILES-1:0][2:0] pix_py;
  logic [TILES-1:0] pix_full;
  logic [TILES-1:0][LANE_BITS-1:0] pix_lane;
  logic [TILES-1:0] pix_last;
  logic [TILES-1:0] res_valid;
  logic [TILES-1:0][LANE_BITS-1:0] res_lane;
  logic [TILES-1:0] res_last;
  logic [TILES-1:0][UNORM_BITS-1:0] res_zmin;
  logic [TILES-1:0][UNORM_BITS-1:0] res_zmax;
  logic [BANKS-1:0] sram_enable;
  logic [BANKS-1:0] sram_write;
  logic [BANKS-1:0][7:0] sram_addr;
  logic [BANKS-1:0][63:0] sram_wdata;

`define TILE_PROBE(n) \
  assign bcast_valid[n] = dut.u_tile``n.bcast_valid; \
  assign pix_valid[n] = dut.u_tile``n.pix_valid; \
  assign pix_token[n] = dut.u_tile``n.pix_token; \
  assign pix_tx[n] = dut.u_tile``n.pix_tx; \
  assign pix_ty[n] = dut.u_tile``n.pix_ty; \
  assign pix_px[n] = dut.u_tile``n.pix_px; \
  assign pix_py[n] = dut.u_tile``n.pix_py; \
  assign pix_full[n] = dut.u_tile``n.pix_full; \
  assign pix_lane[n] = dut.u_tile``n.pix_lane; \
  assign pix_last[n] = dut.u_tile``n.pix_last; \
  assign res_valid[n] = dut.u_tile``n.res_valid; \
  assign res_lane[n] = dut.u_tile``n.res_lane; \
  assign res_last[n] = dut.u_tile``n.res_last; \
  assign res_zmin[n] = dut.u_tile``n.res_zmin; \
  assign res_zmax[n] = dut.u_tile``n.res_zmax;

`define BANK_PROBE(n) \
  assign sram_enable[n] = dut.u_bank``n.u_sram.enable; \
  assign sram_write[n] = dut.u_bank``n.u_sram.write; \
  assign sram_addr[n] = dut.u_bank``n.u_sram.addr; \
  assign sram_wdata[n] = dut.u_bank``n.u_sram.wdata;

  `TILE_PROBE(0)
  `TILE_PROBE(1)
  `TILE_PROBE(2)
  `TILE_PROBE(3)
  `TILE_PROBE(4)
  `TILE_PROBE(5)
  `TILE_PROBE(6)
  `TILE_PROBE(7)
  `BANK_PROBE(0)
  `BANK_PROBE(1)
  `BANK_PROBE(2)
  `BANK_PROBE(3)
  `BANK_PROBE(4)
  `BANK_PROBE(5)
  `BANK_PROBE(6)
  `BANK_PROBE(7)

  // bench state

  real period_ns = 0.7407;
  int errors = 0;
  int edge_count = 0;
  bit monitoring = 0;

  dbg_top_model_pkg::dbg_top_model model = new();
  logic [PACKET_BITS-1:0] packets[$];

  int cov_edges[$];
  int bcast_edges[$];
  pixel_event_t pixel_events[$];
  result_event_t result_events[$];
  write_event_t write_events[$];
  depth_event_t depth_events[$];

  // rotation pointers as the dealing rules give them
  int partial_pointer = 0;
  int full_pointer = 0;

  int worst[string];
  int measured[string];

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR at edge %0d: %s", edge_count, message);
  endfunction

  function automatic void note(string segment, int cycles);
    if (!measured.exists(segment) || cycles > worst[segment])
      worst[segment] = cycles;
    measured[segment] = measured.exists(segment) ? measured[segment] + 1 : 1;
  endfunction

  // Inputs change on the falling edge. Everything is read on the rising edge, before the design's
  // registers take their new values, so an event logged at edge E was present in cycle E - 1.
  always @(posedge clk) begin
    edge_count++;
    if (monitoring) begin
      if ($isunknown({bcast_valid, pix_valid, res_valid, sram_enable, depth_valid}))
        fail("unknown valid or memory enable");
      if (rast_cov_valid && rast_cov_ready)
        cov_edges.push_back(edge_count);
      for (int t = 0; t < TILES; t++) begin
        if (bcast_valid[t])
          bcast_edges.push_back(edge_count);
        if (pix_valid[t])
          pixel_events.push_back('{edge_count, t, pix_token[t], pix_tx[t], pix_ty[t], pix_px[t], pix_py[t],
                                   pix_full[t], pix_lane[t], pix_last[t]});
        if (res_valid[t])
          result_events.push_back('{edge_count, t, res_lane[t], res_last[t], res_zmin[t], res_zmax[t]});
      end
      for (int b = 0; b < BANKS; b++)
        if (sram_enable[b] && sram_write[b])
          write_events.push_back('{edge_count, b, sram_addr[b], sram_wdata[b]});
      if (depth_valid) begin
        string message;
        depth_events.push_back('{edge_count, depth_x, depth_y});
        if (!model.check_eviction(depth_x, depth_y, depth_zmin, depth_zmax, message))
          fail(message);
      end
    end
  end

  // stimulus

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send_setup(triangle_t t);
    int waited = 0;
    @(negedge clk);
    rast_setup_valid = 1'b1;
    rast_setup_packet = packet_of(t);
    while (rast_setup_ready !== 1'b1 && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if (rast_setup_ready !== 1'b1)
      fail("setup packet not accepted");
    model.push_setup(packet_of(t));
    packets.push_back(packet_of(t));
    @(negedge clk);
    rast_setup_valid = 1'b0;
    rast_setup_packet = {16{$urandom}};
  endtask

  task automatic send_record(record_t r);
    int waited = 0;
    @(negedge clk);
    rast_cov_valid = 1'b1;
    rast_cov_x = r.x;
    rast_cov_y = r.y;
    rast_cov_full = r.full;
    rast_cov_partial = r.partial;
    rast_cov_flush = r.flush;
    rast_cov_last = r.last;
    while (rast_cov_ready !== 1'b1 && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if (rast_cov_ready !== 1'b1)
      fail("coverage record not accepted");
    model.push_record(r.x, r.y, r.full, r.partial, r.flush, r.last);
    @(negedge clk);
    rast_cov_valid = 1'b0;
    rast_cov_full = {2{$urandom}};
    rast_cov_partial = {2{$urandom}};
  endtask

  function automatic void forget_events();
    cov_edges.delete();
    bcast_edges.delete();
    pixel_events.delete();
    result_events.delete();
    write_events.delete();
    depth_events.delete();
  endfunction

  // dealing

  // Partial pixels first, in mask order, from the partial pointer, then full pixels from the full
  // pointer. A pixel is alone when no other pixel of the record goes to its tile.
  function automatic void deal(record_t r, ref dealt_t dealt[$]);
    logic [63:0] full = r.full & ~r.partial;
    int count[TILES] = '{default: 0};
    int partial_count = 0;
    int full_count = 0;
    dealt.delete();
    for (int k = 0; k < 64; k++)
      if (r.partial[k]) begin
        dealt.push_back('{(partial_pointer + partial_count) % TILES, k, 1'b0, 1'b0});
        partial_count++;
      end
    for (int k = 0; k < 64; k++)
      if (full[k]) begin
        dealt.push_back('{(full_pointer + full_count) % TILES, k, 1'b1, 1'b0});
        full_count++;
      end
    foreach (dealt[j])
      count[dealt[j].tile]++;
    foreach (dealt[j])
      dealt[j].alone = count[dealt[j].tile] == 1;
    partial_pointer = (partial_pointer + partial_count) % TILES;
    full_pointer = (full_pointer + full_count) % TILES;
  endfunction

  // one record

  // The record is sent alone and every event up to its eviction is matched to it. The coverage
  // segment is checked only when the triangle's packet was broadcast for an earlier record.
  task automatic measure(string name, record_t r, bit broadcast_before, bit evicts,
                         logic [TILE_COORD_BITS-1:0] victim_x, logic [TILE_COORD_BITS-1:0] victim_y);
    dealt_t dealt[$];
    pixel_event_t arrived[$];
    result_event_t returned[$];
    bit first_kind_full;
    int first_kind_count = 0;
    int cov_edge;
    int last_result = -1;
    int write_edge = -1;
    int bank = bank_of(r.x, r.y);
    int index = index_of(r.x, r.y);
    dbg_model_pkg::dbg_range_t expected_range;
    logic [LANE_BITS-1:0] lane;
    bit tokens_only[TILES];

    deal(r, dealt);
    forget_events();
    send_record(r);
    wait_cycles(SETTLE_CYCLES);

    if (cov_edges.size() != 1) begin
      fail($sformatf("%s: %0d coverage transfers logged", name, cov_edges.size()));
      return;
    end
    cov_edge = cov_edges[0];

    // pixels at the tiles, in the dealing order of each tile
    foreach (tokens_only[t])
      tokens_only[t] = 1;
    foreach (dealt[j])
      tokens_only[dealt[j].tile] = 0;
    foreach (pixel_events[e])
      if (pixel_events[e].token) begin
        if (!tokens_only[pixel_events[e].tile] || !r.last)
          fail($sformatf("%s: token at tile %0d, which needs no end-marker token", name, pixel_events[e].tile));
        tokens_only[pixel_events[e].tile] = 0;
      end
    if (r.last)
      foreach (tokens_only[t])
        if (tokens_only[t])
          fail($sformatf("%s: tile %0d gets no pixel and no end-marker token", name, t));

    first_kind_full = dealt[0].full;
    foreach (dealt[j])
      if (dealt[j].full == first_kind_full)
        first_kind_count++;

    foreach (dealt[j]) begin
      pixel_event_t seen;
      int position = -1;
      bit tile_last = 1;
      for (int later = j + 1; later < dealt.size(); later++)
        if (dealt[later].tile == dealt[j].tile)
          tile_last = 0;
      foreach (pixel_events[e])
        if (position < 0 && !pixel_events[e].token && pixel_events[e].tile == dealt[j].tile)
          position = e;
      if (position < 0) begin
        fail($sformatf("%s: pixel %0d never reaches tile %0d", name, dealt[j].k, dealt[j].tile));
        return;
      end
      seen = pixel_events[position];
      pixel_events.delete(position);
      if (seen.tx !== r.x || seen.ty !== r.y || seen.px !== 3'(dealt[j].k % 8) || seen.py !== 3'(dealt[j].k / 8) ||
          seen.full !== dealt[j].full || seen.last !== tile_last)
        fail($sformatf("%s: tile %0d gets tile (%0d,%0d) pixel (%0d,%0d) full %b last %b, dealing gives pixel %0d full %b last %b",
                       name, seen.tile, seen.tx, seen.ty, seen.px, seen.py, seen.full, seen.last, dealt[j].k,
                       dealt[j].full, tile_last));
      if (j == 0)
        lane = seen.lane;
      else if (seen.lane !== lane)
        fail($sformatf("%s: pixels of one record carry lanes %0d and %0d", name, lane, seen.lane));
      arrived.push_back(seen);
    end
    foreach (pixel_events[e])
      if (!pixel_events[e].token)
        fail($sformatf("%s: extra pixel at tile %0d", name, pixel_events[e].tile));

    // the dealer sends up to eight pixels of one kind in its first cycle
    if (broadcast_before && first_kind_count <= TILES)
      foreach (dealt[j])
        if (dealt[j].full == first_kind_full) begin
          int cycles = arrived[j].edge_number - cov_edge;
          note("coverage_to_tile", cycles);
          if (cycles != COVERAGE_TO_TILE_CYCLES)
            fail($sformatf("%s: pixel %0d reaches the input register of tile %0d %0d cycles after the coverage input register, the specification gives %0d",
                           name, dealt[j].k, dealt[j].tile, cycles, COVERAGE_TO_TILE_CYCLES));
        end
    if (broadcast_before && bcast_edges.size() != 0)
      fail($sformatf("%s: %0d broadcast beats for a triangle whose packet was already broadcast", name,
                     bcast_edges.size()));

    // results
    foreach (arrived[j]) begin
      result_event_t seen;
      int position = -1;
      int cycles;
      dbg_model_pkg::dbg_range_t bounds;
      foreach (result_events[e])
        if (position < 0 && result_events[e].tile == arrived[j].tile)
          position = e;
      if (position < 0) begin
        fail($sformatf("%s: no result from tile %0d", name, arrived[j].tile));
        return;
      end
      seen = result_events[position];
      result_events.delete(position);
      bounds = dbg_model_pkg::pixel_bounds(packets[0], r.x, r.y, arrived[j].px, arrived[j].py, dealt[j].full);
      if (seen.zmin !== bounds.zmin || seen.zmax !== bounds.zmax || seen.lane !== lane || seen.last !== arrived[j].last)
        fail($sformatf("%s: tile %0d result zmin %0d zmax %0d lane %0d last %b, model zmin %0d zmax %0d lane %0d last %b",
                       name, seen.tile, seen.zmin, seen.zmax, seen.lane, seen.last, bounds.zmin, bounds.zmax, lane,
                       arrived[j].last));
      cycles = seen.edge_number - 1 - arrived[j].edge_number;
      if (dealt[j].alone) begin
        int expected = dealt[j].full ? TILE_FULL_CYCLES : TILE_PARTIAL_CYCLES;
        note(dealt[j].full ? "tile_full" : "tile_partial", cycles);
        if (cycles != expected)
          fail($sformatf("%s: %s pixel %0d takes %0d cycles through tile %0d, the specification gives %0d", name,
                         dealt[j].full ? "full" : "partial", dealt[j].k, cycles, dealt[j].tile, expected));
      end
      if (seen.edge_number - 1 > last_result)
        last_result = seen.edge_number - 1;
    end
    if (result_events.size() != 0)
      fail($sformatf("%s: %0d extra tile results", name, result_events.size()));

    // cache write
    if (!model.lookup(r.x, r.y, expected_range))
      fail($sformatf("%s: the model holds no entry for tile (%0d,%0d)", name, r.x, r.y));
    if (write_events.size() != 1) begin
      fail($sformatf("%s: %0d cache writes, one expected", name, write_events.size()));
      return;
    end
    if (write_events[0].bank != bank || write_events[0].address != 8'(index) ||
        write_events[0].data !== dbg_top_model_pkg::make_entry(TAG_BITS'(tag_of(r.x, r.y)), expected_range))
      fail($sformatf("%s: bank %0d writes 0x%016h at index %0d, the model gives bank %0d index %0d entry 0x%016h", name,
                     write_events[0].bank, write_events[0].data, write_events[0].address, bank, index,
                     dbg_top_model_pkg::make_entry(TAG_BITS'(tag_of(r.x, r.y)), expected_range)));
    write_edge = write_events[0].edge_number - 1;
    note("result_to_write", write_edge - last_result);
    if (write_edge - last_result > RESULT_TO_WRITE_LIMIT)
      fail($sformatf("%s: %0d cycles from the last tile result to the cache write, the limit is %0d", name,
                     write_edge - last_result, RESULT_TO_WRITE_LIMIT));

    // eviction
    if (!evicts) begin
      if (depth_events.size() != 0)
        fail($sformatf("%s: %0d evictions where none is due", name, depth_events.size()));
    end else if (depth_events.size() != 1) begin
      fail($sformatf("%s: %0d evictions, one expected", name, depth_events.size()));
    end else begin
      int cycles = depth_events[0].edge_number - 1 - write_edge;
      if (depth_events[0].x !== victim_x || depth_events[0].y !== victim_y)
        fail($sformatf("%s: eviction of tile (%0d,%0d), expected (%0d,%0d)", name, depth_events[0].x,
                       depth_events[0].y, victim_x, victim_y));
      note("write_to_depth", cycles);
      if (cycles != WRITE_TO_DEPTH_CYCLES)
        fail($sformatf("%s: depth_valid %0d cycles after the cache write, the specification gives %0d", name, cycles,
                       WRITE_TO_DEPTH_CYCLES));
      if (broadcast_before && r.partial == '0 && count_bits(r.full) == 1)
        note("coverage_to_depth", depth_events[0].edge_number - 1 - cov_edge);
    end

    $display("%s: %0d partial and %0d full pixels, result to write %0d cycles, coverage to depth_valid %0d cycles",
             name, count_bits(r.partial), count_bits(r.full & ~r.partial), write_edge - last_result,
             (evicts && depth_events.size() == 1) ? depth_events[0].edge_number - 1 - cov_edge : -1);
  endtask

  // trials

  // A wide triangle whose shallow top edge runs through row 2 of both screen tiles, with its left
  // edge across the lower rows of the first, so that both hold partial and full pixels.
  function automatic triangle_t band_triangle(int first_x, int second_x, int ty, real d0, real d1, real d2);
    int x0 = 8 * first_x * 256 - 512;
    int y0 = (8 * ty + 2) * 256 + 77;
    int x1 = 8 * (second_x + 1) * 256 + 200 * 256;
    return make_triangle(x0, y0, d0, x1, y0 + 40, d1, x0 + 3200 * 256, y0 + 2000 * 256, d2);
  endfunction

  function automatic logic [63:0] first_bits(logic [63:0] mask, int count);
    logic [63:0] chosen = '0;
    for (int k = 0; k < 64 && count > 0; k++)
      if (mask[k]) begin
        chosen[k] = 1'b1;
        count--;
      end
    if (count > 0)
      fail("the band has too few pixels of one kind");
    return chosen;
  endfunction

  function automatic record_t pick(triangle_t t, int tx, int ty, int partials, int fulls, bit last);
    record_t r = '0;
    logic [63:0] full;
    logic [63:0] partial;
    tile_masks(t, tx, ty, full, partial);
    r.x = TILE_COORD_BITS'(tx);
    r.y = TILE_COORD_BITS'(ty);
    r.partial = first_bits(partial, partials);
    r.full = first_bits(full, fulls);
    r.last = last;
    return r;
  endfunction

  // Record A allocates an entry and record B, the triangle's last, takes the same bank and index
  // with another tag, or hits A's entry when same_tile is set.
  task automatic trial(int number, int a_partials, int a_fulls, int b_partials, int b_fulls, bit same_tile);
    int ax = 8 + 5 * number;
    int ay = 16 + 3 * number;
    int bx = same_tile ? ax : ax + 64;
    real d0 = 0.1 + 0.08 * real'(number);
    triangle_t t = band_triangle(ax, ax + 64, ay, d0, 0.9 - d0, 0.5);
    record_t a = pick(t, ax, ay, a_partials, a_fulls, 1'b0);
    record_t b = pick(t, bx, ay, b_partials, b_fulls, 1'b1);
    string name = $sformatf("trial %0d", number);

    send_setup(t);
    wait_cycles(40);
    measure({name, " record A"}, a, 1'b0, 1'b0, '0, '0);
    measure({name, " record B"}, b, 1'b1, !same_tile, a.x, a.y);
    void'(packets.pop_front());
  endtask

  // Record 0 gives every tile PARTIALS / 8 partial pixels on bank 0, and records 1 to COUNT - 1 one
  // full pixel each on banks 1 and up. The full pixels wait behind the last partial pixels, so that
  // their results all leave one cycle after record 0's, and every lane completes with no other lane
  // on its bank.
  task automatic parallel_banks(string segment, int partials, int count);
    triangle_t t = make_triangle(0, 0, 0.3, 2048 * 400, 0, 0.55, 0, 2048 * 400, 0.8);
    record_t records[$];
    int lanes[$];
    int last_results[$];
    int result_counts[$];
    dealt_t dealt[$];
    int waited = 0;

    for (int b = 0; b < count; b++) begin
      record_t r = '0;
      r.x = TILE_COORD_BITS'(64 * (b % 4) + 4 * (b + 1) + (b % 4));
      r.y = TILE_COORD_BITS'(32 * (b / 4) + 2 * (b + 2) + b / 4);
      if (b == 0)
        r.partial = (64'(1) << partials) - 1;
      else
        r.full[63 - b] = 1'b1;
      r.last = b == count - 1;
      if (bank_of(r.x, r.y) != b)
        fail($sformatf("%s: record %0d on bank %0d", segment, b, bank_of(r.x, r.y)));
      for (int a = 0; a < b; a++)
        if (index_of(r.x, r.y) == index_of(records[a].x, records[a].y) ||
            tag_of(r.x, r.y) == tag_of(records[a].x, records[a].y))
          fail($sformatf("%s: records %0d and %0d share an index or a tag", segment, a, b));
      records.push_back(r);
      lanes.push_back(-1);
      last_results.push_back(-1);
      result_counts.push_back(0);
    end

    send_setup(t);
    wait_cycles(40);
    forget_events();

    // records on consecutive cycles
    foreach (records[j]) begin
      deal(records[j], dealt);
      @(negedge clk);
      rast_cov_valid = 1'b1;
      rast_cov_x = records[j].x;
      rast_cov_y = records[j].y;
      rast_cov_full = records[j].full;
      rast_cov_partial = records[j].partial;
      rast_cov_flush = 1'b0;
      rast_cov_last = records[j].last;
      while (rast_cov_ready !== 1'b1 && waited < 1000) begin
        @(negedge clk);
        waited++;
      end
      model.push_record(records[j].x, records[j].y, records[j].full, records[j].partial, 1'b0, records[j].last);
    end
    @(negedge clk);
    rast_cov_valid = 1'b0;
    wait_cycles(SETTLE_CYCLES);
    if (cov_edges.size() != count)
      fail($sformatf("%s: %0d of %0d records accepted", segment, cov_edges.size(), count));

    // lanes from the screen tile of the pixels that carry them
    foreach (pixel_events[e])
      if (!pixel_events[e].token)
        foreach (records[j])
          if (pixel_events[e].tx === records[j].x && pixel_events[e].ty === records[j].y)
            lanes[j] = int'(pixel_events[e].lane);
    foreach (result_events[e])
      foreach (records[j])
        if (int'(result_events[e].lane) == lanes[j]) begin
          result_counts[j]++;
          if (result_events[e].edge_number - 1 > last_results[j])
            last_results[j] = result_events[e].edge_number - 1;
        end

    foreach (records[j]) begin
      int pixels = count_bits(records[j].partial | records[j].full);
      int bank = bank_of(records[j].x, records[j].y);
      int write_edge = -1;
      int writes = 0;
      dbg_model_pkg::dbg_range_t expected_range;
      logic [63:0] expected_entry;
      if (lanes[j] < 0 || result_counts[j] != pixels) begin
        fail($sformatf("%s: record %0d has lane %0d and %0d results for %0d pixels", segment, j, lanes[j],
                       result_counts[j], pixels));
        continue;
      end
      if (j > 0 && last_results[j] != last_results[0] + 1)
        fail($sformatf("%s: record %0d's result leaves %0d cycles after record 0's last, the case needs 1", segment, j,
                       last_results[j] - last_results[0]));
      if (!model.lookup(records[j].x, records[j].y, expected_range))
        fail($sformatf("%s: the model holds no entry for tile (%0d,%0d)", segment, records[j].x, records[j].y));
      expected_entry = dbg_top_model_pkg::make_entry(TAG_BITS'(tag_of(records[j].x, records[j].y)), expected_range);
      foreach (write_events[e])
        if (write_events[e].bank == bank) begin
          writes++;
          write_edge = write_events[e].edge_number - 1;
          if (write_events[e].address != 8'(index_of(records[j].x, records[j].y)) ||
              write_events[e].data !== expected_entry)
            fail($sformatf("%s: bank %0d writes 0x%016h at index %0d, the model gives entry 0x%016h at index %0d",
                           segment, bank, write_events[e].data, write_events[e].address, expected_entry,
                           index_of(records[j].x, records[j].y)));
        end
      if (writes != 1) begin
        fail($sformatf("%s: %0d writes in bank %0d, one expected", segment, writes, bank));
        continue;
      end
      note(segment, write_edge - last_results[j]);
      $display("%s: record %0d on bank %0d, last result in cycle %0d, written %0d cycles later", segment, j, bank,
               last_results[j], write_edge - last_results[j]);
      if (write_edge - last_results[j] > RESULT_TO_WRITE_LIMIT)
        fail($sformatf("%s: record %0d is written %0d cycles after its last tile result, the limit is %0d", segment, j,
                       write_edge - last_results[j], RESULT_TO_WRITE_LIMIT));
    end
    void'(packets.pop_front());
  endtask

  initial begin : watchdog
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL (watchdog after %0d cycles)", WATCHDOG_CYCLES);
    $finish;
  end

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin : register_clock
    #(3.1416);
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  string segments[8] = '{"coverage_to_tile", "tile_full", "tile_partial", "result_to_write", "write_to_depth",
                         "coverage_to_depth", "result_to_write_four_banks", "result_to_write_eight_banks"};

  task automatic final_flush();
    record_t flush = '0;
    flush.flush = 1'b1;
    forget_events();
    send_record(flush);
    wait_cycles(3 * BANK_ENTRIES);
    if (model.evictions_waiting() != 0)
      fail($sformatf("%0d evictions of the final flush never leave", model.evictions_waiting()));
  endtask

  task automatic wait_initialized();
    int waited = 0;
    while (rast_cov_ready !== 1'b1 && waited < 20 * BANK_ENTRIES) begin
      wait_cycles(1);
      waited++;
    end
    if (rast_cov_ready !== 1'b1)
      fail("rast_cov_ready never rises after reset");
  endtask

  initial begin : main

    // both resets for four clk_reg cycles, then the initialization walk
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    wait_cycles(int'(4.0 * REG_PERIOD_NS / period_ns) + 2);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    wait_initialized();
    wait_cycles(20);
    monitoring = 1;

    trial(0, 0, 1, 0, 1, 0);
    trial(1, 1, 0, 1, 0, 0);
    trial(2, 0, 8, 0, 8, 0);
    trial(3, 2, 1, 3, 2, 0);
    trial(4, 8, 0, 1, 1, 0);
    trial(5, 0, 2, 2, 0, 1);
    parallel_banks("result_to_write_four_banks", 16, 4);
    parallel_banks("result_to_write_eight_banks", 24, 8);

    final_flush();

    foreach (segments[s])
      if (!measured.exists(segments[s]))
        fail($sformatf("segment %s was never measured", segments[s]));
      else
        $display("FIGURE %s_cycles %0d", segments[s], worst[segments[s]]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
