module dbg_tile_queue
  import dbg_pkg::*;
#(
  parameter int WIDTH = 39
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,
  output logic             credit
);

  localparam int POINTER_BITS = $clog2(TILE_QUEUE_DEPTH);

  logic [WIDTH-1:0]        entry [TILE_QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    empty;
  logic                    write;
  logic                    read;

  // a record that finds the queue empty goes straight to the sequencer
  assign empty = (count == '0);
  assign head_valid = push | !empty;
  assign head_data = empty ? push_data : entry[read_pointer];
  assign write = push & !(empty & pop);
  assign read = pop & !empty;

  // entries
  for (genvar index = 0; index < TILE_QUEUE_DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    dbg_clock_gate u_gate (
      .clk     (clk),
      .enable  (write && (write_pointer == POINTER_BITS'(index))),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[index] = stored;
  end

  // pointers and credit
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (write && !read) begin
        count <= count + 1'b1;
      end else if (read && !write) begin
        count <= count - 1'b1;
      end
      credit <= pop;
    end
  end

endmodule
