// MXFP4 scale register check of the unpack lanes

`timescale 1ns/1ps

// An MXFP4 word converts with the scale register contents that stood when it was loaded into its
// word buffer, and never in the cycle in which that register loads again (design review C1).
// Each register is loaded through its clock gate, so the gate's enable marks a load.
module pku_scale_edge_check
  import pku_pkg::*;
(
  input logic       clk,
  input logic       low_load,
  input logic       high_load,
  input logic       load_valid,
  input logic       load_data,
  input logic [1:0] load_buffer,
  input logic       load_second,
  input logic [1:0] load_second_buffer,
  input logic       emit_valid,
  input logic [1:0] emit_buffer,
  input logic [2:0] format,
  input logic [1:0] scale_place
);

  int low_loads = 0;
  int high_loads = 0;
  int buffer_low [4];
  int buffer_high [4];
  string name;

  always @(posedge clk) begin
    // Check the conversion of this cycle
    if (emit_valid === 1'b1 && format === FORMAT_MXFP4 && !$isunknown({emit_buffer, scale_place})) begin
      name = scale_place[1] ? "second scale register (word 4)" : "first scale register (word 5)";
      if (scale_place[1] ? high_load === 1'b1 : low_load === 1'b1)
        $error("%m: an MXFP4 word of buffer %0d converts in the cycle in which its %s loads", emit_buffer, name);
      else if (scale_place[1] ? buffer_high[emit_buffer] != high_loads : buffer_low[emit_buffer] != low_loads)
        $error("%m: an MXFP4 word of buffer %0d converts after its %s has loaded again", emit_buffer, name);
    end

    // Note the register contents that each loaded buffer takes its scales from
    for (int index = 0; index < 4; index++)
      if (load_valid === 1'b1 && ((load_data === 1'b1 && load_buffer == 2'(index)) ||
                                  (load_second === 1'b1 && load_second_buffer == 2'(index)))) begin
        buffer_low[index] = low_loads + (low_load === 1'b1 ? 1 : 0);
        buffer_high[index] = high_loads + (high_load === 1'b1 ? 1 : 0);
      end
    if (low_load === 1'b1)
      low_loads++;
    if (high_load === 1'b1)
      high_loads++;
  end

endmodule

bind pku_unpack_lane pku_scale_edge_check u_scale_edge_check (
  .clk               (clk),
  .low_load          (u_low_scale_gate.enable),
  .high_load         (u_high_scale_gate.enable),
  .load_valid        (load_valid),
  .load_data         (load_data),
  .load_buffer       (load_buffer),
  .load_second       (load_second),
  .load_second_buffer(load_second_buffer),
  .emit_valid        (emit_valid),
  .emit_buffer       (emit_buffer),
  .format            (format),
  .scale_place       (scale_place)
);
