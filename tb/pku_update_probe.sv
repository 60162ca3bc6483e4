// Update queue probe for the testbench

`timescale 1ns/1ps

// The conf_count run reports with it where an update left the queue against its buffer's CBn_CONF
// clear. The cycle can be seen at no port, so the probe serves the report only and no check reads
// it. Its counts go to the bench by name, so it is built only into a bench with the RTL.
module pku_update_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] conf_written,
  input logic       update_apply,
  input logic [1:0] update_cb
);

  longint count = 0;

  initial pku_tb.probe_built = 1'b1;

  always @(posedge clk) begin
    count++;
    if (rst_n === 1'b1) begin
      for (int cb = 0; cb < 4; cb++)
        if (conf_written[cb] === 1'b1)
          pku_tb.probe_clear_count[cb] = count;
      if (update_apply === 1'b1 && !$isunknown(update_cb))
        pku_tb.probe_leave_count[update_cb] = count;
    end
  end

endmodule

bind pku_cmd_unit pku_update_probe u_update_probe (
  .clk         (clk),
  .rst_n       (rst_n),
  .conf_written(cb_conf_written),
  .update_apply(update_apply),
  .update_cb   (update_cb)
);
