`timescale 1ns/1ps

// Four-state reset bench

module reset_tb;

  localparam realtime CLK_PERIOD = 0.833333;
  localparam realtime TCK_PERIOD = 40.0;
  localparam logic [31:0] IDCODE = 32'h10EC0001;

  int reset_cycles = 5;
  int trst_cycles = 3;
  int watch_cycles = 3000;

  logic         clk = 0;
  logic         tck = 0;
  logic         rst_n = 0;
  logic         trst_n = 0;
  logic         tms = 0;
  logic [111:0] ec_sample;
  logic [1:0]   ec_valid;
  logic         cfg_in_ready;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_last;
  logic         cfg_out_valid;
  logic         tdo;
  logic [33:0]  scan_out;

  gacrux_ec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tx_symbol     (32'h0),
    .tx_valid      (2'b00),
    .afe_sample    (96'h0),
    .afe_valid     (2'b00),
    .err_sample    (80'h0),
    .err_valid     (2'b00),
    .ec_sample     (ec_sample),
    .ec_valid      (ec_valid),
    .cfg_in_data   (32'h0),
    .cfg_in_last   (1'b0),
    .cfg_in_valid  (1'b0),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_last  (cfg_out_last),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (1'b1),
    .tck           (tck),
    .tms           (tms),
    .tdi           (1'b0),
    .trst_n        (trst_n),
    .tdo           (tdo),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (34'h0),
    .scan_out      (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  int clk_unknown = 0;
  int tck_unknown = 0;
  int clk_checked = 0;
  int tck_checked = 0;
  int failures = 0;
  bit watching_clk = 0;
  bit watching_tck = 0;
  bit done = 0;

  // Watch the clk-domain outputs once the reset has reached the partitions
  // scan_out is left out: in functional mode the chains hold whatever their flops hold.
  always @(negedge clk) begin
    if (watching_clk && !done) begin
      clk_checked++;
      if ($isunknown({ec_valid, cfg_in_ready, cfg_out_valid, cfg_out_last, ec_sample})) begin
        if (clk_unknown < 5) begin
          $display("reset: at %0.3f ns unknown ec_valid %b cfg_in_ready %b cfg_out_valid %b cfg_out_last %b ec_sample %h",
                   $realtime, ec_valid, cfg_in_ready, cfg_out_valid, cfg_out_last, ec_sample);
        end
        clk_unknown++;
      end
    end
  end

  // Watch tdo after the TAP reset, where the falling edge of tck has set it
  always @(posedge tck) begin
    if (watching_tck && !done) begin
      tck_checked++;
      if ($isunknown(tdo)) begin
        if (tck_unknown < 5) begin
          $display("reset: at %0.3f ns unknown tdo", $realtime);
        end
        tck_unknown++;
      end
    end
  end

  // Step the TAP by one tck edge with the given TMS
  task automatic tap_step(logic value);
    @(negedge tck);
    tms = value;
    @(posedge tck);
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("trst_cycles=%d", trst_cycles));
    $display("reset: rst_n low for %0d clk edges, trst_n low for %0d tck edges, from an unknown state",
             reset_cycles, trst_cycles);

    // Release both resets after their edges, away from the edges
    fork
      begin
        repeat (reset_cycles) @(posedge clk);
        watching_clk = 1;
        @(negedge clk);
        rst_n = 1;
        $display("reset: rst_n released at %0.3f ns", $realtime);
      end
      begin
        repeat (trst_cycles) @(posedge tck);
        watching_tck = 1;
        @(negedge tck);
        trst_n = 1;
        $display("reset: trst_n released at %0.3f ns", $realtime);
      end
    join

    // Read IDCODE through the TAP, which the reset selects, once the synchronizer has let go
    begin
      logic [31:0] captured;
      repeat (4) tap_step(1);
      tap_step(0);
      tap_step(1);
      tap_step(0);
      tap_step(0);
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        @(negedge tck);
        tms = (bit_index == 31);
        @(posedge tck);
        captured[bit_index] = tdo;
      end
      tap_step(1);
      tap_step(0);
      $display("reset: IDCODE read %h", captured);
      if (captured !== IDCODE) begin
        $display("reset: IDCODE differs from %h", IDCODE);
        failures++;
      end
    end

    // Watch on until the clk domain has run the given cycles
    wait (clk_checked >= watch_cycles);
    done = 1;
    $display("reset: %0d of %0d clk cycles and %0d of %0d tck cycles with an unknown output",
             clk_unknown, clk_checked, tck_unknown, tck_checked);
    failures += (clk_unknown != 0) + (tck_unknown != 0) + (tck_checked == 0);
    $display("FIGURE reset_unknown_cycles %0d", clk_unknown + tck_unknown);
    if (failures != 0) begin
      $error("RESET FAIL, outputs unknown after reset");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
