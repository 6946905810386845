module dbg_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic clk_reg,
  input  logic rst_reg_n,
  input  logic test_mode,
  output logic rst_center,
  output logic rst_tile,
  output logic rst_reg,
  output logic rst_reg_in_clk
);

  logic       core_synced;
  logic       core_bypass;
  logic       core_source;
  logic [2:0] core_pipe;
  logic       front_synced;
  logic       front_bypass;

  // core reset
  dbg_sync u_core_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (~rst_n),
    .q   (core_synced)
  );

  // test_mode passes the raw reset around the synchronizer through a gate of
  // its own, which keeps it from every register while test_mode is low
  dbg_test_gate u_core_bypass (
    .test_mode (test_mode),
    .d         (~rst_n),
    .q         (core_bypass)
  );

  assign core_source = core_bypass | (!test_mode & core_synced);

  // rst_tile still passes a channel slice and the tile input register, so the
  // center taps the pipeline two stages later and both leave reset together
  always_ff @(posedge clk) begin
    core_pipe[0] <= core_source;
    core_pipe[1] <= core_pipe[0];
    core_pipe[2] <= core_pipe[1];
  end

  assign rst_tile = core_pipe[0];
  assign rst_center = core_pipe[2];

  // register front end reset
  dbg_sync u_front_sync (
    .clk (clk_reg),
    .rst (1'b0),
    .d   (~rst_reg_n),
    .q   (front_synced)
  );

  dbg_test_gate u_front_bypass (
    .test_mode (test_mode),
    .d         (~rst_reg_n),
    .q         (front_bypass)
  );

  assign rst_reg = front_bypass | (!test_mode & front_synced);

  // clk_reg reset seen in clk
  dbg_sync u_reg_to_center (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_reg),
    .q   (rst_reg_in_clk)
  );

endmodule
