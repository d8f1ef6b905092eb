// Packs pairs of front-end samples into 128-bit words and deals segments of
// 64 words to the partitions. Every segment goes out once, in the same cycles,
// as the new half of the block held by the previous lane and as the old half
// of the block that starts in the lane picked for it, so no overlap buffer is
// needed. Lanes are picked round robin over the enabled lanes whose taps are
// ready, only when a block starts, and each dealt block is reported to the
// merge in dealing order. The training unit gets each training block's lane
// with its last sample.
module svr_dealer (
  input  logic           clk,
  input  logic           rst_n,
  output logic           clock_request,

  input  logic           sample_valid,
  input  logic [63:0]    sample_data,
  output logic           sample_ready,

  input  logic [3:0]     lane_enable,
  input  logic [3:0]     lane_ready,
  input  logic           train_enable,
  input  logic           update_busy,
  input  logic           input_hold,

  output logic [3:0]     din_valid,
  output logic [511:0]   din_data,
  output logic [3:0]     din_old,
  output logic [3:0]     din_new,
  output logic [3:0]     din_train,
  output logic [3:0]     din_last,
  output logic [3:0]     ctl_enable,
  input  logic [3:0]     din_ready,

  output logic           queue_valid,
  output logic [1:0]     queue_lane,
  output logic           queue_train,

  output logic           train_sample_done,
  output logic [1:0]     train_lane,
  output logic           dealer_idle,
  output logic [3:0]     part_wake
);

  // Partition ready registers
  logic [3:0]        ready_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 4'd0;
    end else begin
      ready_seen <= din_ready;
    end
  end

  // Segment state
  logic              second_half;
  logic [63:0]       first_sample;
  logic [5:0]        word_index;
  logic [3:0]        block_number;
  logic              old_valid;
  logic [1:0]        old_lane;
  logic              old_train;
  logic              new_valid;
  logic [1:0]        new_lane;
  logic              new_train;

  // Next lane, round robin after the lane of the latest block
  logic [3:0]        candidate;
  logic              pick_found;
  logic [1:0]        pick_lane;
  logic              next_valid;
  logic [1:0]        next_lane;
  logic [1:0]        last_lane;

  assign candidate = lane_enable & lane_ready;

  always_comb begin
    pick_found = 1'b0;
    pick_lane = 2'd0;
    for (int step = 1; step <= 4; step++) begin
      if (!pick_found && candidate[2'(last_lane + 2'(step))]) begin
        pick_found = 1'b1;
        pick_lane = 2'(last_lane + 2'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_lane <= 2'd0;
    end else begin
      next_valid <= pick_found;
      next_lane <= pick_lane;
    end
  end

  // Wake and handshake conditions
  logic [3:0]        target;
  logic [3:0]        awake;
  logic [3:0]        wake_previous;
  logic              old_ok;
  logic              new_ok;
  logic              take;
  logic              block_start;
  logic              word_send;
  logic              segment_end;
  logic              training_block;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      target[p] = (old_valid && old_lane == 2'(p))
                | (new_valid && new_lane == 2'(p))
                | (!old_valid && next_valid && next_lane == 2'(p));
    end
  end

  assign awake = part_wake & wake_previous;
  assign old_ok = ready_seen[old_lane] & awake[old_lane];
  assign new_ok = ~new_valid | (ready_seen[new_lane] & awake[new_lane]);

  // A word goes out only when both of its partitions can take it, so a busy
  // lane holds the second sample of the word back at the front.
  always_comb begin
    if (input_hold) begin
      sample_ready = 1'b0;
    end else if (second_half) begin
      sample_ready = old_ok & new_ok;
    end else begin
      sample_ready = old_valid | next_valid;
    end
  end

  assign take = sample_valid & sample_ready;
  assign block_start = take & ~second_half & ~old_valid;
  assign word_send = take & second_half;
  assign segment_end = word_send & (word_index == 6'd63);
  assign training_block = train_enable & ~update_busy & (block_number == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      word_index <= 6'd0;
      block_number <= 4'd0;
      old_valid <= 1'b0;
      old_lane <= 2'd0;
      old_train <= 1'b0;
      new_valid <= 1'b0;
      new_lane <= 2'd0;
      new_train <= 1'b0;
      last_lane <= 2'd3;
    end else begin
      if (take) begin
        second_half <= ~second_half;
      end
      if (block_start) begin
        old_valid <= 1'b1;
        old_lane <= next_lane;
        old_train <= training_block;
        last_lane <= next_lane;
        block_number <= block_number + 4'd1;
      end
      if (word_send) begin
        word_index <= word_index + 6'd1;
      end
      if (segment_end) begin
        old_valid <= 1'b0;
        new_valid <= 1'b1;
        new_lane <= old_lane;
        new_train <= old_train;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && !second_half) begin
      first_sample <= sample_data;
    end
  end

  // Partition words
  // The word registers of a target lane load in every second-half cycle, so
  // their enable comes from registers alone and the taken word is the last one
  // they load. Only din_valid depends on the handshake.
  logic [3:0]        word_target;
  logic [3:0]        send;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      word_target[p] = second_half & ((old_lane == 2'(p)) | (new_valid & (new_lane == 2'(p))));
      send[p] = word_target[p] & take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      din_valid <= 4'd0;
    end else begin
      din_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (word_target[p]) begin
        din_data[128*p +: 128] <= {sample_data, first_sample};
        din_old[p] <= old_lane == 2'(p);
        din_new[p] <= new_valid & (new_lane == 2'(p));
        din_train[p] <= (old_lane == 2'(p)) & old_train;
        din_last[p] <= word_index == 6'd63;
      end
    end
  end

  // Lane enables at the partitions
  // A lane that leaves the rotation stays enabled until the block it holds has
  // both halves, because a disabled partition drops old-half words.
  logic [3:0]        enable_next;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      enable_next[p] = lane_enable[p]
                     | (old_valid && old_lane == 2'(p))
                     | (new_valid && new_lane == 2'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_enable <= 4'd0;
    end else begin
      ctl_enable <= enable_next;
    end
  end

  // Block queue to the merge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
      train_sample_done <= 1'b0;
    end else begin
      queue_valid <= block_start;
      train_sample_done <= segment_end & new_valid & new_train;
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      queue_lane <= next_lane;
      queue_train <= training_block;
    end
    if (segment_end) begin
      train_lane <= new_lane;
    end
  end

  // Partition wake
  // A partition is woken while samples flow toward it and for eight cycles
  // after its last word. Words wait until its wake has been up for two cycles.
  logic              traffic;
  logic [3:0]        wake_request;
  logic [3:0]        wake_hold [4];

  assign traffic = sample_valid | (din_valid != 4'd0);
  assign wake_request = {4{traffic}} & (lane_enable | target);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_wake <= 4'd0;
      wake_previous <= 4'd0;
      for (int p = 0; p < 4; p++) begin
        wake_hold[p] <= 4'd0;
      end
    end else begin
      wake_previous <= part_wake;
      for (int p = 0; p < 4; p++) begin
        if (wake_request[p]) begin
          wake_hold[p] <= 4'd8;
        end else if (wake_hold[p] != 4'd0) begin
          wake_hold[p] <= wake_hold[p] - 4'd1;
        end
        part_wake[p] <= wake_request[p] | (wake_hold[p] != 4'd0);
      end
    end
  end

  // Idle and unit clock request
  assign dealer_idle = din_valid == 4'd0;
  assign clock_request = traffic
                       | (part_wake != 4'd0)
                       | (wake_previous != 4'd0)
                       | queue_valid
                       | train_sample_done
                       | (enable_next != ctl_enable)
                       | (pick_found != next_valid)
                       | (pick_lane != next_lane);

endmodule
