// West sample and error pipeline

module gacrux_ec_west (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [95:0]  afe_sample,
  input  logic [1:0]   afe_valid,
  input  logic [79:0]  err_sample,
  input  logic [1:0]   err_valid,
  output logic [111:0] ec_sample,
  output logic [1:0]   ec_valid,
  output logic [95:0]  pair_afe_sample,
  output logic [7:0]   pair_afe_valid,
  output logic [79:0]  pair_err_sample,
  output logic [7:0]   pair_err_valid,
  input  logic [111:0] pair_ec_sample,
  input  logic [7:0]   pair_ec_valid
);

  logic [95:0] port_afe_sample;
  logic [79:0] port_err_sample;
  logic [1:0]  port_afe_valid;
  logic [1:0]  port_err_valid;
  logic [7:0]  spine_ec_valid;

  // Register the west pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_afe_valid <= '0;
      port_err_valid <= '0;
    end else begin
      port_afe_valid <= afe_valid;
      port_err_valid <= err_valid;
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic        afe_clk;
    logic        err_clk;
    logic [47:0] afe;
    logic [39:0] err;

    // Take samples only when the port marks them valid
    ec_clock_gate u_gate_afe (
      .clk       (clk),
      .enable    (afe_valid[port]),
      .test_mode (test_mode),
      .gated_clk (afe_clk)
    );

    ec_clock_gate u_gate_err (
      .clk       (clk),
      .enable    (err_valid[port]),
      .test_mode (test_mode),
      .gated_clk (err_clk)
    );

    always_ff @(posedge afe_clk) begin
      afe <= afe_sample[48*port +: 48];
    end

    always_ff @(posedge err_clk) begin
      err <= err_sample[40*port +: 40];
    end

    assign port_afe_sample[48*port +: 48] = afe;
    assign port_err_sample[40*port +: 40] = err;

    // Drive the port's valid from its first partition
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ec_valid[port] <= 1'b0;
      end else begin
        ec_valid[port] <= spine_ec_valid[4*port];
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_pair
    localparam int PORT = p / 4;

    logic        afe_clk;
    logic        err_clk;
    logic        ec_clk;
    logic        out_clk;
    logic [11:0] afe;
    logic [9:0]  err;
    logic [13:0] ec;
    logic [13:0] out;
    logic        spine_reset_n;

    // Repeat the reset beside the spine registers
    // The output registers at the pins keep the synchronized reset, so that ec_valid and
    // ec_sample still clear on the third edge after rst_n falls.
    always_ff @(posedge clk) begin
      spine_reset_n <= rst_n;
    end

    ec_clock_gate u_gate_afe (
      .clk       (clk),
      .enable    (port_afe_valid[PORT]),
      .test_mode (test_mode),
      .gated_clk (afe_clk)
    );

    ec_clock_gate u_gate_err (
      .clk       (clk),
      .enable    (port_err_valid[PORT]),
      .test_mode (test_mode),
      .gated_clk (err_clk)
    );

    ec_clock_gate u_gate_ec (
      .clk       (clk),
      .enable    (pair_ec_valid[p]),
      .test_mode (test_mode),
      .gated_clk (ec_clk)
    );

    // Open the output branch during reset so that it clears
    ec_clock_gate u_gate_out (
      .clk       (clk),
      .enable    (spine_ec_valid[p] | !rst_n),
      .test_mode (test_mode),
      .gated_clk (out_clk)
    );

    // Spine registers toward the partition
    always_ff @(posedge afe_clk) begin
      afe <= port_afe_sample[48*PORT + 12*(p % 4) +: 12];
    end

    always_ff @(posedge err_clk) begin
      err <= port_err_sample[40*PORT + 10*(p % 4) +: 10];
    end

    always_ff @(posedge clk) begin
      if (!spine_reset_n) begin
        pair_afe_valid[p] <= 1'b0;
        pair_err_valid[p] <= 1'b0;
      end else begin
        pair_afe_valid[p] <= port_afe_valid[PORT];
        pair_err_valid[p] <= port_err_valid[PORT];
      end
    end

    // Spine register from the partition
    always_ff @(posedge ec_clk) begin
      ec <= pair_ec_sample[14*p +: 14];
    end

    always_ff @(posedge clk) begin
      if (!spine_reset_n) begin
        spine_ec_valid[p] <= 1'b0;
      end else begin
        spine_ec_valid[p] <= pair_ec_valid[p];
      end
    end

    // Output register driving the pins
    always_ff @(posedge out_clk) begin
      if (!rst_n) begin
        out <= '0;
      end else begin
        out <= ec;
      end
    end

    assign pair_afe_sample[12*p +: 12] = afe;
    assign pair_err_sample[10*p +: 10] = err;
    assign ec_sample[14*p +: 14] = out;
  end

endmodule
