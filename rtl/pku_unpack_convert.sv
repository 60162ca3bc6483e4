// Unpack element conversion

module pku_unpack_convert #(
  parameter bit PASS_BF16 = 1'b1
) (
  input  logic [2:0]  format,
  input  logic [15:0] element,
  input  logic [7:0]  scale,
  output logic [15:0] result
);

  localparam logic [14:0] QUIET_NAN = 15'h7FC0;
  localparam logic [14:0] INFINITY = 15'h7F80;

  // Widen both FP8 layouts to one
  logic       fp8_e5m2;
  logic       fp8_sign;
  logic [4:0] fp8_exponent;
  logic [2:0] fp8_mantissa;
  logic [7:0] fp8_rebias;

  assign fp8_e5m2 = format == 3'd2;
  assign fp8_sign = element[7];
  assign fp8_exponent = fp8_e5m2 ? element[6:2] : {1'b0, element[6:3]};
  assign fp8_mantissa = fp8_e5m2 ? {element[1:0], 1'b0} : element[2:0];
  assign fp8_rebias = fp8_e5m2 ? 8'd112 : 8'd120;

  // Detect FP8 special codes
  logic fp8_top_exponent;
  logic fp8_nan;
  logic fp8_infinity;
  logic fp8_zero;

  assign fp8_top_exponent = fp8_e5m2 ? (fp8_exponent == 5'd31) : (fp8_exponent == 5'd15);
  assign fp8_nan = fp8_top_exponent & (fp8_e5m2 ? (fp8_mantissa != 3'd0) : (fp8_mantissa == 3'd7));
  assign fp8_infinity = fp8_top_exponent & fp8_e5m2 & (fp8_mantissa == 3'd0);
  assign fp8_zero = (fp8_exponent == 5'd0) & (fp8_mantissa == 3'd0);

  // Normalize FP8 subnormals
  logic [1:0] fp8_lead_shift;
  logic [2:0] fp8_fraction;
  logic [7:0] fp8_effective_exponent;
  logic [7:0] fp8_bf16_exponent;

  always_comb begin
    if (fp8_exponent != 5'd0) begin
      fp8_lead_shift = 2'd0;
    end else if (fp8_mantissa[2]) begin
      fp8_lead_shift = 2'd1;
    end else if (fp8_mantissa[1]) begin
      fp8_lead_shift = 2'd2;
    end else begin
      fp8_lead_shift = 2'd3;
    end
  end

  assign fp8_fraction = fp8_mantissa << fp8_lead_shift;
  assign fp8_effective_exponent = (fp8_exponent == 5'd0) ? 8'd1 : {3'd0, fp8_exponent};
  assign fp8_bf16_exponent = fp8_rebias + fp8_effective_exponent - {6'd0, fp8_lead_shift};

  // Select the FP8 result
  logic [15:0] fp8_result;

  always_comb begin
    if (fp8_nan) begin
      fp8_result = {fp8_sign, QUIET_NAN};
    end else if (fp8_infinity) begin
      fp8_result = {fp8_sign, INFINITY};
    end else if (fp8_zero) begin
      fp8_result = {fp8_sign, 15'd0};
    end else begin
      fp8_result = {fp8_sign, fp8_bf16_exponent, fp8_fraction, 4'd0};
    end
  end

  // Scale the E2M1 element
  // Every nonzero E2M1 code is 1.m times 2^(e-1), the subnormal 0.5 included, so the BF16
  // exponent is scale + e - 1.
  logic       fp4_sign;
  logic [1:0] fp4_exponent;
  logic       fp4_fraction;
  logic [9:0] fp4_bf16_exponent;
  logic       fp4_underflow;
  logic       fp4_overflow;

  assign fp4_sign = element[3];
  assign fp4_exponent = element[2:1];
  assign fp4_fraction = (fp4_exponent != 2'd0) & element[0];
  assign fp4_bf16_exponent = {2'd0, scale} + {8'd0, fp4_exponent} - 10'd1;
  assign fp4_underflow = fp4_bf16_exponent[9] | (fp4_bf16_exponent == 10'd0);
  assign fp4_overflow = ~fp4_bf16_exponent[9] & (fp4_bf16_exponent[8:0] >= 9'd255);

  // Select the MXFP4 result
  logic [15:0] fp4_result;

  always_comb begin
    if (scale == 8'hFF) begin
      fp4_result = {1'b0, QUIET_NAN};
    end else if (element[2:0] == 3'd0) begin
      fp4_result = {fp4_sign, 15'd0};
    end else if (fp4_underflow) begin
      fp4_result = {fp4_sign, 15'd0};
    end else if (fp4_overflow) begin
      fp4_result = {fp4_sign, INFINITY};
    end else begin
      fp4_result = {fp4_sign, fp4_bf16_exponent[7:0], fp4_fraction, 6'd0};
    end
  end

  // Select by source format
  // Without PASS_BF16 a BF16 element has no result of its own, for a user
  // that moves BF16 words around the converter.
  always_comb begin
    case (format)
      3'd1: result = fp8_result;
      3'd2: result = fp8_result;
      3'd3: result = fp4_result;
      3'd4: result = fp8_result;
      default: result = PASS_BF16 ? element : fp8_result;
    endcase
  end

endmodule
