// Staging macro model testbench

module fakeregfile_64x64_tb;

  localparam int WORDS = 64;
  localparam int RANDOM_CYCLES = 5000;

  logic        clk = 1'b0;
  logic        write_enable = 1'b0;
  logic [5:0]  write_address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] write_mask = '0;
  logic        read_enable = 1'b0;
  logic [5:0]  read_address = '0;
  logic [63:0] read_data;

  logic [63:0] reference [WORDS];
  logic [63:0] expected_read;
  logic read_seen = 1'b0;
  int passed = 0;
  int failed = 0;
  int collisions = 0;

  always #500 clk = ~clk;

  pku_stage_ram u_dut (
    .clk          (clk),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data)
  );

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("FAIL %0t: %s", $time, message);
      end
    end
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // Run one cycle and keep the reference in step
  task automatic cycle(input logic cycle_write, input logic [5:0] cycle_write_address, input logic [63:0] cycle_data, input logic [63:0] cycle_mask, input logic cycle_read, input logic [5:0] cycle_read_address);
    @(negedge clk);
    write_enable = cycle_write;
    write_address = cycle_write_address;
    write_data = cycle_data;
    write_mask = cycle_mask;
    read_enable = cycle_read;
    read_address = cycle_read_address;
    @(posedge clk);
    if (cycle_read) begin
      read_seen = 1'b1;
      expected_read = reference[cycle_read_address];
    end
    if (cycle_write) begin
      reference[cycle_write_address] = (cycle_data & cycle_mask) | (reference[cycle_write_address] & ~cycle_mask);
    end
    if (cycle_read && cycle_write && cycle_read_address == cycle_write_address) begin
      collisions++;
    end
    #1;
    if (read_seen) begin
      check(read_data === expected_read, $sformatf("read_data %h, expected %h", read_data, expected_read));
    end
  endtask

  initial begin
    logic [5:0] target;

    // Fill every entry, then read it back
    $display("fakeregfile_64x64_tb: fill and read back");
    for (int word = 0; word < WORDS; word++) begin
      cycle(1'b1, 6'(word), random_word(), '1, 1'b0, '0);
    end
    for (int word = 0; word < WORDS; word++) begin
      cycle(1'b0, '0, '0, '0, 1'b1, 6'(word));
    end

    // Check the bit write mask
    $display("fakeregfile_64x64_tb: write mask");
    cycle(1'b1, 6'd7, '0, '1, 1'b0, '0);
    cycle(1'b1, 6'd7, '1, 64'h0000_0000_FFFF_0000, 1'b0, '0);
    cycle(1'b1, 6'd7, 64'h0123_4567_89AB_CDEF, 64'h8000_0000_0000_0001, 1'b1, 6'd7);
    cycle(1'b0, '0, '0, '0, 1'b1, 6'd7);
    check(read_data == 64'h0000_0000_FFFF_0001, "masked writes gave the wrong word");
    cycle(1'b1, 6'd7, '1, '0, 1'b1, 6'd7);
    cycle(1'b0, '0, '0, '0, 1'b1, 6'd7);
    check(read_data == 64'h0000_0000_FFFF_0001, "write with an empty mask changed the word");
    cycle(1'b0, 6'd7, '0, '1, 1'b1, 6'd7);
    check(read_data == 64'h0000_0000_FFFF_0001, "write with write_enable low changed the word");

    // Check that a read on the write edge returns the old word
    $display("fakeregfile_64x64_tb: read during write");
    cycle(1'b1, 6'd20, 64'hAAAA_AAAA_AAAA_AAAA, '1, 1'b0, '0);
    cycle(1'b1, 6'd20, 64'h5555_5555_5555_5555, '1, 1'b1, 6'd20);
    check(read_data == 64'hAAAA_AAAA_AAAA_AAAA, "read during write did not return the old word");
    cycle(1'b0, '0, '0, '0, 1'b1, 6'd20);
    check(read_data == 64'h5555_5555_5555_5555, "write during read was lost");

    // Check that the output holds without a read
    $display("fakeregfile_64x64_tb: output hold");
    cycle(1'b1, 6'd21, random_word(), '1, 1'b0, 6'd20);
    cycle(1'b0, '0, '0, '0, 1'b0, 6'd21);
    check(read_data == 64'h5555_5555_5555_5555, "output changed without a read");

    // Check random traffic with collisions
    $display("fakeregfile_64x64_tb: %0d random cycles", RANDOM_CYCLES);
    for (int step = 0; step < RANDOM_CYCLES; step++) begin
      target = 6'($urandom);
      cycle($urandom_range(3) != 0, target, random_word(), random_word() & random_word(), $urandom_range(3) != 0, ($urandom_range(3) == 0) ? target : 6'($urandom));
    end
    $display("%0d reads during a write of the same entry", collisions);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fakeregfile_64x64_tb failed");
    end
    $finish;
  end

endmodule
