`timescale 1ns/1ps

// Partition bench of the frame phase mends

module mends_tb;

  import mends_banks_pkg::BANKS;

  localparam int ROWS = 5;
  localparam int SEGMENTS = ROWS * BANKS;
  localparam int TAPS = 16;
  localparam int FRAME = 6;
  localparam int ECHO_TAPS = TAPS * (SEGMENTS - 6);
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // Send the error of each symbol 18 cycles after it at the pins, the middle of its window at ERR_DELAY 0
  localparam int ERROR_LAG = 18;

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
  int case_number;
  event stepped;

  // Traffic and errors
  bit reset_drive;
  longint next_symbol = NEVER;
  bit steady;
  int symbols_left;
  logic [15:0] sent[$];
  longint sent_cycle[$];
  int sent_error[$];
  int sent_row[$];
  int reset_index;
  int live_from;
  bit errors_on;
  int zero_errors_until;
  longint error_cycle[$];
  int error_value[$];

  // Register requests
  longint request_at = NEVER;
  bit request_we;
  int request_address;
  logic [31:0] request_data;
  bit answered;
  bit answer_error;
  logic [31:0] answer_data;

  // Expected store, energies and row counter
  int model_coef[SEGMENTS][TAPS];
  int model_energy[SEGMENTS];
  bit model_gated[SEGMENTS];
  bit model_adapt;
  int model_shift;
  int model_row;

  function automatic void fail(string message);
    failures += 1;
    if (failures <= 40) $display("MENDS FAIL case %0d, BANKS %0d, cycle %0d: %s", case_number, BANKS, cycle, message);
  endfunction

  function automatic void bench_fail(string message);
    failures += 1;
    $display("MENDS FAIL bench, BANKS %0d, cycle %0d: %s", BANKS, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Segment placement and taps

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
    if (k <= 3) return k;
    if (k < SEGMENTS - 3) return 0;
    return k - (SEGMENTS - 4);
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

  function automatic int saturate16(int value);
    return value > 32767 ? 32767 : (value < -32768 ? -32768 : value);
  endfunction

  function automatic int to_signed16(logic [31:0] value);
    return int'($signed(value[15:0]));
  endfunction

  // Energy of a segment's expected row
  function automatic int segment_energy(int k);
    int total;
    total = 0;
    for (int j = 0; j < TAPS; j++) begin
      int magnitude;
      magnitude = model_coef[k][j] < 0 ? -model_coef[k][j] : model_coef[k][j];
      if (magnitude > 32767) magnitude = 32767;
      magnitude = magnitude >> 7;
      total += magnitude * magnitude;
    end
    return total;
  endfunction

  // LMS step of frame m for segment k, tap j, 0 for a zero error or an invalid tap
  function automatic int lms_step(int m, int k, int j);
    int n;
    int t;
    int level;
    n = m - 4;
    if (n < reset_index) return 0;
    t = segment_first_tap(k) + j;
    if (sent_error[n] == 0 || n - t < live_from) return 0;
    level = pam_level(sent[n - t][4 * segment_source(k) +: 4]);
    return ((sent_error[n] > 0) == (level > 0)) ? (1 << model_shift) : -(1 << model_shift);
  endfunction

  // Process the counter's row in every bank for frame m
  function automatic void process_frame(int m);
    sent_row[m] = model_row;
    for (int bank = 0; bank < BANKS; bank++) begin
      int k;
      k = row_segment(model_row, bank);
      if (!model_gated[k]) begin
        model_energy[k] = segment_energy(k);
        for (int j = 0; j < TAPS; j++) model_coef[k][j] = saturate16(model_coef[k][j] + lms_step(m, k, j));
      end
    end
    model_row = (model_row + 1) % ROWS;
  endfunction

  // Step every cycle at the falling edge: observe the outputs of the cycle, then drive its inputs
  initial begin
    forever begin
      @(negedge clk);
      cycle += 1;
      if (csr_ack === 1'b1) begin
        answered = 1;
        answer_error = csr_err;
        answer_data = csr_rdata;
      end
      drive();
      ->stepped;
    end
  end

  // Send a symbol, its error and the model's frame
  // A symbol in the phase of the one before is a used frame, also after a quiet gap. A gap longer than a frame
  // invalidates the history, so the symbols before it give no LMS step.
  function automatic void send_symbol();
    logic [15:0] symbol;
    int index;
    int error;
    bit used;
    symbol = 16'($urandom);
    index = sent.size();
    used = index > reset_index && (cycle - sent_cycle[index - 1]) % FRAME == 0;
    if (index > reset_index && cycle - sent_cycle[index - 1] > FRAME) live_from = index;
    tx_symbol = symbol;
    tx_valid = 1;
    sent.push_back(symbol);
    sent_cycle.push_back(cycle);
    sent_row.push_back(-1);
    error = 0;
    if (errors_on && index >= zero_errors_until) error = (1 + $urandom_range(0, 199)) * ($urandom_range(0, 1) ? 1 : -1);
    sent_error.push_back(error);
    if (errors_on) begin
      error_cycle.push_back(cycle + ERROR_LAG);
      error_value.push_back(error);
    end
    if (used && model_adapt) process_frame(index);
    if (symbols_left > 0) symbols_left -= 1;
    next_symbol = (steady && symbols_left != 0) ? cycle + FRAME : NEVER;
  endfunction

  function automatic void drive();
    rst_n = reset_drive;
    tx_valid = 0;
    if (cycle == next_symbol) send_symbol();
    err_valid = 0;
    if (error_cycle.size() > 0 && error_cycle[0] == cycle) begin
      err_valid = 1;
      err_sample = 10'(error_value[0]);
      void'(error_cycle.pop_front());
      void'(error_value.pop_front());
    end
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

  task automatic write_coefficient(int k, int j, int value);
    write_register(coefficient_address(k, j), 32'(value));
    model_coef[k][j] = value;
  endtask

  task automatic read_coefficient(int k, int j, output int value);
    logic [31:0] word;
    read_register(coefficient_address(k, j), word);
    value = to_signed16(word);
  endtask

  task automatic read_energy(int k, output int value);
    logic [31:0] word;
    read_register('h060 + k, word);
    value = int'(word);
  endtask

  // Traffic control

  // Send count symbols a frame apart (all while count is negative), in the phase of the last symbol
  task automatic start_traffic(int count = -1);
    longint from;
    from = cycle + 2;
    steady = 1;
    symbols_left = count;
    if (sent.size() > reset_index) next_symbol = from + ((sent_cycle[$] - from) % FRAME + FRAME) % FRAME;
    else next_symbol = from;
  endtask

  task automatic stop_traffic();
    steady = 0;
    next_symbol = NEVER;
    wait_cycles(4 * FRAME);
  endtask

  task automatic finish_burst();
    while (next_symbol != NEVER) @(stepped);
    wait_cycles(4 * FRAME);
  endtask

  // Follow the symbol of cycle symbol with the next one gap cycles later
  task automatic move_symbol(longint symbol, int gap);
    if (cycle >= symbol) bench_fail($sformatf("symbol of cycle %0d moved too late", symbol));
    wait_until(symbol);
    next_symbol = symbol + gap;
    wait_until(symbol + gap);
  endtask

  // Next steady symbol whose frame processes a row, at least frames ahead
  function automatic longint symbol_for_row(int row, int frames);
    longint symbol;
    symbol = next_symbol + FRAME * ((row - model_row + ROWS) % ROWS);
    while (symbol < next_symbol + FRAME * frames) symbol += FRAME * ROWS;
    return symbol;
  endfunction

  // Write PAIR_CTRL on a quiet port, so that no used frame sees ADAPT_EN change
  task automatic set_control(bit adapt, int shift);
    if (next_symbol != NEVER) bench_fail("PAIR_CTRL written with traffic running");
    write_register('h000, {13'd0, 3'(shift), 12'd0, 3'd0, adapt});
    model_adapt = adapt;
    model_shift = shift;
    wait_cycles(2 * FRAME);
  endtask

  // Reset the partition, which clears the row counter, the energies and the modes
  task automatic reset_partition();
    steady = 0;
    next_symbol = NEVER;
    errors_on = 0;
    error_cycle.delete();
    error_value.delete();
    reset_drive = 0;
    wait_cycles(10);
    reset_drive = 1;
    reset_index = sent.size();
    live_from = reset_index;
    model_row = 0;
    model_adapt = 0;
    model_shift = 0;
    for (int k = 0; k < SEGMENTS; k++) begin
      model_energy[k] = 0;
      model_gated[k] = 0;
    end
    wait_cycles(4);
  endtask

  // Zero every coefficient with a clear
  task automatic clear_store();
    logic [31:0] value;
    write_register('h005, 1);
    value = 1;
    for (int reads = 0; reads < 40 && value !== 0; reads++) begin
      wait_cycles(FRAME);
      read_register('h005, value);
    end
    if (value !== 0) fail("COEF_CLEAR never read 0");
    for (int k = 0; k < SEGMENTS; k++)
      for (int j = 0; j < TAPS; j++) model_coef[k][j] = 0;
  endtask

  // Row r, bank b, tap j holds 1000r + 10b + j
  task automatic write_row_pattern();
    for (int k = 0; k < SEGMENTS; k++)
      for (int j = 0; j < TAPS; j++) write_coefficient(k, j, 1000 * segment_row(k) + 10 * segment_bank(k) + j);
  endtask

  // Adapt with an error for every frame, zero until the history is full
  task automatic start_adapting();
    errors_on = 1;
    zero_errors_until = reset_index + ECHO_TAPS + 8;
    set_control(1, 3);
    start_traffic();
    while (sent.size() < zero_errors_until + 4 + 2 * ROWS) @(stepped);
  endtask

  // Compare every coefficient and energy with the model, except those that the caller checks
  task automatic check_store(string label, int skip_row, int skip_segment, inout int wrong);
    for (int k = 0; k < SEGMENTS; k++) begin
      if (segment_row(k) == skip_row || k == skip_segment) continue;
      for (int j = 0; j < TAPS; j++) begin
        int value;
        read_coefficient(k, j, value);
        if (value != model_coef[k][j]) begin
          wrong += 1;
          fail($sformatf("%s: COEF[%0d][%0d] (row %0d, bank %0d) reads %0d, expected %0d", label, k, j, segment_row(k),
                         segment_bank(k), value, model_coef[k][j]));
        end
      end
    end
  endtask

  task automatic check_energies(string label, int skip_row, int skip_segment, inout int wrong);
    for (int k = 0; k < SEGMENTS; k++) begin
      int value;
      if (segment_row(k) == skip_row || k == skip_segment) continue;
      read_energy(k, value);
      if (value != model_energy[k]) begin
        wrong += 1;
        fail($sformatf("%s: ENERGY[%0d] (row %0d, bank %0d) reads %h, expected %h", label, k, segment_row(k),
                       segment_bank(k), value, model_energy[k]));
      end
    end
  endtask

  // Case 1: ENERGY of a processed row whose next symbol moves the phase

  task automatic energy_round(int row, int gap, inout int rounds_wrong);
    int previous;
    int steps;
    int index;
    longint symbol;
    int wrong;

    // Step the row counter to the row before the one under test
    steps = (row - 1 - model_row + 2 * ROWS) % ROWS;
    if (steps > 0) begin
      set_control(1, 0);
      start_traffic(steps);
      finish_burst();
      set_control(0, 0);
    end

    // Write new values into every coefficient in steady traffic, away from the energies last measured
    // One tap of bank 0 gets -32768, whose magnitude the energy clamps to 32767.
    previous = (row + ROWS - 1) % ROWS;
    start_traffic();
    for (int k = 0; k < SEGMENTS; k++) begin
      int values[TAPS];
      bit measured;
      measured = segment_row(k) == row || segment_row(k) == previous;
      for (int attempt = 0; attempt < 8; attempt++) begin
        for (int j = 0; j < TAPS; j++) begin
          values[j] = int'($signed(16'($urandom)));
          model_coef[k][j] = values[j];
        end
        if (segment_bank(k) == 0 && segment_row(k) == row) begin
          values[attempt % TAPS] = -32768;
          model_coef[k][attempt % TAPS] = -32768;
        end
        if (!measured || segment_energy(k) != model_energy[k]) break;
      end
      for (int j = 0; j < TAPS; j++) write_coefficient(k, j, values[j]);
    end
    stop_traffic();

    // One frame processes row - 1, the frame of cycle P row, and the next symbol comes gap cycles later
    set_control(1, 0);
    start_traffic(2);
    symbol = next_symbol + FRAME;
    move_symbol(symbol, gap);
    index = sent.size() - 2;
    if (sent_cycle[index] != symbol || sent_row[index] != row || sent_row[index - 1] != previous)
      bench_fail($sformatf("case 1: the frame of cycle %0d processes row %0d, not %0d", symbol, sent_row[index], row));
    wait_cycles(4 * FRAME);
    set_control(0, 0);

    // Read ENERGY of the processed row, then of every other segment
    wrong = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      int k;
      int value;
      k = row_segment(row, bank);
      read_energy(k, value);
      if (value != model_energy[k]) begin
        wrong += 1;
        fail($sformatf("row %0d, gap %0d: ENERGY[%0d] (bank %0d) reads %h, expected %h as the frame of cycle %0d read it",
                       row, gap, k, bank, value, model_energy[k], symbol));
      end
    end
    check_energies($sformatf("row %0d, gap %0d", row, gap), row, -1, wrong);
    note($sformatf("case 1: row %0d processed by the frame of cycle %0d, next symbol %0d cycles later, %0d energies wrong",
                   row, symbol, gap, wrong));
    if (wrong > 0) rounds_wrong += 1;
  endtask

  task automatic energy_case();
    int rounds_wrong;
    case_number = 1;
    note("case 1: ENERGY of the row that a frame processed before a change of phase, no errors, LMS_SHIFT 0");
    reset_partition();
    clear_store();

    // Set the phase, since the first symbol after reset gives no used frame
    start_traffic(1);
    finish_burst();
    rounds_wrong = 0;
    for (int row = 0; row < ROWS; row++) energy_round(row, 1, rounds_wrong);
    for (int gap = 2; gap < FRAME; gap++) energy_round(4, gap, rounds_wrong);
    note($sformatf("case 1: %0d of 9 rounds read a wrong energy", rounds_wrong));
  endtask

  // Case 2: a row write after ADAPT_EN is cleared next to an early symbol

  task automatic row_write_round(int offset);
    int steps[SEGMENTS][TAPS];
    longint symbol;
    int index;
    int wrong;
    int stepped_taps;
    bit error;
    logic [31:0] unused;
    string label;
    label = $sformatf("PAIR_CTRL write in P + %0d", offset);

    reset_partition();
    write_row_pattern();
    start_adapting();

    // Clear ADAPT_EN in cycle P or P + 1 of a frame that processes row 4, with the next symbol in P + 1
    symbol = symbol_for_row(4, 2);
    wait_until(symbol - 2);
    model_adapt = 0;
    fork
      move_symbol(symbol, 1);
      access(1, 'h000, 32'h30000, symbol + offset, error, unused);
    join
    if (error) fail($sformatf("%s: write of PAIR_CTRL answered with an error", label));
    index = sent.size() - 2;
    if (sent_cycle[index] != symbol || model_row != 4)
      bench_fail($sformatf("case 2: the frame of cycle %0d does not process row 4", symbol));
    for (int k = 0; k < SEGMENTS; k++)
      for (int j = 0; j < TAPS; j++) steps[k][j] = lms_step(index, k, j);
    wait_cycles(10 * FRAME);
    stop_traffic();

    // Row 4 holds its start value, or that with the one step of the frame of P
    wrong = 0;
    stepped_taps = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      int k;
      k = row_segment(4, bank);
      for (int j = 0; j < TAPS; j++) begin
        int value;
        int moved;
        read_coefficient(k, j, value);
        moved = saturate16(model_coef[k][j] + steps[k][j]);
        if (value == moved && value != model_coef[k][j]) stepped_taps += 1;
        if (value != model_coef[k][j] && value != moved) begin
          wrong += 1;
          fail($sformatf("%s: COEF[%0d][%0d] (row 4, bank %0d) reads %0d, expected %0d or %0d", label, k, j, bank, value,
                         model_coef[k][j], moved));
        end
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      int k;
      int value;
      int measured;
      k = row_segment(4, bank);
      measured = segment_energy(k);
      read_energy(k, value);
      if (value != model_energy[k] && value != measured) begin
        wrong += 1;
        fail($sformatf("%s: ENERGY[%0d] (row 4, bank %0d) reads %h, expected %h or %h", label, k, bank, value,
                       model_energy[k], measured));
      end
    end

    // Every other row holds what the frames before P gave it
    check_store(label, 4, -1, wrong);
    check_energies(label, 4, -1, wrong);
    note($sformatf("case 2: %s, symbol in cycle %0d and the next in %0d, %0d of %0d row 4 taps took the step, %0d values wrong",
                   label, symbol, symbol + 1, stepped_taps, BANKS * TAPS, wrong));
  endtask

  task automatic row_write_case();
    case_number = 2;
    note("case 2: row r, bank b, tap j holds 1000r + 10b + j, ERR_DELAY 0, LMS_SHIFT 3, an error for every frame");
    row_write_round(0);
    row_write_round(1);
  endtask

  // Case 3: a segment gated between a cut frame's LMS read and the next used frame

  task automatic gated_case();
    longint symbol;
    int gated;
    int wrong;
    int value;
    bit error;
    logic [31:0] unused;
    logic [31:0] word;
    case_number = 3;
    gated = row_segment(0, 0);
    note($sformatf("case 3: segment %0d (row 0, bank 0) gated in P + 2, next symbol in P + 5, LMS_SHIFT 3", gated));
    reset_partition();
    write_row_pattern();
    start_adapting();

    // Gate the segment in P + 2 of a frame that processes row 4, then cut the next frame with a symbol in P + 5
    symbol = symbol_for_row(4, 2);
    wait_until(symbol - 2);
    model_gated[gated] = 1;
    fork
      move_symbol(symbol, 5);
      access(1, 'h020 + gated, 0, symbol + 2, error, unused);
    join
    if (error) fail($sformatf("write of SEG_MODE[%0d] answered with an error", gated));
    if (sent_cycle[sent.size() - 2] != symbol || sent_row[sent.size() - 2] != 4)
      bench_fail($sformatf("case 3: the frame of cycle %0d does not process row 4", symbol));

    // Let the used frames after the cut process rows 0 to 4 and row 0 again
    wait_cycles(6 * FRAME + 2);
    stop_traffic();
    if (sent_row[sent.size() - 1] != 0 || sent_row[sent.size() - 6] != 0)
      bench_fail("case 3: the frames after the cut do not process rows 0 to 4 and 0");

    // The gated segment keeps its value, and the other segments adapt as the used frames say
    read_register('h040 + gated, word);
    if (word[1:0] !== 2'd0) fail($sformatf("SEG_CTRL[%0d] reads %0d after a write of 0 to SEG_MODE", gated, word[1:0]));
    wrong = 0;
    for (int j = 0; j < TAPS; j++) begin
      read_coefficient(gated, j, value);
      if (value != model_coef[gated][j]) begin
        wrong += 1;
        fail($sformatf("gated COEF[%0d][%0d] reads %0d, expected %0d, its value when it was gated", gated, j, value,
                       model_coef[gated][j]));
      end
    end
    read_energy(gated, value);
    if (value != model_energy[gated]) begin
      wrong += 1;
      fail($sformatf("gated ENERGY[%0d] reads %h, expected %h, its energy when it was gated", gated, value,
                     model_energy[gated]));
    end
    check_store("after the cut", -1, gated, wrong);
    check_energies("after the cut", -1, gated, wrong);
    note($sformatf("case 3: symbol in cycle %0d and the next in %0d, %0d values wrong", symbol, symbol + 5, wrong));
  endtask

  // Case 4: ADAPT_EN cleared over the LMS read of row 0 or 1 and set again before cycle 3

  // Write PAIR_CTRL in cycle at, whose answer comes two cycles later
  task automatic write_control_at(logic [31:0] data, longint at, string label);
    bit error;
    logic [31:0] unused;
    access(1, 'h000, data, at, error, unused);
    if (error) fail($sformatf("%s: write of %h to PAIR_CTRL in cycle %0d answered with an error", label, data, at));
    if (cycle != at + 2)
      fail($sformatf("%s: write of %h to PAIR_CTRL in cycle %0d answered in cycle %0d", label, data, at, cycle));
  endtask

  task automatic adapt_gap_round(int row, bit quiet_buffer);
    int steps[BANKS][TAPS];
    longint last;
    longint symbol;
    int index;
    int wrong;
    int stepped_taps;
    string label;
    if (quiet_buffer) label = $sformatf("row %0d, buffer of the quiet frame", row);
    else label = $sformatf("row %0d, buffer of row %0d", row, (row + ROWS - 1) % ROWS);

    reset_partition();
    write_row_pattern();
    start_adapting();

    // Stop the port after the frame of the row before, then clear ADAPT_EN
    // The write takes effect in the cycle after that frame, so no used frame sees ADAPT_EN change. The quiet frame
    // after it still makes the LMS read of rows 0 and 1 into its write buffer, with a step but without a job, and the
    // other buffer keeps the row before. Waiting in stop_traffic first would let more quiet frames read the row into
    // both buffers and hide a stale buffer.
    while (model_row != row) @(stepped);
    last = sent_cycle[$];
    if (cycle != last) bench_fail($sformatf("case 4: the counter reached row %0d outside a symbol", row));
    steady = 0;
    next_symbol = NEVER;
    wait_until(last + 1);
    set_control(0, 3);

    // Refill the history with ADAPT_EN clear
    start_traffic();
    wait_until(next_symbol);
    if (live_from != sent.size() - 1) bench_fail("case 4: the gap did not invalidate the history");
    while (sent.size() < live_from + ECHO_TAPS + 4) @(stepped);

    // Place P on the buffer under test
    // The write buffers alternate every frame, so P an even number of frames after the last adapting frame uses its
    // buffer, and an odd number that of the quiet frame.
    symbol = next_symbol + 3 * FRAME;
    if (((symbol - last) / FRAME) % 2 != quiet_buffer) symbol += FRAME;

    // Set ADAPT_EN from P - 8, clear it in P - 2 to P and set it again from P + 1
    if (symbol - 10 <= cycle + 1) bench_fail($sformatf("case 4: symbol of cycle %0d chosen too late", symbol));
    fork
      begin
        write_control_at(32'h30001, symbol - 10, label);
        write_control_at(32'h30000, symbol - 4, label);
        write_control_at(32'h30001, symbol - 1, label);
      end
      begin
        // Count the row of P in the model, and let the frames after it adapt
        wait_until(symbol);
        index = sent.size() - 1;
        if (sent_cycle[index] != symbol || model_row != row)
          bench_fail($sformatf("case 4: no symbol in cycle %0d with the counter at row %0d", symbol, row));
        sent_row[index] = row;
        model_row = (row + 1) % ROWS;
        model_adapt = 1;
      end
    join
    for (int bank = 0; bank < BANKS; bank++)
      for (int j = 0; j < TAPS; j++) steps[bank][j] = lms_step(index, row_segment(row, bank), j);

    // Adapt the other four rows, then stop before the row comes round again
    wait_until(symbol + 4 * FRAME);
    stop_traffic();
    if (sent.size() != index + 5 || model_row != row)
      bench_fail($sformatf("case 4: the frames after cycle %0d do not process the other four rows", symbol));

    // Check the row against its start value and the step of P
    wrong = 0;
    stepped_taps = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      int k;
      k = row_segment(row, bank);
      for (int j = 0; j < TAPS; j++) begin
        int value;
        int moved;
        read_coefficient(k, j, value);
        moved = saturate16(model_coef[k][j] + steps[bank][j]);
        if (value == moved && value != model_coef[k][j]) stepped_taps += 1;
        if (value != model_coef[k][j] && value != moved) begin
          wrong += 1;
          fail($sformatf("%s: COEF[%0d][%0d] (bank %0d) reads %0d, expected %0d or %0d", label, k, j, bank, value,
                         model_coef[k][j], moved));
        end
      end
    end

    // Check its energies, the earlier ones or those of the row as P read it
    for (int bank = 0; bank < BANKS; bank++) begin
      int k;
      int value;
      int measured;
      k = row_segment(row, bank);
      measured = segment_energy(k);
      read_energy(k, value);
      if (value != model_energy[k] && value != measured) begin
        wrong += 1;
        fail($sformatf("%s: ENERGY[%0d] (bank %0d) reads %h, expected %h or %h", label, k, bank, value,
                       model_energy[k], measured));
      end
    end

    // Compare the other rows with the frames before and after P
    check_store(label, row, -1, wrong);
    check_energies(label, row, -1, wrong);
    note($sformatf("case 4: %s, symbol in cycle %0d, %0d of %0d taps took the step, %0d values wrong", label, symbol,
                   stepped_taps, BANKS * TAPS, wrong));
  endtask

  task automatic adapt_gap_case();
    case_number = 4;
    note("case 4: PAIR_CTRL written in P - 10, P - 4 and P - 1, ADAPT_EN clear in P - 2 to P only, LMS_SHIFT 3");
    for (int row = 0; row < 2; row++) begin
      adapt_gap_round(row, 0);
      adapt_gap_round(row, 1);
    end
  endtask

  initial begin
    int chosen;
    void'($urandom(7));
    if (!$value$plusargs("case=%d", chosen)) chosen = 0;
    note($sformatf("mends_tb: ec_pair with BANKS = %0d", BANKS));
    if (chosen < 0 || chosen > 4) bench_fail($sformatf("no case %0d", chosen));
    if (chosen == 0 || chosen == 1) energy_case();
    if (chosen == 0 || chosen == 2) row_write_case();
    if (chosen == 0 || chosen == 3) gated_case();
    if (chosen == 0 || chosen == 4) adapt_gap_case();
    if (failures == 0) $display("MENDS PASS BANKS %0d", BANKS);
    else $display("MENDS FAIL BANKS %0d, %0d checks failed", BANKS, failures);
    $finish;
  end

  // Watchdog
  initial begin
    #(1000000 * 0.833333);
    $display("MENDS FAIL BANKS %0d, watchdog after %0d cycles", BANKS, cycle);
    $finish;
  end

endmodule
