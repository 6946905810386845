module dbg_vertex_unit
  import dbg_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 pixel_valid,
  input  logic [2:0][22:0]     offset_x,
  input  logic [2:0][22:0]     offset_y,
  input  logic [Z0_BITS-1:0]   plane_z0,
  input  logic [GRAD_BITS-1:0] plane_gx,
  input  logic [GRAD_BITS-1:0] plane_gy,
  input  logic [60:0]          depth_sum_a,
  input  logic [60:0]          depth_sum_b,
  output logic [2:0]           vertex_inside,
  output logic [2:0][60:0]     vertex_depth
);

  // offsets from the pixel corner; the products are needed only when they are 0 to 256
  logic [2:0][22:0] vertex_offset_x;
  logic [2:0][22:0] vertex_offset_y;
  logic [2:0]       in_pixel;

  for (genvar index = 0; index < 3; index++) begin : g_inside
    assign vertex_offset_x[index] = 23'(-$signed(offset_x[index]));
    assign vertex_offset_y[index] = 23'(-$signed(offset_y[index]));
    assign in_pixel[index] = !vertex_offset_x[index][22] && ($signed(vertex_offset_x[index]) <= 23'sd256)
                        && !vertex_offset_y[index][22] && ($signed(vertex_offset_y[index]) <= 23'sd256);
  end

  // first stage: partial products for vertices 1 and 2
  logic                 first_valid;
  logic                 first_clk;
  logic [2:1][39:0]     product_x_low;
  logic [2:1][40:0]     product_x_high;
  logic [2:1][39:0]     product_y_low;
  logic [2:1][40:0]     product_y_high;
  logic [2:0]           first_inside;
  logic [Z0_BITS-1:0]   first_z0;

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
    for (int index = 1; index < 3; index++) begin
      product_x_low[index] <= 40'($signed(plane_gx)) * 40'($signed({1'b0, vertex_offset_x[index][3:0]}));
      product_x_high[index] <= 41'($signed(plane_gx)) * 41'($signed({1'b0, vertex_offset_x[index][8:4]}));
      product_y_low[index] <= 40'($signed(plane_gy)) * 40'($signed({1'b0, vertex_offset_y[index][3:0]}));
      product_y_high[index] <= 41'($signed(plane_gy)) * 41'($signed({1'b0, vertex_offset_y[index][8:4]}));
    end
    first_inside <= in_pixel;
    first_z0 <= plane_z0;
  end

  // second stage: depth change from c00
  logic                 second_valid;
  logic                 second_clk;
  logic [2:1][45:0]     second_step;
  logic [2:0]           second_inside;
  logic [Z0_BITS-1:0]   second_z0;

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
    for (int index = 1; index < 3; index++) begin
      second_step[index] <= 46'($signed(product_x_low[index]))
                          + (46'($signed(product_x_high[index])) <<< 4)
                          + 46'($signed(product_y_low[index]))
                          + (46'($signed(product_y_high[index])) <<< 4);
    end
    second_inside <= first_inside;
    second_z0 <= first_z0;
  end

  // vertex depth; vertex 0 lies on the plane's origin
  logic vertex_clk;

  dbg_clock_gate u_vertex_gate (
    .clk     (clk),
    .enable  (second_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (vertex_clk)
  );

  always_ff @(posedge vertex_clk) begin
    vertex_depth[0] <= 61'($signed(second_z0)) <<< 8;
    for (int index = 1; index < 3; index++) begin
      vertex_depth[index] <= depth_sum_a + depth_sum_b + 61'($signed(second_step[index]));
    end
    vertex_inside <= second_inside;
  end

endmodule
