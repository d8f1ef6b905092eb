// Four-state check of the partition's control outputs after reset
`timescale 1ps/1ps

module xcheck_partition_tb;

  localparam int CORE_HALF = 444;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 20;
  localparam int CHECK_CYCLES = 200;

  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
  logic         din_ready;
  logic         dout_valid;
  logic [127:0] dout_data;
  logic         dout_last;
  logic         spec_valid;
  logic [63:0]  spec_data;
  logic         tap_grant;
  logic         ctl_idle;
  logic [4:0]   bist_fail;
  logic [3:0]   scan_out;

  logic checking = 1'b0;
  int   errors = 0;
  int   checks = 0;
  logic [2:0] idle_unknown = '0;

  always #(CORE_HALF) clk_core = ~clk_core;

  // The merge holds dout_ready high while it has room, as after a reset.
  svr_partition dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .din_valid   (1'b0),
    .din_ready   (din_ready),
    .din_data    (128'd0),
    .din_old     (1'b0),
    .din_new     (1'b0),
    .din_train   (1'b0),
    .din_last    (1'b0),
    .dout_valid  (dout_valid),
    .dout_ready  (1'b1),
    .dout_data   (dout_data),
    .dout_last   (dout_last),
    .spec_valid  (spec_valid),
    .spec_data   (spec_data),
    .tap_req     (1'b0),
    .tap_grant   (tap_grant),
    .tap_valid   (1'b0),
    .tap_bin     (8'd0),
    .tap_mask    (5'd0),
    .tap_data    (128'd0),
    .ctl_enable  (1'b0),
    .ctl_idle    (ctl_idle),
    .bist_active (1'b0),
    .bist_addr   (8'd0),
    .bist_op     (1'b0),
    .bist_pattern(1'b0),
    .bist_fail   (bist_fail),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  task automatic report(input string name, input string value);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ps: %s = %s is unknown", $time, name, value);
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      checks++;
      if ($isunknown(din_ready)) report("din_ready", $sformatf("%b", din_ready));
      if ($isunknown(dout_valid)) report("dout_valid", $sformatf("%b", dout_valid));
      if ($isunknown(spec_valid)) report("spec_valid", $sformatf("%b", spec_valid));
      if ($isunknown(tap_grant)) report("tap_grant", $sformatf("%b", tap_grant));
      if ($isunknown(ctl_idle)) report("ctl_idle", $sformatf("%b", ctl_idle));
      if ($isunknown(bist_fail)) report("bist_fail", $sformatf("%b", bist_fail));
      if ($isunknown(scan_out)) report("scan_out", $sformatf("%b", scan_out));

      // qualified by their valid
      if (dout_valid === 1'b1) begin
        if ($isunknown(dout_last)) report("dout_last with dout_valid", $sformatf("%b", dout_last));
        if ($isunknown(dout_data)) report("dout_data with dout_valid", $sformatf("%h", dout_data));
      end else begin
        idle_unknown[0] |= $isunknown(dout_last);
        idle_unknown[1] |= $isunknown(dout_data);
      end
      if (spec_valid === 1'b1) begin
        if ($isunknown(spec_data)) report("spec_data with spec_valid", $sformatf("%h", spec_data));
      end else begin
        idle_unknown[2] |= $isunknown(spec_data);
      end
    end
  end

  // The top holds the partition reset for the 16 cycles of its stretch.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    checking = 1'b0;

    // Unknowns that the valid hides are allowed, and listed for reference.
    if (idle_unknown[0]) $display("note: dout_last unknown while dout_valid is low");
    if (idle_unknown[1]) $display("note: dout_data unknown while dout_valid is low");
    if (idle_unknown[2]) $display("note: spec_data unknown while spec_valid is low");

    if (errors == 0 && checks > 0) begin
      $display("PASS svr_partition: %0d cycles without an unknown control output", checks);
    end else begin
      $display("FAIL svr_partition: %0d unknown values in %0d cycles", errors, checks);
    end
    $finish;
  end

endmodule
