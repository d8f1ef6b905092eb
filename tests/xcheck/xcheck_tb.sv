// Four-state check of the top level's control outputs after reset
`timescale 1ps/1ps

module xcheck_tb;

  localparam int CORE_HALF = 444;
  localparam int REG_HALF = 2500;
  localparam int RESET_REG_CYCLES = 4;
  localparam int SETTLE_CORE_CYCLES = 40;
  localparam int CHECK_CORE_CYCLES = 200;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        stokes_ready;
  logic        eq_valid;
  logic [9:0]  eq_x_re;
  logic [9:0]  eq_x_im;
  logic [9:0]  eq_y_re;
  logic [9:0]  eq_y_im;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [20:0] scan_out;

  logic checking = 1'b0;
  int   errors = 0;
  int   core_checks = 0;
  int   reg_checks = 0;
  logic [1:0] idle_unknown = '0;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(REG_HALF) clk_reg = ~clk_reg;

  houstonia_svr dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .stokes_valid(1'b0),
    .stokes_ready(stokes_ready),
    .stokes_s0   (10'd0),
    .stokes_s1   (10'd0),
    .stokes_s2   (10'd0),
    .stokes_s3   (10'd0),
    .eq_valid    (eq_valid),
    .eq_x_re     (eq_x_re),
    .eq_x_im     (eq_x_im),
    .eq_y_re     (eq_y_re),
    .eq_y_im     (eq_y_im),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (12'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_in     (21'd0),
    .scan_out    (scan_out)
  );

  // Partition boundary, read at the instance pins so a netlist with the
  // partitions as macros can be checked the same way
  logic [3:0]  part_din_ready;
  logic [3:0]  part_dout_valid;
  logic [3:0]  part_dout_last;
  logic [3:0]  part_spec_valid;
  logic [3:0]  part_tap_grant;
  logic [3:0]  part_ctl_idle;
  logic [19:0] part_bist_fail;

  assign part_din_ready = {dut.u_part3.din_ready, dut.u_part2.din_ready, dut.u_part1.din_ready, dut.u_part0.din_ready};
  assign part_dout_valid = {dut.u_part3.dout_valid, dut.u_part2.dout_valid, dut.u_part1.dout_valid, dut.u_part0.dout_valid};
  assign part_dout_last = {dut.u_part3.dout_last, dut.u_part2.dout_last, dut.u_part1.dout_last, dut.u_part0.dout_last};
  assign part_spec_valid = {dut.u_part3.spec_valid, dut.u_part2.spec_valid, dut.u_part1.spec_valid, dut.u_part0.spec_valid};
  assign part_tap_grant = {dut.u_part3.tap_grant, dut.u_part2.tap_grant, dut.u_part1.tap_grant, dut.u_part0.tap_grant};
  assign part_ctl_idle = {dut.u_part3.ctl_idle, dut.u_part2.ctl_idle, dut.u_part1.ctl_idle, dut.u_part0.ctl_idle};
  assign part_bist_fail = {dut.u_part3.bist_fail, dut.u_part2.bist_fail, dut.u_part1.bist_fail, dut.u_part0.bist_fail};

  task automatic report(input string name, input string value);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ps: %s = %s is unknown", $time, name, value);
    end
  endtask

  // core outputs, sampled half a cycle after the edge that set them
  always @(negedge clk_core) begin
    if (checking) begin
      core_checks++;
      if ($isunknown(stokes_ready)) report("stokes_ready", $sformatf("%b", stokes_ready));
      if ($isunknown(eq_valid)) report("eq_valid", $sformatf("%b", eq_valid));
      if ($isunknown(scan_out)) report("scan_out", $sformatf("%b", scan_out));

      // partition outputs, reached by the reset behind their root gates
      if ($isunknown(part_din_ready)) report("partition din_ready", $sformatf("%b", part_din_ready));
      if ($isunknown(part_dout_valid)) report("partition dout_valid", $sformatf("%b", part_dout_valid));
      if ($isunknown(part_spec_valid)) report("partition spec_valid", $sformatf("%b", part_spec_valid));
      if ($isunknown(part_tap_grant)) report("partition tap_grant", $sformatf("%b", part_tap_grant));
      if ($isunknown(part_ctl_idle)) report("partition ctl_idle", $sformatf("%b", part_ctl_idle));
      if ($isunknown(part_bist_fail)) report("partition bist_fail", $sformatf("%b", part_bist_fail));
      for (int p = 0; p < 4; p++) begin
        if (part_dout_valid[p] === 1'b1 && $isunknown(part_dout_last[p])) report($sformatf("u_part%0d dout_last with dout_valid", p), "x");
      end

      // qualified by eq_valid
      if (eq_valid === 1'b1) begin
        if ($isunknown(eq_x_re)) report("eq_x_re with eq_valid", $sformatf("%b", eq_x_re));
        if ($isunknown(eq_x_im)) report("eq_x_im with eq_valid", $sformatf("%b", eq_x_im));
        if ($isunknown(eq_y_re)) report("eq_y_re with eq_valid", $sformatf("%b", eq_y_re));
        if ($isunknown(eq_y_im)) report("eq_y_im with eq_valid", $sformatf("%b", eq_y_im));
      end else begin
        idle_unknown[0] |= $isunknown({eq_x_re, eq_x_im, eq_y_re, eq_y_im});
      end
    end
  end

  // register port
  always @(negedge clk_reg) begin
    if (checking) begin
      reg_checks++;
      if ($isunknown(reg_ack)) report("reg_ack", $sformatf("%b", reg_ack));
      if (reg_ack === 1'b1) begin
        if ($isunknown(reg_rdata)) report("reg_rdata with reg_ack", $sformatf("%b", reg_rdata));
      end else begin
        idle_unknown[1] |= $isunknown(reg_rdata);
      end
    end
  end

  // Both resets overlap for a few register-clock cycles, then the core's
  // two-flop synchronizer and the 16-cycle stretch must run out before we look.
  initial begin
    repeat (RESET_REG_CYCLES) @(posedge clk_reg);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (SETTLE_CORE_CYCLES) @(posedge clk_core);
    checking = 1'b1;
    repeat (CHECK_CORE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    checking = 1'b0;

    // Unknowns that the valid or acknowledge hides are allowed, and listed for reference.
    if (idle_unknown[0]) $display("note: equalized samples unknown while eq_valid is low");
    if (idle_unknown[1]) $display("note: reg_rdata unknown while reg_ack is low");

    if (errors == 0 && core_checks > 0 && reg_checks > 0) begin
      $display("PASS houstonia_svr: %0d core and %0d register cycles without an unknown control output at the ports or partition pins", core_checks, reg_checks);
    end else begin
      $display("FAIL houstonia_svr: %0d unknown values in %0d core and %0d register cycles", errors, core_checks, reg_checks);
    end
    $finish;
  end

endmodule
