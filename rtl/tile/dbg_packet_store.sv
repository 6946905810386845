module dbg_packet_store
  import dbg_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        write_valid,
  input  logic [ENTRY_BITS-1:0]       write_entry,
  input  logic                        write_beat,
  input  logic [PACKET_BITS/2-1:0]    write_data,
  input  logic [PACKET_ENTRIES-1:0]   read_select,
  output logic [PACKET_USED_BITS-1:0] read_data
);

  localparam int LOW_BITS = PACKET_BITS / 2;
  localparam int HIGH_BITS = PACKET_USED_BITS - LOW_BITS;

  logic [PACKET_USED_BITS-1:0] entry [PACKET_ENTRIES];

  // entries, one gate per half
  for (genvar index = 0; index < PACKET_ENTRIES; index++) begin : g_entry
    logic                 low_clk;
    logic                 high_clk;
    logic                 selected;
    logic [LOW_BITS-1:0]  stored_low;
    logic [HIGH_BITS-1:0] stored_high;

    assign selected = write_valid && (write_entry == ENTRY_BITS'(index));

    dbg_clock_gate u_low_gate (
      .clk     (clk),
      .enable  (selected && !write_beat),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (low_clk)
    );

    dbg_clock_gate u_high_gate (
      .clk     (clk),
      .enable  (selected && write_beat),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (high_clk)
    );

    always_ff @(posedge low_clk) begin
      stored_low <= write_data;
    end

    // reserved bits 511:368 are not kept
    always_ff @(posedge high_clk) begin
      stored_high <= write_data[HIGH_BITS-1:0];
    end

    assign entry[index] = {stored_high, stored_low};
  end

  // read
  always_comb begin
    read_data = '0;
    for (int index = 0; index < PACKET_ENTRIES; index++) begin
      read_data = read_data | (entry[index] & {PACKET_USED_BITS{read_select[index]}});
    end
  end

endmodule
