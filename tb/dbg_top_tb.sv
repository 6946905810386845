`timescale 1ns / 1ps

module dbg_top_tb;

  import dbg_pkg::*;
  import dbg_tb_pkg::*;

  // Segment latencies that the specification fixes, in clk cycles. The latency run subtracts them from
  // the measured coverage-to-depth time to give the result-to-write figure. A value below zero means
  // that the specification does not give the segment yet, and the run then fails.
  localparam int COVERAGE_TO_RESULT_CYCLES = 22;
  localparam int WRITE_TO_DEPTH_CYCLES = 2;
  localparam int RESULT_TO_WRITE_LIMIT = 9;

  localparam int WATCHDOG_CYCLES = 80000;

  // flush_done sweep: the write is raised SWEEP_WRITE_WAIT clk_reg cycles after the start, and the flush
  // is sent SWEEP_FIRST to SWEEP_LAST clk cycles after it, so that its end crosses the write
  localparam int SWEEP_WRITE_WAIT = 40;
  localparam int SWEEP_FIRST = 38;
  localparam int SWEEP_LAST = 62;
  localparam real REG_PERIOD_NS = 10.0;

  // Each STATUS sweep raises its read a fixed number of clk_reg cycles into the trial and moves the
  // walk's end by one clk cycle per trial. The counts are even because two clk_reg periods are
  // 27.0015 clk periods, which keeps the read on the same clk cycle of every trial. The ranges put
  // the crossing near their middle.
  localparam int INVALIDATE_READ_WAIT = 24;
  localparam int INVALIDATE_FIRST = 72;
  localparam int INVALIDATE_LAST = 90;
  localparam int FLUSH_READ_WAIT = 40;
  localparam int FLUSH_FIRST = 42;
  localparam int FLUSH_LAST = 60;
  localparam int INIT_CYCLES = BANK_ENTRIES;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_TRIANGLES = 16'h0010;
  localparam logic [15:0] ADDR_RECORDS = 16'h0014;
  localparam logic [15:0] ADDR_PARTIAL = 16'h0018;
  localparam logic [15:0] ADDR_FULL = 16'h001C;
  localparam logic [15:0] ADDR_UPDATES = 16'h0020;
  localparam logic [15:0] ADDR_EVICTIONS = 16'h0024;
  localparam logic [15:0] ADDR_HITS = 16'h0028;
  localparam logic [31:0] ID_VALUE = 32'h44424731;

  typedef struct packed {
    logic [TILE_COORD_BITS-1:0] x;
    logic [TILE_COORD_BITS-1:0] y;
    limits_t limits;
  } victim_t;

  // setup packets and coverage records in the order the rasterizer sends them
  class stream_c;
    triangle_t triangles[$];
    triangle_t setups[$];
    record_t records[$];
    int owners[$];

    function void add_records(int owner, record_t list[$]);
      foreach (list[k]) begin
        records.push_back(list[k]);
        owners.push_back(owner);
      end
    endfunction

    function int add_triangle(triangle_t t);
      record_t list[$];
      int owner = triangles.size();
      triangles.push_back(t);
      setups.push_back(t);
      triangle_records(t, list);
      add_records(owner, list);
      return owner;
    endfunction

    // a triangle with its own record list, for records that geometry alone would not give
    function int add_custom(triangle_t t, record_t list[$]);
      int owner = triangles.size();
      triangles.push_back(t);
      setups.push_back(t);
      add_records(owner, list);
      return owner;
    endfunction

    function void add_flush();
      record_t r = '0;
      r.x = TILE_COORD_BITS'($urandom);
      r.y = TILE_COORD_BITS'($urandom);
      r.full = {2{$urandom}};
      r.partial = {2{$urandom}};
      r.last = 1'($urandom);
      r.flush = 1;
      records.push_back(r);
      owners.push_back(-1);
    endfunction

    function triangle_t small_triangle(int x, int y, int size);
      triangle_t t;
      do
        t = make_triangle(x + $urandom_range(size, 0), y + $urandom_range(size, 0),
                          real'($urandom_range(1000, 0)) / 1000.0,
                          x + $urandom_range(size, 0), y + $urandom_range(size, 0),
                          real'($urandom_range(1000, 0)) / 1000.0,
                          x + $urandom_range(size, 0), y + $urandom_range(size, 0),
                          real'($urandom_range(1000, 0)) / 1000.0);
      while (area2(t) == 0);
      return t;
    endfunction

    // triangles scattered over a region of screen tiles, so that banks and indices collide
    function void random_triangles(int count, int region_tiles, int empty_percent, int flush_percent);
      for (int n = 0; n < count; n++) begin
        int x = $urandom_range(8 * region_tiles * 256, 256);
        int y = $urandom_range(8 * region_tiles * 256, 256);
        int size = ($urandom_range(4, 0) == 0) ? $urandom_range(6000, 1000) : $urandom_range(1500, 100);
        triangle_t t = small_triangle(x, y, size);
        if ($urandom_range(99, 0) < empty_percent) begin
          record_t list[$];
          triangle_records(t, list);
          list.insert($urandom_range(list.size(), 0), empty_record(list[0].x, list[0].y));
          if ($urandom_range(3, 0) == 0)
            list.push_back(empty_record(list[0].x + 1, list[0].y));
          foreach (list[k])
            list[k].last = k == list.size() - 1;
          void'(add_custom(t, list));
        end else begin
          void'(add_triangle(t));
        end
        if ($urandom_range(99, 0) < flush_percent)
          add_flush();
      end
    endfunction

    function record_t empty_record(logic [TILE_COORD_BITS-1:0] x, logic [TILE_COORD_BITS-1:0] y);
      record_t r = '0;
      r.x = x;
      r.y = y;
      return r;
    endfunction

    // a triangle whose records carry no pixels; it is never broadcast
    function void add_pixelless(int tx, int ty, int count);
      record_t list[$];
      triangle_t t = small_triangle(2048 * tx + 300, 2048 * ty + 300, 500);
      for (int k = 0; k < count; k++)
        list.push_back(empty_record(TILE_COORD_BITS'(tx), TILE_COORD_BITS'(ty + k)));
      list[list.size() - 1].last = 1;
      void'(add_custom(t, list));
    endfunction

    // Right triangle over every screen tile with x + y below 190, so that any pixel there is covered
    function triangle_t cover_triangle(real d0, real d1, real d2);
      return make_triangle(0, 0, d0, 2048 * 200, 0, d1, 0, 2048 * 200, d2);
    endfunction

    function record_t pixel_record(int tx, int ty, int k, bit full);
      record_t r = '0;
      r.x = TILE_COORD_BITS'(tx);
      r.y = TILE_COORD_BITS'(ty);
      if (full)
        r.full[k] = 1'b1;
      else
        r.partial[k] = 1'b1;
      return r;
    endfunction

    // triangles of one to four pixels, so that packet-store entries turn over as fast as the broadcast allows
    function void tiny_triangles(int count, int region_tiles);
      for (int n = 0; n < count; n++) begin
        int x = $urandom_range(8 * region_tiles * 256, 256);
        int y = $urandom_range(8 * region_tiles * 256, 256);
        void'(add_triangle(small_triangle(x, y, $urandom_range(500, 60))));
      end
    endfunction

    // Ground plane with slight relief, seen at a grazing angle. Rows are foreshortened to about one
    // pixel, so the triangles are slivers of about 6 x 1 pixels with no full pixel.
    function void mesh(int columns, int rows, int origin_x, int origin_y, output int fewest, output int full_pixels);
      real focal = 800.0;
      real spacing = 0.1;
      real near = 10.0;
      real height = 1.25;
      int px[$];
      int py[$];
      real depth[$];
      fewest = 64 * 64;
      full_pixels = 0;
      for (int i = 0; i <= columns; i++)
        for (int j = 0; j <= rows; j++) begin
          real u = (real'(i) - real'(columns) / 2.0) * spacing;
          real w = near + real'(j) * spacing;
          real relief = 0.01 * $sin(0.9 * real'(i)) * $cos(0.6 * real'(j));
          px.push_back(int'((real'(origin_x) + focal * u / w) * 256.0));
          py.push_back(int'((real'(origin_y) + focal * (height - relief) / w) * 256.0));
          depth.push_back((w - near + 0.5) / 4.0);
        end
      for (int j = 0; j < rows; j++)
        for (int i = 0; i < columns; i++) begin
          int a = i * (rows + 1) + j;
          int b = (i + 1) * (rows + 1) + j;
          int c = i * (rows + 1) + j + 1;
          int d = (i + 1) * (rows + 1) + j + 1;
          for (int half = 0; half < 2; half++) begin
            triangle_t t = (half == 0) ? make_triangle(px[a], py[a], depth[a], px[b], py[b], depth[b], px[c], py[c], depth[c])
                                       : make_triangle(px[b], py[b], depth[b], px[d], py[d], depth[d], px[c], py[c], depth[c]);
            int first = records.size();
            int partial = 0;
            void'(add_triangle(t));
            for (int k = first; k < records.size(); k++) begin
              partial += count_bits(records[k].partial);
              full_pixels += count_bits(records[k].full);
            end
            if (partial < fewest)
              fewest = partial;
          end
        end
    endfunction

    // Tall triangles whose vertical edge runs at 8 m + 0.4 pixels, sent as the records along that edge:
    // column 0 partial and columns 1 to 7 full. The horizontal case is the same with rows.
    function void edge_triangles(int count, int tiles_per_edge, bit horizontal);
      for (int n = 0; n < count; n++) begin
        record_t list[$];
        int m = 4 + 2 * n;
        int boundary = 2048 * m + 102;
        int start = 2048 * 8;
        int finish = start + 2048 * tiles_per_edge;
        int reach = 2048 * 900;
        triangle_t t = horizontal ?
          make_triangle(start, boundary, 0.2, finish + reach, boundary, 0.3, start, boundary + reach, 0.6) :
          make_triangle(boundary, start, 0.2, boundary, finish + reach, 0.3, boundary + reach, start, 0.6);
        for (int k = 0; k < tiles_per_edge; k++) begin
          record_t r = '0;
          r.x = TILE_COORD_BITS'(horizontal ? 8 + k : m);
          r.y = TILE_COORD_BITS'(horizontal ? m : 8 + k);
          tile_masks(t, int'(r.x), int'(r.y), r.full, r.partial);
          list.push_back(r);
        end
        list[list.size() - 1].last = 1;
        void'(add_custom(t, list));
      end
    endfunction

    function record_t mixed_record(int tx, int ty, int partials, int fulls);
      record_t r = '0;
      r.x = TILE_COORD_BITS'(tx);
      r.y = TILE_COORD_BITS'(ty);
      for (int k = 0; k < partials; k++)
        r.partial[k] = 1'b1;
      for (int k = 0; k < fulls; k++)
        r.full[63 - k] = 1'b1;
      return r;
    endfunction

    // Triangles that hold one tile back while the others run ahead, from the dealing pointers p and f. A
    // triangle gives every tile a partial pixel; or one full pixel; or the slow tile a full pixel and then
    // a token where the others get their full pixels; or the slow tile two partial pixels and the last
    // pixel alone, so that the others take their tokens at once.
    function void lagging_tile(int slow, int count, int p, int f);
      triangle_t t = cover_triangle(0.35, 0.6, 0.5);
      for (int n = 0; n < count; n++) begin
        record_t list[$];
        int tx = 24 + n % 8;
        int ty = 40 + (n / 8) % 4;
        int kind = $urandom_range(7, 0);
        if (kind == 0) begin
          list.push_back(mixed_record(tx, ty, 8, 0));
        end else if (kind >= 5) begin
          list.push_back(mixed_record(tx, ty, 0, 1));
          f = (f + 1) % 8;
        end else if (kind <= 2) begin
          if (f != slow)
            list.push_back(mixed_record(tx, ty, 0, (slow - f + 8) % 8));
          list.push_back(mixed_record(tx, ty, 0, 1));
          list.push_back(mixed_record(tx, ty, 0, 7));
          f = slow;
        end else begin
          if (p != slow)
            list.push_back(mixed_record(tx, ty, (slow - p + 8) % 8, 0));
          list.push_back(mixed_record(tx, ty, 9, 0));
          p = (slow + 1) % 8;
          if (f != slow)
            list.push_back(mixed_record(tx, ty, 0, (slow - f + 8) % 8));
          list.push_back(mixed_record(tx, ty, 0, 1));
          f = (slow + 1) % 8;
        end
        list[list.size() - 1].last = 1;
        void'(add_custom(t, list));
      end
    endfunction

    function int pending();
      return setups.size() + records.size();
    endfunction
  endclass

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
  logic depth_ready = 1'b0;
  logic [TILE_COORD_BITS-1:0] depth_x;
  logic [TILE_COORD_BITS-1:0] depth_y;
  logic [UNORM_BITS-1:0] depth_zmin;
  logic [UNORM_BITS-1:0] depth_zmax;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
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
    .depth_ready       (depth_ready),
    .depth_x           (depth_x),
    .depth_y           (depth_y),
    .depth_zmin        (depth_zmin),
    .depth_zmax        (depth_zmax),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // bench state

  string test_name = "random";
  real period_ns = 0.7407;
  int seed = 1;
  int errors = 0;
  int cycle = 0;
  int reg_cycle = 0;

  stream_c stream = new();
  dbg_top_model_pkg::dbg_top_model model = new();

  // drivers
  bit traffic_on = 0;
  int setup_gap_percent = 0;
  int cov_gap_percent = 0;
  int ready_mode = 0;
  int ready_percent = 100;
  bit holding_setup = 0;
  bit holding_cov = 0;
  triangle_t setup_now;
  record_t cov_now;
  int cov_owner = -1;
  int setup_delay = 0;

  // port counts
  int setups_accepted = 0;
  int records_accepted = 0;
  int partial_accepted = 0;
  int full_accepted = 0;
  int evictions_seen = 0;
  int flushes_accepted = 0;
  int flushes_cleared = 0;
  int last_cov_cycle = 0;
  int last_depth_cycle = 0;
  int evictions_base = 0;
  int dropped_records = 0;
  logic [TILE_COORD_BITS-1:0] watch_x = '0;
  logic [TILE_COORD_BITS-1:0] watch_y = '0;
  int watch_cycle = -1;

  // reset windows in which no port may accept: [quiet_from, quiet_until)
  int quiet_from = 0;
  int quiet_until = 0;
  bit scoreboard_on = 1;
  bit depth_held = 0;
  logic [2 * TILE_COORD_BITS + 2 * UNORM_BITS - 1:0] depth_last;

  // exact shadow of the cache
  bit shadow_valid[BANKS][BANK_ENTRIES];
  int shadow_tag[BANKS][BANK_ENTRIES];
  limits_t shadow_limits[BANKS][BANK_ENTRIES];
  victim_t shadow_queue[BANKS][$];

  // register host
  int reg_reset_edges = 0;
  int request_cycle = 0;
  int ack_cycle = 0;
  bit reg_ack_last = 0;
  logic [31:0] reg_rdata_last = '0;

  // checks

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL (too many errors)");
      $finish;
    end
  endfunction

  function automatic void shadow_clear();
    for (int b = 0; b < BANKS; b++) begin
      shadow_queue[b].delete();
      for (int i = 0; i < BANK_ENTRIES; i++)
        shadow_valid[b][i] = 0;
    end
  endfunction

  function automatic void shadow_push(int b, int i);
    victim_t victim;
    victim.x = TILE_COORD_BITS'({shadow_tag[b][i][4:0], i[3:0], b[1:0]});
    victim.y = TILE_COORD_BITS'({shadow_tag[b][i][10:5], i[7:4], b[2]});
    victim.limits = shadow_limits[b][i];
    shadow_queue[b].push_back(victim);
  endfunction

  function automatic void shadow_record(record_t r, int owner);
    int b;
    int i;
    int tag;
    limits_t limits;
    if (r.flush) begin
      for (b = 0; b < BANKS; b++)
        for (i = 0; i < BANK_ENTRIES; i++)
          if (shadow_valid[b][i]) begin
            shadow_push(b, i);
            shadow_valid[b][i] = 0;
          end
      return;
    end
    if ((r.full | r.partial) == 0)
      return;
    b = bank_of(r.x, r.y);
    i = index_of(r.x, r.y);
    tag = tag_of(r.x, r.y);
    limits = record_limits(stream.triangles[owner], r);
    if (shadow_valid[b][i] && shadow_tag[b][i] == tag) begin
      shadow_limits[b][i] = merge_limits(shadow_limits[b][i], limits);
    end else begin
      if (shadow_valid[b][i])
        shadow_push(b, i);
      shadow_valid[b][i] = 1;
      shadow_tag[b][i] = tag;
      shadow_limits[b][i] = limits;
    end
  endfunction

  function automatic void check_depth();
    string message;
    victim_t victim;
    int b = bank_of(depth_x, depth_y);
    evictions_seen++;
    last_depth_cycle = cycle;
    if (depth_x === watch_x && depth_y === watch_y && watch_cycle < 0)
      watch_cycle = cycle;
    if (!scoreboard_on)
      return;
    if (!model.check_eviction(depth_x, depth_y, depth_zmin, depth_zmax, message))
      fail(message);
    if (shadow_queue[b].size() == 0) begin
      fail($sformatf("eviction of tile (%0d,%0d) with no exact entry in bank %0d", depth_x, depth_y, b));
      return;
    end
    victim = shadow_queue[b].pop_front();
    if (victim.x !== depth_x || victim.y !== depth_y)
      fail($sformatf("eviction of tile (%0d,%0d), exact shadow expects (%0d,%0d)", depth_x, depth_y,
                     victim.x, victim.y));
    else if (!encloses(victim.limits, depth_zmin, depth_zmax))
      fail($sformatf("eviction of tile (%0d,%0d) zmin %0d zmax %0d inside the exact range, limits %0d %0d",
                     depth_x, depth_y, depth_zmin, depth_zmax, victim.limits.min_ceiling, victim.limits.max_floor));
  endfunction

  // clk domain: outputs are read and inputs driven on the falling edge

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic void drive_setup();
    if (!holding_setup) begin
      rast_setup_valid = 1'b0;
      rast_setup_packet = {16{$urandom}};
      if (setup_delay > 0) begin
        setup_delay--;
        return;
      end
      if (!traffic_on || stream.setups.size() == 0 || chance(setup_gap_percent))
        return;
      setup_now = stream.setups.pop_front();
      holding_setup = 1;
    end
    rast_setup_valid = 1'b1;
    rast_setup_packet = packet_of(setup_now);
    if (rast_setup_ready === 1'b1) begin
      holding_setup = 0;
      setups_accepted++;
      if (cycle >= quiet_from && cycle < quiet_until)
        fail("setup packet accepted while the core is in reset or initializing");
      if (scoreboard_on)
        model.push_setup(packet_of(setup_now));
    end
  endfunction

  function automatic void drive_coverage();
    if (!holding_cov) begin
      rast_cov_valid = 1'b0;
      rast_cov_x = TILE_COORD_BITS'($urandom);
      rast_cov_y = TILE_COORD_BITS'($urandom);
      rast_cov_full = {2{$urandom}};
      rast_cov_partial = {2{$urandom}};
      rast_cov_flush = 1'($urandom);
      rast_cov_last = 1'($urandom);
      if (!traffic_on || stream.records.size() == 0 || chance(cov_gap_percent))
        return;
      cov_now = stream.records.pop_front();
      cov_owner = stream.owners.pop_front();
      holding_cov = 1;
    end
    rast_cov_valid = 1'b1;
    rast_cov_x = cov_now.x;
    rast_cov_y = cov_now.y;
    rast_cov_full = cov_now.full;
    rast_cov_partial = cov_now.partial;
    rast_cov_flush = cov_now.flush;
    rast_cov_last = cov_now.last;
    if (rast_cov_ready === 1'b1) begin
      holding_cov = 0;
      records_accepted++;
      last_cov_cycle = cycle;
      if (cov_now.flush)
        flushes_accepted++;
      if (!cov_now.flush) begin
        partial_accepted += count_bits(cov_now.partial);
        full_accepted += count_bits(cov_now.full & ~cov_now.partial);
      end
      if (cycle >= quiet_from && cycle < quiet_until)
        fail("coverage record accepted while the core is in reset or initializing");
      if (scoreboard_on) begin
        // The model holds an empty record that is not last until its packet arrives, where the design drops
        // it at once. The record changes nothing else, so it is counted here and kept from the model.
        if (!cov_now.flush && !cov_now.last && (cov_now.full | cov_now.partial) == 0)
          dropped_records++;
        else
          model.push_record(cov_now.x, cov_now.y, cov_now.full, cov_now.partial, cov_now.flush, cov_now.last);
        shadow_record(cov_now, cov_owner);
      end
    end
  endfunction

  function automatic void drive_depth();
    case (ready_mode)
      0: depth_ready = 1'b1;
      1: depth_ready = 1'(chance(ready_percent));
      2: depth_ready = !depth_ready;
      default: depth_ready = 1'b0;
    endcase
    if ($isunknown(depth_valid)) begin
      if (cycle > quiet_from + 16)
        fail("depth_valid unknown");
      return;
    end
    // the depth port is undefined until the reset stages have acted
    if (!rst_n && cycle < quiet_from) begin
      depth_held = 0;
      return;
    end
    if (!rst_n || (cycle >= quiet_from - 16 && cycle < quiet_until))
      depth_held = 0;
    if (depth_held && (depth_valid !== 1'b1 ||
                       {depth_x, depth_y, depth_zmin, depth_zmax} !== depth_last))
      fail("depth port dropped or changed a transfer before depth_ready");
    depth_held = depth_valid && !depth_ready;
    depth_last = {depth_x, depth_y, depth_zmin, depth_zmax};
    if (depth_valid && cycle >= quiet_from && cycle < quiet_until)
      fail("depth_valid high while the core is in reset or initializing");
    if (depth_valid && depth_ready)
      check_depth();
  endfunction

  always @(negedge clk) begin
    cycle++;
    if ($isunknown({rast_setup_ready, rast_cov_ready}) && cycle > quiet_from + 16 && rst_n)
      fail("ready output unknown");
    drive_setup();
    drive_coverage();
    drive_depth();
  end

  // clk_reg domain protocol monitor

  // the host drives on the falling edge, so the request that the design saw is the one before it
  logic reg_req_seen = 1'b0;
  always @(posedge clk_reg)
    reg_req_seen <= reg_req;

  always @(negedge clk_reg) begin
    reg_cycle++;
    if (!rst_reg_n)
      reg_reset_edges++;
    else
      reg_reset_edges = 0;
    if (reg_reset_edges >= 4 && reg_ack !== 1'b0)
      fail("reg_ack high in the third clk_reg cycle of rst_reg_n or later");
    if (rst_reg_n && reg_reset_edges == 0) begin
      if (reg_ack === 1'b1 && !reg_ack_last && reg_req_seen !== 1'b1)
        fail("reg_ack rose with no request");
      if (reg_ack === 1'b1 && !reg_ack_last && !rst_n && request_cycle >= quiet_from)
        fail("register access raised in core reset acknowledged before rst_n rose");
      if (reg_ack === 1'b1 && reg_ack_last && reg_rdata !== reg_rdata_last)
        fail("reg_rdata changed while reg_ack was high");
      if (reg_ack === 1'b0 && reg_ack_last && reg_req_seen === 1'b1)
        fail("reg_ack fell while reg_req was high");
    end
    reg_ack_last = (reg_ack === 1'b1);
    reg_rdata_last = reg_rdata;
  end

  // register host, four-phase

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int waited = 0;
    int flushes_before;
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_cycle = cycle;
    flushes_before = flushes_accepted;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for the access to 0x%04h", address));
    ack_cycle = cycle;
    result = reg_rdata;

    // A write returns STATUS from before it, so its value is checked too. Once a flush is accepted,
    // idle can read 1 only after the walk has set flush_done. A flush accepted after the request, or
    // before a write that cleared flush_done, is left out, because its walk may end on either side.
    if (address[15:2] == ADDR_STATUS[15:2]) begin
      string message;
      if (!model.status_legal(result, message))
        fail(message);
      if (flushes_before > flushes_cleared && result[0] === 1'b1 && result[2] !== 1'b1)
        fail($sformatf("STATUS 0x%08h reads idle after a flush that has not set flush_done", result));
      if (write && data[2])
        flushes_cleared = flushes_accepted;
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 200);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stays high after the access to 0x%04h", address));
    reg_we = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] result);
    reg_access(0, address, $urandom, result);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1, address, data, ignored);
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] result;
    reg_read(address, result);
    if ((result & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address,
                     result, value, mask));
  endtask

  task automatic check_counters(string what);
    logic [31:0] updates;
    logic [31:0] hits;
    wait_status(32'h1, 32'h1, 20, {what, ", idle before the counters"});
    expect_reg(ADDR_TRIANGLES, '1, model.triangles, {what, ", TRIANGLES"});
    expect_reg(ADDR_RECORDS, '1, model.records + dropped_records, {what, ", RECORDS"});
    expect_reg(ADDR_PARTIAL, '1, model.partial_pixels, {what, ", PARTIAL_PIXELS"});
    expect_reg(ADDR_FULL, '1, model.full_pixels, {what, ", FULL_PIXELS"});
    expect_reg(ADDR_UPDATES, '1, model.updates_applied, {what, ", UPDATES"});
    expect_reg(ADDR_EVICTIONS, '1, 32'(evictions_seen - evictions_base), {what, ", EVICTIONS"});
    expect_reg(ADDR_HITS, '1, model.hits, {what, ", HITS"});

    // misses at idle
    reg_read(ADDR_UPDATES, updates);
    reg_read(ADDR_HITS, hits);
    if (updates - hits !== model.misses)
      fail($sformatf("%s: UPDATES %0d minus HITS %0d gives %0d misses, model %0d", what, updates, hits,
                     updates - hits, model.misses));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    logic [31:0] result;
    int tries = 0;
    do begin
      reg_read(ADDR_STATUS, result);
      tries++;
    end while ((result & mask) !== value && tries < limit);
    if ((result & mask) !== value)
      fail($sformatf("%s: STATUS stays 0x%08h", what, result));
  endtask

  task automatic write_invalidate();
    logic [31:0] ignored;
    reg_access(1, ADDR_CONTROL, 32'h3, ignored);
    model.push_invalidate();
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < BANK_ENTRIES; i++)
        shadow_valid[b][i] = 0;
  endtask

  // run control

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit drained();
    int waiting = 0;
    for (int b = 0; b < BANKS; b++)
      waiting += shadow_queue[b].size();
    return stream.pending() == 0 && !holding_setup && !holding_cov && model.evictions_waiting() == 0 &&
           waiting == 0;
  endfunction

  task automatic drain(int limit, string what);
    int waited = 0;
    while (!drained() && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (!drained())
      fail($sformatf("%s: not drained after %0d cycles: %0d packets and records unsent, %0d evictions expected",
                     what, limit, stream.pending(), model.evictions_waiting()));
    wait_cycles(40);
  endtask

  task automatic final_flush(string what);
    stream.add_flush();
    drain(30000, what);
    if (model.valid_entries() != 0)
      fail($sformatf("%s: %0d model entries left after the final flush", what, model.valid_entries()));
    wait_status(32'h1, 32'h1, 20, {what, ": idle after the final flush"});
  endtask

  function automatic void forget_traffic();
    stream.setups.delete();
    stream.records.delete();
    stream.owners.delete();
    holding_setup = 0;
    holding_cov = 0;
    depth_held = 0;
    model.reset();
    dropped_records = 0;
    flushes_cleared = flushes_accepted;
    shadow_clear();
  endfunction

  task automatic wait_initialized();
    int waited = 0;
    while (rast_cov_ready !== 1'b1 && waited < 20 * INIT_CYCLES) begin
      wait_cycles(1);
      waited++;
    end
    if (rast_cov_ready !== 1'b1)
      fail("rast_cov_ready never rises after reset");
  endtask

  function automatic int reset_cycles();
    int count = int'(4.0 * REG_PERIOD_NS / period_ns) + 2;
    return (count > 16) ? count : 16;
  endfunction

  // The core must accept nothing from the point where every reset stage has acted until the banks
  // have walked their entries, which takes at least one cycle per entry.
  task automatic core_reset(int length);
    quiet_from = cycle + 16;
    quiet_until = 1 << 30;
    @(negedge clk);
    rst_n = 1'b0;
    scoreboard_on = 0;
    traffic_on = 0;
    wait_cycles(length);
    forget_traffic();
    evictions_base = evictions_seen;
    rst_n = 1'b1;
    quiet_until = cycle + INIT_CYCLES;
    scoreboard_on = 1;
  endtask

  // runs

  task automatic run_workload();
    int fewest;
    int full_pixels;
    int total;
    int window_start;
    int window_end;
    int partial_start;
    int partial_end;
    stream.mesh(40, 10, 300, 200, fewest, full_pixels);
    total = stream.records.size();
    $display("workload: %0d triangles, %0d records, at least %0d partial pixels each, %0d full pixels",
             stream.triangles.size(), total, fewest, full_pixels);
    if (fewest < 8)
      fail($sformatf("a workload triangle gives only %0d partial pixels", fewest));
    traffic_on = 1;
    while (records_accepted < total / 5)
      wait_cycles(1);
    window_start = cycle;
    partial_start = partial_accepted;
    while (records_accepted < total * 9 / 10)
      wait_cycles(1);
    window_end = cycle;
    partial_end = partial_accepted;
    $display("FIGURE partial_pixels_per_kcycle %0d",
             (partial_end - partial_start) * 1000 / (window_end - window_start));
    $display("window cycles %0d to %0d, %0d partial pixels; the tiles' ideal at N = %0d is %0d per 1,000 cycles",
             window_start, window_end, partial_end - partial_start, CROSS_EVALUATORS,
             8000 / PARTIAL_CYCLES);
    final_flush("workload");
    check_counters("workload");
  endtask

  task automatic run_edges();
    for (int horizontal = 0; horizontal < 2; horizontal++) begin
      int total;
      int first;
      int window_start;
      int records_start;
      real per_record;
      int rounded;
      stream.edge_triangles(6, 12, horizontal);
      total = stream.records.size();
      first = records_accepted;
      traffic_on = 1;
      while (records_accepted < first + total / 4)
        wait_cycles(1);
      window_start = cycle;
      records_start = records_accepted;
      while (records_accepted < first + total * 9 / 10)
        wait_cycles(1);
      per_record = real'(cycle - window_start) / real'(records_accepted - records_start);
      $display("%s edges: %0.2f cycles per record, %0d expected from the dealing rotations",
               horizontal ? "horizontal" : "vertical", per_record, PARTIAL_CYCLES + 7);
      rounded = $rtoi(per_record + 0.5);
      if (horizontal)
        $display("FIGURE edge_cycles_per_record_horizontal %0d", rounded);
      else
        $display("FIGURE edge_cycles_per_record %0d", rounded);
      if (per_record > real'(PARTIAL_CYCLES + 7) + 0.5)
        fail($sformatf("%0.2f cycles per edge record, the dealing rotations give %0d", per_record,
                       PARTIAL_CYCLES + 7));
      drain(20000, "edges");
    end
    final_flush("edges");
    check_counters("edges");
  endtask

  // A record with one full pixel on tile A, then one on tile B with A's bank and index and another tag.
  // B's update evicts A; the time from B's coverage transfer to A's depth_valid is measured.
  task automatic run_latency();
    int worst = -1000;
    int worst_total = 0;
    for (int trial = 0; trial < 4; trial++) begin
      record_t a = '0;
      record_t b = '0;
      triangle_t t;
      int start;
      int total;
      a.x = TILE_COORD_BITS'(20 + trial);
      a.y = TILE_COORD_BITS'(40 + trial);
      a.full[9 * trial] = 1;
      a.last = 1;
      b = a;
      b.x = a.x + 64;
      b.full = '0;
      b.full[63 - trial] = 1;
      t = make_triangle(0, 0, 0.25, 2048 * 200, 0, 0.5, 0, 2048 * 200, 0.75);
      stream.triangles.push_back(t);
      stream.setups.push_back(t);
      stream.records.push_back(a);
      stream.owners.push_back(stream.triangles.size() - 1);
      traffic_on = 1;
      drain(2000, "latency first update");
      wait_cycles(200);

      // B's packet goes ahead, so that only the record is timed
      stream.triangles.push_back(t);
      stream.setups.push_back(t);
      wait_cycles(100);
      watch_x = a.x;
      watch_y = a.y;
      watch_cycle = -1;
      start = records_accepted;
      stream.records.push_back(b);
      stream.owners.push_back(stream.triangles.size() - 1);
      while (records_accepted == start)
        wait_cycles(1);
      start = last_cov_cycle;
      while (watch_cycle < 0 && cycle < start + 1000)
        wait_cycles(1);
      total = watch_cycle - (start + 1);
      $display("latency trial %0d: %0d cycles from the coverage transfer to depth_valid", trial, total);
      if (total > worst_total)
        worst_total = total;
      drain(2000, "latency eviction");
    end
    if (COVERAGE_TO_RESULT_CYCLES < 0 || WRITE_TO_DEPTH_CYCLES < 0) begin
      fail($sformatf("measured %0d cycles from coverage to depth_valid, but the specification gives no coverage-to-result or write-to-depth latency to subtract",
                     worst_total));
    end else begin
      worst = worst_total - COVERAGE_TO_RESULT_CYCLES - WRITE_TO_DEPTH_CYCLES;
      $display("FIGURE result_to_write_cycles %0d", worst);
      if (worst > RESULT_TO_WRITE_LIMIT)
        fail($sformatf("result to write takes %0d cycles, limit %0d", worst, RESULT_TO_WRITE_LIMIT));
    end
    final_flush("latency");
    check_counters("latency");
  endtask

  // counters read during traffic lie between earlier reads and the bench's own counts
  task automatic random_reads(int count);
    logic [31:0] previous[7] = '{default: 0};
    logic [15:0] addresses[7] = '{ADDR_TRIANGLES, ADDR_RECORDS, ADDR_PARTIAL, ADDR_FULL, ADDR_UPDATES, ADDR_EVICTIONS,
                                  ADDR_HITS};
    for (int n = 0; n < count; n++) begin
      int pick = $urandom_range(8, 0);
      logic [31:0] result;
      logic [31:0] bound;
      if (pick == 7) begin
        expect_reg(ADDR_ID | 16'($urandom_range(3, 0)), '1, ID_VALUE, "ID during traffic");
      end else if (pick == 8) begin
        expect_reg(ADDR_STATUS, 32'hfffffff0, 0, "STATUS upper bits");
      end else begin
        reg_read(addresses[pick], result);
        case (pick)
          0: bound = setups_accepted;
          1: bound = records_accepted;
          2: bound = model.partial_pixels;
          3: bound = model.full_pixels;
          4: bound = model.updates_applied;
          5: bound = evictions_seen;
          default: bound = model.hits;
        endcase
        if (result < previous[pick] || result > bound)
          fail($sformatf("counter 0x%04h reads %0d, earlier %0d, bench count %0d", addresses[pick], result,
                         previous[pick], bound));
        previous[pick] = result;
      end
    end
  endtask

  task automatic run_random();
    setup_gap_percent = 30;
    cov_gap_percent = 30;
    ready_mode = 1;
    ready_percent = 60;
    stream.random_triangles(250, 40, 10, 3);
    traffic_on = 1;
    random_reads(12);

    // intake stops while enable is 0
    begin
      int start_count;
      reg_write(ADDR_CONTROL, 32'h0);
      start_count = records_accepted + setups_accepted;
      wait_cycles(300);
      if (records_accepted + setups_accepted != start_count)
        fail("setup or coverage accepted while CONTROL.enable is 0");
      expect_reg(ADDR_CONTROL, 32'h3, 32'h0, "CONTROL after writing 0");
      reg_write(ADDR_CONTROL, 32'h1);
    end
    random_reads(12);
    drain(100000, "random traffic");
    check_counters("random traffic");
    ready_percent = 20;
    stream.random_triangles(150, 200, 5, 2);
    random_reads(8);
    final_flush("random traffic");
    check_counters("random traffic end");
  endtask

  task automatic run_flush();
    logic [31:0] status;
    expect_reg(ADDR_STATUS, 32'h4, 32'h0, "flush_done before any flush");
    stream.random_triangles(120, 24, 0, 0);
    stream.add_flush();
    stream.random_triangles(80, 24, 0, 0);
    traffic_on = 1;
    drain(100000, "flush in the middle");
    wait_status(32'h4, 32'h4, 20, "flush_done after a flush");
    reg_write(ADDR_STATUS, 32'h4);
    expect_reg(ADDR_STATUS, 32'h4, 32'h0, "flush_done after writing 1");
    reg_write(ADDR_STATUS, 32'hb);
    expect_reg(ADDR_STATUS, 32'h4, 32'h0, "flush_done after writing 0 to it");
    final_flush("flush at the end");
    wait_status(32'h4, 32'h4, 20, "flush_done after the final flush");
    reg_write(ADDR_STATUS, 32'hfffffffb);
    expect_reg(ADDR_STATUS, 32'h4, 32'h4, "flush_done is cleared only by a 1 in bit 2");
    // a flush of an empty cache sends nothing and still finishes
    reg_write(ADDR_STATUS, 32'h4);
    final_flush("flush of an empty cache");
    wait_status(32'h4, 32'h4, 20, "flush_done after an empty flush");
    flush_done_sweep();
    check_counters("flush");
  endtask

  // A write of 1 to flush_done moved in clk cycles across the end of a flush of the empty cache. The write
  // returns STATUS from before it, so in every trial exactly one of that value and the value after the
  // write has flush_done set. A set in the cycle of the write returns 0 and leaves 1.
  task automatic flush_done_sweep();
    int set_first = 0;
    int set_later = 0;
    logic ignored;
    reg_write(ADDR_STATUS, 32'h4);
    model.write_register(ADDR_STATUS, 32'h4);
    for (int delay = SWEEP_FIRST; delay <= SWEEP_LAST; delay++) begin
      logic [31:0] returned;
      logic [31:0] after;
      @(negedge clk_reg);
      fork
        begin
          wait_cycles(delay);
          stream.add_flush();
        end
        begin
          repeat (SWEEP_WRITE_WAIT) @(negedge clk_reg);
          reg_access(1, ADDR_STATUS, 32'h4, returned);
        end
      join
      drain(2000, "flush in the flush_done sweep");
      wait_cycles(400);
      reg_read(ADDR_STATUS, after);
      if (returned[2] === 1'b1) begin
        void'(model.flush_done_cycle(1'b1, 1'b0, ignored));
        void'(model.flush_done_cycle(1'b0, 1'b1, ignored));
        set_first++;
        if (set_later != 0)
          fail($sformatf("flush_done sweep: a flush sent %0d cycles later completes before the write", delay));
      end else begin
        void'(model.flush_done_cycle(1'b1, 1'b1, ignored));
        set_later++;
      end
      if ($isunknown(returned[2]) || after[2] !== model.flush_done)
        fail($sformatf("flush_done sweep at %0d cycles: the write returns %0b and leaves %0b", delay,
                       returned[2], after[2]));
      reg_write(ADDR_STATUS, 32'h4);
      model.write_register(ADDR_STATUS, 32'h4);
    end
    $display("flush_done sweep: %0d trials with the set before the write, %0d with it or after", set_first,
             set_later);
    if (set_first == 0 || set_later == 0)
      fail("the flush_done sweep does not cross the write");
  endtask

  task automatic run_registers();
    logic [31:0] result;

    // STATUS through the initialization walk, where idle reads 0 with initialized
    begin
      int walk_reads = 0;
      do begin
        reg_read(ADDR_STATUS, result);
        if (result[1] === 1'b0) begin
          walk_reads++;
          if (result !== 32'h0)
            fail($sformatf("STATUS reads 0x%08h during initialization", result));
        end
      end while (result[1] !== 1'b1 && walk_reads < 40);
      if (walk_reads == 0)
        fail("no STATUS read fell inside the initialization walk");
      $display("registers: %0d STATUS reads inside the initialization walk", walk_reads);
    end
    expect_reg(ADDR_ID, '1, ID_VALUE, "ID");
    expect_reg(ADDR_CONTROL, '1, 32'h1, "CONTROL reset value");
    expect_reg(ADDR_TRIANGLES, '1, 0, "TRIANGLES reset value");
    expect_reg(ADDR_RECORDS, '1, 0, "RECORDS reset value");
    expect_reg(ADDR_PARTIAL, '1, 0, "PARTIAL_PIXELS reset value");
    expect_reg(ADDR_FULL, '1, 0, "FULL_PIXELS reset value");
    expect_reg(ADDR_UPDATES, '1, 0, "UPDATES reset value");
    expect_reg(ADDR_EVICTIONS, '1, 0, "EVICTIONS reset value");
    expect_reg(ADDR_HITS, '1, 0, "HITS reset value");
    wait_status(32'hf, 32'h3, 40, "idle and initialized after reset");

    // byte offsets, read-only registers and unmapped addresses
    expect_reg(ADDR_ID | 16'h3, '1, ID_VALUE, "ID at offset 3");
    expect_reg(ADDR_CONTROL | 16'h2, '1, 32'h1, "CONTROL at offset 2");
    reg_write(ADDR_ID, 32'h0);
    expect_reg(ADDR_ID, '1, ID_VALUE, "ID after a write");
    for (int k = 0; k < 6; k++) begin
      logic [15:0] unmapped[6] = '{16'h000C, 16'h002C, 16'h0030, 16'h0100, 16'h8000, 16'hFFFC};
      reg_write(unmapped[k], 32'hffffffff);
      expect_reg(unmapped[k], '1, 32'h0, "unmapped address");
    end
    expect_reg(ADDR_CONTROL, '1, 32'h1, "CONTROL after writes to unmapped addresses");
    expect_reg(ADDR_STATUS, 32'hffffffff, 32'h3, "STATUS after writes to unmapped addresses");
    expect_reg(ADDR_HITS, '1, 0, "HITS after writes to unmapped addresses");

    // traffic, then counters against the model and writes to them ignored
    stream.random_triangles(60, 16, 10, 0);
    traffic_on = 1;
    drain(50000, "register traffic");
    check_counters("after traffic");
    reg_write(ADDR_RECORDS, 32'h0);
    reg_write(ADDR_UPDATES, 32'h12345678);
    if (model.hits == 0)
      fail("register traffic gives no hit, so the write to HITS is not seen");
    reg_write(ADDR_HITS, 32'h0);
    check_counters("after a write of 0 to HITS");
    reg_write(ADDR_HITS, 32'hffffffff);
    check_counters("after writes to counters");

    // control
    reg_write(ADDR_CONTROL, 32'h0);
    expect_reg(ADDR_CONTROL, '1, 32'h0, "CONTROL after writing 0");
    begin
      int start_count = records_accepted + setups_accepted;
      stream.random_triangles(10, 16, 0, 0);
      wait_cycles(400);
      if (records_accepted + setups_accepted != start_count)
        fail("setup or coverage accepted while CONTROL.enable is 0");
    end
    reg_write(ADDR_CONTROL, 32'h1);
    expect_reg(ADDR_CONTROL, 32'h3, 32'h1, "CONTROL after writing 1");
    drain(50000, "after enable");

    // invalidate: records accepted before it are applied and dropped, later ones stay
    begin
      int start_count = records_accepted;
      stream.random_triangles(60, 8, 0, 0);
      while (records_accepted < start_count + 30)
        wait_cycles(1);
    end
    write_invalidate();
    expect_reg(ADDR_STATUS, 32'h8, 32'h8, "invalidate_busy just after the invalidate");
    expect_reg(ADDR_CONTROL, 32'h3, 32'h1, "CONTROL.invalidate reads 0");
    wait_status(32'h8, 32'h0, 40, "invalidate walk ends");
    drain(50000, "after invalidate");
    stream.random_triangles(20, 8, 0, 0);
    final_flush("after invalidate");
    check_counters("registers");
  endtask

  task automatic access_after_reset(string what);
    expect_reg(ADDR_ID, '1, ID_VALUE, {what, ": first access after the reset"});
  endtask

  task automatic run_resets();
    int length = reset_cycles();
    logic [31:0] result;

    // core reset alone in mid-traffic, then an access in the first clk_reg cycle after it
    setup_gap_percent = 20;
    cov_gap_percent = 20;
    ready_mode = 1;
    ready_percent = 50;
    stream.random_triangles(150, 40, 5, 2);
    traffic_on = 1;
    wait_cycles(900);
    core_reset(length);
    access_after_reset("rst_n alone in traffic");
    expect_reg(ADDR_STATUS, 32'h2, 32'h0, "initialized right after rst_n");
    wait_initialized();
    check_counters("after rst_n");
    stream.random_triangles(40, 40, 5, 0);
    traffic_on = 1;
    final_flush("after rst_n");

    // core reset at several points of pixel traffic, each followed by checked traffic
    for (int trial = 0; trial < 6; trial++) begin
      stream.random_triangles(60, 12, 0, 0);
      traffic_on = 1;
      wait_cycles(150 + 23 * trial);
      core_reset(length);
      wait_initialized();
      stream.random_triangles(20, 12, 0, 0);
      traffic_on = 1;
      final_flush($sformatf("traffic after rst_n in trial %0d", trial));
    end

    // core reset started at each point of a register read's handshake
    for (int offset = 0; offset < 120; offset += 8) begin
      fork
        begin
          expect_reg(ADDR_ID, '1, ID_VALUE, $sformatf("read over rst_n at %0d cycles", offset));
        end
        begin
          @(posedge reg_req);
          wait_cycles(offset);
          core_reset(length);
        end
      join
      access_after_reset($sformatf("rst_n at %0d cycles into a read", offset));
      wait_initialized();
    end

    // a read raised while the core is in reset waits for it
    fork
      core_reset(length);
      begin
        wait_cycles(20);
        expect_reg(ADDR_ID, '1, ID_VALUE, "read raised during rst_n");
      end
    join
    wait_initialized();

    // front-end reset alone, in traffic, at each clk_reg cycle of a read
    stream.random_triangles(120, 40, 5, 2);
    traffic_on = 1;
    for (int offset = 0; offset < 10; offset++) begin
      @(negedge clk_reg);
      reg_we = 1'b0;
      reg_addr = ADDR_ID;
      reg_req = 1'b1;
      repeat (offset) @(negedge clk_reg);
      rst_reg_n = 1'b0;
      reg_req = 1'b0;
      repeat (4) @(negedge clk_reg);
      wait_cycles(16);
      @(negedge clk_reg);
      rst_reg_n = 1'b1;
      access_after_reset($sformatf("rst_reg_n at clk_reg cycle %0d of a read", offset));
    end
    final_flush("after rst_reg_n");
    check_counters("after rst_reg_n");

    // both resets together in traffic
    stream.random_triangles(100, 40, 5, 2);
    traffic_on = 1;
    wait_cycles(600);
    fork
      core_reset(length);
      begin
        rst_reg_n = 1'b0;
        reg_req = 1'b0;
        wait_cycles(length);
        rst_reg_n = 1'b1;
      end
    join
    access_after_reset("both resets");
    wait_initialized();
    stream.random_triangles(40, 40, 5, 0);
    traffic_on = 1;
    final_flush("after both resets");
    check_counters("after both resets");

    // both resets in traffic with test_mode high, which bypasses the synchronizers
    stream.random_triangles(60, 40, 5, 2);
    traffic_on = 1;
    wait_cycles(400);
    test_mode = 1'b1;
    fork
      core_reset(length);
      begin
        rst_reg_n = 1'b0;
        reg_req = 1'b0;
        wait_cycles(length);
        rst_reg_n = 1'b1;
      end
    join

    // test_mode falls only once both synchronizers hold the released level
    repeat (3) @(negedge clk_reg);
    test_mode = 1'b0;
    access_after_reset("both resets in test_mode");
    wait_initialized();
    stream.random_triangles(40, 40, 5, 0);
    traffic_on = 1;
    final_flush("after resets in test_mode");
    check_counters("after resets in test_mode");
  endtask

  // A write of CONTROL.enable = 0 in flight when a reset starts, swept over the crossing in clk cycles
  // from the rise of reg_req. Each trial reads CONTROL after the reset and compares it with the model.
  task automatic run_reset_writes();
    int length = reset_cycles();
    int landed = 0;
    int lost = 0;
    int acknowledged_count = 0;
    logic [31:0] result;

    // core reset: the write lands exactly when reg_ack rises after rst_n has risen
    for (int offset = 0; offset <= 60; offset += 2) begin
      int reset_end = 0;
      bit after_reset;
      fork
        reg_access(1, ADDR_CONTROL, 32'h0, result);
        begin
          @(posedge reg_req);
          wait_cycles(offset);
          core_reset(length);
          reset_end = cycle;
        end
      join
      after_reset = ack_cycle > reset_end;
      model.write_over_core_reset(ADDR_CONTROL, 32'h0, after_reset);
      expect_reg(ADDR_CONTROL, '1, model.control_value(), $sformatf("write over rst_n at %0d cycles", offset));
      if (after_reset)
        landed++;
      else
        lost++;
      reg_write(ADDR_CONTROL, 32'h1);
      model.write_register(ADDR_CONTROL, 32'h1);
      wait_initialized();
    end
    $display("writes over rst_n: %0d landed after the reset, %0d performed before it and cleared", landed,
             lost);
    if (landed == 0 || lost == 0)
      fail("the rst_n sweep does not cross the write");

    // Register port reset: either outcome, but a write that reg_ack answered has landed, and one that
    // landed at some point of the sweep also lands when the reset comes later. The later offsets meet the
    // handshake after reg_ack, where the host has dropped reg_req.
    landed = 0;
    lost = 0;
    for (int offset = 0; offset <= 90; offset += 2) begin
      bit acknowledged = 0;
      @(negedge clk_reg);
      reg_we = 1'b1;
      reg_addr = ADDR_CONTROL;
      reg_wdata = 32'h0;
      reg_req = 1'b1;
      repeat (offset) begin
        @(negedge clk);
        if (reg_ack === 1'b1) begin
          acknowledged = 1;
          reg_req = 1'b0;
        end
      end
      rst_reg_n = 1'b0;
      reg_req = 1'b0;
      repeat (4) @(negedge clk_reg);
      wait_cycles(16);
      @(negedge clk_reg);
      rst_reg_n = 1'b1;
      reg_read(ADDR_CONTROL, result);
      if (acknowledged)
        acknowledged_count++;
      if (result === 32'h0) begin
        landed++;
      end else if (result === 32'h1) begin
        lost++;
        if (acknowledged)
          fail($sformatf("write over rst_reg_n at %0d cycles was acknowledged and did not land", offset));
        if (landed != 0)
          fail($sformatf("write over rst_reg_n at %0d cycles is lost where an earlier reset let it land", offset));
      end else begin
        fail($sformatf("write over rst_reg_n at %0d cycles leaves CONTROL 0x%08h", offset, result));
      end
      reg_write(ADDR_CONTROL, 32'h1);
    end
    $display("writes over rst_reg_n: %0d landed, %0d lost, %0d of them acknowledged before the reset", landed,
             lost, acknowledged_count);
    if (landed == 0 || lost == 0)
      fail("the rst_reg_n sweep does not cross the write");

    // both resets: a write performed before the core reset is cleared, and none is left to perform after it
    for (int offset = 0; offset <= 60; offset += 3) begin
      @(negedge clk_reg);
      reg_we = 1'b1;
      reg_addr = ADDR_CONTROL;
      reg_wdata = 32'h0;
      reg_req = 1'b1;
      wait_cycles(offset);
      fork
        core_reset(length);
        begin
          rst_reg_n = 1'b0;
          reg_req = 1'b0;
          wait_cycles(length);
          rst_reg_n = 1'b1;
        end
      join
      model.write_over_core_reset(ADDR_CONTROL, 32'h0, 1'b0);
      expect_reg(ADDR_CONTROL, '1, model.control_value(), $sformatf("write over both resets at %0d cycles", offset));
      wait_initialized();
    end

    // traffic after the last reset, so that the run ends with checked evictions
    stream.random_triangles(60, 40, 5, 2);
    traffic_on = 1;
    final_flush("after the reset writes");
    check_counters("after the reset writes");
  endtask

  task automatic run_directed();
    int owner;
    record_t list[$];
    triangle_t t;

    // more pixel-less triangles than setup slots, then a drawn one
    for (int k = 0; k < SETUP_SLOTS + 6; k++)
      stream.add_pixelless(k % 16, 3, 1 + k % 3);
    void'(stream.add_triangle(stream.small_triangle(2048 * 5 + 100, 2048 * 5 + 100, 900)));
    traffic_on = 1;
    drain(20000, "pixel-less triangles");

    // a flush between two records of one triangle, and empty records in and at the end of a triangle
    t = stream.small_triangle(2048 * 3 + 1700, 2048 * 3 + 1700, 1200);
    triangle_records(t, list);
    if (list.size() > 1) begin
      owner = stream.add_custom(t, list[0:0]);
      stream.records[stream.records.size() - 1].last = 0;
      stream.add_flush();
      for (int k = 1; k < list.size(); k++) begin
        stream.records.push_back(list[k]);
        stream.owners.push_back(owner);
      end
    end
    list.delete();
    t = stream.small_triangle(2048 * 9 + 300, 2048 * 9 + 300, 600);
    triangle_records(t, list);
    list[list.size() - 1].last = 0;
    list.push_front(stream.empty_record(9, 9));
    list.push_back(stream.empty_record(10, 9));
    list[list.size() - 1].last = 1;
    void'(stream.add_custom(t, list));
    drain(20000, "flush inside a triangle");

    // back-to-back updates to one screen tile, then to one index with two tags in turn
    for (int k = 0; k < 12; k++)
      void'(stream.add_triangle(stream.small_triangle(2048 * 6 + 200, 2048 * 7 + 200, 1500)));
    for (int k = 0; k < 16; k++)
      void'(stream.add_triangle(stream.small_triangle(2048 * (6 + 64 * (k % 2)) + 200, 2048 * 7 + 200, 1500)));
    drain(20000, "updates to one tile and one index");

    // an update right after a flush and right after an invalidate, to an index held before
    void'(stream.add_triangle(stream.small_triangle(2048 * 6 + 300, 2048 * 7 + 300, 900)));
    stream.add_flush();
    void'(stream.add_triangle(stream.small_triangle(2048 * 6 + 400, 2048 * 7 + 400, 900)));
    void'(stream.add_triangle(stream.small_triangle(2048 * 60 + 300, 2048 * 30 + 300, 900)));
    stream.add_flush();
    void'(stream.add_triangle(stream.small_triangle(2048 * 60 + 400, 2048 * 30 + 400, 900)));
    drain(20000, "update after flush");
    traffic_on = 0;
    write_invalidate();
    traffic_on = 1;
    void'(stream.add_triangle(stream.small_triangle(2048 * 6 + 300, 2048 * 7 + 300, 900)));
    drain(20000, "update after invalidate");

    // a coverage record that arrives before its setup packet
    setup_delay = 40;
    void'(stream.add_triangle(stream.small_triangle(2048 * 12 + 300, 2048 * 2 + 300, 900)));
    drain(20000, "record before its packet");

    // evictions from one bank while the depth unit stalls, then depth_ready toggling every cycle
    ready_mode = 3;
    for (int k = 0; k < 24; k++)
      void'(stream.add_triangle(stream.small_triangle(2048 * (64 * (k % 12)) + 2048 * 4 + 300,
                                                      2048 * (2 + 32 * (k / 12)) + 300, 700)));
    wait_cycles(600);
    ready_mode = 2;
    final_flush("depth_ready toggling");

    // saturation at depth 0 and 1 with vertices on pixel sides, and a corner 2^-8 px outside an boundary
    ready_mode = 0;
    for (int k = 0; k < 4; k++) begin
      int vx = 2048 * (20 + k) + 256 * 3;
      int vy = 2048 * 20 + 256 * 2 + 91;
      triangle_t s;
      s.x[0] = COORD_BITS'(vx);
      s.y[0] = COORD_BITS'(vy);
      s.x[1] = COORD_BITS'(vx + 600);
      s.y[1] = COORD_BITS'(vy + 150);
      s.x[2] = COORD_BITS'(vx + 100);
      s.y[2] = COORD_BITS'(vy + 700);
      s.z0 = (k < 2) ? 32'sd0 : 32'sd1073741824;
      s.gx = (k % 2 == 0) ? 36'sd107374182 : -36'sd107374182;
      s.gy = -s.gx;
      void'(stream.add_triangle(oriented(s)));
    end
    for (int k = 0; k < 4; k++) begin
      int cx = 2048 * (30 + k) + 256 * 4;
      int cy = 2048 * 30 + 256 * 4;
      int ex = (k % 2 == 0) ? 1000 : -700;
      int ey = (k < 2) ? 1500 : -1200;
      int nx = (ey > 0) ? 1 : -1;
      int ny = (ex > 0) ? -1 : 1;
      void'(stream.add_triangle(make_triangle(cx + nx - ex, cy + ny - ey, 0.3, cx + nx + ex, cy + ny + ey, 0.5,
                                              cx + nx + ey, cy + ny - ex, 0.8)));
    end
    drain(20000, "saturation and corners");

    // the steepest planes, with corner depths a few pixels from v0 far outside 0 to 1 at both signs
    for (int k = 0; k < 2; k++) begin
      int vx = 2048 * (36 + 2 * k) + 300;
      int vy = 2048 * 36 + 200;
      triangle_t s;
      s.x[0] = COORD_BITS'(vx);
      s.y[0] = COORD_BITS'(vy);
      s.x[1] = COORD_BITS'(vx + 3300);
      s.y[1] = COORD_BITS'(vy + 140);
      s.x[2] = COORD_BITS'(vx + 250);
      s.y[2] = COORD_BITS'(vy + 3100);
      s.z0 = (k == 0) ? 32'sh7fffffff : 32'sh80000000;
      s.gx = (k == 0) ? 36'sh7ffffffff : 36'sh800000000;
      s.gy = s.gx;
      void'(stream.add_triangle(oriented(s)));
    end
    drain(20000, "steepest planes");

    // single pixels in turn for every sign and magnitude order of the gradients; the tags alternate on one
    // index, so that each pixel's range is evicted on its own
    for (int g = 0; g < 12; g++) begin
      real step_x = (g < 8) ? ((g % 2 == 0) ? 0.3 : -0.3) * ((g / 4 == 0) ? 1.0 : 0.3) : 0.0;
      real step_y = (g < 8) ? (((g / 2) % 2 == 0) ? 0.3 : -0.3) * ((g / 4 == 0) ? 0.3 : 1.0) : 0.0;
      if (g >= 8 && g % 2 == 0)
        step_y = (g == 8) ? 0.25 : -0.25;
      if (g >= 8 && g % 2 == 1)
        step_x = (g == 9) ? 0.25 : -0.25;
      t = stream.cover_triangle(0.5, 0.5 + step_x, 0.5 + step_y);
      list.delete();
      for (int n = 0; n < 24; n++)
        list.push_back(stream.pixel_record(44 + 64 * (n % 2), 20, $urandom_range(63, 0), n < 16));
      list[list.size() - 1].last = 1;
      void'(stream.add_custom(t, list));
    end
    drain(20000, "gradient signs");

    // the same for partial pixels of small triangles, with an eviction after each pixel
    for (int g = 0; g < 16; g++) begin
      record_t whole[$];
      t = stream.small_triangle(2048 * (52 + g % 4) + 300, 2048 * 16 + 300, 2400);
      t.gx = (g % 2 == 0) ? 36'sd53687091 : -36'sd53687091;
      t.gy = ((g / 2) % 2 == 0) ? 36'sd21474836 : -36'sd21474836;
      if (g >= 8) begin
        t.gx = t.gx / 4;
        t.gy = t.gy * 4;
      end
      triangle_records(t, whole);
      list.delete();
      foreach (whole[n])
        for (int k = 0; k < 64; k++)
          if (whole[n].partial[k]) begin
            list.push_back(stream.pixel_record(int'(whole[n].x), int'(whole[n].y), k, 0));
            list.push_back(stream.pixel_record(int'(whole[n].x) + 64, int'(whole[n].y), 0, 1));
          end
      list[list.size() - 1].last = 1;
      void'(stream.add_custom(t, list));
    end
    drain(20000, "partial pixels one at a time");

    // pixel-less triangles of two records between drawn ones, while entries are in use
    for (int k = 0; k < 48; k++) begin
      void'(stream.add_triangle(stream.small_triangle(2048 * (4 + k % 8) + 300, 2048 * 40 + 300, 1200)));
      stream.add_pixelless(4 + k % 8, 41, 2);
    end
    drain(20000, "pixel-less triangles between drawn ones");

    // Pixel-less triangles of two records between one-pixel triangles. The coverage port takes one record
    // a cycle, so a group of three records needs 3 cycles. The broadcast sends one triangle every 2 cycles,
    // so a group would need 4 if the pixel-less triangle were broadcast too.
    begin
      int groups = 64;
      int start;
      int first = records_accepted;
      t = stream.cover_triangle(0.35, 0.55, 0.65);
      for (int n = 0; n < groups; n++) begin
        stream.add_pixelless(20 + n % 8, 10, 2);
        list.delete();
        list.push_back(stream.pixel_record(20 + n % 8, 30, $urandom_range(63, 0), 1));
        list[0].last = 1;
        void'(stream.add_custom(t, list));
      end
      while (records_accepted == first)
        wait_cycles(1);
      start = cycle - 1;
      while (stream.records.size() != 0 || holding_cov)
        wait_cycles(1);
      $display("pixel-less triangles between one-pixel ones: %0d groups in %0d cycles", groups, cycle - start);
      if (real'(cycle - start) > 3.5 * real'(groups))
        fail($sformatf("%0d groups of a pixel-less and a one-pixel triangle take %0d cycles, where the coverage port needs 3 a group",
                       groups, cycle - start));
      drain(20000, "pixel-less triangles at intake rate");
    end

    // back-to-back updates to one screen tile in every bank: zmin falling, then zmax rising, then random
    t = stream.cover_triangle(0.2, 0.6, 0.8);
    for (int b = 0; b < BANKS; b++) begin
      list.delete();
      for (int n = 0; n < 32; n++) begin
        int k = (n < 8) ? 63 - 9 * n : (n < 16) ? 9 * (n - 8) : $urandom_range(63, 0);
        list.push_back(stream.pixel_record(40 + b % 4, 30 + b / 4, k, 1));
      end
      list[list.size() - 1].last = 1;
      void'(stream.add_custom(t, list));
    end
    drain(20000, "forwarding in every bank");

    // One-pixel records behind slow partial records fill every lane. One bank takes the first half; the
    // second half cycles over five banks, so that lanes retiring in one cycle meet the bank of the
    // fifth lane before them. Each index alternates between two tags, so that every update evicts and a
    // record retired out of order shows in the evictions.
    begin
      int tag_now[20];
      foreach (tag_now[k])
        tag_now[k] = 0;
      t = stream.cover_triangle(0.3, 0.7, 0.4);
      list.delete();
      for (int n = 0; n < 480; n++) begin
        int bank = (n < 160) ? 2 : n % 5;
        int index = $urandom_range(3, 0);
        record_t r = stream.pixel_record(32 + 4 * index + bank % 4 + 64 * tag_now[4 * bank + index],
                                         20 + bank / 4, $urandom_range(63, 0), 1);
        tag_now[4 * bank + index] = 1 - tag_now[4 * bank + index];
        if (n % 12 == 0)
          r.partial = {$urandom, $urandom};
        list.push_back(r);
      end
      list[list.size() - 1].last = 1;
      void'(stream.add_custom(t, list));
      drain(20000, "every lane open");
    end

    // Lane order at every distance. Each slow record of nine partial pixels gives two of them to tile P0, so
    // its lane completes last, and its full pixels move F0 to the tile after P0, so the one-pixel records
    // behind it reach other tiles and complete first. With twelve of them after each slow record, every lane
    // number is the slow one in turn. The records cycle over as many banks as the spacing, so the lane that
    // many places later shares the slow lane's bank. One index per bank with alternating tags makes every
    // update evict the one before it, and a lane retired ahead of an older one shows in the evictions.
    drain(20000, "before the lane order records");
    t = stream.cover_triangle(0.45, 0.25, 0.8);
    for (int spacing = 1; spacing < 8; spacing++) begin
      int tag_now[BANKS];
      int partial_next = int'(model.partial_pixels % 8);
      int full_next = int'(model.full_pixels % 8);
      foreach (tag_now[b])
        tag_now[b] = 0;
      list.delete();
      for (int n = 0; n < 13 * LANES; n++) begin
        int bank = (n % 13) % spacing;
        record_t r = stream.pixel_record(32 + bank % 4 + 64 * tag_now[bank], 20 + bank / 4, n % 64, 1);
        tag_now[bank] = 1 - tag_now[bank];
        if (n % 13 == 0) begin
          int fill = (partial_next + 1 - full_next + 8) % 8;
          r.full = '0;
          r.partial = 64'h1ff;
          for (int k = 0; k < fill; k++)
            r.full[63 - k] = 1'b1;
          partial_next = (partial_next + 9) % 8;
          full_next = (full_next + fill) % 8;
        end else begin
          full_next = (full_next + 1) % 8;
        end
        list.push_back(r);
      end
      list[list.size() - 1].last = 1;
      void'(stream.add_custom(t, list));
      drain(20000, "lane order");
    end

    // one tile held back at a time, so that its entries are reused while it lags
    for (int slow = 0; slow < TILES; slow++) begin
      drain(20000, "before a lagging tile");
      stream.lagging_tile(slow, 60, int'(model.partial_pixels % 8), int'(model.full_pixels % 8));
    end
    drain(40000, "lagging tiles");

    // tiny triangles back to back, so that packet-store entries are reused while some tiles lag
    stream.tiny_triangles(400, 6);
    drain(40000, "tiny triangles");

    // an empty record that is not last is dropped at once, so a flush behind it goes ahead while the
    // record's packet is held back
    begin
      int target;
      int start;
      bit evicted;
      record_t head[$];
      record_t tail[$];
      for (int k = 0; k < 6; k++)
        void'(stream.add_triangle(stream.small_triangle(2048 * (14 + k) + 300, 2048 * 6 + 300, 900)));
      drain(20000, "entries ahead of the held flush");
      t = stream.small_triangle(2048 * 14 + 300, 2048 * 5 + 300, 900);
      setup_delay = 3000;
      target = records_accepted + 2;
      head.push_back(stream.empty_record(14, 5));
      owner = stream.add_custom(t, head);
      stream.add_flush();
      triangle_records(t, tail);
      foreach (tail[k]) begin
        stream.records.push_back(tail[k]);
        stream.owners.push_back(owner);
      end
      start = cycle;
      do begin
        wait_cycles(1);
        evicted = records_accepted >= target && model.evictions_waiting() == 0;
        for (int b = 0; b < BANKS; b++)
          if (shadow_queue[b].size() != 0)
            evicted = 0;
      end while (!evicted && cycle < start + 1500);
      if (!evicted)
        fail("a flush waits behind an empty record whose packet is held back");
      setup_delay = 0;
      drain(20000, "empty record ahead of a flush");
    end

    final_flush("directed");
    check_counters("directed");
  endtask

  // hit counter cases

  logic [31:0] updates_mark;
  logic [31:0] hits_mark;
  logic [31:0] model_updates_mark;
  logic [31:0] model_hits_mark;
  int evictions_mark;

  task automatic mark_hits();
    wait_status(32'h1, 32'h1, 20, "idle before a hit case");
    reg_read(ADDR_UPDATES, updates_mark);
    reg_read(ADDR_HITS, hits_mark);
    model_updates_mark = model.updates_applied;
    model_hits_mark = model.hits;
    evictions_mark = evictions_seen;
  endtask

  // deltas since mark_hits, read at idle, against the case's own figures and the model
  task automatic check_hits(string what, int updates, int hits, int evictions);
    logic [31:0] updates_now;
    logic [31:0] hits_now;
    traffic_on = 1;
    drain(20000, what);
    wait_status(32'h1, 32'h1, 20, {what, ": idle"});
    reg_read(ADDR_UPDATES, updates_now);
    reg_read(ADDR_HITS, hits_now);
    $display("hits: %s, %0d updates, %0d hits, %0d evictions", what, updates_now - updates_mark,
             hits_now - hits_mark, evictions_seen - evictions_mark);
    if (updates_now - updates_mark !== 32'(updates) || model.updates_applied - model_updates_mark !== 32'(updates))
      fail($sformatf("%s: UPDATES steps by %0d, model %0d, expected %0d", what, updates_now - updates_mark,
                     model.updates_applied - model_updates_mark, updates));
    if (hits_now - hits_mark !== 32'(hits) || model.hits - model_hits_mark !== 32'(hits))
      fail($sformatf("%s: HITS steps by %0d, model %0d, expected %0d", what, hits_now - hits_mark,
                     model.hits - model_hits_mark, hits));
    if (evictions_seen - evictions_mark != evictions)
      fail($sformatf("%s: %0d evictions, expected %0d", what, evictions_seen - evictions_mark, evictions));
  endtask

  // one triangle whose records each hold one full pixel of the tiles given, back to back
  function automatic void pixel_run(int xs[$], int ys[$]);
    record_t list[$];
    triangle_t t = stream.cover_triangle(0.3, 0.6, 0.45);
    foreach (xs[n])
      list.push_back(stream.pixel_record(xs[n], ys[n], (7 * n) % 64, 1));
    list[list.size() - 1].last = 1;
    void'(stream.add_custom(t, list));
  endfunction

  // A and C have tag 0, which the walks write into the entries that they clear, so only the valid
  // bit makes their first updates miss. B shares A's entry with tag 1, and D shares C's.
  task automatic run_hits();
    int xs[$];
    int ys[$];
    mark_hits();
    pixel_run('{60}, '{30});
    check_hits("miss into an invalid entry", 1, 0, 0);

    mark_hits();
    pixel_run('{60}, '{30});
    check_hits("hit from the read", 1, 1, 0);

    mark_hits();
    pixel_run('{124}, '{30});
    check_hits("miss that evicts", 1, 0, 1);

    // one tile from an invalid entry: a miss, then hits from the read and forwarded
    mark_hits();
    pixel_run('{20, 20, 20, 20, 20, 20, 20, 20}, '{10, 10, 10, 10, 10, 10, 10, 10});
    check_hits("forwarded hits", 8, 7, 0);

    // each update evicts the one before it, whose entry the read has not seen yet
    mark_hits();
    pixel_run('{84, 20, 84, 20, 84, 20, 84, 20}, '{10, 10, 10, 10, 10, 10, 10, 10});
    check_hits("forwarded misses", 8, 0, 8);

    // An update that meets an idle bank goes alone, and the updates queued behind it pair up, the
    // second of each pair taking the forward path. After a lone first update these pairs give
    // forwarded hits right after misses. Paired the other way, they give forwarded misses where the
    // read would hit, with the same counts.
    mark_hits();
    pixel_run('{84, 20, 20, 84, 84, 20, 20, 84}, '{10, 10, 10, 10, 10, 10, 10, 10});
    check_hits("forwarded hits after misses", 8, 3, 5);

    // one entry in every bank, missed and then hit
    mark_hits();
    for (int pass = 0; pass < 2; pass++)
      for (int bank = 0; bank < BANKS; bank++) begin
        xs.push_back(40 + bank % 4);
        ys.push_back(20 + bank / 4);
      end
    pixel_run(xs, ys);
    check_hits("a hit in every bank", 16, 8, 0);

    // A takes its entry back from B, the flush sends A, D and the eight bank entries, and A then
    // misses and hits
    mark_hits();
    pixel_run('{60}, '{30});
    stream.add_flush();
    pixel_run('{60, 60}, '{30, 30});
    check_hits("updates just after a flush", 3, 1, 11);

    mark_hits();
    traffic_on = 0;
    pixel_run('{60, 60}, '{30, 30});
    write_invalidate();
    check_hits("updates just after an invalidate", 2, 1, 0);

    final_flush("hits");
    check_counters("hits");
  endtask

  // STATUS read across the end of a walk

  // Eight updates alternate two tags on one index of bank 0 while the depth port stalls. The bank's
  // eviction slots fill and the updates behind them hold its command queue, so that a walk can start
  // only once the port is released.
  task automatic stall_bank();
    int xs[$];
    int ys[$];
    ready_mode = 3;
    for (int n = 0; n < 8; n++) begin
      xs.push_back(44 + 64 * (n % 2));
      ys.push_back(26);
    end
    pixel_run(xs, ys);
    traffic_on = 1;
    while (stream.pending() != 0 || holding_setup || holding_cov)
      wait_cycles(1);
    wait_cycles(100);
    traffic_on = 0;
  endtask

  // The invalidate waits for the stalled bank, and the port is released one clk cycle later in each
  // trial. Reads before the walk's end return 0xA and later ones 0x3.
  task automatic invalidate_status_sweep();
    int busy_reads = 0;
    int done_reads = 0;
    int last_done = -1;
    for (int delay = INVALIDATE_FIRST; delay <= INVALIDATE_LAST; delay++) begin
      logic [31:0] status;
      realtime start;
      stall_bank();
      @(negedge clk_reg);
      start = $realtime;
      fork
        write_invalidate();
        begin
          @(posedge reg_req);
          wait_cycles(delay);
          ready_mode = 0;
        end
      join
      while ($realtime < start + (real'(INVALIDATE_READ_WAIT) - 0.5) * REG_PERIOD_NS)
        @(negedge clk_reg);
      reg_read(ADDR_STATUS, status);
      $display("invalidate STATUS sweep: release %0d, STATUS 0x%08h", delay, status);
      if (status === 32'ha) begin
        busy_reads++;
      end else if (status === 32'h3) begin
        done_reads++;
        last_done = delay;
        if (busy_reads != 0)
          fail($sformatf("invalidate STATUS sweep: with the port released %0d cycles after the write, the walk ends before the read, where it did not with an earlier release",
                         delay));
      end else begin
        fail($sformatf("invalidate STATUS sweep: with the port released %0d cycles after the write, STATUS reads 0x%08h, expected 0x0000000a or 0x00000003",
                       delay, status));
      end
      wait_status(32'h8, 32'h0, 20, "invalidate walk ends in the sweep");
      traffic_on = 1;
      drain(2000, "evictions of the stalled bank");
    end
    $display("invalidate STATUS sweep: %0d reads after the walk's end (releases up to %0d cycles), %0d before it",
             done_reads, last_done, busy_reads);
    if (busy_reads == 0 || done_reads == 0)
      fail("the invalidate STATUS sweep does not cross the end of the walk");
  endtask

  // A flush of the empty cache is sent one clk cycle later in each trial, after flush_done has been
  // cleared. Reads before the walk's end return 0x2 and later ones 0x7.
  task automatic flush_status_sweep();
    int busy_reads = 0;
    int done_reads = 0;
    int last_done = -1;
    for (int delay = FLUSH_FIRST; delay <= FLUSH_LAST; delay++) begin
      logic [31:0] status;
      realtime start;
      reg_write(ADDR_STATUS, 32'h4);
      model.write_register(ADDR_STATUS, 32'h4);
      @(negedge clk_reg);
      start = $realtime;
      fork
        begin
          wait_cycles(delay);
          stream.add_flush();
        end
        begin
          while ($realtime < start + (real'(FLUSH_READ_WAIT) - 0.5) * REG_PERIOD_NS)
            @(negedge clk_reg);
          reg_read(ADDR_STATUS, status);
        end
      join
      $display("flush STATUS sweep: flush at %0d, STATUS 0x%08h", delay, status);
      if (status === 32'h2) begin
        busy_reads++;
      end else if (status === 32'h7) begin
        done_reads++;
        last_done = delay;
        if (busy_reads != 0)
          fail($sformatf("flush STATUS sweep: the flush sent %0d cycles into the trial ends before the read, where an earlier one did not",
                         delay));
      end else begin
        fail($sformatf("flush STATUS sweep: with the flush sent %0d cycles into the trial, STATUS reads 0x%08h, expected 0x00000002 or 0x00000007",
                       delay, status));
      end
      drain(2000, "flush in the STATUS sweep");
      wait_status(32'h5, 32'h5, 20, "idle and flush_done after a flush in the sweep");
    end
    $display("flush STATUS sweep: %0d reads after the walk's end (flushes up to %0d cycles), %0d before it",
             done_reads, last_done, busy_reads);
    if (busy_reads == 0 || done_reads == 0)
      fail("the flush STATUS sweep does not cross the end of the walk");
  endtask

  task automatic run_status();
    invalidate_status_sweep();
    flush_status_sweep();
    final_flush("status");
    check_counters("status");
  endtask

  // clocks, reset and run selection

  initial begin : watchdog
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL (watchdog after %0d cycles, test %s)", WATCHDOG_CYCLES, test_name);
    $finish;
  end

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // a phase that no multiple of the core period meets
  initial begin : register_clock
    #(3.1416);
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    shadow_clear();
    // as for a reset in traffic, the reset stages take up to 16 cycles to act
    quiet_from = 16;
    quiet_until = 1 << 30;
    scoreboard_on = 1;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    wait_cycles(reset_cycles());
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    quiet_until = cycle + INIT_CYCLES;
    if (test_name != "registers")
      wait_initialized();

    case (test_name)
      "workload": run_workload();
      "edges": run_edges();
      "latency": run_latency();
      "random": run_random();
      "flush": run_flush();
      "registers": run_registers();
      "resets": run_resets();
      "reset_writes": run_reset_writes();
      "directed": run_directed();
      "hits": run_hits();
      "status": run_status();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("test %s: %0d packets, %0d records (%0d partial and %0d full pixels), %0d evictions, %0d cycles",
             test_name, setups_accepted, records_accepted, partial_accepted, full_accepted, evictions_seen, cycle);
    if (errors == 0 && evictions_seen > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
