// Carry-save multipliers and prefix adder of the front end against plain products
module svr_multiplier_tb;

  logic signed [15:0] beat_a;
  logic signed [15:0] beat_b;
  logic [32:0]        beat_sum;
  logic [32:0]        beat_carry;
  logic [32:0]        beat_total;
  logic signed [10:0] mix_a;
  logic signed [11:0] mix_b;
  logic [24:0]        mix_sum;
  logic [24:0]        mix_carry;
  logic signed [15:0] weight_a;
  logic signed [11:0] weight_b;
  logic [29:0]        weight_sum;
  logic [29:0]        weight_carry;

  svr_multiplier #(.A(16), .B(16), .WIDTH(33)) u_beat (
    .multiplicand(beat_a), .multiplier(beat_b), .sum(beat_sum), .carry(beat_carry));
  svr_multiplier #(.A(11), .B(12), .WIDTH(25)) u_mix (
    .multiplicand(mix_a), .multiplier(mix_b), .sum(mix_sum), .carry(mix_carry));
  svr_multiplier #(.A(16), .B(12), .WIDTH(30)) u_weight (
    .multiplicand(weight_a), .multiplier(weight_b), .sum(weight_sum), .carry(weight_carry));
  svr_adder #(.WIDTH(33)) u_adder (.a(beat_sum), .b(beat_carry), .total(beat_total));

  int errors = 0;

  initial begin
    for (int n = 0; n < 200000; n++) begin
      beat_a = 16'($urandom);
      beat_b = 16'($urandom);
      mix_a = 11'($urandom);
      mix_b = 12'($urandom);
      weight_a = 16'($urandom);
      weight_b = 12'($urandom);
      if (n < 4) begin
        beat_a = -16'sd32768;
        beat_b = n[0] ? -16'sd32768 : 16'sd32767;
        mix_a = n[1] ? -11'sd1024 : 11'sd1023;
        mix_b = -12'sd2048;
        weight_a = n[0] ? -16'sd32768 : 16'sd32767;
        weight_b = -12'sd2048;
      end
      #1;
      if (beat_total != 33'(33'(beat_a) * 33'(beat_b))) begin
        errors++;
      end
      if (25'(mix_sum + mix_carry) != 25'(25'(mix_a) * 25'(mix_b))) begin
        errors++;
      end
      if (30'(weight_sum + weight_carry) != 30'(30'(weight_a) * 30'(weight_b))) begin
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS svr_multiplier: 200000 operand sets");
    end else begin
      $display("FAIL svr_multiplier: %0d errors", errors);
    end
    $finish;
  end

endmodule
