// Radix-4 butterfly of the transform engine, one butterfly a cycle, seven register stages.
// A forward butterfly adds first and then multiplies by its twiddles, an inverse
// butterfly multiplies first and adds last, so both share the three complex
// multipliers in the middle. A complex product (a + jb)(c + jd) takes the three real
// products c(a + b), a(d - c) and b(c + d), each split at the twiddle's low byte over
// two stages, and the twiddles (entering two cycles after their operands) bring c + d
// and d - c from the table.
module svr_fft_butterfly (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             operand_valid,
  input  logic             inverse,
  input  logic [3:0][31:0] operand,
  input  logic [2:0][47:0] twiddle,
  output logic             result_valid,
  output logic [3:0][31:0] result
);

  function automatic logic [15:0] saturate(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7FFF;
    end else if (value < -21'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Stage valid and direction
  logic [6:0] stage_valid;
  logic [5:0] stage_inverse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:0], operand_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_inverse <= {stage_inverse[4:0], inverse};
  end

  // Operand legs a, b, c, d
  logic signed [15:0] leg_re [4];
  logic signed [15:0] leg_im [4];

  for (genvar m = 0; m < 4; m++) begin : g_leg
    assign leg_re[m] = operand[m][15:0];
    assign leg_im[m] = operand[m][31:16];
  end

  // Forward first sums, inverse operands passed
  logic signed [16:0] first_re [4];
  logic signed [16:0] first_im [4];

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      if (inverse) begin
        for (int m = 0; m < 4; m++) begin
          first_re[m] <= 17'(leg_re[m]);
          first_im[m] <= 17'(leg_im[m]);
        end
      end else begin
        first_re[0] <= leg_re[0] + leg_re[2];
        first_im[0] <= leg_im[0] + leg_im[2];
        first_re[1] <= leg_re[0] - leg_re[2];
        first_im[1] <= leg_im[0] - leg_im[2];
        first_re[2] <= leg_re[1] + leg_re[3];
        first_im[2] <= leg_im[1] + leg_im[3];
        first_re[3] <= leg_re[1] - leg_re[3];
        first_im[3] <= leg_im[1] - leg_im[3];
      end
    end
  end

  // Multiplier inputs: forward second sums, and for legs b, c, d the sum of
  // real and imaginary part. The forward sum is taken straight from the first
  // sums as one four-input addition, so it costs no extra stage.
  logic signed [17:0] input_re [4];
  logic signed [17:0] input_im [4];
  logic signed [18:0] input_sum [3];

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      if (stage_inverse[0]) begin
        for (int m = 0; m < 4; m++) begin
          input_re[m] <= 18'(first_re[m]);
          input_im[m] <= 18'(first_im[m]);
        end
        for (int i = 0; i < 3; i++) begin
          input_sum[i] <= 19'(first_re[i + 1]) + 19'(first_im[i + 1]);
        end
      end else begin
        input_re[0] <= first_re[0] + first_re[2];
        input_im[0] <= first_im[0] + first_im[2];
        input_re[1] <= first_re[1] + first_im[3];
        input_im[1] <= first_im[1] - first_re[3];
        input_re[2] <= first_re[0] - first_re[2];
        input_im[2] <= first_im[0] - first_im[2];
        input_re[3] <= first_re[1] - first_im[3];
        input_im[3] <= first_im[1] + first_re[3];
        input_sum[0] <= 19'(first_re[1]) + 19'(first_im[1]) + 19'(first_im[3]) - 19'(first_re[3]);
        input_sum[1] <= 19'(first_re[0]) + 19'(first_im[0]) - 19'(first_re[2]) - 19'(first_im[2]);
        input_sum[2] <= 19'(first_re[1]) + 19'(first_im[1]) - 19'(first_im[3]) + 19'(first_re[3]);
      end
    end
  end

  // Twiddle parts: real part c, sum c + d and difference d - c. Each is split
  // into a signed high byte and an unsigned low byte.
  logic signed [7:0] real_high [3];
  logic signed [7:0] sum_high [3];
  logic signed [7:0] difference_high [3];
  logic signed [8:0] real_low [3];
  logic signed [8:0] sum_low [3];
  logic signed [8:0] difference_low [3];

  for (genvar i = 0; i < 3; i++) begin : g_twiddle
    assign real_high[i] = twiddle[i][15:8];
    assign real_low[i] = {1'b0, twiddle[i][7:0]};
    assign sum_high[i] = twiddle[i][31:24];
    assign sum_low[i] = {1'b0, twiddle[i][23:16]};
    assign difference_high[i] = twiddle[i][47:40];
    assign difference_low[i] = {1'b0, twiddle[i][39:32]};
  end

  // Half products of c(a + b), a(d - c) and b(c + d)
  logic signed [26:0] common_high [3];
  logic signed [27:0] common_low [3];
  logic signed [25:0] real_part_high [3];
  logic signed [26:0] real_part_low [3];
  logic signed [25:0] imaginary_part_high [3];
  logic signed [26:0] imaginary_part_low [3];
  logic signed [17:0] bypass_re;
  logic signed [17:0] bypass_im;

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      bypass_re <= input_re[0];
      bypass_im <= input_im[0];
      for (int i = 0; i < 3; i++) begin
        common_high[i] <= input_sum[i] * real_high[i];
        common_low[i] <= input_sum[i] * real_low[i];
        real_part_high[i] <= input_re[i + 1] * difference_high[i];
        real_part_low[i] <= input_re[i + 1] * difference_low[i];
        imaginary_part_high[i] <= input_im[i + 1] * sum_high[i];
        imaginary_part_low[i] <= input_im[i + 1] * sum_low[i];
      end
    end
  end

  // Whole products. The rounding half rides on c(a + b), which feeds both
  // parts, so the complex sums after it stay two-input additions.
  logic signed [34:0] round_half;
  logic signed [34:0] common [3];
  logic signed [34:0] real_part [3];
  logic signed [34:0] imaginary_part [3];
  logic signed [17:0] whole_bypass_re;
  logic signed [17:0] whole_bypass_im;

  assign round_half = stage_inverse[2] ? 35'sd8192 : 35'sd16384;

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      whole_bypass_re <= bypass_re;
      whole_bypass_im <= bypass_im;
      for (int i = 0; i < 3; i++) begin
        common[i] <= 35'(common_high[i]) * 35'sd256 + 35'(common_low[i]) + round_half;
        real_part[i] <= 35'(real_part_high[i]) * 35'sd256 + 35'(real_part_low[i]);
        imaginary_part[i] <= 35'(imaginary_part_high[i]) * 35'sd256 + 35'(imaginary_part_low[i]);
      end
    end
  end

  // Complex products and the rounding shift. A forward leg a has the
  // twiddle 1.0, which leaves only its rounding step.
  logic signed [34:0] product_re [3];
  logic signed [34:0] product_im [3];
  logic signed [18:0] bypass_rounded_re;
  logic signed [18:0] bypass_rounded_im;

  assign bypass_rounded_re = (19'(whole_bypass_re) + 19'sd1) >>> 1;
  assign bypass_rounded_im = (19'(whole_bypass_im) + 19'sd1) >>> 1;

  for (genvar i = 0; i < 3; i++) begin : g_product
    assign product_re[i] = common[i] - imaginary_part[i];
    assign product_im[i] = common[i] + real_part[i];
  end

  logic signed [19:0] rounded_re [4];
  logic signed [19:0] rounded_im [4];

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      if (stage_inverse[3]) begin
        rounded_re[0] <= 20'(whole_bypass_re);
        rounded_im[0] <= 20'(whole_bypass_im);
        for (int i = 0; i < 3; i++) begin
          rounded_re[i + 1] <= product_re[i][33:14];
          rounded_im[i + 1] <= product_im[i][33:14];
        end
      end else begin
        rounded_re[0] <= 20'(bypass_rounded_re);
        rounded_im[0] <= 20'(bypass_rounded_im);
        for (int i = 0; i < 3; i++) begin
          rounded_re[i + 1] <= product_re[i][34:15];
          rounded_im[i + 1] <= product_im[i][34:15];
        end
      end
    end
  end

  // Inverse first sums of the 17-bit products, forward results saturated
  logic signed [18:0] last_re [4];
  logic signed [18:0] last_im [4];

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      if (stage_inverse[4]) begin
        last_re[0] <= 19'(rounded_re[0]) + 19'(rounded_re[2]);
        last_im[0] <= 19'(rounded_im[0]) + 19'(rounded_im[2]);
        last_re[1] <= 19'(rounded_re[0]) - 19'(rounded_re[2]);
        last_im[1] <= 19'(rounded_im[0]) - 19'(rounded_im[2]);
        last_re[2] <= 19'(rounded_re[1]) + 19'(rounded_re[3]);
        last_im[2] <= 19'(rounded_im[1]) + 19'(rounded_im[3]);
        last_re[3] <= 19'(rounded_re[1]) - 19'(rounded_re[3]);
        last_im[3] <= 19'(rounded_im[1]) - 19'(rounded_im[3]);
      end else begin
        for (int m = 0; m < 4; m++) begin
          last_re[m] <= 19'(signed'(saturate(21'(rounded_re[m]))));
          last_im[m] <= 19'(signed'(saturate(21'(rounded_im[m]))));
        end
      end
    end
  end

  // Inverse second sums with rounding and saturation
  logic signed [19:0] inverse_re [4];
  logic signed [19:0] inverse_im [4];

  assign inverse_re[0] = last_re[0] + last_re[2] + 20'sd1;
  assign inverse_im[0] = last_im[0] + last_im[2] + 20'sd1;
  assign inverse_re[1] = last_re[1] - last_im[3] + 20'sd1;
  assign inverse_im[1] = last_im[1] + last_re[3] + 20'sd1;
  assign inverse_re[2] = last_re[0] - last_re[2] + 20'sd1;
  assign inverse_im[2] = last_im[0] - last_im[2] + 20'sd1;
  assign inverse_re[3] = last_re[1] + last_im[3] + 20'sd1;
  assign inverse_im[3] = last_im[1] - last_re[3] + 20'sd1;

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      for (int m = 0; m < 4; m++) begin
        if (stage_inverse[5]) begin
          result[m] <= {saturate(21'(inverse_im[m] >>> 1)), saturate(21'(inverse_re[m] >>> 1))};
        end else begin
          result[m] <= {last_im[m][15:0], last_re[m][15:0]};
        end
      end
    end
  end

  assign result_valid = stage_valid[6];

endmodule
