`timescale 1ns/1ps

// Partition frame phase bench

module phase_tb;

  import phase_banks_pkg::BANKS;

  localparam int ROWS = 5;
  localparam int SEGMENTS = ROWS * BANKS;
  localparam int TAPS = 16;
  localparam int FRAME = 6;
  localparam int ECHO_TAPS = TAPS * (SEGMENTS - 6);

  // Partition pins to partition output, cycles 2 to 11 of the echo latency
  localparam int SAMPLE_DELAY = 9;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  logic        clk = 0;
  logic        rst_n = 0;
  logic [15:0] tx_symbol = 0;
  logic        tx_valid = 0;
  logic [9:0]  err_sample = 0;
  logic        err_valid = 0;
  logic        csr_req = 0;
  logic        csr_we = 0;
  logic [9:0]  csr_addr = 0;
  logic [31:0] csr_wdata = 0;
  logic [13:0] ec_sample;
  logic        ec_valid;
  logic        csr_ack;
  logic        csr_err;
  logic [31:0] csr_rdata;
  logic        csr_window;
  logic [BANKS-1:0] bist_fail;
  logic        guard;
  logic [3:0]  scan_out;

  ec_pair #(.BANKS(BANKS)) dut (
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

  always #0.416667 clk = ~clk;

  // Cycle state
  longint cycle;
  int failures;
  event stepped;

  // Traffic: symbols at the partition's pins, one a frame from next_symbol on
  bit reset_drive;
  longint next_symbol = NEVER;
  bit steady;
  logic [15:0] sent[$];
  longint sent_cycle[$];
  int reset_index;
  longint error_at = NEVER;
  int error_value;

  // Register requests
  longint request_at = NEVER;
  bit request_we;
  int request_address;
  logic [31:0] request_data;
  bit answered;
  bit answer_error;
  logic [31:0] answer_data;

  // Samples seen
  longint sample_cycle[$];
  int sample_value[$];

  function automatic void fail(string message);
    failures += 1;
    if (failures <= 40) $display("PHASE FAIL cycle %0d, BANKS %0d: %s", cycle, BANKS, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Segment placement and the taps that a segment covers

  function automatic int segment_bank(int k);
    return k % BANKS;
  endfunction

  function automatic int segment_row(int k);
    return 4 - k / BANKS;
  endfunction

  function automatic int row_segment(int row, int bank);
    return BANKS * (4 - row) + bank;
  endfunction

  // Return 0 for an echo segment, i for NEXT of pair +i
  function automatic int segment_source(int k);
    if (k == 0) return 0;
    if (k <= 3) return k;
    if (k < SEGMENTS - 3) return 0;
    return k - (SEGMENTS - 3) + 1;
  endfunction

  function automatic int segment_first_tap(int k);
    if (k <= 3) return 0;
    if (k < SEGMENTS - 3) return TAPS * (k - 3);
    return TAPS;
  endfunction

  function automatic int pam_level(logic [3:0] code);
    int magnitude;
    magnitude = 2 * int'(code[2:0]) + 1;
    return code[3] ? -magnitude : magnitude;
  endfunction

  function automatic int to_signed16(logic [31:0] value);
    return int'($signed(value[15:0]));
  endfunction

  // Step every cycle at the falling edge: observe the outputs of the cycle, then drive its inputs
  initial begin
    forever begin
      @(negedge clk);
      cycle += 1;
      observe();
      drive();
      ->stepped;
    end
  end

  function automatic void observe();
    if (csr_ack === 1'b1) begin
      answered = 1;
      answer_error = csr_err;
      answer_data = csr_rdata;
    end
    if (ec_valid === 1'b1) begin
      sample_cycle.push_back(cycle);
      sample_value.push_back(int'($signed(ec_sample)));
    end
  endfunction

  function automatic void drive();
    rst_n = reset_drive;
    tx_valid = 0;
    if (cycle == next_symbol) begin
      logic [15:0] symbol;
      symbol = 16'($urandom);
      tx_symbol = symbol;
      tx_valid = 1;
      sent.push_back(symbol);
      sent_cycle.push_back(cycle);
      next_symbol = steady ? cycle + FRAME : NEVER;
    end
    err_valid = (cycle == error_at);
    err_sample = 10'(error_value);
    csr_req = (cycle == request_at);
    csr_we = request_we;
    csr_addr = 10'(request_address);
    csr_wdata = request_data;
  endfunction

  task automatic wait_until(longint target);
    while (cycle < target) @(stepped);
  endtask

  task automatic wait_cycles(int count);
    wait_until(cycle + count);
  endtask

  // Register access whose request is at the pins in cycle at, or in the next cycle if that has passed
  task automatic access(bit we, int address, logic [31:0] data, longint at, output bit error, output logic [31:0] value);
    int waited;
    request_at = at > cycle + 1 ? at : cycle + 1;
    request_we = we;
    request_address = address;
    request_data = data;
    answered = 0;
    wait_until(request_at);
    waited = 0;
    while (!answered && waited < 64) begin
      @(stepped);
      waited += 1;
    end
    if (!answered) fail($sformatf("no answer to the access of address %h", address));
    error = answered ? answer_error : 1'b1;
    value = answer_data;
    request_at = NEVER;
  endtask

  task automatic write_register(int address, logic [31:0] data);
    bit error;
    logic [31:0] unused;
    access(1, address, data, cycle + 1, error, unused);
    if (error) fail($sformatf("write of %h to address %h answered with an error", data, address));
  endtask

  task automatic read_register(int address, output logic [31:0] value);
    bit error;
    access(0, address, 0, cycle + 1, error, value);
    if (error) fail($sformatf("read of address %h answered with an error", address));
  endtask

  function automatic int coefficient_address(int k, int j);
    return 'h100 + TAPS * k + j;
  endfunction

  task automatic write_segment(int k, int values[SEGMENTS][TAPS]);
    for (int j = 0; j < TAPS; j++) write_register(coefficient_address(k, j), 32'(values[k][j]));
  endtask

  task automatic read_segment(int k, inout int values[SEGMENTS][TAPS], input int count = TAPS);
    logic [31:0] value;
    for (int j = 0; j < count; j++) begin
      read_register(coefficient_address(k, j), value);
      values[k][j] = to_signed16(value);
    end
  endtask

  // Traffic control

  // Start one symbol a frame from the first cycle at or after from that lies in a phase
  task automatic start_traffic(longint from, int phase);
    steady = 1;
    next_symbol = from + ((phase - from) % FRAME + FRAME) % FRAME;
  endtask

  task automatic stop_traffic();
    steady = 0;
    next_symbol = NEVER;
    wait_cycles(4 * FRAME);
  endtask

  function automatic int phase_of(longint c);
    return int'(c % FRAME);
  endfunction

  // Follow the symbol of cycle symbol with the next one gap cycles later, then one a frame
  task automatic move_symbol(longint symbol, int gap);
    if (cycle > symbol) fail($sformatf("bench: symbol of cycle %0d moved too late", symbol));
    wait_until(symbol);
    next_symbol = symbol + gap;
    wait_until(symbol + gap);
  endtask

  // Reset, then zero every coefficient with a clear
  task automatic reset_and_clear();
    logic [31:0] value;
    reset_drive = 0;
    wait_cycles(10);
    reset_drive = 1;
    wait_cycles(4);
    write_register('h005, 1);
    value = 1;
    for (int reads = 0; reads < 40 && value !== 0; reads++) begin
      wait_cycles(FRAME);
      read_register('h005, value);
    end
    if (value !== 0) fail("COEF_CLEAR never read 0");
  endtask

  // Fault 3: the first frame after rst_n gives no wrong sample

  // Samples of the one coefficient in steady traffic, and the first symbols after each reset
  task automatic reset_first();
    int segment;
    int source;
    int tap;
    logic [31:0] value;
    segment = row_segment(0, 1);
    source = segment_source(segment);
    tap = segment_first_tap(segment) + 5;
    note($sformatf("reset_first: COEF[%0d][5] = 1000, NEXT of pair +%0d tap %0d, every other coefficient 0", segment, source, tap));
    write_register(coefficient_address(segment, 5), 1000);
    read_register(coefficient_address(segment, 5), value);
    if (value[15:0] !== 16'd1000) fail($sformatf("COEF[%0d][5] reads %h after a write of 1000", segment, value));
    start_traffic(cycle + 2, 1);
    for (int offset = 1; offset <= 12; offset++) begin
      longint last;
      longint released;
      longint first;
      int checked;
      wait_cycles(40 * FRAME);
      check_steady(source, tap);

      // rst_n low for five cycles three cycles after a symbol, then the first symbol at R + offset
      last = sent_cycle[$];
      wait_until(last + 3);
      steady = 0;
      next_symbol = NEVER;
      reset_index = sent.size();
      reset_drive = 0;
      wait_cycles(5);
      reset_drive = 1;
      released = cycle + 1;
      first = released + offset;
      sample_cycle.delete();
      sample_value.delete();
      start_traffic(first, phase_of(first));
      wait_until(first + 22 * FRAME);

      // Every sample is 0 while tap 21 is invalid, and the first symbol's frame gives none
      checked = 0;
      foreach (sample_cycle[i]) begin
        if (sample_cycle[i] == first + SAMPLE_DELAY)
          fail($sformatf("reset_first, R + %0d: ec_sample %0d for the first symbol after rst_n, whose frame is not used",
                         offset, sample_value[i]));
        if (sample_value[i] != 0)
          fail($sformatf("reset_first, R + %0d: ec_sample %0d in cycle %0d, where every tap that meets a nonzero coefficient is invalid after rst_n and the sample is 0",
                         offset, sample_value[i], sample_cycle[i]));
        checked += 1;
      end
      note($sformatf("reset_first: first symbol at R + %0d, %0d samples after it", offset, checked));
      if (checked < 19) fail($sformatf("reset_first, R + %0d: only %0d samples in 22 frames", offset, checked));
    end
    stop_traffic();
    write_register(coefficient_address(segment, 5), 0);
  endtask

  // Hold the samples of the last frames to the one coefficient, which meets tap t of pair +source
  task automatic check_steady(int source, int tap);
    int checked;
    checked = 0;
    foreach (sample_cycle[i]) begin
      int index;
      int expected;
      longint estimate;
      index = -1;
      foreach (sent_cycle[s]) if (sent_cycle[s] + SAMPLE_DELAY == sample_cycle[i]) index = s;
      if (index - tap - 1 < reset_index || sent_cycle[index] - sent_cycle[index - tap - 1] != FRAME * (tap + 1)) continue;
      estimate = 1000 * pam_level(sent[index - tap][4*source +: 4]);
      expected = -int'((estimate + 128) >>> 8);
      if (sample_value[i] != expected)
        fail($sformatf("reset_first: ec_sample %0d in steady traffic, expected %0d", sample_value[i], expected));
      checked += 1;
    end
    if (checked == 0) fail("reset_first: no sample checked in steady traffic");
  endtask

  // Fault 1, case A: the LMS row of a frame followed by a change of phase

  // Count the used frames among the symbols from one index up to another, which the row counter steps after
  function automatic int used_frames(int from, int to);
    int count;
    count = 0;
    for (int i = from; i < to; i++) if ((sent_cycle[i] - sent_cycle[i - 1]) % FRAME == 0) count += 1;
    return count;
  endfunction

  // Row u of every bank must hold its own update, every other row its old value. The other rows are read at their
  // first two taps, which a write of a whole row from a wrong buffer changes too.
  task automatic lms_across_change(int gap, int wanted_row, int adapt_from, inout int rows[SEGMENTS][TAPS],
                                   inout int rounds_wrong);
    longint symbol;
    int seen[SEGMENTS][TAPS];
    int wanted[SEGMENTS][TAPS];
    int row;
    int index;
    int wrong;

    // Fill the sign history, then take the symbol whose frame processes the row wanted, far enough ahead for its error
    wait_cycles((ECHO_TAPS + 12) * FRAME);
    row = used_frames(adapt_from, sent.size()) % ROWS;
    symbol = next_symbol + FRAME * ((wanted_row - row + ROWS) % ROWS);
    if (symbol - FRAME <= cycle + 1) symbol += FRAME * ROWS;
    error_at = symbol - FRAME;
    error_value = 100;
    wait_until(symbol);
    index = sent_cycle.size() - 1;
    row = used_frames(adapt_from, index) % ROWS;
    if (row != wanted_row) fail($sformatf("bench: the frame of cycle %0d processes row %0d, not %0d", symbol, row, wanted_row));
    move_symbol(symbol, gap);
    error_at = NEVER;
    wait_cycles(4 * FRAME);

    // The update of the frame of the symbol, with the error of symbol n = m - 4
    wanted = rows;
    for (int bank = 0; bank < BANKS; bank++) begin
      int k;
      k = row_segment(row, bank);
      for (int j = 0; j < TAPS; j++) begin
        int level;
        level = pam_level(sent[index - 4 - segment_first_tap(k) - j][4*segment_source(k) +: 4]);
        wanted[k][j] = rows[k][j] + (level > 0 ? 1 : -1);
      end
    end
    seen = wanted;
    for (int k = 0; k < SEGMENTS; k++) read_segment(k, seen, segment_row(k) == row ? TAPS : 2);
    wrong = 0;
    for (int k = 0; k < SEGMENTS; k++)
      for (int j = 0; j < TAPS; j++)
        if (seen[k][j] != wanted[k][j]) begin
          wrong += 1;
          if (wrong <= 3)
            fail($sformatf("case A, gap %0d: row %0d bank %0d tap %0d reads %0d, expected %0d (row %0d was processed)", gap,
                           segment_row(k), segment_bank(k), j, seen[k][j], wanted[k][j], row));
        end
    note($sformatf("case A: symbol in cycle %0d, the next %0d cycles later, row %0d processed, %0d coefficients wrong",
                   symbol, gap, row, wrong));
    if (wrong > 0) rounds_wrong += 1;
    for (int k = 0; k < SEGMENTS; k++) if (seen[k] != wanted[k]) write_segment(k, wanted);
    rows = wanted;
  endtask

  task automatic case_a();
    int rows[SEGMENTS][TAPS];
    int adapt_from;
    int rounds_wrong;
    rounds_wrong = 0;
    for (int k = 0; k < SEGMENTS; k++)
      for (int j = 0; j < TAPS; j++) rows[k][j] = 1000 * segment_row(k) + 100;
    for (int k = 0; k < SEGMENTS; k++) write_segment(k, rows);
    note("case A: every row r holds 1000r + 100, adaptation on, one error, then an early or late symbol");

    // Set the phase on a quiet port, then count from 0 the rows that the used frames process
    start_traffic(cycle + 2, 1);
    wait_cycles(2 * FRAME);
    stop_traffic();
    write_register('h000, 32'h1);
    wait_cycles(3 * FRAME);
    adapt_from = sent.size();
    start_traffic(cycle + 2, 1);
    for (int gap = 2; gap < FRAME; gap++)
      for (int row = 0; row < ROWS; row++) lms_across_change(gap, row, adapt_from, rows, rounds_wrong);
    lms_across_change(1, 0, adapt_from, rows, rounds_wrong);
    lms_across_change(1, 3, adapt_from, rows, rounds_wrong);
    for (int gap = FRAME + 1; gap < 2 * FRAME; gap++) lms_across_change(gap, gap % ROWS, adapt_from, rows, rounds_wrong);
    note($sformatf("case A: %0d of 27 rounds left a row wrong", rounds_wrong));
    stop_traffic();
    write_register('h000, 32'h0);
  endtask

  // Fault 1, case B: a coefficient write with adaptation off across a change of phase

  // Request a write of tap 5 offset cycles after a symbol whose next symbol comes gap cycles later
  task automatic write_across_change(int gap, int offset, int k, int value, inout int store[SEGMENTS][TAPS],
                                     inout int lost);
    longint symbol;
    bit error;
    logic [31:0] unused;
    int seen[SEGMENTS][TAPS];
    int wrong;
    wait_cycles(3 * FRAME);
    symbol = next_symbol;
    if (symbol + offset <= cycle + 2) symbol += FRAME * ((cycle + 2 - symbol - offset) / FRAME + 1);
    fork
      move_symbol(symbol, gap);
      access(1, coefficient_address(k, 5), 32'(value), symbol + offset, error, unused);
    join
    if (error) fail($sformatf("case B, gap %0d, offset %0d: write of COEF[%0d][5] answered with an error", gap, offset, k));
    store[k][5] = value;
    seen = store;
    read_segment(k, seen);
    wrong = 0;
    for (int j = 0; j < TAPS; j++)
      if (seen[k][j] != store[k][j]) begin
        wrong += 1;
        if (wrong <= 2)
          fail($sformatf("case B, gap %0d, offset %0d: COEF[%0d][%0d] (row %0d) reads %0d after a write of %0d to tap 5, expected %0d",
                         gap, offset, k, j, segment_row(k), seen[k][j], value, store[k][j]));
      end
    if (wrong > 0) begin
      lost += 1;
      write_segment(k, store);
    end
  endtask

  task automatic case_b();
    int store[SEGMENTS][TAPS];
    int seen[SEGMENTS][TAPS];
    int count;
    int wrong;
    int lost;
    for (int k = 0; k < SEGMENTS; k++)
      for (int j = 0; j < TAPS; j++) store[k][j] = 1000 * segment_row(k) + 10 * segment_bank(k) + j;
    for (int k = 0; k < SEGMENTS; k++) write_segment(k, store);
    note("case B: row r, bank b, tap j holds 1000r + 10b + j, adaptation off");
    start_traffic(cycle + 2, 1);
    wait_cycles(4 * FRAME);

    // The two cases as first seen, then a sweep of gaps and request offsets
    lost = 0;
    write_across_change(3, 2, row_segment(2, BANKS - 1), 22222, store, lost);
    write_across_change(10, 5, row_segment(3, 0), 23333, store, lost);
    count = 2;
    for (int gap = 1; gap < 2 * FRAME; gap++) begin
      if (gap == FRAME) continue;
      for (int offset = -4; offset <= 7; offset++) begin
        write_across_change(gap, offset, row_segment((offset + 20) % ROWS, (offset + gap + 20) % BANKS), 20000 + count, store,
                            lost);
        count += 1;
      end
    end
    stop_traffic();

    // Nothing may have landed outside the taps written
    for (int k = 0; k < SEGMENTS; k++) read_segment(k, seen);
    wrong = 0;
    for (int k = 0; k < SEGMENTS; k++)
      for (int j = 0; j < TAPS; j++)
        if (seen[k][j] != store[k][j]) begin
          wrong += 1;
          if (wrong <= 3) fail($sformatf("case B: COEF[%0d][%0d] reads %0d at the end, expected %0d", k, j, seen[k][j], store[k][j]));
        end
    note($sformatf("case B: %0d writes across a change of phase, %0d read back wrong, %0d coefficients wrong at the end",
                   count, lost, wrong));
  endtask

  initial begin
    string only;
    void'($urandom(7));
    if (!$value$plusargs("only=%s", only)) only = "";
    note($sformatf("phase_tb: ec_pair with BANKS = %0d", BANKS));
    reset_and_clear();
    if (only == "" || only == "reset_first") reset_first();
    if (only == "" || only == "case_a") case_a();
    if (only == "" || only == "case_b") case_b();
    if (failures == 0) $display("PHASE PASS BANKS %0d", BANKS);
    else $display("PHASE FAIL BANKS %0d, %0d checks failed", BANKS, failures);
    $finish;
  end

  // Watchdog
  initial begin
    #(2000000 * 0.833333);
    $display("PHASE FAIL BANKS %0d, watchdog after %0d cycles", BANKS, cycle);
    $finish;
  end

endmodule
