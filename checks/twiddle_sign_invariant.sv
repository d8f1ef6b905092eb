// Exponent range and leg 0 signs in the transform engine, bound into svr_fft
module twiddle_sign_invariant (
  input  logic [1:0][7:0] candidate_exponent0,
  input  logic [1:0][7:0] candidate_exponent1,
  input  logic            flight_valid,
  input  logic [7:0]      flight_exponent0,
  input  logic [7:0]      flight_exponent1,
  input  logic            twiddle_valid,
  input  logic [7:0]      twiddle_exponent0,
  input  logic [7:0]      twiddle_exponent1,
  input  logic            exponent_valid,
  input  logic [7:0]      leg_exponent,
  input  logic            enable_q,
  input  logic            negate_real,
  input  logic            negate_sum,
  input  logic            negate_difference,
  input  logic [15:0]     magnitude_real
);

  // Every exponent stays below 64
  always_comb begin
    assert (candidate_exponent0[0][7:6] == 2'b00);
    assert (candidate_exponent0[1][7:6] == 2'b00);
    assert (candidate_exponent1[0][7:6] == 2'b00);
    assert (candidate_exponent1[1][7:6] == 2'b00);
    assert (!flight_valid || (flight_exponent0[7:6] == 2'b00));
    assert (!flight_valid || (flight_exponent1[7:6] == 2'b00));
    assert (!twiddle_valid || (twiddle_exponent0[7:6] == 2'b00));
    assert (!twiddle_valid || (twiddle_exponent1[7:6] == 2'b00));
    assert (!exponent_valid || (leg_exponent[7:6] == 2'b00));
  end

  // Leg 0 in the first quadrant
  always_comb begin
    assert (!enable_q || !negate_real);
    assert (!enable_q || !negate_sum);
    assert (!enable_q || negate_difference);
    assert (!enable_q || !magnitude_real[15]);
  end

endmodule

bind svr_fft twiddle_sign_invariant u_twiddle_sign (
  .candidate_exponent0(candidate_exponent0),
  .candidate_exponent1(candidate_exponent1),
  .flight_valid       (flight_valid[0]),
  .flight_exponent0   (flight_exponent0),
  .flight_exponent1   (flight_exponent1),
  .twiddle_valid      (twiddle_valid),
  .twiddle_exponent0  (twiddle_exponent0),
  .twiddle_exponent1  (twiddle_exponent1),
  .exponent_valid     (exponent_valid),
  .leg_exponent       (leg_exponent[0]),
  .enable_q           (g_twiddle[0].u_twiddle.enable_q),
  .negate_real        (g_twiddle[0].u_twiddle.negate_real),
  .negate_sum         (g_twiddle[0].u_twiddle.negate_sum),
  .negate_difference  (g_twiddle[0].u_twiddle.negate_difference),
  .magnitude_real     (g_twiddle[0].u_twiddle.magnitude_real)
);
