module nebo_mlse_tb;
  import mlse_model_pkg::*;

  localparam int MAX_EDGES = 1 << 16;
  localparam int CHECK_DELAY = 64;       // LLR words are compared this many cycles after they leave
  localparam int MAX_REPORTS = 20;
  localparam int LATENCY_LIMIT = 160;
  localparam int QUIET_EDGES = 200;      // longer than any legal latency
  localparam int FRAME_CYCLES = 64;
  localparam real REG_PERIOD_NS = 20.0;
  localparam real REG_PHASE_NS = 7.31;   // keeps reg_clk edges off the clk grid
  localparam real WATCHDOG_NS = 60000.0;
  localparam int POWER_UP_REG_EDGES = 3; // reg_clk edges with reg_rst_n low before rst_n may rise

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_COEF = 6'h03;
  localparam logic [5:0] ADDR_LEVEL0 = 6'h04;
  localparam logic [5:0] ADDR_LATENCY = 6'h08;
  localparam logic [31:0] ID_VALUE = 32'h4D4C5303;

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [125:0] in_data = '0;
  logic         out_valid;
  logic [215:0] out_llr;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [5:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  nebo_mlse dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_llr   (out_llr),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RUN SELECTION
  string test_name;
  int    seed;
  real   period_ns;
  bit    trace;                        // +trace prints every register access

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.847;
    trace = $test$plusargs("trace");
  end

  // CLOCKS
  initial begin
    #0.001;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog at %0t in run %s", $time, test_name);
    $fatal(1, "watchdog");
  end

  // ERRORS
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_REPORTS)
      $display("ERROR run %s at %0t: %s", test_name, $time, message);
  endfunction

  // RANDOM NUMBERS
  logic [31:0] prng_state = 32'h2545F491;

  function automatic logic [31:0] random32();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 17;
    prng_state ^= prng_state << 5;
    return prng_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // CORE MODEL STATE
  mlse_epoch    epochs [$];
  mlse_epoch    epoch;
  int           edge_count = -1;
  bit           pin_history [MAX_EDGES];
  bit           reset_history [MAX_EDGES];
  byte          accept_history [MAX_EDGES];
  byte          enable_history [MAX_EDGES];
  int           epoch_history [MAX_EDGES];
  int           cycle_history [MAX_EDGES];
  int           switch_history [MAX_EDGES];
  logic [35:0]  symbol_history [MAX_EDGES];
  bit           out_valid_history [MAX_EDGES];
  logic [215:0] out_llr_history [MAX_EDGES];
  int           last_reset_edge = -1;
  int           last_busy_edge = -1;
  realtime      clk_last_time = 0;       // time of the last clk edge, edge_count
  realtime      clk_period_seen = 0;
  int           latency = -1;

  // Enable as the core sees it. UNKNOWN while a CTRL write that changes it may be served.
  byte          enable_state = EMPTY;
  int           switch_count = 0;
  bit           switch_rise [int];
  bit           switch_seen [int];

  // CTRL write that a core reset may leave pending
  bit           ctrl_pending = 0;
  bit           ctrl_pending_value = 0;

  setup_t       register_setup = SETUP_RESET;
  setup_t       copy_setup = SETUP_RESET;

  // Figures and counters
  int           words_checked = 0;
  int           hard_errors = 0;
  bit           check_hard = 0;
  int           latency_measured = -1;
  int           quiet_since = 0;
  int           burst_start = -1;
  int           first_valid_edge = -1;

  function automatic void open_switch(bit rise);
    switch_count++;
    switch_rise[switch_count] = rise;
    switch_seen[switch_count] = 0;
    enable_state = UNKNOWN;
  endfunction

  function automatic bit model_idle(int edge_index);
    if (enable_state != EMPTY) return 0;
    if (last_busy_edge < 0) return 1;
    return latency >= 0 && edge_index - last_busy_edge > latency + 1;
  endfunction

  // CORE EDGE
  logic [35:0] symbols_driven;

  always @(posedge clk) begin
    int n;
    bit in_reset;
    byte accept;
    edge_count++;
    n = edge_count;
    if (n >= MAX_EDGES) begin
      $display("BENCH FAIL run %s is longer than the bench records", test_name);
      $fatal(1, "edge limit");
    end
    if (n > 0) clk_period_seen = $realtime - clk_last_time;
    clk_last_time = $realtime;
    pin_history[n] = rst_n;
    in_reset = (n < 2) ? 1'b1 : !pin_history[n-2];
    reset_history[n] = in_reset;
    symbol_history[n] = symbols_driven;
    switch_history[n] = 0;
    epoch_history[n] = -1;
    cycle_history[n] = -1;
    accept_history[n] = EMPTY;
    enable_history[n] = enable_state;

    if (in_reset) begin
      if (epoch != null) epoch.closed = 1;
      epoch = null;
      last_reset_edge = n;
      register_setup = SETUP_RESET;
      copy_setup = SETUP_RESET;
      if (ctrl_pending && ctrl_pending_value) begin
        if (enable_state != UNKNOWN) open_switch(1);
      end else begin
        enable_state = EMPTY;
      end
    end else begin
      if (epoch == null) begin
        epoch = new(epochs.size());
        epochs.push_back(epoch);
      end
      if (model_idle(n)) copy_setup = register_setup;
      accept = in_valid ? enable_state : EMPTY;
      accept_history[n] = accept;
      epoch_history[n] = epoch.number;
      cycle_history[n] = epoch.cycles();
      if (accept == UNKNOWN) switch_history[n] = switch_count;
      if (accept != EMPTY) last_busy_edge = n;
      epoch.push(accept, in_data, copy_setup);

      // latency measurement from a known start after a quiet spell
      if (accept == ACCEPTED && burst_start < 0 && latency_measured < 0 && n - quiet_since >= QUIET_EDGES)
        burst_start = n;
      if (accept == UNKNOWN) quiet_since = n;
    end
  end

  // OUTPUT CHECK
  function automatic void check_valid(int n);
    int source;
    bit expected;
    bit resolved;
    int window;

    if ($isunknown(out_valid) || $isunknown(out_llr)) begin
      fail($sformatf("unknown output after edge %0d", n));
      return;
    end

    source = (latency >= 0) ? n - latency : -1;
    expected = 0;
    if (source >= 0 && !reset_history[source] && last_reset_edge <= source) begin
      case (accept_history[source])
        ACCEPTED: expected = 1;
        UNKNOWN: begin
          resolved = out_valid;
          window = switch_history[source];
          if (switch_seen[window] && resolved != switch_rise[window])
            fail($sformatf("acceptance switched twice around edge %0d", source));
          if (resolved == switch_rise[window]) switch_seen[window] = 1;
          accept_history[source] = resolved ? ACCEPTED : EMPTY;
          epochs[epoch_history[source]].resolve(cycle_history[source], resolved);
          expected = resolved;
        end
        default: expected = 0;
      endcase
    end

    if (out_valid !== expected)
      fail($sformatf("out_valid %0b after edge %0d, expected %0b (input edge %0d)", out_valid, n, expected, source));
    if (!out_valid && out_llr != '0)
      fail($sformatf("out_llr %h not zero with out_valid low after edge %0d", out_llr, n));

    // latency and quiet spells
    if (out_valid) begin
      quiet_since = n;
      if (first_valid_edge < 0) first_valid_edge = n;
      if (burst_start >= 0 && latency_measured < 0) latency_measured = n - burst_start;
    end
    if (burst_start >= 0 && latency_measured < 0 && n - burst_start > LATENCY_LIMIT + 40) begin
      fail($sformatf("no LLRs within %0d cycles of the sample accepted at edge %0d", LATENCY_LIMIT + 40, burst_start));
      burst_start = -1;
      latency_measured = 0;
    end
  endfunction

  function automatic void check_word(int m);
    int source;
    logic [215:0] expected;
    logic [215:0] got;
    bit ok;
    int a;
    logic signed [5:0] llr_b1, llr_b0;

    if (!out_valid_history[m] || latency < 0) return;
    source = m - latency;
    if (source < 0 || accept_history[source] != ACCEPTED) return;
    expected = epochs[epoch_history[source]].expected(cycle_history[source], ok);
    if (!ok) begin
      fail($sformatf("model has no word for input edge %0d", source));
      return;
    end
    got = out_llr_history[m];
    words_checked++;
    if (got != expected) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (got[12*lane +: 12] != expected[12*lane +: 12])
          fail($sformatf("LLR mismatch after edge %0d (epoch %0d cycle %0d) lane %0d: expected b1 %0d b0 %0d, got b1 %0d b0 %0d",
                         m, epoch_history[source], cycle_history[source], lane,
                         $signed(expected[12*lane+6 +: 6]), $signed(expected[12*lane +: 6]),
                         $signed(got[12*lane+6 +: 6]), $signed(got[12*lane +: 6])));
      end
    end

    // hard decisions against the transmitted Gray bits
    if (check_hard) begin
      for (int lane = 0; lane < LANES; lane++) begin
        a = int'(symbol_history[source][2*lane +: 2]);
        llr_b1 = got[12*lane+6 +: 6];
        llr_b0 = got[12*lane +: 6];
        if ((gray_b1(a) ? llr_b1 >= 0 : llr_b1 <= 0) || (gray_b0(a) ? llr_b0 >= 0 : llr_b0 <= 0)) begin
          hard_errors++;
          if (hard_errors <= MAX_REPORTS)
            $display("ERROR run %s: hard decision after edge %0d lane %0d: symbol %0d, LLRs %0d %0d", test_name, m, lane, a, llr_b1, llr_b0);
        end
      end
    end
  endfunction

  // Messages of the register-file clock check
  function automatic void drain_regfile_clock_check();
    while (regfile_clock_messages.size() > 0) fail({"register-file clock: ", regfile_clock_messages.pop_front()});
  endfunction

  always @(scan_en) bench_scan_en = scan_en;

  always @(negedge clk) begin
    int n;
    n = edge_count;
    drain_regfile_clock_check();
    if (n >= 2 && reset_history[n]) bench_reset_done = 1;   // edges 0 and 1 are reset edges only by assumption
    if (n >= 0) begin
      out_valid_history[n] = out_valid;
      out_llr_history[n] = out_llr;
      if (n >= 2) check_valid(n);
      if (n - CHECK_DELAY >= 2) check_word(n - CHECK_DELAY);
    end
  end

  // TRAFFIC
  bit          traffic_on = 0;
  bit          gap_plan [int];        // planned empty cycles, by cycle index
  int          gap_permille = 0;
  int          symbol_step = 14;      // sample units between adjacent symbol levels
  int          post_q6 = 0;           // trailing channel tap, in 1/64 of the symbol step
  int          noise_span = 0;        // each of four uniform terms, in 1/64 sample
  bit          full_scale = 0;        // uniform random samples over the whole range
  int          quiet_amp = 0;         // uniform random samples within +-quiet_amp, if not 0
  int          channel_last;          // level of the last symbol sent

  // Scripted cycles by the clk edge that samples them: in_valid and in_data
  bit           script_valid [int];
  logic [125:0] script_data [int];

  function automatic int next_cycle_index();
    int n;
    n = edge_count;
    if (n + 1 < 2 || !pin_history[n-1]) return -1;
    if (epoch == null || reset_history[n]) return 0;
    return epoch.cycles();
  endfunction

  function automatic int draw_noise();
    int sum;
    sum = 0;
    if (noise_span == 0) return 0;
    for (int i = 0; i < 4; i++) sum += random_below(2 * noise_span + 1) - noise_span;
    return sum;
  endfunction

  always @(negedge clk) begin
    int cycle;
    bit valid;
    logic [125:0] data;
    logic [35:0] symbols;
    int a, x, level, previous;

    cycle = next_cycle_index();
    valid = traffic_on;
    if (valid && cycle >= 0 && gap_plan.exists(cycle)) valid = 0;
    if (valid && gap_permille > 0 && random_below(1000) < gap_permille) valid = 0;

    previous = channel_last;
    for (int lane = 0; lane < LANES; lane++) begin
      a = random_below(4);
      level = (2 * a - 3) * symbol_step;
      x = (64 * level + post_q6 * previous + draw_noise() + 32) >>> 6;
      if (full_scale) x = random_below(128) - 64;
      if (quiet_amp > 0) x = random_below(2 * quiet_amp + 1) - quiet_amp;
      if (x > 63) x = 63;
      if (x < -64) x = -64;
      data[7*lane +: 7] = 7'(x);
      symbols[2*lane +: 2] = 2'(a);
      previous = level;
    end
    if (valid) channel_last = previous;
    if (script_valid.exists(edge_count + 1)) begin
      valid = script_valid[edge_count + 1];
      data = script_data[edge_count + 1];
    end
    in_valid <= valid;
    in_data <= data;
    symbols_driven <= symbols;
  end

  // STATUS READS
  // A read of STATUS is judged once acceptance is resolved, and only when idle
  // holds the same value over every clk edge at which the core may have served it.
  int  status_first [$];
  int  status_last [$];
  bit  status_value [$];
  int  status_judged = 0;

  // Returns 0 or 1, or 2 where the enable is not known
  function automatic int idle_at(int edge_index);
    if (enable_history[edge_index] == UNKNOWN) return 2;
    if (enable_history[edge_index] != EMPTY) return 0;
    for (int a = edge_index - latency; a <= edge_index; a++) begin
      if (a >= 0 && accept_history[a] != EMPTY) return 0;
    end
    return 1;
  endfunction

  function automatic void check_status_reads();
    int first_idle;
    bit same;
    foreach (status_first[i]) begin
      first_idle = idle_at(status_first[i] - 1);
      same = first_idle != 2;
      for (int e = status_first[i]; e <= status_last[i] + 1; e++) same &= (idle_at(e) == first_idle);
      if (same) begin
        status_judged++;
        if (int'(status_value[i]) != first_idle)
          fail($sformatf("STATUS.idle read %0b, served between edges %0d and %0d where idle is %0b",
                         status_value[i], status_first[i], status_last[i], first_idle));
      end
    end
  endfunction

  task automatic status_read();
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    if (data[31:2] != 0) fail($sformatf("STATUS reads %h", data));
    status_first.push_back(request_clk_edge + 2);
    status_last.push_back(ack_clk_edge);
    status_value.push_back(data[0]);
    note_flag_read(request_edge, request_edge, data[1], -1, "STATUS read");
  endtask

  // Reads STATUS, checks idle as status_read does and bits 31:2, and leaves
  // bit 1 to the flag model
  task automatic status_expect_idle(bit idle, string what);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    if (data[31:2] != 0 || data[0] != idle)
      fail($sformatf("%s: STATUS reads %h, expected idle %0b", what, data, idle));
    note_flag_read(request_edge, request_edge, data[1], -1, what);
  endtask

  // STATUS.saturated
  // Every write of 1 to STATUS bit 1 and every read of STATUS is kept with the
  // reg_clk edges that may have sampled it. At the end of the run the flag is
  // rebuilt edge by edge from the accepted cycles that the model's filter
  // clamped, the reset edges and the clears, and every read is judged where the
  // rebuilt flag holds one value over all the edges that may have served it.
  int    reg_edge_clk [int];          // the last clk edge before each reg_clk edge
  int    clear_first [$], clear_last [$];
  int    flag_read_first [$], flag_read_last [$];
  bit    flag_read_value [$];
  int    flag_read_expect [$];        // the run's own expectation, or -1
  string flag_read_what [$];
  int    flag_reads_judged = 0;
  byte   flag_after [MAX_EDGES];      // 0, 1 or 2 (unknown) after each edge
  int    planned_clamp_edge [$];      // scripted cycles and what the filter must do with them
  bit    planned_clamp_value [$];

  function automatic void note_clear(int r_first, int r_last);
    clear_first.push_back(r_first);
    clear_last.push_back(r_last);
  endfunction

  function automatic void note_flag_read(int r_first, int r_last, bit value, int expect_value, string what);
    flag_read_first.push_back(r_first);
    flag_read_last.push_back(r_last);
    flag_read_value.push_back(value);
    flag_read_expect.push_back(expect_value);
    flag_read_what.push_back(what);
  endfunction

  // The clk edge that serves a request sampled at reg_clk edge r: the third
  // after it, or the first after a core reset if that one is a reset edge
  function automatic int serve_edge(int r);
    int e;
    if (!reg_edge_clk.exists(r)) return -1;
    e = reg_edge_clk[r] + 3;
    while (e <= edge_count && reset_history[e]) e++;
    return e;
  endfunction

  // 0, 1 or 2 (unknown): the cycle accepted three edges before e sets the flag at e
  function automatic int flag_set_at(int e);
    int n, c;
    n = e - 3;
    if (n < 0 || reset_history[e] || reset_history[n+1] || reset_history[n+2]) return 0;
    case (accept_history[n])
      EMPTY: return 0;
      UNKNOWN: return 2;
      default: begin
        c = epochs[epoch_history[n]].clamp_state(cycle_history[n]);
        return c;
      end
    endcase
  endfunction

  function automatic void rebuild_flag();
    int state, set, a, b, kind;
    bit possible;
    int clear_a [$], clear_b [$];
    foreach (clear_first[i]) begin
      clear_a.push_back(serve_edge(clear_first[i]));
      clear_b.push_back(serve_edge(clear_last[i]));
    end
    state = 0;
    for (int e = 0; e <= edge_count; e++) begin
      if (reset_history[e]) begin
        state = 0;
      end else begin
        set = flag_set_at(e);
        // kind: 0 no clear, 1 a clear that may fall here, 2 the last edge it may fall on
        kind = 0;
        a = -1;
        b = -1;
        foreach (clear_a[i]) begin
          if (clear_a[i] >= 0 && e >= clear_a[i] && e <= clear_b[i]) begin
            if (e == clear_b[i]) begin
              kind = 2;
              a = clear_a[i];
              b = clear_b[i];
            end else if (kind == 0) begin
              kind = 1;
            end
          end
        end
        case (kind)
          0: if (set == 1) state = 1; else if (set == 2 && state == 0) state = 2;
          1: if (set == 1) state = 1; else if (!(state == 0 && set == 0)) state = 2;
          default: begin
            // the clear has fallen by now: only a set after it stands, and a set on its edge wins
            possible = 0;
            for (int k = a; k < b; k++) possible |= flag_set_at(k) != 0;
            if (set == 1) state = 1;
            else if (set == 2 || possible) state = 2;
            else state = 0;
          end
        endcase
      end
      flag_after[e] = byte'(state);
    end
  endfunction

  function automatic void check_flag_reads();
    int sa, sb, v;
    bit same;
    rebuild_flag();
    foreach (planned_clamp_edge[i]) begin
      int n;
      n = planned_clamp_edge[i];
      if (accept_history[n] != ACCEPTED) begin
        if (planned_clamp_value[i]) fail($sformatf("bench: the scripted cycle of edge %0d was not accepted", n));
      end else if (epochs[epoch_history[n]].clamp_state(cycle_history[n]) != int'(planned_clamp_value[i])) begin
        fail($sformatf("bench: the model's filter %s the scripted cycle of edge %0d", planned_clamp_value[i] ? "does not clamp" : "clamps", n));
      end
    end
    foreach (flag_read_first[i]) begin
      sa = serve_edge(flag_read_first[i]);
      sb = serve_edge(flag_read_last[i]);
      if (sa < 1 || sb > edge_count) begin
        fail($sformatf("bench: %s has no serving edge", flag_read_what[i]));
        continue;
      end
      v = flag_after[sa-1];
      same = v != 2;
      for (int e = sa; e <= sb; e++) same &= flag_after[e-1] == v;
      if (same) begin
        flag_reads_judged++;
        if (int'(flag_read_value[i]) != v)
          fail($sformatf("%s: STATUS.saturated read %0b, served at edge %0d, where the flag is %0d",
                         flag_read_what[i], flag_read_value[i], sa, v));
      end
      if (flag_read_expect[i] >= 0 && (!same || v != flag_read_expect[i]))
        fail($sformatf("bench: the flag model gives %0d (%s) for '%s' served at edges %0d to %0d, where the run expects %0d",
                       v, same ? "one value" : "no one value", flag_read_what[i], sa, sb, flag_read_expect[i]));
    end
  endfunction

  // REGISTER PORT MONITOR
  // A request stands from the first edge outside a register-port reset that
  // samples reg_req high until reg_req is sampled low or a reset edge cuts it
  // off. A request that the master holds through the reset therefore counts
  // as a new one from the first edge after it.
  int          reg_edge_count = -1;
  bit          reg_pin_history [int];
  bit          reg_req_sampled;
  bit          reg_ack_before = 0;
  logic [31:0] reg_rdata_before = '0;
  realtime     reg_clk_last_time = -1.0;
  int          request_since = -1;     // first edge of the standing request, or -1
  bit          request_acknowledged = 0;

  function automatic bit reg_in_reset(int r);
    return (r < 2) ? 1'b1 : !reg_pin_history[r-2];
  endfunction

  always @(posedge reg_clk) begin
    reg_edge_count++;
    reg_edge_clk[reg_edge_count] = edge_count;
    reg_pin_history[reg_edge_count] = reg_rst_n;
    reg_req_sampled = reg_req;
    reg_clk_last_time = $realtime;
    if (clk_last_time == $realtime) fail($sformatf("clk and reg_clk rose together at reg_clk edge %0d", reg_edge_count));
  end

  always @(posedge clk) begin
    if (reg_clk_last_time == $realtime) fail($sformatf("clk and reg_clk rose together at reg_clk edge %0d", reg_edge_count));
  end

  always @(negedge reg_clk) begin
    int r;
    r = reg_edge_count;

    if (r >= 2) begin
      // requests
      if (reg_in_reset(r)) begin
        request_since = -1;
      end else if (reg_req_sampled && request_since < 0) begin
        request_since = r;
        request_acknowledged = 0;
      end else if (!reg_req_sampled && request_since >= 0) begin
        if (!request_acknowledged)
          fail($sformatf("reg_req fell at reg_clk edge %0d before reg_ack rose for the request of edge %0d", r, request_since));
        request_since = -1;
      end

      if ($isunknown(reg_ack) || $isunknown(reg_rdata)) begin
        fail($sformatf("unknown register port output after reg_clk edge %0d", r));
      end else begin
        if (reg_in_reset(r) && (reg_ack || reg_rdata != 0))
          fail($sformatf("reg_ack or reg_rdata set at register reset edge %0d", r));
        if (!reg_ack && reg_rdata != 0)
          fail($sformatf("reg_rdata %h without reg_ack after reg_clk edge %0d", reg_rdata, r));
        if (reg_ack && reg_ack_before && reg_rdata != reg_rdata_before)
          fail($sformatf("reg_rdata changed while reg_ack stood at reg_clk edge %0d", r));

        // one rise of reg_ack per request, and no fall while it stands
        if (reg_ack && !reg_ack_before) begin
          if (request_since < 0)
            fail($sformatf("reg_ack rose without a request at reg_clk edge %0d", r));
          else if (request_acknowledged)
            fail($sformatf("reg_ack rose a second time at reg_clk edge %0d for the request standing since edge %0d", r, request_since));
          else if (r < request_since + 2)
            fail($sformatf("reg_ack rose at reg_clk edge %0d, before two synchronizers could pass the request standing since edge %0d",
                           r, request_since));
          request_acknowledged = 1;
        end
        if (!reg_ack && reg_ack_before && reg_req_sampled && !reg_in_reset(r))
          fail($sformatf("reg_ack fell with reg_req high at reg_clk edge %0d, outside a register-port reset", r));
      end
      reg_ack_before = reg_ack;
      reg_rdata_before = reg_rdata;
    end
  end

  // REGISTER ACCESS
  bit fast_handshake = 0;             // raise with reg_clk low at once, drop where reg_ack is seen
  int request_edge;                   // reg_clk edge that samples the request
  int request_clk_edge;               // clk edges around the serving of the request
  int ack_clk_edge;
  int release_edge;

  task automatic reg_raise(bit we, logic [5:0] addr, logic [31:0] data);
    if (!(fast_handshake && reg_clk === 1'b0)) @(negedge reg_clk);
    reg_raise_now(we, addr, data);
  endtask

  // Raises a request at once, with reg_clk low
  task automatic reg_raise_now(bit we, logic [5:0] addr, logic [31:0] data);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = we ? data : random32();
    request_edge = reg_edge_count + 1;
    request_clk_edge = edge_count;
    if (trace) $display("TRACE %0t raise we %0b addr %h data %h, reg_clk edge %0d, clk edge %0d", $time, we, addr, data, request_edge, edge_count);
    if (we && addr == ADDR_CTRL) begin
      ctrl_pending = 1;
      ctrl_pending_value = data[0];
      if (data[0] != (enable_state == ACCEPTED)) open_switch(data[0]);
    end
  endtask

  // Waits for reg_ack, which must rise at most `limit` reg_clk edges after the edge
  // that sampled the request. A late acknowledge is waited for a while longer, so
  // that one fault gives one message.
  task automatic reg_wait_ack(int limit, output logic [31:0] data);
    while (!reg_ack && reg_edge_count < request_edge + limit + 8) @(negedge reg_clk);
    if (!reg_ack)
      fail($sformatf("reg_ack not high within %0d reg_clk edges of edge %0d", limit + 8, request_edge));
    else if (reg_edge_count > request_edge + limit)
      fail($sformatf("reg_ack rose after edge %0d, %0d edges after the edge %0d that sampled the request",
                     reg_edge_count, reg_edge_count - request_edge, request_edge));
    if (reg_edge_count < request_edge + 2)
      fail($sformatf("reg_ack high after edge %0d, before two synchronizers could pass the request sampled at edge %0d", reg_edge_count, request_edge));
    data = reg_rdata;
    ack_clk_edge = edge_count;
    if (trace) $display("TRACE %0t ack after reg_clk edge %0d, data %h, clk edge %0d", $time, reg_edge_count, data, edge_count);
  endtask

  task automatic reg_drop();
    if (!fast_handshake) @(negedge reg_clk);
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_wdata = '0;
    release_edge = reg_edge_count + 1;
  endtask

  task automatic reg_wait_release(int limit);
    while (reg_ack && reg_edge_count < release_edge + limit + 8) @(negedge reg_clk);
    if (reg_ack)
      fail($sformatf("reg_ack not low within %0d reg_clk edges of edge %0d", limit + 8, release_edge));
    else if (reg_edge_count > release_edge + limit)
      fail($sformatf("reg_ack fell after edge %0d, %0d edges after the edge %0d that sampled the request low",
                     reg_edge_count, reg_edge_count - release_edge, release_edge));
  endtask

  // Takes a served write into the model: the register copy, and CTRL.enable.
  function automatic void apply_write(logic [5:0] addr, logic [31:0] data);
    case (addr)
      ADDR_CTRL: begin
        enable_state = data[0] ? ACCEPTED : EMPTY;
        ctrl_pending = 0;
      end
      ADDR_COEF: register_setup.coef = data[7:0];
      6'h04, 6'h05, 6'h06, 6'h07: begin
        for (int i = 0; i < 4; i++)
          register_setup.level_regs[32*(addr-4) + 8*i +: 8] = {1'b0, data[8*i +: 7]};
      end
      default: ;
    endcase
  endfunction

  task automatic reg_write(logic [5:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    reg_raise(1'b1, addr, data);
    reg_wait_ack(3, rdata);
    if (rdata != 0) fail($sformatf("write to %h acknowledged with data %h", addr, rdata));
    apply_write(addr, data);
    if (addr == ADDR_STATUS && data[1]) note_clear(request_edge, request_edge);
    reg_drop();
    reg_wait_release(3);
  endtask

  task automatic reg_read(logic [5:0] addr, output logic [31:0] data);
    reg_raise(1'b0, addr, '0);
    reg_wait_ack(3, data);
    reg_drop();
    reg_wait_release(3);
  endtask

  task automatic reg_expect(logic [5:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
  endtask

  function automatic logic [31:0] level_word(setup_t setup, int index);
    return setup.level_regs[32*index +: 32];
  endfunction

  // Writes COEF and the four LEVEL registers from a setup
  task automatic reg_setup(setup_t setup);
    reg_write(ADDR_COEF, {24'h0, setup.coef});
    for (int i = 0; i < 4; i++) reg_write(ADDR_LEVEL0 + 6'(i), level_word(setup, i));
  endtask

  // Levels of the symbol after symbol prev, as the filter delivers them without noise
  function automatic setup_t channel_setup(int step, int post, int coef);
    setup_t setup;
    int x, x_prev, y;
    setup.coef = 8'(coef);
    setup.level_regs = '0;
    for (int a = 0; a < 4; a++) begin
      for (int prev = 0; prev < 4; prev++) begin
        x = (64 * (2*a - 3) * step + post * (2*prev - 3) * step + 32) >>> 6;
        x_prev = (2*prev - 3) * step;
        if (x > 63) x = 63;
        if (x < -64) x = -64;
        y = whiten(x, x_prev, coef);
        setup.level_regs[8*(4*a + prev) +: 8] = {1'b0, 7'(y)};
      end
    end
    return setup;
  endfunction

  // CORE CONTROL
  task automatic clk_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Drives rst_n low at `length` edges of clk
  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset(int length);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (length) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // Waits until the current stream has passed a cycle index
  task automatic wait_cycle(int cycle);
    while (epoch == null || epoch.cycles() <= cycle) @(negedge clk);
  endtask

  task automatic plan_gap(int first, int length);
    for (int i = 0; i < length; i++) gap_plan[first + i] = 1;
  endtask

  task automatic enable_quiet();
    bit saved;
    saved = traffic_on;
    traffic_on = 0;
    clk_cycles(2);
    reg_write(ADDR_CTRL, 1);
    clk_cycles(2);
    traffic_on = saved;
  endtask

  task automatic disable_and_drain();
    reg_write(ADDR_CTRL, 0);
    clk_cycles(latency + 8);
  endtask

  // Core reset of `length` edges with a CTRL write sampled inside it, so that
  // acceptance resumes within a few cycles of its end
  task automatic held_reset(int length);
    logic [31:0] data;
    gap_plan.delete();
    fork
      core_reset(length);
      begin
        clk_cycles(5);
        reg_raise(1'b1, ADDR_CTRL, 1);
      end
    join
    request_edge = reg_edge_count;
    reg_wait_ack(4, data);
    apply_write(ADDR_CTRL, 1);
    reg_drop();
    reg_wait_release(3);
  endtask

  // Short core reset placed `offset` clk cycles after the reg_clk edge that samples
  // a CTRL write. The write is lost or served after the reset depending on where
  // the core serves it, so CTRL is read back and acceptance resolved from out_valid.
  task automatic reset_across_enable(int offset, int length);
    logic [31:0] data;
    fork
      reg_raise(1'b1, ADDR_CTRL, 1);
      begin
        @(negedge reg_clk);
        #(REG_PERIOD_NS / 2.0 + offset * period_ns);
        core_reset(length);
      end
    join
    reg_wait_ack(5, data);
    ctrl_pending = 0;
    reg_drop();
    reg_wait_release(3);
    reg_read(ADDR_CTRL, data);
    enable_state = data[0] ? ACCEPTED : EMPTY;
  endtask

  // SATURATION FLAG ACCESSES
  // The flag runs whiten at c = 1/2 and send quiet samples, which stay far from
  // both rails, except in scripted cycles. A clamp is scripted at the clk edge
  // that must accept it, computed from the reg_clk edge that will sample a
  // request raised with reg_clk low.
  localparam int FLAG_COEF = 32;
  localparam int QUIET = 20;           // |y| <= 30 for quiet lanes, <= 52 beside a rail

  function automatic logic [125:0] quiet_word();
    logic [125:0] data;
    for (int lane = 0; lane < LANES; lane++) data[7*lane +: 7] = 7'(random_below(2 * QUIET + 1) - QUIET);
    return data;
  endfunction

  // Every lane at one rail: at c = 1/2 lanes 1 to 17 clamp whatever came before
  function automatic logic [125:0] rail_word(bit upper);
    logic [125:0] data;
    for (int lane = 0; lane < LANES; lane++) data[7*lane +: 7] = upper ? 7'(63) : 7'(-64);
    return data;
  endfunction

  // Lanes whose whitened sample is exactly `value`
  function automatic logic [17:0] lanes_at(logic [125:0] data, int prev17, int value);
    logic [17:0] mask;
    int x_prev;
    x_prev = prev17;
    for (int lane = 0; lane < LANES; lane++) begin
      mask[lane] = whiten(sample_of(data, lane), x_prev, FLAG_COEF) == value;
      x_prev = sample_of(data, lane);
    end
    return mask;
  endfunction

  function automatic void plan_cycle(int n, bit valid, logic [125:0] data);
    if (n < edge_count + 2) fail($sformatf("bench: the cycle of edge %0d is planned after edge %0d", n, edge_count));
    script_valid[n] = valid;
    script_data[n] = data;
  endfunction

  function automatic void plan_outcome(int n, bit clamped);
    planned_clamp_edge.push_back(n);
    planned_clamp_value.push_back(clamped);
  endfunction

  // A cycle at edge n whose filter clamps lane `lane` alone, by the smallest
  // margin: y = 64 at the upper rail (x = 63 after 1), y = -65 at the lower one
  // (x = -64 after -2). Lane 0 takes x_prev from lane 17 of the accepted cycle
  // at edge n-2; the empty cycle at edge n-1 between them holds a lane 17 of 0,
  // after which lane 0 would not clamp.
  function automatic void plan_clamp(int n, int lane, bit upper);
    logic [125:0] data, earlier;
    int rail, near;
    rail = upper ? 63 : -64;
    near = upper ? 1 : -2;
    data = quiet_word();
    data[7*lane +: 7] = 7'(rail);
    if (lane > 0) begin
      data[7*(lane-1) +: 7] = 7'(near);
      if (clamp_lanes(data, 0, FLAG_COEF) != 18'(1 << lane))
        fail($sformatf("bench: clamp pattern of lane %0d clamps lanes %b", lane, clamp_lanes(data, 0, FLAG_COEF)));
    end else begin
      earlier = quiet_word();
      earlier[7*17 +: 7] = 7'(near);
      plan_cycle(n - 2, 1'b1, earlier);
      plan_outcome(n - 2, 0);
      earlier = quiet_word();
      earlier[7*17 +: 7] = 7'(0);
      plan_cycle(n - 1, 1'b0, earlier);
      if (clamp_lanes(data, near, FLAG_COEF) != 18'h1 || clamp_lanes(data, 0, FLAG_COEF) != 0)
        fail("bench: clamp pattern of lane 0");
    end
    plan_cycle(n, 1'b1, data);
    plan_outcome(n, 1);
  endfunction

  // The index of the last clk edge before time t, which lies ahead
  function automatic int clk_edge_before(realtime t);
    return edge_count + int'($floor((t - clk_last_time) / clk_period_seen));
  endfunction

  // Raises a request (at once if reg_clk is low and handshakes are fast) and
  // returns the clk edge that serves it: the third after the reg_clk edge that
  // samples it
  // The next rising edge of reg_clk, which first rises half a period after REG_PHASE_NS
  function automatic realtime next_reg_rise();
    realtime t;
    t = REG_PHASE_NS + REG_PERIOD_NS / 2.0;
    return t + REG_PERIOD_NS * ($floor(($realtime - t) / REG_PERIOD_NS) + 1);
  endfunction

  task automatic reg_raise_timed(bit we, logic [5:0] addr, logic [31:0] data, output int serve);
    // at least 8 ns before the edge that samples it, so that cycles can be
    // planned some edges ahead of the serving edge
    if (!(fast_handshake && reg_clk === 1'b0 && next_reg_rise() - $realtime > 8.0)) @(negedge reg_clk);
    serve = clk_edge_before(next_reg_rise()) + 3;
    reg_raise_now(we, addr, data);
  endtask

  function automatic void check_serve_at(int r, int serve, string what);
    if (!reg_edge_clk.exists(r) || reg_edge_clk[r] + 3 != serve)
      fail($sformatf("bench: %s was sampled after clk edge %0d, not %0d as planned", what,
                     reg_edge_clk.exists(r) ? reg_edge_clk[r] : -1, serve - 3));
  endfunction

  // ACCESS AND PLANNING PROCESSES
  // The flag runs hand their accesses, their judging and their planned clamps
  // to these processes, so that the simulator builds each of them once rather
  // than at every call.
  bit          acc_go = 0;
  bit          acc_we;
  logic [5:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  int          acc_expect;          // a read of STATUS: bit 1 expected, or -1
  int          acc_idle;            // bit 0 expected, or -1
  string       acc_what;
  int          acc_lane;            // a clamp of this lane, or -1,
  bit          acc_upper;           // at this rail,
  int          acc_ahead;           // this many edges before the serving edge
  int          acc_serve;
  event        acc_raised;

  initial forever begin
    wait (acc_go);
    reg_raise_timed(acc_we, acc_addr, acc_wdata, acc_serve);
    if (acc_lane >= 0) plan_clamp(acc_serve - acc_ahead, acc_lane, acc_upper);
    -> acc_raised;
    reg_wait_ack(3, acc_rdata);
    // a write enters the model at reg_ack, as reg_write has it
    if (acc_we) judge_write(acc_addr, acc_wdata, acc_rdata);
    reg_drop();
    reg_wait_release(3);
    if (!acc_we && acc_expect >= 0) judge_flag_read(acc_rdata, acc_expect[0], acc_idle, acc_what);
    acc_go = 0;
  end

  int   plan_n, plan_lane;
  bit   plan_upper;
  event plan_go, plan_done;

  initial forever begin
    @(plan_go);
    plan_clamp(plan_n, plan_lane, plan_upper);
    -> plan_done;
  end

  // plan_clamp through the planning process, in no time
  task automatic plan_clamp_at(int n, int lane, bit upper);
    plan_n = n;
    plan_lane = lane;
    plan_upper = upper;
    -> plan_go;
    @(plan_done);
  endtask

  // Raises a request and returns at once with the edge that will serve it
  task automatic acc_raise(bit we, logic [5:0] addr, logic [31:0] data, output int serve,
                           input int expect_flag = -1, input int idle = -1, input string what = "",
                           input int lane = -1, input bit upper = 0, input int ahead = 0);
    acc_we = we;
    acc_addr = addr;
    acc_wdata = data;
    acc_expect = expect_flag;
    acc_idle = idle;
    acc_what = what;
    acc_lane = lane;
    acc_upper = upper;
    acc_ahead = ahead;
    acc_go = 1;
    @(acc_raised);
    serve = acc_serve;
  endtask

  // Waits for the end of the handshake, which the access process has judged
  task automatic acc_finish(output logic [31:0] rdata);
    wait (!acc_go);
    rdata = acc_rdata;
  endtask

  // Judges a read of STATUS: bit 1 against the run's expectation, bit 0 where
  // `idle` is 0 or 1, and bits 31:2; bit 1 is also left to the flag model
  function automatic void judge_flag_read(logic [31:0] data, bit expected, int idle, string what);
    if (data[31:2] != 0) fail($sformatf("%s: STATUS reads %h", what, data));
    if (data[1] !== expected)
      fail($sformatf("%s: STATUS.saturated reads %0b, expected %0b (STATUS %h)", what, data[1], expected, data));
    if (idle >= 0 && data[0] !== idle[0])
      fail($sformatf("%s: STATUS.idle reads %0b, expected %0b", what, data[0], idle));
    note_flag_read(request_edge, request_edge, data[1], expected, what);
  endfunction

  // Takes a served write into the model, and keeps a clear of the flag
  function automatic void judge_write(logic [5:0] addr, logic [31:0] data, logic [31:0] rdata);
    if (rdata != 0) fail($sformatf("write to %h acknowledged with data %h", addr, rdata));
    apply_write(addr, data);
    if (addr == ADDR_STATUS && data[1]) note_clear(request_edge, request_edge);
  endfunction

  task automatic acc_write(logic [5:0] addr, logic [31:0] data);
    int s;
    logic [31:0] rdata;
    acc_raise(1'b1, addr, data, s);
    acc_finish(rdata);
  endtask

  task automatic acc_flag(bit expected, int idle, string what);
    int s;
    logic [31:0] data;
    acc_raise(1'b0, ADDR_STATUS, '0, s, expected, idle, what);
    acc_finish(data);
  endtask

  // A clamp of one lane accepted ahead of a read of STATUS, which must show it
  task automatic acc_flag_set_by(int lane, bit upper, string what);
    int s;
    logic [31:0] data;
    acc_raise(1'b0, ADDR_STATUS, '0, s, 1, 0, what, lane, upper, 6);
    acc_finish(data);
  endtask

  // COEF and the levels, then CTRL.enable with in_valid low around it
  task automatic acc_setup(setup_t setup);
    for (int i = 0; i < 5; i++)
      acc_write(i == 0 ? ADDR_COEF : ADDR_LEVEL0 + 6'(i - 1), i == 0 ? {24'h0, setup.coef} : level_word(setup, i - 1));
  endtask

  task automatic acc_enable_quiet();
    bit saved;
    saved = traffic_on;
    traffic_on = 0;
    clk_cycles(2);
    acc_write(ADDR_CTRL, 1);
    clk_cycles(2);
    traffic_on = saved;
  endtask

  // Drives rst_n low at the clk edges first to last and high at the edge after
  task automatic pin_reset_edges(int first, int last);
    if (first < edge_count + 2) fail($sformatf("bench: core reset from edge %0d planned after edge %0d", first, edge_count));
    do begin
      @(negedge clk);
      rst_n = !(edge_count + 1 >= first && edge_count + 1 <= last);
    end while (edge_count + 1 <= last);
  endtask

  function automatic void check_pin_low(int first, int last);
    bit ok;
    ok = pin_history[first-1] && pin_history[last+1];
    for (int e = first; e <= last; e++) ok &= !pin_history[e];
    if (!ok) fail($sformatf("bench: rst_n was not low at edges %0d to %0d alone", first, last));
  endfunction

  // Between two runs of one simulation: traffic drained, then a short core reset
  task automatic settle();
    traffic_on = 0;
    gap_permille = 0;
    full_scale = 0;
    check_hard = 0;
    quiet_amp = 0;
    fast_handshake = 0;
    gap_plan.delete();
    disable_and_drain();
    clk_cycles(CHECK_DELAY + 16);
    core_reset(4);
    clk_cycles(16);
  endtask

  // RUN FRAME
  task automatic start_run();
    logic [31:0] data;
    prng_state ^= 32'(seed) * 32'h9E3779B9;
    if (prng_state == 0) prng_state = 1;
    channel_last = 0;

    // power-up order
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (POWER_UP_REG_EDGES) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;

    // first request sampled at the first edge after the last reset edge
    @(negedge reg_clk);
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_read(ADDR_LATENCY, data);
    latency = int'(data[7:0]);
    if (data[31:8] != 0) fail($sformatf("LATENCY reads %h", data));
    if (latency > LATENCY_LIMIT || latency == 0) fail($sformatf("LATENCY %0d outside 1 to %0d", latency, LATENCY_LIMIT));
  endtask

  task automatic finish_run();
    traffic_on = 0;
    gap_permille = 0;
    clk_cycles(latency + CHECK_DELAY + 16);
    if (latency_measured < 0) fail("latency not measured");
    else if (latency_measured != latency) fail($sformatf("measured latency %0d, LATENCY register %0d", latency_measured, latency));
    $display("FIGURE latency_cycles %0d", latency_measured);
    if (words_checked == 0) fail("no LLR word checked");
    check_status_reads();
    check_flag_reads();
    drain_regfile_clock_check();
    $display("register-file clocks: %0d rising edges of wclk and %0d of rclk checked, %0d with the port's enable low",
             regfile_wclk_rises, regfile_rclk_rises, regfile_clock_errors);
    if (hard_errors > 0) fail($sformatf("%0d hard decisions differ from the transmitted bits", hard_errors));
    $display("run %s: %0d LLR words checked, %0d of %0d STATUS reads judged, %0d of %0d STATUS.saturated reads judged, %0d clk edges, %0d errors",
             test_name, words_checked, status_judged, status_first.size(), flag_reads_judged, flag_read_first.size(),
             edge_count + 1, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "run failed");
    end
  endtask

  // RUNS
  task automatic run_workload();
    int count;
    symbol_step = 12;
    post_q6 = 24;
    noise_span = 160;
    reg_setup(channel_setup(12, 24, -20));
    enable_quiet();
    traffic_on = 1;
    wait (first_valid_edge >= 0);
    clk_cycles(200);
    count = 0;
    repeat (1024) begin
      @(negedge clk);
      count += out_valid;
    end
    $display("FIGURE symbols_per_cycle %0.2f", real'(count) * LANES / 1024.0);
    clk_cycles(600);
  endtask

  task automatic run_gaps();
    int base;
    int lengths [12] = '{2, 3, 5, 8, 16, 40, 47, 48, 49, 50, 64, 100};
    int window;
    symbol_step = 14;
    post_q6 = 16;
    noise_span = 200;
    reg_setup(channel_setup(14, 16, -12));
    enable_quiet();
    traffic_on = 1;
    clk_cycles(40);

    // one empty cycle at every cycle of a frame of four or five engines
    base = epoch.cycles() + 8;
    for (int i = 0; i < 80; i++) plan_gap(base + 11 * i, 1);
    wait_cycle(base + 11 * 80 + 4);

    // two empty cycles at every cycle of the window pattern
    base = epoch.cycles() + 8;
    for (int i = 0; i < 16; i++) plan_gap(base + 13 * i, 2);
    wait_cycle(base + 13 * 16 + 4);

    // long gaps right after a window's last cycle, at the three ending lanes
    for (int i = 0; i < 12; i++) begin
      window = (LANES * (epoch.cycles() + 10)) / WINDOW_SLOTS + (i % 3);
      base = (WINDOW_SLOTS * window + WINDOW_SLOTS - 1) / LANES + 1;
      plan_gap(base, lengths[i]);
      wait_cycle(base + lengths[i] + 20);
    end

    // long gaps starting inside a window
    base = epoch.cycles() + 5;
    plan_gap(base, 49);
    wait_cycle(base + 70);
    base = epoch.cycles() + 6;
    plan_gap(base, 48);
    wait_cycle(base + 70);

    // random gaps
    gap_permille = 150;
    clk_cycles(400);
    gap_permille = 0;
    clk_cycles(50);
  endtask

  task automatic run_core_reset();
    int lengths [3] = '{1, 2, 20};
    int held_lengths [3] = '{60, 77, 95};
    int start;
    symbol_step = 14;
    post_q6 = 0;
    noise_span = 240;
    enable_quiet();
    traffic_on = 1;
    clk_cycles(150);
    foreach (lengths[i]) begin
      core_reset(lengths[i]);
      clk_cycles(30);
      reg_write(ADDR_CTRL, 1);
      clk_cycles(200);
    end

    // a CTRL write held over a long reset, served in the first cycles after it
    foreach (held_lengths[i]) begin
      held_reset(held_lengths[i]);
      clk_cycles(200);
    end

    // held resets ending in every cycle of the frame
    // Each reset starts three frames or more into the frame begun by the one
    // before, once that frame's first LLRs are out, and one cycle later in the
    // frame than the last.
    for (int phase = 0; phase < FRAME_CYCLES; phase++) begin
      start = 3 * FRAME_CYCLES + phase;
      while (start < epoch.cycles()) start += FRAME_CYCLES;
      wait_cycle(start);
      held_reset(60);
    end
    clk_cycles(200);

    // short resets swept across the serving of a CTRL write
    for (int step = 0; step < 6; step++) begin
      reset_across_enable(2 * step - 4, 1 + step % 2);
      clk_cycles(120);
      if (enable_state == EMPTY) reg_write(ADDR_CTRL, 1);
    end

    // a read raised in the reg_clk cycle in which a reset ends
    core_reset(20);
    reg_expect(ADDR_COEF, 0, "read right after a core reset");
    reg_write(ADDR_CTRL, 1);
    clk_cycles(150);
  endtask

  task automatic run_registers();
    logic [5:0] unused [8] = '{6'h09, 6'h0A, 6'h0C, 6'h0F, 6'h10, 6'h20, 6'h28, 6'h3F};
    setup_t setup;

    // reset values
    reg_expect(ADDR_CTRL, 0, "CTRL reset");
    status_expect_idle(1, "STATUS reset");
    reg_expect(ADDR_COEF, 0, "COEF reset");
    for (int i = 0; i < 4; i++) reg_expect(ADDR_LEVEL0 + 6'(i), level_word(SETUP_RESET, i), "LEVEL reset");
    reg_expect(ADDR_LATENCY, latency, "LATENCY");
    foreach (unused[i]) reg_expect(unused[i], 0, "unused address");

    // unused bits and read-only registers
    reg_write(ADDR_COEF, 32'hFFFFFFFF);
    reg_expect(ADDR_COEF, 32'h000000FF, "COEF unused bits");
    for (int i = 0; i < 4; i++) begin
      reg_write(ADDR_LEVEL0 + 6'(i), 32'hFFFFFFFF);
      reg_expect(ADDR_LEVEL0 + 6'(i), 32'h7F7F7F7F, "LEVEL unused bits");
    end
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'h0);
    reg_write(ADDR_LATENCY, 32'hFFFFFFFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    status_expect_idle(1, "STATUS after a write");
    reg_expect(ADDR_LATENCY, latency, "LATENCY after a write");

    // writes to unused addresses alias nothing
    reg_write(ADDR_COEF, 32'h0000005A);
    reg_write(ADDR_LEVEL0, 32'h11223344);
    reg_write(6'h0B, 32'hFFFFFFFF);
    reg_write(6'h13, 32'hFFFFFFFF);
    reg_write(6'h23, 32'hFFFFFFFF);
    reg_write(6'h0C, 32'hFFFFFFFF);
    reg_write(6'h09, 32'hFFFFFFFF);
    reg_write(6'h3F, 32'hFFFFFFFF);
    reg_expect(ADDR_COEF, 32'h0000005A, "COEF after unused writes");
    reg_expect(ADDR_LEVEL0, 32'h11223344, "LEVEL0 after unused writes");
    reg_expect(ADDR_CTRL, 0, "CTRL after unused writes");
    reg_expect(6'h0B, 0, "unused address after a write");
    reg_expect(6'h3F, 0, "unused address after a write");

    // CTRL keeps bit 0 alone
    reg_write(ADDR_CTRL, 32'hFFFFFFFE);
    reg_expect(ADDR_CTRL, 0, "CTRL upper bits");

    // a distinct level for every pair of symbols, then traffic through them
    for (int i = 0; i < 16; i++) setup.level_regs[8*i +: 8] = 8'(((i * 37) % 120) - 60) & 8'h7F;
    setup.coef = 8'hE7;
    reg_setup(setup);
    for (int i = 0; i < 4; i++) reg_expect(ADDR_LEVEL0 + 6'(i), level_word(setup, i), "LEVEL readback");
    symbol_step = 20;
    noise_span = 600;
    full_scale = 1;
    enable_quiet();
    traffic_on = 1;
    reg_expect(ADDR_CTRL, 1, "CTRL set");
    status_expect_idle(0, "STATUS busy");
    clk_cycles(200);
    traffic_on = 0;
    disable_and_drain();
    status_expect_idle(1, "STATUS drained");
  endtask

  task automatic run_enable();
    setup_t first, second;
    symbol_step = 13;
    post_q6 = 20;
    noise_span = 220;
    first = channel_setup(13, 20, -16);
    second = channel_setup(13, 20, 30);
    reg_setup(first);
    enable_quiet();
    traffic_on = 1;
    clk_cycles(120);

    // disable and enable in traffic, at several phases
    for (int i = 0; i < 3; i++) begin
      reg_write(ADDR_CTRL, 0);
      status_read();
      clk_cycles(latency + 10 + 7 * i);
      reg_write(ADDR_CTRL, 1);
      clk_cycles(100 + 5 * i);
    end

    // writes in traffic wait for a drained disable
    reg_setup(second);
    reg_expect(ADDR_COEF, {24'h0, second.coef}, "COEF reads back at once");
    status_expect_idle(0, "STATUS busy");
    clk_cycles(150);
    reg_write(ADDR_CTRL, 0);
    reg_write(ADDR_COEF, {24'h0, second.coef});
    clk_cycles(latency + 8);
    status_expect_idle(1, "STATUS drained");
    reg_write(ADDR_CTRL, 1);
    clk_cycles(200);

    // random gaps while the enable changes
    gap_permille = 300;
    reg_write(ADDR_CTRL, 0);
    clk_cycles(30);
    reg_write(ADDR_CTRL, 1);
    clk_cycles(150);
  endtask

  task automatic run_filter();
    int coefs [2] = '{127, -128};
    setup_t setup;
    noise_span = 40;
    post_q6 = 0;
    foreach (coefs[i]) begin
      // largest scale: outer level 21, inner 7
      symbol_step = 7;
      setup = channel_setup(7, 0, coefs[i]);
      reg_setup(setup);
      enable_quiet();
      traffic_on = 1;
      clk_cycles(120);
      traffic_on = 0;
      disable_and_drain();

      // beyond it: the filter saturates
      symbol_step = 14;
      reg_setup(setup);
      enable_quiet();
      traffic_on = 1;
      clk_cycles(80);
      full_scale = 1;
      clk_cycles(40);
      full_scale = 0;
      traffic_on = 0;
      disable_and_drain();
    end
  endtask

  task automatic run_snr();
    symbol_step = 12;
    post_q6 = 21;
    noise_span = 16;
    check_hard = 1;
    reg_setup(channel_setup(12, 21, 0));
    enable_quiet();
    traffic_on = 1;
    clk_cycles(400);
  endtask

  // Core reset at each phase of a register access
  task automatic run_reset_handshake();
    logic [31:0] data;
    for (int we = 0; we < 2; we++) begin
      // request sampled, not yet served
      reg_write(ADDR_COEF, 32'h25);
      fork
        reg_raise(we[0], ADDR_COEF, 32'h5A);
        begin
          @(negedge reg_clk);
          #(REG_PERIOD_NS / 2.0 - 3.0 * period_ns);
          core_reset(20);
        end
      join
      reg_wait_ack(5, data);
      if (we) apply_write(ADDR_COEF, 32'h5A);
      else if (data != 0) fail($sformatf("read served after a reset returned %h", data));
      reg_drop();
      reg_wait_release(3);
      reg_expect(ADDR_COEF, we ? 32'h5A : 32'h0, "COEF after a request served after a reset");

      // served, reg_ack not yet high
      reg_write(ADDR_COEF, 32'h25);
      fork
        reg_raise(we[0], ADDR_COEF, 32'h5A);
        begin
          @(negedge reg_clk);
          #(REG_PERIOD_NS / 2.0 + 12.0 * period_ns);
          core_reset(14);
        end
      join
      reg_wait_ack(3, data);
      if (!we && data != 32'h25) fail($sformatf("read served before a reset returned %h, expected 25", data));
      reg_drop();
      reg_wait_release(3);
      reg_expect(ADDR_COEF, 0, "COEF after a served request and a reset");

      // reg_ack high, reg_req still high
      reg_write(ADDR_COEF, 32'h25);
      reg_raise(we[0], ADDR_COEF, 32'h5A);
      reg_wait_ack(3, data);
      if (we) apply_write(ADDR_COEF, 32'h5A);
      else if (data != 32'h25) fail($sformatf("read returned %h, expected 25", data));
      core_reset(20);
      repeat (2) @(negedge reg_clk);
      if (!reg_ack) fail("reg_ack fell during a core reset with the request high");
      reg_drop();
      reg_wait_release(3);
      reg_expect(ADDR_COEF, 0, "COEF after an acknowledged request and a reset");

      // reg_req low, reg_ack still high
      reg_write(ADDR_COEF, 32'h25);
      reg_raise(we[0], ADDR_COEF, 32'h5A);
      reg_wait_ack(3, data);
      if (we) apply_write(ADDR_COEF, 32'h5A);
      fork
        reg_drop();
        begin
          @(negedge reg_clk);
          core_reset(20);
        end
      join
      reg_wait_release(3);
      reg_expect(ADDR_COEF, 0, "COEF after a dropped request and a reset");
    end

    // traffic after all of it
    reg_setup(channel_setup(14, 0, 0));
    symbol_step = 14;
    noise_span = 300;
    enable_quiet();
    traffic_on = 1;
    clk_cycles(200);
  endtask

  task automatic run_reg_reset();
    logic [31:0] data;
    int reset_start;
    symbol_step = 14;
    noise_span = 250;
    reg_setup(channel_setup(14, 0, 10));
    enable_quiet();
    traffic_on = 1;
    clk_cycles(100);

    // alone in traffic
    reg_reset(3);
    clk_cycles(100);
    reg_expect(ADDR_COEF, 32'd10, "COEF after a register-port reset");

    // with reg_ack high, a pin low at one edge A: reset at edge A+2 alone
    reg_raise(1'b1, ADDR_COEF, 32'h33);
    reg_wait_ack(3, data);
    apply_write(ADDR_COEF, 32'h33);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reset_start = reg_edge_count + 1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    if (!reg_ack) fail("reg_ack fell at the edge that sampled reg_rst_n low");
    @(negedge reg_clk);
    if (!reg_ack) fail("reg_ack fell one edge after reg_rst_n was sampled low");
    @(negedge reg_clk);
    if (reg_ack) fail("reg_ack high after the register reset edge");

    // the held request is new after the reset
    // It is sampled once the cut-off handshake's acknowledge has come back low,
    // at most four edges after the reset edge, so reg_ack may take three more.
    request_edge = reset_start + 3;
    @(negedge reg_clk);
    if (reg_ack) fail("reg_ack high at the first edge after a register reset");
    reg_wait_ack(6, data);
    reg_drop();
    reg_wait_release(3);
    reg_expect(ADDR_COEF, 32'h33, "COEF written before a register-port reset");

    // a request raised before the reset and sampled at the first edge after it
    fork
      reg_reset(2);
      begin
        repeat (4) @(negedge reg_clk);
        reg_raise(1'b0, ADDR_LATENCY, '0);
      end
    join
    reg_wait_ack(3, data);
    if (data != latency) fail($sformatf("LATENCY read right after a register reset returned %h", data));
    reg_drop();
    reg_wait_release(3);
    clk_cycles(100);
  endtask

  // REGISTER-PORT RESET SWEEP
  // A single reset edge is placed at each reg_clk edge from the one that would
  // sample a request to the one after its acknowledge, and the master holds
  // reg_req through it, lowering it `hold` edges after it sees the held
  // request's reg_ack. Edges are counted from B, the edge after the pin's one
  // low edge, so the reset edge is B+1.
  localparam int SWEEP_OFFSETS = 5;
  localparam int SWEEP_HOLDS = 4;
  localparam int SWEEP_STATES = 4;
  localparam int SWEEP_RISE_FREE = 5;      // latest rise from B: sampled at B+2, acknowledged within three edges
  localparam int SWEEP_RISE_CUT = 7;       // sampled by B+4 after a cut-off handshake

  string sweep_state_names [SWEEP_STATES] = '{"no request sampled", "sampled, not served", "served, reg_ack low",
                                               "reg_ack high, reg_req high"};
  real   sweep_periods [2] = '{5.0, 0.847};
  int    sweep_count [2][SWEEP_STATES];
  int    sweep_earliest [2][SWEEP_STATES];
  int    sweep_latest [2][SWEEP_STATES];

  function automatic string padded(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  // Changes the clk period from the next rising edge of clk on. The switch
  // is made just after a rising edge of reg_clk, which keeps the first edges
  // at the new period clear of reg_clk.
  task automatic set_clk_period(real period);
    @(posedge reg_clk);
    @(negedge clk);
    period_ns = period;
    repeat (4) @(posedge clk);
  endtask

  // One handshake on COEF with the reset edge `offset` edges after the edge E
  // that would sample it. Returns the value that COEF holds afterwards.
  task automatic sweep_case(int clock, bit we, int offset, int hold, logic [31:0] value, inout logic [31:0] coef);
    int sample_edge, reset_edge, edge_b, ack_edge, state, limit;
    bit ack_before_reset;
    logic [31:0] data;
    string what;

    @(negedge reg_clk);
    for (int wait_edges = 0; reg_ack; wait_edges++) begin
      if (wait_edges == 8) begin
        fail($sformatf("reg_ack still high at reg_clk edge %0d, with no request", reg_edge_count));
        return;
      end
      @(negedge reg_clk);
    end
    sample_edge = reg_edge_count + 3;
    reset_edge = sample_edge + offset;
    edge_b = reset_edge - 1;
    if (we) what = "write";
    else what = "read";
    what = $sformatf("%s, clk %0.3f ns, reset edge E+%0d, hold %0d", what,
                     sweep_periods[clock], offset, hold);

    // pin low at edge B-1 alone, request raised for edge E and held
    ack_edge = -1;
    ack_before_reset = 0;
    forever begin
      reg_rst_n = reg_edge_count + 1 != edge_b - 1;
      if (reg_edge_count + 1 == sample_edge) reg_raise_now(we, ADDR_COEF, value);
      if (reg_ack && reg_edge_count >= sample_edge && reg_edge_count < reset_edge) ack_before_reset = 1;
      if (reg_ack && reg_edge_count > reset_edge) begin
        ack_edge = reg_edge_count;
        break;
      end
      if (reg_edge_count > edge_b + SWEEP_RISE_CUT + 8) break;
      @(negedge reg_clk);
    end
    if (reg_pin_history[edge_b - 1] || !reg_pin_history[edge_b - 2] || !reg_pin_history[edge_b])
      fail($sformatf("bench: %s: reg_rst_n was not low at edge %0d alone", what, edge_b - 1));

    // state of the cut-off handshake at the reset edge
    if (offset == 0) state = 0;
    else if (ack_before_reset) state = 3;
    else if (serve_edge(sample_edge) <= reg_edge_clk[reset_edge]) state = 2;
    else state = 1;

    // the held request's acknowledge
    limit = edge_b + (state == 0 ? SWEEP_RISE_FREE : SWEEP_RISE_CUT);
    if (ack_edge < 0) begin
      fail($sformatf("%s: reg_ack of the held request not high by edge B+%0d", what, reg_edge_count - edge_b));
      reg_drop();
      reg_wait_release(3);
      return;
    end
    if (ack_edge > limit)
      fail($sformatf("%s: reg_ack of the held request rose at edge B+%0d, after B+%0d", what, ack_edge - edge_b, limit - edge_b));
    if (sweep_count[clock][state] == 0 || ack_edge - edge_b < sweep_earliest[clock][state])
      sweep_earliest[clock][state] = ack_edge - edge_b;
    if (sweep_count[clock][state] == 0 || ack_edge - edge_b > sweep_latest[clock][state])
      sweep_latest[clock][state] = ack_edge - edge_b;
    sweep_count[clock][state]++;
    if (trace) $display("TRACE %s: %s at the reset, reg_ack at B+%0d", what, sweep_state_names[state], ack_edge - edge_b);

    data = reg_rdata;
    if (we) begin
      if (data != 0) fail($sformatf("%s: acknowledged with data %h", what, data));
      apply_write(ADDR_COEF, value);
      coef = {24'h0, value[7:0]};
    end else if (data != coef) begin
      fail($sformatf("%s: COEF reads %h, expected %h", what, data, coef));
    end

    // reg_ack stands until the master lowers reg_req
    repeat (hold) @(negedge reg_clk);
    if (!reg_ack) fail($sformatf("%s: reg_ack fell before the master lowered reg_req", what));
    reg_drop();
    reg_wait_release(3);
  endtask

  task automatic run_reg_reset_sweep();
    real saved_period;
    logic [31:0] coef;
    logic [31:0] value;
    int index;
    string cells [2];

    symbol_step = 14;
    noise_span = 250;
    reg_setup(channel_setup(14, 0, 10));
    enable_quiet();
    traffic_on = 1;
    fast_handshake = 1;
    clk_cycles(100);
    coef = 32'd10;
    index = 0;
    saved_period = period_ns;
    foreach (sweep_periods[clock]) begin
      set_clk_period(sweep_periods[clock]);
      for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
        for (int hold = 0; hold < SWEEP_HOLDS; hold++) begin
          index++;
          value = random32();
          value[7:0] = 8'h2C + 8'(3 * index);
          sweep_case(clock, 1'b1, offset, hold, value, coef);
          sweep_case(clock, 1'b0, offset, hold, '0, coef);
        end
      end
    end
    set_clk_period(saved_period);
    reg_expect(ADDR_COEF, coef, "COEF after the register-port reset sweep");

    // rise of the held request's reg_ack by state at the reset edge
    $display("register-port reset sweep: rise of the held request's reg_ack, reg_clk edges after B (reset edge B+1)");
    foreach (cells[clock]) cells[clock] = $sformatf("clk %0.3f ns", sweep_periods[clock]);
    $display("  %s %s %s", padded("state at the reset edge", 28), padded(cells[0], 24), cells[1]);
    for (int state = 0; state < SWEEP_STATES; state++) begin
      foreach (cells[clock]) begin
        if (sweep_count[clock][state] == 0) cells[clock] = "-";
        else if (sweep_earliest[clock][state] == sweep_latest[clock][state])
          cells[clock] = $sformatf("B+%0d, %0d cases", sweep_latest[clock][state], sweep_count[clock][state]);
        else
          cells[clock] = $sformatf("B+%0d to B+%0d, %0d cases", sweep_earliest[clock][state], sweep_latest[clock][state],
                                   sweep_count[clock][state]);
      end
      $display("  %s %s %s", padded(sweep_state_names[state], 28), padded(cells[0], 24), cells[1]);
    end
    clk_cycles(100);
  endtask

  task automatic run_random();
    int lengths [10] = '{1, 1, 1, 2, 3, 5, 47, 48, 49, 60};
    int base, cycle;
    setup_t setup;
    for (int round = 0; round < 4; round++) begin
      symbol_step = 8 + random_below(8);
      post_q6 = random_below(33) - 8;
      noise_span = 150 + random_below(250);
      setup = channel_setup(symbol_step, post_q6, random_below(81) - 40);
      for (int i = 0; i < 16; i++) begin
        if (random_below(4) == 0) setup.level_regs[8*i +: 7] += 7'(random_below(9) - 4);
      end
      reg_setup(setup);
      enable_quiet();
      traffic_on = 1;

      // gaps of random length and place
      base = epoch.cycles() + 2;
      cycle = base;
      while (cycle < base + 400) begin
        cycle += 3 + random_below(40);
        plan_gap(cycle, lengths[random_below(10)]);
      end
      wait_cycle(base + 400);

      if (round % 2 == 1) begin
        held_reset(60 + random_below(64));
        clk_cycles(250);
      end
      traffic_on = 0;
      disable_and_drain();
    end
  endtask

  // Trailing fill at its 48-cycle limit, in every tile and engine
  // The window's last cycle is empty, so all eight trailing entries wait for the
  // next accepted cycle. It comes 48 cycles later (taken) or 49 (not taken).
  // Strong inter-symbol interference and noise make the last LLRs of a window
  // depend on what the trailing entries hold.
  task automatic run_warmup();
    int first_window, window, last_cycle, length;
    symbol_step = 10;
    post_q6 = 64;
    noise_span = 400;
    reg_setup(channel_setup(10, 64, 0));
    enable_quiet();
    traffic_on = 1;
    clk_cycles(20);

    first_window = (LANES * (epoch.cycles() + 10)) / WINDOW_SLOTS;
    for (int i = 0; i < 48; i++) begin
      window = first_window + 25 * i;
      last_cycle = (WINDOW_SLOTS * window + WINDOW_SLOTS - 1) / LANES;
      length = (i < 24) ? 48 : 49;
      plan_gap(last_cycle, length);
    end
    wait_cycle((WINDOW_SLOTS * (first_window + 25 * 48)) / LANES + 60);
  endtask

  // STATUS.saturated: what sets it, what does not, and how it clears
  task automatic run_flag();
    int s;
    logic [31:0] data;
    logic [125:0] word;
    logic [125:0] words [8];
    logic [17:0] at_top, at_bottom;
    int prev17;
    int offsets [3] = '{3, 4, 2};
    fast_handshake = 1;
    quiet_amp = QUIET;
    acc_write(ADDR_COEF, FLAG_COEF);
    clk_cycles(4);

    // in_valid high with CTRL.enable 0, 40 cycles or more up to the read: no
    // cycle is accepted
    for (int n = edge_count + 2; n <= edge_count + 41; n++) plan_cycle(n, 1'b1, rail_word(n % 2));
    clk_cycles(30);
    acc_raise(1'b0, ADDR_STATUS, '0, s, 0, 1, "clamping samples with in_valid high and CTRL.enable 0");
    for (int n = edge_count + 2; n <= s; n++) plan_cycle(n, 1'b1, rail_word(n % 2));
    acc_finish(data);

    // up to the edge that serves the CTRL write, which starts acceptance at the
    // next edge; then in_valid low with clamping samples while enabled
    acc_raise(1'b1, ADDR_CTRL, 1, s);
    for (int n = edge_count + 2; n <= s; n++) plan_cycle(n, 1'b1, rail_word(n % 2));
    for (int n = s + 1; n <= s + 400; n++) plan_cycle(n, 1'b0, rail_word(n % 2));
    acc_finish(data);
    check_serve_at(request_edge, s, "the CTRL write");
    acc_flag(1'b0, 0, "clamping samples up to the enabling edge, and with in_valid low while enabled");
    if (edge_count > s + 390) fail("bench: the read came after the scripted cycles");
    for (int n = edge_count + 1; n <= s + 400; n++) begin
      script_valid.delete(n);
      script_data.delete(n);
    end
    traffic_on = 1;

    // whitened samples at the rails, 63 and -64, in every lane, without a clamp
    for (int lane = 0; lane < LANES; lane++) begin
      words[1][7*lane +: 7] = (lane % 2 == 0) ? 7'(63) : 7'(0);
      words[3][7*lane +: 7] = (lane % 2 == 1) ? 7'(63) : 7'(0);
      words[5][7*lane +: 7] = (lane % 2 == 0) ? 7'(-64) : 7'(-1);
      words[7][7*lane +: 7] = (lane % 2 == 1) ? 7'(-64) : 7'(-1);
    end
    words[0] = '0;
    words[2] = '0;
    words[4] = '0;
    words[6] = '0;
    at_top = '0;
    at_bottom = '0;
    prev17 = 0;
    foreach (words[i]) begin
      if (clamp_lanes(words[i], prev17, FLAG_COEF) != 0) fail($sformatf("bench: rail pattern %0d clamps", i));
      at_top |= lanes_at(words[i], prev17, 63);
      at_bottom |= lanes_at(words[i], prev17, -64);
      prev17 = sample_of(words[i], 17);
    end
    if (at_top != '1 || at_bottom != '1) fail("bench: rail patterns miss a lane");
    s = edge_count + 3;
    plan_cycle(s, 1'b1, '0);
    foreach (words[i]) begin
      plan_cycle(s + 1 + i, 1'b1, words[i]);
      plan_outcome(s + 1 + i, 0);
    end
    while (edge_count < s + 8) @(negedge clk);
    acc_flag(1'b0, 0, "whitened samples at 63 and -64 in every lane, none clamped");

    // set, kept by reads and by writes with bit 1 low, cleared by writes with bit 1 high
    acc_flag_set_by(9, 1'b1, "a clamp of lane 9");
    acc_flag(1'b1, 0, "a second read");
    acc_write(ADDR_STATUS, 32'h0);
    acc_flag(1'b1, 0, "after a write of 0");
    acc_write(ADDR_STATUS, 32'hFFFFFFFD);
    acc_flag(1'b1, 0, "after a write of FFFFFFFD");
    acc_write(ADDR_STATUS, 32'h2);
    acc_flag(1'b0, 0, "after a write of 2");
    acc_flag_set_by(8, 1'b0, "a clamp of lane 8");
    acc_write(ADDR_STATUS, 32'hFFFFFFFF);
    acc_flag(1'b0, 0, "after a write of FFFFFFFF");

    // lane 0 takes x_prev from the last accepted cycle, not from an empty one
    for (int r = 0; r < 2; r++) begin
      acc_raise(1'b0, ADDR_STATUS, '0, s, 0, 0, $sformatf("lane 0 at %0d after an empty cycle", r ? -64 : 63));
      word = quiet_word();
      word[7*17 +: 7] = 7'(0);
      plan_cycle(s - 8, 1'b1, word);
      plan_outcome(s - 8, 0);
      word[7*17 +: 7] = r ? 7'(-2) : 7'(1);
      plan_cycle(s - 7, 1'b0, word);
      word = quiet_word();
      word[6:0] = r ? 7'(-64) : 7'(63);
      plan_cycle(s - 6, 1'b1, word);
      plan_outcome(s - 6, 0);
      acc_finish(data);
    end

    // the lag: accepted at edge n, a read served at n+4 shows it and one at n+3 does not
    for (int lag = 4; lag >= 3; lag--) begin
      acc_raise(1'b0, ADDR_STATUS, '0, s, lag == 4, 0, $sformatf("a read served %0d edges after the clamped cycle", lag),
                lag == 4 ? 5 : 12, lag == 4, lag);
      acc_finish(data);
      check_serve_at(request_edge, s, "the read");
      if (lag == 4) acc_write(ADDR_STATUS, 32'h2);
    end
    acc_flag(1'b1, 0, "the read after it");

    // a clear on the edge of a set: the set wins; on the edge after it: cleared;
    // on the edge before it: set
    foreach (offsets[i]) begin
      acc_raise(1'b1, ADDR_STATUS, 32'h2, s, -1, -1, "", i == 0 ? 14 : i == 1 ? 3 : 0, i != 1, offsets[i]);
      acc_finish(data);
      check_serve_at(request_edge, s, "the clear");
      acc_flag(offsets[i] != 4, 0, offsets[i] == 3 ? "a set and a clear on one edge" :
                                   offsets[i] == 4 ? "a clear on the edge after a set" : "a set on the edge after a clear");
    end
    clk_cycles(20);
  endtask

  // Every lane alone clamped at each rail sets the flag: lanes 0 to 17 with even
  // lanes at the upper rail, then 17 to 0 with odd lanes at the upper rail
  task automatic run_flag_lanes();
    int lane;
    fast_handshake = 1;
    quiet_amp = QUIET;
    acc_write(ADDR_COEF, FLAG_COEF);
    acc_enable_quiet();
    traffic_on = 1;
    clk_cycles(4);
    acc_flag(1'b0, 0, "before the lane runs");
    for (int i = 0; i < 2 * LANES; i++) begin
      lane = (i < LANES) ? i : 2 * LANES - 1 - i;
      acc_flag_set_by(lane, i % 2 == 0, $sformatf("lane %0d alone clamped at the %s rail", lane, i % 2 == 0 ? "upper" : "lower"));
      acc_write(ADDR_STATUS, 32'h2);
    end
    acc_flag(1'b0, 0, "after the lane runs");
    clk_cycles(20);
  endtask

  // Each reset alone in traffic with the flag set, and an access in the first
  // cycle after it
  task automatic run_flag_resets();
    int s;
    logic [31:0] data;
    fast_handshake = 1;
    quiet_amp = QUIET;
    acc_write(ADDR_COEF, FLAG_COEF);
    acc_enable_quiet();
    traffic_on = 1;
    clk_cycles(20);
    acc_flag_set_by(4, 1'b1, "a clamp of lane 4");

    // register-port reset: the flag stays, and a read sampled at the first
    // reg_clk edge after the reset returns it. Pin low at edges A to A+2, reset
    // edges A+2 to A+4: raised after the last of them, sampled at A+5.
    fork
      reg_reset(3);
      begin
        repeat (6) @(negedge reg_clk);
        acc_raise(1'b0, ADDR_STATUS, '0, s, 1, 0, "a read in the first reg_clk cycle after a register-port reset");
      end
    join
    acc_finish(data);
    acc_write(ADDR_STATUS, 32'h2);
    acc_flag(1'b0, 0, "a clear after a register-port reset");
    acc_flag_set_by(11, 1'b0, "a clamp of lane 11");

    // core reset in traffic: the flag clears; a read whose third edge is the
    // last reset edge is served at the first edge after it
    acc_raise(1'b0, ADDR_STATUS, '0, s, 0, -1, "a read served at the first edge after a core reset");
    pin_reset_edges(s - 4, s - 2);
    acc_finish(data);
    check_serve_at(request_edge, s, "the read");
    check_pin_low(s - 4, s - 2);
    acc_raise(1'b0, ADDR_COEF, '0, s);
    acc_finish(data);
    if (data != 0) fail($sformatf("COEF reads %h after the core reset", data));

    // the flag works after it
    acc_write(ADDR_COEF, FLAG_COEF);
    acc_write(ADDR_CTRL, 1);
    clk_cycles(4);
    acc_flag_set_by(17, 1'b1, "a clamp of lane 17 after the core reset");
    clk_cycles(20);
  endtask

  // A clamp accepted at the first low edge A of rst_n, or at A+1, under resets
  // of one and two low edges, never sets the flag: STATUS read at the first and
  // at the third edge after the reset
  task automatic run_r17();
    int s, a, b, lane, index;
    bit upper;
    logic [31:0] data;
    fast_handshake = 1;
    quiet_amp = QUIET;
    index = 0;
    for (int length = 1; length <= 2; length++) begin
      for (int offset = 0; offset <= 1; offset++) begin
        for (int third = 0; third <= 1; third++) begin
          lane = 1 + (5 * index) % 17;
          upper = index % 2 == 0;
          // the cycles that the last reset dropped have drained
          while (!model_idle(edge_count + 1)) @(negedge clk);
          traffic_on = 0;
          acc_write(ADDR_COEF, FLAG_COEF);
          acc_write(ADDR_CTRL, 1);
          traffic_on = 1;
          clk_cycles(4);
          // the same clamp sets the flag when no reset follows
          acc_flag_set_by(lane, upper, $sformatf("control clamp of lane %0d", lane));
          acc_raise(1'b0, ADDR_STATUS, '0, s, 0, -1, $sformatf("clamp at A+%0d, reset of %0d edges, read at edge B+%0d",
                                                              offset, length, third ? 4 : 2));
          b = third ? s - 4 : s - 2;
          a = b - length;
          plan_clamp_at(a + offset, lane, upper);
          pin_reset_edges(a, b - 1);
          acc_finish(data);
          check_serve_at(request_edge, s, "the read");
          check_pin_low(a, b - 1);
          index++;
        end
      end
    end
    clk_cycles(20);
  endtask

  // A write of 1 to STATUS cut off by a register-port reset is served again
  // after it, and clears the flag with a clamp that came in between:
  //   0: served by the core, reg_ack cut off: rst_n low from the edge before the
  //      one that samples it, reset edges the two after that one
  //   1: acknowledged with reg_req still high, then a reset of two low edges
  //   2: raised during the reset, so sampled only after it, with a clamp while it waits
  task automatic run_r20();
    int s, first, last, edge_a, cut, lanes [3] = '{7, 2, 13};
    logic [31:0] data;
    fast_handshake = 1;
    quiet_amp = QUIET;
    acc_write(ADDR_COEF, FLAG_COEF);
    acc_enable_quiet();
    traffic_on = 1;
    clk_cycles(20);
    for (int v = 0; v < 3; v++) begin
      if (v < 2) acc_flag_set_by(v ? 15 : 6, v == 0, "a clamp before the write");
      @(negedge reg_clk);
      case (v)
        0: begin
          reg_rst_n = 1'b0;
          edge_a = reg_edge_count + 1;
          @(negedge reg_clk);
          reg_raise_timed(1'b1, ADDR_STATUS, 32'h2, s);
          cut = request_edge;
          note_clear(cut, cut);
          plan_clamp_at(s + 2, lanes[v], 1'b0);
          @(negedge reg_clk);
          reg_rst_n = 1'b1;
          // reset edges A+2, A+3: the first edge after them is A+4
          first = edge_a + 4;
        end
        1: begin
          reg_raise_now(1'b1, ADDR_STATUS, 32'h2);
          reg_wait_ack(3, data);
          note_clear(request_edge, request_edge);
          plan_clamp_at(edge_count + 4, lanes[v], 1'b1);
          @(negedge reg_clk);
          reg_rst_n = 1'b0;
          edge_a = reg_edge_count + 1;
          repeat (2) @(negedge reg_clk);
          reg_rst_n = 1'b1;
          // reset edges A+2, A+3
          first = edge_a + 4;
          repeat (2) @(negedge reg_clk);
          if (reg_ack) fail("reg_ack high after the register reset edges");
        end
        default: begin
          reg_rst_n = 1'b0;
          edge_a = reg_edge_count + 1;
          repeat (2) @(negedge reg_clk);
          reg_raise_now(1'b1, ADDR_STATUS, 32'h2);
          plan_clamp_at(edge_count + 4, lanes[v], 1'b1);
          @(negedge reg_clk);
          reg_rst_n = 1'b1;
          // reset edges A+2 to A+4; no handshake stood, so sampled at A+5
          first = edge_a + 5;
        end
      endcase
      // The held request is sampled once the cut-off acknowledge is back low,
      // at most four edges after the first edge after the reset
      request_edge = first;
      reg_wait_ack(v < 2 ? 7 : 3, data);
      if (data != 0) fail($sformatf("held write acknowledged with data %h", data));
      last = v == 2 ? first : reg_edge_count - 2 < first + 4 ? reg_edge_count - 2 : first + 4;
      if (last < first) last = first;
      note_clear(first, last);
      if (reg_edge_clk[first] <= planned_clamp_edge[planned_clamp_edge.size() - 1])
        fail("bench: the clamp came after the held write may have been sampled");
      reg_drop();
      reg_wait_release(3);
      if (v == 0) check_serve_at(cut, s, "the cut-off write");
      acc_flag(1'b0, 0, v == 0 ? "after a write of 2 served, cut off before reg_ack, and served again" :
                        v == 1 ? "after an acknowledged write of 2, cut off with reg_req high, and served again" :
                                 "after a write of 2 held over a register-port reset");
    end
    // the flag works after all of it
    acc_flag_set_by(10, 1'b1, "a clamp of lane 10");
    clk_cycles(20);
  endtask

  // Survivor 13 (runs/mutants.rst): levels that depend on the previous symbol,
  // a core reset with stale samples in tile 1's history, the levels written
  // again while disabled, and the first accepted cycle at frame cycle 3, 4 or
  // 5 modulo 16, so that tile 1's window that starts at lane 12 of the cycle
  // before is entered with an empty start cycle and an empty leading warm-up
  task automatic run_survivor13();
    setup_t setup;
    int phases [6] = '{3, 4, 5, 5, 4, 3};
    int target, now, window;
    fast_handshake = 1;
    symbol_step = 12;
    post_q6 = 32;
    noise_span = 120;
    setup = channel_setup(12, 32, 0);
    acc_setup(setup);
    acc_enable_quiet();
    traffic_on = 1;
    clk_cycles(latency + 100);
    foreach (phases[i]) begin
      core_reset(2 + i);
      traffic_on = 0;
      gap_plan.delete();
      clk_cycles(8);
      acc_setup(setup);
      acc_write(ADDR_CTRL, 1);
      now = epoch.cycles();
      target = now + 4;
      while (target % 16 != phases[i]) target++;
      plan_gap(now, target - now);
      traffic_on = 1;
      wait_cycle(target + 240);
      window = (LANES * target) / WINDOW_SLOTS;
      if (window % 6 != 1 || (WINDOW_SLOTS * window) / LANES != target - phases[i] + 2)
        fail($sformatf("bench: cycle %0d is not in a window of tile 1 that starts two cycles before", target));
      for (int c = 0; c < target; c++) if (epoch.accepted(c)) fail($sformatf("bench: cycle %0d accepted before %0d", c, target));
      if (!epoch.accepted(target)) fail($sformatf("bench: cycle %0d not accepted", target));
    end
  endtask

  // +test names one run, or several separated by commas, which follow each other
  // in one simulation with a drained pipeline and a short core reset between them
  initial begin
    string names [$];
    int start;
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    start_run();
    foreach (names[i]) begin
      if (i > 0) settle();
      case (names[i])
        "workload": run_workload();
        "gaps": run_gaps();
        "core_reset": run_core_reset();
        "reset_handshake": run_reset_handshake();
        "reg_reset": run_reg_reset();
        "reg_reset_sweep": run_reg_reset_sweep();
        "registers": run_registers();
        "enable": run_enable();
        "filter": run_filter();
        "snr": run_snr();
        "random": run_random();
        "warmup": run_warmup();
        "flag": run_flag();
        "flag_lanes": run_flag_lanes();
        "flag_resets": run_flag_resets();
        "r17": run_r17();
        "r20": run_r20();
        "survivor13": run_survivor13();
        default: fail({"unknown run ", names[i]});
      endcase
    end
    finish_run();
  end

endmodule
