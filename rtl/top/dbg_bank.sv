module dbg_bank
  import dbg_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  cmd_valid,
  input  logic [1:0]            cmd_kind,
  input  logic [7:0]            cmd_index,
  input  logic [TAG_BITS-1:0]   cmd_tag,
  input  logic [UNORM_BITS-1:0] cmd_zmin,
  input  logic [UNORM_BITS-1:0] cmd_zmax,
  output logic                  cmd_full,

  output logic                  ev_valid,
  output logic [10:0]           ev_x,
  output logic [10:0]           ev_y,
  output logic [UNORM_BITS-1:0] ev_zmin,
  output logic [UNORM_BITS-1:0] ev_zmax,
  input  logic                  ev_pop,

  output logic                  init_done,
  output logic                  flush_done,
  output logic                  invalidate_done,
  output logic                  idle,
  output logic                  ev_update,
  output logic                  ev_hit
);

  localparam int QUEUE_DEPTH = 2;
  localparam int EVICT_DEPTH = 2;
  localparam int INDEX_BITS = 8;
  localparam int COMMAND_BITS = 2 + INDEX_BITS + TAG_BITS + 2 * UNORM_BITS;
  localparam int EVICT_BITS = TAG_BITS + INDEX_BITS + 2 * UNORM_BITS;
  localparam logic [1:0] OP_INIT = 2'd3;
  localparam logic [2:0] BANK_BITS = 3'(BANK);

  // command queue, whose head is the read stage
  logic                  head_valid;
  logic [1:0]            head_kind;
  logic [INDEX_BITS-1:0] head_index;
  logic [TAG_BITS-1:0]   head_tag;
  logic [UNORM_BITS-1:0] head_zmin;
  logic [UNORM_BITS-1:0] head_zmax;
  logic                  pop_command;

  dbg_bank_queue #(
    .WIDTH (COMMAND_BITS),
    .DEPTH (QUEUE_DEPTH)
  ) u_commands (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (cmd_valid),
    .push_data  ({cmd_kind, cmd_index, cmd_tag, cmd_zmax, cmd_zmin}),
    .pop        (pop_command),
    .head_valid (head_valid),
    .head_data  ({head_kind, head_index, head_tag, head_zmax, head_zmin}),
    .full       (cmd_full)
  );

  // walk state
  logic                  walk_active;
  logic [1:0]            walk_kind;
  logic [INDEX_BITS-1:0] walk_index;

  // merge stage
  logic                  merge_valid;
  logic                  forward;
  logic                  forward_hit;
  logic                  merge_update;
  logic                  merge_reads;
  logic [1:0]            merge_kind;
  logic [INDEX_BITS-1:0] merge_index;
  logic [TAG_BITS-1:0]   merge_tag;
  logic [UNORM_BITS-1:0] merge_zmin;
  logic [UNORM_BITS-1:0] merge_zmax;

  // merge register, written in the write stage
  logic                  write_valid;
  logic                  victim_valid;
  logic [1:0]            write_kind;
  logic                  write_reads;
  logic [INDEX_BITS-1:0] write_index;
  logic                  write_entry_valid;
  logic [TAG_BITS-1:0]   write_tag;
  logic [UNORM_BITS-1:0] write_zmin;
  logic [UNORM_BITS-1:0] write_zmax;
  logic                  write_hit;

  // eviction space
  logic [2:0]            reserved;
  logic                  evict_room;

  // read stage selection
  logic                  op_valid;
  logic [1:0]            op_kind;
  logic                  op_reads;
  logic [INDEX_BITS-1:0] op_index;
  logic                  start_walk;
  logic                  issue;
  logic                  read_issue;
  logic                  index_match;

  assign op_valid = walk_active | (head_valid & (head_kind == CMD_UPDATE));
  assign op_kind = walk_active ? walk_kind : CMD_UPDATE;
  assign op_reads = ~walk_active | (walk_kind == CMD_FLUSH);
  assign op_index = walk_active ? walk_index : head_index;
  assign start_walk = ~walk_active & head_valid & (head_kind != CMD_UPDATE);
  assign evict_room = (reserved != 3'(EVICT_DEPTH));

  // a read never shares a cycle with a write, and reserves the room for its victim
  assign issue = op_valid & (~op_reads | (~write_valid & evict_room));
  assign read_issue = issue & op_reads;
  assign pop_command = (issue & ~walk_active) | start_walk;

  // walks
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b1;
      walk_kind <= OP_INIT;
      walk_index <= '0;
    end else if (start_walk) begin
      walk_active <= 1'b1;
      walk_kind <= head_kind;
      walk_index <= '0;
    end else if (issue & walk_active) begin
      walk_index <= walk_index + 1'b1;
      if (&walk_index) begin
        walk_active <= 1'b0;
      end
    end
  end

  // forward select, decided a cycle ahead of its use
  assign index_match = merge_valid & (merge_index == op_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
      forward <= 1'b0;
      forward_hit <= 1'b0;
    end else begin
      merge_valid <= issue;
      forward <= issue & index_match;
      forward_hit <= issue & index_match & ~walk_active & merge_update & (merge_tag == head_tag);
    end
  end

  // merge stage data
  logic merge_clk;

  dbg_clock_gate u_merge_gate (
    .clk     (clk),
    .enable  (issue),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_kind <= op_kind;
    merge_update <= ~walk_active;
    merge_reads <= op_reads;
    merge_index <= op_index;
    merge_tag <= walk_active ? '0 : head_tag;
    merge_zmin <= walk_active ? '0 : head_zmin;
    merge_zmax <= walk_active ? '0 : head_zmax;
  end

  // array
  logic                  sram_enable;
  logic [INDEX_BITS-1:0] sram_addr;
  logic [63:0]           sram_wdata;
  logic [63:0]           sram_rdata;

  assign sram_enable = write_valid | read_issue;
  assign sram_addr = write_valid ? write_index : op_index;
  assign sram_wdata = {4'b0, write_entry_valid, write_tag, write_zmax, write_zmin};

  dbg_sram_256x64 u_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (write_valid),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata)
  );

  // merge: the read data arrives late, so both sources are compared in parallel
  logic                  read_entry_valid;
  logic [TAG_BITS-1:0]   read_tag;
  logic [UNORM_BITS-1:0] read_zmin;
  logic [UNORM_BITS-1:0] read_zmax;
  logic                  read_hit;
  logic                  read_lower;
  logic                  read_higher;
  logic                  forward_lower;
  logic                  forward_higher;
  logic [UNORM_BITS-1:0] merged_zmin;
  logic [UNORM_BITS-1:0] merged_zmax;
  logic                  old_valid;
  logic                  hit;
  logic                  victim_next;

  assign read_entry_valid = sram_rdata[59];
  assign read_tag = sram_rdata[58:48];
  assign read_zmax = sram_rdata[47:24];
  assign read_zmin = sram_rdata[23:0];

  assign read_hit = merge_update & read_entry_valid & (read_tag == merge_tag);
  assign read_lower = read_zmin < merge_zmin;
  assign read_higher = read_zmax > merge_zmax;
  assign forward_lower = write_zmin < merge_zmin;
  assign forward_higher = write_zmax > merge_zmax;

  always_comb begin
    merged_zmin = merge_zmin;
    merged_zmax = merge_zmax;
    if (forward) begin
      if (forward_hit & forward_lower) begin
        merged_zmin = write_zmin;
      end
      if (forward_hit & forward_higher) begin
        merged_zmax = write_zmax;
      end
    end else begin
      if (read_hit & read_lower) begin
        merged_zmin = read_zmin;
      end
      if (read_hit & read_higher) begin
        merged_zmax = read_zmax;
      end
    end
  end

  assign old_valid = forward ? write_entry_valid : read_entry_valid;
  assign hit = forward ? forward_hit : read_hit;
  assign victim_next = merge_valid & merge_reads & old_valid & ~hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      victim_valid <= 1'b0;
    end else begin
      write_valid <= merge_valid;
      victim_valid <= victim_next;
    end
  end

  // merge register
  logic write_clk;

  dbg_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (merge_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_kind <= merge_kind;
    write_reads <= merge_reads;
    write_index <= merge_index;
    write_entry_valid <= merge_update;
    write_tag <= merge_tag;
    write_zmin <= merged_zmin;
    write_zmax <= merged_zmax;
    // the hit decision beside the write kind: 1 only for an update that merged into a valid
    // entry of the same tag, from the read or forwarded
    write_hit <= hit;
  end

  // eviction queue
  // The replaced entry is written into its slot in the merge stage and made
  // valid in the write stage, so that no victim register is needed. The
  // reservation taken by the read keeps that slot free. An older victim
  // pushed in the same cycle takes the slot under the write pointer.
  logic                                   evict_push;
  logic                                   evict_popped;
  logic                                   release_room;
  logic [EVICT_DEPTH-1:0]                 evict_valid;
  logic                                   evict_write;
  logic                                   evict_read;
  logic                                   evict_slot;
  logic [EVICT_DEPTH-1:0][EVICT_BITS-1:0] evict_entry;
  logic [TAG_BITS-1:0]                    evict_tag;
  logic [INDEX_BITS-1:0]                  evict_index;

  assign evict_push = write_valid & victim_valid;
  assign evict_popped = ev_pop & ev_valid;
  assign evict_slot = evict_write ^ evict_push;

  for (genvar e = 0; e < EVICT_DEPTH; e++) begin : g_evict
    logic                  entry_clk;
    logic [EVICT_BITS-1:0] data;

    dbg_clock_gate u_gate (
      .clk     (clk),
      .enable  (merge_valid & merge_reads & (evict_slot == 1'(e))),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= forward ? {write_tag, merge_index, write_zmax, write_zmin} : {read_tag, merge_index, read_zmax, read_zmin};
    end

    assign evict_entry[e] = data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_valid <= '0;
      evict_write <= 1'b0;
      evict_read <= 1'b0;
    end else begin
      for (int e = 0; e < EVICT_DEPTH; e++) begin
        if (evict_push & (evict_write == 1'(e))) begin
          evict_valid[e] <= 1'b1;
        end else if (evict_popped & (evict_read == 1'(e))) begin
          evict_valid[e] <= 1'b0;
        end
      end
      evict_write <= evict_write ^ evict_push;
      evict_read <= evict_read ^ evict_popped;
    end
  end

  assign ev_valid = evict_valid != '0;
  assign {evict_tag, evict_index, ev_zmax, ev_zmin} = evict_entry[evict_read];

  // tag {y[10:5], x[10:6]}, index {y[4:1], x[5:2]}, bank {y[0], x[1:0]}
  assign ev_x = {evict_tag[4:0], evict_index[3:0], BANK_BITS[1:0]};
  assign ev_y = {evict_tag[10:5], evict_index[7:4], BANK_BITS[2]};

  // reservations: queued evictions plus reads that may still make one
  assign release_room = write_valid & write_reads & ~victim_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {2'b0, read_issue} - {2'b0, release_room} - {2'b0, evict_popped};
    end
  end

  // status
  logic last_write;

  assign last_write = write_valid & (&write_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      init_done <= 1'b0;
      flush_done <= 1'b0;
      invalidate_done <= 1'b0;
      ev_update <= 1'b0;
      ev_hit <= 1'b0;
    end else begin
      if (last_write & (write_kind == OP_INIT)) begin
        init_done <= 1'b1;
      end
      flush_done <= last_write & (write_kind == CMD_FLUSH);
      invalidate_done <= last_write & (write_kind == CMD_INVALIDATE);
      ev_update <= write_valid & (write_kind == CMD_UPDATE);
      ev_hit <= write_valid & write_hit;
    end
  end

  assign idle = ~head_valid & ~walk_active & ~merge_valid & ~write_valid & ~ev_valid;

endmodule
