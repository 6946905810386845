`timescale 1ns / 1ps

module scan_shift #(
  parameter int CHAINS = 8,
  parameter int MARGIN = 64
) (
  input  logic clk,
  input  logic [CHAINS-1:0] scan_out,
  output logic [CHAINS-1:0] scan_in
);

  int length[CHAINS];
  logic [CHAINS-1:0] history[];
  logic [31:0] state[CHAINS];
  int errors = 0;
  int longest = 0;
  int cycles;

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // chain index and flop count per line
  task automatic read_table();
    string path;
    int handle;
    int chain;
    int count;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan: no +chains=FILE given");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "scan: cannot open %s", path);
    foreach (length[c])
      length[c] = 0;
    while ($fscanf(handle, "%d %d", chain, count) == 2) begin
      if (chain < 0 || chain >= CHAINS || count <= 0)
        $fatal(1, "scan: bad line %0d %0d in %s", chain, count, path);
      length[chain] = count;
    end
    $fclose(handle);
    foreach (length[c]) begin
      if (length[c] == 0)
        $fatal(1, "scan: chain %0d has no length in %s", c, path);
      if (length[c] > longest)
        longest = length[c];
    end
  endtask

  // fresh pseudo-random bit of every chain
  function automatic logic [CHAINS-1:0] draw();
    logic [CHAINS-1:0] bits;
    foreach (state[c]) begin
      state[c] = next_state(state[c]);
      bits[c] = state[c][7];
    end
    return bits;
  endfunction

  // every link runs from QN to SI, so an odd chain returns its input inverted
  task automatic check(int k);
    logic expected;
    for (int c = 0; c < CHAINS; c++) begin
      if (k < length[c]) begin
        if (!$isunknown(scan_out[c])) begin
          if (errors < 20)
            $display("scan: chain %0d is known after %0d edges, before its %0d flops", c, k, length[c]);
          errors++;
        end
      end else if (k < length[c] + MARGIN) begin
        expected = history[k - length[c]][c] ^ length[c][0];
        if (scan_out[c] !== expected) begin
          if (errors < 20)
            $display("scan: chain %0d gives %b after %0d edges, expected %b", c, scan_out[c], k, expected);
          errors++;
        end
      end
    end
  endtask

  initial begin
    read_table();
    cycles = longest + MARGIN;
    history = new[cycles];
    foreach (state[c])
      state[c] = 32'h2545_f491 + 32'(c) * 32'h9e37_79b9;

    history[0] = draw();
    scan_in = history[0];
    for (int k = 1; k <= cycles; k++) begin
      @(negedge clk);
      check(k);
      if (k < cycles) begin
        history[k] = draw();
        scan_in = history[k];
      end
    end

    for (int c = 0; c < CHAINS; c++)
      $display("scan: chain %0d, %0d flops, parity %0d", c, length[c], length[c] % 2);
    $display("scan: %0d chains, longest %0d, %0d cycles, %0d errors", CHAINS, longest, cycles, errors);
    if (errors > 0)
      $error("scan: %0d errors", errors);
    else
      $display("scan: PASS");
    $finish;
  end

endmodule
