// Unpack lane

module pku_unpack_lane
  import pku_pkg::*;
(
  input  logic         clk,
  input  logic         test_enable,
  input  logic [255:0] bank_data,
  input  logic         load_valid,
  input  logic         load_stage,
  input  logic         load_bank,
  input  logic         load_data,
  input  logic [1:0]   load_buffer,
  input  logic         load_second,
  input  logic [1:0]   load_second_buffer,
  input  logic         load_scale,
  input  logic         load_scale_half,
  input  logic         load_bypass,
  input  logic         emit_valid,
  input  logic [1:0]   emit_buffer,
  input  logic [2:0]   emit_index,
  input  logic [2:0]   emit_format,
  input  logic [127:0] stage_data,
  output logic [63:0]  operand_data
);

  // Take the scale word of an MXFP4 tile from the bank that the first word leaves
  logic [127:0] other_word;

  assign other_word = load_bank ? bank_data[127:0] : bank_data[255:128];

  // Hold both scale words of an MXFP4 tile
  // Word 5 (rows 0 to 15) loads with data word 0 into the first register and
  // word 4 (rows 16 to 31) alone into the second. The sequencer reads word 4
  // only once the buffer that it fills next is free, so no data word of the
  // tile before still takes its scales from the second register.
  logic         low_scale_clk;
  logic         high_scale_clk;
  logic [127:0] low_scales;
  logic [127:0] high_scales;
  logic         high_loaded;

  pku_clock_gate u_low_scale_gate (
    .clk        (clk),
    .enable     (load_valid & load_scale & load_bypass),
    .test_enable(test_enable),
    .gated_clk  (low_scale_clk)
  );

  pku_clock_gate u_high_scale_gate (
    .clk        (clk),
    .enable     (load_valid & load_scale & !load_bypass),
    .test_enable(test_enable),
    .gated_clk  (high_scale_clk)
  );

  always_ff @(posedge low_scale_clk) begin
    low_scales <= other_word;
  end

  always_ff @(posedge high_scale_clk) begin
    high_scales <= other_word;
  end

  // Remember whether word 4 of the tile being loaded has arrived
  // Data words 2 and 3 follow word 4, and the next tile's word 5 clears it.
  always_ff @(posedge clk) begin
    if (load_valid & load_scale) begin
      high_loaded <= !load_bypass;
    end
  end

  // Load the word buffers with the register and half that hold their scales
  // Each buffer takes the low bank, the high bank or staging, so that the
  // first and second words need no multiplexer of their own.
  logic [127:0] buffer_word [LANE_BUFFERS];
  logic [1:0]   buffer_scale_place [LANE_BUFFERS];

  for (genvar index = 0; index < LANE_BUFFERS; index++) begin : g_buffer
    logic buffer_clk;
    logic take_first;
    logic take_second;
    logic take_low;
    logic take_high;
    logic take_stage;

    assign take_first = load_valid & load_data & (load_buffer == 2'(index));
    assign take_second = load_valid & load_second & (load_second_buffer == 2'(index));
    assign take_low = take_second ? load_bank : (!load_stage & !load_bank);
    assign take_high = take_second ? !load_bank : (!load_stage & load_bank);
    assign take_stage = !take_second & load_stage;

    pku_clock_gate u_buffer_gate (
      .clk        (clk),
      .enable     (take_first | take_second),
      .test_enable(test_enable),
      .gated_clk  (buffer_clk)
    );

    logic [127:0] word_value;
    logic [1:0]   scale_place;

    always_ff @(posedge buffer_clk) begin
      word_value <= ({128{take_low}} & bank_data[127:0])
                  | ({128{take_high}} & bank_data[255:128])
                  | ({128{take_stage}} & stage_data);
      scale_place <= {high_loaded & !load_bypass, load_scale_half};
    end

    assign buffer_word[index] = word_value;
    assign buffer_scale_place[index] = scale_place;
  end

  // Select the row's elements
  logic [127:0] word;
  logic [63:0]  scales;
  logic [2:0]   format;
  logic [15:0]  element [COLUMNS_PER_SLICE];
  logic [7:0]   element_scale;
  logic [15:0]  converted [COLUMNS_PER_SLICE];

  // Decode the buffer select in full, since three buffers leave one code unused
  logic [1:0]   scale_place;

  always_comb begin
    case (emit_buffer)
      2'd1: begin
        word = buffer_word[1];
        scale_place = buffer_scale_place[1];
      end
      2'd2: begin
        word = buffer_word[2];
        scale_place = buffer_scale_place[2];
      end
      default: begin
        word = buffer_word[0];
        scale_place = buffer_scale_place[0];
      end
    endcase
  end

  always_comb begin
    case (scale_place)
      2'd1: scales = low_scales[127:64];
      2'd2: scales = high_scales[63:0];
      2'd3: scales = high_scales[127:64];
      default: scales = low_scales[63:0];
    endcase
  end
  assign format = unpack_source(emit_format);
  assign element_scale = scales[8*emit_index +: 8];

  always_comb begin
    for (int column = 0; column < COLUMNS_PER_SLICE; column++) begin
      if (format == FORMAT_MXFP4) begin
        element[column] = {12'd0, word[16*emit_index + 4*column +: 4]};
      end else if (is_fp8(format)) begin
        element[column] = {8'd0, word[32*emit_index[1:0] + 8*column +: 8]};
      end else begin
        element[column] = word[64*emit_index[0] + 16*column +: 16];
      end
    end
  end

  // Convert to BF16
  for (genvar column = 0; column < COLUMNS_PER_SLICE; column++) begin : g_convert
    pku_unpack_convert u_convert (
      .format (format),
      .element(element[column]),
      .scale  (element_scale),
      .result (converted[column])
    );
  end

  // Register the operand piece
  logic output_clk;

  pku_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (emit_valid),
    .test_enable(test_enable),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    operand_data <= {converted[3], converted[2], converted[1], converted[0]};
  end

endmodule
