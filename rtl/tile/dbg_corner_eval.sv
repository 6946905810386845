module dbg_corner_eval
  import dbg_pkg::*;
#(
  parameter int PLANE_VERTICES = 2,
  parameter int PICK_SLOT = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 pixel_valid,
  input  logic                 pixel_full,
  input  logic [LANE_BITS-1:0] pixel_lane,
  input  logic                 pixel_last,
  input  logic [2:0]           partial_phase,
  input  logic [22:0]          origin_x,
  input  logic [22:0]          origin_y,
  input  logic [Z0_BITS-1:0]   plane_z0,
  input  logic [GRAD_BITS-1:0] plane_gx,
  input  logic [GRAD_BITS-1:0] plane_gy,
  output logic [60:0]          plane_sum,
  output logic [2:1]           plane_vertex,
  output logic                 corner_valid,
  output logic                 corner_full,
  output logic [LANE_BITS-1:0] corner_lane,
  output logic                 corner_last,
  output logic [3:0][46:0]     corner_depth,
  output logic                 corner_gx_negative,
  output logic                 corner_gy_negative,
  output logic                 corner_x_first,
  output logic                 slot_valid,
  output logic [2:0]           slot_group,
  output logic                 slot_first,
  output logic                 slot_final,
  output logic                 slot_plane
);

  // first stage: partial products of the plane at c00, or at the vertices after a partial pixel
  logic [2:1]           vertex_phase;
  logic                 first_valid;
  logic [2:1]           first_vertex;
  logic                 first_clk;
  logic [44:0]          product_gx_low;
  logic [44:0]          product_gx_mid;
  logic [42:0]          product_gx_top;
  logic [44:0]          product_gy_low;
  logic [44:0]          product_gy_mid;
  logic [42:0]          product_gy_top;
  logic [Z0_BITS-1:0]   first_z0;
  logic [GRAD_BITS-1:0] first_gx;
  logic [GRAD_BITS-1:0] first_gy;
  logic [GRAD_BITS:0]   first_grad_sum;
  logic                 first_x_first;
  logic                 first_full;
  logic [LANE_BITS-1:0] first_lane;
  logic                 first_last;
  logic [GRAD_BITS-1:0] magnitude_gx;
  logic [GRAD_BITS-1:0] magnitude_gy;

  assign vertex_phase[1] = partial_phase[1];
  assign vertex_phase[2] = (PLANE_VERTICES == 2) && partial_phase[2];
  assign magnitude_gx = plane_gx[GRAD_BITS-1] ? -plane_gx : plane_gx;
  assign magnitude_gy = plane_gy[GRAD_BITS-1] ? -plane_gy : plane_gy;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      first_vertex <= '0;
    end else begin
      first_valid <= pixel_valid;
      first_vertex <= vertex_phase;
    end
  end

  dbg_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (pixel_valid || vertex_phase != '0),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    product_gx_low <= 45'($signed(plane_gx)) * 45'($signed({1'b0, origin_x[7:0]}));
    product_gx_mid <= 45'($signed(plane_gx)) * 45'($signed({1'b0, origin_x[15:8]}));
    product_gx_top <= 43'($signed(plane_gx)) * 43'($signed(origin_x[22:16]));
    product_gy_low <= 45'($signed(plane_gy)) * 45'($signed({1'b0, origin_y[7:0]}));
    product_gy_mid <= 45'($signed(plane_gy)) * 45'($signed({1'b0, origin_y[15:8]}));
    product_gy_top <= 43'($signed(plane_gy)) * 43'($signed(origin_y[22:16]));
    first_x_first <= (magnitude_gx <= magnitude_gy);
    first_grad_sum <= 37'($signed(plane_gx)) + 37'($signed(plane_gy));
    first_z0 <= plane_z0;
    first_gx <= plane_gx;
    first_gy <= plane_gy;
    first_full <= pixel_full;
    first_lane <= pixel_lane;
    first_last <= pixel_last;
  end

  // second stage: two halves of the plane value
  logic                 second_valid;
  logic                 second_clk;
  logic [60:0]          depth_sum_a;
  logic [60:0]          depth_sum_b;
  logic [GRAD_BITS-1:0] second_gx;
  logic [GRAD_BITS-1:0] second_gy;
  logic [GRAD_BITS:0]   second_grad_sum;
  logic                 second_x_first;
  logic                 second_full;
  logic [LANE_BITS-1:0] second_lane;
  logic                 second_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid <= 1'b0;
      plane_vertex <= '0;
    end else begin
      second_valid <= first_valid;
      plane_vertex <= first_vertex;
    end
  end

  dbg_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (first_valid || first_vertex != '0),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    depth_sum_a <= (61'($signed(first_z0)) <<< 8)
                 + 61'($signed(product_gx_low))
                 + (61'($signed(product_gx_mid)) <<< 8)
                 + (61'($signed(product_gx_top)) <<< 16);
    depth_sum_b <= 61'($signed(product_gy_low))
                 + (61'($signed(product_gy_mid)) <<< 8)
                 + (61'($signed(product_gy_top)) <<< 16);
    second_gx <= first_gx;
    second_gy <= first_gy;
    second_grad_sum <= first_grad_sum;
    second_x_first <= first_x_first;
    second_full <= first_full;
    second_lane <= first_lane;
    second_last <= first_last;
  end

  assign plane_sum = depth_sum_a + depth_sum_b;

  // corner stage; depths beyond 2^45 in Q.38 saturate the conversion whatever a crossing adds
  logic corner_clk;

  function automatic logic [46:0] clamp(input logic [60:0] value);
    if (value[60:45] == {16{value[60]}}) begin
      return value[46:0];
    end else begin
      return value[60] ? 47'h6000_0000_0000 : 47'h1fff_ffff_ffff;
    end
  endfunction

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
    corner_depth[0] <= clamp(depth_sum_a + depth_sum_b);
    corner_depth[1] <= clamp(depth_sum_a + depth_sum_b + (61'($signed(second_gx)) <<< 8));
    corner_depth[2] <= clamp(depth_sum_a + depth_sum_b + (61'($signed(second_gy)) <<< 8));
    corner_depth[3] <= clamp(depth_sum_a + depth_sum_b + (61'($signed(second_grad_sum)) <<< 8));
    corner_gx_negative <= second_gx[GRAD_BITS-1];
    corner_gy_negative <= second_gy[GRAD_BITS-1];
    corner_x_first <= second_x_first;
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
      group_busy <= !corner_full;
      group_count <= 3'd1;
    end else if (group_busy) begin
      group_busy <= group_count != 3'(PARTIAL_CYCLES - 1);
      group_count <= group_count + 1'b1;
    end
  end

  assign slot_valid = corner_valid || group_busy;
  assign slot_group = corner_valid ? 3'd0 : group_count;
  assign slot_first = corner_valid;
  assign slot_final = corner_valid ? corner_full : (group_count == 3'(PARTIAL_CYCLES - 1));

  // a partial pixel's corners and vertices once its last edge is in
  assign slot_plane = (corner_valid && corner_full) || (group_busy && group_count == 3'(PICK_SLOT));

endmodule
