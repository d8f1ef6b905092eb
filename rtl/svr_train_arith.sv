// Shared multiplier set of the training unit: two complex multipliers (eight real ones).
// A radix-4 decimation-in-frequency butterfly of both polarizations enters in one cycle
// and its six twiddle products go through the multipliers in three cycles, X1 X2, then
// X3 Y1, then Y2 Y3, so results come out five, six and seven cycles after the entry. In
// the gradient the same multipliers form two complex products a cycle.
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

  // saturated butterfly outputs, result_mask bit 4 pol + m for output m of pol
  output logic [TAG_WIDTH-1:0] result_tag,
  output logic [7:0]           result_mask,
  output logic [127:0]         result_x,
  output logic [127:0]         result_y,

  // gradient sums with the rounding constant, four cycles after gradient_valid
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

  // first sums, index 4 pol + k for t0 to t3
  logic               sum_valid;
  logic [TAG_WIDTH-1:0] sum_tag;
  logic signed [16:0] t_re [8];
  logic signed [16:0] t_im [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= butterfly_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (butterfly_valid) begin
      sum_tag <= tag;
      for (int pol = 0; pol < 2; pol++) begin
        t_re[4*pol] <= $signed(point_a[32*pol +: 16]) + $signed(point_c[32*pol +: 16]);
        t_im[4*pol] <= $signed(point_a[32*pol + 16 +: 16]) + $signed(point_c[32*pol + 16 +: 16]);
        t_re[4*pol + 1] <= $signed(point_a[32*pol +: 16]) - $signed(point_c[32*pol +: 16]);
        t_im[4*pol + 1] <= $signed(point_a[32*pol + 16 +: 16]) - $signed(point_c[32*pol + 16 +: 16]);
        t_re[4*pol + 2] <= $signed(point_b[32*pol +: 16]) + $signed(point_d[32*pol +: 16]);
        t_im[4*pol + 2] <= $signed(point_b[32*pol + 16 +: 16]) + $signed(point_d[32*pol + 16 +: 16]);
        t_re[4*pol + 3] <= $signed(point_b[32*pol +: 16]) - $signed(point_d[32*pol +: 16]);
        t_im[4*pol + 3] <= $signed(point_b[32*pol + 16 +: 16]) - $signed(point_d[32*pol + 16 +: 16]);
      end
    end
  end

  // twiddles of outputs 1 to 3
  logic signed [15:0] twiddle_re [1:3];
  logic signed [15:0] twiddle_im [1:3];
  logic signed [15:0] held_twiddle_re [1:3];
  logic signed [15:0] held_twiddle_im [1:3];

  for (genvar i = 1; i < 4; i++) begin : g_twiddle
    svr_train_twiddle u_twiddle (
      .index     (twiddle_index[8*(i-1) +: 8]),
      .twiddle_re(twiddle_re[i]),
      .twiddle_im(twiddle_im[i])
    );
  end

  always_ff @(posedge clk) begin
    if (butterfly_valid) begin
      for (int i = 1; i < 4; i++) begin
        held_twiddle_re[i] <= twiddle_re[i];
        held_twiddle_im[i] <= twiddle_im[i];
      end
    end
  end

  // second sums, index 4 pol + m for y0 to y3
  logic signed [17:0] y_re [8];
  logic signed [17:0] y_im [8];

  for (genvar pol = 0; pol < 2; pol++) begin : g_sums
    assign y_re[4*pol] = t_re[4*pol] + t_re[4*pol + 2];
    assign y_im[4*pol] = t_im[4*pol] + t_im[4*pol + 2];
    assign y_re[4*pol + 1] = t_re[4*pol + 1] + t_im[4*pol + 3];
    assign y_im[4*pol + 1] = t_im[4*pol + 1] - t_re[4*pol + 3];
    assign y_re[4*pol + 2] = t_re[4*pol] - t_re[4*pol + 2];
    assign y_im[4*pol + 2] = t_im[4*pol] - t_im[4*pol + 2];
    assign y_re[4*pol + 3] = t_re[4*pol + 1] - t_im[4*pol + 3];
    assign y_im[4*pol + 3] = t_im[4*pol + 1] + t_re[4*pol + 3];
  end

  // sums for the second and third product cycles
  logic signed [17:0] held_re [8];
  logic signed [17:0] held_im [8];
  logic [1:0]         sequence_phase;
  logic [TAG_WIDTH-1:0] held_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_phase <= '0;
    end else if (sum_valid) begin
      sequence_phase <= 2'd1;
    end else if (sequence_phase == 2'd1) begin
      sequence_phase <= 2'd2;
    end else begin
      sequence_phase <= 2'd0;
    end
  end

  // X1 and X2 go to the multipliers at once
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      for (int i = 0; i < 8; i++) begin
        if (i != 1 && i != 2) begin
          held_re[i] <= y_re[i];
          held_im[i] <= y_im[i];
        end
      end
      held_tag <= sum_tag;
    end
  end

  // operand stage, lane 0 and lane 1
  // Lane 0 takes X1, X3, Y2 and lane 1 takes X2, Y1, Y3 in the three product cycles.
  // A gradient product enters as (E.im, -E.re) times (V.im, V.re), which is E times the
  // conjugate of V in the same sum as a twiddle product.
  logic                 operand_valid;
  logic                 operand_gradient;
  logic [1:0]           operand_phase;
  logic [TAG_WIDTH-1:0] operand_tag;
  logic signed [17:0]   operand_a_re [2];
  logic signed [17:0]   operand_a_im [2];
  logic signed [15:0]   operand_b_re [2];
  logic signed [15:0]   operand_b_im [2];
  logic [33:0]          operand_round;
  logic signed [17:0]   operand_direct_re [2];
  logic signed [17:0]   operand_direct_im [2];
  logic                 operand_load;
  logic signed [17:0]   error_re;
  logic signed [17:0]   error_minus_re;
  logic signed [17:0]   error_im;

  assign operand_load = sum_valid | gradient_valid | (sequence_phase != 2'd0);
  assign error_re = 18'($signed(error_point[15:0]));
  assign error_minus_re = -error_re;
  assign error_im = 18'($signed(error_point[31:16]));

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
      operand_round <= gradient_valid ? gradient_round : 34'd16384;
    end
    if (sum_valid) begin
      operand_phase <= 2'd0;
      operand_tag <= sum_tag;
      operand_a_re[0] <= y_re[1];
      operand_a_im[0] <= y_im[1];
      operand_b_re[0] <= held_twiddle_re[1];
      operand_b_im[0] <= held_twiddle_im[1];
      operand_a_re[1] <= y_re[2];
      operand_a_im[1] <= y_im[2];
      operand_b_re[1] <= held_twiddle_re[2];
      operand_b_im[1] <= held_twiddle_im[2];
      operand_direct_re[0] <= y_re[0];
      operand_direct_im[0] <= y_im[0];
      operand_direct_re[1] <= y_re[4];
      operand_direct_im[1] <= y_im[4];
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
      operand_a_re[0] <= error_im;
      operand_a_im[0] <= error_minus_re;
      operand_b_re[0] <= spectrum_x[31:16];
      operand_b_im[0] <= spectrum_x[15:0];
      operand_a_re[1] <= error_im;
      operand_a_im[1] <= error_minus_re;
      operand_b_re[1] <= spectrum_y[31:16];
      operand_b_im[1] <= spectrum_y[15:0];
    end
  end

  // partial products against the two bytes of the twiddle or spectrum
  logic                 partial_valid;
  logic                 partial_gradient;
  logic [1:0]           partial_phase;
  logic [TAG_WIDTH-1:0] partial_tag;
  logic [33:0]          partial_round;
  logic signed [26:0]   partial_low [2][4];
  logic signed [25:0]   partial_high [2][4];
  logic signed [17:0]   partial_direct_re [2];
  logic signed [17:0]   partial_direct_im [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  // products rr, ii, ri, ir at index 0 to 3
  always_ff @(posedge clk) begin
    if (operand_valid) begin
      partial_gradient <= operand_gradient;
      partial_phase <= operand_phase;
      partial_tag <= operand_tag;
      partial_round <= operand_round;
      for (int i = 0; i < 2; i++) begin
        partial_direct_re[i] <= operand_direct_re[i];
        partial_direct_im[i] <= operand_direct_im[i];
        partial_low[i][0] <= operand_a_re[i] * $signed({1'b0, operand_b_re[i][7:0]});
        partial_low[i][1] <= operand_a_im[i] * $signed({1'b0, operand_b_im[i][7:0]});
        partial_low[i][2] <= operand_a_re[i] * $signed({1'b0, operand_b_im[i][7:0]});
        partial_low[i][3] <= operand_a_im[i] * $signed({1'b0, operand_b_re[i][7:0]});
        partial_high[i][0] <= operand_a_re[i] * $signed(operand_b_re[i][15:8]);
        partial_high[i][1] <= operand_a_im[i] * $signed(operand_b_im[i][15:8]);
        partial_high[i][2] <= operand_a_re[i] * $signed(operand_b_im[i][15:8]);
        partial_high[i][3] <= operand_a_im[i] * $signed(operand_b_re[i][15:8]);
      end
    end
  end

  // full products
  logic                 product_valid;
  logic                 product_gradient;
  logic [1:0]           product_phase;
  logic [TAG_WIDTH-1:0] product_tag;
  logic [33:0]          product_round;
  logic signed [33:0]   product [2][4];
  logic [31:0]          product_direct [2];
  logic signed [18:0]   rounded_direct_re [2];
  logic signed [18:0]   rounded_direct_im [2];

  for (genvar i = 0; i < 2; i++) begin : g_direct
    assign rounded_direct_re[i] = (19'(partial_direct_re[i]) + 19'sd1) >>> 1;
    assign rounded_direct_im[i] = (19'(partial_direct_im[i]) + 19'sd1) >>> 1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      product_gradient <= partial_gradient;
      product_phase <= partial_phase;
      product_tag <= partial_tag;
      product_round <= partial_round;
      for (int i = 0; i < 2; i++) begin
        for (int k = 0; k < 4; k++) begin
          product[i][k] <= (34'(partial_high[i][k]) <<< 8) + 34'(partial_low[i][k]);
        end
        product_direct[i] <= {sat16(35'(rounded_direct_im[i])), sat16(35'(rounded_direct_re[i]))};
      end
    end
  end

  // complex sums with the rounding constant
  // Each sum of three goes through one carry-save step and a single carry-propagate
  // adder. The carry-in of the subtraction takes the free lowest carry bit.
  logic signed [34:0]   sum_save_re [2];
  logic signed [34:0]   carry_save_re [2];
  logic signed [34:0]   sum_save_im [2];
  logic signed [34:0]   carry_save_im [2];

  for (genvar i = 0; i < 2; i++) begin : g_save
    logic [34:0] rr;
    logic [34:0] ii_inverted;
    logic [34:0] ri;
    logic [34:0] ir;
    logic [34:0] round;

    assign rr = 35'(product[i][0]);
    assign ii_inverted = ~35'(product[i][1]);
    assign ri = 35'(product[i][2]);
    assign ir = 35'(product[i][3]);
    assign round = {1'b0, product_round};

    assign sum_save_re[i] = rr ^ ii_inverted ^ round;
    assign carry_save_re[i] = {((rr[33:0] & ii_inverted[33:0]) | (rr[33:0] & round[33:0])
                               | (ii_inverted[33:0] & round[33:0])), 1'b1};
    assign sum_save_im[i] = ri ^ ir ^ round;
    assign carry_save_im[i] = {((ri[33:0] & ir[33:0]) | (ri[33:0] & round[33:0])
                               | (ir[33:0] & round[33:0])), 1'b0};
  end

  logic                 total_valid;
  logic                 total_gradient;
  logic [1:0]           total_phase;
  logic [TAG_WIDTH-1:0] total_tag;
  logic signed [34:0]   total_re [2];
  logic signed [34:0]   total_im [2];
  logic [31:0]          total_direct [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      total_gradient <= product_gradient;
      total_phase <= product_phase;
      total_tag <= product_tag;
      for (int i = 0; i < 2; i++) begin
        total_direct[i] <= product_direct[i];
        total_re[i] <= sum_save_re[i] + carry_save_re[i];
        total_im[i] <= sum_save_im[i] + carry_save_im[i];
      end
    end
  end

  // saturated outputs
  logic [31:0] lane_point [2];

  for (genvar i = 0; i < 2; i++) begin : g_lane
    assign lane_point[i] = {sat16(total_im[i] >>> 15), sat16(total_re[i] >>> 15)};
  end

  assign result_tag = total_tag;

  always_comb begin
    case (total_phase)
      2'd0: result_mask = 8'b0001_0111;
      2'd1: result_mask = 8'b0010_1000;
      default: result_mask = 8'b1100_0000;
    endcase
    if (!total_valid || total_gradient) begin
      result_mask = 8'd0;
    end
  end

  assign result_x = {lane_point[0], lane_point[1], lane_point[0], total_direct[0]};
  assign result_y = {lane_point[1], lane_point[0], lane_point[1], total_direct[1]};

  assign gradient_x_re = total_re[0][33:0];
  assign gradient_x_im = total_im[0][33:0];
  assign gradient_y_re = total_re[1][33:0];
  assign gradient_y_im = total_im[1][33:0];

endmodule
