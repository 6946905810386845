module dbg_done_collect
  import dbg_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [BANKS-1:0] done,
  output logic             all_done
);

  logic [BANKS-1:0] seen;
  logic [BANKS-1:0] seen_next;

  assign seen_next = seen | done;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen <= '0;
      all_done <= 1'b0;
    end else begin
      all_done <= &seen_next;
      seen <= (&seen_next) ? '0 : seen_next;
    end
  end

endmodule
