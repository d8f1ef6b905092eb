// Forward twiddle factor of the 256-point transform, Q1.14, from a quarter-wave cosine table
module svr_train_twiddle (
  input  logic [7:0]         index,
  output logic signed [15:0] twiddle_re,
  output logic signed [15:0] twiddle_im
);

  // quarter-wave cosine, 16384 cos(2 pi f / 256) rounded
  function automatic logic [14:0] cosine(input logic [6:0] f);
    case (f)
      7'd0: cosine = 15'd16384;
      7'd1: cosine = 15'd16379;
      7'd2: cosine = 15'd16364;
      7'd3: cosine = 15'd16340;
      7'd4: cosine = 15'd16305;
      7'd5: cosine = 15'd16261;
      7'd6: cosine = 15'd16207;
      7'd7: cosine = 15'd16143;
      7'd8: cosine = 15'd16069;
      7'd9: cosine = 15'd15986;
      7'd10: cosine = 15'd15893;
      7'd11: cosine = 15'd15791;
      7'd12: cosine = 15'd15679;
      7'd13: cosine = 15'd15557;
      7'd14: cosine = 15'd15426;
      7'd15: cosine = 15'd15286;
      7'd16: cosine = 15'd15137;
      7'd17: cosine = 15'd14978;
      7'd18: cosine = 15'd14811;
      7'd19: cosine = 15'd14635;
      7'd20: cosine = 15'd14449;
      7'd21: cosine = 15'd14256;
      7'd22: cosine = 15'd14053;
      7'd23: cosine = 15'd13842;
      7'd24: cosine = 15'd13623;
      7'd25: cosine = 15'd13395;
      7'd26: cosine = 15'd13160;
      7'd27: cosine = 15'd12916;
      7'd28: cosine = 15'd12665;
      7'd29: cosine = 15'd12406;
      7'd30: cosine = 15'd12140;
      7'd31: cosine = 15'd11866;
      7'd32: cosine = 15'd11585;
      7'd33: cosine = 15'd11297;
      7'd34: cosine = 15'd11003;
      7'd35: cosine = 15'd10702;
      7'd36: cosine = 15'd10394;
      7'd37: cosine = 15'd10080;
      7'd38: cosine = 15'd9760;
      7'd39: cosine = 15'd9434;
      7'd40: cosine = 15'd9102;
      7'd41: cosine = 15'd8765;
      7'd42: cosine = 15'd8423;
      7'd43: cosine = 15'd8076;
      7'd44: cosine = 15'd7723;
      7'd45: cosine = 15'd7366;
      7'd46: cosine = 15'd7005;
      7'd47: cosine = 15'd6639;
      7'd48: cosine = 15'd6270;
      7'd49: cosine = 15'd5897;
      7'd50: cosine = 15'd5520;
      7'd51: cosine = 15'd5139;
      7'd52: cosine = 15'd4756;
      7'd53: cosine = 15'd4370;
      7'd54: cosine = 15'd3981;
      7'd55: cosine = 15'd3590;
      7'd56: cosine = 15'd3196;
      7'd57: cosine = 15'd2801;
      7'd58: cosine = 15'd2404;
      7'd59: cosine = 15'd2006;
      7'd60: cosine = 15'd1606;
      7'd61: cosine = 15'd1205;
      7'd62: cosine = 15'd804;
      7'd63: cosine = 15'd402;
      7'd64: cosine = 15'd0;
      default: cosine = 15'd0;
    endcase
  endfunction

  logic [1:0]  quadrant;
  logic [6:0]  offset;
  logic [6:0]  complement;
  logic [15:0] near;
  logic [15:0] far;

  assign quadrant = index[7:6];
  assign offset = {1'b0, index[5:0]};
  assign complement = 7'd64 - offset;
  assign near = {1'b0, cosine(offset)};
  assign far = {1'b0, cosine(complement)};

  // twiddle = cos - j sin of 2 pi index / 256
  always_comb begin
    case (quadrant)
      2'd0: begin
        twiddle_re = near;
        twiddle_im = -far;
      end
      2'd1: begin
        twiddle_re = -far;
        twiddle_im = -near;
      end
      2'd2: begin
        twiddle_re = -near;
        twiddle_im = far;
      end
      default: begin
        twiddle_re = far;
        twiddle_im = near;
      end
    endcase
  end

endmodule
