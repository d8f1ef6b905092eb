// Parallel-prefix (Kogge-Stone) adder for the carry-propagate step of a stage
// Written out because the default adder mapping ripples and misses 888 ps at
// SS for the 25- to 33-bit sums.
module svr_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] total
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];

  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = a ^ b;

  // Prefix levels, span doubling
  for (genvar l = 0; l < LEVELS; l++) begin : prefix
    localparam int SPAN = 1 << l;

    for (genvar i = 0; i < WIDTH; i++) begin : bits
      if (i >= SPAN) begin : combine
        assign generate_bits[l+1][i] = generate_bits[l][i] | (propagate_bits[l][i] & generate_bits[l][i-SPAN]);
        assign propagate_bits[l+1][i] = propagate_bits[l][i] & propagate_bits[l][i-SPAN];
      end else begin : keep
        assign generate_bits[l+1][i] = generate_bits[l][i];
        assign propagate_bits[l+1][i] = propagate_bits[l][i];
      end
    end
  end

  assign total = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
