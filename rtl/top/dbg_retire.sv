module dbg_retire
  import dbg_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  input  logic [LANES-1:0]                 open_hit,
  input  logic [BANKS-1:0]                 open_bank,
  input  logic [LANES-1:0]                 free,
  input  logic [LANES-1:0]                 complete,
  input  logic [LANES-1:0][1:0]            lane_kind,
  input  logic [LANES-1:0][BANKS-1:0]      lane_bank,
  input  logic [LANES-1:0][7:0]            lane_index,
  input  logic [LANES-1:0][TAG_BITS-1:0]   lane_tag,
  input  logic [LANES-1:0][UNORM_BITS-1:0] lane_zmin,
  input  logic [LANES-1:0][UNORM_BITS-1:0] lane_zmax,
  output logic [LANES-1:0]                 retire,

  output logic [BANKS-1:0]                 bank_valid,
  output logic [BANKS-1:0][1:0]            bank_kind,
  output logic [BANKS-1:0][7:0]            bank_index,
  output logic [BANKS-1:0][TAG_BITS-1:0]   bank_tag,
  output logic [BANKS-1:0][UNORM_BITS-1:0] bank_zmin,
  output logic [BANKS-1:0][UNORM_BITS-1:0] bank_zmax,
  input  logic [BANKS-1:0]                 bank_full
);

  // banks shared with the lane being opened
  logic [LANES-1:0] open_shares;

  always_comb begin
    for (int j = 0; j < LANES; j++)
      open_shares[j] = |(open_bank & lane_bank[j]);
  end

  // order and bank sharing of each pair of lanes
  // A pair is written when either lane opens and is read only while both
  // are open, so a freed lane needs no clearing. older[i][j] means that
  // lane j was opened before lane i.
  logic [LANES-1:0][LANES-1:0] older;
  logic [LANES-1:0][LANES-1:0] shared;

  for (genvar i = 0; i < LANES; i++) begin : g_row
    assign older[i][i] = 1'b0;
    assign shared[i][i] = 1'b0;

    for (genvar j = i + 1; j < LANES; j++) begin : g_pair
      logic later;
      logic same_bank;

      always_ff @(posedge clk) begin
        if (rst) begin
          later <= 1'b0;
          same_bank <= 1'b0;
        end else if (open_hit[i]) begin
          later <= 1'b1;
          same_bank <= open_shares[j];
        end else if (open_hit[j]) begin
          later <= 1'b0;
          same_bank <= open_shares[i];
        end
      end

      assign older[i][j] = later;
      assign older[j][i] = !later;
      assign shared[i][j] = same_bank;
      assign shared[j][i] = same_bank;
    end
  end

  // retirement in opening order
  // A bank whose command is still in the output register counts as full,
  // because bank_full does not yet include that command.
  logic [LANES-1:0] blocked;
  logic [LANES-1:0] bank_busy;
  logic [LANES-1:0] eligible;
  logic [LANES-1:0] waiting;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      blocked[i] = |(older[i] & shared[i] & ~free);
      bank_busy[i] = |(lane_bank[i] & (bank_full | bank_valid));
      eligible[i] = complete[i] && !blocked[i] && !bank_busy[i];
    end
    for (int i = 0; i < LANES; i++) begin
      waiting[i] = |(older[i] & ~free & ~eligible);
      retire[i] = eligible[i] && !waiting[i];
    end
  end

  // crossbar into the bank queues
  // A lane can only retire to a bank when it is the oldest open lane on
  // that bank, so the data is steered by that alone and only the valid
  // waits for the retirement chain.
  logic [BANKS-1:0][LANES-1:0] select;
  logic [BANKS-1:0]            next_valid;
  logic [BANKS-1:0]            bank_load;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < LANES; i++)
        select[b][i] = !free[i] && !blocked[i] && lane_bank[i][b];
      next_valid[b] = |(select[b] & retire);
    end
  end

  // load a bank's data whenever a complete lane targets it
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_load[b] = 1'b0;
      for (int i = 0; i < LANES; i++)
        bank_load[b] = bank_load[b] || (complete[i] && lane_bank[i][b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      bank_valid <= '0;
    else
      bank_valid <= next_valid;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [1:0]            next_kind;
    logic [7:0]            next_index;
    logic [TAG_BITS-1:0]   next_tag;
    logic [UNORM_BITS-1:0] next_zmin;
    logic [UNORM_BITS-1:0] next_zmax;
    logic                  bank_clk;

    always_comb begin
      next_kind = '0;
      next_index = '0;
      next_tag = '0;
      next_zmin = '0;
      next_zmax = '0;
      for (int i = 0; i < LANES; i++) begin
        next_kind = next_kind | ({2{select[b][i]}} & lane_kind[i]);
        next_index = next_index | ({8{select[b][i]}} & lane_index[i]);
        next_tag = next_tag | ({TAG_BITS{select[b][i]}} & lane_tag[i]);
        next_zmin = next_zmin | ({UNORM_BITS{select[b][i]}} & lane_zmin[i]);
        next_zmax = next_zmax | ({UNORM_BITS{select[b][i]}} & lane_zmax[i]);
      end
    end

    dbg_clock_gate u_bank_gate (
      .clk     (clk),
      .enable  (bank_load[b]),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (bank_clk)
    );

    logic [1:0]            kind;
    logic [7:0]            index;
    logic [TAG_BITS-1:0]   tag;
    logic [UNORM_BITS-1:0] zmin;
    logic [UNORM_BITS-1:0] zmax;

    always_ff @(posedge bank_clk) begin
      kind <= next_kind;
      index <= next_index;
      tag <= next_tag;
      zmin <= next_zmin;
      zmax <= next_zmax;
    end

    assign bank_kind[b] = kind;
    assign bank_index[b] = index;
    assign bank_tag[b] = tag;
    assign bank_zmin[b] = zmin;
    assign bank_zmax[b] = zmax;
  end

endmodule
