module dbg_cross_operands
  import dbg_pkg::*;
#(
  parameter int EDGE_CYCLES = 3
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       partial_start,
  input  logic                       corner_start,
  input  logic [2:0][22:0]           edge_dy,
  input  logic [2:0][22:0]           edge_ndx,
  input  logic [GRAD_BITS-1:0]       plane_gx,
  input  logic [GRAD_BITS-1:0]       plane_gy,
  input  logic [2:0][RECIP_BITS-1:0] recip_x,
  input  logic [2:0][RECIP_BITS-1:0] recip_y,
  input  logic [2:0][2:0][31:0]      edge_value,
  input  logic [3:0][46:0]           corner_depth,
  output logic [2:0][RECIP_BITS-1:0] hold_recip_x,
  output logic [2:0][RECIP_BITS-1:0] hold_recip_y,
  output logic [2:0][22:0]           product_dy,
  output logic [2:0][22:0]           product_ndx,
  output logic [GRAD_BITS-1:0]       product_gx,
  output logic [GRAD_BITS-1:0]       product_gy,
  output logic [2:0][2:0][31:0]      sum_edge,
  output logic [2:0][46:0]           sum_depth
);

  // The pixel registers hold a partial pixel for its PARTIAL_CYCLES cycles, and
  // the corner stage for as many from three cycles later. The slots of the pixel
  // read each operand for PARTIAL_CYCLES cycles from the stage that needs it.

  // reciprocals, read in the slot cycles
  dbg_operand_hold #(
    .WIDTH (6 * RECIP_BITS),
    .FIRST (0),
    .LAST  (PARTIAL_CYCLES - 1),
    .READ  (3)
  ) u_recip (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .start    (partial_start),
    .data_in  ({recip_y, recip_x}),
    .data_out ({hold_recip_y, hold_recip_x})
  );

  // edge steps and gradients, read in the scale stage
  dbg_operand_hold #(
    .WIDTH (6 * 23 + 2 * GRAD_BITS),
    .FIRST (0),
    .LAST  (PARTIAL_CYCLES - 1),
    .READ  (5)
  ) u_product (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .start    (partial_start),
    .data_in  ({edge_dy, edge_ndx, plane_gx, plane_gy}),
    .data_out ({product_dy, product_ndx, product_gx, product_gy})
  );

  // edges and depths at the start corners, read in the parameter stage once the last edge is in
  dbg_operand_hold #(
    .WIDTH (9 * 32 + 3 * 47),
    .FIRST (EDGE_CYCLES - 1),
    .LAST  (PARTIAL_CYCLES - 1),
    .READ  (3)
  ) u_sum (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .start    (corner_start),
    .data_in  ({edge_value, corner_depth[2:0]}),
    .data_out ({sum_edge, sum_depth})
  );

endmodule
