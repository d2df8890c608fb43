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
  logic [2:0]        square_row;
  logic [2:0]        total_row;
  logic              first_half;
  logic              second_half;
  logic              first_square;
  logic              second_square;
  logic              total_valid;
  logic [7:0][15:0]  square;
  logic [19:0]       square_sum;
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
      first_square <= 1'b0;
      second_square <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      first_half <= load;
      second_half <= first_half;
      first_square <= first_half;
      second_square <= second_half;
      total_valid <= second_square;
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
      square_row <= magnitude_row;
    end
    if (second_square) begin
      total_row <= square_row;
    end
  end

  // Square eight lanes
  always_ff @(posedge clk) begin
    if (first_half || second_half) begin
      for (int lane = 0; lane < 8; lane++) begin
        square[lane] <= 16'(current_half[lane] * current_half[lane]);
      end
    end
  end

  // Sum eight squares into the total
  always_comb begin
    square_sum = '0;
    for (int lane = 0; lane < 8; lane++) begin
      square_sum = square_sum + 20'(square[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (first_square) begin
      total <= square_sum;
    end else if (second_square) begin
      total <= total + square_sum;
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

  assign busy = first_half | second_half | first_square | second_square | total_valid;

endmodule
