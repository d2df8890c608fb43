// Register bus spine to the partitions

module gacrux_ec_csr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic [7:0]   decoder_req,
  input  logic         decoder_we,
  input  logic [9:0]   decoder_addr,
  input  logic [31:0]  decoder_wdata,
  output logic [7:0]   decoder_grant,
  output logic         decoder_ack,
  output logic         decoder_err,
  output logic [31:0]  decoder_rdata,

  input  logic [7:0]   policy_req,
  input  logic         policy_we,
  input  logic [9:0]   policy_addr,
  input  logic [31:0]  policy_wdata,
  output logic [7:0]   policy_grant,
  output logic         policy_ack,
  output logic         policy_err,
  output logic [31:0]  policy_rdata,

  output logic [7:0]   csr_req,
  output logic [7:0]   csr_we,
  output logic [79:0]  csr_addr,
  output logic [255:0] csr_wdata,
  input  logic [7:0]   csr_ack,
  input  logic [7:0]   csr_err,
  input  logic [255:0] csr_rdata
);

  logic [7:0]   busy;
  logic [7:0]   policy_owns;
  logic [7:0]   answer;
  logic [7:0]   answer_err;
  logic [255:0] answer_rdata;
  logic [7:0]   to_decoder;
  logic [7:0]   to_policy;

  // Grant a free pair, decoder first
  assign decoder_grant = decoder_req & ~busy;
  assign policy_grant = policy_req & ~decoder_req & ~busy;

  for (genvar p = 0; p < 8; p++) begin : g_pair
    logic        request_clk;
    logic        answer_clk;
    logic        grant;
    logic        we;
    logic [9:0]  addr;
    logic [31:0] wdata;
    logic        err;
    logic [31:0] rdata;

    assign grant = decoder_grant[p] | policy_grant[p];

    // Hold the pair busy from grant to answer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[p] <= 1'b0;
        policy_owns[p] <= 1'b0;
        csr_req[p] <= 1'b0;
        answer[p] <= 1'b0;
      end else begin
        if (grant) begin
          busy[p] <= 1'b1;
          policy_owns[p] <= policy_grant[p];
        end else if (answer[p]) begin
          busy[p] <= 1'b0;
        end
        csr_req[p] <= grant;
        answer[p] <= csr_ack[p];
      end
    end

    // Spine register of the request
    ec_clock_gate u_gate_request (
      .clk       (clk),
      .enable    (grant),
      .test_mode (test_mode),
      .gated_clk (request_clk)
    );

    always_ff @(posedge request_clk) begin
      if (decoder_grant[p]) begin
        we <= decoder_we;
        addr <= decoder_addr;
        wdata <= decoder_wdata;
      end else begin
        we <= policy_we;
        addr <= policy_addr;
        wdata <= policy_wdata;
      end
    end

    // Spine register of the answer
    ec_clock_gate u_gate_answer (
      .clk       (clk),
      .enable    (csr_ack[p]),
      .test_mode (test_mode),
      .gated_clk (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
      err <= csr_err[p];
      rdata <= csr_rdata[32*p +: 32];
    end

    assign csr_we[p] = we;
    assign csr_addr[10*p +: 10] = addr;
    assign csr_wdata[32*p +: 32] = wdata;
    assign answer_err[p] = err;
    assign answer_rdata[32*p +: 32] = rdata;
  end

  // Return each answer to the side that asked
  assign to_decoder = answer & ~policy_owns;
  assign to_policy = answer & policy_owns;

  always_comb begin
    decoder_rdata = '0;
    policy_rdata = '0;
    for (int p = 0; p < 8; p++) begin
      decoder_rdata = decoder_rdata | (answer_rdata[32*p +: 32] & {32{to_decoder[p]}});
      policy_rdata = policy_rdata | (answer_rdata[32*p +: 32] & {32{to_policy[p]}});
    end
  end

  assign decoder_ack = |to_decoder;
  assign decoder_err = |(to_decoder & answer_err);
  assign policy_ack = |to_policy;
  assign policy_err = |(to_policy & answer_err);

endmodule
