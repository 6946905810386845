module tile_reset_stretch
  import dbg_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_rst,
  input  logic                        bcast_valid,
  input  logic [ENTRY_BITS-1:0]       bcast_entry,
  input  logic                        bcast_beat,
  input  logic [PACKET_BITS/2-1:0]    bcast_data,
  input  logic                        pix_valid,
  input  logic                        pix_token,
  input  logic                        pix_end,
  input  logic [ENTRY_BITS-1:0]       pix_entry,
  input  logic [TILE_COORD_BITS-1:0]  pix_tx,
  input  logic [TILE_COORD_BITS-1:0]  pix_ty,
  input  logic [2:0]                  pix_px,
  input  logic [2:0]                  pix_py,
  input  logic                        pix_full,
  input  logic [LANE_BITS-1:0]        pix_lane,
  input  logic                        pix_last,
  output logic                        credit,
  output logic                        release_valid,
  output logic [ENTRY_BITS-1:0]       release_entry,
  output logic                        res_valid,
  output logic [LANE_BITS-1:0]        res_lane,
  output logic                        res_last,
  output logic [UNORM_BITS-1:0]       res_zmin,
  output logic [UNORM_BITS-1:0]       res_zmax,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  // A pulse of core_rst leaves here one cycle longer, so the tile never sees a reset of one cycle.
  // The top holds every tile reset for at least 15 cycles, so no reachable input is lost.
  logic held;

  always_ff @(posedge clk) begin
    held <= core_rst;
  end

  dbg_tile u_tile (
    .core_rst (core_rst | held),
    .*
  );

endmodule
