module dbg_retire
  import dbg_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  input  logic [LANES-1:0]                 complete,
  input  logic [LANES-1:0][1:0]            lane_kind,
  input  logic [LANES-1:0][2:0]            lane_bank,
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

  // banks that each lane needs
  logic [LANES-1:0][BANKS-1:0] target;

  always_comb begin
    for (int l = 0; l < LANES; l++)
      target[l] = (lane_kind[l] == CMD_UPDATE) ? BANKS'(1) << lane_bank[l] : '1;
  end

  // window of the oldest lanes, from the retire pointer
  // Lanes open and retire in ring order, so the open lanes follow the
  // pointer without a gap. Each retiring lane takes at least one bank, so no
  // more than BANKS lanes can retire in a cycle.
  logic [LANES-1:0]                head;
  logic [BANKS-1:0]                slot_complete;
  logic [BANKS-1:0][BANKS-1:0]     slot_target;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      slot_complete[k] = 1'b0;
      slot_target[k] = '0;
      for (int l = 0; l < LANES; l++) begin
        slot_complete[k] = slot_complete[k] | (head[(l + LANES - k) % LANES] & complete[l]);
        slot_target[k] = slot_target[k] | ({BANKS{head[(l + LANES - k) % LANES]}} & target[l]);
      end
    end
  end

  // a bank that took a command in the cycle before counts as full, because
  // bank_full does not show that command yet
  logic [BANKS-1:0] busy;

  assign busy = bank_full | bank_valid;

  // retirement in opening order, stopping at the first lane that can't go
  logic [BANKS-1:0][BANKS-1:0] taken;
  logic [BANKS:0]               go;
  logic [BANKS:0]               advance;

  assign taken[0] = '0;
  assign go[0] = 1'b1;

  for (genvar k = 0; k < BANKS; k++) begin : g_slot
    if (k < BANKS - 1) begin : g_taken
      assign taken[k+1] = taken[k] | slot_target[k];
    end

    assign go[k+1] = go[k] && slot_complete[k] && (slot_target[k] & (busy | taken[k])) == '0;
    assign advance[k] = go[k] && !go[k+1];
  end

  assign advance[BANKS] = go[BANKS];

  logic [LANES-1:0] next_head;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      retire[l] = 1'b0;
      next_head[l] = 1'b0;
      for (int k = 0; k < BANKS; k++)
        retire[l] = retire[l] | (go[k+1] & head[(l + LANES - k) % LANES]);
      for (int k = 0; k <= BANKS; k++)
        next_head[l] = next_head[l] | (advance[k] & head[(l + LANES - k) % LANES]);
    end
  end

  logic [LANES-1:0] retired;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= LANES'(1);
      retired <= '0;
    end else begin
      head <= next_head;
      retired <= retire;
    end
  end

  // pointer range, checked a step at a time because the registers start from
  // anything until the reset reaches them
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   head != '0 && (head & (head - 1'b1)) == '0 |=> head != '0 && (head & (head - 1'b1)) == '0);

  // crossbar into the bank queues
  // The command is read from the lane in the cycle after it retires. The
  // lane can be opened again in that cycle, but loads its record and range
  // only at the end of it.
  logic [BANKS-1:0][LANES-1:0] take;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++)
        take[b][l] = retired[l] && target[l][b];
      bank_valid[b] = take[b] != '0;
      bank_kind[b] = '0;
      bank_index[b] = '0;
      bank_tag[b] = '0;
      bank_zmin[b] = '0;
      bank_zmax[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        bank_kind[b] = bank_kind[b] | ({2{take[b][l]}} & lane_kind[l]);
        bank_index[b] = bank_index[b] | ({8{take[b][l]}} & lane_index[l]);
        bank_tag[b] = bank_tag[b] | ({TAG_BITS{take[b][l]}} & lane_tag[l]);
        bank_zmin[b] = bank_zmin[b] | ({UNORM_BITS{take[b][l]}} & lane_zmin[l]);
        bank_zmax[b] = bank_zmax[b] | ({UNORM_BITS{take[b][l]}} & lane_zmax[l]);
      end
    end
  end

endmodule
