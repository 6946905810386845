`timescale 1ns / 1ps

module dbg_tile_tb;

  import dbg_pkg::*;
  import dbg_tb_pkg::*;
  import dbg_model_pkg::*;

  typedef struct packed {
    logic token;
    logic end_marker;
    logic [TILE_COORD_BITS-1:0] tx;
    logic [TILE_COORD_BITS-1:0] ty;
    logic [2:0] px;
    logic [2:0] py;
    logic full;
    logic [LANE_BITS-1:0] lane;
    logic last;
  } item_t;

  typedef struct packed {
    logic [31:0] job;
    item_t item;
    logic [UNORM_BITS-1:0] zmin;
    logic [UNORM_BITS-1:0] zmax;
    limits_t limits;
  } expected_t;

  class job_c;
    int number;
    triangle_t triangle;
    logic [PACKET_BITS-1:0] packet;
    item_t items[$];
    int entry;
    int ready_cycle;
  endclass

  // stimulus in the order a top would send it
  class job_builder_c;
    job_c jobs[$];
    triangle_t triangles[$];
    int lane_counter = 0;

    function item_t pixel_item(int x, int y, bit full);
      item_t item;
      item.token = 0;
      item.end_marker = 0;
      item.tx = TILE_COORD_BITS'(x / 8);
      item.ty = TILE_COORD_BITS'(y / 8);
      item.px = 3'(x % 8);
      item.py = 3'(y % 8);
      item.full = full;
      item.lane = '0;
      item.last = 0;
      return item;
    endfunction

    function item_t token_item();
      item_t item = '0;
      item.token = 1;
      item.end_marker = 1;
      return item;
    endfunction

    // Pixels of one record in the dealer's order, partial first, with lane and last filled in.
    function void add_record(job_c job, item_t pixels[$]);
      item_t partial[$];
      item_t full[$];
      foreach (pixels[k])
        if (pixels[k].full)
          full.push_back(pixels[k]);
        else
          partial.push_back(pixels[k]);
      if (partial.size() + full.size() == 0)
        return;
      foreach (partial[k]) begin
        partial[k].lane = LANE_BITS'(lane_counter);
        job.items.push_back(partial[k]);
      end
      foreach (full[k]) begin
        full[k].lane = LANE_BITS'(lane_counter);
        job.items.push_back(full[k]);
      end
      job.items[job.items.size() - 1].last = 1;
      lane_counter++;
    endfunction

    // The end marker rides on the last pixel when the last record gave this tile one, else on a token.
    function void close_job(job_c job, bit marker_on_pixel);
      if (marker_on_pixel && job.items.size() != 0)
        job.items[job.items.size() - 1].end_marker = 1;
      else
        job.items.push_back(token_item());
      jobs.push_back(job);
    endfunction

    function job_c new_job(triangle_t t);
      job_c job = new();
      job.number = triangles.size();
      job.triangle = t;
      job.packet = packet_of(t);
      triangles.push_back(t);
      return job;
    endfunction

    // every pixel that the closed triangle touches in a window, plus misses sent as partial
    function void window_job(triangle_t t, int x0, int y0, int width, int height, int miss_percent,
                                       int keep_percent);
      job_c job = new_job(t);
      item_t record[$];
      int record_x = x0 / 8;
      int record_y = y0 / 8;
      for (int y = y0; y < y0 + height; y++)
        for (int x = x0; x < x0 + width; x++) begin
          int kind = pixel_class(t, x, y);
          if (x / 8 != record_x || y / 8 != record_y) begin
            add_record(job, record);
            record.delete();
            record_x = x / 8;
            record_y = y / 8;
          end
          if ($urandom_range(99, 0) >= keep_percent)
            continue;
          if (kind == 0 && $urandom_range(99, 0) >= miss_percent)
            continue;
          record.push_back(pixel_item(x, y, kind == 2));
        end
      add_record(job, record);
      close_job(job, $urandom_range(1, 0) == 1);
    endfunction

    // every pixel of a window, missed ones as partial, with a new record wherever the screen tile changes
    function void exact_job(triangle_t t, int x0, int y0, int width, int height);
      job_c job = new_job(t);
      item_t record[$];
      int record_x = x0 / 8;
      int record_y = y0 / 8;
      for (int y = y0; y < y0 + height; y++)
        for (int x = x0; x < x0 + width; x++) begin
          if (x / 8 != record_x || y / 8 != record_y) begin
            add_record(job, record);
            record.delete();
            record_x = x / 8;
            record_y = y / 8;
          end
          record.push_back(pixel_item(x, y, pixel_class(t, x, y) == 2));
        end
      add_record(job, record);
      close_job(job, 1);
    endfunction

    // triangles

    function int random_coordinate(int low, int high);
      return $urandom_range(high, low);
    endfunction

    function real random_depth();
      case ($urandom_range(9, 0))
        0: return 0.0;
        1: return 1.0;
        2: return -0.25 + real'($urandom_range(1000, 0)) / 2000.0;
        3: return 0.75 + real'($urandom_range(1000, 0)) / 2000.0;
        default: return real'($urandom_range(1000000, 0)) / 1000000.0;
      endcase
    endfunction

    function triangle_t random_triangle(int centre_x, int centre_y, int size);
      triangle_t t;
      do
        t = make_triangle(centre_x + random_coordinate(-size, size), centre_y + random_coordinate(-size, size),
                          random_depth(),
                          centre_x + random_coordinate(-size, size), centre_y + random_coordinate(-size, size),
                          random_depth(),
                          centre_x + random_coordinate(-size, size), centre_y + random_coordinate(-size, size),
                          random_depth());
      while (area2(t) == 0);
      if ($urandom_range(7, 0) == 0) begin
        t.gx = GRAD_BITS'($urandom_range(1, 0) ? 36'sh7ffffffff : 36'sh800000000) >>> $urandom_range(8, 0);
        t.gy = GRAD_BITS'({$urandom, $urandom});
        t.z0 = Z0_BITS'($urandom);
      end
      return t;
    endfunction

    function void random_jobs(int count);
      for (int n = 0; n < count; n++) begin
        int size = ($urandom_range(3, 0) == 0) ? $urandom_range(40000, 2000) : $urandom_range(1500, 64);
        int centre_x = $urandom_range(16384 * 256 - 1 - size, size);
        int centre_y = $urandom_range(16384 * 256 - 1 - size, size);
        triangle_t t = random_triangle(centre_x, centre_y, size);
        int x0 = centre_x / 256 - 3 + $urandom_range(2, 0);
        int y0 = centre_y / 256 - 3 + $urandom_range(2, 0);
        if (x0 < 0)
          x0 = 0;
        if (y0 < 0)
          y0 = 0;
        if ($urandom_range(9, 0) == 0)
          close_job(new_job(t), 0);
        else
          window_job(t, x0, y0, 6, 6, 30, 60);
      end
    endfunction

    // directed cases

    function triangle_t plane_triangle(int x0, int y0, int x1, int y1, int x2, int y2,
                                                 logic signed [Z0_BITS-1:0] z0,
                                                 logic signed [GRAD_BITS-1:0] gx,
                                                 logic signed [GRAD_BITS-1:0] gy);
      triangle_t t;
      t.x[0] = COORD_BITS'(x0);
      t.y[0] = COORD_BITS'(y0);
      t.x[1] = COORD_BITS'(x1);
      t.y[1] = COORD_BITS'(y1);
      t.x[2] = COORD_BITS'(x2);
      t.y[2] = COORD_BITS'(y2);
      t.z0 = z0;
      t.gx = gx;
      t.gy = gy;
      return oriented(t);
    endfunction

    // every touched pixel of a window, and every missed one as a partial pixel
    function void full_window(triangle_t t, int x0, int y0, int size);
      window_job(t, x0, y0, size, size, 100, 100);
    endfunction

    function void directed_jobs();
      int base = 40 * 256;
      int corner_x;
      int corner_y;

      // triangle inside one pixel, then one touching all four sides
      full_window(make_triangle(2624, 2624, 0.25, 2752, 2624, 0.5, 2624, 2752, 0.75), 9, 9, 3);
      full_window(make_triangle(base, base + 128, 0.3, base + 256, base + 64, 0.6, base + 128, base + 256, 0.9),
                  39, 39, 3);

      // corner 2^-8 px outside an edge, in each direction of the edge and at several slopes
      for (int slope = 0; slope < 8; slope++)
        for (int turn = 0; turn < 4; turn++) begin
          int dx = (slope == 0) ? 0 : 256 * slope;
          int dy = 2048 - 200 * slope;
          int ex = (turn == 0) ? dx : (turn == 1) ? -dy : (turn == 2) ? -dx : dy;
          int ey = (turn == 0) ? dy : (turn == 1) ? dx : (turn == 2) ? -dy : -dx;
          triangle_t t;
          int nx;
          int ny;
          corner_x = (100 + 20 * slope) * 256;
          corner_y = (200 + 20 * turn) * 256;
          // the edge passes one unit from the corner, with the corner on its outer side
          nx = (ey > 0) ? 1 : (ey < 0) ? -1 : 0;
          ny = (ex > 0) ? -1 : (ex < 0) ? 1 : 0;
          t = plane_triangle(corner_x + nx - ex, corner_y + ny - ey, corner_x + nx + ex, corner_y + ny + ey,
                             corner_x + nx + ey, corner_y + ny - ex,
                             32'sd536870912 + 32'($urandom_range(1000000, 0)),
                             36'($signed($urandom_range(2000000000, 0)) - 36'sd1000000000),
                             36'($signed($urandom_range(2000000000, 0)) - 36'sd1000000000));
          full_window(t, corner_x / 256 - 2, corner_y / 256 - 2, 4);
        end

      // vertices at depth 0 and 1 on pixel sides, gradients pushing past both ends
      for (int k = 0; k < 8; k++) begin
        int vx = (300 + 4 * k) * 256 + ((k % 2 == 0) ? 0 : 77);
        int vy = 300 * 256 + ((k % 2 == 0) ? 91 : 0);
        logic signed [Z0_BITS-1:0] z0 = (k < 4) ? 32'sd0 : 32'sd1073741824;
        logic signed [GRAD_BITS-1:0] slope = (k % 4 < 2) ? 36'sd107374182 : -36'sd107374182;
        full_window(plane_triangle(vx, vy, vx + 600, vy + 150, vx + 100, vy + 700, z0, slope, -slope),
                    vx / 256 - 1, vy / 256 - 1, 5);
      end
      full_window(plane_triangle(3000, 3000, 3400, 3000, 3000, 3300, 32'sh80000000, 36'sh7ffffffff, 36'sh7ffffffff),
                  10, 10, 4);
      full_window(plane_triangle(5000, 5000, 5400, 5100, 5100, 5300, 32'sh7fffffff, 36'sh800000000, 36'sh800000000),
                  18, 18, 4);

      // partial pixels that the triangle misses
      full_window(make_triangle(12800, 12800, 0.5, 12900, 12800, 0.5, 12800, 12900, 0.5), 48, 48, 4);

      // near-horizontal and near-vertical edges with extreme reciprocals
      full_window(plane_triangle(1000 * 256, 1000 * 256, 1000 * 256 + 1, 1000 * 256 + 4194000, 1000 * 256 + 5000,
                                 1000 * 256 + 3000, 32'sd536870912, 36'sd1073741, -36'sd1073741),
                  999, 1000, 4);
      full_window(plane_triangle(2000 * 256, 5000 * 256, 2000 * 256 + 4194000, 5000 * 256 - 1, 2000 * 256 + 3000,
                                 5000 * 256 + 5000, 32'sd536870912, -36'sd5000000, 36'sd2000000),
                  4000, 4999, 4);
      full_window(plane_triangle(6000 * 256 + 13, 6000 * 256 + 200, 6000 * 256 + 14, 6000 * 256 + 200 + 3000000,
                                 6000 * 256 + 2000000, 6000 * 256 + 201, 32'sd300000000, 36'sd107, 36'sd1),
                  6000, 6000, 5);
      full_window(plane_triangle(100, 16383 * 256 + 255, 16383 * 256 + 255, 16383 * 256 + 254, 16383 * 256 + 255,
                                 100, 32'sd0, 36'sd65536, 36'sd65536),
                  16380, 16380, 4);

      // maximum gradients on ordinary triangles
      for (int k = 0; k < 4; k++)
        full_window(plane_triangle((500 + 6 * k) * 256 + 30, 600 * 256 + 40, (500 + 6 * k) * 256 + 900,
                                   600 * 256 + 300, (500 + 6 * k) * 256 + 200, 600 * 256 + 800,
                                   (k % 2 == 0) ? 32'sh7fffffff : 32'sh80000000,
                                   (k < 2) ? 36'sh7ffffffff : 36'sh800000000,
                                   (k % 2 == 0) ? 36'sh800000000 : 36'sh7ffffffff),
                    500 + 6 * k - 1, 599, 5);

      // A unit edge 1 standing on the top side, or lying on the left side, leaves the crossings of
      // the long edges with that side less than one unit from its line. Their inside test against
      // edge 1 then turns on the last bit of E_1(c00), which is odd here.
      for (int k = 0; k < 5; k++)
        for (int variant = 0; variant < 4; variant++) begin
          longint xs = 256 * (800 + 4 * k + 64 * variant);
          longint ys = 256 * 900;
          longint a = (variant < 2) ? 1 + 30 * k : 255 - 30 * k;
          logic signed [GRAD_BITS-1:0] gx = (variant % 2 == 0) ? 36'sd67108864 : -36'sd67108864;
          logic signed [GRAD_BITS-1:0] gy = (variant == 0 || variant == 3) ? -36'sd67108864 : 36'sd67108864;
          longint vx0 = (variant < 2) ? xs + 128 : xs + 700;
          longint vy0 = (variant < 2) ? ys + 700 : ys + 128;
          longint z0 = ((longint'(1) << 37) - longint'(gx) * (xs - vx0) - longint'(gy) * (ys - vy0)) >>> 8;
          triangle_t t;
          if (variant < 2) begin
            t = plane_triangle(int'(vx0), int'(vy0), int'(xs + a), int'(ys - 1), int'(xs + a), int'(ys),
                               32'(z0), gx, gy);
            exact_job(t, int'(xs / 256), 899, 1, 2);
          end else begin
            t = plane_triangle(int'(vx0), int'(vy0), int'(xs - 1), int'(ys + a), int'(xs), int'(ys + a),
                               32'(z0), gx, gy);
            exact_job(t, int'(xs / 256) - 1, 900, 2, 1);
          end
        end

      // A long, steep edge 1 on the right of the triangle: E_1(c00) reaches bit 23 where the edge
      // crosses the right half of a top side, and that crossing is the pixel's lowest point
      // (highest with the gradients negated).
      for (int k = 0; k < 2; k++) begin
        int bx = (2000 + 20 * k) * 256;
        int by = 3000 * 256;
        exact_job(plane_triangle(bx - 100 * 256, by + 100 * 256, bx + 37, by + 200 * 256 + 11, bx + 2037, by + 5,
                                 32'sd536870912, (k == 0) ? -36'sd1048576 : 36'sd1048576,
                                 (k == 0) ? 36'sd4194304 : -36'sd4194304),
                  bx / 256 + 2, 3100, 3, 12);
      end
    endfunction

    // sustained streams: one triangle's partial or full pixels, repeated over entries

    function void stream_jobs(int count, bit full);
      for (int n = 0; n < count; n++) begin
        triangle_t t = make_triangle(256 * 64, 256 * 64, 0.2, 256 * 64 + 256 * 40, 256 * 64 + 100, 0.4,
                                     256 * 64 + 300, 256 * 64 + 256 * 40, 0.7);
        job_c job = new_job(t);
        item_t record[$];
        for (int k = 0; k < 16; k++) begin
          int x = 64 + 8 * (n % 3) + k % 8;
          int y = 64 + (n % 4) + k / 8;
          record.push_back(pixel_item(x, y, full));
          if (k % 8 == 7) begin
            add_record(job, record);
            record.delete();
          end
        end
        close_job(job, 1);
      end
    endfunction

    // three full pixels and an end-marker token per triangle
    function void token_stream_jobs(int count);
      for (int n = 0; n < count; n++) begin
        triangle_t t = make_triangle(256 * 64, 256 * 64, 0.2, 256 * 64 + 256 * 40, 256 * 64 + 100, 0.4,
                                     256 * 64 + 300, 256 * 64 + 256 * 40, 0.7);
        job_c job = new_job(t);
        item_t record[$];
        for (int k = 0; k < 3; k++)
          record.push_back(pixel_item(66 + k, 66 + n % 4, 1));
        add_record(job, record);
        close_job(job, 0);
      end
    endfunction

    // small jobs that recycle entries as fast as releases allow
    function void token_jobs(int count);
      for (int n = 0; n < count; n++) begin
        triangle_t t = random_triangle(256 * (200 + 3 * (n % 50)), 256 * (300 + n / 50), 300);
        job_c job = new_job(t);
        int pick = $urandom_range(3, 0);
        if (pick == 0) begin
          close_job(job, 0);
        end else begin
          item_t record[$];
          for (int k = 0; k < pick; k++)
            record.push_back(pixel_item(200 + 3 * (n % 50) + k % 2, 300 + n / 50 + k / 2,
                                        pixel_class(t, 200 + 3 * (n % 50) + k % 2, 300 + n / 50 + k / 2) == 2));
          add_record(job, record);
          close_job(job, $urandom_range(1, 0) == 1);
        end
      end
    endfunction
  endclass

  localparam int WATCHDOG_CYCLES = 200000;

  // ports

  logic clk = 1'b0;
  logic core_rst = 1'b1;
  logic bcast_valid = 1'b0;
  logic [ENTRY_BITS-1:0] bcast_entry = '0;
  logic bcast_beat = 1'b0;
  logic [255:0] bcast_data = '0;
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
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in = '0;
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // bench state

  string test_name = "random";
  real period_ns = 0.7407;
  int seed = 1;
  int errors = 0;
  int cycle = 0;
  bit quiet_check = 0;
  int reset_age = 0;

  job_builder_c builder = new();
  job_c pixel_jobs[$];
  expected_t expected[$];
  int expected_releases[$];
  bit entry_busy[PACKET_ENTRIES] = '{default: 0};
  int outstanding = 0;
  int records_sent = 0;
  int credits_seen = 0;
  int results_seen = 0;
  int releases_seen = 0;
  int partial_results = 0;
  int gap_percent = 0;
  bit partial_tokens = 0;

  job_c bcast_job = null;
  int bcast_state = 0;
  int bcast_gap = 0;
  job_c pixel_job = null;
  int pixel_index = 0;
  int pixel_gap = 0;

  // checks

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL (too many errors)");
      $finish;
    end
  endfunction

  function automatic string item_text(item_t item);
    if (item.token)
      return "token";
    return $sformatf("tile (%0d,%0d) pixel (%0d,%0d) %s lane %0d last %0d end %0d", item.tx, item.ty,
                     item.px, item.py, item.full ? "full" : "partial", item.lane, item.last, item.end_marker);
  endfunction

  function automatic void check_result();
    expected_t want;
    triangle_t t;
    dbg_pixel_detail detail;
    if (expected.size() == 0) begin
      fail($sformatf("result lane %0d zmin %0d zmax %0d with no pixel outstanding", res_lane, res_zmin, res_zmax));
      return;
    end
    want = expected.pop_front();
    t = builder.triangles[want.job];
    results_seen++;
    if (!want.item.full)
      partial_results++;
    if (res_lane !== want.item.lane || res_last !== want.item.last ||
        res_zmin !== want.zmin || res_zmax !== want.zmax) begin
      detail = pixel_detail(packet_of(t), want.item.tx, want.item.ty, want.item.px, want.item.py, want.item.full);
      fail($sformatf("result lane %0d last %0d zmin %0d zmax %0d, model lane %0d last %0d zmin %0d zmax %0d\n  triangle %s\n  %s\n%s",
                     res_lane, res_last, res_zmin, res_zmax, want.item.lane, want.item.last, want.zmin, want.zmax,
                     triangle_text(t), item_text(want.item), detail.describe()));
    end
    if (!encloses(want.limits, res_zmin, res_zmax))
      fail($sformatf("result zmin %0d zmax %0d inside the exact range, limits %0d %0d\n  triangle %s\n  %s",
                     res_zmin, res_zmax, want.limits.min_ceiling, want.limits.max_floor, triangle_text(t),
                     item_text(want.item)));
  endfunction

  function automatic void check_release();
    releases_seen++;
    if (expected_releases.size() == 0) begin
      fail($sformatf("release of entry %0d with no end marker outstanding", release_entry));
      return;
    end
    if (release_entry !== ENTRY_BITS'(expected_releases[0]))
      fail($sformatf("release of entry %0d, expected entry %0d", release_entry, expected_releases[0]));
    entry_busy[expected_releases[0]] = 0;
    void'(expected_releases.pop_front());
  endfunction

  function automatic void sample_outputs();
    // outputs are free in the first two cycles of a reset, since the tile registers core_rst too
    if (core_rst && reset_age <= 2)
      return;
    if ($isunknown({credit, release_valid, res_valid}))
      fail("unknown value on credit, release_valid or res_valid");
    if (quiet_check && (credit !== 1'b0 || release_valid !== 1'b0 || res_valid !== 1'b0)) begin
      fail("output active in reset or with no input since");
      return;
    end
    if (credit === 1'b1) begin
      credits_seen++;
      outstanding--;
      if (outstanding < 0)
        fail("credit returned for no record");
    end
    if (release_valid === 1'b1)
      check_release();
    if (res_valid === 1'b1)
      check_result();
  endfunction

  // stimulus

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

  function automatic int random_gap();
    if (gap_percent == 0 || $urandom_range(99, 0) >= gap_percent)
      return 0;
    return $urandom_range(4, 1);
  endfunction

  function automatic int free_entry();
    int choices[$];
    for (int e = 0; e < PACKET_ENTRIES; e++)
      if (!entry_busy[e])
        choices.push_back(e);
    if (choices.size() == 0)
      return -1;
    return choices[$urandom_range(choices.size() - 1, 0)];
  endfunction

  function automatic void drive_broadcast();
    int entry;
    if (bcast_gap > 0) begin
      bcast_gap--;
      return;
    end
    if (bcast_state == 0) begin
      if (builder.jobs.size() == 0)
        return;
      entry = free_entry();
      if (entry < 0)
        return;
      bcast_job = builder.jobs.pop_front();
      bcast_job.entry = entry;
      entry_busy[entry] = 1;
      bcast_valid = 1'b1;
      bcast_entry = ENTRY_BITS'(entry);
      bcast_beat = 1'b0;
      bcast_data = bcast_job.packet[255:0];
      bcast_state = 1;
    end else begin
      bcast_valid = 1'b1;
      bcast_entry = ENTRY_BITS'(bcast_job.entry);
      bcast_beat = 1'b1;
      bcast_data = bcast_job.packet[511:256];
      bcast_job.ready_cycle = cycle;
      pixel_jobs.push_back(bcast_job);
      bcast_job = null;
      bcast_state = 0;
    end
    bcast_gap = random_gap();
  endfunction

  function automatic void drive_pixel();
    item_t item;
    expected_t want;
    dbg_range_t range;
    if (pixel_gap > 0) begin
      pixel_gap--;
      return;
    end
    if (pixel_job == null) begin
      if (pixel_jobs.size() == 0)
        return;
      pixel_job = pixel_jobs.pop_front();
      pixel_index = 0;
    end
    if (cycle <= pixel_job.ready_cycle || outstanding >= TILE_QUEUE_DEPTH)
      return;
    item = pixel_job.items[pixel_index];
    pix_valid = 1'b1;
    pix_token = item.token;
    pix_end = item.end_marker;
    pix_entry = ENTRY_BITS'(pixel_job.entry);
    if (item.token && partial_tokens)
      pix_full = 1'b0;
    if (!item.token) begin
      pix_tx = item.tx;
      pix_ty = item.ty;
      pix_px = item.px;
      pix_py = item.py;
      pix_full = item.full;
      pix_lane = item.lane;
      pix_last = item.last;
      range = pixel_bounds(pixel_job.packet, item.tx, item.ty, item.px, item.py, item.full);
      want.job = pixel_job.number;
      want.item = item;
      want.zmin = range.zmin;
      want.zmax = range.zmax;
      want.limits = pixel_limits(pixel_job.triangle, 8 * int'(item.tx) + int'(item.px),
                                 8 * int'(item.ty) + int'(item.py), item.full);
      if (!encloses(want.limits, range.zmin, range.zmax))
        fail($sformatf("model result zmin %0d zmax %0d inside the exact range\n  triangle %s\n  %s",
                       range.zmin, range.zmax, triangle_text(pixel_job.triangle), item_text(item)));
      expected.push_back(want);
    end
    if (item.end_marker)
      expected_releases.push_back(pixel_job.entry);
    outstanding++;
    records_sent++;
    pixel_index++;
    if (pixel_index == pixel_job.items.size())
      pixel_job = null;
    pixel_gap = random_gap();
  endfunction

  // Every input changes on the falling edge and every output is read there, half a period after
  // the rising edge that the design uses.
  always @(negedge clk) begin
    cycle++;
    reset_age = core_rst ? reset_age + 1 : 0;
    sample_outputs();
    idle_inputs();
    if (!core_rst) begin
      drive_broadcast();
      drive_pixel();
    end
  end

  // run control

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit busy();
    return builder.jobs.size() != 0 || pixel_jobs.size() != 0 || pixel_job != null || bcast_job != null ||
           expected.size() != 0 || expected_releases.size() != 0 || outstanding != 0;
  endfunction

  task automatic drain(int limit);
    int waited = 0;
    while (busy() && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (busy())
      fail($sformatf("not drained: %0d jobs, %0d results, %0d releases, %0d credits outstanding",
                     builder.jobs.size() + pixel_jobs.size(), expected.size(), expected_releases.size(),
                     outstanding));
    wait_cycles(20);
  endtask

  // Outputs must fall within two cycles of core_rst, since the tile registers its inputs.
  task automatic reset_in_traffic();
    core_rst = 1'b1;
    wait_cycles(2);
    builder.jobs.delete();
    pixel_jobs.delete();
    pixel_job = null;
    bcast_job = null;
    bcast_state = 0;
    bcast_gap = 0;
    pixel_gap = 0;
    expected.delete();
    expected_releases.delete();
    outstanding = 0;
    foreach (entry_busy[e])
      entry_busy[e] = 0;
    quiet_check = 1;
    wait_cycles(6);
    core_rst = 1'b0;
    wait_cycles(6);
    quiet_check = 0;
  endtask

  task automatic measure_rate(bit full);
    int start;
    int count;
    int window = 600;
    builder.stream_jobs(full ? 80 : 40, full);
    wait_cycles(100);
    start = results_seen;
    wait_cycles(window);
    count = results_seen - start;
    if (full) begin
      $display("FIGURE tile_full_pixels_per_kcycle %0d", count * 1000 / window);
      if (count < window - 1)
        fail($sformatf("%0d full pixels in %0d cycles, one per cycle expected", count, window));
    end else begin
      $display("FIGURE tile_partial_pixels_per_kcycle %0d", count * 1000 / window);
      if (count < window / PARTIAL_CYCLES - 1 || count > window / PARTIAL_CYCLES + 1)
        fail($sformatf("%0d partial pixels in %0d cycles, one every %0d cycles expected", count, window,
                       PARTIAL_CYCLES));
    end
    drain(20000);
  endtask

  // A token costs the sequencer one cycle, as a full pixel does, so a stream of both takes one
  // record a cycle. The tokens carry pix_full low, so a token taken for a partial pixel shows as a gap.
  task automatic measure_token_rate();
    int start;
    int count;
    int window = 600;
    partial_tokens = 1;
    builder.token_stream_jobs(200);
    wait_cycles(100);
    start = credits_seen;
    wait_cycles(window);
    count = credits_seen - start;
    $display("FIGURE tile_token_stream_records_per_kcycle %0d", count * 1000 / window);
    if (count < window - 2)
      fail($sformatf("%0d records of full pixels and tokens in %0d cycles, one per cycle expected", count, window));
    drain(20000);
    partial_tokens = 0;
  endtask

  initial begin : watchdog
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL (watchdog after %0d cycles)", WATCHDOG_CYCLES);
    $finish;
  end

  initial begin : clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    core_rst = 1'b1;
    wait_cycles(4);
    quiet_check = 1;
    wait_cycles(4);
    core_rst = 1'b0;
    wait_cycles(4);
    quiet_check = 0;

    case (test_name)
      "random": begin
        gap_percent = 30;
        builder.random_jobs(150);
        drain(40000);
        gap_percent = 0;
        builder.random_jobs(100);
        drain(40000);
      end
      "directed": begin
        builder.directed_jobs();
        drain(40000);
      end
      "rate": begin
        measure_rate(0);
        measure_rate(1);
        measure_token_rate();
      end
      "tokens": begin
        builder.token_jobs(200);
        drain(20000);
        gap_percent = 40;
        builder.token_jobs(100);
        wait_cycles(150);
        reset_in_traffic();
        gap_percent = 0;
        builder.token_jobs(150);
        builder.stream_jobs(4, 0);
        drain(20000);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("test %s: %0d records, %0d results (%0d partial), %0d releases, %0d credits, %0d cycles",
             test_name, records_sent, results_seen, partial_results, releases_seen, credits_seen, cycle);
    if (errors == 0 && results_seen > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
