// March C- memory BIST of all 24 macros in lockstep
//
// A request first holds the input and waits until the dealer, the merge, the
// training unit and all four partitions have stayed idle for a while, then
// opens every clock gate and runs {up(w0); up(r0,w1); up(r1,w0); down(r0,w1);
// down(r1,w0); down(r0)}, one access a cycle. The collars' fail bits are then
// collected, the core clear runs, and the result is reported. This unit runs on
// the core reset without the clear, so it survives the clear it requests.
module svr_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        bist_request,
  input  logic        dealer_idle,
  input  logic        merge_idle,
  input  logic        train_idle,
  input  logic [3:0]  ctl_idle,

  output logic        input_hold,
  output logic        bist_window,

  // top macros
  output logic        bist_active,
  output logic [7:0]  bist_addr,
  output logic        bist_op,
  output logic        bist_pattern,
  input  logic [3:0]  bist_fail_top,

  // partition pins
  output logic [3:0]  bist_active_part,
  output logic [31:0] bist_addr_part,
  output logic [3:0]  bist_op_part,
  output logic [3:0]  bist_pattern_part,
  input  logic [19:0] bist_fail_part,

  output logic        bist_done_pulse,
  output logic [23:0] bist_fail,
  output logic        bist_busy,
  output logic        clear_request,
  output logic        clock_request
);

  localparam int SETTLE = 32;
  localparam int OPEN_WAIT = 4;
  localparam int TAIL_WAIT = 12;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    OPEN,
    RUN,
    TAIL,
    CLEAR,
    FINISH
  } state_t;

  state_t state;

  logic       all_idle;
  logic [5:0] wait_count;
  logic       clear_seen;

  // march position
  logic [2:0] element;
  logic [7:0] count;
  logic       phase;
  logic       two_ops;
  logic       down;
  logic       last_op;
  logic       next_op;
  logic       next_pattern;
  logic [7:0] next_addr;

  assign all_idle = dealer_idle & merge_idle & train_idle & (&ctl_idle);

  // Elements 1 to 4 read then write each address; 0 only writes, 5 only reads.
  assign two_ops = (element != 3'd0) & (element != LAST_ELEMENT);
  assign down = (element >= 3'd3);
  assign next_addr = down ? ~count : count;
  assign next_op = (element == 3'd0) | (two_ops & phase);
  assign next_pattern = two_ops & (phase ^ ~element[0]);
  assign last_op = (element == LAST_ELEMENT) & (count == 8'hFF);

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= 6'd0;
      clear_seen <= 1'b0;
      input_hold <= 1'b0;
      bist_window <= 1'b0;
      bist_busy <= 1'b0;
      clear_request <= 1'b0;
      bist_done_pulse <= 1'b0;
      element <= 3'd0;
      count <= 8'd0;
      phase <= 1'b0;
    end else begin
      clear_request <= 1'b0;
      bist_done_pulse <= 1'b0;

      case (state)
        IDLE: begin
          if (bist_request) begin
            input_hold <= 1'b1;
            bist_busy <= 1'b1;
            wait_count <= 6'd0;
            state <= DRAIN;
          end
        end

        // The idle flags of different units come through pipelines of
        // different length, so they must all hold together for a while.
        DRAIN: begin
          if (!all_idle) begin
            wait_count <= 6'd0;
          end else if (wait_count == 6'(SETTLE - 1)) begin
            wait_count <= 6'd0;
            bist_window <= 1'b1;
            state <= OPEN;
          end else begin
            wait_count <= wait_count + 6'd1;
          end
        end

        OPEN: begin
          if (wait_count == 6'(OPEN_WAIT - 1)) begin
            wait_count <= 6'd0;
            element <= 3'd0;
            count <= 8'd0;
            phase <= 1'b0;
            state <= RUN;
          end else begin
            wait_count <= wait_count + 6'd1;
          end
        end

        RUN: begin
          if (two_ops && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            count <= count + 8'd1;
            if (count == 8'hFF) begin
              element <= element + 3'd1;
            end
            if (last_op) begin
              state <= TAIL;
            end
          end
        end

        TAIL: begin
          if (wait_count == 6'(TAIL_WAIT - 1)) begin
            wait_count <= 6'd0;
            bist_window <= 1'b0;
            clear_seen <= 1'b0;
            clear_request <= 1'b1;
            state <= CLEAR;
          end else begin
            wait_count <= wait_count + 6'd1;
          end
        end

        CLEAR: begin
          if (!core_rst_n) begin
            clear_seen <= 1'b1;
          end
          if (clear_seen && core_rst_n) begin
            input_hold <= 1'b0;
            bist_busy <= 1'b0;
            bist_done_pulse <= 1'b1;
            state <= FINISH;
          end
        end

        FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // top macro controls
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_addr <= 8'd0;
      bist_op <= 1'b0;
      bist_pattern <= 1'b0;
    end else begin
      bist_active <= (state == RUN);
      bist_addr <= next_addr;
      bist_op <= next_op;
      bist_pattern <= next_pattern;
    end
  end

  // Every partition gets its own copy next to its pins, and keep stops
  // synthesis from merging the five copies back into one.
  for (genvar p = 0; p < 4; p++) begin : gen_part
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bist_active_part[p] <= 1'b0;
        bist_addr_part[p * 8 +: 8] <= 8'd0;
        bist_op_part[p] <= 1'b0;
        bist_pattern_part[p] <= 1'b0;
      end else begin
        bist_active_part[p] <= (state == RUN);
        bist_addr_part[p * 8 +: 8] <= next_addr;
        bist_op_part[p] <= next_op;
        bist_pattern_part[p] <= next_pattern;
      end
    end
  end

  // fail collection
  logic [19:0] fail_part_pins;
  logic [3:0]  fail_top_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_part_pins <= 20'd0;
      fail_top_q <= 4'd0;
    end else begin
      fail_part_pins <= bist_fail_part;
      fail_top_q <= bist_fail_top;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 24'd0;
    end else if (state == IDLE && bist_request) begin
      bist_fail <= 24'd0;
    end else if (state == TAIL && wait_count == 6'(TAIL_WAIT - 1)) begin
      bist_fail <= {fail_top_q, fail_part_pins};
    end
  end

  assign clock_request = bist_request | (state != IDLE);

endmodule
