// Register port front end on clk_reg
//
// The front takes a four-phase access from the pins and hands it to the core
// as a held word with a request that the core synchronizes. A new request goes
// out only after the core's acknowledge has been seen low, so an acknowledge
// left over from before a reset of this domain cannot complete the next access.
// An acknowledge is taken only while no core reset is seen, so an access that a
// core reset abandons keeps its request up until the core carries it out again.
module svr_regs_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  core_reset_n,

  // pins
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // crossing to the core
  output logic        front_request,
  output logic        hold_write,
  output logic [11:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    WAIT_ACK,
    DONE
  } state_t;

  state_t state;

  // pin registers
  logic        req_pin;
  logic        write_pin;
  logic [11:0] addr_pin;
  logic [31:0] wdata_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_pin <= reg_write;
    addr_pin <= reg_addr;
    wdata_pin <= reg_wdata;
  end

  // acknowledge from the core
  logic ack_sync;
  logic ack_seen_low;

  svr_sync u_ack_sync (
    .clk(clk),
    .d  (core_ack),
    .q  (ack_sync)
  );

  // core reset views, sampled at the same edges as the acknowledge
  // An acknowledge is taken only from a sample in which no view shows a core
  // reset. One view or another shows the reset from the pin falling until an
  // acknowledge raised before the reset has fallen, so a taken acknowledge was
  // sampled before the reset or belongs to the access carried out again.
  logic [2:0] core_reset_sync;
  logic       ack_valid;

  svr_sync #(
    .WIDTH(3)
  ) u_core_reset_sync (
    .clk(clk),
    .d  (core_reset_n),
    .q  (core_reset_sync)
  );

  assign ack_valid = ack_sync & (&core_reset_sync);

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      front_request <= 1'b0;
      reg_ack <= 1'b0;
      ack_seen_low <= 1'b0;
    end else begin
      if (!ack_sync) begin
        ack_seen_low <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (req_pin && ack_seen_low && !ack_sync) begin
            ack_seen_low <= 1'b0;
            state <= LAUNCH;
          end
        end

        // The held word was loaded one cycle before the request rises.
        LAUNCH: begin
          front_request <= 1'b1;
          state <= WAIT_ACK;
        end

        WAIT_ACK: begin
          if (ack_valid) begin
            front_request <= 1'b0;
            reg_ack <= 1'b1;
            state <= DONE;
          end
        end

        DONE: begin
          if (!req_pin) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // held word
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      hold_write <= write_pin;
      hold_addr <= addr_pin;
      hold_wdata <= wdata_pin;
    end
  end

  // read data, stable while the core holds its acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (state == WAIT_ACK && ack_valid) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
