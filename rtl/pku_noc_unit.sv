// NoC unit

module pku_noc_unit
  import pku_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         core_open,

  input  logic         noc_in_valid,
  output logic         noc_in_ready,
  input  logic         noc_in_write,
  input  logic [1:0]   noc_in_cb,
  input  logic [4:0]   noc_in_tile,
  input  logic [5:0]   noc_in_beat,
  input  logic [255:0] noc_in_data,
  output logic         noc_out_valid,
  input  logic         noc_out_ready,
  output logic [255:0] noc_out_data,

  input  logic [35:0]  cb_base,
  input  logic [11:0]  cb_format,
  input  logic [3:0]   cb_layout,
  input  logic [19:0]  cb_stride,

  output logic [7:0]   slice_write_valid,
  output logic         slice_write_start,
  output logic         slice_write_half,
  output logic [1:0]   slice_write_mask,
  output logic [511:0] slice_write_data,
  output logic         slice_read_valid,
  output logic         slice_read_bank,
  output logic         slice_read_half,
  input  logic [511:0] slice_read_data,

  output logic         request_valid,
  output logic         request_write,
  output logic         request_bank,
  output logic [7:0]   request_row,
  input  logic         grant,

  output logic [15:0]  accepted_beats,
  output logic         accept_now,
  output logic [15:0]  written_beats,
  input  logic         flush_request
);

  localparam logic [2:0] MODE_BF16 = 3'd0;
  localparam logic [2:0] MODE_WORD32 = 3'd1;
  localparam logic [2:0] MODE_FP8_FACE = 3'd2;
  localparam logic [2:0] MODE_FP4_ROWS = 3'd3;
  localparam logic [2:0] MODE_FP4_FACE = 3'd4;
  localparam logic [2:0] MODE_SCALE = 3'd5;
  localparam logic [2:0] MODE_SLICE_SCALE = 3'd6;

  localparam logic [1:0] GROUP_ALL = 2'd0;
  localparam logic [1:0] GROUP_LOWER = 2'd1;
  localparam logic [1:0] GROUP_UPPER = 2'd2;

  localparam int SETTING_WIDTH = 9 + 5 + 3 + 1;
  localparam int INPUT_WIDTH = SETTING_WIDTH + 1 + 5 + 6 + 256;
  localparam int INPUT_COUNT_BITS = $clog2(NOC_INPUT_DEPTH + 1);
  localparam logic [2:0] CREDITS = 3'(NOC_OUTPUT_DEPTH);

  // Take requests into the input FIFO
  logic                        ready_q;
  logic                        push;
  logic                        head_valid;
  logic [INPUT_WIDTH-1:0]      head;
  logic                        pop;
  logic [INPUT_COUNT_BITS-1:0] input_count;
  logic                        input_clk;

  assign noc_in_ready = ready_q & core_open;
  assign push = noc_in_valid & noc_in_ready;
  assign accept_now = push & noc_in_write;

  pku_clock_gate u_input_gate (
    .clk        (clk),
    .enable     (noc_in_valid | head_valid | !rst_n),
    .test_enable(test_enable),
    .gated_clk  (input_clk)
  );

  // Keep the buffer's setting of the acceptance with each request
  // A request can wait without bound behind reads that noc_out_ready
  // stalls, and a register write in that time must not move it.
  logic [SETTING_WIDTH-1:0] in_setting;

  assign in_setting = {cb_base[9*noc_in_cb +: 9], cb_stride[5*noc_in_cb +: 5], cb_format[3*noc_in_cb +: 3],
                       cb_layout[noc_in_cb]};

  pku_skid_fifo #(
    .WIDTH(INPUT_WIDTH),
    .DEPTH(NOC_INPUT_DEPTH)
  ) u_input (
    .clk      (input_clk),
    .rst_n    (rst_n),
    .push     (push),
    .push_data({in_setting, noc_in_write, noc_in_tile, noc_in_beat, noc_in_data}),
    .pop_valid(head_valid),
    .pop_ready(pop),
    .pop_data (head),
    .count    (input_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      accepted_beats <= '0;
    end else begin
      ready_q <= (int'(input_count) + int'(push) - int'(pop)) < NOC_INPUT_DEPTH;
      if (accept_now) begin
        accepted_beats <= accepted_beats + 16'd1;
      end
    end
  end

  // Map the head beat to slices and a word
  logic [8:0] head_base;
  logic [4:0] head_stride;
  logic       head_write;
  logic [4:0] head_tile;
  logic [5:0] head_beat;
  logic [2:0] head_format;
  logic       head_layout;
  logic [8:0] head_start;
  logic       map_bf16;
  logic       map_fp8;
  logic       map_mx4;
  logic       map_mx8;
  logic       map_in_range;
  logic [3:0] map_word;
  logic       map_half;
  logic [1:0] map_mask;
  logic       map_part;
  logic [1:0] map_group;
  logic [2:0] map_mode;
  logic       map_scale_beat;
  logic       map_full;
  logic [8:0] map_offset;

  assign head_base = head[INPUT_WIDTH-1 -: 9];
  assign head_stride = head[INPUT_WIDTH-10 -: 5];
  assign head_format = head[INPUT_WIDTH-15 -: 3];
  assign head_layout = head[INPUT_WIDTH-18];
  assign head_write = head[INPUT_WIDTH-19];
  assign head_tile = head[INPUT_WIDTH-20 -: 5];
  assign head_beat = head[INPUT_WIDTH-25 -: 6];
  assign map_offset = 9'(head_tile * head_stride);
  assign head_start = head_base + map_offset;

  assign map_mx4 = head_format == FORMAT_MXFP4;
  assign map_mx8 = head_format == FORMAT_MXFP8;
  assign map_fp8 = (head_format == FORMAT_E4M3) | (head_format == FORMAT_E5M2);
  assign map_bf16 = !map_mx4 & !map_mx8 & !map_fp8;

  always_comb begin
    map_in_range = 1'b1;
    map_word = '0;
    map_half = 1'b0;
    map_mask = 2'b11;
    map_part = 1'b0;
    map_group = GROUP_ALL;
    map_mode = MODE_BF16;
    map_scale_beat = 1'b0;
    map_full = 1'b0;
    if (map_bf16) begin
      map_mode = MODE_BF16;
      if (!head_layout) begin
        map_word = head_beat[5:2];
        map_half = head_beat[1];
        map_group = head_beat[0] ? GROUP_UPPER : GROUP_LOWER;
      end else begin
        map_word = {head_beat[5], head_beat[3:1]};
        map_half = head_beat[0];
        map_group = head_beat[4] ? GROUP_UPPER : GROUP_LOWER;
      end
    end else if (map_fp8 || (map_mx8 && !head_beat[5])) begin
      map_in_range = !head_beat[5];
      if (!head_layout) begin
        map_mode = MODE_WORD32;
        map_word = {1'b0, head_beat[4:2]};
        map_half = head_beat[1];
        map_part = head_beat[0];
        map_mask = head_beat[0] ? 2'b10 : 2'b01;
      end else begin
        map_mode = MODE_FP8_FACE;
        map_word = {1'b0, head_beat[4], head_beat[2:1]};
        map_half = head_beat[0];
        map_group = head_beat[3] ? GROUP_UPPER : GROUP_LOWER;
      end
    end else if (map_mx8) begin
      // The scale beat takes word 8 of the odd slices, then word 9 of the
      // even ones, and zeroes the rest of each word
      map_in_range = head_beat == 6'd32;
      map_mode = MODE_SLICE_SCALE;
      map_mask = 2'b01;
      map_scale_beat = 1'b1;
      map_full = 1'b1;
    end else begin
      map_in_range = head_beat <= 6'd16;
      if (head_beat == 6'd16) begin
        map_mode = MODE_SCALE;
        map_scale_beat = 1'b1;
      end else if (!head_layout) begin
        map_mode = MODE_FP4_ROWS;
        map_word = {2'd0, head_beat[3:2]};
        map_half = head_beat[1];
        map_part = head_beat[0];
        map_mask = head_beat[0] ? 2'b10 : 2'b01;
      end else begin
        map_mode = MODE_FP4_FACE;
        map_word = {2'd0, head_beat[3], head_beat[1]};
        map_half = head_beat[0];
        map_group = head_beat[2] ? GROUP_UPPER : GROUP_LOWER;
      end
    end
  end

  // Hold the beat being processed
  logic         x_valid;
  logic         x_write;
  logic         x_in_range;
  logic [8:0]   x_address;
  logic [8:0]   x_scale_address [2];
  logic         x_half;
  logic [1:0]   x_mask;
  logic         x_part;
  logic [1:0]   x_group;
  logic [2:0]   x_mode;
  logic         x_scale_beat;
  logic         x_slice_scale;
  logic         x_full;
  logic [255:0] x_data;
  logic [1:0]   x_sub;
  logic         x_advance;
  logic         x_clk;

  assign pop = head_valid & (!x_valid | x_advance);

  pku_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (pop),
    .test_enable(test_enable),
    .gated_clk  (x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_write <= head_write;
    x_in_range <= map_in_range;
    x_address <= head_start + {5'd0, map_word};
    x_scale_address[0] <= head_start + (map_mx8 ? 9'd8 : 9'd5);
    x_scale_address[1] <= head_start + (map_mx8 ? 9'd9 : 9'd4);
    x_half <= map_half;
    x_mask <= map_mask;
    x_part <= map_part;
    x_group <= map_group;
    x_mode <= map_mode;
    x_scale_beat <= map_scale_beat;
    x_slice_scale <= map_mode == MODE_SLICE_SCALE;
    x_full <= map_full;
    x_data <= head[255:0];
  end

  // Decide what the beat needs this cycle
  logic [8:0] current_address;
  logic       current_half;
  logic       last_sub;
  logic       piece;
  logic       read_here;
  logic       new_word;
  logic       open_valid;
  logic [8:0] open_address;
  logic       open_unwritten;
  logic [3:0] open_lower;
  logic [3:0] open_upper;
  logic       write_pending;
  logic       flush_for_piece;
  logic       flush_for_read;
  logic       want_write;
  logic       credit_needed;
  logic       credit_ok;
  logic [2:0] credits_used;
  logic       transfer_q;
  logic       read_ok;
  logic       write_granted;
  logic       read_granted;
  logic       piece_go;
  logic       drop;
  logic       zero_go;

  // An MXFP4 scale beat takes both halves of words 5 and 4, an MXFP8 one
  // word 8 and then word 9
  logic scale_word;

  assign scale_word = x_slice_scale ? x_sub[0] : x_sub[1];
  assign current_address = x_scale_beat ? x_scale_address[scale_word] : x_address;
  assign current_half = (x_scale_beat & !x_slice_scale) ? x_sub[0] : x_half;
  assign last_sub = !x_scale_beat | (x_sub == (x_slice_scale ? 2'd1 : 2'd3));
  assign piece = x_valid & x_write & x_in_range;
  assign read_here = x_valid & !x_write & x_in_range;
  assign new_word = !open_valid | (open_address != current_address);

  // Write the open word before a beat of another word, before a read of it,
  // and when a push update waits on it
  assign flush_for_piece = piece & new_word & open_unwritten;
  assign flush_for_read = read_here & open_unwritten & (open_address == current_address);
  assign want_write = write_pending | flush_for_piece | flush_for_read | (flush_request & open_unwritten);

  assign credit_needed = !x_scale_beat | (x_sub == 2'd0);
  assign credit_ok = (({1'b0, credits_used} + 4'd1) <= ({1'b0, CREDITS} + {3'd0, transfer_q})) & core_open;
  assign read_ok = !credit_needed | credit_ok;

  assign request_valid = want_write | (read_here & read_ok);
  assign request_write = want_write;
  assign request_bank = want_write ? open_address[0] : current_address[0];
  assign request_row = want_write ? open_address[8:1] : current_address[8:1];

  assign write_granted = grant & want_write;
  assign read_granted = grant & !want_write;
  assign piece_go = piece & ((!write_pending & !flush_for_piece) | write_granted);
  assign drop = x_valid & x_write & !x_in_range;
  assign zero_go = x_valid & !x_write & !x_in_range & credit_ok;
  assign x_advance = ((piece_go | read_granted) & last_sub) | drop | zero_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_sub <= '0;
    end else begin
      if (pop) begin
        x_valid <= 1'b1;
      end else if (x_advance) begin
        x_valid <= 1'b0;
      end
      if (x_advance) begin
        x_sub <= '0;
      end else if (piece_go || read_granted) begin
        x_sub <= x_sub + 2'd1;
      end
    end
  end

  // Merge the piece into the open word
  logic [3:0] piece_quarters;
  logic [3:0] lower_next;
  logic [3:0] upper_next;
  logic       complete_next;

  always_comb begin
    piece_quarters = x_full ? 4'hF : (current_half ? {x_mask, 2'b00} : {2'b00, x_mask});
    lower_next = new_word ? 4'h0 : open_lower;
    upper_next = new_word ? 4'h0 : open_upper;
    if (x_group != GROUP_UPPER) begin
      lower_next = lower_next | piece_quarters;
    end
    if (x_group != GROUP_LOWER) begin
      upper_next = upper_next | piece_quarters;
    end
    complete_next = ((lower_next == 4'h0) | (lower_next == 4'hF)) & ((upper_next == 4'h0) | (upper_next == 4'hF));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_unwritten <= 1'b0;
      write_pending <= 1'b0;
      open_lower <= '0;
      open_upper <= '0;
    end else if (piece_go) begin
      open_valid <= 1'b1;
      open_unwritten <= 1'b1;
      write_pending <= complete_next;
      open_lower <= lower_next;
      open_upper <= upper_next;
    end else if (write_granted) begin
      open_unwritten <= 1'b0;
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (piece_go) begin
      open_address <= current_address;
    end
  end

  // Count the write beats that have reached their banks
  logic [15:0] merged_beats;
  logic [15:0] written_now;
  logic [15:0] written_delay [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_beats <= '0;
      written_now <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        written_delay[stage] <= '0;
      end
    end else begin
      if ((piece_go && last_sub) || drop) begin
        merged_beats <= merged_beats + 16'd1;
      end
      if (write_granted || !open_unwritten) begin
        written_now <= merged_beats;
      end
      written_delay[0] <= written_now;
      written_delay[1] <= written_delay[0];
      written_delay[2] <= written_delay[1];
    end
  end

  // Report the count once the last write is past its bank edge
  assign written_beats = written_delay[2];

  // Scatter the piece to the slices
  logic [511:0] scatter;
  logic [7:0]   piece_slices;

  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      int column;
      column = slice % 4;
      case (x_mode)
        MODE_WORD32, MODE_SLICE_SCALE: scatter[64*slice +: 64] = {2{x_data[32*slice +: 32]}};
        MODE_FP8_FACE: scatter[64*slice +: 64] = {x_data[128 + 32*column +: 32], x_data[32*column +: 32]};
        MODE_FP4_ROWS: scatter[64*slice +: 64] = {2{x_data[128 + 16*slice +: 16], x_data[16*slice +: 16]}};
        MODE_FP4_FACE: scatter[64*slice +: 64] = {x_data[192 + 16*column +: 16], x_data[128 + 16*column +: 16],
                                                  x_data[64 + 16*column +: 16], x_data[16*column +: 16]};
        MODE_SCALE: scatter[64*slice +: 64] = x_data[64*x_sub +: 64];
        default: scatter[64*slice +: 64] = x_data[64*column +: 64];
      endcase
    end
    if (x_slice_scale) begin
      piece_slices = x_sub[0] ? 8'h55 : 8'hAA;
    end else begin
      case (x_group)
        GROUP_LOWER: piece_slices = 8'h0F;
        GROUP_UPPER: piece_slices = 8'hF0;
        default: piece_slices = 8'hFF;
      endcase
    end
  end

  logic piece_clk;

  pku_clock_gate u_piece_gate (
    .clk        (clk),
    .enable     (piece_go),
    .test_enable(test_enable),
    .gated_clk  (piece_clk)
  );

  always_ff @(posedge piece_clk) begin
    slice_write_data <= scatter;
    slice_write_half <= current_half;
    slice_write_mask <= x_full ? 2'b01 : x_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_write_valid <= '0;
      slice_write_start <= 1'b0;
    end else begin
      slice_write_valid <= piece_go ? piece_slices : 8'h00;
      slice_write_start <= piece_go & new_word;
    end
  end

  // Follow each read to the cycle its data reaches the top
  localparam int RETURN_STAGES = 4;

  logic       return_valid [RETURN_STAGES];
  logic       return_zero [RETURN_STAGES];
  logic [2:0] return_mode [RETURN_STAGES];
  logic       return_upper [RETURN_STAGES];
  logic       return_part [RETURN_STAGES];
  logic [1:0] return_sub [RETURN_STAGES];
  logic       return_bank [RETURN_STAGES];
  logic       return_half [RETURN_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < RETURN_STAGES; stage++) begin
        return_valid[stage] <= 1'b0;
      end
    end else begin
      return_valid[0] <= read_granted | zero_go;
      for (int stage = 1; stage < RETURN_STAGES; stage++) begin
        return_valid[stage] <= return_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    return_zero[0] <= zero_go;
    return_mode[0] <= x_mode;
    return_upper[0] <= x_group == GROUP_UPPER;
    return_part[0] <= x_part;
    return_sub[0] <= x_sub;
    return_bank[0] <= current_address[0];
    return_half[0] <= current_half;
    for (int stage = 1; stage < RETURN_STAGES; stage++) begin
      return_zero[stage] <= return_zero[stage-1];
      return_mode[stage] <= return_mode[stage-1];
      return_upper[stage] <= return_upper[stage-1];
      return_part[stage] <= return_part[stage-1];
      return_sub[stage] <= return_sub[stage-1];
      return_bank[stage] <= return_bank[stage-1];
      return_half[stage] <= return_half[stage-1];
    end
  end

  // Tell the slices which half to register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_read_valid <= 1'b0;
    end else begin
      slice_read_valid <= return_valid[0] & !return_zero[0];
    end
  end

  always_ff @(posedge clk) begin
    slice_read_bank <= return_bank[0];
    slice_read_half <= return_half[0];
  end

  // Gather the beat from the slices
  logic [255:0] gathered;
  logic [191:0] scale_lanes;
  logic [63:0]  piece_read [8];
  logic         gather_upper;
  logic         gather_part;

  assign gather_upper = return_upper[RETURN_STAGES-1];
  assign gather_part = return_part[RETURN_STAGES-1];

  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      piece_read[slice] = slice_read_data[64*slice +: 64];
    end
    gathered = '0;
    case (return_mode[RETURN_STAGES-1])
      MODE_WORD32: begin
        for (int slice = 0; slice < 8; slice++) begin
          gathered[32*slice +: 32] = piece_read[slice][32*gather_part +: 32];
        end
      end
      MODE_FP8_FACE: begin
        for (int column = 0; column < 4; column++) begin
          gathered[32*column +: 32] = piece_read[4*gather_upper + column][31:0];
          gathered[128 + 32*column +: 32] = piece_read[4*gather_upper + column][63:32];
        end
      end
      MODE_FP4_ROWS: begin
        for (int slice = 0; slice < 8; slice++) begin
          gathered[16*slice +: 16] = piece_read[slice][32*gather_part +: 16];
          gathered[128 + 16*slice +: 16] = piece_read[slice][32*gather_part + 16 +: 16];
        end
      end
      MODE_FP4_FACE: begin
        for (int column = 0; column < 4; column++) begin
          for (int row = 0; row < 4; row++) begin
            gathered[64*row + 16*column +: 16] = piece_read[4*gather_upper + column][16*row +: 16];
          end
        end
      end
      MODE_SCALE: begin
        gathered[255:192] = piece_read[0];
      end
      MODE_SLICE_SCALE: begin
        for (int slice = 0; slice < 8; slice++) begin
          gathered[32*slice +: 32] = (slice % 2 == 1) ? scale_lanes[32*(slice/2) +: 32] : piece_read[slice][31:0];
        end
      end
      default: begin
        for (int column = 0; column < 4; column++) begin
          gathered[64*column +: 64] = piece_read[4*gather_upper + column];
        end
      end
    endcase
  end

  // Collect a scale beat over its reads
  // An MXFP4 beat takes four reads of slice 0, an MXFP8 beat the odd slices'
  // word 8 and then the even slices' word 9.
  logic         gather_clk;
  logic         return_scale;
  logic         return_slices;
  logic         return_last;
  logic         return_push;
  logic [255:0] return_beat;

  assign return_slices = return_mode[RETURN_STAGES-1] == MODE_SLICE_SCALE;
  assign return_scale = return_valid[RETURN_STAGES-1] & !return_zero[RETURN_STAGES-1]
                      & ((return_mode[RETURN_STAGES-1] == MODE_SCALE) | return_slices);
  assign return_last = return_sub[RETURN_STAGES-1] == (return_slices ? 2'd1 : 2'd3);

  pku_clock_gate u_gather_gate (
    .clk        (clk),
    .enable     (return_scale & !return_last),
    .test_enable(test_enable),
    .gated_clk  (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    if (return_slices) begin
      for (int slice = 1; slice < 8; slice += 2) begin
        scale_lanes[32*(slice/2) +: 32] <= piece_read[slice][31:0];
      end
    end else begin
      for (int lane = 0; lane < 3; lane++) begin
        if (return_sub[RETURN_STAGES-1] == 2'(lane)) begin
          scale_lanes[64*lane +: 64] <= piece_read[0];
        end
      end
    end
  end

  assign return_push = return_valid[RETURN_STAGES-1] & (!return_scale | return_last);

  always_comb begin
    if (return_zero[RETURN_STAGES-1]) begin
      return_beat = '0;
    end else if (return_scale && !return_slices) begin
      return_beat = {gathered[255:192], scale_lanes};
    end else begin
      return_beat = gathered;
    end
  end

  // Send the read data
  logic output_valid;
  logic output_pop;
  logic output_clk;

  assign output_pop = output_valid & noc_out_ready & core_open;
  assign noc_out_valid = output_valid & core_open;

  pku_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (return_push | output_valid | !rst_n),
    .test_enable(test_enable),
    .gated_clk  (output_clk)
  );

  pku_skid_fifo #(
    .WIDTH(256),
    .DEPTH(NOC_OUTPUT_DEPTH)
  ) u_output (
    .clk      (output_clk),
    .rst_n    (rst_n),
    .push     (return_push),
    .push_data(return_beat),
    .pop_valid(output_valid),
    .pop_ready(noc_out_ready & core_open),
    .pop_data (noc_out_data),
    .count    ()
  );

  // Count reads in flight against the FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_used <= '0;
      transfer_q <= 1'b0;
    end else begin
      transfer_q <= output_pop;
      credits_used <= credits_used + (((read_granted | zero_go) & credit_needed) ? 3'd1 : 3'd0) - (transfer_q ? 3'd1 : 3'd0);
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

  // Check the request order
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(grant && !request_valid)) else $error("NoC grant without a request");
      assert (credits_used <= CREDITS) else $error("NoC reads exceed the output FIFO");
    end
  end

endmodule
