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
  localparam real REG_PERIOD_NS = 10.0;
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
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_cycle = cycle;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for the access to 0x%04h", address));
    result = reg_rdata;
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
    expect_reg(ADDR_TRIANGLES, '1, model.triangles, {what, ", TRIANGLES"});
    expect_reg(ADDR_RECORDS, '1, model.records + dropped_records, {what, ", RECORDS"});
    expect_reg(ADDR_PARTIAL, '1, model.partial_pixels, {what, ", PARTIAL_PIXELS"});
    expect_reg(ADDR_FULL, '1, model.full_pixels, {what, ", FULL_PIXELS"});
    expect_reg(ADDR_UPDATES, '1, model.updates_applied, {what, ", UPDATES"});
    expect_reg(ADDR_EVICTIONS, '1, 32'(evictions_seen - evictions_base), {what, ", EVICTIONS"});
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
  endtask

  // counters read during traffic lie between earlier reads and the bench's own counts
  task automatic random_reads(int count);
    logic [31:0] previous[6] = '{default: 0};
    logic [15:0] addresses[6] = '{ADDR_TRIANGLES, ADDR_RECORDS, ADDR_PARTIAL, ADDR_FULL, ADDR_UPDATES, ADDR_EVICTIONS};
    for (int n = 0; n < count; n++) begin
      int pick = $urandom_range(7, 0);
      logic [31:0] result;
      logic [31:0] bound;
      if (pick == 6) begin
        expect_reg(ADDR_ID | 16'($urandom_range(3, 0)), '1, ID_VALUE, "ID during traffic");
      end else if (pick == 7) begin
        expect_reg(ADDR_STATUS, 32'hfffffff0, 0, "STATUS upper bits");
      end else begin
        reg_read(addresses[pick], result);
        case (pick)
          0: bound = setups_accepted;
          1: bound = records_accepted;
          2: bound = model.partial_pixels;
          3: bound = model.full_pixels;
          4: bound = model.updates_applied;
          default: bound = evictions_seen;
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
    check_counters("flush");
  endtask

  task automatic run_registers();
    logic [31:0] result;

    // reset values, with the first STATUS read inside the initialization walk
    expect_reg(ADDR_STATUS, 32'hfffffffe, 32'h0, "STATUS during initialization");
    expect_reg(ADDR_ID, '1, ID_VALUE, "ID");
    expect_reg(ADDR_CONTROL, '1, 32'h1, "CONTROL reset value");
    expect_reg(ADDR_TRIANGLES, '1, 0, "TRIANGLES reset value");
    expect_reg(ADDR_RECORDS, '1, 0, "RECORDS reset value");
    expect_reg(ADDR_PARTIAL, '1, 0, "PARTIAL_PIXELS reset value");
    expect_reg(ADDR_FULL, '1, 0, "FULL_PIXELS reset value");
    expect_reg(ADDR_UPDATES, '1, 0, "UPDATES reset value");
    expect_reg(ADDR_EVICTIONS, '1, 0, "EVICTIONS reset value");
    wait_status(32'hf, 32'h3, 40, "idle and initialized after reset");

    // byte offsets, read-only registers and unmapped addresses
    expect_reg(ADDR_ID | 16'h3, '1, ID_VALUE, "ID at offset 3");
    expect_reg(ADDR_CONTROL | 16'h2, '1, 32'h1, "CONTROL at offset 2");
    reg_write(ADDR_ID, 32'h0);
    expect_reg(ADDR_ID, '1, ID_VALUE, "ID after a write");
    for (int k = 0; k < 6; k++) begin
      logic [15:0] unmapped[6] = '{16'h000C, 16'h0028, 16'h002C, 16'h0100, 16'h8000, 16'hFFFC};
      reg_write(unmapped[k], 32'hffffffff);
      expect_reg(unmapped[k], '1, 32'h0, "unmapped address");
    end
    expect_reg(ADDR_CONTROL, '1, 32'h1, "CONTROL after writes to unmapped addresses");
    expect_reg(ADDR_STATUS, 32'hffffffff, 32'h3, "STATUS after writes to unmapped addresses");

    // traffic, then counters against the model and writes to them ignored
    stream.random_triangles(60, 16, 10, 0);
    traffic_on = 1;
    drain(50000, "register traffic");
    check_counters("after traffic");
    reg_write(ADDR_RECORDS, 32'h0);
    reg_write(ADDR_UPDATES, 32'h12345678);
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
      "directed": run_directed();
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
