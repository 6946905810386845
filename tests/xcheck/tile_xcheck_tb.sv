`timescale 1ns / 1ps

module tile_xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 64;

  logic clk = 0;
  logic core_rst = 1;
  logic credit;
  logic release_valid;
  logic res_valid;
  int errors = 0;

  always #0.37 clk = ~clk;

  // idle handshakes, unknown payload
  dbg_tile dut (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('x),
    .scan_out(),
    .bcast_valid(1'b0),
    .bcast_beat(1'bx),
    .bcast_data('x),
    .bcast_entry('x),
    .pix_valid(1'b0),
    .pix_end(1'bx),
    .pix_full(1'bx),
    .pix_last(1'bx),
    .pix_token(1'bx),
    .pix_entry('x),
    .pix_lane('x),
    .pix_px('x),
    .pix_py('x),
    .pix_tx('x),
    .pix_ty('x),
    .credit(credit),
    .release_valid(release_valid),
    .release_entry(),
    .res_valid(res_valid),
    .res_last(),
    .res_lane(),
    .res_zmin(),
    .res_zmax()
  );

  task automatic check(int cycle);
    if ($isunknown({credit, release_valid, res_valid})) begin
      if (errors < 20)
        $display("xcheck: cycle %0d credit %b release_valid %b res_valid %b", cycle, credit, release_valid, res_valid);
      errors++;
    end
  endtask

  initial begin
    #0.1;
    if (!$isunknown({credit, release_valid, res_valid}))
      $fatal(1, "xcheck: the outputs are known before the first edge, so the start is not unknown");

    repeat (RESET_CYCLES)
      @(posedge clk);
    @(negedge clk);
    check(RESET_CYCLES);
    core_rst = 0;

    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      check(RESET_CYCLES + cycle);
    end

    $display("xcheck: dbg_tile, reset %0d cycles, %0d idle cycles checked, %0d errors", RESET_CYCLES, IDLE_CYCLES, errors);
    if (errors > 0)
      $error("xcheck: %0d errors", errors);
    else
      $display("xcheck: PASS");
    $finish;
  end

endmodule
