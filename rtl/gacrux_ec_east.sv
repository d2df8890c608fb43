// Transmit symbol distribution

module gacrux_ec_east (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [31:0]  tx_symbol,
  input  logic [1:0]   tx_valid,
  output logic [127:0] pair_symbol,
  output logic [7:0]   pair_valid
);

  logic [31:0] port_symbol;
  logic [1:0]  port_valid;
  logic [1:0]  port_clk;
  logic [7:0]  spine_clk;
  logic [1:0]  pin_reset_n;

  for (genvar port = 0; port < 2; port++) begin : g_port
    // Repeat the reset beside the port's pin registers
    // The synchronized reset reaches the east edge only through this register,
    // because its own net spans the die.
    always_ff @(posedge clk) begin
      pin_reset_n[port] <= rst_n;
    end

    // Register the east pins
    always_ff @(posedge clk) begin
      if (!pin_reset_n[port]) begin
        port_valid[port] <= 1'b0;
      end else begin
        port_valid[port] <= tx_valid[port];
      end
    end

    // Take symbols only in a frame start of the port
    ec_clock_gate u_gate (
      .clk       (clk),
      .enable    (tx_valid[port]),
      .test_mode (test_mode),
      .gated_clk (port_clk[port])
    );

    logic [15:0] symbol;

    always_ff @(posedge port_clk[port]) begin
      symbol <= tx_symbol[16*port +: 16];
    end

    assign port_symbol[16*port +: 16] = symbol;
  end

  // Rotate each port bus so that the own pair sits in bits 3 to 0
  for (genvar p = 0; p < 8; p++) begin : g_pair
    localparam int PORT = p / 4;
    localparam int OWN = p % 4;

    logic [15:0] rotated;
    logic [15:0] spine_symbol;
    logic        spine_reset_n;

    // Repeat the reset beside the spine registers
    always_ff @(posedge clk) begin
      spine_reset_n <= rst_n;
    end

    for (genvar i = 0; i < 4; i++) begin : g_rotate
      assign rotated[4*i +: 4] = port_symbol[16*PORT + 4*((OWN + i) % 4) +: 4];
    end

    ec_clock_gate u_gate (
      .clk       (clk),
      .enable    (port_valid[PORT]),
      .test_mode (test_mode),
      .gated_clk (spine_clk[p])
    );

    // Spine register ahead of the partition
    always_ff @(posedge spine_clk[p]) begin
      spine_symbol <= rotated;
    end

    assign pair_symbol[16*p +: 16] = spine_symbol;

    always_ff @(posedge clk) begin
      if (!spine_reset_n) begin
        pair_valid[p] <= 1'b0;
      end else begin
        pair_valid[p] <= port_valid[PORT];
      end
    end
  end

endmodule
