module dbg_dealer_output
  import dbg_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  input  logic [TILES-1:0]                       deal_valid,
  input  logic [TILES-1:0]                       deal_token,
  input  logic [TILES-1:0]                       deal_last,
  input  logic [TILES-1:0]                       deal_end,
  input  logic                                   deal_full,
  input  logic [TILES-1:0][5:0]                  deal_index,
  input  logic [63:0]                            deal_mask,
  input  logic [6:0][5:0]                        deal_start,
  input  logic [TILE_COORD_BITS-1:0]             deal_tx,
  input  logic [TILE_COORD_BITS-1:0]             deal_ty,
  input  logic [ENTRY_BITS-1:0]                  deal_entry,
  input  logic [LANE_BITS-1:0]                   deal_lane,

  output logic [TILES-1:0]                       pix_valid,
  output logic [TILES-1:0]                       pix_token,
  output logic [TILES-1:0]                       pix_end,
  output logic [TILES-1:0][ENTRY_BITS-1:0]       pix_entry,
  output logic [TILES-1:0][TILE_COORD_BITS-1:0]  pix_tx,
  output logic [TILES-1:0][TILE_COORD_BITS-1:0]  pix_ty,
  output logic [TILES-1:0][2:0]                  pix_px,
  output logic [TILES-1:0][2:0]                  pix_py,
  output logic [TILES-1:0]                       pix_full,
  output logic [TILES-1:0][LANE_BITS-1:0]        pix_lane,
  output logic [TILES-1:0]                       pix_last,

  output logic                                   busy
);

  // valids
  logic [TILES-1:0] find_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      find_valid <= '0;
      pix_valid  <= '0;
    end else begin
      find_valid <= deal_valid;
      pix_valid  <= find_valid;
    end
  end

  // fields shared by the tiles
  logic                       find_any;
  logic [TILE_COORD_BITS-1:0] find_tx;
  logic [TILE_COORD_BITS-1:0] find_ty;
  logic [ENTRY_BITS-1:0]      find_entry;
  logic [LANE_BITS-1:0]       find_lane;
  logic [TILE_COORD_BITS-1:0] out_tx;
  logic [TILE_COORD_BITS-1:0] out_ty;
  logic [ENTRY_BITS-1:0]      out_entry;
  logic [LANE_BITS-1:0]       out_lane;
  logic                       find_shared_clk;
  logic                       out_shared_clk;

  assign find_any = find_valid != '0;

  dbg_clock_gate u_find_shared_gate (
    .clk     (clk),
    .enable  (deal_valid != '0),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (find_shared_clk)
  );

  always_ff @(posedge find_shared_clk) begin
    find_tx    <= deal_tx;
    find_ty    <= deal_ty;
    find_entry <= deal_entry;
    find_lane  <= deal_lane;
  end

  dbg_clock_gate u_out_shared_gate (
    .clk     (clk),
    .enable  (find_any),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (out_shared_clk)
  );

  always_ff @(posedge out_shared_clk) begin
    out_tx    <= find_tx;
    out_ty    <= find_ty;
    out_entry <= find_entry;
    out_lane  <= find_lane;
  end

  // pixel position, one finder per tile
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    // row of the pixel: the last row that starts at or below its index
    logic [7:1] at_or_after;
    logic [7:0] row_hit;
    logic [7:0] bits;
    logic [2:0] base;
    logic [2:0] row;

    always_comb begin
      for (int b = 1; b < 8; b++) begin
        at_or_after[b] = deal_index[t] >= deal_start[b-1];
      end
      row_hit[0] = ~at_or_after[1];
      for (int b = 1; b < 7; b++) begin
        row_hit[b] = at_or_after[b] & ~at_or_after[b+1];
      end
      row_hit[7] = at_or_after[7];
      bits = '0;
      base = '0;
      row = '0;
      for (int b = 0; b < 8; b++) begin
        bits = bits | ({8{row_hit[b]}} & deal_mask[8*b +: 8]);
        row = row | ({3{row_hit[b]}} & 3'(b));
      end
      for (int b = 1; b < 8; b++) begin
        base = base | ({3{row_hit[b]}} & deal_start[b-1][2:0]);
      end
    end

    logic       find_token;
    logic       find_last;
    logic       find_end;
    logic       find_full;
    logic [7:0] find_bits;
    logic [2:0] find_base;
    logic [2:0] find_low;
    logic [2:0] find_row;
    logic       find_clk;

    dbg_clock_gate u_find_gate (
      .clk     (clk),
      .enable  (deal_valid[t]),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (find_clk)
    );

    always_ff @(posedge find_clk) begin
      find_token <= deal_token[t];
      find_last  <= deal_last[t];
      find_end   <= deal_end[t];
      find_full  <= deal_full;
      find_bits  <= bits;
      find_base  <= base;
      find_low   <= deal_index[t][2:0];
      find_row   <= row;
    end

    // column: the set bit of the row with rank set bits below it
    logic [2:0] column;

    logic [2:0] rank;

    assign rank = find_low - find_base;

    always_comb begin
      logic [2:0] below;
      column = 3'd0;
      below = 3'd0;
      for (int c = 0; c < 8; c++) begin
        if (find_bits[c] && below == rank) begin
          column = 3'(c);
        end
        below = below + 3'(find_bits[c]);
      end
    end

    logic out_clk;

    dbg_clock_gate u_out_gate (
      .clk     (clk),
      .enable  (find_valid[t]),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (out_clk)
    );

    logic       out_token;
    logic       out_last;
    logic       out_end;
    logic       out_full;
    logic [2:0] out_column;
    logic [2:0] out_row;

    always_ff @(posedge out_clk) begin
      out_token  <= find_token;
      out_last   <= find_last;
      out_end    <= find_end;
      out_full   <= find_full;
      out_column <= column;
      out_row    <= find_row;
    end

    assign pix_token[t] = out_token;
    assign pix_last[t] = out_last;
    assign pix_end[t] = out_end;
    assign pix_full[t] = out_full;
    assign pix_px[t] = out_column;
    assign pix_py[t] = out_row;

    assign pix_tx[t] = out_tx;
    assign pix_ty[t] = out_ty;
    assign pix_entry[t] = out_entry;
    assign pix_lane[t] = out_lane;
  end

  assign busy = (find_valid != '0) | (pix_valid != '0);

endmodule
