// Unit testbench of svr_partition against the reference model's partition vectors
`timescale 1ns / 1ps

module svr_partition_tb;

  // run settings
  string case_dir;
  string test_name;
  int    lanes;
  int    block_target;
  int    word_spacing;
  int    segment_cycles;
  int    update_period;
  int    ready_drop;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // dut
  logic         din_valid = 1'b0;
  logic         din_ready;
  logic [127:0] din_data = '0;
  logic         din_old = 1'b0;
  logic         din_new = 1'b0;
  logic         din_train = 1'b0;
  logic         din_last = 1'b0;
  logic         dout_valid;
  logic         dout_ready = 1'b0;
  logic [127:0] dout_data;
  logic         dout_last;
  logic         spec_valid;
  logic [63:0]  spec_data;
  logic         tap_req = 1'b0;
  logic         tap_grant;
  logic         tap_valid = 1'b0;
  logic [7:0]   tap_bin = '0;
  logic [4:0]   tap_mask = '0;
  logic [127:0] tap_data = '0;
  logic         ctl_enable = 1'b0;
  logic         ctl_idle;
  logic         bist_active = 1'b0;
  logic [7:0]   bist_addr = '0;
  logic         bist_op = 1'b0;
  logic         bist_pattern = 1'b0;
  logic [4:0]   bist_fail;
  logic [3:0]   scan_out;

  svr_partition dut (
    .clk_core    (clk),
    .rst_n       (rst_n),
    .din_valid   (din_valid),
    .din_ready   (din_ready),
    .din_data    (din_data),
    .din_old     (din_old),
    .din_new     (din_new),
    .din_train   (din_train),
    .din_last    (din_last),
    .dout_valid  (dout_valid),
    .dout_ready  (dout_ready),
    .dout_data   (dout_data),
    .dout_last   (dout_last),
    .spec_valid  (spec_valid),
    .spec_data   (spec_data),
    .tap_req     (tap_req),
    .tap_grant   (tap_grant),
    .tap_valid   (tap_valid),
    .tap_bin     (tap_bin),
    .tap_mask    (tap_mask),
    .tap_data    (tap_data),
    .ctl_enable  (ctl_enable),
    .ctl_idle    (ctl_idle),
    .bist_active (bist_active),
    .bist_addr   (bist_addr),
    .bist_op     (bist_op),
    .bist_pattern(bist_pattern),
    .bist_fail   (bist_fail),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  // vectors
  logic [127:0] case_din [4096];
  logic [3:0]   case_flags [4096];
  logic [127:0] case_dout [4096];
  int           case_words;
  logic [63:0]  case_spec [256];
  logic [127:0] case_taps [256];
  int           case_blocks;

  // stimulus as sent: word, flags {last, train, new, old}, earliest cycle
  logic [127:0] send_data [$];
  logic [3:0]   send_flags [$];
  longint       send_time [$];
  int           expect_block [$];

  int errors = 0;
  int error_limit = 10;

  task automatic fail(input string text);
    errors++;
    if (errors <= error_limit) begin
      $display("ERROR %0d: %s", cycle, text);
    end
  endtask

  function automatic int count_lines(input string path);
    int    file;
    int    lines;
    string text;
    lines = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      return 0;
    end
    while ($fgets(text, file) > 0) begin
      lines++;
    end
    $fclose(file);
    return lines;
  endfunction

  // Build the word stream of one partition: with one lane every segment goes out with both
  // flags (segment 0 old only); as lane 0 of four the partition gets segment 4k as the old
  // half and segment 4k+1 as the new half of block 4k.
  task automatic build_stream();
    int segments;
    segments = case_words / 64;
    if (lanes == 1) begin
      for (int s = 0; s < segments; s++) begin
        for (int w = 0; w < 64; w++) begin
          send_data.push_back(case_din[64 * s + w]);
          send_flags.push_back(case_flags[64 * s + w]);
          send_time.push_back(longint'(s) * segment_cycles + (longint'(w) * segment_cycles) / 64);
        end
      end
      for (int b = 0; b < case_blocks && b < block_target; b++) begin
        expect_block.push_back(b);
      end
    end else begin
      for (int k = 0; k < block_target; k++) begin
        int block;
        block = 4 * (k % ((case_blocks + 3) / 4));
        for (int half = 0; half < 2; half++) begin
          for (int w = 0; w < 64; w++) begin
            logic [3:0] flags;
            flags[3] = w == 63;
            flags[2] = (half == 0) && (k == 0) && (block == 0);
            flags[1] = half == 1;
            flags[0] = half == 0;
            send_data.push_back(case_din[64 * (block + half) + w]);
            send_flags.push_back(flags);
            send_time.push_back(longint'(4 * k + half) * segment_cycles + (longint'(w) * segment_cycles) / 64);
          end
        end
        expect_block.push_back(block);
      end
    end
  endtask

  // block in, as the dealer drives it
  logic din_ready_seen = 1'b0;
  int   sent = 0;
  longint start_cycle = 0;
  longint last_send = -100;

  logic restart = 1'b0;

  always @(posedge clk) begin
    din_ready_seen <= din_ready;
    if (restart) begin
      sent <= 0;
      start_cycle <= cycle;
      din_valid <= 1'b0;
    end else if (rst_n && ctl_enable && din_ready_seen && sent < send_data.size() && cycle >= send_time[sent] + start_cycle && cycle - last_send >= word_spacing) begin
      din_valid <= 1'b1;
      din_data <= send_data[sent];
      din_last <= send_flags[sent][3];
      din_train <= send_flags[sent][2];
      din_new <= send_flags[sent][1];
      din_old <= send_flags[sent][0];
      sent <= sent + 1;
      last_send <= cycle;
    end else begin
      din_valid <= 1'b0;
      din_data <= 'x;
    end
  end

  // results out, checked word by word
  logic   dout_ready_q = 1'b0;
  int     ready_low_words = 0;
  int     received = 0;
  longint block_end [$];

  always @(posedge clk) begin
    dout_ready <= rst_n && (ready_drop == 0 || ($urandom % 100) >= ready_drop);
    dout_ready_q <= dout_ready;
    if (!dout_ready_q) begin
      ready_low_words <= ready_low_words + (dout_valid ? 1 : 0);
    end else begin
      ready_low_words <= 0;
    end
    if (ready_low_words > 8) begin
      fail("more than eight result words after dout_ready fell");
    end
    if (restart) begin
      received <= 0;
      block_end.delete();
    end else if (dout_valid) begin
      int block;
      int word;
      block = received / 64;
      word = received % 64;
      if (block >= expect_block.size()) begin
        fail("result word beyond the expected blocks");
      end else begin
        if (dout_data !== case_dout[64 * expect_block[block] + word]) begin
          fail($sformatf("block %0d (case block %0d) word %0d: got %032h expected %032h", block, expect_block[block], word, dout_data, case_dout[64 * expect_block[block] + word]));
        end
        if (dout_last !== (word == 63)) begin
          fail($sformatf("dout_last wrong at block %0d word %0d", block, word));
        end
      end
      if (word == 63) begin
        block_end.push_back(cycle);
      end
      received <= received + 1;
    end
  end

  // training spectrum
  int spec_count = 0;

  always @(posedge clk) begin
    if (restart) begin
      spec_count <= 0;
    end else if (spec_valid) begin
      if (spec_count < 256 && spec_data !== case_spec[spec_count]) begin
        fail($sformatf("spectrum beat %0d: got %016h expected %016h", spec_count, spec_data, case_spec[spec_count]));
      end
      spec_count <= spec_count + 1;
    end
  end

  // tap bus, as the training unit drives it
  logic   tap_grant_seen = 1'b0;
  longint longest_grant_wait = 0;
  int     updates = 0;

  always @(posedge clk) begin
    tap_grant_seen <= tap_grant;
  end

  task automatic tap_transfer(input logic [4:0] mask);
    longint requested;
    @(negedge clk);
    tap_req = 1'b1;
    requested = cycle;
    while (!tap_grant_seen) begin
      @(negedge clk);
    end
    if (cycle - requested > longest_grant_wait) begin
      longest_grant_wait = cycle - requested;
    end
    for (int k = 0; k < 256; k++) begin
      tap_valid = 1'b1;
      tap_bin = 8'(k);
      tap_mask = mask;
      tap_data = case_taps[k];
      @(negedge clk);
      tap_valid = 1'b0;
      tap_data = 'x;
      @(negedge clk);
    end
    tap_req = 1'b0;
    while (tap_grant_seen) begin
      @(negedge clk);
    end
    updates++;
  endtask

  // clock-gate and enable activity
  longint bank_enable_cycles = 0;
  longint tap_enable_cycles = 0;
  longint measured_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      measured_cycles <= measured_cycles + 1;
      bank_enable_cycles <= bank_enable_cycles + longint'($countones(dut.bank_ce));
      tap_enable_cycles <= tap_enable_cycles + longint'(dut.tap_ram_ce);
    end
  end

  // Reset in mid-traffic: every output must fall within three cycles, and the stream then
  // starts again from segment 0 as soon as din_ready allows.
  int reset_at;

  initial begin
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (reset_at > 0) begin
      wait (cycle == reset_at);
      @(negedge clk);
      rst_n = 1'b0;
      for (int k = 0; k < 16; k++) begin
        @(negedge clk);
        if (k >= 3 && (din_ready || dout_valid || spec_valid || tap_grant || ctl_idle)) begin
          fail("output not held low in reset");
        end
      end
      restart = 1'b1;
      rst_n = 1'b1;
      @(negedge clk);
      restart = 1'b0;
    end
  end

  // BIST: a short march over every address, clean and then with a stuck read bit in one
  // bank and in the tap memory, checking which fail bit each sets
  task automatic march(input logic [4:0] expected);
    for (int pass = 0; pass < 4; pass++) begin
      for (int address = 0; address < 256; address++) begin
        @(negedge clk);
        bist_active = 1'b1;
        bist_addr = 8'(address);
        bist_op = (pass % 2) == 0;
        bist_pattern = pass >= 2;
      end
    end
    @(negedge clk);
    bist_active = 1'b0;
    repeat (4) @(negedge clk);
    if (bist_fail !== expected) begin
      fail($sformatf("bist_fail %05b, expected %05b", bist_fail, expected));
    end
  endtask

  task automatic bist_test();
    march(5'b00000);
    force dut.u_bank2.rdata[77] = 1'b0;
    march(5'b00100);
    release dut.u_bank2.rdata[77];
    force dut.u_tap_ram.rdata[3] = 1'b1;
    march(5'b10000);
    release dut.u_tap_ram.rdata[3];
    march(5'b00000);
  endtask

  // Tap updates rewrite the same words, so results stay as the model gives them while the
  // transfers hold bin passes back.
  initial begin
    wait (rst_n);
    if (test_name == "bist") begin
      wait (0);
    end
    repeat (20) @(posedge clk);
    tap_transfer(5'b11111);
    ctl_enable = 1'b1;
    start_cycle = cycle;
    if (update_period > 0) begin
      forever begin
        repeat (update_period) @(posedge clk);
        if (received >= 64 * expect_block.size()) begin
          break;
        end
        tap_transfer(5'b01111);
      end
    end
  end

  initial begin
    int segments;
    longint watchdog;

    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/partition_disp";
    if (!$value$plusargs("test=%s", test_name)) test_name = "one_lane";
    if (!$value$plusargs("blocks=%d", block_target)) block_target = 24;
    if (!$value$plusargs("spacing=%d", word_spacing)) word_spacing = 2;
    if (!$value$plusargs("segment=%d", segment_cycles)) segment_cycles = 0;
    if (!$value$plusargs("update=%d", update_period)) update_period = 0;
    if (!$value$plusargs("ready_drop=%d", ready_drop)) ready_drop = 0;
    void'($value$plusargs("error_limit=%d", error_limit));
    lanes = (test_name == "one_lane") ? 1 : 4;

    case_words = count_lines({case_dir, "/din.hex"});
    $readmemh({case_dir, "/din.hex"}, case_din);
    $readmemh({case_dir, "/din_flags.hex"}, case_flags);
    $readmemh({case_dir, "/dout.hex"}, case_dout);
    $readmemh({case_dir, "/spec.hex"}, case_spec);
    $readmemh({case_dir, "/tapwords.hex"}, case_taps);
    segments = case_words / 64;
    case_blocks = segments - 1;
    if (segments < 2 || count_lines({case_dir, "/dout.hex"}) != 64 * case_blocks || count_lines({case_dir, "/spec.hex"}) != 256) begin
      $display("ERROR: vectors in %s missing or short", case_dir);
      $finish;
    end
    if (test_name == "bist") begin
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      repeat (4) @(negedge clk);
      bist_test();
      if (errors == 0) begin
        $display("PASS %s", test_name);
      end else begin
        $display("FAIL %s (%0d errors)", test_name, errors);
      end
      $finish;
    end
    build_stream();
    $display("case %s, test %s, %0d blocks expected, %0d words to send", case_dir, test_name, expect_block.size(), send_data.size());

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    watchdog = 4000 * longint'(expect_block.size()) + 20000 + longint'(update_period > 0 ? 2000 * expect_block.size() : 0);
    while (received < 64 * expect_block.size() && cycle < watchdog) begin
      @(posedge clk);
    end
    if (received < 64 * expect_block.size()) begin
      fail($sformatf("timeout: %0d of %0d result words", received, 64 * expect_block.size()));
    end
    repeat (200) @(posedge clk);
    while (tap_req) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);

    // idle macros keep their enables low
    for (int k = 0; k < 100; k++) begin
      @(negedge clk);
      if (dut.bank_ce != 4'd0 || dut.tap_ram_ce) begin
        fail("macro enable high while idle");
        break;
      end
    end

    // A half-loaded block may stay behind, and must not hold ctl_idle low.
    if (!ctl_idle) begin
      fail("ctl_idle low after the last block");
    end
    if (received != 64 * expect_block.size()) begin
      fail($sformatf("%0d result words, expected %0d", received, 64 * expect_block.size()));
    end
    if (spec_count != 256) begin
      fail($sformatf("%0d spectrum beats, expected 256", spec_count));
    end

    if (block_end.size() >= 8) begin
      int first;
      int last;
      // middle half only: the first blocks fill the slots and the last ones drain them
      first = block_end.size() / 4;
      last = (3 * block_end.size()) / 4;
      $display("FIGURE cycles_per_block %0.1f", real'(block_end[last] - block_end[first]) / real'(last - first));
    end
    $display("FIGURE tap_updates %0d", updates);
    $display("FIGURE longest_grant_wait %0d", longest_grant_wait);
    $display("FIGURE bank_enable_rate %0.3f", real'(bank_enable_cycles) / real'(4 * measured_cycles));
    $display("FIGURE tap_enable_rate %0.3f", real'(tap_enable_cycles) / real'(measured_cycles));
    if (errors == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAIL %s (%0d errors)", test_name, errors);
    end
    $finish;
  end

endmodule
