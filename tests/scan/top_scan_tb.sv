`timescale 1ns / 1ps

module top_scan_tb;

  logic clk = 0;
  logic [79:0] scan_in;
  logic [79:0] scan_out;

  // both clocks shift together, so the clk_reg chain keeps step with the rest
  always #0.37 clk = ~clk;

  dbg_top dut (
    .clk(clk),
    .clk_reg(clk),
    .rst_n(1'b1),
    .rst_reg_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rast_setup_valid(1'b0),
    .rast_setup_packet('0),
    .rast_setup_ready(),
    .rast_cov_valid(1'b0),
    .rast_cov_flush(1'b0),
    .rast_cov_last(1'b0),
    .rast_cov_full('0),
    .rast_cov_partial('0),
    .rast_cov_x('0),
    .rast_cov_y('0),
    .rast_cov_ready(),
    .depth_ready(1'b1),
    .depth_valid(),
    .depth_x(),
    .depth_y(),
    .depth_zmin(),
    .depth_zmax(),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata()
  );

  scan_shift #(.CHAINS(80)) shift (
    .clk(clk),
    .scan_out(scan_out),
    .scan_in(scan_in)
  );

endmodule
