`timescale 1ns/1ps

// Clock gating probes

// Fail on a rise of a gated clock in a cycle where its branch must hold. The condition is read at the falling
// edge before the rise, where the clock gate's latch takes its enable.
module held_branch #(
  parameter string NAME = "branch"
) (
  input logic clk,
  input logic gated_clk,
  input logic hold
);

  bit  hold_due;
  int  held;
  int  clocked;
  int  wrong;

  always @(negedge clk) begin
    hold_due = (hold === 1'b1);
    if (hold_due) held += 1;
  end

  always @(posedge gated_clk) begin
    if (hold_due) begin
      wrong += 1;
      if (wrong <= 3) $display("gating: FAIL, %m: %s clocked at %0t ns while it must hold", NAME, $realtime);
    end else begin
      clocked += 1;
    end
  end

  final $display("gating: %m: %s held in %0d cycles, clocked in %0d, clocked while holding %0d",
                 NAME, held, clocked, wrong);

endmodule

// Watch the branches of a partition
module pair_probe (
  input logic       clk,
  input logic       reset_n,
  input logic       test_mode,
  input logic       adapt_enable,
  input logic       frame_processed,
  input logic       coef_busy,
  input logic [1:0] energy_busy,
  input logic [1:0] lms_landing,
  input logic       tx_valid,
  input logic       history_live,
  input logic       lms_clk,
  input logic       datapath_clk
);

  // Hold the update branch while adaptation is frozen and no update, LMS read, coefficient access or energy sum runs
  held_branch #(.NAME("update branch")) update (
    .clk       (clk),
    .gated_clk (lms_clk),
    .hold      (reset_n & ~test_mode & ~adapt_enable & ~frame_processed & ~coef_busy & ~(|energy_busy) &
                ~(|lms_landing))
  );

  // Hold the datapath while the port is quiet and every tap of its history is invalid
  held_branch #(.NAME("datapath")) datapath (
    .clk       (clk),
    .gated_clk (datapath_clk),
    .hold      (reset_n & ~test_mode & ~tx_valid & ~history_live)
  );

endmodule

// Watch the SRAM and the operand registers of a bank
module bank_probe (
  input logic       clk,
  input logic       reset_n,
  input logic       test_mode,
  input logic       tx_valid,
  input logic       history_live,
  input logic       sram_clk,
  input logic       sram_ce,
  input logic       sram_we,
  input logic       sram_bist,
  input logic [5:0] sram_addr,
  input logic       issue_lms,
  input logic       issue_config,
  input logic       operand_clk,
  input logic       data_lms,
  input logic       data_config,
  input logic [2:0] data_row
);

  logic quiet;

  assign quiet = reset_n & ~test_mode & ~tx_valid & ~history_live;

  // Skip the filter read of row 4 on a quiet port with an invalid history
  held_branch #(.NAME("row 4 filter read")) row_four (
    .clk       (clk),
    .gated_clk (sram_clk),
    .hold      (quiet & sram_ce & ~sram_we & ~sram_bist & (sram_addr == 6'd4) & ~issue_lms & ~issue_config)
  );

  // Capture no operand of a tap-0 row's filter read on a quiet port with an invalid history
  held_branch #(.NAME("operand capture of rows 3 and 4")) tap_zero (
    .clk       (clk),
    .gated_clk (operand_clk),
    .hold      (quiet & (data_row >= 3'd3) & ~data_lms & ~data_config)
  );

endmodule

bind ec_pair pair_probe gating (
  .clk             (clk),
  .reset_n         (reset_n),
  .test_mode       (test_mode),
  .adapt_enable    (adapt_enable),
  .frame_processed (frame_processed),
  .coef_busy       (coef_busy),
  .energy_busy     (energy_busy),
`ifdef GATING_LMS_LANDING
  .lms_landing     (lms_landing),
`else
  .lms_landing     (2'b00),
`endif
  .tx_valid        (tx_valid_reg),
  .history_live    (history_live),
  .lms_clk         (lms_clk),
  .datapath_clk    (datapath_clk)
);

bind ec_pair_bank bank_probe gating (
  .clk          (clk),
  .reset_n      (reset_n),
  .test_mode    (test_mode),
  .tx_valid     (tx_valid),
  .history_live (history_live),
  .sram_clk     (sram_clk),
  .sram_ce      (sram_ce),
  .sram_we      (sram_we),
  .sram_bist    (sram_bist),
  .sram_addr    (sram_addr),
  .issue_lms    (issue_lms),
  .issue_config (issue_config),
  .operand_clk  (operand_clk),
  .data_lms     (data_lms),
  .data_config  (data_config),
  .data_row     (data_row)
);
