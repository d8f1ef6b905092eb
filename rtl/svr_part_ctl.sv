// Partition control holds the port registers, the eight block slots and their schedule,
// the bank arbitration, the bin pass and the tap memory.
// Blocks take the slots in ring order and pass load, forward job, bin pass, inverse job
// and unload in turn, each stage with its own ring pointer, so the forward channel runs
// ahead whenever a bin pass waits for a tap transfer.
// The engine owns the banks in access phases 0 and 2. In phases 1 and 3 the bin write,
// loading, the bin read and unloading take them in that priority, one access a bank.
module svr_part_ctl (
  input  logic                  clk,
  input  logic                  port_clk,
  input  logic                  bin_clk,
  input  logic                  rst_n,

  // block in
  input  logic                  din_valid,
  output logic                  din_ready,
  input  logic [127:0]          din_data,
  input  logic                  din_old,
  input  logic                  din_new,
  input  logic                  din_train,
  input  logic                  din_last,

  // results out
  output logic                  dout_valid,
  input  logic                  dout_ready,
  output logic [127:0]          dout_data,
  output logic                  dout_last,

  // training spectrum
  output logic                  spec_valid,
  output logic [63:0]           spec_data,

  // tap bus
  input  logic                  tap_req,
  output logic                  tap_grant,
  input  logic                  tap_valid,
  input  logic [7:0]            tap_bin,
  input  logic [4:0]            tap_mask,
  input  logic [127:0]          tap_data,

  // control
  input  logic                  ctl_enable,
  output logic                  ctl_idle,

  // BIST
  input  logic                  bist_active,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_op,
  input  logic                  bist_pattern,
  output logic [4:0]            bist_fail,

  // partition internals
  output logic                  reset_n,
  output logic                  fft_gate_enable,
  output logic                  bin_gate_enable,
  output logic                  port_gate_enable,
  output logic [1:0]            phase,

  output logic                  fwd_start,
  output logic [2:0]            fwd_slot,
  input  logic                  fwd_done,
  output logic                  inv_start,
  output logic [2:0]            inv_slot,
  input  logic                  inv_done,
  input  logic                  fft_clock_request,
  input  logic [3:0]            fft_bank_ce,
  input  logic [3:0]            fft_bank_we,
  input  logic [3:0][7:0]       fft_bank_addr,
  input  logic [3:0][127:0]     fft_bank_wdata,

  output logic [3:0]            bank_ce,
  output logic [3:0]            bank_we,
  output logic [3:0][7:0]       bank_addr,
  output logic [3:0][127:0]     bank_wdata,
  input  logic [3:0][127:0]     bank_rdata,

  output logic                  tap_ram_ce,
  output logic                  tap_ram_we,
  output logic [7:0]            tap_ram_addr,
  output logic [127:0]          tap_ram_wdata,
  input  logic [127:0]          tap_ram_rdata,

  output logic                  bin_in_valid,
  output logic                  bin_in_train,
  output logic [63:0]           bin_in_point,
  output logic [127:0]          bin_in_tap,
  input  logic                  bin_spec_valid,
  input  logic [63:0]           bin_spec_point,
  input  logic                  bin_out_valid,
  input  logic [63:0]           bin_out_point,
  input  logic                  bin_busy,

  output logic                  mem_bist_active,
  output logic [7:0]            mem_bist_addr,
  output logic                  mem_bist_op,
  output logic                  mem_bist_pattern,
  input  logic [4:0]            mem_bist_fail
);

  function automatic logic [7:0] digrev4(input logic [7:0] index);
    return {index[1:0], index[3:2], index[5:4], index[7:6]};
  endfunction

  // reset register and access phase
  logic       reset_q;
  logic [1:0] phase_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  assign reset_n = reset_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      phase_q <= 2'd0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  assign phase = phase_q;

  // The bank input flops loaded in this cycle serve the next one, which belongs to the
  // engine when it is phase 0 or 2.
  logic engine_next;
  logic decide;

  assign engine_next = phase_q[0];
  assign decide = ~phase_q[0];

  // pin input registers
  logic         din_valid_q;
  logic [127:0] din_data_q;
  logic         din_old_q;
  logic         din_new_q;
  logic         din_train_q;
  logic         din_last_q;
  logic         dout_ready_q;
  logic         tap_req_q;
  logic         tap_valid_q;
  logic [7:0]   tap_bin_q;
  logic [4:0]   tap_mask_q;
  logic [127:0] tap_data_q;
  logic         ctl_enable_q;
  logic         bist_active_q;
  logic [7:0]   bist_addr_q;
  logic         bist_op_q;
  logic         bist_pattern_q;

  always_ff @(posedge clk) begin
    din_valid_q <= din_valid;
    din_data_q <= din_data;
    din_old_q <= din_old;
    din_new_q <= din_new;
    din_train_q <= din_train;
    din_last_q <= din_last;
    dout_ready_q <= dout_ready;
    tap_req_q <= tap_req;
    tap_valid_q <= tap_valid;
    ctl_enable_q <= ctl_enable;
    bist_active_q <= bist_active;
    bist_addr_q <= bist_addr;
    bist_op_q <= bist_op;
    bist_pattern_q <= bist_pattern;
  end

  // Tap beats arrive only while the grant is high, so these sit behind the bin gate.
  always_ff @(posedge bin_clk) begin
    tap_bin_q <= tap_bin;
    tap_mask_q <= tap_mask;
    tap_data_q <= tap_data;
  end

  assign mem_bist_active = bist_active_q;
  assign mem_bist_addr = bist_addr_q;
  assign mem_bist_op = bist_op_q;
  assign mem_bist_pattern = bist_pattern_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      bist_fail <= 5'd0;
    end else begin
      bist_fail <= mem_bist_fail;
    end
  end

  // old-half acceptance, decided on the first word of each old half
  logic old_half_open;
  logic old_half_accept;
  logic accept_old;

  assign accept_old = old_half_open ? old_half_accept : ctl_enable_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      old_half_open <= 1'b0;
      old_half_accept <= 1'b0;
    end else if (din_valid_q & din_old_q) begin
      old_half_open <= ~din_last_q;
      old_half_accept <= accept_old;
    end
  end

  // skid buffer
  logic         skid_push;
  logic [131:0] skid_push_data;
  logic         skid_pop;
  logic [131:0] skid_head;
  logic [4:0]   skid_count;
  logic         head_valid;
  logic         head_old;
  logic         head_new;
  logic         head_train;
  logic         head_last;
  logic [127:0] head_data;

  assign skid_push = din_valid_q;
  assign skid_push_data = {din_last_q, din_train_q & din_old_q & accept_old, din_new_q, din_old_q & accept_old, din_data_q};

  svr_part_fifo #(
    .WIDTH     (132),
    .DEPTH     (16),
    .COUNT_BITS(5)
  ) u_skid (
    .clk      (port_clk),
    .rst_n    (reset_q),
    .push     (skid_push),
    .push_data(skid_push_data),
    .pop      (skid_pop),
    .head_data(skid_head),
    .count    (skid_count)
  );

  assign head_valid = skid_count != 5'd0;
  assign head_last = skid_head[131];
  assign head_train = skid_head[130];
  assign head_new = skid_head[129];
  assign head_old = skid_head[128];
  assign head_data = skid_head[127:0];

  // At most one word can join the count in this cycle, so seven or fewer leaves eight free.
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      din_ready <= 1'b0;
    end else begin
      din_ready <= skid_count <= 5'd7;
    end
  end

  // slot ring
  logic [3:0] alloc_pointer;
  logic [3:0] forward_pointer;
  logic [3:0] bin_pointer;
  logic [3:0] inverse_pointer;
  logic [3:0] unload_pointer;
  logic [3:0] free_pointer;
  logic [3:0] used_slots;
  logic [7:0] slot_complete;
  logic [7:0] slot_forward_done;
  logic [7:0] slot_bin_done;
  logic [7:0] slot_inverse_done;
  logic [7:0] slot_train;

  assign used_slots = alloc_pointer - free_pointer;

  // loader state
  logic       old_active;
  logic [2:0] old_slot;
  logic [5:0] old_count;
  logic       held_valid;
  logic [2:0] held_slot;
  logic [5:0] new_count;

  logic       load_old;
  logic       load_new;
  logic       load_new_block;
  logic [2:0] load_old_slot;
  logic [1:0] load_old_bank;
  logic [4:0] load_old_row;
  logic [1:0] load_new_bank;
  logic [4:0] load_new_row;
  logic [3:0] load_banks;

  assign load_old = head_old;
  assign load_new = head_new & held_valid;
  assign load_new_block = load_old & ~old_active;
  assign load_old_slot = old_active ? old_slot : alloc_pointer[2:0];

  svr_fft_bank_map u_map_load_old (
    .point({1'b0, old_count, 1'b0}),
    .bank (load_old_bank),
    .row  (load_old_row)
  );

  svr_fft_bank_map u_map_load_new (
    .point({1'b1, new_count, 1'b0}),
    .bank (load_new_bank),
    .row  (load_new_row)
  );

  assign load_banks = (load_old ? (4'd1 << load_old_bank) : 4'd0) | (load_new ? (4'd1 << load_new_bank) : 4'd0);

  // bin pass state
  logic       bin_running;
  logic [2:0] bin_slot;
  logic       bin_train;
  logic [7:0] bin_read_count;
  logic [7:0] bin_write_count;
  logic       bin_issuing;
  logic       bin_tap_first;
  logic       bin_tap_second;
  logic [6:0] bin_tap_word;
  logic       bin_tap_busy;
  logic [1:0] bin_read_bank;
  logic [4:0] bin_read_row;
  logic [1:0] bin_write_bank;
  logic [4:0] bin_write_row;
  logic       write_back_valid;
  logic [127:0] write_back_data;

  assign bin_issuing = bin_running & ~bin_read_count[7];
  assign bin_tap_busy = bin_issuing | bin_tap_first | bin_tap_second;

  svr_fft_bank_map u_map_bin_read (
    .point({bin_read_count[6:0], 1'b0}),
    .bank (bin_read_bank),
    .row  (bin_read_row)
  );

  svr_fft_bank_map u_map_bin_write (
    .point({bin_write_count[6:0], 1'b0}),
    .bank (bin_write_bank),
    .row  (bin_write_row)
  );

  // unload state
  logic       unload_running;
  logic [2:0] unload_slot;
  logic [5:0] unload_count;
  logic [2:0] unload_in_flight;
  logic [2:0] out_count;
  logic [1:0] unload_bank;
  logic [4:0] unload_row;

  svr_fft_bank_map u_map_unload (
    .point({1'b1, unload_count, 1'b0}),
    .bank (unload_bank),
    .row  (unload_row)
  );

  // bank arbitration for the next odd phase
  logic       bin_write_go;
  logic [3:0] bin_write_banks;
  logic       load_go;
  logic       bin_read_go;
  logic [3:0] bin_read_banks;
  logic       unload_go;
  logic [3:0] unload_banks;
  logic [3:0] taken_by_write;
  logic [3:0] taken_by_load;
  logic [3:0] taken_by_read;

  assign bin_write_banks = 4'd1 << bin_write_bank;
  assign bin_read_banks = 4'd1 << bin_read_bank;
  assign unload_banks = 4'd1 << unload_bank;

  assign bin_write_go = decide & write_back_valid;
  assign taken_by_write = bin_write_go ? bin_write_banks : 4'd0;

  assign load_go = decide & head_valid & ~(load_new_block & used_slots[3]) & ((load_banks & taken_by_write) == 4'd0);
  assign taken_by_load = taken_by_write | (load_go ? load_banks : 4'd0);

  assign bin_read_go = decide & bin_issuing & ((bin_read_banks & taken_by_load) == 4'd0);
  assign taken_by_read = taken_by_load | (bin_read_go ? bin_read_banks : 4'd0);

  assign unload_go = decide & unload_running & ((out_count + unload_in_flight) < 3'd4) & ((unload_banks & taken_by_read) == 4'd0);

  assign skid_pop = load_go;

  // bank input registers
  always_ff @(posedge port_clk) begin
    if (!reset_q) begin
      bank_ce <= 4'd0;
      bank_we <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (engine_next) begin
          bank_ce[b] <= fft_bank_ce[b];
          bank_we[b] <= fft_bank_we[b];
        end else if (taken_by_write[b]) begin
          bank_ce[b] <= 1'b1;
          bank_we[b] <= 1'b1;
        end else if (load_go & load_banks[b]) begin
          bank_ce[b] <= 1'b1;
          bank_we[b] <= 1'b1;
        end else if (bin_read_go & bin_read_banks[b]) begin
          bank_ce[b] <= 1'b1;
          bank_we[b] <= 1'b0;
        end else if (unload_go & unload_banks[b]) begin
          bank_ce[b] <= 1'b1;
          bank_we[b] <= 1'b0;
        end else begin
          bank_ce[b] <= 1'b0;
          bank_we[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge port_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (engine_next) begin
        bank_addr[b] <= fft_bank_addr[b];
        if (fft_bank_we[b]) begin
          bank_wdata[b] <= fft_bank_wdata[b];
        end
      end else if (taken_by_write[b]) begin
        bank_addr[b] <= {bin_slot, bin_write_row};
        bank_wdata[b] <= write_back_data;
      end else if (load_go & load_old & (load_old_bank == 2'(b))) begin
        bank_addr[b] <= {load_old_slot, load_old_row};
        bank_wdata[b] <= head_data;
      end else if (load_go & load_new & (load_new_bank == 2'(b))) begin
        bank_addr[b] <= {held_slot, load_new_row};
        bank_wdata[b] <= head_data;
      end else if (bin_read_go & bin_read_banks[b]) begin
        bank_addr[b] <= {bin_slot, bin_read_row};
      end else if (unload_go & unload_banks[b]) begin
        bank_addr[b] <= {unload_slot, unload_row};
      end
    end
  end

  // loader
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      old_active <= 1'b0;
      old_slot <= 3'd0;
      old_count <= 6'd0;
      held_valid <= 1'b0;
      held_slot <= 3'd0;
      new_count <= 6'd0;
    end else if (load_go) begin
      if (load_new) begin
        new_count <= new_count + 6'd1;
        if (head_last) begin
          held_valid <= 1'b0;
          new_count <= 6'd0;
        end
      end
      if (load_old) begin
        old_active <= 1'b1;
        old_slot <= load_old_slot;
        old_count <= old_count + 6'd1;
        if (head_last) begin
          old_active <= 1'b0;
          old_count <= 6'd0;
          held_valid <= 1'b1;
          held_slot <= load_old_slot;
          new_count <= 6'd0;
        end
      end
    end
  end

  // job starts
  logic       forward_running;
  logic       inverse_running;
  logic       forward_done_q;
  logic       inverse_done_q;
  logic       forward_finish;
  logic       inverse_finish;
  logic       forward_go;
  logic       inverse_go;
  logic       bin_go;
  logic       bin_finish;
  logic       unload_begin;
  logic       unload_finish;

  assign forward_finish = forward_running & fwd_done & ~forward_done_q & ~fwd_start;
  assign inverse_finish = inverse_running & inv_done & ~inverse_done_q & ~inv_start;

  assign forward_go = ~forward_running & (forward_pointer != alloc_pointer) & slot_complete[forward_pointer[2:0]] & ~bist_active_q;
  assign inverse_go = ~inverse_running & (inverse_pointer != bin_pointer) & slot_bin_done[inverse_pointer[2:0]];
  assign bin_go = ~bin_running & (bin_pointer != forward_pointer) & slot_forward_done[bin_pointer[2:0]] & ~tap_req_q & ~tap_grant;
  assign bin_finish = bin_write_go & (bin_write_count == 8'd127);
  assign unload_begin = ~unload_running & (unload_pointer != inverse_pointer) & slot_inverse_done[unload_pointer[2:0]];
  assign unload_finish = unload_go & (unload_count == 6'd63);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      forward_running <= 1'b0;
      inverse_running <= 1'b0;
      forward_done_q <= 1'b0;
      inverse_done_q <= 1'b0;
      fwd_start <= 1'b0;
      inv_start <= 1'b0;
      fwd_slot <= 3'd0;
      inv_slot <= 3'd0;
    end else begin
      forward_done_q <= fwd_done;
      inverse_done_q <= inv_done;
      fwd_start <= forward_go;
      inv_start <= inverse_go;
      if (forward_go) begin
        forward_running <= 1'b1;
        fwd_slot <= forward_pointer[2:0];
      end else if (forward_finish) begin
        forward_running <= 1'b0;
      end
      if (inverse_go) begin
        inverse_running <= 1'b1;
        inv_slot <= inverse_pointer[2:0];
      end else if (inverse_finish) begin
        inverse_running <= 1'b0;
      end
    end
  end

  // ring pointers and slot flags
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      alloc_pointer <= 4'd0;
      forward_pointer <= 4'd0;
      bin_pointer <= 4'd0;
      inverse_pointer <= 4'd0;
      unload_pointer <= 4'd0;
      free_pointer <= 4'd0;
      slot_complete <= 8'd0;
      slot_forward_done <= 8'd0;
      slot_bin_done <= 8'd0;
      slot_inverse_done <= 8'd0;
      slot_train <= 8'd0;
    end else begin
      if (load_go & load_new_block) begin
        alloc_pointer <= alloc_pointer + 4'd1;
      end
      if (forward_go) begin
        forward_pointer <= forward_pointer + 4'd1;
      end
      if (bin_go) begin
        bin_pointer <= bin_pointer + 4'd1;
      end
      if (inverse_go) begin
        inverse_pointer <= inverse_pointer + 4'd1;
      end
      if (unload_begin) begin
        unload_pointer <= unload_pointer + 4'd1;
      end
      if (unload_finish) begin
        free_pointer <= free_pointer + 4'd1;
      end
      for (int s = 0; s < 8; s++) begin
        if (load_go & load_new_block & (alloc_pointer[2:0] == 3'(s))) begin
          slot_complete[s] <= 1'b0;
          slot_forward_done[s] <= 1'b0;
          slot_bin_done[s] <= 1'b0;
          slot_inverse_done[s] <= 1'b0;
          slot_train[s] <= head_train;
        end
        if (load_go & load_new & head_last & (held_slot == 3'(s))) begin
          slot_complete[s] <= 1'b1;
        end
        if (forward_finish & (fwd_slot == 3'(s))) begin
          slot_forward_done[s] <= 1'b1;
        end
        if (bin_finish & (bin_slot == 3'(s))) begin
          slot_bin_done[s] <= 1'b1;
        end
        if (inverse_finish & (inv_slot == 3'(s))) begin
          slot_inverse_done[s] <= 1'b1;
        end
      end
    end
  end

  // bin pass
  logic       bin_read_access;
  logic       bin_read_data;
  logic [1:0] bin_access_bank;
  logic [1:0] bin_data_bank;
  logic       bin_first_point;
  logic       bin_second_point;
  logic       result_second;
  logic [63:0] result_first_point;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      bin_running <= 1'b0;
      bin_slot <= 3'd0;
      bin_train <= 1'b0;
      bin_read_count <= 8'd0;
      bin_write_count <= 8'd0;
      bin_tap_first <= 1'b0;
      bin_tap_second <= 1'b0;
      bin_tap_word <= 7'd0;
      bin_read_access <= 1'b0;
      bin_read_data <= 1'b0;
      bin_first_point <= 1'b0;
      bin_second_point <= 1'b0;
      bin_access_bank <= 2'd0;
      bin_data_bank <= 2'd0;
    end else begin
      if (bin_go) begin
        bin_running <= 1'b1;
        bin_slot <= bin_pointer[2:0];
        bin_train <= slot_train[bin_pointer[2:0]];
        bin_read_count <= 8'd0;
        bin_write_count <= 8'd0;
      end else if (bin_finish) begin
        bin_running <= 1'b0;
      end
      if (bin_read_go) begin
        bin_read_count <= bin_read_count + 8'd1;
        bin_tap_word <= bin_read_count[6:0];
      end
      if (bin_write_go) begin
        bin_write_count <= bin_write_count + 8'd1;
      end
      bin_tap_first <= bin_read_go;
      bin_tap_second <= bin_tap_first;
      bin_read_access <= bin_read_go;
      bin_access_bank <= bin_read_bank;
      bin_read_data <= bin_read_access;
      bin_data_bank <= bin_access_bank;
      bin_first_point <= bin_read_data;
      bin_second_point <= bin_first_point;
    end
  end

  // bin data capture and feed
  // The tap reads trail the data read by a cycle, so the captured tap word meets the point
  // in the bin unit's input register and serves as the dispersion multiplier's input.
  logic [127:0] bin_word;

  always_ff @(posedge bin_clk) begin
    if (bin_read_data) begin
      bin_word <= bank_rdata[bin_data_bank];
    end
  end

  logic [127:0] tap_word;

  assign bin_in_valid = bin_first_point | bin_second_point;
  assign bin_in_train = bin_train;
  assign bin_in_point = bin_second_point ? bin_word[127:64] : bin_word[63:0];
  assign bin_in_tap = tap_word;

  // write-back pairing
  always_ff @(posedge bin_clk) begin
    if (!reset_q) begin
      result_second <= 1'b0;
      write_back_valid <= 1'b0;
    end else begin
      if (bin_go) begin
        result_second <= 1'b0;
      end else if (bin_out_valid) begin
        result_second <= ~result_second;
      end
      if (bin_out_valid & result_second) begin
        write_back_valid <= 1'b1;
      end else if (bin_write_go) begin
        write_back_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge bin_clk) begin
    if (bin_out_valid & ~result_second) begin
      result_first_point <= bin_out_point;
    end
    if (bin_out_valid & result_second) begin
      write_back_data <= {bin_out_point, result_first_point};
    end
  end

  // spectrum out
  always_ff @(posedge bin_clk) begin
    if (!reset_q) begin
      spec_valid <= 1'b0;
    end else begin
      spec_valid <= bin_spec_valid;
    end
  end

  always_ff @(posedge bin_clk) begin
    spec_data <= bin_spec_point;
  end

  // tap grant
  logic       beat_pending;
  logic [7:0] beat_bin;
  logic [4:0] beat_mask;
  logic [127:0] beat_data;
  logic       rmw_read_go;
  logic       rmw_access;
  logic       rmw_merge;
  logic       rmw_write;
  logic [7:0] rmw_bin;
  logic [4:0] rmw_mask;
  logic [127:0] rmw_data;
  logic [7:0] rmw_write_bin;
  logic       rmw_busy;
  logic       last_write_valid;
  logic [7:0] last_write_bin;

  assign rmw_busy = tap_valid_q | beat_pending | rmw_access | rmw_merge | rmw_write;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      tap_grant <= 1'b0;
    end else if (~tap_grant & tap_req_q & ~bin_tap_busy) begin
      tap_grant <= 1'b1;
    end else if (tap_grant & ~tap_req_q & ~rmw_busy) begin
      tap_grant <= 1'b0;
    end
  end

  // Tap reads go out only in even cycles, so the write three edges later always falls
  // in an odd cycle and never meets the next read.
  assign rmw_read_go = beat_pending & decide;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      beat_pending <= 1'b0;
      rmw_access <= 1'b0;
      rmw_merge <= 1'b0;
      rmw_write <= 1'b0;
    end else begin
      if (tap_valid_q) begin
        beat_pending <= 1'b1;
      end else if (rmw_read_go) begin
        beat_pending <= 1'b0;
      end
      rmw_access <= rmw_read_go;
      rmw_merge <= rmw_access;
      rmw_write <= rmw_merge;
    end
  end

  always_ff @(posedge bin_clk) begin
    if (tap_valid_q) begin
      beat_bin <= tap_bin_q;
      beat_mask <= tap_mask_q;
      beat_data <= tap_data_q;
    end
    if (rmw_read_go) begin
      rmw_bin <= beat_bin;
      rmw_mask <= beat_mask;
      rmw_data <= beat_data;
    end
    if (rmw_merge) begin
      rmw_write_bin <= rmw_bin;
    end
  end

  // tap word merge
  logic [127:0] merge_base;
  logic [127:0] merged_word;

  // A beat for the bin written just before reads the memory ahead of that write.
  assign merge_base = (last_write_valid & (last_write_bin == rmw_bin)) ? tap_ram_wdata : tap_ram_rdata;

  assign merged_word[23:0] = rmw_mask[0] ? rmw_data[23:0] : merge_base[23:0];
  assign merged_word[47:24] = rmw_mask[1] ? rmw_data[47:24] : merge_base[47:24];
  assign merged_word[71:48] = rmw_mask[2] ? rmw_data[71:48] : merge_base[71:48];
  assign merged_word[95:72] = rmw_mask[3] ? rmw_data[95:72] : merge_base[95:72];
  assign merged_word[127:96] = rmw_mask[4] ? rmw_data[127:96] : merge_base[127:96];

  // tap memory input registers
  logic tap_read_data;

  always_ff @(posedge bin_clk) begin
    if (!reset_q) begin
      tap_ram_ce <= 1'b0;
      tap_ram_we <= 1'b0;
      tap_read_data <= 1'b0;
      last_write_valid <= 1'b0;
    end else begin
      tap_read_data <= tap_ram_ce & ~tap_ram_we;
      tap_ram_ce <= bin_tap_first | bin_tap_second | rmw_read_go | rmw_write;
      tap_ram_we <= rmw_write;
      if (rmw_write) begin
        last_write_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge bin_clk) begin
    if (bin_tap_first) begin
      tap_ram_addr <= digrev4({bin_tap_word, 1'b0});
    end else if (bin_tap_second) begin
      tap_ram_addr <= digrev4({bin_tap_word, 1'b1});
    end else if (rmw_read_go) begin
      tap_ram_addr <= beat_bin;
    end else if (rmw_write) begin
      tap_ram_addr <= rmw_write_bin;
    end
    if (rmw_write) begin
      tap_ram_wdata <= tap_word;
      last_write_bin <= rmw_write_bin;
    end
    if (tap_read_data) begin
      tap_word <= rmw_merge ? merged_word : tap_ram_rdata;
    end
  end

  // unloading
  logic       unload_access;
  logic       unload_data;
  logic       unload_access_last;
  logic       unload_data_last;
  logic [1:0] unload_access_bank;
  logic [1:0] unload_data_bank;
  logic       unload_word_valid;
  logic       unload_word_last;
  logic [127:0] unload_word;
  logic       out_pop;
  logic [128:0] out_head;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      unload_running <= 1'b0;
      unload_slot <= 3'd0;
      unload_count <= 6'd0;
      unload_in_flight <= 3'd0;
      unload_access <= 1'b0;
      unload_data <= 1'b0;
      unload_access_last <= 1'b0;
      unload_data_last <= 1'b0;
      unload_access_bank <= 2'd0;
      unload_data_bank <= 2'd0;
    end else begin
      if (unload_begin) begin
        unload_running <= 1'b1;
        unload_slot <= unload_pointer[2:0];
        unload_count <= 6'd0;
      end else if (unload_finish) begin
        unload_running <= 1'b0;
      end
      if (unload_go) begin
        unload_count <= unload_count + 6'd1;
      end
      unload_in_flight <= unload_in_flight + 3'(unload_go) - 3'(unload_word_valid);
      unload_access <= unload_go;
      unload_access_last <= unload_finish;
      unload_access_bank <= unload_bank;
      unload_data <= unload_access;
      unload_data_last <= unload_access_last;
      unload_data_bank <= unload_access_bank;
    end
  end

  always_ff @(posedge port_clk) begin
    if (!reset_q) begin
      unload_word_valid <= 1'b0;
    end else begin
      unload_word_valid <= unload_data;
    end
  end

  always_ff @(posedge port_clk) begin
    if (unload_data) begin
      unload_word <= bank_rdata[unload_data_bank];
      unload_word_last <= unload_data_last;
    end
  end

  svr_part_fifo #(
    .WIDTH     (129),
    .DEPTH     (4),
    .COUNT_BITS(3)
  ) u_out_fifo (
    .clk      (port_clk),
    .rst_n    (reset_q),
    .push     (unload_word_valid),
    .push_data({unload_word_last, unload_word}),
    .pop      (out_pop),
    .head_data(out_head),
    .count    (out_count)
  );

  // result port
  assign out_pop = dout_ready_q & (out_count != 3'd0);

  always_ff @(posedge port_clk) begin
    if (!reset_q) begin
      dout_valid <= 1'b0;
    end else begin
      dout_valid <= out_pop;
    end
  end

  always_ff @(posedge port_clk) begin
    if (out_pop) begin
      dout_data <= out_head[127:0];
      dout_last <= out_head[128];
    end
  end

  // idle report
  logic [3:0] partial_blocks;
  logic       quiet;

  assign partial_blocks = 4'(old_active) + 4'(held_valid);
  assign quiet = (used_slots == partial_blocks)
               & (skid_count == 5'd0)
               & ~din_valid_q
               & ~tap_req_q
               & ~tap_grant
               & ~rmw_busy
               & ~unload_running
               & (unload_in_flight == 3'd0)
               & ~unload_word_valid
               & (out_count == 3'd0)
               & ~dout_valid
               & ~spec_valid;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      ctl_idle <= 1'b0;
    end else begin
      ctl_idle <= quiet;
    end
  end

  // clock-gate enables
  assign fft_gate_enable = ~reset_q | bist_active_q | fft_clock_request | fwd_start | inv_start;

  assign bin_gate_enable = ~reset_q
                         | bist_active_q
                         | bin_go
                         | bin_running
                         | bin_tap_first
                         | bin_tap_second
                         | bin_read_access
                         | bin_read_data
                         | bin_first_point
                         | bin_second_point
                         | bin_busy
                         | write_back_valid
                         | spec_valid
                         | tap_req_q
                         | tap_grant
                         | rmw_busy
                         | tap_ram_ce
                         | tap_read_data;

  assign port_gate_enable = ~reset_q
                          | bist_active_q
                          | din_valid_q
                          | (skid_count != 5'd0)
                          | fft_clock_request
                          | bin_running
                          | unload_running
                          | unload_access
                          | unload_data
                          | unload_word_valid
                          | (out_count != 3'd0)
                          | dout_valid
                          | (|bank_ce);

endmodule
