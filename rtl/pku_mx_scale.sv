// MX row scale

module pku_mx_scale (
  input  logic [7:0] row_exponent,
  output logic [7:0] scale
);

  always_comb begin
    if (row_exponent == 8'hFF) begin
      scale = 8'hFF;
    end else if (row_exponent >= 8'd8) begin
      scale = row_exponent - 8'd8;
    end else begin
      scale = 8'd0;
    end
  end

endmodule
