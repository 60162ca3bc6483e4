// Bank macro model

module fakeram_256x128 (clk, ce_in, we_in, addr_in, wd_in, rd_out);

  input          clk;
  input          ce_in;
  input          we_in;
  input  [7:0]   addr_in;
  input  [127:0] wd_in;
  output [127:0] rd_out;

  reg [127:0] mem [0:255];
  reg [127:0] rd_out;

  // The Liberty view gives rd_out a single arc from the rising clock and ties
  // the read to addr_in, with nothing on write-through. The model therefore
  // updates rd_out only on a read and holds it through writes and idle cycles.
  // Users must not rely on that hold.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
