// Segment precision policy

module gacrux_ec_policy #(
  parameter int BANKS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [7:0]  window,
  input  logic [7:0]  policy_enable,
  input  logic [23:0] cost,
  input  logic [7:0]  record_clear,
  output logic [7:0]  record_valid,
  output logic [47:0] record_steps,
  output logic [47:0] window_steps,

  output logic [7:0]  req,
  output logic        we,
  output logic [9:0]  addr,
  output logic [31:0] wdata,
  input  logic [7:0]  grant,
  input  logic        ack,
  input  logic        err,
  input  logic [31:0] rdata
);

  localparam int SEGMENTS = 5 * BANKS;
  localparam int SEGMENT_BITS = $clog2(SEGMENTS);
  localparam logic [SEGMENT_BITS-1:0] LAST_SEGMENT = SEGMENT_BITS'(SEGMENTS - 1);

  localparam logic [9:0] GUARD = 10'h001;
  localparam logic [9:0] ERR_FLOOR = 10'h002;
  localparam logic [9:0] ERR_POWER = 10'h003;
  localparam logic [9:0] SEG_MODE = 10'h020;
  localparam logic [9:0] ENERGY = 10'h060;

  localparam logic [1:0] MODE_GATED = 2'd0;
  localparam logic [1:0] MODE_FULL = 2'd3;

  typedef enum logic [3:0] {
    IDLE,
    GUARD_READ,
    MODE_READ,
    MODE_RESTORE,
    GUARD_CLEAR,
    POWER_READ,
    FLOOR_READ,
    SCAN,
    ENERGY_READ,
    MULTIPLY,
    COMPARE,
    DECIDE,
    MODE_STEP
  } state_t;

  logic                     policy_clk;
  logic                     enable;
  logic [7:0]               pending;
  logic [7:0]               eligible;
  logic [7:0]               start;
  logic [2:0]               first_pair;

  state_t                   state;
  logic [2:0]               pair;
  logic [7:0]               pair_select;
  logic [SEGMENT_BITS-1:0]  segment;
  logic [SEGMENTS-1:0][1:0] modes;
  logic [5:0]               steps;
  logic [5:0]               steps_next;
  logic                     guard_set;
  logic [31:0]              power;
  logic                     step_allowed;
  logic                     pair_record_valid;
  logic [5:0]               pair_record_steps;

  logic [19:0]              energy;
  logic [1:0]               mode;
  logic                     have_best;
  logic [SEGMENT_BITS-1:0]  best_segment;
  logic [19:0]              best_energy;
  logic [1:0]               best_mode;
  logic [27:0]              candidate_product;
  logic [27:0]              best_product;
  logic [7:0]               candidate_cost;
  logic [7:0]               best_cost;
  logic [1:0]               segment_mode;
  logic [2:0]               cost_bit;
  logic [20:0]              candidate_sum;
  logic [20:0]              best_sum;

  // Remember a window of every pair that the policy owns
  assign eligible = pending & policy_enable;

  always_comb begin
    first_pair = 3'd0;
    for (int p = 7; p >= 0; p--) begin
      if (eligible[p]) begin
        first_pair = 3'(p);
      end
    end
  end

  assign start = (state == IDLE && |eligible) ? (8'd1 << first_pair) : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending | window) & policy_enable & ~start;
    end
  end

  // Stop the unit's clock between windows
  assign enable = state != IDLE || |eligible || |record_clear || !rst_n;

  ec_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gated_clk (policy_clk)
  );

  // Look up the cost of a mode
  function automatic logic [7:0] cost_of(input logic [23:0] costs, input logic [1:0] level);
    case (level)
      2'd1: cost_of = costs[7:0];
      2'd2: cost_of = costs[15:8];
      2'd3: cost_of = costs[23:16];
      default: cost_of = 8'd0;
    endcase
  endfunction

  // Select the mode of the current segment
  always_comb begin
    segment_mode = MODE_GATED;
    for (int k = 0; k < SEGMENTS; k++) begin
      if (segment == SEGMENT_BITS'(k)) begin
        segment_mode = modes[k];
      end
    end
  end

  // Multiply one cost bit a cycle
  // The cost sits in the low bits of the product and shifts out as the sum shifts in.
  assign candidate_sum = {1'b0, candidate_product[27:8]} + (candidate_product[0] ? {1'b0, energy} : 21'd0);
  assign best_sum = {1'b0, best_product[27:8]} + (best_product[0] ? {1'b0, best_energy} : 21'd0);

  assign pair_select = 8'd1 << pair;
  assign steps_next = steps + 6'(MODE_FULL - rdata[1:0]);

  // Select the record of the current pair
  // Per-pair and per-segment fields are indexed by loop constants only. The sign-off's netlist
  // reader turns a write at a variable index into a select at a negative offset, which the simulator reads differently.
  always_comb begin
    pair_record_valid = 1'b0;
    pair_record_steps = '0;
    for (int p = 0; p < 8; p++) begin
      if (pair_select[p]) begin
        pair_record_valid = record_valid[p];
        pair_record_steps = record_steps[6*p +: 6];
      end
    end
  end

  assign step_allowed = !pair_record_valid || {1'b0, steps} + 7'd1 < {1'b0, pair_record_steps};

  // Walk one window of one pair
  always_ff @(posedge policy_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      req <= '0;
      record_valid <= '0;
      record_steps <= '0;
      window_steps <= '0;
    end else begin
      if (|(req & grant)) begin
        req <= '0;
      end

      for (int p = 0; p < 8; p++) begin
        if (record_clear[p]) begin
          record_valid[p] <= 1'b0;
          record_steps[6*p +: 6] <= '0;
        end
      end

      case (state)
        IDLE: begin
          if (|eligible) begin
            pair <= first_pair;
            req <= 8'd1 << first_pair;
            we <= 1'b0;
            addr <= GUARD;
            state <= GUARD_READ;
          end
        end

        GUARD_READ: begin
          if (ack && err) begin
            state <= IDLE;
          end else if (ack) begin
            guard_set <= rdata[0];
            segment <= '0;
            steps <= '0;
            req <= pair_select;
            addr <= SEG_MODE;
            state <= MODE_READ;
          end
        end

        MODE_READ: begin
          if (ack) begin
            for (int k = 0; k < SEGMENTS; k++) begin
              if (segment == SEGMENT_BITS'(k)) begin
                modes[k] <= rdata[1:0];
              end
            end
            steps <= steps_next;
            if (err) begin
              state <= IDLE;
            end else if (segment != LAST_SEGMENT) begin
              segment <= segment + SEGMENT_BITS'(1);
              req <= pair_select;
              addr <= addr + 10'd1;
            end else if (guard_set) begin
              for (int p = 0; p < 8; p++) begin
                if (pair_select[p]) begin
                  record_valid[p] <= 1'b1;
                  record_steps[6*p +: 6] <= steps_next;
                end
              end
              segment <= '0;
              req <= pair_select;
              we <= 1'b1;
              addr <= SEG_MODE;
              wdata <= 32'(MODE_FULL);
              state <= MODE_RESTORE;
            end else begin
              req <= pair_select;
              addr <= ERR_POWER;
              state <= POWER_READ;
            end
          end
        end

        MODE_RESTORE: begin
          if (ack) begin
            req <= pair_select;
            if (segment != LAST_SEGMENT) begin
              segment <= segment + SEGMENT_BITS'(1);
              addr <= addr + 10'd1;
            end else begin
              addr <= GUARD;
              wdata <= 32'd1;
              state <= GUARD_CLEAR;
            end
          end
        end

        GUARD_CLEAR: begin
          if (ack) begin
            for (int p = 0; p < 8; p++) begin
              if (pair_select[p]) begin
                window_steps[6*p +: 6] <= '0;
              end
            end
            state <= IDLE;
          end
        end

        POWER_READ: begin
          if (ack && err) begin
            state <= IDLE;
          end else if (ack) begin
            power <= rdata;
            req <= pair_select;
            addr <= ERR_FLOOR;
            state <= FLOOR_READ;
          end
        end

        FLOOR_READ: begin
          if (ack) begin
            segment <= '0;
            have_best <= 1'b0;
            if (!err && power < rdata && step_allowed) begin
              state <= SCAN;
            end else begin
              for (int p = 0; p < 8; p++) begin
                if (pair_select[p]) begin
                  window_steps[6*p +: 6] <= steps;
                end
              end
              state <= IDLE;
            end
          end
        end

        // Rank the segments that are on by energy over cost
        SCAN: begin
          if (segment_mode != MODE_GATED) begin
            mode <= segment_mode;
            candidate_cost <= cost_of(cost, segment_mode);
            we <= 1'b0;
            addr <= ENERGY + 10'(segment);
            req <= pair_select;
            state <= ENERGY_READ;
          end else if (segment != LAST_SEGMENT) begin
            segment <= segment + SEGMENT_BITS'(1);
          end else begin
            state <= DECIDE;
          end
        end

        ENERGY_READ: begin
          if (ack) begin
            energy <= rdata[19:0];
            if (err) begin
              state <= IDLE;
            end else if (!have_best) begin
              have_best <= 1'b1;
              best_segment <= segment;
              best_energy <= rdata[19:0];
              best_mode <= mode;
              best_cost <= candidate_cost;
              best_product <= '0;
              state <= COMPARE;
            end else begin
              candidate_product <= {20'd0, best_cost};
              best_product <= {20'd0, candidate_cost};
              cost_bit <= 3'd7;
              state <= MULTIPLY;
            end
          end
        end

        MULTIPLY: begin
          candidate_product <= {candidate_sum, candidate_product[7:1]};
          best_product <= {best_sum, best_product[7:1]};
          cost_bit <= cost_bit - 3'd1;
          if (cost_bit == 3'd0) begin
            state <= COMPARE;
          end
        end

        COMPARE: begin
          if (candidate_product < best_product) begin
            best_segment <= segment;
            best_energy <= energy;
            best_mode <= mode;
            best_cost <= candidate_cost;
          end
          if (segment != LAST_SEGMENT) begin
            segment <= segment + SEGMENT_BITS'(1);
            state <= SCAN;
          end else begin
            state <= DECIDE;
          end
        end

        DECIDE: begin
          if (have_best) begin
            req <= pair_select;
            we <= 1'b1;
            addr <= SEG_MODE + 10'(best_segment);
            wdata <= 32'(best_mode - 2'd1);
            state <= MODE_STEP;
          end else begin
            for (int p = 0; p < 8; p++) begin
              if (pair_select[p]) begin
                window_steps[6*p +: 6] <= steps;
              end
            end
            state <= IDLE;
          end
        end

        MODE_STEP: begin
          if (ack) begin
            if (!err) begin
              for (int p = 0; p < 8; p++) begin
                if (pair_select[p]) begin
                  window_steps[6*p +: 6] <= steps + 6'd1;
                end
              end
            end
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
