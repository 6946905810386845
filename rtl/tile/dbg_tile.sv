module dbg_tile
  import dbg_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_rst,
  input  logic                        bcast_valid,
  input  logic [ENTRY_BITS-1:0]       bcast_entry,
  input  logic                        bcast_beat,
  input  logic [PACKET_BITS/2-1:0]    bcast_data,
  input  logic                        pix_valid,
  input  logic                        pix_token,
  input  logic                        pix_end,
  input  logic [ENTRY_BITS-1:0]       pix_entry,
  input  logic [TILE_COORD_BITS-1:0]  pix_tx,
  input  logic [TILE_COORD_BITS-1:0]  pix_ty,
  input  logic [2:0]                  pix_px,
  input  logic [2:0]                  pix_py,
  input  logic                        pix_full,
  input  logic [LANE_BITS-1:0]        pix_lane,
  input  logic                        pix_last,
  output logic                        credit,
  output logic                        release_valid,
  output logic [ENTRY_BITS-1:0]       release_entry,
  output logic                        res_valid,
  output logic [LANE_BITS-1:0]        res_lane,
  output logic                        res_last,
  output logic [UNORM_BITS-1:0]       res_zmin,
  output logic [UNORM_BITS-1:0]       res_zmax,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int RECORD_BITS = 2 + ENTRY_BITS + 28 + 1 + LANE_BITS + 1;

  // chains are stitched after placement
  assign scan_out = '0;

  // pin registers
  logic                     tile_rst;
  logic                     in_bcast_valid;
  logic [ENTRY_BITS-1:0]    in_bcast_entry;
  logic                     in_bcast_beat;
  logic [PACKET_BITS/2-1:0] in_bcast_data;
  logic                     in_pix_valid;
  logic [RECORD_BITS-1:0]   in_pix_record;
  logic                     bcast_clk;
  logic                     pix_clk;

  always_ff @(posedge clk) begin
    tile_rst <= core_rst;
  end

  always_ff @(posedge clk) begin
    if (tile_rst) begin
      in_bcast_valid <= 1'b0;
      in_pix_valid <= 1'b0;
    end else begin
      in_bcast_valid <= bcast_valid;
      in_pix_valid <= pix_valid;
    end
  end

  dbg_clock_gate u_bcast_gate (
    .clk     (clk),
    .enable  (bcast_valid),
    .rst     (tile_rst),
    .test_en (scan_en),
    .gclk    (bcast_clk)
  );

  always_ff @(posedge bcast_clk) begin
    in_bcast_entry <= bcast_entry;
    in_bcast_beat <= bcast_beat;
    in_bcast_data <= bcast_data;
  end

  dbg_clock_gate u_pix_gate (
    .clk     (clk),
    .enable  (pix_valid),
    .rst     (tile_rst),
    .test_en (scan_en),
    .gclk    (pix_clk)
  );

  always_ff @(posedge pix_clk) begin
    in_pix_record <= {pix_token, pix_end, pix_entry, pix_tx, pix_px, pix_ty, pix_py, pix_full, pix_lane, pix_last};
  end

  // input queue
  logic                   head_valid;
  logic [RECORD_BITS-1:0] head_record;
  logic                   pop;

  dbg_tile_queue #(
    .WIDTH (RECORD_BITS)
  ) u_queue (
    .clk        (clk),
    .rst        (tile_rst),
    .scan_en    (scan_en),
    .push       (in_pix_valid),
    .push_data  (in_pix_record),
    .head_valid (head_valid),
    .head_data  (head_record),
    .pop        (pop),
    .credit     (credit)
  );

  // packet store
  logic [PACKET_ENTRIES-1:0]   read_select;
  logic [PACKET_USED_BITS-1:0] read_data;

  dbg_packet_store u_store (
    .clk         (clk),
    .rst         (tile_rst),
    .scan_en     (scan_en),
    .write_valid (in_bcast_valid),
    .write_entry (in_bcast_entry),
    .write_beat  (in_bcast_beat),
    .write_data  (in_bcast_data),
    .read_select (read_select),
    .read_data   (read_data)
  );

  // sequencer and packet read
  logic                       pixel_valid;
  logic                       pixel_full;
  logic [LANE_BITS-1:0]       pixel_lane;
  logic                       pixel_last;
  logic [2:0][22:0]           edge_dy;
  logic [2:0][22:0]           edge_ndx;
  logic [2:0][22:0]           offset_x;
  logic [2:0][22:0]           offset_y;
  logic [Z0_BITS-1:0]         plane_z0;
  logic [GRAD_BITS-1:0]       plane_gx;
  logic [GRAD_BITS-1:0]       plane_gy;
  logic [2:0][RECIP_BITS-1:0] recip_x;
  logic [2:0][RECIP_BITS-1:0] recip_y;

  dbg_pixel_sequencer u_sequencer (
    .clk           (clk),
    .rst           (tile_rst),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_token    (head_record[RECORD_BITS-1]),
    .head_end      (head_record[RECORD_BITS-2]),
    .head_entry    (head_record[RECORD_BITS-3 -: ENTRY_BITS]),
    .head_x        (head_record[LANE_BITS+16 +: 14]),
    .head_y        (head_record[LANE_BITS+2 +: 14]),
    .head_full     (head_record[LANE_BITS+1]),
    .head_lane     (head_record[1 +: LANE_BITS]),
    .head_last     (head_record[0]),
    .pop           (pop),
    .read_select   (read_select),
    .read_data     (read_data),
    .release_valid (release_valid),
    .release_entry (release_entry),
    .pixel_valid   (pixel_valid),
    .pixel_full    (pixel_full),
    .pixel_lane    (pixel_lane),
    .pixel_last    (pixel_last),
    .edge_dy       (edge_dy),
    .edge_ndx      (edge_ndx),
    .offset_x      (offset_x),
    .offset_y      (offset_y),
    .plane_z0      (plane_z0),
    .plane_gx      (plane_gx),
    .plane_gy      (plane_gy),
    .recip_x       (recip_x),
    .recip_y       (recip_y)
  );

  // corners
  logic [60:0]                depth_sum_a;
  logic [60:0]                depth_sum_b;
  logic                       corner_valid;
  logic                       corner_full;
  logic [LANE_BITS-1:0]       corner_lane;
  logic                       corner_last;
  logic [3:0][2:0][34:0]      corner_edge;
  logic [3:0][60:0]           corner_depth;
  logic [2:0][22:0]           corner_dy;
  logic [2:0][22:0]           corner_ndx;
  logic [GRAD_BITS-1:0]       corner_gx;
  logic [GRAD_BITS-1:0]       corner_gy;
  logic                       corner_x_first;
  logic [2:0][RECIP_BITS-1:0] corner_recip_x;
  logic [2:0][RECIP_BITS-1:0] corner_recip_y;
  logic                       slot_valid;
  logic [2:0]                 slot_group;
  logic                       slot_first;
  logic                       slot_final;

  dbg_corner_eval u_corner (
    .clk            (clk),
    .rst            (tile_rst),
    .scan_en        (scan_en),
    .pixel_valid    (pixel_valid),
    .pixel_full     (pixel_full),
    .pixel_lane     (pixel_lane),
    .pixel_last     (pixel_last),
    .edge_dy        (edge_dy),
    .edge_ndx       (edge_ndx),
    .offset_x       (offset_x),
    .offset_y       (offset_y),
    .plane_z0       (plane_z0),
    .plane_gx       (plane_gx),
    .plane_gy       (plane_gy),
    .recip_x        (recip_x),
    .recip_y        (recip_y),
    .depth_sum_a    (depth_sum_a),
    .depth_sum_b    (depth_sum_b),
    .corner_valid   (corner_valid),
    .corner_full    (corner_full),
    .corner_lane    (corner_lane),
    .corner_last    (corner_last),
    .corner_edge    (corner_edge),
    .corner_depth   (corner_depth),
    .corner_dy      (corner_dy),
    .corner_ndx     (corner_ndx),
    .corner_gx      (corner_gx),
    .corner_gy      (corner_gy),
    .corner_x_first (corner_x_first),
    .corner_recip_x (corner_recip_x),
    .corner_recip_y (corner_recip_y),
    .slot_valid     (slot_valid),
    .slot_group     (slot_group),
    .slot_first     (slot_first),
    .slot_final     (slot_final)
  );

  // vertices
  logic [2:0]       vertex_inside;
  logic [2:0][60:0] vertex_depth;

  dbg_vertex_unit u_vertex (
    .clk           (clk),
    .rst           (tile_rst),
    .scan_en       (scan_en),
    .pixel_valid   (pixel_valid),
    .offset_x      (offset_x),
    .offset_y      (offset_y),
    .plane_z0      (plane_z0),
    .plane_gx      (plane_gx),
    .plane_gy      (plane_gy),
    .depth_sum_a   (depth_sum_a),
    .depth_sum_b   (depth_sum_b),
    .vertex_inside (vertex_inside),
    .vertex_depth  (vertex_depth)
  );

  // operands of the later crossing stages
  logic [2:0][22:0]      product_dy;
  logic [2:0][22:0]      product_ndx;
  logic [GRAD_BITS-1:0]  product_gx;
  logic [GRAD_BITS-1:0]  product_gy;
  logic [2:0][2:0][31:0] sum_edge;
  logic [2:0][46:0]      sum_depth;
  logic [2:0][22:0]      sum_dy;
  logic [2:0][22:0]      sum_ndx;
  logic [GRAD_BITS-1:0]  sum_gx;
  logic [GRAD_BITS-1:0]  sum_gy;

  dbg_cross_operands u_operands (
    .clk          (clk),
    .rst          (tile_rst),
    .scan_en      (scan_en),
    .start        (corner_valid && !corner_full),
    .corner_edge  (corner_edge),
    .corner_depth (corner_depth),
    .corner_dy    (corner_dy),
    .corner_ndx   (corner_ndx),
    .corner_gx    (corner_gx),
    .corner_gy    (corner_gy),
    .product_dy   (product_dy),
    .product_ndx  (product_ndx),
    .product_gx   (product_gx),
    .product_gy   (product_gy),
    .sum_edge     (sum_edge),
    .sum_depth    (sum_depth),
    .sum_dy       (sum_dy),
    .sum_ndx      (sum_ndx),
    .sum_gx       (sum_gx),
    .sum_gy       (sum_gy)
  );

  // crossing evaluators
  logic [CROSS_EVALUATORS-1:0]       candidate_valid;
  logic [CROSS_EVALUATORS-1:0][38:0] candidate_low;
  logic [CROSS_EVALUATORS-1:0][38:0] candidate_high;

  for (genvar index = 0; index < CROSS_EVALUATORS; index++) begin : g_cross
    dbg_cross_eval #(
      .INDEX (index)
    ) u_cross (
      .clk             (clk),
      .rst             (tile_rst),
      .scan_en         (scan_en),
      .slot_valid      (slot_valid && !corner_full),
      .slot_group      (slot_group),
      .corner_edge     (corner_edge),
      .corner_recip_x  (corner_recip_x),
      .corner_recip_y  (corner_recip_y),
      .product_dy      (product_dy),
      .product_ndx     (product_ndx),
      .product_gx      (product_gx),
      .product_gy      (product_gy),
      .sum_edge        (sum_edge),
      .sum_depth       (sum_depth),
      .sum_dy          (sum_dy),
      .sum_ndx         (sum_ndx),
      .sum_gx          (sum_gx),
      .sum_gy          (sum_gy),
      .candidate_valid (candidate_valid[index]),
      .candidate_low   (candidate_low[index]),
      .candidate_high  (candidate_high[index])
    );
  end

  // reduction and result register
  logic [3:0][2:0] corner_sign;

  for (genvar corner = 0; corner < 4; corner++) begin : g_sign
    for (genvar index = 0; index < 3; index++) begin : g_edge
      assign corner_sign[corner][index] = corner_edge[corner][index][34];
    end
  end

  dbg_bounds_reduce u_reduce (
    .clk                 (clk),
    .rst                 (tile_rst),
    .scan_en             (scan_en),
    .slot_valid          (slot_valid),
    .slot_first          (slot_first),
    .slot_final          (slot_final),
    .corner_lane         (corner_lane),
    .corner_last         (corner_last),
    .corner_full         (corner_full),
    .corner_sign         (corner_sign),
    .corner_depth        (corner_depth),
    .gradient_x_negative (corner_gx[GRAD_BITS-1]),
    .gradient_y_negative (corner_gy[GRAD_BITS-1]),
    .corner_x_first      (corner_x_first),
    .vertex_inside       (vertex_inside),
    .vertex_depth        (vertex_depth),
    .candidate_valid     (candidate_valid),
    .candidate_low       (candidate_low),
    .candidate_high      (candidate_high),
    .res_valid           (res_valid),
    .res_lane            (res_lane),
    .res_last            (res_last),
    .res_zmin            (res_zmin),
    .res_zmax            (res_zmax)
  );

endmodule
