module dbg_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic test_en,
  output logic gclk
);

  // reset opens the gate so that synchronously reset flops see edges
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | rst),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
