`timescale 1ns/1ps

// Gacrux-EC top-level testbench

module gacrux_ec_tb;

  import ec_model_pkg::*;

  // Design pins
  gacrux_ec_pins pins();

  gacrux_ec dut (
    .clk           (pins.clk),
    .rst_n         (pins.rst_n),
    .tx_symbol     (pins.tx_symbol),
    .tx_valid      (pins.tx_valid),
    .afe_sample    (pins.afe_sample),
    .afe_valid     (pins.afe_valid),
    .err_sample    (pins.err_sample),
    .err_valid     (pins.err_valid),
    .ec_sample     (pins.ec_sample),
    .ec_valid      (pins.ec_valid),
    .cfg_in_data   (pins.cfg_in_data),
    .cfg_in_last   (pins.cfg_in_last),
    .cfg_in_valid  (pins.cfg_in_valid),
    .cfg_in_ready  (pins.cfg_in_ready),
    .cfg_out_data  (pins.cfg_out_data),
    .cfg_out_last  (pins.cfg_out_last),
    .cfg_out_valid (pins.cfg_out_valid),
    .cfg_out_ready (pins.cfg_out_ready),
    .tck           (pins.tck),
    .tms           (pins.tms),
    .tdi           (pins.tdi),
    .trst_n        (pins.trst_n),
    .tdo           (pins.tdo),
    .scan_en       (pins.scan_en),
    .test_mode     (pins.test_mode),
    .scan_in       (pins.scan_in),
    .scan_out      (pins.scan_out)
  );

  class packet_reply;
    logic [31:0] words[$];
    bit done;
    bit aborted;
    bit unchecked;
  endclass

  class sent_frame;
    longint cycle;
    int farend[LANES];
    real echo[LANES];
  endclass

  class gacrux_ec_bench;

    virtual gacrux_ec_pins pins;

    function new();
      model = new();
      decoder = new(model);
    endfunction

    // Error sources of a port
    localparam int ERR_NONE = 0;
    localparam int ERR_SLICER = 1;
    localparam int ERR_TRAINING = 2;
    localparam int ERR_FIXED = 3;

    // TAP instructions
    localparam logic [3:0] IR_IDCODE = 4'b0001;
    localparam logic [3:0] IR_BIST_RUN = 4'b1000;
    localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
    localparam logic [3:0] IR_BYPASS = 4'b1111;

    localparam real FAREND_GAIN = 2.0;

    // Run settings
    string test_name;
    real period_ns;
    int seed;
    longint cycle;
    int failures;
    int checked_samples;
    ec_model model;
    cfg_decoder decoder;

    // Reset tracking
    logic reset_drive = 0;
    logic [7:0] reset_history = 8'hFF;
    bit started;
    bit in_reset;

    // Traffic
    bit port_active[PORTS];
    int port_phase[PORTS];
    int burst_left[PORTS];
    int afe_offset[PORTS];
    int err_offset[PORTS];
    int err_k[PORTS];
    int err_mode[PORTS];
    bit err_every_cycle[PORTS];
    int err_fixed[PAIRS];
    bit farend_on;
    real echo_response[PAIRS][ECHO_TAPS];
    real next_response[PAIRS][LANES][NEXT_TAPS];
    int line_level[PORTS][LANES][ECHO_TAPS];
    longint last_symbol[PORTS];
    longint afe_due[PORTS][$];
    logic [47:0] afe_due_data[PORTS][$];
    longint err_due[PORTS][$];
    logic [39:0] err_due_data[PORTS][$];
    sent_frame sent[PORTS][$];
    int afe_override[PAIRS];
    bit afe_override_on;
    bit afe_quiet;

    // Sample checking
    int held[PAIRS];
    bit pair_unchecked[PAIRS];
    longint last_valid_cycle[PORTS];
    bit measure_spacing;
    int spacing_min;
    int spacing_max;
    longint spacing_sum;
    int spacing_count;
    longint latency_tx[PORTS][$];
    int latency_max;
    int latency_min;
    bit bist_window;
    longint bist_valid_cycles[$];

    // Residual measurement
    bit measure_residual;
    real residual_power[PAIRS];
    real echo_power[PAIRS];

    // Per-pair latency from value changes
    bit measure_pair_latency;
    longint pair_pending[PAIRS][$];
    int pair_latency_min[PAIRS];
    int pair_latency_max[PAIRS];

    // Configuration streams
    logic [31:0] send_data[$];
    bit send_last[$];
    int send_packet[$];
    bit send_presenting;
    bit cfg_in_gaps;
    bit cfg_out_stalls;
    int stall_left;
    int packet_counter;
    packet_reply replies[int];
    bit bound_active;
    int bound_packet;
    longint bound_start;
    int bound_limit;
    int bound_checked;
    bit out_previous_stalled;
    logic [31:0] out_previous_data;
    bit out_previous_last;

    // TAP
    bit tck_running;
    bit tdo_check;

    // Reports

    function automatic void fail(string message);
      failures += 1;
      if (failures <= 60) $display("BENCH FAIL cycle %0d: %s", cycle, message);
    endfunction

    function automatic void note(string message);
      $display("[%0d] %s", cycle, message);
    endfunction

    task automatic cycle_step();
      cycle += 1;
      reset_history = {reset_history[6:0], reset_drive};
      pins.rst_n = reset_drive;
      drive_traffic();
      drive_cfg_in();
      drive_cfg_out_ready();
      #0.001;
      observe();
      feed_model();
    endtask

    // Traffic drive

    function automatic int noise_sample();
      int value;
      value = $urandom_range(0, 2000);
      return value - 1000;
    endfunction

    // Uniform in -1 to 1
    function automatic real random_unit();
      int value;
      value = $urandom_range(0, 1000);
      return (value - 500) / 500.0;
    endfunction

    function automatic void send_symbols(int port);
      logic [15:0] symbols;
      logic [47:0] samples;
      sent_frame frame;
      symbols = 16'($urandom);
      frame = new();
      frame.cycle = cycle;
      if (cycle - last_symbol[port] > FRAME)
        for (int lane = 0; lane < LANES; lane++)
          for (int t = 0; t < ECHO_TAPS; t++) line_level[port][lane][t] = 0;
      last_symbol[port] = cycle;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int t = ECHO_TAPS - 1; t > 0; t--) line_level[port][lane][t] = line_level[port][lane][t-1];
        line_level[port][lane][0] = pam_level(symbols[4*lane +: 4]);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        int pair;
        real total;
        int value;
        pair = LANES * port + lane;
        total = 0.0;
        for (int t = 0; t < ECHO_TAPS; t++) total += echo_response[pair][t] * line_level[port][lane][t];
        for (int i = 1; i < LANES; i++)
          for (int t = 0; t < NEXT_TAPS; t++)
            total += next_response[pair][i][t] * line_level[port][(lane + i) % LANES][t];
        frame.echo[lane] = total;
        frame.farend[lane] = pam_level(4'($urandom));
        if (farend_on) total += FAREND_GAIN * frame.farend[lane];
        total += 1.7 * noise_sample() / 1000.0;
        value = saturate(longint'($rtoi(total + (total < 0 ? -0.5 : 0.5))), 12);
        if (afe_override_on) value = afe_override[pair];
        samples[12*lane +: 12] = 12'(value);
      end
      pins.tx_symbol[16*port +: 16] = symbols;
      pins.tx_valid[port] = 1;
      if (!afe_quiet) begin
        afe_due[port].push_back(cycle + afe_offset[port]);
        afe_due_data[port].push_back(samples);
      end
      sent[port].push_back(frame);
    endfunction

    function automatic void drive_traffic();
      pins.tx_valid = 0;
      pins.afe_valid = 0;
      pins.err_valid = 0;
      for (int port = 0; port < PORTS; port++) begin
        if (port_active[port] && cycle % FRAME == port_phase[port]) begin
          send_symbols(port);
          if (burst_left[port] > 0) begin
            burst_left[port] -= 1;
            if (burst_left[port] == 0) port_active[port] = 0;
          end
        end
        while (afe_due[port].size() > 0 && afe_due[port][0] < cycle) begin
          void'(afe_due[port].pop_front());
          void'(afe_due_data[port].pop_front());
        end
        if (afe_due[port].size() > 0 && afe_due[port][0] == cycle) begin
          pins.afe_valid[port] = 1;
          pins.afe_sample[48*port +: 48] = afe_due_data[port].pop_front();
          void'(afe_due[port].pop_front());
        end
        while (err_due[port].size() > 0 && err_due[port][0] < cycle) begin
          void'(err_due[port].pop_front());
          void'(err_due_data[port].pop_front());
        end
        if (err_due[port].size() > 0 && err_due[port][0] == cycle) begin
          pins.err_valid[port] = 1;
          pins.err_sample[40*port +: 40] = err_due_data[port].pop_front();
          void'(err_due[port].pop_front());
        end else if (err_every_cycle[port]) begin
          pins.err_valid[port] = 1;
          for (int lane = 0; lane < LANES; lane++) pins.err_sample[40*port + 10*lane +: 10] = 10'(err_fixed[LANES*port + lane]);
        end
      end
    endfunction

    // Queue an error word for a port at a given cycle
    function automatic void push_error(int port, longint when, int values[LANES]);
      logic [39:0] word;
      for (int lane = 0; lane < LANES; lane++) word[10*lane +: 10] = 10'(values[lane]);
      err_due[port].push_back(when);
      err_due_data[port].push_back(word);
    endfunction

    // Slicer error for an observed sample
    function automatic void feed_back_error(int port, longint sample_cycle);
      sent_frame frame;
      int values[LANES];
      frame = null;
      while (sent[port].size() > 0 && sent[port][0].cycle < sample_cycle - ECHO_LATENCY) void'(sent[port].pop_front());
      if (sent[port].size() > 0 && sent[port][0].cycle == sample_cycle - ECHO_LATENCY) frame = sent[port].pop_front();
      if (frame == null || err_mode[port] == ERR_NONE) return;
      for (int lane = 0; lane < LANES; lane++) begin
        int pair;
        int y;
        real residual;
        pair = LANES * port + lane;
        y = to_signed(32'(pins.ec_sample[14*pair +: 14]), 14);
        case (err_mode[port])
          ERR_SLICER: begin
            int decision;
            decision = $rtoi($floor((y / 4.0 / FAREND_GAIN + 1.0) / 2.0)) * 2 - 1;
            if (decision > 15) decision = 15;
            if (decision < -15) decision = -15;
            values[lane] = saturate(y - $rtoi(4.0 * FAREND_GAIN * decision), 10);
          end
          ERR_TRAINING: values[lane] = saturate(y - $rtoi(4.0 * FAREND_GAIN * frame.farend[lane]), 10);
          default: values[lane] = err_fixed[pair];
        endcase
        if (measure_residual) begin
          residual = y / 4.0 - FAREND_GAIN * frame.farend[lane];
          residual_power[pair] += residual * residual;
          echo_power[pair] += frame.echo[lane] * frame.echo[lane];
        end
      end
      push_error(port, frame.cycle + FRAME * err_k[port] + err_offset[port], values);
    endfunction

    // Configuration stream drive

    function automatic void drive_cfg_in();
      if (!send_presenting && send_data.size() > 0 && !(cfg_in_gaps && $urandom_range(0, 2) == 0)) send_presenting = 1;
      pins.cfg_in_valid = send_presenting;
      pins.cfg_in_data = send_presenting ? send_data[0] : 32'h0;
      pins.cfg_in_last = send_presenting ? send_last[0] : 1'b0;
    endfunction

    function automatic void drive_cfg_out_ready();
      if (!cfg_out_stalls) begin
        pins.cfg_out_ready = 1;
      end else begin
        if (stall_left > 0) begin
          stall_left -= 1;
        end else if ($urandom_range(0, 9) == 0) begin
          stall_left = $urandom_range(1, 12);
        end
        pins.cfg_out_ready = (stall_left == 0);
      end
    endfunction

    // Observation and checks

    function automatic int observed(int pair);
      return to_signed(32'(pins.ec_sample[14*pair +: 14]), 14);
    endfunction

    function automatic void enter_reset();
      in_reset = 1;
      model.reset(cycle);
      decoder.reset();
      // Packets still queued go on after the reset, as the management engine is not reset
      foreach (replies[id]) begin
        bit queued;
        queued = 0;
        foreach (send_packet[i]) if (send_packet[i] == id) queued = 1;
        if (!replies[id].done && !queued) replies[id].aborted = 1;
      end
      bound_active = 0;
      out_previous_stalled = 0;
      for (int port = 0; port < PORTS; port++) begin
        afe_due[port].delete();
        afe_due_data[port].delete();
        err_due[port].delete();
        err_due_data[port].delete();
        sent[port].delete();
        latency_tx[port].delete();
      end
      for (int p = 0; p < PAIRS; p++) begin
        held[p] = 0;
        pair_pending[p].delete();
      end
    endfunction

    function automatic void observe();
      if (reset_history[3] == 1'b0) begin
        if (!in_reset) enter_reset();
        started = 1;
        if (pins.ec_valid !== 2'b00) fail($sformatf("ec_valid %b during reset", pins.ec_valid));
        if (pins.ec_sample !== '0) fail("ec_sample not 0 during reset");
        if (pins.cfg_out_valid !== 1'b0) fail("cfg_out_valid high during reset");
        if (pins.cfg_in_ready !== 1'b0) fail("cfg_in_ready high during reset");
        return;
      end
      if (!started) return;
      in_reset = 0;
      for (int port = 0; port < PORTS; port++) check_port(port);
      if (measure_pair_latency) check_pair_changes();
      check_cfg_out();
      check_cfg_in();
    endfunction

    function automatic void check_port(int port);
      sample_expect expected;
      expected = null;
      while (model.expect_queue[port].size() > 0 && model.expect_queue[port][0].cycle < cycle) begin
        if (model.expect_queue[port][0].usage == FRAME_USED)
          fail($sformatf("port %0d: no sample for the symbol of cycle %0d", port, model.expect_queue[port][0].tx_cycle));
        void'(model.expect_queue[port].pop_front());
      end
      if (model.expect_queue[port].size() > 0 && model.expect_queue[port][0].cycle == cycle)
        expected = model.expect_queue[port].pop_front();
      if (pins.ec_valid[port] === 1'b1) begin
        if (bist_window) bist_valid_cycles.push_back(cycle);
        if (expected == null) begin
          fail($sformatf("port %0d: ec_valid high with no sample due", port));
        end else begin
          for (int lane = 0; lane < LANES; lane++) begin
            int pair;
            int value;
            bit found;
            pair = LANES * port + lane;
            value = observed(pair);
            found = 0;
            foreach (expected.value[lane][v]) if (expected.value[lane][v] == value) found = 1;
            if (!found && !pair_unchecked[pair]) begin
              string options;
              options = "";
              foreach (expected.value[lane][v]) options = {options, $sformatf(" %0d", expected.value[lane][v])};
              fail($sformatf("pair %0d: ec_sample %0d, model%s (symbol of cycle %0d)", pair, value, options, expected.tx_cycle));
            end
            held[pair] = value;
          end
          checked_samples += 1;
          if (expected.usage == FRAME_USED) measure_sample(port);
          feed_back_error(port, cycle);
        end
      end else begin
        if (pins.ec_valid[port] !== 1'b0) fail($sformatf("port %0d: ec_valid is %b", port, pins.ec_valid[port]));
        if (expected != null && expected.usage == FRAME_USED && !bist_window)
          fail($sformatf("port %0d: ec_valid low where the symbol of cycle %0d is due", port, expected.tx_cycle));
        for (int lane = 0; lane < LANES; lane++) begin
          int pair;
          pair = LANES * port + lane;
          if (!pair_unchecked[pair] && (^pins.ec_sample[14*pair +: 14] === 1'bx || observed(pair) != held[pair]))
            fail($sformatf("pair %0d: ec_sample moved to %0d between samples (held %0d)", pair, observed(pair), held[pair]));
        end
      end
    endfunction

    // Measure latency and spacing of the port's samples
    function automatic void measure_sample(int port);
      int spacing;
      while (latency_tx[port].size() > 0 && latency_tx[port][0] < cycle - 40) void'(latency_tx[port].pop_front());
      if (latency_tx[port].size() > 0) begin
        int latency;
        latency = int'(cycle - latency_tx[port].pop_front());
        if (latency > latency_max) latency_max = latency;
        if (latency < latency_min) latency_min = latency;
      end
      if (measure_spacing && last_valid_cycle[port] > 0) begin
        spacing = int'(cycle - last_valid_cycle[port]);
        if (spacing < spacing_min) spacing_min = spacing;
        if (spacing > spacing_max) spacing_max = spacing;
        spacing_sum += spacing;
        spacing_count += 1;
      end
      last_valid_cycle[port] = measure_spacing ? cycle : 0;
    endfunction

    // Pair each change of a pair's sample with the oldest symbol waiting for it
    logic [111:0] previous_sample;

    function automatic void check_pair_changes();
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (pins.ec_sample[14*pair +: 14] !== previous_sample[14*pair +: 14] && pair_pending[pair].size() > 0) begin
          int latency;
          latency = int'(cycle - pair_pending[pair].pop_front());
          if (latency < pair_latency_min[pair]) pair_latency_min[pair] = latency;
          if (latency > pair_latency_max[pair]) pair_latency_max[pair] = latency;
        end
      end
      previous_sample = pins.ec_sample;
    endfunction

    function automatic void check_cfg_in();
      if (!send_presenting) return;
      if (pins.cfg_in_ready === 1'b1) begin
        logic [31:0] data;
        bit last;
        int packet;
        int expected_before;
        data = send_data.pop_front();
        last = send_last.pop_front();
        packet = send_packet.pop_front();
        send_presenting = 0;
        expected_before = decoder.expected.size();
        decoder.take(data, last, packet, cycle);
        // Time single-word accesses that find the reply stream free
        if (last && !cfg_out_stalls && expected_before == 0 && !bound_active && decoder.expected.size() > 0
            && decoder.expected[0].packet == packet && decoder.expected[0].data[31:28] == 4'h0
            && decoder.count == 1 && decoder.target != 8) begin
          bound_active = 1;
          bound_packet = packet;
          bound_start = cycle;
          bound_limit = model.is_coefficient(decoder.target, decoder.address) ? COEFFICIENT_REPLY_BOUND : REGISTER_REPLY_BOUND;
        end
      end else if (pins.cfg_in_ready !== 1'b0) begin
        fail("cfg_in_ready is unknown");
      end
    endfunction

    function automatic void check_cfg_out();
      if (out_previous_stalled) begin
        if (pins.cfg_out_valid !== 1'b1 || pins.cfg_out_data !== out_previous_data || pins.cfg_out_last !== out_previous_last)
          fail("reply word changed or dropped while cfg_out_ready was low");
      end
      out_previous_stalled = (pins.cfg_out_valid === 1'b1 && pins.cfg_out_ready == 1'b0);
      out_previous_data = pins.cfg_out_data;
      out_previous_last = pins.cfg_out_last;
      if (bound_active) begin
        if (pins.cfg_out_valid === 1'b1 && decoder.expected.size() > 0 && decoder.expected[0].packet == bound_packet) begin
          bound_active = 0;
          bound_checked += 1;
        end else if (cycle - bound_start > bound_limit) begin
          bound_active = 0;
          fail($sformatf("reply to packet %0d not started %0d cycles after the request", bound_packet, bound_limit));
        end
      end
      if (pins.cfg_out_valid === 1'b0) return;
      if (pins.cfg_out_valid !== 1'b1) begin
        fail("cfg_out_valid is unknown");
        return;
      end
      if (decoder.expected.size() == 0) begin
        if (!out_previous_stalled || pins.cfg_out_ready) fail($sformatf("reply word %h with no reply due", pins.cfg_out_data));
        if (pins.cfg_out_ready) begin
          out_previous_stalled = 0;
        end
        return;
      end
      if (pins.cfg_out_ready) begin
        reply_word expected;
        logic [31:0] now_value;
        bit ok;
        expected = decoder.expected.pop_front();
        if (!replies.exists(expected.packet)) replies[expected.packet] = new();
        replies[expected.packet].words.push_back(pins.cfg_out_data);
        if (pins.cfg_out_last !== expected.last)
          fail($sformatf("packet %0d: reply word %h has last %b, expected %b", expected.packet, pins.cfg_out_data, pins.cfg_out_last, expected.last));
        if (expected.is_data) begin
          if (!replies[expected.packet].unchecked) begin
            ok = (pins.cfg_out_data === expected.snapshot);
            if (!ok && model.read_register(expected.target, expected.address, now_value)) ok = (pins.cfg_out_data === now_value);
            if (!ok)
              fail($sformatf("read of target %0d address %h: %h, model %h", expected.target, expected.address, pins.cfg_out_data, expected.snapshot));
          end
        end else if (pins.cfg_out_data !== expected.data) begin
          fail($sformatf("packet %0d: status word %h, expected %h", expected.packet, pins.cfg_out_data, expected.data));
        end
        if (expected.last) begin
          replies[expected.packet].done = 1;
          model.close_all(CHANGE_CONFIG, cycle + 2);
        end
      end
    endfunction

    function automatic void feed_model();
      if (in_reset || !started) return;
      for (int port = 0; port < PORTS; port++) begin
        if (pins.tx_valid[port]) begin
          model.symbol_in(port, cycle, pins.tx_symbol[16*port +: 16]);
          if (model.frames[$].usage == FRAME_USED) begin
            latency_tx[port].push_back(cycle);
            if (measure_pair_latency)
              for (int lane = 0; lane < LANES; lane++) pair_pending[LANES*port + lane].push_back(cycle);
          end
        end
        if (pins.afe_valid[port]) model.afe_in(port, pins.afe_sample[48*port +: 48]);
        if (pins.err_valid[port]) model.error_in(port, cycle, pins.err_sample[40*port +: 40]);
      end
      model.end_cycle(cycle);
    endfunction

    // Waiting

    task automatic wait_cycles(int count);
      repeat (count) @(posedge pins.clk);
    endtask

    task automatic wait_frames(int count);
      repeat (count * FRAME) @(posedge pins.clk);
    endtask

    // Configuration access

    function automatic logic [31:0] header_word(int op, int target, int count, int address);
      return {4'(op), 4'(target), 8'(count), 16'(address)};
    endfunction

    function automatic int queue_packet(logic [31:0] words[$], bit lasts[$], bit unchecked);
      int id;
      packet_counter += 1;
      id = packet_counter;
      replies[id] = new();
      replies[id].unchecked = unchecked;
      foreach (words[i]) begin
        send_data.push_back(words[i]);
        send_last.push_back(lasts[i]);
        send_packet.push_back(id);
      end
      return id;
    endfunction

    task automatic wait_reply(int id, output packet_reply reply);
      int waited;
      waited = 0;
      while (!replies[id].done && !replies[id].aborted) begin
        @(posedge pins.clk);
        waited += 1;
        if (waited > 20000) begin
          fail($sformatf("no reply to packet %0d", id));
          break;
        end
      end
      reply = replies[id];
    endtask

    // Send a packet as given and wait for its reply
    task automatic transfer(logic [31:0] words[$], bit lasts[$], output packet_reply reply, input bit unchecked = 0);
      int id;
      id = queue_packet(words, lasts, unchecked);
      wait_reply(id, reply);
    endtask

    task automatic cfg_write(int target, int address, logic [31:0] values[$], bit expect_ok = 1);
      logic [31:0] words[$];
      bit lasts[$];
      packet_reply reply;
      words.push_back(header_word(2, target, values.size(), address));
      lasts.push_back(0);
      foreach (values[i]) begin
        words.push_back(values[i]);
        lasts.push_back(i == values.size() - 1);
      end
      transfer(words, lasts, reply);
      if (reply.words.size() > 0 && reply.words[$][28] != !expect_ok)
        fail($sformatf("write of target %0d address %h: status %h where the test expects %s",
                       target, address, reply.words[$], expect_ok ? "done" : "an error"));
    endtask

    task automatic cfg_write1(int target, int address, logic [31:0] value, bit expect_ok = 1);
      logic [31:0] values[$];
      values.push_back(value);
      cfg_write(target, address, values, expect_ok);
    endtask

    task automatic cfg_read(int target, int address, int count, output logic [31:0] values[$], input bit unchecked = 0);
      logic [31:0] words[$];
      bit lasts[$];
      packet_reply reply;
      words.push_back(header_word(1, target, count, address));
      lasts.push_back(1);
      transfer(words, lasts, reply, unchecked);
      values.delete();
      for (int i = 1; i < reply.words.size(); i++) values.push_back(reply.words[i]);
    endtask

    task automatic cfg_read1(int target, int address, output logic [31:0] value, input bit unchecked = 0);
      logic [31:0] values[$];
      cfg_read(target, address, 1, values, unchecked);
      value = values.size() > 0 ? values[0] : 32'hDEAD_BEEF;
    endtask

    task automatic expect_register(int target, int address, logic [31:0] expected, string what);
      logic [31:0] value;
      cfg_read1(target, address, value, 1);
      if (value !== expected) fail($sformatf("%s: read %h, expected %h", what, value, expected));
    endtask

    // TAP access

    task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
      @(negedge pins.tck);
      pins.tms = tms_value;
      pins.tdi = tdi_value;
      @(posedge pins.tck);
      tdo_value = pins.tdo;
    endtask

    task automatic tap_reset();
      @(negedge pins.tck);
      pins.trst_n = 0;
      pins.tms = 1;
      repeat (4) @(posedge pins.tck);
      tap_release();
    endtask

    // Raise trst_n and reach Run-Test/Idle on the third edge, where the synchronized reset lets go
    task automatic tap_release();
      bit unused;
      @(negedge pins.tck);
      pins.trst_n = 1;
      pins.tms = 0;
      pins.tdi = 0;
      @(posedge pins.tck);
      tap_step(1, 0, unused);
      tap_step(0, 0, unused);
      tdo_check = 1;
    endtask

    task automatic tap_instruction(logic [3:0] code);
      bit out;
      logic [3:0] captured;
      tap_step(1, 0, out);
      tap_step(1, 0, out);
      tap_step(0, 0, out);
      tap_step(0, 0, out);
      for (int i = 0; i < 4; i++) begin
        tap_step(i == 3, code[i], out);
        captured[i] = out;
      end
      tap_step(1, 0, out);
      tap_step(0, 0, out);
      if (captured !== 4'b0001) fail($sformatf("instruction register captured %b, expected 0001", captured));
    endtask

    // Shift two bits, wait in Pause-IR, then shift the other two through Exit2-IR
    task automatic tap_instruction_paused(logic [3:0] code);
      bit out;
      logic [3:0] captured;
      tap_step(1, 0, out);
      tap_step(1, 0, out);
      tap_step(0, 0, out);
      tap_step(0, 0, out);
      tap_step(0, code[0], out);
      captured[0] = out;
      tap_step(1, code[1], out);
      captured[1] = out;
      tap_step(0, 0, out);
      tap_step(0, 0, out);
      tap_step(0, 0, out);
      tap_step(1, 0, out);
      tap_step(0, 0, out);
      tap_step(0, code[2], out);
      captured[2] = out;
      tap_step(1, code[3], out);
      captured[3] = out;
      tap_step(1, 0, out);
      tap_step(0, 0, out);
      if (captured !== 4'b0001) fail($sformatf("paused instruction scan captured %b, expected 0001", captured));
    endtask

    task automatic tap_data(int bits, logic [63:0] value_in, output logic [63:0] value_out, output longint update_cycle);
      bit out;
      value_out = 0;
      tap_step(1, 0, out);
      tap_step(0, 0, out);
      tap_step(0, 0, out);
      for (int i = 0; i < bits; i++) begin
        tap_step(i == bits - 1, value_in[i], out);
        value_out[i] = out;
      end
      tap_step(1, 0, out);
      update_cycle = cycle;
      tap_step(0, 0, out);
    endtask

    task automatic tap_read_idcode(string when);
      logic [63:0] value;
      longint unused;
      tap_data(32, 64'h0, value, unused);
      if (value[31:0] !== TOP_ID_VALUE) fail($sformatf("IDCODE %s: %h", when, value[31:0]));
    endtask

    task automatic tap_read_bist_status(output logic [25:0] status);
      logic [63:0] value;
      longint unused;
      tap_instruction(IR_BIST_STATUS);
      tap_data(26, 64'h0, value, unused);
      status = value[25:0];
    endtask

    // BIST through the TAP, with the status polled on the configuration stream
    task automatic run_bist(logic [23:0] expected_flags, bit with_access_checks);
      logic [63:0] unused_value;
      longint update_cycle;
      logic [31:0] status;
      bit seen_running;
      bit seen_done;
      longint first_running;
      longint last_running;
      int polls;
      tap_instruction(IR_BIST_RUN);
      tap_data(1, 64'h0, unused_value, update_cycle);
      bist_window = 1;
      bist_valid_cycles.delete();
      tap_data(1, 64'h1, unused_value, update_cycle);
      note("BIST requested");
      model.bist_clear(update_cycle);
      model.bist_running = 1;
      model.bist_flags = 0;
      model.bist_done = 0;
      seen_running = 0;
      seen_done = 0;
      first_running = 0;
      last_running = 0;
      polls = 0;
      while (!seen_done && polls < 400) begin
        cfg_read1(9, 'h10, status, 1);
        polls += 1;
        if (status[25] && status[24]) fail($sformatf("BIST_STATUS %h is running and done at once", status));
        if (status[25]) begin
          if (seen_done) fail("BIST running again after done");
          if (!seen_running) first_running = cycle;
          seen_running = 1;
          last_running = cycle;
          if (status[23:0] & ~expected_flags) fail($sformatf("BIST_STATUS %h flags a good SRAM while running", status));
          if (with_access_checks && polls == 2) begin
            logic [31:0] words[$];
            bit lasts[$];
            packet_reply reply;
            logic [31:0] value;
            words.push_back(header_word(1, 5, 1, 'h100));
            lasts.push_back(1);
            transfer(words, lasts, reply);
            if (reply.words.size() != 1 || reply.words[0][31:28] != 4'h1) fail("coefficient read during BIST did not fail");
            cfg_read1(2, 'h002, value);
          end
        end else if (status[24] && !seen_running) begin
          // Take done only after running, since an earlier run's done stays until this run starts
          continue;
        end else if (status[24]) begin
          seen_done = 1;
          if (status[23:0] !== expected_flags)
            fail($sformatf("BIST flags %h, expected %h", status[23:0], expected_flags));
        end else if (seen_running) begin
          fail($sformatf("BIST_STATUS %h after running is neither running nor done", status));
        end
      end
      if (!seen_done) fail("BIST did not finish");
      if (!seen_running) fail("BIST finished without being seen running");
      if (seen_done && seen_running && cycle - first_running > 720)
        fail($sformatf("BIST ran for more than %0d cycles", cycle - first_running));
      foreach (bist_valid_cycles[i])
        if (bist_valid_cycles[i] >= first_running && bist_valid_cycles[i] <= last_running)
          fail($sformatf("ec_valid high in cycle %0d while BIST was running", bist_valid_cycles[i]));
      note($sformatf("BIST done after %0d polls, flags %h", polls, status[23:0]));
      model.bist_running = 0;
      model.bist_done = 1;
      model.bist_flags = expected_flags;
      wait_cycles(20);
      model.close_all(CHANGE_BIST, cycle);
      bist_window = 0;
    endtask

    // Traffic control

    function automatic void start_traffic(int port, int phase);
      port_phase[port] = phase;
      burst_left[port] = 0;
      port_active[port] = 1;
    endfunction

    function automatic void start_burst(int port, int phase, int symbols);
      port_phase[port] = phase;
      burst_left[port] = symbols;
      port_active[port] = 1;
    endfunction

    task automatic stop_traffic(int port);
      port_active[port] = 0;
      wait_frames(4);
    endtask

    task automatic wait_quiet();
      while (port_active[0] || port_active[1]) @(posedge pins.clk);
      wait_frames(4);
    endtask

    // Build each pair's echo and NEXT response, in AFE steps per symbol level
    function automatic void build_channel(real echo_gain, real next_gain);
      for (int pair = 0; pair < PAIRS; pair++) begin
        real shape;
        echo_response[pair][0] = echo_gain * (0.55 + 0.05 * (pair % 3));
        echo_response[pair][1] = echo_gain * 0.9;
        echo_response[pair][2] = -echo_gain * 0.35;
        echo_response[pair][3] = echo_gain * 0.2;
        for (int t = 4; t < ECHO_TAPS; t++) begin
          shape = 0.12 * echo_gain * $exp(-(t - 4) / 28.0);
          echo_response[pair][t] = shape * random_unit();
        end
        for (int i = 0; i < LANES; i++)
          for (int t = 0; t < NEXT_TAPS; t++)
            next_response[pair][i][t] = (i == 0) ? 0.0
              : next_gain * $exp(-t / 6.0) * random_unit();
      end
    endfunction

    function automatic void set_errors(int port, int mode, int k, int offset);
      err_mode[port] = mode;
      err_k[port] = k;
      err_offset[port] = offset;
    endfunction

    function automatic logic [31:0] pair_ctrl(bit adapt, int k, int shift);
      return {13'b0, 3'(shift), 4'b0, 4'(k), 7'b0, adapt};
    endfunction

    // Bring-up

    task automatic bring_up(bit with_tap);
      logic [31:0] value;
      note($sformatf("test %s, seed %0d, clk period %0.6f ns", test_name, seed, period_ns));
      reset_drive = 0;
      if (with_tap) begin
        tck_running = 1;
        pins.trst_n = 0;
        repeat (4) @(posedge pins.tck);
        tap_release();
      end
      wait_cycles(16);
      @(posedge pins.clk);
      reset_drive = 1;
      wait_cycles(12);
      note("reset released");
      begin
        logic [31:0] words[$];
        bit lasts[$];
        packet_reply reply;
        words.push_back(header_word(1, 9, 1, 0));
        lasts.push_back(1);
        transfer(words, lasts, reply);
        if (reply.words.size() != 1 || reply.words[0] !== 32'h1901_0000)
          fail("first packet after reset was not dropped with one error reply");
      end
      cfg_read1(9, 0, value);
      if (value !== TOP_ID_VALUE) fail($sformatf("TOP_ID %h", value));
    endtask

    // Send one symbol on each port, whose frame may or may not be used, to set the phase
    task automatic prime_ports();
      start_burst(0, 1, 1);
      start_burst(1, 4, 1);
      wait_quiet();
    endtask

    // Zero the coefficients by BIST before any sample is judged
    task automatic start_up();
      bring_up(1);
      run_bist(24'h0, 0);
      prime_ports();
    endtask

    // Runs

    task automatic run_workload();
      int cycles;
      logic [31:0] values[$];
      if (!$value$plusargs("cycles=%d", cycles)) cycles = 30000;
      start_up();
      build_channel(16.0, 1.2);
      farend_on = 1;
      afe_offset[0] = 4;
      afe_offset[1] = 2;
      set_errors(0, ERR_SLICER, 2, 16);
      set_errors(1, ERR_SLICER, 2, 18);
      cfg_write1(8, 'h000, pair_ctrl(1, 2, 6));
      note("workload: both ports active, every segment at full precision, adaptation on");
      start_traffic(0, 1);
      start_traffic(1, 4);
      $display("FIGURE workload_from_ns %0d", longint'($realtime));
      wait_frames(20);
      measure_spacing = 1;
      wait_cycles(cycles);
      measure_spacing = 0;
      $display("FIGURE workload_to_ns %0d", longint'($realtime));
      port_active[0] = 0;
      port_active[1] = 0;
      wait_quiet();
      cfg_read(0, 'h040, SEGMENTS, values);
      report_spacing();
      report_latency();
    endtask

    task automatic report_spacing();
      if (spacing_count < 100) begin
        fail($sformatf("only %0d sample spacings measured", spacing_count));
        return;
      end
      note($sformatf("sample spacing over %0d samples: min %0d, max %0d", spacing_count, spacing_min, spacing_max));
      if (spacing_max != FRAME || spacing_min != FRAME)
        fail($sformatf("sample spacing %0d to %0d cycles, expected %0d", spacing_min, spacing_max, FRAME));
      $display("FIGURE cycles_per_sample %g", real'(spacing_sum) / spacing_count);
    endtask

    task automatic report_latency();
      if (latency_max < 0) begin
        fail("no echo latency measured");
        return;
      end
      note($sformatf("echo latency %0d to %0d cycles", latency_min, latency_max));
      if (latency_min != ECHO_LATENCY || latency_max != ECHO_LATENCY)
        fail($sformatf("echo latency %0d to %0d cycles, expected %0d", latency_min, latency_max, ECHO_LATENCY));
      $display("FIGURE echo_latency_cycles %0d", latency_max);
    endtask

    task automatic run_idle();
      int bursts;
      int samples_before;
      start_up();
      build_channel(16.0, 1.2);
      farend_on = 1;
      afe_offset[0] = 3;
      afe_offset[1] = 5;
      set_errors(0, ERR_TRAINING, 0, 15);
      set_errors(1, ERR_TRAINING, 0, 17);
      cfg_write1(8, 'h000, pair_ctrl(1, 0, 7));
      note("idle: training the coefficients before the ports go quiet");
      start_traffic(0, 2);
      start_traffic(1, 5);
      wait_cycles(3000);
      port_active[0] = 0;
      port_active[1] = 0;
      wait_quiet();
      cfg_write1(8, 'h000, pair_ctrl(0, 0, 7));
      set_errors(0, ERR_NONE, 0, 15);
      set_errors(1, ERR_NONE, 0, 15);
      note("idle: both ports quiet, adaptation frozen, refresh bursts only");
      $display("FIGURE idle_from_ns %0d", longint'($realtime));
      samples_before = checked_samples;
      bursts = 0;
      for (int round = 0; round < 8; round++) begin
        int port;
        port = round % 2;
        wait_cycles(900 + $urandom_range(0, 300));
        start_burst(port, port == 0 ? 2 : (round == 5 ? 3 : 5), 8);
        bursts += 1;
      end
      wait_quiet();
      wait_cycles(600);
      $display("FIGURE idle_to_ns %0d", longint'($realtime));
      note($sformatf("idle: %0d refresh bursts, %0d samples checked", bursts, checked_samples - samples_before));
      if (checked_samples - samples_before < bursts * 7 - 1) fail("refresh bursts gave too few samples");
    endtask

    task automatic run_latency();
      logic [31:0] values[$];
      start_up();
      values = '{32'(12000), 32'(-6000), 32'(3000), 32'(1500)};
      cfg_write(8, 'h100, values);
      cfg_write1(8, 'h110, 32'(2000));
      cfg_write1(8, 'h120, 32'(-1500));
      cfg_write1(8, 'h130, 32'(1000));
      afe_override_on = 1;
      afe_offset[0] = 6;
      afe_offset[1] = 1;
      measure_pair_latency = 1;
      previous_sample = pins.ec_sample;
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_latency_min[pair] = 1000;
        pair_latency_max[pair] = -1;
      end
      note("latency: steady traffic, AFE at cycle 6 on port 0 and cycle 1 on port 1");
      fork
        begin
          for (int i = 0; i < 40 * FRAME; i++) begin
            @(posedge pins.clk);
            for (int pair = 0; pair < PAIRS; pair++)
              afe_override[pair] = ((cycle / FRAME) % 2 == 0) ? 1500 - 10 * pair : -1500 + 10 * pair;
          end
        end
        begin
          start_traffic(0, 0);
          start_traffic(1, 3);
          wait_frames(30);
          port_active[0] = 0;
          port_active[1] = 0;
        end
      join
      wait_frames(5);
      note("latency: ports turn active again in their old phase, AFE at its latest cycle");
      afe_offset[1] = 6;
      fork
        begin
          for (int i = 0; i < 12 * FRAME; i++) begin
            @(posedge pins.clk);
            for (int pair = 0; pair < PAIRS; pair++)
              afe_override[pair] = ((cycle / FRAME) % 2 == 0) ? -1800 + 10 * pair : 1800 - 10 * pair;
          end
        end
        begin
          start_burst(0, 0, 6);
          start_burst(1, 3, 6);
        end
      join
      wait_quiet();
      note("latency: a burst in a new phase gives no sample for its first frame");
      start_burst(0, 2, 4);
      wait_quiet();
      measure_pair_latency = 0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        note($sformatf("pair %0d: echo latency %0d to %0d cycles", pair, pair_latency_min[pair], pair_latency_max[pair]));
        if (pair_latency_min[pair] != pair_latency_max[pair] || pair_latency_max[pair] != pair_latency_max[0])
          fail($sformatf("pair %0d latency %0d to %0d differs from pair 0 (%0d)", pair,
                         pair_latency_min[pair], pair_latency_max[pair], pair_latency_max[0]));
        if (pair_latency_max[pair] > latency_max) latency_max = pair_latency_max[pair];
      end
      report_latency();
    endtask

    // Change the LMS step of every pair while both ports are quiet
    task automatic set_lms_shift(int shift);
      port_active[0] = 0;
      port_active[1] = 0;
      wait_quiet();
      for (int pair = 0; pair < PAIRS; pair++) cfg_write1(pair, 'h000, pair_ctrl(1, pair < 4 ? 0 : 3, shift));
      note($sformatf("lms: step 2^%0d", shift));
      start_traffic(0, 0);
      start_traffic(1, 2);
    endtask

    task automatic run_lms();
      logic [31:0] values[$];
      real worst;
      start_up();
      build_channel(16.0, 1.2);
      farend_on = 1;
      afe_offset[0] = 5;
      afe_offset[1] = 1;
      set_errors(0, ERR_TRAINING, 0, 15);
      set_errors(1, ERR_TRAINING, 3, 20);

      // Keep NEXT within segment 1, and gate the other NEXT segments
      for (int pair = 0; pair < PAIRS; pair++)
        for (int i = 1; i < LANES; i++)
          for (int t = 0; t < NEXT_TAPS; t++)
            if (i != 1 || t >= TAPS) next_response[pair][i][t] = 0.0;
      for (int k = 0; k < SEGMENTS; k++) values.push_back((segment_source(k) == 0 || k == 1) ? 32'h3 : 32'h0);
      cfg_write(8, 'h020, values);
      note("lms: adaptation from zero coefficients, error delay 0 on port 0 and 3 on port 1");
      set_lms_shift(7);
      wait_cycles(11000);
      set_lms_shift(5);
      wait_cycles(4000);
      set_lms_shift(3);
      wait_cycles(1500);
      measure_residual = 1;
      wait_cycles(2400);
      measure_residual = 0;
      port_active[0] = 0;
      port_active[1] = 0;
      wait_quiet();
      cfg_write1(8, 'h000, pair_ctrl(0, 0, 3));
      worst = -1000.0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        real ratio;
        ratio = 10.0 * $log10((residual_power[pair] + 1e-9) / (echo_power[pair] + 1e-9));
        note($sformatf("pair %0d: residual %0.1f dB against the raw echo", pair, ratio));
        if (ratio > worst) worst = ratio;
      end
      $display("FIGURE lms_residual_db %0.1f", worst);
      if (worst > -9.0) fail($sformatf("residual only %0.1f dB below the raw echo", -worst));
      cfg_read(0, 'h100, 32, values);
      for (int t = 0; t < 4; t++)
        note($sformatf("pair 0 echo tap %0d: coefficient %0d for a channel of %0.0f", t,
                       to_signed(values[t], 16), 1024.0 * echo_response[0][t]));
      cfg_read(5, 'h100, 32, values);
      cfg_read(7, 'h100 + TAPS * (SEGMENTS - 1), TAPS, values);
      cfg_read(3, 'h060, SEGMENTS, values);
      cfg_read(6, 'h060, SEGMENTS, values);

      // Enable adaptation in traffic soon after the ports wake, at shifted cycles of the frame
      // Every window has an error, but the sign history is still invalid, so no coefficient may move.
      note("lms: adaptation switched on in traffic while the sign history is invalid");
      set_errors(0, ERR_NONE, 0, 15);
      set_errors(1, ERR_NONE, 0, 15);
      foreach (err_fixed[pair]) err_fixed[pair] = (pair % 2) ? -300 : 300;
      err_every_cycle[0] = 1;
      err_every_cycle[1] = 1;
      for (int round = 0; round < 6; round++) begin
        logic [31:0] value;

        // Run with valid signs and read a coefficient of the pairs under test
        start_traffic(0, 0);
        start_traffic(1, 2);
        wait_frames(24);
        cfg_read1(0, 'h100 + round, value);
        cfg_read1(4, 'h100 + round, value);
        port_active[0] = 0;
        port_active[1] = 0;
        wait_quiet();

        // Wake both ports in their old phase and enable adaptation within the first frames
        start_traffic(0, 0);
        start_traffic(1, 2);
        wait_cycles(7 * round);
        cfg_write1(0, 'h000, pair_ctrl(1, 15, 7));
        cfg_write1(4, 'h000, pair_ctrl(1, 15, 7));
        wait_frames(6);
        port_active[0] = 0;
        port_active[1] = 0;
        wait_quiet();
        cfg_write1(0, 'h000, pair_ctrl(0, 15, 7));
        cfg_write1(4, 'h000, pair_ctrl(0, 15, 7));
      end
      err_every_cycle[0] = 0;
      err_every_cycle[1] = 0;
      for (int k = 0; k < SEGMENTS; k++) begin
        cfg_read(0, 'h100 + TAPS * k, 2, values);
        cfg_read(4, 'h100 + TAPS * k, 2, values);
      end

      // Stop adaptation in traffic, so that each pair's write lands at another cycle of the frame
      // The last frames before the write may or may not adapt, so the samples are left unchecked and
      // each coefficient read back is held to the steps that it can have taken since the last read.
      for (int pair = 0; pair < PAIRS; pair++) pair_unchecked[pair] = 1;
      for (int round = 0; round < 6; round++) begin
        int first[PAIRS][SEGMENTS][2];
        longint started;
        int steps[PAIRS];
        for (int pair = 0; pair < PAIRS; pair++) read_tracked(pair, first[pair]);
        started = cycle;
        set_lms_shift(3);
        wait_frames(12 + round);
        wait_cycles(round);
        note($sformatf("lms: adaptation switched off in traffic, round %0d", round));
        for (int pair = 0; pair < PAIRS; pair++) begin
          cfg_write1(pair, 'h000, pair_ctrl(0, pair < 4 ? 0 : 3, 3));
          steps[pair] = int'((cycle - started) / (FRAME * ROWS)) + 2;
        end
        port_active[0] = 0;
        port_active[1] = 0;
        wait_quiet();
        for (int pair = 0; pair < PAIRS; pair++) check_tracked(pair, first[pair], steps[pair]);
      end
    endtask

    // Read the first two taps of every segment
    task automatic read_tracked(int pair, output int taps[SEGMENTS][2]);
      logic [31:0] values[$];
      for (int k = 0; k < SEGMENTS; k++) begin
        cfg_read(pair, 'h100 + TAPS * k, 2, values, 1);
        for (int j = 0; j < 2; j++) taps[k][j] = values.size() > j ? to_signed(values[j], 16) : 'h7FFF_FFFF;
      end
    endtask

    task automatic check_tracked(int pair, int first[SEGMENTS][2], int steps);
      int last[SEGMENTS][2];
      int worst;
      read_tracked(pair, last);
      worst = 0;
      for (int k = 0; k < SEGMENTS; k++)
        for (int j = 0; j < 2; j++) begin
          int moved;
          moved = last[k][j] > first[k][j] ? last[k][j] - first[k][j] : first[k][j] - last[k][j];
          if (moved > worst) worst = moved;
          if (moved > steps * (1 << 3))
            fail($sformatf("pair %0d COEF[%0d][%0d] moved from %0d to %0d, more than %0d LMS steps",
                           pair, k, j, first[k][j], last[k][j], steps));
        end
      note($sformatf("pair %0d: coefficients moved by at most %0d", pair, worst));
    endtask

    // Every segment gets one coefficient, so its energy is the square of magnitude >> 7
    task automatic write_energies(int pair, int magnitudes[SEGMENTS]);
      for (int k = 0; k < SEGMENTS; k++)
        cfg_write1(pair, 'h100 + TAPS * k + (k % TAPS), 32'(128 * magnitudes[k] * ((k % 2) ? -1 : 1)));
    endtask

    task automatic check_policy(string when);
      logic [31:0] values[$];
      logic [31:0] value;
      for (int p = 0; p < PAIRS; p++) begin
        if (!model.policy_en[p]) continue;
        cfg_read(p, 'h020, SEGMENTS, values);
        model.close_views(p, CHANGE_POLICY, cycle);
        cfg_read(p, 'h040, SEGMENTS, values);
        cfg_read1(9, 'h08 + p, value, 1);
        if (value[13:8] !== 6'(model.record[p]) ||
            (value[5:0] !== 6'(model.step_after[p]) && value[5:0] !== 6'(model.step_before[p])))
          fail($sformatf("POLICY_STEP[%0d] %h, model record %0d and steps %0d or %0d", p, value,
                         model.record[p], model.step_before[p], model.step_after[p]));
        note($sformatf("%s: pair %0d has %0d steps in force, record %0d", when, p, model.steps_in_force(p), model.record[p]));
      end
      cfg_read1(9, 'h03, value);
      cfg_read1(9, 'h11, value);
    endtask

    task automatic wait_window(int pair);
      int seen;
      seen = model.windows_ended[pair];
      while (model.windows_ended[pair] == seen) @(posedge pins.clk);
      note($sformatf("error window %0d of pair %0d ended", model.windows_ended[pair], pair));
      wait_cycles(600);
    endtask

    // Segments that the first policy step must pick
    localparam int LOWEST_BY_ENERGY = SEGMENTS - 1;
    localparam int LOWEST_BY_COST = SEGMENTS - 4;

    task automatic run_policy();
      int energies2[SEGMENTS];
      int energies6[SEGMENTS];
      logic [31:0] values[$];
      logic [31:0] value;
      start_up();
      build_channel(8.0, 0.8);

      // Pair 6 has one segment at 12 bits so its cost decides, the others rank by energy alone
      // Energies 36 and 49 differ by less than bit 4 of 49, so a lost bit of the energy changes the choice.
      for (int k = 0; k < SEGMENTS; k++) begin
        energies2[k] = 33 + (7 * k) % 23;
        energies6[k] = 34 + (5 * k) % 19;
      end
      energies2[LOWEST_BY_ENERGY] = 6;
      energies2[0] = 7;
      energies6[LOWEST_BY_COST] = 14;
      energies6[SEGMENTS - 1] = 12;
      for (int p = 0; p < PAIRS; p++) write_energies(p, p == 6 ? energies6 : energies2);
      cfg_write1(6, 'h020 + LOWEST_BY_COST, 2);
      cfg_write1(2, 'h002, 5000);
      cfg_write1(6, 'h002, 5000);
      cfg_write1(8, 'h000, pair_ctrl(1, 0, 0));
      cfg_write1(9, 'h01, 32'hFF);
      cfg_read1(9, 'h01, value);
      afe_offset[0] = 3;
      afe_offset[1] = 4;
      foreach (err_fixed[p]) err_fixed[p] = 0;
      err_every_cycle[0] = 1;
      err_every_cycle[1] = 1;
      note("policy: every pair under the policy, one error every cycle");
      start_traffic(0, 1);
      start_traffic(1, 2);
      wait_frames(12);
      cfg_read(2, 'h060, SEGMENTS, values);
      cfg_read(6, 'h060, SEGMENTS, values);

      wait_window(2);
      note($sformatf("policy: pair 2 lowered segment %0d, pair 6 segment %0d",
                     model.policy_last_segment[2], model.policy_last_segment[6]));
      if (model.policy_last_segment[2] != LOWEST_BY_ENERGY || model.policy_last_segment[6] != LOWEST_BY_COST)
        fail($sformatf("the bench's energy table no longer ranks segments %0d and %0d lowest", LOWEST_BY_ENERGY, LOWEST_BY_COST));
      check_policy("window 1");
      for (int p = 0; p < PAIRS; p++) cfg_read(p, 'h003, 2, values);
      cfg_read1(2, 'h003, value);
      cfg_read1(2, 'h004, value);

      // Freeze adaptation on a quiet port, so the row counter stays known
      port_active[0] = 0;
      port_active[1] = 0;
      wait_quiet();
      cfg_write1(2, 'h000, pair_ctrl(0, 0, 0));
      cfg_write1(6, 'h000, pair_ctrl(0, 0, 0));
      start_traffic(0, 1);
      start_traffic(1, 2);
      wait_cycles(1500);
      note("policy: errors on pairs 2 and 6 cross the top of the window");
      err_fixed[2] = 40;
      err_fixed[6] = -40;
      wait_cycles(10);
      err_fixed[2] = 0;
      err_fixed[6] = 0;
      wait_cycles(40);
      expect_register(9, 'h11, 32'h44, "GUARD_STATUS after the crossing");
      cfg_read(2, 'h040, SEGMENTS, values);
      cfg_read1(6, 'h001, value);

      wait_window(2);
      check_policy("window 2");
      wait_window(2);
      check_policy("window 3");
      wait_window(2);
      check_policy("window 4");
      if (model.policy_last_segment[2] != -1 || model.policy_last_segment[6] != -1)
        fail("the policy still took a step in window 4");
      if (model.steps_in_force(2) != 0 || model.record[2] != 1 || model.policy_steps_taken[2] != 1)
        fail("pair 2 did not hold at the setting before its guard event");
      if (model.steps_in_force(6) != 1 || model.record[6] != 2 || model.policy_steps_taken[6] != 2)
        fail("pair 6 did not walk back to the setting before its guard event");
      cfg_read1(2, 'h003, value);
      cfg_read1(2, 'h004, value);
      cfg_write1(9, 'h03, 32'h04);
      cfg_read1(9, 'h03, value);
      port_active[0] = 0;
      port_active[1] = 0;
      err_every_cycle[0] = 0;
      err_every_cycle[1] = 0;
      wait_quiet();
    endtask

    // Wait for the next window of a pair to end and return the cycle of its last error
    task automatic wait_window_end(int pair, output longint ended);
      int seen;
      seen = model.windows_ended[pair];
      while (model.windows_ended[pair] == seen) @(posedge pins.clk);
      ended = cycle;
      note($sformatf("error window %0d of pair %0d ended", model.windows_ended[pair], pair));
      wait_cycles(600);
    endtask

    task automatic run_policy_frame();
      int energies2[SEGMENTS];
      int energies6[SEGMENTS];
      longint ended[3];
      logic [31:0] values[$];
      logic [31:0] value;
      start_up();
      build_channel(8.0, 0.8);
      for (int k = 0; k < SEGMENTS; k++) begin
        energies2[k] = 33 + (7 * k) % 23;
        energies6[k] = 34 + (5 * k) % 19;
      end
      energies2[LOWEST_BY_ENERGY] = 6;
      energies2[0] = 7;
      energies6[LOWEST_BY_COST] = 14;
      energies6[SEGMENTS - 1] = 12;
      for (int p = 0; p < PAIRS; p++) write_energies(p, p == 6 ? energies6 : energies2);
      cfg_write1(6, 'h020 + LOWEST_BY_COST, 2);
      cfg_write1(2, 'h002, 5000);
      cfg_write1(6, 'h002, 5000);
      cfg_write1(8, 'h000, pair_ctrl(1, 0, 0));
      cfg_write1(9, 'h01, 32'hFF);
      afe_offset[0] = 3;
      afe_offset[1] = 4;
      foreach (err_fixed[p]) err_fixed[p] = 0;
      set_errors(0, ERR_FIXED, 0, 15);
      set_errors(1, ERR_FIXED, 0, 17);
      note("policy_frame: every pair under the policy, one error a frame");
      start_traffic(0, 1);
      start_traffic(1, 2);

      // Two whole windows at one error a frame
      wait_window_end(2, ended[0]);
      if (model.policy_last_segment[2] != LOWEST_BY_ENERGY || model.policy_last_segment[6] != LOWEST_BY_COST)
        fail($sformatf("pair 2 lowered segment %0d and pair 6 segment %0d, expected %0d and %0d",
                       model.policy_last_segment[2], model.policy_last_segment[6], LOWEST_BY_ENERGY, LOWEST_BY_COST));
      check_policy("window 1");
      wait_window_end(2, ended[1]);
      check_policy("window 2");
      note($sformatf("policy_frame: window 2 took %0d cycles", ended[1] - ended[0]));
      if (ended[1] - ended[0] != WINDOW_ERRORS * FRAME)
        fail($sformatf("window 2 took %0d cycles, expected %0d", ended[1] - ended[0], WINDOW_ERRORS * FRAME));
      // Pair 6 starts with one segment at 12 bits, so it has a step more
      if (model.steps_in_force(2) != 2 || model.steps_in_force(6) != 3)
        fail($sformatf("steps in force %0d and %0d after two windows, expected 2 and 3",
                       model.steps_in_force(2), model.steps_in_force(6)));

      // Cross the top of the window with one error on pairs 2 and 6, adaptation frozen on a quiet port
      port_active[0] = 0;
      port_active[1] = 0;
      wait_quiet();
      cfg_write1(2, 'h000, pair_ctrl(0, 0, 0));
      cfg_write1(6, 'h000, pair_ctrl(0, 0, 0));
      start_traffic(0, 1);
      start_traffic(1, 2);
      wait_frames(250);
      note("policy_frame: one error on pairs 2 and 6 crosses the top of the window");
      err_fixed[2] = 101;
      err_fixed[6] = -101;
      wait_frames(1);
      err_fixed[2] = 0;
      err_fixed[6] = 0;
      wait_frames(40);
      expect_register(9, 'h11, 32'h44, "GUARD_STATUS after the crossing");
      wait_window_end(2, ended[2]);
      check_policy("window 3");
      if (model.record[2] != 2 || model.record[6] != 3 || model.steps_in_force(2) != 0 || model.steps_in_force(6) != 0)
        fail($sformatf("records %0d and %0d, steps in force %0d and %0d after the guard event, expected 2, 3, 0 and 0",
                       model.record[2], model.record[6], model.steps_in_force(2), model.steps_in_force(6)));
      expect_register(9, 'h11, 32'h0, "GUARD_STATUS after the policy cleared the guard");
      port_active[0] = 0;
      port_active[1] = 0;
      set_errors(0, ERR_NONE, 0, 15);
      set_errors(1, ERR_NONE, 0, 15);
      wait_quiet();
    endtask

    task automatic run_guard();
      int modes3[SEGMENTS];
      int energies[SEGMENTS];
      int values4[LANES];
      logic [31:0] value;
      logic [31:0] values[$];
      start_up();
      for (int k = 0; k < SEGMENTS; k++) energies[k] = 90 - (78 * k) / (SEGMENTS - 1);
      write_energies(3, energies);
      write_energies(4, energies);
      for (int k = 0; k < SEGMENTS; k++) modes3[k] = k % 4;
      for (int k = 0; k < SEGMENTS; k++) values.push_back(32'(modes3[k]));
      cfg_write(3, 'h020, values);
      values.delete();
      for (int k = 0; k < SEGMENTS; k++) values.push_back(k == 0 ? 32'h1 : 32'h0);
      cfg_write(4, 'h020, values);
      cfg_write1(3, 'h002, 1000);
      cfg_write1(4, 'h002, 777);
      cfg_read(3, 'h040, SEGMENTS, values);
      cfg_read(4, 'h040, SEGMENTS, values);
      afe_offset[0] = 2;
      afe_offset[1] = 6;
      note("guard: pairs 3 and 4 at reduced precision, error power rising to the top of the window");
      start_traffic(0, 3);
      start_traffic(1, 0);
      wait_frames(10);
      for (int i = 0; i < 5; i++) begin
        values4 = '{0, 0, 0, 20};
        push_error(0, cycle + 3 + 6 * i, values4);
      end
      values4 = '{39, 0, 0, 0};
      push_error(1, cycle + 4, values4);
      wait_cycles(60);
      note("guard: running power equal to the top, no guard yet");
      expect_register(9, 'h11, 32'h0, "GUARD_STATUS at the top of the window");
      cfg_read(3, 'h040, SEGMENTS, values);
      values4 = '{0, 0, 0, 1};
      push_error(0, cycle + 5, values4);
      values4 = '{6, 0, 0, 0};
      push_error(1, cycle + 9, values4);
      wait_cycles(40);
      expect_register(9, 'h11, 32'h18, "GUARD_STATUS after the crossing");
      cfg_read(3, 'h040, SEGMENTS, values);
      foreach (values[k]) if (values[k] !== 32'h3) fail($sformatf("SEG_CTRL[%0d] of pair 3 is %h under the guard", k, values[k]));
      cfg_read(4, 'h040, SEGMENTS, values);
      cfg_read(3, 'h020, SEGMENTS, values);
      cfg_read1(3, 'h001, value);
      wait_frames(20);
      note("guard: a write of 0 keeps the guard, a write of 1 clears it");
      cfg_write1(3, 'h001, 0);
      expect_register(3, 'h001, 32'h1, "GUARD after writing 0");
      cfg_write1(3, 'h001, 1);
      cfg_read(3, 'h040, SEGMENTS, values);
      expect_register(9, 'h11, 32'h10, "GUARD_STATUS after clearing pair 3");
      wait_frames(20);
      cfg_write1(8, 'h001, 1);
      expect_register(9, 'h11, 32'h0, "GUARD_STATUS after the broadcast clear");
      cfg_read(4, 'h040, SEGMENTS, values);
      wait_frames(20);
      port_active[0] = 0;
      port_active[1] = 0;
      wait_quiet();
    endtask

    // Read one coefficient and check it lies within the LMS steps taken since it was written
    task automatic check_written(int pair, int k, int j, int written, longint since, int step, string when);
      logic [31:0] value;
      int read_value;
      longint steps;
      cfg_read1(pair, 'h100 + TAPS * k + j, value, 1);
      read_value = to_signed(value, 16);
      steps = (cycle - since) / (FRAME * ROWS) + 2;
      if (read_value > written + steps * step || read_value < written - steps * step)
        fail($sformatf("pair %0d COEF[%0d][%0d] read %0d %s, written %0d, at most %0d LMS steps of %0d",
                       pair, k, j, read_value, when, written, steps, step));
    endtask

    task automatic run_config();
      logic [31:0] values[$];
      logic [31:0] words[$];
      bit lasts[$];
      logic [31:0] value;
      packet_reply reply;
      longint written_at;
      start_up();
      build_channel(12.0, 1.0);
      farend_on = 1;
      afe_offset[0] = 1;
      afe_offset[1] = 3;

      note("config: register reads and writes to pairs, broadcast and top");
      cfg_write1(1, 'h000, 32'hFFFF_FFFE);
      cfg_read1(1, 'h000, value);
      cfg_write1(1, 'h000, 32'h0);
      cfg_write1(8, 'h002, 32'h1234_5678);
      for (int p = 0; p < PAIRS; p++) cfg_read1(p, 'h002, value);
      cfg_write1(0, 'h003, 32'hFFFF);
      cfg_read(0, 'h000, 5, values);
      values.delete();
      for (int k = 0; k < SEGMENTS; k++) values.push_back(32'(k % 4) | 32'hFFFF_FFF0);
      cfg_write(7, 'h020, values);
      cfg_read(7, 'h020, SEGMENTS, values);
      cfg_read(7, 'h040, SEGMENTS, values);
      values.delete();
      for (int k = 0; k < SEGMENTS; k++) values.push_back(32'h3);
      cfg_write(7, 'h020, values);
      cfg_read(7, 'h060, SEGMENTS, values);
      cfg_write1(9, 'h02, 32'hFF0A_0B0C);
      cfg_read1(9, 'h02, value);
      cfg_write1(9, 'h00, 32'h0);
      cfg_read(9, 'h00, 4, values);
      cfg_read(9, 'h08, 8, values);
      cfg_read(9, 'h10, 2, values);
      cfg_write1(9, 'h11, 32'hFF);
      values = '{32'h0000_7FFF, 32'h0000_8000, 32'hFFFF_0001, 32'h0000_1234};
      cfg_write(4, 'h100 + TAPS * SEGMENTS - 4, values);
      cfg_read(4, 'h100 + TAPS * SEGMENTS - 4, 4, values);

      note("config: malformed headers, each followed by a good packet");
      for (int i = 0; i < 12; i++) begin
        logic [31:0] bad;
        case (i)
          0: bad = header_word(0, 1, 1, 0);
          1: bad = header_word(3, 1, 1, 0);
          2: bad = header_word(15, 1, 1, 0);
          3: bad = header_word(1, 10, 1, 0);
          4: bad = header_word(2, 15, 1, 0);
          5: bad = header_word(1, 2, 0, 0);
          6: bad = header_word(1, 8, 1, 0);
          7: bad = header_word(1, 3, 1, 'h200);
          8: bad = header_word(2, 3, 1, 'h800);
          9: bad = header_word(1, 9, 1, 'h100);
          10: bad = header_word(2, 9, 1, 'h12);
          default: bad = header_word(2, 8, 0, 'h2);
        endcase
        words.delete();
        lasts.delete();
        words.push_back(bad);
        lasts.push_back(bad[31:28] != 4'h2);
        if (bad[31:28] == 4'h2) begin
          words.push_back(32'h5555_0000 + i);
          lasts.push_back(0);
          words.push_back(32'hAAAA_0000 + i);
          lasts.push_back(1);
        end
        transfer(words, lasts, reply);
        if (reply.words.size() != 1 || reply.words[0][31:28] != 4'h1)
          fail($sformatf("malformed header %h did not get one error reply", bad));
        cfg_read1(i % 8, 'h002, value);
      end

      note("config: short and long write packets");
      words = '{header_word(2, 5, 3, 'h020), 32'h1, 32'h2};
      lasts = '{0, 0, 1};
      transfer(words, lasts, reply);
      cfg_read(5, 'h020, 3, values);
      words = '{header_word(2, 5, 1, 'h002)};
      lasts = '{1};
      transfer(words, lasts, reply);
      cfg_read1(5, 'h002, value);
      words = '{header_word(2, 6, 2, 'h021), 32'h0, 32'h1, 32'h2, 32'h3};
      lasts = '{0, 0, 0, 0, 1};
      transfer(words, lasts, reply);
      cfg_read(6, 'h020, 4, values);
      words = '{header_word(1, 6, 1, 'h002), 32'h0};
      lasts = '{0, 1};
      transfer(words, lasts, reply);
      cfg_read1(6, 'h002, value);
      values = '{32'h3, 32'h3, 32'h3};
      cfg_write(5, 'h020, values);
      values = '{32'h3, 32'h3, 32'h3};
      cfg_write(6, 'h020, values);

      // Load rows 4 and 3 of every pair and all rows of pair 0 with -32768 and large magnitudes on every lane
      note("config: energies of full-scale rows");
      for (int k = 0; k < SEGMENTS; k++) begin
        values.delete();
        for (int j = 0; j < TAPS; j++) begin
          int magnitude;
          magnitude = (j % 5 == 4) ? 32767 : $urandom_range(8192, 32767);
          if ((j + k / BANKS) % 2 == 0) values.push_back(32'h8000);
          else values.push_back(32'($urandom_range(0, 1) ? magnitude : -magnitude));
        end
        cfg_write(k < 2 * BANKS ? 8 : 0, 'h100 + TAPS * k, values);
      end
      cfg_write1(8, 'h000, pair_ctrl(1, 0, 0));
      start_traffic(0, 4);
      start_traffic(1, 1);
      wait_frames(2 * ROWS + 2);
      port_active[0] = 0;
      port_active[1] = 0;
      wait_quiet();
      cfg_write1(8, 'h000, pair_ctrl(0, 0, 0));
      for (int p = 0; p < PAIRS; p++) cfg_read(p, 'h060, SEGMENTS, values);
      for (int k = 0; k < SEGMENTS; k++) begin
        values.delete();
        for (int j = 0; j < TAPS; j++) values.push_back(32'h0);
        cfg_write(k < 2 * BANKS ? 8 : 0, 'h100 + TAPS * k, values);
      end

      note("config: accesses under traffic with both streams stalling");
      start_traffic(0, 4);
      start_traffic(1, 1);
      cfg_in_gaps = 1;
      cfg_out_stalls = 1;
      for (int i = 0; i < 40; i++) begin
        int pair;
        int k;
        pair = $urandom_range(0, 7);
        k = $urandom_range(0, SEGMENTS - 1);
        case ($urandom_range(0, 4))
          0: cfg_write1(pair, 'h100 + TAPS * k + $urandom_range(0, 15), 32'($urandom_range(0, 65535)));
          1: cfg_read(pair, 'h100 + TAPS * k, $urandom_range(1, 16), values);
          2: cfg_write1(pair, 'h002, $urandom);
          3: cfg_read(pair, 'h000, 5, values);
          default: cfg_read(9, 'h00, 4, values);
        endcase
        wait_cycles($urandom_range(0, 20));
      end
      cfg_in_gaps = 0;
      cfg_out_stalls = 0;
      wait_cycles(20);

      note("config: coefficient read and write of a gated segment and on a quiet port");
      cfg_write1(1, 'h027, 0);
      wait_frames(3);
      cfg_write1(1, 'h100 + TAPS * 7 + 3, 32'h0000_4321);
      wait_frames(3);
      cfg_read1(1, 'h100 + TAPS * 7 + 3, value);
      cfg_write1(1, 'h027, 3);
      port_active[1] = 0;
      wait_frames(6);
      cfg_write1(6, 'h100 + TAPS * 2 + 9, 32'h0000_BEEF);
      wait_frames(2);
      cfg_read1(6, 'h100 + TAPS * 2 + 9, value);
      cfg_read1(6, 'h100 + TAPS * SEGMENTS - 1, value);
      note($sformatf("config: %0d single-word replies checked against their bound", bound_checked));
      if (bound_checked < 10) fail("too few replies checked against the reply bound");

      note("config: SEG_MODE belongs to the policy while POLICY_EN is set");
      cfg_write1(9, 'h01, 32'h20);
      cfg_write1(5, 'h023, 1, 0);
      cfg_read1(5, 'h023, value);
      cfg_write1(8, 'h024, 2, 0);
      cfg_read1(4, 'h024, value);
      cfg_read1(5, 'h024, value);
      cfg_write1(9, 'h01, 32'h0);
      cfg_write1(5, 'h023, 3);
      cfg_write1(8, 'h024, 3);

      note("config: coefficient writes to rows that the LMS is updating on pair 6");
      set_errors(1, ERR_TRAINING, 0, 16);
      cfg_write1(6, 'h000, pair_ctrl(1, 0, 4));
      pair_unchecked[6] = 1;
      start_traffic(1, 1);
      wait_frames(20);
      // Land the writes at every cycle of the frame
      for (int i = 0; i < 18; i++) begin
        int k;
        int j;
        int written;
        k = (i * 4) % SEGMENTS;
        j = (i * 5) % TAPS;
        written = (i % 2) ? -20000 + i : 20000 - i;
        wait_cycles(i % FRAME);
        written_at = cycle;
        cfg_write1(6, 'h100 + TAPS * k + j, 32'(written));
        check_written(6, k, j, written, written_at, 16, "at once");
        wait_frames(12);
        check_written(6, k, j, written, written_at, 16, "later");
      end
      note("config: two close writes to one row");
      for (int i = 0; i < 6; i++) begin
        int k;
        k = (i * 7 + 2) % SEGMENTS;
        wait_cycles(i);
        written_at = cycle;
        cfg_write1(6, 'h100 + TAPS * k + 2, 32'(15000 + i));
        cfg_write1(6, 'h100 + TAPS * k + 9, 32'(-15000 - i));
        check_written(6, k, 2, 15000 + i, written_at, 16, "after the second write");
        check_written(6, k, 9, -15000 - i, written_at, 16, "after the second write");
      end
      stop_traffic(1);
      cfg_write1(6, 'h000, pair_ctrl(0, 0, 4));
      set_errors(1, ERR_NONE, 0, 16);
      cfg_read(6, 'h100, TAPS * SEGMENTS, values, 1);
      foreach (values[i]) model.set_coefficient(6, i / TAPS, i % TAPS, int'(values[i][15:0]));
      pair_unchecked[6] = 0;
      held[6] = observed(6);
      note("config: pair 6 checked again from its read-back coefficients");
      start_traffic(1, 1);
      wait_frames(30);
      port_active[0] = 0;
      port_active[1] = 0;
      wait_quiet();
    endtask

    task automatic run_reset();
      logic [31:0] values[$];
      logic [31:0] value;
      logic [31:0] words[$];
      bit lasts[$];
      packet_reply reply;
      int id;
      logic [25:0] status;
      start_up();
      build_channel(12.0, 1.0);
      values = '{32'(9000), 32'(-4000), 32'(2500)};
      cfg_write(8, 'h100, values);
      cfg_write1(8, 'h100 + TAPS * (SEGMENTS - 1), 32'(700));
      cfg_write1(8, 'h000, pair_ctrl(1, 1, 3));
      set_errors(0, ERR_FIXED, 1, 17);
      set_errors(1, ERR_FIXED, 1, 19);
      afe_offset[0] = 2;
      afe_offset[1] = 4;
      start_traffic(0, 5);
      start_traffic(1, 0);
      wait_frames(40);
      tap_read_bist_status(status);
      if (status !== {2'b01, 24'h0}) fail($sformatf("BIST_STATUS through the TAP %h before rst_n", status));

      note("reset: rst_n alone in mid-traffic while the TAP reads through it");
      reset_drive = 0;
      port_active[0] = 0;
      port_active[1] = 0;
      wait_cycles(20);
      tap_read_bist_status(status);
      if (status !== 26'h0) fail($sformatf("BIST_STATUS through the TAP %h during rst_n", status));
      tap_instruction(IR_IDCODE);
      tap_read_idcode("during rst_n");

      note("reset: a packet offered in the first cycle after rst_n");
      words = '{header_word(1, 9, 1, 'h00)};
      lasts = '{1};
      id = queue_packet(words, lasts, 0);
      reset_drive = 1;
      wait_reply(id, reply);
      if (reply.words.size() != 1 || reply.words[0] !== 32'h1901_0000)
        fail("packet offered in the first cycle after rst_n was not dropped with one error");
      cfg_read1(9, 'h00, value);
      expect_register(9, 'h10, 32'h0, "BIST_STATUS after rst_n with the request high");
      cfg_read(0, 'h000, 5, values);
      cfg_read(1, 'h100, 3, values);

      // Send the first symbols after rst_n without AFE samples, so the held sample is its reset value
      note("reset: samples after rst_n before any AFE sample");
      afe_quiet = 1;
      start_burst(0, 5, 1);
      start_burst(1, 0, 1);
      wait_quiet();
      start_burst(0, 5, 3);
      start_burst(1, 0, 3);
      wait_quiet();
      afe_quiet = 0;
      cfg_write1(8, 'h000, pair_ctrl(1, 1, 3));
      start_traffic(0, 5);
      start_traffic(1, 0);
      wait_frames(60);

      note("reset: rst_n in mid-traffic and in mid-packet");
      cfg_in_gaps = 1;
      words.delete();
      lasts.delete();
      words.push_back(header_word(2, 0, SEGMENTS, 'h020));
      lasts.push_back(0);
      for (int k = 0; k < SEGMENTS; k++) begin
        words.push_back(32'h1);
        lasts.push_back(k == SEGMENTS - 1);
      end
      id = queue_packet(words, lasts, 0);
      while (send_data.size() > 8) @(posedge pins.clk);
      reset_drive = 0;
      port_active[0] = 0;
      port_active[1] = 0;
      wait_cycles(40);
      reset_drive = 1;
      wait_reply(id, reply);
      if (reply.words.size() != 1 || reply.words[0][31:28] != 4'h1)
        fail("the rest of the packet cut by rst_n did not end in one error reply");
      cfg_in_gaps = 0;
      cfg_read(0, 'h020, SEGMENTS, values);
      cfg_read(0, 'h000, 5, values);
      expect_register(9, 'h10, 32'h0, "BIST_STATUS after the second rst_n");
      start_burst(0, 5, 1);
      start_burst(1, 0, 1);
      wait_quiet();
      note("reset: normal operation after the reset");
      cfg_write1(8, 'h000, pair_ctrl(1, 1, 3));
      start_traffic(0, 5);
      start_traffic(1, 0);
      wait_frames(60);
      expect_register(9, 'h10, 32'h0, "BIST_STATUS in traffic after rst_n");
      port_active[0] = 0;
      port_active[1] = 0;
      wait_quiet();
    endtask

    task automatic run_tap();
      logic [63:0] value;
      longint unused;
      logic [31:0] register_value;
      logic [25:0] status;
      logic [31:0] values[$];
      bit unused_bit;
      start_up();
      build_channel(12.0, 1.0);
      values = '{32'(8000), 32'(-3000)};
      cfg_write(8, 'h100, values);
      afe_offset[0] = 3;
      afe_offset[1] = 3;
      start_traffic(0, 2);
      start_traffic(1, 3);
      wait_frames(10);
      note("tap: IDCODE, BYPASS and BIST_STATUS under traffic");
      tap_instruction(IR_IDCODE);
      tap_read_idcode("after IDCODE");
      tap_instruction(IR_BYPASS);
      tap_data(9, 64'h1A5, value, unused);
      if (value[8:0] !== 9'h14A) fail($sformatf("BYPASS shifted out %h for 1A5", value[8:0]));
      tap_instruction(4'b0101);
      tap_data(5, 64'h13, value, unused);
      if (value[4:0] !== 5'h06) fail($sformatf("code 0101 shifted out %h, expected BYPASS", value[4:0]));
      tap_read_bist_status(status);
      if (status !== {2'b01, 24'h0}) fail($sformatf("BIST_STATUS through the TAP %h", status));

      note("tap: an instruction shifted in two halves with Pause-IR between them");
      tap_instruction(IR_BYPASS);
      tap_instruction_paused(IR_IDCODE);
      tap_read_idcode("after a paused instruction scan");

      note("tap: trst_n alone in mid-traffic, then a TAP access in the first cycle after");
      tap_instruction(IR_BYPASS);
      @(negedge pins.tck);
      pins.trst_n = 0;
      repeat (3) @(posedge pins.tck);
      tap_release();
      tap_read_idcode("after trst_n");
      cfg_read1(9, 'h10, register_value);

      note("tap: five TMS high cycles select IDCODE again");
      tap_instruction(IR_BYPASS);
      repeat (5) tap_step(1, 0, unused_bit);
      tap_step(0, 0, unused_bit);
      tap_read_idcode("after TMS reset");
      wait_frames(20);
      port_active[0] = 0;
      port_active[1] = 0;
      wait_quiet();
      cfg_read1(9, 'h10, register_value);
    endtask

    localparam int STUCK_PAIR = 5;

    task automatic run_bist_test();
      logic [31:0] values[$];
      logic [31:0] value;
      logic [25:0] status;
      string path;
      string fault_sram;
      int stuck_pair;
      int bank;
      int bit_index;
      // Fault an SRAM outside pair 0, whose partition a gate netlist can replace with other names
      stuck_pair = STUCK_PAIR;
      bank = BANKS - 1;
      if ($value$plusargs("fault_sram=%s", fault_sram) &&
          ($sscanf(fault_sram, "%d:%d", stuck_pair, bank) != 2 || stuck_pair < 0 || stuck_pair >= PAIRS ||
           bank < 0 || bank >= BANKS))
        $fatal(1, "+fault_sram=%s must be PAIR:BANK", fault_sram);
      path = $sformatf("u_pair%0d.*banks[%0d].", stuck_pair, bank);
      bit_index = 37;

      note("bist: TCK stopped and trst_n never asserted, traffic with every segment gated");
      bring_up(0);
      values.delete();
      for (int k = 0; k < SEGMENTS; k++) values.push_back(32'h0);
      cfg_write(8, 'h020, values);
      prime_ports();
      values = '{32'h1111, 32'h2222, 32'h3333};
      cfg_write(3, 'h150, values);
      afe_offset[0] = 4;
      afe_offset[1] = 6;
      start_traffic(0, 0);
      start_traffic(1, 5);
      for (int i = 0; i < 6; i++) begin
        wait_frames(40);
        expect_register(9, 'h10, 32'h0, "BIST_STATUS with TCK stopped");
      end
      cfg_read(3, 'h150, 3, values);
      port_active[0] = 0;
      port_active[1] = 0;
      wait_quiet();

      note($sformatf("bist: SRAM %s read with bit %0d stuck at 0", path, bit_index));
      fakeram7_fault_pkg::stuck_path = path;
      fakeram7_fault_pkg::stuck_bit = bit_index;
      model.stuck_pair = stuck_pair;
      model.stuck_bank = bank;
      model.stuck_bit = bit_index;
      model.stuck_value = 0;
      tck_running = 1;
      tap_reset();

      // Keep every segment gated until BIST has defined the coefficients
      start_traffic(0, 0);
      start_traffic(1, 5);
      wait_frames(20);
      run_bist(24'(1) << (BANKS * stuck_pair + bank), 1);
      tap_read_bist_status(status);
      if (status !== {2'b01, 24'(1) << (BANKS * stuck_pair + bank)}) fail($sformatf("BIST_STATUS through the TAP %h", status));
      values.delete();
      for (int k = 0; k < SEGMENTS; k++) values.push_back(32'h3);
      cfg_write(8, 'h020, values);
      wait_frames(30);
      port_active[0] = 0;
      port_active[1] = 0;
      wait_quiet();
      note("bist: every coefficient reads zero");
      for (int p = 0; p < PAIRS; p++) begin
        cfg_read(p, 'h100, TAPS * SEGMENTS, values, 1);
        foreach (values[i]) if (values[i] !== 32'h0) begin
          fail($sformatf("pair %0d COEF[%0d][%0d] reads %h after BIST", p, i / TAPS, i % TAPS, values[i]));
          break;
        end
      end

      // Fail every SRAM, then check that rst_n clears every flag
      note("bist: every SRAM read with a stuck bit, then rst_n");
      values.delete();
      for (int k = 0; k < SEGMENTS; k++) values.push_back(32'h0);
      cfg_write(8, 'h020, values);
      fakeram7_fault_pkg::stuck_path = "u_pair";
      model.stuck_pair = -1;
      run_bist(24'((longint'(1) << SRAMS) - 1), 0);
      fakeram7_fault_pkg::stuck_path = "";
      reset_drive = 0;
      wait_cycles(20);
      reset_drive = 1;
      wait_cycles(12);
      cfg_read1(9, 'h00, value);
      expect_register(9, 'h10, 32'h0, "BIST_STATUS after rst_n that follows a failing run");
      tap_read_bist_status(status);
      if (status !== 26'h0) fail($sformatf("BIST_STATUS through the TAP %h after rst_n", status));
    endtask

    // Main sequence
    task automatic run();
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833333;
      void'($urandom(seed));
      latency_max = -1;
      latency_min = 1000;
      spacing_min = 1000;
      spacing_max = 0;
      for (int port = 0; port < PORTS; port++) begin
        afe_offset[port] = 3;
        err_offset[port] = 15;
        last_symbol[port] = -100;
      end
      build_channel(12.0, 1.0);
      case (test_name)
        "workload": run_workload();
        "idle": run_idle();
        "latency": run_latency();
        "lms": run_lms();
        "policy": run_policy();
        "guard": run_guard();
        "policy_frame": run_policy_frame();
        "config": run_config();
        "reset": run_reset();
        "tap": run_tap();
        "bist": run_bist_test();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      wait_cycles(40);
      if (model.maybe_adapt_warnings > 0) fail("adaptation was on in a frame whose use the bench could not know");
      note($sformatf("%0d samples checked, %0d failures", checked_samples, failures));
      if (checked_samples == 0 && test_name != "config") fail("no sample was checked");
      if (failures == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d checks failed", failures);
    endtask

  endclass

  gacrux_ec_bench bench;

  // Clock at the period given, in whole picoseconds
  initial begin
    real period_ns;
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833333;
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - high;
    forever begin
      #(low) pins.clk = 1;
      #(high) pins.clk = 0;
    end
  end

  // Run TCK at 25 MHz while asked, out of step with clk
  initial begin
    #7.3;
    forever begin
      if (bench != null && bench.tck_running) begin
        #20 pins.tck = 1;
        #20 pins.tck = 0;
      end else begin
        #20;
      end
    end
  end

  // TDO must change only after a falling edge of TCK
  always @(pins.tdo) if (bench != null && bench.tdo_check && pins.tck !== 1'b0) bench.fail("tdo changed while tck was high");

  // Step every cycle at the falling edge of clk
  initial begin
    bench = new();
    bench.pins = pins;
    forever begin
      @(negedge pins.clk);
      bench.cycle_step();
    end
  end

  initial begin
    #1;
    bench.run();
    $finish;
  end

  // Watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit)) limit = 90000;
    #(limit * 0.833333);
    $display("BENCH FAIL watchdog after %0d cycles", bench.cycle);
    $finish;
  end

endmodule
