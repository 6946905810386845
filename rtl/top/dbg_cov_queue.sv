module dbg_cov_queue
  import dbg_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       rast_cov_valid,
  output logic                       rast_cov_ready,
  input  logic [TILE_COORD_BITS-1:0] rast_cov_x,
  input  logic [TILE_COORD_BITS-1:0] rast_cov_y,
  input  logic [63:0]                rast_cov_full,
  input  logic [63:0]                rast_cov_partial,
  input  logic                       rast_cov_flush,
  input  logic                       rast_cov_last,
  input  logic                       allow,

  input  logic                       invalidate_start,
  input  logic                       invalidate_done,
  output logic                       invalidate_busy,

  input  logic                       packet_ready,
  output logic                       close,

  input  logic                       bcast_can_start,
  input  logic [ENTRY_BITS-1:0]      bcast_next_entry,
  output logic                       bcast_start,

  input  logic                       queue_space,
  output logic                       push,
  output logic                       push_possible,
  output logic [1:0]                 push_kind,
  output logic                       push_end,
  output logic [ENTRY_BITS-1:0]      push_entry,
  output logic [TILE_COORD_BITS-1:0] push_tx,
  output logic [TILE_COORD_BITS-1:0] push_ty,
  output logic [63:0]                push_full,
  output logic [63:0]                push_partial,

  output logic                       ev_record,
  output logic                       busy
);

  localparam int RECORD_BITS = 2 + 2 * TILE_COORD_BITS + 128;

  // invalidate state
  logic invalidate_busy_next;
  logic invalidate_issued;

  assign invalidate_busy_next = invalidate_busy ? ~invalidate_done : invalidate_start;

  // skid buffer at the pins
  logic                   head_valid;
  logic [RECORD_BITS-1:0] head;
  logic                   head_pop;
  logic                   head_flush;
  logic                   head_last;
  logic [63:0]            head_full;
  logic [63:0]            head_partial;

  dbg_dispatch_skid #(
    .WIDTH (RECORD_BITS)
  ) u_skid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (rast_cov_valid),
    .in_data   ({rast_cov_flush, rast_cov_last, rast_cov_x, rast_cov_y, rast_cov_full, rast_cov_partial}),
    .in_ready  (rast_cov_ready),
    .allow     (allow & ~invalidate_busy_next),
    .out_valid (head_valid),
    .out_data  (head),
    .pop       (head_pop),
    .accepted  (ev_record)
  );

  assign {head_flush, head_last, push_tx, push_ty, head_full, head_partial} = head;

  // record classes
  logic flush_record;
  logic pixel_record;
  logic empty_record;

  assign flush_record = head_valid & head_flush;
  assign pixel_record = head_valid & ~head_flush & ((head_full | head_partial) != '0);
  assign empty_record = head_valid & ~head_flush & ((head_full | head_partial) == '0);

  // triangle state
  logic                  triangle_sent;
  logic [ENTRY_BITS-1:0] triangle_entry;

  // decisions
  logic go_flush;
  logic go_pixels;
  logic go_empty;
  logic go_invalidate;

  assign go_flush = flush_record & queue_space;
  assign go_pixels = pixel_record & packet_ready & queue_space & (triangle_sent | bcast_can_start);
  assign go_empty = empty_record & (~head_last | (packet_ready & (~triangle_sent | queue_space)));

  // intake is already stopped. the invalidate goes behind the last accepted
  // record once the skid buffer is empty and no transfer is in this cycle.
  assign go_invalidate = invalidate_busy & ~invalidate_issued & ~head_valid & ~rast_cov_ready & queue_space;

  assign head_pop = go_flush | go_pixels | go_empty;
  assign bcast_start = go_pixels & ~triangle_sent;
  assign close = (go_pixels | go_empty) & head_last;

  assign push = go_flush | go_pixels | (go_empty & head_last & triangle_sent) | go_invalidate;
  assign push_possible = head_valid | (invalidate_busy & ~invalidate_issued);
  assign push_end = ~head_flush & head_last & ~go_invalidate;
  assign push_entry = triangle_sent ? triangle_entry : bcast_next_entry;
  assign push_full = head_full;
  assign push_partial = head_partial;

  always_comb begin
    if (go_invalidate) begin
      push_kind = CMD_INVALIDATE;
    end else if (head_flush) begin
      push_kind = CMD_FLUSH;
    end else begin
      push_kind = CMD_UPDATE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      triangle_sent     <= 1'b0;
      triangle_entry    <= '0;
      invalidate_busy   <= 1'b0;
      invalidate_issued <= 1'b0;
    end else begin
      if (close) begin
        triangle_sent <= 1'b0;
      end else if (bcast_start) begin
        triangle_sent <= 1'b1;
      end
      if (bcast_start) begin
        triangle_entry <= bcast_next_entry;
      end
      invalidate_busy   <= invalidate_busy_next;
      invalidate_issued <= invalidate_busy_next & (invalidate_issued | go_invalidate);
    end
  end

  // an invalidate keeps the dispatcher busy until its walk's done pulse has cleared
  // invalidate_busy, so that the top's idle never reads 1 beside invalidate_busy
  assign busy = head_valid | invalidate_busy;

endmodule
