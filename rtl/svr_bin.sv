// The bin unit applies the dispersion response and the 2x2 complex MIMO to one bin of both
// polarizations a cycle.
// Each bin first gets V = D * X (rounded by 14 bits, saturated to 16), which is also offered
// for the training spectrum, and then O = H * V (rounded by 10 bits, saturated to 16).
// A complex product takes three real multipliers on pre-added operands (k1 = c*(a+b),
// k2 = a*(d-c), k3 = b*(c+d), re = k1 - k3, im = k1 + k2), every multiplier has registered
// inputs and a registered product, and each rounding sum is registered ahead of its
// saturation, so a bin takes nine cycles and a new bin can enter every cycle.
module svr_bin (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_train,
  input  logic [63:0]  in_point,
  input  logic [127:0] in_tap,
  output logic         spec_valid,
  output logic [63:0]  spec_point,
  output logic         out_valid,
  output logic [63:0]  out_point,
  output logic         busy
);

  function automatic logic signed [15:0] saturate16(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -22'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // valid and train delay lines
  logic [8:0] stage_valid;
  logic [4:0] stage_train;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 9'd0;
    end else begin
      stage_valid <= {stage_valid[7:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_train <= {stage_train[3:0], in_train};
  end

  // input registers, index 0 is X and 1 is Y
  // The tap word comes registered, one cycle after its point.
  logic signed [15:0] point_re [2];
  logic signed [15:0] point_im [2];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      point_re[p] <= in_point[32 * p +: 16];
      point_im[p] <= in_point[32 * p + 16 +: 16];
    end
  end

  // dispersion multiplier inputs
  logic signed [15:0] d_re;
  logic signed [15:0] d_im;
  logic signed [15:0] dispersion_re;
  logic signed [16:0] dispersion_sum;
  logic signed [16:0] dispersion_difference;
  logic signed [15:0] factor_re [2];
  logic signed [15:0] factor_im [2];
  logic signed [16:0] factor_sum [2];
  logic [95:0]        stage1_taps;

  assign d_re = in_tap[111:96];
  assign d_im = in_tap[127:112];

  always_ff @(posedge clk) begin
    dispersion_re <= d_re;
    dispersion_sum <= 17'(d_re) + 17'(d_im);
    dispersion_difference <= 17'(d_im) - 17'(d_re);
    for (int p = 0; p < 2; p++) begin
      factor_re[p] <= point_re[p];
      factor_im[p] <= point_im[p];
      factor_sum[p] <= 17'(point_re[p]) + 17'(point_im[p]);
    end
    stage1_taps <= in_tap[95:0];
  end

  // dispersion products
  logic signed [32:0] dispersion_k1 [2];
  logic signed [32:0] dispersion_k2 [2];
  logic signed [32:0] dispersion_k3 [2];
  logic [95:0]        stage2_taps;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      dispersion_k1[p] <= dispersion_re * factor_sum[p];
      dispersion_k2[p] <= factor_re[p] * dispersion_difference;
      dispersion_k3[p] <= factor_im[p] * dispersion_sum;
    end
    stage2_taps <= stage1_taps;
  end

  // V sums, rounded
  logic signed [33:0] v_re_full [2];
  logic signed [33:0] v_im_full [2];
  logic signed [19:0] v_re_rounded [2];
  logic signed [19:0] v_im_rounded [2];
  logic [95:0]        stage3_taps;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      v_re_full[p] = 34'(dispersion_k1[p]) - 34'(dispersion_k3[p]) + 34'sd8192;
      v_im_full[p] = 34'(dispersion_k1[p]) + 34'(dispersion_k2[p]) + 34'sd8192;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      v_re_rounded[p] <= v_re_full[p][33:14];
      v_im_rounded[p] <= v_im_full[p][33:14];
    end
    stage3_taps <= stage2_taps;
  end

  // V saturated, and the MIMO multiplier inputs
  logic signed [15:0] v_re_saturated [2];
  logic signed [15:0] v_im_saturated [2];
  logic signed [15:0] v_re [2];
  logic signed [15:0] v_im [2];
  logic signed [16:0] v_sum [2];
  logic signed [16:0] v_difference [2];
  logic signed [11:0] tap_re [4];
  logic signed [11:0] tap_im [4];
  logic signed [12:0] tap_sum [4];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      v_re_saturated[p] = saturate16(22'(v_re_rounded[p]));
      v_im_saturated[p] = saturate16(22'(v_im_rounded[p]));
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      v_re[p] <= v_re_saturated[p];
      v_im[p] <= v_im_saturated[p];
      v_sum[p] <= 17'(v_re_saturated[p]) + 17'(v_im_saturated[p]);
      v_difference[p] <= 17'(v_im_saturated[p]) - 17'(v_re_saturated[p]);
    end
    for (int t = 0; t < 4; t++) begin
      tap_re[t] <= stage3_taps[24 * t +: 12];
      tap_im[t] <= stage3_taps[24 * t + 12 +: 12];
      tap_sum[t] <= 13'(signed'(stage3_taps[24 * t +: 12])) + 13'(signed'(stage3_taps[24 * t + 12 +: 12]));
    end
  end

  assign spec_valid = stage_valid[4] & stage_train[4];
  assign spec_point = {v_im[1], v_re[1], v_im[0], v_re[0]};

  // MIMO products
  // Tap t (hxx, hxy, hyx, hyy) takes V of polarization t[0] and adds into output t[1].
  logic signed [28:0] mimo_k1 [4];
  logic signed [28:0] mimo_k2 [4];
  logic signed [28:0] mimo_k3 [4];

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      mimo_k1[t] <= v_re[t % 2] * tap_sum[t];
      mimo_k2[t] <= tap_re[t] * v_difference[t % 2];
      mimo_k3[t] <= tap_im[t] * v_sum[t % 2];
    end
  end

  // product sums per output, rounding constant in the shared term
  logic signed [29:0] output_k1 [2];
  logic signed [29:0] output_k2 [2];
  logic signed [29:0] output_k3 [2];

  always_ff @(posedge clk) begin
    for (int o = 0; o < 2; o++) begin
      output_k1[o] <= 30'(mimo_k1[2 * o]) + 30'(mimo_k1[2 * o + 1]) + 30'sd512;
      output_k2[o] <= 30'(mimo_k2[2 * o]) + 30'(mimo_k2[2 * o + 1]);
      output_k3[o] <= 30'(mimo_k3[2 * o]) + 30'(mimo_k3[2 * o + 1]);
    end
  end

  // O sums, rounded
  logic signed [31:0] o_re_full [2];
  logic signed [31:0] o_im_full [2];
  logic signed [21:0] o_re_rounded [2];
  logic signed [21:0] o_im_rounded [2];

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      o_re_full[o] = 32'(output_k1[o]) - 32'(output_k3[o]);
      o_im_full[o] = 32'(output_k1[o]) + 32'(output_k2[o]);
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 2; o++) begin
      o_re_rounded[o] <= o_re_full[o][31:10];
      o_im_rounded[o] <= o_im_full[o][31:10];
    end
  end

  // O saturated
  always_ff @(posedge clk) begin
    for (int o = 0; o < 2; o++) begin
      out_point[32 * o +: 16] <= saturate16(o_re_rounded[o]);
      out_point[32 * o + 16 +: 16] <= saturate16(o_im_rounded[o]);
    end
  end

  assign out_valid = stage_valid[8];
  assign busy = |stage_valid;

endmodule
