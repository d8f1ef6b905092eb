// Shared multiplier set of the training unit: three complex multipliers, used either
// for a radix-4 decimation-in-frequency butterfly of one polarization a cycle or for two
// complex gradient products a cycle. The operand stage forms the butterfly sums (or
// passes the gradient factors), the second stage multiplies, and the combine stage is
// left combinational so that its result lands straight in the caller's registers.
module svr_train_arith #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // butterfly of one polarization, points {im, re}
  input  logic                        butterfly_valid,
  input  logic [31:0]                 point_a,
  input  logic [31:0]                 point_b,
  input  logic [31:0]                 point_c,
  input  logic [31:0]                 point_d,
  input  logic [23:0]                 twiddle_index,

  // gradient products error times conjugate spectrum
  input  logic                        gradient_valid,
  input  logic [31:0]                 error_point,
  input  logic [31:0]                 spectrum_x,
  input  logic [31:0]                 spectrum_y,
  input  logic [33:0]                 gradient_round,

  input  logic [TAG_WIDTH-1:0]        tag,

  // combine stage
  output logic                        result_valid,
  output logic                        result_gradient,
  output logic [TAG_WIDTH-1:0]        result_tag,
  output logic [127:0]                result_points,
  output logic [33:0]                 gradient_x_re,
  output logic [33:0]                 gradient_x_im,
  output logic [33:0]                 gradient_y_re,
  output logic [33:0]                 gradient_y_im
);

  function automatic logic [15:0] sat16(input logic signed [34:0] value);
    if (value > 35'sd32767) begin
      sat16 = 16'h7fff;
    end else if (value < -35'sd32768) begin
      sat16 = 16'h8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  // butterfly sums
  logic signed [16:0] t0_re;
  logic signed [16:0] t0_im;
  logic signed [16:0] t1_re;
  logic signed [16:0] t1_im;
  logic signed [16:0] t2_re;
  logic signed [16:0] t2_im;
  logic signed [16:0] t3_re;
  logic signed [16:0] t3_im;
  logic signed [17:0] y_re [4];
  logic signed [17:0] y_im [4];

  assign t0_re = $signed(point_a[15:0]) + $signed(point_c[15:0]);
  assign t0_im = $signed(point_a[31:16]) + $signed(point_c[31:16]);
  assign t1_re = $signed(point_a[15:0]) - $signed(point_c[15:0]);
  assign t1_im = $signed(point_a[31:16]) - $signed(point_c[31:16]);
  assign t2_re = $signed(point_b[15:0]) + $signed(point_d[15:0]);
  assign t2_im = $signed(point_b[31:16]) + $signed(point_d[31:16]);
  assign t3_re = $signed(point_b[15:0]) - $signed(point_d[15:0]);
  assign t3_im = $signed(point_b[31:16]) - $signed(point_d[31:16]);

  assign y_re[0] = t0_re + t2_re;
  assign y_im[0] = t0_im + t2_im;
  assign y_re[1] = t1_re + t3_im;
  assign y_im[1] = t1_im - t3_re;
  assign y_re[2] = t0_re - t2_re;
  assign y_im[2] = t0_im - t2_im;
  assign y_re[3] = t1_re - t3_im;
  assign y_im[3] = t1_im + t3_re;

  // twiddles of outputs 1 to 3
  logic signed [15:0] twiddle_re [3];
  logic signed [15:0] twiddle_im [3];

  for (genvar i = 0; i < 3; i++) begin : g_twiddle
    svr_train_twiddle u_twiddle (
      .index     (twiddle_index[8*i +: 8]),
      .twiddle_re(twiddle_re[i]),
      .twiddle_im(twiddle_im[i])
    );
  end

  // operand stage
  logic                       operand_valid;
  logic                       operand_gradient;
  logic [TAG_WIDTH-1:0]       operand_tag;
  logic signed [17:0]         operand_a_re [3];
  logic signed [17:0]         operand_a_im [3];
  logic signed [15:0]         operand_b_re [3];
  logic signed [15:0]         operand_b_im [3];
  logic signed [17:0]         direct_re;
  logic signed [17:0]         direct_im;
  logic [33:0]                operand_round;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= butterfly_valid | gradient_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (butterfly_valid | gradient_valid) begin
      operand_gradient <= gradient_valid;
      operand_tag <= tag;
      operand_round <= gradient_round;
    end
  end

  always_ff @(posedge clk) begin
    if (butterfly_valid) begin
      direct_re <= y_re[0];
      direct_im <= y_im[0];
      for (int i = 0; i < 3; i++) begin
        operand_a_re[i] <= y_re[i+1];
        operand_a_im[i] <= y_im[i+1];
        operand_b_re[i] <= twiddle_re[i];
        operand_b_im[i] <= twiddle_im[i];
      end
    end else if (gradient_valid) begin
      operand_a_re[0] <= 18'($signed(error_point[15:0]));
      operand_a_im[0] <= 18'($signed(error_point[31:16]));
      operand_b_re[0] <= spectrum_x[15:0];
      operand_b_im[0] <= spectrum_x[31:16];
      operand_a_re[1] <= 18'($signed(error_point[15:0]));
      operand_a_im[1] <= 18'($signed(error_point[31:16]));
      operand_b_re[1] <= spectrum_y[15:0];
      operand_b_im[1] <= spectrum_y[31:16];
    end
  end

  // product stage
  logic                       product_valid;
  logic                       product_gradient;
  logic [TAG_WIDTH-1:0]       product_tag;
  logic signed [33:0]         product_rr [3];
  logic signed [33:0]         product_ii [3];
  logic signed [33:0]         product_ri [3];
  logic signed [33:0]         product_ir [3];
  logic signed [17:0]         delayed_re;
  logic signed [17:0]         delayed_im;
  logic [33:0]                product_round;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      product_gradient <= operand_gradient;
      product_tag <= operand_tag;
      product_round <= operand_round;
      delayed_re <= direct_re;
      delayed_im <= direct_im;
      for (int i = 0; i < 3; i++) begin
        product_rr[i] <= operand_a_re[i] * operand_b_re[i];
        product_ii[i] <= operand_a_im[i] * operand_b_im[i];
        product_ri[i] <= operand_a_re[i] * operand_b_im[i];
        product_ir[i] <= operand_a_im[i] * operand_b_re[i];
      end
    end
  end

  // combine stage
  logic signed [34:0] sum_re [3];
  logic signed [34:0] sum_im [3];
  logic signed [34:0] round_constant;
  logic signed [18:0] direct_sum_re;
  logic signed [18:0] direct_sum_im;

  assign round_constant = product_gradient ? 35'($signed({1'b0, product_round})) : 35'sd16384;

  // A gradient product takes the conjugate of the spectrum, so the signs of the
  // imaginary cross terms swap against the twiddle product.
  for (genvar i = 0; i < 3; i++) begin : g_combine
    assign sum_re[i] = product_gradient
                     ? 35'(product_rr[i]) + 35'(product_ii[i]) + round_constant
                     : 35'(product_rr[i]) - 35'(product_ii[i]) + round_constant;
    assign sum_im[i] = product_gradient
                     ? 35'(product_ir[i]) - 35'(product_ri[i]) + round_constant
                     : 35'(product_ir[i]) + 35'(product_ri[i]) + round_constant;
  end

  assign direct_sum_re = (19'(delayed_re) + 19'sd1) >>> 1;
  assign direct_sum_im = (19'(delayed_im) + 19'sd1) >>> 1;

  assign result_valid = product_valid;
  assign result_gradient = product_gradient;
  assign result_tag = product_tag;

  assign result_points[15:0] = sat16(35'(direct_sum_re));
  assign result_points[31:16] = sat16(35'(direct_sum_im));

  for (genvar i = 0; i < 3; i++) begin : g_points
    assign result_points[32*(i+1) +: 16] = sat16(sum_re[i] >>> 15);
    assign result_points[32*(i+1) + 16 +: 16] = sat16(sum_im[i] >>> 15);
  end

  assign gradient_x_re = sum_re[0][33:0];
  assign gradient_x_im = sum_im[0][33:0];
  assign gradient_y_re = sum_re[1][33:0];
  assign gradient_y_im = sum_im[1][33:0];

endmodule
