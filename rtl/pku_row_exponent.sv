// Row exponent maximum

module pku_row_exponent (
  input  logic [127:0] values,
  output logic [7:0]   exponent
);

  // Extract the exponent fields
  logic [7:0] fields [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      fields[j] = values[32 * j + 23 +: 8];
    end
  end

  // Compare every pair at once
  // Compare all pairs in parallel rather than through a two-stage maximum tree, because this
  // feeds the one-cycle exponent reduction across the slices. A tie selects the lower index.
  logic [3:0] selected;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      selected[j] = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (k < j) begin
          selected[j] = selected[j] & (fields[j] > fields[k]);
        end else if (k > j) begin
          selected[j] = selected[j] & (fields[j] >= fields[k]);
        end
      end
    end
  end

  // Pass the selected field
  always_comb begin
    exponent = 8'd0;
    for (int j = 0; j < 4; j++) begin
      exponent = exponent | (selected[j] ? fields[j] : 8'd0);
    end
  end

endmodule
