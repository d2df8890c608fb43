// Coefficient bank with its lanes

module ec_pair_bank (
  input  logic                   clk,
  input  logic                   lms_clk,
  input  logic                   reset_n,
  input  logic                   test_mode,

  input  logic                   decide_read,
  input  logic                   decide_write,
  input  logic [2:0]             decide_row,
  input  logic                   read_filter,
  input  logic                   read_speculative,
  input  logic                   read_lms,
  input  logic                   read_config,
  input  logic [1:0]             read_mode,

  input  logic                   tx_valid,
  input  logic                   history_live,
  input  logic [4:0][15:0][4:0]  tap_candidates,
  input  logic [4:0][15:0][1:0]  sign_candidates,

  input  logic                   load_direction,
  input  logic [2:0]             lms_row,
  input  logic                   error_step,
  input  logic                   job_step,
  input  logic                   error_negative,
  input  logic [2:0]             lms_shift,
  input  logic                   parity,
  input  logic                   create_job,
  input  logic                   processed_now,
  input  logic                   frame_processed,

  input  logic                   config_write,
  input  logic [3:0]             config_lane,
  input  logic [15:0]            config_data,
  input  logic                   config_parity,
  output logic                   config_captured,
  output logic                   config_landing,
  output logic [15:0][15:0]      operand_coefficient,

  input  logic                   bist_sel,
  input  logic                   bist_op,
  input  logic                   bist_we,
  input  logic [5:0]             bist_addr,
  input  logic                   bist_data,
  input  logic                   bist_clear,
  output logic                   bist_fail,

  output logic [23:0]            bank_sum,
  output logic                   sum_live,
  output logic [4:0][19:0]       energy,
  output logic                   energy_busy
);

  // SRAM port registers
  logic         sram_ce;
  logic         sram_optional;
  logic         sram_skip;
  logic         sram_enable;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic         sram_bist;
  logic         sram_pattern;
  logic         write_select;
  logic [255:0] write_data;
  logic [255:0] read_data;
  logic         sram_clk;

  // Read stages
  logic         issue_read;
  logic         issue_filter;
  logic         issue_speculative;
  logic         issue_lms;
  logic         issue_config;
  logic [2:0]   issue_row;
  logic [1:0]   issue_mode;
  logic         issue_bist_read;
  logic         data_read;
  logic         data_filter;
  logic         data_speculative;
  logic         data_lms;
  logic         data_config;
  logic [2:0]   data_row;
  logic [1:0]   data_mode;
  logic         data_bist_read;
  logic         data_expected;

  // Operands, products and sum
  logic                operand_enable;
  logic                operand_clk;
  logic [15:0][4:0]    row_taps;
  logic [15:0][1:0]    row_signs;
  logic [15:0][4:0]    operand_tap;
  logic [15:0]         operand_keep_middle;
  logic [15:0]         operand_keep_low;
  logic                operand_live;
  logic                operand_lms;
  logic [2:0]          operand_row;
  logic                pipeline_clk;
  logic [15:0][19:0]   product;
  logic [7:0][20:0]    pair_sum;
  logic                product_live;
  logic [23:0]         bank_sum_next;

  // Update path
  logic [15:0]         step;
  logic [15:0]         down;
  logic [15:0][15:0]   updated;
  logic [15:0][15:0]   next_row;
  logic                config_merge;
  logic [1:0]          buffer_enable;
  logic [255:0]        buffer_zero;
  logic [255:0]        buffer_one;
  logic                buffer_zero_clk;
  logic                buffer_one_clk;
  logic [1:0]          reserved;

  // Write job
  logic                lms_issued;
  logic                config_issued;
  logic [2:0]          config_row;
  logic                job_due;
  logic                job_config;
  logic [2:0]          job_row;
  logic                job_buffer;
  logic                issue_landing;

  // Clock the macro only for an access
  // The speculative read of row 4 is dropped in its own cycle when no symbol came, because
  // the input register already holds this frame's tx_valid there. Row 3 is read one cycle too early for that.
  assign sram_skip = sram_optional & ~tx_valid & ~history_live;
  assign sram_enable = sram_ce & ~sram_skip;

  ec_clock_gate sram_gate (
    .clk       (clk),
    .enable    (sram_enable),
    .test_mode (test_mode),
    .gated_clk (sram_clk)
  );

  ec_sram sram (
    .clk        (sram_clk),
    .ce         (sram_enable),
    .we         (sram_we),
    .addr       (sram_addr),
    .write_data (write_data),
    .read_data  (read_data)
  );

  always_comb begin
    if (sram_bist) begin
      write_data = {256{sram_pattern}};
    end else if (write_select) begin
      write_data = buffer_one;
    end else begin
      write_data = buffer_zero;
    end
  end

  // Drive the SRAM port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sram_ce <= 1'b0;
      sram_optional <= 1'b0;
      sram_we <= 1'b0;
      sram_bist <= 1'b0;
      issue_read <= 1'b0;
      issue_bist_read <= 1'b0;
      issue_landing <= 1'b0;
    end else if (bist_sel) begin
      sram_ce <= bist_op;
      sram_optional <= 1'b0;
      sram_we <= bist_we;
      sram_bist <= 1'b1;
      issue_read <= 1'b0;
      issue_bist_read <= bist_op & ~bist_we;
      issue_landing <= 1'b0;
    end else begin
      sram_ce <= decide_write ? job_due : (decide_read & (read_filter | read_config));
      sram_optional <= decide_read & read_speculative & (decide_row == 3'd4);
      sram_we <= decide_write & job_due;
      sram_bist <= 1'b0;
      issue_read <= decide_read & (read_filter | read_config);
      issue_bist_read <= 1'b0;
      issue_landing <= decide_write & job_due & job_config;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_sel) begin
      sram_addr <= bist_addr;
    end else if (decide_write) begin
      sram_addr <= {3'd0, job_row};
    end else begin
      sram_addr <= {3'd0, decide_row};
    end
  end

  always_ff @(posedge clk) begin
    sram_pattern <= bist_data;
    issue_filter <= read_filter;
    issue_speculative <= read_speculative;
    issue_lms <= read_lms;
    issue_config <= read_config;
    issue_row <= decide_row;
    issue_mode <= read_mode;
  end

  assign config_landing = issue_landing;

  // Follow the read data
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_read <= 1'b0;
      data_bist_read <= 1'b0;
    end else begin
      data_read <= issue_read & ~sram_skip;
      data_bist_read <= issue_bist_read;
    end
  end

  always_ff @(posedge clk) begin
    data_filter <= issue_filter;
    data_speculative <= issue_speculative;
    data_lms <= issue_lms;
    data_config <= issue_config;
    data_row <= issue_row;
    data_mode <= issue_mode;
    data_expected <= sram_pattern;
  end

  // Compare BIST reads
  always_ff @(posedge clk) begin
    if (!reset_n || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (data_bist_read && (read_data != {256{data_expected}})) begin
      bist_fail <= 1'b1;
    end
  end

  // Capture operands
  // A speculative read of a tap-0 row is dropped while the port is quiet.
  assign operand_enable = data_read & (~data_speculative | tx_valid | history_live);

  ec_clock_gate operand_gate (
    .clk       (clk),
    .enable    (operand_enable),
    .test_mode (test_mode),
    .gated_clk (operand_clk)
  );

  // Pick the taps of the row
  always_comb begin
    row_taps = '0;
    for (int row = 0; row < 5; row++) begin
      if (data_row == 3'(row)) begin
        row_taps = tap_candidates[row];
      end
    end
  end

  // Decode the precision per lane so that the masks need no wide fan-out
  always_ff @(posedge operand_clk) begin
    operand_coefficient <= read_data;
    operand_tap <= row_taps;
    for (int lane = 0; lane < 16; lane++) begin
      operand_keep_middle[lane] <= row_taps[lane][4] & data_mode[1];
      operand_keep_low[lane] <= row_taps[lane][4] & (data_mode == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_live <= 1'b0;
      operand_lms <= 1'b0;
      config_captured <= 1'b0;
      product_live <= 1'b0;
      sum_live <= 1'b0;
    end else begin
      operand_live <= operand_enable & data_filter;
      operand_lms <= operand_enable & data_lms;
      config_captured <= operand_enable & data_config;
      product_live <= operand_live;
      sum_live <= product_live;
    end
  end

  always_ff @(posedge clk) begin
    operand_row <= data_row;
  end

  // Multiply the lanes
  ec_clock_gate pipeline_gate (
    .clk       (clk),
    .enable    (operand_live | product_live),
    .test_mode (test_mode),
    .gated_clk (pipeline_clk)
  );

  for (genvar lane = 0; lane < 16; lane++) begin : lanes
    ec_pair_lane lane_unit (
      .coefficient  (operand_coefficient[lane]),
      .keep_middle  (operand_keep_middle[lane]),
      .keep_low     (operand_keep_low[lane]),
      .symbol       (operand_tap[lane][3:0]),
      .symbol_valid (operand_tap[lane][4]),
      .product      (product[lane])
    );
  end

  // Add the products in pairs
  for (genvar pair = 0; pair < 8; pair++) begin : pairs
    always_ff @(posedge pipeline_clk) begin
      pair_sum[pair] <= 21'($signed(product[2 * pair])) + 21'($signed(product[2 * pair + 1]));
    end
  end

  // Sum the bank
  always_comb begin
    bank_sum_next = '0;
    for (int pair = 0; pair < 8; pair++) begin
      bank_sum_next = bank_sum_next + 24'($signed(pair_sum[pair]));
    end
  end

  always_ff @(posedge pipeline_clk) begin
    bank_sum <= bank_sum_next;
  end

  // Load the update directions
  always_comb begin
    row_signs = '0;
    for (int row = 0; row < 5; row++) begin
      if (lms_row == 3'(row)) begin
        row_signs = sign_candidates[row];
      end
    end
  end

  always_ff @(posedge lms_clk) begin
    if (load_direction) begin
      for (int lane = 0; lane < 16; lane++) begin
        step[lane] <= row_signs[lane][1] & error_step;
        down[lane] <= row_signs[lane][0] ^ error_negative;
      end
    end
  end

  // Update the row or merge the written coefficient
  assign config_merge = config_captured & config_write;

  for (genvar lane = 0; lane < 16; lane++) begin : updates
    ec_pair_update update_unit (
      .coefficient (operand_coefficient[lane]),
      .step        (step[lane] & ~config_merge),
      .down        (down[lane]),
      .shift       (lms_shift),
      .updated     (updated[lane])
    );

    assign next_row[lane] = (config_merge && config_lane == 4'(lane)) ? config_data : updated[lane];
  end

  // Fill the write buffers
  // Two buffers are needed because the row read in frame m waits for the write slot of frame m+1.
  for (genvar index = 0; index < 2; index++) begin : buffers
    assign buffer_enable[index] = (operand_lms & ~config_merge & (parity == 1'(index)) & ~reserved[index])
                                | (config_merge & (config_parity == 1'(index)));

  end

  ec_clock_gate buffer_zero_gate (
    .clk       (lms_clk),
    .enable    (buffer_enable[0]),
    .test_mode (test_mode),
    .gated_clk (buffer_zero_clk)
  );

  ec_clock_gate buffer_one_gate (
    .clk       (lms_clk),
    .enable    (buffer_enable[1]),
    .test_mode (test_mode),
    .gated_clk (buffer_one_clk)
  );

  always_ff @(posedge buffer_zero_clk) begin
    buffer_zero <= next_row;
  end

  always_ff @(posedge buffer_one_clk) begin
    buffer_one <= next_row;
  end

  // Keep the write jobs
  // Rows 0 and 1 are decided in the frame before their read, so their buffer is the other one.
  always_ff @(posedge clk) begin
    if (!reset_n || bist_sel) begin
      lms_issued <= 1'b0;
      config_issued <= 1'b0;
      job_due <= 1'b0;
      job_config <= 1'b0;
      job_buffer <= 1'b0;
      reserved <= 2'b00;
    end else if (create_job) begin
      job_due <= config_issued | (lms_issued & processed_now & job_step & ~(job_due & job_config & (job_row == lms_row)));
      job_config <= config_issued;
      job_buffer <= parity;
      lms_issued <= 1'b0;
      config_issued <= 1'b0;
      if (job_due && job_config) begin
        reserved <= 2'b00;
      end
    end else if (decide_read) begin
      if (read_lms) begin
        lms_issued <= 1'b1;
      end
      if (read_config && config_write) begin
        config_issued <= 1'b1;
        reserved[parity ^ (decide_row < 3'd2)] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select <= 1'b0;
    end else if (decide_write) begin
      write_select <= job_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (create_job) begin
      job_row <= config_issued ? config_row : lms_row;
    end
    if (decide_read && read_config) begin
      config_row <= decide_row;
    end
  end

  ec_pair_energy energy_unit (
    .clk         (lms_clk),
    .reset_n     (reset_n),
    .load        (operand_lms),
    .row         (operand_row),
    .coefficient (operand_coefficient),
    .commit      (frame_processed),
    .energy      (energy),
    .busy        (energy_busy)
  );

endmodule
