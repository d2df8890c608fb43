// Memory BIST sequencer

module gacrux_ec_bist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       request,
  output logic       bist_sel,
  output logic       bist_op,
  output logic       bist_we,
  output logic [5:0] bist_addr,
  output logic       bist_data,
  output logic       bist_clear,
  output logic       running,
  output logic       done
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [3:0] DRAIN_CYCLES = 4'd15;

  logic       request_sync;
  logic       request_seen;
  logic       start;
  logic       sequencer_clk;
  logic       spine_clk;

  logic       draining;
  logic [3:0] drain;
  logic [2:0] element;
  logic [5:0] row;
  logic       second;
  logic       two_ops;
  logic       descending;
  logic       read_value;
  logic       op_we;
  logic       op_data;

  logic       sel;
  logic       op;
  logic       we;
  logic [5:0] addr;
  logic       data;
  logic       clear;

  // Bring the request into clk
  ec_sync u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Load the previous request even in reset
  // A request that is already high when rst_n ends then starts nothing.
  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= !running && !start && request_sync && !request_seen;
    end
  end

  // Stop the sequencer clock when idle
  ec_clock_gate u_gate_sequencer (
    .clk       (clk),
    .enable    (running || start || !rst_n),
    .test_mode (test_mode),
    .gated_clk (sequencer_clk)
  );

  // Decode the March C- element
  assign two_ops = element != 3'd0 && element != LAST_ELEMENT;
  assign descending = element == 3'd3 || element == 3'd4;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign op_we = element == 3'd0 || second;
  assign op_data = (element == 3'd0 || element == LAST_ELEMENT) ? 1'b0 : read_value ^ second;

  // Issue one operation a cycle
  always_ff @(posedge sequencer_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      sel <= 1'b0;
      op <= 1'b0;
      we <= 1'b0;
      addr <= '0;
      data <= 1'b0;
      clear <= 1'b0;
      draining <= 1'b0;
      element <= '0;
      row <= '0;
      second <= 1'b0;
      drain <= '0;
    end else if (start) begin
      running <= 1'b1;
      done <= 1'b0;
      sel <= 1'b1;
      op <= 1'b0;
      clear <= 1'b1;
      draining <= 1'b0;
      element <= '0;
      row <= '0;
      second <= 1'b0;
      drain <= DRAIN_CYCLES;
    end else if (!draining) begin
      clear <= 1'b0;
      op <= 1'b1;
      we <= op_we;
      data <= op_data;
      addr <= descending ? ~row : row;
      if (two_ops && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        row <= row + 6'd1;
        if (row == 6'd63) begin
          element <= element + 3'd1;
          draining <= element == LAST_ELEMENT;
        end
      end
    end else begin
      op <= 1'b0;
      drain <= drain - 4'd1;
      if (drain == 4'd0) begin
        sel <= 1'b0;
        running <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Spine stage to every partition
  ec_clock_gate u_gate_spine (
    .clk       (clk),
    .enable    (sel || bist_sel || !rst_n),
    .test_mode (test_mode),
    .gated_clk (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    if (!rst_n) begin
      bist_sel <= 1'b0;
      bist_op <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_sel <= sel;
      bist_op <= op;
      bist_clear <= clear;
    end
  end

  always_ff @(posedge spine_clk) begin
    bist_we <= we;
    bist_addr <= addr;
    bist_data <= data;
  end

endmodule
