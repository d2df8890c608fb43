// SRAM access probe

// Count the rows that each SRAM wrote with all ones, wrote with all zeros and read, as March C- touches every row in each way
module sram_probe (
  input logic         clk,
  input logic         ce_in,
  input logic         we_in,
  input logic [5:0]   addr_in,
  input logic [255:0] wd_in
);

  bit [63:0] ones_rows;
  bit [63:0] zero_rows;
  bit [63:0] read_rows;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && !$isunknown(addr_in)) begin
      if (we_in === 1'b1 && wd_in === '1) ones_rows[addr_in] = 1'b1;
      if (we_in === 1'b1 && wd_in === '0) zero_rows[addr_in] = 1'b1;
      if (we_in === 1'b0) read_rows[addr_in] = 1'b1;
    end
  end

  final $display("SRAM %m ones %0d zeros %0d read %0d", $countones(ones_rows), $countones(zero_rows),
                 $countones(read_rows));

endmodule

bind fakeram7_64x256 sram_probe probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in)
);
