// Coefficient magnitude for the energy

module ec_pair_magnitude (
  input  logic [15:0] coefficient,
  output logic [7:0]  magnitude
);

  logic [7:0] negated;

  // Take bits 14 to 7 of min(|c|, 32767)
  // The +1 of the negation reaches bit 7 only when bits 6 to 0 are zero.
  assign negated = ~coefficient[14:7] + {7'd0, (coefficient[6:0] == 7'd0)};

  always_comb begin
    if (!coefficient[15]) begin
      magnitude = coefficient[14:7];
    end else if (coefficient == 16'h8000) begin
      magnitude = 8'hff;
    end else begin
      magnitude = negated;
    end
  end

endmodule
