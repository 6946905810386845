module dbg_cross_operands
  import dbg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic [3:0][2:0][34:0] corner_edge,
  input  logic [3:0][60:0]      corner_depth,
  input  logic [2:0][22:0]      corner_dy,
  input  logic [2:0][22:0]      corner_ndx,
  input  logic [GRAD_BITS-1:0]  corner_gx,
  input  logic [GRAD_BITS-1:0]  corner_gy,
  output logic [2:0][22:0]      product_dy,
  output logic [2:0][22:0]      product_ndx,
  output logic [GRAD_BITS-1:0]  product_gx,
  output logic [GRAD_BITS-1:0]  product_gy,
  output logic [2:0][2:0][31:0] sum_edge,
  output logic [2:0][46:0]      sum_depth,
  output logic [2:0][22:0]      sum_dy,
  output logic [2:0][22:0]      sum_ndx,
  output logic [GRAD_BITS-1:0]  sum_gx,
  output logic [GRAD_BITS-1:0]  sum_gy
);

  // The corner stage holds a partial pixel for PARTIAL_CYCLES cycles, but the
  // later stages of its last slot come after that. These copies are taken one
  // and two cycles after the pixel's first slot and held until the next
  // partial pixel, which arrives PARTIAL_CYCLES or more cycles later.
  logic [2:1] start_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[1], start};
    end
  end

  // Edge values beyond 32 bits decide the inside test alone, and depths beyond
  // 2^45 in Q.38 saturate the conversion whatever the crossing adds.
  function automatic logic [31:0] saturate(input logic [34:0] value);
    if (value[34:31] == {4{value[34]}}) begin
      return value[31:0];
    end else begin
      return value[34] ? 32'h8000_0000 : 32'h7fff_ffff;
    end
  endfunction

  function automatic logic [46:0] clamp(input logic [60:0] value);
    if (value[60:45] == {16{value[60]}}) begin
      return value[46:0];
    end else begin
      return value[60] ? 47'h6000_0000_0000 : 47'h1fff_ffff_ffff;
    end
  endfunction

  // product-stage copy
  logic                 product_clk;
  logic [2:0][2:0][31:0] product_edge;
  logic [2:0][46:0]     product_depth;

  dbg_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (start_delay[1]),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int corner = 0; corner < 3; corner++) begin
      for (int index = 0; index < 3; index++) begin
        product_edge[corner][index] <= saturate(corner_edge[corner][index]);
      end
      product_depth[corner] <= clamp(corner_depth[corner]);
    end
    product_dy <= corner_dy;
    product_ndx <= corner_ndx;
    product_gx <= corner_gx;
    product_gy <= corner_gy;
  end

  // sum-stage copy
  logic sum_clk;

  dbg_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (start_delay[2]),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_edge <= product_edge;
    sum_depth <= product_depth;
    sum_dy <= product_dy;
    sum_ndx <= product_ndx;
    sum_gx <= product_gx;
    sum_gy <= product_gy;
  end

endmodule
