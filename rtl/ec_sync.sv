// Two-flop synchronizer

module ec_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;

  // Sample twice in the destination clock
  always_ff @(posedge clk) begin
    first <= d;
    q <= first;
  end

endmodule
