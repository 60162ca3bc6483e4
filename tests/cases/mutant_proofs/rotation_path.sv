// Rotation path from the sequencer through the rotator to one slice's staging pins

module rotation_path
  import pku_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          core_open,
  input  logic [2:0]    issue_valid,
  input  logic          issue_transpose,
  input  logic [2:0]    issue_format,
  input  logic [8:0]    issue_start,
  output logic          pack_done,
  output logic [1:0]    unpack_done,
  input  logic          pack_row_valid,
  output logic          pack_ready_if_idle,
  output logic          pack_ready_if_taken,
  input  logic [1:0]    operand_transfer,
  output logic [1:0]    arrive_valid,
  output logic [1:0]    arrive_last,
  input  logic          noc_want,
  input  logic          noc_write,
  input  logic          noc_bank,
  input  logic [7:0]    noc_row,
  output logic          noc_grant,
  output logic [5:0]    cmd_bank_op,
  output logic [15:0]   cmd_bank_row,
  output logic [15:0]   cmd_scale_mask,
  output logic [1:0]    cmd_load_valid,
  output logic [1:0]    cmd_load_stage,
  output logic [1:0]    cmd_load_bank,
  output logic [1:0]    cmd_load_data,
  output logic [1:0]    cmd_load_scale,
  output logic [3:0]    cmd_load_buffer,
  output logic [1:0]    cmd_load_second,
  output logic [3:0]    cmd_load_second_buffer,
  output logic [1:0]    cmd_load_scale_half,
  output logic [1:0]    cmd_load_bypass,
  output logic [1:0]    cmd_emit_valid,
  output logic [3:0]    cmd_emit_buffer,
  output logic [5:0]    cmd_emit_index,
  output logic [5:0]    cmd_emit_format,
  output logic          cmd_pack_valid,
  output logic          cmd_pack_register,
  output logic [1:0]    cmd_pack_position,
  output logic          cmd_pack_first,
  output logic [2:0]    cmd_pack_format,
  output logic [4:0]    cmd_pack_row,
  input  logic          test_enable,
  input  logic [2:0]    slice_id,
  input  logic [255:0]  bank_data,
  input  logic [1023:0] lanes_in,
  output logic [1:0]    read_enable,
  output logic [15:0]   read_row,
  output logic [127:0]  send_data,
  output logic          stage_write_enable,
  output logic [5:0]    stage_write_address,
  output logic [127:0]  stage_write_data,
  output logic          stage_read_enable,
  output logic [5:0]    stage_read_pin_address,
  output logic          lemma_receive_fresh,
  output logic          lemma_second_fresh
);

  // Sequencer
  logic          rotate_valid;
  logic [2:0]    rotate_amount;
  logic [8:0]    cmd_transpose_start;
  logic [2:0]    cmd_transpose_step;
  logic [1:0]    cmd_transpose_mode;
  logic          cmd_transpose_load_valid;
  logic          cmd_transpose_load_scale;
  logic          cmd_transpose_load_bank;
  logic          cmd_beat_valid;
  logic          cmd_beat_pair;
  logic [2:0]    cmd_beat_format;
  logic          cmd_receive_capture;
  logic          cmd_stage_write_valid;
  logic          cmd_stage_write_phase;
  logic          cmd_stage_write_operand;
  logic          cmd_stage_write_slot;
  logic [2:0]    cmd_stage_write_step;
  logic          cmd_stage_read_valid;
  logic [5:0]    cmd_stage_read_address;

  pku_sequencer u_sequencer (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .core_open               (core_open),
    .issue_valid             (issue_valid),
    .issue_transpose         (issue_transpose),
    .issue_format            (issue_format),
    .issue_start             (issue_start),
    .pack_done               (pack_done),
    .unpack_done             (unpack_done),
    .pack_row_valid          (pack_row_valid),
    .pack_ready_if_idle      (pack_ready_if_idle),
    .pack_ready_if_taken     (pack_ready_if_taken),
    .operand_transfer        (operand_transfer),
    .arrive_valid            (arrive_valid),
    .arrive_last             (arrive_last),
    .noc_want                (noc_want),
    .noc_write               (noc_write),
    .noc_bank                (noc_bank),
    .noc_row                 (noc_row),
    .noc_grant               (noc_grant),
    .rotate_valid            (rotate_valid),
    .rotate_amount           (rotate_amount),
    .cmd_bank_op             (cmd_bank_op),
    .cmd_bank_row            (cmd_bank_row),
    .cmd_scale_mask          (cmd_scale_mask),
    .cmd_transpose_start     (cmd_transpose_start),
    .cmd_transpose_step      (cmd_transpose_step),
    .cmd_transpose_mode      (cmd_transpose_mode),
    .cmd_load_valid          (cmd_load_valid),
    .cmd_load_stage          (cmd_load_stage),
    .cmd_load_bank           (cmd_load_bank),
    .cmd_load_data           (cmd_load_data),
    .cmd_load_scale          (cmd_load_scale),
    .cmd_load_buffer         (cmd_load_buffer),
    .cmd_load_second         (cmd_load_second),
    .cmd_load_second_buffer  (cmd_load_second_buffer),
    .cmd_load_scale_half     (cmd_load_scale_half),
    .cmd_load_bypass         (cmd_load_bypass),
    .cmd_transpose_load_valid(cmd_transpose_load_valid),
    .cmd_transpose_load_scale(cmd_transpose_load_scale),
    .cmd_transpose_load_bank (cmd_transpose_load_bank),
    .cmd_emit_valid          (cmd_emit_valid),
    .cmd_emit_buffer         (cmd_emit_buffer),
    .cmd_emit_index          (cmd_emit_index),
    .cmd_emit_format         (cmd_emit_format),
    .cmd_beat_valid          (cmd_beat_valid),
    .cmd_beat_pair           (cmd_beat_pair),
    .cmd_beat_format         (cmd_beat_format),
    .cmd_receive_capture     (cmd_receive_capture),
    .cmd_stage_write_valid   (cmd_stage_write_valid),
    .cmd_stage_write_phase   (cmd_stage_write_phase),
    .cmd_stage_write_operand (cmd_stage_write_operand),
    .cmd_stage_write_slot    (cmd_stage_write_slot),
    .cmd_stage_write_step    (cmd_stage_write_step),
    .cmd_stage_read_valid    (cmd_stage_read_valid),
    .cmd_stage_read_address  (cmd_stage_read_address),
    .cmd_pack_valid          (cmd_pack_valid),
    .cmd_pack_register       (cmd_pack_register),
    .cmd_pack_position       (cmd_pack_position),
    .cmd_pack_first          (cmd_pack_first),
    .cmd_pack_format         (cmd_pack_format),
    .cmd_pack_row            (cmd_pack_row)
  );

  // Rotator, gated as in the top
  logic          rotate_stage;
  logic          rotator_clk;
  logic [1023:0] rotator_in;
  logic          rotator_out_valid;
  logic [1023:0] rotator_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_stage <= 1'b0;
    end else begin
      rotate_stage <= rotate_valid;
    end
  end

  pku_clock_gate u_rotator_gate (
    .clk        (clk),
    .enable     (rotate_valid | rotate_stage | !rst_n),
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
    .rst_n    (rst_n),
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
    if (!rst_n) begin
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

  logic [127:0] stage_data;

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

  // Compare staging at the macro pins, address and data only while enabled
  // Equal pins in every cycle keep equal contents, so the macros themselves
  // stay out of the scope.
  assign stage_write_enable = stage_write_valid;
  assign stage_write_address = stage_write_valid ? u_transpose_lane.write_address : '0;
  assign stage_write_data = stage_write_valid ? {u_transpose_lane.output_row[1], u_transpose_lane.output_row[0]} : '0;
  assign stage_read_enable = stage_read_valid;
  assign stage_read_pin_address = stage_read_valid ? stage_read_address : '0;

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

endmodule

