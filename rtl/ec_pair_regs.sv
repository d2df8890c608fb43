// Pair register file

module ec_pair_regs #(
  parameter int BANKS = 2,
  parameter int SEGMENTS = 5 * BANKS
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        test_mode,
  input  logic                        request,
  input  logic                        write,
  input  logic [9:0]                  address,
  input  logic [31:0]                 write_data,
  input  logic                        bist_sel,
  input  logic                        guard_set,
  input  logic [31:0]                 error_power,
  input  logic [15:0]                 window_count,
  input  logic [SEGMENTS-1:0][19:0]   energy,
  output logic                        coef_start,
  output logic [4:0]                  coef_segment,
  input  logic                        coef_answer,
  input  logic                        coef_error,
  input  logic [15:0]                 coef_data,
  output logic                        adapt_enable,
  output logic [3:0]                  error_delay,
  output logic [2:0]                  lms_shift,
  output logic [31:0]                 error_floor,
  output logic [SEGMENTS-1:0][1:0]    control_next,
  output logic                        guard,
  output logic                        csr_ack,
  output logic                        csr_err,
  output logic [31:0]                 csr_rdata
);

  logic                     write_clk;
  logic                     answer_clk;
  logic [SEGMENTS-1:0][1:0] mode;
  logic [SEGMENTS-1:0][1:0] control;
  logic [4:0]               index;
  logic                     index_valid;
  logic                     select_control;
  logic                     select_guard;
  logic                     select_floor;
  logic                     select_power;
  logic                     select_count;
  logic                     select_mode;
  logic                     select_state;
  logic                     select_energy;
  logic                     select_coef;
  logic                     known;
  logic [31:0]              read_value;
  logic [1:0]               mode_value;
  logic [1:0]               control_value;
  logic [19:0]              energy_value;

  // Decode the address
  assign index = address[4:0];
  assign index_valid = (32'(index) < SEGMENTS);
  assign coef_segment = 5'(address[9:4] - 6'h10);

  assign select_control = (address == 10'h000);
  assign select_guard = (address == 10'h001);
  assign select_floor = (address == 10'h002);
  assign select_power = (address == 10'h003);
  assign select_count = (address == 10'h004);
  assign select_mode = (address[9:5] == 5'h01) & index_valid;
  assign select_state = (address[9:5] == 5'h02) & index_valid;
  assign select_energy = (address[9:5] == 5'h03) & index_valid;
  assign select_coef = (address[9:8] != 2'b00) & (32'(address) < 32'h100 + 16 * SEGMENTS);

  assign known = select_control | select_guard | select_floor | select_power | select_count
               | select_mode | select_state | select_energy;

  // Start a coefficient access outside BIST
  assign coef_start = request & select_coef & ~bist_sel;

  // Gate the written registers and the read data on the requests that change them
  ec_clock_gate write_gate (
    .clk       (clk),
    .enable    ((request & write) | ~reset_n),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  ec_clock_gate answer_gate (
    .clk       (clk),
    .enable    (request | coef_answer | ~reset_n),
    .test_mode (test_mode),
    .gated_clk (answer_clk)
  );

  // Write the registers
  always_ff @(posedge write_clk) begin
    if (!reset_n) begin
      adapt_enable <= 1'b0;
      error_delay <= '0;
      lms_shift <= '0;
      error_floor <= 32'hffff_ffff;
      mode <= {SEGMENTS{2'd3}};
    end else if (request && write) begin
      if (select_control) begin
        adapt_enable <= write_data[0];
        error_delay <= write_data[11:8];
        lms_shift <= write_data[18:16];
      end
      if (select_floor) begin
        error_floor <= write_data;
      end
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        if (select_mode && index == 5'(segment)) begin
          mode[segment] <= write_data[1:0];
        end
      end
    end
  end

  // Set and clear the guard
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      guard <= 1'b0;
    end else if (guard_set) begin
      guard <= 1'b1;
    end else if (request && write && select_guard && write_data[0]) begin
      guard <= 1'b0;
    end
  end

  // Force full precision while the guard is set
  always_comb begin
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      control_next[segment] = guard ? 2'd3 : mode[segment];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control <= {SEGMENTS{2'd3}};
    end else begin
      control <= control_next;
    end
  end

  // Select the read value
  always_comb begin
    mode_value = '0;
    control_value = '0;
    energy_value = '0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      if (index == 5'(segment)) begin
        mode_value = mode[segment];
        control_value = control[segment];
        energy_value = energy[segment];
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (select_control) begin
      read_value = {13'd0, lms_shift, 4'd0, error_delay, 7'd0, adapt_enable};
    end
    if (select_guard) begin
      read_value = {31'd0, guard};
    end
    if (select_floor) begin
      read_value = error_floor;
    end
    if (select_power) begin
      read_value = error_power;
    end
    if (select_count) begin
      read_value = {16'd0, window_count};
    end
    if (select_mode) begin
      read_value = {30'd0, mode_value};
    end
    if (select_state) begin
      read_value = {30'd0, control_value};
    end
    if (select_energy) begin
      read_value = {12'd0, energy_value};
    end
  end

  // Answer the request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      csr_ack <= 1'b0;
      csr_err <= 1'b0;
    end else if (coef_answer) begin
      csr_ack <= 1'b1;
      csr_err <= coef_error;
    end else if (request && !(select_coef && !bist_sel)) begin
      csr_ack <= 1'b1;
      csr_err <= ~known;
    end else begin
      csr_ack <= 1'b0;
      csr_err <= 1'b0;
    end
  end

  always_ff @(posedge answer_clk) begin
    if (!reset_n) begin
      csr_rdata <= '0;
    end else if (coef_answer) begin
      csr_rdata <= {16'd0, coef_error ? 16'd0 : coef_data};
    end else if (request && !(select_coef && !bist_sel)) begin
      csr_rdata <= write ? 32'd0 : read_value;
    end
  end

endmodule
