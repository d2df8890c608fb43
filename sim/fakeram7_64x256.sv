// Behavioural model of the 64 x 256 SRAM

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  // Match the fault path as a substring of this instance's name
  function automatic bit path_selected();
    string own_path;
    int    length;
    own_path = $sformatf("%m");
    length = fakeram7_fault_pkg::stuck_path.len();
    if (length == 0) begin
      return 0;
    end
    for (int start = 0; start + length <= own_path.len(); start++) begin
      if (own_path.substr(start, start + length - 1) == fakeram7_fault_pkg::stuck_path) begin
        return 1;
      end
    end
    return 0;
  endfunction

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in] & ~(256'(path_selected()) << fakeram7_fault_pkg::stuck_bit);
      end
    end
  end

endmodule
