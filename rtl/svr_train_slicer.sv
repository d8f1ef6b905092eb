// Nearest square-QAM decision and error e = sat16(d - y) for the four components of a
// point. The four candidate errors are formed beside the decision, which only selects.
module svr_train_slicer (
  input  logic [63:0] sample,
  input  logic [15:0] spacing,
  input  logic [16:0] spacing_double,
  input  logic [17:0] spacing_triple,
  input  logic        qam16,
  output logic [63:0] error
);

  function automatic logic [15:0] sat16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      sat16 = 16'h7fff;
    end else if (value < -20'sd32768) begin
      sat16 = 16'h8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  for (genvar i = 0; i < 4; i++) begin : g_component
    logic signed [15:0] value;
    logic signed [19:0] single;
    logic signed [19:0] double;
    logic signed [19:0] triple;
    logic [15:0]        outer_high;
    logic [15:0]        inner_high;
    logic [15:0]        inner_low;
    logic [15:0]        outer_low;
    logic               above_double;
    logic               above_zero;
    logic               above_minus_double;

    assign value = sample[16*i +: 16];
    assign single = 20'({4'd0, spacing});
    assign double = 20'({3'd0, spacing_double});
    assign triple = 20'({2'd0, spacing_triple});

    // candidate errors for the decisions 3a, a, -a and -3a
    assign outer_high = sat16(triple - 20'(value));
    assign inner_high = sat16(single - 20'(value));
    assign inner_low = sat16(-single - 20'(value));
    assign outer_low = sat16(-triple - 20'(value));

    assign above_double = 20'(value) >= double;
    assign above_zero = value >= 0;
    assign above_minus_double = 20'(value) >= -double;

    always_comb begin
      if (!qam16) begin
        error[16*i +: 16] = above_zero ? inner_high : inner_low;
      end else if (above_double) begin
        error[16*i +: 16] = outer_high;
      end else if (above_zero) begin
        error[16*i +: 16] = inner_high;
      end else if (above_minus_double) begin
        error[16*i +: 16] = inner_low;
      end else begin
        error[16*i +: 16] = outer_low;
      end
    end
  end

endmodule
