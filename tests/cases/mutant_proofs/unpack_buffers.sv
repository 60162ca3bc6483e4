// Unpack lane with its buffers as the operand stream fills them

module unpack_buffers
  import pku_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [255:0] bank_data,
  input  logic         load_offer,
  input  logic         load_stage,
  input  logic         load_bank,
  input  logic         load_data,
  input  logic [1:0]   load_buffer,
  input  logic         load_second,
  input  logic [1:0]   load_second_buffer,
  input  logic         load_scale,
  input  logic         load_scale_half,
  input  logic         load_bypass,
  input  logic         emit_offer,
  input  logic [1:0]   emit_buffer,
  input  logic [2:0]   emit_index,
  input  logic [2:0]   emit_format,
  input  logic         release_offer,
  input  logic [1:0]   release_buffer,
  input  logic [127:0] stage_data,
  output logic [63:0]  operand_data
);

  // Load a lone scale word only while its fill buffer is free
  // The operand stream takes every read, word 4 alone included, only while
  // the buffer at its fill pointer has no rows left, so a load without a
  // data word never names a buffer that still holds rows.
  logic [3:0] loaded;
  logic       load_valid;

  assign load_valid = load_offer & (load_data | !loaded[load_buffer]);

  // Emit only from a buffer that a data word has filled since it was freed
  // A buffer is freed with its last row, and any buffer can be freed.
  logic emit_valid;

  assign emit_valid = emit_offer & loaded[emit_buffer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= '0;
    end else begin
      if (release_offer) begin
        loaded[release_buffer] <= 1'b0;
      end
      if (load_valid && load_data) begin
        loaded[load_buffer] <= 1'b1;
      end
      if (load_valid && load_second) begin
        loaded[load_second_buffer] <= 1'b1;
      end
    end
  end

  pku_unpack_lane u_unpack_lane (
    .clk               (clk),
    .test_enable       (test_enable),
    .bank_data         (bank_data),
    .load_valid        (load_valid),
    .load_stage        (load_stage),
    .load_bank         (load_bank),
    .load_data         (load_data),
    .load_buffer       (load_buffer),
    .load_second       (load_second),
    .load_second_buffer(load_second_buffer),
    .load_scale        (load_scale),
    .load_scale_half   (load_scale_half),
    .load_bypass       (load_bypass),
    .emit_valid        (emit_valid),
    .emit_buffer       (emit_buffer),
    .emit_index        (emit_index),
    .emit_format       (emit_format),
    .stage_data        (stage_data),
    .operand_data      (operand_data)
  );

endmodule
