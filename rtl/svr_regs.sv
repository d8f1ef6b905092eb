// Register port: front on clk_reg, register file on clk_core
module svr_regs (
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         clk,
  input  logic         clk_free,
  input  logic         rst_core_n,
  input  logic         rst_n,
  input  logic         rst_n_hard,
  output logic         clock_request,

  // register port pins
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // configuration
  output logic [3:0]   lane_enable,
  output logic         train_enable,
  output logic [4:0]   step_shift,
  output logic [15:0]  slicer_spacing,
  output logic         slicer_qam16,
  output logic [39:0]  offset,
  output logic [191:0] combine,
  output logic [191:0] beat_weight,

  // tap loads
  output logic         load_valid,
  output logic [7:0]   load_bin,
  output logic [4:0]   load_mask,
  output logic         load_all,
  output logic [127:0] load_data,
  input  logic         load_done,

  // master reads
  output logic         master_read_valid,
  output logic [7:0]   master_read_bin,
  input  logic         master_read_done,
  input  logic [127:0] master_read_data,

  // BIST
  output logic         bist_request,
  input  logic         bist_done_pulse,
  input  logic [23:0]  bist_fail,
  input  logic         bist_busy,

  // status
  input  logic         update_busy,
  input  logic         copy_busy,
  input  logic [3:0]   lane_ready,
  input  logic [15:0]  update_count,
  input  logic [15:0]  train_latency
);

  // crossing
  logic        front_request;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  // core reset as the front sees it
  // The front watches the pin, the pin synchronized into the core domain, which
  // falls a cycle ahead of the stretched reset, and the stretched reset itself.
  // For a pulse of two core cycles or more they leave no gap between the pin
  // falling and the stretched reset.
  logic        core_reset_early_n;

  svr_sync u_core_reset_early_sync (
    .clk(clk_free),
    .d  (rst_core_n),
    .q  (core_reset_early_n)
  );

  svr_regs_front u_front (
    .clk          (clk_reg),
    .rst_n        (rst_reg_n),
    .core_reset_n ({rst_core_n, core_reset_early_n, rst_n_hard}),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .front_request(front_request),
    .hold_write   (hold_write),
    .hold_addr    (hold_addr),
    .hold_wdata   (hold_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata)
  );

  svr_regs_core u_core (
    .clk              (clk),
    .clk_free         (clk_free),
    .rst_n            (rst_n),
    .rst_n_hard       (rst_n_hard),
    .clock_request    (clock_request),
    .front_request    (front_request),
    .hold_write       (hold_write),
    .hold_addr        (hold_addr),
    .hold_wdata       (hold_wdata),
    .core_ack         (core_ack),
    .core_rdata       (core_rdata),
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

endmodule
