// Radix-4 butterfly of the transform engine, one butterfly a cycle.
// A forward butterfly adds first and then multiplies by its twiddles (decimation
// in frequency), an inverse butterfly multiplies first and adds last (decimation
// in time), so both share the three complex multipliers in the middle stage.
// Operands enter one cycle ahead of their twiddles, and results leave
// unregistered after three register stages, for the caller's write register.
module svr_fft_butterfly (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            operand_valid,
  input  logic            inverse,
  input  logic [3:0][31:0] operand,
  input  logic [2:0][31:0] twiddle,
  output logic            result_valid,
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

  // Operand legs a, b, c, d
  logic signed [15:0] leg_re [4];
  logic signed [15:0] leg_im [4];

  for (genvar m = 0; m < 4; m++) begin : g_leg
    assign leg_re[m] = operand[m][15:0];
    assign leg_im[m] = operand[m][31:16];
  end

  // Forward sums
  logic signed [16:0] sum0_re;
  logic signed [16:0] sum0_im;
  logic signed [16:0] difference0_re;
  logic signed [16:0] difference0_im;
  logic signed [16:0] sum1_re;
  logic signed [16:0] sum1_im;
  logic signed [16:0] difference1_re;
  logic signed [16:0] difference1_im;

  assign sum0_re = leg_re[0] + leg_re[2];
  assign sum0_im = leg_im[0] + leg_im[2];
  assign difference0_re = leg_re[0] - leg_re[2];
  assign difference0_im = leg_im[0] - leg_im[2];
  assign sum1_re = leg_re[1] + leg_re[3];
  assign sum1_im = leg_im[1] + leg_im[3];
  assign difference1_re = leg_re[1] - leg_re[3];
  assign difference1_im = leg_im[1] - leg_im[3];

  logic signed [17:0] forward_re [4];
  logic signed [17:0] forward_im [4];

  assign forward_re[0] = sum0_re + sum1_re;
  assign forward_im[0] = sum0_im + sum1_im;
  assign forward_re[1] = difference0_re + difference1_im;
  assign forward_im[1] = difference0_im - difference1_re;
  assign forward_re[2] = sum0_re - sum1_re;
  assign forward_im[2] = sum0_im - sum1_im;
  assign forward_re[3] = difference0_re - difference1_im;
  assign forward_im[3] = difference0_im + difference1_re;

  // Multiplier inputs
  logic signed [17:0] input_re [4];
  logic signed [17:0] input_im [4];
  logic               input_valid;
  logic               input_inverse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      input_inverse <= inverse;
      for (int m = 0; m < 4; m++) begin
        input_re[m] <= inverse ? 18'(leg_re[m]) : forward_re[m];
        input_im[m] <= inverse ? 18'(leg_im[m]) : forward_im[m];
      end
    end
  end

  // Twiddle multiply, legs b, c, d
  logic signed [15:0] twiddle_re [3];
  logic signed [15:0] twiddle_im [3];

  for (genvar i = 0; i < 3; i++) begin : g_twiddle
    assign twiddle_re[i] = twiddle[i][15:0];
    assign twiddle_im[i] = twiddle[i][31:16];
  end

  logic signed [33:0] product_rr [3];
  logic signed [33:0] product_ii [3];
  logic signed [33:0] product_ri [3];
  logic signed [33:0] product_ir [3];
  logic signed [17:0] bypass_re;
  logic signed [17:0] bypass_im;
  logic               product_valid;
  logic               product_inverse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      product_inverse <= input_inverse;
      bypass_re <= input_re[0];
      bypass_im <= input_im[0];
      for (int i = 0; i < 3; i++) begin
        product_rr[i] <= input_re[i + 1] * twiddle_re[i];
        product_ii[i] <= input_im[i + 1] * twiddle_im[i];
        product_ri[i] <= input_re[i + 1] * twiddle_im[i];
        product_ir[i] <= input_im[i + 1] * twiddle_re[i];
      end
    end
  end

  // Rounding. A forward leg a has the twiddle 1.0, which reduces to one
  // rounding step. Inverse products keep 17 bits without saturation.
  logic signed [33:0] complex_re [3];
  logic signed [33:0] complex_im [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      complex_re[i] = product_rr[i] - product_ii[i];
      complex_im[i] = product_ri[i] + product_ir[i];
    end
  end

  logic signed [33:0] forward_rounded_re [3];
  logic signed [33:0] forward_rounded_im [3];
  logic signed [33:0] inverse_rounded_re [3];
  logic signed [33:0] inverse_rounded_im [3];
  logic signed [17:0] bypass_rounded_re;
  logic signed [17:0] bypass_rounded_im;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      forward_rounded_re[i] = (complex_re[i] + 34'sd16384) >>> 15;
      forward_rounded_im[i] = (complex_im[i] + 34'sd16384) >>> 15;
      inverse_rounded_re[i] = (complex_re[i] + 34'sd8192) >>> 14;
      inverse_rounded_im[i] = (complex_im[i] + 34'sd8192) >>> 14;
    end
    bypass_rounded_re = (bypass_re + 18'sd1) >>> 1;
    bypass_rounded_im = (bypass_im + 18'sd1) >>> 1;
  end

  logic signed [17:0] rounded_re [4];
  logic signed [17:0] rounded_im [4];
  logic               rounded_valid;
  logic               rounded_inverse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      rounded_inverse <= product_inverse;
      if (product_inverse) begin
        rounded_re[0] <= bypass_re;
        rounded_im[0] <= bypass_im;
      end else begin
        rounded_re[0] <= 18'(signed'(saturate(21'(bypass_rounded_re))));
        rounded_im[0] <= 18'(signed'(saturate(21'(bypass_rounded_im))));
      end
      for (int i = 0; i < 3; i++) begin
        if (product_inverse) begin
          rounded_re[i + 1] <= inverse_rounded_re[i][17:0];
          rounded_im[i + 1] <= inverse_rounded_im[i][17:0];
        end else begin
          rounded_re[i + 1] <= 18'(signed'(saturate(forward_rounded_re[i][20:0])));
          rounded_im[i + 1] <= 18'(signed'(saturate(forward_rounded_im[i][20:0])));
        end
      end
    end
  end

  // Inverse sums
  logic signed [18:0] inverse_sum0_re;
  logic signed [18:0] inverse_sum0_im;
  logic signed [18:0] inverse_difference0_re;
  logic signed [18:0] inverse_difference0_im;
  logic signed [18:0] inverse_sum1_re;
  logic signed [18:0] inverse_sum1_im;
  logic signed [18:0] inverse_difference1_re;
  logic signed [18:0] inverse_difference1_im;

  assign inverse_sum0_re = rounded_re[0] + rounded_re[2];
  assign inverse_sum0_im = rounded_im[0] + rounded_im[2];
  assign inverse_difference0_re = rounded_re[0] - rounded_re[2];
  assign inverse_difference0_im = rounded_im[0] - rounded_im[2];
  assign inverse_sum1_re = rounded_re[1] + rounded_re[3];
  assign inverse_sum1_im = rounded_im[1] + rounded_im[3];
  assign inverse_difference1_re = rounded_re[1] - rounded_re[3];
  assign inverse_difference1_im = rounded_im[1] - rounded_im[3];

  logic signed [19:0] inverse_re [4];
  logic signed [19:0] inverse_im [4];

  assign inverse_re[0] = inverse_sum0_re + inverse_sum1_re + 20'sd1;
  assign inverse_im[0] = inverse_sum0_im + inverse_sum1_im + 20'sd1;
  assign inverse_re[1] = inverse_difference0_re - inverse_difference1_im + 20'sd1;
  assign inverse_im[1] = inverse_difference0_im + inverse_difference1_re + 20'sd1;
  assign inverse_re[2] = inverse_sum0_re - inverse_sum1_re + 20'sd1;
  assign inverse_im[2] = inverse_sum0_im - inverse_sum1_im + 20'sd1;
  assign inverse_re[3] = inverse_difference0_re + inverse_difference1_im + 20'sd1;
  assign inverse_im[3] = inverse_difference0_im - inverse_difference1_re + 20'sd1;

  // Results
  assign result_valid = rounded_valid;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (rounded_inverse) begin
        result[m] = {saturate(21'(inverse_im[m] >>> 1)), saturate(21'(inverse_re[m] >>> 1))};
      end else begin
        result[m] = {rounded_im[m][15:0], rounded_re[m][15:0]};
      end
    end
  end

endmodule
