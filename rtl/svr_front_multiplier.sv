// Signed multiplier that stops at two carry-save rows (modulo 2^WIDTH)
// The final carry-propagate add is left to the adder stage that follows,
// because a full 16x16 product with its adder does not fit one cycle at SS.
module svr_front_multiplier #(
  parameter int A = 16,
  parameter int B = 16,
  parameter int WIDTH = 32
) (
  input  logic signed [A-1:0] multiplicand,
  input  logic signed [B-1:0] multiplier,
  output logic [WIDTH-1:0]    sum,
  output logic [WIDTH-1:0]    carry
);

  // Partial products without sign extension (Baugh-Wooley)
  // Each row inverts the bits of negative weight, and one constant row takes
  // the sum of all the offsets this introduces.
  localparam logic [WIDTH-1:0] OFFSETS = WIDTH'((longint'(1) << (A - 1)) + (longint'(1) << (B - 1))
                                                - (longint'(1) << (A + B - 1)));

  logic [B:0][WIDTH-1:0] partial;

  always_comb begin
    for (int i = 0; i < B; i++) begin
      logic [A-1:0] bits;
      bits = multiplicand & {A{multiplier[i]}};
      if (i < B - 1) begin
        bits[A-1] = ~bits[A-1];
      end else begin
        bits[A-2:0] = ~bits[A-2:0];
      end
      partial[i] = WIDTH'(bits) << i;
    end
    partial[B] = OFFSETS;
  end

  svr_front_compress #(
    .ROWS (B + 1),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows (partial),
    .sum  (sum),
    .carry(carry)
  );

endmodule
