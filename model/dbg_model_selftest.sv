module dbg_model_selftest;

  import dbg_pkg::*;
  import dbg_model_pkg::*;
  import dbg_top_model_pkg::*;

  localparam int RANDOM_TRIANGLES = 400;

  int passed = 0;
  int failed = 0;
  longint unsigned state = 64'h9e3779b97f4a7c15;

  function automatic void check(bit condition, string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  function automatic void check_range(dbg_range_t seen, int zmin, int zmax, string name);
    check(seen.zmin == UNORM_BITS'(zmin) && seen.zmax == UNORM_BITS'(zmax),
          $sformatf("%s: zmin %0d zmax %0d, expected %0d %0d", name, seen.zmin, seen.zmax, zmin, zmax));
  endfunction

  // xorshift64, the same sequence in every simulator
  function automatic longint unsigned next_random();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic longint random_below(longint limit);
    return longint'(next_random() % longint'(limit));
  endfunction

  function automatic dbg_packet_t ordered_packet(
    dbg_coord_t x0, dbg_coord_t y0, dbg_coord_t x1, dbg_coord_t y1, dbg_coord_t x2, dbg_coord_t y2,
    dbg_depth_t z0, dbg_gradient_t gx, dbg_gradient_t gy
  );
    order_vertices(x0, y0, x1, y1, x2, y2);
    return make_packet(x0, y0, x1, y1, x2, y2, z0, gx, gy);
  endfunction

  // packet fields and reciprocals

  task automatic test_packet();
    dbg_triangle_t triangle;
    dbg_packet_t packet;
    logic [383:0] bits;
    dbg_depth_t z0;
    dbg_gradient_t gx;
    dbg_gradient_t gy;
    dbg_coord_t x1 = 22'd2752;
    dbg_coord_t y1 = 22'd2624;
    dbg_coord_t x2 = 22'd2624;
    dbg_coord_t y2 = 22'd2752;

    check(reciprocal(1023) == {5'd10, 17'd65600}, "reciprocal of 1023");
    check(reciprocal(-1) == {5'd1, 17'd131071}, "reciprocal of -1");
    check(reciprocal(4194303) == {5'd22, 17'd65536}, "reciprocal of 2^22 - 1");
    check(reciprocal(2097152) == {5'd22, 17'd131071}, "reciprocal of 2^21");
    check(reciprocal(0) == '0, "reciprocal of 0");

    for (int k = 0; k < 20; k++) begin
      bits = {next_random(), next_random(), next_random(), next_random(), next_random(), next_random()};
      triangle = bits[PACKET_USED_BITS-1:0];
      packet = pack_packet(triangle);
      check(unpack_packet(packet) == triangle && packet[511:PACKET_USED_BITS] == '0, "packet round trip");
    end

    order_vertices(22'd2624, 22'd2624, x1, y1, x2, y2);
    check(x1 == 22'd2624 && y1 == 22'd2752 && x2 == 22'd2752 && y2 == 22'd2624, "vertex order swapped");
    order_vertices(22'd2624, 22'd2624, x1, y1, x2, y2);
    check(x1 == 22'd2624 && y1 == 22'd2752, "vertex order kept");
    check(oriented_area(22'd2624, 22'd2624, x1, y1, x2, y2) == 16384, "oriented area");

    plane_from_depths(22'd2048, 22'd2048, 0.5, 22'd2048, 22'd4096, -0.5, 22'd4096, 22'd2048, 2.5, z0, gx, gy);
    check(z0 == 32'sd536870912 && gx == 36'sd268435456 && gy == -36'sd134217728, "plane from vertex depths");
  endtask

  // hand-computed pixels

  task automatic test_pixels();
    dbg_packet_t packet;
    dbg_pixel_detail detail;
    dbg_exact_range exact;
    bit only_vertices;
    logic [63:0] full_mask;
    logic [63:0] partial_mask;

    // triangle inside pixel (10, 10), depth 0.5 at v0, gradients 0.25 and -0.125
    packet = ordered_packet(22'd2624, 22'd2624, 22'd2752, 22'd2624, 22'd2624, 22'd2752,
                            32'sd536870912, 36'sd268435456, -36'sd134217728);
    detail = pixel_detail(packet, 11'd1, 11'd1, 3'd2, 3'd2, 0);
    check_range(detail.range, 7340031, 10485760, "triangle inside one pixel");
    only_vertices = detail.vertex_taken[0] && detail.vertex_taken[1] && detail.vertex_taken[2];
    for (int c = 0; c < 4; c++)
      if (detail.corner_taken[c])
        only_vertices = 0;
    for (int p = 0; p < 12; p++)
      if (detail.pair_taken[p])
        only_vertices = 0;
    check(only_vertices, "triangle inside one pixel: vertices are the only candidates");
    check_range(pixel_bounds(packet, 11'd1, 11'd1, 3'd4, 3'd4, 0), UNORM_MAX, 0, "missed pixel gives the empty range");
    check(!pixel_detail(packet, 11'd1, 11'd1, 3'd4, 3'd4, 0).found, "missed pixel has no candidate");

    // pixel (9, 9) inside triangle (8, 8) (8, 16) (16, 8)
    packet = ordered_packet(22'd2048, 22'd2048, 22'd4096, 22'd2048, 22'd2048, 22'd4096,
                            32'sd536870912, 36'sd268435456, -36'sd134217728);
    check_range(pixel_bounds(packet, 11'd1, 11'd1, 3'd1, 3'd1, 1), 8388607, 14680064, "full pixel gives the corner range");
    check_range(pixel_bounds(packet, 11'd1, 11'd1, 3'd1, 3'd1, 0), 8388607, 14680064, "covered partial pixel gives the corner range");
    coverage_masks(packet, 11'd1, 11'd1, full_mask, partial_mask);
    check($countones(full_mask) == 28 && $countones(partial_mask) == 15 && full_mask[9] && partial_mask[7 * 8 + 1] &&
          !partial_mask[63] && (full_mask & partial_mask) == '0, "coverage masks");

    // depth 1.0 at v0 on the top side of pixel (10, 10); the widened crossing passes 1.0
    packet = ordered_packet(22'd2688, 22'd2560, 22'd2560, 22'd3072, 22'd2816, 22'd3072,
                            32'sd1073741824, 36'sd67108864, -36'sd268435456);
    detail = pixel_detail(packet, 11'd1, 11'd1, 3'd2, 3'd2, 0);
    check(detail.range.zmax == UNORM_BITS'(UNORM_MAX) && detail.hi30 > (dbg_wide_t'(1) <<< 30),
          $sformatf("zmax saturates at depth 1: zmax %0d hi30 %0d", detail.range.zmax, detail.hi30));

    // depth 0 at v0, the same triangle with the gradients negated
    packet = ordered_packet(22'd2688, 22'd2560, 22'd2560, 22'd3072, 22'd2816, 22'd3072,
                            32'sd0, -36'sd67108864, 36'sd268435456);
    detail = pixel_detail(packet, 11'd1, 11'd1, 3'd2, 3'd2, 0);
    check(detail.range.zmin == '0 && detail.lo30 < 0,
          $sformatf("zmin saturates at depth 0: zmin %0d lo30 %0d", detail.range.zmin, detail.lo30));

    // corner c11 of pixel (9, 9) lies 2^-8 px outside the edge x + y = 20 - 2^-8
    // The rounded crossings land at T = 65279, one short of the true 65280, so only the depth widening covers the maximum.
    packet = ordered_packet(22'd2048, 22'd2048, 22'd3071, 22'd2048, 22'd2048, 22'd3071,
                            32'sd536870912, 36'sd16777216, 36'sd16777216);
    detail = pixel_detail(packet, 11'd1, 11'd1, 3'd1, 3'd1, 0);
    check_range(detail.range, 8912895, 9436172, "corner 2^-8 px outside an edge");
    check(!detail.corner_taken[3] && detail.pair_taken[5] && detail.pair_taken[7] &&
          detail.pair_t[5] == 65279 && detail.pair_t[7] == 65279,
          "corner 2^-8 px outside an edge: crossings at T = 65279 on the bottom and right sides");
    exact = exact_range(packet, 11'd1, 11'd1, 3'd1, 3'd1, 0);
    check(exact.encloses(detail.range) && exact.outward() == dbg_range_t'{zmin: 24'd8912895, zmax: 24'd9436160},
          "corner 2^-8 px outside an edge: exact range");
  endtask

  // fold, cache, evictions and counters

  task automatic test_cache();
    dbg_top_model model = new();
    dbg_packet_t near = ordered_packet(22'd2048, 22'd2048, 22'd4096, 22'd2048, 22'd2048, 22'd4096,
                                       32'sd536870912, 36'sd268435456, -36'sd134217728);
    dbg_packet_t far = ordered_packet(22'd2048, 22'd2048, 22'd4096, 22'd2048, 22'd2048, 22'd4096,
                                      32'sd268435456, 36'sd268435456, -36'sd134217728);
    logic [63:0] pixel_9 = 64'd1 << 9;
    dbg_range_t range;
    string message;

    check(bank_of(11'd1, 11'd1) == 3'd5 && index_of(11'd1, 11'd1) == 8'd0 && tag_of(11'd65, 11'd1) == 11'd1 &&
          tile_x(3'd5, 8'd0, 11'd1) == 11'd65 && tile_y(3'd5, 8'd0, 11'd1) == 11'd1, "cache mapping");
    for (int k = 0; k < 50; k++) begin
      logic [10:0] x = 11'(next_random());
      logic [10:0] y = 11'(next_random());
      check(tile_x(bank_of(x, y), index_of(x, y), tag_of(x, y)) == x &&
            tile_y(bank_of(x, y), index_of(x, y), tag_of(x, y)) == y, "cache mapping round trip");
    end

    // triangle 0: one update, then an empty last record
    model.push_setup(near);
    model.push_record(11'd1, 11'd1, pixel_9, '0, 0, 0);
    model.push_record(11'd1, 11'd1, '0, '0, 0, 1);
    check(model.lookup(11'd1, 11'd1, range) && range == dbg_range_t'{zmin: 24'd8388607, zmax: 24'd14680064}, "first update");

    // triangle 1: its record arrives before its packet
    model.push_record(11'd1, 11'd1, pixel_9, '0, 0, 0);
    check(model.waiting() && model.updates.size() == 1, "record waits for its packet");
    model.push_setup(far);
    check(!model.waiting() && model.lookup(11'd1, 11'd1, range) &&
          range == dbg_range_t'{zmin: 24'd4194303, zmax: 24'd14680064}, "merge with an equal tag");
    check(model.updates[1].triangle == 1 && model.updates[1].record == 2, "update belongs to the open triangle");

    // tile (65, 1) shares bank 5 and index 0, and its partial pixel is missed
    model.push_record(11'd65, 11'd1, '0, 64'd1, 0, 0);
    check(model.lookup(11'd65, 11'd1, range) && range == EMPTY_RANGE, "empty range applied as an update");
    model.push_record(11'd2, 11'd0, 64'd1, '0, 0, 1);
    model.push_record(11'd0, 11'd0, '1, '1, 1, 1);
    check(model.valid_entries() == 0 && model.evictions_waiting() == 3, "flush walk");

    // banks drain in any order, each in its own order
    check(model.check_eviction(11'd2, 11'd0, 24'hffffff, 24'hffffff, message), {"bank 2 eviction ", message});
    check(!model.check_eviction(11'd65, 11'd1, 24'hffffff, 24'd0, message), "out-of-order eviction is refused");
    check(model.check_eviction(11'd65, 11'd1, 24'hffffff, 24'd0, message), {"bank 5 flush eviction ", message});
    check(!model.check_eviction(11'd1, 11'd1, 24'd0, 24'd0, message), "eviction with none expected is refused");

    // after the flush the cache starts empty; invalidate sends nothing
    model.push_setup(near);
    model.push_record(11'd1, 11'd1, pixel_9, '0, 0, 1);
    check(model.lookup(11'd1, 11'd1, range) && range == dbg_range_t'{zmin: 24'd8388607, zmax: 24'd14680064}, "update after flush");
    model.push_invalidate();
    model.push_record(11'd0, 11'd0, '0, '0, 1, 0);
    check(model.valid_entries() == 0 && model.evictions_waiting() == 0 && model.invalidates == 1 && model.flushes == 2,
          "invalidate sends nothing");

    check(model.counter(16'h0010) == 3 && model.counter(16'h0014) == 8 && model.counter(16'h0018) == 1 &&
          model.counter(16'h001C) == 4 && model.counter(16'h0020) == 5 && model.counter(16'h0024) == 3 &&
          model.counter(16'h0013) == 3 && model.counter(16'h0028) == 1 && model.counter(16'h002C) == 0 &&
          model.misses == 4,
          $sformatf("counters %0d %0d %0d %0d %0d %0d %0d %0d", model.triangles, model.records, model.partial_pixels,
                    model.full_pixels, model.updates_applied, model.evictions_made, model.hits, model.misses));
  endtask

  // random triangles against exact evaluation

  function automatic dbg_coord_t random_coordinate(longint center, longint spread);
    longint value = center + random_below(2 * spread + 1) - spread;
    if (value < 0)
      value = 0;
    if (value > (1 << COORD_BITS) - 1)
      value = (1 << COORD_BITS) - 1;
    return dbg_coord_t'(value);
  endfunction

  task automatic test_random();
    int pixels = 0;
    int missed_with_range = 0;
    real widest = 0.0;
    int misses = 0;

    for (int n = 0; n < RANDOM_TRIANGLES; n++) begin
      longint spread = longint'(1) << (1 + random_below(21));
      longint cx = random_below(longint'(1) << COORD_BITS);
      longint cy = random_below(longint'(1) << COORD_BITS);
      dbg_coord_t x[3];
      dbg_coord_t y[3];
      dbg_depth_t z0;
      dbg_gradient_t gx;
      dbg_gradient_t gy;
      dbg_packet_t packet;
      longint points_x[$];
      longint points_y[$];

      for (int k = 0; k < 3; k++) begin
        x[k] = random_coordinate(cx, spread);
        y[k] = random_coordinate(cy, spread);
      end
      if (random_below(4) == 0) begin
        // sliver: the third vertex near the first edge
        x[2] = random_coordinate((longint'(x[0]) + longint'(x[1])) / 2, 2);
        y[2] = random_coordinate((longint'(y[0]) + longint'(y[1])) / 2, 2);
      end
      if (oriented_area(x[0], y[0], x[1], y[1], x[2], y[2]) == 0)
        continue;

      z0 = dbg_depth_t'(random_below(longint'(3) << 29) - (longint'(1) << 28));
      gx = dbg_gradient_t'((longint'(next_random()) >>> 29) >>> random_below(36));
      gy = dbg_gradient_t'((longint'(next_random()) >>> 29) >>> random_below(36));
      packet = ordered_packet(x[0], y[0], x[1], y[1], x[2], y[2], z0, gx, gy);

      // pixels at the vertices and at random points of each edge, with neighbours
      for (int k = 0; k < 3; k++) begin
        longint fraction = random_below(257);
        points_x.push_back(longint'(x[k]));
        points_y.push_back(longint'(y[k]));
        points_x.push_back(longint'(x[k]) + (longint'(x[(k + 1) % 3]) - longint'(x[k])) * fraction / 256);
        points_y.push_back(longint'(y[k]) + (longint'(y[(k + 1) % 3]) - longint'(y[k])) * fraction / 256);
      end
      foreach (points_x[q])
        for (int ox = -1; ox <= 1; ox++)
          for (int oy = -1; oy <= 1; oy++) begin
            longint pixel_x = points_x[q] / 256 + longint'(ox);
            longint pixel_y = points_y[q] / 256 + longint'(oy);
            logic [10:0] tx;
            logic [10:0] ty;
            logic [2:0] px;
            logic [2:0] py;
            dbg_pixel_detail detail;
            dbg_exact_range exact;
            dbg_range_t outward;
            bit covered;
            if (pixel_x < 0 || pixel_y < 0 || pixel_x > 16383 || pixel_y > 16383)
              continue;
            tx = 11'(pixel_x / 8);
            ty = 11'(pixel_y / 8);
            px = 3'(pixel_x % 8);
            py = 3'(pixel_y % 8);
            detail = pixel_detail(packet, tx, ty, px, py, 0);
            exact = exact_range(packet, tx, ty, px, py, 0);
            outward = exact.outward();
            pixels++;
            if (!exact.encloses(detail.range)) begin
              misses++;
              if (misses <= 5)
                $display("FAIL not conservative, triangle %0d exact %0d/%0d %0d/%0d outward %0d %0d\n%s", n,
                         exact.min_num, exact.min_den, exact.max_num, exact.max_den,
                         outward.zmin, outward.zmax, detail.describe());
            end
            if (!exact.found && detail.found)
              missed_with_range++;
            if (exact.found && detail.found) begin
              real span = (real'(magnitude(dbg_wide_t'(gx))) + real'(magnitude(dbg_wide_t'(gy)))) * 256.0;
              real low = real'(exact.min_num) / real'(exact.min_den) - real'(detail.lo);
              real high = real'(detail.hi) - real'(exact.max_num) / real'(exact.max_den);
              if (span > 0.0 && low / span > widest)
                widest = low / span;
              if (span > 0.0 && high / span > widest)
                widest = high / span;
            end

            // a pixel with every corner inside: partial equals full, within one unit of the exact corner range
            covered = detail.corner_taken[0] && detail.corner_taken[1] && detail.corner_taken[2] && detail.corner_taken[3];
            if (covered) begin
              dbg_range_t full = pixel_bounds(packet, tx, ty, px, py, 1);
              dbg_range_t corners = exact_range(packet, tx, ty, px, py, 1).outward();
              if (full != detail.range || longint'(corners.zmin) - longint'(full.zmin) > 1 ||
                  longint'(full.zmax) - longint'(corners.zmax) > 1) begin
                misses++;
                $display("FAIL covered pixel, triangle %0d, exact corners %0d %0d\n%s", n, corners.zmin, corners.zmax,
                         detail.describe());
              end
            end
          end
    end
    check(misses == 0 && pixels > 0, $sformatf("random triangles: %0d pixels, %0d not conservative", pixels, misses));
    $display("random triangles: %0d pixels, %0d missed pixels with a range, widest widening %0.6f of the pixel's plane range", pixels,
             missed_with_range, widest);
  endtask

  initial begin
    test_packet();
    test_pixels();
    test_cache();
    test_random();
    $display("dbg_model_selftest: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "model self-test failed");
    $finish;
  end

endmodule
