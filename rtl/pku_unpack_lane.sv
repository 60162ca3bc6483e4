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

  // Hold the scale word of an MXFP4 tile
  logic         scale_clk;
  logic [127:0] scale_register;

  pku_clock_gate u_scale_gate (
    .clk        (clk),
    .enable     (load_valid & load_scale),
    .test_enable(test_enable),
    .gated_clk  (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_register <= other_word;
  end

  // Take a data word's scales from the scale word loaded with it, or from the register
  // Data word 0 of an MXFP4 tile loads together with the scales of rows 0
  // to 15 and uses their lower half, and the other data words take theirs
  // from the register.
  logic [63:0] load_scales;

  assign load_scales = load_bypass ? other_word[63:0] : scale_register[64*load_scale_half +: 64];

  // Load the word buffers with the scales of their rows
  // Each buffer takes the low bank, the high bank or staging, so that the
  // first and second words need no multiplexer of their own.
  logic [127:0] buffer_word [LANE_BUFFERS];
  logic [63:0]  buffer_scales [LANE_BUFFERS];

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
    logic [63:0]  scale_value;

    always_ff @(posedge buffer_clk) begin
      word_value <= ({128{take_low}} & bank_data[127:0])
                  | ({128{take_high}} & bank_data[255:128])
                  | ({128{take_stage}} & stage_data);
      scale_value <= load_scales;
    end

    assign buffer_word[index] = word_value;
    assign buffer_scales[index] = scale_value;
  end

  // Select the row's elements
  logic [127:0] word;
  logic [63:0]  scales;
  logic [2:0]   format;
  logic [15:0]  element [COLUMNS_PER_SLICE];
  logic [7:0]   element_scale;
  logic [15:0]  converted [COLUMNS_PER_SLICE];

  // Decode the buffer select in full, since three buffers leave one code unused
  always_comb begin
    case (emit_buffer)
      2'd1: begin
        word = buffer_word[1];
        scales = buffer_scales[1];
      end
      2'd2: begin
        word = buffer_word[2];
        scales = buffer_scales[2];
      end
      default: begin
        word = buffer_word[0];
        scales = buffer_scales[0];
      end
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
