// Decision-directed block LMS of the cluster. The errors of a training block go into E0
// and its spectrum into E1, the error transform runs in E0, and the gradient then updates
// the master taps one bin every two cycles while the rounded taps are broadcast to the
// enabled partitions over the tap bus. The same bus carries register loads of taps and
// dispersion coefficients and the master-tap copy into a lane that is being enabled.
module svr_train #(
  parameter int FRONT_LATENCY = 0
) (
  input  logic          clk,
  input  logic          rst_n,

  // configuration
  input  logic          train_enable,
  input  logic [4:0]    step_shift,
  input  logic [15:0]   slicer_spacing,
  input  logic          slicer_qam16,
  input  logic [3:0]    lane_enable,

  // training block results
  input  logic          result_valid,
  input  logic [63:0]   result_data,
  input  logic          train_sample_done,
  input  logic [1:0]    train_lane,

  // register loads and master reads
  input  logic          load_valid,
  input  logic [7:0]    load_bin,
  input  logic [4:0]    load_mask,
  input  logic          load_all,
  input  logic [127:0]  load_data,
  output logic          load_done,
  input  logic          master_read_valid,
  input  logic [7:0]    master_read_bin,
  output logic          master_read_done,
  output logic [127:0]  master_read_data,

  // partitions
  output logic [3:0]    tap_req,
  output logic [3:0]    tap_valid,
  output logic [31:0]   tap_bin,
  output logic [19:0]   tap_mask,
  output logic [511:0]  tap_data,
  input  logic [3:0]    tap_grant,
  input  logic [3:0]    spec_valid,
  input  logic [255:0]  spec_data,

  // status
  output logic          update_busy,
  output logic          copy_busy,
  output logic [3:0]    lane_ready,
  output logic [15:0]   update_count,
  output logic [15:0]   train_latency,
  output logic [3:0]    tap_wake,
  output logic          train_idle,
  output logic          clock_request,

  // memory test
  input  logic          bist_active,
  input  logic [7:0]    bist_addr,
  input  logic          bist_op,
  input  logic          bist_pattern,
  output logic [2:0]    bist_fail
);

  localparam int WAKE_CYCLES = 4;

  function automatic logic [7:0] digit_reverse(input logic [7:0] index);
    digit_reverse = {index[1:0], index[3:2], index[5:4], index[7:6]};
  endfunction

  function automatic logic [11:0] round12(input logic [15:0] value);
    logic signed [16:0] sum;
    logic signed [12:0] shifted;
    sum = 17'($signed(value)) + 17'sd8;
    shifted = 13'(sum >>> 4);
    if (shifted > 13'sd2047) begin
      round12 = 12'h7ff;
    end else if (shifted < -13'sd2048) begin
      round12 = 12'h800;
    end else begin
      round12 = shifted[11:0];
    end
  endfunction

  function automatic logic [127:0] broadcast_word(input logic [127:0] master);
    broadcast_word = '0;
    for (int i = 0; i < 8; i++) begin
      broadcast_word[12*i +: 12] = round12(master[16*i +: 16]);
    end
  endfunction

  function automatic logic [15:0] update_tap(
    input logic [15:0] tap,
    input logic [33:0] step
  );
    logic signed [34:0] sum;
    sum = 35'($signed(tap)) + 35'($signed(step));
    if (sum > 35'sd32767) begin
      update_tap = 16'h7fff;
    end else if (sum < -35'sd32768) begin
      update_tap = 16'h8000;
    end else begin
      update_tap = sum[15:0];
    end
  endfunction

  // partition pins
  logic [3:0]   grant_q;
  logic [3:0]   spec_valid_q;
  logic [63:0]  spec_data_q [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      spec_valid_q <= '0;
    end else begin
      grant_q <= tap_grant;
      spec_valid_q <= spec_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (spec_valid[p]) begin
        spec_data_q[p] <= spec_data[64*p +: 64];
      end
    end
  end

  // configuration copies
  logic [15:0]  spacing;
  logic [16:0]  spacing_double;
  logic [17:0]  spacing_triple;
  logic         qam16;
  logic [4:0]   step_latched;
  logic [33:0]  gradient_round;

  always_ff @(posedge clk) begin
    spacing <= slicer_spacing;
    spacing_double <= {slicer_spacing, 1'b0};
    spacing_triple <= 18'(slicer_spacing) + 18'({slicer_spacing, 1'b0});
    qam16 <= slicer_qam16;
  end

  // memories
  logic         e0_ce_q;
  logic         e0_we_q;
  logic [7:0]   e0_addr_q;
  logic [63:0]  e0_wdata_q;
  logic [63:0]  e0_rdata;
  logic         e1_ce_q;
  logic         e1_we_q;
  logic [7:0]   e1_addr_q;
  logic [63:0]  e1_wdata_q;
  logic [63:0]  e1_rdata;
  logic         master_ce_q;
  logic         master_we_q;
  logic [7:0]   master_addr_q;
  logic [127:0] master_wdata_q;
  logic [127:0] master_rdata;

  svr_sram_256x128 u_master_ram (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (master_ce_q),
    .we          (master_we_q),
    .addr        (master_addr_q),
    .wdata       (master_wdata_q),
    .rdata       (master_rdata),
    .bist_active (bist_active),
    .bist_addr   (bist_addr),
    .bist_op     (bist_op),
    .bist_pattern(bist_pattern),
    .bist_fail   (bist_fail[0])
  );

  svr_sram_256x64 u_e0_ram (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (e0_ce_q),
    .we          (e0_we_q),
    .addr        (e0_addr_q),
    .wdata       (e0_wdata_q),
    .rdata       (e0_rdata),
    .bist_active (bist_active),
    .bist_addr   (bist_addr),
    .bist_op     (bist_op),
    .bist_pattern(bist_pattern),
    .bist_fail   (bist_fail[1])
  );

  svr_sram_256x64 u_e1_ram (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (e1_ce_q),
    .we          (e1_we_q),
    .addr        (e1_addr_q),
    .wdata       (e1_wdata_q),
    .rdata       (e1_rdata),
    .bist_active (bist_active),
    .bist_addr   (bist_addr),
    .bist_op     (bist_op),
    .bist_pattern(bist_pattern),
    .bist_fail   (bist_fail[2])
  );

  // training block streams
  // Every training block brings one spectrum of 256 beats from its partition and one
  // stream of 128 results from the merge, and neither stream carries a block number.
  // Results come in dealing order, but a spectrum comes when its partition's bin pass
  // runs, which can be ahead of an earlier training block in a lane with a longer queue.
  // So the blocks are numbered in dealing order as the dealer reports each one's last
  // sample and lane, a spectrum belongs to the oldest block of its lane still waiting for
  // one, and the results to the block that the result count names. Whichever stream of a
  // block starts first decides for the whole block: it is trained if E0 and E1 are free
  // and no earlier training block still waits for its spectrum, else both of its streams
  // are ignored.
  logic         result_valid_q;
  logic         error_valid;
  logic [6:0]   error_position;
  logic [63:0]  error_q;
  logic [63:0]  result_data_q;
  logic [63:0]  error_point;
  logic         errors_done;
  logic         spectrum_done;
  logic [63:0]  spectrum_point;
  logic [7:0]   spectrum_address;
  logic         spectrum_last;
  logic         transform_started;
  logic         transform_busy;
  logic         transform_done;
  logic         transform_finishing;
  logic         transform_complete;
  logic         update_complete;

  logic [7:0]   spectrum_position [4];
  logic [6:0]   result_position;
  logic [1:0]   spectrum_block [4];
  logic [1:0]   spectrum_oldest [4];
  logic [1:0]   result_block;
  logic [1:0]   stamp_block;
  logic [1:0]   block_lane [4];
  logic [3:0]   spectrum_due;
  logic [3:0]   block_decided;
  logic [3:0]   block_kept;
  logic [3:0]   spectrum_start;
  logic         result_start;
  logic [3:0]   spectrum_earlier;
  logic [3:0]   spectrum_leads;
  logic         result_leads;
  logic [3:0]   spectrum_accept;
  logic         result_accept;
  logic [3:0]   spectrum_keep_now;
  logic         result_keep_now;
  logic [3:0]   spectrum_keep;
  logic         result_keep;
  logic [3:0]   spectrum_skipped;
  logic [3:0]   block_spectrum_start;
  logic [3:0]   block_spectrum_leads;
  logic [3:0]   block_spectrum_accept;
  logic [3:0]   spectrum_lane_write;
  logic         spectrum_write;
  logic         spectrum_idle;
  logic         result_write;
  logic         capture_owned;
  logic [1:0]   capture_block;
  logic         capture_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      result_data_q <= result_data;
    end
  end

  svr_train_slicer u_slicer (
    .sample        (result_data_q),
    .spacing       (spacing),
    .spacing_double(spacing_double),
    .spacing_triple(spacing_triple),
    .qam16         (qam16),
    .error         (error_point)
  );

  // block of each lane's next spectrum
  // Blocks are ranked from the one whose results come next, which is never younger than
  // a block still waiting for its spectrum. The lookup is registered, since a spectrum
  // starts hundreds of cycles after its block is numbered and after its lane's last one.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      spectrum_oldest[p] = spectrum_block[p];
      for (int rank = 3; rank >= 0; rank--) begin
        if (spectrum_due[2'(result_block + 2'(rank))] && block_lane[2'(result_block + 2'(rank))] == 2'(p)) begin
          spectrum_oldest[p] = 2'(result_block + 2'(rank));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        spectrum_block[p] <= '0;
      end
    end else begin
      spectrum_block <= spectrum_oldest;
    end
  end

  always_ff @(posedge clk) begin
    if (train_sample_done) begin
      block_lane[stamp_block] <= train_lane;
    end
  end

  // decision at the first stream of a block
  // Both streams of one block starting in the same cycle share the spectrum's decision.
  // A result stream that would start a second new block in that cycle is ignored.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      spectrum_earlier[p] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (spectrum_due[k] && 2'(2'(k) - result_block) < 2'(spectrum_block[p] - result_block)) begin
          spectrum_earlier[p] = 1'b1;
        end
      end
      spectrum_start[p] = spec_valid_q[p] && (spectrum_position[p] == 8'd0);
      spectrum_leads[p] = spectrum_start[p] && !block_decided[spectrum_block[p]];
      spectrum_accept[p] = spectrum_leads[p] && !capture_owned && !spectrum_earlier[p];
      spectrum_keep_now[p] = spectrum_leads[p] ? spectrum_accept[p] : block_kept[spectrum_block[p]];
    end
  end

  assign result_start = result_valid_q && (result_position == 7'd0);
  assign result_leads = result_start && !block_decided[result_block];
  assign result_accept = result_leads && !(|spectrum_leads) && !capture_owned;

  always_comb begin
    if (result_leads) begin
      result_keep_now = result_accept;
    end else begin
      result_keep_now = block_kept[result_block];
    end
    for (int p = 0; p < 4; p++) begin
      if (result_leads && spectrum_leads[p] && (result_block == spectrum_block[p])) begin
        result_keep_now = spectrum_accept[p];
      end
    end
  end

  // At most one lane writes E1, that of the block which owns it.
  always_comb begin
    spectrum_point = '0;
    spectrum_address = '0;
    spectrum_last = 1'b0;
    for (int p = 0; p < 4; p++) begin
      spectrum_lane_write[p] = spec_valid_q[p] && (spectrum_start[p] ? spectrum_keep_now[p] : spectrum_keep[p]);
      if (spectrum_lane_write[p]) begin
        spectrum_point = spectrum_point | spec_data_q[p];
        spectrum_address = spectrum_address | digit_reverse(spectrum_position[p]);
        spectrum_last = spectrum_last | (spectrum_position[p] == 8'd255);
      end
    end
  end

  assign spectrum_write = |spectrum_lane_write;

  // the lanes' spectrum events by block
  always_comb begin
    spectrum_idle = 1'b1;
    block_spectrum_start = '0;
    block_spectrum_leads = '0;
    block_spectrum_accept = '0;
    for (int p = 0; p < 4; p++) begin
      spectrum_idle = spectrum_idle && (spectrum_position[p] == 8'd0);
      block_spectrum_start[spectrum_block[p]] = block_spectrum_start[spectrum_block[p]] | spectrum_start[p];
      block_spectrum_leads[spectrum_block[p]] = block_spectrum_leads[spectrum_block[p]] | spectrum_leads[p];
      block_spectrum_accept[spectrum_block[p]] = block_spectrum_accept[spectrum_block[p]] | spectrum_accept[p];
    end
    spectrum_skipped = block_spectrum_leads & ~block_spectrum_accept;
  end

  assign result_write = result_valid_q && (result_start ? result_keep_now : result_keep);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        spectrum_position[p] <= '0;
      end
      result_position <= '0;
      result_block <= '0;
      spectrum_due <= '0;
      block_decided <= '0;
      block_kept <= '0;
      spectrum_keep <= '0;
      result_keep <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (spec_valid_q[p]) begin
          spectrum_position[p] <= spectrum_position[p] + 8'd1;
        end
        if (spectrum_start[p]) begin
          spectrum_keep[p] <= spectrum_keep_now[p];
        end
      end
      if (result_valid_q) begin
        result_position <= result_position + 7'd1;
        if (result_position == 7'd127) begin
          result_block <= result_block + 2'd1;
        end
      end
      if (result_start) begin
        result_keep <= result_keep_now;
      end

      for (int k = 0; k < 4; k++) begin
        if (train_sample_done && stamp_block == 2'(k)) begin
          spectrum_due[k] <= 1'b1;
        end else if (block_spectrum_start[k]) begin
          spectrum_due[k] <= 1'b0;
        end

        if (block_spectrum_start[k] || (result_start && result_block == 2'(k))) begin
          if (block_spectrum_leads[k] && !(result_start && result_block == 2'(k))) begin
            block_decided[k] <= 1'b1;
            block_kept[k] <= block_spectrum_accept[k];
          end else if (result_leads && result_block == 2'(k) && !block_spectrum_start[k]) begin
            block_decided[k] <= 1'b1;
            block_kept[k] <= result_accept;
          end else begin
            block_decided[k] <= 1'b0;
          end
        end
      end
    end
  end

  // ownership of E0 and E1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_owned <= 1'b0;
    end else if ((|spectrum_accept) || result_accept) begin
      capture_owned <= 1'b1;
    end else if (capture_release) begin
      capture_owned <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (|spectrum_accept) begin
      for (int p = 0; p < 4; p++) begin
        if (spectrum_accept[p]) begin
          capture_block <= spectrum_block[p];
        end
      end
    end else if (result_accept) begin
      capture_block <= result_block;
    end
  end

  // errors of the kept results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= result_write;
    end
  end

  always_ff @(posedge clk) begin
    if (result_write) begin
      error_q <= error_point;
      error_position <= result_position;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors_done <= 1'b0;
      spectrum_done <= 1'b0;
      transform_started <= 1'b0;
      transform_complete <= 1'b0;
    end else if (capture_release) begin
      errors_done <= 1'b0;
      spectrum_done <= 1'b0;
      transform_started <= 1'b0;
      transform_complete <= 1'b0;
    end else begin
      if (error_valid && error_position == 7'd127) begin
        errors_done <= 1'b1;
      end
      if (spectrum_write && spectrum_last) begin
        spectrum_done <= 1'b1;
      end
      if (errors_done && !transform_started) begin
        transform_started <= 1'b1;
      end
      if (transform_done) begin
        transform_complete <= 1'b1;
      end
    end
  end

  // error transform
  logic         transform_e0_ce;
  logic         transform_e0_we;
  logic [7:0]   transform_e0_addr;
  logic [63:0]  transform_e0_wdata;
  logic         butterfly_valid;
  logic [63:0]  point_a;
  logic [63:0]  point_b;
  logic [63:0]  point_c;
  logic [63:0]  point_d;
  logic [23:0]  twiddle_index;
  logic [3:0]   butterfly_tag;
  logic         gradient_valid;
  logic [31:0]  gradient_error;
  logic [3:0]   arith_tag;
  logic [7:0]   arith_mask;
  logic [127:0] arith_x;
  logic [127:0] arith_y;
  logic [33:0]  arith_x_re;
  logic [33:0]  arith_x_im;
  logic [33:0]  arith_y_re;
  logic [33:0]  arith_y_im;
  logic [63:0]  gradient_spectrum;

  svr_train_transform u_transform (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (errors_done && !transform_started),
    .busy           (transform_busy),
    .done           (transform_done),
    .finishing      (transform_finishing),
    .e0_ce_next     (transform_e0_ce),
    .e0_we_next     (transform_e0_we),
    .e0_addr_next   (transform_e0_addr),
    .e0_wdata_next  (transform_e0_wdata),
    .e0_rdata       (e0_rdata),
    .butterfly_valid(butterfly_valid),
    .point_a        (point_a),
    .point_b        (point_b),
    .point_c        (point_c),
    .point_d        (point_d),
    .twiddle_index  (twiddle_index),
    .butterfly_tag  (butterfly_tag),
    .result_tag     (arith_tag),
    .result_mask    (arith_mask),
    .result_x       (arith_x),
    .result_y       (arith_y)
  );

  svr_train_arith #(
    .TAG_WIDTH(4)
  ) u_arith (
    .clk            (clk),
    .rst_n          (rst_n),
    .butterfly_valid(butterfly_valid),
    .point_a        (point_a),
    .point_b        (point_b),
    .point_c        (point_c),
    .point_d        (point_d),
    .twiddle_index  (twiddle_index),
    .gradient_valid (gradient_valid),
    .error_point    (gradient_error),
    .spectrum_x     (gradient_spectrum[31:0]),
    .spectrum_y     (gradient_spectrum[63:32]),
    .gradient_round (gradient_round),
    .tag            (butterfly_tag),
    .result_tag     (arith_tag),
    .result_mask    (arith_mask),
    .result_x       (arith_x),
    .result_y       (arith_y),
    .gradient_x_re  (arith_x_re),
    .gradient_x_im  (arith_x_im),
    .gradient_y_re  (arith_y_re),
    .gradient_y_im  (arith_y_im)
  );

  // jobs on the master taps and the tap bus
  typedef enum logic [2:0] {
    JOB_NONE,
    JOB_UPDATE,
    JOB_LOAD,
    JOB_COPY
  } job_t;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_WAKE,
    BUS_REQUEST,
    BUS_STREAM,
    BUS_RELEASE
  } bus_t;

  job_t         job;
  bus_t         bus;
  logic [3:0]   targets;
  logic [2:0]   wake_count;
  logic         stream_finished;
  logic         all_granted;
  logic         all_released;
  logic         job_finished;

  logic         load_pending;
  logic [7:0]   load_bin_q;
  logic [4:0]   load_mask_q;
  logic         load_all_q;
  logic [127:0] load_data_q;
  logic         read_pending;
  logic [7:0]   read_bin_q;
  logic         read_issue;
  logic [1:0]   read_stage_valid;
  logic [3:0]   copy_lanes;
  logic         update_ready;

  assign all_granted = &(grant_q | ~targets);
  assign all_released = ~|(grant_q & targets);
  assign copy_lanes = lane_enable & ~lane_ready;
  assign update_ready = spectrum_done && (transform_finishing || transform_complete);

  // request capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (load_valid) begin
        load_pending <= 1'b1;
      end else if (job == JOB_LOAD && job_finished) begin
        load_pending <= 1'b0;
      end
      if (master_read_valid) begin
        read_pending <= 1'b1;
      end else if (read_issue) begin
        read_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      load_bin_q <= load_bin;
      load_mask_q <= load_mask;
      load_all_q <= load_all;
      load_data_q <= load_data;
    end
    if (master_read_valid) begin
      read_bin_q <= master_read_bin;
    end
  end

  // Updates go first, then loads and copies. An update claims the bus some cycles
  // before its transform ends, so that the grants come in while it finishes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job <= JOB_NONE;
      bus <= BUS_IDLE;
      targets <= '0;
      wake_count <= '0;
      tap_req <= '0;
      tap_wake <= '0;
    end else begin
      case (bus)
        BUS_IDLE: begin
          if (job == JOB_NONE) begin
            if (update_ready) begin
              job <= JOB_UPDATE;
              targets <= lane_enable & lane_ready;
              tap_wake <= lane_enable & lane_ready;
              if (|(lane_enable & lane_ready)) begin
                bus <= BUS_WAKE;
              end else begin
                bus <= BUS_STREAM;
              end
            end else if (load_pending) begin
              job <= JOB_LOAD;
              targets <= 4'b1111;
              tap_wake <= 4'b1111;
              bus <= BUS_WAKE;
            end else if (|copy_lanes) begin
              job <= JOB_COPY;
              targets <= copy_lanes;
              tap_wake <= copy_lanes;
              bus <= BUS_WAKE;
            end
            wake_count <= '0;
          end
        end
        BUS_WAKE: begin
          wake_count <= wake_count + 3'd1;
          if (wake_count == 3'(WAKE_CYCLES - 1)) begin
            tap_req <= targets;
            bus <= BUS_REQUEST;
          end
        end
        BUS_REQUEST: begin
          if (all_granted) begin
            bus <= BUS_STREAM;
          end
        end
        BUS_STREAM: begin
          if (stream_finished) begin
            tap_req <= '0;
            bus <= BUS_RELEASE;
          end
        end
        default: begin
          if (all_released) begin
            tap_wake <= '0;
            job <= JOB_NONE;
            bus <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  assign job_finished = (bus == BUS_RELEASE) && all_released;
  assign update_complete = (job == JOB_UPDATE) && job_finished;

  // gradient sequence: E0 and E1 reads, products, shift and master read, update and
  // master write, beat
  logic         gradient_active;
  logic         gradient_phase;
  logic [7:0]   gradient_bin;
  logic         gradient_issue;
  logic [9:0]   stage_valid;
  logic [7:0]   stage_bin [10];
  logic [63:0]  gradient_error_point;
  logic [33:0]  gradient_xx_re;
  logic [33:0]  gradient_xx_im;
  logic [33:0]  gradient_xy_re;
  logic [33:0]  gradient_xy_im;
  logic [127:0] master_capture;
  logic [127:0] updated_master;
  logic         gradient_started;

  assign gradient_issue = gradient_active && !gradient_phase;

  // The gradient's last read of E0 and E1 frees them for the next training block, which
  // may write them from the following cycle on, while this update is still broadcast.
  assign capture_release = gradient_issue && (gradient_bin == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gradient_active <= 1'b0;
      gradient_started <= 1'b0;
      gradient_phase <= 1'b0;
      gradient_bin <= '0;
      stage_valid <= '0;
    end else begin
      if (job == JOB_UPDATE && bus == BUS_STREAM && transform_complete && !gradient_started) begin
        gradient_active <= 1'b1;
        gradient_started <= 1'b1;
        gradient_phase <= 1'b0;
        gradient_bin <= '0;
      end else if (gradient_active) begin
        gradient_phase <= !gradient_phase;
        if (gradient_phase) begin
          gradient_bin <= gradient_bin + 8'd1;
          if (gradient_bin == 8'd255) begin
            gradient_active <= 1'b0;
          end
        end
      end
      if (update_complete) begin
        gradient_started <= 1'b0;
      end
      stage_valid <= {stage_valid[8:0], gradient_issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_bin[0] <= gradient_bin;
    for (int s = 1; s < 10; s++) begin
      stage_bin[s] <= stage_bin[s-1];
    end
  end

  logic claim_update;

  assign claim_update = (bus == BUS_IDLE) && (job == JOB_NONE) && update_ready;

  always_ff @(posedge clk) begin
    if (claim_update) begin
      step_latched <= step_shift;
      gradient_round <= (step_shift == 5'd0) ? 34'd0 : (34'd1 << (step_shift - 5'd1));
    end
  end

  // error and spectrum captures, one register beside each memory
  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      gradient_error_point <= e0_rdata;
      gradient_spectrum <= e1_rdata;
    end
  end

  assign gradient_valid = stage_valid[2] | stage_valid[3];
  assign gradient_error = stage_valid[3] ? gradient_error_point[63:32] : gradient_error_point[31:0];

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      gradient_xx_re <= arith_x_re;
      gradient_xx_im <= arith_x_im;
      gradient_xy_re <= arith_y_re;
      gradient_xy_im <= arith_y_im;
    end
  end

  // The shift by the step size takes a cycle of its own ahead of the addition.
  logic [33:0] step_value [8];

  always_ff @(posedge clk) begin
    if (stage_valid[7]) begin
      step_value[0] <= $signed(gradient_xx_re) >>> step_latched;
      step_value[1] <= $signed(gradient_xx_im) >>> step_latched;
      step_value[2] <= $signed(gradient_xy_re) >>> step_latched;
      step_value[3] <= $signed(gradient_xy_im) >>> step_latched;
      step_value[4] <= $signed(arith_x_re) >>> step_latched;
      step_value[5] <= $signed(arith_x_im) >>> step_latched;
      step_value[6] <= $signed(arith_y_re) >>> step_latched;
      step_value[7] <= $signed(arith_y_im) >>> step_latched;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      updated_master[16*i +: 16] = update_tap(master_capture[16*i +: 16], step_value[i]);
    end
  end

  // load sequence: master read, merge, master write, and one beat a bin
  logic         load_active;
  logic         load_phase;
  logic [7:0]   load_counter;
  logic         load_issue;
  logic         load_master;
  logic [2:0]   load_stage_valid;
  logic [7:0]   load_stage_bin [3];
  logic [127:0] merged_master;

  assign load_issue = load_active && !load_phase;
  assign load_master = |load_mask_q[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_phase <= 1'b0;
      load_counter <= '0;
      load_stage_valid <= '0;
    end else begin
      if (job == JOB_LOAD && bus == BUS_REQUEST && all_granted) begin
        load_active <= 1'b1;
        load_phase <= 1'b0;
        load_counter <= load_all_q ? 8'd0 : load_bin_q;
      end else if (load_active) begin
        load_phase <= !load_phase;
        if (load_phase) begin
          load_counter <= load_counter + 8'd1;
          if (!load_all_q || load_counter == 8'd255) begin
            load_active <= 1'b0;
          end
        end
      end
      load_stage_valid <= {load_stage_valid[1:0], load_issue && load_master};
    end
  end

  always_ff @(posedge clk) begin
    load_stage_bin[0] <= load_counter;
    load_stage_bin[1] <= load_stage_bin[0];
    load_stage_bin[2] <= load_stage_bin[1];
  end

  // A loaded 12-bit tap enters the master shifted left by four.
  always_comb begin
    merged_master = master_capture;
    for (int i = 0; i < 4; i++) begin
      if (load_mask_q[i]) begin
        merged_master[32*i +: 16] = {load_data_q[24*i +: 12], 4'd0};
        merged_master[32*i + 16 +: 16] = {load_data_q[24*i + 12 +: 12], 4'd0};
      end
    end
  end

  // copy sequence: master read, capture, rounding, beat
  logic         copy_active;
  logic         copy_phase;
  logic [7:0]   copy_counter;
  logic         copy_issue;
  logic [3:0]   copy_stage_valid;
  logic [7:0]   copy_stage_bin [4];

  assign copy_issue = copy_active && !copy_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_active <= 1'b0;
      copy_phase <= 1'b0;
      copy_counter <= '0;
      copy_stage_valid <= '0;
    end else begin
      if (job == JOB_COPY && bus == BUS_REQUEST && all_granted) begin
        copy_active <= 1'b1;
        copy_phase <= 1'b0;
        copy_counter <= '0;
      end else if (copy_active) begin
        copy_phase <= !copy_phase;
        if (copy_phase) begin
          copy_counter <= copy_counter + 8'd1;
          if (copy_counter == 8'd255) begin
            copy_active <= 1'b0;
          end
        end
      end
      copy_stage_valid <= {copy_stage_valid[2:0], copy_issue};
    end
  end

  always_ff @(posedge clk) begin
    copy_stage_bin[0] <= copy_counter;
    copy_stage_bin[1] <= copy_stage_bin[0];
    copy_stage_bin[2] <= copy_stage_bin[1];
    copy_stage_bin[3] <= copy_stage_bin[2];
  end

  // register read of the master taps
  // A read goes between streams, whatever job holds the bus, and never in the cycle
  // in which a load or copy stream starts.
  logic         master_streaming;
  logic         stream_starting;

  assign master_streaming = gradient_active || (|stage_valid) || load_active || (|load_stage_valid)
                          || copy_active || (|copy_stage_valid);
  assign stream_starting = (bus == BUS_REQUEST) && all_granted && (job != JOB_UPDATE);
  assign read_issue = read_pending && !(|read_stage_valid) && !master_streaming && !stream_starting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid <= '0;
    end else begin
      read_stage_valid <= {read_stage_valid[0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage_valid[1]) begin
      master_read_data <= master_rdata;
    end
  end

  // end of each stream
  always_comb begin
    case (job)
      JOB_UPDATE: stream_finished = gradient_started && !gradient_active && !(|stage_valid);
      JOB_LOAD: stream_finished = !load_active && !(|load_stage_valid) && (bus == BUS_STREAM);
      JOB_COPY: stream_finished = !copy_active && !(|copy_stage_valid) && (bus == BUS_STREAM);
      default: stream_finished = 1'b0;
    endcase
  end

  // master capture
  always_ff @(posedge clk) begin
    if (stage_valid[7] | load_stage_valid[1] | copy_stage_valid[1]) begin
      master_capture <= master_rdata;
    end
  end

  // master port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      master_ce_q <= 1'b0;
      master_we_q <= 1'b0;
    end else begin
      master_ce_q <= stage_valid[5] | stage_valid[8] | (load_issue && load_master)
                   | load_stage_valid[2] | copy_issue | read_issue;
      master_we_q <= stage_valid[8] | load_stage_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      master_addr_q <= stage_bin[5];
    end else if (stage_valid[8]) begin
      master_addr_q <= stage_bin[8];
    end else if (load_issue) begin
      master_addr_q <= load_counter;
    end else if (load_stage_valid[2]) begin
      master_addr_q <= load_stage_bin[2];
    end else if (copy_issue) begin
      master_addr_q <= copy_counter;
    end else if (read_issue) begin
      master_addr_q <= read_bin_q;
    end
    if (stage_valid[8]) begin
      master_wdata_q <= updated_master;
    end else if (load_stage_valid[2]) begin
      master_wdata_q <= merged_master;
    end
  end

  // E0 port: errors, transform, gradient reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e0_ce_q <= 1'b0;
      e0_we_q <= 1'b0;
    end else begin
      e0_ce_q <= transform_e0_ce | gradient_issue | error_valid;
      e0_we_q <= transform_e0_we | error_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (transform_busy) begin
      e0_addr_q <= transform_e0_addr;
      e0_wdata_q <= transform_e0_wdata;
    end else if (gradient_issue) begin
      e0_addr_q <= digit_reverse(gradient_bin);
    end else if (error_valid) begin
      e0_addr_q <= {1'b1, error_position};
      e0_wdata_q <= error_q;
    end
  end

  // E1 port: spectrum, gradient reads
  // Beat n of the spectrum carries bin digrev4(n), and E1 is kept in bin order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_ce_q <= 1'b0;
      e1_we_q <= 1'b0;
    end else begin
      e1_ce_q <= gradient_issue | spectrum_write;
      e1_we_q <= spectrum_write;
    end
  end

  always_ff @(posedge clk) begin
    if (gradient_issue) begin
      e1_addr_q <= gradient_bin;
    end else if (spectrum_write) begin
      e1_addr_q <= spectrum_address;
      e1_wdata_q <= spectrum_point;
    end
  end

  // rounded taps
  // Updates and copies round a cycle ahead of their beat, so that the pin registers
  // at the four partitions, far apart, are fed from flops through the source select.
  logic [127:0] broadcast_q;

  always_ff @(posedge clk) begin
    if (stage_valid[8]) begin
      broadcast_q <= broadcast_word(updated_master);
    end else if (copy_stage_valid[2]) begin
      broadcast_q <= broadcast_word(master_capture);
    end
  end

  // beats to the tap bus pins
  logic         beat_valid;
  logic [7:0]   beat_bin;
  logic [4:0]   beat_mask;
  logic [127:0] beat_data;

  always_comb begin
    beat_valid = 1'b0;
    beat_bin = stage_bin[9];
    beat_mask = 5'b01111;
    beat_data = broadcast_q;
    if (job == JOB_UPDATE) begin
      beat_valid = stage_valid[9];
    end else if (job == JOB_LOAD) begin
      beat_valid = load_issue;
      beat_bin = load_counter;
      beat_mask = load_mask_q;
      beat_data = load_data_q;
    end else if (job == JOB_COPY) begin
      beat_valid = copy_stage_valid[3];
      beat_bin = copy_stage_bin[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= '0;
    end else begin
      tap_valid <= {4{beat_valid}} & targets;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (beat_valid && targets[p]) begin
        tap_bin[8*p +: 8] <= beat_bin;
        tap_mask[5*p +: 5] <= beat_mask;
        tap_data[128*p +: 128] <= beat_data;
      end
    end
  end

  // completion pulses, lanes, counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_done <= 1'b0;
      master_read_done <= 1'b0;
      lane_ready <= '0;
      update_busy <= 1'b0;
      update_count <= '0;
    end else begin
      load_done <= (job == JOB_LOAD) && job_finished;
      master_read_done <= read_stage_valid[1];

      if ((job == JOB_COPY) && job_finished) begin
        lane_ready <= (lane_ready | targets) & lane_enable;
      end else begin
        lane_ready <= lane_ready & lane_enable;
      end

      update_busy <= capture_owned || (|spectrum_accept) || result_accept
                   || ((job == JOB_UPDATE) && !update_complete);
      if (update_complete) begin
        update_count <= update_count + 16'd1;
      end
    end
  end

  // training latency
  // Each training block's last sample is stamped from a cycle counter, since the next
  // block can be on its way before the previous update is in use. A stamp takes its
  // block's number and stays pending until the block is skipped or its update is in use,
  // and the counter and the unit clock run only meanwhile.
  logic [15:0] cycle_count;
  logic [15:0] block_stamp [4];
  logic [3:0]  stamp_pending;
  logic [1:0]  update_block;

  always_ff @(posedge clk) begin
    if (claim_update) begin
      update_block <= capture_block;
    end
    if (train_sample_done) begin
      block_stamp[stamp_block] <= cycle_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
      stamp_block <= '0;
      stamp_pending <= '0;
      train_latency <= '0;
    end else begin
      if (train_sample_done || (|stamp_pending)) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (train_sample_done) begin
        stamp_block <= stamp_block + 2'd1;
      end
      for (int k = 0; k < 4; k++) begin
        if (train_sample_done && stamp_block == 2'(k)) begin
          stamp_pending[k] <= 1'b1;
        end else if (spectrum_skipped[k]) begin
          stamp_pending[k] <= 1'b0;
        end else if (result_leads && !result_keep_now && result_block == 2'(k)) begin
          stamp_pending[k] <= 1'b0;
        end else if (update_complete && update_block == 2'(k)) begin
          stamp_pending[k] <= 1'b0;
        end
      end
      if (update_complete) begin
        train_latency <= cycle_count - block_stamp[update_block] + 16'(FRONT_LATENCY);
      end
    end
  end

  assign copy_busy = |copy_lanes;

  assign train_idle = (job == JOB_NONE) && !update_busy && !load_pending && !read_pending
                    && !(|read_stage_valid)
                    && !(|copy_lanes) && !transform_busy && !(|stamp_pending)
                    && spectrum_idle && (result_position == 7'd0);

  // Unit clock request
  // The gate must already be open when another unit's pulse arrives, since it is
  // taken at the next edge. Partition pins must not feed the request, because the
  // gate is clocked about 300 ps ahead of the registers under it. A grant changes
  // only while a request is up or a grant is held here. A spectrum comes only for a
  // training block whose last sample has been stamped, and its stream position then
  // holds the gate open to its last beat.
  assign clock_request = !train_idle || train_enable || load_valid || master_read_valid
                       || train_sample_done || result_valid || (|tap_req) || (|grant_q)
                       || (|stamp_pending) || (|spec_valid_q) || (lane_enable != lane_ready);

endmodule
