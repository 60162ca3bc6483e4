// Staging reads and the unpack lanes that load them

module staging_loads
  import pku_pkg::*;
(
  input  logic         clk,
  input  logic         test_enable,
  input  logic [2:0]   slice_id,
  input  logic [8:0]   read_start,
  input  logic [2:0]   read_step,
  input  logic [1:0]   read_mode,
  output logic [1:0]   read_enable,
  output logic [15:0]  read_row,
  input  logic [255:0] bank_data,
  input  logic         load_valid,
  input  logic         load_scale,
  input  logic         load_bank,
  input  logic         beat_valid,
  input  logic         beat_pair,
  input  logic [2:0]   beat_format,
  output logic [127:0] send_data,
  input  logic         receive_valid,
  input  logic [127:0] receive_data,
  input  logic         receive_capture,
  input  logic         stage_write_valid,
  input  logic         stage_write_phase,
  input  logic         stage_write_operand,
  input  logic         stage_write_slot,
  input  logic [2:0]   stage_write_step,
  input  logic         stage_read_valid,
  input  logic [5:0]   stage_read_address,
  input  logic [255:0] unpack_bank_data,
  input  logic [1:0]   unpack_load_valid,
  input  logic [1:0]   unpack_load_stage,
  input  logic [1:0]   unpack_load_bank,
  input  logic [1:0]   unpack_load_data,
  input  logic [1:0]   unpack_load_scale,
  input  logic [3:0]   unpack_load_buffer,
  input  logic [1:0]   unpack_load_second,
  input  logic [3:0]   unpack_load_second_buffer,
  input  logic [1:0]   unpack_load_scale_half,
  input  logic [1:0]   unpack_load_bypass,
  input  logic [1:0]   unpack_emit_valid,
  input  logic [3:0]   unpack_emit_buffer,
  input  logic [5:0]   unpack_emit_index,
  input  logic [5:0]   unpack_emit_format,
  output logic [127:0] operand_data
);

  // Load from staging only in the cycle after a staging read
  // The sequencer loads an operand's row pair one cycle after the slice
  // reads it, and the slice registers both commands alike.
  logic read_seen;
  logic [1:0] load_stage;

  always_ff @(posedge clk) begin
    read_seen <= stage_read_valid;
  end

  assign load_stage = unpack_load_stage & ~(unpack_load_valid & {2{!read_seen}});

  logic [127:0] stage_data;

  pku_transpose_lane u_transpose_lane (
    .clk                 (clk),
    .test_enable         (test_enable),
    .slice_id            (slice_id),
    .read_start          (read_start),
    .read_step           (read_step),
    .read_mode           (read_mode),
    .read_enable         (read_enable),
    .read_row            (read_row),
    .bank_data           (bank_data),
    .load_valid          (load_valid),
    .load_scale          (load_scale),
    .load_bank           (load_bank),
    .beat_valid          (beat_valid),
    .beat_pair           (beat_pair),
    .beat_format         (beat_format),
    .send_data           (send_data),
    .receive_valid       (receive_valid),
    .receive_data        (receive_data),
    .receive_capture     (receive_capture),
    .stage_write_valid   (stage_write_valid),
    .stage_write_phase   (stage_write_phase),
    .stage_write_operand (stage_write_operand),
    .stage_write_slot    (stage_write_slot),
    .stage_write_step    (stage_write_step),
    .stage_read_valid    (stage_read_valid),
    .stage_read_address  (stage_read_address),
    .stage_data          (stage_data)
  );

  for (genvar operand = 0; operand < 2; operand++) begin : g_unpack
    pku_unpack_lane u_unpack_lane (
      .clk            (clk),
      .test_enable    (test_enable),
      .bank_data      (unpack_bank_data),
      .load_valid     (unpack_load_valid[operand]),
      .load_stage     (load_stage[operand]),
      .load_bank      (unpack_load_bank[operand]),
      .load_data      (unpack_load_data[operand]),
      .load_buffer    (unpack_load_buffer[2*operand +: 2]),
      .load_second    (unpack_load_second[operand]),
      .load_second_buffer(unpack_load_second_buffer[2*operand +: 2]),
      .load_scale     (unpack_load_scale[operand]),
      .load_scale_half(unpack_load_scale_half[operand]),
      .load_bypass    (unpack_load_bypass[operand]),
      .emit_valid     (unpack_emit_valid[operand]),
      .emit_buffer    (unpack_emit_buffer[2*operand +: 2]),
      .emit_index     (unpack_emit_index[3*operand +: 3]),
      .emit_format    (unpack_emit_format[3*operand +: 3]),
      .stage_data     (stage_data),
      .operand_data   (operand_data[64*operand +: 64])
    );
  end

endmodule
