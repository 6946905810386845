module dbg_corner_eval
  import dbg_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       pixel_valid,
  input  logic                       pixel_full,
  input  logic [LANE_BITS-1:0]       pixel_lane,
  input  logic                       pixel_last,
  input  logic [2:0][22:0]           edge_dy,
  input  logic [2:0][22:0]           edge_ndx,
  input  logic [2:0][22:0]           offset_x,
  input  logic [2:0][22:0]           offset_y,
  input  logic [Z0_BITS-1:0]         plane_z0,
  input  logic [GRAD_BITS-1:0]       plane_gx,
  input  logic [GRAD_BITS-1:0]       plane_gy,
  input  logic [2:0][RECIP_BITS-1:0] recip_x,
  input  logic [2:0][RECIP_BITS-1:0] recip_y,
  output logic [60:0]                depth_sum_a,
  output logic [60:0]                depth_sum_b,
  output logic                       corner_valid,
  output logic                       corner_full,
  output logic [LANE_BITS-1:0]       corner_lane,
  output logic                       corner_last,
  output logic [3:0][2:0][34:0]      corner_edge,
  output logic [3:0][60:0]           corner_depth,
  output logic [2:0][22:0]           corner_dy,
  output logic [2:0][22:0]           corner_ndx,
  output logic [GRAD_BITS-1:0]       corner_gx,
  output logic [GRAD_BITS-1:0]       corner_gy,
  output logic                       corner_x_first,
  output logic [2:0][RECIP_BITS-1:0] corner_recip_x,
  output logic [2:0][RECIP_BITS-1:0] corner_recip_y,
  output logic                       slot_valid,
  output logic [2:0]                 slot_group,
  output logic                       slot_first,
  output logic                       slot_final
);

  // first stage: partial products
  logic                       first_valid;
  logic                       first_clk;
  logic [2:0][31:0]           product_dy_low;
  logic [2:0][31:0]           product_dy_mid;
  logic [2:0][29:0]           product_dy_top;
  logic [2:0][31:0]           product_dx_low;
  logic [2:0][31:0]           product_dx_mid;
  logic [2:0][29:0]           product_dx_top;
  logic [44:0]                product_gx_low;
  logic [44:0]                product_gx_mid;
  logic [42:0]                product_gx_top;
  logic [44:0]                product_gy_low;
  logic [44:0]                product_gy_mid;
  logic [42:0]                product_gy_top;
  logic [2:0][22:0]           first_dy;
  logic [2:0][22:0]           first_ndx;
  logic [Z0_BITS-1:0]         first_z0;
  logic [GRAD_BITS-1:0]       first_gx;
  logic [GRAD_BITS-1:0]       first_gy;
  logic [GRAD_BITS:0]         first_grad_sum;
  logic                       first_x_first;
  logic [2:0][RECIP_BITS-1:0] first_recip_x;
  logic [2:0][RECIP_BITS-1:0] first_recip_y;
  logic                       first_full;
  logic [LANE_BITS-1:0]       first_lane;
  logic                       first_last;
  logic [GRAD_BITS-1:0]       magnitude_gx;
  logic [GRAD_BITS-1:0]       magnitude_gy;

  assign magnitude_gx = plane_gx[GRAD_BITS-1] ? -plane_gx : plane_gx;
  assign magnitude_gy = plane_gy[GRAD_BITS-1] ? -plane_gy : plane_gy;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= pixel_valid;
    end
  end

  dbg_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (pixel_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    for (int index = 0; index < 3; index++) begin
      product_dy_low[index] <= 32'($signed(edge_dy[index])) * 32'($signed({1'b0, offset_x[index][7:0]}));
      product_dy_mid[index] <= 32'($signed(edge_dy[index])) * 32'($signed({1'b0, offset_x[index][15:8]}));
      product_dy_top[index] <= 30'($signed(edge_dy[index])) * 30'($signed(offset_x[index][22:16]));
      product_dx_low[index] <= 32'($signed(edge_ndx[index])) * 32'($signed({1'b0, offset_y[index][7:0]}));
      product_dx_mid[index] <= 32'($signed(edge_ndx[index])) * 32'($signed({1'b0, offset_y[index][15:8]}));
      product_dx_top[index] <= 30'($signed(edge_ndx[index])) * 30'($signed(offset_y[index][22:16]));
    end
    product_gx_low <= 45'($signed(plane_gx)) * 45'($signed({1'b0, offset_x[0][7:0]}));
    product_gx_mid <= 45'($signed(plane_gx)) * 45'($signed({1'b0, offset_x[0][15:8]}));
    product_gx_top <= 43'($signed(plane_gx)) * 43'($signed(offset_x[0][22:16]));
    product_gy_low <= 45'($signed(plane_gy)) * 45'($signed({1'b0, offset_y[0][7:0]}));
    product_gy_mid <= 45'($signed(plane_gy)) * 45'($signed({1'b0, offset_y[0][15:8]}));
    product_gy_top <= 43'($signed(plane_gy)) * 43'($signed(offset_y[0][22:16]));
    first_x_first <= (magnitude_gx <= magnitude_gy);
    first_grad_sum <= 37'($signed(plane_gx)) + 37'($signed(plane_gy));
    first_dy <= edge_dy;
    first_ndx <= edge_ndx;
    first_z0 <= plane_z0;
    first_gx <= plane_gx;
    first_gy <= plane_gy;
    first_recip_x <= recip_x;
    first_recip_y <= recip_y;
    first_full <= pixel_full;
    first_lane <= pixel_lane;
    first_last <= pixel_last;
  end

  // second stage: edge values at c00 and two halves of the plane value
  logic                       second_valid;
  logic                       second_clk;
  logic [2:0][46:0]           second_edge;
  logic [2:0][22:0]           second_dy;
  logic [2:0][22:0]           second_ndx;
  logic [GRAD_BITS-1:0]       second_gx;
  logic [GRAD_BITS-1:0]       second_gy;
  logic [GRAD_BITS:0]         second_grad_sum;
  logic                       second_x_first;
  logic [2:0][RECIP_BITS-1:0] second_recip_x;
  logic [2:0][RECIP_BITS-1:0] second_recip_y;
  logic                       second_full;
  logic [LANE_BITS-1:0]       second_lane;
  logic                       second_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  dbg_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (first_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    for (int index = 0; index < 3; index++) begin
      second_edge[index] <= 47'($signed(product_dy_low[index]))
                            + (47'($signed(product_dy_mid[index])) <<< 8)
                            + (47'($signed(product_dy_top[index])) <<< 16)
                            + 47'($signed(product_dx_low[index]))
                            + (47'($signed(product_dx_mid[index])) <<< 8)
                            + (47'($signed(product_dx_top[index])) <<< 16);
    end
    depth_sum_a <= (61'($signed(first_z0)) <<< 8)
                 + 61'($signed(product_gx_low))
                 + (61'($signed(product_gx_mid)) <<< 8)
                 + (61'($signed(product_gx_top)) <<< 16);
    depth_sum_b <= 61'($signed(product_gy_low))
                 + (61'($signed(product_gy_mid)) <<< 8)
                 + (61'($signed(product_gy_top)) <<< 16);
    second_dy <= first_dy;
    second_ndx <= first_ndx;
    second_gx <= first_gx;
    second_gy <= first_gy;
    second_grad_sum <= first_grad_sum;
    second_x_first <= first_x_first;
    second_recip_x <= first_recip_x;
    second_recip_y <= first_recip_y;
    second_full <= first_full;
    second_lane <= first_lane;
    second_last <= first_last;
  end

  // corner stage; edge values past 2^33 only decide signs, so c00 is clamped there first
  logic            corner_clk;
  logic [2:0][34:0] clamped_edge;

  for (genvar index = 0; index < 3; index++) begin : g_clamp
    assign clamped_edge[index] = (second_edge[index][46:33] == {14{second_edge[index][46]}})
                               ? second_edge[index][34:0]
                               : (second_edge[index][46] ? 35'h6_0000_0000 : 35'h1_ffff_ffff);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      corner_valid <= 1'b0;
    end else begin
      corner_valid <= second_valid;
    end
  end

  dbg_clock_gate u_corner_gate (
    .clk     (clk),
    .enable  (second_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (corner_clk)
  );

  always_ff @(posedge corner_clk) begin
    for (int index = 0; index < 3; index++) begin
      corner_edge[0][index] <= clamped_edge[index];
      corner_edge[1][index] <= clamped_edge[index] + (35'($signed(second_dy[index])) <<< 8);
      corner_edge[2][index] <= clamped_edge[index] + (35'($signed(second_ndx[index])) <<< 8);
      corner_edge[3][index] <= clamped_edge[index] + (35'($signed(second_dy[index])) <<< 8) + (35'($signed(second_ndx[index])) <<< 8);
    end
    corner_depth[0] <= depth_sum_a + depth_sum_b;
    corner_depth[1] <= depth_sum_a + depth_sum_b + (61'($signed(second_gx)) <<< 8);
    corner_depth[2] <= depth_sum_a + depth_sum_b + (61'($signed(second_gy)) <<< 8);
    corner_depth[3] <= depth_sum_a + depth_sum_b + (61'($signed(second_grad_sum)) <<< 8);
    corner_dy <= second_dy;
    corner_ndx <= second_ndx;
    corner_gx <= second_gx;
    corner_gy <= second_gy;
    corner_x_first <= second_x_first;
    corner_recip_x <= second_recip_x;
    corner_recip_y <= second_recip_y;
    corner_full <= second_full;
    corner_lane <= second_lane;
    corner_last <= second_last;
  end

  // crossing slots: a partial pixel holds the corner stage for PARTIAL_CYCLES cycles
  logic       group_busy;
  logic [2:0] group_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_busy <= 1'b0;
      group_count <= '0;
    end else if (corner_valid) begin
      group_busy <= !corner_full && (PARTIAL_CYCLES > 1);
      group_count <= 3'd1;
    end else if (group_busy) begin
      group_busy <= group_count != 3'(PARTIAL_CYCLES - 1);
      group_count <= group_count + 1'b1;
    end
  end

  assign slot_valid = corner_valid || group_busy;
  assign slot_group = corner_valid ? 3'd0 : group_count;
  assign slot_first = corner_valid;
  assign slot_final = corner_valid ? (corner_full || (PARTIAL_CYCLES == 1)) : (group_count == 3'(PARTIAL_CYCLES - 1));

endmodule
