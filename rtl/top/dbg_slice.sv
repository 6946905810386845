module dbg_slice #(
  parameter int WIDTH = 1,
  parameter bit GATED = 1'b0,
  parameter bit COMPLEMENT = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // With COMPLEMENT set the flops hold the inverted data. The library's scan
  // flop has only an inverted output, so a slice that drives a tile pin then
  // needs no inverter behind each flop.
  logic [WIDTH-1:0] stored;
  logic [WIDTH-1:0] stored_next;

  assign stored_next = COMPLEMENT ? ~in_data : in_data;
  assign out_data = COMPLEMENT ? ~stored : stored;

  if (GATED) begin : g_gated
    logic data_clock;

    dbg_clock_gate u_gate (
      .clk     (clk),
      .enable  (in_valid),
      .rst     (1'b0),
      .test_en (scan_en),
      .gclk    (data_clock)
    );

    always_ff @(posedge data_clock) begin
      stored <= stored_next;
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      stored <= stored_next;
    end
  end

endmodule
