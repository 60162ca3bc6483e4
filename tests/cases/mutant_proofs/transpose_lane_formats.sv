// Transpose lane with issued formats

module transpose_lane_formats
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
  output logic [127:0] stage_data
);

  // Hold the beat format to the stored formats that an unpack issues with
  // The command unit maps the reserved codes 5 to 7 to BF16 when it issues,
  // so a beat never carries them. Cycles without a beat keep any value.
  logic [2:0] lane_format;

  assign lane_format = beat_valid ? unpack_source(beat_format) : beat_format;

  pku_transpose_lane u_lane (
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
    .beat_format         (lane_format),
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

endmodule
