// The bin unit applies the dispersion response and the 2x2 complex MIMO to one bin of both
// polarizations a cycle.
// Each bin first gets V = D * X (rounded by 14 bits, saturated to 16), which is also offered
// for the training spectrum, and then O = H * V (rounded by 10 bits, saturated to 16).
// Every multiplier has registered inputs and a registered product, so a bin takes six
// cycles from the input registers to the result and a new bin can enter every cycle.
module svr_bin (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_train,
  input  logic [63:0]  in_point,
  input  logic [127:0] in_tap,
  output logic         spec_valid,
  output logic [63:0]  spec_point,
  output logic         out_valid,
  output logic [63:0]  out_point,
  output logic         busy
);

  function automatic logic signed [15:0] saturate16(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -34'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // input registers; the tap word comes registered, one cycle after its point
  logic               stage0_valid;
  logic               stage0_train;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;
  logic signed [15:0] d_re;
  logic signed [15:0] d_im;
  logic [95:0]        stage0_taps;

  assign d_re = in_tap[111:96];
  assign d_im = in_tap[127:112];
  assign stage0_taps = in_tap[95:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage0_train <= in_train;
    x_re <= in_point[15:0];
    x_im <= in_point[31:16];
    y_re <= in_point[47:32];
    y_im <= in_point[63:48];
  end

  // dispersion products
  logic               stage1_valid;
  logic               stage1_train;
  logic signed [31:0] dx_re_re;
  logic signed [31:0] dx_im_im;
  logic signed [31:0] dx_re_im;
  logic signed [31:0] dx_im_re;
  logic signed [31:0] dy_re_re;
  logic signed [31:0] dy_im_im;
  logic signed [31:0] dy_re_im;
  logic signed [31:0] dy_im_re;
  logic [95:0]        stage1_taps;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_train <= stage0_train;
    dx_re_re <= d_re * x_re;
    dx_im_im <= d_im * x_im;
    dx_re_im <= d_re * x_im;
    dx_im_re <= d_im * x_re;
    dy_re_re <= d_re * y_re;
    dy_im_im <= d_im * y_im;
    dy_re_im <= d_re * y_im;
    dy_im_re <= d_im * y_re;
    stage1_taps <= stage0_taps;
  end

  // V = D * X, rounded and saturated
  logic signed [33:0] vx_re_sum;
  logic signed [33:0] vx_im_sum;
  logic signed [33:0] vy_re_sum;
  logic signed [33:0] vy_im_sum;

  assign vx_re_sum = (34'(dx_re_re) - 34'(dx_im_im) + 34'sd8192) >>> 14;
  assign vx_im_sum = (34'(dx_re_im) + 34'(dx_im_re) + 34'sd8192) >>> 14;
  assign vy_re_sum = (34'(dy_re_re) - 34'(dy_im_im) + 34'sd8192) >>> 14;
  assign vy_im_sum = (34'(dy_re_im) + 34'(dy_im_re) + 34'sd8192) >>> 14;

  logic               stage2_valid;
  logic               stage2_train;
  logic signed [15:0] vx_re;
  logic signed [15:0] vx_im;
  logic signed [15:0] vy_re;
  logic signed [15:0] vy_im;
  logic signed [11:0] hxx_re;
  logic signed [11:0] hxx_im;
  logic signed [11:0] hxy_re;
  logic signed [11:0] hxy_im;
  logic signed [11:0] hyx_re;
  logic signed [11:0] hyx_im;
  logic signed [11:0] hyy_re;
  logic signed [11:0] hyy_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_train <= stage1_train;
    vx_re <= saturate16(vx_re_sum);
    vx_im <= saturate16(vx_im_sum);
    vy_re <= saturate16(vy_re_sum);
    vy_im <= saturate16(vy_im_sum);
    hxx_re <= stage1_taps[11:0];
    hxx_im <= stage1_taps[23:12];
    hxy_re <= stage1_taps[35:24];
    hxy_im <= stage1_taps[47:36];
    hyx_re <= stage1_taps[59:48];
    hyx_im <= stage1_taps[71:60];
    hyy_re <= stage1_taps[83:72];
    hyy_im <= stage1_taps[95:84];
  end

  assign spec_valid = stage2_valid & stage2_train;
  assign spec_point = {vy_im, vy_re, vx_im, vx_re};

  // MIMO products
  logic               stage3_valid;
  logic signed [27:0] xx_re_re;
  logic signed [27:0] xx_im_im;
  logic signed [27:0] xx_re_im;
  logic signed [27:0] xx_im_re;
  logic signed [27:0] xy_re_re;
  logic signed [27:0] xy_im_im;
  logic signed [27:0] xy_re_im;
  logic signed [27:0] xy_im_re;
  logic signed [27:0] yx_re_re;
  logic signed [27:0] yx_im_im;
  logic signed [27:0] yx_re_im;
  logic signed [27:0] yx_im_re;
  logic signed [27:0] yy_re_re;
  logic signed [27:0] yy_im_im;
  logic signed [27:0] yy_re_im;
  logic signed [27:0] yy_im_re;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    xx_re_re <= hxx_re * vx_re;
    xx_im_im <= hxx_im * vx_im;
    xx_re_im <= hxx_re * vx_im;
    xx_im_re <= hxx_im * vx_re;
    xy_re_re <= hxy_re * vy_re;
    xy_im_im <= hxy_im * vy_im;
    xy_re_im <= hxy_re * vy_im;
    xy_im_re <= hxy_im * vy_re;
    yx_re_re <= hyx_re * vx_re;
    yx_im_im <= hyx_im * vx_im;
    yx_re_im <= hyx_re * vx_im;
    yx_im_re <= hyx_im * vx_re;
    yy_re_re <= hyy_re * vy_re;
    yy_im_im <= hyy_im * vy_im;
    yy_re_im <= hyy_re * vy_im;
    yy_im_re <= hyy_im * vy_re;
  end

  // partial sums, one complex product each
  logic               stage4_valid;
  logic signed [28:0] ox_re_first;
  logic signed [28:0] ox_re_second;
  logic signed [28:0] ox_im_first;
  logic signed [28:0] ox_im_second;
  logic signed [28:0] oy_re_first;
  logic signed [28:0] oy_re_second;
  logic signed [28:0] oy_im_first;
  logic signed [28:0] oy_im_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    ox_re_first <= 29'(xx_re_re) - 29'(xx_im_im);
    ox_re_second <= 29'(xy_re_re) - 29'(xy_im_im);
    ox_im_first <= 29'(xx_re_im) + 29'(xx_im_re);
    ox_im_second <= 29'(xy_re_im) + 29'(xy_im_re);
    oy_re_first <= 29'(yx_re_re) - 29'(yx_im_im);
    oy_re_second <= 29'(yy_re_re) - 29'(yy_im_im);
    oy_im_first <= 29'(yx_re_im) + 29'(yx_im_re);
    oy_im_second <= 29'(yy_re_im) + 29'(yy_im_re);
  end

  // O = H * V, rounded and saturated
  logic signed [33:0] ox_re_sum;
  logic signed [33:0] ox_im_sum;
  logic signed [33:0] oy_re_sum;
  logic signed [33:0] oy_im_sum;

  assign ox_re_sum = (34'(ox_re_first) + 34'(ox_re_second) + 34'sd512) >>> 10;
  assign ox_im_sum = (34'(ox_im_first) + 34'(ox_im_second) + 34'sd512) >>> 10;
  assign oy_re_sum = (34'(oy_re_first) + 34'(oy_re_second) + 34'sd512) >>> 10;
  assign oy_im_sum = (34'(oy_im_first) + 34'(oy_im_second) + 34'sd512) >>> 10;

  logic stage5_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_point[15:0] <= saturate16(ox_re_sum);
    out_point[31:16] <= saturate16(ox_im_sum);
    out_point[47:32] <= saturate16(oy_re_sum);
    out_point[63:48] <= saturate16(oy_im_sum);
  end

  assign out_valid = stage5_valid;
  assign busy = stage0_valid | stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid;

endmodule
