// Gacrux-EC reference model

package ec_model_pkg;

  localparam int PAIRS = 8;
  localparam int PORTS = 2;
  localparam int LANES = 4;
  localparam int BANKS = 2;
  localparam int ROWS = 5;
  localparam int SEGMENTS = ROWS * BANKS;
  localparam int TAPS = 16;
  localparam int ECHO_TAPS = TAPS * (SEGMENTS - 6);
  localparam int NEXT_TAPS = 2 * TAPS;
  localparam int SRAMS = PAIRS * BANKS;
  localparam int HISTORY = 256;
  localparam int FRAME = 6;
  localparam int ECHO_LATENCY = 13;
  localparam int WINDOW_ERRORS = 8192;
  localparam int REGISTER_REPLY_BOUND = 12;
  localparam int COEFFICIENT_REPLY_BOUND = 32;
  localparam longint OPEN = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam logic [31:0] TOP_ID_VALUE = 32'h10EC0001;
  localparam logic [23:0] COST_RESET = 24'h040608;

  // Frame decisions
  typedef enum int {FRAME_UNUSED, FRAME_USED, FRAME_MAYBE} frame_use_t;

  // Origins of a coefficient or control change
  typedef enum int {CHANGE_CONFIG, CHANGE_GUARD, CHANGE_POLICY, CHANGE_BIST} change_t;

  function automatic int pam_level(logic [3:0] code);
    int magnitude;
    magnitude = 2 * int'(code[2:0]) + 1;
    return code[3] ? -magnitude : magnitude;
  endfunction

  function automatic int sign_of(longint value);
    if (value > 0) return 1;
    if (value < 0) return -1;
    return 0;
  endfunction

  function automatic int saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) << (bits - 1)) - 1;
    low = -(longint'(1) << (bits - 1));
    if (value > high) return int'(high);
    if (value < low) return int'(low);
    return int'(value);
  endfunction

  function automatic int to_signed(logic [31:0] value, int bits);
    logic [31:0] shifted;
    shifted = value << (32 - bits);
    return $signed(shifted) >>> (32 - bits);
  endfunction

  // Segment placement
  function automatic int segment_bank(int k);
    return k % BANKS;
  endfunction

  function automatic int segment_row(int k);
    return 4 - k / BANKS;
  endfunction

  function automatic int row_segment(int row, int bank);
    return BANKS * (4 - row) + bank;
  endfunction

  // Return 0 for an echo segment, i for NEXT of pair +i
  function automatic int segment_source(int k);
    if (k == 0) return 0;
    if (k <= 3) return k;
    if (k < SEGMENTS - 3) return 0;
    return k - (SEGMENTS - 3) + 1;
  endfunction

  function automatic int segment_first_tap(int k);
    if (k <= 3) return 0;
    if (k < SEGMENTS - 3) return TAPS * (k - 3);
    return TAPS;
  endfunction

  // Hold the low bits at zero as the mode says
  function automatic int quantize(int coefficient, int mode);
    case (mode)
      3: return coefficient;
      2: return coefficient & ~32'hF;
      1: return coefficient & ~32'hFF;
      default: return 0;
    endcase
  endfunction

  function automatic int tap_energy(int coefficient);
    int magnitude;
    magnitude = coefficient < 0 ? -coefficient : coefficient;
    if (magnitude > 32767) magnitude = 32767;
    magnitude = magnitude >> 7;
    return magnitude * magnitude;
  endfunction

  // Coefficients and control in force, with the time window of its change
  // A write, a guard event, a policy step or BIST lands at a cycle that is only bounded, so a frame
  // whose reads overlap that window may take either view, or the old one for its first rows read.
  class pair_view;
    int coef[SEGMENTS][TAPS];
    int ctrl[SEGMENTS];
    longint from_low;
    longint from_high;
    change_t origin;

    function pair_view copy();
      pair_view other;
      other = new();
      other.coef = coef;
      other.ctrl = ctrl;
      other.from_low = from_low;
      other.from_high = from_high;
      other.origin = origin;
      return other;
    endfunction
  endclass

  class frame_record;
    int port;
    longint cycle;
    longint index;
    frame_use_t usage;
    longint estimate[LANES][$];
  endclass

  class lms_write;
    longint land;
    int pair;
    int segment;
    int row[TAPS];
  endclass

  class sample_expect;
    longint cycle;
    longint tx_cycle;
    frame_use_t usage;
    int value[LANES][$];
  endclass

  class error_entry;
    longint cycle;
    int value[LANES];
  endclass

  class reply_word;
    int packet;
    logic [31:0] data;
    bit last;
    bit is_data;
    logic [31:0] snapshot;
    int target;
    int address;
  endclass

  // Partition and top state
  class ec_model;

    // Pair registers
    bit adapt_en[PAIRS];
    int err_delay[PAIRS];
    int lms_shift[PAIRS];
    bit guard[PAIRS];
    logic [31:0] err_floor[PAIRS];
    logic [31:0] err_power[PAIRS];
    int window_count[PAIRS];
    longint running_power[PAIRS];
    int error_count[PAIRS];
    int mode[PAIRS][SEGMENTS];
    int energy[PAIRS][SEGMENTS];
    int row_counter[PAIRS];
    pair_view views[PAIRS][$];

    // Top registers
    logic [7:0] policy_en;
    logic [23:0] cost;
    bit has_record[PAIRS];
    int record[PAIRS];
    int steps_at_guard[PAIRS];
    int step_before[PAIRS];
    int step_after[PAIRS];
    logic [23:0] bist_flags;
    bit bist_done;
    bit bist_running;

    // Ports
    bit phase_known[PORTS];
    longint last_symbol_cycle[PORTS];
    longint frame_index[PORTS];
    longint run_start[PORTS];
    logic [3:0] history[PORTS][HISTORY][LANES];
    int afe_last[PAIRS];
    error_entry errors[PORTS][$];
    frame_record frames[$];
    lms_write writes[$];
    sample_expect expect_queue[PORTS][$];

    // Events for the bench
    int windows_ended[PAIRS];
    int maybe_adapt_warnings;
    int policy_steps_taken[PAIRS];
    int policy_last_segment[PAIRS];

    // Stuck SRAM bit seen by every read of one bank
    int stuck_pair;
    int stuck_bank;
    int stuck_bit;
    int stuck_value;

    function new();
      stuck_pair = -1;
      for (int p = 0; p < PAIRS; p++) begin
        pair_view view;
        view = new();
        for (int k = 0; k < SEGMENTS; k++) begin
          view.ctrl[k] = 3;
          for (int j = 0; j < TAPS; j++) view.coef[k][j] = 0;
        end
        view.from_low = 0;
        view.from_high = 0;
        view.origin = CHANGE_CONFIG;
        views[p].push_back(view);
      end
      reset(0);
    endfunction

    // Return every clk register to its reset value
    function void reset(longint cycle);
      pair_view view;
      for (int p = 0; p < PAIRS; p++) begin
        adapt_en[p] = 0;
        err_delay[p] = 0;
        lms_shift[p] = 0;
        guard[p] = 0;
        err_floor[p] = 32'hFFFF_FFFF;
        err_power[p] = 0;
        window_count[p] = 0;
        running_power[p] = 0;
        error_count[p] = 0;
        row_counter[p] = 0;
        afe_last[p] = 0;
        has_record[p] = 0;
        record[p] = 0;
        steps_at_guard[p] = 0;
        step_before[p] = 0;
        step_after[p] = 0;
        for (int k = 0; k < SEGMENTS; k++) begin
          mode[p][k] = 3;
          energy[p][k] = 0;
        end
        view = views[p][$].copy();
        for (int k = 0; k < SEGMENTS; k++) view.ctrl[k] = 3;
        view.from_low = cycle;
        view.from_high = cycle;
        views[p].delete();
        views[p].push_back(view);
      end
      policy_en = 0;
      cost = COST_RESET;
      bist_flags = 0;
      bist_done = 0;
      bist_running = 0;
      for (int port = 0; port < PORTS; port++) begin
        phase_known[port] = 0;
        frame_index[port] += 2;
        run_start[port] = frame_index[port] + 1;
        errors[port].delete();
        expect_queue[port].delete();
      end
      frames.delete();
      writes.delete();
    endfunction

    // Views

    function int ctrl_of(int pair, int k);
      return guard[pair] ? 3 : mode[pair][k];
    endfunction

    // Start a new view whose change lands somewhere in [low, high]
    function pair_view open_view(int pair, longint low, longint high, change_t origin);
      pair_view view;
      view = views[pair][$].copy();
      view.from_low = low;
      view.from_high = high;
      view.origin = origin;
      views[pair].push_back(view);
      return view;
    endfunction

    function void refresh_ctrl(int pair, longint low, longint high, change_t origin);
      pair_view view;
      bit same;
      same = 1;
      for (int k = 0; k < SEGMENTS; k++)
        if (views[pair][$].ctrl[k] != ctrl_of(pair, k)) same = 0;
      if (same) return;
      view = open_view(pair, low, high, origin);
      for (int k = 0; k < SEGMENTS; k++) view.ctrl[k] = ctrl_of(pair, k);
    endfunction

    // Close open windows of one origin once their end is seen
    function void close_views(int pair, change_t origin, longint cycle);
      foreach (views[pair][i])
        if (views[pair][i].origin == origin && views[pair][i].from_high == OPEN)
          views[pair][i].from_high = cycle;
    endfunction

    function void close_all(change_t origin, longint cycle);
      for (int p = 0; p < PAIRS; p++) close_views(p, origin, cycle);
    endfunction

    function void prune_views(longint cycle);
      for (int p = 0; p < PAIRS; p++)
        while (views[p].size() > 1 && views[p][1].from_high != OPEN && views[p][1].from_high + 40 < cycle)
          void'(views[p].pop_front());
    endfunction

    // Coefficient as a read of the store returns it
    function int stored_coefficient(int pair, int k, int j);
      int value;
      value = views[pair][$].coef[k][j];
      if (pair == stuck_pair && segment_bank(k) == stuck_bank && stuck_bit / TAPS == j) begin
        if (stuck_value) value = value | (1 << (stuck_bit % TAPS));
        else value = value & ~(1 << (stuck_bit % TAPS));
        value = to_signed(value, 16);
      end
      return value;
    endfunction

    function void write_coefficient(int pair, int k, int j, int value, longint cycle);
      pair_view view;
      view = open_view(pair, cycle, OPEN, CHANGE_CONFIG);
      view.coef[k][j] = to_signed(value, 16);
    endfunction

    // Load one coefficient without a change window, for a store read back
    function void set_coefficient(int pair, int k, int j, int value);
      foreach (views[pair][i]) views[pair][i].coef[k][j] = to_signed(value, 16);
    endfunction

    // BIST leaves every row at zero
    function void bist_clear(longint cycle);
      for (int p = 0; p < PAIRS; p++) begin
        pair_view view;
        view = open_view(p, cycle, OPEN, CHANGE_BIST);
        for (int k = 0; k < SEGMENTS; k++)
          for (int j = 0; j < TAPS; j++) view.coef[k][j] = 0;
        if (p == stuck_pair)
          for (int k = 0; k < SEGMENTS; k++)
            if (segment_bank(k) == stuck_bank)
              for (int j = 0; j < TAPS; j++) view.coef[k][j] = stored_coefficient(p, k, j);
      end
    endfunction

    // History

    function int tap_level(int port, int lane, longint index);
      if (index < run_start[port] || index > frame_index[port]) return 0;
      if (frame_index[port] - index >= HISTORY) return 0;
      return pam_level(history[port][index % HISTORY][lane]);
    endfunction

    function int steps_in_force(int pair);
      int steps;
      steps = 0;
      for (int k = 0; k < SEGMENTS; k++) steps += 3 - mode[pair][k];
      return steps;
    endfunction

    // Inputs at the pins

    function void symbol_in(int port, longint cycle, logic [15:0] symbols);
      frame_record frame;
      longint gap;
      frame = new();
      frame.port = port;
      frame.cycle = cycle;
      if (!phase_known[port]) begin
        frame.usage = FRAME_MAYBE;
        frame_index[port] += 1;
        run_start[port] = frame_index[port];
      end else begin
        gap = cycle - last_symbol_cycle[port];
        frame.usage = (gap % FRAME == 0) ? FRAME_USED : FRAME_UNUSED;
        frame_index[port] += (gap + FRAME - 1) / FRAME;
        if (gap > FRAME) run_start[port] = frame_index[port];
      end
      phase_known[port] = 1;
      last_symbol_cycle[port] = cycle;
      for (int lane = 0; lane < LANES; lane++)
        history[port][frame_index[port] % HISTORY][lane] = symbols[4*lane +: 4];
      frame.index = frame_index[port];
      frames.push_back(frame);
    endfunction

    function void afe_in(int port, logic [47:0] samples);
      for (int lane = 0; lane < LANES; lane++)
        afe_last[LANES*port + lane] = to_signed(32'(samples[12*lane +: 12]), 12);
    endfunction

    function void error_in(int port, longint cycle, logic [39:0] samples);
      error_entry entry;
      entry = new();
      entry.cycle = cycle;
      for (int lane = 0; lane < LANES; lane++)
        entry.value[lane] = to_signed(32'(samples[10*lane +: 10]), 10);
      errors[port].push_back(entry);
      while (errors[port].size() > 0 && errors[port][0].cycle < cycle - 64) void'(errors[port].pop_front());
      for (int lane = 0; lane < LANES; lane++) begin
        int pair;
        pair = LANES * port + lane;
        running_power[pair] += longint'(entry.value[lane]) * entry.value[lane];
        error_count[pair] += 1;
        if (running_power[pair] > 2 * longint'(err_floor[pair]) && !guard[pair]) begin
          guard[pair] = 1;
          steps_at_guard[pair] = steps_in_force(pair);
          refresh_ctrl(pair, cycle + 1, cycle + 12, CHANGE_GUARD);
        end
        if (error_count[pair] == WINDOW_ERRORS) begin
          err_power[pair] = running_power[pair][31:0];
          window_count[pair] = (window_count[pair] + 1) & 16'hFFFF;
          running_power[pair] = 0;
          error_count[pair] = 0;
          windows_ended[pair] += 1;
          if (policy_en[pair]) policy_act(pair, cycle);
        end
      end
    endfunction

    // Policy, once per window of a pair it owns
    function void policy_act(int pair, longint cycle);
      int steps;
      int chosen;
      longint best_energy;
      int best_cost;
      steps = steps_in_force(pair);
      step_before[pair] = steps;
      if (guard[pair]) begin
        for (int k = 0; k < SEGMENTS; k++) mode[pair][k] = 3;
        has_record[pair] = 1;
        record[pair] = steps_at_guard[pair];
        guard[pair] = 0;
        policy_last_segment[pair] = -1;
      end else if (err_power[pair] < err_floor[pair] && (!has_record[pair] || steps + 1 <= record[pair] - 1)) begin
        chosen = -1;
        best_energy = 0;
        best_cost = 1;
        for (int k = 0; k < SEGMENTS; k++) begin
          int level_cost;
          if (mode[pair][k] == 0) continue;
          level_cost = int'(cost[8*(mode[pair][k]-1) +: 8]);
          if (chosen < 0 || longint'(energy[pair][k]) * best_cost < best_energy * level_cost) begin
            chosen = k;
            best_energy = energy[pair][k];
            best_cost = level_cost;
          end
        end
        if (chosen >= 0) begin
          mode[pair][chosen] -= 1;
          policy_steps_taken[pair] += 1;
        end
        policy_last_segment[pair] = chosen;
      end else begin
        policy_last_segment[pair] = -1;
      end
      step_after[pair] = steps_in_force(pair);
      refresh_ctrl(pair, cycle, OPEN, CHANGE_POLICY);
    endfunction

    // Frame processing

    function longint segment_estimate(int pair, pair_view view, int k, longint index);
      int port;
      int lane;
      int source_lane;
      int first;
      longint sum;
      port = pair / LANES;
      lane = pair % LANES;
      source_lane = (lane + segment_source(k)) % LANES;
      first = segment_first_tap(k);
      sum = 0;
      if (view.ctrl[k] == 0) return 0;
      for (int j = 0; j < TAPS; j++)
        sum += longint'(quantize(view.coef[k][j], view.ctrl[k])) * tap_level(port, source_lane, index - (first + j));
      return sum;
    endfunction

    // Collect E(n) for every view that can be in force while the frame reads its rows
    function void estimate_frame(frame_record frame);
      int port;
      int possible[$];
      port = frame.port;
      for (int lane = 0; lane < LANES; lane++) begin
        int pair;
        pair = LANES * port + lane;
        possible.delete();
        foreach (views[pair][i]) begin
          bit started;
          bit still;
          started = (i == 0) || views[pair][i].from_low <= frame.cycle + 5;
          still = (i == views[pair].size() - 1) || views[pair][i+1].from_high >= frame.cycle - 1;
          if (started && still) possible.push_back(i);
        end
        if (possible.size() == 1) begin
          longint sum;
          sum = 0;
          for (int k = 0; k < SEGMENTS; k++) sum += segment_estimate(pair, views[pair][possible[0]], k, frame.index);
          frame.estimate[lane].push_back(sum);
        end else begin
          for (int v = 0; v + 1 < possible.size(); v++) begin
            longint older[SEGMENTS];
            longint newer[SEGMENTS];
            for (int k = 0; k < SEGMENTS; k++) begin
              older[k] = segment_estimate(pair, views[pair][possible[v]], k, frame.index);
              newer[k] = segment_estimate(pair, views[pair][possible[v+1]], k, frame.index);
            end
            for (int cut = 0; cut <= ROWS; cut++) begin
              longint sum;
              bit known;
              sum = 0;
              for (int k = 0; k < SEGMENTS; k++) sum += (segment_row(k) < cut) ? older[k] : newer[k];
              known = 0;
              foreach (frame.estimate[lane][e]) if (frame.estimate[lane][e] == sum) known = 1;
              if (!known) frame.estimate[lane].push_back(sum);
            end
          end
        end
      end
    endfunction

    // Sign-sign LMS on row u of every bank
    function void adapt_frame(frame_record frame);
      int port;
      port = frame.port;
      for (int lane = 0; lane < LANES; lane++) begin
        int pair;
        int row;
        bit fresh;
        int error;
        pair_view view;
        pair = LANES * port + lane;
        if (!adapt_en[pair]) continue;
        if (frame.usage == FRAME_MAYBE) begin
          maybe_adapt_warnings += 1;
          continue;
        end
        if (frame.usage != FRAME_USED || bist_running) continue;
        row = row_counter[pair];
        fresh = 0;
        error = 0;
        foreach (errors[port][e])
          if (errors[port][e].cycle >= frame.cycle - 9 && errors[port][e].cycle <= frame.cycle - 4) begin
            fresh = 1;
            error = errors[port][e].value[lane];
          end
        view = views[pair][$];
        for (int bank = 0; bank < BANKS; bank++) begin
          int k;
          int source_lane;
          int first;
          lms_write update;
          k = row_segment(row, bank);
          if (view.ctrl[k] == 0) continue;
          energy[pair][k] = 0;
          for (int j = 0; j < TAPS; j++) energy[pair][k] += tap_energy(view.coef[k][j]);
          if (!fresh || error == 0) continue;
          source_lane = (lane + segment_source(k)) % LANES;
          first = segment_first_tap(k);
          update = new();
          update.land = frame.cycle + 11;
          update.pair = pair;
          update.segment = k;
          for (int j = 0; j < TAPS; j++) begin
            int level;
            level = tap_level(port, source_lane, frame.index - 4 - err_delay[pair] - (first + j));
            update.row[j] = saturate(longint'(view.coef[k][j]) + sign_of(error) * sign_of(level) * (1 << lms_shift[pair]), 16);
          end
          writes.push_back(update);
        end
        row_counter[pair] = (row + 1) % ROWS;
      end
    endfunction

    function void land_writes(longint cycle);
      while (writes.size() > 0 && writes[0].land < cycle) begin
        lms_write update;
        update = writes.pop_front();
        foreach (views[update.pair][i])
          for (int j = 0; j < TAPS; j++) views[update.pair][i].coef[update.segment][j] = update.row[j];
      end
    endfunction

    // Close the cycle: land writes, read rows of frames that reach cycle 4, give samples at cycle 6
    function void end_cycle(longint cycle);
      land_writes(cycle);
      foreach (frames[i])
        if (frames[i].cycle + 4 == cycle) begin
          estimate_frame(frames[i]);
          adapt_frame(frames[i]);
        end
      while (frames.size() > 0 && frames[0].cycle + 6 <= cycle) begin
        frame_record frame;
        frame = frames.pop_front();
        if (frame.usage != FRAME_UNUSED) begin
          sample_expect sample;
          sample = new();
          sample.cycle = frame.cycle + ECHO_LATENCY;
          sample.tx_cycle = frame.cycle;
          sample.usage = bist_running ? FRAME_MAYBE : frame.usage;
          for (int lane = 0; lane < LANES; lane++) begin
            int pair;
            pair = LANES * frame.port + lane;
            foreach (frame.estimate[lane][e]) begin
              int y;
              bit known;
              y = saturate(4 * longint'(afe_last[pair]) - ((frame.estimate[lane][e] + 128) >>> 8), 14);
              known = 0;
              foreach (sample.value[lane][v]) if (sample.value[lane][v] == y) known = 1;
              if (!known) sample.value[lane].push_back(y);
            end
          end
          expect_queue[frame.port].push_back(sample);
        end
      end
      prune_views(cycle);
    endfunction

    // Registers

    function bit in_map(int target, int address);
      if (target == 9)
        return address <= 3 || (address >= 8 && address <= 8 + PAIRS - 1) || address == 16 || address == 17;
      if (address <= 4) return 1;
      if (address >= 'h20 && address < 'h20 + SEGMENTS) return 1;
      if (address >= 'h40 && address < 'h40 + SEGMENTS) return 1;
      if (address >= 'h60 && address < 'h60 + SEGMENTS) return 1;
      if (address >= 'h100 && address < 'h100 + TAPS * SEGMENTS) return 1;
      return 0;
    endfunction

    function bit is_coefficient(int target, int address);
      return target <= 8 && address >= 'h100;
    endfunction

    // Return 0 when the access fails
    function bit read_register(int target, int address, output logic [31:0] value);
      value = 0;
      if (target == 9) begin
        case (address)
          0: value = TOP_ID_VALUE;
          1: value = {24'b0, policy_en};
          2: value = {8'b0, cost};
          3: for (int p = 0; p < PAIRS; p++) value[p] = has_record[p];
          16: value = {6'b0, bist_running, bist_done, bist_flags};
          17: for (int p = 0; p < PAIRS; p++) value[p] = guard[p];
          default:
            if (address >= 8 && address < 8 + PAIRS)
              value = {18'b0, 6'(record[address-8]), 2'b0, 6'(step_after[address-8])};
        endcase
        return 1;
      end
      if (address >= 'h100) begin
        if (bist_running) return 0;
        value = {16'b0, 16'(stored_coefficient(target, (address - 'h100) / TAPS, (address - 'h100) % TAPS))};
        return 1;
      end
      case (address)
        0: value = {13'b0, 3'(lms_shift[target]), 4'b0, 4'(err_delay[target]), 7'b0, adapt_en[target]};
        1: value = {31'b0, guard[target]};
        2: value = err_floor[target];
        3: value = err_power[target];
        4: value = {16'b0, 16'(window_count[target])};
        default: begin
          if (address >= 'h60) value = {12'b0, 20'(energy[target][address - 'h60])};
          else if (address >= 'h40) value = {30'b0, 2'(ctrl_of(target, address - 'h40))};
          else value = {30'b0, 2'(mode[target][address - 'h20])};
        end
      endcase
      return 1;
    endfunction

    // Return 0 when the access is refused
    function bit write_register(int target, int address, logic [31:0] value, longint cycle);
      if (target == 9) begin
        case (address)
          1: policy_en = value[7:0];
          2: cost = value[23:0];
          3: for (int p = 0; p < PAIRS; p++) if (value[p]) has_record[p] = 0;
          default: ;
        endcase
        return 1;
      end
      if (address >= 'h100) begin
        if (bist_running) return 0;
        write_coefficient(target, (address - 'h100) / TAPS, (address - 'h100) % TAPS, int'(value[15:0]), cycle);
        return 1;
      end
      case (address)
        0: begin
          adapt_en[target] = value[0];
          err_delay[target] = int'(value[11:8]);
          lms_shift[target] = int'(value[18:16]);
        end
        1: if (value[0] && guard[target]) begin
          guard[target] = 0;
          refresh_ctrl(target, cycle, OPEN, CHANGE_CONFIG);
        end
        2: err_floor[target] = value;
        default: begin
          if (address >= 'h20 && address < 'h20 + SEGMENTS) begin
            if (policy_en[target]) return 0;
            mode[target][address - 'h20] = int'(value[1:0]);
            refresh_ctrl(target, cycle, OPEN, CHANGE_CONFIG);
          end
        end
      endcase
      return 1;
    endfunction

  endclass

  // Configuration decoder, word by word as the decoder takes them
  class cfg_decoder;
    ec_model model;
    reply_word expected[$];
    int state;
    bit drop_first;
    logic [31:0] header;
    int header_packet;
    int op;
    int target;
    int count;
    int address;
    int index;
    bit refused;

    function new(ec_model model_handle);
      model = model_handle;
      reset();
    endfunction

    function void reset();
      state = 0;
      drop_first = 1;
      expected.delete();
    endfunction

    function void push(int packet, logic [31:0] data, bit last);
      reply_word word;
      word = new();
      word.packet = packet;
      word.data = data;
      word.last = last;
      word.is_data = 0;
      expected.push_back(word);
    endfunction

    function void push_status(bit failed, bit last);
      push(header_packet, {failed ? 4'h1 : 4'h0, header[27:0]}, last);
    endfunction

    // Apply one register write, to each pair in turn for a broadcast
    function bit write_word(int word_address, logic [31:0] value, longint cycle);
      bit ok;
      ok = 1;
      if (target == 8) begin
        for (int p = 0; p < PAIRS; p++) if (!model.write_register(p, word_address, value, cycle)) ok = 0;
      end else begin
        ok = model.write_register(target, word_address, value, cycle);
      end
      return ok;
    endfunction

    // An error reply carries bits [27:0] of the first word that the decoder took as a header
    function void take(logic [31:0] data, bit last, int packet, longint cycle);
      case (state)
        0: begin
          header = data;
          header_packet = packet;
          if (drop_first) begin
            drop_first = 0;
            if (last) push_status(1, 1);
            else state = 2;
            return;
          end
          op = int'(data[31:28]);
          target = int'(data[27:24]);
          count = int'(data[23:16]);
          address = int'(data[15:0]);
          if (!header_valid()) begin
            if (last) push_status(1, 1);
            else state = 2;
            return;
          end
          if (op == 1) begin
            if (!last) begin
              state = 2;
              return;
            end
            read_packet();
            return;
          end
          if (last) begin
            push_status(1, 1);
            return;
          end
          index = 0;
          refused = 0;
          state = 1;
        end
        1: begin
          if (!write_word(address + index, data, cycle)) refused = 1;
          index += 1;
          if (last) begin
            push_status(refused || index < count, 1);
            state = 0;
          end else if (index == count) begin
            state = 2;
          end
        end
        default: begin
          if (last) begin
            push_status(1, 1);
            state = 0;
          end
        end
      endcase
    endfunction

    function bit header_valid();
      if (op != 1 && op != 2) return 0;
      if (target > 9) return 0;
      if (count == 0) return 0;
      if (op == 1 && target == 8) return 0;
      for (int i = 0; i < count; i++)
        if (!model.in_map(target, address + i)) return 0;
      return 1;
    endfunction

    function void read_packet();
      logic [31:0] value;
      for (int i = 0; i < count; i++) begin
        if (!model.read_register(target, address + i, value)) begin
          push_status(1, 1);
          return;
        end
        if (i == 0) push_status(0, 0);
        begin
          reply_word word;
          word = new();
          word.packet = header_packet;
          word.data = value;
          word.snapshot = value;
          word.last = (i == count - 1);
          word.is_data = 1;
          word.target = target;
          word.address = address + i;
          expected.push_back(word);
        end
      end
    endfunction

  endclass

endpackage
