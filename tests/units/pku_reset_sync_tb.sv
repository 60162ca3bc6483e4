// Reset synchronizer testbench

module pku_reset_sync_tb;

  localparam int PULSES = 200;

  logic clk = 1'b0;
  logic rst_pin_n = 1'b1;
  logic test_mode = 1'b0;
  logic rst_sync_n;

  int passed = 0;
  int failed = 0;

  always #500 clk = ~clk;

  pku_reset_sync u_dut (
    .clk       (clk),
    .rst_pin_n (rst_pin_n),
    .test_mode (test_mode),
    .rst_sync_n(rst_sync_n)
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

  // Wait for a random time that keeps away from both clock edges
  task automatic random_wait(input int cycles);
    int offset;
    repeat (cycles) @(posedge clk);
    offset = 1 + $urandom_range(997);
    if (offset == 500) begin
      offset = 501;
    end
    #(offset);
  endtask

  initial begin
    int edges;

    // Assert at power-up from a random start state
    $display("pku_reset_sync_tb: %0d reset pulses", PULSES);
    #1;
    rst_pin_n = 1'b0;
    #1;
    check(rst_sync_n === 1'b0, "output not low right after the pin fell at power-up");

    for (int pulse = 0; pulse < PULSES; pulse++) begin
      // Release and count the edges until the output rises
      random_wait($urandom_range(3));
      rst_pin_n = 1'b1;
      edges = 0;
      while (edges < 2) begin
        check(rst_sync_n === 1'b0, $sformatf("output high after %0d edges", edges));
        @(posedge clk);
        #1;
        edges++;
      end
      check(rst_sync_n === 1'b1, "output still low two edges after the release");

      // Assert again between edges
      random_wait($urandom_range(5));
      rst_pin_n = 1'b0;
      #1;
      check(rst_sync_n === 1'b0, "output not low right after the pin fell");

      // Try a pulse shorter than a cycle now and then
      if (pulse % 10 == 5) begin
        rst_pin_n = 1'b1;
        #(1 + $urandom_range(300));
        rst_pin_n = 1'b0;
        #1;
        check(rst_sync_n === 1'b0, "output rose after a short pulse");
      end
    end

    // Follow the pin in test mode
    $display("pku_reset_sync_tb: test mode");
    test_mode = 1'b1;
    for (int step = 0; step < 20; step++) begin
      random_wait(1);
      rst_pin_n = ~rst_pin_n;
      #1;
      check(rst_sync_n === rst_pin_n, "output does not follow the pin in test mode");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "pku_reset_sync_tb failed");
    end
    $finish;
  end

endmodule
