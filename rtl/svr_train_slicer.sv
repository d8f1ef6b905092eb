// Nearest square-QAM decision and error e = sat16(d - y) for the four components of a point
module svr_train_slicer (
  input  logic [63:0] sample,
  input  logic [15:0] spacing,
  input  logic [17:0] spacing_triple,
  input  logic        qam16,
  output logic [63:0] error
);

  function automatic logic [15:0] component_error(
    input logic signed [15:0] value,
    input logic [15:0]        level,
    input logic [17:0]        level_triple,
    input logic               sixteen
  );
    logic signed [18:0] single;
    logic signed [18:0] double;
    logic signed [18:0] triple;
    logic signed [18:0] decision;
    logic signed [19:0] difference;

    single = 19'({3'd0, level});
    double = 19'({2'd0, level, 1'b0});
    triple = 19'({1'b0, level_triple});

    if (!sixteen) begin
      decision = (value >= 0) ? single : -single;
    end else if (19'(value) >= double) begin
      decision = triple;
    end else if (value >= 0) begin
      decision = single;
    end else if (19'(value) >= -double) begin
      decision = -single;
    end else begin
      decision = -triple;
    end

    difference = 20'(decision) - 20'(value);
    if (difference > 20'sd32767) begin
      component_error = 16'h7fff;
    end else if (difference < -20'sd32768) begin
      component_error = 16'h8000;
    end else begin
      component_error = difference[15:0];
    end
  endfunction

  for (genvar i = 0; i < 4; i++) begin : g_component
    assign error[16*i +: 16] = component_error(sample[16*i +: 16], spacing, spacing_triple, qam16);
  end

endmodule
