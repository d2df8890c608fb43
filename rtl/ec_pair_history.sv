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

  logic [LENGTH-1:1]       tap_valid;
  logic [LENGTH-1:1][3:0]  tap_code;
  logic [LENGTH-1:0]       sign_valid;
  logic [LENGTH-1:0]       sign_negative;

  // Shift on a symbol, clear the valid bits otherwise
  always_ff @(posedge clk) begin
    if (!reset_n || !shift) begin
      tap_valid <= '0;
      sign_valid <= '0;
    end else begin
      tap_valid <= {tap_valid[LENGTH-2:1], 1'b1};
      sign_valid <= {sign_valid[LENGTH-2:0], tap_valid[32'(delay) + 3]};
    end
  end

  // Move the codes and signs along
  // Tap delay+3 before the shift holds the symbol whose sign meets the error of the next frame.
  always_ff @(posedge clk) begin
    tap_code <= {tap_code[LENGTH-2:1], symbol};
    sign_negative <= {sign_negative[LENGTH-2:0], tap_code[32'(delay) + 3][3]};
  end

  for (genvar tap = 1; tap < LENGTH; tap++) begin : outputs
    assign taps[tap] = {tap_valid[tap], tap_code[tap]};
  end

  for (genvar tap = 0; tap < LENGTH; tap++) begin : sign_outputs
    assign signs[tap] = {sign_valid[tap], sign_negative[tap]};
  end

endmodule
