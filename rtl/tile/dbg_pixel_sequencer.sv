module dbg_pixel_sequencer
  import dbg_pkg::*;
#(
  parameter int PLANE_VERTICES = 2
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        head_valid,
  input  logic                        head_token,
  input  logic                        head_end,
  input  logic [ENTRY_BITS-1:0]       head_entry,
  input  logic [13:0]                 head_x,
  input  logic [13:0]                 head_y,
  input  logic                        head_full,
  input  logic [LANE_BITS-1:0]        head_lane,
  input  logic                        head_last,
  output logic                        pop,
  output logic [PACKET_ENTRIES-1:0]   read_select,
  input  logic [PACKET_USED_BITS-1:0] read_data,
  output logic                        release_valid,
  output logic [ENTRY_BITS-1:0]       release_entry,
  output logic                        pixel_valid,
  output logic                        pixel_full,
  output logic [LANE_BITS-1:0]        pixel_lane,
  output logic                        pixel_last,
  output logic [2:0]                  partial_phase,
  output logic [2:0][22:0]            edge_dy,
  output logic [2:0][22:0]            edge_ndx,
  output logic [2:0][22:0]            offset_x,
  output logic [2:0][22:0]            offset_y,
  output logic [Z0_BITS-1:0]          plane_z0,
  output logic [GRAD_BITS-1:0]        plane_gx,
  output logic [GRAD_BITS-1:0]        plane_gy,
  output logic [2:0][RECIP_BITS-1:0]  recip_x,
  output logic [2:0][RECIP_BITS-1:0]  recip_y
);

  logic [2:0]            gap;
  logic                  read_pixel;
  logic                  read_marker;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [13:0]           read_x;
  logic [13:0]           read_y;
  logic                  read_full;
  logic [LANE_BITS-1:0]  read_lane;
  logic                  read_last;
  logic                  read_clk;
  logic                  pixel_clk;
  logic                  release_clk;

  // issue: a partial pixel holds the next pixel back, tokens always pass
  assign pop = head_valid && (head_token || (gap == '0));

  always_ff @(posedge clk) begin
    if (rst) begin
      gap <= '0;
    end else if (pop && !head_token && !head_full) begin
      gap <= 3'(PARTIAL_CYCLES - 1);
    end else if (gap != '0) begin
      gap <= gap - 1'b1;
    end
  end

  // packet-read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pixel <= 1'b0;
      read_marker <= 1'b0;
    end else begin
      read_pixel <= pop && !head_token;
      read_marker <= pop && (head_token || head_end);
    end
  end

  dbg_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (pop),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_entry <= head_entry;
    read_select <= PACKET_ENTRIES'(1) << head_entry;
    read_x <= head_x;
    read_y <= head_y;
    read_full <= head_full;
    read_lane <= head_lane;
    read_last <= head_last;
  end

  // release once the marker leaves the read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= read_marker;
    end
  end

  dbg_clock_gate u_release_gate (
    .clk     (clk),
    .enable  (read_marker),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (release_clk)
  );

  always_ff @(posedge release_clk) begin
    release_entry <= read_entry;
  end

  // packet fields
  logic [2:0][COORD_BITS-1:0] vertex_x;
  logic [2:0][COORD_BITS-1:0] vertex_y;
  logic [COORD_BITS-1:0]      corner_x;
  logic [COORD_BITS-1:0]      corner_y;
  logic [22:0]                origin_x;
  logic [22:0]                origin_y;
  logic [2:1][22:0]           far_x;
  logic [2:1][22:0]           far_y;

  assign vertex_x[0] = read_data[P_X0 +: COORD_BITS];
  assign vertex_y[0] = read_data[P_Y0 +: COORD_BITS];
  assign vertex_x[1] = read_data[P_X1 +: COORD_BITS];
  assign vertex_y[1] = read_data[P_Y1 +: COORD_BITS];
  assign vertex_x[2] = read_data[P_X2 +: COORD_BITS];
  assign vertex_y[2] = read_data[P_Y2 +: COORD_BITS];
  assign corner_x = {read_x, 8'd0};
  assign corner_y = {read_y, 8'd0};
  assign offset_x = {far_x, origin_x};
  assign offset_y = {far_y, origin_y};

  // copy to the pipeline; a partial pixel stays for PARTIAL_CYCLES cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= read_pixel;
    end
  end

  dbg_clock_gate u_pixel_gate (
    .clk     (clk),
    .enable  (read_pixel),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    for (int index = 0; index < 3; index++) begin
      edge_dy[index] <= {1'b0, vertex_y[(index + 1) % 3]} - {1'b0, vertex_y[index]};
      edge_ndx[index] <= {1'b0, vertex_x[index]} - {1'b0, vertex_x[(index + 1) % 3]};
    end
    for (int index = 1; index < 3; index++) begin
      far_x[index] <= {1'b0, corner_x} - {1'b0, vertex_x[index]};
      far_y[index] <= {1'b0, corner_y} - {1'b0, vertex_y[index]};
    end
    plane_z0 <= read_data[P_Z0 +: Z0_BITS];
    plane_gx <= read_data[P_GX +: GRAD_BITS];
    plane_gy <= read_data[P_GY +: GRAD_BITS];
    recip_x[0] <= read_data[P_RX0 +: RECIP_BITS];
    recip_x[1] <= read_data[P_RX1 +: RECIP_BITS];
    recip_x[2] <= read_data[P_RX2 +: RECIP_BITS];
    recip_y[0] <= read_data[P_RY0 +: RECIP_BITS];
    recip_y[1] <= read_data[P_RY1 +: RECIP_BITS];
    recip_y[2] <= read_data[P_RY2 +: RECIP_BITS];
    pixel_full <= read_full;
    pixel_lane <= read_lane;
    pixel_last <= read_last;
  end

  // After the first cycle of a partial pixel the plane products take the vertices,
  // so the offset from vertex 0 moves on to vertex 1 and, with PLANE_VERTICES = 2,
  // to vertex 2.
  logic [2:1] phase_delay;
  logic       origin_clk;
  logic       origin_far;

  assign partial_phase = {phase_delay, pixel_valid && !pixel_full};

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_delay <= '0;
    end else begin
      phase_delay <= partial_phase[1:0];
    end
  end

  assign origin_far = (PLANE_VERTICES == 2) && partial_phase[1];

  dbg_clock_gate u_origin_gate (
    .clk     (clk),
    .enable  (read_pixel || partial_phase[0] || origin_far),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (origin_clk)
  );

  always_ff @(posedge origin_clk) begin
    if (read_pixel) begin
      origin_x <= {1'b0, corner_x} - {1'b0, vertex_x[0]};
      origin_y <= {1'b0, corner_y} - {1'b0, vertex_y[0]};
    end else if (partial_phase[0]) begin
      origin_x <= 23'(-$signed(edge_ndx[0]));
      origin_y <= edge_dy[0];
    end else begin
      origin_x <= edge_ndx[2];
      origin_y <= 23'(-$signed(edge_dy[2]));
    end
  end

endmodule
