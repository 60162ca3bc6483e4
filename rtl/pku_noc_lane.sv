// NoC lane

module pku_noc_lane
  import pku_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         write_valid,
  input  logic         write_start,
  input  logic         write_half,
  input  logic [1:0]   write_mask,
  input  logic [63:0]  write_data,
  output logic [127:0] word,
  output logic         word_dirty,
  input  logic [255:0] bank_data,
  input  logic         read_valid,
  input  logic         read_bank,
  input  logic         read_half,
  output logic [63:0]  read_data
);

  // Combine pieces into the word, a quarter at a time
  // A new word starts from zero, so the bytes that no beat carries are
  // written as zero.
  logic [31:0] word_part [4];

  for (genvar part = 0; part < 4; part++) begin : g_part
    logic        part_clk;
    logic        part_hit;
    logic [31:0] part_value;

    assign part_hit = write_valid & (write_half == 1'(part / 2)) & write_mask[part % 2];

    pku_clock_gate u_part_gate (
      .clk        (clk),
      .enable     (part_hit | write_start),
      .test_enable(test_enable),
      .gated_clk  (part_clk)
    );

    always_ff @(posedge part_clk) begin
      part_value <= {32{part_hit}} & write_data[32*(part % 2) +: 32];
    end

    assign word_part[part] = part_value;
  end

  assign word = {word_part[3], word_part[2], word_part[1], word_part[0]};

  // Mark a word that this slice holds data for
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_dirty <= 1'b0;
    end else if (write_valid) begin
      word_dirty <= 1'b1;
    end else if (write_start) begin
      word_dirty <= 1'b0;
    end
  end

  // Register the read piece
  logic read_clk;

  pku_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_valid),
    .test_enable(test_enable),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= bank_data[128*read_bank + 64*read_half +: 64];
  end

endmodule
