// Sign-sign coefficient update

module ec_pair_update (
  input  logic [15:0] coefficient,
  input  logic        step,
  input  logic        down,
  input  logic [2:0]  shift,
  output logic [15:0] updated
);

  logic [16:0] increment;
  logic [16:0] change;
  logic [16:0] sum;

  // Form the signed step of 2^shift
  assign increment = 17'd1 << shift;
  assign change = down ? (~increment + 17'd1) : increment;

  // Add and saturate to 16 bits
  assign sum = {coefficient[15], coefficient} + change;

  always_comb begin
    if (!step) begin
      updated = coefficient;
    end else if (sum[16] != sum[15]) begin
      updated = sum[16] ? 16'h8000 : 16'h7fff;
    end else begin
      updated = sum[15:0];
    end
  end

endmodule
