`timescale 1ns / 1ps

module tile_reuse_tb;

  import dbg_pkg::*;
  import dbg_tb_pkg::*;

  localparam int JOBS = 160;
  localparam int WATCHDOG_CYCLES = 20000;

  typedef struct {
    int job;
    bit token;
    bit end_marker;
    int tx;
    int ty;
    int px;
    int py;
    bit full;
    int lane;
    bit last;
  } item_t;

  typedef struct {
    int job;
    int item;
    int lane;
    bit last;
    logic [UNORM_BITS-1:0] zmin;
    logic [UNORM_BITS-1:0] zmax;
  } expected_t;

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
  int cycle = 0;
  bit running = 0;

  // jobs, one triangle each, indexed by number
  logic [PACKET_BITS-1:0] packets[JOBS];
  triangle_t triangles[JOBS];
  int entries[JOBS];
  int ready_cycles[JOBS];
  int answer_cycles[JOBS];
  int last_result_cycles[JOBS];
  bit late_ends[JOBS];
  item_t items[$];

  // broadcast state
  int next_broadcast = 0;
  int beat_job = -1;
  int beat_entry = 0;
  int answer_entry = -1;
  int answer_due = -1;
  int answered = 0;
  int late_answered = 0;

  // pixel state
  int next_item = 0;
  int outstanding = 0;
  int markers_sent = 0;
  int markers_released = 0;
  expected_t expected[$];
  int release_jobs[$];
  int results_seen = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // stimulus

  // The latest slot in which the pixel has a crossing: pair p = 4 i + side is taken in slot p / N.
  function automatic int latest_crossing_slot(triangle_t t, int x, int y);
    longint xs = 256 * longint'(x);
    longint ys = 256 * longint'(y);
    int corner_a[4] = '{0, 2, 0, 1};
    int corner_b[4] = '{1, 3, 2, 3};
    int latest = -1;
    for (int i = 0; i < 3; i++)
      for (int side = 0; side < 4; side++) begin
        longint ea = edge_at(t, i, xs + 256 * (corner_a[side] % 2), ys + 256 * (corner_a[side] / 2));
        longint eb = edge_at(t, i, xs + 256 * (corner_b[side] % 2), ys + 256 * (corner_b[side] / 2));
        if ((ea < 0) != (eb < 0))
          latest = (4 * i + side) / CROSS_EVALUATORS;
      end
    return latest;
  endfunction

  function automatic item_t pixel_item(int job, int tx, int ty, int k, bit full, int lane);
    item_t item;
    item.job = job;
    item.token = 0;
    item.end_marker = 0;
    item.tx = tx;
    item.ty = ty;
    item.px = k % 8;
    item.py = k / 8;
    item.full = full;
    item.lane = lane;
    item.last = 0;
    return item;
  endfunction

  function automatic item_t token_item(int job);
    item_t item = pixel_item(job, 0, 0, 0, 0, 0);
    item.token = 1;
    item.end_marker = 1;
    return item;
  endfunction

  // A triangle of a few pixels inside one screen tile. Most jobs end on the partial pixel whose
  // crossings reach the latest slot, either as its marker or followed by an end-marker token.
  // Some end on a token alone or on a full pixel.
  function automatic void build_job(int job);
    int tx = 12 + job % 16;
    int ty = 30 + job / 16;
    int base_x = 8 * tx * 256;
    int base_y = 8 * ty * 256;
    int kind = $urandom_range(9, 0);
    triangle_t t;
    logic [63:0] full;
    logic [63:0] partial;
    int late_pixel;
    int late_slot;
    int full_marker = -1;
    int lane = $urandom_range(LANES - 1, 0);
    int first_partials[$];
    int first_fulls[$];
    int count;

    do begin
      t = make_triangle(base_x + $urandom_range(1900, 100), base_y + $urandom_range(1900, 100),
                        real'($urandom_range(1000, 0)) / 1000.0,
                        base_x + $urandom_range(1900, 100), base_y + $urandom_range(1900, 100),
                        real'($urandom_range(1000, 0)) / 1000.0,
                        base_x + $urandom_range(1900, 100), base_y + $urandom_range(1900, 100),
                        real'($urandom_range(1000, 0)) / 1000.0);
      tile_masks(t, tx, ty, full, partial);
      late_pixel = -1;
      late_slot = -1;
      for (int k = 0; k < 64; k++)
        if (partial[k] && latest_crossing_slot(t, 8 * tx + k % 8, 8 * ty + k / 8) > late_slot) begin
          late_slot = latest_crossing_slot(t, 8 * tx + k % 8, 8 * ty + k / 8);
          late_pixel = k;
        end
    end while (area2(t) == 0 || count_bits(partial) < 3 || late_slot < PARTIAL_CYCLES / 2);
    triangles[job] = t;
    packets[job] = packet_of(t);
    for (int k = 0; k < 64; k++)
      if (full[k])
        full_marker = k;

    // token alone
    if (kind == 0) begin
      items.push_back(token_item(job));
      late_ends[job] = 0;
      return;
    end

    // an earlier record of up to three pixels, partial before full as dealt
    count = $urandom_range(3, 0);
    for (int k = 0; k < 64 && count > 0; k++)
      if ((partial[k] && k != late_pixel) || (full[k] && !(kind == 1 && k == full_marker)))
        if ($urandom_range(2, 0) == 0) begin
          if (partial[k])
            first_partials.push_back(k);
          else
            first_fulls.push_back(k);
          count--;
        end
    foreach (first_partials[j])
      items.push_back(pixel_item(job, tx, ty, first_partials[j], 0, lane));
    foreach (first_fulls[j])
      items.push_back(pixel_item(job, tx, ty, first_fulls[j], 1, lane));
    if (first_partials.size() + first_fulls.size() != 0)
      items[items.size() - 1].last = 1;
    lane = (lane + 1) % LANES;

    // full pixel as the end marker
    if (kind == 1 && full_marker >= 0) begin
      items.push_back(pixel_item(job, tx, ty, full_marker, 1, lane));
      items[items.size() - 1].last = 1;
      items[items.size() - 1].end_marker = 1;
      late_ends[job] = 0;
      return;
    end

    // the late partial pixel closes its record; the marker rides on it or on a token after it
    items.push_back(pixel_item(job, tx, ty, late_pixel, 0, lane));
    items[items.size() - 1].last = 1;
    if (kind <= 3)
      items.push_back(token_item(job));
    else
      items[items.size() - 1].end_marker = 1;
    late_ends[job] = 1;
  endfunction

  // drivers: inputs change on the falling edge, where outputs are also read

  function automatic void idle_inputs();
    bcast_valid = 1'b0;
    bcast_entry = ENTRY_BITS'($urandom);
    bcast_beat = 1'($urandom);
    bcast_data = {8{$urandom}};
    pix_valid = 1'b0;
    pix_token = 1'($urandom);
    pix_end = 1'($urandom);
    pix_entry = ENTRY_BITS'($urandom);
    pix_tx = TILE_COORD_BITS'($urandom);
    pix_ty = TILE_COORD_BITS'($urandom);
    pix_px = 3'($urandom);
    pix_py = 3'($urandom);
    pix_full = 1'($urandom);
    pix_lane = LANE_BITS'($urandom);
    pix_last = 1'($urandom);
  endfunction

  function automatic void sample_outputs();
    if ($isunknown({credit, release_valid, res_valid})) begin
      fail("credit, release_valid or res_valid unknown");
      return;
    end
    if (credit) begin
      if (outstanding == 0)
        fail("credit with no record outstanding");
      else
        outstanding--;
    end
    if (res_valid) begin
      results_seen++;
      if (expected.size() == 0) begin
        fail("result with no pixel outstanding");
      end else begin
        expected_t want = expected.pop_front();
        if (res_zmin !== want.zmin || res_zmax !== want.zmax || res_lane !== LANE_BITS'(want.lane) ||
            res_last !== want.last)
          fail($sformatf("job %0d item %0d: zmin %0d zmax %0d lane %0d last %b, model zmin %0d zmax %0d lane %0d last %b\n  %s",
                         want.job, want.item, res_zmin, res_zmax, res_lane, res_last, want.zmin, want.zmax,
                         want.lane, want.last, triangle_text(triangles[want.job])));
        last_result_cycles[want.job] = cycle;
      end
    end
    if (release_valid) begin
      if (release_jobs.size() == 0) begin
        fail($sformatf("release of entry %0d with no end marker outstanding", release_entry));
      end else begin
        int job = release_jobs.pop_front();
        if (release_entry !== ENTRY_BITS'(entries[job]))
          fail($sformatf("job %0d: release of entry %0d, its entry is %0d", job, release_entry, entries[job]));
        markers_released++;
        if (answer_due >= 0)
          fail("two releases within two cycles, so one cannot be answered in the next cycle");
        answer_entry = entries[job];
        answer_due = cycle + 1;
        answer_cycles[job] = cycle + 1;
      end
    end
  endfunction

  // A released entry is written again from the next cycle on. Past the last job the entry takes a
  // spare packet that no pixel names.
  function automatic void drive_broadcast();
    if (beat_job != -1) begin
      bcast_valid = 1'b1;
      bcast_beat = 1'b1;
      bcast_entry = ENTRY_BITS'(beat_entry);
      if (beat_job >= 0) begin
        bcast_data = packets[beat_job][PACKET_BITS-1:PACKET_BITS/2];
        ready_cycles[beat_job] = cycle;
      end
      beat_job = -1;
      return;
    end
    if (answer_due == cycle) begin
      bcast_valid = 1'b1;
      bcast_beat = 1'b0;
      bcast_entry = ENTRY_BITS'(answer_entry);
      beat_entry = answer_entry;
      if (next_broadcast < JOBS) begin
        entries[next_broadcast] = answer_entry;
        bcast_data = packets[next_broadcast][PACKET_BITS/2-1:0];
        beat_job = next_broadcast;
        next_broadcast++;
      end else begin
        beat_job = -2;
      end
      answered++;
      answer_due = -1;
      return;
    end
    if (next_broadcast < PACKET_ENTRIES && next_broadcast < JOBS) begin
      entries[next_broadcast] = next_broadcast;
      bcast_valid = 1'b1;
      bcast_beat = 1'b0;
      bcast_entry = ENTRY_BITS'(next_broadcast);
      beat_entry = next_broadcast;
      bcast_data = packets[next_broadcast][PACKET_BITS/2-1:0];
      beat_job = next_broadcast;
      next_broadcast++;
    end
  endfunction

  // Pixels wait until every entry holds a packet. An end marker waits until the one before it has
  // been released, so that releases come at least two cycles apart and each can be answered in the
  // next cycle.
  function automatic void drive_pixel();
    item_t item;
    if (next_item >= items.size() || outstanding >= TILE_QUEUE_DEPTH || next_broadcast < PACKET_ENTRIES)
      return;
    item = items[next_item];
    if (item.job >= next_broadcast || ready_cycles[item.job] < 0 || ready_cycles[item.job] >= cycle)
      return;
    if (item.end_marker && markers_released != markers_sent)
      return;
    pix_valid = 1'b1;
    pix_token = item.token;
    pix_end = item.end_marker;
    pix_entry = ENTRY_BITS'(entries[item.job]);
    if (!item.token) begin
      dbg_model_pkg::dbg_range_t bounds;
      expected_t want;
      pix_tx = TILE_COORD_BITS'(item.tx);
      pix_ty = TILE_COORD_BITS'(item.ty);
      pix_px = 3'(item.px);
      pix_py = 3'(item.py);
      pix_full = item.full;
      pix_lane = LANE_BITS'(item.lane);
      pix_last = item.last;
      bounds = dbg_model_pkg::pixel_bounds(packets[item.job], TILE_COORD_BITS'(item.tx), TILE_COORD_BITS'(item.ty),
                                           3'(item.px), 3'(item.py), item.full);
      want.job = item.job;
      want.item = next_item;
      want.lane = item.lane;
      want.last = item.last;
      want.zmin = bounds.zmin;
      want.zmax = bounds.zmax;
      expected.push_back(want);
    end
    if (item.end_marker) begin
      markers_sent++;
      release_jobs.push_back(item.job);
    end
    outstanding++;
    next_item++;
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (running) begin
      sample_outputs();
      idle_inputs();
      drive_broadcast();
      drive_pixel();
    end
  end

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
    automatic int waited = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int job = 0; job < JOBS; job++) begin
      ready_cycles[job] = -1;
      answer_cycles[job] = -1;
      last_result_cycles[job] = -1;
      build_job(job);
    end

    core_rst = 1'b1;
    repeat (8) @(negedge clk);
    core_rst = 1'b0;
    repeat (4) @(negedge clk);
    running = 1;

    while ((next_item < items.size() || expected.size() != 0 || release_jobs.size() != 0 || outstanding != 0 ||
            beat_job != -1 || answer_due >= 0) && waited < WATCHDOG_CYCLES / 2) begin
      @(negedge clk);
      waited++;
    end
    repeat (40) @(negedge clk);

    if (next_item != items.size() || expected.size() != 0 || release_jobs.size() != 0 || outstanding != 0)
      fail($sformatf("not drained: %0d of %0d records sent, %0d results, %0d releases and %0d credits outstanding",
                     next_item, items.size(), expected.size(), release_jobs.size(), outstanding));

    // the case holds only if each late job's last result left after its entry was written again
    for (int job = 0; job < JOBS; job++)
      if (late_ends[job]) begin
        if (answer_cycles[job] < 0)
          fail($sformatf("job %0d: release never answered", job));
        else if (last_result_cycles[job] <= answer_cycles[job] + 2)
          fail($sformatf("job %0d: last result in cycle %0d, before the new packet was written (answer in cycle %0d)",
                         job, last_result_cycles[job], answer_cycles[job]));
        else
          late_answered++;
      end

    $display("reuse: %0d jobs, %0d records, %0d results, %0d releases answered in the next cycle, %0d of them under a late partial pixel",
             JOBS, items.size(), results_seen, answered, late_answered);
    if (answered != markers_released || late_answered == 0)
      fail("not every release was answered in the next cycle");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
