// Coefficient access sequencer

module ec_pair_coef #(
  parameter int BANKS = 2
) (
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           test_mode,
  input  logic                           start,
  input  logic [4:0]                     segment,
  input  logic [3:0]                     lane,
  input  logic                           write,
  input  logic [15:0]                    data,
  input  logic                           bist_sel,
  input  logic                           decide_read,
  input  logic [2:0]                     decide_row,
  input  logic                           parity,
  input  logic [BANKS-1:0]               config_captured,
  input  logic [BANKS-1:0]               config_landing,
  input  logic [BANKS-1:0][15:0][15:0]   operand_coefficient,
  output logic [BANKS-1:0]               read_config,
  output logic                           config_write,
  output logic [3:0]                     config_lane,
  output logic [15:0]                    config_data,
  output logic                           config_parity,
  output logic                           busy,
  output logic                           answer,
  output logic                           answer_error,
  output logic [15:0]                    answer_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_SLOT,
    READ,
    LAND
  } state_t;

  state_t                    state;
  logic [BANKS-1:0]          bank;
  logic [2:0]                row;
  logic [BANKS-1:0]          start_bank;
  logic [2:0]                start_row;
  logic                      slot;
  logic                      capture;
  logic [BANKS-1:0][15:0]    lane_hold;
  logic                      request_clk;
  logic                      capture_clk;

  // Locate the segment
  always_comb begin
    start_bank = '0;
    start_row = '0;
    for (int index = 0; index < 5 * BANKS; index++) begin
      if (segment == 5'(index)) begin
        start_bank = BANKS'(1) << (index % BANKS);
        start_row = 3'(4 - index / BANKS);
      end
    end
  end

  // Force the read in the row's slot
  assign slot = (state == WAIT_SLOT) & decide_read & (decide_row == row);

  assign read_config = slot ? bank : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      answer <= 1'b0;
      answer_error <= 1'b0;
    end else begin
      answer <= 1'b0;
      answer_error <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT_SLOT;
          end
        end
        WAIT_SLOT: begin
          if (bist_sel) begin
            state <= IDLE;
            answer <= 1'b1;
            answer_error <= 1'b1;
          end else if (slot) begin
            state <= READ;
          end
        end
        READ: begin
          if (bist_sel) begin
            state <= IDLE;
            answer <= 1'b1;
            answer_error <= 1'b1;
          end else if ((config_captured & bank) != '0) begin
            state <= config_write ? LAND : IDLE;
            answer <= ~config_write;
          end
        end
        LAND: begin
          if (bist_sel) begin
            state <= IDLE;
            answer <= 1'b1;
            answer_error <= 1'b1;
          end else if ((config_landing & bank) != '0) begin
            state <= IDLE;
            answer <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Gate the held request and the read lanes, which change only once an access
  ec_clock_gate request_gate (
    .clk       (clk),
    .enable    (start & (state == IDLE)),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  ec_clock_gate capture_gate (
    .clk       (clk),
    .enable    (capture),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  // Hold the request
  always_ff @(posedge request_clk) begin
    bank <= start_bank;
    row <= start_row;
    config_write <= write;
    config_lane <= lane;
    config_data <= data;
  end

  always_ff @(posedge clk) begin
    if (slot) begin
      config_parity <= parity ^ (row < 3'd2);
    end
  end

  // Hold the requested lane of every bank
  // The lane is chosen ahead of the bank, so the operand rows see only the settled lane select.
  assign capture = (state == READ) & ((config_captured & bank) != '0) & ~config_write;

  always_ff @(posedge capture_clk) begin
    for (int index = 0; index < BANKS; index++) begin
      lane_hold[index] <= operand_coefficient[index][config_lane];
    end
  end

  // Pick the bank
  always_comb begin
    answer_data = '0;
    for (int index = 0; index < BANKS; index++) begin
      if (bank[index]) begin
        answer_data = lane_hold[index];
      end
    end
  end

  assign busy = (state != IDLE);

endmodule
