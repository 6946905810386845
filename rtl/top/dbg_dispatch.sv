module dbg_dispatch
  import dbg_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  input  logic                                   rast_setup_valid,
  output logic                                   rast_setup_ready,
  input  logic [PACKET_BITS-1:0]                 rast_setup_packet,

  input  logic                                   rast_cov_valid,
  output logic                                   rast_cov_ready,
  input  logic [TILE_COORD_BITS-1:0]             rast_cov_x,
  input  logic [TILE_COORD_BITS-1:0]             rast_cov_y,
  input  logic [63:0]                            rast_cov_full,
  input  logic [63:0]                            rast_cov_partial,
  input  logic                                   rast_cov_flush,
  input  logic                                   rast_cov_last,

  output logic                                   bcast_valid,
  output logic [ENTRY_BITS-1:0]                  bcast_entry,
  output logic                                   bcast_beat,
  output logic [255:0]                           bcast_data,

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

  input  logic [TILES-1:0]                       credit,
  input  logic [TILES-1:0]                       release_valid,
  input  logic [TILES-1:0][ENTRY_BITS-1:0]       release_entry,

  input  logic [LANES-1:0]                       lane_free,
  output logic                                   open_valid,
  output logic [LANE_BITS-1:0]                   open_lane,
  output logic [1:0]                             open_kind,
  output logic [TILE_COORD_BITS-1:0]             open_tx,
  output logic [TILE_COORD_BITS-1:0]             open_ty,
  output logic [TILES-1:0]                       open_tiles,

  input  logic                                   enable,
  input  logic                                   invalidate_start,
  input  logic                                   init_done,
  input  logic                                   invalidate_done,
  output logic                                   invalidate_busy,
  output logic                                   busy,
  output logic                                   ev_triangle,
  output logic                                   ev_record,
  output logic [3:0]                             ev_partial,
  output logic [3:0]                             ev_full
);

  logic allow;

  assign allow = init_done & enable;

  // setup store
  logic         read_start;
  logic         close;
  logic         packet_ready;
  logic [255:0] read_low;
  logic [255:0] read_high;
  logic         setup_busy;

  dbg_setup_store u_setup (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .rast_setup_valid  (rast_setup_valid),
    .rast_setup_ready  (rast_setup_ready),
    .rast_setup_packet (rast_setup_packet),
    .allow             (allow),
    .read_start        (read_start),
    .close             (close),
    .packet_ready      (packet_ready),
    .read_low          (read_low),
    .read_high         (read_high),
    .ev_triangle       (ev_triangle),
    .busy              (setup_busy)
  );

  // coverage queue
  logic                       bcast_can_start;
  logic [ENTRY_BITS-1:0]      bcast_next_entry;
  logic                       queue_space;
  logic                       push;
  logic                       push_possible;
  logic [1:0]                 push_kind;
  logic                       push_end;
  logic [ENTRY_BITS-1:0]      push_entry;
  logic [TILE_COORD_BITS-1:0] push_tx;
  logic [TILE_COORD_BITS-1:0] push_ty;
  logic [63:0]                push_full;
  logic [63:0]                push_partial;
  logic                       coverage_busy;

  dbg_cov_queue u_coverage (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .rast_cov_valid   (rast_cov_valid),
    .rast_cov_ready   (rast_cov_ready),
    .rast_cov_x       (rast_cov_x),
    .rast_cov_y       (rast_cov_y),
    .rast_cov_full    (rast_cov_full),
    .rast_cov_partial (rast_cov_partial),
    .rast_cov_flush   (rast_cov_flush),
    .rast_cov_last    (rast_cov_last),
    .allow            (allow),
    .invalidate_start (invalidate_start),
    .invalidate_done  (invalidate_done),
    .invalidate_busy  (invalidate_busy),
    .packet_ready     (packet_ready),
    .close            (close),
    .bcast_can_start  (bcast_can_start),
    .bcast_next_entry (bcast_next_entry),
    .bcast_start      (read_start),
    .queue_space      (queue_space),
    .push             (push),
    .push_possible    (push_possible),
    .push_kind        (push_kind),
    .push_end         (push_end),
    .push_entry       (push_entry),
    .push_tx          (push_tx),
    .push_ty          (push_ty),
    .push_full        (push_full),
    .push_partial     (push_partial),
    .ev_record        (ev_record),
    .busy             (coverage_busy)
  );

  // broadcast
  logic broadcast_busy;

  dbg_broadcast u_broadcast (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (read_start),
    .can_start     (bcast_can_start),
    .next_entry    (bcast_next_entry),
    .read_low      (read_low),
    .read_high     (read_high),
    .release_valid (release_valid),
    .release_entry (release_entry),
    .bcast_valid   (bcast_valid),
    .bcast_entry   (bcast_entry),
    .bcast_beat    (bcast_beat),
    .bcast_data    (bcast_data),
    .busy          (broadcast_busy)
  );

  // record queue in front of the dealer
  logic                       head_valid;
  logic                       take;
  logic [1:0]                 head_kind;
  logic                       head_end;
  logic [ENTRY_BITS-1:0]      head_entry;
  logic [TILE_COORD_BITS-1:0] head_tx;
  logic [TILE_COORD_BITS-1:0] head_ty;
  logic [63:0]                head_partial_mask;
  logic [63:0]                head_full_mask;
  logic [6:0][5:0]            head_partial_start;
  logic [6:0][5:0]            head_full_start;
  logic [2:0]                 head_partial_rotation;
  logic [2:0]                 head_full_rotation;
  logic [TILES-1:0][3:0]      head_partial_share;
  logic [TILES-1:0][3:0]      head_full_share;
  logic                       head_has_partial;
  logic                       head_has_full;
  logic                       head_has_pixels;
  logic                       queue_busy;

  dbg_dealer_queue u_queue (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .push                  (push),
    .push_possible         (push_possible),
    .push_kind             (push_kind),
    .push_end              (push_end),
    .push_entry            (push_entry),
    .push_tx               (push_tx),
    .push_ty               (push_ty),
    .push_full             (push_full),
    .push_partial          (push_partial),
    .space                 (queue_space),
    .head_valid            (head_valid),
    .take                  (take),
    .head_kind             (head_kind),
    .head_end              (head_end),
    .head_entry            (head_entry),
    .head_tx               (head_tx),
    .head_ty               (head_ty),
    .head_partial_mask     (head_partial_mask),
    .head_full_mask        (head_full_mask),
    .head_partial_start    (head_partial_start),
    .head_full_start       (head_full_start),
    .head_partial_rotation (head_partial_rotation),
    .head_full_rotation    (head_full_rotation),
    .head_partial_share    (head_partial_share),
    .head_full_share       (head_full_share),
    .head_has_partial      (head_has_partial),
    .head_has_full         (head_has_full),
    .head_has_pixels       (head_has_pixels),
    .busy                  (queue_busy)
  );

  // dealer
  logic [TILES-1:0]                 deal_valid;
  logic [TILES-1:0]                 deal_token;
  logic [TILES-1:0]                 deal_last;
  logic [TILES-1:0]                 deal_end;
  logic                             deal_full;
  logic [TILES-1:0][5:0]            deal_index;
  logic [63:0]                      deal_mask;
  logic [6:0][5:0]                  deal_start;
  logic [TILE_COORD_BITS-1:0]       deal_tx;
  logic [TILE_COORD_BITS-1:0]       deal_ty;
  logic [ENTRY_BITS-1:0]            deal_entry;
  logic [LANE_BITS-1:0]             deal_lane;
  logic                             dealer_busy;
  logic                             output_busy;

  dbg_dealer u_dealer (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .head_valid            (head_valid),
    .take                  (take),
    .head_kind             (head_kind),
    .head_end              (head_end),
    .head_entry            (head_entry),
    .head_tx               (head_tx),
    .head_ty               (head_ty),
    .head_partial_mask     (head_partial_mask),
    .head_full_mask        (head_full_mask),
    .head_partial_start    (head_partial_start),
    .head_full_start       (head_full_start),
    .head_partial_rotation (head_partial_rotation),
    .head_full_rotation    (head_full_rotation),
    .head_partial_share    (head_partial_share),
    .head_full_share       (head_full_share),
    .head_has_partial      (head_has_partial),
    .head_has_full         (head_has_full),
    .head_has_pixels       (head_has_pixels),
    .credit                (credit),
    .lane_free             (lane_free),
    .open_valid            (open_valid),
    .open_lane             (open_lane),
    .open_kind             (open_kind),
    .open_tx               (open_tx),
    .open_ty               (open_ty),
    .open_tiles            (open_tiles),
    .deal_valid            (deal_valid),
    .deal_token            (deal_token),
    .deal_last             (deal_last),
    .deal_end              (deal_end),
    .deal_full             (deal_full),
    .deal_index            (deal_index),
    .deal_mask             (deal_mask),
    .deal_start            (deal_start),
    .deal_tx               (deal_tx),
    .deal_ty               (deal_ty),
    .deal_entry            (deal_entry),
    .deal_lane             (deal_lane),
    .ev_partial            (ev_partial),
    .ev_full               (ev_full),
    .busy                  (dealer_busy)
  );

  dbg_dealer_output u_output (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .deal_valid (deal_valid),
    .deal_token (deal_token),
    .deal_last  (deal_last),
    .deal_end   (deal_end),
    .deal_full  (deal_full),
    .deal_index (deal_index),
    .deal_mask  (deal_mask),
    .deal_start (deal_start),
    .deal_tx    (deal_tx),
    .deal_ty    (deal_ty),
    .deal_entry (deal_entry),
    .deal_lane  (deal_lane),
    .pix_valid  (pix_valid),
    .pix_token  (pix_token),
    .pix_end    (pix_end),
    .pix_entry  (pix_entry),
    .pix_tx     (pix_tx),
    .pix_ty     (pix_ty),
    .pix_px     (pix_px),
    .pix_py     (pix_py),
    .pix_full   (pix_full),
    .pix_lane   (pix_lane),
    .pix_last   (pix_last),
    .busy       (output_busy)
  );

  assign busy = setup_busy | coverage_busy | broadcast_busy | queue_busy | dealer_busy | output_busy;

endmodule
