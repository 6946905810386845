module dbg_cross_eval
  import dbg_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       slot_valid,
  input  logic [2:0]                 slot_group,
  input  logic [2:0][2:0][31:0]      edge_value,
  input  logic [2:0]                 edge_far_negative,
  input  logic [2:0][RECIP_BITS-1:0] recip_x,
  input  logic [2:0][RECIP_BITS-1:0] recip_y,
  input  logic [2:0][22:0]           product_dy,
  input  logic [2:0][22:0]           product_ndx,
  input  logic [GRAD_BITS-1:0]       product_gx,
  input  logic [GRAD_BITS-1:0]       product_gy,
  input  logic [2:0][2:0][31:0]      sum_edge,
  input  logic [2:0][46:0]           sum_depth,
  output logic                       candidate_valid,
  output logic [38:0]                candidate_low,
  output logic [38:0]                candidate_high
);

  localparam int STEPS = PARTIAL_CYCLES;

  // pair p = 4 edge + side; this evaluator takes INDEX, INDEX + N, ... in successive slots
  function automatic int pair(input int step);
    return INDEX + step * CROSS_EVALUATORS;
  endfunction

  function automatic int pair_edge(input int step);
    return (pair(step) < 12) ? pair(step) / 4 : 0;
  endfunction

  function automatic int pair_side(input int step);
    return pair(step) % 4;
  endfunction

  // side a to b: top c00-c10, bottom c01-c11, left c00-c01, right c10-c11
  function automatic logic [1:0] start_corner(input logic [1:0] side);
    return (side == 2'd1) ? 2'd2 : (side == 2'd3) ? 2'd1 : 2'd0;
  endfunction

  // edge and side of the slot
  logic [STEPS-1:0]      slot_step;
  logic [2:0]            edge_select;
  logic [1:0]            side;
  logic                  slot_used;
  logic [2:0][31:0]      corner_value;
  logic                  far_negative;
  logic [RECIP_BITS-1:0] edge_recip_x;
  logic [RECIP_BITS-1:0] edge_recip_y;

  for (genvar step = 0; step < STEPS; step++) begin : g_slot_step
    assign slot_step[step] = (slot_group == 3'(step));
  end

  always_comb begin
    edge_select = '0;
    side = '0;
    slot_used = 1'b0;
    for (int step = 0; step < STEPS; step++) begin
      if (pair(step) < 12) begin
        edge_select[pair_edge(step)] = edge_select[pair_edge(step)] | slot_step[step];
        side = side | ({2{slot_step[step]}} & 2'(pair_side(step)));
        slot_used = slot_used | slot_step[step];
      end
    end
  end

  always_comb begin
    corner_value = '0;
    far_negative = 1'b0;
    edge_recip_x = '0;
    edge_recip_y = '0;
    for (int index = 0; index < 3; index++) begin
      for (int corner = 0; corner < 3; corner++) begin
        corner_value[corner] = corner_value[corner] | ({32{edge_select[index]}} & edge_value[corner][index]);
      end
      far_negative = far_negative | (edge_select[index] & edge_far_negative[index]);
      edge_recip_x = edge_recip_x | ({RECIP_BITS{edge_select[index]}} & recip_x[index]);
      edge_recip_y = edge_recip_y | ({RECIP_BITS{edge_select[index]}} & recip_y[index]);
    end
  end

  // the edge crosses the side when exactly one end is negative
  logic [3:0]            side_crossed;
  logic                  pair_used;
  logic [31:0]           start_value;
  logic [RECIP_BITS-1:0] recip;

  assign side_crossed[0] = corner_value[0][31] ^ corner_value[1][31];
  assign side_crossed[1] = corner_value[2][31] ^ far_negative;
  assign side_crossed[2] = corner_value[0][31] ^ corner_value[2][31];
  assign side_crossed[3] = corner_value[1][31] ^ far_negative;

  assign pair_used = slot_used && side_crossed[side];
  assign start_value = corner_value[start_corner(side)];
  assign recip = side[1] ? edge_recip_x : edge_recip_y;

  // |Ea| is taken as the ones' complement plus a correction that enters the product as an extra m term
  logic        negative;
  logic [29:0] ones;
  logic [4:0]  exponent;
  logic        shift_right;
  logic [4:0]  right_amount;
  logic [3:0]  left_amount;
  logic [29:0] low_mask;
  logic [16:0] shifted;
  logic        correction;
  logic [3:0]  correction_shift;

  assign negative = start_value[31];
  assign ones = start_value[29:0] ^ {30{negative}};
  assign exponent = recip[21:17];
  assign shift_right = exponent >= 5'd9;
  assign right_amount = exponent - 5'd9;
  assign left_amount = 4'(5'd9 - exponent);
  assign low_mask = (30'd1 << right_amount) - 30'd1;
  assign shifted = shift_right ? 17'(ones >> right_amount) : 17'(ones << left_amount);
  assign correction = negative && (!shift_right || ((ones & low_mask) == low_mask));
  assign correction_shift = shift_right ? 4'd0 : left_amount;

  logic             normal_valid;
  logic             normal_clk;
  logic [2:0]       normal_edge;
  logic [1:0]       normal_side;
  logic [16:0]      normal_distance;
  logic [16:0]      normal_recip;
  logic             normal_correction;
  logic [3:0]       normal_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      normal_valid <= 1'b0;
    end else begin
      normal_valid <= slot_valid && pair_used;
    end
  end

  dbg_clock_gate u_normal_gate (
    .clk     (clk),
    .enable  (slot_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (normal_clk)
  );

  always_ff @(posedge normal_clk) begin
    normal_edge <= edge_select;
    normal_side <= side;
    normal_distance <= shifted;
    normal_recip <= recip[16:0];
    normal_correction <= correction;
    normal_shift <= correction_shift;
  end

  // A' * m, split on m
  logic             scale_valid;
  logic             scale_clk;
  logic [2:0]       scale_edge;
  logic [1:0]       scale_side;
  logic [25:0]      scale_low;
  logic [24:0]      scale_high;
  logic [25:0]      extra_low;
  logic [24:0]      extra_high;

  assign extra_low = normal_correction ? (26'(normal_recip[8:0]) << normal_shift) : 26'd0;
  assign extra_high = normal_correction ? (25'(normal_recip[16:9]) << normal_shift) : 25'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= normal_valid;
    end
  end

  dbg_clock_gate u_scale_gate (
    .clk     (clk),
    .enable  (normal_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_edge <= normal_edge;
    scale_side <= normal_side;
    scale_low <= 26'(normal_distance) * 26'(normal_recip[8:0]) + extra_low;
    scale_high <= 25'(normal_distance) * 25'(normal_recip[16:9]) + extra_high;
  end

  // crossing parameter T, and the steps s_j of the two other edges and the side's gradient g
  logic [22:0]          step_first;
  logic [22:0]          step_second;
  logic [GRAD_BITS-1:0] gradient;

  always_comb begin
    step_first = '0;
    step_second = '0;
    for (int index = 0; index < 3; index++) begin
      if (scale_side[1]) begin
        step_first = step_first | ({23{scale_edge[index]}} & product_ndx[(index + 1) % 3]);
        step_second = step_second | ({23{scale_edge[index]}} & product_ndx[(index + 2) % 3]);
      end else begin
        step_first = step_first | ({23{scale_edge[index]}} & product_dy[(index + 1) % 3]);
        step_second = step_second | ({23{scale_edge[index]}} & product_dy[(index + 2) % 3]);
      end
    end
    gradient = scale_side[1] ? product_gy : product_gx;
  end

  logic                 parameter_valid;
  logic                 parameter_clk;
  logic [2:0]           parameter_edge;
  logic [1:0]           parameter_side;
  logic [16:0]          parameter_t;
  logic [22:0]          parameter_first;
  logic [22:0]          parameter_second;
  logic [GRAD_BITS-1:0] parameter_gradient;
  logic [33:0]          scale_total;
  logic [16:0]          quotient;

  assign scale_total = 34'(scale_low) + (34'(scale_high) << 9);
  assign quotient = scale_total[33:17];

  always_ff @(posedge clk) begin
    if (rst) begin
      parameter_valid <= 1'b0;
    end else begin
      parameter_valid <= scale_valid;
    end
  end

  dbg_clock_gate u_parameter_gate (
    .clk     (clk),
    .enable  (scale_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    parameter_edge <= scale_edge;
    parameter_side <= scale_side;
    parameter_t <= (quotient[16] && (quotient[15:0] != '0)) ? 17'h10000 : quotient;
    parameter_first <= step_first;
    parameter_second <= step_second;
    parameter_gradient <= gradient;
  end

  // edge values and depth at the start corner, picked a stage ahead of the sums
  logic [31:0] select_edge_first;
  logic [31:0] select_edge_second;
  logic [46:0] select_start_depth;
  logic [1:0]  parameter_corner;

  assign parameter_corner = start_corner(parameter_side);

  always_comb begin
    select_edge_first = '0;
    select_edge_second = '0;
    for (int index = 0; index < 3; index++) begin
      select_edge_first = select_edge_first | ({32{parameter_edge[index]}} & sum_edge[parameter_corner][(index + 1) % 3]);
      select_edge_second = select_edge_second | ({32{parameter_edge[index]}} & sum_edge[parameter_corner][(index + 2) % 3]);
    end
    select_start_depth = sum_depth[parameter_corner];
  end

  // products with T, split on T
  logic                 multiply_valid;
  logic                 multiply_clk;
  logic [31:0]          edge_first;
  logic [31:0]          edge_second;
  logic [46:0]          start_depth;
  logic [22:0]          sum_step_first;
  logic [22:0]          sum_step_second;
  logic [GRAD_BITS-1:0] sum_gradient;
  logic [31:0]      first_low;
  logic [30:0]      first_high;
  logic [31:0]      second_low;
  logic [30:0]      second_high;
  logic [44:0]      depth_low;
  logic [43:0]      depth_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= parameter_valid;
    end
  end

  dbg_clock_gate u_multiply_gate (
    .clk     (clk),
    .enable  (parameter_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    edge_first <= select_edge_first;
    edge_second <= select_edge_second;
    start_depth <= select_start_depth;
    sum_step_first <= parameter_first;
    sum_step_second <= parameter_second;
    sum_gradient <= parameter_gradient;
    first_low <= 32'($signed(parameter_first)) * 32'($signed({1'b0, parameter_t[8:0]}));
    first_high <= 31'($signed(parameter_first)) * 31'($signed({1'b0, parameter_t[16:9]}));
    second_low <= 32'($signed(parameter_second)) * 32'($signed({1'b0, parameter_t[8:0]}));
    second_high <= 31'($signed(parameter_second)) * 31'($signed({1'b0, parameter_t[16:9]}));
    depth_low <= 45'($signed(parameter_gradient)) * 45'($signed({1'b0, parameter_t[8:0]}));
    depth_high <= 44'($signed(parameter_gradient)) * 44'($signed({1'b0, parameter_t[16:9]}));
  end

  // inside tests and widened depth; 4|s| and 4|g| use the ones' complement with the +4 in free low bits

  logic        first_negative;
  logic        second_negative;
  logic        gradient_negative;
  logic [41:0] test_first;
  logic [41:0] test_second;
  logic [54:0] total_low;
  logic [54:0] total_high;

  assign first_negative = sum_step_first[22];
  assign second_negative = sum_step_second[22];
  assign gradient_negative = sum_gradient[GRAD_BITS-1];

  assign test_first = 42'($signed({edge_first, 5'd0, first_negative, 2'd0}))
                    + 42'($signed(first_low))
                    + (42'($signed(first_high)) <<< 9)
                    + 42'({sum_step_first ^ {23{first_negative}}, 2'd0});
  assign test_second = 42'($signed({edge_second, 5'd0, second_negative, 2'd0}))
                     + 42'($signed(second_low))
                     + (42'($signed(second_high)) <<< 9)
                     + 42'({sum_step_second ^ {23{second_negative}}, 2'd0});
  assign total_low = {start_depth, 5'd0, !gradient_negative, 2'd0}
                   + 55'($signed(depth_low))
                   + (55'($signed(depth_high)) <<< 9)
                   + 55'($signed({sum_gradient ^ {GRAD_BITS{!gradient_negative}}, 2'd0}));
  assign total_high = {start_depth, 8'hff}
                    + 55'($signed(depth_low))
                    + (55'($signed(depth_high)) <<< 9)
                    + 55'({sum_gradient ^ {GRAD_BITS{gradient_negative}}, 2'd0})
                    + 55'({gradient_negative, 2'd0})
                    + 55'(16'hff00);

  logic candidate_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= multiply_valid && !test_first[41] && !test_second[41];
    end
  end

  dbg_clock_gate u_candidate_gate (
    .clk     (clk),
    .enable  (multiply_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_low <= total_low[54:16];
    candidate_high <= total_high[54:16];
  end

endmodule
