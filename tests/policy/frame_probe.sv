`timescale 1ns/1ps

// Error rate and guard crossing probe

// Time the crossing of one pair: the first non-zero error at the west pins is cycle 0, and the count ends when every
// segment control register of the pair says full. Edges are counted at the falling edge, as the crossing simulation does.
module guard_timer #(
  parameter int PAIR = 0,
  parameter int SEGMENTS = 10
) (
  input logic                    clk,
  input logic                    err_valid,
  input logic [9:0]              err_value,
  input logic [SEGMENTS-1:0][1:0] control,
  input logic                    guard
);

  int limit;
  int given;
  int count;
  int guard_cycle;
  bit started;
  bit done;

  initial begin
    limit = 12;
    if ($value$plusargs("guard_limit=%d", given) && given < limit) limit = given;
  end

  function automatic bit all_full();
    for (int k = 0; k < SEGMENTS; k++) if (control[k] !== 2'd3) return 0;
    return 1;
  endfunction

  always @(negedge clk) begin
    #0.001;
    if (started && !done) begin
      count += 1;
      if (guard === 1'b1 && guard_cycle < 0) guard_cycle = count;
      if (all_full()) begin
        done = 1;
        $display("guard: pair %0d, guard output high in cycle %0d, every segment full in cycle %0d, limit %0d",
                 PAIR, guard_cycle, count, limit);
        if (count > limit) $display("guard: FAIL, pair %0d took %0d cycles, over the limit of %0d", PAIR, count, limit);
        else $display("guard: pair %0d within the limit", PAIR);
      end else if (count > 40) begin
        done = 1;
        $display("guard: FAIL, pair %0d had segments below full 40 cycles after the crossing", PAIR);
      end
    end else if (!started && err_valid === 1'b1 && err_value !== 10'd0) begin
      started = 1;
      count = 0;
      guard_cycle = -1;
      if (all_full()) begin
        done = 1;
        $display("guard: FAIL, pair %0d had every segment full before the crossing, so nothing was timed", PAIR);
      end
    end
  end

  final if (!started || !done) $display("guard: FAIL, pair %0d saw no crossing", PAIR);

endmodule

// Count the errors of a port and the longest run of them one frame apart
module error_rate #(
  parameter int PORT = 0,
  parameter int FRAME = 6
) (
  input logic clk,
  input logic err_valid
);

  longint cycle;
  longint last;
  int errors;
  int run;
  int longest;
  int closer;

  initial last = -1;

  always @(posedge clk) begin
    cycle += 1;
    if (err_valid === 1'b1) begin
      errors += 1;
      if (last >= 0 && cycle - last < FRAME) closer += 1;
      run = (last >= 0 && cycle - last == FRAME) ? run + 1 : 1;
      if (run > longest) longest = run;
      last = cycle;
    end
  end

  final $display("errors: port %0d, %0d errors, %0d closer than a frame, longest run one frame apart %0d",
                 PORT, errors, closer, longest);

endmodule

module frame_probe;

  import ec_model_pkg::SEGMENTS;
  import ec_model_pkg::FRAME;

  guard_timer #(.PAIR(2), .SEGMENTS(SEGMENTS)) pair2 (
    .clk       (gacrux_ec_tb.pins.clk),
    .err_valid (gacrux_ec_tb.pins.err_valid[0]),
    .err_value (gacrux_ec_tb.pins.err_sample[20 +: 10]),
    .control   (gacrux_ec_tb.dut.u_pair2.regs.control),
    .guard     (gacrux_ec_tb.dut.u_pair2.guard)
  );

  guard_timer #(.PAIR(6), .SEGMENTS(SEGMENTS)) pair6 (
    .clk       (gacrux_ec_tb.pins.clk),
    .err_valid (gacrux_ec_tb.pins.err_valid[1]),
    .err_value (gacrux_ec_tb.pins.err_sample[60 +: 10]),
    .control   (gacrux_ec_tb.dut.u_pair6.regs.control),
    .guard     (gacrux_ec_tb.dut.u_pair6.guard)
  );

  error_rate #(.PORT(0), .FRAME(FRAME)) port0 (
    .clk       (gacrux_ec_tb.pins.clk),
    .err_valid (gacrux_ec_tb.pins.err_valid[0])
  );

  error_rate #(.PORT(1), .FRAME(FRAME)) port1 (
    .clk       (gacrux_ec_tb.pins.clk),
    .err_valid (gacrux_ec_tb.pins.err_valid[1])
  );

endmodule

bind gacrux_ec_tb frame_probe probe ();
