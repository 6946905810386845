module dbg_top
  import dbg_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clk_reg,
  input  logic                        rst_reg_n,

  input  logic                        rast_setup_valid,
  output logic                        rast_setup_ready,
  input  logic [PACKET_BITS-1:0]      rast_setup_packet,

  input  logic                        rast_cov_valid,
  output logic                        rast_cov_ready,
  input  logic [TILE_COORD_BITS-1:0]  rast_cov_x,
  input  logic [TILE_COORD_BITS-1:0]  rast_cov_y,
  input  logic [63:0]                 rast_cov_full,
  input  logic [63:0]                 rast_cov_partial,
  input  logic                        rast_cov_flush,
  input  logic                        rast_cov_last,

  output logic                        depth_valid,
  input  logic                        depth_ready,
  output logic [TILE_COORD_BITS-1:0]  depth_x,
  output logic [TILE_COORD_BITS-1:0]  depth_y,
  output logic [UNORM_BITS-1:0]       depth_zmin,
  output logic [UNORM_BITS-1:0]       depth_zmax,

  input  logic                        reg_req,
  input  logic                        reg_we,
  input  logic [15:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,

  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  localparam int BCAST_WIDTH = ENTRY_BITS + 1 + PACKET_BITS / 2;
  localparam int PIX_WIDTH = 1 + 1 + ENTRY_BITS + 2 * TILE_COORD_BITS + 6 + 1 + LANE_BITS + 1;
  localparam int RES_WIDTH = LANE_BITS + 1 + 2 * UNORM_BITS;

  // resets
  logic rst_center;
  logic rst_tile;
  logic rst_reg;
  logic rst_reg_in_clk;

  dbg_reset u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .clk_reg           (clk_reg),
    .rst_reg_n         (rst_reg_n),
    .test_mode         (test_mode),
    .rst_center        (rst_center),
    .rst_tile          (rst_tile),
    .rst_reg           (rst_reg),
    .rst_reg_in_clk    (rst_reg_in_clk)
  );

  // dispatcher
  logic                                  bcast_valid;
  logic [ENTRY_BITS-1:0]                 bcast_entry;
  logic                                  bcast_beat;
  logic [PACKET_BITS/2-1:0]              bcast_data;
  logic [TILES-1:0]                      pix_valid;
  logic [TILES-1:0]                      pix_token;
  logic [TILES-1:0]                      pix_end;
  logic [TILES-1:0][ENTRY_BITS-1:0]      pix_entry;
  logic [TILES-1:0][TILE_COORD_BITS-1:0] pix_tx;
  logic [TILES-1:0][TILE_COORD_BITS-1:0] pix_ty;
  logic [TILES-1:0][2:0]                 pix_px;
  logic [TILES-1:0][2:0]                 pix_py;
  logic [TILES-1:0]                      pix_full;
  logic [TILES-1:0][LANE_BITS-1:0]       pix_lane;
  logic [TILES-1:0]                      pix_last;
  logic [TILES-1:0]                      credit;
  logic [TILES-1:0]                      release_valid;
  logic [TILES-1:0][ENTRY_BITS-1:0]      release_entry;
  logic [LANES-1:0]                      lane_free;
  logic                                  open_valid;
  logic [LANE_BITS-1:0]                  open_lane;
  logic [1:0]                            open_kind;
  logic [TILE_COORD_BITS-1:0]            open_tx;
  logic [TILE_COORD_BITS-1:0]            open_ty;
  logic [TILES-1:0]                      open_tiles;
  logic                                  enable;
  logic                                  invalidate_start;
  logic                                  init_done;
  logic                                  invalidate_done;
  logic                                  flush_done;
  logic                                  invalidate_busy;
  logic                                  dispatch_busy;
  logic                                  ev_triangle;
  logic                                  ev_record;
  logic [3:0]                            ev_partial;
  logic [3:0]                            ev_full;

  dbg_dispatch u_dispatch (
    .clk               (clk),
    .rst               (rst_center),
    .scan_en           (scan_en),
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
    .bcast_valid       (bcast_valid),
    .bcast_entry       (bcast_entry),
    .bcast_beat        (bcast_beat),
    .bcast_data        (bcast_data),
    .pix_valid         (pix_valid),
    .pix_token         (pix_token),
    .pix_end           (pix_end),
    .pix_entry         (pix_entry),
    .pix_tx            (pix_tx),
    .pix_ty            (pix_ty),
    .pix_px            (pix_px),
    .pix_py            (pix_py),
    .pix_full          (pix_full),
    .pix_lane          (pix_lane),
    .pix_last          (pix_last),
    .credit            (credit),
    .release_valid     (release_valid),
    .release_entry     (release_entry),
    .lane_free         (lane_free),
    .open_valid        (open_valid),
    .open_lane         (open_lane),
    .open_kind         (open_kind),
    .open_tx           (open_tx),
    .open_ty           (open_ty),
    .open_tiles        (open_tiles),
    .enable            (enable),
    .invalidate_start  (invalidate_start),
    .init_done         (init_done),
    .invalidate_done   (invalidate_done),
    .invalidate_busy   (invalidate_busy),
    .busy              (dispatch_busy),
    .ev_triangle       (ev_triangle),
    .ev_record         (ev_record),
    .ev_partial        (ev_partial),
    .ev_full           (ev_full)
  );

  // tile transport and tiles
  logic [TILES-1:0]                      res_valid;
  logic [TILES-1:0][LANE_BITS-1:0]       res_lane;
  logic [TILES-1:0]                      res_last;
  logic [TILES-1:0][UNORM_BITS-1:0]      res_zmin;
  logic [TILES-1:0][UNORM_BITS-1:0]      res_zmax;

  // tile 0
  logic                       tile0_rst;
  logic                       tile0_bcast_valid;
  logic [BCAST_WIDTH-1:0]     tile0_bcast;
  logic                       tile0_pix_valid;
  logic [PIX_WIDTH-1:0]       tile0_pix;
  logic                       tile0_credit;
  logic                       tile0_release_valid;
  logic [ENTRY_BITS-1:0]      tile0_release_entry;
  logic                       tile0_res_valid;
  logic [RES_WIDTH-1:0]       tile0_res;
  logic                       tile0_credit_slice;
  logic                       tile0_release_slice;
  logic [ENTRY_BITS-1:0]      tile0_release_entry_slice;
  logic                       tile0_res_slice_valid;
  logic [RES_WIDTH-1:0]       tile0_res_slice;
  logic [LANE_BITS-1:0]       tile0_res_lane;
  logic                       tile0_res_last;
  logic [UNORM_BITS-1:0]      tile0_res_zmin;
  logic [UNORM_BITS-1:0]      tile0_res_zmax;

  always_ff @(posedge clk) begin
    tile0_rst <= rst_tile;
  end

  dbg_slice #(
    .WIDTH      (BCAST_WIDTH),
    .GATED      (1'b1),
    .COMPLEMENT (1'b1)
  ) u_bcast_slice0 (
    .clk       (clk),
    .rst       (rst_center),
    .scan_en   (scan_en),
    .in_valid  (bcast_valid),
    .in_data   ({bcast_entry, bcast_beat, bcast_data}),
    .out_valid (tile0_bcast_valid),
    .out_data  (tile0_bcast)
  );

  dbg_slice #(
    .WIDTH      (PIX_WIDTH),
    .GATED      (1'b1),
    .COMPLEMENT (1'b1)
  ) u_pix_slice0 (
    .clk       (clk),
    .rst       (rst_center),
    .scan_en   (scan_en),
    .in_valid  (pix_valid[0]),
    .in_data   ({pix_token[0], pix_end[0], pix_entry[0], pix_tx[0], pix_ty[0], pix_px[0], pix_py[0], pix_full[0], pix_lane[0], pix_last[0]}),
    .out_valid (tile0_pix_valid),
    .out_data  (tile0_pix)
  );

  dbg_tile u_tile0 (
    .clk           (clk),
    .core_rst      (tile0_rst),
    .bcast_valid   (tile0_bcast_valid),
    .bcast_entry   (tile0_bcast[BCAST_WIDTH-1 -: ENTRY_BITS]),
    .bcast_beat    (tile0_bcast[PACKET_BITS/2]),
    .bcast_data    (tile0_bcast[PACKET_BITS/2-1:0]),
    .pix_valid     (tile0_pix_valid),
    .pix_token     (tile0_pix[PIX_WIDTH-1]),
    .pix_end       (tile0_pix[PIX_WIDTH-2]),
    .pix_entry     (tile0_pix[PIX_WIDTH-3 -: ENTRY_BITS]),
    .pix_tx        (tile0_pix[PIX_WIDTH-6 -: TILE_COORD_BITS]),
    .pix_ty        (tile0_pix[PIX_WIDTH-17 -: TILE_COORD_BITS]),
    .pix_px        (tile0_pix[PIX_WIDTH-28 -: 3]),
    .pix_py        (tile0_pix[PIX_WIDTH-31 -: 3]),
    .pix_full      (tile0_pix[LANE_BITS+1]),
    .pix_lane      (tile0_pix[LANE_BITS:1]),
    .pix_last      (tile0_pix[0]),
    .credit        (tile0_credit),
    .release_valid (tile0_release_valid),
    .release_entry (tile0_release_entry),
    .res_valid     (tile0_res_valid),
    .res_lane      (tile0_res_lane),
    .res_last      (tile0_res_last),
    .res_zmin      (tile0_res_zmin),
    .res_zmax      (tile0_res_zmax),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (scan_out[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  assign tile0_res = {tile0_res_lane, tile0_res_last, tile0_res_zmin, tile0_res_zmax};

  always_ff @(posedge clk) begin
    if (rst_center) begin
      tile0_credit_slice <= 1'b0;
      tile0_release_slice <= 1'b0;
    end else begin
      tile0_credit_slice <= tile0_credit;
      tile0_release_slice <= tile0_release_valid;
    end
  end

  always_ff @(posedge clk) begin
    tile0_release_entry_slice <= tile0_release_entry;
  end

  dbg_slice #(
    .WIDTH (RES_WIDTH),
    .GATED (1'b1)
  ) u_res_slice0 (
    .clk       (clk),
    .rst       (rst_center),
    .scan_en   (scan_en),
    .in_valid  (tile0_res_valid),
    .in_data   (tile0_res),
    .out_valid (tile0_res_slice_valid),
    .out_data  (tile0_res_slice)
  );

  assign credit[0] = tile0_credit_slice;
  assign release_valid[0] = tile0_release_slice;
  assign release_entry[0] = tile0_release_entry_slice;
  assign res_valid[0] = tile0_res_slice_valid;
  assign res_lane[0] = tile0_res_slice[RES_WIDTH-1 -: LANE_BITS];
  assign res_last[0] = tile0_res_slice[2*UNORM_BITS];
  assign res_zmin[0] = tile0_res_slice[2*UNORM_BITS-1 -: UNORM_BITS];
  assign res_zmax[0] = tile0_res_slice[UNORM_BITS-1:0];

  // tile 1
  logic                       tile1_rst;
  logic                       tile1_bcast_valid;
  logic [BCAST_WIDTH-1:0]     tile1_bcast;
  logic                       tile1_pix_valid;
  logic [PIX_WIDTH-1:0]       tile1_pix;
  logic                       tile1_credit;
  logic                       tile1_release_valid;
  logic [ENTRY_BITS-1:0]      tile1_release_entry;
  logic                       tile1_res_valid;
  logic [RES_WIDTH-1:0]       tile1_res;
  logic                       tile1_credit_slice;
  logic                       tile1_release_slice;
  logic [ENTRY_BITS-1:0]      tile1_release_entry_slice;
  logic                       tile1_res_slice_valid;
  logic [RES_WIDTH-1:0]       tile1_res_slice;
  logic [LANE_BITS-1:0]       tile1_res_lane;
  logic                       tile1_res_last;
  logic [UNORM_BITS-1:0]      tile1_res_zmin;
  logic [UNORM_BITS-1:0]      tile1_res_zmax;

  always_ff @(posedge clk) begin
    tile1_rst <= rst_tile;
  end

  // the broadcast slice of tile 0 also serves this neighbour
  assign tile1_bcast_valid = tile0_bcast_valid;
  assign tile1_bcast = tile0_bcast;

  dbg_slice #(
    .WIDTH      (PIX_WIDTH),
    .GATED      (1'b1),
    .COMPLEMENT (1'b1)
  ) u_pix_slice1 (
    .clk       (clk),
    .rst       (rst_center),
    .scan_en   (scan_en),
    .in_valid  (pix_valid[1]),
    .in_data   ({pix_token[1], pix_end[1], pix_entry[1], pix_tx[1], pix_ty[1], pix_px[1], pix_py[1], pix_full[1], pix_lane[1], pix_last[1]}),
    .out_valid (tile1_pix_valid),
    .out_data  (tile1_pix)
  );

  dbg_tile u_tile1 (
    .clk           (clk),
    .core_rst      (tile1_rst),
    .bcast_valid   (tile1_bcast_valid),
    .bcast_entry   (tile1_bcast[BCAST_WIDTH-1 -: ENTRY_BITS]),
    .bcast_beat    (tile1_bcast[PACKET_BITS/2]),
    .bcast_data    (tile1_bcast[PACKET_BITS/2-1:0]),
    .pix_valid     (tile1_pix_valid),
    .pix_token     (tile1_pix[PIX_WIDTH-1]),
    .pix_end       (tile1_pix[PIX_WIDTH-2]),
    .pix_entry     (tile1_pix[PIX_WIDTH-3 -: ENTRY_BITS]),
    .pix_tx        (tile1_pix[PIX_WIDTH-6 -: TILE_COORD_BITS]),
    .pix_ty        (tile1_pix[PIX_WIDTH-17 -: TILE_COORD_BITS]),
    .pix_px        (tile1_pix[PIX_WIDTH-28 -: 3]),
    .pix_py        (tile1_pix[PIX_WIDTH-31 -: 3]),
    .pix_full      (tile1_pix[LANE_BITS+1]),
    .pix_lane      (tile1_pix[LANE_BITS:1]),
    .pix_last      (tile1_pix[0]),
    .credit        (tile1_credit),
    .release_valid (tile1_release_valid),
    .release_entry (tile1_release_entry),
    .res_valid     (tile1_res_valid),
    .res_lane      (tile1_res_lane),
    .res_last      (tile1_res_last),
    .res_zmin      (tile1_res_zmin),
    .res_zmax      (tile1_res_zmax),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (scan_out[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  assign tile1_res = {tile1_res_lane, tile1_res_last, tile1_res_zmin, tile1_res_zmax};

  always_ff @(posedge clk) begin
    if (rst_center) begin
      tile1_credit_slice <= 1'b0;
      tile1_release_slice <= 1'b0;
    end else begin
      tile1_credit_slice <= tile1_credit;
      tile1_release_slice <= tile1_release_valid;
    end
  end

  always_ff @(posedge clk) begin
    tile1_release_entry_slice <= tile1_release_entry;
  end

  dbg_slice #(
    .WIDTH (RES_WIDTH),
    .GATED (1'b1)
  ) u_res_slice1 (
    .clk       (clk),
    .rst       (rst_center),
    .scan_en   (scan_en),
    .in_valid  (tile1_res_valid),
    .in_data   (tile1_res),
    .out_valid (tile1_res_slice_valid),
    .out_data  (tile1_res_slice)
  );

  assign credit[1] = tile1_credit_slice;
  assign release_valid[1] = tile1_release_slice;
  assign release_entry[1] = tile1_release_entry_slice;
  assign res_valid[1] = tile1_res_slice_valid;
  assign res_lane[1] = tile1_res_slice[RES_WIDTH-1 -: LANE_BITS];
  assign res_last[1] = tile1_res_slice[2*UNORM_BITS];
  assign res_zmin[1] = tile1_res_slice[2*UNORM_BITS-1 -: UNORM_BITS];
  assign res_zmax[1] = tile1_res_slice[UNORM_BITS-1:0];

  // tile 2
  logic                       tile2_rst;
  logic                       tile2_bcast_valid;
  logic [BCAST_WIDTH-1:0]     tile2_bcast;
  logic                       tile2_pix_valid;
  logic [PIX_WIDTH-1:0]       tile2_pix;
  logic                       tile2_credit;
  logic                       tile2_release_valid;
  logic [ENTRY_BITS-1:0]      tile2_release_entry;
  logic                       tile2_res_valid;
  logic [RES_WIDTH-1:0]       tile2_res;
  logic                       tile2_credit_slice;
  logic                       tile2_release_slice;
  logic [ENTRY_BITS-1:0]      tile2_release_entry_slice;
  logic                       tile2_res_slice_valid;
  logic [RES_WIDTH-1:0]       tile2_res_slice;
  logic [LANE_BITS-1:0]       tile2_res_lane;
  logic                       tile2_res_last;
  logic [UNORM_BITS-1:0]      tile2_res_zmin;
  logic [UNORM_BITS-1:0]      tile2_res_zmax;

  always_ff @(posedge clk) begin
    tile2_rst <= rst_tile;
  end

  dbg_slice #(
    .WIDTH      (BCAST_WIDTH),
    .GATED      (1'b1),
    .COMPLEMENT (1'b1)
  ) u_bcast_slice2 (
    .clk       (clk),
    .rst       (rst_center),
    .scan_en   (scan_en),
    .in_valid  (bcast_valid),
    .in_data   ({bcast_entry, bcast_beat, bcast_data}),
    .out_valid (tile2_bcast_valid),
    .out_data  (tile2_bcast)
  );

  dbg_slice #(
    .WIDTH      (PIX_WIDTH),
    .GATED      (1'b1),
    .COMPLEMENT (1'b1)
  ) u_pix_slice2 (
    .clk       (clk),
    .rst       (rst_center),
    .scan_en   (scan_en),
    .in_valid  (pix_valid[2]),
    .in_data   ({pix_token[2], pix_end[2], pix_entry[2], pix_tx[2], pix_ty[2], pix_px[2], pix_py[2], pix_full[2], pix_lane[2], pix_last[2]}),
    .out_valid (tile2_pix_valid),
    .out_data  (tile2_pix)
  );

  dbg_tile u_tile2 (
    .clk           (clk),
    .core_rst      (tile2_rst),
    .bcast_valid   (tile2_bcast_valid),
    .bcast_entry   (tile2_bcast[BCAST_WIDTH-1 -: ENTRY_BITS]),
    .bcast_beat    (tile2_bcast[PACKET_BITS/2]),
    .bcast_data    (tile2_bcast[PACKET_BITS/2-1:0]),
    .pix_valid     (tile2_pix_valid),
    .pix_token     (tile2_pix[PIX_WIDTH-1]),
    .pix_end       (tile2_pix[PIX_WIDTH-2]),
    .pix_entry     (tile2_pix[PIX_WIDTH-3 -: ENTRY_BITS]),
    .pix_tx        (tile2_pix[PIX_WIDTH-6 -: TILE_COORD_BITS]),
    .pix_ty        (tile2_pix[PIX_WIDTH-17 -: TILE_COORD_BITS]),
    .pix_px        (tile2_pix[PIX_WIDTH-28 -: 3]),
    .pix_py        (tile2_pix[PIX_WIDTH-31 -: 3]),
    .pix_full      (tile2_pix[LANE_BITS+1]),
    .pix_lane      (tile2_pix[LANE_BITS:1]),
    .pix_last      (tile2_pix[0]),
    .credit        (tile2_credit),
    .release_valid (tile2_release_valid),
    .release_entry (tile2_release_entry),
    .res_valid     (tile2_res_valid),
    .res_lane      (tile2_res_lane),
    .res_last      (tile2_res_last),
    .res_zmin      (tile2_res_zmin),
    .res_zmax      (tile2_res_zmax),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (scan_out[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  assign tile2_res = {tile2_res_lane, tile2_res_last, tile2_res_zmin, tile2_res_zmax};

  always_ff @(posedge clk) begin
    if (rst_center) begin
      tile2_credit_slice <= 1'b0;
      tile2_release_slice <= 1'b0;
    end else begin
      tile2_credit_slice <= tile2_credit;
      tile2_release_slice <= tile2_release_valid;
    end
  end

  always_ff @(posedge clk) begin
    tile2_release_entry_slice <= tile2_release_entry;
  end

  dbg_slice #(
    .WIDTH (RES_WIDTH),
    .GATED (1'b1)
  ) u_res_slice2 (
    .clk       (clk),
    .rst       (rst_center),
    .scan_en   (scan_en),
    .in_valid  (tile2_res_valid),
    .in_data   (tile2_res),
    .out_valid (tile2_res_slice_valid),
    .out_data  (tile2_res_slice)
  );

  assign credit[2] = tile2_credit_slice;
  assign release_valid[2] = tile2_release_slice;
  assign release_entry[2] = tile2_release_entry_slice;
  assign res_valid[2] = tile2_res_slice_valid;
  assign res_lane[2] = tile2_res_slice[RES_WIDTH-1 -: LANE_BITS];
  assign res_last[2] = tile2_res_slice[2*UNORM_BITS];
  assign res_zmin[2] = tile2_res_slice[2*UNORM_BITS-1 -: UNORM_BITS];
  assign res_zmax[2] = tile2_res_slice[UNORM_BITS-1:0];

  // tile 3
  logic                       tile3_rst;
  logic                       tile3_bcast_valid;
  logic [BCAST_WIDTH-1:0]     tile3_bcast;
  logic                       tile3_pix_valid;
  logic [PIX_WIDTH-1:0]       tile3_pix;
  logic                       tile3_credit;
  logic                       tile3_release_valid;
  logic [ENTRY_BITS-1:0]      tile3_release_entry;
  logic                       tile3_res_valid;
  logic [RES_WIDTH-1:0]       tile3_res;
  logic                       tile3_credit_slice;
  logic                       tile3_release_slice;
  logic [ENTRY_BITS-1:0]      tile3_release_entry_slice;
  logic                       tile3_res_slice_valid;
  logic [RES_WIDTH-1:0]       tile3_res_slice;
  logic [LANE_BITS-1:0]       tile3_res_lane;
  logic                       tile3_res_last;
  logic [UNORM_BITS-1:0]      tile3_res_zmin;
  logic [UNORM_BITS-1:0]      tile3_res_zmax;

  always_ff @(posedge clk) begin
    tile3_rst <= rst_tile;
  end

  // the broadcast slice of tile 2 also serves this neighbour
  assign tile3_bcast_valid = tile2_bcast_valid;
  assign tile3_bcast = tile2_bcast;

  dbg_slice #(
    .WIDTH      (PIX_WIDTH),
    .GATED      (1'b1),
    .COMPLEMENT (1'b1)
  ) u_pix_slice3 (
    .clk       (clk),
    .rst       (rst_center),
    .scan_en   (scan_en),
    .in_valid  (pix_valid[3]),
    .in_data   ({pix_token[3], pix_end[3], pix_entry[3], pix_tx[3], pix_ty[3], pix_px[3], pix_py[3], pix_full[3], pix_lane[3], pix_last[3]}),
    .out_valid (tile3_pix_valid),
    .out_data  (tile3_pix)
  );

  dbg_tile u_tile3 (
    .clk           (clk),
    .core_rst      (tile3_rst),
    .bcast_valid   (tile3_bcast_valid),
    .bcast_entry   (tile3_bcast[BCAST_WIDTH-1 -: ENTRY_BITS]),
    .bcast_beat    (tile3_bcast[PACKET_BITS/2]),
    .bcast_data    (tile3_bcast[PACKET_BITS/2-1:0]),
    .pix_valid     (tile3_pix_valid),
    .pix_token     (tile3_pix[PIX_WIDTH-1]),
    .pix_end       (tile3_pix[PIX_WIDTH-2]),
    .pix_entry     (tile3_pix[PIX_WIDTH-3 -: ENTRY_BITS]),
    .pix_tx        (tile3_pix[PIX_WIDTH-6 -: TILE_COORD_BITS]),
    .pix_ty        (tile3_pix[PIX_WIDTH-17 -: TILE_COORD_BITS]),
    .pix_px        (tile3_pix[PIX_WIDTH-28 -: 3]),
    .pix_py        (tile3_pix[PIX_WIDTH-31 -: 3]),
    .pix_full      (tile3_pix[LANE_BITS+1]),
    .pix_lane      (tile3_pix[LANE_BITS:1]),
    .pix_last      (tile3_pix[0]),
    .credit        (tile3_credit),
    .release_valid (tile3_release_valid),
    .release_entry (tile3_release_entry),
    .res_valid     (tile3_res_valid),
    .res_lane      (tile3_res_lane),
    .res_last      (tile3_res_last),
    .res_zmin      (tile3_res_zmin),
    .res_zmax      (tile3_res_zmax),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (scan_out[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  assign tile3_res = {tile3_res_lane, tile3_res_last, tile3_res_zmin, tile3_res_zmax};

  always_ff @(posedge clk) begin
    if (rst_center) begin
      tile3_credit_slice <= 1'b0;
      tile3_release_slice <= 1'b0;
    end else begin
      tile3_credit_slice <= tile3_credit;
      tile3_release_slice <= tile3_release_valid;
    end
  end

  always_ff @(posedge clk) begin
    tile3_release_entry_slice <= tile3_release_entry;
  end

  dbg_slice #(
    .WIDTH (RES_WIDTH),
    .GATED (1'b1)
  ) u_res_slice3 (
    .clk       (clk),
    .rst       (rst_center),
    .scan_en   (scan_en),
    .in_valid  (tile3_res_valid),
    .in_data   (tile3_res),
    .out_valid (tile3_res_slice_valid),
    .out_data  (tile3_res_slice)
  );

  assign credit[3] = tile3_credit_slice;
  assign release_valid[3] = tile3_release_slice;
  assign release_entry[3] = tile3_release_entry_slice;
  assign res_valid[3] = tile3_res_slice_valid;
  assign res_lane[3] = tile3_res_slice[RES_WIDTH-1 -: LANE_BITS];
  assign res_last[3] = tile3_res_slice[2*UNORM_BITS];
  assign res_zmin[3] = tile3_res_slice[2*UNORM_BITS-1 -: UNORM_BITS];
  assign res_zmax[3] = tile3_res_slice[UNORM_BITS-1:0];

  // tile 4
  logic                       tile4_rst;
  logic                       tile4_bcast_valid;
  logic [BCAST_WIDTH-1:0]     tile4_bcast;
  logic                       tile4_pix_valid;
  logic [PIX_WIDTH-1:0]       tile4_pix;
  logic                       tile4_credit;
  logic                       tile4_release_valid;
  logic [ENTRY_BITS-1:0]      tile4_release_entry;
  logic                       tile4_res_valid;
  logic [RES_WIDTH-1:0]       tile4_res;
  logic                       tile4_credit_slice;
  logic                       tile4_release_slice;
  logic [ENTRY_BITS-1:0]      tile4_release_entry_slice;
  logic                       tile4_res_slice_valid;
  logic [RES_WIDTH-1:0]       tile4_res_slice;
  logic [LANE_BITS-1:0]       tile4_res_lane;
  logic                       tile4_res_last;
  logic [UNORM_BITS-1:0]      tile4_res_zmin;
  logic [UNORM_BITS-1:0]      tile4_res_zmax;

  always_ff @(posedge clk) begin
    tile4_rst <= rst_tile;
  end

  dbg_slice #(
    .WIDTH      (BCAST_WIDTH),
    .GATED      (1'b1),
    .COMPLEMENT (1'b1)
  ) u_bcast_slice4 (
    .clk       (clk),
    .rst       (rst_center),
    .scan_en   (scan_en),
    .in_valid  (bcast_valid),
    .in_data   ({bcast_entry, bcast_beat, bcast_data}),
    .out_valid (tile4_bcast_valid),
    .out_data  (tile4_bcast)
  );

  dbg_slice #(
    .WIDTH      (PIX_WIDTH),
    .GATED      (1'b1),
    .COMPLEMENT (1'b1)
  ) u_pix_slice4 (
    .clk       (clk),
    .rst       (rst_center),
    .scan_en   (scan_en),
    .in_valid  (pix_valid[4]),
    .in_data   ({pix_token[4], pix_end[4], pix_entry[4], pix_tx[4], pix_ty[4], pix_px[4], pix_py[4], pix_full[4], pix_lane[4], pix_last[4]}),
    .out_valid (tile4_pix_valid),
    .out_data  (tile4_pix)
  );

  dbg_tile u_tile4 (
    .clk           (clk),
    .core_rst      (tile4_rst),
    .bcast_valid   (tile4_bcast_valid),
    .bcast_entry   (tile4_bcast[BCAST_WIDTH-1 -: ENTRY_BITS]),
    .bcast_beat    (tile4_bcast[PACKET_BITS/2]),
    .bcast_data    (tile4_bcast[PACKET_BITS/2-1:0]),
    .pix_valid     (tile4_pix_valid),
    .pix_token     (tile4_pix[PIX_WIDTH-1]),
    .pix_end       (tile4_pix[PIX_WIDTH-2]),
    .pix_entry     (tile4_pix[PIX_WIDTH-3 -: ENTRY_BITS]),
    .pix_tx        (tile4_pix[PIX_WIDTH-6 -: TILE_COORD_BITS]),
    .pix_ty        (tile4_pix[PIX_WIDTH-17 -: TILE_COORD_BITS]),
    .pix_px        (tile4_pix[PIX_WIDTH-28 -: 3]),
    .pix_py        (tile4_pix[PIX_WIDTH-31 -: 3]),
    .pix_full      (tile4_pix[LANE_BITS+1]),
    .pix_lane      (tile4_pix[LANE_BITS:1]),
    .pix_last      (tile4_pix[0]),
    .credit        (tile4_credit),
    .release_valid (tile4_release_valid),
    .release_entry (tile4_release_entry),
    .res_valid     (tile4_res_valid),
    .res_lane      (tile4_res_lane),
    .res_last      (tile4_res_last),
    .res_zmin      (tile4_res_zmin),
    .res_zmax      (tile4_res_zmax),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (scan_out[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  assign tile4_res = {tile4_res_lane, tile4_res_last, tile4_res_zmin, tile4_res_zmax};

  always_ff @(posedge clk) begin
    if (rst_center) begin
      tile4_credit_slice <= 1'b0;
      tile4_release_slice <= 1'b0;
    end else begin
      tile4_credit_slice <= tile4_credit;
      tile4_release_slice <= tile4_release_valid;
    end
  end

  always_ff @(posedge clk) begin
    tile4_release_entry_slice <= tile4_release_entry;
  end

  dbg_slice #(
    .WIDTH (RES_WIDTH),
    .GATED (1'b1)
  ) u_res_slice4 (
    .clk       (clk),
    .rst       (rst_center),
    .scan_en   (scan_en),
    .in_valid  (tile4_res_valid),
    .in_data   (tile4_res),
    .out_valid (tile4_res_slice_valid),
    .out_data  (tile4_res_slice)
  );

  assign credit[4] = tile4_credit_slice;
  assign release_valid[4] = tile4_release_slice;
  assign release_entry[4] = tile4_release_entry_slice;
  assign res_valid[4] = tile4_res_slice_valid;
  assign res_lane[4] = tile4_res_slice[RES_WIDTH-1 -: LANE_BITS];
  assign res_last[4] = tile4_res_slice[2*UNORM_BITS];
  assign res_zmin[4] = tile4_res_slice[2*UNORM_BITS-1 -: UNORM_BITS];
  assign res_zmax[4] = tile4_res_slice[UNORM_BITS-1:0];

  // tile 5
  logic                       tile5_rst;
  logic                       tile5_bcast_valid;
  logic [BCAST_WIDTH-1:0]     tile5_bcast;
  logic                       tile5_pix_valid;
  logic [PIX_WIDTH-1:0]       tile5_pix;
  logic                       tile5_credit;
  logic                       tile5_release_valid;
  logic [ENTRY_BITS-1:0]      tile5_release_entry;
  logic                       tile5_res_valid;
  logic [RES_WIDTH-1:0]       tile5_res;
  logic                       tile5_credit_slice;
  logic                       tile5_release_slice;
  logic [ENTRY_BITS-1:0]      tile5_release_entry_slice;
  logic                       tile5_res_slice_valid;
  logic [RES_WIDTH-1:0]       tile5_res_slice;
  logic [LANE_BITS-1:0]       tile5_res_lane;
  logic                       tile5_res_last;
  logic [UNORM_BITS-1:0]      tile5_res_zmin;
  logic [UNORM_BITS-1:0]      tile5_res_zmax;

  always_ff @(posedge clk) begin
    tile5_rst <= rst_tile;
  end

  // the broadcast slice of tile 4 also serves this neighbour
  assign tile5_bcast_valid = tile4_bcast_valid;
  assign tile5_bcast = tile4_bcast;

  dbg_slice #(
    .WIDTH      (PIX_WIDTH),
    .GATED      (1'b1),
    .COMPLEMENT (1'b1)
  ) u_pix_slice5 (
    .clk       (clk),
    .rst       (rst_center),
    .scan_en   (scan_en),
    .in_valid  (pix_valid[5]),
    .in_data   ({pix_token[5], pix_end[5], pix_entry[5], pix_tx[5], pix_ty[5], pix_px[5], pix_py[5], pix_full[5], pix_lane[5], pix_last[5]}),
    .out_valid (tile5_pix_valid),
    .out_data  (tile5_pix)
  );

  dbg_tile u_tile5 (
    .clk           (clk),
    .core_rst      (tile5_rst),
    .bcast_valid   (tile5_bcast_valid),
    .bcast_entry   (tile5_bcast[BCAST_WIDTH-1 -: ENTRY_BITS]),
    .bcast_beat    (tile5_bcast[PACKET_BITS/2]),
    .bcast_data    (tile5_bcast[PACKET_BITS/2-1:0]),
    .pix_valid     (tile5_pix_valid),
    .pix_token     (tile5_pix[PIX_WIDTH-1]),
    .pix_end       (tile5_pix[PIX_WIDTH-2]),
    .pix_entry     (tile5_pix[PIX_WIDTH-3 -: ENTRY_BITS]),
    .pix_tx        (tile5_pix[PIX_WIDTH-6 -: TILE_COORD_BITS]),
    .pix_ty        (tile5_pix[PIX_WIDTH-17 -: TILE_COORD_BITS]),
    .pix_px        (tile5_pix[PIX_WIDTH-28 -: 3]),
    .pix_py        (tile5_pix[PIX_WIDTH-31 -: 3]),
    .pix_full      (tile5_pix[LANE_BITS+1]),
    .pix_lane      (tile5_pix[LANE_BITS:1]),
    .pix_last      (tile5_pix[0]),
    .credit        (tile5_credit),
    .release_valid (tile5_release_valid),
    .release_entry (tile5_release_entry),
    .res_valid     (tile5_res_valid),
    .res_lane      (tile5_res_lane),
    .res_last      (tile5_res_last),
    .res_zmin      (tile5_res_zmin),
    .res_zmax      (tile5_res_zmax),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (scan_out[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  assign tile5_res = {tile5_res_lane, tile5_res_last, tile5_res_zmin, tile5_res_zmax};

  always_ff @(posedge clk) begin
    if (rst_center) begin
      tile5_credit_slice <= 1'b0;
      tile5_release_slice <= 1'b0;
    end else begin
      tile5_credit_slice <= tile5_credit;
      tile5_release_slice <= tile5_release_valid;
    end
  end

  always_ff @(posedge clk) begin
    tile5_release_entry_slice <= tile5_release_entry;
  end

  dbg_slice #(
    .WIDTH (RES_WIDTH),
    .GATED (1'b1)
  ) u_res_slice5 (
    .clk       (clk),
    .rst       (rst_center),
    .scan_en   (scan_en),
    .in_valid  (tile5_res_valid),
    .in_data   (tile5_res),
    .out_valid (tile5_res_slice_valid),
    .out_data  (tile5_res_slice)
  );

  assign credit[5] = tile5_credit_slice;
  assign release_valid[5] = tile5_release_slice;
  assign release_entry[5] = tile5_release_entry_slice;
  assign res_valid[5] = tile5_res_slice_valid;
  assign res_lane[5] = tile5_res_slice[RES_WIDTH-1 -: LANE_BITS];
  assign res_last[5] = tile5_res_slice[2*UNORM_BITS];
  assign res_zmin[5] = tile5_res_slice[2*UNORM_BITS-1 -: UNORM_BITS];
  assign res_zmax[5] = tile5_res_slice[UNORM_BITS-1:0];

  // tile 6
  logic                       tile6_rst;
  logic                       tile6_bcast_valid;
  logic [BCAST_WIDTH-1:0]     tile6_bcast;
  logic                       tile6_pix_valid;
  logic [PIX_WIDTH-1:0]       tile6_pix;
  logic                       tile6_credit;
  logic                       tile6_release_valid;
  logic [ENTRY_BITS-1:0]      tile6_release_entry;
  logic                       tile6_res_valid;
  logic [RES_WIDTH-1:0]       tile6_res;
  logic                       tile6_credit_slice;
  logic                       tile6_release_slice;
  logic [ENTRY_BITS-1:0]      tile6_release_entry_slice;
  logic                       tile6_res_slice_valid;
  logic [RES_WIDTH-1:0]       tile6_res_slice;
  logic [LANE_BITS-1:0]       tile6_res_lane;
  logic                       tile6_res_last;
  logic [UNORM_BITS-1:0]      tile6_res_zmin;
  logic [UNORM_BITS-1:0]      tile6_res_zmax;

  always_ff @(posedge clk) begin
    tile6_rst <= rst_tile;
  end

  dbg_slice #(
    .WIDTH      (BCAST_WIDTH),
    .GATED      (1'b1),
    .COMPLEMENT (1'b1)
  ) u_bcast_slice6 (
    .clk       (clk),
    .rst       (rst_center),
    .scan_en   (scan_en),
    .in_valid  (bcast_valid),
    .in_data   ({bcast_entry, bcast_beat, bcast_data}),
    .out_valid (tile6_bcast_valid),
    .out_data  (tile6_bcast)
  );

  dbg_slice #(
    .WIDTH      (PIX_WIDTH),
    .GATED      (1'b1),
    .COMPLEMENT (1'b1)
  ) u_pix_slice6 (
    .clk       (clk),
    .rst       (rst_center),
    .scan_en   (scan_en),
    .in_valid  (pix_valid[6]),
    .in_data   ({pix_token[6], pix_end[6], pix_entry[6], pix_tx[6], pix_ty[6], pix_px[6], pix_py[6], pix_full[6], pix_lane[6], pix_last[6]}),
    .out_valid (tile6_pix_valid),
    .out_data  (tile6_pix)
  );

  dbg_tile u_tile6 (
    .clk           (clk),
    .core_rst      (tile6_rst),
    .bcast_valid   (tile6_bcast_valid),
    .bcast_entry   (tile6_bcast[BCAST_WIDTH-1 -: ENTRY_BITS]),
    .bcast_beat    (tile6_bcast[PACKET_BITS/2]),
    .bcast_data    (tile6_bcast[PACKET_BITS/2-1:0]),
    .pix_valid     (tile6_pix_valid),
    .pix_token     (tile6_pix[PIX_WIDTH-1]),
    .pix_end       (tile6_pix[PIX_WIDTH-2]),
    .pix_entry     (tile6_pix[PIX_WIDTH-3 -: ENTRY_BITS]),
    .pix_tx        (tile6_pix[PIX_WIDTH-6 -: TILE_COORD_BITS]),
    .pix_ty        (tile6_pix[PIX_WIDTH-17 -: TILE_COORD_BITS]),
    .pix_px        (tile6_pix[PIX_WIDTH-28 -: 3]),
    .pix_py        (tile6_pix[PIX_WIDTH-31 -: 3]),
    .pix_full      (tile6_pix[LANE_BITS+1]),
    .pix_lane      (tile6_pix[LANE_BITS:1]),
    .pix_last      (tile6_pix[0]),
    .credit        (tile6_credit),
    .release_valid (tile6_release_valid),
    .release_entry (tile6_release_entry),
    .res_valid     (tile6_res_valid),
    .res_lane      (tile6_res_lane),
    .res_last      (tile6_res_last),
    .res_zmin      (tile6_res_zmin),
    .res_zmax      (tile6_res_zmax),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (scan_out[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  assign tile6_res = {tile6_res_lane, tile6_res_last, tile6_res_zmin, tile6_res_zmax};

  always_ff @(posedge clk) begin
    if (rst_center) begin
      tile6_credit_slice <= 1'b0;
      tile6_release_slice <= 1'b0;
    end else begin
      tile6_credit_slice <= tile6_credit;
      tile6_release_slice <= tile6_release_valid;
    end
  end

  always_ff @(posedge clk) begin
    tile6_release_entry_slice <= tile6_release_entry;
  end

  dbg_slice #(
    .WIDTH (RES_WIDTH),
    .GATED (1'b1)
  ) u_res_slice6 (
    .clk       (clk),
    .rst       (rst_center),
    .scan_en   (scan_en),
    .in_valid  (tile6_res_valid),
    .in_data   (tile6_res),
    .out_valid (tile6_res_slice_valid),
    .out_data  (tile6_res_slice)
  );

  assign credit[6] = tile6_credit_slice;
  assign release_valid[6] = tile6_release_slice;
  assign release_entry[6] = tile6_release_entry_slice;
  assign res_valid[6] = tile6_res_slice_valid;
  assign res_lane[6] = tile6_res_slice[RES_WIDTH-1 -: LANE_BITS];
  assign res_last[6] = tile6_res_slice[2*UNORM_BITS];
  assign res_zmin[6] = tile6_res_slice[2*UNORM_BITS-1 -: UNORM_BITS];
  assign res_zmax[6] = tile6_res_slice[UNORM_BITS-1:0];

  // tile 7
  logic                       tile7_rst;
  logic                       tile7_bcast_valid;
  logic [BCAST_WIDTH-1:0]     tile7_bcast;
  logic                       tile7_pix_valid;
  logic [PIX_WIDTH-1:0]       tile7_pix;
  logic                       tile7_credit;
  logic                       tile7_release_valid;
  logic [ENTRY_BITS-1:0]      tile7_release_entry;
  logic                       tile7_res_valid;
  logic [RES_WIDTH-1:0]       tile7_res;
  logic                       tile7_credit_slice;
  logic                       tile7_release_slice;
  logic [ENTRY_BITS-1:0]      tile7_release_entry_slice;
  logic                       tile7_res_slice_valid;
  logic [RES_WIDTH-1:0]       tile7_res_slice;
  logic [LANE_BITS-1:0]       tile7_res_lane;
  logic                       tile7_res_last;
  logic [UNORM_BITS-1:0]      tile7_res_zmin;
  logic [UNORM_BITS-1:0]      tile7_res_zmax;

  always_ff @(posedge clk) begin
    tile7_rst <= rst_tile;
  end

  // the broadcast slice of tile 6 also serves this neighbour
  assign tile7_bcast_valid = tile6_bcast_valid;
  assign tile7_bcast = tile6_bcast;

  dbg_slice #(
    .WIDTH      (PIX_WIDTH),
    .GATED      (1'b1),
    .COMPLEMENT (1'b1)
  ) u_pix_slice7 (
    .clk       (clk),
    .rst       (rst_center),
    .scan_en   (scan_en),
    .in_valid  (pix_valid[7]),
    .in_data   ({pix_token[7], pix_end[7], pix_entry[7], pix_tx[7], pix_ty[7], pix_px[7], pix_py[7], pix_full[7], pix_lane[7], pix_last[7]}),
    .out_valid (tile7_pix_valid),
    .out_data  (tile7_pix)
  );

  dbg_tile u_tile7 (
    .clk           (clk),
    .core_rst      (tile7_rst),
    .bcast_valid   (tile7_bcast_valid),
    .bcast_entry   (tile7_bcast[BCAST_WIDTH-1 -: ENTRY_BITS]),
    .bcast_beat    (tile7_bcast[PACKET_BITS/2]),
    .bcast_data    (tile7_bcast[PACKET_BITS/2-1:0]),
    .pix_valid     (tile7_pix_valid),
    .pix_token     (tile7_pix[PIX_WIDTH-1]),
    .pix_end       (tile7_pix[PIX_WIDTH-2]),
    .pix_entry     (tile7_pix[PIX_WIDTH-3 -: ENTRY_BITS]),
    .pix_tx        (tile7_pix[PIX_WIDTH-6 -: TILE_COORD_BITS]),
    .pix_ty        (tile7_pix[PIX_WIDTH-17 -: TILE_COORD_BITS]),
    .pix_px        (tile7_pix[PIX_WIDTH-28 -: 3]),
    .pix_py        (tile7_pix[PIX_WIDTH-31 -: 3]),
    .pix_full      (tile7_pix[LANE_BITS+1]),
    .pix_lane      (tile7_pix[LANE_BITS:1]),
    .pix_last      (tile7_pix[0]),
    .credit        (tile7_credit),
    .release_valid (tile7_release_valid),
    .release_entry (tile7_release_entry),
    .res_valid     (tile7_res_valid),
    .res_lane      (tile7_res_lane),
    .res_last      (tile7_res_last),
    .res_zmin      (tile7_res_zmin),
    .res_zmax      (tile7_res_zmax),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (scan_out[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  assign tile7_res = {tile7_res_lane, tile7_res_last, tile7_res_zmin, tile7_res_zmax};

  always_ff @(posedge clk) begin
    if (rst_center) begin
      tile7_credit_slice <= 1'b0;
      tile7_release_slice <= 1'b0;
    end else begin
      tile7_credit_slice <= tile7_credit;
      tile7_release_slice <= tile7_release_valid;
    end
  end

  always_ff @(posedge clk) begin
    tile7_release_entry_slice <= tile7_release_entry;
  end

  dbg_slice #(
    .WIDTH (RES_WIDTH),
    .GATED (1'b1)
  ) u_res_slice7 (
    .clk       (clk),
    .rst       (rst_center),
    .scan_en   (scan_en),
    .in_valid  (tile7_res_valid),
    .in_data   (tile7_res),
    .out_valid (tile7_res_slice_valid),
    .out_data  (tile7_res_slice)
  );

  assign credit[7] = tile7_credit_slice;
  assign release_valid[7] = tile7_release_slice;
  assign release_entry[7] = tile7_release_entry_slice;
  assign res_valid[7] = tile7_res_slice_valid;
  assign res_lane[7] = tile7_res_slice[RES_WIDTH-1 -: LANE_BITS];
  assign res_last[7] = tile7_res_slice[2*UNORM_BITS];
  assign res_zmin[7] = tile7_res_slice[2*UNORM_BITS-1 -: UNORM_BITS];
  assign res_zmax[7] = tile7_res_slice[UNORM_BITS-1:0];

  // reduction lanes and retirement
  logic [BANKS-1:0]                  bank_valid;
  logic [BANKS-1:0][1:0]             bank_kind;
  logic [BANKS-1:0][7:0]             bank_index;
  logic [BANKS-1:0][TAG_BITS-1:0]    bank_tag;
  logic [BANKS-1:0][UNORM_BITS-1:0]  bank_zmin;
  logic [BANKS-1:0][UNORM_BITS-1:0]  bank_zmax;
  logic [BANKS-1:0]                  bank_full;

  dbg_lanes u_lanes (
    .clk        (clk),
    .rst        (rst_center),
    .scan_en    (scan_en),
    .open_valid (open_valid),
    .open_lane  (open_lane),
    .open_kind  (open_kind),
    .open_tx    (open_tx),
    .open_ty    (open_ty),
    .open_tiles (open_tiles),
    .lane_free  (lane_free),
    .res_valid  (res_valid),
    .res_lane   (res_lane),
    .res_last   (res_last),
    .res_zmin   (res_zmin),
    .res_zmax   (res_zmax),
    .bank_valid (bank_valid),
    .bank_kind  (bank_kind),
    .bank_index (bank_index),
    .bank_tag   (bank_tag),
    .bank_zmin  (bank_zmin),
    .bank_zmax  (bank_zmax),
    .bank_full  (bank_full)
  );

  // cache banks
  logic [BANKS-1:0]                       ev_valid;
  logic [BANKS-1:0][TILE_COORD_BITS-1:0]  ev_x;
  logic [BANKS-1:0][TILE_COORD_BITS-1:0]  ev_y;
  logic [BANKS-1:0][UNORM_BITS-1:0]       ev_zmin;
  logic [BANKS-1:0][UNORM_BITS-1:0]       ev_zmax;
  logic [BANKS-1:0]                       ev_pop;
  logic [BANKS-1:0]                       bank_init_done;
  logic [BANKS-1:0]                       bank_flush_done;
  logic [BANKS-1:0]                       bank_invalidate_done;
  logic [BANKS-1:0]                       bank_idle;
  logic [BANKS-1:0]                       ev_update;
  logic [BANKS-1:0]                       ev_hit;

  dbg_bank #(
    .BANK (0)
  ) u_bank0 (
    .clk             (clk),
    .rst             (rst_center),
    .scan_en         (scan_en),
    .cmd_valid       (bank_valid[0]),
    .cmd_kind        (bank_kind[0]),
    .cmd_index       (bank_index[0]),
    .cmd_tag         (bank_tag[0]),
    .cmd_zmin        (bank_zmin[0]),
    .cmd_zmax        (bank_zmax[0]),
    .cmd_full        (bank_full[0]),
    .ev_valid        (ev_valid[0]),
    .ev_x            (ev_x[0]),
    .ev_y            (ev_y[0]),
    .ev_zmin         (ev_zmin[0]),
    .ev_zmax         (ev_zmax[0]),
    .ev_pop          (ev_pop[0]),
    .init_done       (bank_init_done[0]),
    .flush_done      (bank_flush_done[0]),
    .invalidate_done (bank_invalidate_done[0]),
    .idle            (bank_idle[0]),
    .ev_update       (ev_update[0]),
    .ev_hit          (ev_hit[0])
  );

  dbg_bank #(
    .BANK (1)
  ) u_bank1 (
    .clk             (clk),
    .rst             (rst_center),
    .scan_en         (scan_en),
    .cmd_valid       (bank_valid[1]),
    .cmd_kind        (bank_kind[1]),
    .cmd_index       (bank_index[1]),
    .cmd_tag         (bank_tag[1]),
    .cmd_zmin        (bank_zmin[1]),
    .cmd_zmax        (bank_zmax[1]),
    .cmd_full        (bank_full[1]),
    .ev_valid        (ev_valid[1]),
    .ev_x            (ev_x[1]),
    .ev_y            (ev_y[1]),
    .ev_zmin         (ev_zmin[1]),
    .ev_zmax         (ev_zmax[1]),
    .ev_pop          (ev_pop[1]),
    .init_done       (bank_init_done[1]),
    .flush_done      (bank_flush_done[1]),
    .invalidate_done (bank_invalidate_done[1]),
    .idle            (bank_idle[1]),
    .ev_update       (ev_update[1]),
    .ev_hit          (ev_hit[1])
  );

  dbg_bank #(
    .BANK (2)
  ) u_bank2 (
    .clk             (clk),
    .rst             (rst_center),
    .scan_en         (scan_en),
    .cmd_valid       (bank_valid[2]),
    .cmd_kind        (bank_kind[2]),
    .cmd_index       (bank_index[2]),
    .cmd_tag         (bank_tag[2]),
    .cmd_zmin        (bank_zmin[2]),
    .cmd_zmax        (bank_zmax[2]),
    .cmd_full        (bank_full[2]),
    .ev_valid        (ev_valid[2]),
    .ev_x            (ev_x[2]),
    .ev_y            (ev_y[2]),
    .ev_zmin         (ev_zmin[2]),
    .ev_zmax         (ev_zmax[2]),
    .ev_pop          (ev_pop[2]),
    .init_done       (bank_init_done[2]),
    .flush_done      (bank_flush_done[2]),
    .invalidate_done (bank_invalidate_done[2]),
    .idle            (bank_idle[2]),
    .ev_update       (ev_update[2]),
    .ev_hit          (ev_hit[2])
  );

  dbg_bank #(
    .BANK (3)
  ) u_bank3 (
    .clk             (clk),
    .rst             (rst_center),
    .scan_en         (scan_en),
    .cmd_valid       (bank_valid[3]),
    .cmd_kind        (bank_kind[3]),
    .cmd_index       (bank_index[3]),
    .cmd_tag         (bank_tag[3]),
    .cmd_zmin        (bank_zmin[3]),
    .cmd_zmax        (bank_zmax[3]),
    .cmd_full        (bank_full[3]),
    .ev_valid        (ev_valid[3]),
    .ev_x            (ev_x[3]),
    .ev_y            (ev_y[3]),
    .ev_zmin         (ev_zmin[3]),
    .ev_zmax         (ev_zmax[3]),
    .ev_pop          (ev_pop[3]),
    .init_done       (bank_init_done[3]),
    .flush_done      (bank_flush_done[3]),
    .invalidate_done (bank_invalidate_done[3]),
    .idle            (bank_idle[3]),
    .ev_update       (ev_update[3]),
    .ev_hit          (ev_hit[3])
  );

  dbg_bank #(
    .BANK (4)
  ) u_bank4 (
    .clk             (clk),
    .rst             (rst_center),
    .scan_en         (scan_en),
    .cmd_valid       (bank_valid[4]),
    .cmd_kind        (bank_kind[4]),
    .cmd_index       (bank_index[4]),
    .cmd_tag         (bank_tag[4]),
    .cmd_zmin        (bank_zmin[4]),
    .cmd_zmax        (bank_zmax[4]),
    .cmd_full        (bank_full[4]),
    .ev_valid        (ev_valid[4]),
    .ev_x            (ev_x[4]),
    .ev_y            (ev_y[4]),
    .ev_zmin         (ev_zmin[4]),
    .ev_zmax         (ev_zmax[4]),
    .ev_pop          (ev_pop[4]),
    .init_done       (bank_init_done[4]),
    .flush_done      (bank_flush_done[4]),
    .invalidate_done (bank_invalidate_done[4]),
    .idle            (bank_idle[4]),
    .ev_update       (ev_update[4]),
    .ev_hit          (ev_hit[4])
  );

  dbg_bank #(
    .BANK (5)
  ) u_bank5 (
    .clk             (clk),
    .rst             (rst_center),
    .scan_en         (scan_en),
    .cmd_valid       (bank_valid[5]),
    .cmd_kind        (bank_kind[5]),
    .cmd_index       (bank_index[5]),
    .cmd_tag         (bank_tag[5]),
    .cmd_zmin        (bank_zmin[5]),
    .cmd_zmax        (bank_zmax[5]),
    .cmd_full        (bank_full[5]),
    .ev_valid        (ev_valid[5]),
    .ev_x            (ev_x[5]),
    .ev_y            (ev_y[5]),
    .ev_zmin         (ev_zmin[5]),
    .ev_zmax         (ev_zmax[5]),
    .ev_pop          (ev_pop[5]),
    .init_done       (bank_init_done[5]),
    .flush_done      (bank_flush_done[5]),
    .invalidate_done (bank_invalidate_done[5]),
    .idle            (bank_idle[5]),
    .ev_update       (ev_update[5]),
    .ev_hit          (ev_hit[5])
  );

  dbg_bank #(
    .BANK (6)
  ) u_bank6 (
    .clk             (clk),
    .rst             (rst_center),
    .scan_en         (scan_en),
    .cmd_valid       (bank_valid[6]),
    .cmd_kind        (bank_kind[6]),
    .cmd_index       (bank_index[6]),
    .cmd_tag         (bank_tag[6]),
    .cmd_zmin        (bank_zmin[6]),
    .cmd_zmax        (bank_zmax[6]),
    .cmd_full        (bank_full[6]),
    .ev_valid        (ev_valid[6]),
    .ev_x            (ev_x[6]),
    .ev_y            (ev_y[6]),
    .ev_zmin         (ev_zmin[6]),
    .ev_zmax         (ev_zmax[6]),
    .ev_pop          (ev_pop[6]),
    .init_done       (bank_init_done[6]),
    .flush_done      (bank_flush_done[6]),
    .invalidate_done (bank_invalidate_done[6]),
    .idle            (bank_idle[6]),
    .ev_update       (ev_update[6]),
    .ev_hit          (ev_hit[6])
  );

  dbg_bank #(
    .BANK (7)
  ) u_bank7 (
    .clk             (clk),
    .rst             (rst_center),
    .scan_en         (scan_en),
    .cmd_valid       (bank_valid[7]),
    .cmd_kind        (bank_kind[7]),
    .cmd_index       (bank_index[7]),
    .cmd_tag         (bank_tag[7]),
    .cmd_zmin        (bank_zmin[7]),
    .cmd_zmax        (bank_zmax[7]),
    .cmd_full        (bank_full[7]),
    .ev_valid        (ev_valid[7]),
    .ev_x            (ev_x[7]),
    .ev_y            (ev_y[7]),
    .ev_zmin         (ev_zmin[7]),
    .ev_zmax         (ev_zmax[7]),
    .ev_pop          (ev_pop[7]),
    .init_done       (bank_init_done[7]),
    .flush_done      (bank_flush_done[7]),
    .invalidate_done (bank_invalidate_done[7]),
    .idle            (bank_idle[7]),
    .ev_update       (ev_update[7]),
    .ev_hit          (ev_hit[7])
  );

  assign init_done = &bank_init_done;

  dbg_done_collect u_flush_collect (
    .clk      (clk),
    .rst      (rst_center),
    .done     (bank_flush_done),
    .all_done (flush_done)
  );

  dbg_done_collect u_invalidate_collect (
    .clk      (clk),
    .rst      (rst_center),
    .done     (bank_invalidate_done),
    .all_done (invalidate_done)
  );

  // depth-unit port
  dbg_evict_arb u_evict_arb (
    .clk         (clk),
    .rst         (rst_center),
    .scan_en     (scan_en),
    .ev_valid    (ev_valid),
    .ev_x        (ev_x),
    .ev_y        (ev_y),
    .ev_zmin     (ev_zmin),
    .ev_zmax     (ev_zmax),
    .ev_pop      (ev_pop),
    .depth_valid (depth_valid),
    .depth_ready (depth_ready),
    .depth_x     (depth_x),
    .depth_y     (depth_y),
    .depth_zmin  (depth_zmin),
    .depth_zmax  (depth_zmax)
  );

  // registers
  logic        access;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] read_data;
  logic        idle;

  // a flush's done pulses count as held work until the register file has them, so that idle
  // never reads 1 before STATUS.flush_done is set
  assign idle = ~dispatch_busy & (&lane_free) & (&bank_idle) & ~(|ev_valid) & ~depth_valid &
                ~(|bank_flush_done) & ~flush_done;

  dbg_reg_front u_reg_front (
    .clk               (clk),
    .rst               (rst_center),
    .rst_reg_in_clk    (rst_reg_in_clk),
    .clk_reg           (clk_reg),
    .rst_reg           (rst_reg),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .access            (access),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .read_data         (read_data)
  );

  dbg_regfile u_regfile (
    .clk              (clk),
    .rst              (rst_center),
    .scan_en          (scan_en),
    .access           (access),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .read_data        (read_data),
    .init_done        (init_done),
    .idle             (idle),
    .invalidate_busy  (invalidate_busy),
    .flush_done_set   (flush_done),
    .ev_triangle      (ev_triangle),
    .ev_record        (ev_record),
    .ev_partial       (ev_partial),
    .ev_full          (ev_full),
    .ev_update        (ev_update),
    .ev_hit           (ev_hit),
    .ev_eviction      (depth_valid & depth_ready),
    .enable           (enable),
    .invalidate_start (invalidate_start)
  );

  // top chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

endmodule
