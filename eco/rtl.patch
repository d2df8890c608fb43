--- a/rtl/ec_pair.sv
+++ b/rtl/ec_pair.sv
@@ -160,6 +160,10 @@
   logic [3:0]                  config_lane;
   logic [15:0]                 config_data;
   logic                        config_parity;
+  logic                        clear_start;
+  logic                        clear_busy;
+  logic                        clear_write;
+  logic [2:0]                  clear_row;
 
   // Register the reset and the inputs
   always_ff @(posedge clk) begin
@@ -472,6 +476,9 @@
       .bist_data           (bist_data_reg),
       .bist_clear          (bist_clear_reg),
       .bist_fail           (bist_fail[bank]),
+      .clear_busy          (clear_busy),
+      .clear_write         (clear_write),
+      .clear_row           (clear_row),
       .bank_sum            (bank_sum[bank]),
       .sum_live            (sum_live[bank]),
       .energy              (bank_energy[bank]),
@@ -555,6 +562,8 @@
     .address      (csr_addr_reg),
     .write_data   (csr_wdata_reg),
     .bist_sel     (bist_sel_reg),
+    .clearing     (clear_busy),
+    .clear_start  (clear_start),
     .guard_set    (guard_set),
     .error_power  (error_power),
     .window_count (window_count),
@@ -604,6 +613,18 @@
     .answer_data         (coef_data)
   );
 
+  // Clear the coefficients
+  ec_pair_clear clear (
+    .clk          (clk),
+    .reset_n      (reset_n),
+    .start        (clear_start),
+    .bist_sel     (bist_sel_reg),
+    .decide_write (decide_write),
+    .busy         (clear_busy),
+    .write_zero   (clear_write),
+    .row          (clear_row)
+  );
+
   // Leave the scan chains to insertion
   assign scan_out = 4'd0;
 
--- a/rtl/ec_pair_bank.sv
+++ b/rtl/ec_pair_bank.sv
@@ -47,6 +47,10 @@
   input  logic                   bist_clear,
   output logic                   bist_fail,
 
+  input  logic                   clear_busy,
+  input  logic                   clear_write,
+  input  logic [2:0]             clear_row,
+
   output logic [23:0]            bank_sum,
   output logic                   sum_live,
   output logic [4:0][19:0]       energy,
@@ -159,6 +163,7 @@
   end
 
   // Drive the SRAM port
+  // A coefficient clear writes zeros in its write slots through the BIST pattern path.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       sram_ce <= 1'b0;
@@ -177,10 +182,10 @@
       issue_bist_read <= bist_op & ~bist_we;
       issue_landing <= 1'b0;
     end else begin
-      sram_ce <= decide_write ? job_due : (decide_read & (read_filter | read_config));
+      sram_ce <= clear_write | (decide_write ? job_due : (decide_read & (read_filter | read_config)));
       sram_optional <= decide_read & read_speculative & (decide_row == 3'd4);
-      sram_we <= decide_write & job_due;
-      sram_bist <= 1'b0;
+      sram_we <= clear_write | (decide_write & job_due);
+      sram_bist <= clear_write;
       issue_read <= decide_read & (read_filter | read_config);
       issue_bist_read <= 1'b0;
       issue_landing <= decide_write & job_due & job_config;
@@ -190,6 +195,8 @@
   always_ff @(posedge clk) begin
     if (bist_sel) begin
       sram_addr <= bist_addr;
+    end else if (clear_write) begin
+      sram_addr <= {3'd0, clear_row};
     end else if (decide_write) begin
       sram_addr <= {3'd0, job_row};
     end else begin
@@ -198,7 +205,7 @@
   end
 
   always_ff @(posedge clk) begin
-    sram_pattern <= bist_data;
+    sram_pattern <= bist_data & ~clear_write;
     issue_filter <= read_filter;
     issue_speculative <= read_speculative;
     issue_lms <= read_lms;
@@ -398,12 +405,10 @@
     if (!reset_n || bist_sel) begin
       lms_issued <= 1'b0;
       config_issued <= 1'b0;
-      job_due <= 1'b0;
       job_config <= 1'b0;
       job_buffer <= 1'b0;
       reserved <= 2'b00;
     end else if (create_job) begin
-      job_due <= config_issued | (lms_issued & processed_now & job_step & ~(job_due & job_config & (job_row == lms_row)));
       job_config <= config_issued;
       job_buffer <= parity;
       lms_issued <= 1'b0;
@@ -422,6 +427,16 @@
     end
   end
 
+  // Keep no write job while a coefficient clear runs
+  // The job due in a clear slot is dropped, and none is created from a row read before its zero landed.
+  always_ff @(posedge clk) begin
+    if (!reset_n || bist_sel || clear_busy) begin
+      job_due <= 1'b0;
+    end else if (create_job) begin
+      job_due <= config_issued | (lms_issued & processed_now & job_step & ~(job_due & job_config & (job_row == lms_row)));
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       write_select <= 1'b0;
--- a/rtl/ec_pair_clear.sv
+++ b/rtl/ec_pair_clear.sv
@@ -0,0 +1,40 @@
+// Coefficient clear
+// Added in release 1.1. A write of 1 to COEF_CLEAR starts it. It takes the write slots of the next five frames, one
+// row each from row 0, and every bank writes zeros there through the BIST pattern path.
+
+module ec_pair_clear (
+  input  logic       clk,
+  input  logic       reset_n,
+  input  logic       start,
+  input  logic       bist_sel,
+  input  logic       decide_write,
+  output logic       busy,
+  output logic       write_zero,
+  output logic [2:0] row
+);
+
+  // Decide a zero write in each write slot while the clear runs
+  assign write_zero = busy & decide_write & ~bist_sel & reset_n;
+
+  // Run until the write of row 4, the only row with bit 2 set
+  // BIST ends the clear, since it owns the SRAMs and leaves every row at zero.
+  always_ff @(posedge clk) begin
+    if (!reset_n || bist_sel) begin
+      busy <= 1'b0;
+    end else if (busy) begin
+      busy <= ~(decide_write & row[2]);
+    end else begin
+      busy <= start;
+    end
+  end
+
+  // Count the rows from 0
+  always_ff @(posedge clk) begin
+    if (!busy) begin
+      row <= 3'd0;
+    end else if (write_zero) begin
+      row <= row + 3'd1;
+    end
+  end
+
+endmodule
--- a/rtl/ec_pair_regs.sv
+++ b/rtl/ec_pair_regs.sv
@@ -16,6 +16,8 @@
   input  logic [31:0]                 error_power,
   input  logic [15:0]                 window_count,
   input  logic [SEGMENTS-1:0][19:0]   energy,
+  input  logic                        clearing,
+  output logic                        clear_start,
   output logic                        coef_start,
   output logic [4:0]                  coef_segment,
   input  logic                        coef_answer,
@@ -47,6 +49,8 @@
   logic                     select_state;
   logic                     select_energy;
   logic                     select_coef;
+  logic                     select_clear;
+  logic                     coef_block;
   logic                     known;
   logic [31:0]              read_value;
   logic [1:0]               mode_value;
@@ -63,16 +67,21 @@
   assign select_floor = (address == 10'h002);
   assign select_power = (address == 10'h003);
   assign select_count = (address == 10'h004);
+  assign select_clear = (address == 10'h005);
   assign select_mode = (address[9:5] == 5'h01) & index_valid;
   assign select_state = (address[9:5] == 5'h02) & index_valid;
   assign select_energy = (address[9:5] == 5'h03) & index_valid;
   assign select_coef = (address[9:8] != 2'b00) & (32'(address) < 32'h100 + 16 * SEGMENTS);
 
   assign known = select_control | select_guard | select_floor | select_power | select_count
-               | select_mode | select_state | select_energy;
+               | select_clear | select_mode | select_state | select_energy;
 
-  // Start a coefficient access outside BIST
-  assign coef_start = request & select_coef & ~bist_sel;
+  // Start a coefficient access outside BIST and outside a coefficient clear
+  assign coef_block = bist_sel | clearing;
+  assign coef_start = request & select_coef & ~coef_block;
+
+  // Start a coefficient clear on a write of 1 to COEF_CLEAR
+  assign clear_start = request & select_clear & write & write_data[0];
 
   // Gate the written registers and the read data on the requests that change them
   ec_clock_gate write_gate (
@@ -171,6 +180,9 @@
     if (select_count) begin
       read_value = {16'd0, window_count};
     end
+    if (select_clear) begin
+      read_value = {31'd0, clearing};
+    end
     if (select_mode) begin
       read_value = {30'd0, mode_value};
     end
@@ -183,6 +195,8 @@
   end
 
   // Answer the request
+  // A coefficient access refused during a clear is answered with an error at once, and the read data, which is not
+  // defined with an error, keeps its value.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       csr_ack <= 1'b0;
@@ -190,7 +204,7 @@
     end else if (coef_answer) begin
       csr_ack <= 1'b1;
       csr_err <= coef_error;
-    end else if (request && !(select_coef && !bist_sel)) begin
+    end else if (request && !(select_coef && !coef_block)) begin
       csr_ack <= 1'b1;
       csr_err <= ~known;
     end else begin
