// Register file and access sequencer on clk_core
//
// The core takes a request from the front only when its synchronized request
// is high and has been seen low since the last acceptance, copies the held word,
// and performs the access. Slow accesses (tap loads, master reads, BIST) wait
// for the unit that does the work. The acknowledge is raised only if the
// request stayed high throughout, and is held until the request falls. A core
// reset abandons the access, and the core takes the still raised request again
// once the reset ends. Only the request synchronizer runs on the free clock, and
// the rest stops while no access is in progress.
module svr_regs_core (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         rst_n,
  input  logic         rst_n_hard,
  output logic         clock_request,

  // crossing from the front
  input  logic         front_request,
  input  logic         hold_write,
  input  logic [11:0]  hold_addr,
  input  logic [31:0]  hold_wdata,
  output logic         core_ack,
  output logic [31:0]  core_rdata,

  // configuration
  output logic [3:0]   lane_enable,
  output logic         train_enable,
  output logic [4:0]   step_shift,
  output logic [15:0]  slicer_spacing,
  output logic         slicer_qam16,
  output logic [39:0]  offset,
  output logic [191:0] combine,
  output logic [191:0] beat_weight,

  // tap loads
  output logic         load_valid,
  output logic [7:0]   load_bin,
  output logic [4:0]   load_mask,
  output logic         load_all,
  output logic [127:0] load_data,
  input  logic         load_done,

  // master reads
  output logic         master_read_valid,
  output logic [7:0]   master_read_bin,
  input  logic         master_read_done,
  input  logic [127:0] master_read_data,

  // BIST
  output logic         bist_request,
  input  logic         bist_done_pulse,
  input  logic [23:0]  bist_fail,
  input  logic         bist_busy,

  // status
  input  logic         update_busy,
  input  logic         copy_busy,
  input  logic [3:0]   lane_ready,
  input  logic [15:0]  update_count,
  input  logic [15:0]  train_latency
);

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STEP = 12'h002;
  localparam logic [11:0] ADDR_SLICER = 12'h003;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_BIST = 12'h005;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h006;
  localparam logic [11:0] ADDR_UPDATES = 12'h007;
  localparam logic [11:0] ADDR_TRAIN_LATENCY = 12'h008;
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
  localparam logic [11:0] ADDR_MASTER_YY = 12'h04C;

  localparam logic [31:0] ID_VALUE = 32'h5356_0001;
  localparam logic [4:0] MASK_DISP = 5'b10000;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    LOAD_WAIT,
    MASTER_WAIT,
    BIST_WAIT,
    ACK
  } state_t;

  state_t state;

  // request from the front
  logic request_sync;
  logic request_seen_low;
  logic accept;

  svr_sync u_request_sync (
    .clk(clk_free),
    .d  (front_request),
    .q  (request_sync)
  );

  assign accept = (state == IDLE) & request_sync & request_seen_low;

  // Every way into IDLE sets request_seen_low, so the flag needs no clock
  // while the unit waits there.
  assign clock_request = request_sync | (state != IDLE);

  // access copy
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    if (accept) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // address decode
  logic decode_write;
  logic decode_read;
  logic is_offset;
  logic is_combine;
  logic is_beat;
  logic is_master;
  logic is_slow_write;

  assign decode_write = (state == DECODE) & access_write;
  assign decode_read = (state == DECODE) & ~access_write;
  assign is_offset = (access_addr[11:2] == 10'h004);
  assign is_combine = (access_addr[11:4] == 8'h02);
  assign is_beat = (access_addr[11:4] == 8'h03);
  assign is_master = (access_addr >= ADDR_MASTER_XX) & (access_addr <= ADDR_MASTER_YY);
  assign is_slow_write = (access_addr == ADDR_TAP_WRITE) | (access_addr == ADDR_DISP_LOAD) | ((access_addr == ADDR_BIST) & access_wdata[0]);

  // configuration registers
  logic [7:0]  tap_bin;
  logic [23:0] tap_xx;
  logic [23:0] tap_xy;
  logic [23:0] tap_yx;
  logic [23:0] tap_yy;
  logic [31:0] tap_disp;
  logic [7:0]  master_bin;
  logic        bin_increment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= 4'd0;
      train_enable <= 1'b0;
      step_shift <= 5'd16;
      slicer_spacing <= 16'h1000;
      slicer_qam16 <= 1'b0;
      tap_bin <= 8'd0;
      tap_xx <= 24'd0;
      tap_xy <= 24'd0;
      tap_yx <= 24'd0;
      tap_yy <= 24'd0;
      tap_disp <= 32'd0;
      master_bin <= 8'd0;
    end else begin
      if (decode_write) begin
        case (access_addr)
          ADDR_CONTROL: begin
            lane_enable <= access_wdata[3:0];
            train_enable <= access_wdata[4];
          end
          ADDR_STEP: begin
            step_shift <= access_wdata[4:0];
          end
          ADDR_SLICER: begin
            slicer_spacing <= access_wdata[15:0];
            slicer_qam16 <= access_wdata[16];
          end
          ADDR_TAP_BIN: begin
            tap_bin <= access_wdata[7:0];
          end
          ADDR_TAP_XX: begin
            tap_xx <= access_wdata[23:0];
          end
          ADDR_TAP_XY: begin
            tap_xy <= access_wdata[23:0];
          end
          ADDR_TAP_YX: begin
            tap_yx <= access_wdata[23:0];
          end
          ADDR_TAP_YY: begin
            tap_yy <= access_wdata[23:0];
          end
          ADDR_TAP_DISP: begin
            tap_disp <= access_wdata;
          end
          ADDR_MASTER_BIN: begin
            master_bin <= access_wdata[7:0];
          end
          default: begin
          end
        endcase
      end

      if (state == LOAD_WAIT && load_done && bin_increment) begin
        tap_bin <= tap_bin + 8'd1;
      end
    end
  end

  // Offsets and beat weights, one field per address. Each field gets its own
  // compare, because Yosys mapped the variable part-select write wrongly.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (!rst_n) begin
        offset[index * 10 +: 10] <= 10'd0;
      end else if (decode_write && is_offset && access_addr[1:0] == index[1:0]) begin
        offset[index * 10 +: 10] <= access_wdata[9:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      if (!rst_n) begin
        beat_weight[index * 12 +: 12] <= 12'd0;
      end else if (decode_write && is_beat && access_addr[3:0] == index[3:0]) begin
        beat_weight[index * 12 +: 12] <= access_wdata[11:0];
      end
    end
  end

  // Combination weights reset to the identity (1.0 = 1024 on the diagonal).
  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      if (!rst_n) begin
        combine[index * 12 +: 12] <= (index % 5 == 0) ? 12'd1024 : 12'd0;
      end else if (decode_write && is_combine && access_addr[3:0] == index[3:0]) begin
        combine[index * 12 +: 12] <= access_wdata[11:0];
      end
    end
  end

  // BIST results survive the end-of-BIST clear
  logic        bist_done;
  logic [23:0] bist_fail_bits;

  always_ff @(posedge clk) begin
    if (!rst_n_hard) begin
      bist_done <= 1'b0;
      bist_fail_bits <= 24'd0;
    end else if (bist_request) begin
      bist_done <= 1'b0;
      bist_fail_bits <= 24'd0;
    end else if (bist_done_pulse) begin
      bist_done <= 1'b1;
      bist_fail_bits <= bist_fail;
    end
  end

  // read values
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (access_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {27'd0, train_enable, lane_enable};
      ADDR_STEP: read_value = {27'd0, step_shift};
      ADDR_SLICER: read_value = {15'd0, slicer_qam16, slicer_spacing};
      ADDR_STATUS: read_value = {24'd0, lane_ready, copy_busy, update_busy, bist_busy, bist_done};
      ADDR_BIST_FAIL: read_value = {8'd0, bist_fail_bits};
      ADDR_UPDATES: read_value = {16'd0, update_count};
      ADDR_TRAIN_LATENCY: read_value = {16'd0, train_latency};
      ADDR_TAP_BIN: read_value = {24'd0, tap_bin};
      ADDR_TAP_XX: read_value = {8'd0, tap_xx};
      ADDR_TAP_XY: read_value = {8'd0, tap_xy};
      ADDR_TAP_YX: read_value = {8'd0, tap_yx};
      ADDR_TAP_YY: read_value = {8'd0, tap_yy};
      ADDR_TAP_DISP: read_value = tap_disp;
      ADDR_MASTER_BIN: read_value = {24'd0, master_bin};
      default: begin
        for (int index = 0; index < 16; index++) begin
          if (is_offset && index < 4 && access_addr[1:0] == index[1:0]) begin
            read_value = {22'd0, offset[(index % 4) * 10 +: 10]};
          end
          if (is_combine && access_addr[3:0] == index[3:0]) begin
            read_value = {20'd0, combine[index * 12 +: 12]};
          end
          if (is_beat && access_addr[3:0] == index[3:0]) begin
            read_value = {20'd0, beat_weight[index * 12 +: 12]};
          end
        end
      end
    endcase
  end

  // load word: taps from their registers, D from TAP_DISP or the DISP_LOAD data
  logic [31:0] load_disp;

  assign load_data = {load_disp, tap_yy, tap_yx, tap_xy, tap_xx};

  // access sequencer
  logic       finish;
  logic [1:0] master_field;

  assign master_field = access_addr[1:0] - 2'd1;

  always_comb begin
    finish = 1'b0;
    case (state)
      DECODE: finish = ~(access_write ? is_slow_write : is_master);
      LOAD_WAIT: finish = load_done;
      MASTER_WAIT: finish = master_read_done;
      BIST_WAIT: finish = bist_done_pulse;
      default: finish = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n_hard) begin
      state <= IDLE;
      request_seen_low <= 1'b1;
      load_valid <= 1'b0;
      load_bin <= 8'd0;
      load_mask <= 5'd0;
      load_all <= 1'b0;
      load_disp <= 32'd0;
      bin_increment <= 1'b0;
      master_read_valid <= 1'b0;
      master_read_bin <= 8'd0;
      bist_request <= 1'b0;
    end else begin
      load_valid <= 1'b0;
      master_read_valid <= 1'b0;
      bist_request <= 1'b0;

      if (!request_sync) begin
        request_seen_low <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (accept) begin
            request_seen_low <= 1'b0;
            state <= DECODE;
          end
        end

        DECODE: begin
          if (decode_write && access_addr == ADDR_TAP_WRITE) begin
            load_valid <= 1'b1;
            load_bin <= tap_bin;
            load_mask <= access_wdata[4:0];
            load_all <= access_wdata[8];
            load_disp <= tap_disp;
            bin_increment <= access_wdata[9];
            state <= LOAD_WAIT;
          end

          if (decode_write && access_addr == ADDR_DISP_LOAD) begin
            load_valid <= 1'b1;
            load_bin <= tap_bin;
            load_mask <= MASK_DISP;
            load_all <= 1'b0;
            load_disp <= access_wdata;
            bin_increment <= 1'b1;
            state <= LOAD_WAIT;
          end

          if (decode_write && access_addr == ADDR_BIST && access_wdata[0]) begin
            bist_request <= 1'b1;
            state <= BIST_WAIT;
          end

          if (decode_read && is_master) begin
            master_read_valid <= 1'b1;
            master_read_bin <= master_bin;
            state <= MASTER_WAIT;
          end
        end

        ACK: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end

        default: begin
        end
      endcase

      // An access whose request fell meanwhile is performed but not acknowledged.
      if (finish) begin
        if (request_seen_low || !request_sync) begin
          state <= IDLE;
        end else begin
          state <= ACK;
        end
      end
    end
  end

  // acknowledge and read data
  // A core reset must not cut the acknowledge to a pulse that the front's
  // synchronizer can miss, so the acknowledge falls only once the reset has
  // lasted ACK_HOLD cycles. It is then up for at least seven cycles (6.2 ns), more
  // than a clk_reg period, and low long before the stretched reset ends. The
  // front can load the read data on an acknowledge raised just before the
  // reset, so the data has no reset.
  localparam int ACK_HOLD = 6;

  logic [ACK_HOLD-1:0] reset_history;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[ACK_HOLD-2:0], rst_n_hard};
  end

  always_ff @(posedge clk) begin
    if (rst_n_hard && finish && !request_seen_low && request_sync) begin
      core_ack <= 1'b1;
    end else if (rst_n_hard ? (state == ACK && !request_sync) : (reset_history == '0)) begin
      core_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_read) begin
      core_rdata <= read_value;
    end else if (state == MASTER_WAIT && master_read_done) begin
      core_rdata <= master_read_data[master_field * 32 +: 32];
    end
  end

endmodule
