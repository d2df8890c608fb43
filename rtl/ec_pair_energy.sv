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
  logic [2:0]        magnitude_row;
  logic [2:0]        partial_row;
  logic [2:0]        total_row;
  logic              first_half;
  logic              second_half;
  logic              first_partial;
  logic              second_partial;
  logic              total_valid;
  logic [17:0]       low_partial;
  logic [17:0]       high_partial;
  logic [17:0]       low_partial_next;
  logic [17:0]       high_partial_next;
  logic [19:0]       total;

  for (genvar lane = 0; lane < 16; lane++) begin : lanes
    ec_pair_magnitude magnitude_unit (
      .coefficient (coefficient[lane]),
      .magnitude   (magnitude[lane])
    );
  end

  // Track the row through the stages
  // Rows of one bank come at least two cycles apart, so each stage is free again in time.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_half <= 1'b0;
      second_half <= 1'b0;
      first_partial <= 1'b0;
      second_partial <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      first_half <= load;
      second_half <= first_half;
      first_partial <= first_half;
      second_partial <= second_half;
      total_valid <= second_partial;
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
    if (first_half) begin
      partial_row <= magnitude_row;
    end
    if (second_partial) begin
      total_row <= partial_row;
    end
  end

  // Sum the squares in two groups of four
  always_comb begin
    low_partial_next = '0;
    high_partial_next = '0;
    for (int lane = 0; lane < 4; lane++) begin
      low_partial_next = low_partial_next + 18'(current_half[lane] * current_half[lane]);
      high_partial_next = high_partial_next + 18'(current_half[lane + 4] * current_half[lane + 4]);
    end
  end

  always_ff @(posedge clk) begin
    if (first_half || second_half) begin
      low_partial <= low_partial_next;
      high_partial <= high_partial_next;
    end
  end

  // Add the partial sums of both halves
  always_ff @(posedge clk) begin
    if (first_partial) begin
      total <= 20'(low_partial) + 20'(high_partial);
    end else if (second_partial) begin
      total <= total + 20'(low_partial) + 20'(high_partial);
    end
  end

  // Store the energy of a processed row
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      energy <= '0;
    end else if (total_valid && commit) begin
      for (int index = 0; index < 5; index++) begin
        if (total_row == 3'(index)) begin
          energy[index] <= total;
        end
      end
    end
  end

  assign busy = first_half | second_half | first_partial | second_partial | total_valid;

endmodule
