// Carry-save reduction of a set of rows to two rows with the same sum (modulo 2^WIDTH)
module svr_compress #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Full adders, three rows into two, as many as fit each level
  for (genvar l = 0; l < LEVELS; l++) begin : reduce
    localparam int COUNT = rows_at(l);
    localparam int GROUPS = COUNT / 3;

    logic [WIDTH-1:0] current [COUNT];
    logic [WIDTH-1:0] next [rows_at(l + 1)];

    if (l == 0) begin : first
      for (genvar r = 0; r < COUNT; r++) begin : inputs
        assign current[r] = rows[r];
      end
    end else begin : later
      for (genvar r = 0; r < COUNT; r++) begin : inputs
        assign current[r] = reduce[l-1].next[r];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = current[3*g];
      assign y = current[3*g+1];
      assign z = current[3*g+2];
      assign next[2*g] = x ^ y ^ z;
      assign next[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 0; r < COUNT % 3; r++) begin : pass
      assign next[2*GROUPS+r] = current[3*GROUPS+r];
    end
  end

  if (LEVELS == 0) begin : direct
    assign sum = rows[0];
    assign carry = (ROWS > 1) ? rows[ROWS-1] : '0;
  end else begin : reduced
    assign sum = reduce[LEVELS-1].next[0];
    assign carry = reduce[LEVELS-1].next[1];
  end

endmodule
