// Hardened partition: transform engine, bin unit, control, four data banks and the tap memory
module svr_partition (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic         din_valid,
  output logic         din_ready,
  input  logic [127:0] din_data,
  input  logic         din_old,
  input  logic         din_new,
  input  logic         din_train,
  input  logic         din_last,

  output logic         dout_valid,
  input  logic         dout_ready,
  output logic [127:0] dout_data,
  output logic         dout_last,

  output logic         spec_valid,
  output logic [63:0]  spec_data,

  input  logic         tap_req,
  output logic         tap_grant,
  input  logic         tap_valid,
  input  logic [7:0]   tap_bin,
  input  logic [4:0]   tap_mask,
  input  logic [127:0] tap_data,

  input  logic         ctl_enable,
  output logic         ctl_idle,

  input  logic         bist_active,
  input  logic [7:0]   bist_addr,
  input  logic         bist_op,
  input  logic         bist_pattern,
  output logic [4:0]   bist_fail,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Chains are stitched after placement.
  assign scan_out = 4'd0;

  logic reset_n;
  logic fft_gate_enable;
  logic bin_gate_enable;
  logic port_gate_enable;
  logic fft_clk;
  logic bin_clk;
  logic port_clk;

  // unit clock gates
  svr_clock_gate u_gate_fft (
    .clk        (clk_core),
    .enable     (fft_gate_enable),
    .test_enable(scan_en),
    .gated_clk  (fft_clk)
  );

  svr_clock_gate u_gate_bin (
    .clk        (clk_core),
    .enable     (bin_gate_enable),
    .test_enable(scan_en),
    .gated_clk  (bin_clk)
  );

  svr_clock_gate u_gate_port (
    .clk        (clk_core),
    .enable     (port_gate_enable),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  // engine interface
  logic [1:0]        phase;
  logic              fwd_start;
  logic [2:0]        fwd_slot;
  logic              fwd_busy;
  logic              fwd_done;
  logic              inv_start;
  logic [2:0]        inv_slot;
  logic              inv_busy;
  logic              inv_done;
  logic              fft_clock_request;
  logic [3:0]        fft_bank_ce;
  logic [3:0]        fft_bank_we;
  logic [3:0][7:0]   fft_bank_addr;
  logic [3:0][127:0] fft_bank_wdata;

  // memories
  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][7:0]   bank_addr;
  logic [3:0][127:0] bank_wdata;
  logic [3:0][127:0] bank_rdata;
  logic              tap_ram_ce;
  logic              tap_ram_we;
  logic [7:0]        tap_ram_addr;
  logic [127:0]      tap_ram_wdata;
  logic [127:0]      tap_ram_rdata;
  logic              mem_bist_active;
  logic [7:0]        mem_bist_addr;
  logic              mem_bist_op;
  logic              mem_bist_pattern;
  logic [4:0]        mem_bist_fail;

  // bin unit interface
  logic              bin_in_valid;
  logic              bin_in_train;
  logic [63:0]       bin_in_point;
  logic [127:0]      bin_in_tap;
  logic              bin_spec_valid;
  logic [63:0]       bin_spec_point;
  logic              bin_out_valid;
  logic [63:0]       bin_out_point;
  logic              bin_busy;

  svr_part_ctl u_ctl (
    .clk              (clk_core),
    .port_clk         (port_clk),
    .bin_clk          (bin_clk),
    .rst_n            (rst_n),
    .din_valid        (din_valid),
    .din_ready        (din_ready),
    .din_data         (din_data),
    .din_old          (din_old),
    .din_new          (din_new),
    .din_train        (din_train),
    .din_last         (din_last),
    .dout_valid       (dout_valid),
    .dout_ready       (dout_ready),
    .dout_data        (dout_data),
    .dout_last        (dout_last),
    .spec_valid       (spec_valid),
    .spec_data        (spec_data),
    .tap_req          (tap_req),
    .tap_grant        (tap_grant),
    .tap_valid        (tap_valid),
    .tap_bin          (tap_bin),
    .tap_mask         (tap_mask),
    .tap_data         (tap_data),
    .ctl_enable       (ctl_enable),
    .ctl_idle         (ctl_idle),
    .bist_active      (bist_active),
    .bist_addr        (bist_addr),
    .bist_op          (bist_op),
    .bist_pattern     (bist_pattern),
    .bist_fail        (bist_fail),
    .reset_n          (reset_n),
    .fft_gate_enable  (fft_gate_enable),
    .bin_gate_enable  (bin_gate_enable),
    .port_gate_enable (port_gate_enable),
    .phase            (phase),
    .fwd_start        (fwd_start),
    .fwd_slot         (fwd_slot),
    .fwd_done         (fwd_done),
    .inv_start        (inv_start),
    .inv_slot         (inv_slot),
    .inv_done         (inv_done),
    .fft_clock_request(fft_clock_request),
    .fft_bank_ce      (fft_bank_ce),
    .fft_bank_we      (fft_bank_we),
    .fft_bank_addr    (fft_bank_addr),
    .fft_bank_wdata   (fft_bank_wdata),
    .bank_ce          (bank_ce),
    .bank_we          (bank_we),
    .bank_addr        (bank_addr),
    .bank_wdata       (bank_wdata),
    .bank_rdata       (bank_rdata),
    .tap_ram_ce       (tap_ram_ce),
    .tap_ram_we       (tap_ram_we),
    .tap_ram_addr     (tap_ram_addr),
    .tap_ram_wdata    (tap_ram_wdata),
    .tap_ram_rdata    (tap_ram_rdata),
    .bin_in_valid     (bin_in_valid),
    .bin_in_train     (bin_in_train),
    .bin_in_point     (bin_in_point),
    .bin_in_tap       (bin_in_tap),
    .bin_spec_valid   (bin_spec_valid),
    .bin_spec_point   (bin_spec_point),
    .bin_out_valid    (bin_out_valid),
    .bin_out_point    (bin_out_point),
    .bin_busy         (bin_busy),
    .mem_bist_active  (mem_bist_active),
    .mem_bist_addr    (mem_bist_addr),
    .mem_bist_op      (mem_bist_op),
    .mem_bist_pattern (mem_bist_pattern),
    .mem_bist_fail    (mem_bist_fail)
  );

  svr_fft u_fft (
    .clk          (fft_clk),
    .rst_n        (reset_n),
    .phase        (phase),
    .fwd_start    (fwd_start),
    .fwd_slot     (fwd_slot),
    .fwd_busy     (fwd_busy),
    .fwd_done     (fwd_done),
    .inv_start    (inv_start),
    .inv_slot     (inv_slot),
    .inv_busy     (inv_busy),
    .inv_done     (inv_done),
    .clock_request(fft_clock_request),
    .bank_ce      (fft_bank_ce),
    .bank_we      (fft_bank_we),
    .bank_addr    (fft_bank_addr),
    .bank_wdata   (fft_bank_wdata),
    .bank_rdata   (bank_rdata)
  );

  svr_bin u_bin (
    .clk       (bin_clk),
    .rst_n     (reset_n),
    .in_valid  (bin_in_valid),
    .in_train  (bin_in_train),
    .in_point  (bin_in_point),
    .in_tap    (bin_in_tap),
    .spec_valid(bin_spec_valid),
    .spec_point(bin_spec_point),
    .out_valid (bin_out_valid),
    .out_point (bin_out_point),
    .busy      (bin_busy)
  );

  // data banks
  svr_sram_256x128 u_bank0 (
    .clk         (clk_core),
    .rst_n       (reset_n),
    .ce          (bank_ce[0]),
    .we          (bank_we[0]),
    .addr        (bank_addr[0]),
    .wdata       (bank_wdata[0]),
    .rdata       (bank_rdata[0]),
    .bist_active (mem_bist_active),
    .bist_addr   (mem_bist_addr),
    .bist_op     (mem_bist_op),
    .bist_pattern(mem_bist_pattern),
    .bist_fail   (mem_bist_fail[0])
  );

  svr_sram_256x128 u_bank1 (
    .clk         (clk_core),
    .rst_n       (reset_n),
    .ce          (bank_ce[1]),
    .we          (bank_we[1]),
    .addr        (bank_addr[1]),
    .wdata       (bank_wdata[1]),
    .rdata       (bank_rdata[1]),
    .bist_active (mem_bist_active),
    .bist_addr   (mem_bist_addr),
    .bist_op     (mem_bist_op),
    .bist_pattern(mem_bist_pattern),
    .bist_fail   (mem_bist_fail[1])
  );

  svr_sram_256x128 u_bank2 (
    .clk         (clk_core),
    .rst_n       (reset_n),
    .ce          (bank_ce[2]),
    .we          (bank_we[2]),
    .addr        (bank_addr[2]),
    .wdata       (bank_wdata[2]),
    .rdata       (bank_rdata[2]),
    .bist_active (mem_bist_active),
    .bist_addr   (mem_bist_addr),
    .bist_op     (mem_bist_op),
    .bist_pattern(mem_bist_pattern),
    .bist_fail   (mem_bist_fail[2])
  );

  svr_sram_256x128 u_bank3 (
    .clk         (clk_core),
    .rst_n       (reset_n),
    .ce          (bank_ce[3]),
    .we          (bank_we[3]),
    .addr        (bank_addr[3]),
    .wdata       (bank_wdata[3]),
    .rdata       (bank_rdata[3]),
    .bist_active (mem_bist_active),
    .bist_addr   (mem_bist_addr),
    .bist_op     (mem_bist_op),
    .bist_pattern(mem_bist_pattern),
    .bist_fail   (mem_bist_fail[3])
  );

  // tap memory
  svr_sram_256x128 u_tap_ram (
    .clk         (clk_core),
    .rst_n       (reset_n),
    .ce          (tap_ram_ce),
    .we          (tap_ram_we),
    .addr        (tap_ram_addr),
    .wdata       (tap_ram_wdata),
    .rdata       (tap_ram_rdata),
    .bist_active (mem_bist_active),
    .bist_addr   (mem_bist_addr),
    .bist_op     (mem_bist_op),
    .bist_pattern(mem_bist_pattern),
    .bist_fail   (mem_bist_fail[4])
  );

endmodule
