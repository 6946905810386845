  // Every value is sampled at a clock's posedge, before the design's flops update, so a sample at
  // edge k holds the cycle that edge k ends. Each clock's block counts its edge before it samples.

  int monitor_clk_edge = 0;
  int monitor_reg_edge = 0;

  // reset
  int monitor_rise_edge = -1;
  int monitor_setup_rise = -1;
  int monitor_cov_rise = -1;
  logic monitor_rise_test_mode;

  // register port
  int monitor_word_edge = -1;
  int monitor_request_edge = -1;
  int monitor_request_clk = -1;
  int monitor_perform_clk = -1;
  int monitor_perform_reg = -1;
  int monitor_first_sample = -1;
  bit monitor_req_sampled = 0;
  bit monitor_disturbed = 0;
  int monitor_access_count = 0;
  int monitor_to_request[int];
  int monitor_to_perform[int];
  int monitor_to_ack[int];
  int monitor_word_late = 0;

  // enable cleared
  int monitor_off_edge = -1;
  int monitor_off_events = 0;
  int monitor_off_pattern[string];

  // depth port
  int monitor_head_pops [BANKS];
  int monitor_head_transfers [BANKS];
  bit monitor_head_active [BANKS];
  int monitor_fifo_bank[$];
  int monitor_fifo_count[$];
  int monitor_max_pops = 0;
  int monitor_max_transfers = 0;
  int monitor_evictions = 0;
  int monitor_pops_histogram[int];
  int monitor_transfers_histogram[int];

  always @(posedge rst_n) begin
    monitor_rise_edge = monitor_clk_edge;
    monitor_setup_rise = -1;
    monitor_cov_rise = -1;
    monitor_rise_test_mode = test_mode;
  end

  always @(posedge clk) begin
    logic [BANKS-1:0] valid;
    logic [BANKS-1:0] pop;
    monitor_clk_edge++;

    // reset: the edge after rst_n rises that loads each ready with 1
    if (rst_n && monitor_rise_edge >= 0) begin
      if (monitor_setup_rise < 0 && rast_setup_ready === 1'b1)
        monitor_setup_rise = monitor_clk_edge - 1 - monitor_rise_edge;
      if (monitor_cov_rise < 0 && rast_cov_ready === 1'b1)
        monitor_cov_rise = monitor_clk_edge - 1 - monitor_rise_edge;
      if (monitor_setup_rise >= 0 && monitor_cov_rise >= 0) begin
        $display("PROBE reset: test %s, rast_setup_ready loaded with 1 by edge %0d after rst_n rose, rast_cov_ready by edge %0d, rst_reg_n %b, test_mode %b at the rise",
                 test_name, monitor_setup_rise, monitor_cov_rise, rst_reg_n, monitor_rise_test_mode);
        monitor_rise_edge = -1;
      end
    end
    if (!rst_n)
      monitor_rise_edge = -1;

    // register port: the performing edge
    if (dut.u_reg_front.access === 1'b1 && monitor_request_edge >= 0 && monitor_perform_clk < 0) begin
      monitor_perform_clk = monitor_clk_edge;
      monitor_perform_reg = monitor_reg_edge;
    end

    // enable cleared: readies in the three cycles after the performing edge C
    if (monitor_off_edge >= 0 && monitor_clk_edge > monitor_off_edge && monitor_clk_edge <= monitor_off_edge + 3) begin
      string key;
      key = $sformatf("cycle from C+%0d: setup ready %b valid %b, coverage ready %b valid %b", monitor_clk_edge - monitor_off_edge - 1,
                      rast_setup_ready, rast_setup_valid, rast_cov_ready, rast_cov_valid);
      monitor_off_pattern[key]++;
    end
    if (dut.u_regfile.write_control === 1'b1 && dut.u_regfile.enable === 1'b1 && dut.u_regfile.access_wdata[0] === 1'b0) begin
      string key;
      key = $sformatf("cycle to C: setup ready %b valid %b, coverage ready %b valid %b", rast_setup_ready, rast_setup_valid,
                      rast_cov_ready, rast_cov_valid);
      monitor_off_pattern[key]++;
      monitor_off_edge = monitor_clk_edge;
      monitor_off_events++;
    end

    // depth port: other banks' pops and transfers while an eviction waits at its bank's head or behind it
    valid = dut.u_evict_arb.ev_valid;
    pop = dut.u_evict_arb.ev_pop;
    if (!rst_n || dut.rst_center) begin
      monitor_fifo_bank.delete();
      monitor_fifo_count.delete();
      for (int b = 0; b < BANKS; b++)
        monitor_head_active[b] = 0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (valid[b] && !monitor_head_active[b]) begin
          monitor_head_active[b] = 1;
          monitor_head_pops[b] = 0;
          monitor_head_transfers[b] = 0;
        end
      end
      if (depth_valid === 1'b1 && depth_ready === 1'b1) begin
        int bank;
        if (monitor_fifo_bank.size() == 0) begin
          fail("doc monitor: depth transfer with no popped word");
        end else begin
          bank = monitor_fifo_bank.pop_front();
          monitor_transfers_histogram[monitor_fifo_count[0]]++;
          if (monitor_fifo_count[0] > monitor_max_transfers)
            monitor_max_transfers = monitor_fifo_count[0];
          void'(monitor_fifo_count.pop_front());
          monitor_evictions++;
          for (int b = 0; b < BANKS; b++)
            if (monitor_head_active[b] && b != bank)
              monitor_head_transfers[b]++;
          foreach (monitor_fifo_bank[k])
            if (monitor_fifo_bank[k] != bank)
              monitor_fifo_count[k]++;
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        if (pop[b]) begin
          if (!valid[b])
            fail("doc monitor: pop of an empty bank head");
          monitor_pops_histogram[monitor_head_pops[b]]++;
          if (monitor_head_pops[b] > monitor_max_pops)
            monitor_max_pops = monitor_head_pops[b];
          monitor_fifo_bank.push_back(b);
          monitor_fifo_count.push_back(monitor_head_transfers[b]);
          monitor_head_active[b] = 0;
          for (int other = 0; other < BANKS; other++)
            if (other != b && monitor_head_active[other])
              monitor_head_pops[other]++;
        end
      end
    end
  end

  always @(posedge clk_reg) begin
    monitor_reg_edge++;
    if (reg_req === 1'b1 && !monitor_req_sampled && monitor_first_sample < 0)
      monitor_first_sample = monitor_reg_edge;
    monitor_req_sampled = (reg_req === 1'b1);
    if (!rst_n || !rst_reg_n || test_mode)
      monitor_disturbed = 1;
    if (dut.u_reg_front.word_enable === 1'b1 && reg_req === 1'b1 && monitor_word_edge < 0)
      monitor_word_edge = monitor_reg_edge;
    if (!dut.u_reg_front.request && !dut.u_reg_front.reg_ack && dut.u_reg_front.word_held && monitor_request_edge < 0) begin
      monitor_request_edge = monitor_reg_edge;
      monitor_request_clk = monitor_clk_edge;
    end
    if (dut.u_reg_front.request && dut.u_reg_front.acknowledge_seen) begin
      if (!monitor_disturbed && monitor_word_edge >= 0 && monitor_perform_clk >= 0) begin
        monitor_access_count++;
        monitor_to_request[monitor_request_edge - monitor_word_edge]++;
        monitor_to_perform[monitor_perform_clk - monitor_request_clk]++;
        monitor_to_ack[monitor_reg_edge - monitor_perform_reg]++;
        if (monitor_word_edge != monitor_first_sample)
          monitor_word_late++;
      end
      monitor_word_edge = -1;
      monitor_request_edge = -1;
      monitor_perform_clk = -1;
      monitor_first_sample = -1;
      monitor_disturbed = 0;
    end
  end

  final begin
    $display("PROBE register: test %s, %0d accesses without a reset, %0d of them with the word taken after the first edge that sampled reg_req",
             test_name, monitor_access_count, monitor_word_late);
    foreach (monitor_to_request[k])
      $display("PROBE register: request level raised %0d clk_reg edge(s) after the word edge in %0d accesses", k, monitor_to_request[k]);
    foreach (monitor_to_perform[k])
      $display("PROBE register: access performed at clk edge %0d after the request edge in %0d accesses", k, monitor_to_perform[k]);
    foreach (monitor_to_ack[k])
      $display("PROBE register: reg_ack raised at clk_reg edge %0d after the performing edge in %0d accesses", k, monitor_to_ack[k]);
    $display("PROBE enable-off: test %s, %0d writes of enable = 0 while enable was 1", test_name, monitor_off_events);
    foreach (monitor_off_pattern[k])
      $display("PROBE enable-off: %s in %0d", k, monitor_off_pattern[k]);
    $display("PROBE depth: test %s, %0d evictions; most pops of other banks while a head waited %0d, most transfers of other banks before its own %0d",
             test_name, monitor_evictions, monitor_max_pops, monitor_max_transfers);
    foreach (monitor_pops_histogram[k])
      $display("PROBE depth: %0d pops of other banks ahead in %0d evictions", k, monitor_pops_histogram[k]);
    foreach (monitor_transfers_histogram[k])
      $display("PROBE depth: %0d transfers of other banks ahead in %0d evictions", k, monitor_transfers_histogram[k]);
  end
