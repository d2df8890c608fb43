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

  // Match the fault path against this instance's name
  // A netlist names the macro with an escaped identifier, and a flattened one may prefix its scopes, so the backslash and
  // blank are left out of the name first and a star in the path matches any text.
  function automatic bit path_selected();
    string full_path;
    string own_path;
    string pattern;
    string part;
    int    position;
    int    found;
    full_path = $sformatf("%m");
    own_path = "";
    for (int index = 0; index < full_path.len(); index++) begin
      if (full_path[index] != "\\" && full_path[index] != " ") begin
        own_path = {own_path, full_path.substr(index, index)};
      end
    end
    pattern = {fakeram7_fault_pkg::stuck_path, "*"};
    if (pattern.len() == 1) begin
      return 0;
    end

    // Find each part between stars in order
    position = 0;
    part = "";
    for (int index = 0; index < pattern.len(); index++) begin
      if (pattern[index] != "*") begin
        part = {part, pattern.substr(index, index)};
      end else if (part.len() > 0) begin
        found = -1;
        for (int start = position; start + part.len() <= own_path.len() && found < 0; start++) begin
          if (own_path.substr(start, start + part.len() - 1) == part) begin
            found = start;
          end
        end
        if (found < 0) begin
          return 0;
        end
        position = found + part.len();
        part = "";
      end
    end
    return 1;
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
