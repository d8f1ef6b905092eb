// Unit testbench of svr_dealer: dealing rules, lane changes, handshakes and wake timing
module svr_dealer_tb;

  localparam int SEGMENTS = 400;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          gated_clk;
  logic          clock_request;
  logic          sample_valid = 1'b0;
  logic [63:0]   sample_data = '0;
  logic          sample_ready;
  logic [3:0]    lane_enable = 4'b1111;
  logic [3:0]    lane_ready = 4'b1111;
  logic          train_enable = 1'b1;
  logic          update_busy = 1'b0;
  logic          input_hold = 1'b0;
  logic [3:0]    din_valid;
  logic [511:0]  din_data;
  logic [3:0]    din_old;
  logic [3:0]    din_new;
  logic [3:0]    din_train;
  logic [3:0]    din_last;
  logic [3:0]    ctl_enable;
  logic [3:0]    din_ready;
  logic          queue_valid;
  logic [1:0]    queue_lane;
  logic          queue_train;
  logic          train_sample_done;
  logic          dealer_idle;
  logic [3:0]    part_wake;

  always #5 clk = ~clk;

  svr_clock_gate u_gate (
    .clk        (clk),
    .enable     (clock_request | ~rst_n),
    .test_enable(1'b0),
    .gated_clk  (gated_clk)
  );

  svr_dealer dut (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .clock_request    (clock_request),
    .sample_valid     (sample_valid),
    .sample_data      (sample_data),
    .sample_ready     (sample_ready),
    .lane_enable      (lane_enable),
    .lane_ready       (lane_ready),
    .train_enable     (train_enable),
    .update_busy      (update_busy),
    .input_hold       (input_hold),
    .din_valid        (din_valid),
    .din_data         (din_data),
    .din_old          (din_old),
    .din_new          (din_new),
    .din_train        (din_train),
    .din_last         (din_last),
    .ctl_enable       (ctl_enable),
    .din_ready        (din_ready),
    .queue_valid      (queue_valid),
    .queue_lane       (queue_lane),
    .queue_train      (queue_train),
    .train_sample_done(train_sample_done),
    .dealer_idle      (dealer_idle),
    .part_wake        (part_wake)
  );

  int errors = 0;

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("FAIL at cycle %0d: %s", $time / 10, message);
    end
    errors++;
  endtask

  // Partition input buffers: 16 entries, ready while 8 or more are free
  int  buffer_count [4];
  int  drain_percent = 60;
  logic [3:0] ready_register = 4'd0;

  assign din_ready = ready_register;

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      int count;
      count = buffer_count[p];
      if (din_valid[p]) begin
        count++;
      end
      if (count > 0 && $urandom_range(99) < drain_percent) begin
        count--;
      end
      if (count > 16) begin
        fail($sformatf("lane %0d buffer overflow", p));
      end
      if (!rst_n) begin
        count = 0;
      end
      buffer_count[p] <= count;
      ready_register[p] <= rst_n && (16 - count >= 8);
    end
  end

  // Sample source: sample n carries n in its low half and ~n in its high half
  int  next_sample = 0;
  int  source_limit = 0;
  int  valid_percent = 100;

  always @(negedge clk) begin
    if (next_sample < source_limit && $urandom_range(99) < valid_percent) begin
      sample_valid <= 1'b1;
      sample_data <= {~32'(next_sample), 32'(next_sample)};
    end else begin
      sample_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && sample_valid && sample_ready) begin
      if (sample_data[31:0] != 32'(next_sample)) begin
        fail("source out of step");
      end
      next_sample <= next_sample + 1;
    end
  end

  // Expected dealing: the lane of each block, round robin over enabled and ready lanes
  int  block_lane [SEGMENTS];
  logic block_train [SEGMENTS];
  int  blocks_dealt = 0;
  int  expected_last = 3;
  logic [3:0] enable_history [3];
  int  old_words [SEGMENTS];
  int  new_words [SEGMENTS];
  int  training_done = 0;
  int  training_expected = 0;
  logic update_busy_seen = 1'b0;

  function automatic int expected_pick(input logic [3:0] lanes, input int last);
    for (int step = 1; step <= 4; step++) begin
      if (lanes[(last + step) % 4]) begin
        return (last + step) % 4;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    enable_history[2] <= enable_history[1];
    enable_history[1] <= enable_history[0];
    enable_history[0] <= lane_enable & lane_ready;
    update_busy_seen <= update_busy;
    if (rst_n && queue_valid) begin
      int pick_now;
      int pick_before;
      logic train_rule;
      pick_now = expected_pick(enable_history[1], expected_last);
      pick_before = expected_pick(enable_history[2], expected_last);
      if (32'(queue_lane) != pick_now && 32'(queue_lane) != pick_before) begin
        fail($sformatf("block %0d dealt to lane %0d, expected %0d", blocks_dealt, queue_lane, pick_now));
      end
      train_rule = train_enable && (blocks_dealt % 16 == 0) && !update_busy_seen;
      if (queue_train != train_rule) begin
        fail($sformatf("block %0d training mark %0d", blocks_dealt, queue_train));
      end
      if (queue_train) begin
        training_expected++;
      end
      block_lane[blocks_dealt] <= 32'(queue_lane);
      block_train[blocks_dealt] <= queue_train;
      expected_last <= 32'(queue_lane);
      blocks_dealt <= blocks_dealt + 1;
    end
  end

  // Word checks at the partition pins
  logic [3:0] din_seen [9];

  always @(posedge clk) begin
    for (int h = 8; h > 0; h--) begin
      din_seen[h] <= rst_n ? din_seen[h-1] : 4'd0;
    end
    din_seen[0] <= rst_n ? din_valid : 4'd0;

    for (int p = 0; p < 4; p++) begin
      // wake two cycles ahead and eight cycles after
      for (int h = 0; h < 8; h++) begin
        if (rst_n && din_seen[h][p] && !part_wake[p]) begin
          fail($sformatf("lane %0d wake fell %0d cycles after a word", p, h + 1));
        end
      end
      if (rst_n && din_valid[p]) begin
        int first;
        int segment;
        int word;
        logic [127:0] data;
        data = din_data[128*p +: 128];
        first = int'(data[31:0]);
        segment = first / 128;
        word = (first % 128) / 2;
        if (!part_wake[p] || !dut.wake_previous[p]) begin
          fail($sformatf("lane %0d word without two cycles of wake", p));
        end
        if (first % 2 != 0 || data[95:64] != 32'(first + 1) || data[63:32] != ~32'(first) || data[127:96] != ~32'(first + 1)) begin
          fail($sformatf("lane %0d bad word packing %h", p, data));
        end
        if (din_last[p] != (word == 63)) begin
          fail($sformatf("lane %0d din_last wrong at word %0d", p, word));
        end
        if (segment >= blocks_dealt || block_lane[segment] != p) begin
          if (din_old[p]) begin
            fail($sformatf("lane %0d old half of segment %0d does not belong to it", p, segment));
          end
        end else if (!din_old[p]) begin
          fail($sformatf("lane %0d missed the old flag of segment %0d", p, segment));
        end
        if (segment == 0 || block_lane[segment - 1] != p) begin
          if (din_new[p]) begin
            fail($sformatf("lane %0d new half of segment %0d does not belong to it", p, segment));
          end
        end else if (!din_new[p]) begin
          fail($sformatf("lane %0d missed the new flag of segment %0d", p, segment));
        end
        if (din_train[p] != (din_old[p] && block_train[segment])) begin
          fail($sformatf("lane %0d training flag wrong in segment %0d", p, segment));
        end
        if (din_old[p] && !ctl_enable[p]) begin
          fail($sformatf("lane %0d old-half word while disabled", p));
        end
        if (din_old[p]) begin
          if (old_words[segment] != word) begin
            fail($sformatf("segment %0d old word %0d out of order", segment, word));
          end
          old_words[segment]++;
        end
        if (din_new[p]) begin
          if (new_words[segment] != word) begin
            fail($sformatf("segment %0d new word %0d out of order", segment, word));
          end
          new_words[segment]++;
        end
      end
    end

    if (rst_n && train_sample_done) begin
      // the newest complete segment must be the new half of a training block
      int done_segment;
      done_segment = (next_sample - 1) / 128;
      if (done_segment < 1 || !block_train[done_segment - 1] || (next_sample % 128) > 8) begin
        fail($sformatf("train_sample_done after sample %0d", next_sample));
      end
      training_done++;
    end
  end

  task automatic clear_model();
    for (int s = 0; s < SEGMENTS; s++) begin
      old_words[s] = 0;
      new_words[s] = 0;
      block_lane[s] = -1;
    end
    blocks_dealt = 0;
    expected_last = 3;
    next_sample = 0;
  endtask

  task automatic wait_samples(input int count);
    int start;
    start = $time / 10;
    while (next_sample < count) begin
      @(posedge clk);
      if ($time / 10 - start > 20 * count + 2000) begin
        fail($sformatf("stalled at sample %0d", next_sample));
        $finish;
      end
    end
  endtask

  // Every segment that was dealt in full must have gone out as both halves
  task automatic check_segments(input int last_segment, input string label);
    for (int s = 0; s < last_segment; s++) begin
      if (old_words[s] != 64) begin
        fail($sformatf("%s: segment %0d has %0d old words", label, s, old_words[s]));
      end
      if (s > 0 && new_words[s] != 64) begin
        fail($sformatf("%s: segment %0d has %0d new words", label, s, new_words[s]));
      end
    end
  endtask

  initial begin
    int start;
    int closed;
    int change_block;
    clear_model();
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Four lanes at full rate, an update in flight at block 16
    drain_percent = 100;
    source_limit = 128 * 12;
    start = $time / 10;
    wait_samples(128 * 12);
    $display("four lanes: %0d samples in %0d cycles", 128 * 12, $time / 10 - start);
    @(negedge clk);
    update_busy = 1'b1;
    drain_percent = 55;
    valid_percent = 90;
    source_limit = 128 * 24;
    wait_samples(128 * 17 + 10);
    @(negedge clk);
    update_busy = 1'b0;

    // Lane change in mid-traffic: 1111 to 0011, 30 words into a segment held by lanes 2 and 3
    source_limit = 128 * 40;
    wait (blocks_dealt > 20 && block_lane[blocks_dealt - 1] == 3);
    change_block = blocks_dealt - 1;
    wait (next_sample == 128 * change_block + 61);
    @(negedge clk);
    lane_enable = 4'b0011;
    wait_samples(128 * (change_block + 1) + 4);
    if (ctl_enable[3] != 1'b1) begin
      fail("lane 3 disabled before its block has its new half");
    end
    wait_samples(128 * (change_block + 2) + 4);
    if (ctl_enable != 4'b0011) begin
      fail($sformatf("ctl_enable %b after the lane change", ctl_enable));
    end
    wait_samples(128 * (change_block + 4));
    check_segments(change_block + 3, "four lanes and the lane change");
    if (block_lane[change_block - 1] != 2 || block_lane[change_block + 1] != 0 || block_lane[change_block + 2] != 1) begin
      fail("lane change did not take effect at the next block");
    end

    // A lane enabled before its taps are ready is skipped
    @(negedge clk);
    lane_ready = 4'b1011;
    lane_enable = 4'b1111;
    source_limit = 128 * 32;
    wait_samples(128 * 28);
    @(negedge clk);
    lane_ready = 4'b1111;
    wait_samples(128 * 32);

    // One lane: both flags on every word
    @(negedge clk);
    lane_enable = 4'b0100;
    source_limit = 128 * 44;
    wait_samples(128 * 44);
    check_segments(43, "one lane");

    // Input hold, then idle with the unit gate closed
    @(negedge clk);
    lane_enable = 4'b1111;
    source_limit = 128 * 60;
    wait_samples(128 * 46 + 40);
    @(negedge clk);
    input_hold = 1'b1;
    repeat (3) @(posedge clk);
    start = next_sample;
    repeat (40) @(posedge clk);
    if (next_sample != start || !dealer_idle) begin
      fail("samples taken or words pending under input_hold");
    end
    source_limit = next_sample;
    @(negedge clk);
    input_hold = 1'b0;
    repeat (30) @(posedge clk);
    closed = 0;
    for (int c = 0; c < 50; c++) begin
      @(posedge clk);
      if (!clock_request) begin
        closed++;
      end
    end
    if (closed < 40 || part_wake != 4'd0) begin
      fail($sformatf("dealer not idle: %0d closed cycles, wake %b", closed, part_wake));
    end
    source_limit = 128 * 60;
    wait_samples(128 * 60);

    // Core reset in mid-traffic; dealing starts at block 0 again
    check_segments(59, "before the reset");
    if (training_done != training_expected - 1 && training_done != training_expected) begin
      fail($sformatf("%0d training sample pulses for %0d training blocks", training_done, training_expected));
    end
    source_limit = 128 * 62 + 70;
    wait_samples(128 * 61 + 30);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    clear_model();
    training_done = 0;
    training_expected = 0;
    lane_enable = 4'b0110;
    rst_n = 1'b1;
    source_limit = 128 * 20;
    wait_samples(128 * 20);
    check_segments(19, "after the reset");
    if (block_lane[0] != 1 || block_lane[1] != 2 || block_lane[2] != 1) begin
      fail("dealing did not restart at the lowest enabled lane");
    end

    if (errors == 0) begin
      $display("PASS svr_dealer: %0d blocks dealt after the last reset, %0d training blocks", blocks_dealt, training_expected);
    end else begin
      $display("FAIL svr_dealer: %0d errors", errors);
    end
    $finish;
  end

endmodule
