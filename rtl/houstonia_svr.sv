// houstonia-svr equalizer cluster: shared top level and four partitions
module houstonia_svr (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  // Stokes input, west
  input  logic        stokes_valid,
  output logic        stokes_ready,
  input  logic [9:0]  stokes_s0,
  input  logic [9:0]  stokes_s1,
  input  logic [9:0]  stokes_s2,
  input  logic [9:0]  stokes_s3,

  // equalized output, east
  output logic        eq_valid,
  output logic [9:0]  eq_x_re,
  output logic [9:0]  eq_x_im,
  output logic [9:0]  eq_y_re,
  output logic [9:0]  eq_y_im,

  // register port, south
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // scan
  input  logic        scan_en,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out
);

  // The training latency counts from the Stokes port, so it includes the 15
  // cycles from a sample taken at the pins to the dealer taking it from svr_front.
  // This must follow any change of the front end's pipeline.
  localparam int FRONT_LATENCY = 15;

  // resets and clocks
  logic       core_rst_n;
  logic       core_rst_n_hard;
  logic       reg_rst_n;
  logic [3:0] part_rst_n;
  logic [3:0] part_clk;
  logic       front_clk;
  logic       dealer_clk;
  logic       merge_clk;
  logic       train_clk;
  logic       mbist_clk;
  logic       regs_clk;
  logic [3:0] ctl_idle;
  logic [3:0] ctl_idle_q;
  logic [3:0] part_wake;
  logic       front_request;
  logic       dealer_request;
  logic       merge_request;
  logic       train_request;
  logic       mbist_request;
  logic       regs_request;

  // configuration
  logic [3:0]   lane_enable;
  logic         train_enable;
  logic [4:0]   step_shift;
  logic [15:0]  slicer_spacing;
  logic         slicer_qam16;
  logic [39:0]  offset;
  logic [191:0] combine;
  logic [191:0] beat_weight;

  // register loads and master reads
  logic         load_valid;
  logic [7:0]   load_bin;
  logic [4:0]   load_mask;
  logic         load_all;
  logic [127:0] load_data;
  logic         load_done;
  logic         master_read_valid;
  logic [7:0]   master_read_bin;
  logic         master_read_done;
  logic [127:0] master_read_data;

  // training status
  logic         update_busy;
  logic         copy_busy;
  logic [3:0]   lane_ready;
  logic [15:0]  update_count;
  logic [15:0]  train_latency;
  logic [3:0]   tap_wake;
  logic         train_idle;

  // BIST
  logic         bist_request;
  logic         bist_done_pulse;
  logic [23:0]  bist_fail;
  logic         bist_busy;
  logic         input_hold;
  logic         bist_window;
  logic         clear_request;
  logic         bist_active;
  logic [7:0]   bist_addr;
  logic         bist_op;
  logic         bist_pattern;
  logic [3:0]   bist_fail_top;
  logic [2:0]   train_bist_fail;
  logic         merge_bist_fail;
  logic [3:0]   bist_active_part;
  logic [31:0]  bist_addr_part;
  logic [3:0]   bist_op_part;
  logic [3:0]   bist_pattern_part;
  logic [19:0]  bist_fail_part;

  // sample stream
  logic         sample_valid;
  logic         sample_ready;
  logic [63:0]  sample_data;

  // partition ports
  logic [3:0]   din_valid;
  logic [3:0]   din_ready;
  logic [511:0] din_data;
  logic [3:0]   din_old;
  logic [3:0]   din_new;
  logic [3:0]   din_train;
  logic [3:0]   din_last;
  logic [3:0]   ctl_enable;
  logic [3:0]   dout_valid;
  logic [3:0]   dout_ready;
  logic [511:0] dout_data;
  logic [3:0]   dout_last;
  logic [3:0]   spec_valid;
  logic [255:0] spec_data;
  logic [3:0]   tap_req;
  logic [3:0]   tap_grant;
  logic [3:0]   tap_valid;
  logic [31:0]  tap_bin;
  logic [19:0]  tap_mask;
  logic [511:0] tap_data;

  // dealing order and training handoff
  logic         queue_valid;
  logic [1:0]   queue_lane;
  logic         queue_train;
  logic         train_sample_done;
  logic [1:0]   train_lane;
  logic         dealer_idle;
  logic [3:0]   dealer_wake;
  logic         result_valid;
  logic [63:0]  result_data;
  logic         merge_idle;

  assign part_wake = dealer_wake | tap_wake;
  assign bist_fail_top = {merge_bist_fail, train_bist_fail};

  // Only the partitions' chains exist before stitching.
  assign scan_out[20:16] = 5'd0;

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
    .dealer_request (dealer_request),
    .merge_request  (merge_request),
    .train_request  (train_request),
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

  svr_front u_front (
    .clk          (front_clk),
    .clk_free     (clk_core),
    .rst_n        (core_rst_n),
    .clock_request(front_request),
    .stokes_valid (stokes_valid),
    .stokes_ready (stokes_ready),
    .stokes_s0    (stokes_s0),
    .stokes_s1    (stokes_s1),
    .stokes_s2    (stokes_s2),
    .stokes_s3    (stokes_s3),
    .offset       (offset),
    .combine      (combine),
    .beat_weight  (beat_weight),
    .input_hold   (input_hold),
    .sample_valid (sample_valid),
    .sample_ready (sample_ready),
    .sample_data  (sample_data)
  );

  // The dealer marks every sixteenth block while training is on and reports each
  // marked block's lane with its last sample. svr_train skips a marked block by
  // itself when the previous update still needs E0 and E1, or when an earlier
  // marked block has not yet sent its spectrum.
  svr_dealer u_dealer (
    .clk              (dealer_clk),
    .rst_n            (core_rst_n),
    .clock_request    (dealer_request),
    .sample_valid     (sample_valid),
    .sample_ready     (sample_ready),
    .sample_data      (sample_data),
    .lane_enable      (lane_enable),
    .lane_ready       (lane_ready),
    .train_enable     (train_enable),
    .update_busy      (1'b0),
    .input_hold       (input_hold),
    .din_valid        (din_valid),
    .din_ready        (din_ready),
    .din_data         (din_data),
    .din_old          (din_old),
    .din_new          (din_new),
    .din_train        (din_train),
    .din_last         (din_last),
    .ctl_enable       (ctl_enable),
    .queue_valid      (queue_valid),
    .queue_lane       (queue_lane),
    .queue_train      (queue_train),
    .train_sample_done(train_sample_done),
    .train_lane       (train_lane),
    .dealer_idle      (dealer_idle),
    .part_wake        (dealer_wake)
  );

  svr_merge u_merge (
    .clk          (merge_clk),
    .rst_n        (core_rst_n),
    .clock_request(merge_request),
    .queue_valid  (queue_valid),
    .queue_lane   (queue_lane),
    .queue_train  (queue_train),
    .dout_valid   (dout_valid),
    .dout_ready   (dout_ready),
    .dout_data    (dout_data),
    .dout_last    (dout_last),
    .eq_valid     (eq_valid),
    .eq_x_re      (eq_x_re),
    .eq_x_im      (eq_x_im),
    .eq_y_re      (eq_y_re),
    .eq_y_im      (eq_y_im),
    .result_valid (result_valid),
    .result_data  (result_data),
    .merge_idle   (merge_idle),
    .bist_active  (bist_active),
    .bist_addr    (bist_addr),
    .bist_op      (bist_op),
    .bist_pattern (bist_pattern),
    .bist_fail    (merge_bist_fail)
  );

  svr_train #(
    .FRONT_LATENCY(FRONT_LATENCY)
  ) u_train (
    .clk              (train_clk),
    .rst_n            (core_rst_n),
    .clock_request    (train_request),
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
    .tap_grant        (tap_grant),
    .tap_valid        (tap_valid),
    .tap_bin          (tap_bin),
    .tap_mask         (tap_mask),
    .tap_data         (tap_data),
    .spec_valid       (spec_valid),
    .spec_data        (spec_data),
    .update_busy      (update_busy),
    .copy_busy        (copy_busy),
    .lane_ready       (lane_ready),
    .update_count     (update_count),
    .train_latency    (train_latency),
    .tap_wake         (tap_wake),
    .train_idle       (train_idle),
    .bist_active      (bist_active),
    .bist_addr        (bist_addr),
    .bist_op          (bist_op),
    .bist_pattern     (bist_pattern),
    .bist_fail        (train_bist_fail)
  );

  // partitions, dealt in this order: NW, NE, SE, SW
  svr_partition u_part0 (
    .clk_core    (part_clk[0]),
    .rst_n       (part_rst_n[0]),
    .din_valid   (din_valid[0]),
    .din_ready   (din_ready[0]),
    .din_data    (din_data[0 +: 128]),
    .din_old     (din_old[0]),
    .din_new     (din_new[0]),
    .din_train   (din_train[0]),
    .din_last    (din_last[0]),
    .dout_valid  (dout_valid[0]),
    .dout_ready  (dout_ready[0]),
    .dout_data   (dout_data[0 +: 128]),
    .dout_last   (dout_last[0]),
    .spec_valid  (spec_valid[0]),
    .spec_data   (spec_data[0 +: 64]),
    .tap_req     (tap_req[0]),
    .tap_grant   (tap_grant[0]),
    .tap_valid   (tap_valid[0]),
    .tap_bin     (tap_bin[0 +: 8]),
    .tap_mask    (tap_mask[0 +: 5]),
    .tap_data    (tap_data[0 +: 128]),
    .ctl_enable  (ctl_enable[0]),
    .ctl_idle    (ctl_idle[0]),
    .bist_active (bist_active_part[0]),
    .bist_addr   (bist_addr_part[0 +: 8]),
    .bist_op     (bist_op_part[0]),
    .bist_pattern(bist_pattern_part[0]),
    .bist_fail   (bist_fail_part[0 +: 5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0 +: 4]),
    .scan_out    (scan_out[0 +: 4])
  );

  svr_partition u_part1 (
    .clk_core    (part_clk[1]),
    .rst_n       (part_rst_n[1]),
    .din_valid   (din_valid[1]),
    .din_ready   (din_ready[1]),
    .din_data    (din_data[128 +: 128]),
    .din_old     (din_old[1]),
    .din_new     (din_new[1]),
    .din_train   (din_train[1]),
    .din_last    (din_last[1]),
    .dout_valid  (dout_valid[1]),
    .dout_ready  (dout_ready[1]),
    .dout_data   (dout_data[128 +: 128]),
    .dout_last   (dout_last[1]),
    .spec_valid  (spec_valid[1]),
    .spec_data   (spec_data[64 +: 64]),
    .tap_req     (tap_req[1]),
    .tap_grant   (tap_grant[1]),
    .tap_valid   (tap_valid[1]),
    .tap_bin     (tap_bin[8 +: 8]),
    .tap_mask    (tap_mask[5 +: 5]),
    .tap_data    (tap_data[128 +: 128]),
    .ctl_enable  (ctl_enable[1]),
    .ctl_idle    (ctl_idle[1]),
    .bist_active (bist_active_part[1]),
    .bist_addr   (bist_addr_part[8 +: 8]),
    .bist_op     (bist_op_part[1]),
    .bist_pattern(bist_pattern_part[1]),
    .bist_fail   (bist_fail_part[5 +: 5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4 +: 4]),
    .scan_out    (scan_out[4 +: 4])
  );

  svr_partition u_part2 (
    .clk_core    (part_clk[2]),
    .rst_n       (part_rst_n[2]),
    .din_valid   (din_valid[2]),
    .din_ready   (din_ready[2]),
    .din_data    (din_data[256 +: 128]),
    .din_old     (din_old[2]),
    .din_new     (din_new[2]),
    .din_train   (din_train[2]),
    .din_last    (din_last[2]),
    .dout_valid  (dout_valid[2]),
    .dout_ready  (dout_ready[2]),
    .dout_data   (dout_data[256 +: 128]),
    .dout_last   (dout_last[2]),
    .spec_valid  (spec_valid[2]),
    .spec_data   (spec_data[128 +: 64]),
    .tap_req     (tap_req[2]),
    .tap_grant   (tap_grant[2]),
    .tap_valid   (tap_valid[2]),
    .tap_bin     (tap_bin[16 +: 8]),
    .tap_mask    (tap_mask[10 +: 5]),
    .tap_data    (tap_data[256 +: 128]),
    .ctl_enable  (ctl_enable[2]),
    .ctl_idle    (ctl_idle[2]),
    .bist_active (bist_active_part[2]),
    .bist_addr   (bist_addr_part[16 +: 8]),
    .bist_op     (bist_op_part[2]),
    .bist_pattern(bist_pattern_part[2]),
    .bist_fail   (bist_fail_part[10 +: 5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[8 +: 4]),
    .scan_out    (scan_out[8 +: 4])
  );

  svr_partition u_part3 (
    .clk_core    (part_clk[3]),
    .rst_n       (part_rst_n[3]),
    .din_valid   (din_valid[3]),
    .din_ready   (din_ready[3]),
    .din_data    (din_data[384 +: 128]),
    .din_old     (din_old[3]),
    .din_new     (din_new[3]),
    .din_train   (din_train[3]),
    .din_last    (din_last[3]),
    .dout_valid  (dout_valid[3]),
    .dout_ready  (dout_ready[3]),
    .dout_data   (dout_data[384 +: 128]),
    .dout_last   (dout_last[3]),
    .spec_valid  (spec_valid[3]),
    .spec_data   (spec_data[192 +: 64]),
    .tap_req     (tap_req[3]),
    .tap_grant   (tap_grant[3]),
    .tap_valid   (tap_valid[3]),
    .tap_bin     (tap_bin[24 +: 8]),
    .tap_mask    (tap_mask[15 +: 5]),
    .tap_data    (tap_data[384 +: 128]),
    .ctl_enable  (ctl_enable[3]),
    .ctl_idle    (ctl_idle[3]),
    .bist_active (bist_active_part[3]),
    .bist_addr   (bist_addr_part[24 +: 8]),
    .bist_op     (bist_op_part[3]),
    .bist_pattern(bist_pattern_part[3]),
    .bist_fail   (bist_fail_part[15 +: 5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[12 +: 4]),
    .scan_out    (scan_out[12 +: 4])
  );

endmodule
