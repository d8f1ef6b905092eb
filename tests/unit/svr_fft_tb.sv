// Unit testbench of svr_fft with four data banks and the partition's bank schedule
`timescale 1ns / 1ps

module svr_fft_tb;

  localparam int CASES = 11;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] phase;
  int cycle = 0;
  int errors = 0;

  always #0.444 clk = ~clk;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      phase <= 2'd1;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Engine behind its own clock gate
  logic             engine_clk;
  logic             fwd_start = 1'b0;
  logic [2:0]       fwd_slot = 3'd0;
  logic             fwd_busy;
  logic             fwd_done;
  logic             inv_start = 1'b0;
  logic [2:0]       inv_slot = 3'd0;
  logic             inv_busy;
  logic             inv_done;
  logic [3:0]       bank_ce;
  logic [3:0]       bank_we;
  logic [3:0][7:0]  bank_addr;
  logic [3:0][127:0] bank_wdata;
  logic [3:0][127:0] bank_rdata;
  logic             clock_request;

  svr_clock_gate u_gate (
    .clk        (clk),
    .enable     (clock_request | ~rst_n),
    .test_enable(1'b0),
    .gated_clk  (engine_clk)
  );

  svr_fft u_fft (
    .clk          (engine_clk),
    .rst_n        (rst_n),
    .phase        (phase),
    .fwd_start    (fwd_start),
    .fwd_slot     (fwd_slot),
    .fwd_busy     (fwd_busy),
    .fwd_done     (fwd_done),
    .inv_start    (inv_start),
    .inv_slot     (inv_slot),
    .inv_busy     (inv_busy),
    .inv_done     (inv_done),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata),
    .bank_rdata   (bank_rdata),
    .clock_request(clock_request)
  );

  // Macro input registers: the engine's request before phases 0 and 2, the
  // loading client's before phases 1 and 3
  logic [3:0]        client_ce = '0;
  logic [3:0]        client_we = '0;
  logic [3:0][7:0]   client_addr = '0;
  logic [3:0][127:0] client_wdata = '0;
  logic [3:0]        ram_ce;
  logic [3:0]        ram_we;
  logic [3:0][7:0]   ram_addr;
  logic [3:0][127:0] ram_wdata;
  logic              engine_turn;

  assign engine_turn = phase[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= '0;
      ram_we <= '0;
    end else if (engine_turn) begin
      ram_ce <= bank_ce;
      ram_we <= bank_we;
      ram_addr <= bank_addr;
      ram_wdata <= bank_wdata;
    end else begin
      ram_ce <= client_ce;
      ram_we <= client_we;
      ram_addr <= client_addr;
      ram_wdata <= client_wdata;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    svr_sram_256x128 u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .ce          (ram_ce[b]),
      .we          (ram_we[b]),
      .addr        (ram_addr[b]),
      .wdata       (ram_wdata[b]),
      .rdata       (bank_rdata[b]),
      .bist_active (1'b0),
      .bist_addr   (8'd0),
      .bist_op     (1'b0),
      .bist_pattern(1'b0),
      .bist_fail   ()
    );
  end

  // Bank mapping of the block implementation: bank (d3 + d2 + d1 + 2 d0[1]) mod 4, row {d3, d2, d0[1]}
  function automatic logic [1:0] word_bank(input int w);
    int digit3;
    int digit2;
    int digit1;
    int high0;
    digit3 = (w >> 5) & 3;
    digit2 = (w >> 3) & 3;
    digit1 = (w >> 1) & 3;
    high0 = w & 1;
    return 2'((digit3 + digit2 + digit1 + 2 * high0) % 4);
  endfunction

  function automatic logic [4:0] word_row(input int w);
    return 5'((((w >> 5) & 3) << 3) | (((w >> 3) & 3) << 1) | (w & 1));
  endfunction

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("ERROR %s", message);
    end
    errors++;
  endtask

  // Phase rules and in-place order: the engine reads only before phase 0,
  // writes only before phase 2, and writes back every word it read before it
  // reads that word again
  int reads [4][256];
  int writes [4][256];

  always @(posedge clk) begin
    if (rst_n) begin
      if ((^{fwd_busy, fwd_done, inv_busy, inv_done, bank_ce, bank_we, clock_request}) === 1'bx) begin
        fail($sformatf("cycle %0d: unknown control output", cycle));
      end
      if (!engine_turn && (bank_ce != 4'b0000)) begin
        fail($sformatf("cycle %0d: engine request outside its phases (phase %0d)", cycle, phase));
      end
      if ((phase == 2'd3) && (bank_we != 4'b0000)) begin
        fail($sformatf("cycle %0d: engine write in the read phase", cycle));
      end
      if ((phase == 2'd1) && (bank_ce != 4'b0000) && (bank_we != 4'b1111)) begin
        fail($sformatf("cycle %0d: engine read in the write phase", cycle));
      end
      if (engine_turn) begin
        for (int b = 0; b < 4; b++) begin
          if (bank_ce[b] && !bank_we[b]) begin
            if (reads[b][bank_addr[b]] != writes[b][bank_addr[b]]) begin
              fail($sformatf("cycle %0d: bank %0d row %0d read again before its write-back", cycle, b, bank_addr[b]));
            end
            reads[b][bank_addr[b]]++;
          end
          if (bank_ce[b] && bank_we[b]) begin
            if (reads[b][bank_addr[b]] != writes[b][bank_addr[b]] + 1) begin
              fail($sformatf("cycle %0d: bank %0d row %0d written without a read", cycle, b, bank_addr[b]));
            end
            writes[b][bank_addr[b]]++;
          end
        end
      end
    end
  end

  // Client accesses in phases 1 and 3
  task automatic wait_client_turn();
    @(negedge clk);
    while (phase[0]) begin
      @(negedge clk);
    end
  endtask

  task automatic client_write(input int slot, input int w, input logic [127:0] data);
    logic [1:0] b;
    b = word_bank(w);
    wait_client_turn();
    client_ce[b] = 1'b1;
    client_we[b] = 1'b1;
    client_addr[b] = 8'(slot * 32 + int'(word_row(w)));
    client_wdata[b] = data;
    @(negedge clk);
    client_ce[b] = 1'b0;
    client_we[b] = 1'b0;
  endtask

  task automatic client_read(input int slot, input int w, output logic [127:0] data);
    logic [1:0] b;
    b = word_bank(w);
    wait_client_turn();
    client_ce[b] = 1'b1;
    client_we[b] = 1'b0;
    client_addr[b] = 8'(slot * 32 + int'(word_row(w)));
    @(negedge clk);
    client_ce[b] = 1'b0;
    @(negedge clk);
    data = bank_rdata[b];
  endtask

  // Vectors from svr_fft_reference.py
  logic [127:0] given [CASES * 128];
  logic [127:0] expected [CASES * 128];

  task automatic load_slot(input int slot, input int index);
    for (int w = 0; w < 128; w++) begin
      client_write(slot, w, given[index * 128 + w]);
    end
  endtask

  task automatic check_slot(input int slot, input int index, input string name);
    logic [127:0] data;
    int mismatches;
    mismatches = 0;
    for (int w = 0; w < 128; w++) begin
      client_read(slot, w, data);
      if (data !== expected[index * 128 + w]) begin
        if (mismatches < 4) begin
          $display("ERROR %s: slot %0d word %0d is %h, expected %h", name, slot, w, data, expected[index * 128 + w]);
        end
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%s: %0d of 128 words differ", name, mismatches));
    end else begin
      $display("check %s: 128 words match", name);
    end
  endtask

  // Job starts and completions
  int fwd_started;
  int inv_started;
  int fwd_cycles;
  int inv_cycles;

  task automatic start_forward(input int slot);
    @(negedge clk);
    fwd_start = 1'b1;
    fwd_slot = 3'(slot);
    fwd_started = cycle;
    @(negedge clk);
    fwd_start = 1'b0;
  endtask

  task automatic start_inverse(input int slot);
    @(negedge clk);
    inv_start = 1'b1;
    inv_slot = 3'(slot);
    inv_started = cycle;
    @(negedge clk);
    inv_start = 1'b0;
  endtask

  task automatic start_both(input int forward_slot, input int inverse_slot);
    @(negedge clk);
    fwd_start = 1'b1;
    fwd_slot = 3'(forward_slot);
    inv_start = 1'b1;
    inv_slot = 3'(inverse_slot);
    fwd_started = cycle;
    inv_started = cycle;
    @(negedge clk);
    fwd_start = 1'b0;
    inv_start = 1'b0;
  endtask

  task automatic wait_forward();
    @(negedge clk);
    while (!fwd_done) begin
      @(negedge clk);
    end
    fwd_cycles = cycle - fwd_started;
  endtask

  task automatic wait_inverse();
    @(negedge clk);
    while (!inv_done) begin
      @(negedge clk);
    end
    inv_cycles = cycle - inv_started;
  endtask

  task automatic wait_idle();
    repeat (4) @(negedge clk);
    if (fwd_busy || inv_busy || clock_request) begin
      fail($sformatf("cycle %0d: engine still requests its clock after its jobs", cycle));
    end
  endtask

  // Sequence
  string vectors;
  int file;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "FAIL: no +vectors=DIR given");
    end
    file = $fopen({vectors, "/svr_fft_expect.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "FAIL: cannot open %s/svr_fft_expect.hex", vectors);
    end
    $fclose(file);
    $readmemh({vectors, "/svr_fft_input.hex"}, given);
    $readmemh({vectors, "/svr_fft_expect.hex"}, expected);

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    check_bank_map();

    // Forward alone, then its inverse in place
    load_slot(2, 0);
    start_forward(2);
    wait_forward();
    $display("forward alone: %0d cycles", fwd_cycles);
    wait_idle();
    check_slot(2, 0, "forward alone");
    start_inverse(2);
    wait_inverse();
    $display("inverse alone: %0d cycles", inv_cycles);
    wait_idle();
    check_slot(2, 1, "inverse alone");

    // Both started in one cycle
    load_slot(5, 2);
    load_slot(0, 3);
    start_both(5, 0);
    fork
      wait_forward();
      wait_inverse();
    join
    $display("forward and inverse together: %0d and %0d cycles", fwd_cycles, inv_cycles);
    wait_idle();
    check_slot(5, 2, "forward beside inverse");
    check_slot(0, 3, "inverse beside forward");

    // Inverse joining a running forward, with loading traffic beside them
    load_slot(7, 4);
    start_forward(7);
    fork
      begin
        repeat (151) @(negedge clk);
        start_inverse(5);
        wait_inverse();
      end
      wait_forward();
      load_slot(1, 8);
    join
    $display("staggered: forward %0d cycles, inverse %0d cycles", fwd_cycles, inv_cycles);
    wait_idle();
    check_slot(7, 4, "forward, inverse joining");
    check_slot(5, 5, "inverse joining a forward");

    // Forward joining a running inverse
    start_inverse(7);
    fork
      begin
        repeat (302) @(negedge clk);
        start_forward(0);
        wait_forward();
      end
      wait_inverse();
    join
    $display("staggered: inverse %0d cycles, forward %0d cycles", inv_cycles, fwd_cycles);
    wait_idle();
    check_slot(7, 6, "inverse, forward joining");
    check_slot(0, 7, "forward joining an inverse");
    check_slot(1, 8, "loading beside the engine");

    // Full-scale corners
    load_slot(3, 9);
    load_slot(4, 10);
    start_both(3, 4);
    fork
      wait_forward();
      wait_inverse();
    join
    wait_idle();
    check_slot(3, 9, "forward of full-scale corners");
    check_slot(4, 10, "inverse of full-scale corners");

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  // Shared bank map
  logic [7:0] map_point;
  logic [1:0] map_bank;
  logic [4:0] map_row;

  svr_fft_bank_map u_map_check (
    .point(map_point),
    .bank (map_bank),
    .row  (map_row)
  );

  task automatic check_bank_map();
    for (int p = 0; p < 256; p++) begin
      map_point = 8'(p);
      #0.01;
      if ((map_bank != word_bank(p / 2)) || (map_row != word_row(p / 2))) begin
        fail($sformatf("bank map of point %0d gives bank %0d row %0d", p, map_bank, map_row));
      end
    end
  endtask

  initial begin
    #2000000;
    $fatal(1, "FAIL: timeout");
  end

endmodule
