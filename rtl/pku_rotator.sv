// Inter-slice rotator

module pku_rotator (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          in_valid,
  input  logic [2:0]    in_amount,
  input  logic [1023:0] in_data,
  output logic          out_valid,
  output logic [1023:0] out_data
);

  localparam int LANES = 8;
  localparam int LANE_WIDTH = 128;

  logic          stage_valid;
  logic [2:0]    stage_amount;
  logic [1023:0] stage_data;
  logic [1023:0] rotated;
  logic [2:0]    source_lane;

  // Register the inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage_amount <= in_amount;
      stage_data <= in_data;
    end
  end

  // Send lane s to lane s + amount
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      source_lane = 3'(lane) - stage_amount;
      rotated[lane*LANE_WIDTH +: LANE_WIDTH] = stage_data[source_lane*LANE_WIDTH +: LANE_WIDTH];
    end
  end

  // Register the outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      out_data <= rotated;
    end
  end

endmodule
