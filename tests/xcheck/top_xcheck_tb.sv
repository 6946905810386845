`timescale 1ns / 1ps

module top_xcheck_tb;

  localparam int RESET_REG_CYCLES = 4;
  localparam int IDLE_REG_CYCLES = 8;

  logic clk = 0;
  logic clk_reg = 0;
  logic rst_n = 0;
  logic rst_reg_n = 0;
  logic rast_setup_ready;
  logic rast_cov_ready;
  logic depth_valid;
  logic reg_ack;
  int clk_cycles = 0;
  int reset_cycles;
  int checked = 0;
  int errors = 0;
  bit checking = 0;

  always #0.37 clk = ~clk;
  always #5 clk_reg = ~clk_reg;

  always @(posedge clk)
    clk_cycles++;

  // idle handshakes, unknown payload
  dbg_top dut (
    .clk(clk),
    .clk_reg(clk_reg),
    .rst_n(rst_n),
    .rst_reg_n(rst_reg_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('x),
    .scan_out(),
    .rast_setup_valid(1'b0),
    .rast_setup_packet('x),
    .rast_setup_ready(rast_setup_ready),
    .rast_cov_valid(1'b0),
    .rast_cov_flush(1'b0),
    .rast_cov_last(1'bx),
    .rast_cov_full('x),
    .rast_cov_partial('x),
    .rast_cov_x('x),
    .rast_cov_y('x),
    .rast_cov_ready(rast_cov_ready),
    .depth_ready(1'b1),
    .depth_valid(depth_valid),
    .depth_x(),
    .depth_y(),
    .depth_zmin(),
    .depth_zmax(),
    .reg_req(1'b0),
    .reg_we(1'bx),
    .reg_addr('x),
    .reg_wdata('x),
    .reg_ack(reg_ack),
    .reg_rdata()
  );

  always @(negedge clk)
    if (checking) begin
      checked++;
      if ($isunknown({rast_setup_ready, rast_cov_ready, depth_valid, reg_ack})) begin
        if (errors < 20)
          $display("xcheck: at %0.2f ns rast_setup_ready %b rast_cov_ready %b depth_valid %b reg_ack %b",
            $realtime, rast_setup_ready, rast_cov_ready, depth_valid, reg_ack);
        errors++;
      end
    end

  // both resets for the clk_reg minimum, which outlasts 16 clk cycles
  initial begin
    #0.1;
    if (!$isunknown({rast_setup_ready, rast_cov_ready, depth_valid, reg_ack}))
      $fatal(1, "xcheck: the outputs are known before the first edge, so the start is not unknown");

    repeat (RESET_REG_CYCLES)
      @(posedge clk_reg);
    @(negedge clk_reg);
    reset_cycles = clk_cycles;
    if (reset_cycles < 16)
      $fatal(1, "xcheck: reset held for only %0d clk cycles", reset_cycles);
    checking = 1;
    rst_n = 1;
    rst_reg_n = 1;

    repeat (IDLE_REG_CYCLES)
      @(posedge clk_reg);
    @(negedge clk_reg);
    checking = 0;

    $display("xcheck: dbg_top, reset %0d clk_reg and %0d clk cycles, %0d samples checked, %0d errors",
      RESET_REG_CYCLES, reset_cycles, checked, errors);
    if (errors > 0)
      $error("xcheck: %0d errors", errors);
    else
      $display("xcheck: PASS");
    $finish;
  end

endmodule
