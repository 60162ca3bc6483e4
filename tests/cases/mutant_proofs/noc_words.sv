// NoC lane with words written to their banks whole

module noc_words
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
  input  logic         bank_offer,
  input  logic [255:0] bank_data,
  input  logic         read_valid,
  input  logic         read_bank,
  input  logic         read_half,
  output logic         bank_enable,
  output logic [127:0] bank_word,
  output logic [63:0]  read_data
);

  // Write a word to its bank only after its second half has followed its first
  // With tiles written whole and beats in increasing order, every first-half
  // piece of a word's upper quarter is followed by the second-half piece of
  // that quarter before the NoC unit writes the word. The flag is kept
  // through a reset, because the pieces are not, and the NoC unit starts a
  // new word with the first piece after it.
  logic upper_waiting = 1'b0;
  logic bank_write;

  always_ff @(posedge clk) begin
    if (write_valid && write_mask[1]) begin
      upper_waiting <= !write_half;
    end else if (write_start) begin
      upper_waiting <= 1'b0;
    end
  end

  assign bank_write = bank_offer & !upper_waiting;

  logic [127:0] word;
  logic         word_dirty;

  pku_noc_lane u_noc_lane (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .write_valid(write_valid),
    .write_start(write_start),
    .write_half (write_half),
    .write_mask (write_mask),
    .write_data (write_data),
    .word       (word),
    .word_dirty (word_dirty),
    .bank_data  (bank_data),
    .read_valid (read_valid),
    .read_bank  (read_bank),
    .read_half  (read_half),
    .read_data  (read_data)
  );

  // Compare the word at the bank's pins, and only while it is written
  assign bank_enable = bank_write & word_dirty;
  assign bank_word = bank_enable ? word : '0;

endmodule
