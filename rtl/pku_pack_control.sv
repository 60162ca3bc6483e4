// Pack control

module pku_pack_control
  import pku_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue_valid,
  input  logic [8:0]  issue_start,
  input  logic [2:0]  issue_format,
  input  logic        row_valid,
  input  logic [1:0]  frame_cycle,
  output logic        ready_if_idle,
  output logic        ready_if_taken,
  output logic        land_valid,
  output logic        land_register,
  output logic [1:0]  land_position,
  output logic        land_first,
  output logic [2:0]  land_format,
  output logic [4:0]  land_row,
  output logic [1:0]  write_valid,
  output logic [5:0]  write_op,
  output logic [15:0] write_row,
  output logic [15:0] write_scale_mask,
  output logic [1:0]  write_spare,
  input  logic [1:0]  write_hold,
  output logic        done
);

  // Issued operations, two in flight
  logic [8:0] op_start [2];
  logic [2:0] op_format [2];
  logic       issue_pointer;
  logic       accept_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pointer <= 1'b0;
    end else if (issue_valid) begin
      issue_pointer <= !issue_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      op_start[issue_pointer] <= issue_start;
      op_format[issue_pointer] <= issue_format;
    end
  end

  // Count the rows still to accept
  // The port register shows the transfer of the previous edge, which the
  // count does not hold yet.
  logic [6:0] rows_open;
  logic [6:0] rows_now;

  assign rows_now = rows_open + (issue_valid ? 7'd32 : 7'd0) - (row_valid ? 7'd1 : 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_open <= '0;
    end else begin
      rows_open <= rows_now;
    end
  end

  // Describe the accepted row
  logic [4:0] row_count;
  logic       word_parity;
  logic [2:0] row_format;
  logic       row_bf16;
  logic [3:0] row_word;
  logic [8:0] row_address;
  logic       row_last_of_word;
  logic       row_last_of_tile;

  assign row_format = op_format[accept_pointer];
  assign row_bf16 = row_format == FORMAT_BF16;
  assign row_word = row_bf16 ? row_count[4:1] : {1'b0, row_count[4:2]};
  assign row_address = op_start[accept_pointer] + {5'd0, row_word};
  assign row_last_of_word = row_bf16 ? row_count[0] : (row_count[1:0] == 2'd3);
  assign row_last_of_tile = row_count == 5'd31;

  assign land_valid = row_valid;
  assign land_register = word_parity;
  assign land_position = row_bf16 ? {1'b0, row_count[0]} : row_count[1:0];
  assign land_first = row_bf16 ? !row_count[0] : (row_count[1:0] == 2'd0);
  assign land_format = row_format;
  assign land_row = row_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count <= '0;
      word_parity <= 1'b0;
      accept_pointer <= 1'b0;
    end else if (row_valid) begin
      row_count <= row_count + 5'd1;
      if (row_last_of_word) begin
        word_parity <= !word_parity;
      end
      if (row_last_of_tile) begin
        accept_pointer <= !accept_pointer;
      end
    end
  end

  // Offer the next row in its own frame cycle only
  // The port flop shows these in the next cycle, so they compare with the
  // frame cycle that follows this one. Row r has frame cycle r mod 4 at 4
  // lanes and 2r mod 4 at 2 lanes.
  logic [1:0] frame_next;
  logic [1:0] next_row;
  logic [1:0] next_row_frame;
  logic [1:0] later_row_frame;

  assign frame_next = frame_cycle + 2'd1;
  assign next_row = row_count[1:0] + {1'b0, row_valid};
  assign next_row_frame = (PACK_LANES == 4) ? next_row : {next_row[0], 1'b0};
  assign later_row_frame = (PACK_LANES == 4) ? (next_row + 2'd1) : {!next_row[0], 1'b0};

  assign ready_if_idle = (rows_now != 7'd0) & (next_row_frame == frame_next);
  assign ready_if_taken = (rows_now > 7'd1) & (later_row_frame == frame_next);

  // Delay the row to the cycle its data reaches the word register
  localparam int LAND_DELAY = PACK_LAND_AGE - 1;

  logic [LAND_DELAY-1:0] landed_valid;
  logic [LAND_DELAY-1:0] landed_register;
  logic [LAND_DELAY-1:0] landed_last;
  logic [LAND_DELAY-1:0] landed_tag;
  logic [8:0]            landed_address [LAND_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed_valid <= '0;
    end else begin
      landed_valid[0] <= row_valid;
      for (int stage = 1; stage < LAND_DELAY; stage++) begin
        landed_valid[stage] <= landed_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    landed_register[0] <= word_parity;
    landed_last[0] <= row_last_of_word;
    landed_tag[0] <= accept_pointer;
    landed_address[0] <= row_address;
    for (int stage = 1; stage < LAND_DELAY; stage++) begin
      landed_register[stage] <= landed_register[stage-1];
      landed_last[stage] <= landed_last[stage-1];
      landed_tag[stage] <= landed_tag[stage-1];
      landed_address[stage] <= landed_address[stage-1];
    end
  end

  logic       land_now;
  logic       land_now_register;
  logic       land_now_last;
  logic       land_now_tag;
  logic [8:0] land_now_address;

  assign land_now = landed_valid[LAND_DELAY-1];
  assign land_now_register = landed_register[LAND_DELAY-1];
  assign land_now_last = landed_last[LAND_DELAY-1];
  assign land_now_tag = landed_tag[LAND_DELAY-1];
  assign land_now_address = landed_address[LAND_DELAY-1];

  // Data and scale write channels
  // Channels 0 and 1 hold the two word registers, channels 2 and 3 the scale
  // words of the two operations in flight. Each keeps the age of its oldest
  // row that is not yet in the bank.
  localparam int CHANNELS = 4;

  logic       channel_active [CHANNELS];
  logic [2:0] channel_age [CHANNELS];
  logic       channel_complete [2];
  logic [8:0] channel_address [CHANNELS];
  logic       channel_tag [2];
  logic [7:0] channel_groups [2];

  logic       now_active [CHANNELS];
  logic [2:0] now_age [CHANNELS];
  logic       now_complete [2];
  logic [8:0] now_address [CHANNELS];
  logic       now_tag [2];
  logic [7:0] now_groups [2];
  logic [1:0] rank [CHANNELS];
  logic       served [CHANNELS];

  logic scale_row;

  assign scale_row = row_valid & (row_format == FORMAT_MXFP8);

  // Merge the rows that join each channel this cycle
  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      logic join_now;
      join_now = land_now & (land_now_register == 1'(channel));
      now_active[channel] = channel_active[channel] | join_now;
      now_age[channel] = channel_active[channel] ? channel_age[channel] : 3'(PACK_LAND_AGE);
      now_complete[channel] = (channel_active[channel] & channel_complete[channel]) | (join_now & land_now_last);
      now_address[channel] = channel_active[channel] ? channel_address[channel] : land_now_address;
      now_tag[channel] = channel_active[channel] ? channel_tag[channel] : land_now_tag;
    end
    for (int op = 0; op < 2; op++) begin
      logic join_now;
      join_now = scale_row & (accept_pointer == 1'(op));
      now_active[2+op] = channel_active[2+op] | join_now;
      now_age[2+op] = channel_active[2+op] ? channel_age[2+op] : 3'd1;
      now_address[2+op] = op_start[op] + 9'd8;
      now_groups[op] = channel_groups[op] | (join_now ? (8'd1 << row_count[4:2]) : 8'd0);
    end
  end

  // Rank the requests
  // A data word goes when it is complete or when its oldest row is due. A
  // scale word goes one cycle before its oldest row is due, so that a data
  // write on the same bank can push it back by one cycle.
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (!now_active[channel]) begin
        rank[channel] = 2'd0;
      end else if (now_age[channel] >= 3'(PACK_DEADLINE_AGE)) begin
        rank[channel] = 2'd3;
      end else if (channel >= 2) begin
        rank[channel] = (now_age[channel] >= 3'(PACK_SCALE_AGE)) ? 2'd2 : 2'd0;
      end else begin
        rank[channel] = now_complete[channel] ? 2'd1 : 2'd0;
      end
    end
  end

  // Give each bank to its highest ranked channel
  always_comb begin
    write_valid = '0;
    write_op = '0;
    write_row = '0;
    write_scale_mask = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      served[channel] = 1'b0;
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int level = 3; level >= 1; level--) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          if (!write_valid[bank] && (rank[channel] == 2'(level)) && (now_address[channel][0] == 1'(bank))) begin
            write_valid[bank] = 1'b1;
            served[channel] = 1'b1;
            write_row[8*bank +: 8] = now_address[channel][8:1];
            case (channel)
              0: write_op[3*bank +: 3] = BANK_WRITE_PACK0;
              1: write_op[3*bank +: 3] = BANK_WRITE_PACK1;
              default: begin
                write_op[3*bank +: 3] = BANK_WRITE_SCALE;
                write_scale_mask[8*bank +: 8] = now_groups[channel-2];
              end
            endcase
          end
        end
      end
    end
  end

  // Offer the sequencer a scale write that can wait one cycle
  // A held scale write is due in the next cycle and takes its bank then, so
  // it is offered only while no other write on that bank falls due in the
  // next cycle and no other scale write would be pushed into the cycle of a
  // due data write. The pack row bound holds either way.
  logic [1:0] bank_due_next;

  always_comb begin
    bank_due_next = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic near;
      near = (channel < 2) ? (now_age[channel] >= 3'(PACK_DEADLINE_AGE - 1))
                           : (now_age[channel] >= 3'(PACK_SCALE_AGE - 1));
      if (now_active[channel] && near && !(served[channel] && (rank[channel] == 2'd2))) begin
        bank_due_next[now_address[channel][0]] = 1'b1;
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      write_spare[bank] = write_valid[bank] & (write_op[3*bank +: 3] == BANK_WRITE_SCALE)
                        & !bank_due_next[bank];
    end
  end

  // Keep a held scale write in its channel
  logic taken [CHANNELS];

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      taken[channel] = served[channel] & !((channel >= 2) & write_hold[now_address[channel][0]]);
    end
  end

  // Age the channels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        channel_active[channel] <= 1'b0;
      end
      for (int op = 0; op < 2; op++) begin
        channel_groups[op] <= '0;
      end
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        channel_active[channel] <= now_active[channel] & !taken[channel];
      end
      for (int op = 0; op < 2; op++) begin
        channel_groups[op] <= taken[2+op] ? 8'd0 : now_groups[op];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_age[channel] <= now_age[channel] + 3'd1;
      channel_address[channel] <= now_address[channel];
    end
    for (int channel = 0; channel < 2; channel++) begin
      channel_complete[channel] <= now_complete[channel];
      channel_tag[channel] <= now_tag[channel];
    end
  end

  // Finish an operation once its last row and scales are in the bank
  logic [1:0] all_rows_seen;
  logic [1:0] op_mx;
  logic       done_pointer;
  logic       finish;
  logic [2:0] finish_delay;

  always_comb begin
    finish = all_rows_seen[done_pointer];
    for (int stage = 0; stage < LAND_DELAY; stage++) begin
      if (landed_valid[stage] && (landed_tag[stage] == done_pointer)) begin
        finish = 1'b0;
      end
    end
    for (int channel = 0; channel < 2; channel++) begin
      if (now_active[channel] && !taken[channel] && (now_tag[channel] == done_pointer)) begin
        finish = 1'b0;
      end
    end
    if (op_mx[done_pointer] && now_active[2+int'(done_pointer)] && !taken[2+int'(done_pointer)]) begin
      finish = 1'b0;
    end
    if (row_valid && (accept_pointer == done_pointer)) begin
      finish = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_rows_seen <= '0;
      op_mx <= '0;
      done_pointer <= 1'b0;
      finish_delay <= '0;
    end else begin
      if (row_valid && row_last_of_tile) begin
        all_rows_seen[accept_pointer] <= 1'b1;
        op_mx[accept_pointer] <= row_format == FORMAT_MXFP8;
      end
      if (finish) begin
        all_rows_seen[done_pointer] <= 1'b0;
        done_pointer <= !done_pointer;
      end
      finish_delay <= {finish_delay[1:0], finish};
    end
  end

  // Report done after the last write has reached its bank
  assign done = finish_delay[2];

  // Check nothing until a reset has acted, because rst_n comes from a flop
  // that starts at any value. Only assertions read the flag, so synthesis
  // removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the 8-cycle bound
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        assert (!now_active[channel] || taken[channel] || (now_age[channel] < 3'(PACK_DEADLINE_AGE)))
          else $error("pack channel %0d missed the 8-cycle bound", channel);
      end
    end
  end

endmodule
