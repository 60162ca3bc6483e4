// Pack element rounding

module pku_pack_round (
  input  logic [2:0]  format,
  input  logic [31:0] value,
  input  logic [7:0]  scale,
  output logic [15:0] result
);

  // Decode the destination
  logic to_mx;
  logic to_e4m3;
  logic to_e5m2;
  logic to_bf16;

  assign to_mx = (format == 3'd3) | (format == 3'd4);
  assign to_e4m3 = (format == 3'd1) | to_mx;
  assign to_e5m2 = format == 3'd2;
  assign to_bf16 = ~to_e4m3 & ~to_e5m2;

  // Split the FP32 input
  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] mantissa;
  logic        input_zero;
  logic        input_special;
  logic        input_nan;

  assign sign = value[31];
  assign exponent = value[30:23];
  assign mantissa = value[22:0];
  assign input_zero = exponent == 8'h00;
  assign input_special = exponent == 8'hFF;
  assign input_nan = input_special & (mantissa != 23'd0);

  // Set the format constants
  // Carry both k and 1 - k, where k rebiases the FP32 exponent field, so that the subnormal
  // shift needs no second adder behind the first. Plain E4M3 is MXFP8 at scale 127.
  logic [9:0]  exponent_offset;
  logic [9:0]  subnormal_offset;
  logic [2:0]  align_shift;
  logic [16:0] max_code;
  logic [14:0] nan_code;

  always_comb begin
    if (to_bf16) begin
      exponent_offset = 10'd0;
      subnormal_offset = 10'd1;
      align_shift = 3'd0;
      max_code = 17'h07F80;
      nan_code = 15'h7FC0;
    end else if (to_e5m2) begin
      exponent_offset = 10'd0 - 10'd112;
      subnormal_offset = 10'd113;
      align_shift = 3'd5;
      max_code = 17'h0007B;
      nan_code = 15'h007F;
    end else if (to_mx) begin
      exponent_offset = 10'd7 - {2'd0, scale};
      subnormal_offset = {2'd0, scale} - 10'd6;
      align_shift = 3'd4;
      max_code = 17'h0007E;
      nan_code = 15'h007F;
    end else begin
      exponent_offset = 10'd0 - 10'd120;
      subnormal_offset = 10'd121;
      align_shift = 3'd4;
      max_code = 17'h0007E;
      nan_code = 15'h007F;
    end
  end

  // Rebias the exponent
  logic [9:0] target_exponent;
  logic [9:0] subnormal_distance;
  logic       target_normal;

  assign target_exponent = {2'd0, exponent} + exponent_offset;
  assign subnormal_distance = subnormal_offset - {2'd0, exponent};
  assign target_normal = ~target_exponent[9] & (target_exponent != 10'd0);

  // Limit the subnormal shift
  // A shift of 15 already moves the leading one below the guard bit, so longer ones are clamped to it.
  logic [3:0] subnormal_shift;

  always_comb begin
    if (subnormal_distance[9]) begin
      subnormal_shift = 4'd0;
    end else if (subnormal_distance[8:4] != 5'd0) begin
      subnormal_shift = 4'd15;
    end else begin
      subnormal_shift = subnormal_distance[3:0];
    end
  end

  // Shift the significand to the destination LSB
  // The integer part ends at bit 40 for every format. The frame keeps 24 bits below the
  // significand, which covers the largest total shift of 20, so no bit is lost to the sticky.
  logic [47:0] aligned;
  logic [46:0] shifted;
  logic [6:0]  integer_part;
  logic        guard;
  logic        sticky;
  logic        round_up;

  assign aligned = {1'b1, mantissa, 24'd0} >> align_shift;
  assign shifted = 47'(aligned >> subnormal_shift);
  assign integer_part = shifted[46:40];
  assign guard = shifted[39];
  assign sticky = shifted[38:0] != 39'd0;
  assign round_up = guard & (sticky | integer_part[0]);

  // Join exponent and mantissa into one code
  logic [9:0]  code_exponent;
  logic [16:0] code;

  assign code_exponent = target_normal ? target_exponent : 10'd0;

  always_comb begin
    if (to_bf16) begin
      code = {code_exponent, integer_part[6:0]};
    end else if (to_e5m2) begin
      code = {5'd0, code_exponent, integer_part[1:0]};
    end else begin
      code = {4'd0, code_exponent, integer_part[2:0]};
    end
  end

  // Round and saturate
  // For BF16 the largest code is infinity, which a carry out of the mantissa reaches by itself.
  logic        overflow;
  logic [14:0] rounded;
  logic [14:0] magnitude;

  assign overflow = (code > max_code) | ((code == max_code) & round_up);
  assign rounded = code[14:0] + {14'd0, round_up};

  always_comb begin
    if (input_nan) begin
      magnitude = nan_code;
    end else if (input_zero) begin
      magnitude = 15'd0;
    end else if (input_special | overflow) begin
      magnitude = max_code[14:0];
    end else begin
      magnitude = rounded;
    end
  end

  // Place the sign
  always_comb begin
    if (to_mx & (scale == 8'hFF)) begin
      result = 16'h007F;
    end else if (to_bf16) begin
      result = {sign, magnitude};
    end else begin
      result = {8'd0, sign, magnitude[6:0]};
    end
  end

endmodule
