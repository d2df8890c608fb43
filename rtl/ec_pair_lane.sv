// Canceller lane product

module ec_pair_lane (
  input  logic [15:0] coefficient,
  input  logic        keep_middle,
  input  logic        keep_low,
  input  logic [3:0]  symbol,
  input  logic        symbol_valid,
  output logic [19:0] product
);

  logic [15:0] multiplicand;
  logic        negate;
  logic [19:0] extended;
  logic [19:0] twice;
  logic [19:0] four_times;
  logic [19:0] eight_times;
  logic [19:0] correction;

  // Apply the segment precision and the tap valid bit
  assign multiplicand[15:8] = coefficient[15:8] & {8{symbol_valid}};
  assign multiplicand[7:4] = coefficient[7:4] & {4{keep_middle}};
  assign multiplicand[3:0] = coefficient[3:0] & {4{keep_low}};

  // Negate the multiplicand as one's complement
  // The missing 2m+1 is added back as a small correction term.
  assign negate = symbol[3] & symbol_valid;
  assign extended = {{4{multiplicand[15] ^ negate}}, multiplicand ^ {16{negate}}};
  assign correction = negate ? {16'd0, symbol[2:0], 1'b1} : 20'd0;

  // Multiply by the odd level 2m+1
  assign twice = symbol[0] ? {extended[18:0], 1'b0} : 20'd0;
  assign four_times = symbol[1] ? {extended[17:0], 2'b00} : 20'd0;
  assign eight_times = symbol[2] ? {extended[16:0], 3'b000} : 20'd0;
  assign product = extended + twice + four_times + eight_times + correction;

endmodule
