module dbg_regfile
  import dbg_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             access,
  input  logic             access_write,
  input  logic [15:0]      access_addr,
  input  logic [31:0]      access_wdata,
  output logic [31:0]      read_data,
  input  logic             init_done,
  input  logic             idle,
  input  logic             invalidate_busy,
  input  logic             flush_done_set,
  input  logic             ev_triangle,
  input  logic             ev_record,
  input  logic [3:0]       ev_partial,
  input  logic [3:0]       ev_full,
  input  logic [BANKS-1:0] ev_update,
  input  logic [BANKS-1:0] ev_hit,
  input  logic             ev_eviction,
  output logic             enable,
  output logic             invalidate_start
);

  localparam logic [31:0] ID_VALUE = 32'h4442_4731;
  localparam int COUNTERS = 7;

  localparam logic [13:0] WORD_ID = 14'd0;
  localparam logic [13:0] WORD_CONTROL = 14'd1;
  localparam logic [13:0] WORD_STATUS = 14'd2;
  localparam logic [13:0] WORD_TRIANGLES = 14'd4;
  localparam logic [13:0] WORD_RECORDS = 14'd5;
  localparam logic [13:0] WORD_PARTIAL = 14'd6;
  localparam logic [13:0] WORD_FULL = 14'd7;
  localparam logic [13:0] WORD_UPDATES = 14'd8;
  localparam logic [13:0] WORD_EVICTIONS = 14'd9;
  localparam logic [13:0] WORD_HITS = 14'd10;

  logic             initialized;
  logic             idle_status;
  logic             invalidate_status;
  logic             flush_set;
  logic             flush_done;
  logic             triangle_event;
  logic             record_event;
  logic [3:0]       partial_event;
  logic [3:0]       full_event;
  logic [BANKS-1:0] update_event;
  logic             eviction_event;
  logic [3:0]       update_sum;
  logic [3:0]       update_count;
  logic [BANKS-1:0] hit_event;
  logic [3:0]       hit_sum;
  logic [3:0]       hit_count;
  logic [3:0]       step [COUNTERS];
  logic [31:0]      count [COUNTERS];
  logic [13:0]      word;
  logic             write_control;
  logic             write_status;
  logic [31:0]      read_word;
  logic             read_clock;

  // status and event inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      initialized <= 1'b0;
      idle_status <= 1'b0;
      invalidate_status <= 1'b0;
      flush_set <= 1'b0;
      triangle_event <= 1'b0;
      record_event <= 1'b0;
      partial_event <= '0;
      full_event <= '0;
      update_event <= '0;
      eviction_event <= 1'b0;
      update_count <= '0;
      hit_event <= '0;
      hit_count <= '0;
    end else begin
      initialized <= init_done;
      idle_status <= idle;
      invalidate_status <= invalidate_busy;
      flush_set <= flush_done_set;
      triangle_event <= ev_triangle;
      record_event <= ev_record;
      partial_event <= ev_partial;
      full_event <= ev_full;
      update_event <= ev_update;
      eviction_event <= ev_eviction;
      update_count <= update_sum;
      hit_event <= ev_hit;
      hit_count <= hit_sum;
    end
  end

  // banks updated in one cycle
  always_comb begin
    update_sum = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      update_sum = update_sum + 4'(update_event[bank]);
    end
  end

  // banks whose update hit in one cycle, a stage for stage copy of the update count
  always_comb begin
    hit_sum = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      hit_sum = hit_sum + 4'(hit_event[bank]);
    end
  end

  // counters
  assign step[0] = 4'(triangle_event);
  assign step[1] = 4'(record_event);
  assign step[2] = partial_event;
  assign step[3] = full_event;
  assign step[4] = update_count;
  assign step[5] = 4'(eviction_event);
  assign step[6] = hit_count;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clock;
    logic [31:0] value;

    dbg_clock_gate u_gate (
      .clk     (clk),
      .enable  (step[index] != '0),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= value + 32'(step[index]);
      end
    end

    assign count[index] = value;
  end

  // register writes
  assign word = access_addr[15:2];
  assign write_control = access && access_write && word == WORD_CONTROL;
  assign write_status = access && access_write && word == WORD_STATUS;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b1;
      invalidate_start <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      if (write_control) begin
        enable <= access_wdata[0];
      end
      invalidate_start <= write_control && access_wdata[1];
      flush_done <= flush_set || (flush_done && !(write_status && access_wdata[2]));
    end
  end

  // register reads
  always_comb begin
    case (word)
      WORD_ID: read_word = ID_VALUE;
      WORD_CONTROL: read_word = {31'd0, enable};
      WORD_STATUS: read_word = {28'd0, invalidate_status, flush_done, initialized, idle_status};
      WORD_TRIANGLES: read_word = count[0];
      WORD_RECORDS: read_word = count[1];
      WORD_PARTIAL: read_word = count[2];
      WORD_FULL: read_word = count[3];
      WORD_UPDATES: read_word = count[4];
      WORD_EVICTIONS: read_word = count[5];
      WORD_HITS: read_word = count[6];
      default: read_word = '0;
    endcase
  end

  dbg_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (access),
    .rst     (1'b0),
    .test_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= read_word;
  end

endmodule
