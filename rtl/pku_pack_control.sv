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
  logic       row_mx;
  logic [3:0] row_word;
  logic [8:0] row_address;
  logic [8:0] row_scale_address;
  logic       row_last_of_word;
  logic       row_last_of_tile;

  assign row_format = op_format[accept_pointer];
  assign row_bf16 = row_format == FORMAT_BF16;
  assign row_mx = row_format == FORMAT_MXFP8;
  assign row_word = row_bf16 ? row_count[4:1] : {1'b0, row_count[4:2]};
  assign row_address = op_start[accept_pointer] + {5'd0, row_word};
  assign row_last_of_word = row_bf16 ? row_count[0] : (row_count[1:0] == 2'd3);
  assign row_last_of_tile = row_count == 5'd31;

  // Odd row groups keep their scales in word 8, even ones in word 9, which
  // is the bank that the group's data word does not use
  assign row_scale_address = op_start[accept_pointer] + {8'd4, !row_count[2]};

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
  logic [LAND_DELAY-1:0] landed_tag;
  logic [LAND_DELAY-1:0] landed_mx;
  logic [8:0]            landed_address [LAND_DELAY];
  logic [8:0]            landed_scale_address [LAND_DELAY];
  logic [2:0]            landed_group [LAND_DELAY];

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
    landed_tag[0] <= accept_pointer;
    landed_mx[0] <= row_mx;
    landed_address[0] <= row_address;
    landed_scale_address[0] <= row_scale_address;
    landed_group[0] <= row_count[4:2];
    for (int stage = 1; stage < LAND_DELAY; stage++) begin
      landed_register[stage] <= landed_register[stage-1];
      landed_tag[stage] <= landed_tag[stage-1];
      landed_mx[stage] <= landed_mx[stage-1];
      landed_address[stage] <= landed_address[stage-1];
      landed_scale_address[stage] <= landed_scale_address[stage-1];
      landed_group[stage] <= landed_group[stage-1];
    end
  end

  logic       land_now;
  logic       land_now_register;
  logic       land_now_tag;
  logic       land_now_mx;
  logic [8:0] land_now_address;
  logic [8:0] land_now_scale_address;
  logic [2:0] land_now_group;

  assign land_now = landed_valid[LAND_DELAY-1];
  assign land_now_register = landed_register[LAND_DELAY-1];
  assign land_now_tag = landed_tag[LAND_DELAY-1];
  assign land_now_mx = landed_mx[LAND_DELAY-1];
  assign land_now_address = landed_address[LAND_DELAY-1];
  assign land_now_scale_address = landed_scale_address[LAND_DELAY-1];
  assign land_now_group = landed_group[LAND_DELAY-1];

  // Word register channels
  // A channel is active while its word register holds rows not yet written,
  // and keeps the age of the oldest of them.
  logic       channel_active [2];
  logic [2:0] channel_age [2];
  logic       channel_tag [2];
  logic       channel_mx [2];
  logic [8:0] channel_address [2];
  logic [8:0] channel_scale_address [2];
  logic [2:0] channel_group [2];

  logic       join_now [2];
  logic       now_active [2];
  logic [2:0] now_age [2];
  logic       now_tag [2];
  logic       now_mx [2];
  logic [8:0] now_address [2];
  logic [8:0] now_scale_address [2];
  logic [2:0] now_group [2];
  logic       taken [2];

  // Merge the rows that join each channel this cycle
  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      join_now[channel] = land_now & (land_now_register == 1'(channel));
      now_active[channel] = channel_active[channel] | join_now[channel];
      if (channel_active[channel]) begin
        now_age[channel] = channel_age[channel];
        now_tag[channel] = channel_tag[channel];
        now_mx[channel] = channel_mx[channel];
        now_address[channel] = channel_address[channel];
        now_scale_address[channel] = channel_scale_address[channel];
        now_group[channel] = channel_group[channel];
      end else begin
        now_age[channel] = 3'(PACK_LAND_AGE);
        now_tag[channel] = land_now_tag;
        now_mx[channel] = land_now_mx;
        now_address[channel] = land_now_address;
        now_scale_address[channel] = land_now_scale_address;
        now_group[channel] = land_now_group;
      end
    end
  end

  // Write every active channel in frame cycle 1
  // Rows are taken in their own frame cycles, so one frame cycle 1 falls
  // between a row's landing and the deadline at either lane count. An MXFP8
  // data word takes its scale word along on the other bank.
  logic write_frame;

  assign write_frame = frame_cycle == 2'd1;

  always_comb begin
    write_valid = '0;
    write_op = '0;
    write_row = '0;
    write_scale_mask = '0;
    for (int channel = 0; channel < 2; channel++) begin
      taken[channel] = write_frame & now_active[channel];
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int channel = 0; channel < 2; channel++) begin
        if (taken[channel] && (now_address[channel][0] == 1'(bank))) begin
          write_valid[bank] = 1'b1;
          write_op[3*bank +: 3] = (channel == 0) ? BANK_WRITE_PACK0 : BANK_WRITE_PACK1;
          write_row[8*bank +: 8] = now_address[channel][8:1];
        end
        if (taken[channel] && now_mx[channel] && (now_scale_address[channel][0] == 1'(bank))) begin
          write_valid[bank] = 1'b1;
          write_op[3*bank +: 3] = BANK_WRITE_SCALE;
          write_row[8*bank +: 8] = now_scale_address[channel][8:1];
          write_scale_mask[8*bank +: 8] = 8'd1 << now_group[channel];
        end
      end
    end
  end

  // Age the channels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int channel = 0; channel < 2; channel++) begin
        channel_active[channel] <= 1'b0;
      end
    end else begin
      for (int channel = 0; channel < 2; channel++) begin
        channel_active[channel] <= now_active[channel] & !taken[channel];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 2; channel++) begin
      channel_age[channel] <= now_age[channel] + 3'd1;
      channel_tag[channel] <= now_tag[channel];
      channel_mx[channel] <= now_mx[channel];
      channel_address[channel] <= now_address[channel];
      channel_scale_address[channel] <= now_scale_address[channel];
      channel_group[channel] <= now_group[channel];
    end
  end

  // Finish an operation once its last row and scales are in the bank
  logic [1:0] all_rows_seen;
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
    if (row_valid && (accept_pointer == done_pointer)) begin
      finish = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_rows_seen <= '0;
      done_pointer <= 1'b0;
      finish_delay <= '0;
    end else begin
      if (row_valid && row_last_of_tile) begin
        all_rows_seen[accept_pointer] <= 1'b1;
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

  // Check the 8-cycle bound, the joining rows and the banks of the writes
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int channel = 0; channel < 2; channel++) begin
        assert (!now_active[channel] || taken[channel] || (now_age[channel] < 3'(PACK_DEADLINE_AGE)))
          else $error("pack channel %0d missed the 8-cycle bound", channel);
        assert (!(join_now[channel] && channel_active[channel]) || (channel_address[channel] == land_now_address))
          else $error("pack row joined channel %0d, which holds another word", channel);
      end
      assert (!(taken[0] && taken[1]) || (now_address[0][0] != now_address[1][0]))
        else $error("pack writes of both word registers on one bank");
      assert (!(taken[0] && taken[1]) || (!now_mx[0] && !now_mx[1]))
        else $error("pack writes of two MXFP8 words in one frame");
      for (int channel = 0; channel < 2; channel++) begin
        assert (!(taken[channel] && now_mx[channel]) || (now_scale_address[channel][0] != now_address[channel][0]))
          else $error("pack scale word on the bank of its data word");
      end
    end
  end

endmodule
