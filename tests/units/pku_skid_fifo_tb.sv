// Skid FIFO testbench

module pku_skid_fifo_tb;

  localparam int WIDTH = 16;
  localparam int CONFIGS = 5;
  localparam int CYCLES = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   passed = 0;
  int   failed = 0;
  int   finished = 0;

  always #500 clk = ~clk;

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

  // Run one FIFO of each depth from 1 to CONFIGS
  for (genvar g = 0; g < CONFIGS; g++) begin : gen_config
    localparam int DEPTH = g + 1;
    localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

    logic                   push = 1'b0;
    logic [WIDTH-1:0]       push_data = '0;
    logic                   pop_valid;
    logic                   pop_ready = 1'b0;
    logic [WIDTH-1:0]       pop_data;
    logic [COUNT_WIDTH-1:0] count;

    pku_skid_fifo #(
      .WIDTH(WIDTH),
      .DEPTH(DEPTH)
    ) u_dut (
      .clk      (clk),
      .rst_n    (rst_n),
      .push     (push),
      .push_data(push_data),
      .pop_valid(pop_valid),
      .pop_ready(pop_ready),
      .pop_data (pop_data),
      .count    (count)
    );

    initial begin
      logic [WIDTH-1:0] model [$];
      int pushes;
      int pops;
      int full_cycles;
      int push_percent;
      int ready_percent;

      pushes = 0;
      pops = 0;
      full_cycles = 0;
      @(posedge rst_n);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        // Change the traffic mix every 500 cycles
        if (cycle % 500 == 0) begin
          push_percent = 10 + 20 * ((cycle / 500) % 5);
          ready_percent = 90 - 20 * ((cycle / 500) % 5);
        end

        // Drive inputs away from the clock edge
        @(negedge clk);
        check(pop_valid == (model.size() != 0), $sformatf("depth %0d: pop_valid %0b with %0d entries", DEPTH, pop_valid, model.size()));
        check(int'(count) == model.size(), $sformatf("depth %0d: count %0d with %0d entries", DEPTH, count, model.size()));
        if (model.size() != 0) begin
          check(pop_data == model[0], $sformatf("depth %0d: pop_data %h, expected %h", DEPTH, pop_data, model[0]));
        end
        pop_ready = ($urandom_range(99) < ready_percent);
        push = 1'b0;
        if (model.size() < DEPTH || (pop_ready && pop_valid)) begin
          push = ($urandom_range(99) < push_percent);
        end
        push_data = WIDTH'($urandom);
        if (model.size() == DEPTH) begin
          full_cycles++;
        end

        // Update the model at the edge
        @(posedge clk);
        if (pop_valid && pop_ready) begin
          void'(model.pop_front());
          pops++;
        end
        if (push) begin
          model.push_back(push_data);
          pushes++;
        end
      end
      push = 1'b0;
      pop_ready = 1'b0;
      $display("depth %0d: %0d pushes, %0d pops, %0d cycles full", DEPTH, pushes, pops, full_cycles);
      check(full_cycles > 0, $sformatf("depth %0d: never filled", DEPTH));
      finished++;
    end
  end

  // Run and report
  initial begin
    $display("pku_skid_fifo_tb: %0d configurations, %0d cycles each", CONFIGS, CYCLES);
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    wait (finished == CONFIGS);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "pku_skid_fifo_tb failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(CYCLES * 1000 * 2);
    $fatal(1, "pku_skid_fifo_tb timed out");
  end

endmodule
