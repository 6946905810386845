module dbg_dispatch_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  input  logic             allow,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             pop,

  output logic             accepted
);

  logic       taken;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       write_pointer;
  logic       read_pointer;

  assign taken = in_valid & in_ready;
  assign count_next = count + {1'b0, taken} - {1'b0, pop};

  // ready is registered, so it may only stay high while a transfer in this
  // cycle and one in the next would both still fit
  always_ff @(posedge clk) begin
    if (rst) begin
      count         <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      in_ready      <= 1'b0;
      accepted      <= 1'b0;
    end else begin
      count         <= count_next;
      write_pointer <= write_pointer ^ taken;
      read_pointer  <= read_pointer ^ pop;
      in_ready      <= allow & (count_next <= 2'd1);
      accepted      <= taken;
    end
  end

  // entries, loaded straight from the pins
  // the write slot is free whenever ready is high, so it loads in every ready
  // cycle and the gate enable comes from flops rather than from the late valid
  logic [1:0][WIDTH-1:0] entry;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_clk;

    dbg_clock_gate u_gate (
      .clk     (clk),
      .enable  (in_ready & (write_pointer == 1'(i))),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk) begin
      data <= in_data;
    end

    assign entry[i] = data;
  end

  assign out_valid = count != 2'd0;
  assign out_data = entry[read_pointer];

endmodule
