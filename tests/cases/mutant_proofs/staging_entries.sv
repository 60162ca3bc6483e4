// Staging entries behind the rotation

module staging_entries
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
  output logic [127:0]  stage_data,
  output logic [8191:0] settled_entries,
  output logic [2499:0] given_path,
  output logic [747:0]  given_state,
  output logic [57:0]   given_fields,
  output logic [128:0]  given_tracks,
  output logic          given_stray_writes,
  output logic          lemma_receive_fresh,
  output logic          lemma_second_fresh,
  output logic          lemma_step_zero_written,
  output logic          lemma_steps_apart,
  output logic          lemma_zero_in_flight,
  output logic          lemma_last_after_zero,
  output logic          lemma_granted_writes,
  output logic          lemma_loaded_writes,
  output logic          lemma_settled_reads
);

  // Scope of rotation_staging without its send register
  // The send register only feeds the rotator, which this scope holds, so it
  // is not compared.
  logic [127:0] send_data;

  rotation_staging u_staging (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_enable            (test_enable),
    .slice_number           (slice_number),
    .job_offer              (job_offer),
    .job_operand            (job_operand),
    .job_slot               (job_slot),
    .job_format             (job_format),
    .job_start              (job_start),
    .want_step              (want_step),
    .want_scale             (want_scale),
    .scale_rows             (scale_rows),
    .step_offer             (step_offer),
    .scale_offer            (scale_offer),
    .grant_operand          (grant_operand),
    .complete_a             (complete_a),
    .complete_b             (complete_b),
    .pair_offer             (pair_offer),
    .pair_operand           (pair_operand),
    .pair_slot              (pair_slot),
    .pair_index             (pair_index),
    .bank_data              (bank_data),
    .lanes_in               (lanes_in),
    .read_enable            (read_enable),
    .read_row               (read_row),
    .send_data              (send_data),
    .stage_data             (stage_data),
    .lemma_receive_fresh    (lemma_receive_fresh),
    .lemma_second_fresh     (lemma_second_fresh),
    .lemma_step_zero_written(lemma_step_zero_written),
    .lemma_steps_apart      (lemma_steps_apart),
    .lemma_zero_in_flight   (lemma_zero_in_flight),
    .lemma_last_after_zero  (lemma_last_after_zero)
  );

  // Follow the blocks granted since the reset through the rotation
  // Every stage clears in the reset and takes its fields from registers that
  // both designs share, so a block read that a reset cuts never appears here.
  logic       reset_n;
  logic [2:0] granted_read;
  logic       now_second;
  logic       now_operand;
  logic       now_slot;
  logic [2:0] now_step;

  assign reset_n = u_staging.core_reset_n;
  assign now_second = granted_read[2];
  assign now_operand = granted_read[2] ? u_staging.u_rotation.read_operand[2] : u_staging.u_rotation.read_operand[1];
  assign now_slot = granted_read[2] ? u_staging.u_rotation.read_slot[2] : u_staging.u_rotation.read_slot[1];
  assign now_step = granted_read[2] ? u_staging.u_rotation.read_block_step[2] : u_staging.u_rotation.read_block_step[1];

  logic [4:0] beat_valid;
  logic [4:0] beat_second;
  logic [4:0] beat_operand;
  logic [4:0] beat_slot;
  logic [2:0] beat_step [5];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      granted_read <= '0;
      beat_valid <= '0;
    end else begin
      granted_read <= {granted_read[1], granted_read[0] & !u_staging.u_rotation.read_scale[0],
                       u_staging.step_grant | u_staging.scale_grant};
      beat_valid <= {beat_valid[3:0], granted_read[1] | granted_read[2]};
    end
  end

  always_ff @(posedge clk) begin
    beat_second <= {beat_second[3:0], now_second};
    beat_operand <= {beat_operand[3:0], now_operand};
    beat_slot <= {beat_slot[3:0], now_slot};
    beat_step[0] <= now_step;
    for (int stage = 1; stage < 5; stage++) begin
      beat_step[stage] <= beat_step[stage-1];
    end
  end

  // Register the granted commands as the sequencer and the slice do
  logic       write_now;
  logic       write_late;
  logic       command_send;
  logic       command_capture;
  logic       command_write;
  logic       command_phase;
  logic       command_operand;
  logic       command_slot;
  logic [2:0] command_step;
  logic       rotate;
  logic       send;
  logic       capture;
  logic       write;
  logic       write_phase;
  logic       write_operand;
  logic       write_slot;
  logic [2:0] write_step;
  logic       rotator_stage;
  logic       rotator_result;

  assign write_now = beat_valid[3] & beat_second[3];
  assign write_late = beat_valid[4] & beat_second[4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_send <= 1'b0;
      command_capture <= 1'b0;
      command_write <= 1'b0;
      rotate <= 1'b0;
      send <= 1'b0;
      capture <= 1'b0;
      write <= 1'b0;
      rotator_stage <= 1'b0;
      rotator_result <= 1'b0;
    end else begin
      command_send <= granted_read[1] | granted_read[2];
      command_capture <= beat_valid[3] & !beat_second[3];
      command_write <= write_now | write_late;
      rotate <= beat_valid[1];
      send <= command_send;
      capture <= command_capture;
      write <= command_write;
      rotator_stage <= rotate;
      rotator_result <= rotator_stage;
    end
  end

  always_ff @(posedge clk) begin
    command_phase <= write_late;
    command_operand <= write_late ? beat_operand[4] : beat_operand[3];
    command_slot <= write_late ? beat_slot[4] : beat_slot[3];
    command_step <= write_late ? beat_step[4] : beat_step[3];
    write_phase <= command_phase;
    write_operand <= command_operand;
    write_slot <= command_slot;
    write_step <= command_step;
  end

  // State that every valid of the path belongs to a granted block
  logic [4:0] stage_valid;

  always_comb begin
    for (int stage = 0; stage < 5; stage++) begin
      stage_valid[stage] = u_staging.u_rotation.beat_stage_valid[stage];
    end
  end

  assign lemma_granted_writes = (u_staging.u_rotation.read_valid[1] == granted_read[1])
                              && (u_staging.u_rotation.read_valid[2] == granted_read[2])
                              && (stage_valid == beat_valid)
                              && (u_staging.cmd_beat_valid == command_send)
                              && (u_staging.cmd_receive_capture == command_capture)
                              && (u_staging.cmd_stage_write_valid == command_write)
                              && (u_staging.beat_valid == send)
                              && (u_staging.receive_capture == capture)
                              && (u_staging.stage_write_valid == write)
                              && (!write || ({u_staging.stage_write_phase, u_staging.stage_write_operand,
                                              u_staging.stage_write_slot, u_staging.stage_write_step}
                                             == {write_phase, write_operand, write_slot, write_step}))
                              && (u_staging.rotate_valid == rotate)
                              && (u_staging.u_rotator.stage_valid == rotator_stage)
                              && (u_staging.rotator_out_valid == rotator_result);

  // Show the state that both designs share, and the fields of granted blocks
  assign given_state = {
    u_staging.u_rotation.queue_write, u_staging.u_rotation.queue_read,
    u_staging.u_rotation.queue_count[0], u_staging.u_rotation.queue_count[1],
    u_staging.u_rotation.queue_job[0][0], u_staging.u_rotation.queue_job[0][1],
    u_staging.u_rotation.queue_job[1][0], u_staging.u_rotation.queue_job[1][1],
    u_staging.u_rotation.active, u_staging.u_rotation.scales_read,
    u_staging.u_rotation.slot[0], u_staging.u_rotation.slot[1],
    u_staging.u_rotation.format[0], u_staging.u_rotation.format[1],
    u_staging.u_rotation.start[0], u_staging.u_rotation.start[1],
    u_staging.u_rotation.step[0], u_staging.u_rotation.step[1],
    u_staging.u_rotation.read_valid[0],
    u_staging.u_rotation.read_scale[0], u_staging.u_rotation.read_scale[1], u_staging.u_rotation.read_scale[2],
    u_staging.u_rotation.read_bank[0], u_staging.u_rotation.read_bank[1], u_staging.u_rotation.read_bank[2],
    u_staging.u_rotation.read_last[0], u_staging.u_rotation.read_last[1], u_staging.u_rotation.read_last[2],
    u_staging.u_rotation.read_format[0], u_staging.u_rotation.read_format[1], u_staging.u_rotation.read_format[2],
    u_staging.u_rotation.read_block_step[0], u_staging.u_rotation.read_block_step[1],
    u_staging.u_rotation.read_block_step[2],
    u_staging.u_rotation.read_operand[0], u_staging.u_rotation.read_operand[1], u_staging.u_rotation.read_operand[2],
    u_staging.u_rotation.read_slot[0], u_staging.u_rotation.read_slot[1], u_staging.u_rotation.read_slot[2],
    u_staging.u_rotation.filling[0], u_staging.u_rotation.filling[1],
    u_staging.u_rotation.complete[0], u_staging.u_rotation.complete[1],
    u_staging.reset_cycles, u_staging.slice_id, u_staging.held[0], u_staging.held[1], u_staging.stepped,
    u_staging.cmd_transpose_load_valid, u_staging.cmd_stage_read_valid, u_staging.cmd_transpose_start,
    u_staging.cmd_transpose_step, u_staging.cmd_transpose_mode, u_staging.cmd_transpose_load_scale,
    u_staging.cmd_transpose_load_bank, u_staging.cmd_stage_read_address,
    u_staging.stage_read_valid, u_staging.transpose_load_valid, u_staging.transpose_start,
    u_staging.transpose_step, u_staging.transpose_mode, u_staging.transpose_load_scale,
    u_staging.transpose_load_bank, u_staging.stage_read_address,
    u_staging.u_transpose_lane.read_bank, u_staging.u_transpose_lane.read_block,
    u_staging.u_transpose_lane.tile_scales, u_staging.u_transpose_lane.scale_bank,
    u_staging.u_transpose_lane.block_words, u_staging.u_transpose_lane.block_bank,
    u_staging.u_transpose_lane.block_scales, u_staging.u_transpose_lane.block_half
  };

  for (genvar stage = 0; stage < 5; stage++) begin : g_fields
    assign given_fields[7*stage +: 7] = beat_valid[stage]
                                        ? {u_staging.u_rotation.beat_stage_second[stage], u_staging.u_rotation.beat_stage_last[stage],
                                           u_staging.u_rotation.beat_stage_step[stage], u_staging.u_rotation.beat_stage_operand[stage],
                                           u_staging.u_rotation.beat_stage_slot[stage]} : '0;
  end

  assign given_fields[38:35] = command_send ? {u_staging.cmd_beat_pair, u_staging.cmd_beat_format} : '0;
  assign given_fields[44:39] = command_write ? {u_staging.cmd_stage_write_phase, u_staging.cmd_stage_write_operand,
                                                  u_staging.cmd_stage_write_slot, u_staging.cmd_stage_write_step} : '0;
  assign given_fields[47:45] = rotate ? u_staging.rotate_amount : '0;
  assign given_fields[51:48] = send ? {u_staging.beat_pair, u_staging.beat_format} : '0;
  assign given_fields[57:52] = write ? {u_staging.stage_write_phase, u_staging.stage_write_operand,
                                          u_staging.stage_write_slot, u_staging.stage_write_step} : '0;

  // Mark each register of the path once a granted block has loaded it
  logic send_loaded;
  logic rotator_loaded;
  logic rotator_out_loaded;
  logic receive_loaded;
  logic first_loaded;
  logic second_loaded;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      send_loaded <= 1'b0;
      rotator_loaded <= 1'b0;
      rotator_out_loaded <= 1'b0;
      receive_loaded <= 1'b0;
      first_loaded <= 1'b0;
      second_loaded <= 1'b0;
    end else begin
      send_loaded <= send_loaded | send;
      rotator_loaded <= rotator_loaded | rotate;
      rotator_out_loaded <= rotator_out_loaded | rotator_stage;
      receive_loaded <= receive_loaded | rotator_result;
      first_loaded <= first_loaded | capture;
      second_loaded <= second_loaded | (write & !write_phase);
    end
  end

  assign given_path[127:0] = send_loaded ? u_staging.send_data : '0;
  assign given_path[1154:128] = rotator_loaded ? {u_staging.u_rotator.stage_amount, u_staging.u_rotator.stage_data} : '0;
  assign given_path[2178:1155] = rotator_out_loaded ? u_staging.rotator_out : '0;
  assign given_path[2306:2179] = receive_loaded ? u_staging.u_transpose_lane.receive_beat : '0;
  assign given_path[2434:2307] = first_loaded ? u_staging.u_transpose_lane.first_beat : '0;
  assign given_path[2498:2435] = second_loaded ? u_staging.u_transpose_lane.second_right : '0;
  assign given_path[2499] = 1'b0;

  // Mark the entries whose data is settled
  // A block that a reset cut writes only this slice's own entries, and
  // each of them settles with its first granted write after the reset.
  logic [5:0]  write_address;
  logic [63:0] written;
  logic [63:0] settled;

  assign write_address = {write_operand, write_slot, u_staging.slice_id - write_step, write_phase};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written <= '0;
    end else if (write) begin
      written[write_address] <= 1'b1;
    end
  end

  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    assign settled[entry] = written[entry] || (3'(entry >> 1) != u_staging.slice_id);

    // Show the settled entries of both macros
    assign settled_entries[64*entry +: 64] = settled[entry]
                                           ? u_staging.u_transpose_lane.g_stage[0].u_stage_ram.u_ram.mem[entry] : '0;
    assign settled_entries[4096 + 64*entry +: 64] = settled[entry]
                                                  ? u_staging.u_transpose_lane.g_stage[1].u_stage_ram.u_ram.mem[entry] : '0;
  end

  // State that a granted write finds its beats loaded, and that this
  // slice's own entries settle with the writes that the staging lemma counts
  logic [7:0] own_written;

  for (genvar entry = 0; entry < 8; entry++) begin : g_own
    assign own_written[entry] = written[{2'(entry / 2), u_staging.slice_id, 1'(entry % 2)}];
  end

  assign lemma_loaded_writes = !write || (first_loaded && receive_loaded && (!write_phase || second_loaded));
  assign lemma_settled_reads = own_written == {u_staging.step_zero_written[3], u_staging.step_zero_written[2],
                                               u_staging.step_zero_written[1], u_staging.step_zero_written[0]};

  // Show the tracking state, which both designs build alike
  assign given_tracks = {granted_read, beat_valid, beat_second, beat_operand, beat_slot,
                         beat_step[0], beat_step[1], beat_step[2], beat_step[3], beat_step[4],
                         command_send, command_capture, command_write, command_phase, command_operand,
                         command_slot, command_step, rotate, send, capture, write, write_phase,
                         write_operand, write_slot, write_step, rotator_stage, rotator_result,
                         send_loaded, rotator_loaded, rotator_out_loaded, receive_loaded, first_loaded,
                         second_loaded, written};

  // State that a write of no granted block leaves every settled entry alone,
  // and that a granted write is made
  logic [5:0] stage_write_address;

  assign stage_write_address = u_staging.u_transpose_lane.write_address;
  assign given_stray_writes = (!u_staging.stage_write_valid || write || !settled[stage_write_address])
                            && (!write || u_staging.stage_write_valid);

endmodule
