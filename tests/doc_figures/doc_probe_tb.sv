`timescale 1ns / 1ps

module doc_probe_tb;

  import dbg_pkg::*;
  import dbg_tb_pkg::*;

  localparam real REG_PERIOD_NS = 10.0;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_TRIANGLES = 16'h0010;
  localparam logic [15:0] ADDR_RECORDS = 16'h0014;
  localparam logic [15:0] ADDR_UPDATES = 16'h0020;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic rast_setup_valid = 1'b0;
  logic rast_setup_ready;
  logic [PACKET_BITS-1:0] rast_setup_packet = '0;
  logic rast_cov_valid = 1'b0;
  logic rast_cov_ready;
  logic [TILE_COORD_BITS-1:0] rast_cov_x = '0;
  logic [TILE_COORD_BITS-1:0] rast_cov_y = '0;
  logic [63:0] rast_cov_full = '0;
  logic [63:0] rast_cov_partial = '0;
  logic rast_cov_flush = 1'b0;
  logic rast_cov_last = 1'b0;
  logic depth_valid;
  logic [TILE_COORD_BITS-1:0] depth_x;
  logic [TILE_COORD_BITS-1:0] depth_y;
  logic [UNORM_BITS-1:0] depth_zmin;
  logic [UNORM_BITS-1:0] depth_zmax;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  dbg_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .clk_reg           (clk_reg),
    .rst_reg_n         (rst_reg_n),
    .rast_setup_valid  (rast_setup_valid),
    .rast_setup_ready  (rast_setup_ready),
    .rast_setup_packet (rast_setup_packet),
    .rast_cov_valid    (rast_cov_valid),
    .rast_cov_ready    (rast_cov_ready),
    .rast_cov_x        (rast_cov_x),
    .rast_cov_y        (rast_cov_y),
    .rast_cov_full     (rast_cov_full),
    .rast_cov_partial  (rast_cov_partial),
    .rast_cov_flush    (rast_cov_flush),
    .rast_cov_last     (rast_cov_last),
    .depth_valid       (depth_valid),
    .depth_ready       (1'b1),
    .depth_x           (depth_x),
    .depth_y           (depth_y),
    .depth_zmin        (depth_zmin),
    .depth_zmax        (depth_zmax),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  real period_ns = 0.7407;
  int errors = 0;
  int edge_count = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR at clk edge %0d: %s", edge_count, message);
  endfunction

  // monitor, sampled at the posedge before the flops update
  int setup_transfers = 0;
  int cov_transfers = 0;
  int depth_transfers = 0;
  int control_write_edge = -1;
  logic [31:0] control_write_data;
  logic control_write_status;
  int busy_rises = 0;
  int busy_rise_edge = -1;
  int busy_fall_edge = -1;
  int first_fall_edge = -1;
  logic busy_before = 1'b0;
  int transfers_after[2][$];

  always @(posedge clk) begin
    edge_count++;
    if (rast_setup_valid && rast_setup_ready === 1'b1) begin
      setup_transfers++;
      transfers_after[0].push_back(edge_count);
    end
    if (rast_cov_valid && rast_cov_ready === 1'b1) begin
      cov_transfers++;
      transfers_after[1].push_back(edge_count);
    end
    if (depth_valid === 1'b1)
      depth_transfers++;
    if (dut.u_regfile.write_control === 1'b1) begin
      control_write_edge = edge_count;
      control_write_data = dut.u_regfile.access_wdata;
      control_write_status = dut.u_regfile.invalidate_status;
    end
    if (dut.u_dispatch.u_coverage.invalidate_busy === 1'b1 && !busy_before) begin
      busy_rises++;
      busy_rise_edge = edge_count - 1;
    end
    if (dut.u_dispatch.u_coverage.invalidate_busy === 1'b0 && busy_before) begin
      busy_fall_edge = edge_count - 1;
      if (first_fall_edge < 0)
        first_fall_edge = busy_fall_edge;
    end
    busy_before = dut.u_dispatch.u_coverage.invalidate_busy === 1'b1;
  end

  initial begin : core_clock
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin : register_clock
    #(3.1416);
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // register host, four-phase, driven on the falling edge of clk_reg
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int waited = 0;
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for 0x%04h", address));
    result = reg_rdata;
    reg_req = 1'b0;
    do @(negedge clk_reg); while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] result);
    reg_access(0, address, 32'h0, result);
  endtask

  task automatic reset_both();
    @(negedge clk);
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    rast_setup_valid = 1'b0;
    rast_cov_valid = 1'b0;
    wait_cycles(60);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    while (rast_cov_ready !== 1'b1)
      wait_cycles(1);
    busy_rises = 0;
    busy_rise_edge = -1;
    busy_fall_edge = -1;
    first_fall_edge = -1;
  endtask

  // a triangle of a few partial pixels inside screen tile (tx, ty)
  function automatic triangle_t small_triangle(int tx, int ty, int shift);
    int x = 2048 * tx + 700 + shift;
    int y = 2048 * ty + 700;
    return make_triangle(x, y, 0.3, x + 500, y + 40, 0.5, x + 100, y + 450, 0.7);
  endfunction

  function automatic record_t only_record(triangle_t t);
    record_t list[$];
    triangle_records(t, list);
    if (list.size() != 1)
      $fatal(1, "probe triangle gives %0d records", list.size());
    return list[0];
  endfunction

  task automatic send_setup(triangle_t t);
    @(negedge clk);
    rast_setup_valid = 1'b1;
    rast_setup_packet = packet_of(t);
    @(posedge clk);
    while (rast_setup_ready !== 1'b1)
      @(posedge clk);
    @(negedge clk);
    rast_setup_valid = 1'b0;
  endtask

  task automatic send_record(record_t r);
    @(negedge clk);
    rast_cov_valid = 1'b1;
    {rast_cov_x, rast_cov_y, rast_cov_full, rast_cov_partial, rast_cov_flush, rast_cov_last} =
      {r.x, r.y, r.full, r.partial, r.flush, r.last};
    @(posedge clk);
    while (rast_cov_ready !== 1'b1)
      @(posedge clk);
    @(negedge clk);
    rast_cov_valid = 1'b0;
  endtask

  task automatic send_flush();
    record_t r = '0;
    r.flush = 1'b1;
    send_record(r);
  endtask

  task automatic wait_idle(string what);
    logic [31:0] status;
    int tries = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      tries++;
    end while (status[0] !== 1'b1 && tries < 400);
    if (status[0] !== 1'b1)
      fail($sformatf("%s: never idle, STATUS 0x%08h", what, status));
  endtask

  // idle beside packets in the setup store
  task automatic probe_idle();
    logic [31:0] status;
    logic [31:0] triangles;
    reset_both();
    for (int k = 0; k < 3; k++)
      send_setup(small_triangle(300 + k, 40, 0));
    wait_cycles(50);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_TRIANGLES, triangles);
    $display("PROBE idle: 3 packets sent and no coverage; STATUS 0x%08h (idle %b), TRIANGLES %0d, setup store holds %0d",
             status, status[0], triangles, dut.u_dispatch.u_setup.stored);
    if (status[0] !== 1'b1 || dut.u_dispatch.u_setup.stored != 3)
      fail("idle probe: idle is not 1 beside three stored packets");
  endtask

  // a write of enable = 0 while both ports take a transfer every cycle
  task automatic probe_enable_off(int trials);
    int extra[2][int];
    reset_both();
    for (int trial = 0; trial < trials; trial++) begin
      bit streaming = 1;
      int edge_c;
      int counts[2];
      bit ready_before[2];
      // packets and empty last records in lockstep, so both readies stay high
      fork
        begin
          // data stay the same, so valid can stay high across transfers
          @(negedge clk);
          rast_setup_valid = 1'b1;
          rast_setup_packet = packet_of(small_triangle(500, 50, 0));
          rast_cov_valid = 1'b1;
          {rast_cov_x, rast_cov_y, rast_cov_full, rast_cov_partial, rast_cov_flush, rast_cov_last} =
            {11'd500, 11'd50, 64'd0, 64'd0, 1'b0, 1'b1};
          while (streaming)
            @(negedge clk);
          rast_setup_valid = 1'b0;
          rast_cov_valid = 1'b0;
        end
        begin
          repeat (trial % 5 + 2) @(negedge clk_reg);
          wait_cycles(trial % 7);
          transfers_after[0].delete();
          transfers_after[1].delete();
          reg_write(ADDR_CONTROL, 32'h0);
          wait_cycles(40);
          edge_c = control_write_edge;
          streaming = 0;
        end
      join
      for (int port = 0; port < 2; port++) begin
        counts[port] = 0;
        for (int k = 0; k < transfers_after[port].size(); k++)
          if (transfers_after[port][k] > edge_c)
            counts[port]++;
        extra[port][counts[port]]++;
      end
      $display("PROBE enable-off: trial %0d, write performed at edge C = %0d, transfers at later edges: setup %0d, coverage %0d",
               trial, edge_c, counts[0], counts[1]);
      for (int port = 0; port < 2; port++)
        for (int k = 0; k < transfers_after[port].size(); k++)
          if (transfers_after[port][k] > edge_c + 1)
            fail($sformatf("enable-off probe: %s transfer later than edge C + 1", port == 0 ? "setup" : "coverage"));
      reg_write(ADDR_CONTROL, 32'h1);
      wait_cycles(20);
    end
    foreach (extra[port, count])
      $display("PROBE enable-off: %0d trials with %0d %s transfer(s) after edge C", extra[port][count], count,
               port == 0 ? "setup" : "coverage");
  endtask

  // A pixel record accepted ahead of its packet holds the first invalidate until the packet arrives,
  // which is sent delay cycles after the first write; the second write of 1 comes at a fixed time.
  task automatic probe_second_invalidate(int delay, int second_wait);
    triangle_t t = small_triangle(700, 60, 0);
    triangle_t earlier = small_triangle(701, 60, 0);
    int first_edge;
    int second_edge;
    logic second_status;
    logic [31:0] status;
    reset_both();
    send_setup(earlier);
    send_record(only_record(earlier));
    wait_idle("before the invalidate");
    send_record(only_record(t));
    reg_write(ADDR_CONTROL, 32'h3);
    first_edge = control_write_edge;
    fork
      begin
        wait_cycles(delay);
        send_setup(t);
      end
      begin
        repeat (second_wait) @(negedge clk_reg);
        reg_write(ADDR_CONTROL, 32'h3);
        second_edge = control_write_edge;
        second_status = control_write_status;
      end
    join
    do reg_read(ADDR_STATUS, status); while (status[3] !== 1'b0);
    wait_idle("after the invalidates");
    depth_transfers = 0;
    send_flush();
    wait_idle("after the flush");
    $display("PROBE invalidate: delay %0d, first write at edge %0d, second at %0d (a STATUS read there gives invalidate_busy %b), first walk ends (busy falls) at %0d, %s, busy rose %0d time(s), last fall at %0d, %0d evictions at the flush",
             delay, first_edge, second_edge, second_status, first_fall_edge,
             (second_edge < first_fall_edge) ? "second write before the end" : "second write at or after the end",
             busy_rises, busy_fall_edge, depth_transfers);
    if ((second_edge < first_fall_edge) != (busy_rises == 1))
      fail("invalidate probe: a write before the walk's end started another walk, or one after it did not");
    if (depth_transfers != 0)
      fail("invalidate probe: entries survived the invalidate");
  endtask

  // an invalidate behind a record whose packet has not arrived, with enable = 0
  task automatic probe_invalidate_disabled();
    triangle_t t = small_triangle(710, 60, 0);
    logic [31:0] status;
    logic [31:0] triangles;
    int enable_edge;
    reset_both();
    send_record(only_record(t));
    reg_write(ADDR_CONTROL, 32'h0);
    reg_write(ADDR_CONTROL, 32'h2);
    fork
      send_setup(t);
      begin
        wait_cycles(4000);
        reg_read(ADDR_STATUS, status);
        reg_read(ADDR_TRIANGLES, triangles);
        $display("PROBE disabled invalidate: 4,000 cycles after the write, STATUS 0x%08h (invalidate_busy %b), TRIANGLES %0d, setup valid %b ready %b",
                 status, status[3], triangles, rast_setup_valid, rast_setup_ready);
        if (status[3] !== 1'b1 || triangles != 0)
          fail("disabled invalidate probe: the invalidate ended or the packet was taken with enable = 0");
        reg_write(ADDR_CONTROL, 32'h1);
        enable_edge = control_write_edge;
      end
    join
    do reg_read(ADDR_STATUS, status); while (status[3] !== 1'b0);
    $display("PROBE disabled invalidate: enable set at edge %0d, walk end at edge %0d", enable_edge, busy_fall_edge);
  endtask

  initial begin : main
    string probe;
    int first_delay;
    int last_delay;
    int second_wait;
    probe = "all";
    first_delay = 24;
    last_delay = 46;
    second_wait = 22;
    void'($value$plusargs("probe=%s", probe));
    void'($value$plusargs("first_delay=%d", first_delay));
    void'($value$plusargs("last_delay=%d", last_delay));
    void'($value$plusargs("second_wait=%d", second_wait));
    if (probe == "all" || probe == "idle")
      probe_idle();
    if (probe == "all" || probe == "enable_off")
      probe_enable_off(20);
    if (probe == "all" || probe == "invalidate")
      for (int delay = first_delay; delay <= last_delay; delay++)
        probe_second_invalidate(delay, second_wait);
    if (probe == "all" || probe == "disabled_invalidate")
      probe_invalidate_disabled();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin : watchdog
    repeat (4000000) @(posedge clk);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
