// Banked in-place radix-4 transform engine of the partition, 4 points a cycle.
// A group is the four words of two butterflies of both polarizations, one word in
// each bank. Each group is read in phase 0, fed to the butterfly one butterfly a
// cycle, and written back to the same rows in phase 2, fourteen cycles after its read.
// One forward and one inverse job share the read slots group by group, and a read
// waits while it needs a word that a group still in flight will write.
module svr_fft (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       phase,
  input  logic             fwd_start,
  input  logic [2:0]       fwd_slot,
  output logic             fwd_busy,
  output logic             fwd_done,
  input  logic             inv_start,
  input  logic [2:0]       inv_slot,
  output logic             inv_busy,
  output logic             inv_done,
  output logic [3:0]       bank_ce,
  output logic [3:0]       bank_we,
  output logic [3:0][7:0]  bank_addr,
  output logic [3:0][127:0] bank_wdata,
  input  logic [3:0][127:0] bank_rdata,
  output logic             clock_request
);

  // Phases of the bank schedule. The request registers hold a request during
  // the cycle before its access, so a read is decided in phase 2.
  localparam logic [1:0] DECIDE_PHASE = 2'd2;
  localparam logic [1:0] WRITE_REQUEST_PHASE = 2'd0;
  localparam logic [1:0] READ_DATA_PHASE = 2'd1;

  // Jobs, index 0 forward and 1 inverse
  logic [1:0]      start;
  logic [1:0][2:0] start_slot;
  logic [1:0]      job_active;
  logic [1:0]      job_issued;
  logic [1:0][2:0] job_slot;
  logic [1:0][1:0] job_stage;
  logic [1:0][4:0] job_position;

  assign start = {inv_start, fwd_start};
  assign start_slot = {inv_slot, fwd_slot};
  assign fwd_busy = job_active[0];
  assign inv_busy = job_active[1];

  // Next group of each job. The digit that a stage combines is the free field
  // (3 for d3 down to 0 for the pair d1[0], d0[1]), and the other five word
  // bits come from the group position in an order chosen so that a stage's
  // first groups need only words written early in the stage before.
  logic [1:0]           candidate_valid;
  logic [1:0]           candidate_last;
  logic [1:0][2:0]      candidate_slot;
  logic [1:0][6:0]      candidate_base;
  logic [1:0][6:0]      candidate_mask;
  logic [1:0][1:0]      candidate_rotation;
  logic [1:0]           candidate_pair;
  logic [1:0][7:0]      candidate_exponent0;
  logic [1:0][7:0]      candidate_exponent1;
  logic [1:0][3:0][7:0] candidate_address;

  for (genvar j = 0; j < 2; j++) begin : g_job
    logic [1:0]      field;
    logic [4:0]      position;
    logic [6:0]      base;
    logic [6:0]      mask;
    logic [7:0]      exponent0;
    logic [7:0]      exponent1;
    logic [3:0][6:0] leg_word;
    logic [3:0][1:0] leg_bank;
    logic [3:0][4:0] leg_row;
    logic [3:0][7:0] address;

    assign field = (j == 1) ? job_stage[j] : ~job_stage[j];
    assign position = job_position[j];

    always_comb begin
      case (field)
        2'd3: begin
          base = {2'b00, position[3:0], position[4]};
          mask = 7'b1100000;
          exponent0 = {base, 1'b0};
          exponent1 = {base, 1'b1};
        end
        2'd2: begin
          base = {position[3:2], 2'b00, position[1:0], position[4]};
          mask = 7'b0011000;
          exponent0 = {base[4:0], 3'b000};
          exponent1 = {base[4:0], 3'b100};
        end
        2'd1: begin
          base = {position[4], position[2:0], 2'b00, position[3]};
          mask = 7'b0000110;
          exponent0 = {base[2:0], 5'b00000};
          exponent1 = {base[2:0], 5'b10000};
        end
        default: begin
          base = {position, 2'b00};
          mask = 7'b0000011;
          exponent0 = 8'd0;
          exponent1 = 8'd0;
        end
      endcase
    end

    for (genvar m = 0; m < 4; m++) begin : g_leg
      localparam logic [1:0] LEG = m;

      always_comb begin
        case (field)
          2'd3: leg_word[m] = base | {LEG, 5'b00000};
          2'd2: leg_word[m] = base | {2'b00, LEG, 3'b000};
          2'd1: leg_word[m] = base | {4'b0000, LEG, 1'b0};
          default: leg_word[m] = base | {5'b00000, LEG};
        endcase
      end

      svr_fft_bank_map u_map (
        .point({leg_word[m], 1'b0}),
        .bank (leg_bank[m]),
        .row  (leg_row[m])
      );
    end

    always_comb begin
      address = '0;
      for (int m = 0; m < 4; m++) begin
        address[leg_bank[m]] = {job_slot[j], leg_row[m]};
      end
    end

    // Candidate registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        candidate_valid[j] <= 1'b0;
      end else begin
        candidate_valid[j] <= job_active[j] & ~job_issued[j];
      end
    end

    always_ff @(posedge clk) begin
      candidate_last[j] <= (job_stage[j] == 2'd3) && (position == 5'd31);
      candidate_slot[j] <= job_slot[j];
      candidate_base[j] <= base;
      candidate_mask[j] <= mask;
      candidate_rotation[j] <= leg_bank[0];
      candidate_pair[j] <= (field == 2'd0);
      candidate_exponent0[j] <= exponent0;
      candidate_exponent1[j] <= exponent1;
      candidate_address[j] <= address;
    end
  end

  // Groups in flight: entry 0 was read in the last phase 0, entry 3 is written
  // in the coming phase 2
  logic [3:0]           flight_valid;
  logic [3:0]           flight_inverse;
  logic [3:0]           flight_last;
  logic [2:0][2:0]      flight_slot;
  logic [2:0][6:0]      flight_base;
  logic [2:0][6:0]      flight_mask;
  logic [2:0][1:0]      flight_rotation;
  logic [2:0]           flight_pair;
  logic [7:0]           flight_exponent0;
  logic [7:0]           flight_exponent1;
  logic [3:0][3:0][7:0] flight_address;

  // Hazard check. A group read at the coming phase 0 sees every write of the
  // groups read sixteen or more cycles before it, so entry 3 cannot conflict.
  logic [1:0] hazard;
  logic [1:0] ready;
  logic       issue;
  logic       issue_inverse;
  logic       prefer_inverse;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      hazard[j] = 1'b0;
      for (int n = 0; n < 3; n++) begin
        if (flight_valid[n]
            && (flight_slot[n] == candidate_slot[j])
            && (((flight_base[n] ^ candidate_base[j]) & ~(flight_mask[n] | candidate_mask[j])) == 7'd0)) begin
          hazard[j] = 1'b1;
        end
      end
    end
  end

  assign ready = candidate_valid & ~hazard;
  assign issue_inverse = ready[1] && (!ready[0] || prefer_inverse);
  assign issue = (phase == DECIDE_PHASE) && (ready != 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_inverse <= 1'b0;
    end else if (issue) begin
      prefer_inverse <= !issue_inverse;
    end
  end

  // Flight pipeline, shifted at each decision
  logic chosen;

  assign chosen = issue_inverse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else if (phase == DECIDE_PHASE) begin
      flight_valid <= {flight_valid[2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    if (phase == DECIDE_PHASE) begin
      for (int n = 3; n > 0; n--) begin
        flight_inverse[n] <= flight_inverse[n - 1];
        flight_last[n] <= flight_last[n - 1];
        flight_address[n] <= flight_address[n - 1];
      end
      for (int n = 2; n > 0; n--) begin
        flight_slot[n] <= flight_slot[n - 1];
        flight_rotation[n] <= flight_rotation[n - 1];
        flight_pair[n] <= flight_pair[n - 1];
        flight_base[n] <= flight_base[n - 1];
        flight_mask[n] <= flight_mask[n - 1];
      end
      flight_inverse[0] <= chosen;
      flight_last[0] <= candidate_last[chosen];
      flight_slot[0] <= candidate_slot[chosen];
      flight_base[0] <= candidate_base[chosen];
      flight_mask[0] <= candidate_mask[chosen];
      flight_rotation[0] <= candidate_rotation[chosen];
      flight_pair[0] <= candidate_pair[chosen];
      flight_exponent0 <= candidate_exponent0[chosen];
      flight_exponent1 <= candidate_exponent1[chosen];
      flight_address[0] <= candidate_address[chosen];
    end
  end

  // Job progress
  logic [1:0] finish;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      finish[j] = (phase == READ_DATA_PHASE) && flight_valid[3] && flight_last[3] && (flight_inverse[3] == j[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= '0;
      job_issued <= '0;
    end else begin
      for (int j = 0; j < 2; j++) begin
        if (start[j] && !job_active[j]) begin
          job_active[j] <= 1'b1;
          job_issued[j] <= 1'b0;
        end else if (finish[j]) begin
          job_active[j] <= 1'b0;
        end else if (issue && (chosen == j[0]) && candidate_last[j]) begin
          job_issued[j] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (start[j] && !job_active[j]) begin
        job_slot[j] <= start_slot[j];
        job_stage[j] <= 2'd0;
        job_position[j] <= 5'd0;
      end else if (issue && (chosen == j[0])) begin
        job_position[j] <= job_position[j] + 5'd1;
        if (job_position[j] == 5'd31) begin
          job_stage[j] <= job_stage[j] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_done <= 1'b0;
      inv_done <= 1'b0;
    end else begin
      fwd_done <= finish[0];
      inv_done <= finish[1];
    end
  end

  assign clock_request = fwd_start | inv_start | (job_active != 2'b00) | fwd_done | inv_done;

  // Bank requests: reads decided in phase 2, writes of entry 2 in phase 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else if (phase == DECIDE_PHASE) begin
      bank_ce <= {4{issue}};
      bank_we <= 4'b0000;
    end else if (phase == WRITE_REQUEST_PHASE) begin
      bank_ce <= {4{flight_valid[3]}};
      bank_we <= {4{flight_valid[3]}};
    end else begin
      bank_ce <= 4'b0000;
      bank_we <= 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if ((phase == DECIDE_PHASE) && issue) begin
      bank_addr <= candidate_address[chosen];
    end else if ((phase == WRITE_REQUEST_PHASE) && flight_valid[3]) begin
      bank_addr <= flight_address[3];
    end
  end

  // Read permutation into butterfly order: operand[k][m] is leg m of butterfly
  // k, and k = {pair member, polarization}
  logic [3:0][3:0][31:0] operand_next;

  for (genvar k = 0; k < 4; k++) begin : g_feed
    for (genvar m = 0; m < 4; m++) begin : g_leg
      localparam logic [1:0] LEG = m;
      localparam logic [1:0] PLAIN_POSITION = k;
      localparam logic [1:0] PAIR_OFFSET = (k / 2) + 2 * (m / 2);
      localparam logic [1:0] PAIR_POSITION = 2 * (m % 2) + (k % 2);

      logic [1:0]   bank;
      logic [1:0]   position;
      logic [127:0] word;

      assign bank = flight_rotation[0] + (flight_pair[0] ? PAIR_OFFSET : LEG);
      assign position = flight_pair[0] ? PAIR_POSITION : PLAIN_POSITION;
      assign word = bank_rdata[bank];
      assign operand_next[k][m] = word[32 * position +: 32];
    end
  end

  logic [3:0][3:0][31:0] operand;
  logic                  feed_valid;
  logic                  feed_inverse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
    end else if (phase == READ_DATA_PHASE) begin
      feed_valid <= flight_valid[0];
    end
  end

  // The butterfly always takes entry 0, so no select sits in front of its
  // first adders. The group moves down one butterfly a cycle after the load.
  always_ff @(posedge clk) begin
    if ((phase == READ_DATA_PHASE) && flight_valid[0]) begin
      feed_inverse <= flight_inverse[0];
      operand <= operand_next;
    end else if (feed_valid) begin
      for (int k = 0; k < 3; k++) begin
        operand[k] <= operand[k + 1];
      end
    end
  end

  // Twiddles, ready two cycles after their operands
  logic       twiddle_valid;
  logic       twiddle_inverse;
  logic [7:0] twiddle_exponent0;
  logic [7:0] twiddle_exponent1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twiddle_valid <= 1'b0;
    end else if (phase == WRITE_REQUEST_PHASE) begin
      twiddle_valid <= flight_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if ((phase == WRITE_REQUEST_PHASE) && flight_valid[0]) begin
      twiddle_inverse <= flight_inverse[0];
      twiddle_exponent0 <= flight_exponent0;
      twiddle_exponent1 <= flight_exponent1;
    end
  end

  logic [1:0]       twiddle_step;
  logic [7:0]       exponent;
  logic             exponent_valid;
  logic             exponent_inverse;
  logic [2:0][7:0]  leg_exponent;
  logic [2:0][47:0] twiddle;

  assign twiddle_step = phase - 2'd1;
  assign exponent = twiddle_step[1] ? twiddle_exponent1 : twiddle_exponent0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exponent_valid <= 1'b0;
    end else begin
      exponent_valid <= twiddle_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (twiddle_valid) begin
      exponent_inverse <= twiddle_inverse;
      leg_exponent[0] <= exponent;
      leg_exponent[1] <= {exponent[6:0], 1'b0};
      leg_exponent[2] <= exponent + {exponent[6:0], 1'b0};
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_twiddle
    svr_fft_twiddle u_twiddle (
      .clk      (clk),
      .enable   (exponent_valid),
      .exponent (leg_exponent[i]),
      .conjugate(exponent_inverse),
      .twiddle  (twiddle[i])
    );
  end

  // Butterfly
  logic             result_valid;
  logic [3:0][31:0] result;

  svr_fft_butterfly u_butterfly (
    .clk          (clk),
    .rst_n        (rst_n),
    .operand_valid(feed_valid),
    .inverse      (feed_inverse),
    .operand      (operand[0]),
    .twiddle      (twiddle),
    .result_valid (result_valid),
    .result       (result)
  );

  // Write register through the inverse permutation
  logic       collect_valid;
  logic [1:0] collect_rotation;
  logic       collect_pair;
  logic [1:0] collect_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_valid <= 1'b0;
    end else if (phase == WRITE_REQUEST_PHASE) begin
      collect_valid <= flight_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    if ((phase == WRITE_REQUEST_PHASE) && flight_valid[2]) begin
      collect_rotation <= flight_rotation[2];
      collect_pair <= flight_pair[2];
    end
  end

  always_ff @(posedge clk) begin
    collect_step <= phase;
  end

  for (genvar b = 0; b < 4; b++) begin : g_collect
    localparam logic [1:0] BANK = b;

    logic [1:0] offset;

    assign offset = BANK - collect_rotation;

    for (genvar q = 0; q < 4; q++) begin : g_position
      localparam logic [1:0] POSITION = q;

      logic       load;
      logic [1:0] leg;

      assign load = collect_pair ? (collect_step == {offset[0], POSITION[0]}) : (collect_step == POSITION);
      assign leg = collect_pair ? {offset[1], POSITION[1]} : offset;

      always_ff @(posedge clk) begin
        if (collect_valid && result_valid && load) begin
          bank_wdata[b][32 * q +: 32] <= result[leg];
        end
      end
    end
  end

endmodule
