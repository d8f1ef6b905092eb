// Signed multiplier that stops at two carry-save rows (modulo 2^WIDTH)
// The final carry-propagate add is left to the adder stage that follows,
// because a full 16x16 product with its adder does not fit one cycle at SS.
module svr_multiplier #(
  parameter int A = 16,
  parameter int B = 16,
  parameter int WIDTH = 32
) (
  input  logic signed [A-1:0] multiplicand,
  input  logic signed [B-1:0] multiplier,
  output logic [WIDTH-1:0]    sum,
  output logic [WIDTH-1:0]    carry
);

  // Radix-4 Booth digits, one row each
  localparam int DIGITS = (B + 1) / 2;

  // A row holds the selected multiple with its sign bit inverted, which adds
  // 2^A to the row. The last row takes back all those offsets and adds the
  // one that completes each negated row.
  localparam logic [WIDTH-1:0] OFFSETS = offsets();

  function automatic logic [WIDTH-1:0] offsets();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (WIDTH'(1) << (A + 2 * k));
    end
    return total;
  endfunction

  logic [2*DIGITS:0]          bits;
  logic [DIGITS:0][WIDTH-1:0] partial;

  assign bits = {(2 * DIGITS)'(multiplier), 1'b0};

  always_comb begin
    partial[DIGITS] = OFFSETS;
    for (int k = 0; k < DIGITS; k++) begin
      logic one;
      logic two;
      logic negative;
      logic [A:0] selected;
      logic [A:0] row;
      one = bits[2*k+1] ^ bits[2*k];
      two = (bits[2*k+2] & ~bits[2*k+1] & ~bits[2*k]) | (~bits[2*k+2] & bits[2*k+1] & bits[2*k]);
      negative = bits[2*k+2];
      selected = one ? {multiplicand[A-1], multiplicand} : (two ? {multiplicand, 1'b0} : '0);
      row = negative ? ~selected : selected;
      row[A] = ~row[A];
      partial[k] = WIDTH'(row) << (2 * k);
      partial[DIGITS][2*k] = negative;
    end
  end

  svr_compress #(
    .ROWS (DIGITS + 1),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows (partial),
    .sum  (sum),
    .carry(carry)
  );

endmodule
