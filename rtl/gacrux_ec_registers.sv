// Top registers

module gacrux_ec_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [23:0] wdata,
  output logic        ack,
  output logic        err,
  output logic [31:0] rdata,

  output logic [7:0]  policy_enable,
  output logic [23:0] cost,
  output logic [7:0]  record_clear,
  input  logic [7:0]  record_valid,
  input  logic [47:0] record_steps,
  input  logic [47:0] window_steps,
  input  logic [25:0] bist_status,
  input  logic [7:0]  guard
);

  localparam logic [31:0] TOP_ID = 32'h10EC0001;
  localparam logic [23:0] COST_RESET = 24'h040608;

  logic        known;
  logic [31:0] value;
  logic [2:0]  pair;

  assign pair = addr[2:0];

  // Decode the address
  always_comb begin
    known = 1'b1;
    value = '0;
    case (addr) inside
      10'h000: value = TOP_ID;
      10'h001: value[7:0] = policy_enable;
      10'h002: value[23:0] = cost;
      10'h003: value[7:0] = record_valid;
      [10'h008 : 10'h00F]: begin
        value[5:0] = window_steps[6*pair +: 6];
        value[13:8] = record_steps[6*pair +: 6];
      end
      10'h010: value[25:0] = bist_status;
      10'h011: value[7:0] = guard;
      default: known = 1'b0;
    endcase
  end

  // Write the RW registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      policy_enable <= '0;
      cost <= COST_RESET;
    end else if (req && we) begin
      if (addr == 10'h001) begin
        policy_enable <= wdata[7:0];
      end
      if (addr == 10'h002) begin
        cost <= wdata[23:0];
      end
    end
  end

  // Register the record clear so that it can open the policy's clock gate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_clear <= '0;
    end else begin
      record_clear <= (req && we && addr == 10'h003) ? wdata[7:0] : 8'h00;
    end
  end

  // Answer in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
      err <= 1'b0;
    end else begin
      ack <= req;
      err <= req && !known;
    end
  end

  always_ff @(posedge clk) begin
    rdata <= value;
  end

endmodule
