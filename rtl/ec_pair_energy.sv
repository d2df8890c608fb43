// Segment coefficient energy

module ec_pair_energy (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  load,
  input  logic [2:0]            row,
  input  logic [15:0][15:0]     coefficient,
  input  logic                  commit,
  output logic [4:0][19:0]      energy,
  output logic                  busy
);

  logic [15:0][7:0]  magnitude;
  logic [15:0][7:0]  magnitude_stage;
  logic [3:0][17:0]  partial;
  logic [19:0]       total;
  logic              magnitude_valid;
  logic              partial_valid;
  logic              total_valid;
  logic [2:0]        magnitude_row;
  logic [2:0]        partial_row;
  logic [2:0]        total_row;

  for (genvar lane = 0; lane < 16; lane++) begin : lanes
    ec_pair_magnitude magnitude_unit (
      .coefficient (coefficient[lane]),
      .magnitude   (magnitude[lane])
    );
  end

  // Track the rows through the stages
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      magnitude_valid <= 1'b0;
      partial_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      magnitude_valid <= load;
      partial_valid <= magnitude_valid;
      total_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    magnitude_row <= row;
    partial_row <= magnitude_row;
    total_row <= partial_row;
  end

  // Register the magnitudes
  always_ff @(posedge clk) begin
    if (load) begin
      magnitude_stage <= magnitude;
    end
  end

  // Sum squares in groups of four
  for (genvar group = 0; group < 4; group++) begin : groups
    logic [15:0] square0;
    logic [15:0] square1;
    logic [15:0] square2;
    logic [15:0] square3;

    assign square0 = magnitude_stage[4 * group] * magnitude_stage[4 * group];
    assign square1 = magnitude_stage[4 * group + 1] * magnitude_stage[4 * group + 1];
    assign square2 = magnitude_stage[4 * group + 2] * magnitude_stage[4 * group + 2];
    assign square3 = magnitude_stage[4 * group + 3] * magnitude_stage[4 * group + 3];

    always_ff @(posedge clk) begin
      if (magnitude_valid) begin
        partial[group] <= 18'(square0) + 18'(square1) + 18'(square2) + 18'(square3);
      end
    end
  end

  // Add the groups
  always_ff @(posedge clk) begin
    if (partial_valid) begin
      total <= 20'(partial[0]) + 20'(partial[1]) + 20'(partial[2]) + 20'(partial[3]);
    end
  end

  // Store the energy of a processed row
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      energy <= '0;
    end else if (total_valid && commit) begin
      energy[total_row] <= total;
    end
  end

  assign busy = magnitude_valid | partial_valid | total_valid;

endmodule
