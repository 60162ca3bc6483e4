// Math engine port unit

module pku_me_port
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

  input  logic [1:0]    arrive_valid,
  input  logic [1:0]    arrive_last,
  input  logic [511:0]  arrive_srca,
  input  logic [511:0]  arrive_srcb,
  output logic [1:0]    operand_transfer
);

  // Register the pack row
  logic pack_ready_q;
  logic pack_take;
  logic pack_clk;

  assign me_pack_ready = pack_ready_q & core_open;
  assign pack_take = me_pack_valid & me_pack_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_ready_q <= 1'b0;
      pack_row_valid <= 1'b0;
    end else begin
      pack_ready_q <= pack_take ? pack_ready_if_taken : pack_ready_if_idle;
      pack_row_valid <= pack_take;
    end
  end

  pku_clock_gate u_pack_gate (
    .clk        (clk),
    .enable     (pack_take),
    .test_enable(test_enable),
    .gated_clk  (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack_row_data <= me_pack_data;
  end

  // Land the operand rows in their skid FIFOs
  logic [1:0]   fifo_valid;
  logic [1:0]   fifo_ready;
  logic [512:0] fifo_head [2];
  logic [511:0] arrive_data [2];

  assign arrive_data[0] = arrive_srca;
  assign arrive_data[1] = arrive_srcb;
  assign fifo_ready = {me_srcb_ready, me_srca_ready} & {2{core_open}};

  for (genvar operand = 0; operand < 2; operand++) begin : g_operand
    logic fifo_clk;

    pku_clock_gate u_fifo_gate (
      .clk        (clk),
      .enable     (arrive_valid[operand] | fifo_valid[operand] | !rst_n),
      .test_enable(test_enable),
      .gated_clk  (fifo_clk)
    );

    pku_skid_fifo #(
      .WIDTH(513),
      .DEPTH(OPERAND_FIFO_DEPTH)
    ) u_fifo (
      .clk      (fifo_clk),
      .rst_n    (rst_n),
      .push     (arrive_valid[operand]),
      .push_data({arrive_last[operand], arrive_data[operand]}),
      .pop_valid(fifo_valid[operand]),
      .pop_ready(fifo_ready[operand]),
      .pop_data (fifo_head[operand]),
      .count    ()
    );
  end

  assign me_srca_valid = fifo_valid[0] & core_open;
  assign me_srca_data = fifo_head[0][511:0];
  assign me_srca_last = fifo_head[0][512];
  assign me_srcb_valid = fifo_valid[1] & core_open;
  assign me_srcb_data = fifo_head[1][511:0];
  assign me_srcb_last = fifo_head[1][512];

  // Return the credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_transfer <= '0;
    end else begin
      operand_transfer <= fifo_valid & fifo_ready;
    end
  end

endmodule
