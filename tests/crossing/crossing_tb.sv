`timescale 1ns/1ps

// Guard crossing to every segment on

module crossing_tb;

  import ec_model_pkg::SEGMENTS;

  localparam int PAIR = 3;
  localparam int SPECIFIED = 7;
  localparam int REQUIRED = 12;

  logic         clk = 0;
  logic         rst_n = 0;
  logic [79:0]  err_sample = 0;
  logic [1:0]   err_valid = 0;
  logic [31:0]  cfg_in_data = 0;
  logic         cfg_in_last = 0;
  logic         cfg_in_valid = 0;
  logic         cfg_in_ready;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_last;
  logic         cfg_out_valid;
  logic [111:0] ec_sample;
  logic [1:0]   ec_valid;
  logic         tdo;
  logic [33:0]  scan_out;

  gacrux_ec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tx_symbol     (32'h0),
    .tx_valid      (2'b00),
    .afe_sample    (96'h0),
    .afe_valid     (2'b00),
    .err_sample    (err_sample),
    .err_valid     (err_valid),
    .ec_sample     (ec_sample),
    .ec_valid      (ec_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_last   (cfg_in_last),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_last  (cfg_out_last),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (1'b1),
    .tck           (1'b0),
    .tms           (1'b1),
    .tdi           (1'b0),
    .trst_n        (1'b1),
    .tdo           (tdo),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (34'h0),
    .scan_out      (scan_out)
  );

  // Segment control registers of the pair under test
  wire [SEGMENTS-1:0][1:0] control = dut.u_pair3.regs.control;
  wire                     guard = dut.u_pair3.guard;

  int limit;
  int given;
  int failures;

  always #0.4165 clk = ~clk;

  function automatic bit all_full();
    for (int k = 0; k < SEGMENTS; k++) if (control[k] !== 2'd3) return 0;
    return 1;
  endfunction

  // Send one packet and wait for the last reply word
  task automatic send_packet(logic [31:0] words[$], output logic [31:0] status);
    foreach (words[i]) begin
      @(negedge clk);
      cfg_in_data = words[i];
      cfg_in_last = (i == words.size() - 1);
      cfg_in_valid = 1;
      #0.001;
      while (cfg_in_ready !== 1'b1) begin
        @(negedge clk);
        #0.001;
      end
    end
    @(negedge clk);
    cfg_in_valid = 0;
    cfg_in_last = 0;
    status = 32'hFFFF_FFFF;
    for (int wait_cycles = 0; wait_cycles < 2000; wait_cycles++) begin
      if (cfg_out_valid === 1'b1) status = cfg_out_data;
      if (cfg_out_valid === 1'b1 && cfg_out_last === 1'b1) break;
      @(negedge clk);
    end
  endtask

  task automatic send_error(int value);
    @(negedge clk);
    err_valid = 2'b01;
    err_sample[10*PAIR +: 10] = 10'(value);
    @(negedge clk);
    err_valid = 2'b00;
    err_sample = 0;
  endtask

  initial begin
    logic [31:0] words[$];
    logic [31:0] status;
    int crossing;
    // Take the lower of the requirement and the limit given
    limit = REQUIRED;
    if ($value$plusargs("limit=%d", given) && given < limit) limit = given;
    $display("crossing: limit %0d cycles", limit);

    // Reset, then let the decoder drop its first packet
    repeat (12) @(negedge clk);
    rst_n = 1;
    repeat (12) @(negedge clk);
    words = '{32'h1901_0000};
    send_packet(words, status);

    // Gate every segment of the pair and set the bottom of its window to 100
    words = '{{4'h2, 4'(PAIR), 8'd1, 16'h002}, 32'd100};
    send_packet(words, status);
    if (status[31:28] !== 4'h0) failures += 1;
    words = '{{4'h2, 4'(PAIR), 8'(SEGMENTS), 16'h020}};
    for (int k = 0; k < SEGMENTS; k++) words.push_back(32'h0);
    send_packet(words, status);
    if (status[31:28] !== 4'h0) failures += 1;
    repeat (4) @(negedge clk);
    if (control !== '0) begin
      $display("crossing: FAIL, the segments are not gated before the crossing");
      failures += 1;
    end

    // Bring the running power to the top of the window, 200, without crossing it
    send_error(10);
    send_error(10);
    repeat (20) @(negedge clk);
    if (all_full()) begin
      $display("crossing: FAIL, the segments came on at the top of the window");
      failures += 1;
    end

    // Cross the top in cycle 0 and trace each cycle until every segment says full
    // Count the falling edges here, so that the count never races the cycle counter.
    @(negedge clk);
    err_valid = 2'b01;
    err_sample[10*PAIR +: 10] = 10'd1;
    crossing = -1;
    $display("crossing: cycle  err_valid  guard  control");
    $display("crossing: %5d          %0b      %0b  %h", 0, err_valid[0], guard, control);
    for (int i = 1; i <= 40 && crossing < 0; i++) begin
      @(negedge clk);
      err_valid = 2'b00;
      #0.001;
      $display("crossing: %5d          %0b      %0b  %h", i, err_valid[0], guard, control);
      if (all_full()) crossing = i;
    end
    $display("crossing: error at the west pins in cycle 0, every segment control register full in cycle %0d", crossing);
    $display("FIGURE crossing_cycles %0d", crossing);
    if (crossing < 0 || crossing > limit) begin
      $display("crossing: FAIL, %0d cycles is over the limit of %0d", crossing, limit);
      failures += 1;
    end else if (crossing != SPECIFIED) begin
      $display("crossing: NOTE, %0d cycles differs from the %0d that the interface specifies", crossing, SPECIFIED);
    end
    if (failures == 0) $display("CROSSING PASS");
    else $display("CROSSING FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #50000;
    $display("CROSSING FAIL watchdog");
    $finish;
  end

endmodule
