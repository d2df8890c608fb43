`timescale 1ns/1ps

// Partition bench for a change of ERR_DELAY

module delay_tb #(
  parameter int BANKS = 4
);

  localparam realtime CLK_PERIOD = 0.833333;
  localparam int FRAME = 6;
  localparam int ROWS = 5;
  localparam int TAPS = 16;
  localparam int SEGMENTS = ROWS * BANKS;
  localparam int ECHO_TAPS = TAPS * (SEGMENTS - 6);
  localparam int HISTORY = 1024;
  localparam int PHASE = 1;
  localparam int LMS_SHIFT = 4;
  localparam int ERROR = 150;
  localparam int FILL_FRAMES = ECHO_TAPS + 4 + 15 + 8;
  localparam int REPLY_LIMIT = 100;
  localparam int CLEAR_ADDRESS = 'h005;

  logic        clk = 0;
  logic        rst_n = 0;
  logic [15:0] tx_symbol = 0;
  logic        tx_valid = 0;
  logic [9:0]  err_sample = 0;
  logic        err_valid = 0;
  logic [13:0] ec_sample;
  logic        ec_valid;
  logic        csr_req = 0;
  logic        csr_we = 0;
  logic [9:0]  csr_addr = 0;
  logic [31:0] csr_wdata = 0;
  logic        csr_ack;
  logic        csr_err;
  logic [31:0] csr_rdata;
  logic        csr_window;
  logic [BANKS-1:0] bist_fail;
  logic        guard;
  logic [3:0]  scan_out;

  ec_pair #(
    .BANKS (BANKS)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tx_symbol  (tx_symbol),
    .tx_valid   (tx_valid),
    .afe_sample (12'h0),
    .afe_valid  (1'b0),
    .err_sample (err_sample),
    .err_valid  (err_valid),
    .ec_sample  (ec_sample),
    .ec_valid   (ec_valid),
    .csr_req    (csr_req),
    .csr_we     (csr_we),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_err    (csr_err),
    .csr_rdata  (csr_rdata),
    .csr_window (csr_window),
    .bist_sel   (1'b0),
    .bist_op    (1'b0),
    .bist_we    (1'b0),
    .bist_addr  (6'h0),
    .bist_data  (1'b0),
    .bist_clear (1'b0),
    .bist_fail  (bist_fail),
    .guard      (guard),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'h0),
    .scan_out   (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  longint cycle = 0;
  int failures = 0;

  // Traffic and the expected coefficients
  bit traffic_on = 0;
  bit errors_on = 0;
  bit adapt_on = 0;
  int delay_in_force = 0;
  int delay_old = 0;
  longint symbol_count = 0;
  longint run_first = 0;
  longint last_symbol_cycle = -100;
  logic [3:0] history [HISTORY][4];
  int error_seen [FRAME];
  int row_count = 0;
  int expected [SEGMENTS][TAPS];
  int as_old [SEGMENTS][TAPS];
  int new_steps [SEGMENTS][TAPS];

  function automatic void fail(string message);
    failures += 1;
    if (failures <= 40) $display("DELAY FAIL cycle %0d, %0d banks: %s", cycle, BANKS, message);
  endfunction

  function automatic int sign_of(int value);
    return value > 0 ? 1 : (value < 0 ? -1 : 0);
  endfunction

  function automatic int saturate16(int value);
    return value > 32767 ? 32767 : (value < -32768 ? -32768 : value);
  endfunction

  function automatic int to_signed16(logic [31:0] value);
    return int'($signed(value[15:0]));
  endfunction

  // Source history of a segment (0 own echo, i NEXT of pair +i) and the tap of its first coefficient
  function automatic int segment_source(int k);
    if (k <= 3) return k;
    if (k < SEGMENTS - 3) return 0;
    return k - (SEGMENTS - 4);
  endfunction

  function automatic int segment_first_tap(int k);
    if (k <= 3) return 0;
    if (k < SEGMENTS - 3) return TAPS * (k - 3);
    return TAPS;
  endfunction

  function automatic string tap_name(int k, int j);
    if (segment_source(k) == 0) return $sformatf("echo tap %0d", segment_first_tap(k) + j);
    return $sformatf("NEXT tap %0d of pair +%0d", segment_first_tap(k) + j, segment_source(k));
  endfunction

  // Level of symbol n of a history, 0 where the tap is invalid
  function automatic int level(int source, longint n);
    logic [3:0] code;
    if (n < run_first || n > symbol_count || symbol_count - n >= HISTORY) return 0;
    code = history[n % HISTORY][source];
    return code[3] ? -(2 * int'(code[2:0]) + 1) : 2 * int'(code[2:0]) + 1;
  endfunction

  // Update the expected row of a frame by the LMS rule, at the delay in force and at the old one
  function automatic void frame_update(int error);
    int row;
    row = row_count % ROWS;
    row_count += 1;
    if (error == 0) return;
    for (int bank = 0; bank < BANKS; bank++) begin
      int k;
      k = BANKS * (4 - row) + bank;
      for (int j = 0; j < TAPS; j++) begin
        longint n;
        int step;
        n = symbol_count - 4 - (segment_first_tap(k) + j);
        step = sign_of(error) * (1 << LMS_SHIFT);
        expected[k][j] = saturate16(expected[k][j] + step * sign_of(level(segment_source(k), n - delay_in_force)));
        as_old[k][j] = saturate16(as_old[k][j] + step * sign_of(level(segment_source(k), n - delay_old)));
        if (delay_in_force != delay_old) new_steps[k][j] += 1;
      end
    end
  endfunction

  // Drive each cycle at the falling edge
  // An error in every cycle puts the one of each frame's window in its last cycle, four before the symbol.
  always @(negedge clk) begin
    int error;
    cycle += 1;
    error = errors_on ? ($urandom_range(0, 1) ? ERROR : -ERROR) : 0;
    err_valid = rst_n;
    err_sample = 10'(error);
    error_seen[cycle % FRAME] = error;
    tx_valid = traffic_on && cycle % FRAME == PHASE;
    if (tx_valid) begin
      tx_symbol = 16'($urandom);
      symbol_count += 1;
      if (cycle - last_symbol_cycle > FRAME) run_first = symbol_count;
      last_symbol_cycle = cycle;
      for (int source = 0; source < 4; source++) history[symbol_count % HISTORY][source] = tx_symbol[4 * source +: 4];
      if (adapt_on) frame_update(error_seen[(cycle - 4) % FRAME]);
    end
  end

  // One register access, answered within the reply limit
  task automatic access(bit write, int address, logic [31:0] data, output logic [31:0] value, output bit refused);
    int waited;
    @(negedge clk);
    csr_req = 1;
    csr_we = write;
    csr_addr = 10'(address);
    csr_wdata = data;
    @(negedge clk);
    csr_req = 0;
    waited = 0;
    while (csr_ack !== 1'b1 && waited < REPLY_LIMIT) begin
      @(negedge clk);
      waited += 1;
    end
    if (csr_ack !== 1'b1) fail($sformatf("no answer to the access of %h", address));
    value = csr_rdata;
    refused = csr_err;
  endtask

  task automatic write_register(int address, logic [31:0] data);
    logic [31:0] unused;
    bit refused;
    access(1, address, data, unused, refused);
    if (refused) fail($sformatf("write of %h refused", address));
  endtask

  task automatic wait_frames(int count);
    repeat (count * FRAME) @(negedge clk);
  endtask

  function automatic logic [31:0] pair_ctrl(int delay);
    return {13'b0, 3'(LMS_SHIFT), 4'b0, 4'(delay), 7'b0, 1'b1};
  endfunction

  // Read every coefficient back and hold it to the update rule
  task automatic check_store(int old_delay, int new_delay);
    int wrong;
    int stale;
    int unstepped;
    int deepest;
    int next_wrong;
    string example;
    wrong = 0;
    stale = 0;
    unstepped = 0;
    deepest = -1;
    next_wrong = 0;
    example = "";
    for (int k = 0; k < SEGMENTS; k++)
      for (int j = 0; j < TAPS; j++) begin
        logic [31:0] value;
        bit refused;
        int coefficient;
        access(0, 'h100 + TAPS * k + j, 0, value, refused);
        coefficient = to_signed16(value);
        if (refused) fail($sformatf("read of COEF[%0d][%0d] refused", k, j));
        if (new_steps[k][j] == 0) unstepped += 1;
        if (coefficient != expected[k][j]) begin
          wrong += 1;
          if (coefficient == as_old[k][j]) stale += 1;
          if (segment_source(k) != 0) next_wrong += 1;
          if (segment_source(k) == 0 && segment_first_tap(k) + j > deepest) deepest = segment_first_tap(k) + j;
          if (example == "" || segment_source(k) == 0)
            example = $sformatf("COEF[%0d][%0d] (%s) reads %0d, the rule gives %0d", k, j, tap_name(k, j),
                                coefficient, expected[k][j]);
        end
        expected[k][j] = coefficient;
        as_old[k][j] = coefficient;
        new_steps[k][j] = 0;
      end
    if (unstepped > 0) fail($sformatf("bench: %0d coefficients took no step at the new delay", unstepped));
    if (wrong > 0)
      fail($sformatf("ERR_DELAY %0d to %0d: %0d of %0d coefficients differ from the LMS update at the new delay, %0d as the old delay gives them, %0d NEXT, deepest echo tap %0d; %s",
                     old_delay, new_delay, wrong, SEGMENTS * TAPS, stale, next_wrong, deepest, example));
    else
      $display("delay: %0d banks, ERR_DELAY %0d to %0d, all %0d coefficients as the LMS update gives", BANKS, old_delay,
               new_delay, SEGMENTS * TAPS);
  endtask

  // Adapt at one delay, change it by one write of PAIR_CTRL in traffic, and adapt at the new one
  // Every error is zero from three frames before the write to a frame after its answer, so no frame adapts at a
  // delay that the write may or may not have reached.
  task automatic delay_step(int old_delay, int new_delay);
    delay_in_force = old_delay;
    delay_old = old_delay;
    traffic_on = 1;
    wait_frames(FILL_FRAMES);
    errors_on = 1;
    wait_frames(20);
    errors_on = 0;
    wait_frames(3);
    write_register('h000, pair_ctrl(new_delay));
    delay_in_force = new_delay;
    repeat (6) @(negedge clk);
    errors_on = 1;
    wait_frames(2 * ROWS);
    errors_on = 0;
    wait_frames(3);
    traffic_on = 0;
    wait_frames(4);
    check_store(old_delay, new_delay);
  endtask

  initial begin
    logic [31:0] value;
    bit refused;
    int polls;
    $display("delay: %0d banks, %0d echo taps, %0d segments", BANKS, ECHO_TAPS, SEGMENTS);

    // Reset, then one symbol to set the frame phase with adaptation off
    repeat (10) @(negedge clk);
    rst_n = 1;
    repeat (10) @(negedge clk);
    traffic_on = 1;
    wait_frames(1);
    traffic_on = 0;
    wait_frames(4);

    // Zero every coefficient by a clear and wait for it to end
    write_register(CLEAR_ADDRESS, 1);
    value = 1;
    for (polls = 0; polls < 40 && value !== 32'h0; polls++) access(0, CLEAR_ADDRESS, 0, value, refused);
    if (value !== 32'h0) fail("COEF_CLEAR never read 0");
    foreach (expected[k, j]) begin
      expected[k][j] = 0;
      as_old[k][j] = 0;
      new_steps[k][j] = 0;
    end

    // Adaptation on while the port is quiet, so every later frame in the old phase processes a row
    write_register('h000, pair_ctrl(0));
    adapt_on = 1;
    delay_step(0, 3);
    delay_step(3, 0);
    delay_step(0, 15);
    if (failures == 0) $display("DELAY PASS %0d banks", BANKS);
    else $display("DELAY FAIL %0d banks, %0d checks failed", BANKS, failures);
    $finish;
  end

  initial begin
    #(400000 * CLK_PERIOD);
    $display("DELAY FAIL %0d banks: watchdog", BANKS);
    $finish;
  end

endmodule

module delay_tb_2;
  delay_tb #(.BANKS(2)) bench();
endmodule

module delay_tb_3;
  delay_tb #(.BANKS(3)) bench();
endmodule

module delay_tb_4;
  delay_tb #(.BANKS(4)) bench();
endmodule
