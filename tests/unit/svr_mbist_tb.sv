// Unit testbench of the BIST controller with collared stand-in macros
`timescale 1ps / 1ps

module svr_mbist_tb;

  localparam int CORE_HALF = 444;
  localparam int REG_HALF = 2500;
  localparam int MARCH_CYCLES = 2560;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #700;
    forever #(REG_HALF) clk_reg = ~clk_reg;
  end

  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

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
  logic [3:0] ctl_idle = 4'hF;
  logic       dealer_idle = 1'b1;
  logic       merge_idle = 1'b1;
  logic       train_idle = 1'b1;
  logic       clear_request;
  logic       bist_window;
  logic       mbist_request;

  logic         bist_request;
  logic         bist_done_pulse;
  logic [23:0]  bist_fail;
  logic         bist_busy;
  logic         input_hold;
  logic [3:0]   bist_active_part;
  logic [31:0]  bist_addr_part;
  logic [3:0]   bist_op_part;
  logic [3:0]   bist_pattern_part;
  logic [19:0]  bist_fail_part;
  logic         bist_active;
  logic [7:0]   bist_addr;
  logic         bist_op;
  logic         bist_pattern;
  logic [3:0]   bist_fail_top;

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
  logic         master_read_valid;
  logic [7:0]   master_read_bin;

  svr_clocks u_clocks (
    .clk_core       (clk_core),
    .clk_reg        (clk_reg),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .scan_en        (1'b0),
    .clear_request  (clear_request),
    .bist_window    (bist_window),
    .part_wake      (4'd0),
    .ctl_idle       (ctl_idle),
    .front_request  (1'b0),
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
    .load_done        (1'b0),
    .master_read_valid(master_read_valid),
    .master_read_bin  (master_read_bin),
    .master_read_done (1'b0),
    .master_read_data ('0),
    .bist_request     (bist_request),
    .bist_done_pulse  (bist_done_pulse),
    .bist_fail        (bist_fail),
    .bist_busy        (bist_busy),
    .update_busy      (1'b0),
    .copy_busy        (1'b0),
    .lane_ready       (4'd0),
    .update_count     (16'd0),
    .train_latency    (16'd0)
  );

  svr_mbist u_mbist (
    .clk              (mbist_clk),
    .rst_n            (core_rst_n_hard),
    .core_rst_n       (core_rst_n),
    .bist_request     (bist_request),
    .dealer_idle      (dealer_idle),
    .merge_idle       (merge_idle),
    .train_idle       (train_idle),
    .ctl_idle         (ctl_idle_q),
    .input_hold       (input_hold),
    .bist_window      (bist_window),
    .bist_active      (bist_active),
    .bist_addr        (bist_addr),
    .bist_op          (bist_op),
    .bist_pattern     (bist_pattern),
    .bist_fail_top    (bist_fail_top),
    .bist_active_part (bist_active_part),
    .bist_addr_part   (bist_addr_part),
    .bist_op_part     (bist_op_part),
    .bist_pattern_part(bist_pattern_part),
    .bist_fail_part   (bist_fail_part),
    .bist_done_pulse  (bist_done_pulse),
    .bist_fail        (bist_fail),
    .bist_busy        (bist_busy),
    .clear_request    (clear_request),
    .clock_request    (mbist_request)
  );

  // partitions
  int part_accesses [4];

  svr_mbist_stub_part u_part0 (
    .clk(part_clk[0]), .rst_n(part_rst_n[0]), .bist_active(bist_active_part[0]), .bist_addr(bist_addr_part[7:0]),
    .bist_op(bist_op_part[0]), .bist_pattern(bist_pattern_part[0]), .bist_fail(bist_fail_part[4:0]), .accesses(part_accesses[0]));
  svr_mbist_stub_part u_part1 (
    .clk(part_clk[1]), .rst_n(part_rst_n[1]), .bist_active(bist_active_part[1]), .bist_addr(bist_addr_part[15:8]),
    .bist_op(bist_op_part[1]), .bist_pattern(bist_pattern_part[1]), .bist_fail(bist_fail_part[9:5]), .accesses(part_accesses[1]));
  svr_mbist_stub_part u_part2 (
    .clk(part_clk[2]), .rst_n(part_rst_n[2]), .bist_active(bist_active_part[2]), .bist_addr(bist_addr_part[23:16]),
    .bist_op(bist_op_part[2]), .bist_pattern(bist_pattern_part[2]), .bist_fail(bist_fail_part[14:10]), .accesses(part_accesses[2]));
  svr_mbist_stub_part u_part3 (
    .clk(part_clk[3]), .rst_n(part_rst_n[3]), .bist_active(bist_active_part[3]), .bist_addr(bist_addr_part[31:24]),
    .bist_op(bist_op_part[3]), .bist_pattern(bist_pattern_part[3]), .bist_fail(bist_fail_part[19:15]), .accesses(part_accesses[3]));

  // top macros on their unit clocks
  logic [127:0] master_rdata;
  logic [63:0]  e0_rdata;
  logic [63:0]  e1_rdata;
  logic [63:0]  merge_rdata;

  svr_sram_256x128 u_master_ram (.clk(train_clk), .rst_n(core_rst_n), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata('0), .rdata(master_rdata),
    .bist_active(bist_active), .bist_addr(bist_addr), .bist_op(bist_op), .bist_pattern(bist_pattern), .bist_fail(bist_fail_top[0]));
  svr_sram_256x64 u_e0_ram (.clk(train_clk), .rst_n(core_rst_n), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata('0), .rdata(e0_rdata),
    .bist_active(bist_active), .bist_addr(bist_addr), .bist_op(bist_op), .bist_pattern(bist_pattern), .bist_fail(bist_fail_top[1]));
  svr_sram_256x64 u_e1_ram (.clk(train_clk), .rst_n(core_rst_n), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata('0), .rdata(e1_rdata),
    .bist_active(bist_active), .bist_addr(bist_addr), .bist_op(bist_op), .bist_pattern(bist_pattern), .bist_fail(bist_fail_top[2]));
  svr_sram_256x64 u_merge_ram (.clk(merge_clk), .rst_n(core_rst_n), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata('0), .rdata(merge_rdata),
    .bist_active(bist_active), .bist_addr(bist_addr), .bist_op(bist_op), .bist_pattern(bist_pattern), .bist_fail(bist_fail_top[3]));

  int train_accesses = 0;
  int merge_accesses = 0;

  always @(posedge train_clk) begin
    if (bist_active) begin
      train_accesses <= train_accesses + 1;
    end
  end

  always @(posedge merge_clk) begin
    if (bist_active) begin
      merge_accesses <= merge_accesses + 1;
    end
  end

  // BIST must never meet a busy unit
  int errors = 0;

  always @(posedge clk_core) begin
    if ((bist_active || bist_active_part != 4'd0) && !(dealer_idle && merge_idle && train_idle && ctl_idle == 4'hF)) begin
      $display("ERROR BIST active while a unit is busy");
      errors++;
    end
    if (bist_busy && !input_hold && !clear_request && core_rst_n) begin
      $display("ERROR input not held during BIST");
      errors++;
    end
  end

  // register port master
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int cycles;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    cycles = 0;
    do begin
      @(posedge clk_reg);
      cycles++;
      if (cycles > 20000) begin
        $fatal(1, "no acknowledge for address %h", addr);
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    reg_req <= 1'b0;
    do begin
      @(posedge clk_reg);
    end while (reg_ack);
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

  // one stuck data bit in macro number m of the BIST_FAIL order
  task automatic inject(input int m, input logic on);
    if (on) begin
      case (m)
        0: force u_part0.u_bank0.u_macro.rd_out[3] = 1'b1;
        1: force u_part0.u_bank1.u_macro.rd_out[30] = 1'b1;
        2: force u_part0.u_bank2.u_macro.rd_out[60] = 1'b1;
        3: force u_part0.u_bank3.u_macro.rd_out[90] = 1'b1;
        4: force u_part0.u_tap.u_macro.rd_out[127] = 1'b1;
        5: force u_part1.u_bank0.u_macro.rd_out[0] = 1'b1;
        6: force u_part1.u_bank1.u_macro.rd_out[1] = 1'b1;
        7: force u_part1.u_bank2.u_macro.rd_out[2] = 1'b1;
        8: force u_part1.u_bank3.u_macro.rd_out[3] = 1'b1;
        9: force u_part1.u_tap.u_macro.rd_out[4] = 1'b1;
        10: force u_part2.u_bank0.u_macro.rd_out[5] = 1'b1;
        11: force u_part2.u_bank1.u_macro.rd_out[6] = 1'b1;
        12: force u_part2.u_bank2.u_macro.rd_out[7] = 1'b1;
        13: force u_part2.u_bank3.u_macro.rd_out[8] = 1'b1;
        14: force u_part2.u_tap.u_macro.rd_out[9] = 1'b1;
        15: force u_part3.u_bank0.u_macro.rd_out[10] = 1'b1;
        16: force u_part3.u_bank1.u_macro.rd_out[11] = 1'b1;
        17: force u_part3.u_bank2.u_macro.rd_out[12] = 1'b1;
        18: force u_part3.u_bank3.u_macro.rd_out[13] = 1'b1;
        19: force u_part3.u_tap.u_macro.rd_out[14] = 1'b1;
        20: force u_master_ram.u_macro.rd_out[15] = 1'b1;
        21: force u_e0_ram.u_macro.rd_out[16] = 1'b1;
        22: force u_e1_ram.u_macro.rd_out[63] = 1'b1;
        23: force u_merge_ram.u_macro.rd_out[62] = 1'b1;
        default: begin
        end
      endcase
    end else begin
      case (m)
        0: release u_part0.u_bank0.u_macro.rd_out[3];
        1: release u_part0.u_bank1.u_macro.rd_out[30];
        2: release u_part0.u_bank2.u_macro.rd_out[60];
        3: release u_part0.u_bank3.u_macro.rd_out[90];
        4: release u_part0.u_tap.u_macro.rd_out[127];
        5: release u_part1.u_bank0.u_macro.rd_out[0];
        6: release u_part1.u_bank1.u_macro.rd_out[1];
        7: release u_part1.u_bank2.u_macro.rd_out[2];
        8: release u_part1.u_bank3.u_macro.rd_out[3];
        9: release u_part1.u_tap.u_macro.rd_out[4];
        10: release u_part2.u_bank0.u_macro.rd_out[5];
        11: release u_part2.u_bank1.u_macro.rd_out[6];
        12: release u_part2.u_bank2.u_macro.rd_out[7];
        13: release u_part2.u_bank3.u_macro.rd_out[8];
        14: release u_part2.u_tap.u_macro.rd_out[9];
        15: release u_part3.u_bank0.u_macro.rd_out[10];
        16: release u_part3.u_bank1.u_macro.rd_out[11];
        17: release u_part3.u_bank2.u_macro.rd_out[12];
        18: release u_part3.u_bank3.u_macro.rd_out[13];
        19: release u_part3.u_tap.u_macro.rd_out[14];
        20: release u_master_ram.u_macro.rd_out[15];
        21: release u_e0_ram.u_macro.rd_out[16];
        22: release u_e1_ram.u_macro.rd_out[63];
        23: release u_merge_ram.u_macro.rd_out[62];
        default: begin
        end
      endcase
    end
  endtask

  task automatic clear_counts;
    u_part0.accesses = 0;
    u_part1.accesses = 0;
    u_part2.accesses = 0;
    u_part3.accesses = 0;
    train_accesses = 0;
    merge_accesses = 0;
  endtask

  int part_resets = 0;

  always @(negedge part_rst_n[2]) begin
    part_resets++;
  end

  int   resets_before;
  logic hold_seen;

  initial begin
    repeat (4) @(posedge clk_reg);
    rst_core_n <= 1'b1;
    rst_reg_n <= 1'b1;
    @(posedge core_rst_n_hard);
    repeat (40) @(posedge clk_core);

    // drain: units busy at the request, released one by one
    write_reg(12'h001, 32'h0000_000F);
    dealer_idle <= 1'b0;
    train_idle <= 1'b0;
    ctl_idle <= 4'b1101;
    clear_counts();
    resets_before = part_resets;
    hold_seen = 1'b0;
    fork
      write_reg(12'h005, 32'h0000_0001);
      begin
        @(posedge input_hold);
        hold_seen = 1'b1;
        repeat (100) @(posedge clk_core);
        dealer_idle <= 1'b1;
        repeat (50) @(posedge clk_core);
        ctl_idle <= 4'b1111;
        repeat (20) @(posedge clk_core);
        ctl_idle <= 4'b0111;
        repeat (20) @(posedge clk_core);
        ctl_idle <= 4'b1111;
        repeat (70) @(posedge clk_core);
        train_idle <= 1'b1;
      end
    join
    check(hold_seen, "input held on request");
    check(!input_hold && !bist_busy, "hold released at the end");
    for (int p = 0; p < 4; p++) begin
      check(part_accesses[p] == MARCH_CYCLES, $sformatf("partition %0d saw %0d BIST accesses", p, part_accesses[p]));
    end
    check(train_accesses == MARCH_CYCLES && merge_accesses == MARCH_CYCLES, $sformatf("top macros saw %0d and %0d BIST accesses", train_accesses, merge_accesses));
    check(part_resets == resets_before + 1, "partition reset by the clear");
    check_read(12'h004, 32'h0000_0001);
    check_read(12'h006, 32'h0000_0000);
    check_read(12'h001, 32'h0000_0000);

    // a stuck bit in each macro in turn
    for (int m = 0; m < 24; m++) begin
      inject(m, 1'b1);
      write_reg(12'h005, 32'h0000_0001);
      inject(m, 1'b0);
      check_read(12'h006, 32'h0000_0001 << m);
      check_read(12'h004, 32'h0000_0001);
    end

    // result kept across other accesses, cleared by a new start
    write_reg(12'h001, 32'h0000_0003);
    check_read(12'h006, 32'h0080_0000);
    fork
      write_reg(12'h005, 32'h0000_0001);
      begin
        @(posedge bist_busy);
        repeat (3) @(posedge clk_core);
        check(u_regs.u_core.bist_fail_bits == 24'd0 && !u_regs.u_core.bist_done, "result cleared at start");
      end
    join
    check_read(12'h006, 32'h0000_0000);

    // two stuck bits at once
    inject(7, 1'b1);
    inject(22, 1'b1);
    write_reg(12'h005, 32'h0000_0001);
    inject(7, 1'b0);
    inject(22, 1'b0);
    check_read(12'h006, 32'h0040_0080);

    // a core reset clears the result
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    @(posedge clk_core);
    rst_core_n <= 1'b1;
    check_read(12'h006, 32'h0000_0000);
    check_read(12'h004, 32'h0000_0000);

    if (errors != 0) begin
      $fatal(1, "svr_mbist_tb: %0d errors", errors);
    end
    $display("svr_mbist_tb PASS");
    $finish;
  end

  initial begin
    #400_000_000;
    $fatal(1, "watchdog");
  end

endmodule
