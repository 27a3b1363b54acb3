package mlse_model_pkg;

  localparam int LANES = 18;
  localparam int WINDOW_SLOTS = 48;
  localparam int WARMUP = 8;
  localparam int ENTRIES = 64;
  localparam int TRAIL_CYCLES = 48;       // trailing warm-up reach after the window's last cycle
  localparam int LLR_LIMIT = 31;

  // Acceptance of a recorded cycle. UNKNOWN stands until the output resolves it.
  localparam byte EMPTY = 0;
  localparam byte ACCEPTED = 1;
  localparam byte UNKNOWN = 2;

  // Datapath copy of the configuration: LEVEL3..LEVEL0 as written, and COEF
  typedef struct packed {
    logic [127:0] level_regs;
    logic [7:0]   coef;
  } setup_t;

  localparam setup_t SETUP_RESET = '{level_regs: 128'h2A2A2A2A_0E0E0E0E_72727272_56565656, coef: 8'h00};

  // ARITHMETIC
  function automatic int sample_of(logic [125:0] data, int lane);
    logic signed [6:0] value;
    value = data[7*lane +: 7];
    return int'(value);
  endfunction

  function automatic int level_of(setup_t setup, int index);
    logic signed [6:0] value;
    value = setup.level_regs[8*index +: 7];
    return int'(value);
  endfunction

  function automatic int coef_of(setup_t setup);
    logic signed [7:0] value;
    value = setup.coef;
    return int'(value);
  endfunction

  function automatic int whiten(int x, int x_prev, int coef);
    int sum;
    sum = (64 * x + coef * x_prev + 32) >>> 6;
    if (sum > 63) return 63;
    if (sum < -64) return -64;
    return sum;
  endfunction

  // A whitened sample falls outside -64..63 before sat7: the filter clamps it
  function automatic bit clamps(int x, int x_prev, int coef);
    int sum;
    sum = (64 * x + coef * x_prev + 32) >>> 6;
    return sum > 63 || sum < -64;
  endfunction

  // Lanes of one accepted cycle that the filter clamps, lane 0 after prev17
  function automatic logic [17:0] clamp_lanes(logic [125:0] data, int prev17, int coef);
    logic [17:0] mask;
    int x_prev, x;
    x_prev = prev17;
    for (int lane = 0; lane < LANES; lane++) begin
      x = sample_of(data, lane);
      mask[lane] = clamps(x, x_prev, coef);
      x_prev = x;
    end
    return mask;
  endfunction

  function automatic int metric(int y, int level);
    int square;
    square = ((y - level) * (y - level)) >> 4;
    return (square > 63) ? 63 : square;
  endfunction

  function automatic int clamp_llr(int difference);
    if (difference > LLR_LIMIT) return LLR_LIMIT;
    if (difference < -LLR_LIMIT) return -LLR_LIMIT;
    return difference;
  endfunction

  // Gray bits of symbol a: 0 -> 00, 1 -> 01, 2 -> 11, 3 -> 10
  function automatic bit gray_b1(int a);
    return a >= 2;
  endfunction

  function automatic bit gray_b0(int a);
    return (a == 1) || (a == 2);
  endfunction

  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // WINDOW DETECTOR
  // Returns the 48 LLR pairs of one window, entry 8 in bits 11:0, each pair {LLR(b1), LLR(b0)}.
  function automatic logic [575:0] detect_window(bit entry_valid [ENTRIES], int entry_y [ENTRIES], setup_t setup);
    int gamma [ENTRIES][4][4];
    int alpha [ENTRIES+1][4];
    int beta [ENTRIES+1][4];
    int best [4];
    int one_b1, zero_b1, one_b0, zero_b0;
    int candidate;
    logic [575:0] result;
    logic [5:0] llr_b1, llr_b0;

    // branch metrics
    for (int k = 0; k < ENTRIES; k++) begin
      for (int prev = 0; prev < 4; prev++) begin
        for (int a = 0; a < 4; a++) begin
          if (entry_valid[k])
            gamma[k][prev][a] = metric(entry_y[k], level_of(setup, 4*a + prev));
          else
            gamma[k][prev][a] = (a == prev) ? 0 : 63;
        end
      end
    end

    // forward
    for (int a = 0; a < 4; a++) alpha[0][a] = 0;
    for (int k = 0; k < ENTRIES; k++) begin
      for (int a = 0; a < 4; a++) begin
        alpha[k+1][a] = alpha[k][0] + gamma[k][0][a];
        for (int prev = 1; prev < 4; prev++) begin
          candidate = alpha[k][prev] + gamma[k][prev][a];
          alpha[k+1][a] = min2(alpha[k+1][a], candidate);
        end
      end
    end

    // backward
    for (int a = 0; a < 4; a++) beta[ENTRIES][a] = 0;
    for (int k = ENTRIES - 1; k >= WARMUP; k--) begin
      for (int prev = 0; prev < 4; prev++) begin
        beta[k][prev] = gamma[k][prev][0] + beta[k+1][0];
        for (int a = 1; a < 4; a++) begin
          candidate = gamma[k][prev][a] + beta[k+1][a];
          beta[k][prev] = min2(beta[k][prev], candidate);
        end
      end
    end

    // LLRs
    result = '0;
    for (int k = WARMUP; k < WARMUP + WINDOW_SLOTS; k++) begin
      for (int a = 0; a < 4; a++) best[a] = alpha[k+1][a] + beta[k+1][a];
      one_b1 = min2(best[2], best[3]);
      zero_b1 = min2(best[0], best[1]);
      one_b0 = min2(best[1], best[2]);
      zero_b0 = min2(best[0], best[3]);
      llr_b1 = 6'(clamp_llr(one_b1 - zero_b1));
      llr_b0 = 6'(clamp_llr(one_b0 - zero_b0));
      result[12*(k-WARMUP) +: 12] = {llr_b1, llr_b0};
    end
    return result;
  endfunction

  // STREAM BETWEEN TWO CORE RESETS
  // Cycles are numbered from the first cycle after the reset. A cycle of unknown
  // acceptance holds the filter until the bench resolves it from out_valid.
  class mlse_epoch;
    int          number;
    byte         accept_q [$];
    logic [125:0] data_q [$];
    setup_t      setup_q [$];
    logic [125:0] filtered_q [$];
    bit          clamped_q [$];      // the filter clamped a lane of the cycle
    int          filtered;           // cycles whose samples are whitened
    int          x_lane17;           // raw lane 17 of the last accepted cycle
    bit          closed;             // a core reset has ended this stream
    logic [575:0] window_llr [int];

    function new(int number);
      this.number = number;
      filtered = 0;
      x_lane17 = 0;
      closed = 0;
    endfunction

    function int cycles();
      return accept_q.size();
    endfunction

    function void push(byte accept, logic [125:0] data, setup_t setup);
      accept_q.push_back(accept);
      data_q.push_back(data);
      setup_q.push_back(setup);
      filtered_q.push_back('0);
      clamped_q.push_back(0);
      advance();
    endfunction

    function void resolve(int cycle, bit accepted);
      accept_q[cycle] = accepted ? ACCEPTED : EMPTY;
      advance();
    endfunction

    function void advance();
      int x, x_prev;
      logic [125:0] word;
      bit clamped;
      while (filtered < accept_q.size() && accept_q[filtered] != UNKNOWN) begin
        word = '0;
        clamped = 0;
        if (accept_q[filtered] == ACCEPTED) begin
          x_prev = x_lane17;
          for (int lane = 0; lane < LANES; lane++) begin
            x = sample_of(data_q[filtered], lane);
            word[7*lane +: 7] = 7'(whiten(x, x_prev, coef_of(setup_q[filtered])));
            clamped |= clamps(x, x_prev, coef_of(setup_q[filtered]));
            x_prev = x;
          end
          x_lane17 = x_prev;
        end
        filtered_q[filtered] = word;
        clamped_q[filtered] = clamped;
        filtered++;
      end
    endfunction

    // 0 or 1 once the cycle is filtered, 2 while an earlier acceptance is unknown
    function int clamp_state(int cycle);
      if (cycle >= filtered) return 2;
      return clamped_q[cycle];
    endfunction

    function bit accepted(int cycle);
      return accept_q[cycle] == ACCEPTED;
    endfunction

    function int sample(int slot);
      logic signed [6:0] value;
      value = filtered_q[slot / LANES][7*(slot % LANES) +: 7];
      return int'(value);
    endfunction

    // A window is ready once every cycle that its trailing warm-up may reach is whitened.
    function bit window_ready(int window);
      int last_cycle;
      last_cycle = (WINDOW_SLOTS * window + WINDOW_SLOTS - 1) / LANES + TRAIL_CYCLES;
      return closed || filtered > last_cycle;
    endfunction

    function logic [575:0] window_word(int window, output bit ok);
      bit entry_valid [ENTRIES];
      int entry_y [ENTRIES];
      int first_slot, last_slot, last_cycle, count, entry;
      int setup_cycle;
      setup_t setup;

      ok = 1;
      if (window_llr.exists(window)) return window_llr[window];
      if (!window_ready(window)) begin
        ok = 0;
        return '0;
      end
      foreach (entry_valid[k]) begin
        entry_valid[k] = 0;
        entry_y[k] = 0;
      end
      first_slot = WINDOW_SLOTS * window;
      last_slot = first_slot + WINDOW_SLOTS - 1;
      last_cycle = last_slot / LANES;

      // leading warm-up, nearest sample in entry 7
      count = 0;
      for (int slot = first_slot - 1; slot >= 0 && count < WARMUP; slot--) begin
        if (accepted(slot / LANES)) begin
          entry = WARMUP - 1 - count;
          entry_valid[entry] = 1;
          entry_y[entry] = sample(slot);
          count++;
        end else begin
          slot = (slot / LANES) * LANES;
        end
      end

      // body
      setup_cycle = -1;
      for (int k = 0; k < WINDOW_SLOTS; k++) begin
        if (first_slot + k < LANES * filtered && accepted((first_slot + k) / LANES)) begin
          entry_valid[WARMUP + k] = 1;
          entry_y[WARMUP + k] = sample(first_slot + k);
          if (setup_cycle < 0) begin
            setup_cycle = (first_slot + k) / LANES;
          end else if (setup_q[(first_slot + k) / LANES] != setup_q[setup_cycle]) begin
            ok = 0;
          end
        end
      end
      if (setup_cycle < 0) begin
        ok = 0;
        return '0;
      end
      setup = setup_q[setup_cycle];

      // trailing warm-up, from cycles at most 48 after the last
      count = 0;
      for (int slot = last_slot + 1; slot < LANES * filtered && slot / LANES <= last_cycle + TRAIL_CYCLES && count < WARMUP; slot++) begin
        if (accepted(slot / LANES)) begin
          entry_valid[WARMUP + WINDOW_SLOTS + count] = 1;
          entry_y[WARMUP + WINDOW_SLOTS + count] = sample(slot);
          count++;
        end else begin
          slot = (slot / LANES) * LANES + LANES - 1;
        end
      end

      window_llr[window] = detect_window(entry_valid, entry_y, setup);
      return window_llr[window];
    endfunction

    // Expected out_llr word of an accepted cycle
    function logic [215:0] expected(int cycle, output bit ok);
      logic [215:0] word;
      logic [575:0] llrs;
      bit window_ok;
      int slot;
      ok = 1;
      word = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        slot = LANES * cycle + lane;
        llrs = window_word(slot / WINDOW_SLOTS, window_ok);
        ok &= window_ok;
        word[12*lane +: 12] = llrs[12*(slot % WINDOW_SLOTS) +: 12];
      end
      return word;
    endfunction
  endclass

  // REGISTER-FILE CLOCK CHECK
  // mlse_regfile_clock_check, bound into every fakeregfile_64x64, reports here,
  // and the bench passes each message to its own failure path.
  bit    bench_scan_en = 0;             // the bench's scan_en, as the checker sees it
  bit    bench_reset_done = 0;          // a core reset edge has passed: flops hold reset values
  string regfile_clock_messages [$];
  int    regfile_clock_errors = 0;
  longint regfile_wclk_rises = 0;       // rising edges checked
  longint regfile_rclk_rises = 0;

  function automatic void regfile_clock_report(string message);
    regfile_clock_errors++;
    if (regfile_clock_messages.size() < 20) regfile_clock_messages.push_back(message);
  endfunction

endpackage
