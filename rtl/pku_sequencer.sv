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
  output logic [1:0]  cmd_load_valid,
  output logic [1:0]  cmd_load_stage,
  output logic [1:0]  cmd_load_bank,
  output logic [1:0]  cmd_load_data,
  output logic [1:0]  cmd_load_scale,
  output logic [3:0]  cmd_load_buffer,
  output logic [1:0]  cmd_load_second,
  output logic [3:0]  cmd_load_second_buffer,
  output logic [1:0]  cmd_load_scale_half,
  output logic [1:0]  cmd_load_bypass,
  output logic        cmd_transpose_load_valid,
  output logic        cmd_transpose_load_scale,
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

  // Count frames and superframes
  // Frame cycle 0 is a block step of the half's operand, 1 pack writes, 2
  // the half's operand and 3 the other operand. Operand A owns cycles 0 to
  // 15 of the superframe and B cycles 16 to 31.
  logic [4:0] superframe;
  logic [1:0] frame_cycle;
  logic       half_operand;
  logic       other_operand;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      superframe <= '0;
    end else begin
      superframe <= superframe + 5'd1;
    end
  end

  assign frame_cycle = superframe[1:0];
  assign half_operand = superframe[4];
  assign other_operand = !superframe[4];

  // Pack
  logic        land_valid;
  logic        land_register;
  logic [1:0]  land_position;
  logic        land_first;
  logic [2:0]  land_format;
  logic [4:0]  land_row;
  logic [1:0]  pack_write;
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
  logic [1:0]  job_valid;
  logic [1:0]  job_slot;
  logic [1:0]  slot_complete [2];
  logic [1:0]  release_valid;
  logic [1:0]  release_slot;
  logic [1:0]  read_want;
  logic [1:0]  read_bank;
  logic [15:0] read_rows [2];
  logic [1:0]  read_two;
  logic [1:0]  read_grant;
  logic [1:0]  load_valid;
  logic [1:0]  load_stage;
  logic [1:0]  load_bank;
  logic [1:0]  load_data;
  logic [3:0]  load_buffer;
  logic [1:0]  load_second;
  logic [3:0]  load_second_buffer;
  logic [1:0]  load_scale;
  logic [1:0]  load_scale_half;
  logic [1:0]  load_bypass;
  logic [1:0]  pair_want;
  logic [5:0]  pair_address [2];
  logic [1:0]  pair_grant;
  logic [1:0]  emit_valid;
  logic [3:0]  emit_buffer;
  logic [5:0]  emit_index;
  logic [5:0]  emit_format;
  logic [1:0]  row_valid;
  logic [1:0]  row_last;

  for (genvar operand = 0; operand < 2; operand++) begin : g_operand
    pku_operand_stream #(
      .OPERAND    (1'(operand)),
      .START_CYCLE((operand == 0) ? 5'd29 : 5'd13)
    ) u_stream (
      .clk               (clk),
      .rst_n             (rst_n),
      .core_open         (core_open),
      .superframe        (superframe),
      .issue_valid       (issue_valid[operand]),
      .issue_transpose   (issue_transpose),
      .issue_format      (issue_format),
      .issue_start       (issue_start),
      .job_valid         (job_valid[operand]),
      .job_slot          (job_slot[operand]),
      .slot_complete     (slot_complete[operand]),
      .release_valid     (release_valid[operand]),
      .release_slot      (release_slot[operand]),
      .read_want         (read_want[operand]),
      .read_bank         (read_bank[operand]),
      .read_rows         (read_rows[operand]),
      .read_two          (read_two[operand]),
      .read_grant        (read_grant[operand]),
      .load_valid        (load_valid[operand]),
      .load_stage        (load_stage[operand]),
      .load_bank         (load_bank[operand]),
      .load_data         (load_data[operand]),
      .load_buffer       (load_buffer[2*operand +: 2]),
      .load_second       (load_second[operand]),
      .load_second_buffer(load_second_buffer[2*operand +: 2]),
      .load_scale        (load_scale[operand]),
      .load_scale_half   (load_scale_half[operand]),
      .load_bypass       (load_bypass[operand]),
      .pair_want         (pair_want[operand]),
      .pair_address      (pair_address[operand]),
      .pair_grant        (pair_grant[operand]),
      .emit_valid        (emit_valid[operand]),
      .emit_buffer       (emit_buffer[2*operand +: 2]),
      .emit_index        (emit_index[3*operand +: 3]),
      .emit_format       (emit_format[3*operand +: 3]),
      .row_valid         (row_valid[operand]),
      .row_last          (row_last[operand]),
      .done              (unpack_done[operand]),
      .transfer          (operand_transfer[operand])
    );
  end

  // Rotation
  logic [1:0]  rotation_want_step;
  logic [1:0]  rotation_want_scale;
  logic [31:0] rotation_scale_rows;
  logic        step_grant;
  logic        scale_grant;
  logic        grant_operand;
  logic [8:0]  transpose_start;
  logic [2:0]  transpose_step;
  logic [1:0]  transpose_mode;
  logic        transpose_load_valid;
  logic        transpose_load_scale;
  logic        transpose_load_bank;
  logic        beat_valid;
  logic        beat_pair;
  logic [2:0]  beat_format;
  logic        rotate_now;
  logic [2:0]  rotate_step;
  logic        receive_capture;
  logic        stage_write_valid;
  logic        stage_write_phase;
  logic        stage_write_operand;
  logic        stage_write_slot;
  logic [2:0]  stage_write_step;

  pku_rotation_control u_rotation (
    .clk                (clk),
    .rst_n              (rst_n),
    .job_valid          (|job_valid),
    .job_operand        (job_valid[1]),
    .job_slot           (job_valid[1] ? job_slot[1] : job_slot[0]),
    .job_format         (issue_format),
    .job_start          (issue_start),
    .want_step          (rotation_want_step),
    .want_scale         (rotation_want_scale),
    .scale_rows         (rotation_scale_rows),
    .step_grant         (step_grant),
    .scale_grant        (scale_grant),
    .grant_operand      (grant_operand),
    .read_start         (transpose_start),
    .read_step          (transpose_step),
    .read_mode          (transpose_mode),
    .load_valid         (transpose_load_valid),
    .load_scale         (transpose_load_scale),
    .load_bank          (transpose_load_bank),
    .beat_valid         (beat_valid),
    .beat_pair          (beat_pair),
    .beat_format        (beat_format),
    .rotate_valid       (rotate_now),
    .rotate_amount      (rotate_step),
    .receive_capture    (receive_capture),
    .stage_write_valid  (stage_write_valid),
    .stage_write_phase  (stage_write_phase),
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

  // Give out the bank cycles by the frame plan
  // Pack writes take their banks first. In frame cycle 0 the half's
  // operand rotates, in cycle 2 it reads or else rotates, and in cycle 3
  // the other operand reads. In the last cycle 3 before its half the other
  // operand can read the scale words of its MXFP4 tile instead, because
  // the half's last block step has then loaded its scales in the slices.
  // A bank that its owner leaves goes to the NoC.
  logic [1:0] free_after_pack;
  logic [1:0] read_banks [2];
  logic       read_operand;
  logic       both_free;
  logic [1:0] free_after_plan;

  always_comb begin
    free_after_pack = ~pack_write;
    both_free = &free_after_pack;

    for (int operand = 0; operand < 2; operand++) begin
      read_banks[operand] = read_two[operand] ? 2'b11 : (read_bank[operand] ? 2'b10 : 2'b01);
    end

    read_operand = (frame_cycle == 2'd3) ? other_operand : half_operand;
    grant_operand = read_operand;
    read_grant = 2'b00;
    step_grant = 1'b0;
    scale_grant = 1'b0;

    case (frame_cycle)
      2'd0: begin
        step_grant = rotation_want_step[grant_operand] & both_free;
        scale_grant = !rotation_want_step[grant_operand] & rotation_want_scale[grant_operand] & both_free;
      end
      2'd2: begin
        if (read_want[read_operand]) begin
          read_grant[read_operand] = (read_banks[read_operand] & free_after_pack) == read_banks[read_operand];
        end else begin
          step_grant = rotation_want_step[grant_operand] & both_free;
          scale_grant = !rotation_want_step[grant_operand] & rotation_want_scale[grant_operand] & both_free;
        end
      end
      2'd3: begin
        if (read_want[read_operand]) begin
          read_grant[read_operand] = (read_banks[read_operand] & free_after_pack) == read_banks[read_operand];
        end else begin
          scale_grant = (superframe[3:2] == 2'd3) & rotation_want_scale[grant_operand] & both_free;
        end
      end
      default: begin
      end
    endcase

    free_after_plan = free_after_pack;
    if (|read_grant) begin
      free_after_plan = free_after_plan & ~read_banks[read_operand];
    end
    if (step_grant || scale_grant) begin
      free_after_plan = 2'b00;
    end

    noc_grant = noc_want & free_after_plan[noc_bank];
  end

  // Build the bank commands
  logic [5:0]  bank_op;
  logic [15:0] bank_row;

  always_comb begin
    bank_op = pack_op;
    bank_row = pack_row;
    for (int bank = 0; bank < 2; bank++) begin
      if (!pack_write[bank]) begin
        bank_op[3*bank +: 3] = BANK_IDLE;
        if ((|read_grant) && read_banks[read_operand][bank]) begin
          bank_op[3*bank +: 3] = BANK_READ;
          bank_row[8*bank +: 8] = read_rows[read_operand][8*bank +: 8];
        end
        if (step_grant) begin
          bank_op[3*bank +: 3] = BANK_READ_TRANSPOSE;
        end
        if (scale_grant) begin
          bank_op[3*bank +: 3] = BANK_READ;
          bank_row[8*bank +: 8] = rotation_scale_rows[16*grant_operand + 8*bank +: 8];
        end
        if (noc_grant && (noc_bank == 1'(bank))) begin
          bank_op[3*bank +: 3] = noc_write ? BANK_WRITE_NOC : BANK_READ;
          bank_row[8*bank +: 8] = noc_row;
        end
      end
    end
  end

  // Share the staging read port, operand A first in even cycles
  always_comb begin
    pair_grant = 2'b00;
    if (pair_want[0] && (!superframe[0] || !pair_want[1])) begin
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
    cmd_load_stage <= load_stage;
    cmd_load_bank <= load_bank;
    cmd_load_data <= load_data;
    cmd_load_scale <= load_scale;
    cmd_load_buffer <= load_buffer;
    cmd_load_second <= load_second;
    cmd_load_second_buffer <= load_second_buffer;
    cmd_load_scale_half <= load_scale_half;
    cmd_load_bypass <= load_bypass;
    cmd_transpose_load_scale <= transpose_load_scale;
    cmd_transpose_load_bank <= transpose_load_bank;
    cmd_emit_buffer <= emit_buffer;
    cmd_emit_index <= emit_index;
    cmd_emit_format <= emit_format;
    cmd_beat_pair <= beat_pair;
    cmd_beat_format <= beat_format;
    cmd_stage_write_phase <= stage_write_phase;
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

  // Check nothing until rst_n has been low for eight cycles in a row, because
  // it comes from flops that start at any value and can fall for a few cycles
  // on their own. Only assertions read the flag, so synthesis removes it. The
  // enable is part of the antecedent rather than a disable iff, so that it is
  // sampled with the rest and not read after the edge.
  logic [3:0] reset_low = '0;
  logic       reset_seen = 1'b0;
  logic checking;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_low <= '0;
    end else if (reset_low != 4'd8) begin
      reset_low <= reset_low + 4'd1;
    end
    if (!rst_n && (reset_low == 4'd7)) begin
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
      bank_users[bank] = 3'(pack_write[bank]) + 3'(step_grant) + 3'(scale_grant)
                       + 3'(noc_grant && (noc_bank == 1'(bank)));
      for (int operand = 0; operand < 2; operand++) begin
        bank_users[bank] = bank_users[bank] + 3'(read_grant[operand] && read_banks[operand][bank]);
      end
    end
  end

  assert property (@(posedge clk) checking && (pack_write != 2'b00) |-> frame_cycle == 2'd1)
    else $error("pack write decided in frame cycle %0d", $sampled(frame_cycle));

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_check
    assert property (@(posedge clk) checking |-> bank_users[bank] <= 3'd1)
      else $error("bank %0d has %0d commands in one cycle", bank, $sampled(bank_users[bank]));
  end

endmodule
