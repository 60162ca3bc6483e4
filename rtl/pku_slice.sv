// Lucca-PKU slice

module pku_slice
  import pku_pkg::*;
(
  input  logic         ck_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [2:0]   cmd_slice_id,

  input  logic [5:0]   cmd_bank_op,
  input  logic [15:0]  cmd_bank_row,
  input  logic [15:0]  cmd_scale_mask,
  input  logic [8:0]   cmd_transpose_start,
  input  logic [2:0]   cmd_transpose_step,
  input  logic [1:0]   cmd_transpose_mode,

  input  logic [1:0]   cmd_load_valid,
  input  logic [1:0]   cmd_load_stage,
  input  logic [1:0]   cmd_load_bank,
  input  logic [1:0]   cmd_load_data,
  input  logic [1:0]   cmd_load_scale,
  input  logic [3:0]   cmd_load_buffer,
  input  logic [1:0]   cmd_load_second,
  input  logic [3:0]   cmd_load_second_buffer,
  input  logic [1:0]   cmd_load_scale_half,
  input  logic [1:0]   cmd_load_bypass,
  input  logic         cmd_transpose_load_valid,
  input  logic         cmd_transpose_load_scale,
  input  logic         cmd_transpose_load_bank,

  input  logic [1:0]   cmd_emit_valid,
  input  logic [3:0]   cmd_emit_buffer,
  input  logic [5:0]   cmd_emit_index,
  input  logic [5:0]   cmd_emit_format,
  input  logic         cmd_beat_valid,
  input  logic         cmd_beat_pair,
  input  logic [2:0]   cmd_beat_format,

  input  logic         cmd_receive_capture,
  input  logic         cmd_stage_write_valid,
  input  logic         cmd_stage_write_phase,
  input  logic         cmd_stage_write_operand,
  input  logic         cmd_stage_write_slot,
  input  logic [2:0]   cmd_stage_write_step,
  input  logic         cmd_stage_read_valid,
  input  logic [5:0]   cmd_stage_read_address,

  input  logic         cmd_pack_valid,
  input  logic         cmd_pack_register,
  input  logic [1:0]   cmd_pack_position,
  input  logic         cmd_pack_first,
  input  logic [2:0]   cmd_pack_format,
  input  logic [4:0]   cmd_pack_row,

  input  logic         noc_write_valid,
  input  logic         noc_write_start,
  input  logic         noc_write_half,
  input  logic [1:0]   noc_write_mask,
  input  logic [63:0]  noc_write_data,
  input  logic         noc_read_valid,
  input  logic         noc_read_bank,
  input  logic         noc_read_half,
  output logic [63:0]  noc_read_data,

  output logic [127:0] rot_send_data,
  input  logic         rot_receive_valid,
  input  logic [127:0] rot_receive_data,

  output logic [7:0]   exp_slice,
  input  logic [7:0]   exp_row,

  input  logic         me_pack_valid,
  input  logic [127:0] me_pack_data,
  output logic [63:0]  me_srca_data,
  output logic [63:0]  me_srcb_data
);

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Pipeline the reset
  logic [SLICE_RESET_STAGES-1:0] reset_stage;
  logic                          rst_n;

  always_ff @(posedge ck_core) begin
    reset_stage <= {reset_stage[SLICE_RESET_STAGES-2:0], rst_core_n};
  end

  assign rst_n = reset_stage[SLICE_RESET_STAGES-1];

  // Register the command inputs
  logic [2:0]  slice_id;
  logic [5:0]  bank_op;
  logic [15:0] bank_row;
  logic [15:0] scale_mask;
  logic [8:0]  transpose_start;
  logic [2:0]  transpose_step;
  logic [1:0]  transpose_mode;
  logic [1:0]  load_valid;
  logic [1:0]  load_stage;
  logic [1:0]  load_bank;
  logic [1:0]  load_data;
  logic [1:0]  load_scale;
  logic [3:0]  load_buffer;
  logic [1:0]  load_second;
  logic [3:0]  load_second_buffer;
  logic [1:0]  load_scale_half;
  logic [1:0]  load_bypass;
  logic        transpose_load_valid;
  logic        transpose_load_scale;
  logic        transpose_load_bank;
  logic [1:0]  emit_valid;
  logic [3:0]  emit_buffer;
  logic [5:0]  emit_index;
  logic [5:0]  emit_format;
  logic        beat_valid;
  logic        beat_pair;
  logic [2:0]  beat_format;
  logic        receive_capture;
  logic        stage_write_valid;
  logic        stage_write_phase;
  logic        stage_write_operand;
  logic        stage_write_slot;
  logic [2:0]  stage_write_step;
  logic        stage_read_valid;
  logic [5:0]  stage_read_address;
  logic        pack_valid;
  logic        pack_register;
  logic [1:0]  pack_position;
  logic        pack_first;
  logic [2:0]  pack_format;
  logic [4:0]  pack_row;
  logic        piece_valid;
  logic        piece_start;
  logic        piece_half;
  logic [1:0]  piece_mask;
  logic [63:0] piece_data;
  logic        noc_load_valid;
  logic        noc_load_bank;
  logic        noc_load_half;

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      bank_op <= '0;
      load_valid <= '0;
      transpose_load_valid <= 1'b0;
      emit_valid <= '0;
      beat_valid <= 1'b0;
      receive_capture <= 1'b0;
      stage_write_valid <= 1'b0;
      stage_read_valid <= 1'b0;
      pack_valid <= 1'b0;
      piece_valid <= 1'b0;
      piece_start <= 1'b0;
      noc_load_valid <= 1'b0;
    end else begin
      bank_op <= cmd_bank_op;
      load_valid <= cmd_load_valid;
      transpose_load_valid <= cmd_transpose_load_valid;
      emit_valid <= cmd_emit_valid;
      beat_valid <= cmd_beat_valid;
      receive_capture <= cmd_receive_capture;
      stage_write_valid <= cmd_stage_write_valid;
      stage_read_valid <= cmd_stage_read_valid;
      pack_valid <= cmd_pack_valid;
      piece_valid <= noc_write_valid;
      piece_start <= noc_write_start;
      noc_load_valid <= noc_read_valid;
    end
  end

  always_ff @(posedge ck_core) begin
    slice_id <= cmd_slice_id;
    bank_row <= cmd_bank_row;
    scale_mask <= cmd_scale_mask;
    transpose_start <= cmd_transpose_start;
    transpose_step <= cmd_transpose_step;
    transpose_mode <= cmd_transpose_mode;
    load_stage <= cmd_load_stage;
    load_bank <= cmd_load_bank;
    load_data <= cmd_load_data;
    load_scale <= cmd_load_scale;
    load_buffer <= cmd_load_buffer;
    load_second <= cmd_load_second;
    load_second_buffer <= cmd_load_second_buffer;
    load_scale_half <= cmd_load_scale_half;
    load_bypass <= cmd_load_bypass;
    transpose_load_scale <= cmd_transpose_load_scale;
    transpose_load_bank <= cmd_transpose_load_bank;
    emit_buffer <= cmd_emit_buffer;
    emit_index <= cmd_emit_index;
    emit_format <= cmd_emit_format;
    beat_pair <= cmd_beat_pair;
    beat_format <= cmd_beat_format;
    stage_write_phase <= cmd_stage_write_phase;
    stage_write_operand <= cmd_stage_write_operand;
    stage_write_slot <= cmd_stage_write_slot;
    stage_write_step <= cmd_stage_write_step;
    stage_read_address <= cmd_stage_read_address;
    pack_register <= cmd_pack_register;
    pack_position <= cmd_pack_position;
    pack_first <= cmd_pack_first;
    pack_format <= cmd_pack_format;
    pack_row <= cmd_pack_row;
    piece_half <= noc_write_half;
    piece_mask <= noc_write_mask;
    noc_load_bank <= noc_read_bank;
    noc_load_half <= noc_read_half;
  end

  // Capture the write piece only when one arrives
  logic piece_clk;

  pku_clock_gate u_piece_gate (
    .clk        (ck_core),
    .enable     (noc_write_valid),
    .test_enable(test_enable),
    .gated_clk  (piece_clk)
  );

  always_ff @(posedge piece_clk) begin
    piece_data <= noc_write_data;
  end

  // Pack lanes
  logic [127:0] pack_word0;
  logic [127:0] pack_word1;
  logic [31:0]  scale_word;

  pku_pack_lane u_pack_lane (
    .clk           (ck_core),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .slice_id      (slice_id),
    .row_in_valid  (me_pack_valid),
    .row_in_data   (me_pack_data),
    .slice_exponent(exp_slice),
    .row_exponent  (exp_row),
    .land_valid    (pack_valid),
    .land_register (pack_register),
    .land_position (pack_position),
    .land_first    (pack_first),
    .land_format   (pack_format),
    .land_row      (pack_row),
    .word0         (pack_word0),
    .word1         (pack_word1),
    .scale_word    (scale_word)
  );

  // NoC lane
  logic [127:0] noc_word;
  logic         noc_dirty;
  logic [255:0] bank_data;

  pku_noc_lane u_noc_lane (
    .clk        (ck_core),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .write_valid(piece_valid),
    .write_start(piece_start),
    .write_half (piece_half),
    .write_mask (piece_mask),
    .write_data (piece_data),
    .word       (noc_word),
    .word_dirty (noc_dirty),
    .bank_data  (bank_data),
    .read_valid (noc_load_valid),
    .read_bank  (noc_load_bank),
    .read_half  (noc_load_half),
    .read_data  (noc_read_data)
  );

  // Transpose lane
  logic [1:0]   transpose_enable;
  logic [15:0]  transpose_row;
  logic [127:0] stage_data;

  pku_transpose_lane u_transpose_lane (
    .clk                (ck_core),
    .test_enable        (test_enable),
    .slice_id           (slice_id),
    .read_start         (transpose_start),
    .read_step          (transpose_step),
    .read_mode          (transpose_mode),
    .read_enable        (transpose_enable),
    .read_row           (transpose_row),
    .bank_data          (bank_data),
    .load_valid         (transpose_load_valid),
    .load_scale         (transpose_load_scale),
    .load_bank          (transpose_load_bank),
    .beat_valid         (beat_valid),
    .beat_pair          (beat_pair),
    .beat_format        (beat_format),
    .send_data          (rot_send_data),
    .receive_valid      (rot_receive_valid),
    .receive_data       (rot_receive_data),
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

  // Unpack lanes, A then B
  logic [63:0] operand_data [2];

  for (genvar operand = 0; operand < 2; operand++) begin : g_unpack
    pku_unpack_lane u_unpack_lane (
      .clk            (ck_core),
      .test_enable    (test_enable),
      .bank_data      (bank_data),
      .load_valid     (load_valid[operand]),
      .load_stage     (load_stage[operand]),
      .load_bank      (load_bank[operand]),
      .load_data      (load_data[operand]),
      .load_buffer    (load_buffer[2*operand +: 2]),
      .load_second    (load_second[operand]),
      .load_second_buffer(load_second_buffer[2*operand +: 2]),
      .load_scale     (load_scale[operand]),
      .load_scale_half(load_scale_half[operand]),
      .load_bypass    (load_bypass[operand]),
      .emit_valid     (emit_valid[operand]),
      .emit_buffer    (emit_buffer[2*operand +: 2]),
      .emit_index     (emit_index[3*operand +: 3]),
      .emit_format    (emit_format[3*operand +: 3]),
      .stage_data     (stage_data),
      .operand_data   (operand_data[operand])
    );
  end

  // Check that a scale word loaded with its data word gives that word its lower half
  // The lanes take the lower half in that case whatever load_scale_half says.
  // Check nothing until rst_n has been low for eight cycles in a row, because
  // it comes from flops that start at any value and can fall for a few cycles
  // on their own. Only this assertion reads the flag, so synthesis removes
  // it.
  logic [3:0] reset_low = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge ck_core) begin
    if (rst_n) begin
      reset_low <= '0;
    end else if (reset_low != 4'd8) begin
      reset_low <= reset_low + 4'd1;
    end
    if (!rst_n && (reset_low == 4'd7)) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge ck_core) begin
    if (rst_n && reset_seen) begin
      for (int operand = 0; operand < 2; operand++) begin
        assert (!(load_valid[operand] && load_bypass[operand] && load_scale_half[operand]))
          else $error("operand %0d took a bypassed scale word's upper half", operand);
      end
    end
  end

  assign me_srca_data = operand_data[0];
  assign me_srcb_data = operand_data[1];

  // Bank scheduler and banks
  logic [1:0]   ram_enable;
  logic [1:0]   ram_write;
  logic [15:0]  ram_address;
  logic [255:0] ram_write_data;

  pku_bank_sched u_bank_sched (
    .slice_id         (slice_id),
    .bank_op          (bank_op),
    .bank_row         (bank_row),
    .scale_mask       (scale_mask),
    .transpose_enable (transpose_enable),
    .transpose_row    (transpose_row),
    .pack_word0       (pack_word0),
    .pack_word1       (pack_word1),
    .scale_word       (scale_word),
    .noc_word         (noc_word),
    .noc_dirty        (noc_dirty),
    .ram_enable       (ram_enable),
    .ram_write        (ram_write),
    .ram_address      (ram_address),
    .ram_write_data   (ram_write_data)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    pku_bank_ram u_bank_ram (
      .clk       (ck_core),
      .enable    (ram_enable[bank]),
      .write     (ram_write[bank]),
      .address   (ram_address[8*bank +: 8]),
      .write_data(ram_write_data[128*bank +: 128]),
      .read_data (bank_data[128*bank +: 128])
    );
  end

endmodule
