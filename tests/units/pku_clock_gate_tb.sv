// Clock gate testbench

module pku_clock_gate_tb;

  localparam int CHANGES = 4000;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;

  int passed = 0;
  int failed = 0;
  int gated_edges = 0;
  int expected_edges = 0;
  logic    open_reference;
  logic    high_level;

  always #500 clk = ~clk;

  pku_clock_gate u_dut (
    .clk        (clk),
    .enable     (enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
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

  // Follow the enable while the clock is low
  always_latch begin
    if (!clk) begin
      open_reference = enable | test_enable;
    end
  end


  // Count from the first falling edge, before which the latch is unknown
  always @(posedge clk) begin
    if (open_reference && $time > 1000) begin
      expected_edges++;
    end
  end

  always @(posedge gated_clk) begin
    if ($time > 1000) begin
      gated_edges++;
    end
  end

  // Sample between the edges for glitches
  initial begin
    #1025;
    forever begin
      if (!clk) begin
        check(gated_clk === 1'b0, "gated_clk high while clk is low");
      end else if ($time % 1000 == 525) begin
        high_level = gated_clk;
        check(gated_clk === open_reference, "gated_clk differs from the latched enable");
      end else begin
        check(gated_clk === high_level, "gated_clk changed while clk was high");
      end
      #50;
    end
  end

  initial begin
    $display("pku_clock_gate_tb: %0d enable changes", CHANGES);
    #1;
    for (int change = 0; change < CHANGES; change++) begin
      // Change the enables at random points, with the clock high or low but
      // never on an edge, where the order against the clock is undefined
      #(1 + $urandom_range(998));
      if ($time % 500 == 0) begin
        #1;
      end
      enable = ($urandom_range(2) != 0);
      if (change > CHANGES / 2) begin
        test_enable = ($urandom_range(3) == 0);
      end
      if (change == CHANGES / 4) begin
        enable = 1'b0;
        test_enable = 1'b1;
      end
    end
    @(negedge clk);
    $display("%0d gated edges, %0d expected", gated_edges, expected_edges);
    check(gated_edges == expected_edges, "gated edge count differs from the enables");
    check(gated_edges > CHANGES / 6 && gated_edges < CHANGES / 2, "gated edge count out of range");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "pku_clock_gate_tb failed");
    end
    $finish;
  end

endmodule
