// Unit testbench of svr_train, checked against svr_train_ref.py and the model's training case
module svr_train_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // stimulus and configuration
  logic          train_enable = 1'b0;
  logic [4:0]    step_shift = 5'd16;
  logic [15:0]   slicer_spacing = 16'h1000;
  logic          slicer_qam16 = 1'b0;
  logic [3:0]    lane_enable = 4'd0;
  logic          result_valid = 1'b0;
  logic [63:0]   result_data = '0;
  logic          train_sample_done = 1'b0;
  logic [1:0]    train_lane = 2'd0;
  logic          load_valid = 1'b0;
  logic [7:0]    load_bin = '0;
  logic [4:0]    load_mask = '0;
  logic          load_all = 1'b0;
  logic [127:0]  load_data = '0;
  logic          load_done;
  logic          master_read_valid = 1'b0;
  logic [7:0]    master_read_bin = '0;
  logic          master_read_done;
  logic [127:0]  master_read_data;
  logic [3:0]    tap_req;
  logic [3:0]    tap_valid;
  logic [31:0]   tap_bin;
  logic [19:0]   tap_mask;
  logic [511:0]  tap_data;
  logic [3:0]    tap_grant;
  logic [3:0]    spec_valid = '0;
  logic [255:0]  spec_data = '0;
  logic          update_busy;
  logic          copy_busy;
  logic [3:0]    lane_ready;
  logic [15:0]   update_count;
  logic [15:0]   train_latency;
  logic [3:0]    tap_wake;
  logic          train_idle;
  logic          clock_request;
  logic [2:0]    bist_fail;

  svr_train #(
    .FRONT_LATENCY(0)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .train_enable     (train_enable),
    .step_shift       (step_shift),
    .slicer_spacing   (slicer_spacing),
    .slicer_qam16     (slicer_qam16),
    .lane_enable      (lane_enable),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .train_sample_done(train_sample_done),
    .train_lane       (train_lane),
    .load_valid       (load_valid),
    .load_bin         (load_bin),
    .load_mask        (load_mask),
    .load_all         (load_all),
    .load_data        (load_data),
    .load_done        (load_done),
    .master_read_valid(master_read_valid),
    .master_read_bin  (master_read_bin),
    .master_read_done (master_read_done),
    .master_read_data (master_read_data),
    .tap_req          (tap_req),
    .tap_valid        (tap_valid),
    .tap_bin          (tap_bin),
    .tap_mask         (tap_mask),
    .tap_data         (tap_data),
    .tap_grant        (tap_grant),
    .spec_valid       (spec_valid),
    .spec_data        (spec_data),
    .update_busy      (update_busy),
    .copy_busy        (copy_busy),
    .lane_ready       (lane_ready),
    .update_count     (update_count),
    .train_latency    (train_latency),
    .tap_wake         (tap_wake),
    .train_idle       (train_idle),
    .clock_request    (clock_request),
    .bist_active      (1'b0),
    .bist_addr        (8'd0),
    .bist_op          (1'b0),
    .bist_pattern     (1'b0),
    .bist_fail        (bist_fail)
  );

  // vectors
  logic [127:0] taps [256];
  logic [31:0]  dispersion [256];
  logic [63:0]  results [128];
  logic [63:0]  spectrum [256];
  logic [127:0] late [1];
  logic [127:0] master_before [256];
  logic [127:0] master_after [256];
  logic [127:0] taps_before [256];
  logic [127:0] taps_after [256];
  logic [127:0] taps_parked [256];
  logic [15:0]  settings [3];

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // partition stubs: pin registers, grant after a random bin-pass wait, masked tap writes
  logic [127:0] tap_memory [4][256];
  logic [3:0]   req_pin = '0;
  logic [3:0]   valid_pin = '0;
  logic [7:0]   bin_pin [4];
  logic [4:0]   mask_pin [4];
  logic [127:0] data_pin [4];
  logic [3:0]   grant = '0;
  int           grant_wait [4];
  int           release_wait [4];
  int           beats [4];
  int           last_beat [4];

  assign tap_grant = grant;

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      req_pin[p] <= tap_req[p];
      valid_pin[p] <= tap_valid[p];
      bin_pin[p] <= tap_bin[8*p +: 8];
      mask_pin[p] <= tap_mask[5*p +: 5];
      data_pin[p] <= tap_data[128*p +: 128];

      if (tap_req[p] && !req_pin[p] && grant[p]) begin
        $display("ERROR partition %0d: tap_req raised again before the grant was seen low", p);
        errors++;
      end
      if (tap_req[p] && !req_pin[p]) begin
        grant_wait[p] <= $urandom_range(0, 40);
      end else if (req_pin[p] && !grant[p]) begin
        if (grant_wait[p] == 0) begin
          grant[p] <= 1'b1;
          release_wait[p] <= 3;
        end else begin
          grant_wait[p] <= grant_wait[p] - 1;
        end
      end else if (!req_pin[p] && grant[p]) begin
        if (release_wait[p] == 0) begin
          grant[p] <= 1'b0;
        end else begin
          release_wait[p] <= release_wait[p] - 1;
        end
      end

      if (valid_pin[p]) begin
        if (!grant[p]) begin
          $display("ERROR partition %0d: tap beat without a grant", p);
          errors++;
        end
        if (cycle - last_beat[p] < 2) begin
          $display("ERROR partition %0d: tap beats in consecutive cycles", p);
          errors++;
        end
        last_beat[p] <= cycle;
        beats[p] <= beats[p] + 1;
        for (int field = 0; field < 4; field++) begin
          if (mask_pin[p][field]) begin
            tap_memory[p][bin_pin[p]][24*field +: 24] <= data_pin[p][24*field +: 24];
          end
        end
        if (mask_pin[p][4]) begin
          tap_memory[p][bin_pin[p]][127:96] <= data_pin[p][127:96];
        end
      end
    end
  end

  // register-port side
  // Stimulus changes at the falling edge, clear of the sampling edge.
  task automatic tap_load(input logic [7:0] bin, input logic [4:0] mask, input logic all,
                          input logic [127:0] data);
    @(negedge clk);
    load_valid = 1'b1;
    load_bin = bin;
    load_mask = mask;
    load_all = all;
    load_data = data;
    @(negedge clk);
    load_valid = 1'b0;
    while (!load_done) @(negedge clk);
  endtask

  task automatic master_read(input logic [7:0] bin, output logic [127:0] data);
    @(negedge clk);
    master_read_valid = 1'b1;
    master_read_bin = bin;
    @(negedge clk);
    master_read_valid = 1'b0;
    while (!master_read_done) @(negedge clk);
    data = master_read_data;
  endtask

  task automatic check_taps(input int p, input string name, ref logic [127:0] expected [256]);
    int bad = 0;
    for (int k = 0; k < 256; k++) begin
      if (tap_memory[p][k] !== expected[k]) begin
        if (bad < 4) begin
          $display("ERROR partition %0d bin %0d taps %032h, expected %032h (%s)",
                   p, k, tap_memory[p][k], expected[k], name);
        end
        bad++;
      end
    end
    errors += bad;
  endtask

  task automatic check_master(input string name, ref logic [127:0] expected [256]);
    logic [127:0] word;
    int bad = 0;
    for (int k = 0; k < 256; k++) begin
      master_read(8'(k), word);
      if (word !== expected[k]) begin
        if (bad < 4) begin
          $display("ERROR master bin %0d %032h, expected %032h (%s)", k, word, expected[k], name);
        end
        bad++;
      end
    end
    errors += bad;
  endtask

  // update timing
  int last_result_cycle = 0;
  int last_update_beat = 0;
  int update_done_cycle = 0;
  int late_load_cycle = 0;
  logic late_sent = 1'b0;
  logic [15:0] count_seen = '0;

  int update_beats = 0;
  int marks = 0;
  int mark_cycle [8];
  int done_cycle [8];
  int latency_seen [8];

  always @(posedge clk) begin
    if (tap_valid[0] && update_busy && tap_mask[4:0] == 5'b01111 && lane_ready[0]) begin
      last_update_beat <= cycle;
      update_beats <= update_beats + 1;
    end
    if (update_count != count_seen) begin
      count_seen <= update_count;
      update_done_cycle <= cycle;
      if (update_count >= 1 && update_count <= 8) begin
        done_cycle[update_count - 1] <= cycle;
        latency_seen[update_count - 1] <= train_latency;
      end
    end
    if (train_sample_done && marks < 8) begin
      mark_cycle[marks] <= cycle;
      marks <= marks + 1;
    end
  end

  // decisions at the edge of E0 and E1 being freed
  logic release_seen = 1'b0;
  int   accepted_after_release = 0;
  int   skipped_at_release = 0;

  always @(posedge clk) begin
    release_seen <= dut.capture_release;
    if (dut.spectrum_start && dut.spectrum_accept && release_seen) begin
      accepted_after_release <= accepted_after_release + 1;
    end
    if (dut.result_start && dut.capture_release && !dut.result_keep_now) begin
      skipped_at_release <= skipped_at_release + 1;
    end
  end

  string directory;
  logic [127:0] word;
  int copy_beats_parked;

  // block streams: the dealer's mark, a spectrum from one partition, the results
  task automatic mark_block(input int lane = 0);
    train_lane = 2'(lane);
    train_sample_done = 1'b1;
    @(negedge clk);
    train_sample_done = 1'b0;
  endtask

  task automatic send_spectrum(input int p, ref logic [63:0] beats [256]);
    for (int n = 0; n < 256; n++) begin
      spec_valid[p] = 1'b1;
      spec_data[64*p +: 64] = beats[n];
      @(negedge clk);
    end
    spec_valid[p] = 1'b0;
  endtask

  task automatic send_results(ref logic [63:0] samples [128]);
    for (int n = 0; n < 128; n++) begin
      result_valid = 1'b1;
      result_data = samples[n];
      @(negedge clk);
      if (n % 5 == 4) begin
        result_valid = 1'b0;
        @(negedge clk);
      end
    end
    result_valid = 1'b0;
    last_result_cycle = cycle - 1;
  endtask

  // one training block with spectrum from partition 0
  task automatic training_block();
    train_enable = 1'b1;
    repeat (20) @(negedge clk);
    mark_block();
    repeat (30) @(negedge clk);
    send_spectrum(0, spectrum);
    if (!update_busy) begin
      $display("ERROR update_busy low after the training block's spectrum");
      errors++;
    end
    repeat (200) @(negedge clk);
    send_results(results);
  endtask

  task automatic report_update();
    while (update_count != 16'd1) @(negedge clk);
    repeat (10) @(negedge clk);
    if (update_busy) begin
      $display("ERROR update_busy still high");
      errors++;
    end
    $display("FIGURE last_result_to_last_beat %0d", last_update_beat - last_result_cycle);
    $display("FIGURE last_result_to_update_in_use %0d", update_done_cycle - last_result_cycle);
    $display("FIGURE train_latency_register %0d", train_latency);
  endtask

  // own vectors: loads, copy with a parked lane, update, a load and a read that meet it
  logic [127:0] fill [256];
  logic [127:0] zero [256];

  task automatic own_run();
    $readmemh({directory, "/taps.hex"}, taps);
    $readmemh({directory, "/dispersion.hex"}, dispersion);
    $readmemh({directory, "/results.hex"}, results);
    $readmemh({directory, "/spectrum.hex"}, spectrum);
    $readmemh({directory, "/late.hex"}, late);
    $readmemh({directory, "/master_before.hex"}, master_before);
    $readmemh({directory, "/master_after.hex"}, master_after);
    $readmemh({directory, "/taps_before.hex"}, taps_before);
    $readmemh({directory, "/taps_after.hex"}, taps_after);
    $readmemh({directory, "/taps_parked.hex"}, taps_parked);
    $readmemh({directory, "/settings.hex"}, settings);

    // fill every bin, then taps and dispersion bin by bin
    tap_load(8'd0, 5'b11111, 1'b1, {32'h1234_5678, 96'h0});
    for (int k = 0; k < 256; k++) begin
      fill[k] = {32'h1234_5678, 96'h0};
      zero[k] = '0;
    end
    for (int p = 0; p < 4; p++) begin
      check_taps(p, "after the fill", fill);
    end
    check_master("after the fill", zero);
    for (int k = 0; k < 256; k++) begin
      tap_load(8'(k), 5'b01111, 1'b0, taps[k]);
    end
    for (int k = 0; k < 256; k++) begin
      tap_load(8'(k), 5'b10000, 1'b0, {dispersion[k], 96'h0});
    end
    check_master("after loads", master_before);
    for (int p = 0; p < 4; p++) begin
      check_taps(p, "after loads", taps_before);
    end

    // lanes 0, 1 and 3 on; lane 2 stays parked
    copy_beats_parked = beats[2];
    lane_enable = 4'b1011;
    while (lane_ready != 4'b1011) @(negedge clk);
    if (beats[2] != copy_beats_parked) begin
      $display("ERROR parked partition received copy beats");
      errors++;
    end
    $display("copy done at cycle %0d, beats %0d %0d %0d %0d", cycle, beats[0], beats[1], beats[2], beats[3]);

    step_shift = settings[0][4:0];
    slicer_spacing = settings[1];
    slicer_qam16 = settings[2][0];
    training_block();

    // A read while the update holds the bus but before its gradient goes at once.
    repeat (800) @(negedge clk);
    master_read(8'd9, word);
    if (update_count != 16'd0 || word !== master_before[9]) begin
      $display("ERROR master read ahead of the gradient %032h, expected %032h", word, master_before[9]);
      errors++;
    end

    // a master read and a tap load while the broadcast runs
    while (!(tap_valid[0] && update_busy)) @(negedge clk);
    repeat (20) @(negedge clk);
    fork
      begin
        // the updated value shows that the read waited for the last beat
        master_read(8'd7, word);
        if (word !== master_after[7]) begin
          $display("ERROR master read during the update %032h, expected %032h", word, master_after[7]);
          errors++;
        end
      end
      begin
        repeat (20) @(negedge clk);
        late_load_cycle = cycle;
        tap_load(8'd5, 5'b01111, 1'b0, late[0]);
        if (update_count != 16'd1) begin
          $display("ERROR tap load finished before the update");
          errors++;
        end
      end
    join

    report_update();
    check_master("after update", master_after);
    check_taps(0, "after update", taps_after);
    check_taps(1, "after update", taps_after);
    check_taps(3, "after update", taps_after);
    check_taps(2, "parked", taps_parked);
  endtask

  // the reference model's training-unit case: master taps set in the macro directly,
  // since register loads can only write taps shifted left by four
  logic [43:0] model_registers [3];
  logic [95:0] model_taps [256];

  // broadcast rounding, sat12(rnd(m, 4)) for each of the eight fields
  function automatic logic [95:0] rounded_taps(input logic [127:0] master);
    for (int i = 0; i < 8; i++) begin
      int value;
      value = ($signed(master[16*i +: 16]) + 8) >>> 4;
      if (value > 2047) begin
        value = 2047;
      end
      rounded_taps[12*i +: 12] = 12'(value);
    end
  endfunction

  task automatic model_run();
    $readmemh({directory, "/regs.hex"}, model_registers);
    $readmemh({directory, "/results.hex"}, results);
    $readmemh({directory, "/spec.hex"}, spectrum);
    $readmemh({directory, "/master_in.hex"}, master_before);
    $readmemh({directory, "/master.hex"}, master_after);
    $readmemh({directory, "/taps.hex"}, model_taps);
    for (int i = 0; i < 3; i++) begin
      if (model_registers[i][43:32] == 12'h002) begin
        step_shift = model_registers[i][4:0];
      end
      if (model_registers[i][43:32] == 12'h003) begin
        slicer_spacing = model_registers[i][15:0];
        slicer_qam16 = model_registers[i][16];
      end
    end
    for (int k = 0; k < 256; k++) begin
      dut.u_master_ram.u_macro.mem[k] = master_before[k];
    end

    lane_enable = 4'b1111;
    while (lane_ready != 4'b1111) @(negedge clk);
    for (int p = 0; p < 4; p++) begin
      int bad = 0;
      for (int k = 0; k < 256; k++) begin
        if (tap_memory[p][k][95:0] !== rounded_taps(master_before[k])) begin
          if (bad < 4) begin
            $display("ERROR partition %0d bin %0d copy %024h, expected %024h",
                     p, k, tap_memory[p][k][95:0], rounded_taps(master_before[k]));
          end
          bad++;
        end
      end
      errors += bad;
    end
    training_block();
    report_update();
    check_master("model case", master_after);
    for (int p = 0; p < 4; p++) begin
      int bad = 0;
      for (int k = 0; k < 256; k++) begin
        if (tap_memory[p][k][95:0] !== model_taps[k]) begin
          if (bad < 4) begin
            $display("ERROR partition %0d bin %0d taps %024h, expected %024h (model case)",
                     p, k, tap_memory[p][k][95:0], model_taps[k]);
          end
          bad++;
        end
      end
      errors += bad;
    end
  endtask

  // Five training blocks in a row. C streams its spectrum while update 1 still reads E0
  // and E1, and D its results while update 2 reads its last bin, so both are skipped
  // whole, although the other stream of each comes when E0 and E1 are free. B streams its
  // spectrum from the first cycle after update 1's last read, while update 1 is still
  // broadcast, and is trained.
  logic [95:0]  chain_taps [4][256];
  logic [127:0] chain_master [256];
  logic [63:0]  results_a [128];
  logic [63:0]  results_b [128];
  logic [63:0]  results_c [128];
  logic [63:0]  results_d [128];
  logic [63:0]  results_e [128];
  logic [63:0]  spectrum_a [256];
  logic [63:0]  spectrum_b [256];
  logic [63:0]  spectrum_c [256];
  logic [63:0]  spectrum_d [256];
  logic [63:0]  spectrum_e [256];

  task automatic check_rounded(input int set, input string name);
    for (int p = 0; p < 4; p++) begin
      int bad = 0;
      for (int k = 0; k < 256; k++) begin
        if (tap_memory[p][k][95:0] !== chain_taps[set][k]) begin
          if (bad < 4) begin
            $display("ERROR partition %0d bin %0d taps %024h, expected %024h (%s)",
                     p, k, tap_memory[p][k][95:0], chain_taps[set][k], name);
          end
          bad++;
        end
      end
      errors += bad;
    end
  endtask

  task automatic expect_updates(input int count, input string name);
    if (update_count != 16'(count)) begin
      $display("ERROR %0d updates %s, expected %0d", update_count, name, count);
      errors++;
    end
  endtask

  task automatic chain_run();
    logic [95:0] rounded [256];
    logic [127:0] master [256];
    int block_of [3];
    int spectrum_b_cycle;

    $readmemh({directory, "/settings.hex"}, settings);
    $readmemh({directory, "/master0.hex"}, master);
    $readmemh({directory, "/results_A.hex"}, results_a);
    $readmemh({directory, "/results_B.hex"}, results_b);
    $readmemh({directory, "/results_C.hex"}, results_c);
    $readmemh({directory, "/results_D.hex"}, results_d);
    $readmemh({directory, "/results_E.hex"}, results_e);
    $readmemh({directory, "/spectrum_A.hex"}, spectrum_a);
    $readmemh({directory, "/spectrum_B.hex"}, spectrum_b);
    $readmemh({directory, "/spectrum_C.hex"}, spectrum_c);
    $readmemh({directory, "/spectrum_D.hex"}, spectrum_d);
    $readmemh({directory, "/spectrum_E.hex"}, spectrum_e);
    for (int set = 0; set < 4; set++) begin
      $readmemh({directory, $sformatf("/taps%0d.hex", set)}, rounded);
      chain_taps[set] = rounded;
    end
    step_shift = settings[0][4:0];
    slicer_spacing = settings[1];
    slicer_qam16 = settings[2][0];
    for (int k = 0; k < 256; k++) begin
      dut.u_master_ram.u_macro.mem[k] = master[k];
    end
    lane_enable = 4'b1111;
    while (lane_ready != 4'b1111) @(negedge clk);
    check_rounded(0, "lane copy");
    train_enable = 1'b1;

    // A, trained
    mark_block(0);
    repeat (30) @(negedge clk);
    send_spectrum(0, spectrum_a);
    repeat (200) @(negedge clk);
    send_results(results_a);

    // C, spectrum while update 1 reads E1
    while (update_beats < 1) @(negedge clk);
    mark_block(1);
    send_spectrum(1, spectrum_c);
    if (update_beats >= 250 || update_count != 16'd0) begin
      $display("ERROR block C's spectrum ended after update 1 had read E1");
      errors++;
    end
    mark_block(2);

    // B's spectrum and C's results from the first cycle after update 1's last read
    while (!dut.capture_release) @(negedge clk);
    expect_updates(0, "when update 1 frees E0 and E1");
    spectrum_b_cycle = cycle;
    fork
      send_spectrum(2, spectrum_b);
      send_results(results_c);
    join
    while (update_count != 16'd1) @(negedge clk);
    check_rounded(1, "after update 1");
    repeat (100) @(negedge clk);
    send_results(results_b);

    // D, results first while update 2 reads its last bin, spectrum once update 2 is in use
    mark_block(3);
    while (!(dut.gradient_active && dut.gradient_phase && dut.gradient_bin == 8'd254)) @(negedge clk);
    expect_updates(1, "when block D's results start");
    send_results(results_d);
    while (update_count != 16'd2) @(negedge clk);
    check_rounded(2, "after update 2");
    repeat (50) @(negedge clk);
    send_spectrum(3, spectrum_d);
    repeat (3) @(negedge clk);
    if (update_busy) begin
      $display("ERROR update_busy high after block D's spectrum, which must be skipped");
      errors++;
    end

    // E, trained
    repeat (50) @(negedge clk);
    mark_block(0);
    repeat (30) @(negedge clk);
    send_spectrum(0, spectrum_e);
    repeat (100) @(negedge clk);
    send_results(results_e);
    while (update_count != 16'd3) @(negedge clk);
    repeat (3000) @(negedge clk);
    expect_updates(3, "at the end");

    $readmemh({directory, "/master3.hex"}, master);
    check_master("after three updates", master);
    check_rounded(3, "after update 3");
    if (accepted_after_release != 1 || skipped_at_release != 1) begin
      $display("ERROR decisions at the release of E0 and E1: %0d accepted, %0d skipped, expected 1 and 1",
               accepted_after_release, skipped_at_release);
      errors++;
    end

    // latency of each update from its block's mark (A, B, E are marks 0, 2, 4)
    block_of = '{0, 2, 4};
    for (int u = 0; u < 3; u++) begin
      if (latency_seen[u] != done_cycle[u] - 1 - mark_cycle[block_of[u]]) begin
        $display("ERROR update %0d: TRAIN_LATENCY %0d, expected %0d", u + 1, latency_seen[u],
                 done_cycle[u] - 1 - mark_cycle[block_of[u]]);
        errors++;
      end
      $display("FIGURE chain_update%0d_latency %0d", u + 1, latency_seen[u]);
    end
    $display("FIGURE block_b_spectrum_ahead_of_update1_in_use %0d", done_cycle[0] - spectrum_b_cycle);
  endtask

  initial begin
    for (int p = 0; p < 4; p++) begin
      beats[p] = 0;
      last_beat[p] = -10;
      grant_wait[p] = 0;
      release_wait[p] = 0;
    end
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    if ($value$plusargs("vectors=%s", directory)) begin
      own_run();
    end else if ($value$plusargs("model=%s", directory)) begin
      model_run();
    end else if ($value$plusargs("chain=%s", directory)) begin
      chain_run();
    end else begin
      $display("ERROR none of +vectors=, +model= or +chain= given");
      errors++;
    end

    repeat (20) @(negedge clk);
    if (!train_idle) begin
      $display("ERROR train_idle low at the end");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS svr_train");
    end else begin
      $display("FAIL svr_train with %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #400000;
    $display("FAIL svr_train watchdog");
    $finish;
  end

endmodule
