`timescale 1ns / 1ps

module top_rate_tb;

  import dbg_pkg::*;
  import dbg_tb_pkg::*;

  localparam int CORNER_COLUMNS = 25;
  localparam int CORNER_ROWS = 20;
  localparam int EDGE_TRIANGLES = 600;
  localparam int DRAIN_CYCLES = 30000;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam real REG_PERIOD_NS = 10.0;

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

  // bench state

  string traffic = "corners";
  real period_ns = 0.7407;
  int seed = 1;
  int errors = 0;
  int cycle = 0;
  bit traffic_on = 0;

  dbg_top_model_pkg::dbg_top_model model = new();
  triangle_t setups[$];
  record_t records[$];
  bit holding_setup = 0;
  bit holding_cov = 0;
  triangle_t setup_now;
  record_t cov_now;

  int records_accepted = 0;
  int partial_accepted = 0;
  int evictions_seen = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL (too many errors)");
      $finish;
    end
  endfunction

  // traffic

  function automatic int jitter();
    return $urandom_range(20, 0) - 10;
  endfunction

  function automatic real depth();
    return real'($urandom_range(900, 50)) / 1000.0;
  endfunction

  // A triangle 3.8 pixels wide and 1 pixel high around the point (x, y), in 1/256 pixel. Its long
  // side lies 0.1 pixel on one side of the point's row or column line and its apex 0.9 pixel on the
  // other, so it touches two rows (or columns) of four pixels each and covers none.
  function automatic triangle_t sliver(int x, int y, bit flip, bit vertical);
    int side = flip ? 26 : -26;
    int apex = flip ? -230 : 230;
    int dx = jitter();
    int dy = jitter();
    if (vertical)
      return make_triangle(x + side + dx, y - 486 + dy, depth(), x + side + dx, y + 486 + dy, depth(),
                           x + apex + dx, y + dy, depth());
    return make_triangle(x - 486 + dx, y + side + dy, depth(), x + 486 + dx, y + side + dy, depth(),
                         x + dx, y + apex + dy, depth());
  endfunction

  function automatic void add_triangle(triangle_t t, int want_records, int want_partials);
    record_t list[$];
    triangle_records(t, list);
    if (list.size() != want_records)
      fail($sformatf("%s triangle gives %0d records, %0d intended\n  %s", traffic, list.size(), want_records,
                     triangle_text(t)));
    foreach (list[k])
      if (count_bits(list[k].partial) != want_partials || list[k].full != '0)
        fail($sformatf("%s triangle gives a record of %0d partial and %0d full pixels, %0d partial intended\n  %s",
                       traffic, count_bits(list[k].partial), count_bits(list[k].full), want_partials,
                       triangle_text(t)));
    setups.push_back(t);
    foreach (list[k])
      records.push_back(list[k]);
  endfunction

  // one triangle on each screen-tile corner of a grid: four records of two partial pixels
  function automatic void corner_mesh();
    for (int row = 0; row < CORNER_ROWS; row++)
      for (int column = 0; column < CORNER_COLUMNS; column++)
        add_triangle(sliver(2048 * (100 + column), 2048 * (60 + row), (row + column) % 2 == 1, 0), 4, 2);
  endfunction

  // triangles across the middle of screen-tile edges, vertical and horizontal in turn: two records
  // of four partial pixels
  function automatic void edge_strip();
    for (int n = 0; n < EDGE_TRIANGLES; n++) begin
      int tx = 100 + n % 30;
      int ty = 60 + n / 30;
      if (n % 2 == 0)
        add_triangle(sliver(2048 * tx, 2048 * ty + 1024, n % 4 == 0, 1), 2, 4);
      else
        add_triangle(sliver(2048 * tx + 1024, 2048 * ty, n % 4 == 1, 0), 2, 4);
    end
  endfunction

  function automatic void add_flush();
    record_t r = '0;
    r.flush = 1'b1;
    records.push_back(r);
  endfunction

  // drivers: inputs change and outputs are read on the falling edge

  function automatic void drive_setup();
    if (!holding_setup) begin
      rast_setup_valid = 1'b0;
      rast_setup_packet = {16{$urandom}};
      if (!traffic_on || setups.size() == 0)
        return;
      setup_now = setups.pop_front();
      holding_setup = 1;
    end
    rast_setup_valid = 1'b1;
    rast_setup_packet = packet_of(setup_now);
    if (rast_setup_ready === 1'b1) begin
      holding_setup = 0;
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
      if (!traffic_on || records.size() == 0)
        return;
      cov_now = records.pop_front();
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
      if (!cov_now.flush)
        partial_accepted += count_bits(cov_now.partial);
      model.push_record(cov_now.x, cov_now.y, cov_now.full, cov_now.partial, cov_now.flush, cov_now.last);
    end
  endfunction

  function automatic void check_depth();
    string message;
    if ($isunknown(depth_valid)) begin
      fail("depth_valid unknown");
      return;
    end
    if (!depth_valid)
      return;
    evictions_seen++;
    if (!model.check_eviction(depth_x, depth_y, depth_zmin, depth_zmax, message))
      fail(message);
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (traffic_on) begin
      if ($isunknown({rast_setup_ready, rast_cov_ready}))
        fail("ready output unknown");
      check_depth();
    end
    drive_setup();
    drive_coverage();
  end

  // run

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit drained();
    return setups.size() == 0 && records.size() == 0 && !holding_setup && !holding_cov &&
           model.evictions_waiting() == 0 && !model.waiting();
  endfunction

  // The window runs from a fifth to nine tenths of the records, as in the workload run, so that
  // neither the start nor the drain is counted.
  task automatic measure();
    int total = records.size();
    int window_start;
    int window_end;
    int records_start;
    int partial_start;
    int waited = 0;
    traffic_on = 1;
    while (records_accepted < total / 5)
      wait_cycles(1);
    window_start = cycle;
    records_start = records_accepted;
    partial_start = partial_accepted;
    while (records_accepted < total * 9 / 10)
      wait_cycles(1);
    window_end = cycle;
    $display("%s: %0d triangles, %0d records; window cycles %0d to %0d, %0d records, %0d partial pixels", traffic,
             model.triangles, total, window_start, window_end, records_accepted - records_start,
             partial_accepted - partial_start);
    $display("FIGURE %s_partial_pixels_per_kcycle %0d", traffic,
             (partial_accepted - partial_start) * 1000 / (window_end - window_start));
    $display("FIGURE %s_records_per_kcycle %0d", traffic,
             (records_accepted - records_start) * 1000 / (window_end - window_start));

    add_flush();
    while (!drained() && waited < DRAIN_CYCLES) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(100);
    if (!drained())
      fail($sformatf("not drained after %0d cycles: %0d packets and %0d records unsent, %0d evictions expected",
                     DRAIN_CYCLES, setups.size(), records.size(), model.evictions_waiting()));
    if (model.valid_entries() != 0)
      fail($sformatf("%0d model entries left after the final flush", model.valid_entries()));
    $display("%s: %0d evictions checked against the model", traffic, evictions_seen);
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

  initial begin : main
    void'($value$plusargs("traffic=%s", traffic));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    case (traffic)
      "corners": corner_mesh();
      "edges": edge_strip();
      default: fail($sformatf("no traffic named %s", traffic));
    endcase

    // both resets for four clk_reg cycles, then the initialization walk
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    wait_cycles(int'(4.0 * REG_PERIOD_NS / period_ns) + 2);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    while (rast_cov_ready !== 1'b1 && cycle < 20 * BANK_ENTRIES)
      wait_cycles(1);
    if (rast_cov_ready !== 1'b1)
      fail("rast_cov_ready never rises after reset");

    if (errors == 0)
      measure();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
