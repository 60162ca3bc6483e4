// Pack lanes

module pku_pack_lane
  import pku_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [2:0]   slice_id,
  input  logic         row_in_valid,
  input  logic [127:0] row_in_data,
  output logic [7:0]   slice_exponent,
  input  logic [7:0]   row_exponent,
  input  logic         land_valid,
  input  logic         land_register,
  input  logic [1:0]   land_position,
  input  logic         land_first,
  input  logic [2:0]   land_format,
  input  logic [4:0]   land_row,
  output logic [127:0] word0,
  output logic [127:0] word1,
  output logic [31:0]  scale_word
);

  localparam int LANES = PACK_LANES;

  logic         input_clk;
  logic         row_clk;
  logic         input_valid;
  logic [71:0]  input_data;
  logic [127:0] input_values;
  logic [71:0]  row_data;
  logic [7:0]   row_max;

  // Keep the bits of each value that rounding can tell apart
  // Mantissa bits 14 to 0 never reach the guard bit, whatever the format and
  // shift, so they are captured as one sticky bit.
  logic [71:0] row_kept;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      row_kept[18*column +: 18] = {row_in_data[32*column + 15 +: 17], |row_in_data[32*column +: 15]};
    end
  end

  // Capture the row from the port
  pku_clock_gate u_input_gate (
    .clk        (clk),
    .enable     (row_in_valid),
    .test_enable(test_enable),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= row_kept;
  end

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      input_values[32*column +: 32] = {input_data[18*column + 1 +: 17], 14'd0, input_data[18*column]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= row_in_valid;
    end
  end

  // Send the slice maximum into the exponent loop
  pku_row_exponent u_row_exponent (
    .values  (input_values),
    .exponent(slice_exponent)
  );

  // Hold the row with the maximum of all slices
  pku_clock_gate u_row_gate (
    .clk        (clk),
    .enable     (input_valid),
    .test_enable(test_enable),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= input_data;
    row_max <= row_exponent;
  end

  // Track the rounding cycles of a row
  logic       active;
  logic       active_first;
  logic       active_register;
  logic [1:0] active_position;
  logic [2:0] active_format;
  logic [1:0] column_base;

  if (LANES == 4) begin : g_single_cycle
    assign active = land_valid;
    assign active_first = land_first;
    assign active_register = land_register;
    assign active_position = land_position;
    assign active_format = land_format;
    assign column_base = 2'd0;
  end else begin : g_two_cycles
    logic       second;
    logic       held_register;
    logic [1:0] held_position;
    logic [2:0] held_format;

    // Keep the command for the second half of the row
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second <= 1'b0;
      end else begin
        second <= land_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (land_valid) begin
        held_register <= land_register;
        held_position <= land_position;
        held_format <= land_format;
      end
    end

    assign active = land_valid | second;
    assign active_first = land_valid & land_first;
    assign active_register = land_valid ? land_register : held_register;
    assign active_position = land_valid ? land_position : held_position;
    assign active_format = land_valid ? land_format : held_format;
    assign column_base = second ? 2'd2 : 2'd0;
  end

  // Derive the row scale
  logic [7:0] row_scale;

  pku_mx_scale u_mx_scale (
    .row_exponent(row_max),
    .scale       (row_scale)
  );

  // Round the columns of this cycle
  logic [15:0] rounded [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0] column;

    assign column = column_base + 2'(lane);

    pku_pack_round u_round (
      .format(active_format),
      .value ({row_data[18*column + 1 +: 17], 14'd0, row_data[18*column]}),
      .scale (row_scale),
      .result(rounded[lane])
    );
  end

  // Place the rounded elements in the word
  logic         land_bf16;
  logic [127:0] land_data;
  logic [15:0]  land_bytes;

  assign land_bf16 = !is_fp8(active_format);

  // Select each destination by constant indices, so that every reader of the
  // design (simulators and synthesis) builds plain multiplexers here.
  always_comb begin
    land_data = '0;
    land_bytes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = 0; position < 4; position++) begin
        for (int column = 0; column < 4; column++) begin
          if (column == int'(column_base) + lane) begin
            if (land_bf16 && position < 2 && int'(active_position[0]) == position) begin
              land_data[64*position + 16*column +: 16] = rounded[lane];
              land_bytes[8*position + 2*column +: 2] = 2'b11;
            end
            if (!land_bf16 && int'(active_position) == position) begin
              land_data[32*position + 8*column +: 8] = rounded[lane][7:0];
              land_bytes[4*position + column] = 1'b1;
            end
          end
        end
      end
    end
  end

  // Write the word registers a group of bytes at a time
  // A row lands in groups of LANES bytes (one byte or two per lane), so the
  // bytes of a group share one clock gate. The first row of a word clears the
  // rest, so a word written before its later rows arrive holds zero in their
  // place. The landing data is zero outside the landed bytes, so each group
  // loads it whenever its gate opens.
  localparam int GROUP_BYTES = LANES;
  localparam int GROUPS = 16 / GROUP_BYTES;

  for (genvar index = 0; index < 2; index++) begin : g_word
    logic [8*GROUP_BYTES-1:0] word_group [GROUPS];
    logic [127:0]             word_value;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic                     group_clk;
      logic [8*GROUP_BYTES-1:0] group_value;

      pku_clock_gate u_group_gate (
        .clk        (clk),
        .enable     (active & (active_register == 1'(index)) & (land_bytes[GROUP_BYTES*group] | active_first)),
        .test_enable(test_enable),
        .gated_clk  (group_clk)
      );

      always_ff @(posedge group_clk) begin
        group_value <= land_data[8*GROUP_BYTES*group +: 8*GROUP_BYTES];
      end

      assign word_group[group] = group_value;
    end

    always_comb begin
      for (int group = 0; group < GROUPS; group++) begin
        word_value[8*GROUP_BYTES*group +: 8*GROUP_BYTES] = word_group[group];
      end
    end

    if (index == 0) begin : g_first
      assign word0 = word_value;
    end else begin : g_second
      assign word1 = word_value;
    end
  end

  // Check that a row lands whole groups of bytes
  // Check nothing until rst_n has been low for eight cycles in a row, because
  // it comes from flops that start at any value and can fall for a few cycles
  // on their own. Only the assertion reads reset_seen, so synthesis removes
  // it.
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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && active) begin
      for (int group = 0; group < GROUPS; group++) begin
        assert ((land_bytes[GROUP_BYTES*group +: GROUP_BYTES] == '0) || (land_bytes[GROUP_BYTES*group +: GROUP_BYTES] == '1))
          else $error("pack landing splits byte group %0d", group);
      end
    end
  end

  // Collect the scales of this slice's row group
  logic        scale_hit;
  logic [31:0] scale_value;

  assign scale_hit = land_valid & (land_row[4:2] == slice_id);

  always_comb begin
    scale_word = scale_value;
    if (scale_hit) begin
      if (land_row[1:0] == 2'd0) begin
        scale_word = '0;
      end
      for (int row = 0; row < 4; row++) begin
        if (land_row[1:0] == 2'(row)) begin
          scale_word[8*row +: 8] = row_scale;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scale_hit) begin
      scale_value <= scale_word;
    end
  end

endmodule
