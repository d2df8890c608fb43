// Echo and NEXT canceller partition

module ec_pair #(
  parameter int BANKS = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [15:0]       tx_symbol,
  input  logic              tx_valid,
  input  logic [11:0]       afe_sample,
  input  logic              afe_valid,
  input  logic [9:0]        err_sample,
  input  logic              err_valid,
  output logic [13:0]       ec_sample,
  output logic              ec_valid,
  input  logic              csr_req,
  input  logic              csr_we,
  input  logic [9:0]        csr_addr,
  input  logic [31:0]       csr_wdata,
  output logic              csr_ack,
  output logic              csr_err,
  output logic [31:0]       csr_rdata,
  output logic              csr_window,
  input  logic              bist_sel,
  input  logic              bist_op,
  input  logic              bist_we,
  input  logic [5:0]        bist_addr,
  input  logic              bist_data,
  input  logic              bist_clear,
  output logic [BANKS-1:0]  bist_fail,
  output logic              guard,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [3:0]        scan_in,
  output logic [3:0]        scan_out
);

  localparam int SEGMENTS = 5 * BANKS;
  localparam int ECHO_TAPS = 16 * (5 * BANKS - 6);
  localparam int PAIR_TAPS = 32;

  // History and tap base of a segment
  function automatic int segment_history(int segment);
    if (segment <= 3) begin
      return segment;
    end else if (segment < SEGMENTS - 3) begin
      return 0;
    end else begin
      return segment - (SEGMENTS - 4);
    end
  endfunction

  function automatic int segment_base(int segment);
    if (segment <= 3) begin
      return 0;
    end else if (segment < SEGMENTS - 3) begin
      return 16 * (segment - 3);
    end else begin
      return 16;
    end
  endfunction

  // Input registers
  logic        reset_n;
  logic [15:0] tx_symbol_reg;
  logic        tx_valid_reg;
  logic        afe_clk;
  logic        err_clk;
  logic        csr_clk;
  logic [11:0] afe_reg;
  logic [9:0]  err_reg;
  logic        err_valid_reg;
  logic        csr_req_reg;
  logic        csr_we_reg;
  logic [9:0]  csr_addr_reg;
  logic [31:0] csr_wdata_reg;
  logic        bist_sel_reg;
  logic        bist_op_reg;
  logic        bist_we_reg;
  logic [5:0]  bist_addr_reg;
  logic        bist_data_reg;
  logic        bist_clear_reg;

  // Frame schedule
  logic [2:0]  phase;
  logic        parity;
  logic        frame_used;
  logic        frame_processed;
  logic        adapt_loaded;
  logic        used_now;
  logic        processed_now;
  logic [2:0]  lms_row;
  logic        history_live;
  logic        clear_due;
  logic        error_fresh;
  logic        error_step;
  logic        window_step;
  logic        decide_read;
  logic        decide_write;
  logic [2:0]  decide_row;

  // Row tags
  logic        tag_issue_read;
  logic [2:0]  tag_issue_row;
  logic        tag_data_read;
  logic [2:0]  tag_data_row;
  logic        tag_operand_first;
  logic        tag_operand_finish;
  logic        tag_product_first;
  logic        tag_product_finish;
  logic        tag_sum_first;
  logic        tag_sum_finish;

  // Gated clocks
  logic        history_clk;
  logic        lms_clk;
  logic        monitor_clk;
  logic        datapath_clk;

  // Histories
  logic [ECHO_TAPS-1:1][4:0]  own_taps;
  logic [ECHO_TAPS-1:0][1:0]  own_signs;
  logic [PAIR_TAPS-1:1][4:0]  pair_taps [1:3];
  logic [PAIR_TAPS-1:0][1:0]  pair_signs [1:3];

  // Banks
  logic [BANKS-1:0][4:0][15:0][4:0]  tap_candidates;
  logic [BANKS-1:0][4:0][15:0][1:0]  sign_candidates;
  logic [BANKS-1:0][1:0]             read_mode;
  logic [BANKS-1:0]                  read_filter;
  logic [BANKS-1:0]                  read_speculative;
  logic [BANKS-1:0]                  read_lms;
  logic [BANKS-1:0]                  read_config;
  logic [BANKS-1:0]                  config_captured;
  logic [BANKS-1:0]                  config_landing;
  logic [BANKS-1:0][15:0][15:0]      operand_coefficient;
  logic [BANKS-1:0][23:0]            bank_sum;
  logic [BANKS-1:0]                  sum_live;
  logic [BANKS-1:0][4:0][19:0]       bank_energy;
  logic [BANKS-1:0]                  energy_busy;
  logic [SEGMENTS-1:0][19:0]         energy;

  // Registers and accesses
  logic                        adapt_enable;
  logic [3:0]                  error_delay;
  logic [2:0]                  lms_shift;
  logic [31:0]                 error_floor;
  logic [SEGMENTS-1:0][1:0]    control_next;
  logic                        guard_set;
  logic                        square_valid;
  logic [31:0]                 error_power;
  logic [15:0]                 window_count;
  logic                        coef_start;
  logic [4:0]                  coef_segment;
  logic                        coef_busy;
  logic                        coef_answer;
  logic                        coef_error;
  logic [15:0]                 coef_data;
  logic                        config_write;
  logic [3:0]                  config_lane;
  logic [15:0]                 config_data;
  logic                        config_parity;

  // Register the reset and the inputs
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tx_valid_reg <= 1'b0;
      err_valid_reg <= 1'b0;
      csr_req_reg <= 1'b0;
      bist_sel_reg <= 1'b0;
      bist_op_reg <= 1'b0;
      bist_clear_reg <= 1'b0;
    end else begin
      tx_valid_reg <= tx_valid;
      err_valid_reg <= err_valid;
      csr_req_reg <= csr_req;
      bist_sel_reg <= bist_sel;
      bist_op_reg <= bist_op;
      bist_clear_reg <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    tx_symbol_reg <= tx_symbol;
    bist_we_reg <= bist_we;
    bist_addr_reg <= bist_addr;
    bist_data_reg <= bist_data;
  end

  // Gate the sample, error and register-bus inputs on their strobes
  // These registers are read only in the cycle after their strobe, so holding them in between changes no output and
  // keeps about a tenth of the partition's flip-flops still in low-power idle.
  ec_clock_gate afe_gate (
    .clk       (clk),
    .enable    (afe_valid | ~reset_n),
    .test_mode (test_mode),
    .gated_clk (afe_clk)
  );

  ec_clock_gate err_gate (
    .clk       (clk),
    .enable    (err_valid),
    .test_mode (test_mode),
    .gated_clk (err_clk)
  );

  ec_clock_gate csr_gate (
    .clk       (clk),
    .enable    (csr_req),
    .test_mode (test_mode),
    .gated_clk (csr_clk)
  );

  always_ff @(posedge afe_clk) begin
    if (!reset_n) begin
      afe_reg <= '0;
    end else begin
      afe_reg <= afe_sample;
    end
  end

  always_ff @(posedge err_clk) begin
    err_reg <= err_sample;
  end

  always_ff @(posedge csr_clk) begin
    csr_we_reg <= csr_we;
    csr_addr_reg <= csr_addr;
    csr_wdata_reg <= csr_wdata;
  end

  // Run the frame counter
  // A symbol in another cycle than phase 3 moves the phase, and that frame is not used.
  assign used_now = tx_valid_reg & (phase == 3'd3);
  assign processed_now = used_now & adapt_enable & adapt_loaded & ~bist_sel_reg;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= '0;
      parity <= 1'b0;
      frame_used <= 1'b0;
      frame_processed <= 1'b0;
      lms_row <= '0;
    end else begin
      if (tx_valid_reg) begin
        phase <= 3'd4;
      end else if (phase == 3'd5) begin
        phase <= 3'd0;
        parity <= ~parity;
      end else begin
        phase <= phase + 3'd1;
      end
      if (tx_valid_reg || phase == 3'd3) begin
        frame_used <= used_now;
        frame_processed <= processed_now;
      end
      if (processed_now) begin
        lms_row <= (lms_row == 3'd4) ? 3'd0 : lms_row + 3'd1;
      end
    end
  end

  // Note whether the update directions were loaded with adaptation on
  // A frame adapts only when ADAPT_EN was set at the load, since the update branch does not run while it is clear.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      adapt_loaded <= 1'b0;
    end else if (phase == 3'd5) begin
      adapt_loaded <= adapt_enable;
    end
  end

  // Decide the SRAM slot of the next edge
  assign decide_write = (phase == 3'd3);
  assign decide_read = ~decide_write;

  always_comb begin
    case (phase)
      3'd4: decide_row = 3'd0;
      3'd5: decide_row = 3'd1;
      3'd0: decide_row = 3'd2;
      3'd1: decide_row = 3'd3;
      default: decide_row = 3'd4;
    endcase
  end

  // Track the history and clear it after a frame without a symbol
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      history_live <= 1'b0;
      clear_due <= 1'b0;
    end else begin
      if (tx_valid_reg) begin
        history_live <= 1'b1;
      end else if (clear_due) begin
        history_live <= 1'b0;
      end
      clear_due <= (phase == 3'd2) & ~tx_valid_reg & history_live;
    end
  end

  // Collect the error of each frame window
  // An error still in the input register at phase 5 belongs to the window that ends there.
  assign error_step = (error_fresh | err_valid_reg) & (err_reg != 10'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_fresh <= 1'b0;
      window_step <= 1'b0;
    end else if (phase == 3'd5) begin
      error_fresh <= 1'b0;
      window_step <= error_step;
    end else begin
      error_fresh <= error_fresh | err_valid_reg;
    end
  end

  // Gate the clock branches
  ec_clock_gate history_gate (
    .clk       (clk),
    .enable    (tx_valid_reg | clear_due | ~reset_n),
    .test_mode (test_mode),
    .gated_clk (history_clk)
  );

  // Keep the update branch running to the end of a processed frame
  // Rows 3 and 4 reach their write buffer after the frame's job is set, and ADAPT_EN may drop in between.
  ec_clock_gate lms_gate (
    .clk       (clk),
    .enable    (adapt_enable | frame_processed | coef_busy | (|energy_busy) | ~reset_n),
    .test_mode (test_mode),
    .gated_clk (lms_clk)
  );

  ec_clock_gate monitor_gate (
    .clk       (clk),
    .enable    (err_valid_reg | square_valid | ~reset_n),
    .test_mode (test_mode),
    .gated_clk (monitor_clk)
  );

  ec_clock_gate datapath_gate (
    .clk       (clk),
    .enable    (tx_valid_reg | history_live),
    .test_mode (test_mode),
    .gated_clk (datapath_clk)
  );

  // Keep the histories
  ec_pair_history #(
    .LENGTH (ECHO_TAPS)
  ) own_history (
    .clk     (history_clk),
    .reset_n (reset_n),
    .shift   (tx_valid_reg),
    .symbol  (tx_symbol_reg[3:0]),
    .delay   (error_delay),
    .taps    (own_taps),
    .signs   (own_signs)
  );

  for (genvar pair = 1; pair <= 3; pair++) begin : pairs
    ec_pair_history #(
      .LENGTH (PAIR_TAPS)
    ) pair_history (
      .clk     (history_clk),
      .reset_n (reset_n),
      .shift   (tx_valid_reg),
      .symbol  (tx_symbol_reg[4 * pair + 3:4 * pair]),
      .delay   (error_delay),
      .taps    (pair_taps[pair]),
      .signs   (pair_signs[pair])
    );
  end

  // Route each lane's taps
  // Rows 0 to 3 are captured before the shift and row 4 after it, so row 4 reads one tap further.
  for (genvar bank = 0; bank < BANKS; bank++) begin : routes
    for (genvar row = 0; row < 5; row++) begin : rows
      localparam int SEGMENT = BANKS * (4 - row) + bank;
      localparam int HISTORY = segment_history(SEGMENT);
      localparam int BASE = segment_base(SEGMENT);
      for (genvar lane = 0; lane < 16; lane++) begin : lanes
        localparam int TAP = BASE + lane;
        if (HISTORY == 0) begin : own
          if (row == 4) begin : after_shift
            assign tap_candidates[bank][row][lane] = own_taps[TAP + 1];
          end else if (TAP == 0) begin : newest
            assign tap_candidates[bank][row][lane] = {tx_valid_reg, tx_symbol_reg[3:0]};
          end else begin : before_shift
            assign tap_candidates[bank][row][lane] = own_taps[TAP];
          end
          assign sign_candidates[bank][row][lane] = own_signs[TAP];
        end else begin : other
          if (row == 4) begin : after_shift
            assign tap_candidates[bank][row][lane] = pair_taps[HISTORY][TAP + 1];
          end else if (TAP == 0) begin : newest
            assign tap_candidates[bank][row][lane] = {tx_valid_reg, tx_symbol_reg[4 * HISTORY + 3:4 * HISTORY]};
          end else begin : before_shift
            assign tap_candidates[bank][row][lane] = pair_taps[HISTORY][TAP];
          end
          assign sign_candidates[bank][row][lane] = pair_signs[HISTORY][TAP];
        end
      end
    end
  end

  // Choose the reads of each bank
  // Rows 3 and 4 hold tap 0 and are read before the symbol is known, so they are read speculatively.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic gated;
      logic lms_here;
      read_mode[bank] = 2'd3;
      for (int row = 0; row < 5; row++) begin
        if (decide_row == 3'(row)) begin
          read_mode[bank] = control_next[BANKS * (4 - row) + bank];
        end
      end
      gated = (read_mode[bank] == 2'd0);
      lms_here = adapt_enable & ~bist_sel_reg & ~gated & (decide_row == lms_row);
      read_filter[bank] = ~gated & ((decide_row >= 3'd3) | history_live | lms_here);
      read_lms[bank] = lms_here;
      read_speculative[bank] = ~gated & (decide_row >= 3'd3) & ~lms_here & ~read_config[bank];
    end
  end

  // Run the banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : banks
    ec_pair_bank bank_unit (
      .clk                 (clk),
      .lms_clk             (lms_clk),
      .reset_n             (reset_n),
      .test_mode           (test_mode),
      .decide_read         (decide_read),
      .decide_write        (decide_write),
      .decide_row          (decide_row),
      .read_filter         (read_filter[bank]),
      .read_speculative    (read_speculative[bank]),
      .read_lms            (read_lms[bank]),
      .read_config         (read_config[bank]),
      .read_mode           (read_mode[bank]),
      .tx_valid            (tx_valid_reg),
      .history_live        (history_live),
      .tap_candidates      (tap_candidates[bank]),
      .sign_candidates     (sign_candidates[bank]),
      .load_direction      (phase == 3'd5),
      .lms_row             (lms_row),
      .error_step          (error_step),
      .job_step            (window_step),
      .error_negative      (err_reg[9]),
      .lms_shift           (lms_shift),
      .parity              (parity),
      .create_job          (decide_write),
      .processed_now       (processed_now),
      .frame_processed     (frame_processed),
      .config_write        (config_write),
      .config_lane         (config_lane),
      .config_data         (config_data),
      .config_parity       (config_parity),
      .config_captured     (config_captured[bank]),
      .config_landing      (config_landing[bank]),
      .operand_coefficient (operand_coefficient[bank]),
      .bist_sel            (bist_sel_reg),
      .bist_op             (bist_op_reg),
      .bist_we             (bist_we_reg),
      .bist_addr           (bist_addr_reg),
      .bist_data           (bist_data_reg),
      .bist_clear          (bist_clear_reg),
      .bist_fail           (bist_fail[bank]),
      .bank_sum            (bank_sum[bank]),
      .sum_live            (sum_live[bank]),
      .energy              (bank_energy[bank]),
      .energy_busy         (energy_busy[bank])
    );

    for (genvar row = 0; row < 5; row++) begin : energies
      assign energy[BANKS * (4 - row) + bank] = bank_energy[bank][row];
    end
  end

  // Step the row tags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_issue_read <= 1'b0;
      tag_data_read <= 1'b0;
      tag_operand_first <= 1'b0;
      tag_operand_finish <= 1'b0;
      tag_product_first <= 1'b0;
      tag_product_finish <= 1'b0;
      tag_sum_first <= 1'b0;
      tag_sum_finish <= 1'b0;
    end else begin
      tag_issue_read <= decide_read;
      tag_data_read <= tag_issue_read;
      tag_operand_first <= tag_data_read & (tag_data_row == 3'd0);
      tag_operand_finish <= tag_data_read & (tag_data_row == 3'd4) & frame_used;
      tag_product_first <= tag_operand_first;
      tag_product_finish <= tag_operand_finish;
      tag_sum_first <= tag_product_first;
      tag_sum_finish <= tag_product_finish;
    end
  end

  always_ff @(posedge clk) begin
    tag_issue_row <= decide_row;
    tag_data_row <= tag_issue_row;
  end

  // Fold and subtract
  ec_pair_tail #(
    .BANKS (BANKS)
  ) tail (
    .clk          (clk),
    .datapath_clk (datapath_clk),
    .reset_n      (reset_n),
    .bank_sum     (bank_sum),
    .sum_live     (sum_live),
    .sum_first    (tag_sum_first),
    .sum_finish   (tag_sum_finish),
    .afe_sample   (afe_reg),
    .bist_sel     (bist_sel_reg),
    .ec_sample    (ec_sample),
    .ec_valid     (ec_valid)
  );

  // Measure the error power
  ec_pair_monitor monitor (
    .clk          (clk),
    .monitor_clk  (monitor_clk),
    .reset_n      (reset_n),
    .error_valid  (err_valid_reg),
    .error        (err_reg),
    .error_floor  (error_floor),
    .square_valid (square_valid),
    .guard_set    (guard_set),
    .window_end   (csr_window),
    .error_power  (error_power),
    .window_count (window_count)
  );

  // Serve the registers
  ec_pair_regs #(
    .BANKS (BANKS)
  ) regs (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .request      (csr_req_reg),
    .write        (csr_we_reg),
    .address      (csr_addr_reg),
    .write_data   (csr_wdata_reg),
    .bist_sel     (bist_sel_reg),
    .guard_set    (guard_set),
    .error_power  (error_power),
    .window_count (window_count),
    .energy       (energy),
    .coef_start   (coef_start),
    .coef_segment (coef_segment),
    .coef_answer  (coef_answer),
    .coef_error   (coef_error),
    .coef_data    (coef_data),
    .adapt_enable (adapt_enable),
    .error_delay  (error_delay),
    .lms_shift    (lms_shift),
    .error_floor  (error_floor),
    .control_next (control_next),
    .guard        (guard),
    .csr_ack      (csr_ack),
    .csr_err      (csr_err),
    .csr_rdata    (csr_rdata)
  );

  ec_pair_coef #(
    .BANKS (BANKS)
  ) coef (
    .clk                 (clk),
    .reset_n             (reset_n),
    .test_mode           (test_mode),
    .start               (coef_start),
    .segment             (coef_segment),
    .lane                (csr_addr_reg[3:0]),
    .write               (csr_we_reg),
    .data                (csr_wdata_reg[15:0]),
    .bist_sel            (bist_sel_reg),
    .decide_read         (decide_read),
    .decide_row          (decide_row),
    .parity              (parity),
    .config_captured     (config_captured),
    .config_landing      (config_landing),
    .operand_coefficient (operand_coefficient),
    .read_config         (read_config),
    .config_write        (config_write),
    .config_lane         (config_lane),
    .config_data         (config_data),
    .config_parity       (config_parity),
    .busy                (coef_busy),
    .answer              (coef_answer),
    .answer_error        (coef_error),
    .answer_data         (coef_data)
  );

  // Leave the scan chains to insertion
  assign scan_out = 4'd0;

endmodule
