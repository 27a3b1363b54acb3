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
  localparam logic [31:0] ID_VALUE = 32'h4D4C5301;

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

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.847;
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

  always @(negedge clk) begin
    int n;
    n = edge_count;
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
  int          channel_last;          // level of the last symbol sent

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
      if (x > 63) x = 63;
      if (x < -64) x = -64;
      data[7*lane +: 7] = 7'(x);
      symbols[2*lane +: 2] = 2'(a);
      previous = level;
    end
    if (valid) channel_last = previous;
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
    if (data[31:1] != 0) fail($sformatf("STATUS reads %h", data));
    status_first.push_back(request_clk_edge + 2);
    status_last.push_back(ack_clk_edge);
    status_value.push_back(data[0]);
  endtask

  // REGISTER PORT MONITOR
  int          reg_edge_count = -1;
  bit          reg_pin_history [int];
  bit          reg_req_sampled;
  bit          reg_ack_before = 0;
  logic [31:0] reg_rdata_before = '0;

  function automatic bit reg_in_reset(int r);
    return (r < 2) ? 1'b1 : !reg_pin_history[r-2];
  endfunction

  always @(posedge reg_clk) begin
    reg_edge_count++;
    reg_pin_history[reg_edge_count] = reg_rst_n;
    reg_req_sampled = reg_req;
  end

  always @(negedge reg_clk) begin
    int r;
    r = reg_edge_count;

    if (r >= 2) begin
      if ($isunknown(reg_ack) || $isunknown(reg_rdata)) begin
        fail($sformatf("unknown register port output after reg_clk edge %0d", r));
      end else begin
        if (reg_in_reset(r) && (reg_ack || reg_rdata != 0))
          fail($sformatf("reg_ack or reg_rdata set at register reset edge %0d", r));
        if (!reg_ack && reg_rdata != 0)
          fail($sformatf("reg_rdata %h without reg_ack after reg_clk edge %0d", reg_rdata, r));
        if (reg_ack && !reg_ack_before && !reg_req_sampled)
          fail($sformatf("reg_ack rose without a request at reg_clk edge %0d", r));
        if (reg_ack && reg_ack_before && reg_rdata != reg_rdata_before)
          fail($sformatf("reg_rdata changed while reg_ack stood at reg_clk edge %0d", r));
      end
      reg_ack_before = reg_ack;
      reg_rdata_before = reg_rdata;
    end
  end

  // REGISTER ACCESS
  int request_edge;                   // reg_clk edge that samples the request
  int request_clk_edge;               // clk edges around the serving of the request
  int ack_clk_edge;
  int release_edge;

  task automatic reg_raise(bit we, logic [5:0] addr, logic [31:0] data);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = we ? data : random32();
    request_edge = reg_edge_count + 1;
    request_clk_edge = edge_count;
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
  endtask

  task automatic reg_drop();
    @(negedge reg_clk);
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
    if (hard_errors > 0) fail($sformatf("%0d hard decisions differ from the transmitted bits", hard_errors));
    $display("run %s: %0d LLR words checked, %0d of %0d STATUS reads judged, %0d errors",
             test_name, words_checked, status_judged, status_first.size(), error_count);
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
    reg_expect(ADDR_STATUS, 1, "STATUS reset");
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
    reg_expect(ADDR_STATUS, 1, "STATUS after a write");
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
    reg_expect(ADDR_STATUS, 0, "STATUS busy");
    clk_cycles(200);
    traffic_on = 0;
    disable_and_drain();
    reg_expect(ADDR_STATUS, 1, "STATUS drained");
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
    reg_expect(ADDR_STATUS, 0, "STATUS busy");
    clk_cycles(150);
    reg_write(ADDR_CTRL, 0);
    reg_write(ADDR_COEF, {24'h0, second.coef});
    clk_cycles(latency + 8);
    reg_expect(ADDR_STATUS, 1, "STATUS drained");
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

  initial begin
    start_run();
    case (test_name)
      "workload": run_workload();
      "gaps": run_gaps();
      "core_reset": run_core_reset();
      "reset_handshake": run_reset_handshake();
      "reg_reset": run_reg_reset();
      "registers": run_registers();
      "enable": run_enable();
      "filter": run_filter();
      "snr": run_snr();
      "random": run_random();
      "warmup": run_warmup();
      default: fail({"unknown run ", test_name});
    endcase
    finish_run();
  end

endmodule
