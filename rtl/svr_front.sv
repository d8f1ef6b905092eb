// Field recovery from the four Stokes components, one sample a cycle.
// Each sample loses its carrier offsets, passes the programmable 4x4 combination
// to first field estimates, and then has the weighted first-order beat terms of
// those estimates subtracted. The pipeline stalls as a whole on a registered
// advance flag, so a two-entry output buffer and a four-entry input buffer cover
// the registered handshakes on both sides. Without stalls a sample shows on
// sample_valid twelve cycles after the edge that takes it at the Stokes port.
module svr_front (
  input  logic           clk,
  input  logic           rst_n,
  output logic           clock_request,

  input  logic           stokes_valid,
  output logic           stokes_ready,
  input  logic [9:0]     stokes_s0,
  input  logic [9:0]     stokes_s1,
  input  logic [9:0]     stokes_s2,
  input  logic [9:0]     stokes_s3,

  input  logic [39:0]    offset,
  input  logic [191:0]   combine,
  input  logic [191:0]   beat_weight,
  input  logic           input_hold,

  output logic           sample_valid,
  output logic [63:0]    sample_data,
  input  logic           sample_ready
);

  function automatic logic signed [15:0] saturate16(input logic signed [31:0] value);
    if (value > 32'sd32767) begin
      return 16'sh7fff;
    end else if (value < -32'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Stokes pin registers
  logic              ready_register;
  logic              pin_valid;
  logic              pin_ready_seen;
  logic [39:0]       pin_sample;
  logic              pin_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready_seen <= 1'b0;
    end else begin
      pin_valid <= stokes_valid;
      pin_ready_seen <= ready_register;
    end
  end

  always_ff @(posedge clk) begin
    pin_sample <= {stokes_s3, stokes_s2, stokes_s1, stokes_s0};
  end

  assign pin_taken = pin_valid & pin_ready_seen;

  // Input buffer
  logic [39:0]       input_entry [4];
  logic [1:0]        input_write;
  logic [1:0]        input_read;
  logic [2:0]        input_count;
  logic [2:0]        input_count_next;
  logic              input_pop;
  logic              advance;

  assign input_pop = advance & (input_count != 3'd0);
  assign input_count_next = input_count + {2'd0, pin_taken} - {2'd0, input_pop};

  always_ff @(posedge clk) begin
    if (pin_taken) begin
      input_entry[input_write] <= pin_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_write <= 2'd0;
      input_read <= 2'd0;
      input_count <= 3'd0;
    end else begin
      input_write <= input_write + {1'b0, pin_taken};
      input_read <= input_read + {1'b0, input_pop};
      input_count <= input_count_next;
    end
  end

  // Stokes ready
  // The sample in flight at this edge and the one a raised ready may still
  // admit both need an entry, so ready needs two free entries after this edge.
  // The reset gates the pin as well, because the ready register only clears at
  // the first edge of a reset and the port must not take a sample before that.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= ~input_hold & ((input_count_next + {2'd0, ready_register}) <= 3'd3);
    end
  end

  assign stokes_ready = ready_register & rst_n;

  // Stage 1: carrier offsets
  logic              valid1;
  logic signed [10:0] difference [4];
  logic [39:0]       input_head;

  assign input_head = input_entry[input_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else if (advance) begin
      valid1 <= input_count != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (input_pop) begin
      for (int i = 0; i < 4; i++) begin
        difference[i] <= $signed({input_head[10*i+9], input_head[10*i +: 10]})
                       - $signed({offset[10*i+9], offset[10*i +: 10]});
      end
    end
  end

  // Stage 2: combination products
  logic              valid2;
  logic signed [22:0] mix_product [16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else if (advance) begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & valid1) begin
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 4; i++) begin
          mix_product[4*j+i] <= $signed(combine[12*(4*j+i) +: 12]) * difference[i];
        end
      end
    end
  end

  // Stage 3: combination pair sums
  logic              valid3;
  logic signed [23:0] mix_pair [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else if (advance) begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & valid2) begin
      for (int j = 0; j < 4; j++) begin
        mix_pair[2*j] <= 24'(mix_product[4*j]) + 24'(mix_product[4*j+1]);
        mix_pair[2*j+1] <= 24'(mix_product[4*j+2]) + 24'(mix_product[4*j+3]);
      end
    end
  end

  // Stage 4: first field estimates
  logic              valid4;
  logic signed [15:0] field [4];
  logic signed [24:0] mix_sum [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      mix_sum[j] = 25'(mix_pair[2*j]) + 25'(mix_pair[2*j+1]) + 25'sd32;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
    end else if (advance) begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & valid3) begin
      for (int j = 0; j < 4; j++) begin
        field[j] <= saturate16(32'(mix_sum[j] >>> 6));
      end
    end
  end

  // Stage 5: beat products
  // Order: f0*f0, f1*f1, f2*f2, f3*f3, f0*f2, f1*f3, f1*f2, f0*f3
  logic              valid5;
  logic signed [31:0] beat_product [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
    end else if (advance) begin
      valid5 <= valid4;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & valid4) begin
      beat_product[0] <= field[0] * field[0];
      beat_product[1] <= field[1] * field[1];
      beat_product[2] <= field[2] * field[2];
      beat_product[3] <= field[3] * field[3];
      beat_product[4] <= field[0] * field[2];
      beat_product[5] <= field[1] * field[3];
      beat_product[6] <= field[1] * field[2];
      beat_product[7] <= field[0] * field[3];
    end
  end

  // Stage 6: beat sums
  logic              valid6;
  logic signed [32:0] beat_sum [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid6 <= 1'b0;
    end else if (advance) begin
      valid6 <= valid5;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & valid5) begin
      beat_sum[0] <= 33'(beat_product[0]) + 33'(beat_product[1]);
      beat_sum[1] <= 33'(beat_product[2]) + 33'(beat_product[3]);
      beat_sum[2] <= 33'(beat_product[4]) + 33'(beat_product[5]);
      beat_sum[3] <= 33'(beat_product[6]) - 33'(beat_product[7]);
    end
  end

  // Stage 7: beat terms
  logic              valid7;
  logic signed [15:0] beat [4];
  logic signed [32:0] beat_rounded [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      beat_rounded[k] = (beat_sum[k] + 33'sd16384) >>> 15;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid7 <= 1'b0;
    end else if (advance) begin
      valid7 <= valid6;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & valid6) begin
      for (int k = 0; k < 4; k++) begin
        beat[k] <= saturate16(32'(beat_rounded[k]));
      end
    end
  end

  // Stage 8: weight products
  logic              valid8;
  logic signed [27:0] weight_product [16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid8 <= 1'b0;
    end else if (advance) begin
      valid8 <= valid7;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & valid7) begin
      for (int j = 0; j < 4; j++) begin
        for (int k = 0; k < 4; k++) begin
          weight_product[4*j+k] <= $signed(beat_weight[12*(4*j+k) +: 12]) * beat[k];
        end
      end
    end
  end

  // Stage 9: weight pair sums
  logic              valid9;
  logic signed [28:0] weight_pair [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid9 <= 1'b0;
    end else if (advance) begin
      valid9 <= valid8;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & valid8) begin
      for (int j = 0; j < 4; j++) begin
        weight_pair[2*j] <= 29'(weight_product[4*j]) + 29'(weight_product[4*j+1]);
        weight_pair[2*j+1] <= 29'(weight_product[4*j+2]) + 29'(weight_product[4*j+3]);
      end
    end
  end

  // Stage 10: rounded corrections
  logic              valid10;
  logic signed [19:0] correction [4];
  logic signed [29:0] weight_sum [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      weight_sum[j] = 30'(weight_pair[2*j]) + 30'(weight_pair[2*j+1]) + 30'sd512;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid10 <= 1'b0;
    end else if (advance) begin
      valid10 <= valid9;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & valid9) begin
      for (int j = 0; j < 4; j++) begin
        correction[j] <= 20'(weight_sum[j] >>> 10);
      end
    end
  end

  // Field estimates delayed to stage 10
  logic signed [15:0] field_delay [6][4];
  logic              stage_valid [6];

  assign stage_valid[0] = valid4;
  assign stage_valid[1] = valid5;
  assign stage_valid[2] = valid6;
  assign stage_valid[3] = valid7;
  assign stage_valid[4] = valid8;
  assign stage_valid[5] = valid9;

  always_ff @(posedge clk) begin
    if (advance & stage_valid[0]) begin
      field_delay[0] <= field;
    end
    for (int s = 1; s < 6; s++) begin
      if (advance & stage_valid[s]) begin
        field_delay[s] <= field_delay[s-1];
      end
    end
  end

  // Corrected fields
  logic [63:0]       corrected;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      corrected[16*j +: 16] = saturate16(32'(field_delay[5][j]) - 32'(correction[j]));
    end
  end

  // Output buffer
  logic              output_push;
  logic              output_pop;
  logic [1:0]        output_count;
  logic [1:0]        output_count_next;
  logic [63:0]       output_spare;

  assign output_push = advance & valid10;
  assign output_pop = sample_valid & sample_ready;
  assign output_count_next = output_count + {1'b0, output_push} - {1'b0, output_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_count <= 2'd0;
      sample_valid <= 1'b0;
      advance <= 1'b0;
    end else begin
      output_count <= output_count_next;
      sample_valid <= output_count_next != 2'd0;
      advance <= output_count_next <= 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_count == 2'd2 && output_pop) begin
      sample_data <= output_spare;
    end else if (output_push && (output_count == 2'd0 || (output_count == 2'd1 && output_pop))) begin
      sample_data <= corrected;
    end
    if (output_push && (output_count_next == 2'd2)) begin
      output_spare <= corrected;
    end
  end

  // Unit clock request
  // The raw Stokes valid opens the gate in the cycle a sample arrives, because
  // the pin registers sit behind the gate and a held-open gate would cost idle power.
  logic              pipeline_busy;

  assign pipeline_busy = pin_valid | (input_count != 3'd0) | valid1 | valid2 | valid3 | valid4
                       | valid5 | valid6 | valid7 | valid8 | valid9 | valid10 | (output_count != 2'd0);
  assign clock_request = stokes_valid | pipeline_busy | (ready_register == input_hold);

endmodule
