// Lucca-PKU top level

module pku_top
  import pku_pkg::*;
(
  input  logic          ck_core,
  input  logic          rst_core_n,
  input  logic          ck_cfg,
  input  logic          rst_cfg_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [36:0]   scan_in,
  output logic [36:0]   scan_out,

  output logic          me_srca_valid,
  input  logic          me_srca_ready,
  output logic [511:0]  me_srca_data,
  output logic          me_srca_last,
  output logic          me_srcb_valid,
  input  logic          me_srcb_ready,
  output logic [511:0]  me_srcb_data,
  output logic          me_srcb_last,
  input  logic          me_pack_valid,
  output logic          me_pack_ready,
  input  logic [1023:0] me_pack_data,

  input  logic          noc_in_valid,
  output logic          noc_in_ready,
  input  logic          noc_in_write,
  input  logic [1:0]    noc_in_cb,
  input  logic [4:0]    noc_in_tile,
  input  logic [5:0]    noc_in_beat,
  input  logic [255:0]  noc_in_data,
  output logic          noc_out_valid,
  input  logic          noc_out_ready,
  output logic [255:0]  noc_out_data,

  input  logic          ptr_in_op_valid,
  output logic          ptr_in_op_ready,
  input  logic [1:0]    ptr_in_op_kind,
  input  logic [1:0]    ptr_in_op_cb,
  input  logic          ptr_in_op_transpose,
  input  logic          ptr_in_upd_valid,
  output logic          ptr_in_upd_ready,
  input  logic [1:0]    ptr_in_upd_cb,
  input  logic          ptr_in_upd_pop,
  input  logic [5:0]    ptr_in_upd_tiles,
  output logic          ptr_out_valid,
  input  logic          ptr_out_ready,
  output logic [1:0]    ptr_out_kind,
  output logic [1:0]    ptr_out_cb,

  input  logic          cfg_req,
  output logic          cfg_ack,
  input  logic          cfg_write,
  input  logic [7:0]    cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic [31:0]   cfg_rdata
);

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // Synchronize the resets
  logic core_sync_n;
  logic cfg_sync_n;

  pku_reset_sync u_reset_core (
    .clk       (ck_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_sync_n(core_sync_n)
  );

  pku_reset_sync u_reset_cfg (
    .clk       (ck_cfg),
    .rst_pin_n (rst_cfg_n),
    .test_mode (test_mode),
    .rst_sync_n(cfg_sync_n)
  );

  // Pipeline the core reset along the spine, and keep a copy of the slices'
  // own stages so that the top releases with the last slice stage
  logic [SPINE_RESET_STAGES-1:0] spine_reset;
  logic [SLICE_RESET_STAGES-1:0] release_copy;
  logic                          rst_n;
  logic                          core_open;

  always_ff @(posedge ck_core) begin
    spine_reset <= {spine_reset[SPINE_RESET_STAGES-2:0], core_sync_n};
    release_copy <= {release_copy[SLICE_RESET_STAGES-2:0], spine_reset[SPINE_RESET_STAGES-1]};
  end

  assign rst_n = release_copy[SLICE_RESET_STAGES-1];

  // Close the ports at once when the pin falls
  assign core_open = core_sync_n & rst_n;

  // Register port
  logic        core_req;
  logic        core_write;
  logic [7:0]  core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_alive;
  logic        cfg_ack_flop;
  logic [35:0] cb_base;
  logic [11:0] cb_format;
  logic [3:0]  cb_layout;
  logic [23:0] cb_depth;
  logic [19:0] cb_stride;
  logic [3:0]  cb_conf_written;
  logic [2:0]  busy;
  logic [23:0] cb_occupancy;
  logic [19:0] cb_read_slot;
  logic [19:0] cb_write_slot;

  pku_cfg_front u_cfg_front (
    .ck_cfg      (ck_cfg),
    .rst_n       (cfg_sync_n),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack_flop(cfg_ack_flop),
    .cfg_rdata   (cfg_rdata),
    .core_req    (core_req),
    .core_write  (core_write),
    .core_addr   (core_addr),
    .core_wdata  (core_wdata),
    .core_ack    (core_ack),
    .core_rdata  (core_rdata),
    .core_alive  (core_alive)
  );

  // The register file behind the acknowledge is in ck_core, so both resets
  // close it
  assign cfg_ack = cfg_ack_flop & cfg_sync_n & core_sync_n;

  pku_regfile #(
    .PACK_LANES(PACK_LANES)
  ) u_regfile (
    .clk            (ck_core),
    .rst_n          (rst_n),
    .cfg_req        (core_req),
    .cfg_write      (core_write),
    .cfg_addr       (core_addr),
    .cfg_wdata      (core_wdata),
    .cfg_ack        (core_ack),
    .cfg_rdata      (core_rdata),
    .alive          (core_alive),
    .cb_base        (cb_base),
    .cb_format      (cb_format),
    .cb_layout      (cb_layout),
    .cb_depth       (cb_depth),
    .cb_stride      (cb_stride),
    .cb_conf_written(cb_conf_written),
    .busy           (busy),
    .cb_occupancy   (cb_occupancy),
    .cb_read_slot   (cb_read_slot),
    .cb_write_slot  (cb_write_slot)
  );

  // Command and credit unit
  logic [15:0] noc_accepted;
  logic        noc_accept_now;
  logic [15:0] noc_written;
  logic        noc_flush;
  logic [2:0]  issue_valid;
  logic        issue_transpose;
  logic [2:0]  issue_format;
  logic [8:0]  issue_start;
  logic        pack_done;
  logic [1:0]  unpack_done;

  pku_cmd_unit u_cmd_unit (
    .clk                (ck_core),
    .rst_n              (rst_n),
    .core_open          (core_open),
    .ptr_in_op_valid    (ptr_in_op_valid),
    .ptr_in_op_ready    (ptr_in_op_ready),
    .ptr_in_op_kind     (ptr_in_op_kind),
    .ptr_in_op_cb       (ptr_in_op_cb),
    .ptr_in_op_transpose(ptr_in_op_transpose),
    .ptr_in_upd_valid   (ptr_in_upd_valid),
    .ptr_in_upd_ready   (ptr_in_upd_ready),
    .ptr_in_upd_cb      (ptr_in_upd_cb),
    .ptr_in_upd_pop     (ptr_in_upd_pop),
    .ptr_in_upd_tiles   (ptr_in_upd_tiles),
    .ptr_out_valid      (ptr_out_valid),
    .ptr_out_ready      (ptr_out_ready),
    .ptr_out_kind       (ptr_out_kind),
    .ptr_out_cb         (ptr_out_cb),
    .cb_base            (cb_base),
    .cb_format          (cb_format),
    .cb_depth           (cb_depth),
    .cb_stride          (cb_stride),
    .cb_conf_written    (cb_conf_written),
    .busy               (busy),
    .cb_occupancy       (cb_occupancy),
    .cb_read_slot       (cb_read_slot),
    .cb_write_slot      (cb_write_slot),
    .noc_accepted       (noc_accepted),
    .noc_accept_now     (noc_accept_now),
    .noc_written        (noc_written),
    .noc_flush          (noc_flush),
    .issue_valid        (issue_valid),
    .issue_transpose    (issue_transpose),
    .issue_format       (issue_format),
    .issue_start        (issue_start),
    .pack_done          (pack_done),
    .srca_done          (unpack_done[0]),
    .srcb_done          (unpack_done[1])
  );

  // Math engine port unit
  logic          pack_ready_if_idle;
  logic          pack_ready_if_taken;
  logic          pack_row_valid;
  logic [1023:0] pack_row_data;
  logic [1:0]    arrive_valid;
  logic [1:0]    arrive_last;
  logic [511:0]  slice_srca;
  logic [511:0]  slice_srcb;
  logic [1:0]    operand_transfer;

  pku_me_port u_me_port (
    .clk                (ck_core),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .core_open          (core_open),
    .me_pack_valid      (me_pack_valid),
    .me_pack_ready      (me_pack_ready),
    .me_pack_data       (me_pack_data),
    .pack_ready_if_idle (pack_ready_if_idle),
    .pack_ready_if_taken(pack_ready_if_taken),
    .pack_row_valid     (pack_row_valid),
    .pack_row_data      (pack_row_data),
    .me_srca_valid      (me_srca_valid),
    .me_srca_ready      (me_srca_ready),
    .me_srca_data       (me_srca_data),
    .me_srca_last       (me_srca_last),
    .me_srcb_valid      (me_srcb_valid),
    .me_srcb_ready      (me_srcb_ready),
    .me_srcb_data       (me_srcb_data),
    .me_srcb_last       (me_srcb_last),
    .arrive_valid       (arrive_valid),
    .arrive_last        (arrive_last),
    .arrive_srca        (slice_srca),
    .arrive_srcb        (slice_srcb),
    .operand_transfer   (operand_transfer)
  );

  // NoC unit
  logic [7:0]   piece_valid;
  logic         piece_start;
  logic         piece_half;
  logic [1:0]   piece_mask;
  logic [511:0] piece_data;
  logic         noc_read_valid;
  logic         noc_read_bank;
  logic         noc_read_half;
  logic [511:0] noc_read_data;
  logic         noc_want;
  logic         noc_write;
  logic         noc_bank;
  logic [7:0]   noc_row;
  logic         noc_grant;

  pku_noc_unit u_noc_unit (
    .clk              (ck_core),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .core_open        (core_open),
    .noc_in_valid     (noc_in_valid),
    .noc_in_ready     (noc_in_ready),
    .noc_in_write     (noc_in_write),
    .noc_in_cb        (noc_in_cb),
    .noc_in_tile      (noc_in_tile),
    .noc_in_beat      (noc_in_beat),
    .noc_in_data      (noc_in_data),
    .noc_out_valid    (noc_out_valid),
    .noc_out_ready    (noc_out_ready),
    .noc_out_data     (noc_out_data),
    .cb_base          (cb_base),
    .cb_format        (cb_format),
    .cb_layout        (cb_layout),
    .cb_stride        (cb_stride),
    .slice_write_valid(piece_valid),
    .slice_write_start(piece_start),
    .slice_write_half (piece_half),
    .slice_write_mask (piece_mask),
    .slice_write_data (piece_data),
    .slice_read_valid (noc_read_valid),
    .slice_read_bank  (noc_read_bank),
    .slice_read_half  (noc_read_half),
    .slice_read_data  (noc_read_data),
    .request_valid    (noc_want),
    .request_write    (noc_write),
    .request_bank     (noc_bank),
    .request_row      (noc_row),
    .grant            (noc_grant),
    .accepted_beats   (noc_accepted),
    .accept_now       (noc_accept_now),
    .written_beats    (noc_written),
    .flush_request    (noc_flush)
  );

  // Sequencer
  logic        rotate_valid;
  logic [2:0]  rotate_amount;
  logic [5:0]  cmd_bank_op;
  logic [15:0] cmd_bank_row;
  logic [15:0] cmd_scale_mask;
  logic [8:0]  cmd_transpose_start;
  logic [2:0]  cmd_transpose_step;
  logic [1:0]  cmd_transpose_mode;
  logic [1:0]  cmd_load_valid;
  logic [1:0]  cmd_load_stage;
  logic [1:0]  cmd_load_bank;
  logic [1:0]  cmd_load_data;
  logic [1:0]  cmd_load_scale;
  logic [3:0]  cmd_load_buffer;
  logic [1:0]  cmd_load_second;
  logic [3:0]  cmd_load_second_buffer;
  logic [1:0]  cmd_load_scale_half;
  logic [1:0]  cmd_load_bypass;
  logic        cmd_transpose_load_valid;
  logic        cmd_transpose_load_scale;
  logic        cmd_transpose_load_bank;
  logic [1:0]  cmd_emit_valid;
  logic [3:0]  cmd_emit_buffer;
  logic [5:0]  cmd_emit_index;
  logic [5:0]  cmd_emit_format;
  logic        cmd_beat_valid;
  logic        cmd_beat_pair;
  logic [2:0]  cmd_beat_format;
  logic        cmd_receive_capture;
  logic        cmd_stage_write_valid;
  logic        cmd_stage_write_phase;
  logic        cmd_stage_write_operand;
  logic        cmd_stage_write_slot;
  logic [2:0]  cmd_stage_write_step;
  logic        cmd_stage_read_valid;
  logic [5:0]  cmd_stage_read_address;
  logic        cmd_pack_valid;
  logic        cmd_pack_register;
  logic [1:0]  cmd_pack_position;
  logic        cmd_pack_first;
  logic [2:0]  cmd_pack_format;
  logic [4:0]  cmd_pack_row;

  pku_sequencer u_sequencer (
    .clk                    (ck_core),
    .rst_n                  (rst_n),
    .core_open              (core_open),
    .issue_valid            (issue_valid),
    .issue_transpose        (issue_transpose),
    .issue_format           (issue_format),
    .issue_start            (issue_start),
    .pack_done              (pack_done),
    .unpack_done            (unpack_done),
    .pack_row_valid         (pack_row_valid),
    .pack_ready_if_idle     (pack_ready_if_idle),
    .pack_ready_if_taken    (pack_ready_if_taken),
    .operand_transfer       (operand_transfer),
    .arrive_valid           (arrive_valid),
    .arrive_last            (arrive_last),
    .noc_want               (noc_want),
    .noc_write              (noc_write),
    .noc_bank               (noc_bank),
    .noc_row                (noc_row),
    .noc_grant              (noc_grant),
    .rotate_valid           (rotate_valid),
    .rotate_amount          (rotate_amount),
    .cmd_bank_op            (cmd_bank_op),
    .cmd_bank_row           (cmd_bank_row),
    .cmd_scale_mask         (cmd_scale_mask),
    .cmd_transpose_start    (cmd_transpose_start),
    .cmd_transpose_step     (cmd_transpose_step),
    .cmd_transpose_mode     (cmd_transpose_mode),
    .cmd_load_valid         (cmd_load_valid),
    .cmd_load_stage         (cmd_load_stage),
    .cmd_load_bank          (cmd_load_bank),
    .cmd_load_data          (cmd_load_data),
    .cmd_load_scale         (cmd_load_scale),
    .cmd_load_buffer        (cmd_load_buffer),
    .cmd_load_second        (cmd_load_second),
    .cmd_load_second_buffer (cmd_load_second_buffer),
    .cmd_load_scale_half    (cmd_load_scale_half),
    .cmd_load_bypass        (cmd_load_bypass),
    .cmd_transpose_load_valid(cmd_transpose_load_valid),
    .cmd_transpose_load_scale(cmd_transpose_load_scale),
    .cmd_transpose_load_bank(cmd_transpose_load_bank),
    .cmd_emit_valid         (cmd_emit_valid),
    .cmd_emit_buffer        (cmd_emit_buffer),
    .cmd_emit_index         (cmd_emit_index),
    .cmd_emit_format        (cmd_emit_format),
    .cmd_beat_valid         (cmd_beat_valid),
    .cmd_beat_pair          (cmd_beat_pair),
    .cmd_beat_format        (cmd_beat_format),
    .cmd_receive_capture    (cmd_receive_capture),
    .cmd_stage_write_valid  (cmd_stage_write_valid),
    .cmd_stage_write_phase  (cmd_stage_write_phase),
    .cmd_stage_write_operand(cmd_stage_write_operand),
    .cmd_stage_write_slot   (cmd_stage_write_slot),
    .cmd_stage_write_step   (cmd_stage_write_step),
    .cmd_stage_read_valid   (cmd_stage_read_valid),
    .cmd_stage_read_address (cmd_stage_read_address),
    .cmd_pack_valid         (cmd_pack_valid),
    .cmd_pack_register      (cmd_pack_register),
    .cmd_pack_position      (cmd_pack_position),
    .cmd_pack_first         (cmd_pack_first),
    .cmd_pack_format        (cmd_pack_format),
    .cmd_pack_row           (cmd_pack_row)
  );

  // Rotator
  logic          rotate_stage;
  logic          rotator_clk;
  logic [1023:0] rotator_in;
  logic          rotator_out_valid;
  logic [1023:0] rotator_out;

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      rotate_stage <= 1'b0;
    end else begin
      rotate_stage <= rotate_valid;
    end
  end

  pku_clock_gate u_rotator_gate (
    .clk        (ck_core),
    .enable     (rotate_valid | rotate_stage | !rst_n),
    .test_enable(test_enable),
    .gated_clk  (rotator_clk)
  );

  pku_rotator u_rotator (
    .clk      (rotator_clk),
    .rst_n    (rst_n),
    .in_valid (rotate_valid),
    .in_amount(rotate_amount),
    .in_data  (rotator_in),
    .out_valid(rotator_out_valid),
    .out_data (rotator_out)
  );

  // Exponent reduction
  logic [63:0] slice_exponent;
  logic [7:0]  row_exponent;

  pku_exp_reduce u_exp_reduce (
    .slice_exponent(slice_exponent),
    .row_exponent  (row_exponent)
  );

  // Slices
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    pku_slice u_slice (
      .ck_core                 (ck_core),
      .rst_core_n              (spine_reset[SPINE_RESET_STAGES-1]),
      .scan_en                 (scan_en),
      .test_mode               (test_mode),
      .scan_in                 (scan_in[4*slice +: 4]),
      .scan_out                (scan_out[4*slice +: 4]),
      .cmd_slice_id            (3'(slice)),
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
      .cmd_pack_row            (cmd_pack_row),
      .noc_write_valid         (piece_valid[slice]),
      .noc_write_start         (piece_start),
      .noc_write_half          (piece_half),
      .noc_write_mask          (piece_mask),
      .noc_write_data          (piece_data[64*slice +: 64]),
      .noc_read_valid          (noc_read_valid),
      .noc_read_bank           (noc_read_bank),
      .noc_read_half           (noc_read_half),
      .noc_read_data           (noc_read_data[64*slice +: 64]),
      .rot_send_data           (rotator_in[128*slice +: 128]),
      .rot_receive_valid       (rotator_out_valid),
      .rot_receive_data        (rotator_out[128*slice +: 128]),
      .exp_slice               (slice_exponent[8*slice +: 8]),
      .exp_row                 (row_exponent),
      .me_pack_valid           (pack_row_valid),
      .me_pack_data            (pack_row_data[128*slice +: 128]),
      .me_srca_data            (slice_srca[64*slice +: 64]),
      .me_srcb_data            (slice_srcb[64*slice +: 64])
    );
  end

  // The top's own chains are stitched in the layout
  assign scan_out[36:32] = '0;

endmodule
