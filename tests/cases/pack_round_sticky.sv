// Rounding with the low mantissa bits folded into a sticky bit

module pack_round_sticky #(
  parameter int KEPT_FROM = 15
) (
  input  logic [2:0]  format,
  input  logic [31:0] value,
  input  logic [7:0]  scale,
  output logic        equal
);

  logic [31:0] folded;
  logic [15:0] full_result;
  logic [15:0] folded_result;

  // Keep bits 31 to KEPT_FROM and fold the rest into bit 0
  always_comb begin
    folded = '0;
    folded[31:KEPT_FROM] = value[31:KEPT_FROM];
    folded[0] = |value[KEPT_FROM-1:0];
  end

  pku_pack_round u_full (
    .format(format),
    .value (value),
    .scale (scale),
    .result(full_result)
  );

  pku_pack_round u_folded (
    .format(format),
    .value (folded),
    .scale (scale),
    .result(folded_result)
  );

  assign equal = folded_result == full_result;

endmodule
