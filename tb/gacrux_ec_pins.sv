// Gacrux-EC pins

interface gacrux_ec_pins;

  logic         clk = 0;
  logic         rst_n = 0;
  logic [31:0]  tx_symbol = 0;
  logic [1:0]   tx_valid = 0;
  logic [95:0]  afe_sample = 0;
  logic [1:0]   afe_valid = 0;
  logic [79:0]  err_sample = 0;
  logic [1:0]   err_valid = 0;
  logic [111:0] ec_sample;
  logic [1:0]   ec_valid;
  logic [31:0]  cfg_in_data = 0;
  logic         cfg_in_last = 0;
  logic         cfg_in_valid = 0;
  logic         cfg_in_ready;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_last;
  logic         cfg_out_valid;
  logic         cfg_out_ready = 0;
  logic         tck = 0;
  logic         tms = 1;
  logic         tdi = 0;
  logic         trst_n = 1;
  logic         tdo;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [33:0]  scan_in = 0;
  logic [33:0]  scan_out;

endinterface
