module dbg_broadcast
  import dbg_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  input  logic                                start,
  output logic                                can_start,
  output logic [ENTRY_BITS-1:0]               next_entry,

  input  logic [255:0]                        read_low,
  input  logic [255:0]                        read_high,

  input  logic [TILES-1:0]                    release_valid,
  input  logic [TILES-1:0][ENTRY_BITS-1:0]    release_entry,

  output logic                                bcast_valid,
  output logic [ENTRY_BITS-1:0]               bcast_entry,
  output logic                                bcast_beat,
  output logic [255:0]                        bcast_data,

  output logic                                busy
);

  // release input register
  logic [TILES-1:0]                 released;
  logic [TILES-1:0][ENTRY_BITS-1:0] released_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      released <= '0;
    end else begin
      released <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    released_entry <= release_entry;
  end

  // tiles still holding each entry
  logic [PACKET_ENTRIES-1:0][TILES-1:0] holding;
  logic [PACKET_ENTRIES-1:0][TILES-1:0] holding_left;
  logic [PACKET_ENTRIES-1:0]            entry_free;
  logic [ENTRY_BITS-1:0]                allocate;
  logic                                 allocate_free;

  always_comb begin
    allocate_free = 1'b0;
    for (int e = 0; e < PACKET_ENTRIES; e++) begin
      for (int t = 0; t < TILES; t++) begin
        holding_left[e][t] = holding[e][t] & ~(released[t] & (released_entry[t] == ENTRY_BITS'(e)));
      end
      entry_free[e] = holding_left[e] == '0;
      allocate_free = allocate_free | ((allocate == ENTRY_BITS'(e)) & entry_free[e]);
    end
  end

  // entries are allocated in turn, and every tile releases them in the
  // order of its end markers, so only the entry under the pointer is
  // checked. a start blocks the next cycle because each packet takes two
  // beats.
  always_ff @(posedge clk) begin
    if (rst) begin
      holding   <= '0;
      allocate  <= '0;
      can_start <= 1'b0;
    end else begin
      holding <= holding_left;
      if (start) begin
        for (int e = 0; e < PACKET_ENTRIES; e++) begin
          if (allocate == ENTRY_BITS'(e)) begin
            holding[e] <= '1;
          end
        end
        allocate <= (allocate == ENTRY_BITS'(PACKET_ENTRIES - 1)) ? '0 : allocate + 1'b1;
      end
      can_start <= ~start & allocate_free;
    end
  end

  assign next_entry = allocate;

  // entry range, checked a step at a time from reset
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   32'(allocate) < PACKET_ENTRIES |=> 32'(allocate) < PACKET_ENTRIES);

  // beat sequence
  logic                  low_ready;
  logic                  high_ready;
  logic                  read_wait;
  logic [ENTRY_BITS-1:0] entry_wait;
  logic [ENTRY_BITS-1:0] entry_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_wait   <= 1'b0;
      low_ready   <= 1'b0;
      high_ready  <= 1'b0;
      bcast_valid <= 1'b0;
    end else begin
      read_wait   <= start;
      low_ready   <= read_wait;
      high_ready  <= low_ready;
      bcast_valid <= low_ready | high_ready;
    end
  end

  always_ff @(posedge clk) begin
    entry_wait <= allocate;
    entry_low  <= entry_wait;
  end

  // broadcast register
  logic data_clk;

  dbg_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (low_ready | high_ready),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bcast_beat <= high_ready;
    bcast_data <= high_ready ? read_high : read_low;
    if (low_ready) begin
      bcast_entry <= entry_low;
    end
  end

  assign busy = read_wait | low_ready | high_ready | bcast_valid;

endmodule
