module dbg_bank_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  // entries shift toward 0 so that the head is a register
  logic [DEPTH-1:0] valid;
  logic [WIDTH-1:0] entry [DEPTH];
  logic             pop_taken;
  logic             push_taken;
  logic [DEPTH:0]   valid_above;
  logic [DEPTH-1:0] shifted_valid;
  logic [DEPTH-1:0] push_slot;
  logic [DEPTH-1:0] shift_in;
  logic [DEPTH-1:0] load;

  // a full queue refuses a push even in a cycle that pops, as the sender sees full
  assign pop_taken = pop & valid[0];
  assign push_taken = push & ~valid[DEPTH-1];
  assign valid_above = {1'b0, valid};

  // slot selection
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      shifted_valid[i] = pop_taken ? valid_above[i+1] : valid[i];
      shift_in[i] = pop_taken & valid_above[i+1];
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        push_slot[i] = push_taken & ~shifted_valid[i];
      end else begin
        push_slot[i] = push_taken & ~shifted_valid[i] & shifted_valid[i-1];
      end
      load[i] = shift_in[i] | push_slot[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= shifted_valid | push_slot;
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    dbg_clock_gate u_gate (
      .clk     (clk),
      .enable  (load[i]),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    if (i == DEPTH - 1) begin : g_last
      always_ff @(posedge entry_clk) begin
        data <= push_data;
      end
    end else begin : g_inner
      always_ff @(posedge entry_clk) begin
        data <= shift_in[i] ? entry[i+1] : push_data;
      end
    end

    assign entry[i] = data;
  end

  assign head_valid = valid[0];
  assign head_data = entry[0];
  assign full = valid[DEPTH-1];

endmodule
