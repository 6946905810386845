package dbg_model_pkg;

  import dbg_pkg::*;

  typedef logic [PACKET_BITS-1:0] dbg_packet_t;
  typedef logic signed [127:0] dbg_wide_t;
  typedef logic [COORD_BITS-1:0] dbg_coord_t;
  typedef logic signed [Z0_BITS-1:0] dbg_depth_t;
  typedef logic signed [GRAD_BITS-1:0] dbg_gradient_t;

  localparam int UNORM_MAX = (1 << UNORM_BITS) - 1;
  localparam int T_SLACK = 4;

  typedef struct packed {
    logic [2:0][COORD_BITS-1:0] x;
    logic [2:0][COORD_BITS-1:0] y;
    logic [Z0_BITS-1:0] z0;
    logic [GRAD_BITS-1:0] gx;
    logic [GRAD_BITS-1:0] gy;
    logic [2:0][RECIP_BITS-1:0] rx;
    logic [2:0][RECIP_BITS-1:0] ry;
  } dbg_triangle_t;

  typedef struct packed {
    logic [UNORM_BITS-1:0] zmin;
    logic [UNORM_BITS-1:0] zmax;
  } dbg_range_t;

  localparam dbg_range_t EMPTY_RANGE = '{zmin: UNORM_BITS'(UNORM_MAX), zmax: '0};

  // arithmetic helpers

  function automatic dbg_wide_t floor_shift(dbg_wide_t value, int bits);
    return value >>> bits;
  endfunction

  function automatic dbg_wide_t ceil_shift(dbg_wide_t value, int bits);
    return -((-value) >>> bits);
  endfunction

  function automatic dbg_wide_t magnitude(dbg_wide_t value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic dbg_wide_t wide_min(dbg_wide_t a, dbg_wide_t b);
    return (a < b) ? a : b;
  endfunction

  function automatic dbg_wide_t wide_max(dbg_wide_t a, dbg_wide_t b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic [UNORM_BITS-1:0] clamp_unorm(dbg_wide_t value);
    if (value < 0)
      return '0;
    if (value > dbg_wide_t'(UNORM_MAX))
      return UNORM_BITS'(UNORM_MAX);
    return UNORM_BITS'(value);
  endfunction

  function automatic logic [UNORM_BITS-1:0] unorm_floor(dbg_wide_t lo30);
    return clamp_unorm(floor_shift(lo30 * UNORM_MAX, 30));
  endfunction

  function automatic logic [UNORM_BITS-1:0] unorm_ceil(dbg_wide_t hi30);
    return clamp_unorm(ceil_shift(hi30 * UNORM_MAX, 30));
  endfunction

  function automatic dbg_range_t merge_range(dbg_range_t a, dbg_range_t b);
    dbg_range_t merged;
    merged.zmin = (a.zmin < b.zmin) ? a.zmin : b.zmin;
    merged.zmax = (a.zmax > b.zmax) ? a.zmax : b.zmax;
    return merged;
  endfunction

  // packet fields

  function automatic dbg_triangle_t unpack_packet(dbg_packet_t packet);
    dbg_triangle_t triangle;
    triangle.x[0] = packet[P_X0 +: COORD_BITS];
    triangle.y[0] = packet[P_Y0 +: COORD_BITS];
    triangle.x[1] = packet[P_X1 +: COORD_BITS];
    triangle.y[1] = packet[P_Y1 +: COORD_BITS];
    triangle.x[2] = packet[P_X2 +: COORD_BITS];
    triangle.y[2] = packet[P_Y2 +: COORD_BITS];
    triangle.z0 = packet[P_Z0 +: Z0_BITS];
    triangle.gx = packet[P_GX +: GRAD_BITS];
    triangle.gy = packet[P_GY +: GRAD_BITS];
    triangle.rx[0] = packet[P_RX0 +: RECIP_BITS];
    triangle.rx[1] = packet[P_RX1 +: RECIP_BITS];
    triangle.rx[2] = packet[P_RX2 +: RECIP_BITS];
    triangle.ry[0] = packet[P_RY0 +: RECIP_BITS];
    triangle.ry[1] = packet[P_RY1 +: RECIP_BITS];
    triangle.ry[2] = packet[P_RY2 +: RECIP_BITS];
    return triangle;
  endfunction

  function automatic dbg_packet_t pack_packet(dbg_triangle_t triangle);
    dbg_packet_t packet = '0;
    packet[P_X0 +: COORD_BITS] = triangle.x[0];
    packet[P_Y0 +: COORD_BITS] = triangle.y[0];
    packet[P_X1 +: COORD_BITS] = triangle.x[1];
    packet[P_Y1 +: COORD_BITS] = triangle.y[1];
    packet[P_X2 +: COORD_BITS] = triangle.x[2];
    packet[P_Y2 +: COORD_BITS] = triangle.y[2];
    packet[P_Z0 +: Z0_BITS] = triangle.z0;
    packet[P_GX +: GRAD_BITS] = triangle.gx;
    packet[P_GY +: GRAD_BITS] = triangle.gy;
    packet[P_RX0 +: RECIP_BITS] = triangle.rx[0];
    packet[P_RX1 +: RECIP_BITS] = triangle.rx[1];
    packet[P_RX2 +: RECIP_BITS] = triangle.rx[2];
    packet[P_RY0 +: RECIP_BITS] = triangle.ry[0];
    packet[P_RY1 +: RECIP_BITS] = triangle.ry[1];
    packet[P_RY2 +: RECIP_BITS] = triangle.ry[2];
    return packet;
  endfunction

  // reciprocal field {n, m} of |d|
  function automatic logic [RECIP_BITS-1:0] reciprocal(dbg_wide_t d);
    longint unsigned size;
    longint unsigned numerator;
    longint unsigned m;
    int n;
    if (d == 0)
      return '0;
    size = 64'(magnitude(d));
    n = 0;
    while ((size >> n) != 0)
      n++;
    numerator = (64'd1 << (n + 16)) - 1;
    m = numerator / size;
    return {5'(n), 17'(m)};
  endfunction

  function automatic dbg_wide_t edge_dx(dbg_triangle_t triangle, int i);
    return dbg_wide_t'(triangle.x[(i + 1) % 3]) - dbg_wide_t'(triangle.x[i]);
  endfunction

  function automatic dbg_wide_t edge_dy(dbg_triangle_t triangle, int i);
    return dbg_wide_t'(triangle.y[(i + 1) % 3]) - dbg_wide_t'(triangle.y[i]);
  endfunction

  function automatic dbg_triangle_t with_reciprocals(dbg_triangle_t triangle);
    dbg_triangle_t result = triangle;
    for (int i = 0; i < 3; i++) begin
      result.rx[i] = reciprocal(edge_dx(triangle, i));
      result.ry[i] = reciprocal(edge_dy(triangle, i));
    end
    return result;
  endfunction

  function automatic dbg_packet_t make_packet(
    dbg_coord_t x0, dbg_coord_t y0,
    dbg_coord_t x1, dbg_coord_t y1,
    dbg_coord_t x2, dbg_coord_t y2,
    dbg_depth_t z0, dbg_gradient_t gx, dbg_gradient_t gy
  );
    dbg_triangle_t triangle;
    triangle.x[0] = x0;
    triangle.y[0] = y0;
    triangle.x[1] = x1;
    triangle.y[1] = y1;
    triangle.x[2] = x2;
    triangle.y[2] = y2;
    triangle.z0 = z0;
    triangle.gx = gx;
    triangle.gy = gy;
    triangle.rx = '0;
    triangle.ry = '0;
    return pack_packet(with_reciprocals(triangle));
  endfunction

  // E_0(v2), twice the area in 2^-16 square pixels; positive in the packet order
  function automatic dbg_wide_t oriented_area(
    dbg_coord_t x0, dbg_coord_t y0,
    dbg_coord_t x1, dbg_coord_t y1,
    dbg_coord_t x2, dbg_coord_t y2
  );
    dbg_wide_t dx = dbg_wide_t'(x1) - dbg_wide_t'(x0);
    dbg_wide_t dy = dbg_wide_t'(y1) - dbg_wide_t'(y0);
    return dy * (dbg_wide_t'(x2) - dbg_wide_t'(x0)) - dx * (dbg_wide_t'(y2) - dbg_wide_t'(y0));
  endfunction

  // v0 stays first, since z0 is the depth there
  function automatic void order_vertices(
    input dbg_coord_t x0, input dbg_coord_t y0,
    inout dbg_coord_t x1, inout dbg_coord_t y1,
    inout dbg_coord_t x2, inout dbg_coord_t y2
  );
    dbg_coord_t swap_x;
    dbg_coord_t swap_y;
    if (oriented_area(x0, y0, x1, y1, x2, y2) < 0) begin
      swap_x = x1;
      swap_y = y1;
      x1 = x2;
      y1 = y2;
      x2 = swap_x;
      y2 = swap_y;
    end
  endfunction

  function automatic dbg_depth_t depth_from_real(real value);
    real scaled = value * 1073741824.0;
    if (scaled > 2147483647.0)
      return 32'sh7fffffff;
    if (scaled < -2147483648.0)
      return 32'sh80000000;
    return dbg_depth_t'(longint'(scaled));
  endfunction

  function automatic dbg_gradient_t gradient_from_real(real value);
    real scaled = value * 1073741824.0;
    real limit = 34359738367.0;
    if (scaled > limit)
      scaled = limit;
    if (scaled < -limit)
      scaled = -limit;
    return dbg_gradient_t'(longint'(scaled));
  endfunction

  // plane through three vertex depths, rounded to the packet formats
  function automatic void plane_from_depths(
    input dbg_coord_t x0, input dbg_coord_t y0, input real d0,
    input dbg_coord_t x1, input dbg_coord_t y1, input real d1,
    input dbg_coord_t x2, input dbg_coord_t y2, input real d2,
    output dbg_depth_t z0, output dbg_gradient_t gx, output dbg_gradient_t gy
  );
    real ax = (real'(x1) - real'(x0)) / 256.0;
    real ay = (real'(y1) - real'(y0)) / 256.0;
    real bx = (real'(x2) - real'(x0)) / 256.0;
    real by = (real'(y2) - real'(y0)) / 256.0;
    real determinant = ax * by - ay * bx;
    real slope_x = 0.0;
    real slope_y = 0.0;
    if (determinant != 0.0) begin
      slope_x = ((d1 - d0) * by - (d2 - d0) * ay) / determinant;
      slope_y = ((d2 - d0) * ax - (d1 - d0) * bx) / determinant;
    end
    z0 = depth_from_real(d0);
    gx = gradient_from_real(slope_x);
    gy = gradient_from_real(slope_y);
  endfunction

  // per-pixel evaluation with its intermediate values

  class dbg_pixel_detail;
    logic [TILE_COORD_BITS-1:0] tx;
    logic [TILE_COORD_BITS-1:0] ty;
    logic [2:0] px;
    logic [2:0] py;
    bit full;

    // corners in the order c00, c10, c01, c11
    dbg_wide_t corner_edge[3][4];
    dbg_wide_t corner_z[4];
    bit corner_taken[4];

    bit vertex_taken[3];
    dbg_wide_t vertex_z[3];

    // pair p = 4 i + side, accept bits for edges (i + 1) mod 3 and (i + 2) mod 3
    bit pair_crosses[12];
    dbg_wide_t pair_t[12];
    bit pair_accept[12][2];
    bit pair_taken[12];
    dbg_wide_t pair_lo[12];
    dbg_wide_t pair_hi[12];

    bit found;
    dbg_wide_t lo;
    dbg_wide_t hi;
    dbg_wide_t lo30;
    dbg_wide_t hi30;
    dbg_range_t range;

    function string describe();
      string text;
      text = $sformatf("pixel tile (%0d,%0d) pixel (%0d,%0d) %s\n", tx, ty, px, py, full ? "full" : "partial");
      for (int c = 0; c < 4; c++)
        text = {text, $sformatf("  corner %0d E %0d %0d %0d Z %0d taken %0d\n",
                                c, corner_edge[0][c], corner_edge[1][c], corner_edge[2][c],
                                corner_z[c], corner_taken[c])};
      for (int k = 0; k < 3; k++)
        if (vertex_taken[k])
          text = {text, $sformatf("  vertex %0d Z %0d\n", k, vertex_z[k])};
      for (int p = 0; p < 12; p++)
        if (pair_crosses[p])
          text = {text, $sformatf("  pair %0d T %0d accept %0d%0d lo %0d hi %0d taken %0d\n",
                                  p, pair_t[p], pair_accept[p][0], pair_accept[p][1],
                                  pair_lo[p], pair_hi[p], pair_taken[p])};
      text = {text, $sformatf("  found %0d LO %0d HI %0d lo30 %0d hi30 %0d zmin %0d zmax %0d",
                              found, lo, hi, lo30, hi30, range.zmin, range.zmax)};
      return text;
    endfunction
  endclass

  function automatic dbg_pixel_detail pixel_detail(
    dbg_packet_t packet,
    logic [TILE_COORD_BITS-1:0] tx,
    logic [TILE_COORD_BITS-1:0] ty,
    logic [2:0] px,
    logic [2:0] py,
    bit full
  );
    dbg_pixel_detail detail = new();
    dbg_triangle_t triangle = unpack_packet(packet);
    dbg_wide_t vx[3];
    dbg_wide_t vy[3];
    dbg_wide_t dx[3];
    dbg_wide_t dy[3];
    dbg_wide_t z0 = dbg_wide_t'($signed(triangle.z0));
    dbg_wide_t gx = dbg_wide_t'($signed(triangle.gx));
    dbg_wide_t gy = dbg_wide_t'($signed(triangle.gy));
    dbg_wide_t xs = 256 * (8 * dbg_wide_t'(tx) + dbg_wide_t'(px));
    dbg_wide_t ys = 256 * (8 * dbg_wide_t'(ty) + dbg_wide_t'(py));

    detail.tx = tx;
    detail.ty = ty;
    detail.px = px;
    detail.py = py;
    detail.full = full;
    detail.found = 0;
    detail.lo = 0;
    detail.hi = 0;

    for (int i = 0; i < 3; i++) begin
      vx[i] = dbg_wide_t'(triangle.x[i]);
      vy[i] = dbg_wide_t'(triangle.y[i]);
    end
    for (int i = 0; i < 3; i++) begin
      dx[i] = vx[(i + 1) % 3] - vx[i];
      dy[i] = vy[(i + 1) % 3] - vy[i];
    end

    // edges and plane at the corners
    for (int i = 0; i < 3; i++) begin
      detail.corner_edge[i][0] = dy[i] * (xs - vx[i]) - dx[i] * (ys - vy[i]);
      detail.corner_edge[i][1] = detail.corner_edge[i][0] + 256 * dy[i];
      detail.corner_edge[i][2] = detail.corner_edge[i][0] - 256 * dx[i];
      detail.corner_edge[i][3] = detail.corner_edge[i][0] + 256 * dy[i] - 256 * dx[i];
    end
    detail.corner_z[0] = z0 * 256 + gx * (xs - vx[0]) + gy * (ys - vy[0]);
    detail.corner_z[1] = detail.corner_z[0] + gx * 256;
    detail.corner_z[2] = detail.corner_z[0] + gy * 256;
    detail.corner_z[3] = detail.corner_z[0] + gx * 256 + gy * 256;

    // corner candidates
    for (int c = 0; c < 4; c++) begin
      detail.corner_taken[c] = full ||
                               (detail.corner_edge[0][c] >= 0 &&
                                detail.corner_edge[1][c] >= 0 &&
                                detail.corner_edge[2][c] >= 0);
    end

    // vertex candidates
    for (int k = 0; k < 3; k++) begin
      detail.vertex_taken[k] = !full &&
                               vx[k] >= xs && vx[k] <= xs + 256 &&
                               vy[k] >= ys && vy[k] <= ys + 256;
      detail.vertex_z[k] = detail.corner_z[0] + gx * (vx[k] - xs) + gy * (vy[k] - ys);
    end

    // crossing candidates
    for (int p = 0; p < 12; p++) begin
      int i = p / 4;
      int side = p % 4;
      int corner_a = (side == 0) ? 0 : (side == 1) ? 2 : (side == 2) ? 0 : 1;
      int corner_b = (side == 0) ? 1 : (side == 1) ? 3 : (side == 2) ? 2 : 3;
      logic [RECIP_BITS-1:0] field = (side < 2) ? triangle.ry[i] : triangle.rx[i];
      int n = int'(field[21:17]);
      dbg_wide_t m = dbg_wide_t'(field[16:0]);
      dbg_wide_t g = (side < 2) ? gx : gy;
      dbg_wide_t ea = detail.corner_edge[i][corner_a];
      dbg_wide_t eb = detail.corner_edge[i][corner_b];
      dbg_wide_t distance;
      dbg_wide_t scaled;
      dbg_wide_t t;
      dbg_wide_t w;

      detail.pair_crosses[p] = (ea < 0) != (eb < 0);
      detail.pair_t[p] = 0;
      detail.pair_accept[p][0] = 0;
      detail.pair_accept[p][1] = 0;
      detail.pair_taken[p] = 0;
      detail.pair_lo[p] = 0;
      detail.pair_hi[p] = 0;
      if (full || !detail.pair_crosses[p])
        continue;

      distance = magnitude(ea);
      if (n >= 9)
        scaled = distance >>> (n - 9);
      else
        scaled = distance << (9 - n);
      t = floor_shift(scaled * m, 17);
      detail.pair_t[p] = t;

      for (int k = 0; k < 2; k++) begin
        int j = (i + 1 + k) % 3;
        dbg_wide_t step = (side < 2) ? dy[j] : -dx[j];
        dbg_wide_t f = detail.corner_edge[j][corner_a] * 256 + step * t;
        detail.pair_accept[p][k] = (f + T_SLACK * magnitude(step)) >= 0;
      end
      detail.pair_taken[p] = detail.pair_accept[p][0] && detail.pair_accept[p][1];

      w = detail.corner_z[corner_a] * 256 + g * t;
      detail.pair_lo[p] = floor_shift(w - T_SLACK * magnitude(g), 8);
      detail.pair_hi[p] = ceil_shift(w + T_SLACK * magnitude(g), 8);
    end

    // reduction
    for (int c = 0; c < 4; c++)
      if (detail.corner_taken[c]) begin
        detail.lo = detail.found ? wide_min(detail.lo, detail.corner_z[c]) : detail.corner_z[c];
        detail.hi = detail.found ? wide_max(detail.hi, detail.corner_z[c]) : detail.corner_z[c];
        detail.found = 1;
      end
    for (int k = 0; k < 3; k++)
      if (detail.vertex_taken[k]) begin
        detail.lo = detail.found ? wide_min(detail.lo, detail.vertex_z[k]) : detail.vertex_z[k];
        detail.hi = detail.found ? wide_max(detail.hi, detail.vertex_z[k]) : detail.vertex_z[k];
        detail.found = 1;
      end
    for (int p = 0; p < 12; p++)
      if (detail.pair_taken[p]) begin
        detail.lo = detail.found ? wide_min(detail.lo, detail.pair_lo[p]) : detail.pair_lo[p];
        detail.hi = detail.found ? wide_max(detail.hi, detail.pair_hi[p]) : detail.pair_hi[p];
        detail.found = 1;
      end

    // conversion
    detail.lo30 = floor_shift(detail.lo, 8);
    detail.hi30 = ceil_shift(detail.hi, 8);
    if (detail.found) begin
      detail.range.zmin = unorm_floor(detail.lo30);
      detail.range.zmax = unorm_ceil(detail.hi30);
    end else begin
      detail.range = EMPTY_RANGE;
    end
    return detail;
  endfunction

  function automatic dbg_range_t pixel_bounds(
    dbg_packet_t packet,
    logic [TILE_COORD_BITS-1:0] tx,
    logic [TILE_COORD_BITS-1:0] ty,
    logic [2:0] px,
    logic [2:0] py,
    bit full
  );
    dbg_pixel_detail detail = pixel_detail(packet, tx, ty, px, py, full);
    return detail.range;
  endfunction

  // fold of one coverage record; a pixel with both bits set is partial
  function automatic dbg_range_t record_bounds(
    dbg_packet_t packet,
    logic [TILE_COORD_BITS-1:0] tx,
    logic [TILE_COORD_BITS-1:0] ty,
    logic [63:0] full_mask,
    logic [63:0] partial_mask
  );
    dbg_range_t range = EMPTY_RANGE;
    for (int k = 0; k < 64; k++)
      if (partial_mask[k] || full_mask[k])
        range = merge_range(range, pixel_bounds(packet, tx, ty, 3'(k % 8), 3'(k / 8), !partial_mask[k]));
    return range;
  endfunction

  // exact rational bounds, Q.38 over a positive denominator

  class dbg_exact_range;
    bit found;
    dbg_wide_t min_num;
    dbg_wide_t min_den;
    dbg_wide_t max_num;
    dbg_wide_t max_den;

    function void add(dbg_wide_t num, dbg_wide_t den);
      if (!found || num * min_den < min_num * den) begin
        min_num = num;
        min_den = den;
      end
      if (!found || num * max_den > max_num * den) begin
        max_num = num;
        max_den = den;
      end
      found = 1;
    endfunction

    // the exact range rounded outward to unorm, saturated
    function dbg_range_t outward();
      dbg_range_t range;
      dbg_wide_t one = dbg_wide_t'(1) <<< 38;
      if (!found)
        return EMPTY_RANGE;
      range.zmin = clamp_unorm(floor_divide(min_num * UNORM_MAX, min_den * one));
      range.zmax = clamp_unorm(-floor_divide(-max_num * UNORM_MAX, max_den * one));
      return range;
    endfunction

    // whether a unorm range holds the exact range clamped to [0, 1]
    function bit encloses(dbg_range_t range);
      dbg_wide_t one = dbg_wide_t'(1) <<< 38;
      bit low_ok;
      bit high_ok;
      if (!found)
        return 1;
      if (min_num <= 0)
        low_ok = range.zmin == 0;
      else
        low_ok = dbg_wide_t'(range.zmin) * one * min_den <= dbg_wide_t'(UNORM_MAX) * min_num;
      if (max_num >= one * max_den)
        high_ok = range.zmax == UNORM_BITS'(UNORM_MAX);
      else
        high_ok = dbg_wide_t'(range.zmax) * one * max_den >= dbg_wide_t'(UNORM_MAX) * max_num;
      return low_ok && high_ok;
    endfunction

    static function dbg_wide_t floor_divide(dbg_wide_t num, dbg_wide_t den);
      dbg_wide_t quotient = num / den;
      if (quotient * den > num)
        quotient = quotient - 1;
      return quotient;
    endfunction
  endclass

  // edge i at a point in 1/256 pixel, 2^-16 square pixels
  function automatic dbg_wide_t exact_edge(dbg_triangle_t triangle, int i, dbg_wide_t x, dbg_wide_t y);
    return edge_dy(triangle, i) * (x - dbg_wide_t'(triangle.x[i])) -
           edge_dx(triangle, i) * (y - dbg_wide_t'(triangle.y[i]));
  endfunction

  // exact minimum and maximum of the plane over the closed pixel and triangle
  function automatic dbg_exact_range exact_range(
    dbg_packet_t packet,
    logic [TILE_COORD_BITS-1:0] tx,
    logic [TILE_COORD_BITS-1:0] ty,
    logic [2:0] px,
    logic [2:0] py,
    bit full
  );
    dbg_exact_range result = new();
    dbg_triangle_t triangle = unpack_packet(packet);
    dbg_wide_t z0 = dbg_wide_t'($signed(triangle.z0));
    dbg_wide_t gx = dbg_wide_t'($signed(triangle.gx));
    dbg_wide_t gy = dbg_wide_t'($signed(triangle.gy));
    dbg_wide_t x0 = dbg_wide_t'(triangle.x[0]);
    dbg_wide_t y0 = dbg_wide_t'(triangle.y[0]);
    dbg_wide_t left = 256 * (8 * dbg_wide_t'(tx) + dbg_wide_t'(px));
    dbg_wide_t top = 256 * (8 * dbg_wide_t'(ty) + dbg_wide_t'(py));

    result.found = 0;

    // pixel corners
    for (int c = 0; c < 4; c++) begin
      int step_x = 256 * (c % 2);
      int step_y = 256 * (c / 2);
      dbg_wide_t x = left + dbg_wide_t'(step_x);
      dbg_wide_t y = top + dbg_wide_t'(step_y);
      bit enclosed = 1;
      for (int i = 0; i < 3; i++)
        if (exact_edge(triangle, i, x, y) < 0)
          enclosed = 0;
      if (full || enclosed)
        result.add(z0 * 256 + gx * (x - x0) + gy * (y - y0), 1);
    end
    if (full)
      return result;

    // triangle vertices
    for (int k = 0; k < 3; k++) begin
      dbg_wide_t x = dbg_wide_t'(triangle.x[k]);
      dbg_wide_t y = dbg_wide_t'(triangle.y[k]);
      if (x >= left && x <= left + 256 && y >= top && y <= top + 256)
        result.add(z0 * 256 + gx * (x - x0) + gy * (y - y0), 1);
    end

    // edge lines against the four side lines, at u / den in 1/256 pixel from the side start
    for (int i = 0; i < 3; i++)
      for (int side = 0; side < 4; side++) begin
        bit horizontal = side < 2;
        dbg_wide_t x = left + ((side == 3) ? 256 : 0);
        dbg_wide_t y = top + ((side == 1) ? 256 : 0);
        dbg_wide_t rate_x = horizontal ? 1 : 0;
        dbg_wide_t rate_y = horizontal ? 0 : 1;
        dbg_wide_t start = exact_edge(triangle, i, x, y);
        dbg_wide_t slope = exact_edge(triangle, i, x + rate_x, y + rate_y) - start;
        dbg_wide_t u;
        dbg_wide_t den;
        bit enclosed;
        if (slope == 0)
          continue;
        u = -start;
        den = slope;
        if (den < 0) begin
          u = -u;
          den = -den;
        end
        if (u < 0 || u > 256 * den)
          continue;
        enclosed = 1;
        for (int j = 0; j < 3; j++)
          if (j != i) begin
            dbg_wide_t start_j = exact_edge(triangle, j, x, y);
            dbg_wide_t slope_j = exact_edge(triangle, j, x + rate_x, y + rate_y) - start_j;
            if (start_j * den + slope_j * u < 0)
              enclosed = 0;
          end
        if (enclosed)
          result.add((z0 * 256 + gx * (x - x0) + gy * (y - y0)) * den + (horizontal ? gx : gy) * u, den);
      end
    return result;
  endfunction

  // tightest coarse coverage of one screen tile: full when every corner is inside
  function automatic void coverage_masks(
    input dbg_packet_t packet,
    input logic [TILE_COORD_BITS-1:0] tx,
    input logic [TILE_COORD_BITS-1:0] ty,
    output logic [63:0] full_mask,
    output logic [63:0] partial_mask
  );
    full_mask = '0;
    partial_mask = '0;
    for (int k = 0; k < 64; k++) begin
      dbg_exact_range whole = exact_range(packet, tx, ty, 3'(k % 8), 3'(k / 8), 0);
      dbg_pixel_detail corners = pixel_detail(packet, tx, ty, 3'(k % 8), 3'(k / 8), 0);
      if (corners.corner_taken[0] && corners.corner_taken[1] &&
          corners.corner_taken[2] && corners.corner_taken[3])
        full_mask[k] = 1;
      else if (whole.found)
        partial_mask[k] = 1;
    end
  endfunction

endpackage
