// Rotator testbench

module pku_rotator_tb;

  localparam int CYCLES = 3000;
  localparam int LATENCY = 2;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          in_valid = 1'b0;
  logic [2:0]    in_amount = '0;
  logic [1023:0] in_data = '0;
  logic          out_valid;
  logic [1023:0] out_data;

  int passed = 0;
  int failed = 0;
  int amount_seen [8];

  always #500 clk = ~clk;

  pku_rotator u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_amount(in_amount),
    .in_data  (in_data),
    .out_valid(out_valid),
    .out_data (out_data)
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

  function automatic logic [1023:0] rotate(input logic [1023:0] data, input logic [2:0] amount);
    logic [1023:0] result;
    for (int lane = 0; lane < 8; lane++) begin
      result[128*((lane + int'(amount)) % 8) +: 128] = data[128*lane +: 128];
    end
    return result;
  endfunction

  function automatic logic [1023:0] random_data();
    logic [1023:0] result;
    for (int word = 0; word < 32; word++) begin
      result[32*word +: 32] = $urandom;
    end
    return result;
  endfunction

  initial begin
    logic          valid_pipe [LATENCY];
    logic [1023:0] data_pipe [LATENCY];
    int            valid_percent;
    int            transfers;

    $display("pku_rotator_tb: %0d cycles", CYCLES);
    transfers = 0;
    for (int stage = 0; stage < LATENCY; stage++) begin
      valid_pipe[stage] = 1'b0;
    end

    // Check the valid output through reset
    repeat (3) @(posedge clk);
    @(negedge clk);
    check(out_valid == 1'b0, "out_valid high in reset");
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Vary the gaps between transfers
      valid_percent = (cycle < 1000) ? 100 : ((cycle < 2000) ? 50 : 15);

      @(negedge clk);
      check(out_valid == valid_pipe[LATENCY-1], $sformatf("out_valid %0b, expected %0b", out_valid, valid_pipe[LATENCY-1]));
      if (valid_pipe[LATENCY-1]) begin
        check(out_data == data_pipe[LATENCY-1], "out_data does not match the rotated input");
      end
      in_valid = ($urandom_range(99) < valid_percent);
      in_amount = 3'($urandom);
      in_data = random_data();
      if (cycle < 64) begin
        in_data = '0;
        in_data[128*(cycle % 8) +: 8] = 8'hA5;
        in_amount = 3'(cycle / 8);
        in_valid = 1'b1;
      end

      // Advance the reference pipeline
      @(posedge clk);
      for (int stage = LATENCY - 1; stage > 0; stage--) begin
        valid_pipe[stage] = valid_pipe[stage-1];
        data_pipe[stage] = data_pipe[stage-1];
      end
      valid_pipe[0] = in_valid;
      data_pipe[0] = rotate(in_data, in_amount);
      if (in_valid) begin
        amount_seen[in_amount]++;
        transfers++;
      end
    end

    // Reset in mid-traffic and check that no valid survives
    @(negedge clk);
    rst_n = 1'b0;
    in_valid = 1'b1;
    @(negedge clk);
    check(out_valid == 1'b0, "out_valid high after reset");
    in_valid = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check(out_valid == 1'b0, "out_valid from data taken in reset");

    for (int amount = 0; amount < 8; amount++) begin
      check(amount_seen[amount] > 0, $sformatf("amount %0d never used", amount));
    end
    $display("%0d transfers", transfers);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "pku_rotator_tb failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(CYCLES * 1000 * 2);
    $fatal(1, "pku_rotator_tb timed out");
  end

endmodule
