// Rotation control

module pku_rotation_control
  import pku_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        job_valid,
  input  logic        job_operand,
  input  logic        job_slot,
  input  logic [2:0]  job_format,
  input  logic [8:0]  job_start,
  output logic [1:0]  want_step,
  output logic [1:0]  want_scale,
  output logic [31:0] scale_rows,
  input  logic        step_grant,
  input  logic        scale_grant,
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
  input  logic        release_a_valid,
  input  logic        release_a_slot,
  input  logic        release_b_valid,
  input  logic        release_b_slot
);

  // Queue the jobs of each operand in issue order
  // An operand has at most two transposed operations in flight, one per
  // staging slot, so two entries suffice.
  localparam int JOB_BITS = 13;
  localparam int JOB_DEPTH = 2;

  logic [1:0]          queue_valid;
  logic [1:0]          queue_pop;
  logic [JOB_BITS-1:0] queue_head [2];
  logic [JOB_BITS-1:0] queue_job [2][JOB_DEPTH];
  logic [1:0]          queue_write;
  logic [1:0]          queue_read;
  logic [1:0]          queue_count [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count[0] <= '0;
      queue_count[1] <= '0;
    end else begin
      for (int operand = 0; operand < 2; operand++) begin
        logic pushed;
        pushed = job_valid && (job_operand == 1'(operand));
        if (pushed) begin
          queue_write[operand] <= !queue_write[operand];
        end
        if (queue_pop[operand]) begin
          queue_read[operand] <= !queue_read[operand];
        end
        queue_count[operand] <= queue_count[operand] + 2'(pushed) - 2'(queue_pop[operand]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int operand = 0; operand < 2; operand++) begin
      if (job_valid && (job_operand == 1'(operand))) begin
        queue_job[operand][queue_write[operand]] <= {job_slot, job_format, job_start};
      end
    end
  end

  for (genvar operand = 0; operand < 2; operand++) begin : g_queue
    assign queue_valid[operand] = queue_count[operand] != 2'd0;
    assign queue_head[operand] = queue_job[operand][queue_read[operand]];
  end

  // Track each staging slot from filling to read out
  logic [1:0] filling [2];
  logic [1:0] complete [2];

  assign complete_a = complete[0];
  assign complete_b = complete[1];

  // Run one tile per operand
  // Each operand rotates its own tiles in its own half of the superframe,
  // so the two operands keep separate state and the sequencer grants a
  // step or a scale read to one of them at a time. The slices have one
  // tile scale register, so an MXFP4 tile reads its scale words again once
  // the other operand has loaded its own.
  logic [1:0] active;
  logic [1:0] scales_read;
  logic       slot [2];
  logic [2:0] format [2];
  logic [8:0] start [2];
  logic [2:0] step [2];
  logic [1:0] mx;

  for (genvar operand = 0; operand < 2; operand++) begin : g_context
    logic head_slot;

    assign head_slot = queue_head[operand][12];
    assign queue_pop[operand] = !active[operand] & queue_valid[operand]
                              & !filling[operand][head_slot] & !complete[operand][head_slot];
    assign mx[operand] = format[operand] == FORMAT_MXFP4;
    assign want_step[operand] = active[operand] & (!mx[operand] | scales_read[operand]);
    assign want_scale[operand] = active[operand] & mx[operand] & !scales_read[operand];


    // Address the two scale words, word 5 (rows 0 to 15) and word 4
    logic [8:0] low_address;
    logic [8:0] high_address;

    assign low_address = start[operand] + 9'd5;
    assign high_address = start[operand] + 9'd4;

    assign scale_rows[16*operand +: 16] = low_address[0] ? {low_address[8:1], high_address[8:1]}
                                                         : {high_address[8:1], low_address[8:1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      scales_read <= '0;
      step[0] <= '0;
      step[1] <= '0;
    end else begin
      for (int operand = 0; operand < 2; operand++) begin
        logic granted;
        granted = grant_operand == 1'(operand);
        if (queue_pop[operand]) begin
          active[operand] <= 1'b1;
          scales_read[operand] <= 1'b0;
          step[operand] <= '0;
        end else if (scale_grant) begin
          scales_read[operand] <= granted;
        end else if (granted && step_grant) begin
          step[operand] <= step[operand] + 3'd1;
          if (step[operand] == 3'd7) begin
            active[operand] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int operand = 0; operand < 2; operand++) begin
      if (queue_pop[operand]) begin
        slot[operand] <= queue_head[operand][12];
        format[operand] <= queue_head[operand][11:9];
        start[operand] <= queue_head[operand][8:0];
      end
    end
  end

  // Address the slices' block reads for the granted operand
  logic       grant_mx;
  logic       grant_bf16;
  logic       grant_last;

  assign grant_mx = mx[grant_operand];
  assign grant_bf16 = !grant_mx & !is_fp8(format[grant_operand]);
  assign grant_last = step[grant_operand] == 3'd7;

  assign read_start = start[grant_operand];
  assign read_step = step[grant_operand];
  assign read_mode = grant_mx ? TRANSPOSE_MXFP4 : (grant_bf16 ? TRANSPOSE_BF16 : TRANSPOSE_FP8);

  // Delay each read to its beats
  // A block read at cycle d forms its first beat in the slices from d+4,
  // which the command for cycle d+2 controls, and its second beat one
  // cycle later. Steps come two cycles apart, so beats never overlap.
  logic       read_valid [3];
  logic       read_scale [3];
  logic       read_bank [3];
  logic       read_last [3];
  logic [2:0] read_format [3];
  logic [2:0] read_block_step [3];
  logic       read_operand [3];
  logic       read_slot [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        read_valid[stage] <= 1'b0;
      end
    end else begin
      read_valid[0] <= step_grant | scale_grant;
      read_valid[1] <= read_valid[0] & !read_scale[0];
      read_valid[2] <= read_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    read_scale[0] <= scale_grant;
    read_bank[0] <= !start[grant_operand][0];
    read_last[0] <= grant_last;
    read_format[0] <= format[grant_operand];
    read_block_step[0] <= step[grant_operand];
    read_operand[0] <= grant_operand;
    read_slot[0] <= slot[grant_operand];
    for (int stage = 1; stage < 3; stage++) begin
      read_scale[stage] <= read_scale[stage-1];
      read_bank[stage] <= read_bank[stage-1];
      read_last[stage] <= read_last[stage-1];
      read_format[stage] <= read_format[stage-1];
      read_block_step[stage] <= read_block_step[stage-1];
      read_operand[stage] <= read_operand[stage-1];
      read_slot[stage] <= read_slot[stage-1];
    end
  end

  // Load the slices' block register or the operand's scale register
  assign load_valid = read_valid[0];
  assign load_scale = read_scale[0];
  assign load_bank = read_bank[0];

  // Form the beat of this cycle
  logic       now_valid;
  logic       now_second;
  logic       now_last;
  logic [2:0] now_format;
  logic [2:0] now_step;
  logic       now_operand;
  logic       now_slot;

  always_comb begin
    if (read_valid[2]) begin
      now_valid = 1'b1;
      now_second = 1'b1;
      now_last = read_last[2];
      now_format = read_format[2];
      now_step = read_block_step[2];
      now_operand = read_operand[2];
      now_slot = read_slot[2];
    end else begin
      now_valid = read_valid[1];
      now_second = 1'b0;
      now_last = read_last[1];
      now_format = read_format[1];
      now_step = read_block_step[1];
      now_operand = read_operand[1];
      now_slot = read_slot[1];
    end
  end

  assign beat_valid = now_valid;
  assign beat_pair = now_second;
  assign beat_format = now_format;

  // Follow the beat through the rotator to the receiving slice
  localparam int BEAT_STAGES = 5;

  logic       beat_stage_valid [BEAT_STAGES];
  logic       beat_stage_second [BEAT_STAGES];
  logic       beat_stage_last [BEAT_STAGES];
  logic [2:0] beat_stage_step [BEAT_STAGES];
  logic       beat_stage_operand [BEAT_STAGES];
  logic       beat_stage_slot [BEAT_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < BEAT_STAGES; stage++) begin
        beat_stage_valid[stage] <= 1'b0;
      end
    end else begin
      beat_stage_valid[0] <= now_valid;
      for (int stage = 1; stage < BEAT_STAGES; stage++) begin
        beat_stage_valid[stage] <= beat_stage_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_stage_second[0] <= now_second;
    beat_stage_last[0] <= now_last;
    beat_stage_step[0] <= now_step;
    beat_stage_operand[0] <= now_operand;
    beat_stage_slot[0] <= now_slot;
    for (int stage = 1; stage < BEAT_STAGES; stage++) begin
      beat_stage_second[stage] <= beat_stage_second[stage-1];
      beat_stage_last[stage] <= beat_stage_last[stage-1];
      beat_stage_step[stage] <= beat_stage_step[stage-1];
      beat_stage_operand[stage] <= beat_stage_operand[stage-1];
      beat_stage_slot[stage] <= beat_stage_slot[stage-1];
    end
  end

  // Rotate by the step, two cycles after the beat command
  assign rotate_valid = beat_stage_valid[1];
  assign rotate_amount = beat_stage_step[1];

  // Capture the first beat and write the block in two cycles
  logic write_now;
  logic write_late;

  assign receive_capture = beat_stage_valid[3] & !beat_stage_second[3];
  assign write_now = beat_stage_valid[3] & beat_stage_second[3];
  assign write_late = beat_stage_valid[4] & beat_stage_second[4];

  always_comb begin
    stage_write_valid = write_now | write_late;
    stage_write_phase = write_late;
    if (write_late) begin
      stage_write_operand = beat_stage_operand[4];
      stage_write_slot = beat_stage_slot[4];
      stage_write_step = beat_stage_step[4];
    end else begin
      stage_write_operand = beat_stage_operand[3];
      stage_write_slot = beat_stage_slot[3];
      stage_write_step = beat_stage_step[3];
    end
  end

  // Mark a slot complete with its last write, and free it after read out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling[0] <= '0;
      filling[1] <= '0;
      complete[0] <= '0;
      complete[1] <= '0;
    end else begin
      for (int operand = 0; operand < 2; operand++) begin
        if (queue_pop[operand]) begin
          filling[operand][queue_head[operand][12]] <= 1'b1;
        end
      end
      if (write_late && beat_stage_last[4]) begin
        filling[beat_stage_operand[4]][beat_stage_slot[4]] <= 1'b0;
        complete[beat_stage_operand[4]][beat_stage_slot[4]] <= 1'b1;
      end
      if (release_a_valid) begin
        complete[0][release_a_slot] <= 1'b0;
      end
      if (release_b_valid) begin
        complete[1][release_b_slot] <= 1'b0;
      end
    end
  end

  // Check nothing until rst_n has been low for eight cycles in a row, because
  // it comes from flops that start at any value and can fall for a few cycles
  // on their own. Only assertions read the flag, so synthesis removes it.
  logic [3:0] reset_low = '0;
  logic       reset_seen = 1'b0;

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

  // Check the grants and the staging writes
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(write_now && write_late)) else $error("two staging writes in one cycle");
      assert (!(step_grant && scale_grant)) else $error("a step and a scale read granted together");
      assert (!(step_grant && !want_step[grant_operand])) else $error("rotation step granted without a request");
      assert (!(scale_grant && !want_scale[grant_operand])) else $error("scale read granted without a request");
      assert (!(step_grant && read_valid[0] && !read_scale[0])) else $error("rotation steps one cycle apart");
      for (int operand = 0; operand < 2; operand++) begin
        assert (!(job_valid && (job_operand == 1'(operand)) && (queue_count[operand] == 2'(JOB_DEPTH))))
          else $error("operand %0d rotation job pushed into a full queue", operand);
      end
    end
  end

endmodule
