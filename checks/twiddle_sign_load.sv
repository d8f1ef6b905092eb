// Leg 0 twiddle word for exponents below 64, from its magnitude registers
module twiddle_sign_load (
  input  logic [14:0] magnitude_real,
  input  logic [15:0] magnitude_sum,
  input  logic [15:0] magnitude_difference,
  output logic [47:0] twiddle
);

  assign twiddle = {-magnitude_difference, magnitude_sum, 1'b0, magnitude_real};

endmodule
