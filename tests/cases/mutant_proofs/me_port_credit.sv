// Operand port under credit

module me_port_credit
  import pku_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic          core_open,
  input  logic          me_pack_valid,
  output logic          me_pack_ready,
  input  logic [1023:0] me_pack_data,
  input  logic          pack_ready_if_idle,
  input  logic          pack_ready_if_taken,
  output logic          pack_row_valid,
  output logic [1023:0] pack_row_data,
  output logic          me_srca_valid,
  input  logic          me_srca_ready,
  output logic [511:0]  me_srca_data,
  output logic          me_srca_last,
  output logic          me_srcb_valid,
  input  logic          me_srcb_ready,
  output logic [511:0]  me_srcb_data,
  output logic          me_srcb_last,
  input  logic [1:0]    offer_valid,
  input  logic [1:0]    arrive_last,
  input  logic [511:0]  arrive_srca,
  input  logic [511:0]  arrive_srcb,
  output logic [1:0]    operand_transfer
);

  // Count the rows that each FIFO holds
  // A row arrives only while its FIFO has room or pops in the same cycle,
  // which is the rule that the top's credit loop keeps and that the FIFO
  // asserts.
  logic [1:0] arrive_valid;
  logic [1:0] pop;
  logic [2:0] held [2];

  assign pop = {me_srcb_valid & me_srcb_ready, me_srca_valid & me_srca_ready};

  for (genvar operand = 0; operand < 2; operand++) begin : g_credit
    assign arrive_valid[operand] = offer_valid[operand] & ((held[operand] < 3'(OPERAND_FIFO_DEPTH)) | pop[operand]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[operand] <= '0;
      end else begin
        held[operand] <= held[operand] + 3'(arrive_valid[operand]) - 3'(pop[operand]);
      end
    end
  end

  pku_me_port u_me_port (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .core_open          (core_open),
    .me_pack_valid      (me_pack_valid),
    .me_pack_ready      (me_pack_ready),
    .me_pack_data       (me_pack_data),
    .pack_ready_if_idle (pack_ready_if_idle),
    .pack_ready_if_taken(pack_ready_if_taken),
    .pack_row_valid     (pack_row_valid),
    .pack_row_data      (pack_row_data),
    .me_srca_valid      (me_srca_valid),
    .me_srca_ready      (me_srca_ready),
    .me_srca_data       (me_srca_data),
    .me_srca_last       (me_srca_last),
    .me_srcb_valid      (me_srcb_valid),
    .me_srcb_ready      (me_srcb_ready),
    .me_srcb_data       (me_srcb_data),
    .me_srcb_last       (me_srcb_last),
    .arrive_valid       (arrive_valid),
    .arrive_last        (arrive_last),
    .arrive_srca        (arrive_srca),
    .arrive_srcb        (arrive_srcb),
    .operand_transfer   (operand_transfer)
  );

endmodule
