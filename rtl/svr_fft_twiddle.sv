// Twiddle factor of one butterfly leg, two register stages after the exponent.
// The output holds the real part c, the sum c + d and the difference d - c of
// the twiddle c + jd (or of its conjugate), each rebuilt from the first quadrant.
module svr_fft_twiddle (
  input  logic        clk,
  input  logic        enable,
  input  logic [7:0]  exponent,
  input  logic        conjugate,
  output logic [47:0] twiddle
);

  // Quarter-wave table
  logic [14:0] cosine;
  logic [14:0] sine;
  logic [14:0] plus;
  logic [15:0] minus;

  svr_fft_twiddle_rom u_rom (
    .index (exponent[5:0]),
    .cosine(cosine),
    .sine  (sine),
    .plus  (plus),
    .minus (minus)
  );

  // Magnitudes and signs by quadrant
  logic        high;
  logic        low;
  logic [15:0] magnitude_real;
  logic [15:0] magnitude_sum;
  logic [15:0] magnitude_difference;
  logic        negate_real;
  logic        negate_sum;
  logic        negate_difference;
  logic        enable_q;

  assign high = exponent[7];
  assign low = exponent[6];

  always_ff @(posedge clk) begin
    if (enable) begin
      magnitude_real <= {1'b0, low ? sine : cosine};
      magnitude_sum <= (low ^ conjugate) ? {1'b0, plus} : minus;
      magnitude_difference <= (low ^ conjugate) ? minus : {1'b0, plus};
      negate_real <= high ^ low;
      negate_sum <= high ^ (low & ~conjugate);
      negate_difference <= ~(high ^ (low & conjugate));
    end
  end

  always_ff @(posedge clk) begin
    enable_q <= enable;
  end

  // Signed parts
  logic signed [15:0] value_real;
  logic signed [15:0] value_sum;
  logic signed [15:0] value_difference;

  assign value_real = negate_real ? -magnitude_real : magnitude_real;
  assign value_sum = negate_sum ? -magnitude_sum : magnitude_sum;
  assign value_difference = negate_difference ? -magnitude_difference : magnitude_difference;

  always_ff @(posedge clk) begin
    if (enable_q) begin
      twiddle <= {value_difference, value_sum, value_real};
    end
  end

endmodule
