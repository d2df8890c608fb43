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
  logic [7:0][7:0]   current_half;
  logic [7:0][7:0]   waiting_half;
  logic [18:0]       low_sum;
  logic [18:0]       high_sum;
  logic [18:0]       low_sum_next;
  logic [18:0]       high_sum_next;
  logic              first_half;
  logic              second_half;
  logic              total_valid;
  logic [2:0]        magnitude_row;
  logic [2:0]        total_row;

  for (genvar lane = 0; lane < 16; lane++) begin : lanes
    ec_pair_magnitude magnitude_unit (
      .coefficient (coefficient[lane]),
      .magnitude   (magnitude[lane])
    );
  end

  // Track the row through the two halves
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_half <= 1'b0;
      second_half <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      first_half <= load;
      second_half <= first_half;
      total_valid <= second_half;
    end
  end

  // Square the low lanes first, then move the high lanes down
  always_ff @(posedge clk) begin
    if (load) begin
      current_half <= magnitude[7:0];
      waiting_half <= magnitude[15:8];
      magnitude_row <= row;
    end else if (first_half) begin
      current_half <= waiting_half;
    end
    if (second_half) begin
      total_row <= magnitude_row;
    end
  end

  // Square eight lanes a cycle
  // Rows of one bank come at least two cycles apart, so two halves keep up.
  // Keep two sums of four to keep the adder trees shallow
  always_comb begin
    low_sum_next = second_half ? low_sum : 19'd0;
    high_sum_next = second_half ? high_sum : 19'd0;
    for (int lane = 0; lane < 4; lane++) begin
      low_sum_next = low_sum_next + 19'(current_half[lane] * current_half[lane]);
      high_sum_next = high_sum_next + 19'(current_half[lane + 4] * current_half[lane + 4]);
    end
  end

  always_ff @(posedge clk) begin
    if (first_half || second_half) begin
      low_sum <= low_sum_next;
      high_sum <= high_sum_next;
    end
  end

  // Store the energy of a processed row
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      energy <= '0;
    end else if (total_valid && commit) begin
      energy[total_row] <= 20'(low_sum) + 20'(high_sum);
    end
  end

  assign busy = first_half | second_half | total_valid;

endmodule
