module dbg_vertex_unit
  import dbg_pkg::*;
#(
  parameter int PLANE_VERTICES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [1:0]           partial_phase,
  input  logic [2:0][22:0]     offset_x,
  input  logic [2:0][22:0]     offset_y,
  input  logic [Z0_BITS-1:0]   plane_z0,
  input  logic [GRAD_BITS-1:0] plane_gx,
  input  logic [GRAD_BITS-1:0] plane_gy,
  input  logic [60:0]          plane_sum,
  input  logic [2:1]           plane_vertex,
  input  logic                 corner_start,
  input  logic [46:0]          corner_origin,
  output logic [2:0]           vertex_inside,
  output logic [2:0][38:0]     vertex_depth
);

  // same clamp as the reduction, to [0, 2^38] in Q.38
  function automatic logic [38:0] clamp(input logic [60:0] value);
    if (value[60]) begin
      return '0;
    end else if ((value[59:39] != '0) || (value[38] && (value[37:0] != '0))) begin
      return 39'h40_0000_0000;
    end else begin
      return value[38:0];
    end
  endfunction

  // Inside tests and vertex 0, which lies on the plane's origin. The offset of
  // vertex 0 is there only in the pixel's first cycle, and the reduction reads
  // these with the other vertices, after the next partial pixel's first cycle.
  logic [2:0]  in_pixel;
  logic [38:0] origin_plane;
  logic [38:0] origin_depth;

  for (genvar index = 0; index < 3; index++) begin : g_inside
    assign in_pixel[index] = ($signed(offset_x[index]) <= 23'sd0) && ($signed(offset_x[index]) >= -23'sd256)
                          && ($signed(offset_y[index]) <= 23'sd0) && ($signed(offset_y[index]) >= -23'sd256);
  end

  assign origin_plane = clamp(61'($signed(plane_z0)) <<< 8);

  dbg_operand_hold #(
    .WIDTH (3 + 39),
    .FIRST (0),
    .LAST  (0),
    .READ  (4)
  ) u_origin (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .start    (partial_phase[0]),
    .data_in  ({in_pixel, origin_plane}),
    .data_out ({vertex_inside, origin_depth})
  );

  assign vertex_depth[0] = origin_depth;

  // vertices from the plane products, one and two cycles after the pixel
  for (genvar index = 1; index <= PLANE_VERTICES; index++) begin : g_vertex
    logic        vertex_clk;
    logic [38:0] stored;

    dbg_clock_gate u_vertex_gate (
      .clk     (clk),
      .enable  (plane_vertex[index]),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (vertex_clk)
    );

    always_ff @(posedge vertex_clk) begin
      stored <= clamp(plane_sum);
    end

    assign vertex_depth[index] = stored;
  end

  // With PARTIAL_CYCLES = 2 the next pixel takes the plane products after vertex 1.
  // Vertex 2 is then the plane at c00 plus gx and gy times its offsets of 0 to 256
  // within the pixel, added to the corner depth, whose 47-bit saturation cannot move
  // a sum of that size across the clamp.
  if (PLANE_VERTICES == 1) begin : g_near
    logic        near_clk;
    logic        sum_clk;
    logic [8:0]  near_x;
    logic [8:0]  near_y;
    logic [45:0] near_sum;
    logic [47:0] near_depth;
    logic [38:0] stored;

    assign near_x = 9'(-$signed(offset_x[2]));
    assign near_y = 9'(-$signed(offset_y[2]));

    dbg_clock_gate u_near_gate (
      .clk     (clk),
      .enable  (partial_phase[1]),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (near_clk)
    );

    always_ff @(posedge near_clk) begin
      near_sum <= 46'($signed(plane_gx)) * 46'($signed({1'b0, near_x}))
                + 46'($signed(plane_gy)) * 46'($signed({1'b0, near_y}));
    end

    assign near_depth = 48'($signed(corner_origin)) + 48'($signed(near_sum));

    dbg_clock_gate u_sum_gate (
      .clk     (clk),
      .enable  (corner_start),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      stored <= clamp(61'($signed(near_depth)));
    end

    assign vertex_depth[2] = stored;
  end

endmodule
