// Flop FIFO with a registered head and an occupancy count.
// The head register always holds the oldest word, so head_data comes straight from flops
// and no read multiplexer lies in the consumer's path. The register is refilled on a pop
// from the entry after the head, picked by a one-hot pointer, or from push_data when that
// entry is the word arriving in the same cycle.
module svr_part_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 16,
  parameter int COUNT_BITS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head_data,
  output logic [COUNT_BITS-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [DEPTH-1:0]        next_select;
  logic [WIDTH-1:0]        next_word;
  logic                    head_from_input;

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  // entry after the head
  always_comb begin
    next_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      next_word = next_word | (entries[i] & {WIDTH{next_select[i]}});
    end
  end

  // head register
  // An empty queue, or one emptied by this pop, takes the pushed word directly because it
  // is not in the storage yet.
  assign head_from_input = (count == COUNT_BITS'(0)) | ((count == COUNT_BITS'(1)) & pop);

  always_ff @(posedge clk) begin
    if (push & head_from_input) begin
      head_data <= push_data;
    end else if (pop) begin
      head_data <= next_word;
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      next_select <= DEPTH'(2);
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        next_select <= {next_select[DEPTH-2:0], next_select[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

endmodule
