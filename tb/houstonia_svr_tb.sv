`timescale 1ns/1ps

// Top-level testbench of the houstonia_svr equalizer cluster
module houstonia_svr_tb;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STEP = 12'h002;
  localparam logic [11:0] ADDR_SLICER = 12'h003;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_BIST = 12'h005;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h006;
  localparam logic [11:0] ADDR_UPDATES = 12'h007;
  localparam logic [11:0] ADDR_TRAIN_LATENCY = 12'h008;
  localparam logic [11:0] ADDR_OFFSET = 12'h010;
  localparam logic [11:0] ADDR_COMBINE = 12'h020;
  localparam logic [11:0] ADDR_BEAT = 12'h030;
  localparam logic [11:0] ADDR_TAP_BIN = 12'h040;
  localparam logic [11:0] ADDR_TAP_XX = 12'h041;
  localparam logic [11:0] ADDR_TAP_XY = 12'h042;
  localparam logic [11:0] ADDR_TAP_YX = 12'h043;
  localparam logic [11:0] ADDR_TAP_YY = 12'h044;
  localparam logic [11:0] ADDR_TAP_DISP = 12'h045;
  localparam logic [11:0] ADDR_TAP_WRITE = 12'h046;
  localparam logic [11:0] ADDR_DISP_LOAD = 12'h047;
  localparam logic [11:0] ADDR_MASTER_BIN = 12'h048;
  localparam logic [11:0] ADDR_MASTER_XX = 12'h049;

  // Register values
  localparam logic [31:0] ID_VALUE = 32'h5356_0001;
  localparam logic [31:0] TAP_ONE = 32'h0000_0400;
  localparam logic [31:0] DISP_ONE = 32'h0000_4000;
  localparam logic [31:0] DISP_MINUS_ONE = 32'h0000_C000;
  localparam logic [31:0] WRITE_EVERY_BIN = 32'h0000_0100;
  localparam logic [31:0] WRITE_INCREMENT = 32'h0000_0200;
  localparam logic [4:0] MASK_TAPS = 5'h0F;
  localparam logic [4:0] MASK_DISP = 5'h10;
  localparam logic [4:0] MASK_ALL = 5'h1F;

  // Limits
  localparam int SEGMENT = 128;
  localparam int MAX_SAMPLES = 40960;
  localparam int MAX_ERRORS_SHOWN = 20;
  localparam real REG_TIMEOUT_NS = 40000.0;
  localparam real WATCHDOG_NS = 150000.0;
  localparam int MAX_UPDATES = 32;
  localparam int MAX_TAP_SETS = 8;
  localparam int MASTER_BINS = 8;
  localparam int STALL_CYCLES = 30000;
  localparam int TOLERANCE = 2;
  localparam real LINE_RATE = 512.0 / 1100.0;

  // Cycles from stokes_ready falling for a self-test of an idle cluster to its rising after the clear: a drain
  // of 32 idle cycles, the gates opened for 4, 2,560 accesses, 12 to collect the fail bits, then the clear.
  // This is this RTL's figure, not one from the specification, so a change in the sequence shows here first.
  localparam int BIST_IDLE_CYCLES = 2627;

  // Idle gap between the bursts of a gate trial, long enough for the root gates to close
  localparam int IDLE_GAP = 200;

  // Expected output of a block, by output index. With identity taps, a flat dispersion response and the front
  // end at its reset values, output sample n is input sample n + 128 within the rounding of the two transforms
  // (TOLERANCE), so most runs need no model. The model cases compare exactly.
  localparam int RULE_IDENTITY = 0;
  localparam int RULE_SWAP_NEGATE = 1;
  localparam int RULE_ZERO = 2;
  localparam int RULE_MODEL = 3;
  localparam int RULE_TRAINED = 4;

  // Ports
  logic clk_core;
  logic rst_core_n;
  logic clk_reg;
  logic rst_reg_n;
  logic stokes_valid;
  logic stokes_ready;
  logic [9:0] stokes_s0;
  logic [9:0] stokes_s1;
  logic [9:0] stokes_s2;
  logic [9:0] stokes_s3;
  logic eq_valid;
  logic [9:0] eq_x_re;
  logic [9:0] eq_x_im;
  logic [9:0] eq_y_re;
  logic [9:0] eq_y_im;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  houstonia_svr dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .stokes_valid(stokes_valid),
    .stokes_ready(stokes_ready),
    .stokes_s0(stokes_s0),
    .stokes_s1(stokes_s1),
    .stokes_s2(stokes_s2),
    .stokes_s3(stokes_s3),
    .eq_valid(eq_valid),
    .eq_x_re(eq_x_re),
    .eq_x_im(eq_x_im),
    .eq_y_re(eq_y_re),
    .eq_y_im(eq_y_im),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run selection. A run can hold a second test after fresh resets (+then=NAME), so that more tests fit the runs.
  string test_name = "";
  string then_name = "";
  real watchdog_ns = 0.0;
  string case_name = "";
  int lane_override = 0;
  logic [23:0] memory_fault = '0;
  real core_period = 0.888;
  real reg_period = 5.0;
  int errors = 0;
  bit checking = 0;

  // Case vectors
  logic [43:0] case_regs [0:255];
  logic [31:0] case_disp [0:255];
  logic [95:0] case_taps [0:255];
  logic [40:0] case_stokes [0:MAX_SAMPLES-1];
  logic [40:0] case_expected [0:MAX_SAMPLES-1];
  logic [40:0] case_updated [0:MAX_SAMPLES-1];
  logic [127:0] case_master [0:255];
  int case_samples = 0;
  int case_outputs = 0;
  bit case_has_update = 0;
  bit case_switched = 0;
  bit block_old_match = 1;
  bit block_new_match = 1;

  // Core-side bookkeeping
  longint core_cycle = 0;
  int core_reset_age = 0;
  int core_fall_age = 100000;
  int core_release_age = 100000;
  bit core_low_before = 0;
  int epoch = 0;
  bit traffic_enable = 0;
  bit traffic_from_case = 0;
  int traffic_target = 0;
  int accepted = 0;
  int offered = -1;
  bit line_rate = 0;
  bit qam16_stimulus = 0;
  real line_credit = 0.0;
  longint last_progress = 0;
  longint accept_cycle [0:MAX_SAMPLES-1];
  realtime accept_time [0:MAX_SAMPLES-1];
  int outputs = 0;
  realtime output_time [0:MAX_SAMPLES-1];
  logic [39:0] output_value [0:MAX_SAMPLES-1];
  int rule_start [0:3];
  int rule_kind [0:3];
  int rule_count = 1;

  // Register-side bookkeeping
  bit bist_acknowledged = 0;
  logic [31:0] expected_control = '0;
  int reg_reset_age = 0;
  bit ack_before = 0;
  bit req_before = 0;

  // Clocks
  initial begin
    clk_core = 0;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_reg = 0;
    #1.3;
    forever begin
      #(reg_period / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  // Watchdog, sized by the run's tests
  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    $display("BENCH FAIL watchdog: no verdict after %0.0f ns (test %s)", watchdog_ns, test_name);
    $finish;
  end

  function automatic void fail(input string text);
    errors = errors + 1;
    if (errors <= MAX_ERRORS_SHOWN) begin
      $display("ERROR at %0.1f ns: %s", $realtime, text);
    end
  endfunction

  // QPSK stimulus at amplitude 256 (16-QAM adds 85) with up to 16 LSB of noise, a fresh stream after each reset
  function automatic logic [39:0] stimulus(input int stream, input int index);
    logic [31:0] hash;
    logic [39:0] word;
    int value;
    hash = index * 32'h9E37_79B1 + stream * 32'h85EB_CA77 + 32'h1234_5678;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    hash = hash * 32'h297A_2D39;
    hash = hash ^ (hash >> 15);
    for (int c = 0; c < 4; c++) begin
      value = (qam16_stimulus && hash[24 + c]) ? 85 : 256;
      value = (hash[c] ? -value : value) + int'(hash[4 + 5 * c +: 5]) - 16;
      word[10 * c +: 10] = value[9:0];
    end
    return word;
  endfunction

  function automatic logic [9:0] negate(input logic [9:0] value);
    if (value == 10'h200) begin
      return 10'h1FF;
    end
    return -value;
  endfunction

  function automatic int rule_of(input int index);
    int kind;
    kind = rule_kind[0];
    for (int k = 1; k < rule_count; k++) begin
      if (index >= rule_start[k]) begin
        kind = rule_kind[k];
      end
    end
    return kind;
  endfunction

  function automatic void add_rule(input int start, input int kind);
    if (rule_count < 4) begin
      rule_start[rule_count] = start;
      rule_kind[rule_count] = kind;
      rule_count = rule_count + 1;
    end
  endfunction

  function automatic bit close(input logic [39:0] got, input logic [39:0] want);
    int difference;
    for (int c = 0; c < 4; c++) begin
      difference = int'($signed(got[10 * c +: 10])) - int'($signed(want[10 * c +: 10]));
      if (difference > TOLERANCE || difference < -TOLERANCE) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // In the training case each block uses the start taps or the updated ones, and never switches back
  function automatic void check_case_block_sample(input int index, input logic [39:0] got);
    if (index % SEGMENT == 0) begin
      block_old_match = 1;
      block_new_match = 1;
    end
    if (got != case_expected[index][39:0]) begin
      block_old_match = 0;
    end
    if (got != case_updated[index][39:0]) begin
      block_new_match = 0;
    end
    if (index % SEGMENT == SEGMENT - 1) begin
      if (!block_old_match && !block_new_match) begin
        fail($sformatf("train case: output block %0d equals neither the start-tap nor the updated-tap output", index / SEGMENT));
      end else if (case_switched && !block_new_match) begin
        fail($sformatf("train case: output block %0d went back to the start taps", index / SEGMENT));
      end else if (block_new_match && !block_old_match) begin
        if (!case_switched) begin
          $display("note: train case switches to the updated taps at output block %0d", index / SEGMENT);
        end
        case_switched = 1;
      end
    end
  endfunction

  // Arithmetic of one block of both polarizations, as the specification's number formats give it: transforms,
  // bin pass, output rounding, slicer errors, error transform and master update. Arrays are by storage position
  // p, which holds bin digrev4(p). The simulator inlines module functions at every call, so the arithmetic lives
  // in a class, which keeps one copy of it.
  class block_points;
    longint re [0:1][0:255];
    longint im [0:1][0:255];
    logic [127:0] taps [0:255];
    longint spectrum_re [0:1][0:255];
    longint spectrum_im [0:1][0:255];
    longint paired_re [0:1][0:255];
    longint paired_im [0:1][0:255];
    longint error_re [0:1][0:255];
    longint error_im [0:1][0:255];
    int twiddle_re [0:255];
    int twiddle_im [0:255];

    function new();
      real angle;
      for (int e = 0; e < 256; e++) begin
        angle = 6.283185307179586 * real'(e) / 256.0;
        twiddle_re[e] = int'($floor(16384.0 * $cos(angle) + 0.5));
        twiddle_im[e] = int'($floor(-16384.0 * $sin(angle) + 0.5));
      end
    endfunction

    static function longint round_shift(input longint value, input int shift);
      return (value + (longint'(1) <<< (shift - 1))) >>> shift;
    endfunction

    static function longint saturate(input longint value, input int bits);
      longint top;
      top = (longint'(1) <<< (bits - 1)) - 1;
      if (value > top) begin
        return top;
      end
      if (value < -top - 1) begin
        return -top - 1;
      end
      return value;
    endfunction

    static function int bin_of(input int p);
      logic [7:0] k;
      k = 8'(p);
      return int'({k[1:0], k[3:2], k[5:4], k[7:6]});
    endfunction

    // Broadcast taps of a master word: each component sat12(rnd(m, 4))
    static function logic [95:0] rounded_taps(input logic [127:0] master);
      logic [95:0] rounded;
      for (int c = 0; c < 8; c++) begin
        rounded[12 * c +: 12] = 12'(saturate(round_shift(longint'($signed(master[16 * c +: 16])), 4), 12));
      end
      return rounded;
    endfunction

    function void forward(input int pol);
      int span;
      int quarter;
      int position [0:3];
      longint a_re, a_im, b_re, b_im, c_re, c_im, d_re, d_im;
      longint y_re [0:3];
      longint y_im [0:3];
      longint w_re, w_im;
      for (int stage = 0; stage < 4; stage++) begin
        span = 256 >> (2 * stage);
        quarter = span / 4;
        for (int group = 0; group < 256; group += span) begin
          for (int n = 0; n < quarter; n++) begin
            for (int m = 0; m < 4; m++) begin
              position[m] = group + n + m * quarter;
            end
            a_re = re[pol][position[0]] + re[pol][position[2]];
            a_im = im[pol][position[0]] + im[pol][position[2]];
            b_re = re[pol][position[0]] - re[pol][position[2]];
            b_im = im[pol][position[0]] - im[pol][position[2]];
            c_re = re[pol][position[1]] + re[pol][position[3]];
            c_im = im[pol][position[1]] + im[pol][position[3]];
            d_re = re[pol][position[1]] - re[pol][position[3]];
            d_im = im[pol][position[1]] - im[pol][position[3]];
            y_re[0] = a_re + c_re;
            y_im[0] = a_im + c_im;
            y_re[2] = a_re - c_re;
            y_im[2] = a_im - c_im;
            y_re[1] = b_re + d_im;
            y_im[1] = b_im - d_re;
            y_re[3] = b_re - d_im;
            y_im[3] = b_im + d_re;
            for (int m = 0; m < 4; m++) begin
              w_re = twiddle_re[(m * n * (256 / span)) % 256];
              w_im = twiddle_im[(m * n * (256 / span)) % 256];
              re[pol][position[m]] = saturate(round_shift(y_re[m] * w_re - y_im[m] * w_im, 15), 16);
              im[pol][position[m]] = saturate(round_shift(y_re[m] * w_im + y_im[m] * w_re, 15), 16);
            end
          end
        end
      end
    endfunction

    function void inverse(input int pol);
      int span;
      int quarter;
      int position [0:3];
      longint v_re [0:3];
      longint v_im [0:3];
      longint t0_re, t0_im, t1_re, t1_im, t2_re, t2_im, t3_re, t3_im;
      longint w_re, w_im;
      for (int stage = 0; stage < 4; stage++) begin
        span = 4 << (2 * stage);
        quarter = span / 4;
        for (int group = 0; group < 256; group += span) begin
          for (int n = 0; n < quarter; n++) begin
            for (int m = 0; m < 4; m++) begin
              position[m] = group + n + m * quarter;
              v_re[m] = re[pol][position[m]];
              v_im[m] = im[pol][position[m]];
              if (m > 0) begin
                w_re = twiddle_re[(m * n * (256 / span)) % 256];
                w_im = twiddle_im[(m * n * (256 / span)) % 256];
                v_re[m] = round_shift(re[pol][position[m]] * w_re + im[pol][position[m]] * w_im, 14);
                v_im[m] = round_shift(im[pol][position[m]] * w_re - re[pol][position[m]] * w_im, 14);
              end
            end
            t0_re = v_re[0] + v_re[2];
            t0_im = v_im[0] + v_im[2];
            t1_re = v_re[0] - v_re[2];
            t1_im = v_im[0] - v_im[2];
            t2_re = v_re[1] + v_re[3];
            t2_im = v_im[1] + v_im[3];
            t3_re = v_re[1] - v_re[3];
            t3_im = v_im[1] - v_im[3];
            re[pol][position[0]] = saturate(round_shift(t0_re + t2_re, 1), 16);
            im[pol][position[0]] = saturate(round_shift(t0_im + t2_im, 1), 16);
            re[pol][position[2]] = saturate(round_shift(t0_re - t2_re, 1), 16);
            im[pol][position[2]] = saturate(round_shift(t0_im - t2_im, 1), 16);
            re[pol][position[1]] = saturate(round_shift(t1_re - t3_im, 1), 16);
            im[pol][position[1]] = saturate(round_shift(t1_im + t3_re, 1), 16);
            re[pol][position[3]] = saturate(round_shift(t1_re + t3_im, 1), 16);
            im[pol][position[3]] = saturate(round_shift(t1_im - t3_re, 1), 16);
          end
        end
      end
    endfunction

    // Forward transforms, bin pass with the tap words of every bin (V kept), inverse transforms
    function void equalize();
      logic [127:0] word;
      longint x_re, x_im, y_re, y_im, d_re, d_im;
      longint vx_re, vx_im, vy_re, vy_im;
      longint h_re [0:3];
      longint h_im [0:3];
      forward(0);
      forward(1);
      for (int p = 0; p < 256; p++) begin
        word = taps[bin_of(p)];
        for (int t = 0; t < 4; t++) begin
          h_re[t] = longint'($signed(word[24 * t +: 12]));
          h_im[t] = longint'($signed(word[24 * t + 12 +: 12]));
        end
        d_re = longint'($signed(word[111:96]));
        d_im = longint'($signed(word[127:112]));
        x_re = re[0][p];
        x_im = im[0][p];
        y_re = re[1][p];
        y_im = im[1][p];
        vx_re = saturate(round_shift(d_re * x_re - d_im * x_im, 14), 16);
        vx_im = saturate(round_shift(d_re * x_im + d_im * x_re, 14), 16);
        vy_re = saturate(round_shift(d_re * y_re - d_im * y_im, 14), 16);
        vy_im = saturate(round_shift(d_re * y_im + d_im * y_re, 14), 16);
        spectrum_re[0][p] = vx_re;
        spectrum_im[0][p] = vx_im;
        spectrum_re[1][p] = vy_re;
        spectrum_im[1][p] = vy_im;
        re[0][p] = saturate(round_shift(h_re[0] * vx_re - h_im[0] * vx_im + h_re[1] * vy_re - h_im[1] * vy_im, 10), 16);
        im[0][p] = saturate(round_shift(h_re[0] * vx_im + h_im[0] * vx_re + h_re[1] * vy_im + h_im[1] * vy_re, 10), 16);
        re[1][p] = saturate(round_shift(h_re[2] * vx_re - h_im[2] * vx_im + h_re[3] * vy_re - h_im[3] * vy_im, 10), 16);
        im[1][p] = saturate(round_shift(h_re[2] * vx_im + h_im[2] * vx_re + h_re[3] * vy_im + h_im[3] * vy_re, 10), 16);
      end
      inverse(0);
      inverse(1);
    endfunction

    // Kept-half sample i rounded to 10 bits, {Y.im, Y.re, X.im, X.re}
    function logic [39:0] output_sample(input int i);
      return {10'(saturate(round_shift(im[1][128 + i], 4), 10)), 10'(saturate(round_shift(re[1][128 + i], 4), 10)),
              10'(saturate(round_shift(im[0][128 + i], 4), 10)), 10'(saturate(round_shift(re[0][128 + i], 4), 10))};
    endfunction

    // Slicer errors on the 16-bit results of the kept half, then the forward transform of 128 zeros and the
    // 128 errors
    function void error_spectrum(input logic [16:0] slicer);
      longint spacing;
      longint result;
      longint decision;
      longint errors [0:1][0:1][0:127];
      spacing = longint'(slicer[15:0]);
      for (int pol = 0; pol < 2; pol++) begin
        for (int i = 0; i < 128; i++) begin
          for (int part = 0; part < 2; part++) begin
            result = part == 0 ? re[pol][128 + i] : im[pol][128 + i];
            if (!slicer[16]) begin
              decision = result >= 0 ? spacing : -spacing;
            end else if (result >= 2 * spacing) begin
              decision = 3 * spacing;
            end else if (result >= 0) begin
              decision = spacing;
            end else if (result >= -2 * spacing) begin
              decision = -spacing;
            end else begin
              decision = -3 * spacing;
            end
            errors[pol][part][i] = saturate(decision - result, 16);
          end
        end
      end
      for (int pol = 0; pol < 2; pol++) begin
        for (int p = 0; p < 256; p++) begin
          re[pol][p] = p < 128 ? 0 : errors[pol][0][p - 128];
          im[pol][p] = p < 128 ? 0 : errors[pol][1][p - 128];
        end
        forward(pol);
      end
      error_re = re;
      error_im = im;
    endfunction

    // The spectrum that the next updates pair with the error spectrum
    function void pair_spectrum();
      paired_re = spectrum_re;
      paired_im = spectrum_im;
    endfunction

    // Master word of the bin at position p after one update: sat16(m + rnd(E x conj(V), s)) per component, taps
    // xx, xy, yx, yy from Ex Vx, Ex Vy, Ey Vx, Ey Vy
    function logic [127:0] updated_master(input logic [127:0] master, input int p, input int step);
      logic [127:0] word;
      longint gradient [0:1];
      int e_pol;
      int v_pol;
      for (int t = 0; t < 4; t++) begin
        e_pol = t / 2;
        v_pol = t % 2;
        gradient[0] = error_re[e_pol][p] * paired_re[v_pol][p] + error_im[e_pol][p] * paired_im[v_pol][p];
        gradient[1] = error_im[e_pol][p] * paired_re[v_pol][p] - error_re[e_pol][p] * paired_im[v_pol][p];
        for (int part = 0; part < 2; part++) begin
          word[32 * t + 16 * part +: 16] = 16'(saturate(longint'($signed(master[32 * t + 16 * part +: 16])) +
                                                        (step == 0 ? gradient[part] : round_shift(gradient[part], step)), 16));
        end
      end
      return word;
    endfunction
  endclass

  block_points points = new();

  // Reference output of one block, kept for the block, stream, rule and tap set it was computed for. Runs
  // without training compare exactly against it.
  logic [39:0] reference_block [0:SEGMENT-1];
  int reference_number = -1;
  int reference_epoch = -1;
  int reference_kind = -1;
  int reference_set = -1;
  bit exact = 0;

  // Carrier offsets, the one front-end setting that the reference follows (with the identity combination and no
  // beat weights a field is 16 times the offset-free component)
  int front_offset [0:3] = '{0, 0, 0, 0};

  // Training reference: master tap sets (0 the loaded taps, u after update u), whose rounded taps equalize
  // blocks of RULE_TRAINED
  logic [127:0] master_model [0:MAX_TAP_SETS-1][0:255];
  int model_sets = 0;
  int trained_set = 0;
  logic [31:0] trained_disp = DISP_ONE;

  function automatic longint round_shift(input longint value, input int shift);
    return block_points::round_shift(value, shift);
  endfunction

  function automatic longint saturate(input longint value, input int bits);
    return block_points::saturate(value, bits);
  endfunction

  // Tap word of one bin: taps {hyy, hyx, hxy, hxx} of {im, re} 12 bits, then D {im, re} 16 bits
  function automatic logic [127:0] tap_word(input int kind, input int bin);
    if (kind == RULE_TRAINED) begin
      return {trained_disp, block_points::rounded_taps(master_model[trained_set][bin])};
    end else if (kind == RULE_MODEL) begin
      return {case_disp[bin], case_taps[bin]};
    end else if (kind == RULE_SWAP_NEGATE) begin
      return {DISP_MINUS_ONE, 24'h0, 24'h000400, 24'h000400, 24'h0};
    end else if (kind == RULE_ZERO) begin
      return {32'h0, 24'h000400, 24'h0, 24'h0, 24'h000400};
    end
    return {DISP_ONE, 24'h000400, 24'h0, 24'h0, 24'h000400};
  endfunction

  // Block number through the datapath with the taps of rule kind, its output in reference_block
  function automatic void compute_block(input int number, input int kind);
    logic [39:0] sample;

    // front end with the identity combination and no beat weights: each component less its offset, times 16
    for (int p = 0; p < 256; p++) begin
      sample = traffic_from_case ? case_stokes[SEGMENT * number + p][39:0] : stimulus(epoch, SEGMENT * number + p);
      for (int pol = 0; pol < 2; pol++) begin
        points.re[pol][p] = (longint'($signed(sample[20 * pol +: 10])) - front_offset[2 * pol]) * 16;
        points.im[pol][p] = (longint'($signed(sample[20 * pol + 10 +: 10])) - front_offset[2 * pol + 1]) * 16;
      end
    end
    for (int bin = 0; bin < 256; bin++) begin
      points.taps[bin] = tap_word(kind, bin);
    end
    points.equalize();

    for (int i = 0; i < SEGMENT; i++) begin
      reference_block[i] = points.output_sample(i);
    end
    reference_number = number;
    reference_epoch = epoch;
    reference_kind = kind;
    reference_set = trained_set;
  endfunction

  function automatic logic [39:0] reference_sample(input int index, input int kind);
    if (reference_number != index / SEGMENT || reference_epoch != epoch || reference_kind != kind ||
        (kind == RULE_TRAINED && reference_set != trained_set)) begin
      compute_block(index / SEGMENT, kind);
    end
    return reference_block[index % SEGMENT];
  endfunction

  // Training block number equalized with the taps of rule kind: its spectrum kept for pairing, its error
  // spectrum, or both
  function automatic void training_spectra(input int number, input int kind, input logic [16:0] slicer,
                                           input bit spectrum, input bit errors);
    compute_block(number, kind);
    if (spectrum) begin
      points.pair_spectrum();
    end
    if (errors) begin
      points.error_spectrum(slicer);
    end
    reference_number = -1;
  endfunction

  function automatic int position_of_bin(input int bin);
    return block_points::bin_of(bin);
  endfunction

  function automatic void check_output(input logic [39:0] got);
    logic [39:0] want;
    int kind;
    if (outputs < MAX_SAMPLES) begin
      output_time[outputs] = $realtime;
      output_value[outputs] = got;
    end

    // blocks of trained taps are compared once the run knows every tap set
    kind = rule_of(outputs);
    if (kind == RULE_MODEL) begin
      if (outputs >= case_outputs) begin
        fail($sformatf("output %0d is beyond the %0d samples of the case", outputs, case_outputs));
      end else if (case_has_update) begin
        check_case_block_sample(outputs, got);
      end else if (got != case_expected[outputs][39:0]) begin
        fail($sformatf("output %0d is %010h, model %010h", outputs, got, case_expected[outputs][39:0]));
      end
    end else if (kind != RULE_TRAINED) begin
      want = reference_sample(outputs, kind);
      if (exact || kind == RULE_ZERO ? got != want : !close(got, want)) begin
        fail($sformatf("output %0d (epoch %0d) is %010h, expected %010h (input sample %0d, rule %0d)",
                       outputs, epoch, got, want, outputs + SEGMENT, kind));
      end
    end
    outputs = outputs + 1;
  endfunction

  // Start of a new numbering after a core reset or the end of BIST
  function automatic void new_epoch();
    epoch = epoch + 1;
    accepted = 0;
    outputs = 0;
    traffic_target = 0;
    rule_start[0] = 0;
    rule_kind[0] = traffic_from_case ? RULE_MODEL : RULE_IDENTITY;
    rule_count = 1;
    last_progress = core_cycle;
    expected_control = '0;
  endfunction

  // Stokes and equalized ports, sampled at the clock edge. The reset pin passes a synchronizer, so for four
  // cycles after it falls the ports still belong to the old stream. From then until 16 cycles after the
  // release they must stay closed.
  always @(posedge clk_core) begin
    bit closed;
    bit old_stream;
    core_cycle <= core_cycle + 1;
    if (!rst_core_n) begin
      core_fall_age = core_low_before ? core_fall_age + 1 : 0;
      core_release_age = 0;
      core_reset_age <= core_reset_age + 1;
    end else begin
      core_fall_age = core_fall_age < 100000 ? core_fall_age + 1 : core_fall_age;
      core_release_age = core_release_age < 100000 ? core_release_age + 1 : core_release_age;
      core_reset_age <= 0;
    end
    core_low_before = !rst_core_n;
    old_stream = core_fall_age <= 4;
    closed = core_fall_age > 4 && (!rst_core_n || core_release_age <= 16);

    if (checking && stokes_valid && stokes_ready && !old_stream) begin
      if (closed) begin
        fail($sformatf("stokes_ready is high %0d cycles after rst_core_n fell and %0d after release", core_fall_age, core_release_age));
      end else if (accepted < MAX_SAMPLES) begin
        accept_cycle[accepted] = core_cycle;
        accept_time[accepted] = $realtime;
        accepted = accepted + 1;
        if (line_rate) begin
          line_credit = line_credit - 1.0;
        end
        last_progress = core_cycle;
      end
    end

    if (checking && eq_valid && !old_stream) begin
      if (closed) begin
        fail($sformatf("eq_valid is high %0d cycles after rst_core_n fell and %0d after release", core_fall_age, core_release_age));
      end else begin
        check_output({eq_y_im, eq_y_re, eq_x_im, eq_x_re});
      end
    end

    if (checking && traffic_enable && accepted < traffic_target && core_cycle - last_progress > STALL_CYCLES) begin
      fail($sformatf("no Stokes sample taken for %0d cycles (%0d of %0d)", STALL_CYCLES, accepted, traffic_target));
      last_progress = core_cycle;
    end
  end

  // Stokes driver, away from the edge
  always @(negedge clk_core) begin
    logic [39:0] word;
    if (line_rate) begin
      line_credit = line_credit < 2.0 ? line_credit + LINE_RATE : line_credit;
    end
    if (traffic_enable && accepted < traffic_target && (!line_rate || line_credit >= 1.0 || offered == accepted)) begin
      word = traffic_from_case ? case_stokes[accepted][39:0] : stimulus(epoch, accepted);
      stokes_valid = 1;
      offered = accepted;
    end else begin
      word = stimulus(epoch + 1000, int'(core_cycle));
      stokes_valid = 0;
      offered = -1;
    end
    stokes_s0 = word[9:0];
    stokes_s1 = word[19:10];
    stokes_s2 = word[29:20];
    stokes_s3 = word[39:30];
  end

  // Register port handshake rules
  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_reset_age <= reg_reset_age + 1;
    end else begin
      reg_reset_age <= 0;
    end
    if (checking && !rst_reg_n && reg_reset_age > 3 && reg_ack) begin
      fail("reg_ack is high while rst_reg_n is asserted");
    end
    if (checking && core_reset_age > 24 && reg_ack) begin
      fail("reg_ack is high while rst_core_n is asserted");
    end
    if (checking && rst_reg_n && reg_ack && !ack_before && !req_before) begin
      fail("reg_ack rose without a request");
    end
    ack_before <= reg_ack;
    req_before <= reg_req;
  end

  // Rises of reg_ack around a core reset, each at the clk_reg edge that launched it, counted from rst_core_n
  // falling (0 for one before the fall)
  bit ack_watch = 0;
  bit ack_watch_before = 0;
  bit cut_fallen = 0;
  int cut_edges = 0;
  int ack_rises = 0;
  int ack_edge = -1;
  realtime ack_time = 0.0;

  always @(posedge clk_reg) begin
    if (ack_watch && cut_fallen) begin
      cut_edges = cut_edges + 1;
    end
  end

  always @(negedge clk_reg) begin
    if (ack_watch && reg_ack && !ack_watch_before) begin
      ack_rises = ack_rises + 1;
      if (ack_rises == 1) begin
        ack_edge = cut_fallen ? cut_edges : 0;
        ack_time = $realtime;
      end
    end
    ack_watch_before = reg_ack;
  end

  // Four-phase register access, started at once when now is set, else at the next falling edge
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data, input bit now,
                            output logic [31:0] read_data, output bit done);
    realtime start;
    done = 0;
    read_data = '0;
    if (!now) begin
      @(negedge clk_reg);
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    start = $realtime;
    forever begin
      @(negedge clk_reg);
      if (!rst_reg_n) begin
        reg_req = 0;
        return;
      end
      if (reg_ack) begin
        break;
      end
      if ($realtime - start > REG_TIMEOUT_NS) begin
        fail($sformatf("no reg_ack for %s of address %03h", write ? "write" : "read", address));
        reg_req = 0;
        return;
      end
    end
    read_data = reg_rdata;
    reg_req = 0;
    if (write && address == ADDR_CONTROL) begin
      expected_control = data & 32'h1F;
    end
    while (reg_ack) begin
      @(negedge clk_reg);
      if ($realtime - start > REG_TIMEOUT_NS) begin
        fail($sformatf("reg_ack stays high after address %03h", address));
        return;
      end
    end
    done = 1;
  endtask

  task automatic reg_wr(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1, address, data, 0, unused, done);
  endtask

  // Reads carry junk write data, which a read must never store
  task automatic reg_rd(input logic [11:0] address, output logic [31:0] data);
    bit done;
    reg_access(0, address, 32'h5AC3_96E1 ^ {20'b0, address}, 0, data, done);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    reg_rd(address, value);
    if (value !== want) begin
      fail($sformatf("%s: address %03h reads %08h, expected %08h", what, address, value, want));
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // Traffic control
  task automatic traffic_to(input int target);
    traffic_target = target > MAX_SAMPLES ? MAX_SAMPLES : target;
    traffic_enable = 1;
    last_progress = core_cycle;
  endtask

  task automatic wait_accepted(input int count);
    while (accepted < count && errors < MAX_ERRORS_SHOWN) begin
      @(negedge clk_core);
    end
  endtask

  task automatic wait_outputs(input int count, input int limit_cycles);
    longint start;
    start = core_cycle;
    while (outputs < count) begin
      @(negedge clk_core);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("only %0d of %0d output samples after %0d cycles", outputs, count, limit_cycles));
        break;
      end
    end
  endtask

  // Finish a stream at a segment boundary and check that every complete block came out once
  task automatic finish_stream(input bit stop_now);
    int expected;
    int target;

    // a sample already offered may still be taken at the next edge
    target = accepted + ((stokes_valid && offered == accepted) ? 1 : 0);
    if (!stop_now && traffic_enable && traffic_target > target) begin
      target = traffic_target;
    end
    traffic_to((target + SEGMENT - 1) / SEGMENT * SEGMENT);
    wait_accepted(traffic_target);
    expected = accepted >= SEGMENT ? accepted - SEGMENT : 0;
    wait_outputs(expected, 12000);
    wait_core(600);
    if (outputs != expected) begin
      fail($sformatf("%0d output samples for %0d input samples, expected %0d", outputs, accepted, expected));
    end
    traffic_enable = 0;
    $display("note: epoch %0d ends with %0d input and %0d output samples", epoch, accepted, outputs);
  endtask

  // Setup
  task automatic power_up();
    rst_core_n = 0;
    rst_reg_n = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    scan_in = '0;
    stokes_valid = 0;
    repeat (4) @(negedge clk_reg);
    rst_reg_n = 1;
    wait_core(7);
    rst_core_n = 1;
    new_epoch();
    checking = 1;
    wait_core(40);
  endtask

  task automatic load_taps(input logic [31:0] xx, input logic [31:0] xy, input logic [31:0] yx, input logic [31:0] yy,
                           input logic [31:0] disp, input logic [4:0] mask);
    reg_wr(ADDR_TAP_XX, xx);
    reg_wr(ADDR_TAP_XY, xy);
    reg_wr(ADDR_TAP_YX, yx);
    reg_wr(ADDR_TAP_YY, yy);
    reg_wr(ADDR_TAP_DISP, disp);
    reg_wr(ADDR_TAP_WRITE, WRITE_EVERY_BIN | 32'(mask));
  endtask

  task automatic load_identity(input logic [4:0] mask);
    load_taps(TAP_ONE, 0, 0, TAP_ONE, DISP_ONE, mask);
  endtask

  task automatic wait_lanes_ready(input logic [3:0] lanes);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      reg_rd(ADDR_STATUS, status);
      if ((status[7:4] & lanes) == lanes && !status[3]) begin
        break;
      end
      if ($realtime - start > REG_TIMEOUT_NS) begin
        fail($sformatf("lanes %04b not ready, STATUS %08h", lanes, status));
        break;
      end
    end
  endtask

  task automatic enable_lanes(input logic [3:0] lanes, input bit train);
    reg_wr(ADDR_CONTROL, {27'b0, train, lanes});
    wait_lanes_ready(lanes);
  endtask

  task automatic print_figure(input string name, input longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  task automatic master_expect(input int bin, input logic [127:0] want, input string what);
    reg_wr(ADDR_MASTER_BIN, bin);
    reg_expect(ADDR_MASTER_BIN, bin, $sformatf("%s, MASTER_BIN", what));
    for (int t = 0; t < 4; t++) begin
      reg_expect(ADDR_MASTER_XX + 12'(t), want[32 * t +: 32], $sformatf("%s, master bin %0d tap %0d", what, bin, t));
    end
  endtask

  // Output rate over a stretch in which every lane holds a backlog
  function automatic real cycles_per_512(input int first, input int last);
    return (output_time[last] - output_time[first]) / core_period * 512.0 / real'(last - first);
  endfunction

  // Casts of real to integer round to the nearest
  function automatic longint block_span(input int first, input int blocks);
    return longint'((output_time[SEGMENT * (first + blocks)] - output_time[SEGMENT * first]) / core_period);
  endfunction

  // First output block, from block first on, of a steady state: every span of 16 blocks (one training interval,
  // four block periods of each lane) that starts in the 17 blocks from it takes the same cycles within two
  // cycles, so the schedule repeats. The rate is then read over the 32 blocks from it. Before that the spans
  // wander for over a hundred blocks after the input speeds up, while the lanes fall into step, and a stretch
  // soon after the speed-up reads faster than the cluster sustains.
  function automatic int steady_block(input int first);
    int last;
    int found;
    last = outputs / SEGMENT - 33;
    for (int j = first; j <= last; j++) begin
      found = j;
      for (int k = j + 1; k <= j + 16; k++) begin
        if (block_span(k, 16) > block_span(j, 16) + 2 || block_span(k, 16) < block_span(j, 16) - 2) begin
          found = -1;
          break;
        end
      end
      if (found >= 0) begin
        return found;
      end
    end
    return -1;
  endfunction

  // Sustained full load with training. The input first runs at the line rate (512 samples per 1,100 cycles),
  // so that training blocks 0, 16 and 32 meet no other block waiting, and then as fast as the cluster takes
  // it, so that every lane holds a backlog while block 48 is trained. The input ends two segments after the
  // output shows a steady state.
  task automatic run_workload();
    localparam int SWITCH = 50 * SEGMENT;
    logic [31:0] value;
    int samples;
    int steady;
    int blocks_out;
    int updates_seen;
    int latency [0:MAX_UPDATES-1];
    int block_of [0:MAX_UPDATES-1];
    longint seen_cycle [0:MAX_UPDATES-1];
    longint drained;
    longint previous_done;
    int own;
    int found;
    int expected_block;
    int worst;
    int loaded;
    realtime window_start;
    realtime window_end;

    // a small step keeps the taps within TOLERANCE of identity over the run's updates of noise
    reg_wr(ADDR_STEP, 32'd22);
    load_identity(MASK_ALL);
    enable_lanes(4'hF, 1);
    line_rate = 1;
    line_credit = 0.0;
    samples = MAX_SAMPLES;
    steady = -1;
    blocks_out = 0;
    traffic_to(samples);

    // poll for updates until the stream has drained and the last update had time to finish
    updates_seen = 0;
    drained = 0;
    while (updates_seen < MAX_UPDATES && errors < MAX_ERRORS_SHOWN) begin
      reg_rd(ADDR_UPDATES, value);
      if (value[15:0] > 16'(updates_seen)) begin
        seen_cycle[updates_seen] = core_cycle;
        if (value[15:0] != 16'(updates_seen + 1)) begin
          fail($sformatf("UPDATES jumped from %0d to %0d", updates_seen, value[15:0]));
        end
        reg_rd(ADDR_TRAIN_LATENCY, value);
        latency[updates_seen] = int'(value[15:0]);
        updates_seen = updates_seen + 1;
      end
      if (line_rate && accepted >= SWITCH) begin
        line_rate = 0;
      end
      if (steady < 0 && !line_rate && outputs / SEGMENT != blocks_out) begin
        blocks_out = outputs / SEGMENT;
        steady = steady_block(SWITCH / SEGMENT);
        if (steady >= 0) begin
          samples = (accepted / SEGMENT + 2) * SEGMENT;
          traffic_to(samples);
        end
      end
      if (drained == 0 && accepted >= samples && outputs >= samples - SEGMENT) begin
        drained = core_cycle;
      end
      if (drained != 0 && core_cycle > drained + 6000) begin
        break;
      end
      if (accepted < samples && core_cycle - last_progress > STALL_CYCLES) begin
        break;
      end
    end
    line_rate = 0;
    finish_stream(0);
    if (updates_seen == 0) begin
      fail("no training update completed under full load");
      return;
    end

    // each update's training block, from TRAIN_LATENCY and our own polling
    for (int u = 0; u < updates_seen; u++) begin
      found = -1;
      for (int b = 0; b < samples / SEGMENT - 1; b += 16) begin
        own = int'(seen_cycle[u] - accept_cycle[SEGMENT * (b + 2) - 1]);
        if (own - latency[u] >= -16 && own - latency[u] <= 250) begin
          found = b;
        end
      end
      block_of[u] = found;
      if (found < 0) begin
        fail($sformatf("update %0d: TRAIN_LATENCY %0d fits no training block's last sample", u + 1, latency[u]));
      end else begin
        own = int'(seen_cycle[u] - accept_cycle[SEGMENT * (found + 2) - 1]);
        $display("note: update %0d from block %0d, TRAIN_LATENCY %0d cycles, seen by polling after %0d", u + 1, found, latency[u], own);
      end
    end

    // training blocks: block 0, then every 16th unless an update is still in flight when it is dealt
    previous_done = 0;
    expected_block = 0;
    for (int u = 0; u < updates_seen; u++) begin
      if (block_of[u] < 0) begin
        break;
      end
      while (expected_block < block_of[u] && accept_cycle[SEGMENT * expected_block] < previous_done - 50) begin
        expected_block += 16;
      end
      if (block_of[u] != expected_block) begin
        fail($sformatf("update %0d comes from block %0d, expected block %0d", u + 1, block_of[u], expected_block));
      end
      previous_done = accept_cycle[SEGMENT * (block_of[u] + 2) - 1] + latency[u];
      expected_block = block_of[u] + 16;
    end
    while (SEGMENT * (expected_block + 2) <= samples && accept_cycle[SEGMENT * expected_block] < previous_done - 50) begin
      expected_block += 16;
    end
    if (SEGMENT * (expected_block + 2) <= samples && accept_cycle[SEGMENT * expected_block] > previous_done + 50) begin
      fail($sformatf("block %0d was dealt after the last update and never trained", expected_block));
    end

    // capacity from the output rate in the steady state, over whole block periods of every lane
    if (steady < 0) begin
      fail($sformatf("no steady state in the output within %0d input samples", accepted));
    end else begin
      $display("note: steady output from block %0d, %0d cycles per 16 blocks, %0.2f cycles per 512 samples over 32",
               steady, block_span(steady, 16), cycles_per_512(SEGMENT * steady, SEGMENT * (steady + 32)));
      print_figure("cycles_per_512_samples", longint'(cycles_per_512(SEGMENT * steady, SEGMENT * (steady + 32))));
    end

    // updates that were in use before the input sped up met no other block waiting
    worst = 0;
    loaded = -1;
    for (int u = 0; u < updates_seen; u++) begin
      if (block_of[u] >= 0 && accept_cycle[SEGMENT * (block_of[u] + 2) - 1] + latency[u] < accept_cycle[SWITCH]) begin
        worst = latency[u] > worst ? latency[u] : worst;
      end else if (block_of[u] >= 0) begin
        $display("note: update %0d waited behind a backlog: %0d cycles", u + 1, latency[u]);
      end
      if (loaded < 0 && block_of[u] >= 0 && SEGMENT * (block_of[u] + 2) >= SWITCH) begin
        loaded = u;
      end
    end
    print_figure("training_latency_cycles", worst);

    // full load: the first training block whose update runs while the input is saturated
    if (loaded < 0) begin
      fail("no training update ran under saturated input");
      return;
    end
    window_start = output_time[SEGMENT * block_of[loaded] + SEGMENT - 1];
    window_end = accept_time[SEGMENT * (block_of[loaded] + 2) - 1] + latency[loaded] * core_period;
    if (window_end < window_start + 100 * core_period) begin
      fail($sformatf("full-load window %0.0f to %0.0f ns is too short", window_start, window_end));
    end
    if (output_time[outputs - 8 * SEGMENT] < window_end) begin
      fail("the backlog ran out inside the full-load window");
    end
    print_figure("full_load_start_ns", longint'(window_start));
    print_figure("full_load_end_ns", longint'(window_end));
  endtask

  // Two lanes parked, training off
  task automatic run_partial();
    load_identity(MASK_ALL);
    enable_lanes(4'b0011, 0);
    traffic_to(20 * SEGMENT);
    finish_stream(0);
    print_figure("partial_cycles_per_512_samples", longint'(cycles_per_512(2 * SEGMENT, outputs - 4 * SEGMENT)));
    print_figure("partial_load_start_ns", longint'(output_time[2 * SEGMENT]));
    print_figure("partial_load_end_ns", longint'(output_time[outputs - 4 * SEGMENT]));
  endtask

  function automatic string latency_list(input int latency [0:7]);
    string text;
    text = $sformatf("%0d", latency[0]);
    for (int b = 1; b < 8; b++) begin
      text = {text, $sformatf(" %0d", latency[b])};
    end
    return text;
  endfunction

  // No traffic after setup, then a short stream to see the cluster wake up
  task automatic run_idle();
    logic [31:0] status;
    int latency [0:7];
    int first_latency [0:7];
    load_identity(MASK_ALL);
    enable_lanes(4'hF, 0);
    wait_core(200);
    print_figure("idle_start_ns", longint'($realtime));
    wait_core(2500);
    print_figure("idle_end_ns", longint'($realtime));
    if (outputs != 0) begin
      fail($sformatf("%0d output samples without input", outputs));
    end
    if (!stokes_ready) begin
      fail("stokes_ready is low in an idle cluster with four lanes enabled");
    end
    reg_rd(ADDR_STATUS, status);
    if (status[3:0] != 4'b0000 || status[7:4] != 4'hF) begin
      fail($sformatf("STATUS %08h in an idle cluster", status));
    end
    traffic_to(5 * SEGMENT);
    finish_stream(0);

    // A partition stopped by its root gate keeps its bank schedule where it stood. After a core reset and the
    // same steps, blocks therefore come out after the same latencies however long the register accesses in
    // between take. A gate left open lets the schedule run on through them. Each trial deals two blocks to
    // every lane, in bursts an idle gap apart.
    for (int trial = 0; trial < 4; trial++) begin
      @(negedge clk_core);
      rst_core_n = 0;
      new_epoch();
      wait_core(20);
      rst_core_n = 1;
      wait_core(40);
      enable_lanes(4'hF, 0);
      for (int burst = 0; burst < 2; burst++) begin
        if (burst > 0) begin
          wait_core(IDLE_GAP);
        end
        traffic_to((4 * burst + 5) * SEGMENT);
        wait_accepted(traffic_target);
        wait_outputs((4 * burst + 4) * SEGMENT, 12000);
        for (int b = 4 * burst; b < 4 * burst + 4; b++) begin
          latency[b] = int'((output_time[b * SEGMENT] - accept_time[(b + 2) * SEGMENT - 1]) / core_period);
        end
      end
      $display("note: gate trial %0d, block latencies %s cycles", trial, latency_list(latency));
      if (trial == 0) begin
        first_latency = latency;
      end else if (latency != first_latency) begin
        fail($sformatf("block latencies %s cycles in gate trial %0d, %s in the first", latency_list(latency), trial,
                       latency_list(first_latency)));
      end
    end
    finish_stream(0);
    lane_trials();
  endtask

  // The four partitions are copies of one hardened block behind root gates of one design, so with a single lane enabled
  // the cluster must take and return samples in exactly the same cycles whichever lane it is. Each trial sends
  // two bursts an idle gap apart, so that the lane's root gate closes after its tap copy and between the bursts.
  task automatic lane_trials();
    localparam int SAMPLES = 5 * SEGMENT;
    int taken [0:SAMPLES-1];
    int returned [0:SAMPLES-SEGMENT-1];
    int first_taken [0:SAMPLES-1];
    int first_returned [0:SAMPLES-SEGMENT-1];
    int mismatch;

    for (int lane = 0; lane < 4; lane++) begin
      @(negedge clk_core);
      rst_core_n = 0;
      new_epoch();
      wait_core(20);
      rst_core_n = 1;
      wait_core(40);
      enable_lanes(4'b1 << lane, 0);

      for (int burst = 0; burst < 2; burst++) begin
        if (burst > 0) begin
          wait_core(IDLE_GAP);
        end
        traffic_to((2 * burst + 3) * SEGMENT);
        wait_accepted(traffic_target);
        wait_outputs((2 * burst + 2) * SEGMENT, 12000);
      end

      // input cycles from the first sample, output cycles from the last sample of each block
      for (int i = 0; i < SAMPLES; i++) begin
        taken[i] = int'(accept_cycle[i] - accept_cycle[0]);
      end
      for (int i = 0; i < SAMPLES - SEGMENT; i++) begin
        returned[i] = int'((output_time[i] - accept_time[(i / SEGMENT + 2) * SEGMENT - 1]) / core_period);
      end
      $display("note: lane trial %0d, first outputs of the blocks after %0d %0d %0d %0d cycles", lane, returned[0],
               returned[SEGMENT], returned[2 * SEGMENT], returned[3 * SEGMENT]);

      if (lane == 0) begin
        first_taken = taken;
        first_returned = returned;
      end else begin
        mismatch = -1;
        for (int i = SAMPLES - 1; i >= 0; i--) begin
          if (taken[i] != first_taken[i]) begin
            mismatch = i;
          end
        end
        if (mismatch >= 0) begin
          fail($sformatf("lane %0d alone takes input sample %0d at cycle %0d of its stream, lane 0 alone at cycle %0d",
                         lane, mismatch, taken[mismatch], first_taken[mismatch]));
        end
        mismatch = -1;
        for (int i = SAMPLES - SEGMENT - 1; i >= 0; i--) begin
          if (returned[i] != first_returned[i]) begin
            mismatch = i;
          end
        end
        if (mismatch >= 0) begin
          fail($sformatf("lane %0d alone returns output sample %0d %0d cycles after its block's last input, lane 0 after %0d",
                         lane, mismatch, returned[mismatch], first_returned[mismatch]));
        end
      end
    end
    finish_stream(0);
  endtask

  // Every register: reset values, read-back, read-only and unlisted addresses, tap loads
  task automatic run_registers();
    logic [11:0] rw_address [0:45];
    logic [31:0] rw_mask [0:45];
    logic [31:0] rw_reset [0:45];
    logic [11:0] unlisted [0:15];
    logic [31:0] patterns [0:3];
    logic [31:0] value;
    int count;

    // read-write registers with their fields and reset values
    count = 0;
    rw_address[count] = ADDR_CONTROL; rw_mask[count] = 32'h1F; rw_reset[count] = 0; count++;
    rw_address[count] = ADDR_STEP; rw_mask[count] = 32'h1F; rw_reset[count] = 16; count++;
    rw_address[count] = ADDR_SLICER; rw_mask[count] = 32'h1_FFFF; rw_reset[count] = 32'h1000; count++;
    for (int i = 0; i < 4; i++) begin
      rw_address[count] = ADDR_OFFSET + 12'(i); rw_mask[count] = 32'h3FF; rw_reset[count] = 0; count++;
    end
    for (int i = 0; i < 16; i++) begin
      rw_address[count] = ADDR_COMBINE + 12'(i); rw_mask[count] = 32'hFFF; rw_reset[count] = (i % 5 == 0) ? 1024 : 0; count++;
    end
    for (int i = 0; i < 16; i++) begin
      rw_address[count] = ADDR_BEAT + 12'(i); rw_mask[count] = 32'hFFF; rw_reset[count] = 0; count++;
    end
    rw_address[count] = ADDR_TAP_BIN; rw_mask[count] = 32'hFF; rw_reset[count] = 0; count++;
    for (int i = 0; i < 4; i++) begin
      rw_address[count] = ADDR_TAP_XX + 12'(i); rw_mask[count] = 32'hFF_FFFF; rw_reset[count] = 0; count++;
    end
    rw_address[count] = ADDR_TAP_DISP; rw_mask[count] = 32'hFFFF_FFFF; rw_reset[count] = 0; count++;
    rw_address[count] = ADDR_MASTER_BIN; rw_mask[count] = 32'hFF; rw_reset[count] = 0; count++;

    // reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_STATUS, 0, "STATUS after reset");
    reg_expect(ADDR_BIST_FAIL, 0, "BIST_FAIL after reset");
    reg_expect(ADDR_UPDATES, 0, "UPDATES after reset");
    reg_expect(ADDR_TRAIN_LATENCY, 0, "TRAIN_LATENCY after reset");
    for (int r = 0; r < count; r++) begin
      reg_expect(rw_address[r], rw_reset[r], "reset value");
    end

    // read-back of each field, unused bits read 0
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'hA5A5_5A5A;
    patterns[2] = 32'h5A5A_A5A5;
    patterns[3] = 32'h0000_0000;
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < count; r++) begin
        reg_wr(rw_address[r], patterns[p] ^ (32'(r) * 32'h0101_0101));
      end
      for (int r = 0; r < count; r++) begin
        reg_expect(rw_address[r], (patterns[p] ^ (32'(r) * 32'h0101_0101)) & rw_mask[r], "read-back");
      end
    end
    for (int r = 0; r < count; r++) begin
      reg_wr(rw_address[r], rw_reset[r]);
    end

    // read-only registers ignore writes
    reg_wr(ADDR_ID, 32'hFFFF_FFFF);
    reg_wr(ADDR_BIST_FAIL, 32'hFFFF_FFFF);
    reg_wr(ADDR_UPDATES, 32'hFFFF_FFFF);
    reg_wr(ADDR_TRAIN_LATENCY, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_BIST_FAIL, 0, "BIST_FAIL after a write");
    reg_expect(ADDR_UPDATES, 0, "UPDATES after a write");
    reg_expect(ADDR_TRAIN_LATENCY, 0, "TRAIN_LATENCY after a write");

    // unlisted addresses read 0 and change nothing
    unlisted[0] = 12'h009; unlisted[1] = 12'h00A; unlisted[2] = 12'h00F; unlisted[3] = 12'h014;
    unlisted[4] = 12'h01F; unlisted[5] = 12'h04D; unlisted[6] = 12'h04F; unlisted[7] = 12'h050;
    unlisted[8] = 12'h0FF; unlisted[9] = 12'h101; unlisted[10] = 12'h241; unlisted[11] = 12'h402;
    unlisted[12] = 12'h801; unlisted[13] = 12'h820; unlisted[14] = 12'hC48; unlisted[15] = 12'hFFF;
    for (int a = 0; a < 16; a++) begin
      reg_wr(unlisted[a], 32'hFFFF_FFFF);
      reg_expect(unlisted[a], 0, "unlisted address");
    end
    for (int r = 0; r < count; r++) begin
      reg_expect(rw_address[r], rw_reset[r], "after writes to unlisted addresses");
    end

    // tap load of one bin, master taps hold the tap shifted left by four
    reg_wr(ADDR_TAP_BIN, 5);
    reg_wr(ADDR_TAP_XX, 32'h00FF_E3FF);
    reg_wr(ADDR_TAP_XY, 32'h0080_07FF);
    reg_wr(ADDR_TAP_YX, 32'h0000_1800);
    reg_wr(ADDR_TAP_YY, 32'h0055_5AAA);
    reg_wr(ADDR_TAP_WRITE, WRITE_INCREMENT | 32'(MASK_TAPS));
    reg_expect(ADDR_TAP_BIN, 6, "TAP_BIN after a load with increment");
    master_expect(5, {32'h5550_AAA0, 32'h0010_8000, 32'h8000_7FF0, 32'hFFE0_3FF0}, "one-bin load");

    // masked load keeps the other taps
    reg_wr(ADDR_TAP_BIN, 7);
    reg_wr(ADDR_TAP_XX, 32'h0011_1222);
    reg_wr(ADDR_TAP_XY, 32'h0033_3444);
    reg_wr(ADDR_TAP_YX, 32'h0055_5666);
    reg_wr(ADDR_TAP_YY, 32'h0077_7888);
    reg_wr(ADDR_TAP_WRITE, 32'(MASK_TAPS));
    reg_expect(ADDR_TAP_BIN, 7, "TAP_BIN after a load without increment");
    reg_wr(ADDR_TAP_XX, 32'h0099_9AAA);
    reg_wr(ADDR_TAP_XY, 32'h00BB_BCCC);
    reg_wr(ADDR_TAP_YX, 32'h00DD_DEEE);
    reg_wr(ADDR_TAP_YY, 32'h0012_3456);
    reg_wr(ADDR_TAP_WRITE, 32'h02);
    master_expect(7, {32'h7770_8880, 32'h5550_6660, 32'hBBB0_CCC0, 32'h1110_2220}, "masked load");

    // read-only master registers ignore writes
    reg_wr(ADDR_MASTER_XX, 32'h0000_0000);
    reg_wr(ADDR_MASTER_XX + 12'd3, 32'hFFFF_FFFF);
    master_expect(7, {32'h7770_8880, 32'h5550_6660, 32'hBBB0_CCC0, 32'h1110_2220}, "master after writes");

    // every bin
    load_taps(32'h0000_3400, 32'h00FF_F001, 32'h0001_0FFF, 32'h0080_0800, DISP_ONE, MASK_TAPS);
    for (int b = 0; b < 256; b += 85) begin
      master_expect(b, {32'h8000_8000, 32'h0100_FFF0, 32'hFFF0_0010, 32'h0030_4000}, "every-bin load");
    end
    reg_expect(ADDR_MASTER_BIN, 255, "MASTER_BIN");

    // dispersion loads step TAP_BIN and wrap
    reg_wr(ADDR_TAP_BIN, 254);
    reg_wr(ADDR_DISP_LOAD, DISP_ONE);
    reg_expect(ADDR_TAP_BIN, 255, "TAP_BIN after DISP_LOAD");
    reg_wr(ADDR_DISP_LOAD, DISP_ONE);
    reg_expect(ADDR_TAP_BIN, 0, "TAP_BIN after DISP_LOAD at bin 255");
    master_expect(254, {32'h8000_8000, 32'h0100_FFF0, 32'hFFF0_0010, 32'h0030_4000}, "master after DISP_LOAD");
    master_expect(255, {32'h8000_8000, 32'h0100_FFF0, 32'hFFF0_0010, 32'h0030_4000}, "master after DISP_LOAD");

    // lane enables start the master copy
    reg_wr(ADDR_CONTROL, 32'h0000_000F);
    wait_lanes_ready(4'hF);
    reg_expect(ADDR_CONTROL, 32'h0000_000F, "CONTROL");
    reg_expect(ADDR_UPDATES, 0, "UPDATES without traffic");
  endtask

  // Core reset alone in mid-traffic, then a one-cycle reset with two lanes parked
  task automatic run_reset_core();
    logic [31:0] value;
    bit done;
    load_identity(MASK_ALL);
    enable_lanes(4'hF, 0);
    traffic_to(40 * SEGMENT);
    wait_accepted(11 * SEGMENT + 37);

    // reset of the core domain alone while the core works on a slow tap load, which it must carry out again
    fork
      begin
        reg_access(1, ADDR_TAP_WRITE, WRITE_EVERY_BIN | 32'(MASK_ALL), 0, value, done);
      end
      begin
        repeat (6) @(negedge clk_reg);
        wait_core(100);
        rst_core_n = 0;
        new_epoch();
        traffic_to(8 * SEGMENT);
        wait_core(40);
        rst_core_n = 1;
      end
    join
    if (!done) begin
      fail("the tap load in flight across the core reset was not acknowledged");
    end
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after the core reset");

    // the load ran again from the reset register file, so it wrote zero taps
    master_expect(0, '0, "master after a tap load across the core reset");
    master_expect(255, '0, "master after a tap load across the core reset");
    load_identity(MASK_ALL);

    // a write that reaches the core during its reset lands in the reset register file
    fork
      begin
        @(negedge clk_core);
        rst_core_n = 0;
        new_epoch();
        traffic_to(8 * SEGMENT);
        wait_core(30);
        rst_core_n = 1;
      end
      begin
        reg_access(1, ADDR_MASTER_BIN, 32'd77, 0, value, done);
      end
    join
    if (!done) begin
      fail("the MASTER_BIN write across the core reset was not acknowledged");
    end
    reg_expect(ADDR_MASTER_BIN, 32'd77, "MASTER_BIN written during the core reset");
    enable_lanes(4'hF, 0);
    wait_accepted(traffic_target);
    finish_stream(0);

    // one-cycle reset with two lanes parked, then a parked lane enabled and samples offered at once
    enable_lanes(4'b0011, 0);
    traffic_to(accepted + 6 * SEGMENT);
    wait_accepted(accepted + 3 * SEGMENT + 70);
    @(negedge clk_core);
    rst_core_n = 0;
    new_epoch();
    traffic_to(3 * SEGMENT);
    @(negedge clk_core);
    rst_core_n = 1;
    reg_access(1, ADDR_CONTROL, 32'h0000_0004, 0, value, done);
    if (!done) begin
      fail("the CONTROL write in the first cycle after the one-cycle core reset was not acknowledged");
    end
    wait_lanes_ready(4'b0100);
    wait_accepted(traffic_target);
    finish_stream(0);
  endtask

  // One STEP access cut by a core reset that starts delay core cycles after reg_req rises and lasts length cycles.
  // The access is carried out again after the reset, so a read returns the reset value and a write lands. Only
  // an access whose reg_ack rises at one of the first two clk_reg edges after rst_core_n falls (or before) may
  // end as it stood before the reset: a read with the old value, a write that the reset undoes.
  task automatic cut_access(input bit write, input int delay, input int length, input int point, output bit good);
    logic [31:0] held;
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] after;
    bit done;
    bit early;
    realtime release_time;
    string what;
    string kind;

    held = 32'(1 + point % 9);
    written = 32'(20 + point % 10);
    reg_wr(ADDR_STEP, held);
    ack_rises = 0;
    ack_edge = -1;
    cut_fallen = 0;
    cut_edges = 0;
    ack_watch = 1;
    fork
      begin
        reg_access(write, ADDR_STEP, write ? written : 32'h5AC3_96E1, 0, value, done);
      end
      begin
        @(posedge reg_req);
        wait_core(delay);
        rst_core_n = 0;
        cut_fallen = 1;
        new_epoch();
        wait_core(length);
        rst_core_n = 1;
        release_time = $realtime;
      end
    join

    // any second acknowledge would come once the core is out of reset
    wait_core(60);
    repeat (4) @(negedge clk_reg);
    ack_watch = 0;

    good = 1;
    early = ack_edge >= 0 && ack_edge <= 2;
    kind = write ? "write" : "read";
    what = $sformatf("%s of STEP with rst_core_n low %0d core cycles after reg_req rose, for %0d cycles", kind, delay,
                     length);
    if (!done || ack_rises != 1) begin
      fail($sformatf("%s: reg_ack rose %0d times", what, ack_rises));
      good = 0;
    end else if (!early && ack_time < release_time) begin
      fail($sformatf("%s: reg_ack rose at clk_reg edge %0d after the fall, while rst_core_n was low", what, ack_edge));
      good = 0;
    end
    if (done && !write && value !== 32'd16 && !(early && value === held)) begin
      fail($sformatf("%s: reg_ack rose at clk_reg edge %0d after the fall, read %08h (STEP held %0d before, resets to 16)",
                     what, ack_edge, value, held));
      good = 0;
    end
    if (done && write) begin
      reg_rd(ADDR_STEP, after);
      if (after !== written && !(early && after === 32'd16)) begin
        fail($sformatf("%s: reg_ack rose at clk_reg edge %0d after the fall, then STEP reads %08h, written %0d",
                       what, ack_edge, after, written));
        good = 0;
      end
    end
  endtask

  // Core resets alone that land while a register access is acknowledged, over the reset's start and length
  task automatic run_reset_core_ack();
    localparam int DELAYS = 21;
    localparam int LENGTHS = 20;
    bit good;
    int wrong [0:1];
    wrong = '{0, 0};

    // starts of 15 to 35 core cycles after reg_req, lengths of 2 to 21 cycles, a read and a write at each
    for (int point = 0; point < 2 * DELAYS * LENGTHS; point++) begin
      cut_access(point[0], 15 + point / (2 * LENGTHS), 2 + point / 2 % LENGTHS, point, good);
      wrong[point % 2] += good ? 0 : 1;
    end
    $display("note: accesses cut by a core reset: %0d of %0d reads and %0d of %0d writes wrong", wrong[0],
             DELAYS * LENGTHS, wrong[1], DELAYS * LENGTHS);
  endtask

  // Register-domain reset alone during a slow tap load, with traffic flowing
  task automatic run_reset_reg();
    logic [31:0] value;
    bit done;
    bit load_done;
    load_identity(MASK_ALL);
    enable_lanes(4'hF, 0);
    traffic_to(30 * SEGMENT);
    wait_accepted(5 * SEGMENT);

    // the load rewrites the same taps, so the stream stays as it was
    fork
      begin
        reg_access(1, ADDR_TAP_WRITE, WRITE_EVERY_BIN | 32'(MASK_ALL), 0, value, load_done);
      end
      begin
        repeat (12) @(negedge clk_reg);
        rst_reg_n = 0;
        repeat (4) @(negedge clk_reg);
        rst_reg_n = 1;
      end
    join
    reg_access(1, ADDR_STEP, 32'd7, 1, value, done);
    if (load_done) begin
      fail("the tap load was acknowledged although the register domain was reset during it");
    end
    if (!done) begin
      fail("the STEP write in the first cycle after the register reset was not acknowledged");
    end
    reg_expect(ADDR_STEP, 32'd7, "STEP written in the first cycle after the register reset");
    reg_expect(ADDR_ID, ID_VALUE, "ID after the register reset");

    // second reset with nothing in flight, a read in the first cycle
    wait_accepted(12 * SEGMENT);
    repeat (2) @(negedge clk_reg);
    rst_reg_n = 0;
    repeat (3) @(negedge clk_reg);
    rst_reg_n = 1;
    reg_access(0, ADDR_ID, '0, 1, value, done);
    if (!done || value !== ID_VALUE) begin
      fail($sformatf("ID read in the first cycle after the register reset gave %08h (done %0d)", value, done));
    end
    reg_expect(ADDR_CONTROL, 32'h0000_000F, "CONTROL after register resets");
    reg_wr(ADDR_STEP, 32'd16);
    wait_accepted(traffic_target);
    finish_stream(0);
  endtask

  // Master words after one update of tap set base from training block number, its errors taken with the taps of
  // tap set errors_from and its spectrum from block spectrum_of, into next_words: in the chosen bins, or in every
  // bin. Whole arrays of wide words are copied element by element in the simulator's code, so they are filled
  // and copied by loops.
  logic [127:0] next_words [0:255];

  function automatic void next_master(input int base, input int number, input int errors_from, input int spectrum_of,
                                      input logic [16:0] slicer, input int step, input bit every_bin,
                                      input int chosen [0:MASTER_BINS-1]);
    trained_set = errors_from;
    for (int pass = 0; pass < (spectrum_of == number ? 1 : 2); pass++) begin
      training_spectra(pass == 0 ? spectrum_of : number, RULE_TRAINED, slicer, pass == 0, spectrum_of == number || pass == 1);
    end
    for (int k = 0; k < (every_bin ? 256 : MASTER_BINS); k++) begin
      int bin;
      bin = every_bin ? k : chosen[k];
      next_words[bin] = points.updated_master(master_model[base][bin], position_of_bin(bin), step);
    end
  endfunction

  // Master taps once UPDATES has risen, read in eight bins, against the reference. Each new update must be that
  // of one training block after the last one trained, from its own errors and its own spectrum. Its errors may
  // come from any of the last three tap sets, since the block's bin pass can fall before or after an update is
  // in use. Two updates can land between the bench's reads, which are then explained together.
  task automatic check_updates(inout int updates, input logic [16:0] slicer, input int step, inout int last_block,
                               output bit matched);
    int read_bins [0:MASTER_BINS-1];
    logic [127:0] master [0:MASTER_BINS-1];
    logic [31:0] value;
    int known;
    int blocks [0:3];
    int count;
    int tries;
    bit same;

    // a new spread of bins each time, read until no update lands during the reads
    matched = 0;
    tries = 0;
    do begin
      for (int k = 0; k < MASTER_BINS; k++) begin
        read_bins[k] = (updates * 89 + 32 * k + 7 * k * k) % 256;
        reg_wr(ADDR_MASTER_BIN, read_bins[k]);
        for (int t = 0; t < 4; t++) begin
          reg_rd(ADDR_MASTER_XX + 12'(t), value);
          master[k][32 * t +: 32] = value;
        end
      end
      reg_rd(ADDR_UPDATES, value);
      same = value[15:0] == 16'(updates);
      updates = int'(value[15:0]);
      tries++;
    end while (!same && tries < 3);
    known = model_sets - 1;
    if (updates >= MAX_TAP_SETS) begin
      fail($sformatf("UPDATES reads %0d, more updates than the bench keeps tap sets for", updates));
      return;
    end else if (!same || updates - known > 2) begin
      fail($sformatf("UPDATES went from %0d to %0d while the bench read the master taps", known, updates));
      return;
    end

    // training blocks after the last one trained, all of whose samples have been taken
    count = 0;
    for (int b = last_block + 16; count < 4 && SEGMENT * (b + 2) <= accepted; b += 16) begin
      blocks[count] = b;
      count++;
    end

    // one new update
    for (int c = 0; c < count && updates == known + 1 && !matched; c++) begin
      for (int set = known; set >= 0 && set >= known - 2 && !matched; set--) begin
        next_master(known, blocks[c], set, blocks[c], slicer, step, 0, read_bins);
        matched = 1;
        for (int k = 0; k < MASTER_BINS; k++) begin
          matched = matched && next_words[read_bins[k]] === master[k];
        end
        if (matched) begin
          next_master(known, blocks[c], set, blocks[c], slicer, step, 1, read_bins);
          for (int k = 0; k < 256; k++) begin
            master_model[updates][k] = next_words[k];
          end
          last_block = blocks[c];
          $display("note: update %0d is block %0d's, its errors from tap set %0d", updates, blocks[c], set);
        end
      end
    end

    // two new updates, the second from a later block
    for (int c = 0; c < count && updates == known + 2 && !matched; c++) begin
      for (int set = known; set >= 0 && set >= known - 2 && !matched; set--) begin
        next_master(known, blocks[c], set, blocks[c], slicer, step, 1, read_bins);
        for (int k = 0; k < 256; k++) begin
          master_model[known + 1][k] = next_words[k];
        end
        for (int d = c + 1; d < count && !matched; d++) begin
          for (int later = known + 1; later >= 0 && later >= known - 1 && !matched; later--) begin
            next_master(known + 1, blocks[d], later, blocks[d], slicer, step, 0, read_bins);
            matched = 1;
            for (int k = 0; k < MASTER_BINS; k++) begin
              matched = matched && next_words[read_bins[k]] === master[k];
            end
            if (matched) begin
              next_master(known + 1, blocks[d], later, blocks[d], slicer, step, 1, read_bins);
              for (int k = 0; k < 256; k++) begin
                master_model[updates][k] = next_words[k];
              end
              last_block = blocks[d];
              $display("note: updates %0d and %0d are blocks %0d's and %0d's, their errors from tap sets %0d and %0d",
                       known + 1, updates, blocks[c], blocks[d], set, later);
            end
          end
        end
      end
    end
    if (matched) begin
      model_sets = updates + 1;
      return;
    end
    same = 0;

    // name the mix, if one update pairs a block's errors with another block's spectrum
    for (int cv = 0; cv < count && updates == known + 1 && !same; cv++) begin
      for (int ce = 0; ce < count && !same; ce++) begin
        for (int set = known; set >= 0 && set >= known - 2 && ce != cv && !same; set--) begin
          next_master(known, blocks[ce], set, blocks[cv], slicer, step, 0, read_bins);
          same = 1;
          for (int k = 0; k < MASTER_BINS; k++) begin
            same = same && next_words[read_bins[k]] === master[k];
          end
          if (same) begin
            fail($sformatf("update %0d pairs block %0d's errors (tap set %0d) with block %0d's spectrum", updates,
                           blocks[ce], set, blocks[cv]));
          end
        end
      end
    end
    if (!same) begin
      next_master(known, last_block + 16, known, last_block + 16, slicer, step, 0, read_bins);
      fail($sformatf("UPDATES %0d is no training block's update: master bin %0d reads %032h, block %0d's update gives %032h",
                     updates, read_bins[0], master[0], last_block + 16, next_words[read_bins[0]]));
    end
  endtask

  // Each output block against the outputs of the known tap sets: it must equal one of them exactly
  task automatic check_trained_outputs();
    int used;
    string text;
    text = "";
    for (int block = 0; block < outputs / SEGMENT; block++) begin
      used = -1;
      for (int set = model_sets - 1; set >= 0 && used < 0; set--) begin
        trained_set = set;
        used = set;
        for (int i = SEGMENT * block; i < SEGMENT * (block + 1); i++) begin
          if (output_value[i] != reference_sample(i, RULE_TRAINED)) begin
            used = -1;
            break;
          end
        end
      end
      if (used < 0) begin
        fail($sformatf("output block %0d equals the output of none of tap sets 0 to %0d", block, model_sets - 1));
      end
      text = {text, used < 0 ? "-" : $sformatf("%0d", used)};
    end
    $display("note: tap set of each output block: %s", text);
  endtask

  // Lanes added to running traffic with training on. Lane 0 alone holds a queue of blocks when lanes 1 to 3 take
  // over as it takes the old half of training block 16, so training block 32 goes to a lane with a short queue
  // and its spectrum can come out before block 16's.
  task automatic run_train_pairing();
    localparam int STEP = 13;
    localparam logic [16:0] SLICER = 17'h0_0800;
    logic [23:0] taps [0:3];
    logic [31:0] value;
    int updates_seen;
    int last_block;
    bit matched;
    longint drained;

    // identity-like taps and a dispersion response of unit magnitude (0.6 + 0.8j) in every bin
    taps[0] = 24'h010_3F8;
    taps[1] = 24'hFF8_00C;
    taps[2] = 24'h006_FF4;
    taps[3] = 24'hFF0_404;
    trained_disp = 32'h3333_2666;
    for (int k = 0; k < 256; k++) begin
      for (int c = 0; c < 8; c++) begin
        master_model[0][k][16 * c +: 16] = {taps[c / 2][12 * (c % 2) +: 12], 4'b0};
      end
    end
    model_sets = 1;
    load_taps(32'(taps[0]), 32'(taps[1]), 32'(taps[2]), 32'(taps[3]), trained_disp, MASK_ALL);
    reg_wr(ADDR_STEP, STEP);
    reg_wr(ADDR_SLICER, 32'(SLICER));
    rule_kind[0] = RULE_TRAINED;
    enable_lanes(4'b0001, 1);
    traffic_to(40 * SEGMENT);
    wait_accepted(16 * SEGMENT + 32);
    reg_wr(ADDR_CONTROL, 32'h0000_001E);
    $display("note: lanes 1 to 3 replace lane 0 after %0d input samples", accepted);

    // poll for updates until the stream has drained and the last update had time to finish. The master taps of
    // an update stay until the next, which needs a training block taken after the lane change.
    updates_seen = 0;
    last_block = -16;
    matched = 1;
    drained = 0;
    while (errors < MAX_ERRORS_SHOWN) begin
      reg_rd(ADDR_UPDATES, value);
      if (matched && value[15:0] > 16'(updates_seen)) begin
        updates_seen = int'(value[15:0]);
        check_updates(updates_seen, SLICER, STEP, last_block, matched);
      end
      if (drained == 0 && accepted >= traffic_target && outputs >= traffic_target - SEGMENT) begin
        drained = core_cycle;
      end
      if (drained != 0 && core_cycle > drained + 6000) begin
        break;
      end
      if (accepted < traffic_target && core_cycle - last_progress > STALL_CYCLES) begin
        break;
      end
    end
    finish_stream(0);

    if (matched && last_block < 16) begin
      fail($sformatf("%0d updates, none from block 16 or later", updates_seen));
    end
    if (matched) begin
      check_trained_outputs();
    end
  endtask

  // Lanes parked and enabled again in mid-traffic, with loads while parked
  task automatic run_parking();
    logic [31:0] value;
    // 16-QAM whose outer points (3a) sit at the stimulus amplitude of 256 times 16
    qam16_stimulus = 1;
    reg_wr(ADDR_SLICER, 32'h0001_0556);
    load_identity(MASK_ALL);
    enable_lanes(4'hF, 1);
    traffic_to(14 * SEGMENT);

    // park u_part2 and u_part3 in the middle of segment 7
    wait_accepted(7 * SEGMENT + 20);
    reg_wr(ADDR_CONTROL, 32'h0000_0013);
    wait_accepted(14 * SEGMENT);
    wait_outputs(13 * SEGMENT, 12000);

    // taps that swap X and Y and a negative dispersion, written while parked
    load_taps(0, TAP_ONE, TAP_ONE, 0, DISP_MINUS_ONE, MASK_ALL);
    add_rule(13 * SEGMENT, RULE_SWAP_NEGATE);
    traffic_to(28 * SEGMENT);

    // enable them again in the middle of segment 18
    wait_accepted(18 * SEGMENT + 20);
    reg_wr(ADDR_CONTROL, 32'h0000_001F);
    wait_lanes_ready(4'hF);
    wait_accepted(traffic_target);
    finish_stream(0);
    reg_rd(ADDR_UPDATES, value);
    $display("note: %0d training updates", value[15:0]);
    if (value[15:0] == 0) begin
      fail("no training update while lanes were parked and enabled again");
    end
  endtask

  // BIST with traffic flowing and two lanes parked
  task automatic run_bist();
    logic [31:0] value;
    bit done;
    int first_cycles;
    int cycles;
    int taken;
    int complete;
    load_identity(MASK_ALL);
    enable_lanes(4'b0011, 0);
    reg_wr(ADDR_STEP, 32'd9);
    traffic_to(20 * SEGMENT);
    wait_accepted(6 * SEGMENT + 50);

    // stop offering once the input has closed, so no sample straddles the clear
    bist_acknowledged = 0;
    fork
      begin
        reg_access(1, ADDR_BIST, 32'h1, 0, value, done);
        bist_acknowledged = 1;
      end
      begin
        int quiet;
        quiet = 0;
        while (quiet < 20 && !bist_acknowledged) begin
          @(negedge clk_core);
          quiet = stokes_ready ? 0 : quiet + 1;
        end
        traffic_enable = 0;
        if (quiet < 20) begin
          fail("stokes_ready did not fall for BIST");
        end
      end
    join
    if (!done) begin
      fail("the BIST request was not acknowledged");
      return;
    end

    // blocks complete before the request came out, half-loaded ones are dropped
    taken = accepted;
    complete = taken >= SEGMENT ? (taken / SEGMENT - 1) * SEGMENT : 0;
    if (outputs % SEGMENT != 0 || outputs > complete || outputs + SEGMENT < complete) begin
      fail($sformatf("%0d output samples before BIST for %0d input samples", outputs, taken));
    end
    $display("note: BIST ended after %0d input and %0d output samples", taken, outputs);
    new_epoch();

    // results kept, everything else cleared
    reg_rd(ADDR_STATUS, value);
    if (!value[0] || value[1]) begin
      fail($sformatf("STATUS %08h after BIST: bist_done must be set and bist_busy clear", value));
    end
    reg_expect(ADDR_BIST_FAIL, 0, "BIST_FAIL");
    reg_expect(ADDR_CONTROL, 0, "CONTROL after BIST");
    reg_expect(ADDR_STEP, 16, "STEP after BIST");
    master_expect(0, '0, "master after BIST");
    master_expect(200, '0, "master after BIST");

    // lanes first, so the copy of the zero master taps comes before the loads
    enable_lanes(4'hF, 0);

    // XX and YY loaded one field at a time, with 1.0 standing in the other tap registers
    reg_wr(ADDR_TAP_XX, TAP_ONE);
    reg_wr(ADDR_TAP_XY, TAP_ONE);
    reg_wr(ADDR_TAP_YX, TAP_ONE);
    reg_wr(ADDR_TAP_YY, TAP_ONE);
    reg_wr(ADDR_TAP_DISP, DISP_ONE);
    reg_wr(ADDR_TAP_WRITE, WRITE_EVERY_BIN | 32'h01);
    reg_wr(ADDR_TAP_WRITE, WRITE_EVERY_BIN | 32'h08);
    master_expect(9, {32'h0000_4000, 32'h0, 32'h0, 32'h0000_4000}, "master after masked loads");

    // no dispersion yet, so every partition must give zeros
    rule_kind[0] = RULE_ZERO;
    traffic_to(5 * SEGMENT);
    wait_accepted(traffic_target);
    wait_outputs(4 * SEGMENT, 12000);

    // dispersion loaded alone, taps XY and YX must still be zero
    reg_wr(ADDR_TAP_WRITE, WRITE_EVERY_BIN | 32'(MASK_DISP));
    add_rule(4 * SEGMENT, RULE_IDENTITY);
    traffic_to(9 * SEGMENT);
    wait_accepted(traffic_target);
    finish_stream(0);
    reg_rd(ADDR_STATUS, value);
    if (!value[0]) begin
      fail("bist_done cleared by traffic");
    end

    // two more self-tests with the cluster idle, which find the injected faults of even bits, then all
    bist_idle(memory_fault & 24'h55_5555, first_cycles);
    bist_idle(memory_fault, cycles);
    print_figure("bist_cycles", cycles);
    if (cycles != first_cycles || cycles != BIST_IDLE_CYCLES) begin
      fail($sformatf("self-tests of an idle cluster held the input closed for %0d and %0d cycles, expected %0d",
                     first_cycles, cycles, BIST_IDLE_CYCLES));
    end
  endtask

  // Self-test of an idle cluster, timed by stokes_ready, and its fail bits
  task automatic bist_idle(input logic [23:0] want, output int cycles);
    logic [31:0] value;
    bit done;
    longint start;
    cycles = -1;
    fork
      begin
        reg_access(1, ADDR_BIST, 32'h1, 0, value, done);
      end
      begin
        start = core_cycle;
        while (stokes_ready && core_cycle - start < 10000) begin
          @(negedge clk_core);
        end
        start = core_cycle;
        while (!stokes_ready && core_cycle - start < 10000) begin
          @(negedge clk_core);
        end
        cycles = int'(core_cycle - start);
      end
    join
    if (!done) begin
      fail("the BIST request of an idle cluster was not acknowledged");
    end
    new_epoch();
    reg_rd(ADDR_STATUS, value);
    if (!value[0] || value[1]) begin
      fail($sformatf("STATUS %08h after BIST: bist_done must be set and bist_busy clear", value));
    end
    reg_expect(ADDR_BIST_FAIL, 32'(want), "BIST_FAIL with injected faults");
  endtask

  // Model cases from tests/cases
  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < MAX_SAMPLES; i++) begin
      case_stokes[i] = {1'b1, 40'h0};
      case_expected[i] = {1'b1, 40'h0};
      case_updated[i] = {1'b1, 40'h0};
    end
    for (int i = 0; i < 256; i++) begin
      case_regs[i] = '1;
      case_disp[i] = '0;
      case_taps[i] = '0;
      case_master[i] = '0;
    end
    $readmemh({folder, "regs.hex"}, case_regs);
    $readmemh({folder, "disp.hex"}, case_disp);
    $readmemh({folder, "taps.hex"}, case_taps);
    $readmemh({folder, "stokes.hex"}, case_stokes);
    $readmemh({folder, "expected.hex"}, case_expected);
    case_has_update = name == "train" || name == "train_qam";
    if (case_has_update) begin
      $readmemh({folder, "expected_updated.hex"}, case_updated);
      $readmemh({folder, "master.hex"}, case_master);
    end
    case_samples = 0;
    while (case_samples < MAX_SAMPLES && !case_stokes[case_samples][40]) begin
      case_samples++;
    end
    case_outputs = 0;
    while (case_outputs < MAX_SAMPLES && !case_expected[case_outputs][40]) begin
      case_outputs++;
    end
    if (case_samples < 2 * SEGMENT || case_samples % SEGMENT != 0 || case_outputs != case_samples - SEGMENT) begin
      fail($sformatf("case %s: %0d input and %0d expected samples", name, case_samples, case_outputs));
    end
    if (case_has_update) begin
      for (int i = 0; i < case_outputs; i++) begin
        if (case_updated[i][40]) begin
          fail($sformatf("case %s: expected_updated.hex is short", name));
          break;
        end
      end
    end
    $display("note: case %s, %0d input samples, %0d output samples", name, case_samples, case_outputs);
  endtask

  // With training on one lane, the lowest parked lane joins once the update is in use. Its copy of the master
  // taps must carry the update, so every later block uses the updated taps whichever lane holds it.
  task automatic join_lane(input logic [31:0] control);
    logic [3:0] lanes;
    int joined;
    joined = 0;
    while (control[joined]) begin
      joined++;
    end
    lanes = control[3:0] | (4'b1 << joined);
    reg_wr(ADDR_CONTROL, {control[31:4], lanes});
    wait_lanes_ready(lanes);
    $display("note: lane %0d joined after %0d input samples", joined, accepted);
    if (accepted >= case_samples - 2 * SEGMENT) begin
      fail($sformatf("lane %0d joined after %0d of %0d input samples, too late to receive a block", joined, accepted,
                     case_samples));
    end
  endtask

  task automatic run_model();
    logic [31:0] control;
    logic [31:0] value;
    logic [11:0] address;
    logic [16:0] slicer;
    logic [127:0] word;
    logic [39:0] sample;
    int step;
    bit plain_front;
    bit uniform_taps;
    bit uniform_disp;
    longint start;
    int bin;
    int checked;

    load_case(case_name);
    if (errors > 0) begin
      return;
    end
    traffic_from_case = 1;
    rule_kind[0] = RULE_MODEL;

    // the basic case leaves the front end at its reset values, so the bench's own reference must agree
    if (case_name == "basic") begin
      for (int i = 0; i < case_outputs; i++) begin
        sample = reference_sample(i, RULE_MODEL);
        if (sample != case_expected[i][39:0]) begin
          fail($sformatf("bench reference gives %010h for output %0d of the basic case, model %010h", sample, i,
                         case_expected[i][39:0]));
        end
      end
    end

    // taps and dispersion first, since CONTROL in the register list starts the lane copies
    uniform_taps = 1;
    uniform_disp = 1;
    for (int k = 1; k < 256; k++) begin
      uniform_taps = uniform_taps && case_taps[k] === case_taps[0];
      uniform_disp = uniform_disp && case_disp[k] === case_disp[0];
    end
    if (uniform_taps) begin
      load_taps(case_taps[0][23:0], case_taps[0][47:24], case_taps[0][71:48], case_taps[0][95:72], case_disp[0],
                uniform_disp ? MASK_ALL : MASK_TAPS);
    end else begin
      reg_wr(ADDR_TAP_BIN, 0);
      for (int k = 0; k < 256; k++) begin
        for (int t = 0; t < 4; t++) begin
          if (k == 0 || case_taps[k][24 * t +: 24] !== case_taps[k - 1][24 * t +: 24]) begin
            reg_wr(ADDR_TAP_XX + 12'(t), 32'(case_taps[k][24 * t +: 24]));
          end
        end
        reg_wr(ADDR_TAP_WRITE, WRITE_INCREMENT | 32'(MASK_TAPS));
      end
    end
    if (!uniform_taps || !uniform_disp) begin
      reg_wr(ADDR_TAP_BIN, 0);
      for (int k = 0; k < 256; k++) begin
        reg_wr(ADDR_DISP_LOAD, case_disp[k]);
      end
    end

    // register list, CONTROL last
    control = 32'h0000_000F;
    step = 16;
    slicer = 17'h0_1000;
    plain_front = 1;
    for (int i = 0; i < 256 && case_regs[i] !== '1; i++) begin
      address = case_regs[i][43:32];
      if (address == ADDR_CONTROL) begin
        control = case_regs[i][31:0];
      end else begin
        reg_wr(address, case_regs[i][31:0]);
      end
      if (address == ADDR_STEP) begin
        step = int'(case_regs[i][4:0]);
      end else if (address == ADDR_SLICER) begin
        slicer = case_regs[i][16:0];
      end else if (address >= ADDR_OFFSET && address < ADDR_OFFSET + 4) begin
        front_offset[address - ADDR_OFFSET] = int'($signed(case_regs[i][9:0]));
      end else if (address >= ADDR_COMBINE && address < ADDR_BEAT + 16) begin
        plain_front = plain_front && case_regs[i][11:0] == (address == ADDR_COMBINE + 5 * ((address - ADDR_COMBINE) / 5) &&
                                                             address < ADDR_BEAT ? 12'd1024 : 12'd0);
      end
    end

    // the bench's own training reference must give the model's update of training block 0
    if (case_has_update && plain_front) begin
      for (int k = 0; k < 256; k++) begin
        for (int c = 0; c < 8; c++) begin
          master_model[0][k][16 * c +: 16] = {case_taps[k][12 * c +: 12], 4'b0};
        end
      end
      training_spectra(0, RULE_MODEL, slicer, 1, 1);
      checked = 0;
      for (int k = 0; k < 256; k++) begin
        word = points.updated_master(master_model[0][k], position_of_bin(k), step);
        if (word !== case_master[k]) begin
          checked++;
          if (checked <= 4) begin
            fail($sformatf("bench training reference gives %032h for bin %0d of the %s case, model %032h", word, k,
                           case_name, case_master[k]));
          end
        end
      end
      $display("note: bench training reference against the model's update: %0d of 256 bins differ", checked);
    end else if (case_has_update) begin
      $display("note: the %s case's front end is not plain, so the bench's training reference is not compared", case_name);
    end
    if (lane_override != 0) begin
      control[3:0] = 4'(lane_override);
    end
    $display("note: CONTROL %08h", control);
    enable_lanes(control[3:0], control[4]);

    traffic_to(case_samples);
    if (case_has_update) begin
      start = core_cycle;
      forever begin
        reg_rd(ADDR_UPDATES, value);
        if (value[15:0] != 0 || core_cycle - start > 60000) begin
          break;
        end
      end
      if (value[15:0] != 1) begin
        fail($sformatf("UPDATES is %0d in the train case, expected 1", value[15:0]));
      end
      if ($countones(control[3:0]) == 1) begin
        join_lane(control);
      end

      // master taps after the update, in a spread of bins. With the 16-QAM case's step of 1 the low gradient
      // bits reach the master taps, so a denser spread is read there.
      checked = 0;
      for (int k = 0; k < 256; k += case_name == "train_qam" ? 4 : 17) begin
        master_expect(k, case_master[k], "train case");
        checked++;
      end
      for (int k = 1; k < 256 && checked < 20; k += 2) begin
        if (case_master[k] !== {case_taps[k][95:84], 4'b0, case_taps[k][83:72], 4'b0, case_taps[k][71:60], 4'b0,
                                case_taps[k][59:48], 4'b0, case_taps[k][47:36], 4'b0, case_taps[k][35:24], 4'b0,
                                case_taps[k][23:12], 4'b0, case_taps[k][11:0], 4'b0} && k % 17 != 0) begin
          master_expect(k, case_master[k], "train case");
          checked++;
        end
      end
    end
    wait_accepted(case_samples);
    finish_stream(0);
    if (case_has_update && !case_switched) begin
      $display("note: no output block of the train case used the updated taps");
    end
  endtask

  // Run
  initial begin
    stokes_valid = 0;
    stokes_s0 = '0;
    stokes_s1 = '0;
    stokes_s2 = '0;
    stokes_s3 = '0;
    rst_core_n = 0;
    rst_reg_n = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    scan_in = '0;
    rule_start[0] = 0;
    rule_kind[0] = RULE_IDENTITY;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("lanes=%d", lane_override));
    void'($value$plusargs("memory_fault=%h", memory_fault));
    void'($value$plusargs("period_ns=%f", core_period));
    $display("note: core period %0.3f ns, register period %0.1f ns", core_period, reg_period);

    watchdog_ns = test_time(test_name) + (then_name != "" ? test_time(then_name) : 0.0);

    // one call of each test's task, since the simulator copies a task's code at every call
    for (int run = 0; run < (then_name != "" ? 2 : 1); run++) begin
      traffic_from_case = 0;
      qam16_stimulus = 0;
      front_offset = '{0, 0, 0, 0};
      power_up();
      run_test(run == 0 ? test_name : then_name);
    end

    $display("note: %0d core cycles, %0.0f ns", core_cycle, $realtime);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s%s", errors, test_name, then_name != "" ? {" then ", then_name} : "");
    end
    $finish;
  end

  // Watchdog time of a test
  function automatic real test_time(input string name);
    if (name == "workload") begin
      return 2.0 * WATCHDOG_NS;
    end else if (name == "reset_core_ack") begin
      return 2.0 * WATCHDOG_NS;
    end
    return WATCHDOG_NS;
  endfunction

  task automatic run_test(input string name);
    $display("note: test %s", name);
    // training moves the taps a little, so those runs compare within TOLERANCE
    exact = name != "workload" && name != "parking";
    case (name)
      "workload": run_workload();
      "partial": run_partial();
      "idle": run_idle();
      "registers": run_registers();
      "reset_core": run_reset_core();
      "reset_core_ack": run_reset_core_ack();
      "reset_reg": run_reset_reg();
      "parking": run_parking();
      "train_pairing": run_train_pairing();
      "bist": run_bist();
      "model": run_model();
      default: fail($sformatf("unknown test '%s'", name));
    endcase

    // registers still read back at the end of every test
    if (errors == 0) begin
      reg_expect(ADDR_ID, ID_VALUE, "ID at the end");
      reg_expect(ADDR_CONTROL, expected_control, "CONTROL at the end");
    end
  endtask

endmodule
