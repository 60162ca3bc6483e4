// Register file

module pku_regfile #(
  parameter int PACK_LANES = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          cfg_req,
  input  logic          cfg_write,
  input  logic [7:0]    cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata,
  output logic          alive,
  output logic [4*9-1:0] cb_base,
  output logic [4*3-1:0] cb_format,
  output logic [3:0]    cb_layout,
  output logic [4*6-1:0] cb_depth,
  output logic [4*5-1:0] cb_stride,
  output logic [3:0]    cb_conf_written,
  input  logic [2:0]    busy,
  input  logic [4*6-1:0] cb_occupancy,
  input  logic [4*5-1:0] cb_read_slot,
  input  logic [4*5-1:0] cb_write_slot
);

  localparam logic [15:0] ID_CODE = 16'h504B;
  localparam logic [7:0]  VERSION = 8'd2;
  localparam logic [31:0] ID_VALUE = {ID_CODE, VERSION, 4'd0, 4'(PACK_LANES)};

  logic        req_sync;
  logic        req_seen;
  logic        access;
  logic [3:0]  group;
  logic [1:0]  offset;
  logic [3:0]  base_hit;
  logic [3:0]  conf_hit;
  logic [31:0] read_value;

  // Synchronize the request level
  pku_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (cfg_req),
    .q    (req_sync)
  );

  // Detect a new request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= req_sync;
    end
  end

  assign access = req_sync & !req_seen;

  // Decode the word address
  assign group = cfg_addr[7:4];
  assign offset = cfg_addr[3:2];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      base_hit[n] = (group == 4'(n + 1)) && (offset == 2'd0);
      conf_hit[n] = (group == 4'(n + 1)) && (offset == 2'd1);
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    if (group == 4'd0) begin
      case (offset)
        2'd0: read_value = ID_VALUE;
        2'd1: read_value = {29'd0, busy};
        default: read_value = '0;
      endcase
    end
    for (int n = 0; n < 4; n++) begin
      if (group == 4'(n + 1)) begin
        case (offset)
          2'd0: read_value = {23'd0, cb_base[9*n +: 9]};
          2'd1: read_value = {11'd0, cb_stride[5*n +: 5], 2'd0, cb_depth[6*n +: 6], 3'd0, cb_layout[n], 1'b0, cb_format[3*n +: 3]};
          2'd2: read_value = {11'd0, cb_write_slot[5*n +: 5], 3'd0, cb_read_slot[5*n +: 5], 2'd0, cb_occupancy[6*n +: 6]};
          default: read_value = '0;
        endcase
      end
    end
  end

  // Write the buffer registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_base <= '0;
      cb_format <= '0;
      cb_layout <= '0;
      cb_depth <= '0;
      cb_stride <= '0;
      cb_conf_written <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (access && cfg_write && base_hit[n]) begin
          cb_base[9*n +: 9] <= cfg_wdata[8:0];
        end
        if (access && cfg_write && conf_hit[n]) begin
          cb_format[3*n +: 3] <= cfg_wdata[2:0];
          cb_layout[n] <= cfg_wdata[4];
          cb_depth[6*n +: 6] <= cfg_wdata[13:8];
          cb_stride[5*n +: 5] <= cfg_wdata[20:16];
        end
        cb_conf_written[n] <= access && cfg_write && conf_hit[n];
      end
    end
  end

  // Answer the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else if (access) begin
      cfg_ack <= 1'b1;
      cfg_rdata <= read_value;
    end else if (!req_sync) begin
      cfg_ack <= 1'b0;
    end
  end

  // Tell the front end that the core is out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alive <= 1'b0;
    end else begin
      alive <= 1'b1;
    end
  end

endmodule
