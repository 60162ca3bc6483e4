// Staging macro model

module fakeregfile_64x64 (wclk, rclk, wen_in, waddr_in, wdata_in, wmask_in,
                          ren_in, raddr_in, rdata_out);

  input         wclk;
  input         rclk;
  input         wen_in;
  input  [5:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;
  input         ren_in;
  input  [5:0]  raddr_in;
  output [63:0] rdata_out;

  reg [63:0] mem [0:63];
  reg [63:0] rdata_out;

  // Write the bits whose mask bit is set
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // A read and a write of one entry on the same edge return the old data.
  // rdata_out holds while ren_in is low.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
