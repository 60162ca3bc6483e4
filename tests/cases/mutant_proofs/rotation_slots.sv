// Rotation control with staging slots as the operand streams use them

module rotation_slots
  import pku_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        job_offer,
  input  logic        job_operand,
  input  logic        job_slot,
  input  logic [2:0]  job_format,
  input  logic [8:0]  job_start,
  output logic [1:0]  want_step,
  output logic [1:0]  want_scale,
  output logic [31:0] scale_rows,
  input  logic        step_offer,
  input  logic        scale_offer,
  input  logic        grant_operand,
  output logic [8:0]  read_start,
  output logic [2:0]  read_step,
  output logic [1:0]  read_mode,
  output logic        load_valid,
  output logic        load_scale,
  output logic        load_bank,
  output logic        beat_valid,
  output logic        beat_pair,
  output logic [2:0]  beat_format,
  output logic        rotate_valid,
  output logic [2:0]  rotate_amount,
  output logic        receive_capture,
  output logic        stage_write_valid,
  output logic        stage_write_phase,
  output logic        stage_write_operand,
  output logic        stage_write_slot,
  output logic [2:0]  stage_write_step,
  output logic [1:0]  complete_a,
  output logic [1:0]  complete_b,
  input  logic        release_a_offer,
  input  logic        release_a_slot,
  input  logic        release_b_offer,
  input  logic        release_b_slot,
  output logic        lemma_head_free,
  output logic        lemma_slots_apart,
  output logic        lemma_filling_held
);

  // Grant a step or a scale read only on the rotation's request
  // The frame plan grants steps in frame cycles 0 and 2 only, so two steps
  // are never granted in adjacent cycles, and it grants a scale read only
  // where it grants no step. These are the rules that the rotation control
  // asserts of its grants.
  logic step_grant;
  logic scale_grant;
  logic stepped;

  assign step_grant = step_offer & want_step[grant_operand] & !stepped;
  assign scale_grant = scale_offer & want_scale[grant_operand] & !step_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stepped <= 1'b0;
    end else begin
      stepped <= step_grant;
    end
  end

  // Push a job only onto a staging slot that its operand has released
  // The command unit keeps at most two transposed operations of an operand
  // in flight, and the operand stream gives them alternate slots and
  // releases each slot with the operation's last staging read.
  logic [1:0] held [2];
  logic       job_valid;

  assign job_valid = job_offer & !held[job_operand][job_slot];

  // Release a slot only once it is complete
  // The operand stream reads a slot only while the rotation marks it complete.
  logic release_a_valid;
  logic release_b_valid;

  assign release_a_valid = release_a_offer & complete_a[release_a_slot];
  assign release_b_valid = release_b_offer & complete_b[release_b_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held[0] <= '0;
      held[1] <= '0;
    end else begin
      if (job_valid) begin
        held[job_operand][job_slot] <= 1'b1;
      end
      if (release_a_valid) begin
        held[0][release_a_slot] <= 1'b0;
      end
      if (release_b_valid) begin
        held[1][release_b_slot] <= 1'b0;
      end
    end
  end

  pku_rotation_control u_rotation (
    .clk                (clk),
    .rst_n              (rst_n),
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
    .beat_valid         (beat_valid),
    .beat_pair          (beat_pair),
    .beat_format        (beat_format),
    .rotate_valid       (rotate_valid),
    .rotate_amount      (rotate_amount),
    .receive_capture    (receive_capture),
    .stage_write_valid  (stage_write_valid),
    .stage_write_phase  (stage_write_phase),
    .stage_write_operand(stage_write_operand),
    .stage_write_slot   (stage_write_slot),
    .stage_write_step   (stage_write_step),
    .complete_a         (complete_a),
    .complete_b         (complete_b),
    .release_a_valid    (release_a_valid),
    .release_a_slot     (release_a_slot),
    .release_b_valid    (release_b_valid),
    .release_b_slot     (release_b_slot)
  );

  // State operand A's staging slots
  // A queued job of operand A never names a slot that is still filling, two
  // queued jobs name different slots, and only a held slot fills.
  logic [1:0]  queued;
  logic [12:0] first_job;
  logic [12:0] second_job;

  assign queued = u_rotation.queue_count[0];
  assign first_job = u_rotation.queue_job[0][u_rotation.queue_read[0]];
  assign second_job = u_rotation.queue_job[0][!u_rotation.queue_read[0]];

  assign lemma_head_free = (queued == 2'd0) || !u_rotation.filling[0][first_job[12]];
  assign lemma_slots_apart = (queued < 2'd2) || ((first_job[12] != second_job[12]) && !u_rotation.filling[0][second_job[12]]);
  assign lemma_filling_held = (u_rotation.filling[0] & ~held[0]) == 2'b00;

endmodule
