module dbg_bounds_reduce
  import dbg_pkg::*;
#(
  parameter int EVALUATORS = 1,
  parameter int PICK_SLOT = 2
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        slot_valid,
  input  logic                        slot_first,
  input  logic                        slot_final,
  input  logic                        slot_plane,
  input  logic [LANE_BITS-1:0]        corner_lane,
  input  logic                        corner_last,
  input  logic                        corner_full,
  input  logic [3:0][2:0]             corner_sign,
  input  logic [3:0][46:0]            corner_depth,
  input  logic                        gradient_x_negative,
  input  logic                        gradient_y_negative,
  input  logic                        corner_x_first,
  input  logic [2:0]                  vertex_inside,
  input  logic [2:0][38:0]            vertex_depth,
  input  logic [EVALUATORS-1:0]       candidate_valid,
  input  logic [EVALUATORS-1:0][38:0] candidate_low,
  input  logic [EVALUATORS-1:0][38:0] candidate_high,
  output logic                        res_valid,
  output logic [LANE_BITS-1:0]        res_lane,
  output logic                        res_last,
  output logic [UNORM_BITS-1:0]       res_zmin,
  output logic [UNORM_BITS-1:0]       res_zmax
);

  localparam int TREE_LEVELS = (EVALUATORS > 1) ? $clog2(EVALUATORS) : 1;
  localparam int CROSS_STAGES = 5;
  localparam int ALIGN = CROSS_STAGES + TREE_LEVELS;
  localparam int PLANE_STAGES = ALIGN - 1;
  localparam int PARTIAL_PLANE = ALIGN - PICK_SLOT;

  // Candidates are compared after clamping to [0, 2^38] in Q.38 or to [0, 2^30]
  // in Q.30, and empty slots carry the top or the bottom of that range. The
  // conversion is flat outside it, so neither changes the result.
  localparam logic [38:0] CLAMP_TOP = 39'h40_0000_0000;
  localparam logic [38:0] EMPTY_LOW = 39'h00_4000_0000;

  function automatic logic [38:0] clamp(input logic [46:0] value);
    if (value[46]) begin
      return '0;
    end else if ((value[45:39] != '0) || (value[38] && (value[37:0] != '0))) begin
      return CLAMP_TOP;
    end else begin
      return value[38:0];
    end
  endfunction

  function automatic logic [38:0] minimum(input logic [38:0] first, input logic [38:0] second);
    return ($signed(first) < $signed(second)) ? first : second;
  endfunction

  function automatic logic [38:0] maximum(input logic [38:0] first, input logic [38:0] second);
    return ($signed(first) > $signed(second)) ? first : second;
  endfunction

  function automatic logic [23:0] unorm_low(input logic [38:0] value);
    logic [29:0] fraction;
    logic        borrow;
    fraction = value[29:0];
    borrow = {fraction[5:0], 24'd0} < fraction;
    if (value[38]) begin
      return '0;
    end else if (value[37:30] != '0) begin
      return '1;
    end else begin
      return fraction[29:6] - 24'(borrow);
    end
  endfunction

  function automatic logic [23:0] unorm_high(input logic [38:0] value);
    logic [29:0] fraction;
    logic        carry;
    fraction = value[29:0];
    carry = {fraction[5:0], 24'd0} > fraction;
    if (value[38]) begin
      return '0;
    end else if (value[37:30] != '0) begin
      return '1;
    end else begin
      return fraction[29:6] + 24'(carry);
    end
  endfunction

  // slot control
  logic [ALIGN:0]                slot_pipe_valid;
  logic [ALIGN:0]                slot_pipe_first;
  logic [ALIGN:0]                slot_pipe_final;
  logic [ALIGN:0]                slot_pipe_full;
  logic [ALIGN:0][LANE_BITS-1:0] slot_pipe_lane;
  logic [ALIGN:0]                slot_pipe_last;

  assign slot_pipe_valid[0] = slot_valid;
  assign slot_pipe_first[0] = slot_first;
  assign slot_pipe_final[0] = slot_final;
  assign slot_pipe_full[0] = corner_full;
  assign slot_pipe_lane[0] = corner_lane;
  assign slot_pipe_last[0] = corner_last;

  for (genvar stage = 1; stage <= ALIGN; stage++) begin : g_slot
    logic slot_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_pipe_valid[stage] <= 1'b0;
      end else begin
        slot_pipe_valid[stage] <= slot_pipe_valid[stage-1];
      end
    end

    dbg_clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (slot_pipe_valid[stage-1]),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_pipe_first[stage] <= slot_pipe_first[stage-1];
      slot_pipe_final[stage] <= slot_pipe_final[stage-1];
      slot_pipe_full[stage] <= slot_pipe_full[stage-1];
      slot_pipe_lane[stage] <= slot_pipe_lane[stage-1];
      slot_pipe_last[stage] <= slot_pipe_last[stage-1];
    end
  end

  // Plane candidates: a full pixel's corners are picked in its only slot and
  // delayed to the end, and a partial pixel's corners and vertices in slot
  // PICK_SLOT, which brings them to the end of its first slot with less delay.
  logic [PLANE_STAGES:0] plane_valid;
  logic [PLANE_STAGES:0] plane_full;

  assign plane_valid[0] = slot_plane;
  assign plane_full[0] = corner_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      plane_valid[PLANE_STAGES:1] <= '0;
      plane_full[PLANE_STAGES:1] <= '0;
    end else begin
      plane_valid[PLANE_STAGES:1] <= plane_valid[PLANE_STAGES-1:0];
      plane_full[PLANE_STAGES:1] <= plane_full[PLANE_STAGES-1:0];
    end
  end

  // corners: the plane orders them, so the lowest inside corner is found without comparing depths
  logic [3:0]  corner_inside;
  logic [1:0]  order_lowest;
  logic [1:0]  order_near;
  logic [1:0]  order_far;
  logic [1:0]  order_highest;
  logic [38:0] pick_low;
  logic [38:0] pick_high;

  for (genvar corner = 0; corner < 4; corner++) begin : g_corner
    assign corner_inside[corner] = corner_full || (corner_sign[corner] == 3'b000);
  end

  assign order_lowest = {gradient_y_negative, gradient_x_negative};
  assign order_near = order_lowest ^ (corner_x_first ? 2'b01 : 2'b10);
  assign order_far = order_lowest ^ (corner_x_first ? 2'b10 : 2'b01);
  assign order_highest = order_lowest ^ 2'b11;

  logic [1:0] low_corner;
  logic [1:0] high_corner;

  always_comb begin
    if (corner_inside[order_lowest]) begin
      low_corner = order_lowest;
    end else if (corner_inside[order_near]) begin
      low_corner = order_near;
    end else if (corner_inside[order_far]) begin
      low_corner = order_far;
    end else begin
      low_corner = order_highest;
    end

    if (corner_inside[order_highest]) begin
      high_corner = order_highest;
    end else if (corner_inside[order_far]) begin
      high_corner = order_far;
    end else if (corner_inside[order_near]) begin
      high_corner = order_near;
    end else begin
      high_corner = order_lowest;
    end
  end

  assign pick_low = (corner_inside != '0) ? clamp(corner_depth[low_corner]) : CLAMP_TOP;
  assign pick_high = (corner_inside != '0) ? clamp(corner_depth[high_corner]) : '0;

  // corner and vertex candidates
  logic        pick_clk;
  logic [38:0] pick_corner_low;
  logic [38:0] pick_corner_high;

  dbg_clock_gate u_pick_gate (
    .clk     (clk),
    .enable  (plane_valid[0]),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_corner_low <= pick_low;
    pick_corner_high <= pick_high;
  end

  logic        pair_clk;
  logic [38:0] pair_low_a;
  logic [38:0] pair_low_b;
  logic [38:0] pair_high_a;
  logic [38:0] pair_high_b;
  logic [2:0][38:0] vertex_low;
  logic [2:0][38:0] vertex_high;

  for (genvar vertex = 0; vertex < 3; vertex++) begin : g_vertex
    assign vertex_low[vertex] = (vertex_inside[vertex] && !plane_full[1]) ? vertex_depth[vertex] : CLAMP_TOP;
    assign vertex_high[vertex] = (vertex_inside[vertex] && !plane_full[1]) ? vertex_depth[vertex] : '0;
  end

  dbg_clock_gate u_pair_gate (
    .clk     (clk),
    .enable  (plane_valid[1]),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_low_a <= (pick_corner_low < vertex_low[0]) ? pick_corner_low : vertex_low[0];
    pair_low_b <= (vertex_low[1] < vertex_low[2]) ? vertex_low[1] : vertex_low[2];
    pair_high_a <= (pick_corner_high > vertex_high[0]) ? pick_corner_high : vertex_high[0];
    pair_high_b <= (vertex_high[1] > vertex_high[2]) ? vertex_high[1] : vertex_high[2];
  end

  logic        join_clk;
  logic [38:0] join_low;
  logic [38:0] join_high;

  dbg_clock_gate u_join_gate (
    .clk     (clk),
    .enable  (plane_valid[2]),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (join_clk)
  );

  always_ff @(posedge join_clk) begin
    join_low <= (pair_low_a < pair_low_b) ? pair_low_a : pair_low_b;
    join_high <= (pair_high_a > pair_high_b) ? pair_high_a : pair_high_b;
  end

  // Q.30, then held until the crossing candidates of the first slot arrive
  logic [ALIGN:4][30:0] plane_low;
  logic [ALIGN:4][30:0] plane_high;
  logic                 round_clk;

  dbg_clock_gate u_round_gate (
    .clk     (clk),
    .enable  (plane_valid[3]),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (round_clk)
  );

  always_ff @(posedge round_clk) begin
    plane_low[4] <= join_low[38:8];
    plane_high[4] <= join_high[38:8] + 31'(join_high[7:0] != '0);
  end

  for (genvar stage = 5; stage <= ALIGN; stage++) begin : g_plane_delay
    logic delay_clk;

    dbg_clock_gate u_delay_gate (
      .clk     (clk),
      .enable  (plane_valid[stage-1] && (plane_full[stage-1] || stage <= PARTIAL_PLANE)),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      plane_low[stage] <= plane_low[stage-1];
      plane_high[stage] <= plane_high[stage-1];
    end
  end

  // crossing candidates, one tree level per cycle
  logic [TREE_LEVELS:0][EVALUATORS-1:0][38:0] tree_low;
  logic [TREE_LEVELS:0][EVALUATORS-1:0][38:0] tree_high;

  for (genvar index = 0; index < EVALUATORS; index++) begin : g_leaf
    assign tree_low[0][index] = candidate_valid[index] ? candidate_low[index] : EMPTY_LOW;
    assign tree_high[0][index] = candidate_valid[index] ? candidate_high[index] : '0;
  end

  for (genvar level = 1; level <= TREE_LEVELS; level++) begin : g_level
    localparam int INPUTS = (EVALUATORS + (1 << (level - 1)) - 1) >> (level - 1);
    localparam int OUTPUTS = (EVALUATORS + (1 << level) - 1) >> level;
    logic level_clk;

    dbg_clock_gate u_level_gate (
      .clk     (clk),
      .enable  (slot_pipe_valid[CROSS_STAGES+level-1]),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (level_clk)
    );

    for (genvar index = 0; index < EVALUATORS; index++) begin : g_node
      if (index < OUTPUTS && 2 * index + 1 < INPUTS) begin : g_pair
        always_ff @(posedge level_clk) begin
          tree_low[level][index] <= minimum(tree_low[level-1][2*index], tree_low[level-1][2*index+1]);
          tree_high[level][index] <= maximum(tree_high[level-1][2*index], tree_high[level-1][2*index+1]);
        end
      end else if (index < OUTPUTS) begin : g_pass
        always_ff @(posedge level_clk) begin
          tree_low[level][index] <= tree_low[level-1][2*index];
          tree_high[level][index] <= tree_high[level-1][2*index];
        end
      end else begin : g_unused
        assign tree_low[level][index] = '0;
        assign tree_high[level][index] = '0;
      end
    end
  end

  // accumulate over the slots of a pixel
  logic        accumulate_clk;
  logic        accumulate_done;
  logic [38:0] accumulate_low;
  logic [38:0] accumulate_high;
  logic [38:0] base_low;
  logic [38:0] base_high;
  logic        done_clk;
  logic [LANE_BITS-1:0] done_lane;
  logic        done_last;

  assign base_low = !slot_pipe_first[ALIGN] ? accumulate_low
                  : slot_pipe_full[ALIGN] ? 39'(plane_low[ALIGN]) : 39'(plane_low[PARTIAL_PLANE]);
  assign base_high = !slot_pipe_first[ALIGN] ? accumulate_high
                   : slot_pipe_full[ALIGN] ? 39'(plane_high[ALIGN]) : 39'(plane_high[PARTIAL_PLANE]);

  dbg_clock_gate u_accumulate_gate (
    .clk     (clk),
    .enable  (slot_pipe_valid[ALIGN]),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    accumulate_low <= minimum(base_low, tree_low[TREE_LEVELS][0]);
    accumulate_high <= maximum(base_high, tree_high[TREE_LEVELS][0]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulate_done <= 1'b0;
    end else begin
      accumulate_done <= slot_pipe_valid[ALIGN] && slot_pipe_final[ALIGN];
    end
  end

  dbg_clock_gate u_done_gate (
    .clk     (clk),
    .enable  (slot_pipe_valid[ALIGN] && slot_pipe_final[ALIGN]),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_lane <= slot_pipe_lane[ALIGN];
    done_last <= slot_pipe_last[ALIGN];
  end

  // result register
  logic result_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= accumulate_done;
    end
  end

  dbg_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (accumulate_done),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_lane <= done_lane;
    res_last <= done_last;
    res_zmin <= unorm_low(accumulate_low);
    res_zmax <= unorm_high(accumulate_high);
  end

endmodule
