// Unit testbench of the register port with the reset and gate unit
`timescale 1ps / 1ps

module svr_regs_tb;

  localparam int CORE_HALF = 444;
  localparam int REG_HALF = 2500;

  // clocks
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #1300;
    forever #(REG_HALF) clk_reg = ~clk_reg;
  end

  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // register port
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // reset and gates
  logic       core_rst_n;
  logic       core_rst_n_hard;
  logic       reg_rst_n;
  logic [3:0] part_rst_n;
  logic [3:0] ctl_idle_q;
  logic [3:0] part_clk;
  logic       front_clk;
  logic       dealer_clk;
  logic       merge_clk;
  logic       train_clk;
  logic       mbist_clk;
  logic       regs_clk;
  logic       regs_request;
  logic [3:0] part_wake = 4'd0;
  logic [3:0] ctl_idle = 4'hF;
  logic       front_request = 1'b0;
  logic       scan_en = 1'b0;
  logic       clear_request;
  logic       bist_window;

  // register outputs
  logic [3:0]   lane_enable;
  logic         train_enable;
  logic [4:0]   step_shift;
  logic [15:0]  slicer_spacing;
  logic         slicer_qam16;
  logic [39:0]  offset;
  logic [191:0] combine;
  logic [191:0] beat_weight;
  logic         load_valid;
  logic [7:0]   load_bin;
  logic [4:0]   load_mask;
  logic         load_all;
  logic [127:0] load_data;
  logic         load_done = 1'b0;
  logic         master_read_valid;
  logic [7:0]   master_read_bin;
  logic         master_read_done = 1'b0;
  logic [127:0] master_read_data = '0;
  logic         bist_request;
  logic         bist_done_pulse;
  logic [23:0]  bist_fail;
  logic         bist_busy;
  logic         input_hold;
  logic         mbist_request;

  logic         update_busy = 1'b0;
  logic         copy_busy = 1'b1;
  logic [3:0]   lane_ready = 4'hA;
  logic [15:0]  update_count = 16'h1234;
  logic [15:0]  train_latency = 16'h0FED;

  svr_clocks u_clocks (
    .clk_core       (clk_core),
    .clk_reg        (clk_reg),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .scan_en        (scan_en),
    .clear_request  (clear_request),
    .bist_window    (bist_window),
    .part_wake      (part_wake),
    .ctl_idle       (ctl_idle),
    .front_request  (front_request),
    .dealer_request (1'b0),
    .merge_request  (1'b0),
    .train_request  (1'b0),
    .mbist_request  (mbist_request),
    .regs_request   (regs_request),
    .core_rst_n     (core_rst_n),
    .core_rst_n_hard(core_rst_n_hard),
    .reg_rst_n      (reg_rst_n),
    .part_rst_n     (part_rst_n),
    .ctl_idle_q     (ctl_idle_q),
    .part_clk       (part_clk),
    .front_clk      (front_clk),
    .dealer_clk     (dealer_clk),
    .merge_clk      (merge_clk),
    .train_clk      (train_clk),
    .mbist_clk      (mbist_clk),
    .regs_clk       (regs_clk)
  );

  svr_regs u_regs (
    .clk_reg          (clk_reg),
    .rst_reg_n        (reg_rst_n),
    .clk              (regs_clk),
    .clk_free         (clk_core),
    .rst_core_n       (rst_core_n),
    .rst_n            (core_rst_n),
    .rst_n_hard       (core_rst_n_hard),
    .clock_request    (regs_request),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .lane_enable      (lane_enable),
    .train_enable     (train_enable),
    .step_shift       (step_shift),
    .slicer_spacing   (slicer_spacing),
    .slicer_qam16     (slicer_qam16),
    .offset           (offset),
    .combine          (combine),
    .beat_weight      (beat_weight),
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
    .bist_request     (bist_request),
    .bist_done_pulse  (bist_done_pulse),
    .bist_fail        (bist_fail),
    .bist_busy        (bist_busy),
    .update_busy      (update_busy),
    .copy_busy        (copy_busy),
    .lane_ready       (lane_ready),
    .update_count     (update_count),
    .train_latency    (train_latency)
  );

  // BIST controller with idle units and fixed fail bits
  logic [3:0]  bist_active_part;
  logic [31:0] bist_addr_part;
  logic [3:0]  bist_op_part;
  logic [3:0]  bist_pattern_part;
  logic        bist_active;
  logic [7:0]  bist_addr;
  logic        bist_op;
  logic        bist_pattern;

  svr_mbist u_mbist (
    .clk              (mbist_clk),
    .rst_n            (core_rst_n_hard),
    .core_rst_n       (core_rst_n),
    .bist_request     (bist_request),
    .dealer_idle      (1'b1),
    .merge_idle       (1'b1),
    .train_idle       (1'b1),
    .ctl_idle         (ctl_idle_q),
    .input_hold       (input_hold),
    .bist_window      (bist_window),
    .bist_active      (bist_active),
    .bist_addr        (bist_addr),
    .bist_op          (bist_op),
    .bist_pattern     (bist_pattern),
    .bist_fail_top    (4'b1001),
    .bist_active_part (bist_active_part),
    .bist_addr_part   (bist_addr_part),
    .bist_op_part     (bist_op_part),
    .bist_pattern_part(bist_pattern_part),
    .bist_fail_part   (20'h0_0420),
    .bist_done_pulse  (bist_done_pulse),
    .bist_fail        (bist_fail),
    .bist_busy        (bist_busy),
    .clear_request    (clear_request),
    .clock_request    (mbist_request)
  );

  // training unit stand-in: loads and master reads take a programmable time
  int          load_delay = 20;
  int          load_timer = 0;
  int          load_count = 0;
  logic [7:0]  last_load_bin;
  logic [4:0]  last_load_mask;
  logic        last_load_all;
  logic [127:0] last_load_data;
  int          read_timer = 0;
  logic [7:0]  read_bin;

  always @(posedge clk_core) begin
    load_done <= 1'b0;
    master_read_done <= 1'b0;
    if (!core_rst_n) begin
      load_timer = 0;
      read_timer = 0;
    end else begin
      if (load_valid) begin
        if (load_timer != 0) begin
          $fatal(1, "load request while a load is in progress");
        end
        load_timer = load_delay;
        last_load_bin <= load_bin;
        last_load_mask <= load_mask;
        last_load_all <= load_all;
        last_load_data <= load_data;
      end else if (load_timer == 1) begin
        load_timer = 0;
        load_count++;
        load_done <= 1'b1;
      end else if (load_timer != 0) begin
        load_timer--;
      end

      if (master_read_valid) begin
        read_timer = 7;
        read_bin = master_read_bin;
      end else if (read_timer == 1) begin
        read_timer = 0;
        master_read_done <= 1'b1;
        master_read_data <= {4{24'd0, read_bin}} ^ 128'h4444_3333_2222_1111_0000_0000_0000_0000;
      end else if (read_timer != 0) begin
        read_timer--;
      end
    end
  end

  // register port master
  logic abort = 1'b0;
  logic access_done;
  int   errors = 0;

  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int cycles;
    access_done = 1'b0;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    cycles = 0;
    do begin
      @(posedge clk_reg);
      cycles++;
      if (cycles > 4000) begin
        $fatal(1, "no acknowledge for address %h", addr);
      end
    end while (!reg_ack && !abort);
    rdata = reg_rdata;
    reg_req <= 1'b0;
    if (abort) begin
      return;
    end
    cycles = 0;
    do begin
      @(posedge clk_reg);
      cycles++;
      if (cycles > 100) begin
        $fatal(1, "acknowledge stuck high");
      end
    end while (reg_ack);
    access_done = 1'b1;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, addr, 32'd0, value);
    if (value !== expected) begin
      $display("ERROR read %h: got %h expected %h", addr, value, expected);
      errors++;
    end
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR %s", message);
      errors++;
    end
  endtask

  // The acknowledge of a write must never come before the write took effect.
  logic [3:0] expected_lanes = 4'd0;
  logic       lanes_checked = 1'b0;

  always @(posedge reg_ack) begin
    if (reg_write && reg_addr == 12'h001) begin
      lanes_checked = 1'b1;
      if (lane_enable !== reg_wdata[3:0]) begin
        $display("ERROR CONTROL write %h acknowledged before it took effect (lanes %h)", reg_wdata, lane_enable);
        errors++;
      end
    end
  end

  // gate watch: count gated edges of partition 2
  int part2_edges = 0;

  always @(posedge part_clk[2]) begin
    part2_edges++;
  end

  int regs_edges = 0;

  always @(posedge regs_clk) begin
    regs_edges++;
  end

  task automatic reset_core_pulse(input int cycles);
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    repeat (cycles) @(posedge clk_core);
    rst_core_n <= 1'b1;
  endtask

  task automatic reset_reg_pulse(input int cycles);
    @(posedge clk_reg);
    rst_reg_n <= 1'b0;
    repeat (cycles) @(posedge clk_reg);
    rst_reg_n <= 1'b1;
  endtask

  logic [31:0] value;
  int          low_cycles;
  int          edges_before;

  initial begin
    repeat (4) @(posedge clk_reg);
    rst_core_n <= 1'b1;
    rst_reg_n <= 1'b1;

    // reset stretch and gates during reset
    low_cycles = 0;
    @(posedge core_rst_n_hard);
    reset_core_pulse(1);
    @(negedge core_rst_n);
    while (!core_rst_n) begin
      @(posedge clk_core);
      low_cycles++;
    end
    check(low_cycles >= 16, $sformatf("core reset stretched to %0d cycles", low_cycles));
    repeat (20) @(posedge clk_core);
    edges_before = part2_edges;
    repeat (20) @(posedge clk_core);
    check(part2_edges == edges_before, "root gate closes when idle");

    // reset values
    check_read(12'h000, 32'h5356_0001);
    check_read(12'h001, 32'h0000_0000);
    check_read(12'h002, 32'h0000_0010);
    check_read(12'h003, 32'h0000_1000);
    check_read(12'h004, 32'h0000_00A8);
    check_read(12'h006, 32'h0000_0000);
    check_read(12'h007, 32'h0000_1234);
    check_read(12'h008, 32'h0000_0FED);
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        check_read(12'h020 + 12'(4 * j + i), (i == j) ? 32'd1024 : 32'd0);
        check_read(12'h030 + 12'(4 * j + i), 32'd0);
      end
    end

    // read-back of every writable register
    write_reg(12'h001, 32'hFFFF_FFF5);
    check_read(12'h001, 32'h0000_0015);
    check(lane_enable == 4'h5 && train_enable, "CONTROL outputs");
    write_reg(12'h001, 32'h0000_0000);
    write_reg(12'h002, 32'hFFFF_FFE3);
    check_read(12'h002, 32'h0000_0003);
    check(step_shift == 5'd3, "STEP output");
    write_reg(12'h003, 32'hFFFE_1234);
    check_read(12'h003, 32'h0000_1234);
    write_reg(12'h003, 32'h0001_0777);
    check_read(12'h003, 32'h0001_0777);
    check(slicer_spacing == 16'h0777 && slicer_qam16, "SLICER outputs");
    for (int i = 0; i < 4; i++) begin
      write_reg(12'h010 + 12'(i), 32'hFFFF_FC00 | 32'(i * 37 + 5));
    end
    for (int i = 0; i < 4; i++) begin
      check_read(12'h010 + 12'(i), 32'(i * 37 + 5));
      check(offset[i * 10 +: 10] == 10'(i * 37 + 5), "OFFSET output");
    end
    for (int k = 0; k < 16; k++) begin
      write_reg(12'h020 + 12'(k), 32'hABC0_0000 | 32'(k * 211 + 1));
      write_reg(12'h030 + 12'(k), 32'(k * 173 + 2048));
    end
    for (int k = 0; k < 16; k++) begin
      check_read(12'h020 + 12'(k), 32'(k * 211 + 1) & 32'hFFF);
      check_read(12'h030 + 12'(k), 32'(k * 173 + 2048) & 32'hFFF);
      check(combine[k * 12 +: 12] == 12'(k * 211 + 1), "COMBINE output");
      check(beat_weight[k * 12 +: 12] == 12'(k * 173 + 2048), "BEAT output");
    end
    write_reg(12'h040, 32'hFFFF_FF17);
    check_read(12'h040, 32'h0000_0017);
    for (int t = 0; t < 4; t++) begin
      write_reg(12'h041 + 12'(t), 32'hFF00_0000 | 32'(24'h123456 + t));
    end
    for (int t = 0; t < 4; t++) begin
      check_read(12'h041 + 12'(t), 32'(24'h123456 + t));
    end
    write_reg(12'h045, 32'hDEAD_BEEF);
    check_read(12'h045, 32'hDEAD_BEEF);
    write_reg(12'h048, 32'h0000_01C3);
    check_read(12'h048, 32'h0000_00C3);

    // read-only, write-only and unlisted addresses
    write_reg(12'h000, 32'hFFFF_FFFF);
    check_read(12'h000, 32'h5356_0001);
    write_reg(12'h007, 32'hFFFF_FFFF);
    check_read(12'h007, 32'h0000_1234);
    check_read(12'h046, 32'd0);
    check_read(12'h047, 32'd0);
    check_read(12'h005, 32'd0);
    write_reg(12'h009, 32'hFFFF_FFFF);
    write_reg(12'hFFF, 32'hFFFF_FFFF);
    check_read(12'h009, 32'd0);
    check_read(12'h014, 32'd0);
    check_read(12'h050, 32'd0);
    check_read(12'hFFF, 32'd0);
    write_reg(12'h005, 32'h0000_0000);
    check(!bist_busy, "BIST write with bit 0 low starts nothing");

    // master reads through the training unit
    check_read(12'h049, 32'h0000_00C3);
    check_read(12'h04A, 32'h0000_00C3);
    check_read(12'h04B, 32'h2222_1111 ^ 32'h0000_00C3);
    check_read(12'h04C, 32'h4444_3333 ^ 32'h0000_00C3);

    // tap load waits for the training unit
    load_delay = 300;
    write_reg(12'h040, 32'h0000_0010);
    write_reg(12'h046, 32'h0000_020F);
    check(load_count == 1, "TAP_WRITE performed once");
    check(last_load_bin == 8'h10 && last_load_mask == 5'h0F && !last_load_all, "TAP_WRITE fields");
    check(last_load_data == {32'hDEAD_BEEF, 24'h123459, 24'h123458, 24'h123457, 24'h123456}, "TAP_WRITE data");
    check_read(12'h040, 32'h0000_0011);
    write_reg(12'h046, 32'h0000_011F);
    check(last_load_all && last_load_mask == 5'h1F, "TAP_WRITE every bin");
    check_read(12'h040, 32'h0000_0011);
    write_reg(12'h047, 32'h8765_4321);
    check(last_load_mask == 5'h10 && last_load_data[127:96] == 32'h8765_4321 && last_load_bin == 8'h11, "DISP_LOAD fields");
    check_read(12'h040, 32'h0000_0012);
    check_read(12'h045, 32'hDEAD_BEEF);
    check(load_count == 3, "three loads");

    // register-domain reset during a slow access, then an access in the first cycle after it
    for (int offset_cycles = 0; offset_cycles < 3; offset_cycles++) begin
      load_delay = 400;
      fork
        begin
          write_reg(12'h046, 32'h0000_0001);
        end
        begin
          repeat (10) @(posedge clk_reg);
          abort = 1'b1;
          reset_reg_pulse(1 + offset_cycles);
          abort = 1'b0;
        end
      join
      repeat (offset_cycles) @(posedge clk_reg);
      write_reg(12'h001, 32'(offset_cycles + 1));
      check(load_count == 4 + offset_cycles, $sformatf("interrupted load performed once (%0d)", load_count));
      check_read(12'h001, 32'(offset_cycles + 1));
    end

    // register-domain reset with nothing in flight, access in the first cycle after it
    load_delay = 20;
    for (int offset_cycles = 0; offset_cycles < 4; offset_cycles++) begin
      reset_reg_pulse(1 + offset_cycles);
      write_reg(12'h001, 32'h8 | 32'(offset_cycles));
      check_read(12'h001, 32'h8 | 32'(offset_cycles));
    end

    // review case S2: new access reaches the core while a load is busy
    load_delay = 600;
    fork
      begin
        write_reg(12'h046, 32'h0000_0001);
      end
      begin
        repeat (4) @(posedge clk_reg);
        abort = 1'b1;
        reset_reg_pulse(1);
        abort = 1'b0;
      end
    join
    write_reg(12'h001, 32'h0000_0006);
    check_read(12'h001, 32'h0000_0006);
    load_delay = 20;

    // core reset alone during a slow access: the access is redone and acknowledged
    write_reg(12'h040, 32'h0000_0020);
    load_delay = 300;
    load_count = 0;
    fork
      begin
        write_reg(12'h046, 32'h0000_0001);
      end
      begin
        repeat (20) @(posedge clk_reg);
        reset_core_pulse(1);
      end
    join
    check(access_done && load_count == 1, "load redone after a core reset");
    check(last_load_bin == 8'h00, "core reset clears TAP_BIN");
    check_read(12'h001, 32'h0000_0000);
    check_read(12'h002, 32'h0000_0010);

    // core reset alone, access started in each of the cycles after it ends
    load_delay = 20;
    for (int offset_cycles = 0; offset_cycles < 40; offset_cycles += 3) begin
      @(posedge clk_core);
      rst_core_n <= 1'b0;
      @(posedge clk_core);
      rst_core_n <= 1'b1;
      repeat (offset_cycles) @(posedge clk_core);
      @(posedge clk_reg);
      write_reg(12'h001, 32'(offset_cycles & 15));
      check_read(12'h001, 32'(offset_cycles & 15));
    end

    // The front takes about 20 core cycles to pass a request on, so these
    // starts put its arrival around the first core cycle after the reset.
    for (int offset_cycles = 0; offset_cycles < 24; offset_cycles++) begin
      reset_core_pulse(1);
      repeat (offset_cycles) @(posedge clk_core);
      write_reg(12'h002, 32'(offset_cycles + 1));
      check_read(12'h002, 32'(offset_cycles + 1));
    end

    // BIST: result survives the clear, configuration does not
    write_reg(12'h001, 32'h0000_0003);
    write_reg(12'h005, 32'h0000_0001);
    check(!bist_busy, "BIST ended before its acknowledge");
    check_read(12'h004, 32'h0000_00A9);
    check_read(12'h006, 32'h0090_0420);
    check_read(12'h001, 32'h0000_0000);
    write_reg(12'h001, 32'h0000_0002);
    check_read(12'h001, 32'h0000_0002);

    // only a core reset clears the BIST result
    reset_core_pulse(1);
    check_read(12'h006, 32'd0);
    check_read(12'h004, 32'h0000_00A8);

    // wake keeps the root gate open
    repeat (30) @(posedge clk_core);
    edges_before = part2_edges;
    part_wake[2] <= 1'b1;
    repeat (10) @(posedge clk_core);
    part_wake[2] <= 1'b0;
    repeat (30) @(posedge clk_core);
    check(part2_edges - edges_before >= 17 && part2_edges - edges_before <= 20, $sformatf("wake gives %0d edges", part2_edges - edges_before));
    edges_before = part2_edges;
    ctl_idle[2] <= 1'b0;
    repeat (10) @(posedge clk_core);
    ctl_idle[2] <= 1'b1;
    repeat (30) @(posedge clk_core);
    check(part2_edges - edges_before >= 18 && part2_edges - edges_before <= 22, $sformatf("busy partition gives %0d edges", part2_edges - edges_before));

    // register file clock stops between accesses
    repeat (30) @(posedge clk_core);
    edges_before = regs_edges;
    repeat (40) @(posedge clk_core);
    check(regs_edges == edges_before, "register file clock stops when idle");

    // scan shift opens every gate
    repeat (30) @(posedge clk_core);
    edges_before = part2_edges;
    scan_en <= 1'b1;
    repeat (20) @(posedge clk_core);
    scan_en <= 1'b0;
    repeat (10) @(posedge clk_core);
    check(part2_edges - edges_before >= 19 && part2_edges - edges_before <= 21, $sformatf("scan shift gives %0d edges", part2_edges - edges_before));

    check(lanes_checked, "CONTROL acknowledge checked");

    if (errors != 0) begin
      $fatal(1, "svr_regs_tb: %0d errors", errors);
    end
    $display("svr_regs_tb PASS");
    $finish;
  end

  initial begin
    #200_000_000;
    $fatal(1, "watchdog");
  end

endmodule
