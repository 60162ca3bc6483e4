// Bank macro model testbench

module fakeram_256x128_tb;

  localparam int WORDS = 256;
  localparam int RANDOM_CYCLES = 5000;

  logic         clk = 1'b0;
  logic         enable = 1'b0;
  logic         write = 1'b0;
  logic [7:0]   address = '0;
  logic [127:0] write_data = '0;
  logic [127:0] read_data;

  logic [127:0] reference [WORDS];
  logic [127:0] expected_read;
  logic read_seen = 1'b0;
  int passed = 0;
  int failed = 0;

  always #500 clk = ~clk;

  pku_bank_ram u_dut (
    .clk       (clk),
    .enable    (enable),
    .write     (write),
    .address   (address),
    .write_data(write_data),
    .read_data (read_data)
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

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Run one cycle and keep the reference in step
  task automatic cycle(input logic cycle_enable, input logic cycle_write, input logic [7:0] cycle_address, input logic [127:0] cycle_data);
    @(negedge clk);
    enable = cycle_enable;
    write = cycle_write;
    address = cycle_address;
    write_data = cycle_data;
    @(posedge clk);
    if (cycle_enable && !cycle_write) begin
      read_seen = 1'b1;
      expected_read = reference[cycle_address];
    end
    if (cycle_enable && cycle_write) begin
      reference[cycle_address] = cycle_data;
    end
    #1;
    if (read_seen) begin
      check(read_data === expected_read, $sformatf("read_data %h, expected %h", read_data, expected_read));
    end
  endtask

  initial begin
    logic [7:0] target;
    logic       operation_write;
    logic       operation_enable;

    // Fill every word, then read it back
    $display("fakeram_256x128_tb: fill and read back");
    for (int word = 0; word < WORDS; word++) begin
      cycle(1'b1, 1'b1, 8'(word), random_word());
    end
    for (int word = WORDS - 1; word >= 0; word--) begin
      cycle(1'b1, 1'b0, 8'(word), random_word());
    end

    // Check that a write replaces the word
    $display("fakeram_256x128_tb: overwrite");
    cycle(1'b1, 1'b1, 8'h5A, '1);
    cycle(1'b1, 1'b1, 8'h5A, {4{32'h0F0F_0000}});
    cycle(1'b1, 1'b0, 8'h5A, '0);
    check(read_data == {4{32'h0F0F_0000}}, "second write was merged with the first");
    cycle(1'b1, 1'b1, 8'h5A, '0);
    cycle(1'b1, 1'b0, 8'h5A, '1);
    check(read_data == '0, "write of zero did not clear the word");

    // Check that writes and idle cycles hold the output
    $display("fakeram_256x128_tb: output hold");
    cycle(1'b1, 1'b0, 8'h10, '0);
    cycle(1'b1, 1'b1, 8'h11, random_word());
    cycle(1'b0, 1'b0, 8'h12, random_word());
    cycle(1'b0, 1'b1, 8'h13, random_word());
    cycle(1'b1, 1'b1, 8'h10, random_word());
    cycle(1'b1, 1'b0, 8'h10, '0);

    // Check random traffic
    $display("fakeram_256x128_tb: %0d random cycles", RANDOM_CYCLES);
    target = 8'h00;
    for (int step = 0; step < RANDOM_CYCLES; step++) begin
      if ($urandom_range(3) != 0) begin
        target = 8'($urandom);
      end
      operation_enable = ($urandom_range(9) != 0);
      operation_write = ($urandom_range(1) == 1);
      cycle(operation_enable, operation_write, target, random_word());
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fakeram_256x128_tb failed");
    end
    $finish;
  end

endmodule
