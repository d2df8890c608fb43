// Canceller lane product

module ec_pair_lane (
  input  logic [15:0] coefficient,
  input  logic [1:0]  mode,
  input  logic [3:0]  symbol,
  input  logic        symbol_valid,
  output logic [19:0] product,
  output logic        negate
);

  logic [15:0] multiplicand;
  logic [19:0] extended;
  logic [19:0] twice;
  logic [19:0] four_times;
  logic [19:0] eight_times;
  logic [19:0] magnitude_product;

  // Apply the segment precision and the tap valid bit
  assign multiplicand[15:8] = coefficient[15:8] & {8{symbol_valid}};
  assign multiplicand[7:4] = coefficient[7:4] & {4{symbol_valid & mode[1]}};
  assign multiplicand[3:0] = coefficient[3:0] & {4{symbol_valid & (mode == 2'd3)}};

  // Multiply by the odd level 2m+1
  assign extended = {{4{multiplicand[15]}}, multiplicand};
  assign twice = symbol[0] ? {extended[18:0], 1'b0} : 20'd0;
  assign four_times = symbol[1] ? {extended[17:0], 2'b00} : 20'd0;
  assign eight_times = symbol[2] ? {extended[16:0], 3'b000} : 20'd0;
  assign magnitude_product = extended + twice + four_times + eight_times;

  // Negate as one's complement
  // The missing +1 of each negative lane is added in the bank sum.
  assign negate = symbol[3] & symbol_valid;
  assign product = magnitude_product ^ {20{negate}};

endmodule
