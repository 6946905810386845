`timescale 1ns / 1ps

module tile_scan_tb;

  logic clk = 0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  always #0.37 clk = ~clk;

  dbg_tile dut (
    .clk(clk),
    .core_rst(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bcast_beat(1'b0),
    .bcast_valid(1'b0),
    .bcast_data('0),
    .bcast_entry('0),
    .pix_valid(1'b0),
    .pix_end(1'b0),
    .pix_full(1'b0),
    .pix_last(1'b0),
    .pix_token(1'b0),
    .pix_entry('0),
    .pix_lane('0),
    .pix_px('0),
    .pix_py('0),
    .pix_tx('0),
    .pix_ty('0),
    .credit(),
    .release_valid(),
    .release_entry(),
    .res_valid(),
    .res_last(),
    .res_lane(),
    .res_zmin(),
    .res_zmax()
  );

  scan_shift #(.CHAINS(8)) shift (
    .clk(clk),
    .scan_out(scan_out),
    .scan_in(scan_in)
  );

endmodule
