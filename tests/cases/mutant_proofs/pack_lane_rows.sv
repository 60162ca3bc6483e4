// Pack lane with rows and landings as the top sends them

module pack_lane_rows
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

  // Keep the last two cycles of the reset
  logic [1:0] running;

  always_ff @(posedge clk) begin
    running <= {running[0], rst_n};
  end

  // Send no row in the cycle after a reset cycle
  // The top's pack port register runs on the same reset as the lane.
  logic       row_valid;
  logic [1:0] row_seen;

  assign row_valid = row_in_valid & running[0];

  always_ff @(posedge clk) begin
    row_seen <= {row_seen[0], row_valid};
  end

  // Land a row two cycles after it, with the reset high in both cycles
  // The sequencer and the slice each register the landing once.
  logic land_now;

  assign land_now = land_valid & row_seen[1] & running[0] & running[1];

  pku_pack_lane u_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .slice_id     (slice_id),
    .row_in_valid (row_valid),
    .row_in_data  (row_in_data),
    .slice_exponent(slice_exponent),
    .row_exponent (row_exponent),
    .land_valid   (land_now),
    .land_register(land_register),
    .land_position(land_position),
    .land_first   (land_first),
    .land_format  (land_format),
    .land_row     (land_row),
    .word0        (word0),
    .word1        (word1),
    .scale_word   (scale_word)
  );

endmodule
