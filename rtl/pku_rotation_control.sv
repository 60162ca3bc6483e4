// Rotation control

module pku_rotation_control
  import pku_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       job_valid,
  input  logic       job_operand,
  input  logic       job_slot,
  input  logic [2:0] job_format,
  input  logic [8:0] job_start,
  input  logic [1:0] job_entry,
  input  logic [1:0] read_position_a,
  input  logic [1:0] read_position_b,
  output logic       want,
  output logic       want_both,
  output logic       want_either,
  output logic       want_bank,
  output logic [7:0] want_row,
  output logic       want_block,
  input  logic       grant,
  input  logic       grant_bank,
  output logic [8:0] read_start,
  output logic [2:0] read_step,
  output logic [1:0] read_mode,
  output logic       read_half,
  output logic       load_valid,
  output logic       load_scale,
  output logic       load_high,
  output logic       load_bank,
  output logic       beat_valid,
  output logic       beat_pair,
  output logic [2:0] beat_format,
  output logic       rotate_valid,
  output logic [2:0] rotate_amount,
  output logic       receive_capture,
  output logic       stage_write_valid,
  output logic       stage_write_phase,
  output logic       stage_write_swap,
  output logic       stage_write_operand,
  output logic       stage_write_slot,
  output logic [2:0] stage_write_step,
  output logic [1:0] complete_a,
  output logic [1:0] complete_b,
  input  logic       release_a_valid,
  input  logic       release_a_slot,
  input  logic       release_b_valid,
  input  logic       release_b_slot
);

  // Queue the jobs of each operand in issue order
  // Each job keeps its operand ring entry, which gives the number of tiles
  // its operand reads before it, and an issue stamp for ties. An operand has
  // at most two transposed operations in flight, so two entries suffice. A
  // push writes its entry whatever the pop does, to keep the allocation
  // chain behind the pop away from the entry registers.
  localparam int JOB_BITS = 18;
  localparam int JOB_DEPTH = 2;

  logic [1:0]          operand_valid;
  logic [1:0]          operand_pop;
  logic [JOB_BITS-1:0] operand_head [2];
  logic [JOB_BITS-1:0] operand_job [2][JOB_DEPTH];
  logic [1:0]          operand_write;
  logic [1:0]          operand_read;
  logic [1:0]          operand_count [2];
  logic [2:0]          stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp <= '0;
    end else if (job_valid) begin
      stamp <= stamp + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_write <= '0;
      operand_read <= '0;
      operand_count[0] <= '0;
      operand_count[1] <= '0;
    end else begin
      for (int operand = 0; operand < 2; operand++) begin
        logic pushed;
        pushed = job_valid && (job_operand == 1'(operand));
        if (pushed) begin
          operand_write[operand] <= !operand_write[operand];
        end
        if (operand_pop[operand]) begin
          operand_read[operand] <= !operand_read[operand];
        end
        operand_count[operand] <= operand_count[operand] + 2'(pushed) - 2'(operand_pop[operand]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int operand = 0; operand < 2; operand++) begin
      if (job_valid && (job_operand == 1'(operand))) begin
        operand_job[operand][operand_write[operand]] <= {stamp, job_entry, job_slot, job_format, job_start};
      end
    end
  end

  for (genvar operand = 0; operand < 2; operand++) begin : g_queue
    assign operand_valid[operand] = operand_count[operand] != 2'd0;
    assign operand_head[operand] = operand_job[operand][operand_read[operand]];
  end

  // Track each staging slot from filling to read out
  logic [1:0] filling [2];
  logic [1:0] complete [2];

  assign complete_a = complete[0];
  assign complete_b = complete[1];

  // Rotate next the job with the fewest tiles ahead on its own operand
  // Issue order alone lets a tile that its operand reads two tiles later
  // take the rotator ahead of one that the other operand reads next. Ties
  // go to the older job, and a job whose staging slot is still in use
  // gives way. Slots are held per operation, so the order cannot reuse one.
  logic [1:0] operand_ready;
  logic [1:0] operand_ahead [2];
  logic       b_older;
  logic       pick_b;
  logic       queue_valid;
  logic       queue_pop;
  logic       head_operand;
  logic       head_slot;
  logic [JOB_BITS-1:0] queue_head;

  assign operand_ahead[0] = operand_head[0][14:13] - read_position_a;
  assign operand_ahead[1] = operand_head[1][14:13] - read_position_b;

  always_comb begin
    for (int operand = 0; operand < 2; operand++) begin
      operand_ready[operand] = operand_valid[operand]
                             & !filling[operand][operand_head[operand][12]]
                             & !complete[operand][operand_head[operand][12]];
    end
  end

  assign b_older = 3'(operand_head[0][17:15] - operand_head[1][17:15]) < 3'd4;

  always_comb begin
    if (operand_ready[0] && operand_ready[1]) begin
      pick_b = (operand_ahead[1] < operand_ahead[0])
             | ((operand_ahead[1] == operand_ahead[0]) & b_older);
    end else begin
      pick_b = operand_ready[1];
    end
  end

  assign queue_valid = |operand_ready;
  assign head_operand = pick_b;
  assign queue_head = operand_head[pick_b];
  assign head_slot = queue_head[12];

  // Run one job at a time
  logic       active;
  logic       job_operand_q;
  logic       job_slot_q;
  logic [2:0] format;
  logic [8:0] start;
  logic [1:0] scale_reads;
  logic [2:0] step;
  logic       second;
  logic       first_half;
  logic       cooling;

  // Start the next job in the cycle of the last read, so that the rotator
  // carries two tiles in 32 cycles
  logic finishing;

  assign queue_pop = queue_valid & (!active | finishing);

  always_comb begin
    operand_pop = '0;
    operand_pop[head_operand] = queue_pop;
  end

  // Form the request
  logic       job_mx;
  logic       job_bf16;
  logic       scale_phase;
  logic [8:0] scale_address;
  logic       last_read;

  assign job_mx = format == FORMAT_MXFP4;
  assign job_bf16 = !job_mx & !is_fp8(format);
  assign scale_phase = job_mx & (scale_reads != 2'd2);
  assign scale_address = start + 9'd5 - {8'd0, scale_reads[0]};
  assign last_read = (step == 3'd7) & (!job_bf16 | second);
  assign finishing = grant & !scale_phase & last_read;

  assign want = active & (scale_phase | !cooling);
  assign want_block = !scale_phase;
  assign want_both = !scale_phase & !job_bf16;
  assign want_either = !scale_phase & job_bf16 & !second;
  assign want_bank = scale_phase ? scale_address[0] : (start[0] ^ !first_half);
  assign want_row = scale_address[8:1];

  // Address the slices' block reads
  logic block_half;

  assign block_half = second ? !first_half : (grant_bank ^ start[0]);

  assign read_start = start;
  assign read_step = step;
  assign read_mode = job_mx ? TRANSPOSE_MXFP4 : (job_bf16 ? TRANSPOSE_BF16 : TRANSPOSE_FP8);
  assign read_half = block_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      cooling <= 1'b0;
      scale_reads <= '0;
      step <= '0;
      second <= 1'b0;
    end else begin
      cooling <= grant & want_both;
      if (queue_pop) begin
        active <= 1'b1;
        scale_reads <= '0;
        step <= '0;
        second <= 1'b0;
      end else if (grant) begin
        if (scale_phase) begin
          scale_reads <= scale_reads + 2'd1;
        end else begin
          if (job_bf16) begin
            second <= !second;
          end
          if (!job_bf16 || second) begin
            step <= step + 3'd1;
          end
          if (last_read) begin
            active <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      job_operand_q <= head_operand;
      job_slot_q <= head_slot;
      format <= queue_head[11:9];
      start <= queue_head[8:0];
    end
    if (grant && !scale_phase && job_bf16 && !second) begin
      first_half <= block_half;
    end
  end

  // Delay each read to its beats
  // A block read at cycle d forms its first beat in the slices from d+4,
  // which the command for cycle d+2 controls. An FP8 or MXFP4 block gives a
  // second beat one cycle later.
  logic       read_valid [3];
  logic       read_scale [3];
  logic       read_high [3];
  logic       read_bank [3];
  logic       read_two [3];
  logic       read_second [3];
  logic       read_swap [3];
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
      read_valid[0] <= grant;
      read_valid[1] <= read_valid[0] & !read_scale[0];
      read_valid[2] <= read_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    read_scale[0] <= scale_phase;
    read_high[0] <= scale_reads[0];
    read_bank[0] <= scale_address[0];
    read_two[0] <= !job_bf16;
    read_second[0] <= job_bf16 & second;
    read_swap[0] <= first_half;
    read_last[0] <= last_read;
    read_format[0] <= format;
    read_block_step[0] <= step;
    read_operand[0] <= job_operand_q;
    read_slot[0] <= job_slot_q;
    for (int stage = 1; stage < 3; stage++) begin
      read_scale[stage] <= read_scale[stage-1];
      read_high[stage] <= read_high[stage-1];
      read_bank[stage] <= read_bank[stage-1];
      read_two[stage] <= read_two[stage-1];
      read_second[stage] <= read_second[stage-1];
      read_swap[stage] <= read_swap[stage-1];
      read_last[stage] <= read_last[stage-1];
      read_format[stage] <= read_format[stage-1];
      read_block_step[stage] <= read_block_step[stage-1];
      read_operand[stage] <= read_operand[stage-1];
      read_slot[stage] <= read_slot[stage-1];
    end
  end

  // Load the slices' block register or scale register
  assign load_valid = read_valid[0];
  assign load_scale = read_scale[0];
  assign load_high = read_high[0];
  assign load_bank = read_bank[0];

  // Form the beat of this cycle
  logic       now_valid;
  logic       now_pair;
  logic       now_first;
  logic       now_second;
  logic       now_swap;
  logic       now_last;
  logic [2:0] now_format;
  logic [2:0] now_step;
  logic       now_operand;
  logic       now_slot;

  always_comb begin
    if (read_valid[2] && read_two[2]) begin
      now_valid = 1'b1;
      now_pair = 1'b1;
      now_first = 1'b0;
      now_second = 1'b1;
      now_swap = 1'b0;
      now_last = read_last[2];
      now_format = read_format[2];
      now_step = read_block_step[2];
      now_operand = read_operand[2];
      now_slot = read_slot[2];
    end else begin
      now_valid = read_valid[1];
      now_pair = 1'b0;
      now_first = !read_second[1];
      now_second = read_second[1];
      now_swap = read_swap[1];
      now_last = read_last[1];
      now_format = read_format[1];
      now_step = read_block_step[1];
      now_operand = read_operand[1];
      now_slot = read_slot[1];
    end
  end

  assign beat_valid = now_valid;
  assign beat_pair = now_pair;
  assign beat_format = now_format;

  // Follow the beat through the rotator to the receiving slice
  localparam int BEAT_STAGES = 5;

  logic       beat_stage_valid [BEAT_STAGES];
  logic       beat_stage_first [BEAT_STAGES];
  logic       beat_stage_second [BEAT_STAGES];
  logic       beat_stage_swap [BEAT_STAGES];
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
    beat_stage_first[0] <= now_first;
    beat_stage_second[0] <= now_second;
    beat_stage_swap[0] <= now_swap;
    beat_stage_last[0] <= now_last;
    beat_stage_step[0] <= now_step;
    beat_stage_operand[0] <= now_operand;
    beat_stage_slot[0] <= now_slot;
    for (int stage = 1; stage < BEAT_STAGES; stage++) begin
      beat_stage_first[stage] <= beat_stage_first[stage-1];
      beat_stage_second[stage] <= beat_stage_second[stage-1];
      beat_stage_swap[stage] <= beat_stage_swap[stage-1];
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

  assign receive_capture = beat_stage_valid[3] & beat_stage_first[3];
  assign write_now = beat_stage_valid[3] & beat_stage_second[3];
  assign write_late = beat_stage_valid[4] & beat_stage_second[4];

  always_comb begin
    stage_write_valid = write_now | write_late;
    stage_write_phase = write_late;
    if (write_late) begin
      stage_write_swap = beat_stage_swap[4];
      stage_write_operand = beat_stage_operand[4];
      stage_write_slot = beat_stage_slot[4];
      stage_write_step = beat_stage_step[4];
    end else begin
      stage_write_swap = beat_stage_swap[3];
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
      if (queue_pop) begin
        filling[head_operand][head_slot] <= 1'b1;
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

  // Check nothing until a reset has acted, because rst_n comes from a flop
  // that starts at any value. Only assertions read the flag, so synthesis
  // removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that one block's writes never overlap the next block's
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(write_now && write_late)) else $error("two staging writes in one cycle");
      for (int operand = 0; operand < 2; operand++) begin
        assert (!(job_valid && (job_operand == 1'(operand)) && (operand_count[operand] == 2'(JOB_DEPTH))))
          else $error("operand %0d rotation job pushed into a full queue", operand);
      end
    end
  end

endmodule
