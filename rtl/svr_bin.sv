// The bin unit applies the dispersion response and the 2x2 complex MIMO to one bin of both
// polarizations a cycle.
// Each bin first gets V = D * X (rounded by 14 bits, saturated to 16), which is also offered
// for the training spectrum, and then O = H * V (rounded by 10 bits, saturated to 16).
// A complex product takes three real multipliers on pre-added operands (k1 = c*(a+b),
// k2 = a*(d-c), k3 = b*(c+d), re = k1 - k3, im = k1 + k2). Every multiplier stops at two
// carry-save rows at a register. The rows of one sum and its rounding constant are reduced
// to two and added once, with saturation in a stage of its own, so a bin takes nine cycles
// and a new bin can enter every cycle.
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

  function automatic logic signed [15:0] saturate16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -20'sd32768) begin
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

  // Stage 0: input registers, index 0 is X and 1 is Y
  // The tap word comes registered, one cycle after its point.
  logic signed [15:0] point_re [2];
  logic signed [15:0] point_im [2];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      point_re[p] <= in_point[32 * p +: 16];
      point_im[p] <= in_point[32 * p + 16 +: 16];
    end
  end

  // Stage 1: dispersion pre-adds
  // A difference takes its carry-in through an extra low bit set in both addends.
  logic signed [15:0] d_re;
  logic signed [15:0] d_im;
  logic [16:0]        dispersion_sum_next;
  logic [17:0]        dispersion_difference_next;
  logic [16:0]        factor_sum_next [2];

  assign d_re = in_tap[111:96];
  assign d_im = in_tap[127:112];

  svr_adder #(
    .WIDTH(17)
  ) u_dispersion_sum (
    .a    (17'(d_re)),
    .b    (17'(d_im)),
    .total(dispersion_sum_next)
  );

  svr_adder #(
    .WIDTH(18)
  ) u_dispersion_difference (
    .a    ({17'(d_im), 1'b1}),
    .b    ({~17'(d_re), 1'b1}),
    .total(dispersion_difference_next)
  );

  for (genvar p = 0; p < 2; p++) begin : factor_add
    svr_adder #(
      .WIDTH(17)
    ) u_adder (
      .a    (17'(point_re[p])),
      .b    (17'(point_im[p])),
      .total(factor_sum_next[p])
    );
  end

  logic signed [15:0] dispersion_re;
  logic signed [16:0] dispersion_sum;
  logic signed [16:0] dispersion_difference;
  logic signed [15:0] factor_re [2];
  logic signed [15:0] factor_im [2];
  logic signed [16:0] factor_sum [2];
  logic [95:0]        stage1_taps;

  always_ff @(posedge clk) begin
    dispersion_re <= d_re;
    dispersion_sum <= dispersion_sum_next;
    dispersion_difference <= dispersion_difference_next[17:1];
    for (int p = 0; p < 2; p++) begin
      factor_re[p] <= point_re[p];
      factor_im[p] <= point_im[p];
      factor_sum[p] <= factor_sum_next[p];
    end
    stage1_taps <= in_tap[95:0];
  end

  // Stage 2: dispersion products, carry-save
  // A width of 33 bits holds every product and sum of this complex product exactly.
  logic [32:0] dispersion_k1_sum [2];
  logic [32:0] dispersion_k1_carry [2];
  logic [32:0] dispersion_k2_sum [2];
  logic [32:0] dispersion_k2_carry [2];
  logic [32:0] dispersion_k3_sum [2];
  logic [32:0] dispersion_k3_carry [2];
  logic [95:0] stage2_taps;

  for (genvar p = 0; p < 2; p++) begin : dispersion_product
    logic [32:0] k1_sum;
    logic [32:0] k1_carry;
    logic [32:0] k2_sum;
    logic [32:0] k2_carry;
    logic [32:0] k3_sum;
    logic [32:0] k3_carry;

    svr_multiplier #(
      .A    (17),
      .B    (16),
      .WIDTH(33)
    ) u_k1 (
      .multiplicand(factor_sum[p]),
      .multiplier  (dispersion_re),
      .sum         (k1_sum),
      .carry       (k1_carry)
    );

    svr_multiplier #(
      .A    (17),
      .B    (16),
      .WIDTH(33)
    ) u_k2 (
      .multiplicand(dispersion_difference),
      .multiplier  (factor_re[p]),
      .sum         (k2_sum),
      .carry       (k2_carry)
    );

    svr_multiplier #(
      .A    (17),
      .B    (16),
      .WIDTH(33)
    ) u_k3 (
      .multiplicand(dispersion_sum),
      .multiplier  (factor_im[p]),
      .sum         (k3_sum),
      .carry       (k3_carry)
    );

    always_ff @(posedge clk) begin
      dispersion_k1_sum[p] <= k1_sum;
      dispersion_k1_carry[p] <= k1_carry;
      dispersion_k2_sum[p] <= k2_sum;
      dispersion_k2_carry[p] <= k2_carry;
      dispersion_k3_sum[p] <= k3_sum;
      dispersion_k3_carry[p] <= k3_carry;
    end
  end

  always_ff @(posedge clk) begin
    stage2_taps <= stage1_taps;
  end

  // Stage 3: V sums with the rounding half, one add each
  // k3 enters as two inverted rows, so the rounding constant carries the two missing ones.
  logic signed [18:0] v_re_rounded [2];
  logic signed [18:0] v_im_rounded [2];
  logic [95:0]        stage3_taps;

  for (genvar p = 0; p < 2; p++) begin : v_sum_stage
    logic [4:0][32:0] re_rows;
    logic [4:0][32:0] im_rows;
    logic [32:0]      re_sum;
    logic [32:0]      re_carry;
    logic [32:0]      im_sum;
    logic [32:0]      im_carry;
    logic [32:0]      re_total;
    logic [32:0]      im_total;

    assign re_rows[0] = dispersion_k1_sum[p];
    assign re_rows[1] = dispersion_k1_carry[p];
    assign re_rows[2] = ~dispersion_k3_sum[p];
    assign re_rows[3] = ~dispersion_k3_carry[p];
    assign re_rows[4] = 33'd8194;

    assign im_rows[0] = dispersion_k1_sum[p];
    assign im_rows[1] = dispersion_k1_carry[p];
    assign im_rows[2] = dispersion_k2_sum[p];
    assign im_rows[3] = dispersion_k2_carry[p];
    assign im_rows[4] = 33'd8192;

    svr_compress #(
      .ROWS (5),
      .WIDTH(33)
    ) u_re_compress (
      .rows (re_rows),
      .sum  (re_sum),
      .carry(re_carry)
    );

    svr_compress #(
      .ROWS (5),
      .WIDTH(33)
    ) u_im_compress (
      .rows (im_rows),
      .sum  (im_sum),
      .carry(im_carry)
    );

    svr_adder #(
      .WIDTH(33)
    ) u_re_adder (
      .a    (re_sum),
      .b    (re_carry),
      .total(re_total)
    );

    svr_adder #(
      .WIDTH(33)
    ) u_im_adder (
      .a    (im_sum),
      .b    (im_carry),
      .total(im_total)
    );

    always_ff @(posedge clk) begin
      v_re_rounded[p] <= re_total[32:14];
      v_im_rounded[p] <= im_total[32:14];
    end
  end

  always_ff @(posedge clk) begin
    stage3_taps <= stage2_taps;
  end

  // Stage 4: V saturated, and the MIMO pre-adds
  logic signed [15:0] v_re_saturated [2];
  logic signed [15:0] v_im_saturated [2];
  logic [16:0]        v_sum_next [2];
  logic [17:0]        v_difference_next [2];
  logic [12:0]        tap_sum_next [4];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      v_re_saturated[p] = saturate16(20'(v_re_rounded[p]));
      v_im_saturated[p] = saturate16(20'(v_im_rounded[p]));
    end
  end

  for (genvar p = 0; p < 2; p++) begin : v_add
    svr_adder #(
      .WIDTH(17)
    ) u_sum (
      .a    (17'(v_re_saturated[p])),
      .b    (17'(v_im_saturated[p])),
      .total(v_sum_next[p])
    );

    svr_adder #(
      .WIDTH(18)
    ) u_difference (
      .a    ({17'(v_im_saturated[p]), 1'b1}),
      .b    ({~17'(v_re_saturated[p]), 1'b1}),
      .total(v_difference_next[p])
    );
  end

  for (genvar t = 0; t < 4; t++) begin : tap_add
    svr_adder #(
      .WIDTH(13)
    ) u_adder (
      .a    (13'(signed'(stage3_taps[24 * t +: 12]))),
      .b    (13'(signed'(stage3_taps[24 * t + 12 +: 12]))),
      .total(tap_sum_next[t])
    );
  end

  logic signed [15:0] v_re [2];
  logic signed [15:0] v_im [2];
  logic signed [16:0] v_sum [2];
  logic signed [16:0] v_difference [2];
  logic signed [11:0] tap_re [4];
  logic signed [11:0] tap_im [4];
  logic signed [12:0] tap_sum [4];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      v_re[p] <= v_re_saturated[p];
      v_im[p] <= v_im_saturated[p];
      v_sum[p] <= v_sum_next[p];
      v_difference[p] <= v_difference_next[p][17:1];
    end
    for (int t = 0; t < 4; t++) begin
      tap_re[t] <= stage3_taps[24 * t +: 12];
      tap_im[t] <= stage3_taps[24 * t + 12 +: 12];
      tap_sum[t] <= tap_sum_next[t];
    end
  end

  assign spec_valid = stage_valid[4] & stage_train[4];
  assign spec_point = {v_im[1], v_re[1], v_im[0], v_re[0]};

  // Stage 5: MIMO products, carry-save
  // Tap t (hxx, hxy, hyx, hyy) takes V of polarization t[0] and adds into output t[1].
  // A width of 30 bits holds each output's sum of two complex products exactly.
  logic [29:0] mimo_k1_sum [4];
  logic [29:0] mimo_k1_carry [4];
  logic [29:0] mimo_k2_sum [4];
  logic [29:0] mimo_k2_carry [4];
  logic [29:0] mimo_k3_sum [4];
  logic [29:0] mimo_k3_carry [4];

  for (genvar t = 0; t < 4; t++) begin : mimo_product
    logic [29:0] k1_sum;
    logic [29:0] k1_carry;
    logic [29:0] k2_sum;
    logic [29:0] k2_carry;
    logic [29:0] k3_sum;
    logic [29:0] k3_carry;

    svr_multiplier #(
      .A    (16),
      .B    (13),
      .WIDTH(30)
    ) u_k1 (
      .multiplicand(v_re[t % 2]),
      .multiplier  (tap_sum[t]),
      .sum         (k1_sum),
      .carry       (k1_carry)
    );

    svr_multiplier #(
      .A    (17),
      .B    (12),
      .WIDTH(30)
    ) u_k2 (
      .multiplicand(v_difference[t % 2]),
      .multiplier  (tap_re[t]),
      .sum         (k2_sum),
      .carry       (k2_carry)
    );

    svr_multiplier #(
      .A    (17),
      .B    (12),
      .WIDTH(30)
    ) u_k3 (
      .multiplicand(v_sum[t % 2]),
      .multiplier  (tap_im[t]),
      .sum         (k3_sum),
      .carry       (k3_carry)
    );

    always_ff @(posedge clk) begin
      mimo_k1_sum[t] <= k1_sum;
      mimo_k1_carry[t] <= k1_carry;
      mimo_k2_sum[t] <= k2_sum;
      mimo_k2_carry[t] <= k2_carry;
      mimo_k3_sum[t] <= k3_sum;
      mimo_k3_carry[t] <= k3_carry;
    end
  end

  // Stage 6: O sums of two taps with the rounding half, carry-save
  // The four inverted k3 rows bring four missing ones into the rounding constant.
  logic [29:0] o_re_sum [2];
  logic [29:0] o_re_carry [2];
  logic [29:0] o_im_sum [2];
  logic [29:0] o_im_carry [2];

  for (genvar o = 0; o < 2; o++) begin : o_compress
    logic [8:0][29:0] re_rows;
    logic [8:0][29:0] im_rows;
    logic [29:0]      re_sum;
    logic [29:0]      re_carry;
    logic [29:0]      im_sum;
    logic [29:0]      im_carry;

    for (genvar k = 0; k < 2; k++) begin : tap_rows
      assign re_rows[4 * k] = mimo_k1_sum[2 * o + k];
      assign re_rows[4 * k + 1] = mimo_k1_carry[2 * o + k];
      assign re_rows[4 * k + 2] = ~mimo_k3_sum[2 * o + k];
      assign re_rows[4 * k + 3] = ~mimo_k3_carry[2 * o + k];

      assign im_rows[4 * k] = mimo_k1_sum[2 * o + k];
      assign im_rows[4 * k + 1] = mimo_k1_carry[2 * o + k];
      assign im_rows[4 * k + 2] = mimo_k2_sum[2 * o + k];
      assign im_rows[4 * k + 3] = mimo_k2_carry[2 * o + k];
    end

    assign re_rows[8] = 30'd516;
    assign im_rows[8] = 30'd512;

    svr_compress #(
      .ROWS (9),
      .WIDTH(30)
    ) u_re (
      .rows (re_rows),
      .sum  (re_sum),
      .carry(re_carry)
    );

    svr_compress #(
      .ROWS (9),
      .WIDTH(30)
    ) u_im (
      .rows (im_rows),
      .sum  (im_sum),
      .carry(im_carry)
    );

    always_ff @(posedge clk) begin
      o_re_sum[o] <= re_sum;
      o_re_carry[o] <= re_carry;
      o_im_sum[o] <= im_sum;
      o_im_carry[o] <= im_carry;
    end
  end

  // Stage 7: O add and shift
  logic signed [19:0] o_re_rounded [2];
  logic signed [19:0] o_im_rounded [2];

  for (genvar o = 0; o < 2; o++) begin : o_add
    logic [29:0] re_total;
    logic [29:0] im_total;

    svr_adder #(
      .WIDTH(30)
    ) u_re (
      .a    (o_re_sum[o]),
      .b    (o_re_carry[o]),
      .total(re_total)
    );

    svr_adder #(
      .WIDTH(30)
    ) u_im (
      .a    (o_im_sum[o]),
      .b    (o_im_carry[o]),
      .total(im_total)
    );

    always_ff @(posedge clk) begin
      o_re_rounded[o] <= re_total[29:10];
      o_im_rounded[o] <= im_total[29:10];
    end
  end

  // Stage 8: O saturated
  always_ff @(posedge clk) begin
    for (int o = 0; o < 2; o++) begin
      out_point[32 * o +: 16] <= saturate16(o_re_rounded[o]);
      out_point[32 * o + 16 +: 16] <= saturate16(o_im_rounded[o]);
    end
  end

  assign out_valid = stage_valid[8];
  assign busy = |stage_valid;

endmodule
