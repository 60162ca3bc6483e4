// Transpose lane

module pku_transpose_lane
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

  // Find this slice's words of the block
  // A BF16 block is words 2d and 2d+1, which lie in different banks, so
  // both banks read. An FP8 or MXFP4 block is one word, in the bank that
  // its address selects.
  logic [2:0] block;
  logic [8:0] block_address;
  logic [8:0] second_address;

  assign block = slice_id + read_step;
  assign second_address = read_start + {5'd0, block, 1'b1};

  always_comb begin
    case (read_mode)
      TRANSPOSE_FP8: block_address = read_start + {6'd0, block};
      TRANSPOSE_MXFP4: block_address = read_start + {7'd0, block[2:1]};
      default: block_address = read_start + {5'd0, block, 1'b0};
    endcase
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if ((read_mode == TRANSPOSE_BF16) && (block_address[0] != 1'(bank))) begin
        read_row[8*bank +: 8] = second_address[8:1];
      end else begin
        read_row[8*bank +: 8] = block_address[8:1];
      end
      read_enable[bank] = (read_mode == TRANSPOSE_BF16) | (block_address[0] == 1'(bank));
    end
  end

  // Remember the bank of the block's first word and the block
  logic       read_bank;
  logic [2:0] read_block;

  always_ff @(posedge clk) begin
    read_bank <= block_address[0];
    read_block <= block;
  end

  // Hold the tile's row scales for MXFP4
  // The scale words of rows 0 to 15 and 16 to 31 lie in different banks
  // and load together.
  // The words are kept in bank order with the bank of the word of rows 0 to
  // 15, and a block's scales are found by that bank.
  logic         scale_clk;
  logic [255:0] tile_scales;
  logic         scale_bank;

  pku_clock_gate u_scale_gate (
    .clk        (clk),
    .enable     (load_valid & load_scale),
    .test_enable(test_enable),
    .gated_clk  (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    tile_scales <= bank_data;
    scale_bank <= load_bank;
  end

  // Load the block's words with the scales of its rows
  // The words are kept in bank order with the bank of the block's first word.
  logic         block_clk;
  logic [255:0] block_words;
  logic         block_bank;
  logic [31:0]  block_scales;
  logic         block_half;
  logic [2:0]   scale_index;

  pku_clock_gate u_block_gate (
    .clk        (clk),
    .enable     (load_valid & !load_scale),
    .test_enable(test_enable),
    .gated_clk  (block_clk)
  );

  assign scale_index = {read_block[2] ^ scale_bank, read_block[1:0]};

  always_ff @(posedge block_clk) begin
    block_words <= bank_data;
    block_bank <= read_bank;
    block_scales <= tile_scales[32*scale_index +: 32];
    block_half <= read_block[0];
  end

  // Pick the block's first word for conversion
  logic [127:0] first_word;

  assign first_word = block_words[128*block_bank +: 128];

  // Convert two block rows to BF16
  logic [2:0]  format;
  logic [15:0] element [2][COLUMNS_PER_SLICE];
  logic [7:0]  element_scale [2];
  logic [15:0] converted [2][COLUMNS_PER_SLICE];

  assign format = unpack_source(beat_format);

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      int block_row;
      block_row = 2*int'(beat_pair) + row;
      element_scale[row] = block_scales[8*block_row +: 8];
      for (int column = 0; column < COLUMNS_PER_SLICE; column++) begin
        if (format == FORMAT_MXFP4) begin
          element[row][column] = {12'd0, first_word[64*block_half + 16*block_row + 4*column +: 4]};
        end else begin
          element[row][column] = {8'd0, first_word[32*block_row + 8*column +: 8]};
        end
      end
    end
  end

  for (genvar row = 0; row < 2; row++) begin : g_row
    for (genvar column = 0; column < COLUMNS_PER_SLICE; column++) begin : g_column
      pku_unpack_convert #(
        .PASS_BF16(1'b0)
      ) u_convert (
        .format (format),
        .element(element[row][column]),
        .scale  (element_scale[row]),
        .result (converted[row][column])
      );
    end
  end

  // Register the beat for the rotator
  logic send_clk;

  pku_clock_gate u_send_gate (
    .clk        (clk),
    .enable     (beat_valid),
    .test_enable(test_enable),
    .gated_clk  (send_clk)
  );

  always_ff @(posedge send_clk) begin
    if (format == FORMAT_BF16) begin
      send_data <= block_words[128*(beat_pair ^ block_bank) +: 128];
    end else begin
      for (int row = 0; row < 2; row++) begin
        for (int column = 0; column < COLUMNS_PER_SLICE; column++) begin
          send_data[64*row + 16*column +: 16] <= converted[row][column];
        end
      end
    end
  end

  // Capture the rotator lane
  logic         receive_clk;
  logic [127:0] receive_beat;

  pku_clock_gate u_receive_gate (
    .clk        (clk),
    .enable     (receive_valid),
    .test_enable(test_enable),
    .gated_clk  (receive_clk)
  );

  always_ff @(posedge receive_clk) begin
    receive_beat <= receive_data;
  end

  // Keep the first beat of a block, and the right half of the second
  logic         first_clk;
  logic         second_clk;
  logic [127:0] first_beat;
  logic [63:0]  second_right;

  pku_clock_gate u_first_gate (
    .clk        (clk),
    .enable     (receive_capture),
    .test_enable(test_enable),
    .gated_clk  (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_beat <= receive_beat;
  end

  pku_clock_gate u_second_gate (
    .clk        (clk),
    .enable     (stage_write_valid & !stage_write_phase),
    .test_enable(test_enable),
    .gated_clk  (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_right <= {receive_beat[64+32 +: 32], receive_beat[32 +: 32]};
  end

  // Transpose two output rows of the block
  // A beat holds two block rows of four BF16 elements. The second beat of
  // phase 1 is already reduced to columns 2 and 3, so its element index
  // drops by 2.
  logic [15:0] first_element [2][2];
  logic [15:0] second_element [2][2];
  logic [63:0] output_row [2];

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int pick = 0; pick < 2; pick++) begin
        int column;
        column = 2*int'(stage_write_phase) + pick;
        first_element[row][pick] = first_beat[64*row + 16*column +: 16];
        if (stage_write_phase) begin
          second_element[row][pick] = second_right[32*row + 16*pick +: 16];
        end else begin
          second_element[row][pick] = receive_beat[64*row + 16*column +: 16];
        end
      end
    end
    for (int pick = 0; pick < 2; pick++) begin
      output_row[pick] = {second_element[1][pick], second_element[0][pick], first_element[1][pick], first_element[0][pick]};
    end
  end

  // Address staging by operand, slot and output row pair
  logic [2:0] source_slice;
  logic [5:0] write_address;

  assign source_slice = slice_id - stage_write_step;
  assign write_address = {stage_write_operand, stage_write_slot, source_slice, stage_write_phase};

  // Staging macros, one per output row parity
  logic [63:0] stage_read_data [2];

  for (genvar macro = 0; macro < 2; macro++) begin : g_stage
    pku_stage_ram u_stage_ram (
      .clk          (clk),
      .write_enable (stage_write_valid),
      .write_address(write_address),
      .write_data   (output_row[macro]),
      .write_mask   ({64{1'b1}}),
      .read_enable  (stage_read_valid),
      .read_address (stage_read_address),
      .read_data    (stage_read_data[macro])
    );
  end

  // Hand the row pair to the unpack lanes
  assign stage_data = {stage_read_data[1], stage_read_data[0]};

endmodule
