// Row exponent reduction

module pku_exp_reduce (
  input  logic [63:0] slice_exponent,
  output logic [7:0]  row_exponent
);

  logic [7:0] exponent [8];
  logic [7:0] largest;

  // Split the slice values
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      exponent[s] = slice_exponent[8*s +: 8];
    end
  end

  // Mark the largest value, the lowest slice on a tie. All values are
  // compared against all rather than in a tree of maximums, to put one
  // comparator on this boundary path in place of three compare and select
  // stages.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      largest[s] = 1'b1;
      for (int t = 0; t < 8; t++) begin
        if (t < s) begin
          largest[s] = largest[s] & (exponent[s] > exponent[t]);
        end else if (t > s) begin
          largest[s] = largest[s] & (exponent[s] >= exponent[t]);
        end
      end
    end
  end

  // Select it
  always_comb begin
    row_exponent = '0;
    for (int s = 0; s < 8; s++) begin
      row_exponent = row_exponent | ({8{largest[s]}} & exponent[s]);
    end
  end

endmodule
