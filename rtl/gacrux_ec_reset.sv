// Reset synchronizers and pipeline

module gacrux_ec_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       tck,
  input  logic       trst_n,
  output logic       clk_rst_n,
  output logic [7:0] pair_rst_n,
  output logic       pairs_released,
  output logic       tck_rst_n
);

  logic pipeline_copy;

  // Synchronize each reset in its own domain
  ec_sync u_sync_clk (
    .clk (clk),
    .d   (rst_n),
    .q   (clk_rst_n)
  );

  ec_sync u_sync_tck (
    .clk (tck),
    .d   (trst_n),
    .q   (tck_rst_n)
  );

  // Pipeline the reset to every partition
  always_ff @(posedge clk) begin
    pair_rst_n <= {8{clk_rst_n}};
  end

  // Follow the partitions out of reset
  // The partition registers its reset once more, so the copy is delayed by two.
  always_ff @(posedge clk) begin
    pipeline_copy <= clk_rst_n;
    pairs_released <= pipeline_copy;
  end

endmodule
