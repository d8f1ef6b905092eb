// Puts the partitions' result words back into sample order and rounds them to
// the 10-bit output. Words of the block in turn pass through a shared 16-word
// buffer straight to the output, and a block that arrives out of turn is
// written into one of two 128-sample slots of the merge store and played out
// when its turn comes. Only one partition at a time gets dout_ready, which
// keeps the buffer to one write a cycle and stops a partition exactly at the
// end of a block.
module svr_merge (
  input  logic           clk,
  input  logic           rst_n,
  output logic           clock_request,

  input  logic           queue_valid,
  input  logic [1:0]     queue_lane,
  input  logic           queue_train,

  input  logic [3:0]     dout_valid,
  input  logic [511:0]   dout_data,
  input  logic [3:0]     dout_last,
  output logic [3:0]     dout_ready,

  output logic           eq_valid,
  output logic [9:0]     eq_x_re,
  output logic [9:0]     eq_x_im,
  output logic [9:0]     eq_y_re,
  output logic [9:0]     eq_y_im,

  output logic           result_valid,
  output logic [63:0]    result_data,
  output logic           merge_idle,

  input  logic           bist_active,
  input  logic [7:0]     bist_addr,
  input  logic           bist_op,
  input  logic           bist_pattern,
  output logic           bist_fail
);

  // A word reaches the pin registers three cycles after a cycle with
  // dout_ready high. Permits are counted over eight cycles and a new holder
  // waits six, so words of two partitions never arrive in the same cycle.
  localparam int WINDOW = 8;
  localparam logic [2:0] GAP = 3'd6;
  localparam logic [4:0] IDLE_LIMIT = 5'd16;

  function automatic logic [9:0] round10(input logic [15:0] value);
    logic signed [12:0] rounded;
    rounded = 13'((17'($signed(value)) + 17'sd8) >>> 4);
    if (rounded > 13'sd511) begin
      return 10'h1ff;
    end else if (rounded < -13'sd512) begin
      return 10'h200;
    end else begin
      return rounded[9:0];
    end
  endfunction

  // Partition pin registers
  logic [3:0]        word_valid;
  logic [127:0]      word_data [4];
  logic [3:0]        word_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 4'd0;
    end else begin
      word_valid <= dout_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (dout_valid[p]) begin
        word_data[p] <= dout_data[128*p +: 128];
        word_last[p] <= dout_last[p];
      end
    end
  end

  // Blocks dealt to each lane, in order
  // Each lane queue shifts toward entry 0 once a block, so its head is a register.
  logic [5:0]        dealt_seq;
  logic [6:0]        lane_entry [4][16];
  logic [4:0]        lane_count [4];
  logic [3:0]        has_block;
  logic [5:0]        head_seq [4];
  logic [3:0]        head_train;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      has_block[p] = lane_count[p] != 5'd0;
      head_seq[p] = lane_entry[p][0][5:0];
      head_train[p] = lane_entry[p][0][6];
    end
  end

  // Store slots and block order
  logic [1:0]        slot_busy;
  logic [5:0]        slot_seq [2];
  logic [1:0]        slot_train;
  logic [1:0]        slot_done;
  logic [5:0]        stream_seq;
  logic [5:0]        out_seq;
  logic [1:0]        out_in_slot;
  logic [1:0]        play_ready;
  logic [1:0]        skip_ready;
  logic              free_slot_found;
  logic              free_slot;
  logic [3:0]        in_turn;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      out_in_slot[s] = slot_busy[s] & (slot_seq[s] == out_seq);
      play_ready[s] = out_in_slot[s] & slot_done[s];
      skip_ready[s] = slot_busy[s] & slot_done[s] & (slot_seq[s] == stream_seq);
    end
    for (int p = 0; p < 4; p++) begin
      in_turn[p] = has_block[p] & (head_seq[p] == stream_seq);
    end
  end

  assign free_slot_found = slot_busy != 2'b11;
  assign free_slot = slot_busy[0];

  // Arrivals
  logic              arrive;
  logic [1:0]        arrive_lane;
  logic [3:0]        mode_valid;
  logic [3:0]        mode_stream;
  logic [3:0]        mode_slot;
  logic [5:0]        word_index [4];
  logic              block_end;
  logic [3:0]        lane_end;

  always_comb begin
    arrive_lane = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (word_valid[p]) begin
        arrive_lane = 2'(p);
      end
    end
  end

  // The first word of a block fixes its path: the stream when the block is in
  // turn, else a free slot. A permit for a block out of turn is only given
  // while a slot is free, and no other partition sends before that first word.
  // The first word comes at least three cycles after its permit, so the block
  // state it looks at can be a cycle old.
  logic [3:0]        seen_block;
  logic [3:0]        seen_in_turn;
  logic              seen_slot_found;
  logic              seen_slot;
  logic              arrive_stream;
  logic              arrive_slot;
  logic              slot_claim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_block <= 4'd0;
      seen_in_turn <= 4'd0;
      seen_slot_found <= 1'b0;
      seen_slot <= 1'b0;
    end else begin
      seen_block <= has_block;
      seen_in_turn <= in_turn;
      seen_slot_found <= free_slot_found;
      seen_slot <= free_slot;
    end
  end

  assign arrive_stream = mode_valid[arrive_lane] ? mode_stream[arrive_lane] : seen_in_turn[arrive_lane];
  assign arrive_slot = mode_valid[arrive_lane] ? mode_slot[arrive_lane] : seen_slot;
  assign arrive = word_valid[arrive_lane] & seen_block[arrive_lane]
                & (mode_valid[arrive_lane] | seen_in_turn[arrive_lane] | seen_slot_found);
  assign block_end = arrive & word_last[arrive_lane];

  logic [3:0]        lane_push;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      lane_end[p] = block_end & (arrive_lane == 2'(p));
      lane_push[p] = queue_valid & (queue_lane == 2'(p));
    end
  end

  // A finished block leaves its lane queue one cycle later, which keeps the
  // queue registers off the arrival path. The next block of that lane cannot
  // arrive sooner, because its first permit follows the last word.
  logic [3:0]        lane_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dealt_seq <= 6'd0;
      lane_pop <= 4'd0;
      for (int p = 0; p < 4; p++) begin
        lane_count[p] <= 5'd0;
        word_index[p] <= 6'd0;
      end
    end else begin
      if (queue_valid) begin
        dealt_seq <= dealt_seq + 6'd1;
      end
      lane_pop <= lane_end;
      for (int p = 0; p < 4; p++) begin
        lane_count[p] <= lane_count[p] + {4'd0, lane_push[p]} - {4'd0, lane_pop[p]};
        if (lane_end[p]) begin
          word_index[p] <= 6'd0;
        end else if (arrive && arrive_lane == 2'(p)) begin
          word_index[p] <= word_index[p] + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 16; i++) begin
        if (lane_push[p] && 5'(i) == lane_count[p] - {4'd0, lane_pop[p]}) begin
          lane_entry[p][i] <= {queue_train, dealt_seq};
        end else if (lane_pop[p] && i < 15) begin
          lane_entry[p][i] <= lane_entry[p][(i + 1) % 16];
        end
      end
    end
  end

  // Merge buffer
  logic [127:0]      buffer_data [16];
  logic [9:0]        buffer_tag [16];
  logic [3:0]        buffer_write;
  logic [3:0]        buffer_read;
  logic [4:0]        buffer_count;
  logic              head_half;
  logic              head_valid;
  logic [127:0]      head_data;
  logic              head_stream;
  logic              head_slot;
  logic [5:0]        head_index;
  logic              head_last;
  logic              head_word_train;
  logic [63:0]       head_sample;
  logic              pop;

  assign head_valid = buffer_count != 5'd0;
  assign head_data = buffer_data[buffer_read];
  assign {head_stream, head_slot, head_index, head_last, head_word_train} = buffer_tag[buffer_read];
  assign head_sample = head_half ? head_data[127:64] : head_data[63:0];

  // Any word at the pins is written at the tail, and the tail only moves on
  // for a word that belongs to a dealt block, so the write enable stays short.
  always_ff @(posedge clk) begin
    if (word_valid != 4'd0) begin
      buffer_data[buffer_write] <= word_data[arrive_lane];
      buffer_tag[buffer_write] <= {arrive_stream, arrive_slot, word_index[arrive_lane], word_last[arrive_lane],
                                   head_train[arrive_lane]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= 4'd0;
      buffer_read <= 4'd0;
      buffer_count <= 5'd0;
    end else begin
      buffer_write <= buffer_write + {3'd0, arrive};
      buffer_read <= buffer_read + {3'd0, pop};
      buffer_count <= buffer_count + {4'd0, arrive} - {4'd0, pop};
    end
  end

  // Output schedule
  // A stored block plays out once it is complete. Otherwise the buffer head
  // either streams to the output (the block in turn) or is written to its
  // slot, two samples a word either way.
  logic              playing;
  logic              play_slot;
  logic [6:0]        play_index;
  logic              play_train;
  logic              start_play;
  logic              read_issue;
  logic              read_access;
  logic              read_return;
  logic              read_held;
  logic [2:0]        read_train;
  logic              stream_go;
  logic              write_go;

  assign start_play = ~playing & (play_ready != 2'd0);
  assign read_issue = playing;
  assign stream_go = ~playing & ~start_play & ~read_access & ~read_return & ~read_held
                   & head_valid & head_stream & (out_in_slot == 2'd0);
  assign write_go = ~playing & head_valid & ~head_stream;
  assign pop = (stream_go | write_go) & head_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_half <= 1'b0;
      playing <= 1'b0;
      play_slot <= 1'b0;
      play_index <= 7'd0;
      play_train <= 1'b0;
      out_seq <= 6'd0;
    end else begin
      if (stream_go | write_go) begin
        head_half <= ~head_half;
      end
      if (start_play) begin
        playing <= 1'b1;
        play_slot <= ~play_ready[0];
        play_train <= play_ready[0] ? slot_train[0] : slot_train[1];
        play_index <= 7'd0;
      end
      if (read_issue) begin
        play_index <= play_index + 7'd1;
        if (play_index == 7'd127) begin
          playing <= 1'b0;
          out_seq <= out_seq + 6'd1;
        end
      end
      if (pop && head_stream && head_last) begin
        out_seq <= out_seq + 6'd1;
      end
    end
  end

  // Merge store port
  logic              ram_ce;
  logic              ram_we;
  logic [7:0]        ram_addr;
  logic [63:0]       ram_wdata;
  logic [63:0]       ram_rdata;
  logic [63:0]       read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      read_access <= 1'b0;
      read_return <= 1'b0;
      read_held <= 1'b0;
      read_train <= 3'd0;
    end else begin
      ram_ce <= read_issue | write_go;
      ram_we <= write_go;
      read_access <= read_issue;
      read_return <= read_access;
      read_held <= read_return;
      read_train <= {read_train[1:0], play_train};
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      ram_addr <= {play_slot, play_index};
    end else if (write_go) begin
      ram_addr <= {head_slot, head_index, head_half};
    end
    if (head_valid && !playing) begin
      ram_wdata <= head_sample;
    end
    if (read_return) begin
      read_data <= ram_rdata;
    end
  end

  svr_sram_256x64 u_merge_ram (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (ram_ce),
    .we          (ram_we),
    .addr        (ram_addr),
    .wdata       (ram_wdata),
    .rdata       (ram_rdata),
    .bist_active (bist_active),
    .bist_addr   (bist_addr),
    .bist_op     (bist_op),
    .bist_pattern(bist_pattern),
    .bist_fail   (bist_fail)
  );

  // Permits
  logic              turn_found;
  logic [1:0]        turn_lane;
  logic [3:0]        candidate;
  logic [WINDOW-1:0] history [4];
  logic [3:0]        pending [4];
  logic [5:0]        pending_total;
  logic [3:0]        block_room;
  logic              buffer_room;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      candidate[p] = has_block[p] & (mode_valid[p] | in_turn[p] | free_slot_found);
      block_room[p] = (7'd64 - {1'b0, word_index[p]}) > {3'd0, pending[p]};
    end
  end

  always_comb begin
    turn_found = 1'b0;
    turn_lane = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (in_turn[p]) begin
        turn_found = 1'b1;
        turn_lane = 2'(p);
      end
    end
  end

  // Open permits, counted as they are given and as they leave the window.
  // Only one lane gets a permit in a cycle, so one expires at most.
  logic              permit_expiry;

  always_comb begin
    permit_expiry = 1'b0;
    for (int p = 0; p < 4; p++) begin
      permit_expiry = permit_expiry | history[p][WINDOW-1];
    end
  end

  // The buffer keeps room for eight words beyond every permit still open.
  assign buffer_room = ({1'b0, buffer_count} + pending_total) <= 6'd7;

  // Holder of the permits
  logic              holder_valid;
  logic [1:0]        holder;
  logic [2:0]        gap;
  logic [4:0]        idle_count;
  logic              holder_idle;
  logic [3:0]        others;
  logic              want_switch;
  logic              choice_found;
  logic [1:0]        choice;
  logic [5:0]        best_distance;
  logic [3:0]        permit;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      others[p] = candidate[p] & ~(holder_valid & (holder == 2'(p)));
    end
  end

  assign holder_idle = idle_count >= IDLE_LIMIT;
  assign want_switch = ~holder_valid
                     | ~candidate[holder]
                     | (holder_idle & (others != 4'd0))
                     | (lane_pop[holder] & turn_found & (turn_lane != holder));

  // Next holder: the lane of the block in turn, else the nearest block
  always_comb begin
    choice_found = 1'b0;
    choice = 2'd0;
    best_distance = 6'd63;
    if (turn_found && others[turn_lane]) begin
      choice_found = 1'b1;
      choice = turn_lane;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (others[p] && (!choice_found || 6'(head_seq[p] - stream_seq) < best_distance)) begin
          choice_found = 1'b1;
          choice = 2'(p);
          best_distance = 6'(head_seq[p] - stream_seq);
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      permit[p] = holder_valid & (holder == 2'(p)) & ~want_switch & (gap == 3'd0)
                & block_room[p] & buffer_room & ~lane_end[p] & ~lane_pop[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holder_valid <= 1'b0;
      holder <= 2'd0;
      gap <= 3'd0;
      idle_count <= 5'd0;
      dout_ready <= 4'd0;
      pending_total <= 6'd0;
      for (int p = 0; p < 4; p++) begin
        history[p] <= '0;
        pending[p] <= 4'd0;
      end
    end else begin
      if (want_switch && choice_found) begin
        holder_valid <= 1'b1;
        holder <= choice;
        gap <= GAP;
        idle_count <= 5'd0;
      end else begin
        if (want_switch && !candidate[holder]) begin
          holder_valid <= 1'b0;
        end
        if (gap != 3'd0) begin
          gap <= gap - 3'd1;
        end
        if (word_valid[holder]) begin
          idle_count <= 5'd0;
        end else if (permit[holder] && !holder_idle) begin
          idle_count <= idle_count + 5'd1;
        end
      end
      dout_ready <= permit;
      for (int p = 0; p < 4; p++) begin
        history[p] <= {history[p][WINDOW-2:0], permit[p]};
        pending[p] <= pending[p] + {3'd0, permit[p]} - {3'd0, history[p][WINDOW-1]};
      end
      pending_total <= pending_total + {5'd0, permit != 4'd0} - {5'd0, permit_expiry};
    end
  end

  // Block paths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_valid <= 4'd0;
      mode_stream <= 4'd0;
      mode_slot <= 4'd0;
      slot_busy <= 2'd0;
      slot_done <= 2'd0;
      stream_seq <= 6'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (lane_end[p]) begin
          mode_valid[p] <= 1'b0;
        end else if (arrive && arrive_lane == 2'(p) && !mode_valid[p]) begin
          mode_valid[p] <= 1'b1;
          mode_stream[p] <= arrive_stream;
          mode_slot[p] <= arrive_slot;
        end
      end

      for (int s = 0; s < 2; s++) begin
        if (slot_claim && seen_slot == 1'(s)) begin
          slot_busy[s] <= 1'b1;
          slot_done[s] <= 1'b0;
        end else if (read_issue && play_slot == 1'(s) && play_index == 7'd127) begin
          slot_busy[s] <= 1'b0;
        end
        if (pop && !head_stream && head_slot == 1'(s) && head_last) begin
          slot_done[s] <= 1'b1;
        end
      end

      if (block_end && mode_stream[arrive_lane]) begin
        stream_seq <= stream_seq + 6'd1;
      end else if (skip_ready != 2'd0) begin
        stream_seq <= stream_seq + 6'd1;
      end
    end
  end

  assign slot_claim = arrive & ~mode_valid[arrive_lane] & ~arrive_stream;

  always_ff @(posedge clk) begin
    if (slot_claim) begin
      slot_seq[seen_slot] <= head_seq[arrive_lane];
      slot_train[seen_slot] <= head_train[arrive_lane];
    end
  end

  // Sample stage and output pins
  logic              sample_valid;
  logic [63:0]       sample;
  logic              sample_train;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_train <= 1'b0;
      eq_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      sample_valid <= read_held | stream_go;
      sample_train <= read_held ? read_train[2] : head_word_train;
      eq_valid <= sample_valid;
      result_valid <= sample_valid & sample_train;
    end
  end

  always_ff @(posedge clk) begin
    if (read_held) begin
      sample <= read_data;
    end else if (stream_go) begin
      sample <= head_sample;
    end
    if (sample_valid) begin
      eq_x_re <= round10(sample[15:0]);
      eq_x_im <= round10(sample[31:16]);
      eq_y_re <= round10(sample[47:32]);
      eq_y_im <= round10(sample[63:48]);
    end
    if (sample_valid && sample_train) begin
      result_data <= sample;
    end
  end

  // Idle and unit clock request
  // The blocks whose new half never came in stay in the lane queues when the
  // input stops, so idle only looks at words held here. The unit clock runs
  // while any dealt block is still due.
  logic              holding;

  assign holding = (slot_busy != 2'd0) | head_valid | playing | read_access | read_return | read_held
                 | sample_valid | eq_valid | (word_valid != 4'd0);
  assign merge_idle = ~holding;
  assign clock_request = holding | (has_block != 4'd0) | (pending_total != 6'd0) | queue_valid;

endmodule
