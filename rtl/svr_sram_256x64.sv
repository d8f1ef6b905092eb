// 256x64 single-port SRAM with its BIST collar
module svr_sram_256x64 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic         bist_active,
  input  logic [7:0]   bist_addr,
  input  logic         bist_op,
  input  logic         bist_pattern,
  output logic         bist_fail
);

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [63:0] ram_wdata;

  assign ram_ce = bist_active | ce;
  assign ram_we = bist_active ? bist_op : we;
  assign ram_addr = bist_active ? bist_addr : addr;
  assign ram_wdata = bist_active ? {64{bist_pattern}} : wdata;

  fakeram_256x64 u_macro (
    .clk    (clk),
    .ce_in  (ram_ce),
    .we_in  (ram_we),
    .addr_in(ram_addr),
    .wd_in  (ram_wdata),
    .rd_out (rdata)
  );

  // compare stage
  logic bist_active_q;
  logic compare_q;
  logic expect_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active_q <= 1'b0;
      compare_q <= 1'b0;
      expect_q <= 1'b0;
    end else begin
      bist_active_q <= bist_active;
      compare_q <= bist_active & ~bist_op;
      expect_q <= bist_pattern;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_active & ~bist_active_q) begin
      bist_fail <= 1'b0;
    end else if (compare_q && (rdata != {64{expect_q}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
