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

  // Slot s takes the pairs of edges up to (s N + N - 1) / 4, so edge 2 is needed in
  // slot 1 from N = 5 on, and a second pair of edge products takes edge 1 with edge 0.
  localparam int EDGE_PAIRS = (CROSS_EVALUATORS > 4) ? 2 : 1;
  localparam int EDGE_CYCLES = (3 + EDGE_PAIRS - 1) / EDGE_PAIRS;

  // the plane products take vertex 2 only if the next pixel leaves them a second cycle
  localparam int PLANE_VERTICES = (PARTIAL_CYCLES > 2) ? 2 : 1;

  if (CROSS_EVALUATORS < 2 || CROSS_EVALUATORS > 6) begin : g_range
    $error("dbg_tile takes CROSS_EVALUATORS of 2 to 6");
  end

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
  logic [2:0]                 partial_phase;
  logic [2:0][22:0]           edge_dy;
  logic [2:0][22:0]           edge_ndx;
  logic [2:0][22:0]           offset_x;
  logic [2:0][22:0]           offset_y;
  logic [Z0_BITS-1:0]         plane_z0;
  logic [GRAD_BITS-1:0]       plane_gx;
  logic [GRAD_BITS-1:0]       plane_gy;
  logic [2:0][RECIP_BITS-1:0] recip_x;
  logic [2:0][RECIP_BITS-1:0] recip_y;

  dbg_pixel_sequencer #(
    .PLANE_VERTICES (PLANE_VERTICES)
  ) u_sequencer (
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
    .partial_phase (partial_phase),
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

  // plane at the corners, and at the vertices after a partial pixel
  logic [60:0]          plane_sum;
  logic [2:1]           plane_vertex;
  logic                 corner_valid;
  logic                 corner_full;
  logic [LANE_BITS-1:0] corner_lane;
  logic                 corner_last;
  logic [3:0][46:0]     corner_depth;
  logic                 corner_gx_negative;
  logic                 corner_gy_negative;
  logic                 corner_x_first;
  logic                 slot_valid;
  logic [2:0]           slot_group;
  logic                 slot_first;
  logic                 slot_final;
  logic                 slot_plane;

  dbg_corner_eval #(
    .PLANE_VERTICES (PLANE_VERTICES),
    .PICK_SLOT      (EDGE_CYCLES - 1)
  ) u_corner (
    .clk                (clk),
    .rst                (tile_rst),
    .scan_en            (scan_en),
    .pixel_valid        (pixel_valid),
    .pixel_full         (pixel_full),
    .pixel_lane         (pixel_lane),
    .pixel_last         (pixel_last),
    .partial_phase      (partial_phase),
    .origin_x           (offset_x[0]),
    .origin_y           (offset_y[0]),
    .plane_z0           (plane_z0),
    .plane_gx           (plane_gx),
    .plane_gy           (plane_gy),
    .plane_sum          (plane_sum),
    .plane_vertex       (plane_vertex),
    .corner_valid       (corner_valid),
    .corner_full        (corner_full),
    .corner_lane        (corner_lane),
    .corner_last        (corner_last),
    .corner_depth       (corner_depth),
    .corner_gx_negative (corner_gx_negative),
    .corner_gy_negative (corner_gy_negative),
    .corner_x_first     (corner_x_first),
    .slot_valid         (slot_valid),
    .slot_group         (slot_group),
    .slot_first         (slot_first),
    .slot_final         (slot_final),
    .slot_plane         (slot_plane)
  );

  // edges of a partial pixel
  logic [2:0][2:0][31:0] edge_value;
  logic [2:0]            edge_far_negative;

  dbg_edge_unit #(
    .EDGE_PAIRS (EDGE_PAIRS)
  ) u_edge (
    .clk               (clk),
    .rst               (tile_rst),
    .scan_en           (scan_en),
    .partial_phase     (partial_phase),
    .edge_dy           (edge_dy),
    .edge_ndx          (edge_ndx),
    .offset_x          (offset_x),
    .offset_y          (offset_y),
    .edge_value        (edge_value),
    .edge_far_negative (edge_far_negative)
  );

  // vertices
  logic [2:0]       vertex_inside;
  logic [2:0][38:0] vertex_depth;

  dbg_vertex_unit #(
    .PLANE_VERTICES (PLANE_VERTICES)
  ) u_vertex (
    .clk           (clk),
    .rst           (tile_rst),
    .scan_en       (scan_en),
    .partial_phase (partial_phase[1:0]),
    .offset_x      (offset_x),
    .offset_y      (offset_y),
    .plane_z0      (plane_z0),
    .plane_gx      (plane_gx),
    .plane_gy      (plane_gy),
    .plane_sum     (plane_sum),
    .plane_vertex  (plane_vertex),
    .corner_start  (corner_valid && !corner_full),
    .corner_origin (corner_depth[0]),
    .vertex_inside (vertex_inside),
    .vertex_depth  (vertex_depth)
  );

  // operands of the crossing stages
  logic [2:0][RECIP_BITS-1:0] hold_recip_x;
  logic [2:0][RECIP_BITS-1:0] hold_recip_y;
  logic [2:0][22:0]           product_dy;
  logic [2:0][22:0]           product_ndx;
  logic [GRAD_BITS-1:0]       product_gx;
  logic [GRAD_BITS-1:0]       product_gy;
  logic [2:0][2:0][31:0]      sum_edge;
  logic [2:0][46:0]           sum_depth;

  dbg_cross_operands #(
    .EDGE_CYCLES (EDGE_CYCLES)
  ) u_operands (
    .clk           (clk),
    .rst           (tile_rst),
    .scan_en       (scan_en),
    .partial_start (partial_phase[0]),
    .corner_start  (corner_valid && !corner_full),
    .edge_dy       (edge_dy),
    .edge_ndx      (edge_ndx),
    .plane_gx      (plane_gx),
    .plane_gy      (plane_gy),
    .recip_x       (recip_x),
    .recip_y       (recip_y),
    .edge_value    (edge_value),
    .corner_depth  (corner_depth),
    .hold_recip_x  (hold_recip_x),
    .hold_recip_y  (hold_recip_y),
    .product_dy    (product_dy),
    .product_ndx   (product_ndx),
    .product_gx    (product_gx),
    .product_gy    (product_gy),
    .sum_edge      (sum_edge),
    .sum_depth     (sum_depth)
  );

  // crossing evaluators
  logic [CROSS_EVALUATORS-1:0]       candidate_valid;
  logic [CROSS_EVALUATORS-1:0][38:0] candidate_low;
  logic [CROSS_EVALUATORS-1:0][38:0] candidate_high;

  for (genvar index = 0; index < CROSS_EVALUATORS; index++) begin : g_cross
    dbg_cross_eval #(
      .INDEX (index)
    ) u_cross (
      .clk               (clk),
      .rst               (tile_rst),
      .scan_en           (scan_en),
      .slot_valid        (slot_valid && !corner_full),
      .slot_group        (slot_group),
      .edge_value        (edge_value),
      .edge_far_negative (edge_far_negative),
      .recip_x           (hold_recip_x),
      .recip_y           (hold_recip_y),
      .product_dy        (product_dy),
      .product_ndx       (product_ndx),
      .product_gx        (product_gx),
      .product_gy        (product_gy),
      .sum_edge          (sum_edge),
      .sum_depth         (sum_depth),
      .candidate_valid   (candidate_valid[index]),
      .candidate_low     (candidate_low[index]),
      .candidate_high    (candidate_high[index])
    );
  end

  // reduction and result register
  logic [3:0][2:0] corner_sign;

  for (genvar index = 0; index < 3; index++) begin : g_sign
    assign corner_sign[0][index] = edge_value[0][index][31];
    assign corner_sign[1][index] = edge_value[1][index][31];
    assign corner_sign[2][index] = edge_value[2][index][31];
    assign corner_sign[3][index] = edge_far_negative[index];
  end

  dbg_bounds_reduce #(
    .EVALUATORS (CROSS_EVALUATORS),
    .PICK_SLOT  (EDGE_CYCLES - 1)
  ) u_reduce (
    .clk                 (clk),
    .rst                 (tile_rst),
    .scan_en             (scan_en),
    .slot_valid          (slot_valid),
    .slot_first          (slot_first),
    .slot_final          (slot_final),
    .slot_plane          (slot_plane),
    .corner_lane         (corner_lane),
    .corner_last         (corner_last),
    .corner_full         (corner_full),
    .corner_sign         (corner_sign),
    .corner_depth        (corner_depth),
    .gradient_x_negative (corner_gx_negative),
    .gradient_y_negative (corner_gy_negative),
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
