// Register port front end

module pku_cfg_front (
  input  logic        ck_cfg,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack_flop,
  output logic [31:0] cfg_rdata,
  output logic        core_req,
  output logic        core_write,
  output logic [7:0]  core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_alive
);

  logic ack_sync;
  logic alive_sync;
  logic request_dropped;

  logic idle;
  logic start;
  logic core_done;
  logic grant;
  logic abandon;
  logic release_core;
  logic revoke;
  logic ack_clear;

  // Synchronize the core levels
  pku_sync #(
    .WIDTH(2)
  ) u_sync (
    .clk  (ck_cfg),
    .rst_n(rst_n),
    .d    ({core_alive, core_ack}),
    .q    ({alive_sync, ack_sync})
  );

  // Decode the handshake steps
  assign idle = !core_req & !cfg_ack_flop & !ack_sync;
  assign start = idle & cfg_req & alive_sync;
  assign core_done = core_req & !cfg_ack_flop & ack_sync & alive_sync;
  assign grant = core_done & cfg_req & !request_dropped;
  assign abandon = core_done & !grant;
  assign release_core = core_req & cfg_ack_flop & !cfg_req;

  // A core reset can clear the access after the core acknowledged it but
  // before the acknowledge reached this side, while the pin is gated low.
  // Withdraw the acknowledge and keep the request so that the core performs
  // it again once it is alive.
  assign revoke = core_req & cfg_ack_flop & cfg_req & !alive_sync;

  assign ack_clear = !core_req & cfg_ack_flop & !ack_sync;

  // Drive the request to the core
  always_ff @(posedge ck_cfg) begin
    if (!rst_n) begin
      core_req <= 1'b0;
    end else if (start) begin
      core_req <= 1'b1;
    end else if (abandon | release_core) begin
      core_req <= 1'b0;
    end
  end

  // Note a master that left before its acknowledge
  always_ff @(posedge ck_cfg) begin
    if (!rst_n) begin
      request_dropped <= 1'b0;
    end else if (start) begin
      request_dropped <= 1'b0;
    end else if (core_req & !cfg_ack_flop & !cfg_req) begin
      request_dropped <= 1'b1;
    end
  end

  // Drive the acknowledge to the master
  always_ff @(posedge ck_cfg) begin
    if (!rst_n) begin
      cfg_ack_flop <= 1'b0;
    end else if (grant) begin
      cfg_ack_flop <= 1'b1;
    end else if (revoke | ack_clear) begin
      cfg_ack_flop <= 1'b0;
    end
  end

  // Hold the access fields for the core
  always_ff @(posedge ck_cfg) begin
    if (!rst_n) begin
      core_write <= 1'b0;
      core_addr <= '0;
      core_wdata <= '0;
    end else if (start) begin
      core_write <= cfg_write;
      core_addr <= cfg_addr;
      core_wdata <= cfg_wdata;
    end
  end

  // Capture the read data
  always_ff @(posedge ck_cfg) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (grant) begin
      cfg_rdata <= core_rdata;
    end
  end

endmodule
