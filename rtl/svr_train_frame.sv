// Step counter of one error-transform pass: 16 groups of four quarters, six steps a
// quarter in the first pass and eight in the second
module svr_train_frame #(
  parameter bit SHORT_TAIL = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start_first,
  input  logic       start_second,
  output logic       active,
  output logic       pass,
  output logic [3:0] group,
  output logic [1:0] quarter,
  output logic [2:0] step
);

  // Once the last group's reads are done, its output stage no longer has to leave
  // room for reads on the E0 port, so its quarters shrink to the four write steps. In
  // the second pass its first quarter also starts four steps early, which the input
  // stage's finish allows there.
  logic short_quarter;
  logic last_step;

  assign short_quarter = SHORT_TAIL && ((group == 4'd15) || (pass && group == 4'd14 && quarter == 2'd3));
  assign last_step = short_quarter ? (step == 3'd3) : (pass ? (step == 3'd7) : (step == 3'd5));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      pass <= 1'b0;
      group <= '0;
      quarter <= '0;
      step <= '0;
    end else if (start_first | start_second) begin
      active <= 1'b1;
      pass <= start_second;
      group <= '0;
      quarter <= '0;
      step <= '0;
    end else if (active) begin
      step <= last_step ? 3'd0 : step + 3'd1;
      if (last_step) begin
        quarter <= quarter + 2'd1;
        if (quarter == 2'd3) begin
          group <= group + 4'd1;
          if (group == 4'd15) begin
            active <= 1'b0;
          end
        end
      end
    end
  end

endmodule
