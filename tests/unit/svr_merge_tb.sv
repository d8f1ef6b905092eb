// Unit testbench of svr_merge: block order, out-of-turn storage, rounding and permits
module svr_merge_tb;

  localparam int MAX_BLOCKS = 512;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          gated_clk;
  logic          clock_request;
  logic          queue_valid = 1'b0;
  logic [1:0]    queue_lane = 2'd0;
  logic          queue_train = 1'b0;
  logic [3:0]    dout_valid = 4'd0;
  logic [511:0]  dout_data = '0;
  logic [3:0]    dout_last = 4'd0;
  logic [3:0]    dout_ready;
  logic          eq_valid;
  logic [9:0]    eq_x_re;
  logic [9:0]    eq_x_im;
  logic [9:0]    eq_y_re;
  logic [9:0]    eq_y_im;
  logic          result_valid;
  logic [63:0]   result_data;
  logic          merge_idle;
  logic          bist_active = 1'b0;
  logic [7:0]    bist_addr = 8'd0;
  logic          bist_op = 1'b0;
  logic          bist_pattern = 1'b0;
  logic          bist_fail;

  always #5 clk = ~clk;

  svr_clock_gate u_gate (
    .clk        (clk),
    .enable     (clock_request | ~rst_n | bist_active),
    .test_enable(1'b0),
    .gated_clk  (gated_clk)
  );

  svr_merge dut (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .clock_request(clock_request),
    .queue_valid  (queue_valid),
    .queue_lane   (queue_lane),
    .queue_train  (queue_train),
    .dout_valid   (dout_valid),
    .dout_data    (dout_data),
    .dout_last    (dout_last),
    .dout_ready   (dout_ready),
    .eq_valid     (eq_valid),
    .eq_x_re      (eq_x_re),
    .eq_x_im      (eq_x_im),
    .eq_y_re      (eq_y_re),
    .eq_y_im      (eq_y_im),
    .result_valid (result_valid),
    .result_data  (result_data),
    .merge_idle   (merge_idle),
    .bist_active  (bist_active),
    .bist_addr    (bist_addr),
    .bist_op      (bist_op),
    .bist_pattern (bist_pattern),
    .bist_fail    (bist_fail)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("FAIL at cycle %0d: %s", cycle, message);
    end
    errors++;
  endtask

  // Result samples: one 16-bit field of a block sample, with a share of values
  // at the rounding and saturation edges
  function automatic logic [15:0] field_value(input int block, input int sample, input int field);
    int hash;
    hash = (block * 7919 + sample * 104729 + field * 15485863) ^ (block << 11);
    hash = hash ^ (hash >>> 13);
    hash = hash * 1103515245 + 12345;
    case ((hash >>> 8) & 7)
      0: return 16'h7fff - 16'((hash >>> 12) & 31);
      1: return 16'h8000 + 16'((hash >>> 12) & 31);
      2: return 16'(((hash >>> 12) & 255) - 128);
      default: return 16'(hash >>> 12);
    endcase
  endfunction

  function automatic logic [63:0] sample_value(input int block, input int sample);
    return {field_value(block, sample, 3), field_value(block, sample, 2),
            field_value(block, sample, 1), field_value(block, sample, 0)};
  endfunction

  function automatic logic [9:0] expect10(input logic [15:0] value);
    int rounded;
    rounded = (int'($signed(value)) + 8) >>> 4;
    if (rounded > 511) begin
      rounded = 511;
    end
    if (rounded < -512) begin
      rounded = -512;
    end
    return 10'(rounded);
  endfunction

  // Dealt blocks
  int  block_lane [MAX_BLOCKS];
  logic block_train [MAX_BLOCKS];
  int  block_ready_cycle [MAX_BLOCKS];
  int  blocks_dealt = 0;

  // Partition models: send only while the registered dout_ready is high. The
  // pin delay differs by lane (three to five cycles from dout_ready to the
  // merge), and a partition sometimes pauses in the middle of a block.
  int  lane_blocks [4][$];
  int  lane_word [4];
  int  ready_percent = 100;
  int  pause_until [4];
  logic pause_enable = 1'b0;
  logic [3:0] ready_register = 4'd0;
  logic [3:0] valid_stage [3];
  logic [127:0] data_stage [3][4];
  logic [3:0] last_stage [3];
  int  words_after_fall [4];
  int  two_words_in_one_cycle = 0;

  always @(posedge clk) begin
    ready_register <= rst_n ? dout_ready : 4'd0;
    for (int p = 0; p < 4; p++) begin
      logic has_word;
      int block;
      int extra;
      has_word = 1'b0;
      block = 0;
      extra = p % 3;
      if (rst_n && lane_blocks[p].size() > 0) begin
        block = lane_blocks[p][0];
        if (pause_enable && cycle >= block_ready_cycle[block] && $urandom_range(999) < 4) begin
          pause_until[p] = cycle + 20 + $urandom_range(40);
        end
        has_word = cycle >= block_ready_cycle[block] && cycle >= pause_until[p]
                 && $urandom_range(99) < ready_percent;
      end
      valid_stage[0][p] <= ready_register[p] && has_word;
      if (ready_register[p] && has_word) begin
        int word;
        word = lane_word[p];
        data_stage[0][p] <= {sample_value(block, 2 * word + 1), sample_value(block, 2 * word)};
        last_stage[0][p] <= word == 63;
        if (word == 63) begin
          void'(lane_blocks[p].pop_front());
          lane_word[p] <= 0;
        end else begin
          lane_word[p] <= word + 1;
        end
      end
      for (int d = 1; d < 3; d++) begin
        valid_stage[d][p] <= rst_n && valid_stage[d-1][p];
        data_stage[d][p] <= data_stage[d-1][p];
        last_stage[d][p] <= last_stage[d-1][p];
      end
      dout_valid[p] <= rst_n && (extra == 0 ? ready_register[p] && has_word : valid_stage[extra - 1][p]);
      dout_data[128*p +: 128] <= extra == 0 ? {sample_value(block, 2 * lane_word[p] + 1), sample_value(block, 2 * lane_word[p])}
                                            : data_stage[extra - 1][p];
      dout_last[p] <= extra == 0 ? lane_word[p] == 63 : last_stage[extra - 1][p];
    end
  end

  // Permit checks at the merge pins
  always @(posedge clk) begin
    int arrivals;
    arrivals = 0;
    for (int p = 0; p < 4; p++) begin
      if (dout_valid[p]) begin
        arrivals++;
      end
      if (dout_ready[p]) begin
        words_after_fall[p] <= 0;
      end else if (dout_valid[p]) begin
        words_after_fall[p] <= words_after_fall[p] + 1;
        if (words_after_fall[p] + 1 > 8) begin
          fail($sformatf("lane %0d sent more than 8 words after dout_ready fell", p));
        end
      end
    end
    if (arrivals > 1) begin
      two_words_in_one_cycle++;
      fail("words of two partitions in one cycle");
    end
  end

  // Output checks
  int  out_block = 0;
  int  out_sample = 0;
  int  result_block = 0;
  int  result_sample = 0;
  int  stored_words = 0;

  function automatic int next_training(input int from);
    int b;
    b = from;
    while (b < blocks_dealt && !block_train[b]) begin
      b++;
    end
    return b;
  endfunction

  always @(posedge clk) begin
    if (rst_n && dut.ram_ce && dut.ram_we) begin
      stored_words++;
    end
    if (rst_n && eq_valid) begin
      logic [63:0] value;
      value = sample_value(out_block, out_sample);
      if (out_block >= blocks_dealt) begin
        fail("output without a dealt block");
      end
      if (eq_x_re != expect10(value[15:0]) || eq_x_im != expect10(value[31:16])
          || eq_y_re != expect10(value[47:32]) || eq_y_im != expect10(value[63:48])) begin
        fail($sformatf("block %0d sample %0d: got %h %h %h %h from %h", out_block, out_sample,
                       eq_x_re, eq_x_im, eq_y_re, eq_y_im, value));
      end
      if (out_sample == 127) begin
        out_sample <= 0;
        out_block <= out_block + 1;
      end else begin
        out_sample <= out_sample + 1;
      end
    end
    if (rst_n && result_valid) begin
      int b;
      b = next_training(result_block);
      if (b >= blocks_dealt || result_data != sample_value(b, result_sample)) begin
        fail($sformatf("training result %0d of block %0d wrong", result_sample, b));
      end
      if (!eq_valid) begin
        fail("training result without an output sample");
      end
      if (result_sample == 127) begin
        result_sample <= 0;
        result_block <= b + 1;
      end else begin
        result_sample <= result_sample + 1;
        result_block <= b;
      end
    end
  end

  // Dealer model
  task automatic deal(input int lane, input logic train, input int latency);
    @(negedge clk);
    queue_valid = 1'b1;
    queue_lane = 2'(lane);
    queue_train = train;
    block_lane[blocks_dealt] = lane;
    block_train[blocks_dealt] = train;
    block_ready_cycle[blocks_dealt] = cycle + latency;
    lane_blocks[lane].push_back(blocks_dealt);
    blocks_dealt++;
    @(negedge clk);
    queue_valid = 1'b0;
  endtask

  // Deal a run of blocks over a lane pattern; jitter lets blocks finish out of turn
  task automatic deal_run(input int count, input logic [3:0] lanes, input int interval, input int jitter);
    int lane;
    lane = 3;
    for (int n = 0; n < count; n++) begin
      do begin
        lane = (lane + 1) % 4;
      end while (!lanes[lane]);
      deal(lane, (blocks_dealt % 16) == 0, 900 + $urandom_range(jitter));
      repeat (interval - 2) @(posedge clk);
    end
  endtask

  task automatic drain(input string label);
    int start;
    start = cycle;
    while (out_block < blocks_dealt) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("%s: output stalled at block %0d of %0d", label, out_block, blocks_dealt));
        $display("holder %0d valid %0d gap %0d idle %0d stream_seq %0d out_seq %0d slots busy %b done %b seq %0d %0d buffer %0d playing %0d",
                 dut.holder, dut.holder_valid, dut.gap, dut.idle_count, dut.stream_seq, dut.out_seq, dut.slot_busy, dut.slot_done,
                 dut.slot_seq[0], dut.slot_seq[1], dut.buffer_count, dut.playing);
        for (int p = 0; p < 4; p++) begin
          $display("lane %0d count %0d head %0d mode %0d/%0d/%0d index %0d cand %0d turn %0d room %0d pending %0d model blocks %0d word %0d",
                   p, dut.lane_count[p], dut.head_seq[p], dut.mode_valid[p], dut.mode_stream[p], dut.mode_slot[p], dut.word_index[p],
                   dut.candidate[p], dut.in_turn[p], dut.block_room[p], dut.pending[p], lane_blocks[p].size(), lane_word[p]);
        end
        return;
      end
    end
    repeat (20) @(posedge clk);
    $display("%s: %0d blocks out, %0d words stored so far, %0d cycles with two arrivals",
             label, out_block, stored_words / 2, two_words_in_one_cycle);
  endtask

  task automatic reset_models();
    for (int p = 0; p < 4; p++) begin
      lane_blocks[p].delete();
      lane_word[p] = 0;
      words_after_fall[p] = 0;
      pause_until[p] = 0;
    end
    blocks_dealt = 0;
    out_block = 0;
    out_sample = 0;
    result_block = 0;
    result_sample = 0;
  endtask

  initial begin
    int stored_before;
    int closed;
    int ce_cycles;
    reset_models();
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Four lanes, blocks finishing in turn, full-rate partitions
    deal_run(24, 4'b1111, 275, 0);
    drain("four lanes in turn");
    if (stored_words != 0) begin
      fail("blocks in turn went through the store");
    end

    // Four lanes with jitter: blocks arrive out of turn and partitions pause
    ready_percent = 60;
    pause_enable = 1'b1;
    stored_before = stored_words;
    deal_run(40, 4'b1111, 120, 1500);
    drain("four lanes out of turn");
    if (stored_words - stored_before < 128) begin
      fail("out-of-turn blocks were not stored");
    end

    // Lanes 1111 to 0011 in mid-traffic, then one lane
    deal_run(6, 4'b1111, 200, 800);
    deal_run(10, 4'b0011, 200, 800);
    deal_run(12, 4'b0100, 150, 600);
    drain("lane change and one lane");

    // Idle with the unit gate closed
    repeat (10) @(posedge clk);
    closed = 0;
    ce_cycles = 0;
    for (int c = 0; c < 100; c++) begin
      @(posedge clk);
      if (!clock_request) begin
        closed++;
      end
      if (dut.ram_ce) begin
        ce_cycles++;
      end
    end
    if (closed < 100 || !merge_idle || ce_cycles != 0) begin
      fail($sformatf("merge not idle: %0d closed cycles, %0d enable cycles", closed, ce_cycles));
    end

    // Input stopped: the last two blocks never get their new half, yet the
    // merge must report idle once the others are out
    deal_run(6, 4'b1111, 150, 300);
    deal(2, 1'b0, 1 << 30);
    deal(3, 1'b0, 1 << 30);
    begin
      int start;
      start = cycle;
      while (out_block < blocks_dealt - 2 && cycle - start < 20000) begin
        @(posedge clk);
      end
      repeat (20) @(posedge clk);
      if (out_block != blocks_dealt - 2 || !merge_idle) begin
        fail($sformatf("merge not idle with two unfinished blocks (%0d of %0d out)", out_block, blocks_dealt));
      end
    end

    // Core reset in mid-traffic, then traffic from block 0 again
    ready_percent = 80;
    deal_run(8, 4'b1111, 150, 1200);
    repeat (1200) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    reset_models();
    @(negedge clk);
    rst_n = 1'b1;
    deal_run(20, 4'b1011, 160, 1200);
    drain("after a reset");

    // Merge store reachable from the BIST ports
    @(negedge clk);
    bist_active = 1'b1;
    bist_op = 1'b1;
    bist_pattern = 1'b1;
    for (int a = 0; a < 256; a++) begin
      bist_addr = 8'(a);
      @(negedge clk);
    end
    bist_op = 1'b0;
    for (int a = 0; a < 256; a++) begin
      bist_addr = 8'(a);
      @(negedge clk);
    end
    repeat (3) @(negedge clk);
    if (bist_fail) begin
      fail("BIST read of ones failed");
    end
    bist_pattern = 1'b0;
    @(negedge clk);
    repeat (3) @(negedge clk);
    if (!bist_fail) begin
      fail("BIST did not see ones read against a zero background");
    end
    bist_active = 1'b0;

    if (errors == 0) begin
      $display("PASS svr_merge: %0d blocks in order after the last reset", out_block);
    end else begin
      $display("FAIL svr_merge: %0d errors", errors);
    end
    $finish;
  end

endmodule
