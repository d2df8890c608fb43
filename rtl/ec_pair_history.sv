// Symbol and sign history

module ec_pair_history #(
  parameter int LENGTH = 144
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    shift,
  input  logic [3:0]              symbol,
  input  logic [3:0]              delay,
  output logic [LENGTH-1:1][4:0]  taps,
  output logic [LENGTH-1:0][1:0]  signs
);

  logic [1:0] delayed_sign;

  // Pick the sign that lines up with the error
  // Tap delay+3 before the shift holds x(m-4-k) of the next frame.
  assign delayed_sign = {taps[32'(delay) + 3][4], taps[32'(delay) + 3][3]};

  // Shift on a symbol, clear the valid bits otherwise
  always_ff @(posedge clk) begin
    if (!reset_n || !shift) begin
      for (int tap = 1; tap < LENGTH; tap++) begin
        taps[tap][4] <= 1'b0;
      end
      for (int tap = 0; tap < LENGTH; tap++) begin
        signs[tap][1] <= 1'b0;
      end
    end else begin
      taps[1][4] <= 1'b1;
      for (int tap = 2; tap < LENGTH; tap++) begin
        taps[tap][4] <= taps[tap - 1][4];
      end
      signs[0][1] <= delayed_sign[1];
      for (int tap = 1; tap < LENGTH; tap++) begin
        signs[tap][1] <= signs[tap - 1][1];
      end
    end
  end

  // Move the codes and signs along
  always_ff @(posedge clk) begin
    taps[1][3:0] <= symbol;
    for (int tap = 2; tap < LENGTH; tap++) begin
      taps[tap][3:0] <= taps[tap - 1][3:0];
    end
    signs[0][0] <= delayed_sign[0];
    for (int tap = 1; tap < LENGTH; tap++) begin
      signs[tap][0] <= signs[tap - 1][0];
    end
  end

endmodule
