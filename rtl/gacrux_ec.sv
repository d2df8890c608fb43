// Gacrux-EC top level

module gacrux_ec (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [31:0]  tx_symbol,
  input  logic [1:0]   tx_valid,
  input  logic [95:0]  afe_sample,
  input  logic [1:0]   afe_valid,
  input  logic [79:0]  err_sample,
  input  logic [1:0]   err_valid,
  output logic [111:0] ec_sample,
  output logic [1:0]   ec_valid,

  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_last,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [31:0]  cfg_out_data,
  output logic         cfg_out_last,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,

  input  logic         scan_en,
  input  logic         test_mode,
  // The top's own chains on bits 32 and 33 are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [33:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [33:0]  scan_out
);

  // Bank count of every partition
  // It must equal the default of ec_pair, which takes no override. The sign-off's SystemVerilog reader refuses
  // a parameter taken across the hierarchy in a constant, so a mismatch shows only as a width warning on bist_fail.
  localparam int BANKS = 2;
  localparam int SRAMS = 8 * BANKS;

  logic         clk_rst_n;
  logic [7:0]   pair_rst_n;
  logic         pairs_released;
  logic         tck_rst_n;

  logic [127:0] pair_tx_symbol;
  logic [7:0]   pair_tx_valid;
  logic [95:0]  pair_afe_sample;
  logic [7:0]   pair_afe_valid;
  logic [79:0]  pair_err_sample;
  logic [7:0]   pair_err_valid;
  logic [111:0] pair_ec_sample;
  logic [7:0]   pair_ec_valid;

  logic [7:0]   csr_req;
  logic [7:0]   csr_we;
  logic [79:0]  csr_addr;
  logic [255:0] csr_wdata;
  logic [7:0]   csr_ack;
  logic [7:0]   csr_err;
  logic [255:0] csr_rdata;
  logic [7:0]   csr_window;

  logic [7:0]   decoder_req;
  logic         decoder_we;
  logic [9:0]   decoder_addr;
  logic [31:0]  decoder_wdata;
  logic [7:0]   decoder_grant;
  logic         decoder_ack;
  logic         decoder_err;
  logic [31:0]  decoder_rdata;

  logic [7:0]   policy_req;
  logic         policy_we;
  logic [9:0]   policy_addr;
  logic [31:0]  policy_wdata;
  logic [7:0]   policy_grant;
  logic         policy_ack;
  logic         policy_err;
  logic [31:0]  policy_rdata;

  logic         top_req;
  logic         top_we;
  logic [9:0]   top_addr;
  logic [23:0]  top_wdata;
  logic         top_ack;
  logic         top_err;
  logic [31:0]  top_rdata;

  logic [7:0]   policy_enable;
  logic [23:0]  cost;
  logic [7:0]   record_clear;
  logic [7:0]   record_valid;
  logic [47:0]  record_steps;
  logic [47:0]  window_steps;

  logic         bist_request;
  logic         bist_sel;
  logic         bist_op;
  logic         bist_we;
  logic [5:0]   bist_addr;
  logic         bist_data;
  logic         bist_clear;
  logic         bist_running;
  logic         bist_done;
  logic [SRAMS-1:0] bist_fail;
  logic [23:0]  bist_flags;
  logic [25:0]  bist_status;
  logic [7:0]   guard;

  // Resets
  gacrux_ec_reset u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .tck            (tck),
    .trst_n         (trst_n),
    .clk_rst_n      (clk_rst_n),
    .pair_rst_n     (pair_rst_n),
    .pairs_released (pairs_released),
    .tck_rst_n      (tck_rst_n)
  );

  // East symbol distribution
  gacrux_ec_east u_east (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .test_mode   (test_mode),
    .tx_symbol   (tx_symbol),
    .tx_valid    (tx_valid),
    .pair_symbol (pair_tx_symbol),
    .pair_valid  (pair_tx_valid)
  );

  // West samples, errors and outputs
  gacrux_ec_west u_west (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .test_mode       (test_mode),
    .afe_sample      (afe_sample),
    .afe_valid       (afe_valid),
    .err_sample      (err_sample),
    .err_valid       (err_valid),
    .ec_sample       (ec_sample),
    .ec_valid        (ec_valid),
    .pair_afe_sample (pair_afe_sample),
    .pair_afe_valid  (pair_afe_valid),
    .pair_err_sample (pair_err_sample),
    .pair_err_valid  (pair_err_valid),
    .pair_ec_sample  (pair_ec_sample),
    .pair_ec_valid   (pair_ec_valid)
  );

  // Configuration
  gacrux_ec_decoder #(
    .BANKS (BANKS)
  ) u_decoder (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .pairs_released (pairs_released),
    .cfg_in_data    (cfg_in_data),
    .cfg_in_last    (cfg_in_last),
    .cfg_in_valid   (cfg_in_valid),
    .cfg_in_ready   (cfg_in_ready),
    .cfg_out_data   (cfg_out_data),
    .cfg_out_last   (cfg_out_last),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_ready  (cfg_out_ready),
    .policy_enable  (policy_enable),
    .pair_req       (decoder_req),
    .pair_we        (decoder_we),
    .pair_addr      (decoder_addr),
    .pair_wdata     (decoder_wdata),
    .pair_grant     (decoder_grant),
    .pair_ack       (decoder_ack),
    .pair_err       (decoder_err),
    .pair_rdata     (decoder_rdata),
    .top_req        (top_req),
    .top_we         (top_we),
    .top_addr       (top_addr),
    .top_wdata      (top_wdata),
    .top_ack        (top_ack),
    .top_err        (top_err),
    .top_rdata      (top_rdata)
  );

  gacrux_ec_registers u_registers (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .req           (top_req),
    .we            (top_we),
    .addr          (top_addr),
    .wdata         (top_wdata),
    .ack           (top_ack),
    .err           (top_err),
    .rdata         (top_rdata),
    .policy_enable (policy_enable),
    .cost          (cost),
    .record_clear  (record_clear),
    .record_valid  (record_valid),
    .record_steps  (record_steps),
    .window_steps  (window_steps),
    .bist_status   (bist_status),
    .guard         (guard)
  );

  gacrux_ec_csr u_csr (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .test_mode     (test_mode),
    .decoder_req   (decoder_req),
    .decoder_we    (decoder_we),
    .decoder_addr  (decoder_addr),
    .decoder_wdata (decoder_wdata),
    .decoder_grant (decoder_grant),
    .decoder_ack   (decoder_ack),
    .decoder_err   (decoder_err),
    .decoder_rdata (decoder_rdata),
    .policy_req    (policy_req),
    .policy_we     (policy_we),
    .policy_addr   (policy_addr),
    .policy_wdata  (policy_wdata),
    .policy_grant  (policy_grant),
    .policy_ack    (policy_ack),
    .policy_err    (policy_err),
    .policy_rdata  (policy_rdata),
    .csr_req       (csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_err       (csr_err),
    .csr_rdata     (csr_rdata)
  );

  // Policy
  gacrux_ec_policy #(
    .BANKS (BANKS)
  ) u_policy (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .test_mode     (test_mode),
    .window        (csr_window),
    .policy_enable (policy_enable),
    .cost          (cost),
    .record_clear  (record_clear),
    .record_valid  (record_valid),
    .record_steps  (record_steps),
    .window_steps  (window_steps),
    .req           (policy_req),
    .we            (policy_we),
    .addr          (policy_addr),
    .wdata         (policy_wdata),
    .grant         (policy_grant),
    .ack           (policy_ack),
    .err           (policy_err),
    .rdata         (policy_rdata)
  );

  // Memory BIST and test access
  gacrux_ec_bist u_bist (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .test_mode  (test_mode),
    .request    (bist_request),
    .bist_sel   (bist_sel),
    .bist_op    (bist_op),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .running    (bist_running),
    .done       (bist_done)
  );

  always_comb begin
    bist_flags = '0;
    bist_flags[SRAMS-1:0] = bist_fail;
  end

  assign bist_status = {bist_running, bist_done, bist_flags};

  gacrux_ec_tap u_tap (
    .tck          (tck),
    .rst_n        (tck_rst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .bist_status  (bist_status),
    .bist_request (bist_request)
  );

  // Partitions
  ec_pair u_pair0 (
    .clk        (clk),
    .rst_n      (pair_rst_n[0]),
    .tx_symbol  (pair_tx_symbol[15:0]),
    .tx_valid   (pair_tx_valid[0]),
    .afe_sample (pair_afe_sample[11:0]),
    .afe_valid  (pair_afe_valid[0]),
    .err_sample (pair_err_sample[9:0]),
    .err_valid  (pair_err_valid[0]),
    .ec_sample  (pair_ec_sample[13:0]),
    .ec_valid   (pair_ec_valid[0]),
    .csr_req    (csr_req[0]),
    .csr_we     (csr_we[0]),
    .csr_addr   (csr_addr[9:0]),
    .csr_wdata  (csr_wdata[31:0]),
    .csr_ack    (csr_ack[0]),
    .csr_err    (csr_err[0]),
    .csr_rdata  (csr_rdata[31:0]),
    .csr_window (csr_window[0]),
    .bist_sel   (bist_sel),
    .bist_op    (bist_op),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[0*BANKS +: BANKS]),
    .guard      (guard[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  ec_pair u_pair1 (
    .clk        (clk),
    .rst_n      (pair_rst_n[1]),
    .tx_symbol  (pair_tx_symbol[31:16]),
    .tx_valid   (pair_tx_valid[1]),
    .afe_sample (pair_afe_sample[23:12]),
    .afe_valid  (pair_afe_valid[1]),
    .err_sample (pair_err_sample[19:10]),
    .err_valid  (pair_err_valid[1]),
    .ec_sample  (pair_ec_sample[27:14]),
    .ec_valid   (pair_ec_valid[1]),
    .csr_req    (csr_req[1]),
    .csr_we     (csr_we[1]),
    .csr_addr   (csr_addr[19:10]),
    .csr_wdata  (csr_wdata[63:32]),
    .csr_ack    (csr_ack[1]),
    .csr_err    (csr_err[1]),
    .csr_rdata  (csr_rdata[63:32]),
    .csr_window (csr_window[1]),
    .bist_sel   (bist_sel),
    .bist_op    (bist_op),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[1*BANKS +: BANKS]),
    .guard      (guard[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  ec_pair u_pair2 (
    .clk        (clk),
    .rst_n      (pair_rst_n[2]),
    .tx_symbol  (pair_tx_symbol[47:32]),
    .tx_valid   (pair_tx_valid[2]),
    .afe_sample (pair_afe_sample[35:24]),
    .afe_valid  (pair_afe_valid[2]),
    .err_sample (pair_err_sample[29:20]),
    .err_valid  (pair_err_valid[2]),
    .ec_sample  (pair_ec_sample[41:28]),
    .ec_valid   (pair_ec_valid[2]),
    .csr_req    (csr_req[2]),
    .csr_we     (csr_we[2]),
    .csr_addr   (csr_addr[29:20]),
    .csr_wdata  (csr_wdata[95:64]),
    .csr_ack    (csr_ack[2]),
    .csr_err    (csr_err[2]),
    .csr_rdata  (csr_rdata[95:64]),
    .csr_window (csr_window[2]),
    .bist_sel   (bist_sel),
    .bist_op    (bist_op),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[2*BANKS +: BANKS]),
    .guard      (guard[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  ec_pair u_pair3 (
    .clk        (clk),
    .rst_n      (pair_rst_n[3]),
    .tx_symbol  (pair_tx_symbol[63:48]),
    .tx_valid   (pair_tx_valid[3]),
    .afe_sample (pair_afe_sample[47:36]),
    .afe_valid  (pair_afe_valid[3]),
    .err_sample (pair_err_sample[39:30]),
    .err_valid  (pair_err_valid[3]),
    .ec_sample  (pair_ec_sample[55:42]),
    .ec_valid   (pair_ec_valid[3]),
    .csr_req    (csr_req[3]),
    .csr_we     (csr_we[3]),
    .csr_addr   (csr_addr[39:30]),
    .csr_wdata  (csr_wdata[127:96]),
    .csr_ack    (csr_ack[3]),
    .csr_err    (csr_err[3]),
    .csr_rdata  (csr_rdata[127:96]),
    .csr_window (csr_window[3]),
    .bist_sel   (bist_sel),
    .bist_op    (bist_op),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[3*BANKS +: BANKS]),
    .guard      (guard[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  ec_pair u_pair4 (
    .clk        (clk),
    .rst_n      (pair_rst_n[4]),
    .tx_symbol  (pair_tx_symbol[79:64]),
    .tx_valid   (pair_tx_valid[4]),
    .afe_sample (pair_afe_sample[59:48]),
    .afe_valid  (pair_afe_valid[4]),
    .err_sample (pair_err_sample[49:40]),
    .err_valid  (pair_err_valid[4]),
    .ec_sample  (pair_ec_sample[69:56]),
    .ec_valid   (pair_ec_valid[4]),
    .csr_req    (csr_req[4]),
    .csr_we     (csr_we[4]),
    .csr_addr   (csr_addr[49:40]),
    .csr_wdata  (csr_wdata[159:128]),
    .csr_ack    (csr_ack[4]),
    .csr_err    (csr_err[4]),
    .csr_rdata  (csr_rdata[159:128]),
    .csr_window (csr_window[4]),
    .bist_sel   (bist_sel),
    .bist_op    (bist_op),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[4*BANKS +: BANKS]),
    .guard      (guard[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  ec_pair u_pair5 (
    .clk        (clk),
    .rst_n      (pair_rst_n[5]),
    .tx_symbol  (pair_tx_symbol[95:80]),
    .tx_valid   (pair_tx_valid[5]),
    .afe_sample (pair_afe_sample[71:60]),
    .afe_valid  (pair_afe_valid[5]),
    .err_sample (pair_err_sample[59:50]),
    .err_valid  (pair_err_valid[5]),
    .ec_sample  (pair_ec_sample[83:70]),
    .ec_valid   (pair_ec_valid[5]),
    .csr_req    (csr_req[5]),
    .csr_we     (csr_we[5]),
    .csr_addr   (csr_addr[59:50]),
    .csr_wdata  (csr_wdata[191:160]),
    .csr_ack    (csr_ack[5]),
    .csr_err    (csr_err[5]),
    .csr_rdata  (csr_rdata[191:160]),
    .csr_window (csr_window[5]),
    .bist_sel   (bist_sel),
    .bist_op    (bist_op),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[5*BANKS +: BANKS]),
    .guard      (guard[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  ec_pair u_pair6 (
    .clk        (clk),
    .rst_n      (pair_rst_n[6]),
    .tx_symbol  (pair_tx_symbol[111:96]),
    .tx_valid   (pair_tx_valid[6]),
    .afe_sample (pair_afe_sample[83:72]),
    .afe_valid  (pair_afe_valid[6]),
    .err_sample (pair_err_sample[69:60]),
    .err_valid  (pair_err_valid[6]),
    .ec_sample  (pair_ec_sample[97:84]),
    .ec_valid   (pair_ec_valid[6]),
    .csr_req    (csr_req[6]),
    .csr_we     (csr_we[6]),
    .csr_addr   (csr_addr[69:60]),
    .csr_wdata  (csr_wdata[223:192]),
    .csr_ack    (csr_ack[6]),
    .csr_err    (csr_err[6]),
    .csr_rdata  (csr_rdata[223:192]),
    .csr_window (csr_window[6]),
    .bist_sel   (bist_sel),
    .bist_op    (bist_op),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[6*BANKS +: BANKS]),
    .guard      (guard[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  ec_pair u_pair7 (
    .clk        (clk),
    .rst_n      (pair_rst_n[7]),
    .tx_symbol  (pair_tx_symbol[127:112]),
    .tx_valid   (pair_tx_valid[7]),
    .afe_sample (pair_afe_sample[95:84]),
    .afe_valid  (pair_afe_valid[7]),
    .err_sample (pair_err_sample[79:70]),
    .err_valid  (pair_err_valid[7]),
    .ec_sample  (pair_ec_sample[111:98]),
    .ec_valid   (pair_ec_valid[7]),
    .csr_req    (csr_req[7]),
    .csr_we     (csr_we[7]),
    .csr_addr   (csr_addr[79:70]),
    .csr_wdata  (csr_wdata[255:224]),
    .csr_ack    (csr_ack[7]),
    .csr_err    (csr_err[7]),
    .csr_rdata  (csr_rdata[255:224]),
    .csr_window (csr_window[7]),
    .bist_sel   (bist_sel),
    .bist_op    (bist_op),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[7*BANKS +: BANKS]),
    .guard      (guard[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

  // Tie the top's chains until scan insertion
  assign scan_out[33:32] = 2'b00;

endmodule
