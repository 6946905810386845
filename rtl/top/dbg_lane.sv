module dbg_lane
  import dbg_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  input  logic                             open_hit,
  input  logic [1:0]                       open_kind,
  input  logic [TILES-1:0]                 open_tiles,
  input  logic [BANKS-1:0]                 open_bank,
  input  logic [7:0]                       open_index,
  input  logic [TAG_BITS-1:0]              open_tag,

  input  logic [TILES-1:0]                 in_valid,
  input  logic [TILES-1:0][LANE_BITS-1:0]  in_lane,
  input  logic [TILES-1:0]                 in_last,
  input  logic [TILES-1:0][UNORM_BITS-1:0] in_zmin,
  input  logic [TILES-1:0][UNORM_BITS-1:0] in_zmax,
  input  logic [1:0][3:0][3:0]             min_wins,
  input  logic [1:0][3:0][3:0]             max_wins,

  input  logic                             retire,
  output logic                             free,
  output logic                             complete,
  output logic [1:0]                       kind,
  output logic [BANKS-1:0]                 bank,
  output logic [7:0]                       index,
  output logic [TAG_BITS-1:0]              tag,
  output logic [UNORM_BITS-1:0]            zmin,
  output logic [UNORM_BITS-1:0]            zmax
);

  // results for this lane
  logic [TILES-1:0] hit;

  always_comb begin
    for (int t = 0; t < TILES; t++)
      hit[t] = in_valid[t] && in_lane[t] == LANE_BITS'(LANE);
  end

  // fold eight inputs to two
  logic [1:0][3:0]            take_min;
  logic [1:0][3:0]            take_max;
  logic [1:0]                 half_valid;
  logic [1:0][UNORM_BITS-1:0] half_zmin;
  logic [1:0][UNORM_BITS-1:0] half_zmax;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_valid[h] = |hit[4 * h +: 4];
      half_zmin[h] = '0;
      half_zmax[h] = '0;
      for (int a = 0; a < 4; a++) begin
        take_min[h][a] = hit[4 * h + a];
        take_max[h][a] = hit[4 * h + a];
        for (int b = 0; b < 4; b++) begin
          take_min[h][a] = take_min[h][a] && (!hit[4 * h + b] || min_wins[h][a][b]);
          take_max[h][a] = take_max[h][a] && (!hit[4 * h + b] || max_wins[h][a][b]);
        end
        half_zmin[h] = half_zmin[h] | ({UNORM_BITS{take_min[h][a]}} & in_zmin[4 * h + a]);
        half_zmax[h] = half_zmax[h] | ({UNORM_BITS{take_max[h][a]}} & in_zmax[4 * h + a]);
      end
    end
  end

  // fold register
  logic [1:0]                 fold_valid;
  logic [1:0][UNORM_BITS-1:0] fold_zmin;
  logic [1:0][UNORM_BITS-1:0] fold_zmax;
  logic                       fold_clk;

  always_ff @(posedge clk) begin
    if (rst)
      fold_valid <= '0;
    else
      fold_valid <= half_valid;
  end

  dbg_clock_gate u_fold_gate (
    .clk     (clk),
    .enable  (|half_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    fold_zmin <= half_zmin;
    fold_zmax <= half_zmax;
  end

  // accumulate
  // The running range and both halves are compared pairwise in parallel.
  // Ties go to the running range, then to the lower half.
  logic min_range_0;
  logic min_range_1;
  logic min_0_1;
  logic max_range_0;
  logic max_range_1;
  logic max_0_1;
  logic [2:0] pick_min;
  logic [2:0] pick_max;
  logic [UNORM_BITS-1:0] next_zmin;
  logic [UNORM_BITS-1:0] next_zmax;

  assign min_range_0 = zmin <= fold_zmin[0];
  assign min_range_1 = zmin <= fold_zmin[1];
  assign min_0_1 = fold_zmin[0] <= fold_zmin[1];
  assign max_range_0 = zmax >= fold_zmax[0];
  assign max_range_1 = zmax >= fold_zmax[1];
  assign max_0_1 = fold_zmax[0] >= fold_zmax[1];

  assign pick_min[0] = (!fold_valid[0] || min_range_0) && (!fold_valid[1] || min_range_1);
  assign pick_min[1] = fold_valid[0] && !min_range_0 && (!fold_valid[1] || min_0_1);
  assign pick_min[2] = fold_valid[1] && !min_range_1 && (!fold_valid[0] || !min_0_1);
  assign pick_max[0] = (!fold_valid[0] || max_range_0) && (!fold_valid[1] || max_range_1);
  assign pick_max[1] = fold_valid[0] && !max_range_0 && (!fold_valid[1] || max_0_1);
  assign pick_max[2] = fold_valid[1] && !max_range_1 && (!fold_valid[0] || !max_0_1);

  // an opened lane starts from the empty range
  assign next_zmin = {UNORM_BITS{open_hit}}
                   | ({UNORM_BITS{pick_min[0]}} & zmin)
                   | ({UNORM_BITS{pick_min[1]}} & fold_zmin[0])
                   | ({UNORM_BITS{pick_min[2]}} & fold_zmin[1]);
  assign next_zmax = {UNORM_BITS{!open_hit}}
                   & (({UNORM_BITS{pick_max[0]}} & zmax)
                   | ({UNORM_BITS{pick_max[1]}} & fold_zmax[0])
                   | ({UNORM_BITS{pick_max[2]}} & fold_zmax[1]));

  logic range_clk;

  dbg_clock_gate u_range_gate (
    .clk     (clk),
    .enable  (open_hit || |fold_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (range_clk)
  );

  always_ff @(posedge range_clk) begin
    zmin <= next_zmin;
    zmax <= next_zmax;
  end

  // lane record
  logic record_clk;

  dbg_clock_gate u_record_gate (
    .clk     (clk),
    .enable  (open_hit),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    kind <= open_kind;
    bank <= open_bank;
    index <= open_index;
    tag <= open_tag;
  end

  // tiles still owing their last result
  logic [TILES-1:0] pending;

  always_ff @(posedge clk) begin
    if (rst)
      pending <= '0;
    else if (open_hit && open_kind == CMD_UPDATE)
      pending <= open_tiles;
    else if (open_hit)
      pending <= '0;
    else
      pending <= pending & ~(hit & in_last);
  end

  // lane state
  // Completion is taken from the pending mask a cycle late, so that it
  // lines up with the range, which is accumulated a cycle after the mask.
  always_ff @(posedge clk) begin
    if (rst) begin
      free <= 1'b1;
      complete <= 1'b0;
    end else if (open_hit) begin
      free <= 1'b0;
      complete <= open_kind != CMD_UPDATE;
    end else if (retire) begin
      free <= 1'b1;
      complete <= 1'b0;
    end else begin
      complete <= !free && pending == '0;
    end
  end

endmodule
