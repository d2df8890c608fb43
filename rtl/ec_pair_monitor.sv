// Error power monitor

module ec_pair_monitor (
  input  logic        clk,
  input  logic        monitor_clk,
  input  logic        reset_n,
  input  logic        error_valid,
  input  logic [9:0]  error,
  input  logic [31:0] error_floor,
  output logic        square_valid,
  output logic        guard_set,
  output logic        window_end,
  output logic [31:0] error_power,
  output logic [15:0] window_count
);

  logic signed [19:0] error_wide;
  logic [18:0] square;
  logic [31:0] running_sum;
  logic [31:0] running_sum_next;
  logic [12:0] error_count;
  logic        restart;
  logic        sum_updated;

  // Square the error
  assign error_wide = 20'($signed(error));

  always_ff @(posedge monitor_clk) begin
    if (error_valid) begin
      square <= 19'(error_wide * error_wide);
    end
  end

  // Add it to the window
  // The sum keeps the finished window until the next error, so the guard sees the last total.
  assign running_sum_next = (restart ? 32'd0 : running_sum) + 32'(square);

  always_ff @(posedge monitor_clk) begin
    if (!reset_n) begin
      running_sum <= '0;
      error_count <= '0;
      restart <= 1'b0;
      error_power <= '0;
      window_count <= '0;
    end else if (square_valid) begin
      running_sum <= running_sum_next;
      error_count <= error_count + 13'd1;
      restart <= (error_count == 13'h1fff);
      if (error_count == 13'h1fff) begin
        error_power <= running_sum_next;
        window_count <= window_count + 16'd1;
      end
    end
  end

  // Mark the sum and the window end
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      square_valid <= 1'b0;
      sum_updated <= 1'b0;
      window_end <= 1'b0;
    end else begin
      square_valid <= error_valid;
      sum_updated <= square_valid;
      window_end <= square_valid & (error_count == 13'h1fff);
    end
  end

  // Compare with the top of the window
  assign guard_set = sum_updated & ({1'b0, running_sum} > {error_floor, 1'b0});

endmodule
