package dbg_tb_pkg;

  import dbg_pkg::*;

  localparam int UNORM_TOP = (1 << UNORM_BITS) - 1;

  // products of a Q.38 plane value, a crossing weight and the unorm scale reach 2^140
  typedef logic signed [191:0] exact_t;

  typedef struct packed {
    logic [2:0][COORD_BITS-1:0] x;
    logic [2:0][COORD_BITS-1:0] y;
    logic signed [Z0_BITS-1:0] z0;
    logic signed [GRAD_BITS-1:0] gx;
    logic signed [GRAD_BITS-1:0] gy;
  } triangle_t;

  typedef struct packed {
    logic [TILE_COORD_BITS-1:0] x;
    logic [TILE_COORD_BITS-1:0] y;
    logic [63:0] full;
    logic [63:0] partial;
    logic flush;
    logic last;
  } record_t;

  // unorm limits that a conservative result must reach
  typedef struct packed {
    logic hit;
    logic [UNORM_BITS-1:0] min_ceiling;
    logic [UNORM_BITS-1:0] max_floor;
  } limits_t;

  localparam limits_t NO_LIMITS = '{hit: 1'b0, min_ceiling: UNORM_BITS'(UNORM_TOP), max_floor: '0};

  // packet

  function automatic logic [RECIP_BITS-1:0] reciprocal_field(longint d);
    /*verilator no_inline_task*/
    longint size = (d < 0) ? -d : d;
    longint m;
    int n = 0;
    if (size == 0)
      return '0;
    while ((size >> n) != 0)
      n++;
    m = ((longint'(1) << (n + 16)) - 1) / size;
    return {5'(n), 17'(m)};
  endfunction

  function automatic longint edge_dx(triangle_t t, int i);
    /*verilator no_inline_task*/
    return longint'(t.x[(i + 1) % 3]) - longint'(t.x[i]);
  endfunction

  function automatic longint edge_dy(triangle_t t, int i);
    /*verilator no_inline_task*/
    return longint'(t.y[(i + 1) % 3]) - longint'(t.y[i]);
  endfunction

  function automatic logic [PACKET_BITS-1:0] packet_of(triangle_t t);
    /*verilator no_inline_task*/
    logic [PACKET_BITS-1:0] packet = '0;
    packet[P_X0 +: COORD_BITS] = t.x[0];
    packet[P_Y0 +: COORD_BITS] = t.y[0];
    packet[P_X1 +: COORD_BITS] = t.x[1];
    packet[P_Y1 +: COORD_BITS] = t.y[1];
    packet[P_X2 +: COORD_BITS] = t.x[2];
    packet[P_Y2 +: COORD_BITS] = t.y[2];
    packet[P_Z0 +: Z0_BITS] = t.z0;
    packet[P_GX +: GRAD_BITS] = t.gx;
    packet[P_GY +: GRAD_BITS] = t.gy;
    packet[P_RX0 +: RECIP_BITS] = reciprocal_field(edge_dx(t, 0));
    packet[P_RX1 +: RECIP_BITS] = reciprocal_field(edge_dx(t, 1));
    packet[P_RX2 +: RECIP_BITS] = reciprocal_field(edge_dx(t, 2));
    packet[P_RY0 +: RECIP_BITS] = reciprocal_field(edge_dy(t, 0));
    packet[P_RY1 +: RECIP_BITS] = reciprocal_field(edge_dy(t, 1));
    packet[P_RY2 +: RECIP_BITS] = reciprocal_field(edge_dy(t, 2));
    return packet;
  endfunction

  // edge i at a point in 1/256 pixel
  function automatic longint edge_at(triangle_t t, int i, longint x, longint y);
    /*verilator no_inline_task*/
    return edge_dy(t, i) * (x - longint'(t.x[i])) - edge_dx(t, i) * (y - longint'(t.y[i]));
  endfunction

  // plane in Q.38 at a point in 1/256 pixel
  function automatic exact_t plane_at(triangle_t t, longint x, longint y);
    /*verilator no_inline_task*/
    return exact_t'(t.z0) * 256 + exact_t'(t.gx) * (x - longint'(t.x[0])) +
           exact_t'(t.gy) * (y - longint'(t.y[0]));
  endfunction

  // twice the signed area; the packet needs it positive
  function automatic longint area2(triangle_t t);
    /*verilator no_inline_task*/
    return edge_at(t, 0, longint'(t.x[2]), longint'(t.y[2]));
  endfunction

  // v0 keeps its place, since z0 belongs to it
  function automatic triangle_t oriented(triangle_t t);
    /*verilator no_inline_task*/
    triangle_t result = t;
    if (area2(t) < 0) begin
      result.x[1] = t.x[2];
      result.y[1] = t.y[2];
      result.x[2] = t.x[1];
      result.y[2] = t.y[1];
    end
    return result;
  endfunction

  function automatic logic signed [Z0_BITS-1:0] depth_q30(real value);
    /*verilator no_inline_task*/
    real scaled = value * 1073741824.0;
    if (scaled >= 2147483647.0)
      return 32'sh7fffffff;
    if (scaled <= -2147483648.0)
      return 32'sh80000000;
    return Z0_BITS'(longint'(scaled));
  endfunction

  function automatic logic signed [GRAD_BITS-1:0] gradient_q30(real value);
    /*verilator no_inline_task*/
    real scaled = value * 1073741824.0;
    if (scaled >= 34359738367.0)
      return 36'sh7ffffffff;
    if (scaled <= -34359738368.0)
      return 36'sh800000000;
    return GRAD_BITS'(longint'(scaled));
  endfunction

  function automatic int to_fixed(real pixels);
    /*verilator no_inline_task*/
    return int'(pixels * 256.0);
  endfunction

  // triangle from vertices in 1/256 pixel and their depths; the plane is fitted and rounded
  function automatic triangle_t make_triangle(int x0, int y0, real d0, int x1, int y1, real d1,
                                              int x2, int y2, real d2);
    /*verilator no_inline_task*/
    triangle_t t;
    real ax = real'(x1 - x0) / 256.0;
    real ay = real'(y1 - y0) / 256.0;
    real bx = real'(x2 - x0) / 256.0;
    real by = real'(y2 - y0) / 256.0;
    real determinant = ax * by - ay * bx;
    t.x[0] = COORD_BITS'(x0);
    t.y[0] = COORD_BITS'(y0);
    t.x[1] = COORD_BITS'(x1);
    t.y[1] = COORD_BITS'(y1);
    t.x[2] = COORD_BITS'(x2);
    t.y[2] = COORD_BITS'(y2);
    t.z0 = depth_q30(d0);
    t.gx = '0;
    t.gy = '0;
    if (determinant != 0.0) begin
      t.gx = gradient_q30(((d1 - d0) * by - (d2 - d0) * ay) / determinant);
      t.gy = gradient_q30(((d2 - d0) * ax - (d1 - d0) * bx) / determinant);
    end
    return oriented(t);
  endfunction

  // coverage

  // 0 misses the closed pixel, 1 partial, 2 full
  function automatic int pixel_class(triangle_t t, int px, int py);
    /*verilator no_inline_task*/
    longint xs = 256 * longint'(px);
    longint ys = 256 * longint'(py);
    longint low_x = longint'(t.x[0]);
    longint high_x = longint'(t.x[0]);
    longint low_y = longint'(t.y[0]);
    longint high_y = longint'(t.y[0]);
    bit covered = 1;
    for (int k = 1; k < 3; k++) begin
      if (longint'(t.x[k]) < low_x) low_x = longint'(t.x[k]);
      if (longint'(t.x[k]) > high_x) high_x = longint'(t.x[k]);
      if (longint'(t.y[k]) < low_y) low_y = longint'(t.y[k]);
      if (longint'(t.y[k]) > high_y) high_y = longint'(t.y[k]);
    end
    if (high_x < xs || low_x > xs + 256 || high_y < ys || low_y > ys + 256)
      return 0;
    for (int i = 0; i < 3; i++) begin
      longint e00 = edge_at(t, i, xs, ys);
      longint e10 = e00 + 256 * edge_dy(t, i);
      longint e01 = e00 - 256 * edge_dx(t, i);
      longint e11 = e10 - 256 * edge_dx(t, i);
      if (e00 < 0 && e10 < 0 && e01 < 0 && e11 < 0)
        return 0;
      if (e00 < 0 || e10 < 0 || e01 < 0 || e11 < 0)
        covered = 0;
    end
    return covered ? 2 : 1;
  endfunction

  function automatic void tile_masks(triangle_t t, int tx, int ty,
                                     output logic [63:0] full, output logic [63:0] partial);
    /*verilator no_inline_task*/
    full = '0;
    partial = '0;
    for (int k = 0; k < 64; k++) begin
      int kind = pixel_class(t, 8 * tx + k % 8, 8 * ty + k / 8);
      full[k] = kind == 2;
      partial[k] = kind == 1;
    end
  endfunction

  // records of a triangle in screen-tile raster order; the last one closes it
  function automatic void triangle_records(triangle_t t, ref record_t records[$]);
    /*verilator no_inline_task*/
    int low_x = int'(t.x[0]);
    int high_x = int'(t.x[0]);
    int low_y = int'(t.y[0]);
    int high_y = int'(t.y[0]);
    int first = records.size();
    for (int k = 1; k < 3; k++) begin
      if (int'(t.x[k]) < low_x) low_x = int'(t.x[k]);
      if (int'(t.x[k]) > high_x) high_x = int'(t.x[k]);
      if (int'(t.y[k]) < low_y) low_y = int'(t.y[k]);
      if (int'(t.y[k]) > high_y) high_y = int'(t.y[k]);
    end
    for (int ty = (low_y - 1) / 2048; ty <= high_y / 2048 && ty < 2048; ty++)
      for (int tx = (low_x - 1) / 2048; tx <= high_x / 2048 && tx < 2048; tx++) begin
        record_t r;
        if (tx < 0 || ty < 0)
          continue;
        r.x = TILE_COORD_BITS'(tx);
        r.y = TILE_COORD_BITS'(ty);
        r.flush = 0;
        r.last = 0;
        tile_masks(t, tx, ty, r.full, r.partial);
        if ((r.full | r.partial) != 0)
          records.push_back(r);
      end
    if (records.size() == first) begin
      record_t r = '0;
      r.x = TILE_COORD_BITS'(low_x / 2048);
      r.y = TILE_COORD_BITS'(low_y / 2048);
      records.push_back(r);
    end
    records[records.size() - 1].last = 1;
  endfunction

  function automatic int count_bits(logic [63:0] mask);
    /*verilator no_inline_task*/
    int total = 0;
    for (int k = 0; k < 64; k++)
      total += mask[k];
    return total;
  endfunction

  // exact evaluation

  function automatic exact_t floor_divide(exact_t num, exact_t den);
    /*verilator no_inline_task*/
    exact_t quotient = num / den;
    if (quotient * den != num && num < 0)
      quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic logic [UNORM_BITS-1:0] clamp_unorm(exact_t value);
    /*verilator no_inline_task*/
    if (value < 0)
      return '0;
    if (value > UNORM_TOP)
      return UNORM_BITS'(UNORM_TOP);
    return UNORM_BITS'(value);
  endfunction

  // a candidate worth num / (den * 2^38), den > 0
  function automatic void take_candidate(inout limits_t limits, input exact_t num, input exact_t den);
    /*verilator no_inline_task*/
    exact_t scale = den <<< 38;
    logic [UNORM_BITS-1:0] low = clamp_unorm(floor_divide(num * UNORM_TOP, scale));
    logic [UNORM_BITS-1:0] high = clamp_unorm(-floor_divide(-num * UNORM_TOP, scale));
    if (!limits.hit || low < limits.min_ceiling)
      limits.min_ceiling = low;
    if (!limits.hit || high > limits.max_floor)
      limits.max_floor = high;
    limits.hit = 1;
  endfunction

  // The plane is linear, so its extremes over the convex pixel-triangle intersection are at its
  // vertices: inside corners, triangle vertices in the pixel and edge-side crossings inside the
  // other edges. A full pixel counts as covered.
  function automatic limits_t pixel_limits(triangle_t t, int px, int py, bit full);
    /*verilator no_inline_task*/
    limits_t limits = NO_LIMITS;
    longint xs = 256 * longint'(px);
    longint ys = 256 * longint'(py);
    longint corner_x[4];
    longint corner_y[4];
    longint corner_edge[3][4];
    int side_a[4] = '{0, 2, 0, 1};
    int side_b[4] = '{1, 3, 2, 3};

    for (int c = 0; c < 4; c++) begin
      corner_x[c] = xs + 256 * (c % 2);
      corner_y[c] = ys + 256 * (c / 2);
      for (int i = 0; i < 3; i++)
        corner_edge[i][c] = edge_at(t, i, corner_x[c], corner_y[c]);
    end

    // corners
    for (int c = 0; c < 4; c++)
      if (full || (corner_edge[0][c] >= 0 && corner_edge[1][c] >= 0 && corner_edge[2][c] >= 0))
        take_candidate(limits, plane_at(t, corner_x[c], corner_y[c]), 1);
    if (full)
      return limits;

    // vertices
    for (int k = 0; k < 3; k++) begin
      longint vx = longint'(t.x[k]);
      longint vy = longint'(t.y[k]);
      if (vx >= xs && vx <= xs + 256 && vy >= ys && vy <= ys + 256)
        take_candidate(limits, plane_at(t, vx, vy), 1);
    end

    // crossings at A / (A + B) of a side from corner a
    for (int i = 0; i < 3; i++)
      for (int side = 0; side < 4; side++) begin
        int a = side_a[side];
        int b = side_b[side];
        longint ea = corner_edge[i][a];
        longint eb = corner_edge[i][b];
        exact_t span;
        exact_t along;
        bit inner = 1;
        if ((ea < 0) == (eb < 0))
          continue;
        along = exact_t'((ea < 0) ? -ea : ea);
        span = along + exact_t'((eb < 0) ? -eb : eb);
        for (int j = 0; j < 3; j++)
          if (j != i && exact_t'(corner_edge[j][a]) * span +
                        exact_t'(corner_edge[j][b] - corner_edge[j][a]) * along < 0)
            inner = 0;
        if (inner)
          take_candidate(limits, plane_at(t, corner_x[a], corner_y[a]) * span +
                                 exact_t'((side < 2) ? t.gx : t.gy) * 256 * along, span);
      end
    return limits;
  endfunction

  function automatic limits_t merge_limits(limits_t a, limits_t b);
    /*verilator no_inline_task*/
    limits_t result;
    if (!a.hit)
      return b;
    if (!b.hit)
      return a;
    result.hit = 1;
    result.min_ceiling = (a.min_ceiling < b.min_ceiling) ? a.min_ceiling : b.min_ceiling;
    result.max_floor = (a.max_floor > b.max_floor) ? a.max_floor : b.max_floor;
    return result;
  endfunction

  function automatic limits_t record_limits(triangle_t t, record_t r);
    /*verilator no_inline_task*/
    limits_t limits = NO_LIMITS;
    for (int k = 0; k < 64; k++)
      if (r.full[k] || r.partial[k])
        limits = merge_limits(limits, pixel_limits(t, 8 * int'(r.x) + k % 8, 8 * int'(r.y) + k / 8,
                                                    !r.partial[k]));
    return limits;
  endfunction

  function automatic bit encloses(limits_t limits, logic [UNORM_BITS-1:0] zmin, logic [UNORM_BITS-1:0] zmax);
    /*verilator no_inline_task*/
    return !limits.hit || (zmin <= limits.min_ceiling && zmax >= limits.max_floor);
  endfunction

  // cache mapping

  function automatic int bank_of(logic [TILE_COORD_BITS-1:0] x, logic [TILE_COORD_BITS-1:0] y);
    /*verilator no_inline_task*/
    return int'({y[0], x[1:0]});
  endfunction

  function automatic int index_of(logic [TILE_COORD_BITS-1:0] x, logic [TILE_COORD_BITS-1:0] y);
    /*verilator no_inline_task*/
    return int'({y[4:1], x[5:2]});
  endfunction

  function automatic int tag_of(logic [TILE_COORD_BITS-1:0] x, logic [TILE_COORD_BITS-1:0] y);
    /*verilator no_inline_task*/
    return int'({y[10:5], x[10:6]});
  endfunction

  function automatic string triangle_text(triangle_t t);
    /*verilator no_inline_task*/
    return $sformatf("v0 (%0d,%0d) v1 (%0d,%0d) v2 (%0d,%0d) z0 %0d gx %0d gy %0d (1/256 px, Q30)",
                     t.x[0], t.y[0], t.x[1], t.y[1], t.x[2], t.y[2], t.z0, t.gx, t.gy);
  endfunction

endpackage
