`timescale 1ns / 1ps

module tile_latency_tb;

  import dbg_pkg::*;
  import dbg_tb_pkg::*;

  localparam int TILE_FULL_CYCLES = 13;
  localparam int TILE_PARTIAL_CYCLES = 18;
  localparam int TRIALS = 8;
  localparam int SETTLE_CYCLES = 60;
  localparam int WATCHDOG_CYCLES = 20000;

  typedef struct {
    int edge_number;
    logic [LANE_BITS-1:0] lane;
    logic last;
    logic [UNORM_BITS-1:0] zmin;
    logic [UNORM_BITS-1:0] zmax;
  } result_t;

  // ports

  logic clk = 1'b0;
  logic core_rst = 1'b1;
  logic bcast_valid = 1'b0;
  logic [ENTRY_BITS-1:0] bcast_entry = '0;
  logic bcast_beat = 1'b0;
  logic [PACKET_BITS/2-1:0] bcast_data = '0;
  logic pix_valid = 1'b0;
  logic pix_token = 1'b0;
  logic pix_end = 1'b0;
  logic [ENTRY_BITS-1:0] pix_entry = '0;
  logic [TILE_COORD_BITS-1:0] pix_tx = '0;
  logic [TILE_COORD_BITS-1:0] pix_ty = '0;
  logic [2:0] pix_px = '0;
  logic [2:0] pix_py = '0;
  logic pix_full = 1'b0;
  logic [LANE_BITS-1:0] pix_lane = '0;
  logic pix_last = 1'b0;
  logic credit;
  logic release_valid;
  logic [ENTRY_BITS-1:0] release_entry;
  logic res_valid;
  logic [LANE_BITS-1:0] res_lane;
  logic res_last;
  logic [UNORM_BITS-1:0] res_zmin;
  logic [UNORM_BITS-1:0] res_zmax;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  dbg_tile dut (
    .clk           (clk),
    .core_rst      (core_rst),
    .bcast_valid   (bcast_valid),
    .bcast_entry   (bcast_entry),
    .bcast_beat    (bcast_beat),
    .bcast_data    (bcast_data),
    .pix_valid     (pix_valid),
    .pix_token     (pix_token),
    .pix_end       (pix_end),
    .pix_entry     (pix_entry),
    .pix_tx        (pix_tx),
    .pix_ty        (pix_ty),
    .pix_px        (pix_px),
    .pix_py        (pix_py),
    .pix_full      (pix_full),
    .pix_lane      (pix_lane),
    .pix_last      (pix_last),
    .credit        (credit),
    .release_valid (release_valid),
    .release_entry (release_entry),
    .res_valid     (res_valid),
    .res_lane      (res_lane),
    .res_last      (res_last),
    .res_zmin      (res_zmin),
    .res_zmax      (res_zmax),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  real period_ns = 0.7407;
  int seed = 1;
  int errors = 0;
  int edge_count = 0;

  int pixel_edges[$];
  result_t results[$];
  int credits = 0;
  int releases[$];

  int full_worst = -1;
  int partial_worst = -1;
  int full_trials = 0;
  int partial_trials = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR at edge %0d: %s", edge_count, message);
  endfunction

  // Inputs change on the falling edge. Outputs are read on the rising edge, before the tile's
  // registers take their new values, so an event logged at edge E was present in cycle E - 1.
  always @(posedge clk) begin
    edge_count++;
    if (!core_rst) begin
      if ($isunknown({credit, release_valid, res_valid}))
        fail("credit, release_valid or res_valid unknown");
      if (pix_valid)
        pixel_edges.push_back(edge_count);
      if (res_valid === 1'b1)
        results.push_back('{edge_count, res_lane, res_last, res_zmin, res_zmax});
      if (credit === 1'b1)
        credits++;
      if (release_valid === 1'b1)
        releases.push_back(int'(release_entry));
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic broadcast(int entry, logic [PACKET_BITS-1:0] packet);
    @(negedge clk);
    bcast_valid = 1'b1;
    bcast_entry = ENTRY_BITS'(entry);
    bcast_beat = 1'b0;
    bcast_data = packet[PACKET_BITS/2-1:0];
    @(negedge clk);
    bcast_beat = 1'b1;
    bcast_data = packet[PACKET_BITS-1:PACKET_BITS/2];
    @(negedge clk);
    bcast_valid = 1'b0;
    bcast_data = {8{$urandom}};
  endtask

  task automatic send_pixel(int entry, int tx, int ty, int k, bit full, int lane);
    @(negedge clk);
    pix_valid = 1'b1;
    pix_token = 1'b0;
    pix_end = 1'b1;
    pix_entry = ENTRY_BITS'(entry);
    pix_tx = TILE_COORD_BITS'(tx);
    pix_ty = TILE_COORD_BITS'(ty);
    pix_px = 3'(k % 8);
    pix_py = 3'(k / 8);
    pix_full = full;
    pix_lane = LANE_BITS'(lane);
    pix_last = 1'b1;
    @(negedge clk);
    pix_valid = 1'b0;
    pix_tx = TILE_COORD_BITS'($urandom);
    pix_ty = TILE_COORD_BITS'($urandom);
    pix_lane = LANE_BITS'($urandom);
  endtask

  // A triangle with a shallow top edge through row 2 of the screen tile and its left edge across
  // the lower rows, so that the tile holds both partial and full pixels.
  function automatic triangle_t band_triangle(int tx, int ty, real d0, real d1, real d2);
    int x0 = 8 * tx * 256 - 512;
    int y0 = (8 * ty + 2) * 256 + 77;
    return make_triangle(x0, y0, d0, x0 + 80 * 256, y0 + 40, d1, x0 + 26 * 256, y0 + 16 * 256, d2);
  endfunction

  function automatic int pick_pixel(logic [63:0] mask, int skip);
    for (int k = 0; k < 64; k++)
      if (mask[k]) begin
        if (skip == 0)
          return k;
        skip--;
      end
    return -1;
  endfunction

  // one pixel alone in the tile: broadcast, then the pixel, then its result and the entry's release
  task automatic trial(int number, bit full);
    int tx = 30 + 3 * number;
    int ty = 50 + number;
    int entry = number % PACKET_ENTRIES;
    int lane = (5 * number + 3) % LANES;
    real d0 = 0.05 + 0.1 * real'(number % 8);
    triangle_t t = band_triangle(tx, ty, d0, 1.0 - d0, 0.5 + 0.2 * real'($urandom_range(100, 0)) / 100.0);
    logic [PACKET_BITS-1:0] packet = packet_of(t);
    logic [63:0] full_mask;
    logic [63:0] partial_mask;
    int k;
    int expected_cycles = full ? TILE_FULL_CYCLES : TILE_PARTIAL_CYCLES;
    int through;
    dbg_model_pkg::dbg_range_t bounds;
    result_t result;

    tile_masks(t, tx, ty, full_mask, partial_mask);
    k = pick_pixel(full ? full_mask : partial_mask, $urandom_range(3, 0));
    if (k < 0) begin
      fail($sformatf("trial %0d: screen tile (%0d,%0d) has no %s pixel", number, tx, ty, full ? "full" : "partial"));
      return;
    end
    bounds = dbg_model_pkg::pixel_bounds(packet, TILE_COORD_BITS'(tx), TILE_COORD_BITS'(ty), 3'(k % 8), 3'(k / 8),
                                         full);

    broadcast(entry, packet);
    wait_cycles(10);
    pixel_edges.delete();
    results.delete();
    releases.delete();
    credits = 0;
    send_pixel(entry, tx, ty, k, full, lane);
    wait_cycles(SETTLE_CYCLES);

    if (pixel_edges.size() != 1 || results.size() != 1) begin
      fail($sformatf("trial %0d: %0d pixels sent and %0d results seen, one of each expected", number,
                     pixel_edges.size(), results.size()));
      return;
    end
    result = results[0];
    through = result.edge_number - 1 - pixel_edges[0];
    $display("trial %0d: %s pixel %0d of screen tile (%0d,%0d), %0d cycles from the input register to the result",
             number, full ? "full" : "partial", k, tx, ty, through);
    if (through != expected_cycles)
      fail($sformatf("trial %0d: %s pixel takes %0d cycles through the tile, the specification gives %0d", number,
                     full ? "full" : "partial", through, expected_cycles));
    if (result.lane !== LANE_BITS'(lane) || result.last !== 1'b1)
      fail($sformatf("trial %0d: result lane %0d last %b, sent lane %0d last 1", number, result.lane, result.last, lane));
    if (result.zmin !== bounds.zmin || result.zmax !== bounds.zmax)
      fail($sformatf("trial %0d: result zmin %0d zmax %0d, model zmin %0d zmax %0d", number, result.zmin, result.zmax,
                     bounds.zmin, bounds.zmax));
    if (credits != 1)
      fail($sformatf("trial %0d: %0d credits for one record", number, credits));
    if (releases.size() != 1 || releases[0] != entry)
      fail($sformatf("trial %0d: %0d releases, expected one of entry %0d", number, releases.size(), entry));

    if (full) begin
      full_trials++;
      if (through > full_worst)
        full_worst = through;
    end else begin
      partial_trials++;
      if (through > partial_worst)
        partial_worst = through;
    end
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

  initial begin : main
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    core_rst = 1'b1;
    wait_cycles(8);
    core_rst = 1'b0;
    wait_cycles(8);

    for (int number = 0; number < 2 * TRIALS; number++)
      trial(number, number % 2 == 0);

    if (full_trials == 0 || partial_trials == 0)
      fail("no full or no partial pixel was measured");
    $display("FIGURE tile_full_cycles %0d", full_worst);
    $display("FIGURE tile_partial_cycles %0d", partial_worst);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
