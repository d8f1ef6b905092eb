// Shared multiplier set of the training unit: two complex multipliers (eight real ones).
// A radix-4 decimation-in-frequency butterfly of both polarizations enters in one cycle
// and its six twiddle products take three cycles, X1 X2, then X3 Y1, then Y2 Y3. In the
// gradient the same two multipliers form two complex products a cycle. The combine stage
// is left combinational so that its result lands straight in the caller's registers.
module svr_train_arith #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // butterfly of both polarizations, points {Y.im, Y.re, X.im, X.re}
  input  logic                 butterfly_valid,
  input  logic [63:0]          point_a,
  input  logic [63:0]          point_b,
  input  logic [63:0]          point_c,
  input  logic [63:0]          point_d,
  input  logic [23:0]          twiddle_index,

  // gradient products error times conjugate spectrum
  input  logic                 gradient_valid,
  input  logic [31:0]          error_point,
  input  logic [31:0]          spectrum_x,
  input  logic [31:0]          spectrum_y,
  input  logic [33:0]          gradient_round,

  input  logic [TAG_WIDTH-1:0] tag,

  // combine stage; result_mask bit 4 pol + m marks output m of polarization pol
  output logic                 result_valid,
  output logic                 result_gradient,
  output logic [TAG_WIDTH-1:0] result_tag,
  output logic [7:0]           result_mask,
  output logic [127:0]         result_x,
  output logic [127:0]         result_y,
  output logic [33:0]          gradient_x_re,
  output logic [33:0]          gradient_x_im,
  output logic [33:0]          gradient_y_re,
  output logic [33:0]          gradient_y_im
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

  // butterfly sums, index 4 pol + m
  logic signed [17:0] y_re [8];
  logic signed [17:0] y_im [8];

  for (genvar pol = 0; pol < 2; pol++) begin : g_sums
    logic signed [16:0] t0_re;
    logic signed [16:0] t0_im;
    logic signed [16:0] t1_re;
    logic signed [16:0] t1_im;
    logic signed [16:0] t2_re;
    logic signed [16:0] t2_im;
    logic signed [16:0] t3_re;
    logic signed [16:0] t3_im;

    assign t0_re = $signed(point_a[32*pol +: 16]) + $signed(point_c[32*pol +: 16]);
    assign t0_im = $signed(point_a[32*pol + 16 +: 16]) + $signed(point_c[32*pol + 16 +: 16]);
    assign t1_re = $signed(point_a[32*pol +: 16]) - $signed(point_c[32*pol +: 16]);
    assign t1_im = $signed(point_a[32*pol + 16 +: 16]) - $signed(point_c[32*pol + 16 +: 16]);
    assign t2_re = $signed(point_b[32*pol +: 16]) + $signed(point_d[32*pol +: 16]);
    assign t2_im = $signed(point_b[32*pol + 16 +: 16]) + $signed(point_d[32*pol + 16 +: 16]);
    assign t3_re = $signed(point_b[32*pol +: 16]) - $signed(point_d[32*pol +: 16]);
    assign t3_im = $signed(point_b[32*pol + 16 +: 16]) - $signed(point_d[32*pol + 16 +: 16]);

    assign y_re[4*pol] = t0_re + t2_re;
    assign y_im[4*pol] = t0_im + t2_im;
    assign y_re[4*pol + 1] = t1_re + t3_im;
    assign y_im[4*pol + 1] = t1_im - t3_re;
    assign y_re[4*pol + 2] = t0_re - t2_re;
    assign y_im[4*pol + 2] = t0_im - t2_im;
    assign y_re[4*pol + 3] = t1_re - t3_im;
    assign y_im[4*pol + 3] = t1_im + t3_re;
  end

  // twiddles of outputs 1 to 3
  logic signed [15:0] twiddle_re [1:3];
  logic signed [15:0] twiddle_im [1:3];

  for (genvar i = 1; i < 4; i++) begin : g_twiddle
    svr_train_twiddle u_twiddle (
      .index     (twiddle_index[8*(i-1) +: 8]),
      .twiddle_re(twiddle_re[i]),
      .twiddle_im(twiddle_im[i])
    );
  end

  // held sums and twiddles for the second and third product cycles
  logic signed [17:0] held_re [8];
  logic signed [17:0] held_im [8];
  logic signed [15:0] held_twiddle_re [1:3];
  logic signed [15:0] held_twiddle_im [1:3];
  logic [1:0]         sequence_phase;
  logic [TAG_WIDTH-1:0] held_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_phase <= '0;
    end else if (butterfly_valid) begin
      sequence_phase <= 2'd1;
    end else if (sequence_phase == 2'd1) begin
      sequence_phase <= 2'd2;
    end else begin
      sequence_phase <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (butterfly_valid) begin
      // X1 and X2 go to the multipliers at once
      for (int i = 0; i < 8; i++) begin
        if (i != 1 && i != 2) begin
          held_re[i] <= y_re[i];
          held_im[i] <= y_im[i];
        end
      end
      for (int i = 1; i < 4; i++) begin
        held_twiddle_re[i] <= twiddle_re[i];
        held_twiddle_im[i] <= twiddle_im[i];
      end
      held_tag <= tag;
    end
  end

  // operand stage, lane 0 and lane 1
  // Lane 0 takes X1, X3, Y2 and lane 1 takes X2, Y1, Y3 in the three product cycles.
  logic                 operand_valid;
  logic                 operand_gradient;
  logic [1:0]           operand_phase;
  logic [TAG_WIDTH-1:0] operand_tag;
  logic signed [17:0]   operand_a_re [2];
  logic signed [17:0]   operand_a_im [2];
  logic signed [15:0]   operand_b_re [2];
  logic signed [15:0]   operand_b_im [2];
  logic [33:0]          operand_round;
  logic                 operand_load;

  assign operand_load = butterfly_valid | gradient_valid | (sequence_phase != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= operand_load;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_load) begin
      operand_gradient <= gradient_valid;
      operand_round <= gradient_round;
    end
    if (butterfly_valid) begin
      operand_phase <= 2'd0;
      operand_tag <= tag;
      operand_a_re[0] <= y_re[1];
      operand_a_im[0] <= y_im[1];
      operand_b_re[0] <= twiddle_re[1];
      operand_b_im[0] <= twiddle_im[1];
      operand_a_re[1] <= y_re[2];
      operand_a_im[1] <= y_im[2];
      operand_b_re[1] <= twiddle_re[2];
      operand_b_im[1] <= twiddle_im[2];
    end else if (sequence_phase == 2'd1) begin
      operand_phase <= 2'd1;
      operand_tag <= held_tag;
      operand_a_re[0] <= held_re[3];
      operand_a_im[0] <= held_im[3];
      operand_b_re[0] <= held_twiddle_re[3];
      operand_b_im[0] <= held_twiddle_im[3];
      operand_a_re[1] <= held_re[5];
      operand_a_im[1] <= held_im[5];
      operand_b_re[1] <= held_twiddle_re[1];
      operand_b_im[1] <= held_twiddle_im[1];
    end else if (sequence_phase == 2'd2) begin
      operand_phase <= 2'd2;
      operand_tag <= held_tag;
      operand_a_re[0] <= held_re[6];
      operand_a_im[0] <= held_im[6];
      operand_b_re[0] <= held_twiddle_re[2];
      operand_b_im[0] <= held_twiddle_im[2];
      operand_a_re[1] <= held_re[7];
      operand_a_im[1] <= held_im[7];
      operand_b_re[1] <= held_twiddle_re[3];
      operand_b_im[1] <= held_twiddle_im[3];
    end else if (gradient_valid) begin
      operand_phase <= 2'd0;
      operand_tag <= tag;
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
  logic                 product_valid;
  logic                 product_gradient;
  logic [1:0]           product_phase;
  logic [TAG_WIDTH-1:0] product_tag;
  logic signed [33:0]   product_rr [2];
  logic signed [33:0]   product_ii [2];
  logic signed [33:0]   product_ri [2];
  logic signed [33:0]   product_ir [2];
  logic signed [17:0]   direct_re [2];
  logic signed [17:0]   direct_im [2];
  logic [33:0]          product_round;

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
      product_phase <= operand_phase;
      product_tag <= operand_tag;
      product_round <= operand_round;
      for (int i = 0; i < 2; i++) begin
        product_rr[i] <= operand_a_re[i] * operand_b_re[i];
        product_ii[i] <= operand_a_im[i] * operand_b_im[i];
        product_ri[i] <= operand_a_re[i] * operand_b_im[i];
        product_ir[i] <= operand_a_im[i] * operand_b_re[i];
      end
    end
    if (operand_valid && !operand_gradient && operand_phase == 2'd0) begin
      direct_re[0] <= held_re[0];
      direct_im[0] <= held_im[0];
      direct_re[1] <= held_re[4];
      direct_im[1] <= held_im[4];
    end
  end

  // combine stage
  logic signed [34:0] sum_re [2];
  logic signed [34:0] sum_im [2];
  logic signed [34:0] round_constant;
  logic [31:0]        lane_point [2];
  logic [31:0]        direct_point [2];

  assign round_constant = product_gradient ? 35'($signed({1'b0, product_round})) : 35'sd16384;

  // A gradient product takes the conjugate of the spectrum, so the signs of the
  // imaginary cross terms swap against the twiddle product.
  for (genvar i = 0; i < 2; i++) begin : g_combine
    logic signed [18:0] direct_sum_re;
    logic signed [18:0] direct_sum_im;

    assign sum_re[i] = product_gradient
                     ? 35'(product_rr[i]) + 35'(product_ii[i]) + round_constant
                     : 35'(product_rr[i]) - 35'(product_ii[i]) + round_constant;
    assign sum_im[i] = product_gradient
                     ? 35'(product_ir[i]) - 35'(product_ri[i]) + round_constant
                     : 35'(product_ir[i]) + 35'(product_ri[i]) + round_constant;
    assign lane_point[i] = {sat16(sum_im[i] >>> 15), sat16(sum_re[i] >>> 15)};

    assign direct_sum_re = (19'(direct_re[i]) + 19'sd1) >>> 1;
    assign direct_sum_im = (19'(direct_im[i]) + 19'sd1) >>> 1;
    assign direct_point[i] = {sat16(35'(direct_sum_im)), sat16(35'(direct_sum_re))};
  end

  assign result_valid = product_valid;
  assign result_gradient = product_gradient;
  assign result_tag = product_tag;

  always_comb begin
    case (product_phase)
      2'd0: result_mask = 8'b0001_0111;
      2'd1: result_mask = 8'b0010_1000;
      default: result_mask = 8'b1100_0000;
    endcase
    if (!product_valid || product_gradient) begin
      result_mask = 8'd0;
    end
  end

  assign result_x = {lane_point[0], lane_point[1], lane_point[0], direct_point[0]};
  assign result_y = {lane_point[1], lane_point[0], lane_point[1], direct_point[1]};

  assign gradient_x_re = sum_re[0][33:0];
  assign gradient_x_im = sum_im[0][33:0];
  assign gradient_y_re = sum_re[1][33:0];
  assign gradient_y_im = sum_im[1][33:0];

endmodule
