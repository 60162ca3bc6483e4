// Number format unit testbench

module pku_format_tb;

  logic [2:0]   unpack_format;
  logic [15:0]  unpack_element;
  logic [7:0]   unpack_scale;
  logic [15:0]  unpack_result;
  logic [127:0] row_values;
  logic [7:0]   row_exponent;
  logic [7:0]   scale_exponent;
  logic [7:0]   scale_result;
  logic [2:0]   pack_format;
  logic [31:0]  pack_value;
  logic [7:0]   pack_scale;
  logic [15:0]  pack_result;

  pku_unpack_convert u_unpack (
    .format  (unpack_format),
    .element (unpack_element),
    .scale   (unpack_scale),
    .result  (unpack_result)
  );

  pku_row_exponent u_row_exponent (
    .values   (row_values),
    .exponent (row_exponent)
  );

  pku_mx_scale u_mx_scale (
    .row_exponent (scale_exponent),
    .scale        (scale_result)
  );

  pku_pack_round u_pack (
    .format (pack_format),
    .value  (pack_value),
    .scale  (pack_scale),
    .result (pack_result)
  );

  // Initialize the counters here, not in the initial block. Verilator 5.046 carried such an
  // assignment past the task calls below and printed every group count as zero.
  int          passed = 0;
  int          failed = 0;
  int          reference_faults = 0;
  logic [31:0] random_state = 32'h2545F491;
  real         e4m3_magnitude [128];
  real         e5m2_magnitude [128];
  logic [22:0] edge_mantissas [$];

  // Test sizes
  localparam int RANDOM_MANTISSAS = 4;
  localparam int ROW_TRIALS = 4096;
  localparam int MX_ROW_TRIALS = 2048;

  // Hold the scale points in a variable because Icarus 13 has no unpacked array parameters
  int pack_scales [8] = '{0, 1, 100, 127, 200, 247, 254, 255};

  // Draw from a fixed xorshift sequence so that every simulator sees the same vectors
  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Compare and count one result
  function automatic void check(string unit, int format, logic [31:0] operand, logic [7:0] scale,
                                logic [15:0] actual, logic [15:0] expected);
    if (actual === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s format %0d operand %h scale %0d: got %h, expected %h",
                 unit, format, operand, scale, actual, expected);
      end
    end
  endfunction

  // Reference values

  function automatic real power_of_two(int exponent);
    return 2.0 ** exponent;
  endfunction

  function automatic real fp8_magnitude(int code, int exponent_bits);
    int mantissa_bits;
    int bias;
    int field;
    int fraction;
    mantissa_bits = 7 - exponent_bits;
    bias = (1 << (exponent_bits - 1)) - 1;
    field = code >> mantissa_bits;
    fraction = code % (1 << mantissa_bits);
    if (field == 0) begin
      return fraction * power_of_two(1 - bias - mantissa_bits);
    end
    return (fraction + (1 << mantissa_bits)) * power_of_two(field - bias - mantissa_bits);
  endfunction

  function automatic real e2m1_magnitude(logic [2:0] code);
    case (code)
      3'd0: return 0.0;
      3'd1: return 0.5;
      3'd2: return 1.0;
      3'd3: return 1.5;
      3'd4: return 2.0;
      3'd5: return 3.0;
      3'd6: return 4.0;
      default: return 6.0;
    endcase
  endfunction

  function automatic real fp32_magnitude(logic [31:0] value);
    return (1.0 + value[22:0] * power_of_two(-23)) * power_of_two(int'(value[30:23]) - 127);
  endfunction

  // Encode a value that BF16 holds exactly, and count a reference fault if it does not
  function automatic logic [15:0] bf16_exact(logic sign, real magnitude);
    logic [63:0] bits;
    int          exponent;
    if (magnitude == 0.0) begin
      return {sign, 15'd0};
    end
    bits = $realtobits(magnitude);
    exponent = int'(bits[62:52]) - 1023 + 127;
    if ((bits[44:0] != 45'd0) || (exponent < 1) || (exponent > 254)) begin
      reference_faults++;
    end
    return {sign, exponent[7:0], bits[51:45]};
  endfunction

  // Round to nearest BF16, ties to even, by counting quanta of the input binade
  function automatic logic [15:0] bf16_nearest(logic [31:0] value);
    real quantum;
    real steps;
    real remainder;
    real rounded;
    int  whole;
    quantum = power_of_two(int'(value[30:23]) - 127 - 7);
    steps = fp32_magnitude(value) / quantum;
    whole = $rtoi(steps);
    remainder = steps - whole;
    if ((remainder > 0.5) || ((remainder == 0.5) && (whole % 2 == 1))) begin
      whole++;
    end
    rounded = whole * quantum;
    if (rounded >= power_of_two(128)) begin
      return {value[31], 15'h7F80};
    end
    return bf16_exact(value[31], rounded);
  endfunction

  // Search every finite FP8 magnitude for the nearest, ties to the even code
  function automatic logic [6:0] fp8_nearest(real magnitude, logic e5m2);
    int  max_code;
    int  best_code;
    real best_distance;
    real candidate;
    real distance;
    max_code = e5m2 ? 'h7B : 'h7E;
    candidate = e5m2 ? e5m2_magnitude[max_code] : e4m3_magnitude[max_code];
    if (magnitude >= candidate) begin
      return 7'(max_code);
    end
    best_code = 0;
    best_distance = magnitude;
    for (int code = 1; code <= max_code; code++) begin
      candidate = e5m2 ? e5m2_magnitude[code] : e4m3_magnitude[code];
      distance = (candidate > magnitude) ? (candidate - magnitude) : (magnitude - candidate);
      if ((distance < best_distance) || ((distance == best_distance) && (code % 2 == 0))) begin
        best_code = code;
        best_distance = distance;
      end
      if (candidate > magnitude) begin
        break;
      end
    end
    return 7'(best_code);
  endfunction

  function automatic logic [15:0] unpack_expected(int format, logic [15:0] element, logic [7:0] scale);
    logic [7:0] code;
    logic       sign;
    real        magnitude;
    code = element[7:0];
    sign = code[7];
    case (format)
      1, 4: begin
        if (code[6:0] == 7'h7F) begin
          return {sign, 15'h7FC0};
        end
        return bf16_exact(sign, e4m3_magnitude[code[6:0]]);
      end
      2: begin
        if (code[6:2] == 5'h1F) begin
          return {sign, (code[1:0] == 2'd0) ? 15'h7F80 : 15'h7FC0};
        end
        return bf16_exact(sign, e5m2_magnitude[code[6:0]]);
      end
      3: begin
        sign = element[3];
        if (scale == 8'hFF) begin
          return 16'h7FC0;
        end
        magnitude = e2m1_magnitude(element[2:0]) * power_of_two(int'(scale) - 127);
        if (magnitude < power_of_two(-126)) begin
          return {sign, 15'd0};
        end
        if (magnitude > (2.0 - power_of_two(-7)) * power_of_two(127)) begin
          return {sign, 15'h7F80};
        end
        return bf16_exact(sign, magnitude);
      end
      default: return element;
    endcase
  endfunction

  function automatic logic [15:0] pack_expected(int format, logic [31:0] value, logic [7:0] scale);
    logic sign;
    logic mx;
    logic e5m2;
    int   field;
    real  magnitude;
    sign = value[31];
    field = int'(value[30:23]);
    mx = (format == 3) || (format == 4);
    e5m2 = format == 2;
    if (mx && (scale == 8'hFF)) begin
      return 16'h007F;
    end
    if ((format == 0) || (format >= 5)) begin
      if (field == 255) begin
        return {sign, (value[22:0] != 23'd0) ? 15'h7FC0 : 15'h7F80};
      end
      if (field == 0) begin
        return {sign, 15'd0};
      end
      return bf16_nearest(value);
    end
    if (field == 255) begin
      return {8'd0, sign, (value[22:0] != 23'd0) ? 7'h7F : (e5m2 ? 7'h7B : 7'h7E)};
    end
    if (field == 0) begin
      return {8'd0, sign, 7'd0};
    end
    magnitude = fp32_magnitude(value);
    if (mx) begin
      magnitude = magnitude * power_of_two(127 - int'(scale));
    end
    return {8'd0, sign, fp8_nearest(magnitude, e5m2)};
  endfunction

  // Unit drivers

  task automatic apply_unpack(int format, logic [15:0] element, logic [7:0] scale);
    unpack_format = 3'(format);
    unpack_element = element;
    unpack_scale = scale;
    #1;
    check("unpack", format, {16'd0, element}, scale, unpack_result, unpack_expected(format, element, scale));
  endtask

  task automatic apply_pack(int format, logic [31:0] value, logic [7:0] scale);
    pack_format = 3'(format);
    pack_value = value;
    pack_scale = scale;
    #1;
    check("pack", format, value, scale, pack_result, pack_expected(format, value, scale));
  endtask

  task automatic apply_row(logic [127:0] values);
    int largest;
    largest = 0;
    for (int j = 0; j < 4; j++) begin
      if (int'(values[32 * j + 23 +: 8]) > largest) begin
        largest = int'(values[32 * j + 23 +: 8]);
      end
    end
    row_values = values;
    #1;
    check("row_exponent", 0, values[31:0], 8'd0, {8'd0, row_exponent}, 16'(largest));
  endtask

  task automatic expect_unpack(int format, logic [15:0] element, logic [7:0] scale, logic [15:0] expected);
    unpack_format = 3'(format);
    unpack_element = element;
    unpack_scale = scale;
    #1;
    check("unpack_known", format, {16'd0, element}, scale, unpack_result, expected);
  endtask

  task automatic expect_pack(int format, logic [31:0] value, logic [7:0] scale, logic [15:0] expected);
    pack_format = 3'(format);
    pack_value = value;
    pack_scale = scale;
    #1;
    check("pack_known", format, value, scale, pack_result, expected);
  endtask

  // Test groups

  // Check hand-worked codes, which also keep the reference model honest
  task automatic test_known_values();
    int start;
    start = passed + failed;
    expect_unpack(1, 16'h0038, 8'd0, 16'h3F80);
    expect_unpack(1, 16'h007E, 8'd0, 16'h43E0);
    expect_unpack(1, 16'h0001, 8'd0, 16'h3B00);
    expect_unpack(4, 16'h00FF, 8'd0, 16'hFFC0);
    expect_unpack(2, 16'h007C, 8'd0, 16'h7F80);
    expect_unpack(2, 16'h00FC, 8'd0, 16'hFF80);
    expect_unpack(2, 16'h007D, 8'd0, 16'h7FC0);
    expect_unpack(2, 16'h0001, 8'd0, 16'h3780);
    expect_unpack(3, 16'h0007, 8'd127, 16'h40C0);
    expect_unpack(3, 16'h0001, 8'd1, 16'h0000);
    expect_unpack(3, 16'h0001, 8'd2, 16'h0080);
    expect_unpack(3, 16'h0003, 8'd254, 16'h7F40);
    expect_unpack(3, 16'h0006, 8'd253, 16'h7F80);
    expect_unpack(3, 16'h0008, 8'd255, 16'h7FC0);
    expect_unpack(3, 16'h0009, 8'd100, 16'hB180);
    expect_pack(0, 32'h3F808000, 8'd0, 16'h3F80);
    expect_pack(0, 32'h3F818000, 8'd0, 16'h3F82);
    expect_pack(0, 32'h3F808001, 8'd0, 16'h3F81);
    expect_pack(0, 32'h7F7FFFFF, 8'd0, 16'h7F80);
    expect_pack(0, 32'hFFFFFFFF, 8'd0, 16'hFFC0);
    expect_pack(0, 32'h80000001, 8'd0, 16'h8000);
    expect_pack(1, 32'h3F800000, 8'd0, 16'h0038);
    expect_pack(1, 32'h43E00000, 8'd0, 16'h007E);
    expect_pack(1, 32'h43E80000, 8'd0, 16'h007E);
    expect_pack(1, 32'h4E6E6B28, 8'd0, 16'h007E);
    expect_pack(1, 32'hFF800000, 8'd0, 16'h00FE);
    expect_pack(1, 32'hFFC00000, 8'd0, 16'h00FF);
    expect_pack(1, 32'h3A800000, 8'd0, 16'h0000);
    expect_pack(1, 32'h3A800001, 8'd0, 16'h0001);
    expect_pack(1, 32'h3B400000, 8'd0, 16'h0002);
    expect_pack(2, 32'h3F800000, 8'd0, 16'h003C);
    expect_pack(2, 32'h47600000, 8'd0, 16'h007B);
    expect_pack(2, 32'h47700000, 8'd0, 16'h007B);
    expect_pack(2, 32'h37000000, 8'd0, 16'h0000);
    expect_pack(2, 32'h37000001, 8'd0, 16'h0001);
    expect_pack(2, 32'h7F800001, 8'd0, 16'h007F);
    expect_pack(4, 32'h3F800000, 8'd127, 16'h0038);
    expect_pack(4, 32'h3F800000, 8'd119, 16'h0078);
    expect_pack(4, 32'h3F800000, 8'd255, 16'h007F);
    expect_pack(3, 32'h00800000, 8'd0, 16'h0040);
    expect_pack(3, 32'h00800000, 8'd254, 16'h0000);
    expect_pack(4, 32'hBA800001, 8'd127, 16'h0081);
    $display("known values: %0d checked", passed + failed - start);
  endtask


  task automatic test_unpack_fp8();
    int start;
    start = passed + failed;
    for (int format = 1; format <= 4; format++) begin
      if (format == 3) begin
        continue;
      end
      for (int code = 0; code < 256; code++) begin
        apply_unpack(format, {8'(next_random()), 8'(code)}, 8'(next_random()));
      end
    end
    $display("unpack FP8: %0d checked", passed + failed - start);
  endtask

  task automatic test_unpack_mxfp4();
    int start;
    start = passed + failed;
    for (int scale = 0; scale < 256; scale++) begin
      for (int code = 0; code < 16; code++) begin
        apply_unpack(3, {12'(next_random()), 4'(code)}, 8'(scale));
      end
    end
    $display("unpack MXFP4: %0d checked", passed + failed - start);
  endtask

  task automatic test_unpack_bf16();
    int start;
    start = passed + failed;
    for (int format = 0; format < 8; format++) begin
      if ((format >= 1) && (format <= 4)) begin
        continue;
      end
      for (int trial = 0; trial < 2048; trial++) begin
        apply_unpack(format, 16'(next_random()), 8'(next_random()));
      end
      apply_unpack(format, 16'h7F81, 8'd0);
      apply_unpack(format, 16'hFFFF, 8'd255);
      apply_unpack(format, 16'h8000, 8'd127);
    end
    $display("unpack BF16: %0d checked", passed + failed - start);
  endtask

  task automatic test_row_exponent();
    int          start;
    logic [127:0] values;
    start = passed + failed;
    for (int j = 0; j < 4; j++) begin
      for (int field = 0; field < 256; field++) begin
        values = {next_random(), next_random(), next_random(), next_random()};
        values[32 * j + 23 +: 8] = 8'(field);
        apply_row(values);
      end
    end
    for (int trial = 0; trial < ROW_TRIALS; trial++) begin
      values = {next_random(), next_random(), next_random(), next_random()};
      for (int j = 0; j < 4; j++) begin
        values[32 * j + 23 +: 8] = {4'(trial), 4'(next_random())};
      end
      apply_row(values);
    end
    $display("row exponent: %0d checked", passed + failed - start);
  endtask

  task automatic test_mx_scale();
    int start;
    int expected;
    start = passed + failed;
    for (int exponent = 0; exponent < 256; exponent++) begin
      scale_exponent = 8'(exponent);
      #1;
      if (exponent == 255) begin
        expected = 255;
      end else if (exponent >= 8) begin
        expected = exponent - 8;
      end else begin
        expected = 0;
      end
      check("mx_scale", 0, 32'(exponent), 8'd0, {8'd0, scale_result}, 16'(expected));
    end
    $display("mx scale: %0d checked", passed + failed - start);
  endtask

  task automatic test_pack();
    int          start;
    logic [22:0] mantissa;
    logic        sign;
    for (int format = 0; format < 8; format++) begin
      start = passed + failed;
      foreach (pack_scales[index]) begin
        for (int field = 0; field < 256; field++) begin
          for (int pattern = 0; pattern < edge_mantissas.size() + RANDOM_MANTISSAS; pattern++) begin
            if (pattern < edge_mantissas.size()) begin
              mantissa = edge_mantissas[pattern];
            end else begin
              mantissa = 23'(next_random());
            end
            sign = 1'(next_random());
            apply_pack(format, {sign, 8'(field), mantissa}, 8'(pack_scales[index]));
          end
        end
      end
      $display("pack format %0d: %0d checked", format, passed + failed - start);
    end
  endtask

  // Run whole MX rows through exponent, scale and rounding
  task automatic test_mx_rows();
    int           start;
    int           top_field;
    int           field;
    int           largest;
    int           expected_scale;
    logic [127:0] values;
    start = passed + failed;
    for (int trial = 0; trial < MX_ROW_TRIALS; trial++) begin
      top_field = int'(8'(next_random()));
      values = {next_random(), next_random(), next_random(), next_random()};
      largest = 0;
      for (int j = 0; j < 4; j++) begin
        field = top_field - int'(6'(next_random()));
        field = (field < 0) ? 0 : field;
        largest = (field > largest) ? field : largest;
        values[32 * j + 23 +: 8] = 8'(field);
      end
      if (largest == 255) begin
        expected_scale = 255;
      end else if (largest >= 8) begin
        expected_scale = largest - 8;
      end else begin
        expected_scale = 0;
      end
      apply_row(values);
      scale_exponent = row_exponent;
      #1;
      check("mx_row_scale", 4, values[31:0], 8'(largest), {8'd0, scale_result}, 16'(expected_scale));
      for (int j = 0; j < 4; j++) begin
        apply_pack(4, values[32 * j +: 32], scale_result);
      end
    end
    $display("MX rows: %0d checked", passed + failed - start);
  endtask

  initial begin
    // Tabulate FP8 magnitudes
    for (int code = 0; code < 128; code++) begin
      e4m3_magnitude[code] = fp8_magnitude(code, 4);
      e5m2_magnitude[code] = fp8_magnitude(code, 5);
    end

    // Collect mantissas on both sides of every guard position
    edge_mantissas.push_back(23'h000000);
    edge_mantissas.push_back(23'h000001);
    edge_mantissas.push_back(23'h7FFFFF);
    edge_mantissas.push_back(23'h7FFFFE);
    edge_mantissas.push_back(23'h400000);
    for (int position = 12; position < 23; position++) begin
      edge_mantissas.push_back(23'(1 << position));
      edge_mantissas.push_back(23'(3 << position));
      edge_mantissas.push_back(23'((1 << position) - 1));
      edge_mantissas.push_back(23'((1 << position) + 1));
    end

    test_known_values();
    test_unpack_fp8();
    test_unpack_mxfp4();
    test_unpack_bf16();
    test_row_exponent();
    test_mx_scale();
    test_pack();
    test_mx_rows();

    if (reference_faults != 0) begin
      $display("reference model produced %0d inexact BF16 values", reference_faults);
      failed += reference_faults;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "number format units disagree with the reference");
    end
    $finish;
  end

endmodule
