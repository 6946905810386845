module dbg_lanes
  import dbg_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       scan_en,

  input  logic                                       open_valid,
  input  logic [LANE_BITS-1:0]                       open_lane,
  input  logic [1:0]                                 open_kind,
  input  logic [TILE_COORD_BITS-1:0]                 open_tx,
  input  logic [TILE_COORD_BITS-1:0]                 open_ty,
  input  logic [TILES-1:0]                           open_tiles,
  output logic [LANES-1:0]                           lane_free,

  input  logic [TILES-1:0]                           res_valid,
  input  logic [TILES-1:0][LANE_BITS-1:0]            res_lane,
  input  logic [TILES-1:0]                           res_last,
  input  logic [TILES-1:0][UNORM_BITS-1:0]           res_zmin,
  input  logic [TILES-1:0][UNORM_BITS-1:0]           res_zmax,

  output logic [BANKS-1:0]                           bank_valid,
  output logic [BANKS-1:0][1:0]                      bank_kind,
  output logic [BANKS-1:0][7:0]                      bank_index,
  output logic [BANKS-1:0][TAG_BITS-1:0]             bank_tag,
  output logic [BANKS-1:0][UNORM_BITS-1:0]           bank_zmin,
  output logic [BANKS-1:0][UNORM_BITS-1:0]           bank_zmax,
  input  logic [BANKS-1:0]                           bank_full
);

  // center input register
  logic [TILES-1:0]                 in_valid;
  logic [TILES-1:0][LANE_BITS-1:0]  in_lane;
  logic [TILES-1:0]                 in_last;
  logic [TILES-1:0][UNORM_BITS-1:0] in_zmin;
  logic [TILES-1:0][UNORM_BITS-1:0] in_zmax;

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= '0;
    else
      in_valid <= res_valid;
  end

  for (genvar t = 0; t < TILES; t++) begin : g_input
    logic input_clk;

    dbg_clock_gate u_input_gate (
      .clk     (clk),
      .enable  (res_valid[t]),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (input_clk)
    );

    // the register holds the complement, so that neither the slice's
    // inverted flop output nor its own needs an inverter
    logic [LANE_BITS-1:0]  lane_inverted;
    logic                  last_inverted;
    logic [UNORM_BITS-1:0] zmin_inverted;
    logic [UNORM_BITS-1:0] zmax_inverted;

    always_ff @(posedge input_clk) begin
      lane_inverted <= ~res_lane[t];
      last_inverted <= ~res_last[t];
      zmin_inverted <= ~res_zmin[t];
      zmax_inverted <= ~res_zmax[t];
    end

    assign in_lane[t] = ~lane_inverted;
    assign in_last[t] = ~last_inverted;
    assign in_zmin[t] = ~zmin_inverted;
    assign in_zmax[t] = ~zmax_inverted;
  end

  // winners among the results of one lane
  // Every pair is compared once. A result wins when no other result of its
  // lane is lower (for the minimum) or higher (for the maximum), and a tie
  // goes to the lower tile, so that exactly one result of a lane wins.
  logic [TILES-1:0][TILES-1:0] min_wins;
  logic [TILES-1:0][TILES-1:0] max_wins;
  logic [TILES-1:0][TILES-1:0] same_lane;
  logic [TILES-1:0]            min_winner;
  logic [TILES-1:0]            max_winner;

  always_comb begin
    for (int a = 0; a < TILES; a++) begin
      min_wins[a][a] = 1'b1;
      max_wins[a][a] = 1'b1;
      same_lane[a][a] = 1'b1;
    end
    for (int a = 0; a < TILES; a++) begin
      for (int b = a + 1; b < TILES; b++) begin
        min_wins[a][b] = in_zmin[a] <= in_zmin[b];
        min_wins[b][a] = !min_wins[a][b];
        max_wins[a][b] = in_zmax[a] >= in_zmax[b];
        max_wins[b][a] = !max_wins[a][b];
        same_lane[a][b] = in_lane[a] == in_lane[b];
        same_lane[b][a] = same_lane[a][b];
      end
    end
    for (int a = 0; a < TILES; a++) begin
      min_winner[a] = in_valid[a];
      max_winner[a] = in_valid[a];
      for (int b = 0; b < TILES; b++) begin
        min_winner[a] = min_winner[a] && (!in_valid[b] || !same_lane[a][b] || min_wins[a][b]);
        max_winner[a] = max_winner[a] && (!in_valid[b] || !same_lane[a][b] || max_wins[a][b]);
      end
    end
  end

  // lane opening
  logic [LANES-1:0]           open_hit;
  logic [2:0]                 open_bank;
  logic [7:0]                 open_index;
  logic [TAG_BITS-1:0]        open_tag;

  assign open_bank = {open_ty[0], open_tx[1:0]};
  assign open_index = {open_ty[4:1], open_tx[5:2]};
  assign open_tag = {open_ty[10:5], open_tx[10:6]};

  always_comb begin
    for (int l = 0; l < LANES; l++)
      open_hit[l] = open_valid && open_lane == LANE_BITS'(l);
  end

  // lanes
  logic [LANES-1:0]                 retire;
  logic [LANES-1:0]                 complete;
  logic [LANES-1:0][1:0]            lane_kind;
  logic [LANES-1:0][2:0]            lane_bank;
  logic [LANES-1:0][7:0]            lane_index;
  logic [LANES-1:0][TAG_BITS-1:0]   lane_tag;
  logic [LANES-1:0][UNORM_BITS-1:0] lane_zmin;
  logic [LANES-1:0][UNORM_BITS-1:0] lane_zmax;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    dbg_lane #(
      .LANE (l)
    ) u_lane (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .open_hit   (open_hit[l]),
      .open_kind  (open_kind),
      .open_tiles (open_tiles),
      .open_bank  (open_bank),
      .open_index (open_index),
      .open_tag   (open_tag),
      .in_valid   (in_valid),
      .in_lane    (in_lane),
      .in_last    (in_last),
      .in_zmin    (in_zmin),
      .in_zmax    (in_zmax),
      .min_winner (min_winner),
      .max_winner (max_winner),
      .retire     (retire[l]),
      .free       (lane_free[l]),
      .complete   (complete[l]),
      .kind       (lane_kind[l]),
      .bank       (lane_bank[l]),
      .index      (lane_index[l]),
      .tag        (lane_tag[l]),
      .zmin       (lane_zmin[l]),
      .zmax       (lane_zmax[l])
    );
  end

  // retirement and crossbar
  dbg_retire u_retire (
    .clk        (clk),
    .rst        (rst),
    .complete   (complete),
    .lane_kind  (lane_kind),
    .lane_bank  (lane_bank),
    .lane_index (lane_index),
    .lane_tag   (lane_tag),
    .lane_zmin  (lane_zmin),
    .lane_zmax  (lane_zmax),
    .retire     (retire),
    .bank_valid (bank_valid),
    .bank_kind  (bank_kind),
    .bank_index (bank_index),
    .bank_tag   (bank_tag),
    .bank_zmin  (bank_zmin),
    .bank_zmax  (bank_zmax),
    .bank_full  (bank_full)
  );

endmodule
