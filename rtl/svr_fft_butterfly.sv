// Radix-4 butterfly of the transform engine, one butterfly a cycle, seven register stages.
// A forward butterfly adds first and then multiplies by its twiddles, an inverse
// butterfly multiplies first and adds last, so both share the three complex
// multipliers in the middle. A complex product (a + jb)(c + jd) takes the three real
// products c(a + b), a(d - c) and b(c + d), each held as two carry-save rows, and the
// twiddles (entering two cycles after their operands) bring c + d and d - c from the table.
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

  // Forward first sums a + c, a - c, b + d, b - d. A difference is taken as
  // ~(~x + y), which needs no carry into the prefix adder.
  logic [16:0] first_left_re [4];
  logic [16:0] first_left_im [4];
  logic [16:0] first_right_re [4];
  logic [16:0] first_right_im [4];
  logic [16:0] first_total_re [4];
  logic [16:0] first_total_im [4];

  for (genvar m = 0; m < 4; m++) begin : g_first
    localparam bit SUBTRACT = (m % 2) == 1;

    assign first_left_re[m] = SUBTRACT ? ~17'(leg_re[m / 2]) : 17'(leg_re[m / 2]);
    assign first_left_im[m] = SUBTRACT ? ~17'(leg_im[m / 2]) : 17'(leg_im[m / 2]);
    assign first_right_re[m] = 17'(leg_re[m / 2 + 2]);
    assign first_right_im[m] = 17'(leg_im[m / 2 + 2]);

    svr_adder #(.WIDTH(17)) u_re (
      .a    (first_left_re[m]),
      .b    (first_right_re[m]),
      .total(first_total_re[m])
    );

    svr_adder #(.WIDTH(17)) u_im (
      .a    (first_left_im[m]),
      .b    (first_right_im[m]),
      .total(first_total_im[m])
    );
  end

  // Sums reordered as a + c, a - c, b + d, b - d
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
        first_re[0] <= first_total_re[0];
        first_im[0] <= first_total_im[0];
        first_re[1] <= ~first_total_re[1];
        first_im[1] <= ~first_total_im[1];
        first_re[2] <= first_total_re[2];
        first_im[2] <= first_total_im[2];
        first_re[3] <= ~first_total_re[3];
        first_im[3] <= ~first_total_im[3];
      end
    end
  end

  // Forward second sums y0 to y3
  logic [17:0] second_left [8];
  logic [17:0] second_right [8];
  logic [7:0]  second_negate;
  logic [17:0] second_total [8];

  always_comb begin
    second_left[0] = 18'(first_re[0]);
    second_right[0] = 18'(first_re[2]);
    second_negate[0] = 1'b0;
    second_left[1] = 18'(first_im[0]);
    second_right[1] = 18'(first_im[2]);
    second_negate[1] = 1'b0;
    second_left[2] = 18'(first_re[1]);
    second_right[2] = 18'(first_im[3]);
    second_negate[2] = 1'b0;
    second_left[3] = 18'(first_im[1]);
    second_right[3] = 18'(first_re[3]);
    second_negate[3] = 1'b1;
    second_left[4] = 18'(first_re[0]);
    second_right[4] = 18'(first_re[2]);
    second_negate[4] = 1'b1;
    second_left[5] = 18'(first_im[0]);
    second_right[5] = 18'(first_im[2]);
    second_negate[5] = 1'b1;
    second_left[6] = 18'(first_re[1]);
    second_right[6] = 18'(first_im[3]);
    second_negate[6] = 1'b1;
    second_left[7] = 18'(first_im[1]);
    second_right[7] = 18'(first_re[3]);
    second_negate[7] = 1'b0;
  end

  for (genvar i = 0; i < 8; i++) begin : g_second
    logic [17:0] left;
    logic [17:0] total;

    assign left = second_negate[i] ? ~second_left[i] : second_left[i];

    svr_adder #(.WIDTH(18)) u_add (
      .a    (left),
      .b    (second_right[i]),
      .total(total)
    );

    assign second_total[i] = second_negate[i] ? ~total : total;
  end

  // Real plus imaginary part of each multiplied leg. The forward sums take
  // four terms, so the two forward-only terms are masked for an inverse
  // butterfly and a subtrahend adds its inverse and a one.
  logic [2:0][18:0] leg_sum;

  for (genvar i = 0; i < 3; i++) begin : g_leg_sum
    logic             forward;
    logic [18:0]      first_term;
    logic [18:0]      second_term;
    logic [18:0]      third_term;
    logic [18:0]      fourth_term;
    logic [18:0]      ones;
    logic [4:0][18:0] rows;
    logic [18:0]      sum;
    logic [18:0]      carry;

    assign forward = !stage_inverse[0];

    always_comb begin
      first_term = 19'(first_re[i + 1]);
      second_term = 19'(first_im[i + 1]);
      third_term = '0;
      fourth_term = '0;
      ones = '0;
      if (forward) begin
        case (i)
          0: begin
            first_term = 19'(first_re[1]);
            second_term = 19'(first_im[1]);
            third_term = 19'(first_im[3]);
            fourth_term = ~19'(first_re[3]);
            ones = 19'd1;
          end
          1: begin
            first_term = 19'(first_re[0]);
            second_term = 19'(first_im[0]);
            third_term = ~19'(first_re[2]);
            fourth_term = ~19'(first_im[2]);
            ones = 19'd2;
          end
          default: begin
            first_term = 19'(first_re[1]);
            second_term = 19'(first_im[1]);
            third_term = ~19'(first_im[3]);
            fourth_term = 19'(first_re[3]);
            ones = 19'd1;
          end
        endcase
      end
    end

    assign rows = {ones, fourth_term, third_term, second_term, first_term};

    svr_compress #(
      .ROWS (5),
      .WIDTH(19)
    ) u_tree (
      .rows (rows),
      .sum  (sum),
      .carry(carry)
    );

    svr_adder #(.WIDTH(19)) u_add (
      .a    (sum),
      .b    (carry),
      .total(leg_sum[i])
    );
  end

  // Multiplier inputs
  logic signed [17:0] input_re [4];
  logic signed [17:0] input_im [4];
  logic signed [18:0] input_sum [3];

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      for (int i = 0; i < 3; i++) begin
        input_sum[i] <= leg_sum[i];
      end
      if (stage_inverse[0]) begin
        for (int m = 0; m < 4; m++) begin
          input_re[m] <= 18'(first_re[m]);
          input_im[m] <= 18'(first_im[m]);
        end
      end else begin
        for (int m = 0; m < 4; m++) begin
          input_re[m] <= second_total[2 * m];
          input_im[m] <= second_total[2 * m + 1];
        end
      end
    end
  end

  // Products c(a + b), a(d - c) and b(c + d) as carry-save rows. The twiddle
  // parts are the Booth-coded operands, so every tree has nine rows.
  logic [2:0][34:0] common_sum;
  logic [2:0][34:0] common_carry;
  logic [2:0][34:0] real_part_sum;
  logic [2:0][34:0] real_part_carry;
  logic [2:0][34:0] imaginary_part_sum;
  logic [2:0][34:0] imaginary_part_carry;

  for (genvar i = 0; i < 3; i++) begin : g_multiply
    svr_multiplier #(
      .A    (19),
      .B    (16),
      .WIDTH(35)
    ) u_common (
      .multiplicand(input_sum[i]),
      .multiplier  (twiddle[i][15:0]),
      .sum         (common_sum[i]),
      .carry       (common_carry[i])
    );

    svr_multiplier #(
      .A    (18),
      .B    (16),
      .WIDTH(35)
    ) u_real_part (
      .multiplicand(input_re[i + 1]),
      .multiplier  (twiddle[i][47:32]),
      .sum         (real_part_sum[i]),
      .carry       (real_part_carry[i])
    );

    svr_multiplier #(
      .A    (18),
      .B    (16),
      .WIDTH(35)
    ) u_imaginary_part (
      .multiplicand(input_im[i + 1]),
      .multiplier  (twiddle[i][31:16]),
      .sum         (imaginary_part_sum[i]),
      .carry       (imaginary_part_carry[i])
    );
  end

  logic [2:0][1:0][34:0] common;
  logic [2:0][1:0][34:0] real_part;
  logic [2:0][1:0][34:0] imaginary_part;
  logic signed [17:0]    bypass_re;
  logic signed [17:0]    bypass_im;

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      bypass_re <= input_re[0];
      bypass_im <= input_im[0];
      for (int i = 0; i < 3; i++) begin
        common[i] <= {common_carry[i], common_sum[i]};
        real_part[i] <= {real_part_carry[i], real_part_sum[i]};
        imaginary_part[i] <= {imaginary_part_carry[i], imaginary_part_sum[i]};
      end
    end
  end

  // Complex products with the rounding half. The real part subtracts
  // b(c + d) as its two inverted rows plus two.
  logic [34:0] round_half;
  logic [34:0] product_re [3];
  logic [34:0] product_im [3];

  assign round_half = stage_inverse[2] ? 35'd8192 : 35'd16384;

  for (genvar i = 0; i < 3; i++) begin : g_product
    logic [4:0][34:0] rows_re;
    logic [4:0][34:0] rows_im;
    logic [34:0]      sum_re;
    logic [34:0]      carry_re;
    logic [34:0]      sum_im;
    logic [34:0]      carry_im;

    assign rows_re = {round_half + 35'd2, ~imaginary_part[i][1], ~imaginary_part[i][0], common[i][1], common[i][0]};
    assign rows_im = {round_half, real_part[i][1], real_part[i][0], common[i][1], common[i][0]};

    svr_compress #(
      .ROWS (5),
      .WIDTH(35)
    ) u_tree_re (
      .rows (rows_re),
      .sum  (sum_re),
      .carry(carry_re)
    );

    svr_compress #(
      .ROWS (5),
      .WIDTH(35)
    ) u_tree_im (
      .rows (rows_im),
      .sum  (sum_im),
      .carry(carry_im)
    );

    svr_adder #(.WIDTH(35)) u_add_re (
      .a    (sum_re),
      .b    (carry_re),
      .total(product_re[i])
    );

    svr_adder #(.WIDTH(35)) u_add_im (
      .a    (sum_im),
      .b    (carry_im),
      .total(product_im[i])
    );
  end

  // A forward leg a has the twiddle 1.0, which leaves only its rounding step
  logic [18:0] bypass_up_re;
  logic [18:0] bypass_up_im;

  svr_adder #(.WIDTH(19)) u_bypass_re (
    .a    (19'(bypass_re)),
    .b    (19'd1),
    .total(bypass_up_re)
  );

  svr_adder #(.WIDTH(19)) u_bypass_im (
    .a    (19'(bypass_im)),
    .b    (19'd1),
    .total(bypass_up_im)
  );

  logic signed [19:0] rounded_re [4];
  logic signed [19:0] rounded_im [4];

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      if (stage_inverse[2]) begin
        rounded_re[0] <= 20'(bypass_re);
        rounded_im[0] <= 20'(bypass_im);
        for (int i = 0; i < 3; i++) begin
          rounded_re[i + 1] <= product_re[i][33:14];
          rounded_im[i + 1] <= product_im[i][33:14];
        end
      end else begin
        rounded_re[0] <= 20'(signed'(bypass_up_re[18:1]));
        rounded_im[0] <= 20'(signed'(bypass_up_im[18:1]));
        for (int i = 0; i < 3; i++) begin
          rounded_re[i + 1] <= product_re[i][34:15];
          rounded_im[i + 1] <= product_im[i][34:15];
        end
      end
    end
  end

  // Inverse first sums of the 17-bit products
  logic [18:0] third_total_re [4];
  logic [18:0] third_total_im [4];

  for (genvar m = 0; m < 4; m++) begin : g_third
    localparam bit SUBTRACT = (m % 2) == 1;

    logic [18:0] left_re;
    logic [18:0] left_im;

    assign left_re = SUBTRACT ? ~19'(rounded_re[m / 2]) : 19'(rounded_re[m / 2]);
    assign left_im = SUBTRACT ? ~19'(rounded_im[m / 2]) : 19'(rounded_im[m / 2]);

    svr_adder #(.WIDTH(19)) u_re (
      .a    (left_re),
      .b    (19'(rounded_re[m / 2 + 2])),
      .total(third_total_re[m])
    );

    svr_adder #(.WIDTH(19)) u_im (
      .a    (left_im),
      .b    (19'(rounded_im[m / 2 + 2])),
      .total(third_total_im[m])
    );
  end

  // Forward results saturated
  logic signed [18:0] last_re [4];
  logic signed [18:0] last_im [4];

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      if (stage_inverse[3]) begin
        for (int m = 0; m < 4; m++) begin
          last_re[m] <= (m % 2 == 1) ? ~third_total_re[m] : third_total_re[m];
          last_im[m] <= (m % 2 == 1) ? ~third_total_im[m] : third_total_im[m];
        end
      end else begin
        for (int m = 0; m < 4; m++) begin
          last_re[m] <= 19'(signed'(saturate(21'(rounded_re[m]))));
          last_im[m] <= 19'(signed'(saturate(21'(rounded_im[m]))));
        end
      end
    end
  end

  // Inverse second sums with the rounding one
  logic [19:0] fourth_left [8];
  logic [19:0] fourth_right [8];
  logic [7:0]  fourth_negate;
  logic [19:0] fourth_total [8];

  always_comb begin
    fourth_left[0] = 20'(last_re[0]);
    fourth_right[0] = 20'(last_re[2]);
    fourth_negate[0] = 1'b0;
    fourth_left[1] = 20'(last_im[0]);
    fourth_right[1] = 20'(last_im[2]);
    fourth_negate[1] = 1'b0;
    fourth_left[2] = 20'(last_re[1]);
    fourth_right[2] = 20'(last_im[3]);
    fourth_negate[2] = 1'b1;
    fourth_left[3] = 20'(last_im[1]);
    fourth_right[3] = 20'(last_re[3]);
    fourth_negate[3] = 1'b0;
    fourth_left[4] = 20'(last_re[0]);
    fourth_right[4] = 20'(last_re[2]);
    fourth_negate[4] = 1'b1;
    fourth_left[5] = 20'(last_im[0]);
    fourth_right[5] = 20'(last_im[2]);
    fourth_negate[5] = 1'b1;
    fourth_left[6] = 20'(last_re[1]);
    fourth_right[6] = 20'(last_im[3]);
    fourth_negate[6] = 1'b0;
    fourth_left[7] = 20'(last_im[1]);
    fourth_right[7] = 20'(last_re[3]);
    fourth_negate[7] = 1'b1;
  end

  for (genvar i = 0; i < 8; i++) begin : g_fourth
    logic [2:0][19:0] rows;
    logic [19:0]      sum;
    logic [19:0]      carry;

    // x - y + 1 is taken as x + ~y + 2
    assign rows[0] = fourth_left[i];
    assign rows[1] = fourth_negate[i] ? ~fourth_right[i] : fourth_right[i];
    assign rows[2] = fourth_negate[i] ? 20'd2 : 20'd1;

    svr_compress #(
      .ROWS (3),
      .WIDTH(20)
    ) u_tree (
      .rows (rows),
      .sum  (sum),
      .carry(carry)
    );

    svr_adder #(.WIDTH(20)) u_add (
      .a    (sum),
      .b    (carry),
      .total(fourth_total[i])
    );
  end

  logic signed [19:0] sum_re [4];
  logic signed [19:0] sum_im [4];

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      for (int m = 0; m < 4; m++) begin
        if (stage_inverse[4]) begin
          sum_re[m] <= fourth_total[2 * m];
          sum_im[m] <= fourth_total[2 * m + 1];
        end else begin
          sum_re[m] <= 20'(last_re[m]);
          sum_im[m] <= 20'(last_im[m]);
        end
      end
    end
  end

  // Inverse rounding shift and saturation
  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      for (int m = 0; m < 4; m++) begin
        if (stage_inverse[5]) begin
          result[m] <= {saturate(21'(sum_im[m] >>> 1)), saturate(21'(sum_re[m] >>> 1))};
        end else begin
          result[m] <= {sum_im[m][15:0], sum_re[m][15:0]};
        end
      end
    end
  end

  assign result_valid = stage_valid[6];

endmodule
