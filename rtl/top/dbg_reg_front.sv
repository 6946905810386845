module dbg_reg_front (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_reg_in_clk,
  input  logic        clk_reg,
  input  logic        rst_reg,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] read_data
);

  logic        request_pin;
  logic        write_pin;
  logic [15:0] address_pin;
  logic [31:0] wdata_pin;
  logic        word_enable;
  logic        word_clock;
  logic        word_held;
  logic        request;
  logic        acknowledge;
  logic        request_seen;
  logic        acknowledge_seen;
  logic        rdata_enable;
  logic        rdata_clock;

  // pin registers
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= reg_req;
    end
  end

  // The access word is taken at the edge that first samples reg_req high and
  // held until the request is raised, so a host that changes the pins in its
  // own reset cannot mix two words. It is not taken while the core still holds
  // an acknowledge.
  assign word_enable = !request && !reg_ack && !acknowledge_seen && !word_held;

  dbg_clock_gate u_word_gate (
    .clk     (clk_reg),
    .enable  (word_enable),
    .rst     (1'b0),
    .test_en (scan_en),
    .gclk    (word_clock)
  );

  always_ff @(posedge word_clock) begin
    write_pin <= reg_we;
    address_pin <= reg_addr;
    wdata_pin <= reg_wdata;
  end

  always_ff @(posedge clk_reg) begin
    if (rst_reg || request) begin
      word_held <= 1'b0;
    end else if (word_enable) begin
      word_held <= reg_req;
    end
  end

  // clk_reg handshake
  // The request level falls as soon as the acknowledge is seen, and reg_ack
  // waits for reg_req to fall. A core reset after that point finds no request
  // left to perform again.
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (!request && !reg_ack) begin
        request <= word_held;
      end else if (request) begin
        request <= !acknowledge_seen;
        reg_ack <= acknowledge_seen;
      end else begin
        reg_ack <= request_pin;
      end
    end
  end

  // read data capture
  assign rdata_enable = request && acknowledge_seen;

  dbg_clock_gate u_rdata_gate (
    .clk     (clk_reg),
    .enable  (rdata_enable),
    .rst     (1'b0),
    .test_en (scan_en),
    .gclk    (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    reg_rdata <= read_data;
  end

  // crossings
  dbg_sync u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_seen)
  );

  dbg_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk (clk_reg),
    .rst (rst_reg),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // clk handshake
  // A core reset drops the acknowledge, so a request still held after it is
  // performed again and answered as the register reads after reset. The
  // clk_reg reset only blocks new accesses, and the acknowledge falls once the
  // core sees the request level low.
  assign access = request_seen && !acknowledge && !rst && !rst_reg_in_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= access || (acknowledge && request_seen);
    end
  end

  assign access_write = write_pin;
  assign access_addr = address_pin;
  assign access_wdata = wdata_pin;

endmodule
