// Partition stand-in for the BIST bench: pin registers and five collared macros
`timescale 1ps / 1ps

module svr_mbist_stub_part (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_active,
  input  logic [7:0] bist_addr,
  input  logic       bist_op,
  input  logic       bist_pattern,
  output logic [4:0] bist_fail,
  output int         accesses
);

  logic       rst_q;
  logic       active_q;
  logic [7:0] addr_q;
  logic       op_q;
  logic       pattern_q;
  logic [4:0] fail_raw;
  logic [127:0] rdata [5];

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    active_q <= rst_q & bist_active;
    addr_q <= bist_addr;
    op_q <= bist_op;
    pattern_q <= bist_pattern;
    bist_fail <= rst_q ? fail_raw : 5'd0;
  end

  initial accesses = 0;

  always @(posedge clk) begin
    if (active_q) begin
      accesses <= accesses + 1;
    end
  end

  svr_sram_256x128 u_bank0 (.clk(clk), .rst_n(rst_q), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata('0), .rdata(rdata[0]),
    .bist_active(active_q), .bist_addr(addr_q), .bist_op(op_q), .bist_pattern(pattern_q), .bist_fail(fail_raw[0]));
  svr_sram_256x128 u_bank1 (.clk(clk), .rst_n(rst_q), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata('0), .rdata(rdata[1]),
    .bist_active(active_q), .bist_addr(addr_q), .bist_op(op_q), .bist_pattern(pattern_q), .bist_fail(fail_raw[1]));
  svr_sram_256x128 u_bank2 (.clk(clk), .rst_n(rst_q), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata('0), .rdata(rdata[2]),
    .bist_active(active_q), .bist_addr(addr_q), .bist_op(op_q), .bist_pattern(pattern_q), .bist_fail(fail_raw[2]));
  svr_sram_256x128 u_bank3 (.clk(clk), .rst_n(rst_q), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata('0), .rdata(rdata[3]),
    .bist_active(active_q), .bist_addr(addr_q), .bist_op(op_q), .bist_pattern(pattern_q), .bist_fail(fail_raw[3]));
  svr_sram_256x128 u_tap (.clk(clk), .rst_n(rst_q), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata('0), .rdata(rdata[4]),
    .bist_active(active_q), .bist_addr(addr_q), .bist_op(op_q), .bist_pattern(pattern_q), .bist_fail(fail_raw[4]));

endmodule
