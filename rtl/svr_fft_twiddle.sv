// Twiddle factor of one butterfly leg, two register stages after the exponent
module svr_fft_twiddle (
  input  logic        clk,
  input  logic        enable,
  input  logic [7:0]  exponent,
  input  logic        conjugate,
  output logic [31:0] twiddle
);

  // Quarter-wave table
  logic [14:0] cosine;
  logic [14:0] sine;

  svr_fft_twiddle_rom u_rom (
    .index (exponent[5:0]),
    .cosine(cosine),
    .sine  (sine)
  );

  // Magnitudes and signs by quadrant
  logic [14:0] magnitude_re;
  logic [14:0] magnitude_im;
  logic        negate_re;
  logic        negate_im;
  logic        enable_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      magnitude_re <= exponent[6] ? sine : cosine;
      magnitude_im <= exponent[6] ? cosine : sine;
      negate_re <= exponent[7] ^ exponent[6];
      negate_im <= ~exponent[7] ^ conjugate;
    end
  end

  always_ff @(posedge clk) begin
    enable_q <= enable;
  end

  // Signed twiddle
  logic signed [15:0] positive_re;
  logic signed [15:0] positive_im;
  logic signed [15:0] value_re;
  logic signed [15:0] value_im;

  assign positive_re = {1'b0, magnitude_re};
  assign positive_im = {1'b0, magnitude_im};
  assign value_re = negate_re ? -positive_re : positive_re;
  assign value_im = negate_im ? -positive_im : positive_im;

  always_ff @(posedge clk) begin
    if (enable_q) begin
      twiddle <= {value_im, value_re};
    end
  end

endmodule
