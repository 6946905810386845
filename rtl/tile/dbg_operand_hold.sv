module dbg_operand_hold
  import dbg_pkg::*;
#(
  parameter int WIDTH = 1,
  parameter int FIRST = 0,
  parameter int LAST = 0,
  parameter int READ = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             start,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // The source holds a partial pixel's operand from FIRST to LAST cycles after
  // start, and the reader needs it for PARTIAL_CYCLES cycles from READ. Each copy
  // is loaded once per partial pixel and holds for PARTIAL_CYCLES cycles, so a
  // chain of copies spans any distance.
  localparam int SPAN = READ - 1 - LAST;
  localparam int COPIES = (SPAN > 0) ? 1 + (SPAN + PARTIAL_CYCLES - 1) / PARTIAL_CYCLES : 1;

  function automatic int load_cycle(input int copy);
    return (LAST + (copy - 1) * PARTIAL_CYCLES < READ - 1) ? LAST + (copy - 1) * PARTIAL_CYCLES : READ - 1;
  endfunction

  if (READ < FIRST + 1 || LAST < FIRST) begin : g_range
    $error("dbg_operand_hold cannot load a copy in time");
  end

  // load strobes
  logic [READ-1:0] pulse;

  assign pulse[0] = start;

  if (READ > 1) begin : g_pulse
    always_ff @(posedge clk) begin
      if (rst) begin
        pulse[READ-1:1] <= '0;
      end else begin
        pulse[READ-1:1] <= pulse[READ-2:0];
      end
    end
  end

  // copies
  logic [COPIES:0][WIDTH-1:0] copy;

  assign copy[0] = data_in;

  for (genvar index = 1; index <= COPIES; index++) begin : g_copy
    logic copy_clk;

    dbg_clock_gate u_copy_gate (
      .clk     (clk),
      .enable  (pulse[load_cycle(index)]),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy[index] <= copy[index-1];
    end
  end

  assign data_out = copy[COPIES];

endmodule
