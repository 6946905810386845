module dbg_dealer
  import dbg_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  input  logic                              head_valid,
  output logic                              take,
  input  logic [1:0]                        head_kind,
  input  logic                              head_end,
  input  logic [ENTRY_BITS-1:0]             head_entry,
  input  logic [TILE_COORD_BITS-1:0]        head_tx,
  input  logic [TILE_COORD_BITS-1:0]        head_ty,
  input  logic [63:0]                       head_partial_mask,
  input  logic [63:0]                       head_full_mask,
  input  logic [6:0][5:0]                   head_partial_start,
  input  logic [6:0][5:0]                   head_full_start,
  input  logic [2:0]                        head_partial_rotation,
  input  logic [2:0]                        head_full_rotation,
  input  logic [TILES-1:0][3:0]             head_partial_share,
  input  logic [TILES-1:0][3:0]             head_full_share,
  input  logic                              head_has_partial,
  input  logic                              head_has_full,
  input  logic                              head_has_pixels,

  input  logic [TILES-1:0]                  credit,

  input  logic [LANES-1:0]                  lane_free,
  output logic                              open_valid,
  output logic [LANE_BITS-1:0]              open_lane,
  output logic [1:0]                        open_kind,
  output logic [TILE_COORD_BITS-1:0]        open_tx,
  output logic [TILE_COORD_BITS-1:0]        open_ty,
  output logic [TILES-1:0]                  open_tiles,

  output logic [TILES-1:0]                  deal_valid,
  output logic [TILES-1:0]                  deal_token,
  output logic [TILES-1:0]                  deal_last,
  output logic [TILES-1:0]                  deal_end,
  output logic                              deal_full,
  output logic [TILES-1:0][5:0]             deal_index,
  output logic [63:0]                       deal_mask,
  output logic [6:0][5:0]                   deal_start,
  output logic [TILE_COORD_BITS-1:0]        deal_tx,
  output logic [TILE_COORD_BITS-1:0]        deal_ty,
  output logic [ENTRY_BITS-1:0]             deal_entry,
  output logic [LANE_BITS-1:0]              deal_lane,

  output logic [3:0]                        ev_partial,
  output logic [3:0]                        ev_full,
  output logic                              busy
);

  // credit input register
  logic [TILES-1:0] credit_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= '0;
    end else begin
      credit_in <= credit;
    end
  end

  // records outstanding in each tile queue. the count takes the records
  // sent in the last cycle one cycle late and room adds them back, so that
  // the count stays out of the dealing loop.
  logic [TILES-1:0][3:0] outstanding;
  logic [TILES-1:0]      room;

  for (genvar t = 0; t < TILES; t++) begin : g_room
    assign room[t] = ~outstanding[t][3] & ~((outstanding[t] == 4'd7) & deal_valid[t]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        outstanding[t] <= outstanding[t] + {3'b000, deal_valid[t]} - {3'b000, credit_in[t]};
      end
    end
  end

  // record state, pixels still owed to each tile
  logic                  first;
  logic [TILES-1:0][3:0] partial_left;
  logic [TILES-1:0][3:0] full_left;
  logic                  partial_live;
  logic                  full_live;
  logic [TILES-1:0]      partial_next;
  logic [TILES-1:0]      full_next;
  logic [TILES-1:0]      token_pending;
  logic [LANE_BITS-1:0]  lane_next;
  logic [LANE_BITS-1:0]  record_lane;

  logic [TILES-1:0][3:0] partial_left_now;
  logic [TILES-1:0][3:0] full_left_now;
  logic                  partial_live_now;
  logic                  full_live_now;

  assign partial_left_now = first ? head_partial_share : partial_left;
  assign full_left_now = first ? head_full_share : full_left;
  assign partial_live_now = first ? head_has_partial : partial_live;
  assign full_live_now = first ? head_has_full : full_live;

  logic [TILES-1:0] head_partial_share_nonzero;
  logic [TILES-1:0] head_full_share_nonzero;

  for (genvar t = 0; t < TILES; t++) begin : g_share
    assign head_partial_share_nonzero[t] = head_partial_share[t] != 4'd0;
    assign head_full_share_nonzero[t] = head_full_share[t] != 4'd0;
  end

  // lane
  logic needs_lane;
  logic active;
  logic open_now;

  assign needs_lane = (head_kind != CMD_UPDATE) | head_has_pixels;
  assign active = head_valid & (~first | ~needs_lane | lane_free[lane_next]);
  assign open_now = active & first & needs_lane;

  // kind of this cycle
  logic                  kind_full;
  logic [TILES-1:0][3:0] left;
  logic [TILES-1:0][3:0] share;
  logic [TILES-1:0]      start;
  logic [2:0]            rotation;
  logic [TILES-1:0]      ready;

  assign kind_full = ~partial_live_now;
  assign left = kind_full ? full_left_now : partial_left_now;
  assign share = kind_full ? head_full_share : head_partial_share;
  assign start = kind_full ? full_next : partial_next;
  assign rotation = kind_full ? head_full_rotation : head_partial_rotation;

  for (genvar t = 0; t < TILES; t++) begin : g_ready
    assign ready[t] = (left[t] != 4'd0) & room[t];
  end

  // a tile is dealt when every tile from the start tile up to it is ready.
  // the next start is the first tile that is not, or the same tile when all
  // eight were dealt. tiles that are not ready because the kind is used up
  // lie after the last pixel, so the start ends on the record's rotation
  // plus its count.
  logic [TILES-1:0] run;
  logic [TILES-1:0] stop;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      run[t] = 1'b0;
      stop[t] = 1'b0;
      for (int s = 0; s < TILES; s++) begin
        logic [TILES-1:0] through;
        logic [TILES-1:0] ahead;
        through = '0;
        ahead = '0;
        for (int k = 0; k < TILES; k++) begin
          if (k <= ((t - s + TILES) % TILES)) begin
            through[(s + k) % TILES] = 1'b1;
          end
          if (k < ((t - s + TILES) % TILES)) begin
            ahead[(s + k) % TILES] = 1'b1;
          end
        end
        run[t] = run[t] | (start[s] & ((ready & through) == through));
        stop[t] = stop[t] | (start[s] & ~ready[t] & ((ready & ahead) == ahead));
      end
    end
  end

  logic [TILES-1:0] deal_tile;
  logic [TILES-1:0] start_after;

  assign deal_tile = {TILES{active}} & run;
  assign start_after = (stop == '0) ? start : stop;

  // record end
  logic [TILES-1:0] tile_done;
  logic             kind_done;
  logic             pixels_done;
  logic [TILES-1:0] token_need;
  logic [TILES-1:0] token_tile;
  logic             record_done;

  // the tiles still owed a pixel form one run from the start tile, so the
  // kind ends in this cycle when none is owed two and all of them are ready.
  for (genvar t = 0; t < TILES; t++) begin : g_done
    assign tile_done[t] = (left[t] == 4'd0) | ((left[t] == 4'd1) & room[t]);
  end

  assign kind_done = tile_done == '1;
  assign pixels_done = kind_done & (kind_full | ~full_live_now);

  // a tile that gets no pixel of a closing record gets a token instead
  assign token_need = first ? ({TILES{head_end}} & ~(head_partial_share_nonzero | head_full_share_nonzero)) : token_pending;
  assign token_tile = {TILES{active}} & token_need & room;
  assign record_done = active & pixels_done & ((token_need & ~room) == '0);
  assign take = record_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      first         <= 1'b1;
      partial_left  <= '0;
      full_left     <= '0;
      partial_live  <= 1'b0;
      full_live     <= 1'b0;
      partial_next  <= 8'h01;
      full_next     <= 8'h01;
      token_pending <= '0;
      lane_next     <= '0;
      record_lane   <= '0;
    end else if (active) begin
      first <= record_done;
      for (int t = 0; t < TILES; t++) begin
        partial_left[t] <= partial_left_now[t] - {3'b000, deal_tile[t] & ~kind_full};
        full_left[t]    <= full_left_now[t] - {3'b000, deal_tile[t] & kind_full};
      end
      if (kind_full) begin
        partial_live <= 1'b0;
        full_live    <= ~kind_done;
        full_next    <= start_after;
      end else begin
        partial_live <= ~kind_done;
        full_live    <= full_live_now;
        partial_next <= start_after;
      end
      token_pending <= token_need & ~room;
      if (open_now) begin
        lane_next   <= (lane_next == LANE_BITS'(LANES - 1)) ? '0 : lane_next + 1'b1;
        record_lane <= lane_next;
      end
    end
  end

  // lane range, checked a step at a time from reset
  assert property (@(posedge clk) disable iff (rst !== 1'b0) 32'(lane_next) < LANES |=> 32'(lane_next) < LANES);

  // per tile pixel fields
  logic [TILES-1:0][5:0] index_tile;
  logic [TILES-1:0]      last_tile;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      logic [2:0] dealt_before;
      dealt_before = share[t][2:0] - left[t][2:0];
      index_tile[t] = {dealt_before, 3'(t) - rotation};
      last_tile[t] = (left[t] == 4'd1) & (kind_full | (full_left_now[t] == 4'd0));
    end
  end

  // lane opening
  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= 1'b0;
    end else begin
      open_valid <= open_now;
    end
  end

  logic open_clk;

  dbg_clock_gate u_open_gate (
    .clk     (clk),
    .enable  (open_now),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_lane  <= lane_next;
    open_kind  <= head_kind;
    open_tx    <= head_tx;
    open_ty    <= head_ty;
    open_tiles <= head_partial_share_nonzero | head_full_share_nonzero;
  end

  // deal register
  logic [TILES-1:0] send;
  logic [TILES-1:0] dealt_partial;
  logic [TILES-1:0] dealt_full;
  logic [3:0]       partial_sum;
  logic [3:0]       full_sum;

  assign send = deal_tile | token_tile;

  // event counts are summed in the cycle after the deal
  always_comb begin
    partial_sum = '0;
    full_sum = '0;
    for (int t = 0; t < TILES; t++) begin
      partial_sum = partial_sum + {3'b000, dealt_partial[t]};
      full_sum = full_sum + {3'b000, dealt_full[t]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      deal_valid    <= '0;
      dealt_partial <= '0;
      dealt_full    <= '0;
      ev_partial    <= '0;
      ev_full       <= '0;
    end else begin
      deal_valid    <= send;
      dealt_partial <= deal_tile & {TILES{~kind_full}};
      dealt_full    <= deal_tile & {TILES{kind_full}};
      ev_partial    <= partial_sum;
      ev_full       <= full_sum;
    end
  end

  logic deal_clk;

  // the gate opens on any active cycle, which covers every send
  dbg_clock_gate u_deal_gate (
    .clk     (clk),
    .enable  (active),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (deal_clk)
  );

  always_ff @(posedge deal_clk) begin
    deal_token <= token_tile;
    deal_last  <= last_tile & ~token_tile;
    deal_end   <= {TILES{head_end}} & ((last_tile & ~token_tile) | token_tile);
    deal_full  <= kind_full;
    deal_index <= index_tile;
    deal_mask  <= kind_full ? head_full_mask : head_partial_mask;
    deal_start <= kind_full ? head_full_start : head_partial_start;
    deal_tx    <= head_tx;
    deal_ty    <= head_ty;
    deal_entry <= head_entry;
    deal_lane  <= first ? lane_next : record_lane;
  end

  assign busy = (outstanding != '0) | (deal_valid != '0) | (token_pending != '0);

endmodule
