// Rotation control through the rotator to one slice's staging

module rotation_staging
  import pku_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic [2:0]    slice_number,
  input  logic          job_offer,
  input  logic          job_operand,
  input  logic          job_slot,
  input  logic [2:0]    job_format,
  input  logic [8:0]    job_start,
  output logic [1:0]    want_step,
  output logic [1:0]    want_scale,
  output logic [31:0]   scale_rows,
  input  logic          step_offer,
  input  logic          scale_offer,
  input  logic          grant_operand,
  output logic [1:0]    complete_a,
  output logic [1:0]    complete_b,
  input  logic          pair_offer,
  input  logic          pair_operand,
  input  logic          pair_slot,
  input  logic [3:0]    pair_index,
  input  logic [255:0]  bank_data,
  input  logic [1023:0] lanes_in,
  output logic [1:0]    read_enable,
  output logic [15:0]   read_row,
  output logic [127:0]  send_data,
  output logic [127:0]  stage_data,
  output logic          lemma_receive_fresh,
  output logic          lemma_second_fresh,
  output logic          lemma_step_zero_written,
  output logic          lemma_steps_apart,
  output logic          lemma_zero_in_flight,
  output logic          lemma_last_after_zero
);

  // Stretch a reset to seven cycles
  // The interface asks for 40 cycles of rst_core_n, which the synchronizer
  // and the spine stages pass on whole.
  logic [2:0] reset_cycles;
  logic       core_reset_n;

  assign core_reset_n = rst_n & ((reset_cycles == 3'd0) | (reset_cycles == 3'd7));

  always_ff @(posedge clk) begin
    if (core_reset_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  // Keep the slice number from the reset on
  // The top ties each slice's number to a constant.
  logic [2:0] slice_id;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      slice_id <= slice_number;
    end
  end

  // Push a job only onto a staging slot that its operand has released
  // The command unit keeps at most two transposed operations of an operand
  // in flight, and the operand stream gives them alternate slots.
  logic [1:0] held [2];
  logic       job_valid;

  assign job_valid = job_offer & !held[job_operand][job_slot];

  // Read a slot only while it is complete, and release it with its last pair
  // The operand stream reads staging only while the rotation marks the slot
  // complete, as 16 row pairs of a BF16 emission.
  logic [1:0] slot_complete;
  logic       pair_valid;
  logic       release_a_valid;
  logic       release_b_valid;

  assign slot_complete = pair_operand ? complete_b : complete_a;
  assign pair_valid = pair_offer & slot_complete[pair_slot];
  assign release_a_valid = pair_valid & !pair_operand & (pair_index == 4'd15);
  assign release_b_valid = pair_valid & pair_operand & (pair_index == 4'd15);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      held[0] <= '0;
      held[1] <= '0;
    end else begin
      if (job_valid) begin
        held[job_operand][job_slot] <= 1'b1;
      end
      if (release_a_valid) begin
        held[0][pair_slot] <= 1'b0;
      end
      if (release_b_valid) begin
        held[1][pair_slot] <= 1'b0;
      end
    end
  end

  // Grant a step or a scale read only on the rotation's request
  // The frame plan grants steps in frame cycles 0 and 2 only, and a scale
  // read only where it grants no step, as the rotation control asserts.
  logic step_grant;
  logic scale_grant;
  logic stepped;

  assign step_grant = step_offer & want_step[grant_operand] & !stepped;
  assign scale_grant = scale_offer & want_scale[grant_operand] & !step_grant;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      stepped <= 1'b0;
    end else begin
      stepped <= step_grant;
    end
  end

  // Rotation control
  logic [8:0] read_start;
  logic [2:0] read_step;
  logic [1:0] read_mode;
  logic       load_valid;
  logic       load_scale;
  logic       load_bank;
  logic       beat_valid_now;
  logic       beat_pair_now;
  logic [2:0] beat_format_now;
  logic       rotate_now;
  logic [2:0] rotate_step;
  logic       receive_capture_now;
  logic       stage_write_valid_now;
  logic       stage_write_phase_now;
  logic       stage_write_operand_now;
  logic       stage_write_slot_now;
  logic [2:0] stage_write_step_now;

  pku_rotation_control u_rotation (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .job_valid          (job_valid),
    .job_operand        (job_operand),
    .job_slot           (job_slot),
    .job_format         (job_format),
    .job_start          (job_start),
    .want_step          (want_step),
    .want_scale         (want_scale),
    .scale_rows         (scale_rows),
    .step_grant         (step_grant),
    .scale_grant        (scale_grant),
    .grant_operand      (grant_operand),
    .read_start         (read_start),
    .read_step          (read_step),
    .read_mode          (read_mode),
    .load_valid         (load_valid),
    .load_scale         (load_scale),
    .load_bank          (load_bank),
    .beat_valid         (beat_valid_now),
    .beat_pair          (beat_pair_now),
    .beat_format        (beat_format_now),
    .rotate_valid       (rotate_now),
    .rotate_amount      (rotate_step),
    .receive_capture    (receive_capture_now),
    .stage_write_valid  (stage_write_valid_now),
    .stage_write_phase  (stage_write_phase_now),
    .stage_write_operand(stage_write_operand_now),
    .stage_write_slot   (stage_write_slot_now),
    .stage_write_step   (stage_write_step_now),
    .complete_a         (complete_a),
    .complete_b         (complete_b),
    .release_a_valid    (release_a_valid),
    .release_a_slot     (pair_slot),
    .release_b_valid    (release_b_valid),
    .release_b_slot     (pair_slot)
  );

  // Register the slice commands as the sequencer does
  logic       rotate_valid;
  logic [2:0] rotate_amount;
  logic       cmd_transpose_load_valid;
  logic       cmd_beat_valid;
  logic       cmd_receive_capture;
  logic       cmd_stage_write_valid;
  logic       cmd_stage_read_valid;
  logic [8:0] cmd_transpose_start;
  logic [2:0] cmd_transpose_step;
  logic [1:0] cmd_transpose_mode;
  logic       cmd_transpose_load_scale;
  logic       cmd_transpose_load_bank;
  logic       cmd_beat_pair;
  logic [2:0] cmd_beat_format;
  logic       cmd_stage_write_phase;
  logic       cmd_stage_write_operand;
  logic       cmd_stage_write_slot;
  logic [2:0] cmd_stage_write_step;
  logic [5:0] cmd_stage_read_address;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      cmd_transpose_load_valid <= 1'b0;
      cmd_beat_valid <= 1'b0;
      cmd_receive_capture <= 1'b0;
      cmd_stage_write_valid <= 1'b0;
      cmd_stage_read_valid <= 1'b0;
      rotate_valid <= 1'b0;
    end else begin
      cmd_transpose_load_valid <= load_valid;
      cmd_beat_valid <= beat_valid_now;
      cmd_receive_capture <= receive_capture_now;
      cmd_stage_write_valid <= stage_write_valid_now;
      cmd_stage_read_valid <= pair_valid;
      rotate_valid <= rotate_now;
    end
  end

  always_ff @(posedge clk) begin
    cmd_transpose_start <= read_start;
    cmd_transpose_step <= read_step;
    cmd_transpose_mode <= read_mode;
    cmd_transpose_load_scale <= load_scale;
    cmd_transpose_load_bank <= load_bank;
    cmd_beat_pair <= beat_pair_now;
    cmd_beat_format <= beat_format_now;
    cmd_stage_write_phase <= stage_write_phase_now;
    cmd_stage_write_operand <= stage_write_operand_now;
    cmd_stage_write_slot <= stage_write_slot_now;
    cmd_stage_write_step <= stage_write_step_now;
    cmd_stage_read_address <= {pair_operand, pair_slot, pair_index};
    rotate_amount <= rotate_step;
  end

  // Rotator, gated as in the top
  logic          rotate_stage;
  logic          rotator_clk;
  logic [1023:0] rotator_in;
  logic          rotator_out_valid;
  logic [1023:0] rotator_out;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      rotate_stage <= 1'b0;
    end else begin
      rotate_stage <= rotate_valid;
    end
  end

  pku_clock_gate u_rotator_gate (
    .clk        (clk),
    .enable     (rotate_valid | rotate_stage | !core_reset_n),
    .test_enable(test_enable),
    .gated_clk  (rotator_clk)
  );

  // Put this slice's beat in its own lane, and the other slices' beats in theirs
  always_comb begin
    rotator_in = lanes_in;
    rotator_in[128*slice_id +: 128] = send_data;
  end

  pku_rotator u_rotator (
    .clk      (clk),
    .rst_n    (core_reset_n),
    .in_valid (rotate_valid),
    .in_amount(rotate_amount),
    .in_data  (rotator_in),
    .out_valid(rotator_out_valid),
    .out_data (rotator_out)
  );

  // Register the commands as the slice does
  // The slice's own reset stages release with the top's copy of them, so
  // one reset serves both sides here.
  logic          beat_valid;
  logic          receive_capture;
  logic          stage_write_valid;
  logic          stage_read_valid;
  logic          transpose_load_valid;
  logic [8:0]    transpose_start;
  logic [2:0]    transpose_step;
  logic [1:0]    transpose_mode;
  logic          transpose_load_scale;
  logic          transpose_load_bank;
  logic          beat_pair;
  logic [2:0]    beat_format;
  logic          stage_write_phase;
  logic          stage_write_operand;
  logic          stage_write_slot;
  logic [2:0]    stage_write_step;
  logic [5:0]    stage_read_address;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      beat_valid <= 1'b0;
      receive_capture <= 1'b0;
      stage_write_valid <= 1'b0;
      stage_read_valid <= 1'b0;
      transpose_load_valid <= 1'b0;
    end else begin
      beat_valid <= cmd_beat_valid;
      receive_capture <= cmd_receive_capture;
      stage_write_valid <= cmd_stage_write_valid;
      stage_read_valid <= cmd_stage_read_valid;
      transpose_load_valid <= cmd_transpose_load_valid;
    end
  end

  always_ff @(posedge clk) begin
    transpose_start <= cmd_transpose_start;
    transpose_step <= cmd_transpose_step;
    transpose_mode <= cmd_transpose_mode;
    transpose_load_scale <= cmd_transpose_load_scale;
    transpose_load_bank <= cmd_transpose_load_bank;
    beat_pair <= cmd_beat_pair;
    beat_format <= cmd_beat_format;
    stage_write_phase <= cmd_stage_write_phase;
    stage_write_operand <= cmd_stage_write_operand;
    stage_write_slot <= cmd_stage_write_slot;
    stage_write_step <= cmd_stage_write_step;
    stage_read_address <= cmd_stage_read_address;
  end

  pku_transpose_lane u_transpose_lane (
    .clk                (clk),
    .test_enable        (test_enable),
    .slice_id           (slice_id),
    .read_start         (transpose_start),
    .read_step          (transpose_step),
    .read_mode          (transpose_mode),
    .read_enable        (read_enable),
    .read_row           (read_row),
    .bank_data          (bank_data),
    .load_valid         (transpose_load_valid),
    .load_scale         (transpose_load_scale),
    .load_bank          (transpose_load_bank),
    .beat_valid         (beat_valid),
    .beat_pair          (beat_pair),
    .beat_format        (beat_format),
    .send_data          (send_data),
    .receive_valid      (rotator_out_valid),
    .receive_data       (rotator_out[128*slice_id +: 128]),
    .receive_capture    (receive_capture),
    .stage_write_valid  (stage_write_valid),
    .stage_write_phase  (stage_write_phase),
    .stage_write_operand(stage_write_operand),
    .stage_write_slot   (stage_write_slot),
    .stage_write_step   (stage_write_step),
    .stage_read_valid   (stage_read_valid),
    .stage_read_address (stage_read_address),
    .stage_data         (stage_data)
  );

  // State the order of the receive side
  // The receive register is read only in the cycle after a rotator beat,
  // and the second write of a block only in the cycle after its first.
  logic beat_seen;
  logic first_write_seen;

  always_ff @(posedge clk) begin
    beat_seen <= rotator_out_valid;
    first_write_seen <= stage_write_valid & !stage_write_phase;
  end

  assign lemma_receive_fresh = !(receive_capture || (stage_write_valid && !stage_write_phase)) || beat_seen;
  assign lemma_second_fresh = !(stage_write_valid && stage_write_phase) || first_write_seen;

  // State that a slot is read only after its step 0 entries of this slice
  // were written since the reset
  logic [1:0] step_zero_written [4];

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      for (int slot = 0; slot < 4; slot++) begin
        step_zero_written[slot] <= '0;
      end
    end else if (stage_write_valid && (u_transpose_lane.source_slice == slice_id)) begin
      step_zero_written[{stage_write_operand, stage_write_slot}][stage_write_phase] <= 1'b1;
    end
  end

  assign lemma_step_zero_written = !stage_read_valid || (step_zero_written[stage_read_address[5:4]] == 2'b11);

  // Count the cycles since each operand's step 0 grant
  // Steps are granted at least two cycles apart, and a block's second write
  // reaches the lane 10 cycles after its grant, so step 0 of a job is in
  // this slice's staging before its last step is granted.
  logic [1:0] zero_granted;
  logic [4:0] since_zero [2];

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      zero_granted <= '0;
      since_zero[0] <= '0;
      since_zero[1] <= '0;
    end else begin
      for (int operand = 0; operand < 2; operand++) begin
        if (u_rotation.queue_pop[operand]) begin
          zero_granted[operand] <= 1'b0;
          since_zero[operand] <= '0;
        end else if (step_grant && (grant_operand == 1'(operand)) && (u_rotation.step[operand] == 3'd0)) begin
          zero_granted[operand] <= 1'b1;
          since_zero[operand] <= 5'd1;
        end else if (zero_granted[operand] && (since_zero[operand] != 5'd31)) begin
          since_zero[operand] <= since_zero[operand] + 5'd1;
        end
      end
    end
  end

  // State where step 0's block is, and that the last step follows it
  logic [1:0] steps_apart;
  logic [1:0] zero_in_flight;
  logic [1:0] slot_of;

  for (genvar operand = 0; operand < 2; operand++) begin : g_lemma
    logic [2:0] step;
    logic [5:0] twice;
    logic [4:0] since;
    logic [1:0] entry;
    logic       here [3];
    logic       beat_here [5];
    logic       command_here;
    logic       slice_here;

    assign step = u_rotation.step[operand];
    assign twice = {2'd0, step, 1'b0};
    assign since = since_zero[operand];
    assign entry = {1'(operand), u_rotation.slot[operand]};

    assign steps_apart[operand] = !u_rotation.active[operand] || (step == 3'd0)
                                || (zero_granted[operand] && ({1'b0, since} + 6'd1 >= twice)
                                    && (stepped || ({1'b0, since} >= twice)));

    for (genvar stage = 0; stage < 3; stage++) begin : g_read
      assign here[stage] = u_rotation.read_valid[stage] && !u_rotation.read_scale[stage]
                         && (u_rotation.read_block_step[stage] == 3'd0)
                         && ({u_rotation.read_operand[stage], u_rotation.read_slot[stage]} == entry);
    end

    for (genvar stage = 0; stage < 5; stage++) begin : g_beat
      assign beat_here[stage] = u_rotation.beat_stage_valid[stage] && u_rotation.beat_stage_second[stage]
                              && (u_rotation.beat_stage_step[stage] == 3'd0)
                              && ({u_rotation.beat_stage_operand[stage], u_rotation.beat_stage_slot[stage]} == entry);
    end

    assign command_here = cmd_stage_write_valid && (cmd_stage_write_step == 3'd0)
                        && ({cmd_stage_write_operand, cmd_stage_write_slot} == entry);
    assign slice_here = stage_write_valid && (stage_write_step == 3'd0)
                      && ({stage_write_operand, stage_write_slot} == entry);

    always_comb begin
      zero_in_flight[operand] = 1'b1;
      if (zero_granted[operand]) begin
        case (since)
          5'd1: zero_in_flight[operand] = here[0];
          5'd2: zero_in_flight[operand] = here[1];
          5'd3: zero_in_flight[operand] = here[2];
          5'd4: zero_in_flight[operand] = beat_here[0];
          5'd5: zero_in_flight[operand] = beat_here[1];
          5'd6: zero_in_flight[operand] = beat_here[2];
          5'd7: zero_in_flight[operand] = beat_here[3];
          5'd8: zero_in_flight[operand] = beat_here[4] && command_here && !cmd_stage_write_phase;
          5'd9: zero_in_flight[operand] = command_here && cmd_stage_write_phase && slice_here && !stage_write_phase;
          5'd10: zero_in_flight[operand] = slice_here && stage_write_phase && step_zero_written[entry][0];
          default: zero_in_flight[operand] = step_zero_written[entry] == 2'b11;
        endcase
      end
    end
  end

  // State that a last block, a complete slot and a command register read follow the slot's step 0 entries
  logic last_after_zero;

  always_comb begin
    last_after_zero = 1'b1;
    for (int stage = 0; stage < 3; stage++) begin
      if (u_rotation.read_valid[stage] && !u_rotation.read_scale[stage] && u_rotation.read_last[stage]
          && (step_zero_written[{u_rotation.read_operand[stage], u_rotation.read_slot[stage]}] != 2'b11)) begin
        last_after_zero = 1'b0;
      end
    end
    for (int stage = 0; stage < 5; stage++) begin
      if (u_rotation.beat_stage_valid[stage] && u_rotation.beat_stage_last[stage]
          && (step_zero_written[{u_rotation.beat_stage_operand[stage], u_rotation.beat_stage_slot[stage]}] != 2'b11)) begin
        last_after_zero = 1'b0;
      end
    end
    for (int entry = 0; entry < 4; entry++) begin
      if (u_rotation.complete[entry / 2][entry % 2] && (step_zero_written[entry] != 2'b11)) begin
        last_after_zero = 1'b0;
      end
    end
    if (cmd_stage_read_valid && (step_zero_written[cmd_stage_read_address[5:4]] != 2'b11)) begin
      last_after_zero = 1'b0;
    end
  end

  assign lemma_steps_apart = &steps_apart;
  assign lemma_zero_in_flight = &zero_in_flight;
  assign lemma_last_after_zero = last_after_zero;

endmodule
