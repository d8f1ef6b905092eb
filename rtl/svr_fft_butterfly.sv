// Radix-4 butterfly of the transform engine, one butterfly a cycle, seven register stages.
// A forward butterfly adds first and then multiplies by its twiddles (decimation
// in frequency), an inverse butterfly multiplies first and adds last (decimation
// in time), so both share the three complex multipliers in the middle. Twiddles
// enter two cycles after their operands.
module svr_fft_butterfly (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             operand_valid,
  input  logic             inverse,
  input  logic [3:0][31:0] operand,
  input  logic [2:0][31:0] twiddle,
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

  // Forward second sums, the multiplier inputs
  logic signed [17:0] input_re [4];
  logic signed [17:0] input_im [4];

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      if (stage_inverse[0]) begin
        for (int m = 0; m < 4; m++) begin
          input_re[m] <= 18'(first_re[m]);
          input_im[m] <= 18'(first_im[m]);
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
      end
    end
  end

  // Twiddle multiply of legs b, c, d. Each twiddle is split into a signed high
  // byte and an unsigned low byte, so each multiplier is half as deep and the
  // next stage adds the halves.
  logic signed [7:0] twiddle_high_re [3];
  logic signed [7:0] twiddle_high_im [3];
  logic signed [8:0] twiddle_low_re [3];
  logic signed [8:0] twiddle_low_im [3];

  for (genvar i = 0; i < 3; i++) begin : g_twiddle
    assign twiddle_high_re[i] = twiddle[i][15:8];
    assign twiddle_low_re[i] = {1'b0, twiddle[i][7:0]};
    assign twiddle_high_im[i] = twiddle[i][31:24];
    assign twiddle_low_im[i] = {1'b0, twiddle[i][23:16]};
  end

  logic signed [25:0] high_rr [3];
  logic signed [25:0] high_ii [3];
  logic signed [25:0] high_ri [3];
  logic signed [25:0] high_ir [3];
  logic signed [26:0] low_rr [3];
  logic signed [26:0] low_ii [3];
  logic signed [26:0] low_ri [3];
  logic signed [26:0] low_ir [3];
  logic signed [17:0] bypass_re;
  logic signed [17:0] bypass_im;

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      bypass_re <= input_re[0];
      bypass_im <= input_im[0];
      for (int i = 0; i < 3; i++) begin
        high_rr[i] <= input_re[i + 1] * twiddle_high_re[i];
        high_ii[i] <= input_im[i + 1] * twiddle_high_im[i];
        high_ri[i] <= input_re[i + 1] * twiddle_high_im[i];
        high_ir[i] <= input_im[i + 1] * twiddle_high_re[i];
        low_rr[i] <= input_re[i + 1] * twiddle_low_re[i];
        low_ii[i] <= input_im[i + 1] * twiddle_low_im[i];
        low_ri[i] <= input_re[i + 1] * twiddle_low_im[i];
        low_ir[i] <= input_im[i + 1] * twiddle_low_re[i];
      end
    end
  end

  // Complex products with the rounding half. A forward leg a has the twiddle
  // 1.0, which leaves only its rounding step.
  logic signed [33:0] round_half;
  logic signed [33:0] product_re [3];
  logic signed [33:0] product_im [3];
  logic signed [17:0] sum_bypass_re;
  logic signed [17:0] sum_bypass_im;

  assign round_half = stage_inverse[2] ? 34'sd8192 : 34'sd16384;

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      sum_bypass_re <= stage_inverse[2] ? bypass_re : bypass_re + 18'sd1;
      sum_bypass_im <= stage_inverse[2] ? bypass_im : bypass_im + 18'sd1;
      for (int i = 0; i < 3; i++) begin
        product_re[i] <= 34'(high_rr[i] - high_ii[i]) * 34'sd256 + 34'(low_rr[i]) - 34'(low_ii[i]) + round_half;
        product_im[i] <= 34'(high_ri[i] + high_ir[i]) * 34'sd256 + 34'(low_ri[i]) + 34'(low_ir[i]) + round_half;
      end
    end
  end

  // Rounding shift. Forward results saturate to 16 bits, inverse products
  // keep 17 bits for the sums that follow.
  logic signed [17:0] rounded_re [4];
  logic signed [17:0] rounded_im [4];

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      if (stage_inverse[3]) begin
        rounded_re[0] <= sum_bypass_re;
        rounded_im[0] <= sum_bypass_im;
        for (int i = 0; i < 3; i++) begin
          rounded_re[i + 1] <= 18'(product_re[i] >>> 14);
          rounded_im[i + 1] <= 18'(product_im[i] >>> 14);
        end
      end else begin
        rounded_re[0] <= 18'(signed'(saturate(21'(sum_bypass_re >>> 1))));
        rounded_im[0] <= 18'(signed'(saturate(21'(sum_bypass_im >>> 1))));
        for (int i = 0; i < 3; i++) begin
          rounded_re[i + 1] <= 18'(signed'(saturate(21'(product_re[i] >>> 15))));
          rounded_im[i + 1] <= 18'(signed'(saturate(21'(product_im[i] >>> 15))));
        end
      end
    end
  end

  // Inverse first sums, forward results passed
  logic signed [18:0] last_re [4];
  logic signed [18:0] last_im [4];

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      if (stage_inverse[4]) begin
        last_re[0] <= rounded_re[0] + rounded_re[2];
        last_im[0] <= rounded_im[0] + rounded_im[2];
        last_re[1] <= rounded_re[0] - rounded_re[2];
        last_im[1] <= rounded_im[0] - rounded_im[2];
        last_re[2] <= rounded_re[1] + rounded_re[3];
        last_im[2] <= rounded_im[1] + rounded_im[3];
        last_re[3] <= rounded_re[1] - rounded_re[3];
        last_im[3] <= rounded_im[1] - rounded_im[3];
      end else begin
        for (int m = 0; m < 4; m++) begin
          last_re[m] <= 19'(rounded_re[m]);
          last_im[m] <= 19'(rounded_im[m]);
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
