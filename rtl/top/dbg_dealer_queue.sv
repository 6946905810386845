module dbg_dealer_queue
  import dbg_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       push,
  input  logic                       push_possible,
  input  logic [1:0]                 push_kind,
  input  logic                       push_end,
  input  logic [ENTRY_BITS-1:0]      push_entry,
  input  logic [TILE_COORD_BITS-1:0] push_tx,
  input  logic [TILE_COORD_BITS-1:0] push_ty,
  input  logic [63:0]                push_full,
  input  logic [63:0]                push_partial,
  output logic                       space,

  output logic                       head_valid,
  input  logic                       take,
  output logic [1:0]                 head_kind,
  output logic                       head_end,
  output logic [ENTRY_BITS-1:0]      head_entry,
  output logic [TILE_COORD_BITS-1:0] head_tx,
  output logic [TILE_COORD_BITS-1:0] head_ty,
  output logic [63:0]                head_partial_mask,
  output logic [63:0]                head_full_mask,
  output logic [6:0][5:0]            head_partial_start,
  output logic [6:0][5:0]            head_full_start,
  output logic [2:0]                 head_partial_rotation,
  output logic [2:0]                 head_full_rotation,
  output logic [TILES-1:0][3:0]      head_partial_share,
  output logic [TILES-1:0][3:0]      head_full_share,
  output logic                       head_has_partial,
  output logic                       head_has_full,
  output logic                       head_has_pixels,

  output logic                       busy
);

  localparam int POINTER_BITS = (DEPTH > 4) ? 3 : ((DEPTH > 2) ? 2 : 1);

  function automatic logic [3:0] ones8(input logic [7:0] bits);
    logic [3:0] sum;
    sum = '0;
    for (int i = 0; i < 8; i++) begin
      sum = sum + {3'b000, bits[i]};
    end
    return sum;
  endfunction

  // start of each mask row 1 to 7, and the total as row 8. rows are summed
  // as a tree to keep the adder depth at three.
  function automatic logic [8:1][6:0] row_starts(input logic [7:0][3:0] rows);
    logic [6:0] pair01;
    logic [6:0] pair23;
    logic [6:0] pair45;
    logic [6:0] pair67;
    logic [6:0] half;
    logic [8:1][6:0] starts;
    pair01 = {3'b000, rows[0]} + {3'b000, rows[1]};
    pair23 = {3'b000, rows[2]} + {3'b000, rows[3]};
    pair45 = {3'b000, rows[4]} + {3'b000, rows[5]};
    pair67 = {3'b000, rows[6]} + {3'b000, rows[7]};
    half = pair01 + pair23;
    starts[1] = {3'b000, rows[0]};
    starts[2] = pair01;
    starts[3] = pair01 + {3'b000, rows[2]};
    starts[4] = half;
    starts[5] = half + {3'b000, rows[4]};
    starts[6] = half + pair45;
    starts[7] = half + (pair45 + {3'b000, rows[6]});
    starts[8] = half + (pair45 + pair67);
    return starts;
  endfunction

  // pixels of one kind that each tile receives from a record, given the
  // record's count and the tile that takes its first pixel.
  function automatic logic [TILES-1:0][3:0] shares(input logic [6:0] count, input logic [2:0] rotation);
    logic [TILES-1:0][3:0] result;
    logic [2:0]            offset;
    for (int t = 0; t < TILES; t++) begin
      offset = 3'(t) - rotation;
      result[t] = 4'((count + {4'b0000, ~offset}) >> 3);
    end
    return result;
  endfunction

  // stage a: masks and row counts
  logic                       a_valid;
  logic [1:0]                 a_kind;
  logic                       a_end;
  logic [ENTRY_BITS-1:0]      a_entry;
  logic [TILE_COORD_BITS-1:0] a_tx;
  logic [TILE_COORD_BITS-1:0] a_ty;
  logic [63:0]                a_partial;
  logic [63:0]                a_full;
  logic [7:0][3:0]            a_partial_rows;
  logic [7:0][3:0]            a_full_rows;
  logic [63:0]                full_only;
  logic                       a_clk;

  assign full_only = push_full & ~push_partial;

  // stage a loads in every cycle that may push, since the push decision is
  // too late for the gate. a record already in stage a moves on to stage b
  // in the same edge.
  dbg_clock_gate u_a_gate (
    .clk     (clk),
    .enable  (push_possible),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_kind    <= push_kind;
    a_end     <= push_end;
    a_entry   <= push_entry;
    a_tx      <= push_tx;
    a_ty      <= push_ty;
    a_partial <= push_partial;
    a_full    <= full_only;
    for (int r = 0; r < 8; r++) begin
      a_partial_rows[r] <= ones8(push_partial[8*r +: 8]);
      a_full_rows[r]    <= ones8(full_only[8*r +: 8]);
    end
  end

  // stage b: row starts and counts
  logic [8:1][6:0] partial_starts;
  logic [8:1][6:0] full_starts;

  assign partial_starts = row_starts(a_partial_rows);
  assign full_starts = row_starts(a_full_rows);

  logic                       b_valid;
  logic [1:0]                 b_kind;
  logic                       b_end;
  logic [ENTRY_BITS-1:0]      b_entry;
  logic [TILE_COORD_BITS-1:0] b_tx;
  logic [TILE_COORD_BITS-1:0] b_ty;
  logic [63:0]                b_partial;
  logic [63:0]                b_full;
  logic [6:0][5:0]            b_partial_start;
  logic [6:0][5:0]            b_full_start;
  logic [6:0]                 b_partial_count;
  logic [6:0]                 b_full_count;
  logic                       b_clk;

  dbg_clock_gate u_b_gate (
    .clk     (clk),
    .enable  (a_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_kind          <= a_kind;
    b_end           <= a_end;
    b_entry         <= a_entry;
    b_tx            <= a_tx;
    b_ty            <= a_ty;
    b_partial       <= a_partial;
    b_full          <= a_full;
    b_partial_count <= partial_starts[8];
    b_full_count    <= full_starts[8];
    for (int b = 1; b < 8; b++) begin
      b_partial_start[b-1] <= partial_starts[b][5:0];
      b_full_start[b-1]    <= full_starts[b][5:0];
    end
  end

  // rotations carried across records
  logic [2:0] partial_rotation;
  logic [2:0] full_rotation;

  logic b_update;

  assign b_update = b_kind == CMD_UPDATE;

  localparam int ENTRY_WIDTH = 2 + 1 + ENTRY_BITS + 2 * TILE_COORD_BITS + 128 + 2 * (42 + 7 + 3);

  logic [ENTRY_WIDTH-1:0] b_record;

  assign b_record = {b_kind, b_end, b_entry, b_tx, b_ty, b_partial, b_full,
                     b_partial_start, b_partial_count, partial_rotation,
                     b_full_start, b_full_count, full_rotation};

  // queue entries
  logic [POINTER_BITS-1:0]           write_pointer;
  logic [POINTER_BITS-1:0]           read_pointer;
  logic [POINTER_BITS:0]             count;
  logic [POINTER_BITS:0]             reserved;
  logic                              load;
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    dbg_clock_gate u_gate (
      .clk     (clk),
      .enable  (b_valid & (write_pointer == POINTER_BITS'(i))),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [ENTRY_WIDTH-1:0] data;

    always_ff @(posedge entry_clk) begin
      data <= b_record;
    end

    assign entry[i] = data;
  end

  assign load = (count != '0) & (~head_valid | take);

  // stages a and b never wait, so a push needs a queue entry reserved for
  // it. space leaves out this cycle's load to keep the dealer's take off
  // this path, which costs at most one cycle of space.
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid          <= 1'b0;
      b_valid          <= 1'b0;
      write_pointer    <= '0;
      read_pointer     <= '0;
      count            <= '0;
      reserved         <= '0;
      space            <= 1'b0;
      head_valid       <= 1'b0;
      partial_rotation <= '0;
      full_rotation    <= '0;
    end else begin
      a_valid <= push;
      b_valid <= a_valid;
      if (b_valid) begin
        write_pointer    <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        partial_rotation <= partial_rotation + (b_partial_count[2:0] & {3{b_update}});
        full_rotation    <= full_rotation + (b_full_count[2:0] & {3{b_update}});
      end
      if (load) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count      <= count + {{POINTER_BITS{1'b0}}, b_valid} - {{POINTER_BITS{1'b0}}, load};
      reserved   <= reserved + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, load};
      space      <= (reserved + {{POINTER_BITS{1'b0}}, push}) < (POINTER_BITS+1)'(DEPTH);
      head_valid <= load | (head_valid & ~take);
    end
  end

  // pointer range, checked a step at a time from reset
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   32'(write_pointer) < DEPTH && 32'(read_pointer) < DEPTH
                   |=> 32'(write_pointer) < DEPTH && 32'(read_pointer) < DEPTH);

  // head register
  logic [1:0]                 next_kind;
  logic                       next_end;
  logic [ENTRY_BITS-1:0]      next_entry;
  logic [TILE_COORD_BITS-1:0] next_tx;
  logic [TILE_COORD_BITS-1:0] next_ty;
  logic [63:0]                next_partial;
  logic [63:0]                next_full;
  logic [6:0][5:0]            next_partial_start;
  logic [6:0][5:0]            next_full_start;
  logic [6:0]                 next_partial_count;
  logic [6:0]                 next_full_count;
  logic [2:0]                 next_partial_rotation;
  logic [2:0]                 next_full_rotation;

  logic [6:0] stored_partial_count;
  logic [6:0] stored_full_count;

  logic [ENTRY_WIDTH-1:0] read_entry;

  always_comb begin
    read_entry = '0;
    for (int i = 0; i < DEPTH; i++)
      read_entry = read_entry | ({ENTRY_WIDTH{read_pointer == POINTER_BITS'(i)}} & entry[i]);
  end

  assign {next_kind, next_end, next_entry, next_tx, next_ty, next_partial, next_full,
          next_partial_start, stored_partial_count, next_partial_rotation,
          next_full_start, stored_full_count, next_full_rotation} = read_entry;

  // flush and invalidate records count no pixels, whatever their masks
  assign next_partial_count = stored_partial_count & {7{next_kind == CMD_UPDATE}};
  assign next_full_count = stored_full_count & {7{next_kind == CMD_UPDATE}};

  logic head_clk;

  dbg_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (load),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_kind             <= next_kind;
    head_end              <= next_end;
    head_entry            <= next_entry;
    head_tx               <= next_tx;
    head_ty               <= next_ty;
    head_partial_mask     <= next_partial;
    head_full_mask        <= next_full;
    head_partial_start    <= next_partial_start;
    head_full_start       <= next_full_start;
    head_partial_rotation <= next_partial_rotation;
    head_full_rotation    <= next_full_rotation;
    head_partial_share    <= shares(next_partial_count, next_partial_rotation);
    head_full_share       <= shares(next_full_count, next_full_rotation);
    head_has_partial      <= next_partial_count != '0;
    head_has_full         <= next_full_count != '0;
    head_has_pixels       <= (next_partial_count != '0) | (next_full_count != '0);
  end

  assign busy = a_valid | b_valid | (count != '0) | head_valid;

endmodule
