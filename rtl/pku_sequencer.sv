// Sequencer

module pku_sequencer
  import pku_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_open,

  input  logic [2:0]  issue_valid,
  input  logic        issue_transpose,
  input  logic [2:0]  issue_format,
  input  logic [8:0]  issue_start,
  output logic        pack_done,
  output logic [1:0]  unpack_done,

  input  logic        pack_row_valid,
  output logic        pack_ready_if_idle,
  output logic        pack_ready_if_taken,

  input  logic [1:0]  operand_transfer,
  output logic [1:0]  arrive_valid,
  output logic [1:0]  arrive_last,

  input  logic        noc_want,
  input  logic        noc_write,
  input  logic        noc_bank,
  input  logic [7:0]  noc_row,
  output logic        noc_grant,

  output logic        rotate_valid,
  output logic [2:0]  rotate_amount,

  output logic [5:0]  cmd_bank_op,
  output logic [15:0] cmd_bank_row,
  output logic [15:0] cmd_scale_mask,
  output logic [8:0]  cmd_transpose_start,
  output logic [2:0]  cmd_transpose_step,
  output logic [1:0]  cmd_transpose_mode,
  output logic        cmd_transpose_half,
  output logic [1:0]  cmd_load_valid,
  output logic [1:0]  cmd_load_stage,
  output logic [1:0]  cmd_load_bank,
  output logic [1:0]  cmd_load_scale,
  output logic [3:0]  cmd_load_buffer,
  output logic [1:0]  cmd_load_scale_half,
  output logic        cmd_transpose_load_valid,
  output logic        cmd_transpose_load_scale,
  output logic        cmd_transpose_load_high,
  output logic        cmd_transpose_load_bank,
  output logic [1:0]  cmd_emit_valid,
  output logic [3:0]  cmd_emit_buffer,
  output logic [5:0]  cmd_emit_index,
  output logic [5:0]  cmd_emit_format,
  output logic        cmd_beat_valid,
  output logic        cmd_beat_pair,
  output logic [2:0]  cmd_beat_format,
  output logic        cmd_receive_capture,
  output logic        cmd_stage_write_valid,
  output logic        cmd_stage_write_phase,
  output logic        cmd_stage_write_swap,
  output logic        cmd_stage_write_operand,
  output logic        cmd_stage_write_slot,
  output logic [2:0]  cmd_stage_write_step,
  output logic        cmd_stage_read_valid,
  output logic [5:0]  cmd_stage_read_address,
  output logic        cmd_pack_valid,
  output logic        cmd_pack_register,
  output logic [1:0]  cmd_pack_position,
  output logic        cmd_pack_first,
  output logic [2:0]  cmd_pack_format,
  output logic [4:0]  cmd_pack_row
);

  // Count the frame cycles
  logic [1:0] frame_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_cycle <= '0;
    end else begin
      frame_cycle <= frame_cycle + 2'd1;
    end
  end

  // Pack
  logic        land_valid;
  logic        land_register;
  logic [1:0]  land_position;
  logic        land_first;
  logic [2:0]  land_format;
  logic [4:0]  land_row;
  logic [1:0]  pack_write;
  logic [1:0]  pack_taken;
  logic [5:0]  pack_op;
  logic [15:0] pack_row;
  logic [15:0] pack_scale_mask;

  pku_pack_control u_pack (
    .clk             (clk),
    .rst_n           (rst_n),
    .issue_valid     (issue_valid[2]),
    .issue_start     (issue_start),
    .issue_format    (issue_format),
    .row_valid       (pack_row_valid),
    .frame_cycle     (frame_cycle),
    .ready_if_idle   (pack_ready_if_idle),
    .ready_if_taken  (pack_ready_if_taken),
    .land_valid      (land_valid),
    .land_register   (land_register),
    .land_position   (land_position),
    .land_first      (land_first),
    .land_format     (land_format),
    .land_row        (land_row),
    .write_valid     (pack_write),
    .write_op        (pack_op),
    .write_row       (pack_row),
    .write_scale_mask(pack_scale_mask),
    .done            (pack_done)
  );

  // Operand streams, A then B
  logic [1:0] job_valid;
  logic [1:0] job_slot;
  logic [1:0] job_entry [2];
  logic [1:0] read_position [2];
  logic [1:0] slot_complete [2];
  logic [1:0] release_valid;
  logic [1:0] release_slot;
  logic [1:0] read_want;
  logic [1:0] read_urgent;
  logic [1:0] read_critical;
  logic [1:0] read_bank;
  logic [7:0] read_row [2];
  logic [1:0] read_grant;
  logic [1:0] load_valid;
  logic [1:0] load_stage;
  logic [1:0] load_bank;
  logic [1:0] load_scale;
  logic [3:0] load_buffer;
  logic [1:0] load_scale_half;
  logic [1:0] pair_want;
  logic [5:0] pair_address [2];
  logic [1:0] pair_grant;
  logic [1:0] emit_valid;
  logic [3:0] emit_buffer;
  logic [5:0] emit_index;
  logic [5:0] emit_format;
  logic [1:0] row_valid;
  logic [1:0] row_last;

  for (genvar operand = 0; operand < 2; operand++) begin : g_operand
    pku_operand_stream #(
      .OPERAND(1'(operand))
    ) u_stream (
      .clk            (clk),
      .rst_n          (rst_n),
      .core_open      (core_open),
      .issue_valid    (issue_valid[operand]),
      .issue_transpose(issue_transpose),
      .issue_format   (issue_format),
      .issue_start    (issue_start),
      .job_valid      (job_valid[operand]),
      .job_slot       (job_slot[operand]),
      .job_entry      (job_entry[operand]),
      .read_position  (read_position[operand]),
      .slot_complete  (slot_complete[operand]),
      .release_valid  (release_valid[operand]),
      .release_slot   (release_slot[operand]),
      .read_want      (read_want[operand]),
      .read_urgent    (read_urgent[operand]),
      .read_critical  (read_critical[operand]),
      .read_bank      (read_bank[operand]),
      .read_row       (read_row[operand]),
      .read_grant     (read_grant[operand]),
      .load_valid     (load_valid[operand]),
      .load_stage     (load_stage[operand]),
      .load_bank      (load_bank[operand]),
      .load_scale     (load_scale[operand]),
      .load_buffer    (load_buffer[2*operand +: 2]),
      .load_scale_half(load_scale_half[operand]),
      .pair_want      (pair_want[operand]),
      .pair_address   (pair_address[operand]),
      .pair_grant     (pair_grant[operand]),
      .emit_valid     (emit_valid[operand]),
      .emit_buffer    (emit_buffer[2*operand +: 2]),
      .emit_index     (emit_index[3*operand +: 3]),
      .emit_format    (emit_format[3*operand +: 3]),
      .row_valid      (row_valid[operand]),
      .row_last       (row_last[operand]),
      .done           (unpack_done[operand]),
      .transfer       (operand_transfer[operand])
    );
  end

  // Rotation
  logic       rotation_want;
  logic       rotation_both;
  logic       rotation_either;
  logic       rotation_bank;
  logic [7:0] rotation_row;
  logic       rotation_block;
  logic       rotation_grant;
  logic       rotation_grant_bank;
  logic [8:0] transpose_start;
  logic [2:0] transpose_step;
  logic [1:0] transpose_mode;
  logic       transpose_half;
  logic       transpose_load_valid;
  logic       transpose_load_scale;
  logic       transpose_load_high;
  logic       transpose_load_bank;
  logic       beat_valid;
  logic       beat_pair;
  logic [2:0] beat_format;
  logic       rotate_now;
  logic [2:0] rotate_step;
  logic       receive_capture;
  logic       stage_write_valid;
  logic       stage_write_phase;
  logic       stage_write_swap;
  logic       stage_write_operand;
  logic       stage_write_slot;
  logic [2:0] stage_write_step;

  pku_rotation_control u_rotation (
    .clk                (clk),
    .rst_n              (rst_n),
    .job_valid          (|job_valid),
    .job_operand        (job_valid[1]),
    .job_slot           (job_valid[1] ? job_slot[1] : job_slot[0]),
    .job_format         (issue_format),
    .job_start          (issue_start),
    .job_entry          (job_valid[1] ? job_entry[1] : job_entry[0]),
    .read_position_a    (read_position[0]),
    .read_position_b    (read_position[1]),
    .want               (rotation_want),
    .want_both          (rotation_both),
    .want_either        (rotation_either),
    .want_bank          (rotation_bank),
    .want_row           (rotation_row),
    .want_block         (rotation_block),
    .grant              (rotation_grant),
    .grant_bank         (rotation_grant_bank),
    .read_start         (transpose_start),
    .read_step          (transpose_step),
    .read_mode          (transpose_mode),
    .read_half          (transpose_half),
    .load_valid         (transpose_load_valid),
    .load_scale         (transpose_load_scale),
    .load_high          (transpose_load_high),
    .load_bank          (transpose_load_bank),
    .beat_valid         (beat_valid),
    .beat_pair          (beat_pair),
    .beat_format        (beat_format),
    .rotate_valid       (rotate_now),
    .rotate_amount      (rotate_step),
    .receive_capture    (receive_capture),
    .stage_write_valid  (stage_write_valid),
    .stage_write_phase  (stage_write_phase),
    .stage_write_swap   (stage_write_swap),
    .stage_write_operand(stage_write_operand),
    .stage_write_slot   (stage_write_slot),
    .stage_write_step   (stage_write_step),
    .complete_a         (slot_complete[0]),
    .complete_b         (slot_complete[1]),
    .release_a_valid    (release_valid[0]),
    .release_a_slot     (release_slot[0]),
    .release_b_valid    (release_valid[1]),
    .release_b_slot     (release_slot[1])
  );

  // Allocate the bank cycles
  // Pack writes come first. An operand read that would otherwise starve its
  // output goes next, then the rotation, then early operand reads, then the
  // NoC.
  logic [1:0] free_after_pack;
  logic [1:0] free_after_urgent_a;
  logic [1:0] free_after_urgent;
  logic [1:0] free_after_rotation;
  logic [1:0] free_after_eager_a;
  logic [1:0] free_after_operands;
  logic [1:0] urgent_grant;
  logic       second_first;
  logic       first_operand;
  logic       second_operand;
  logic [1:0] eager_grant;
  logic [1:0] rotation_take;
  logic       rotation_either_bank;

  // Note the bank that the NoC asked for and did not get
  // A BF16 step's first word may come from either bank, and when both are
  // free the rotation leaves this one to the NoC, which gets only the cycles
  // left over. The hint is registered to keep the NoC request out of the
  // allocation chain.
  logic noc_waiting;
  logic noc_waiting_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_waiting <= 1'b0;
    end else begin
      noc_waiting <= noc_want & !noc_grant;
    end
  end

  always_ff @(posedge clk) begin
    noc_waiting_bank <= noc_bank;
  end

  assign pack_taken = pack_write;

  always_comb begin
    free_after_pack = ~pack_taken;

    // Serve the operand closest to running dry first
    second_first = read_critical[1] & !read_critical[0];
    first_operand = second_first;
    second_operand = !second_first;

    urgent_grant = 2'b00;
    urgent_grant[first_operand] = read_want[first_operand] & read_urgent[first_operand]
                                & free_after_pack[read_bank[first_operand]];
    free_after_urgent_a = free_after_pack;
    if (urgent_grant[first_operand]) begin
      free_after_urgent_a[read_bank[first_operand]] = 1'b0;
    end

    urgent_grant[second_operand] = read_want[second_operand] & read_urgent[second_operand]
                                 & free_after_urgent_a[read_bank[second_operand]];
    free_after_urgent = free_after_urgent_a;
    if (urgent_grant[second_operand]) begin
      free_after_urgent[read_bank[second_operand]] = 1'b0;
    end

    rotation_take = 2'b00;
    rotation_either_bank = !free_after_urgent[0]
                         | (free_after_urgent[1] & noc_waiting & !noc_waiting_bank);
    rotation_grant_bank = rotation_either_bank;
    if (rotation_want) begin
      if (rotation_both) begin
        rotation_take = (&free_after_urgent) ? 2'b11 : 2'b00;
      end else if (rotation_either) begin
        rotation_take[rotation_either_bank] = free_after_urgent[rotation_either_bank];
      end else if (free_after_urgent[rotation_bank]) begin
        rotation_take[rotation_bank] = 1'b1;
      end
    end
    rotation_grant = |rotation_take;
    free_after_rotation = free_after_urgent & ~rotation_take;

    eager_grant[0] = read_want[0] & !read_urgent[0] & free_after_rotation[read_bank[0]];
    free_after_eager_a = free_after_rotation;
    if (eager_grant[0]) begin
      free_after_eager_a[read_bank[0]] = 1'b0;
    end

    eager_grant[1] = read_want[1] & !read_urgent[1] & free_after_eager_a[read_bank[1]];
    free_after_operands = free_after_eager_a;
    if (eager_grant[1]) begin
      free_after_operands[read_bank[1]] = 1'b0;
    end

    noc_grant = noc_want & free_after_operands[noc_bank];
  end

  assign read_grant = urgent_grant | eager_grant;

  // Build the bank commands
  logic [5:0]  bank_op;
  logic [15:0] bank_row;

  always_comb begin
    bank_op = pack_op;
    bank_row = pack_row;
    for (int bank = 0; bank < 2; bank++) begin
      if (!pack_taken[bank]) begin
        bank_op[3*bank +: 3] = BANK_IDLE;
        for (int operand = 0; operand < 2; operand++) begin
          if (read_grant[operand] && (read_bank[operand] == 1'(bank))) begin
            bank_op[3*bank +: 3] = BANK_READ;
            bank_row[8*bank +: 8] = read_row[operand];
          end
        end
        if (rotation_take[bank]) begin
          bank_op[3*bank +: 3] = rotation_block ? BANK_READ_TRANSPOSE : BANK_READ;
          bank_row[8*bank +: 8] = rotation_row;
        end
        if (noc_grant && (noc_bank == 1'(bank))) begin
          bank_op[3*bank +: 3] = noc_write ? BANK_WRITE_NOC : BANK_READ;
          bank_row[8*bank +: 8] = noc_row;
        end
      end
    end
  end

  // Share the staging read port, operand A first in even cycles
  logic parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else begin
      parity <= !parity;
    end
  end

  always_comb begin
    pair_grant = 2'b00;
    if (pair_want[0] && (!parity || !pair_want[1])) begin
      pair_grant[0] = 1'b1;
    end else if (pair_want[1]) begin
      pair_grant[1] = 1'b1;
    end
  end

  // Register the slice commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_bank_op <= '0;
      cmd_load_valid <= '0;
      cmd_transpose_load_valid <= 1'b0;
      cmd_emit_valid <= '0;
      cmd_beat_valid <= 1'b0;
      cmd_receive_capture <= 1'b0;
      cmd_stage_write_valid <= 1'b0;
      cmd_stage_read_valid <= 1'b0;
      cmd_pack_valid <= 1'b0;
      rotate_valid <= 1'b0;
    end else begin
      cmd_bank_op <= bank_op;
      cmd_load_valid <= load_valid;
      cmd_transpose_load_valid <= transpose_load_valid;
      cmd_emit_valid <= emit_valid;
      cmd_beat_valid <= beat_valid;
      cmd_receive_capture <= receive_capture;
      cmd_stage_write_valid <= stage_write_valid;
      cmd_stage_read_valid <= |pair_grant;
      cmd_pack_valid <= land_valid;
      rotate_valid <= rotate_now;
    end
  end

  always_ff @(posedge clk) begin
    cmd_bank_row <= bank_row;
    cmd_scale_mask <= pack_scale_mask;
    cmd_transpose_start <= transpose_start;
    cmd_transpose_step <= transpose_step;
    cmd_transpose_mode <= transpose_mode;
    cmd_transpose_half <= transpose_half;
    cmd_load_stage <= load_stage;
    cmd_load_bank <= load_bank;
    cmd_load_scale <= load_scale;
    cmd_load_buffer <= load_buffer;
    cmd_load_scale_half <= load_scale_half;
    cmd_transpose_load_scale <= transpose_load_scale;
    cmd_transpose_load_high <= transpose_load_high;
    cmd_transpose_load_bank <= transpose_load_bank;
    cmd_emit_buffer <= emit_buffer;
    cmd_emit_index <= emit_index;
    cmd_emit_format <= emit_format;
    cmd_beat_pair <= beat_pair;
    cmd_beat_format <= beat_format;
    cmd_stage_write_phase <= stage_write_phase;
    cmd_stage_write_swap <= stage_write_swap;
    cmd_stage_write_operand <= stage_write_operand;
    cmd_stage_write_slot <= stage_write_slot;
    cmd_stage_write_step <= stage_write_step;
    cmd_stage_read_address <= pair_grant[1] ? pair_address[1] : pair_address[0];
    cmd_pack_register <= land_register;
    cmd_pack_position <= land_position;
    cmd_pack_first <= land_first;
    cmd_pack_format <= land_format;
    cmd_pack_row <= land_row;
    rotate_amount <= rotate_step;
  end

  // Follow each output row to the top, where it lands three cycles later
  logic [1:0] arrive_valid_stage [2];
  logic [1:0] arrive_last_stage [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid_stage[0] <= '0;
      arrive_valid_stage[1] <= '0;
      arrive_valid <= '0;
    end else begin
      arrive_valid_stage[0] <= row_valid;
      arrive_valid_stage[1] <= arrive_valid_stage[0];
      arrive_valid <= arrive_valid_stage[1];
    end
  end

  always_ff @(posedge clk) begin
    arrive_last_stage[0] <= row_last;
    arrive_last_stage[1] <= arrive_last_stage[0];
    arrive_last <= arrive_last_stage[1];
  end

  // Check the 8-cycle bound from each accepted row to the write of its
  // word, and for MXFP8 to the write of its scale word
  logic [1:0] data_written;
  logic [7:0] scale_written;

  always_comb begin
    data_written = '0;
    scale_written = '0;
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_op[3*bank +: 3] == BANK_WRITE_PACK0) begin
        data_written[0] = 1'b1;
      end
      if (bank_op[3*bank +: 3] == BANK_WRITE_PACK1) begin
        data_written[1] = 1'b1;
      end
      if (bank_op[3*bank +: 3] == BANK_WRITE_SCALE) begin
        scale_written = scale_written | pack_scale_mask[8*bank +: 8];
      end
    end
  end

  // Follow each row until a write covers it. A data write covers rows that
  // have landed in the word register, a scale write every row seen so far.
  // Stage k holds the rows seen k+1 cycles ago. Only assertions read these
  // flops, so synthesis removes them.
  localparam int LAST_AGE = PACK_DEADLINE_AGE - 1;

  logic [LAST_AGE-1:0] data_waiting [2];
  logic [LAST_AGE-1:0] scale_waiting [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int register = 0; register < 2; register++) begin
        data_waiting[register] <= '0;
      end
      for (int group = 0; group < 8; group++) begin
        scale_waiting[group] <= '0;
      end
    end else begin
      for (int register = 0; register < 2; register++) begin
        data_waiting[register][0] <= land_valid && (land_register == 1'(register))
                                   && !(data_written[register] && (PACK_LAND_AGE == 1));
        for (int stage = 1; stage < LAST_AGE; stage++) begin
          data_waiting[register][stage] <= data_waiting[register][stage-1]
                                         && !(data_written[register] && (stage >= PACK_LAND_AGE - 1));
        end
      end
      for (int group = 0; group < 8; group++) begin
        scale_waiting[group][0] <= land_valid && (land_format == FORMAT_MXFP8) && (land_row[4:2] == 3'(group))
                                && !scale_written[group];
        for (int stage = 1; stage < LAST_AGE; stage++) begin
          scale_waiting[group][stage] <= scale_waiting[group][stage-1] && !scale_written[group];
        end
      end
    end
  end

  // Check nothing until a reset has acted, because rst_n comes from a flop
  // that starts at any value. Only assertions read the flag, so synthesis
  // removes it. The enable is part of the antecedent rather than a disable
  // iff, so that it is sampled with the rest and not read after the edge.
  logic reset_seen = 1'b0;
  logic checking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign checking = rst_n & reset_seen;

  for (genvar register = 0; register < 2; register++) begin : g_data_bound
    assert property (@(posedge clk)
      checking && data_waiting[register][LAST_AGE-1] |-> data_written[register])
      else $error("pack row missed the 8-cycle bound for its word");
  end

  for (genvar group = 0; group < 8; group++) begin : g_scale_bound
    assert property (@(posedge clk)
      checking && scale_waiting[group][LAST_AGE-1] |-> scale_written[group])
      else $error("pack row missed the 8-cycle bound for its scale word");
  end

  // Check the allocation
  logic [2:0] bank_users [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_users[bank] = 3'(pack_taken[bank]) + 3'(rotation_take[bank])
                       + 3'(noc_grant && (noc_bank == 1'(bank)));
      for (int operand = 0; operand < 2; operand++) begin
        bank_users[bank] = bank_users[bank] + 3'(read_grant[operand] && (read_bank[operand] == 1'(bank)));
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_check
    assert property (@(posedge clk) checking |-> bank_users[bank] <= 3'd1)
      else $error("bank %0d has %0d commands in one cycle", bank, $sampled(bank_users[bank]));
  end

  // Check that pack writes are decided in frame cycle 1 alone
  assert property (@(posedge clk) checking && (pack_taken != 2'b00) |-> frame_cycle == 2'd1)
    else $error("pack write decided in frame cycle %0d", $sampled(frame_cycle));

endmodule
