module dbg_setup_store
  import dbg_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   rast_setup_valid,
  output logic                   rast_setup_ready,
  input  logic [PACKET_BITS-1:0] rast_setup_packet,
  input  logic                   allow,

  input  logic                   read_start,
  input  logic                   close,
  output logic                   packet_ready,
  output logic [255:0]           read_low,
  output logic [255:0]           read_high,

  output logic                   ev_triangle,
  output logic                   busy
);

  localparam int SLOT_BITS = 6;

  // skid buffer at the pins
  // Only the used bits are kept. The reserved bits above them are written to
  // the high SRAM as zeros.
  logic                        taken;
  logic                        head_valid;
  logic [PACKET_USED_BITS-1:0] head_packet;
  logic                        head_pop;
  logic [SLOT_BITS:0]          held;
  logic [SLOT_BITS:0]          held_next;

  logic full_next;

  assign taken = rast_setup_valid & rast_setup_ready;
  assign held_next = close ? held + {{SLOT_BITS{1'b0}}, taken} - 1'b1 : held + {{SLOT_BITS{1'b0}}, taken};

  // taken arrives late from the pin, so the full test is made from flags
  assign full_next = held[SLOT_BITS] ? ~(close & ~taken) : ((held == (SLOT_BITS+1)'(SETUP_SLOTS - 1)) & taken & ~close);

  dbg_dispatch_skid #(
    .WIDTH (PACKET_USED_BITS)
  ) u_skid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (rast_setup_valid),
    .in_data   (rast_setup_packet[PACKET_USED_BITS-1:0]),
    .in_ready  (rast_setup_ready),
    .allow     (allow & ~full_next),
    .out_valid (head_valid),
    .out_data  (head_packet),
    .pop       (head_pop),
    .accepted  (ev_triangle)
  );

  // slot accounting
  // close comes late from the coverage queue, so both counts only select
  // between values made from flops
  logic [SLOT_BITS-1:0] write_slot;
  logic [SLOT_BITS-1:0] read_slot;
  logic [SLOT_BITS:0]   stored;
  logic [SLOT_BITS:0]   stored_open;
  logic [SLOT_BITS:0]   stored_next;

  assign stored_open = stored + {{SLOT_BITS{1'b0}}, head_pop};
  assign stored_next = close ? stored_open - 1'b1 : stored_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      held       <= '0;
      write_slot <= '0;
      read_slot  <= '0;
      stored     <= '0;
    end else begin
      held       <= held_next;
      write_slot <= write_slot + SLOT_BITS'(head_pop);
      read_slot  <= read_slot + SLOT_BITS'(close);
      stored     <= stored_next;
    end
  end

  assign packet_ready = stored != '0;

  // read schedule
  // the low half is read in the cycle after read_start and the high half in
  // the cycle after that. a slot closed by the same record can be written
  // again no earlier than two cycles after read_start, so both reads see the
  // old packet.
  logic                 read_low_now;
  logic                 read_high_now;
  logic [SLOT_BITS-1:0] read_low_address;
  logic [SLOT_BITS-1:0] read_high_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_low_now  <= 1'b0;
      read_high_now <= 1'b0;
    end else begin
      read_low_now  <= read_start;
      read_high_now <= read_low_now;
    end
  end

  always_ff @(posedge clk) begin
    read_low_address  <= read_slot;
    read_high_address <= read_low_address;
  end

  // writes take the cycles that reads leave free
  logic low_done;
  logic high_done;
  logic write_low;
  logic write_high;

  assign write_low = head_valid & ~low_done & ~read_low_now;
  assign write_high = head_valid & ~high_done & ~read_high_now;
  assign head_pop = head_valid & (low_done | write_low) & (high_done | write_high);

  always_ff @(posedge clk) begin
    if (rst) begin
      low_done  <= 1'b0;
      high_done <= 1'b0;
    end else begin
      low_done  <= ~head_pop & (low_done | write_low);
      high_done <= ~head_pop & (high_done | write_high);
    end
  end

  dbg_sram_64x256 u_low (
    .clk    (clk),
    .enable (read_low_now | write_low),
    .write  (write_low),
    .addr   (read_low_now ? read_low_address : write_slot),
    .wdata  (head_packet[255:0]),
    .rdata  (read_low)
  );

  dbg_sram_64x256 u_high (
    .clk    (clk),
    .enable (read_high_now | write_high),
    .write  (write_high),
    .addr   (read_high_now ? read_high_address : write_slot),
    .wdata  ({(PACKET_BITS - PACKET_USED_BITS)'(0), head_packet[PACKET_USED_BITS-1:256]}),
    .rdata  (read_high)
  );

  assign busy = head_valid;

endmodule
