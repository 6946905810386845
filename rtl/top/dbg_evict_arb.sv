module dbg_evict_arb
  import dbg_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  input  logic [BANKS-1:0]                      ev_valid,
  input  logic [BANKS-1:0][TILE_COORD_BITS-1:0] ev_x,
  input  logic [BANKS-1:0][TILE_COORD_BITS-1:0] ev_y,
  input  logic [BANKS-1:0][UNORM_BITS-1:0]      ev_zmin,
  input  logic [BANKS-1:0][UNORM_BITS-1:0]      ev_zmax,
  output logic [BANKS-1:0]                      ev_pop,

  output logic                                  depth_valid,
  input  logic                                  depth_ready,
  output logic [TILE_COORD_BITS-1:0]            depth_x,
  output logic [TILE_COORD_BITS-1:0]            depth_y,
  output logic [UNORM_BITS-1:0]                 depth_zmin,
  output logic [UNORM_BITS-1:0]                 depth_zmax
);

  localparam int WORD_BITS = 2 * TILE_COORD_BITS + 2 * UNORM_BITS;

  // round robin over the bank heads
  // The mask holds the banks after the last one served, which are tried
  // first. Bank 0 is never after another, so it has no mask bit.
  logic [BANKS-1:1] after_last;
  logic [BANKS-1:0] masked;
  logic [BANKS-1:0] grant;
  logic [BANKS-1:1] next_after_last;
  logic             found;
  logic             passed;

  assign masked = ev_valid & {after_last, 1'b0};

  always_comb begin
    grant = '0;
    found = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (masked[b] && !found) begin
        grant[b] = 1'b1;
        found = 1'b1;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (ev_valid[b] && !found) begin
        grant[b] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_comb begin
    passed = grant[0];
    for (int b = 1; b < BANKS; b++) begin
      next_after_last[b] = passed;
      passed = passed || grant[b];
    end
  end

  // granted head
  logic [WORD_BITS-1:0] head_word;

  always_comb begin
    head_word = '0;
    for (int b = 0; b < BANKS; b++)
      head_word = head_word | ({WORD_BITS{grant[b]}} & {ev_x[b], ev_y[b], ev_zmin[b], ev_zmax[b]});
  end

  // pop decision
  // A head is popped only while the two-entry buffer has room without
  // counting this cycle's drain, so that depth_ready never reaches ev_pop.
  logic [1:0] count;
  logic       push;

  assign push = count != 2'd2 && found;
  assign ev_pop = push ? grant : '0;

  always_ff @(posedge clk) begin
    if (rst)
      after_last <= '0;
    else if (push)
      after_last <= next_after_last;
  end

  // two-entry buffer
  // An entry is written on every push, also when the word goes straight
  // to the output register, because only the count decides what is held.
  logic [1:0][WORD_BITS-1:0] buffer;
  logic                      head;
  logic                      tail;

  assign tail = head ^ (count == 2'd1);

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;

    dbg_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (push && tail == 1'(e)),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [WORD_BITS-1:0] word;

    always_ff @(posedge entry_clk)
      word <= head_word;

    assign buffer[e] = word;
  end

  // output register
  logic load;
  logic drain;
  logic held;

  assign held = count != 2'd0;
  assign load = !depth_valid || depth_ready;
  assign drain = load && held;

  always_ff @(posedge clk) begin
    if (rst) begin
      depth_valid <= 1'b0;
      count <= 2'd0;
      head <= 1'b0;
    end else begin
      if (load)
        depth_valid <= held || push;
      count <= count + 2'(push && !(load && !held)) - 2'(drain);
      head <= head ^ drain;
    end
  end

  logic [WORD_BITS-1:0] out_word;
  logic                 out_clk;

  assign out_word = held ? buffer[head] : head_word;

  dbg_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (load && (held || push)),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk)
    {depth_x, depth_y, depth_zmin, depth_zmax} <= out_word;

endmodule
