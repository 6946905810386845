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
  input  logic [2:0]                       open_bank,
  input  logic [7:0]                       open_index,
  input  logic [TAG_BITS-1:0]              open_tag,

  input  logic [TILES-1:0]                 in_valid,
  input  logic [TILES-1:0][LANE_BITS-1:0]  in_lane,
  input  logic [TILES-1:0]                 in_last,
  input  logic [TILES-1:0][UNORM_BITS-1:0] in_zmin,
  input  logic [TILES-1:0][UNORM_BITS-1:0] in_zmax,
  input  logic [TILES-1:0]                 min_winner,
  input  logic [TILES-1:0]                 max_winner,

  input  logic                             retire,
  output logic                             free,
  output logic                             complete,
  output logic [1:0]                       kind,
  output logic [2:0]                       bank,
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

  // fold eight inputs to one
  logic [UNORM_BITS-1:0] hit_zmin;
  logic [UNORM_BITS-1:0] hit_zmax;

  always_comb begin
    hit_zmin = '0;
    hit_zmax = '0;
    for (int t = 0; t < TILES; t++) begin
      hit_zmin = hit_zmin | ({UNORM_BITS{hit[t] && min_winner[t]}} & in_zmin[t]);
      hit_zmax = hit_zmax | ({UNORM_BITS{hit[t] && max_winner[t]}} & in_zmax[t]);
    end
  end

  // fold register
  logic                  fold_valid;
  logic [UNORM_BITS-1:0] fold_zmin;
  logic [UNORM_BITS-1:0] fold_zmax;
  logic                  fold_clk;

  always_ff @(posedge clk) begin
    if (rst)
      fold_valid <= 1'b0;
    else
      fold_valid <= |hit;
  end

  dbg_clock_gate u_fold_gate (
    .clk     (clk),
    .enable  (|hit),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    fold_zmin <= hit_zmin;
    fold_zmax <= hit_zmax;
  end

  // accumulate, from the empty range when the lane opens
  logic [UNORM_BITS-1:0] next_zmin;
  logic [UNORM_BITS-1:0] next_zmax;

  always_comb begin
    next_zmin = zmin;
    next_zmax = zmax;
    if (open_hit) begin
      next_zmin = '1;
      next_zmax = '0;
    end else if (fold_valid) begin
      if (fold_zmin < zmin)
        next_zmin = fold_zmin;
      if (fold_zmax > zmax)
        next_zmax = fold_zmax;
    end
  end

  logic range_clk;

  dbg_clock_gate u_range_gate (
    .clk     (clk),
    .enable  (open_hit || fold_valid),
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
