module dbg_edge_unit
  import dbg_pkg::*;
#(
  parameter int EDGE_PAIRS = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [2:0]            partial_phase,
  input  logic [2:0][22:0]      edge_dy,
  input  logic [2:0][22:0]      edge_ndx,
  input  logic [2:0][22:0]      offset_x,
  input  logic [2:0][22:0]      offset_y,
  output logic [2:0][2:0][31:0] edge_value,
  output logic [2:0]            edge_far_negative
);

  localparam int PHASES = (3 + EDGE_PAIRS - 1) / EDGE_PAIRS;

  // Edge values past 2^31 only decide signs, and a crossed side has |E| below 2^30
  // at its ends, so the values are kept saturated to 32 bits.
  function automatic logic [31:0] saturate(input logic [34:0] value);
    if (value[34:31] == {4{value[34]}}) begin
      return value[31:0];
    end else begin
      return value[34] ? 32'h8000_0000 : 32'h7fff_ffff;
    end
  endfunction

  // phase of the partial pixel in each stage
  logic [PHASES-1:0] first_phase;
  logic [PHASES-1:0] second_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_phase <= '0;
      second_phase <= '0;
    end else begin
      first_phase <= partial_phase[PHASES-1:0];
      second_phase <= first_phase;
    end
  end

  // pair q takes edge PHASE * EDGE_PAIRS + q in each phase
  logic [EDGE_PAIRS-1:0][34:0] clamped;
  logic [EDGE_PAIRS-1:0][34:0] right;
  logic [EDGE_PAIRS-1:0][34:0] down;
  logic [EDGE_PAIRS-1:0][34:0] far;

  for (genvar pair = 0; pair < EDGE_PAIRS; pair++) begin : g_pair
    logic [22:0] select_dy;
    logic [22:0] select_ndx;
    logic [22:0] select_x;
    logic [22:0] select_y;
    logic        pair_busy;

    always_comb begin
      select_dy = '0;
      select_ndx = '0;
      select_x = '0;
      select_y = '0;
      pair_busy = 1'b0;
      for (int phase = 0; phase < PHASES; phase++) begin
        if (phase * EDGE_PAIRS + pair < 3) begin
          select_dy = select_dy | ({23{partial_phase[phase]}} & edge_dy[phase * EDGE_PAIRS + pair]);
          select_ndx = select_ndx | ({23{partial_phase[phase]}} & edge_ndx[phase * EDGE_PAIRS + pair]);
          select_x = select_x | ({23{partial_phase[phase]}} & offset_x[phase * EDGE_PAIRS + pair]);
          select_y = select_y | ({23{partial_phase[phase]}} & offset_y[phase * EDGE_PAIRS + pair]);
          pair_busy = pair_busy | partial_phase[phase];
        end
      end
    end

    // partial products
    logic        first_clk;
    logic [31:0] product_dy_low;
    logic [31:0] product_dy_mid;
    logic [29:0] product_dy_top;
    logic [31:0] product_dx_low;
    logic [31:0] product_dx_mid;
    logic [29:0] product_dx_top;
    logic [22:0] first_dy;
    logic [22:0] first_ndx;

    dbg_clock_gate u_first_gate (
      .clk     (clk),
      .enable  (pair_busy),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (first_clk)
    );

    always_ff @(posedge first_clk) begin
      product_dy_low <= 32'($signed(select_dy)) * 32'($signed({1'b0, select_x[7:0]}));
      product_dy_mid <= 32'($signed(select_dy)) * 32'($signed({1'b0, select_x[15:8]}));
      product_dy_top <= 30'($signed(select_dy)) * 30'($signed(select_x[22:16]));
      product_dx_low <= 32'($signed(select_ndx)) * 32'($signed({1'b0, select_y[7:0]}));
      product_dx_mid <= 32'($signed(select_ndx)) * 32'($signed({1'b0, select_y[15:8]}));
      product_dx_top <= 30'($signed(select_ndx)) * 30'($signed(select_y[22:16]));
      first_dy <= select_dy;
      first_ndx <= select_ndx;
    end

    // value at c00, clamped at 2^33 since the steps to the other corners are below 2^31
    logic        second_clk;
    logic        first_busy;
    logic [46:0] second_value;
    logic [22:0] second_dy;
    logic [22:0] second_ndx;

    always_comb begin
      first_busy = 1'b0;
      for (int phase = 0; phase < PHASES; phase++) begin
        if (phase * EDGE_PAIRS + pair < 3) begin
          first_busy = first_busy | first_phase[phase];
        end
      end
    end

    dbg_clock_gate u_second_gate (
      .clk     (clk),
      .enable  (first_busy),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (second_clk)
    );

    always_ff @(posedge second_clk) begin
      second_value <= 47'($signed(product_dy_low))
                    + (47'($signed(product_dy_mid)) <<< 8)
                    + (47'($signed(product_dy_top)) <<< 16)
                    + 47'($signed(product_dx_low))
                    + (47'($signed(product_dx_mid)) <<< 8)
                    + (47'($signed(product_dx_top)) <<< 16);
      second_dy <= first_dy;
      second_ndx <= first_ndx;
    end

    assign clamped[pair] = (second_value[46:33] == {14{second_value[46]}})
                         ? second_value[34:0]
                         : (second_value[46] ? 35'h6_0000_0000 : 35'h1_ffff_ffff);
    assign right[pair] = clamped[pair] + (35'($signed(second_dy)) <<< 8);
    assign down[pair] = clamped[pair] + (35'($signed(second_ndx)) <<< 8);
    assign far[pair] = clamped[pair] + (35'($signed(second_dy)) <<< 8) + (35'($signed(second_ndx)) <<< 8);
  end

  // corners c00, c10 and c01, and the sign at c11, held until the next partial pixel
  for (genvar index = 0; index < 3; index++) begin : g_edge
    localparam int PAIR = index % EDGE_PAIRS;
    localparam int PHASE = index / EDGE_PAIRS;
    logic             edge_clk;
    logic [2:0][31:0] stored;
    logic             stored_far;

    dbg_clock_gate u_edge_gate (
      .clk     (clk),
      .enable  (second_phase[PHASE]),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (edge_clk)
    );

    always_ff @(posedge edge_clk) begin
      stored[0] <= saturate(clamped[PAIR]);
      stored[1] <= saturate(right[PAIR]);
      stored[2] <= saturate(down[PAIR]);
      stored_far <= far[PAIR][34];
    end

    assign edge_value[0][index] = stored[0];
    assign edge_value[1][index] = stored[1];
    assign edge_value[2][index] = stored[2];
    assign edge_far_negative[index] = stored_far;
  end

endmodule
