// Exponent reduction testbench

module pku_exp_reduce_tb;

  localparam int RANDOM_VECTORS = 20000;

  logic [63:0] slice_exponent = '0;
  logic [7:0]  row_exponent;

  int passed = 0;
  int failed = 0;

  pku_exp_reduce u_dut (
    .slice_exponent(slice_exponent),
    .row_exponent  (row_exponent)
  );

  function automatic logic [7:0] reference(input logic [63:0] values);
    logic [7:0] result;
    result = values[7:0];
    for (int s = 1; s < 8; s++) begin
      if (values[8*s +: 8] > result) begin
        result = values[8*s +: 8];
      end
    end
    return result;
  endfunction

  task automatic apply(input logic [63:0] values);
    slice_exponent = values;
    #10;
    if (row_exponent === reference(values)) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("FAIL: exponents %h give %h, expected %h", values, row_exponent, reference(values));
      end
    end
  endtask

  initial begin
    logic [63:0] values;

    // Check corner values
    $display("pku_exp_reduce_tb: corner cases");
    apply('0);
    apply('1);
    for (int s = 0; s < 8; s++) begin
      for (int level = 0; level < 256; level += 51) begin
        values = '0;
        values[8*s +: 8] = 8'(level);
        apply(values);
        values = '1;
        values[8*s +: 8] = 8'(level);
        apply(values);
        values = {8{8'h7F}};
        values[8*s +: 8] = 8'h80;
        apply(values);
        values = {8{8'h80}};
        values[8*s +: 8] = 8'h7F;
        apply(values);
      end
    end

    // Check ties and neighbours of the maximum
    for (int s = 0; s < 8; s++) begin
      for (int t = 0; t < 8; t++) begin
        values = {8{8'h10}};
        values[8*s +: 8] = 8'hFE;
        values[8*t +: 8] = (s == t) ? 8'hFE : 8'hFD;
        apply(values);
      end
    end

    // Check random vectors
    $display("pku_exp_reduce_tb: %0d random vectors", RANDOM_VECTORS);
    for (int vector = 0; vector < RANDOM_VECTORS; vector++) begin
      values = {$urandom, $urandom};
      if (vector % 4 == 1) begin
        values = values & {8{8'h0F | 8'($urandom)}};
      end
      apply(values);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "pku_exp_reduce_tb failed");
    end
    $finish;
  end

endmodule
