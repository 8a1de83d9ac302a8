// Top-level testbench of hv_slicer

package hv_bench_pkg;

  import hv_model_pkg::*;

  localparam int FOREVER = 32'h7FFFFFFF;

  // Write access, as the master drives it and sees it answered
  class write_op;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0]  strb;
    int aw_delay;
    int w_delay;
    int b_delay;
    bit eager;
    int not_before;
    int expect_resp;
    bit started;
    int start_cfg;
    int start_edge;
    bit aw_done;
    bit w_done;
    int aw_edge;
    int w_edge;
    bit accepted;
    int accept_edge;
    bit b_seen;
    int b_edge;
    int b_seen_cfg;
    bit done;
    bit abandoned;
    int done_edge;
    bit [1:0] resp;
    bit old_active;
    bit old_enable;
    write_outcome_t outcome;

    function new(bit [11:0] a, bit [31:0] d, bit [3:0] s);
      addr = a;
      data = d;
      strb = s;
      aw_delay = 0;
      w_delay = 0;
      b_delay = 0;
      eager = 1'b0;
      not_before = 0;
      expect_resp = -1;
      started = 1'b0;
      start_cfg = 0;
      start_edge = 0;
      aw_done = 1'b0;
      w_done = 1'b0;
      aw_edge = 0;
      w_edge = 0;
      accepted = 1'b0;
      accept_edge = 0;
      b_seen = 1'b0;
      b_edge = 0;
      b_seen_cfg = 0;
      done = 1'b0;
      abandoned = 1'b0;
      done_edge = 0;
      resp = 2'd0;
      old_active = 1'b0;
      old_enable = 1'b0;
    endfunction
  endclass

  // Read access
  class read_op;
    bit [11:0] addr;
    int ar_delay;
    int r_delay;
    int not_before;
    int expect_resp;
    bit started;
    int start_cfg;
    int start_edge;
    bit ar_done;
    int ar_edge;
    bit r_seen;
    int r_edge;
    int r_seen_cfg;
    bit behind_write;
    bit done;
    bit abandoned;
    int done_edge;
    bit [31:0] data;
    bit [1:0] resp;

    function new(bit [11:0] a);
      addr = a;
      ar_delay = 0;
      r_delay = 0;
      not_before = 0;
      expect_resp = -1;
      started = 1'b0;
      start_cfg = 0;
      start_edge = 0;
      ar_done = 1'b0;
      ar_edge = 0;
      r_seen = 1'b0;
      r_edge = 0;
      r_seen_cfg = 0;
      behind_write = 1'b0;
      done = 1'b0;
      abandoned = 1'b0;
      done_edge = 0;
      data = '0;
      resp = 2'd0;
    endfunction
  endclass

  // A level that changes at one edge inside a window: traffic enable or the active table
  class transition_track;
    bit base;
    int low [$];
    int high [$];
    bit old_value [$];
    bit new_value [$];
    bit seen_new [$];
    int last_old [$];
    int windows;
    int switches_seen;

    function new(bit value);
      base = value;
      windows = 0;
      switches_seen = 0;
    endfunction

    // Open a window whose first possible switching edge is first
    function void open(int first, bit from_value, bit to_value);
      windows++;
      low.push_back(first);
      high.push_back(FOREVER);
      old_value.push_back(from_value);
      new_value.push_back(to_value);
      seen_new.push_back(1'b0);
      last_old.push_back(-1);
    endfunction

    // Close the open window at the response edge
    function void close(int last);
      int n;
      n = high.size();
      if (n > 0 && high[n - 1] == FOREVER) high[n - 1] = last;
    endfunction

    function bit is_open();
      return high.size() > 0 && high[high.size() - 1] == FOREVER;
    endfunction

    // The level is forced from edge e on, as by a reset
    function void force_to(int e, bit value);
      int n;
      n = high.size();
      if (n > 0 && high[n - 1] >= e) high[n - 1] = e - 1;
      low.push_back(e);
      high.push_back(e - 1);
      old_value.push_back(value);
      new_value.push_back(value);
      seen_new.push_back(1'b0);
      last_old.push_back(-1);
    endfunction

    // 0 or 1 where the level at edge t is known, 2 inside a window
    function int value_at(int t, output int index);
      index = -1;
      for (int i = low.size() - 1; i >= 0; i--) begin
        if (low[i] <= t) begin
          if (t > high[i]) return new_value[i];
          index = i;
          return 2;
        end
      end
      return base;
    endfunction

    // A level seen inside a window must switch once, from old to new
    function bit observe(int t, int index, bit value, output string why);
      why = "";
      if (value == new_value[index] && value != old_value[index]) begin
        if (!seen_new[index]) switches_seen++;
        seen_new[index] = 1'b1;
        return 1'b1;
      end
      if (seen_new[index]) begin
        why = $sformatf("went back to %0d at edge %0d after switching inside the window from edge %0d",
                        value, t, low[index]);
        return 1'b0;
      end
      if (t > last_old[index]) last_old[index] = t;
      return 1'b1;
    endfunction

    // Close the open window at last once the level it ended at is known, and judge what was seen in it
    function bit settle(int last, bit value, output string why);
      int n;
      why = "";
      n = high.size();
      if (n == 0 || high[n - 1] != FOREVER) return 1'b1;
      high[n - 1] = last;
      new_value[n - 1] = value;
      if (value == old_value[n - 1] && seen_new[n - 1]) begin
        why = $sformatf("ended at %0d though it switched inside the window from edge %0d", value, low[n - 1]);
        return 1'b0;
      end
      if (value != old_value[n - 1] && last_old[n - 1] > last) begin
        why = $sformatf("ended at %0d but was still %0d at edge %0d, after the response at edge %0d", value,
                        old_value[n - 1], last_old[n - 1], last);
        return 1'b0;
      end
      return 1'b1;
    endfunction
  endclass

endpackage

module hv_slicer_tb;

  import hv_model_pkg::*;
  import hv_bench_pkg::*;

  // Design ports
  logic          clk;
  logic          rst_n;
  logic          cfg_clk;
  logic          cfg_rst_n;
  logic          hv_valid;
  logic [1023:0] hv_data;
  logic [31:0]   hv_meta;
  logic          flit_valid;
  logic [799:0]  flit_data;
  logic [11:0]   s_axi_awaddr;
  logic          s_axi_awvalid;
  logic          s_axi_awready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  logic          s_axi_wvalid;
  logic          s_axi_wready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_bvalid;
  logic          s_axi_bready;
  logic [11:0]   s_axi_araddr;
  logic          s_axi_arvalid;
  logic          s_axi_arready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          s_axi_rvalid;
  logic          s_axi_rready;
  logic          scan_en;
  logic [31:0]   scan_in;
  logic [31:0]   scan_out;
  logic [31:0]   dut_rdata;

  hv_slicer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .hv_valid      (hv_valid),
    .hv_data       (hv_data),
    .hv_meta       (hv_meta),
    .flit_valid    (flit_valid),
    .flit_data     (flit_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (dut_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Error injection on the read data, for the runs that must fail. The term is added only while
  // s_axi_rvalid is 1, so the read data still changes at cfg_clk edges alone, and unknown bits
  // stay as they are elsewhere.
  string fault;
  bit [31:0] fault_rdata_add;
  assign s_axi_rdata = (s_axi_rvalid === 1'b1 && fault_rdata_add != 0) ? dut_rdata + fault_rdata_add : dut_rdata;

  // Run settings
  string test_name;
  real period_ns;
  int cfg_phase;
  int unsigned seed;
  int max_cycles;
  string xfer;
  int power_core_cycles;
  int power_cfg_cycles;

  // Time base: cycle counts clk rising edges, and tick n runs on the falling edge after edge n
  int cycle;
  int cfg_count;
  bit started;

  // Reporting
  int errors;
  localparam int ERROR_LIMIT = 20;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $error("%0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void abort_run(string message);
    fail(message);
    $display("BENCH FAIL");
    $error("run stopped");
    $finish;
  endfunction

  // Random numbers, independent of the simulator
  int unsigned rng_state;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(int n);
    return int'(rnd() % n);
  endfunction

  function automatic bit [1023:0] rnd_vector();
    bit [1023:0] v;
    for (int i = 0; i < 32; i++) v[32 * i +: 32] = rnd();
    return v;
  endfunction

  // Clock edges
  function automatic bit is_cfg_edge(int e);
    return e >= 1 + cfg_phase && ((e - 1 - cfg_phase) % 2) == 0;
  endfunction

  function automatic int next_cfg_edge(int e);
    return is_cfg_edge(e + 1) ? e + 1 : e + 2;
  endfunction

  // Model and its histories
  hv_model model;
  hv_counter_history counters;
  transition_track enable_track;
  transition_track table_track;

  // Enable write left undecided by a core reset, until CTRL is read
  bit enable_unsettled;
  int enable_settle_edge;

  // Reset levels by edge, and the reset plan
  bit edge_rst [];
  bit edge_cfg [];
  int core_from [$];
  int core_until [$];
  int cfg_from [$];
  int cfg_until [$];
  bit judge_core;
  bit judge_cfg;
  int first_core_from;
  int first_cfg_from;

  // Events on the model's stream of edges
  localparam int MARK_CORE = 0;
  localparam int MARK_FLUSH = 1;
  typedef struct {
    int edge_number;
    int kind;
  } marker_t;
  marker_t markers [$];

  function automatic void add_marker(int e, int kind);
    marker_t m;
    int i;
    m.edge_number = e;
    m.kind = kind;
    i = markers.size();
    while (i > 0 && markers[i - 1].edge_number > e) i--;
    markers.insert(i, m);
  endfunction

  // Header history by edge
  localparam int RING = 64;
  bit          ring_valid [RING];
  bit [31:0]   ring_meta [RING];
  bit [1023:0] ring_data [RING];
  bit [31:0]   ring_words [RING][2][5];
  bit          ring_known [RING][2];

  // Header source
  typedef struct {
    int pid;
    int seq;
  } header_plan_t;
  int src_mode;
  int src_rate;
  int src_pids [$];
  int src_weights [$];
  header_plan_t src_list [$];
  int src_burst;
  int src_burst_first;
  int src_burst_last;
  bit [15:0] src_seq;
  bit [8:0] src_tag;
  int last_presented;

  // Flit checks and figures
  logic [799:0] last_flit;
  bit hold_on;
  int hold_blocked_until;
  int latency_min;
  int latency_max;
  int latency_count;
  int measure_low;
  int measure_high;
  int measure_flits;
  real measure_first_ns;
  real measure_last_ns;
  int flits_total;
  int drained_total;

  // Counter reads waiting for the model to pass their response edge
  typedef struct {
    int k;
    int capture_low;
    int capture_high;
    int unsigned value;
  } counter_check_t;
  counter_check_t counter_checks [$];
  int counter_reads;

  // AXI master
  write_op wr_queue [$];
  write_op wr_active [$];
  read_op rd_queue [$];
  read_op rd_active;

  // Slave access as seen at the ports
  bit access_busy;
  write_op access_write;
  read_op access_read;

  // Output samples of the previous tick
  logic prev_awready;
  logic prev_wready;
  logic prev_arready;
  logic prev_bvalid;
  logic [1:0] prev_bresp;
  logic prev_rvalid;
  logic [31:0] prev_rdata;
  logic [1:0] prev_rresp;

  // STATUS bit 8 around resets
  bit episode_active;
  int episode_start;
  int episode_quiet;
  bit episode_prev_seen;
  bit episode_prev_maybe;

  bit reach_learned;

  // Profiles the tests write
  profile_t profile_lib [PROFILES];

  //--------------------------------------------------------------------------
  // Clocks

  task automatic run_clocks();
    forever begin
      #(period_ns / 2.0 * 1ns);
      cycle = cycle + 1;
      if (cycle > cfg_phase) cfg_clk = ~cfg_clk;
      clk = 1'b1;
      #(period_ns / 2.0 * 1ns);
      clk = 1'b0;
    end
  endtask

  //--------------------------------------------------------------------------
  // Reset plan

  function automatic bit core_low_at(int e);
    foreach (core_from[i]) if (e >= core_from[i] && e < core_until[i]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit cfg_low_at(int e);
    foreach (cfg_from[i]) if (e >= cfg_from[i] && e < cfg_until[i]) return 1'b1;
    return 1'b0;
  endfunction

  // Headers accepted in the three edges before a core reset give no flit
  function automatic bit killed(int t);
    foreach (core_from[i]) if (t >= core_from[i] - 3 && t < core_from[i]) return 1'b1;
    return 1'b0;
  endfunction

  // No header is accepted from a core reset's first low edge through the second edge with rst_n
  // high again: traffic enable is cleared, and a CTRL write taking effect by then cannot set it.
  function automatic bit core_quiet(int t);
    foreach (core_from[i]) if (t >= core_from[i] && t <= core_until[i] + 1) return 1'b1;
    return 1'b0;
  endfunction

  // Outcome of an enabling CTRL write whose effect lies somewhere before its response edge;
  // the latest core reset that the window meets decides. The bench cannot see the effect edge
  // itself, so a window that reaches past the second edge with rst_n high again may end
  // either way.
  localparam int ENABLE_HELD = 0;
  localparam int ENABLE_SETS = 1;
  localparam int ENABLE_EITHER = 2;

  function automatic int enable_outcome(int first, int last);
    int outcome;
    int latest;
    outcome = ENABLE_SETS;
    latest = -1;
    foreach (core_from[i]) begin
      if (core_from[i] <= last && first <= core_until[i] + 2 && core_from[i] > latest) begin
        latest = core_from[i];
        outcome = (last <= core_until[i] + 1) ? ENABLE_HELD : ENABLE_EITHER;
      end
    end
    return outcome;
  endfunction

  // Ready expectation at a cfg_clk edge: 0 held low, 1 high when idle, 2 free,
  // 3 held low with no response, as in the configuration reset
  function automatic int ready_rule(int e);
    int rule;
    rule = 1;
    foreach (cfg_from[i]) begin
      if (e >= cfg_from[i] + 4 && e < cfg_until[i]) return 3;
      if (e >= cfg_from[i] - 2 && e < cfg_until[i] + 8) rule = 2;
    end
    foreach (core_from[i]) begin
      int second;
      int fourth;
      second = next_cfg_edge(core_from[i]) + 2;
      fourth = next_cfg_edge(core_until[i]) + 6;
      if (e >= second && e < core_until[i]) return 0;
      if (e >= core_from[i] && e < fourth) rule = 2;
    end
    return rule;
  endfunction

  // Responses are ignored while the configuration reset reaches the slave
  function automatic bit axi_settling(int e);
    foreach (cfg_from[i]) if (e >= cfg_from[i] - 2 && e < cfg_from[i] + 4) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit core_reset_between(int first, int last);
    foreach (core_from[i]) if (core_from[i] <= last && core_until[i] + 8 >= first) return 1'b1;
    return 1'b0;
  endfunction

  // Schedule a core reset whose first low edge is from
  function automatic void plan_core_reset(int from, int length);
    if (from <= cycle) fail($sformatf("bench: core reset planned in the past (edge %0d)", from));
    core_from.push_back(from);
    core_until.push_back(from + length);
  endfunction

  // Schedule a configuration reset whose first low cfg_clk edge is from
  function automatic void plan_cfg_reset(int from, int length);
    if (!is_cfg_edge(from) || from <= cycle + 1) fail($sformatf("bench: configuration reset at edge %0d", from));
    cfg_from.push_back(from);
    cfg_until.push_back(from + 2 * length);
  endfunction

  // Effects of a core reset, taken when its first low edge r is driven
  function automatic void core_reset_starts(int r, int until_edge);
    add_marker(r, MARK_CORE);
    counters.core_reset(r, until_edge);
    enable_track.force_to(r, 1'b0);
    enable_unsettled = 1'b0;
    model.enable = 1'b0;

    // A disable in flight ends at 0 either way. A write of 1 in flight starts from 0 now, and
    // may still enable traffic once past the span in which it cannot.
    foreach (wr_active[i]) begin
      write_op op;
      op = wr_active[i];
      if (op.accepted && !op.b_seen && op.outcome.kind == REG_CTRL && op.outcome.ctrl_write && op.outcome.enable) begin
        op.old_enable = 1'b0;
        enable_track.open(until_edge + 2, 1'b0, 1'b1);
      end
    end
    hold_on = 1'b0;
    hold_blocked_until = until_edge;
  endfunction

  // Effects of a configuration reset; c is the first clk edge at which it is low
  function automatic void cfg_reset_starts(int c);
    add_marker(c, MARK_FLUSH);
    enable_track.force_to(c, 1'b0);
    table_track.force_to(c, 1'b0);
    enable_unsettled = 1'b0;
    model.enable = 1'b0;
    model.active = 1'b0;

    // Abandon every access in progress
    foreach (wr_active[i]) begin
      write_op op;
      op = wr_active[i];
      if (op.accepted && !op.b_seen) begin
        if (op.outcome.kind == REG_PROFILE && op.outcome.resp == OKAY) begin
          model.apply_profile_maybe(!op.old_active, op.outcome.profile, op.outcome.word, op.outcome.stored);
        end
        for (int k = 0; k < COUNTERS; k++) if (op.outcome.clear[k]) counters.clear_lost(k);
      end
      op.abandoned = 1'b1;
      op.done = 1'b1;
      op.done_edge = c;
    end
    wr_active.delete();
    if (rd_active != null) begin
      rd_active.abandoned = 1'b1;
      rd_active.done = 1'b1;
      rd_active.done_edge = c;
      rd_active = null;
    end
    access_busy = 1'b0;
    access_write = null;
    access_read = null;
  endfunction

  // Drive both resets for the coming edges
  function automatic void drive_resets(int n);
    bit level;
    level = !core_low_at(n + 1);
    if (!level && edge_rst[n]) begin
      foreach (core_from[i]) if (core_from[i] == n + 1) core_reset_starts(n + 1, core_until[i]);
    end
    rst_n = level;
    edge_rst[n + 1] = level;

    if (is_cfg_edge(n)) begin
      level = !cfg_low_at(n + 2);
      if (!level && edge_cfg[n]) cfg_reset_starts(n + 1);
      cfg_rst_n = level;
      edge_cfg[n + 1] = level;
      edge_cfg[n + 2] = level;
    end
  endfunction

  //--------------------------------------------------------------------------
  // STATUS bit 8

  // Settle the bit once both resets have been high for a while. The crossing delays
  // are not known to the bench, so each reset edge is given a margin of six edges.
  function automatic void resolve_episode(int first, int last);
    localparam int MARGIN = 6;
    int sure_set;
    int maybe_set;
    int last_clear;
    sure_set = -1;
    maybe_set = -1;
    last_clear = -1;
    for (int x = first; x <= last; x++) begin
      if (!edge_cfg[x]) last_clear = x;
      if (!edge_rst[x]) begin
        bit all_high;
        bit any_high;
        all_high = 1'b1;
        any_high = 1'b0;
        for (int y = x - MARGIN; y <= x + MARGIN; y++) begin
          bit high;
          high = (y < 0) ? 1'b0 : edge_cfg[y];
          all_high &= high;
          any_high |= high;
        end
        if (all_high) sure_set = x;
        if (any_high) maybe_set = x;
      end
    end
    if (maybe_set < 0) begin
      model.status_reset_seen = (last_clear >= 0) ? 1'b0 : episode_prev_seen;
      model.status_reset_maybe = (last_clear >= 0) ? 1'b0 : episode_prev_maybe;
    end else if (last_clear < 0) begin
      model.status_reset_seen = 1'b1;
      model.status_reset_maybe = 1'b0;
    end else if (sure_set >= 0 && sure_set > last_clear + MARGIN) begin
      model.status_reset_seen = 1'b1;
      model.status_reset_maybe = 1'b0;
    end else if (last_clear > maybe_set + MARGIN) begin
      model.status_reset_seen = 1'b0;
      model.status_reset_maybe = 1'b0;
    end else begin
      model.status_reset_maybe = 1'b1;
    end
  endfunction

  function automatic void track_episode(int n);
    bit low;
    low = !edge_rst[n] || !edge_cfg[n];
    if (low) begin
      if (!episode_active) begin
        episode_active = 1'b1;
        episode_start = n;
        episode_prev_seen = model.status_reset_seen;
        episode_prev_maybe = model.status_reset_maybe;
      end
      episode_quiet = 0;
      model.status_reset_maybe = 1'b1;
    end else if (episode_active) begin
      episode_quiet++;
      if (episode_quiet >= 10) begin
        episode_active = 1'b0;
        resolve_episode(episode_start, n - 10);
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Header source

  function automatic int pick_pid();
    int total;
    int draw;
    total = 0;
    foreach (src_weights[i]) total += src_weights[i];
    draw = rnd_range(total);
    foreach (src_pids[i]) begin
      if (draw < src_weights[i]) return src_pids[i];
      draw -= src_weights[i];
    end
    return src_pids[0];
  endfunction

  function automatic void drive_header(int n);
    int e;
    int ri;
    int pid;
    bit valid;
    bit [31:0] meta;
    bit [1023:0] data;
    e = n + 1;
    ri = e % RING;
    valid = 1'b0;
    pid = 0;

    if (src_list.size() > 0) begin
      header_plan_t plan;
      plan = src_list.pop_front();
      if (plan.pid >= 0) begin
        valid = 1'b1;
        pid = plan.pid;
        if (plan.seq >= 0) src_seq = 16'(plan.seq);
      end
    end else if (src_burst > 0) begin
      valid = 1'b1;
      pid = pick_pid();
      if (src_burst_first < 0) src_burst_first = e;
      src_burst_last = e;
      src_burst--;
    end else if (src_mode == 1 && rnd_range(100) < src_rate) begin
      valid = 1'b1;
      pid = pick_pid();
    end

    data = rnd_vector();
    meta = {src_seq, src_tag, rnd_range(2) == 1, 6'(pid)};
    if (valid) begin
      src_seq++;
      src_tag++;
      last_presented = e;
    end else begin
      meta = rnd();
    end

    hv_valid = valid;
    hv_data = data;
    hv_meta = meta;
    ring_valid[ri] = valid;
    ring_meta[ri] = meta;
    ring_data[ri] = data;
    for (int t = 0; t < 2; t++) begin
      profile_t words;
      model.profile_words(t[0], pid, words);
      for (int w = 0; w < 5; w++) ring_words[ri][t][w] = words[w];
      ring_known[ri][t] = model.profile_known(t[0], pid);
    end
  endfunction

  //--------------------------------------------------------------------------
  // Flit checks

  function automatic void report_flit(int t, logic [799:0] got, bit [799:0] expected);
    int shown;
    shown = 0;
    fail($sformatf("flit of the header accepted at edge %0d differs from the model", t));
    if (got[799:768] !== expected[799:768]) begin
      $display("  flit header: got %08h expected %08h", got[799:768], expected[799:768]);
      shown++;
    end
    for (int s = 0; s < SLOTS && shown < 6; s++) begin
      if (got[32 * s +: 32] !== expected[32 * s +: 32] || got[512 + 16 * s +: 16] !== expected[512 + 16 * s +: 16]) begin
        $display("  slot %0d: got header %04h data %08h, expected header %04h data %08h", s,
                 got[512 + 16 * s +: 16], got[32 * s +: 32], expected[512 + 16 * s +: 16], expected[32 * s +: 32]);
        shown++;
      end
    end
  endfunction

  // Measure latency from the header whose metadata the flit carries
  function automatic void measure_latency(int n, logic [799:0] got);
    bit live;
    live = 1'b0;
    for (int s = 0; s < SLOTS; s++) if (got[512 + 16 * s +: 2] == KIND_LIVE) live = 1'b1;
    if (!live) return;
    for (int e = n; e > n - RING + 2; e--) begin
      int ri;
      ri = e % RING;
      if (e >= 1 && ring_valid[ri] && ring_meta[ri][31:7] == got[799:775] && ring_meta[ri][5:0] == got[773:768]) begin
        int latency;
        latency = n - (e - 1);
        if (latency_count == 0 || latency < latency_min) latency_min = latency;
        if (latency_count == 0 || latency > latency_max) latency_max = latency;
        latency_count++;
        if (latency != 6) fail($sformatf("cut latency %0d cycles, not 6", latency));
        return;
      end
    end
    fail("a flit with live slots matches no header presented in the last cycles");
  endfunction

  function automatic void process_marker(marker_t m);
    if (m.kind == MARK_CORE) begin
      model.clear_banks();
    end else begin
      counters.add(FLUSH_DROP_COUNT, model.flush());
    end
  endfunction

  function automatic void check_flit(int n);
    int t;
    logic fv;
    logic [799:0] fd;
    t = n - 5;
    fv = flit_valid;
    fd = flit_data;

    if (judge_core && $isunknown(fv)) fail("flit_valid is unknown");

    if (t >= 0) begin
      while (markers.size() > 0 && markers[0].edge_number <= t) process_marker(markers.pop_front());

      if (t >= 1) begin
        int ri;
        int expect_valid;
        int enable_index;
        ri = t % RING;
        expect_valid = 0;
        enable_index = -1;
        if (ring_valid[ri] && edge_rst[t] && edge_cfg[t]) expect_valid = enable_track.value_at(t, enable_index);
        if (killed(t) || core_quiet(t)) expect_valid = 0;

        if (judge_core) begin
          bit take;
          take = 1'b0;
          if (expect_valid == 0) begin
            if (fv === 1'b1) fail($sformatf("flit_valid without a header accepted at edge %0d", t));
          end else if (expect_valid == 1) begin
            if (fv !== 1'b1) fail($sformatf("no flit for the header accepted at edge %0d", t));
            take = 1'b1;
          end else begin
            string why;
            if (!enable_track.observe(t, enable_index, fv === 1'b1, why)) fail({"traffic enable ", why});
            take = (fv === 1'b1);
          end

          if (take) begin
            bit table_number;
            int table_index;
            int table_state;
            profile_t words;
            bit [799:0] expected;
            int unsigned events [COUNTERS];
            table_state = table_track.value_at(t, table_index);
            if (fv === 1'b1 && !$isunknown(fd[774])) table_number = fd[774];
            else table_number = (table_state == 2) ? 1'b0 : table_state[0];
            if (table_state != 2 && table_number != table_state[0]) begin
              fail($sformatf("header accepted at edge %0d read table %0d, expected table %0d", t, table_number, table_state));
            end else if (table_state == 2) begin
              string why;
              if (!table_track.observe(t, table_index, table_number, why)) fail({"active table ", why});
            end
            if (!ring_known[ri][table_number]) fail($sformatf("bench: header at edge %0d uses a profile never written", t));
            for (int w = 0; w < 5; w++) words[w] = ring_words[ri][table_number][w];
            model.process(ring_meta[ri], ring_data[ri], table_number, words, expected, events);
            for (int k = 0; k < COUNTERS; k++) counters.add(k, events[k]);
            drained_total += events[DRAIN_COUNT];
            if (fv === 1'b1) begin
              flits_total++;
              if (fd !== expected) report_flit(t, fd, expected);
              measure_latency(n, fd);
              if (t >= measure_low && t <= measure_high) begin
                if (measure_flits == 0) measure_first_ns = $realtime / 1ns;
                measure_last_ns = $realtime / 1ns;
                measure_flits++;
              end
            end
          end
        end
      end

      counters.close_edge(t);
      while (counter_checks.size() > 0 && counter_checks[0].capture_high <= t) begin
        counter_check_t c;
        string why;
        c = counter_checks.pop_front();
        counter_reads++;
        if (!counters.check(c.k, c.capture_low, c.capture_high, c.value, why)) begin
          fail($sformatf("counter %0d read %0d between edges %0d and %0d: %s", c.k, c.value, c.capture_low,
                         c.capture_high, why));
        end
      end
    end

    // flit_data holds while flit_valid is 0
    if (judge_core) begin
      if (fv === 1'b1) begin
        last_flit = fd;
        if (t >= hold_blocked_until) hold_on = 1'b1;
      end else if (hold_on && fd !== last_flit) begin
        fail("flit_data changed while flit_valid is 0");
        last_flit = fd;
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // AXI master and the checks of the slave, at each cfg_clk edge

  function automatic write_op first_write_without_aw();
    foreach (wr_active[i]) if (!wr_active[i].aw_done) return wr_active[i];
    return null;
  endfunction

  function automatic write_op first_write_without_w();
    foreach (wr_active[i]) if (!wr_active[i].w_done) return wr_active[i];
    return null;
  endfunction

  // A write becomes performed when both halves are accepted
  function automatic void write_accepted(write_op op, int n);
    op.accepted = 1'b1;
    op.accept_edge = n;
    op.old_active = model.active;
    op.old_enable = model.enable;
    if (model.write_needs_unknown(op.addr, op.strb)) fail("bench: partial write to a profile word never written");
    op.outcome = model.write_outcome(op.addr, op.data, op.strb);
    if (op.outcome.kind == REG_CTRL && op.outcome.ctrl_write && enable_unsettled) begin
      fail("bench: CTRL written before traffic enable was read back after a core reset");
    end
    if (op.outcome.kind == REG_CTRL && op.outcome.ctrl_write && op.outcome.enable != model.enable) begin
      enable_track.open(n + 1, model.enable, op.outcome.enable);
    end
    if (op.outcome.swap) table_track.open(n + 1, model.active, !model.active);
    for (int k = 0; k < COUNTERS; k++) if (op.outcome.clear[k]) counters.clear_start(k, n);
  endfunction

  // Effects of a write, applied at its response
  function automatic void write_answered(write_op op, int n);
    write_outcome_t o;
    o = op.outcome;
    if (op.expect_resp >= 0 && s_axi_bresp !== 2'(op.expect_resp)) begin
      fail($sformatf("write to %03h answered %0d, the test expects %0d", op.addr, s_axi_bresp, op.expect_resp));
    end
    if (s_axi_bresp !== o.resp) begin
      fail($sformatf("write of %08h to %03h (strobes %b) answered %0d, expected %0d", op.data, op.addr, op.strb,
                     s_axi_bresp, o.resp));
    end
    case (o.kind)
      REG_PROFILE: if (o.resp == OKAY) model.apply_profile(!op.old_active, o.profile, o.word, o.stored);
      REG_CTRL: begin
        if (o.ctrl_write && o.enable != op.old_enable) begin
          if (!o.enable) begin
            enable_track.close(n);
            model.enable = 1'b0;
            add_marker(n, MARK_FLUSH);
          end else begin
            case (enable_outcome(op.accept_edge + 1, n))
              ENABLE_SETS: begin
                enable_track.close(n);
                model.enable = 1'b1;
              end
              ENABLE_HELD: begin
                string why;
                if (!enable_track.settle(n, 1'b0, why)) fail({"traffic enable ", why});
              end
              default: begin
                enable_unsettled = 1'b1;
                enable_settle_edge = n;
              end
            endcase
          end
        end
      end
      REG_SWAP: begin
        if (o.swap) begin
          table_track.close(n);
          model.active = !model.active;
        end
      end
      REG_CLEAR: for (int k = 0; k < COUNTERS; k++) if (o.clear[k]) counters.clear_end(k, n);
      REG_STATUS: begin
        if (o.status_clear && !episode_active) begin
          model.status_reset_seen = 1'b0;
          model.status_reset_maybe = 1'b0;
        end
      end
      default: ;
    endcase
  endfunction

  // Judge a read response
  function automatic void read_answered(read_op op, int n);
    read_outcome_t o;
    logic [31:0] data;
    bit [31:0] care;
    data = s_axi_rdata;
    if (op.addr[11:2] == 10'h000 && !reach_learned) begin
      if (data[31:8] !== {ID_MAGIC, ID_VERSION}) fail($sformatf("ID reads %08h", data));
      if ($isunknown(data[7:0]) || data[7:0] < 16 || data[7:0] > 32) begin
        fail($sformatf("SLOT_REACH %0d is outside 16 to 32", data[7:0]));
      end else begin
        model.reach = data[7:0];
        reach_learned = 1'b1;
        $display("slot reach %0d", model.reach);
      end
    end
    o = model.read_outcome(op.addr);
    if (op.expect_resp >= 0 && s_axi_rresp !== 2'(op.expect_resp)) begin
      fail($sformatf("read of %03h answered %0d, the test expects %0d", op.addr, s_axi_rresp, op.expect_resp));
    end
    if (s_axi_rresp !== o.resp) fail($sformatf("read of %03h answered %0d, expected %0d", op.addr, s_axi_rresp, o.resp));
    if (o.kind == REG_COUNTER) begin
      counter_check_t c;
      if ($isunknown(data)) fail($sformatf("counter %0d reads %h", o.counter, data));
      c.k = o.counter;
      c.capture_low = op.ar_edge;
      c.capture_high = n;
      c.value = data;
      counter_checks.push_back(c);
      return;
    end
    care = o.care;
    if (o.kind == REG_CTRL && (core_reset_between(op.ar_edge, n) || enable_unsettled)) care[0] = 1'b0;
    if ($isunknown(data & care) || ((data ^ o.data) & care) != 0) begin
      fail($sformatf("read of %03h returned %08h, expected %08h (bits %08h compared)", op.addr, data, o.data, care));
    end else if (o.kind == REG_PROFILE && care == 0 && !$isunknown(data)) begin
      string why;
      if (!model.learn_profile(o.profile, o.word, data, why)) fail($sformatf("profile %0d word %0d: %s", o.profile, o.word, why));
    end else if (o.kind == REG_STATUS && !care[8] && !episode_active && !$isunknown(data[8])) begin
      model.status_reset_seen = data[8];
      model.status_reset_maybe = 1'b0;
    end else if (o.kind == REG_CTRL && enable_unsettled && !core_reset_between(op.ar_edge, n) && !$isunknown(data[0])) begin
      string why;
      if (!enable_track.settle(enable_settle_edge, data[0], why)) fail({"traffic enable ", why});
      model.enable = data[0];
      enable_unsettled = 1'b0;
    end
  endfunction

  function automatic void axi_edge(int n);
    bit aw_hs;
    bit w_hs;
    bit ar_hs;
    bit b_hs;
    bit r_hs;
    bit busy_before;
    bit settling;
    int rule;

    settling = axi_settling(n);
    aw_hs = (s_axi_awvalid === 1'b1) && (prev_awready === 1'b1);
    w_hs = (s_axi_wvalid === 1'b1) && (prev_wready === 1'b1);
    ar_hs = (s_axi_arvalid === 1'b1) && (prev_arready === 1'b1);
    b_hs = (s_axi_bready === 1'b1) && (prev_bvalid === 1'b1);
    r_hs = (s_axi_rready === 1'b1) && (prev_rvalid === 1'b1);
    busy_before = access_busy;

    // Address and data handshakes
    if (aw_hs) begin
      write_op op;
      op = first_write_without_aw();
      if (busy_before && (access_write != op || op.aw_done)) fail($sformatf("AW of %03h accepted while another access is in progress", op.addr));
      op.aw_done = 1'b1;
      op.aw_edge = n;
      if (!access_busy) begin
        access_busy = 1'b1;
        access_write = op;
      end
    end
    if (w_hs) begin
      write_op op;
      op = first_write_without_w();
      if (busy_before && access_write != op) fail($sformatf("W of %03h accepted while another access is in progress", op.addr));
      op.w_done = 1'b1;
      op.w_edge = n;
      if (!access_busy) begin
        access_busy = 1'b1;
        access_write = op;
      end
    end
    if (ar_hs) begin
      if (busy_before) fail($sformatf("AR of %03h accepted while another access is in progress", rd_active.addr));
      rd_active.ar_done = 1'b1;
      rd_active.ar_edge = n;
      rd_active.behind_write = (access_write != null);
      access_busy = 1'b1;
      access_read = rd_active;
    end
    if (access_write != null) begin
      if (access_write.aw_done && access_write.w_done && !access_write.accepted) write_accepted(access_write, n);
    end

    // Response handshakes
    if (b_hs) begin
      write_op op;
      op = wr_active.pop_front();
      op.resp = prev_bresp;
      op.done = 1'b1;
      op.done_edge = n;
      if (access_write == op) access_write = null;
      if (access_read != null) access_read.behind_write = 1'b0;
      access_busy = (access_write != null) || (access_read != null);
    end
    if (r_hs) begin
      read_op op;
      op = rd_active;
      op.data = prev_rdata;
      op.resp = prev_rresp;
      op.done = 1'b1;
      op.done_edge = n;
      rd_active = null;
      access_read = null;
      access_busy = (access_write != null);
    end

    if (settling || !judge_cfg) return;

    // Write response
    if ($isunknown(s_axi_bvalid)) fail("s_axi_bvalid is unknown");
    if (s_axi_bvalid === 1'b1) begin
      if ($isunknown(s_axi_bresp)) fail("s_axi_bresp is unknown");
      if (prev_bvalid === 1'b1 && !b_hs) begin
        if (s_axi_bresp !== prev_bresp) fail("s_axi_bresp changed while s_axi_bvalid is 1");
      end else if (b_hs) begin
        fail("s_axi_bvalid stays 1 after the write response was taken");
      end else begin
        write_op op;
        bit legal;
        op = (wr_active.size() > 0) ? wr_active[0] : null;
        legal = 1'b0;
        if (op != null) legal = op.accepted && !op.b_seen;
        if (!legal) begin
          fail("s_axi_bvalid without a write that is performed");
        end else begin
          op.b_seen = 1'b1;
          op.b_edge = n;
          op.b_seen_cfg = cfg_count;
          write_answered(op, n);
        end
      end
    end else if (prev_bvalid === 1'b1 && !b_hs) begin
      fail("s_axi_bvalid fell before the response was taken");
    end

    // Read response
    if ($isunknown(s_axi_rvalid)) fail("s_axi_rvalid is unknown");
    if (s_axi_rvalid === 1'b1) begin
      if ($isunknown(s_axi_rresp)) fail("s_axi_rresp is unknown");
      if (prev_rvalid === 1'b1 && !r_hs) begin
        if (s_axi_rresp !== prev_rresp || s_axi_rdata !== prev_rdata) fail("read response changed while s_axi_rvalid is 1");
      end else if (r_hs) begin
        fail("s_axi_rvalid stays 1 after the read response was taken");
      end else begin
        read_op op;
        bit legal;
        bit early;
        op = rd_active;
        legal = 1'b0;
        early = 1'b0;
        if (op != null) legal = op.ar_done && !op.r_seen;
        if (legal) begin
          if (op.behind_write && access_write != null) early = !access_write.b_seen;
        end
        if (!legal) begin
          fail("s_axi_rvalid without a read in progress");
        end else if (early) begin
          fail($sformatf("read of %03h answered before the write accepted with it", op.addr));
        end else begin
          op.r_seen = 1'b1;
          op.r_edge = n;
          op.r_seen_cfg = cfg_count;
          read_answered(op, n);
        end
      end
    end else if (prev_rvalid === 1'b1 && !r_hs) begin
      fail("s_axi_rvalid fell before the response was taken");
    end

    // Ready levels
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready})) fail("an AXI ready is unknown");
    rule = ready_rule(n);
    if (rule == 0 || rule == 3) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000) fail("AXI ready is 1 during a reset");
      if (rule == 3 && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)) fail("AXI response during the configuration reset");
    end else if (rule == 1 && !access_busy) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b111) fail("AXI ready is 0 while the slave is idle");
    end
  endfunction

  // Drive the master for the next cfg_clk edge
  function automatic void axi_drive(int n);
    write_op aw_op;
    write_op w_op;
    bit in_reset;
    in_reset = !edge_cfg[n + 2];

    if (!in_reset) begin
      // Start writes
      while (wr_queue.size() > 0) begin
        bit can_start;
        if (wr_queue[0].not_before > n) break;
        can_start = (wr_active.size() == 0);
        if (wr_active.size() == 1) begin
          if (wr_queue[0].eager && wr_active[0].accepted) can_start = 1'b1;
        end
        if (!can_start) break;
        begin
          write_op op;
          op = wr_queue.pop_front();
          op.started = 1'b1;
          op.start_cfg = cfg_count;
          op.start_edge = n;
          wr_active.push_back(op);
        end
      end
      // Start a read
      if (rd_active == null && rd_queue.size() > 0) begin
        if (rd_queue[0].not_before <= n) rd_active = rd_queue.pop_front();
      end
      if (rd_active != null) begin
        if (!rd_active.started) begin
          rd_active.started = 1'b1;
          rd_active.start_cfg = cfg_count;
          rd_active.start_edge = n;
        end
      end
    end

    // Write address and data
    aw_op = first_write_without_aw();
    w_op = first_write_without_w();
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'(rnd());
    if (aw_op != null) begin
      s_axi_awvalid = !in_reset && (cfg_count - aw_op.start_cfg) >= aw_op.aw_delay;
      s_axi_awaddr = aw_op.addr;
    end
    s_axi_wvalid = 1'b0;
    s_axi_wdata = rnd();
    s_axi_wstrb = 4'(rnd());
    if (w_op != null) begin
      s_axi_wvalid = !in_reset && (cfg_count - w_op.start_cfg) >= w_op.w_delay;
      s_axi_wdata = w_op.data;
      s_axi_wstrb = w_op.strb;
    end
    s_axi_bready = 1'b0;
    if (!in_reset && wr_active.size() > 0) begin
      write_op op;
      op = wr_active[0];
      s_axi_bready = (op.b_delay == 0) || (op.b_seen && (cfg_count - op.b_seen_cfg) >= op.b_delay);
    end

    // Read address
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'(rnd());
    s_axi_rready = 1'b0;
    if (rd_active != null) begin
      s_axi_arvalid = !in_reset && !rd_active.ar_done && (cfg_count - rd_active.start_cfg) >= rd_active.ar_delay;
      s_axi_araddr = rd_active.addr;
      s_axi_rready = !in_reset && ((rd_active.r_delay == 0) ||
                                   (rd_active.r_seen && (cfg_count - rd_active.r_seen_cfg) >= rd_active.r_delay));
    end

    // Watchdog of each access
    if (wr_active.size() > 0 && cfg_count - wr_active[0].start_cfg > 600) begin
      abort_run($sformatf("write to %03h not answered", wr_active[0].addr));
    end
    if (rd_active != null) begin
      if (cfg_count - rd_active.start_cfg > 600) begin
        abort_run($sformatf("read of %03h not answered", rd_active.addr));
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Tick

  function automatic void tick();
    int n;
    n = cycle;

    if (n >= max_cycles) begin
      abort_run($sformatf("watchdog: test %s still running after %0d cycles", test_name, n));
    end

    if (!judge_core && n >= first_core_from + 2) judge_core = 1'b1;
    if (!judge_cfg && n >= first_cfg_from + 4) judge_cfg = 1'b1;

    if (is_cfg_edge(n)) begin
      cfg_count++;
      axi_edge(n);
    end else if (judge_cfg && !axi_settling(n)) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rdata, s_axi_rresp} !==
          {prev_awready, prev_wready, prev_arready, prev_bvalid, prev_bresp, prev_rvalid, prev_rdata, prev_rresp}) begin
        fail("an AXI output changed at a clk edge that is not a cfg_clk edge");
      end
    end
    check_flit(n);
    track_episode(n);

    // Four-state check of the control outputs
    if (judge_core && judge_cfg) begin
      if ($isunknown({flit_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
        fail("a control output is unknown");
      end
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) fail("s_axi_bresp is unknown");
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp)) fail("s_axi_rresp is unknown");
    end

    drive_resets(n);
    if (is_cfg_edge(n)) axi_drive(n);
    drive_header(n);

    prev_awready = s_axi_awready;
    prev_wready = s_axi_wready;
    prev_arready = s_axi_arready;
    prev_bvalid = s_axi_bvalid;
    prev_bresp = s_axi_bresp;
    prev_rvalid = s_axi_rvalid;
    prev_rdata = s_axi_rdata;
    prev_rresp = s_axi_rresp;
  endfunction

  always @(negedge clk) begin
    if (started && cycle > 0) tick();
  end

  //--------------------------------------------------------------------------
  // Access and traffic tasks

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic write_op post_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    write_op op;
    op = new(addr, data, strb);
    wr_queue.push_back(op);
    return op;
  endfunction

  function automatic read_op post_read(bit [11:0] addr);
    read_op op;
    op = new(addr);
    rd_queue.push_back(op);
    return op;
  endfunction

  task automatic wait_write(write_op op);
    while (!op.done) @(posedge clk);
  endtask

  task automatic wait_read(read_op op);
    while (!op.done) @(posedge clk);
  endtask

  task automatic write_reg(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF, int expect_resp = -1);
    write_op op;
    op = post_write(addr, data, strb);
    op.expect_resp = expect_resp;
    wait_write(op);
  endtask

  task automatic read_reg(bit [11:0] addr, output bit [31:0] data, input int expect_resp = -1);
    read_op op;
    op = post_read(addr);
    op.expect_resp = expect_resp;
    wait_read(op);
    data = op.data;
  endtask

  task automatic check_reg(bit [11:0] addr, int expect_resp = -1);
    bit [31:0] data;
    read_reg(addr, data, expect_resp);
  endtask

  task automatic read_counters();
    for (int k = 0; k < COUNTERS; k++) check_reg(ADDR_COUNTER + 12'(4 * k), OKAY);
  endtask

  function automatic bit [11:0] profile_addr(int pid, int word);
    return ADDR_PROFILE + 12'(32 * pid + 4 * word);
  endfunction

  task automatic set_enable(bit value);
    write_reg(ADDR_CTRL, {31'h0, value}, 4'hF, OKAY);
  endtask

  task automatic swap_tables();
    write_reg(ADDR_SWAP, 32'h1, 4'hF, OKAY);
  endtask

  // Random live slots within the reach, and a deferral mask without pairs
  function automatic void make_profile(int pid, bit [15:0] live, bit [15:0] defer_banks);
    profile_t p;
    for (int w = 0; w < 4; w++) p[w] = rnd();
    for (int s = 0; s < SLOTS; s++) begin
      bit [7:0] b;
      b = p[s / 4][8 * (s % 4) +: 8];
      b[5] = live[s];
      if (live[s]) b[4:0] = 5'((2 * s + rnd_range(model.reach)) % 32);
      p[s / 4][8 * (s % 4) +: 8] = b;
    end
    p[4] = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (defer_banks[b]) begin
        if (rnd_range(2) == 1) p[4][b + 16] = 1'b1;
        else p[4][b] = 1'b1;
      end
    end
    profile_lib[pid] = p;
  endfunction

  function automatic bit [15:0] random_mask(int ones);
    bit [15:0] m;
    m = '0;
    while ($countones(m) < ones) m[rnd_range(16)] = 1'b1;
    return m;
  endfunction

  // Draw the masks one after the other, so every simulator makes the same profile
  function automatic void random_profile(int pid, int live_count, int defer_count);
    bit [15:0] live;
    bit [15:0] defer_banks;
    live = random_mask(live_count);
    defer_banks = random_mask(defer_count);
    make_profile(pid, live, defer_banks);
  endfunction

  task automatic write_profile(int pid);
    for (int w = 0; w < 5; w++) write_reg(profile_addr(pid, w), profile_lib[pid][w], 4'hF, OKAY);
  endtask

  // Write the shadow, swap, and write the new shadow, so both tables hold the profiles
  task automatic install(int pids [$]);
    foreach (pids[i]) write_profile(pids[i]);
    swap_tables();
    foreach (pids[i]) write_profile(pids[i]);
  endtask

  task automatic stream_on(int pids [$], int weights [$], int rate = 100);
    src_pids = pids;
    src_weights = weights;
    src_rate = rate;
    src_mode = 1;
  endtask

  function automatic void stream_off();
    src_mode = 0;
  endfunction

  // Present count headers, one every cycle, drawn from the stream's mix
  task automatic burst(int count);
    src_burst_first = -1;
    src_burst = count;
    while (src_burst > 0) @(posedge clk);
  endtask

  task automatic send(int pid, int count, int seq = -1);
    for (int i = 0; i < count; i++) begin
      header_plan_t plan;
      plan.pid = pid;
      plan.seq = (i == 0) ? seq : -1;
      src_list.push_back(plan);
    end
    while (src_list.size() > 0) @(posedge clk);
  endtask

  // Wait until every presented header has been judged
  task automatic wait_quiet();
    src_mode = 0;
    while (src_list.size() > 0 || src_burst > 0) @(posedge clk);
    while (cycle < last_presented + 8) @(posedge clk);
  endtask

  task automatic wait_reset_done();
    int last;
    last = 0;
    foreach (core_until[i]) if (core_until[i] > last) last = core_until[i];
    foreach (cfg_until[i]) if (cfg_until[i] > last) last = cfg_until[i];
    while (cycle < last + 12) @(posedge clk);
  endtask

  // First cfg_clk edge of the next configuration reset, as early as possible
  function automatic int next_cfg_reset_edge();
    return is_cfg_edge(cycle) ? cycle + 2 : cycle + 3;
  endfunction

  //--------------------------------------------------------------------------
  // Bring-up after power-up

  task automatic bring_up();
    bit [31:0] value;
    read_reg(ADDR_ID, value, OKAY);
    if (!reach_learned) begin
      fail("no slot reach from the ID register");
      model.reach = 32;
    end
    read_reg(ADDR_STATUS, value, OKAY);
    write_reg(ADDR_STATUS, 32'h100, 4'hF, OKAY);
    check_reg(ADDR_STATUS, OKAY);
    check_reg(ADDR_CTRL, OKAY);
    read_counters();
  endtask

  task automatic clear_status();
    write_reg(ADDR_STATUS, 32'h100, 4'h2, OKAY);
  endtask

  //--------------------------------------------------------------------------
  // Workload: one header vector every cycle with a mix of profiles

  task automatic test_workload();
    int pids [$];
    int weights [$];
    bit [31:0] value;
    real window_ns;
    real gbps;
    bring_up();

    // Banks 10, 11, 12 and 14 stay live in every profile, so their entries age and fill.
    pids = '{3, 9, 17, 22, 30, 41, 50, 63};
    weights = '{24, 18, 14, 14, 10, 8, 7, 5};
    make_profile(3, 16'hDFBD, 16'h1042);
    make_profile(9, 16'hFFFF, 16'h9001);
    make_profile(17, 16'h7DD9, 16'h0000);
    make_profile(22, 16'h7FBE, 16'h1208);
    make_profile(30, 16'h5D55, 16'h6040);
    make_profile(41, 16'hFFFF, 16'h5D94);
    make_profile(50, 16'hDDBD, 16'h0202);
    make_profile(63, 16'h7C30, 16'h00C5);
    install(pids);
    set_enable(1'b1);

    // Sustained window
    src_pids = pids;
    src_weights = weights;
    measure_low = cycle + 1;
    measure_high = FOREVER;
    burst(2400);
    measure_low = src_burst_first;
    measure_high = src_burst_last;
    wait_quiet();

    window_ns = measure_last_ns - measure_first_ns + period_ns;
    gbps = measure_flits * 800.0 / window_ns;
    $display("workload: %0d flits in %0.1f ns, %0d drained containers", measure_flits, window_ns, drained_total);
    if (measure_flits != 2400) fail($sformatf("%0d flits in the window, not 2400", measure_flits));
    $display("FIGURE flit_gbps %0.1f", gbps);
    $display("FIGURE workload_from_ns %0.1f", measure_first_ns - 6.0 * period_ns);
    $display("FIGURE workload_to_ns %0.1f", measure_last_ns);

    read_counters();
    set_enable(1'b0);
    read_counters();
    read_reg(ADDR_STATUS, value, OKAY);
  endtask

  //--------------------------------------------------------------------------
  // Profile swaps in mid-traffic

  task automatic test_swap();
    int pids [$];
    int weights [$];
    write_op ops [$];
    read_op read_after;
    bring_up();

    pids = '{5, 12, 33, 47, 60};
    weights = '{30, 25, 20, 15, 10};
    foreach (pids[i]) random_profile(pids[i], 8 + 2 * i, 2 + i);
    install(pids);
    set_enable(1'b1);
    stream_on(pids, weights, 100);

    // Swaps requested at even and odd cycles, each with the documented write sequence
    for (int round = 0; round < 8; round++) begin
      int pid;
      int live_count;
      int defer_count;
      pid = pids[round % pids.size()];
      live_count = 8 + rnd_range(9);
      defer_count = rnd_range(6);
      random_profile(pid, live_count, defer_count);
      write_profile(pid);
      wait_cycles(round % 4);
      if (round == 4) src_rate = 70;
      swap_tables();
      write_profile(pid);
    end
    src_rate = 100;

    // A profile write presented back-to-back with the swap request
    random_profile(pids[1], 12, 3);
    write_profile(pids[1]);
    ops.delete();
    ops.push_back(post_write(ADDR_SWAP, 32'h1));
    for (int w = 0; w < 5; w++) begin
      write_op op;
      op = post_write(profile_addr(pids[1], w), profile_lib[pids[1]][w]);
      op.eager = 1'b1;
      ops.push_back(op);
    end
    foreach (ops[i]) wait_write(ops[i]);

    // Two swap requests in a row
    ops.delete();
    ops.push_back(post_write(ADDR_SWAP, 32'h1));
    ops.push_back(post_write(ADDR_SWAP, 32'h1));
    ops[1].eager = 1'b1;
    foreach (ops[i]) wait_write(ops[i]);
    check_reg(ADDR_STATUS, OKAY);

    // Two changes in a row, each written into both tables
    for (int round = 0; round < 2; round++) begin
      random_profile(pids[2], 10 + round, 4);
      write_profile(pids[2]);
      swap_tables();
      write_profile(pids[2]);
    end
    check_reg(ADDR_STATUS, OKAY);

    // Configuration access in the first cycles after a swap
    ops.delete();
    ops.push_back(post_write(ADDR_SWAP, 32'h1));
    read_after = post_read(profile_addr(pids[3], 4));
    begin
      write_op op;
      op = post_write(profile_addr(pids[3], 0), profile_lib[pids[3]][0]);
      op.eager = 1'b1;
      ops.push_back(op);
    end
    foreach (ops[i]) wait_write(ops[i]);
    wait_read(read_after);
    for (int w = 0; w < 5; w++) check_reg(profile_addr(pids[3], w), OKAY);
    write_profile(pids[3]);

    // Counter clears and enable changes requested at even and odd cycles
    for (int round = 0; round < 4; round++) begin
      wait_cycles(round);
      write_reg(ADDR_CLEAR, 32'h3F, 4'hF, OKAY);
      wait_cycles(3 + round);
      read_counters();
    end
    for (int round = 0; round < 4; round++) begin
      wait_cycles(round);
      set_enable(1'b0);
      wait_cycles(rnd_range(5));
      set_enable(1'b1);
    end
    wait_cycles(30);
    write_reg(ADDR_CLEAR, 32'h01 << (rnd_range(6)), 4'hF, OKAY);
    wait_cycles(30);

    wait_quiet();
    read_counters();
    set_enable(1'b0);
    read_counters();
  endtask

  //--------------------------------------------------------------------------
  // Side-band banks: full, age, wrap, flush

  task automatic test_sideband();
    localparam int FULL = 1;
    localparam int FREE = 2;
    localparam int LIVE = 4;
    localparam int DEFER5 = 5;
    localparam int WEST = 6;
    localparam int EAST = 7;
    bit [31:0] value;
    bring_up();

    make_profile(FULL, 16'hFFFF, 16'hFFFF);
    make_profile(FREE, 16'h0000, 16'h0000);
    make_profile(LIVE, 16'hFFFF, 16'h0000);
    make_profile(DEFER5, 16'h0020, 16'h0020);
    make_profile(WEST, 16'h00FF, 16'hFF00);
    make_profile(EAST, 16'hFF00, 16'h00FF);
    install('{FULL, FREE, LIVE, DEFER5, WEST, EAST});
    set_enable(1'b1);

    // Every bank deferred into on every cycle while its slot stays live
    send(FULL, 256, 1000);
    wait_quiet();
    read_reg(ADDR_COUNTER + 4 * FULL_DROP_COUNT, value, OKAY);
    if (value != 16 * 128) fail($sformatf("FULL_DROP_COUNT %0d after 256 full headers, not 2048", value));
    read_reg(ADDR_COUNTER + 4 * AGE_DROP_COUNT, value, OKAY);
    if (value != 0) fail($sformatf("AGE_DROP_COUNT %0d before any entry is 256 old", value));
    send(FULL, 60);
    wait_quiet();
    read_counters();

    // Drain every bank
    send(FREE, 140);
    wait_quiet();
    read_counters();

    // Age limit: 255 is sent, 256 is dropped
    send(DEFER5, 3, 20000);
    send(LIVE, 252);
    send(FREE, 1, 20255);
    send(FREE, 1, 20257);
    send(FREE, 1, 20258);
    send(FREE, 2);
    wait_quiet();
    read_counters();

    // A slot kept live for more than 256 headers, then freed
    send(DEFER5, 2);
    send(LIVE, 300);
    send(FREE, 4);
    wait_quiet();
    read_counters();

    // Sequence wrap
    send(WEST, 1, 65530);
    for (int i = 0; i < 20; i++) begin
      send(EAST, 1);
      send(WEST, 1);
    end
    send(FREE, 3);
    wait_quiet();
    read_counters();

    // Occupancy wandering between empty and a few entries, with gaps between headers
    make_profile(8, 16'h0000, 16'hFFFF);
    make_profile(9, 16'hFFFF, 16'hFFFF);
    make_profile(10, 16'hFFFF, 16'h0000);
    install('{8, 9, 10});
    stream_on('{8, 9, FREE, 10}, '{30, 25, 25, 20}, 85);
    wait_cycles(400);
    stream_on('{8, FREE}, '{1, 3}, 70);
    wait_cycles(60);
    wait_quiet();
    read_counters();

    // Disable right after the last header, with entries queued and a header in flight
    stream_on('{FULL, WEST, EAST}, '{2, 1, 1}, 100);
    wait_cycles(90);
    set_enable(1'b0);
    stream_off();
    wait_quiet();
    read_counters();

    // Jump the sequence by more than 65,536 while disabled: nothing old may be drained
    src_seq = src_seq + 16'd40;
    set_enable(1'b1);
    send(FREE, 6);
    wait_quiet();
    read_reg(ADDR_COUNTER + 4 * DRAIN_COUNT, value, OKAY);
    read_counters();

    // Disable after idling
    send(EAST, 30);
    wait_cycles(20);
    set_enable(1'b0);
    read_counters();
    set_enable(1'b1);
    send(FREE, 4);
    wait_quiet();
    set_enable(1'b0);
    read_counters();
  endtask

  //--------------------------------------------------------------------------
  // Configuration port

  task automatic test_axi();
    bit [11:0] unmapped [$];
    bit [31:0] value;
    bit [31:0] mask;
    write_op wop;
    read_op rop;
    int pid;
    bring_up();

    // Unmapped addresses and profile words 5 to 7
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h400, 12'h7FC,
                 12'h814, 12'h818, 12'h81C, 12'hA36, 12'hFF4, 12'hFF9, 12'hFFC};
    foreach (unmapped[i]) begin
      read_reg(unmapped[i], value, SLVERR);
      if (value != 0) fail($sformatf("unmapped read of %03h returned %08h", unmapped[i], value));
      write_reg(unmapped[i], rnd(), 4'hF, SLVERR);
    end
    write_reg(12'h01C, 32'hFFFFFFFF, 4'h0, SLVERR);

    // Read-only and write-only registers
    write_reg(ADDR_ID, 32'h0, 4'hF, SLVERR);
    write_reg(ADDR_ID, 32'hFFFFFFFF, 4'h0, SLVERR);
    check_reg(ADDR_ID, OKAY);
    for (int k = 0; k < COUNTERS; k++) write_reg(ADDR_COUNTER + 12'(4 * k), 32'h12345678, 4'hF, SLVERR);
    write_reg(ADDR_COUNTER + 12'(4 * 2), 32'h1, 4'h0, SLVERR);
    read_counters();
    check_reg(ADDR_SWAP, OKAY);
    check_reg(ADDR_CLEAR, OKAY);
    check_reg(ADDR_STATUS + 12'h3, OKAY);
    check_reg(ADDR_CTRL + 12'h2, OKAY);

    // Traffic so the counters and the flits have something to show
    make_profile(1, 16'hF0F0, 16'h0F0F);
    make_profile(2, 16'h0F0F, 16'h0000);
    install('{1, 2});
    set_enable(1'b1);
    stream_on('{1, 2}, '{1, 1}, 80);
    wait_cycles(40);

    // Zero and partial strobes on the control registers
    write_reg(ADDR_CTRL, 32'h0, 4'h0, OKAY);
    write_reg(ADDR_CTRL, 32'h0, 4'hE, OKAY);
    check_reg(ADDR_CTRL, OKAY);
    write_reg(ADDR_SWAP, 32'h1, 4'h0, OKAY);
    write_reg(ADDR_SWAP, 32'hFFFFFFFF, 4'hE, OKAY);
    write_reg(ADDR_SWAP, 32'hFFFFFFFE, 4'hF, OKAY);
    check_reg(ADDR_STATUS, OKAY);
    write_reg(ADDR_CLEAR, 32'h3F, 4'h0, OKAY);
    write_reg(ADDR_CLEAR, 32'hFFFFFFFF, 4'hE, OKAY);
    write_reg(ADDR_CLEAR, 32'hFFFFFFC0, 4'hF, OKAY);
    write_reg(ADDR_STATUS, 32'hFFFFFFFF, 4'h0, OKAY);
    write_reg(ADDR_STATUS, 32'hFFFFFEFF, 4'hF, OKAY);
    write_reg(ADDR_CTRL + 12'h1, 32'hFFFFFFFF, 4'h1, OKAY);
    check_reg(ADDR_CTRL, OKAY);
    wait_cycles(20);
    stream_off();
    wait_quiet();
    read_counters();
    write_reg(ADDR_CLEAR, 32'h00000005, 4'h1, OKAY);
    read_counters();
    write_reg(ADDR_CLEAR, 32'h0000003A, 4'h1, OKAY);
    read_counters();

    // Profile bytes one at a time, with address bits 1:0 ignored
    pid = 40;
    make_profile(pid, 16'hFFFF, 16'h00FF);
    write_profile(pid);
    for (int w = 0; w < 4; w++) begin
      for (int j = 0; j < 4; j++) begin
        bit [31:0] data;
        data = rnd();
        data[8 * j + 5] = 1'b1;
        data[8 * j +: 5] = 5'((2 * (4 * w + j) + rnd_range(model.reach)) % 32);
        write_reg(profile_addr(pid, w) + 12'(rnd_range(4)), data, 4'(1 << j), OKAY);
      end
      write_reg(profile_addr(pid, w), rnd(), 4'h0, OKAY);
      check_reg(profile_addr(pid, w) + 12'(rnd_range(4)), OKAY);
    end
    write_reg(profile_addr(pid, 4), 32'hFFFFFFFF, 4'h0, OKAY);
    check_reg(profile_addr(pid, 4), OKAY);

    // Slot reach
    if (model.reach < 32) begin
      for (int s = 0; s < SLOTS; s++) begin
        int w;
        int j;
        bit [31:0] data;
        w = s / 4;
        j = s % 4;
        data = profile_lib[pid][w];
        data[8 * j +: 6] = {1'b1, 5'((2 * s + model.reach - 1) % 32)};
        write_reg(profile_addr(pid, w), data, 4'hF, OKAY);
        data[8 * j +: 6] = {1'b1, 5'((2 * s + model.reach) % 32)};
        write_reg(profile_addr(pid, w), data, 4'hF, SLVERR);
        write_reg(profile_addr(pid, w), data, 4'hF & ~4'(1 << j), OKAY);
        data[8 * j + 5] = 1'b0;
        write_reg(profile_addr(pid, w), data, 4'(1 << j), OKAY);
        data[8 * j +: 6] = {1'b1, 5'((2 * s + 31) % 32)};
        write_reg(profile_addr(pid, w), data, 4'(1 << j), SLVERR);
        check_reg(profile_addr(pid, w), OKAY);
      end
    end else begin
      // At full reach every select of every slot is legal
      for (int w = 0; w < 4; w++) begin
        for (int i = 0; i < 32; i++) begin
          bit [31:0] data;
          for (int j = 0; j < 4; j++) data[8 * j +: 8] = {2'(rnd()), 1'b1, 5'((i + 8 * j + w) % 32)};
          write_reg(profile_addr(pid, w), data, 4'hF, OKAY);
        end
        check_reg(profile_addr(pid, w), OKAY);
      end
    end

    // Deferral pairs, checked after the byte merge
    write_reg(profile_addr(pid, 4), 32'h00000008, 4'hF, OKAY);
    write_reg(profile_addr(pid, 4), 32'h00010001, 4'hF, SLVERR);
    write_reg(profile_addr(pid, 4), 32'h80008000, 4'hF, SLVERR);
    check_reg(profile_addr(pid, 4), OKAY);
    write_reg(profile_addr(pid, 4), 32'h00080000, 4'h4, SLVERR);
    check_reg(profile_addr(pid, 4), OKAY);
    write_reg(profile_addr(pid, 4), 32'h00100000, 4'h4, OKAY);
    write_reg(profile_addr(pid, 4), 32'h00180000, 4'h5, OKAY);
    write_reg(profile_addr(pid, 4), 32'h00000008, 4'h1, SLVERR);
    write_reg(profile_addr(pid, 4), 32'h00000010, 4'h1, SLVERR);
    write_reg(profile_addr(pid, 4), 32'h00000004, 4'h1, OKAY);
    write_reg(profile_addr(pid, 4), 32'h01000000, 4'h8, OKAY);
    write_reg(profile_addr(pid, 4), 32'h00000100, 4'h2, SLVERR);
    write_reg(profile_addr(pid, 4), 32'h00000200, 4'h2, OKAY);
    write_reg(profile_addr(pid, 4), 32'h02000000, 4'h8, SLVERR);
    write_reg(profile_addr(pid, 4), 32'hFFFF0000, 4'hC, SLVERR);
    write_reg(profile_addr(pid, 4), 32'h0000FFFF, 4'h3, SLVERR);
    write_reg(profile_addr(pid, 4), 32'h0000FFFF, 4'hF, OKAY);
    write_reg(profile_addr(pid, 4), 32'hFFFF0000, 4'hF, OKAY);
    for (int k = 0; k < 16; k++) begin
      write_reg(profile_addr(pid, 4), (32'h1 << k) | (32'h1 << (k + 16)), 4'hF, SLVERR);
      mask = rnd();
      mask[31:16] = mask[31:16] & ~mask[15:0];
      write_reg(profile_addr(pid, 4), mask, 4'hF, OKAY);
    end
    check_reg(profile_addr(pid, 4), OKAY);

    // AW before W, W before AW, and both together
    for (int order = 0; order < 3; order++) begin
      wop = post_write(profile_addr(pid, order), profile_lib[pid][order]);
      wop.aw_delay = (order == 1) ? 3 : 0;
      wop.w_delay = (order == 0) ? 3 : 0;
      wop.expect_resp = OKAY;
      rop = post_read(ADDR_STATUS);
      rop.ar_delay = 1;
      wait_write(wop);
      wait_read(rop);
      check_reg(profile_addr(pid, order), OKAY);
    end

    // AR and AW at the same edge: the write comes first
    for (int round = 0; round < 3; round++) begin
      bit [31:0] data;
      data = profile_lib[pid][round];
      data[5] = 1'b0;
      data[7:0] = data[7:0] ^ 8'h1F;
      wop = post_write(profile_addr(pid, round), data);
      wop.w_delay = round;
      wop.b_delay = 3 * round;
      rop = post_read(profile_addr(pid, round));
      wait_write(wop);
      wait_read(rop);
      if (rop.data != model.stored_form(round, data)) fail("read at the same edge as the write missed the write");
    end
    wop = post_write(ADDR_CTRL, 32'h0);
    rop = post_read(ADDR_CTRL);
    wait_write(wop);
    wait_read(rop);

    // A read while the write waits for its data, and a second write while the first waits
    wop = post_write(profile_addr(pid, 3), profile_lib[pid][3]);
    wop.w_delay = 5;
    rop = post_read(profile_addr(pid, 3));
    rop.ar_delay = 2;
    wait_write(wop);
    wait_read(rop);
    begin
      write_op second;
      wop = post_write(profile_addr(pid, 2), profile_lib[pid][2]);
      wop.b_delay = 4;
      second = post_write(profile_addr(pid, 1), profile_lib[pid][1]);
      second.eager = 1'b1;
      wait_write(wop);
      wait_write(second);
    end

    // Responses held by the master
    wop = post_write(ADDR_CTRL, 32'h1);
    wop.b_delay = 7;
    wait_write(wop);
    rop = post_read(ADDR_CTRL);
    rop.r_delay = 9;
    wait_read(rop);
    rop = post_read(ADDR_COUNTER);
    rop.r_delay = 5;
    rop.ar_delay = 2;
    wait_read(rop);
    wop = post_write(12'h020, 32'h0);
    wop.b_delay = 6;
    wop.aw_delay = 2;
    wop.expect_resp = SLVERR;
    wait_write(wop);
    set_enable(1'b0);

    // Traffic on the profile written byte by byte
    install('{1, 2, pid});
    set_enable(1'b1);
    send(pid, 20);
    send(1, 10);
    send(2, 10);
    wait_quiet();
    set_enable(1'b0);
    read_counters();
  endtask

  //--------------------------------------------------------------------------
  // Core reset alone

  task automatic test_core_reset();
    write_op wop;
    read_op rop;
    bit [31:0] value;
    int r;
    bring_up();

    make_profile(11, 16'hFF0F, 16'h00F0 | 16'h0003);
    make_profile(12, 16'h00FF, 16'h0000);
    make_profile(13, 16'hFFFF, 16'h0F00);
    install('{11, 12, 13});
    set_enable(1'b1);

    for (int round = 0; round < 2; round++) begin
      // Reset in mid-traffic, released at an even or odd edge, with a read presented right after
      stream_on('{11, 13}, '{3, 1}, 100);
      wait_cycles(70 + round);
      r = cycle + 3;
      plan_core_reset(r, 6 + round);
      rop = post_read(ADDR_STATUS);
      rop.not_before = r + 6 + round;
      wait_read(rop);
      wait_cycles(20);
      stream_off();
      wait_quiet();
      check_reg(ADDR_CTRL, OKAY);
      read_counters();
      read_reg(ADDR_STATUS, value, OKAY);
      if (value[8] !== 1'b1) fail("STATUS bit 8 is not set after a core reset");
      write_reg(ADDR_STATUS, 32'h100, 4'h1, OKAY);
      check_reg(ADDR_STATUS, OKAY);
      clear_status();
      check_reg(ADDR_STATUS, OKAY);

      // Banks were emptied without counting: nothing is drained
      set_enable(1'b1);
      send(12, 10);
      wait_quiet();
      read_counters();
    end

    // Core reset while a swap waits for its response
    wop = post_write(ADDR_SWAP, 32'h1);
    wop.b_delay = 40;
    while (!wop.b_seen) @(posedge clk);
    plan_core_reset(cycle + 2, 5);
    wait_write(wop);
    if (wop.abandoned || wop.resp != OKAY) fail("swap across a core reset did not complete");
    wait_reset_done();
    check_reg(ADDR_STATUS, OKAY);
    clear_status();

    // Core reset right after a swap is accepted
    wop = post_write(ADDR_SWAP, 32'h1);
    while (!wop.accepted) @(posedge clk);
    plan_core_reset(cycle + 1, 4);
    wait_write(wop);
    wait_reset_done();
    check_reg(ADDR_STATUS, OKAY);
    clear_status();

    // Core reset while a profile write waits for its response
    make_profile(13, 16'h0FFF, 16'hF000);
    wop = post_write(profile_addr(13, 4), profile_lib[13][4]);
    wop.b_delay = 30;
    while (!wop.accepted) @(posedge clk);
    plan_core_reset(cycle + 2, 5);
    wait_write(wop);
    wait_reset_done();
    for (int w = 0; w < 4; w++) begin
      wop = post_write(profile_addr(13, w), profile_lib[13][w]);
      if (w == 2) begin
        while (!wop.accepted) @(posedge clk);
        plan_core_reset(cycle + 1, 4);
      end
      wait_write(wop);
    end
    wait_reset_done();
    for (int w = 0; w < 5; w++) check_reg(profile_addr(13, w), OKAY);
    swap_tables();
    write_profile(13);

    // Core reset while the flush of a disable is being counted, and while the disable is in flight
    for (int offset = -2; offset <= 6; offset++) begin
      set_enable(1'b1);
      stream_on('{11, 13}, '{1, 1}, 100);
      wait_cycles(40);
      wop = post_write(ADDR_CTRL, 32'h0);
      while (!(offset < 0 ? wop.accepted : wop.done)) @(posedge clk);
      stream_off();
      plan_core_reset(cycle + 1 + (offset < 0 ? offset + 2 : offset), 4);
      wait_write(wop);
      wait_reset_done();
      wait_quiet();
      read_counters();
      clear_status();
    end

    // A counter read across a core reset
    rop = post_read(ADDR_COUNTER + 4 * HEADER_COUNT);
    while (!rop.ar_done) @(posedge clk);
    plan_core_reset(cycle + 1, 5);
    wait_read(rop);
    wait_reset_done();
    read_reg(ADDR_STATUS, value, OKAY);
    clear_status();

    // Enabling CTRL write swept across a core reset of minimum length: accepted before the
    // reset, during it, and presented in the two clk cycles after rst_n rises
    for (int offset = -6; offset <= 6; offset++) begin
      int request;
      int outcome;
      string verdict;
      stream_on('{11, 13}, '{1, 1}, 100);
      request = cycle + 12;
      if (!is_cfg_edge(request)) request++;
      r = request + 2 - offset;
      plan_core_reset(r, 4);
      wop = post_write(ADDR_CTRL, 32'h1);
      wop.not_before = request;
      wop.expect_resp = OKAY;
      wait_write(wop);
      if (wop.start_edge != request) fail($sformatf("bench: CTRL write started at edge %0d, not %0d", wop.start_edge, request));
      if (wop.abandoned || wop.resp != OKAY) fail("enabling CTRL write across a core reset did not complete");
      wait_reset_done();

      // Read back under traffic
      outcome = enable_outcome(wop.accept_edge + 1, wop.b_edge);
      read_reg(ADDR_CTRL, value, OKAY);
      if (wop.b_edge < r) verdict = "enabled before the reset";
      else if (outcome == ENABLE_HELD) verdict = "cannot enable";
      else if (outcome == ENABLE_EITHER) verdict = "may enable";
      else verdict = "enables";
      $display("core reset at edge %0d, rst_n high from %0d: CTRL write of 1 accepted at %0d, answered at %0d, %s; reads %0d",
               r, r + 4, wop.accept_edge, wop.b_edge, verdict, value[0]);
      if ((wop.b_edge < r || outcome == ENABLE_HELD) && value[0] !== 1'b0) begin
        fail("traffic enable reads 1 after a CTRL write that could not enable it");
      end
      wait_cycles(20);
      check_reg(ADDR_COUNTER + 4 * HEADER_COUNT, OKAY);
      clear_status();

      // A later enable outside the reset
      set_enable(1'b1);
      wait_cycles(30);
      stream_off();
      wait_quiet();
      set_enable(1'b0);
      read_counters();
    end

    // Work after the resets
    set_enable(1'b1);
    stream_on('{11, 12, 13}, '{1, 1, 1}, 90);
    wait_cycles(150);
    wait_quiet();
    set_enable(1'b0);
    read_counters();
  endtask

  //--------------------------------------------------------------------------
  // Configuration reset alone

  task automatic test_cfg_reset();
    write_op wop;
    read_op rop;
    bit [31:0] value;
    int from;
    bring_up();

    make_profile(21, 16'hFF0F, 16'h00F3);
    make_profile(22, 16'h00FF, 16'h0000);
    make_profile(23, 16'hFFFF, 16'h0F00);
    install('{21, 22, 23});
    check_reg(ADDR_STATUS, OKAY);
    set_enable(1'b1);

    for (int round = 0; round < 2; round++) begin
      // Reset in mid-traffic, with a read presented right after
      stream_on('{21, 23}, '{3, 1}, 100);
      wait_cycles(80 + round);
      from = next_cfg_reset_edge() + 2;
      plan_cfg_reset(from, 5 + round);
      rop = post_read(ADDR_STATUS);
      rop.not_before = from + 2 * (5 + round);
      wait_read(rop);
      wait_cycles(20);
      stream_off();
      wait_quiet();
      check_reg(ADDR_CTRL, OKAY);
      read_counters();
      read_reg(ADDR_STATUS, value, OKAY);
      if (value[0] !== 1'b0) fail("active table is not 0 after the configuration reset");

      // Traffic reads table 0 now
      set_enable(1'b1);
      send(22, 6);
      send(21, 20);
      wait_quiet();
      read_counters();
      swap_tables();
    end

    // Profile write cut off by the reset: stored whole or not at all
    make_profile(23, 16'hF0FF, 16'h0F00);
    for (int round = 0; round < 4; round++) begin
      wop = post_write(profile_addr(23, round), profile_lib[23][round]);
      wop.b_delay = 20;
      while (!wop.accepted) @(posedge clk);
      wait_cycles(round);
      plan_cfg_reset(next_cfg_reset_edge(), 4);
      wait_write(wop);
      wait_reset_done();
      swap_tables();
      check_reg(profile_addr(23, round), OKAY);
    end

    // Swap, clear and read cut off by the reset
    wop = post_write(ADDR_SWAP, 32'h1);
    while (!wop.accepted) @(posedge clk);
    plan_cfg_reset(next_cfg_reset_edge(), 4);
    wait_write(wop);
    wait_reset_done();
    check_reg(ADDR_STATUS, OKAY);
    wop = post_write(ADDR_CLEAR, 32'h3F);
    while (!wop.accepted) @(posedge clk);
    plan_cfg_reset(next_cfg_reset_edge(), 4);
    wait_write(wop);
    wait_reset_done();
    write_reg(ADDR_CLEAR, 32'h3F, 4'hF, OKAY);
    read_counters();
    rop = post_read(ADDR_COUNTER);
    while (!rop.ar_done) @(posedge clk);
    plan_cfg_reset(next_cfg_reset_edge(), 4);
    wait_read(rop);
    wait_reset_done();

    // Write address accepted, data not yet: the write is dropped
    wop = post_write(profile_addr(23, 4), profile_lib[23][4] ^ 32'h00000001);
    wop.w_delay = 20;
    while (!wop.aw_done) @(posedge clk);
    plan_cfg_reset(next_cfg_reset_edge(), 4);
    wait_write(wop);
    wait_reset_done();
    check_reg(profile_addr(23, 4), OKAY);

    // Both tables again, then work
    install('{21, 22, 23});
    set_enable(1'b1);
    stream_on('{21, 22, 23}, '{1, 1, 1}, 90);
    wait_cycles(150);
    wait_quiet();
    set_enable(1'b0);
    read_counters();
    check_reg(ADDR_STATUS, OKAY);
  endtask

  //--------------------------------------------------------------------------
  // Minimum-length resets swept across a configuration transfer

  task automatic check_block_works(int pids [$]);
    bit [31:0] value;
    read_reg(ADDR_STATUS, value, OKAY);
    clear_status();
    write_reg(profile_addr(pids[1], 1), profile_lib[pids[1]][1], 4'hF, OKAY);
    check_reg(profile_addr(pids[1], 1), OKAY);
    set_enable(1'b1);
    foreach (pids[i]) send(pids[i], 4);
    wait_quiet();
    check_reg(ADDR_COUNTER + 4 * HEADER_COUNT, OKAY);
    set_enable(1'b0);
    check_reg(ADDR_COUNTER + 4 * FLUSH_DROP_COUNT, OKAY);
  endtask

  task automatic test_min_reset();
    write_op wop;
    int window;
    int target_pid;
    int flip;
    bring_up();

    make_profile(31, 16'h0FFF, 16'h7000);
    make_profile(32, 16'hF0F0, 16'h0000);
    make_profile(33, 16'h3FFF, 16'h0000);
    install('{31, 32, 33});
    target_pid = 33;
    flip = 0;

    // Length of the transfer from its first edge to its response
    wop = (xfer == "swap") ? post_write(ADDR_SWAP, 32'h1) : post_write(profile_addr(target_pid, 0), profile_lib[target_pid][0]);
    wait_write(wop);
    window = wop.b_edge - (wop.start_edge + 2) + 4;
    $display("%s transfer: %0d clk edges from request to response", xfer, window);
    if (xfer == "swap") begin
      swap_tables();
    end

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= window; offset++) begin
        int first;
        int core_length;
        bit written_is_shadow;

        // The master must hold its valids low during the configuration reset, so that
        // reset starts one cfg_clk cycle after the request at the earliest.
        if (kind != 0 && (offset % 2 == 1 || offset == 0)) continue;

        // Traffic in flight, and the transfer at a planned cfg_clk edge
        set_enable(1'b1);
        stream_on('{31, 32}, '{1, 1}, 100);
        wait_cycles(3);
        first = next_cfg_reset_edge() + 2;
        if (xfer == "swap") begin
          wop = post_write(ADDR_SWAP, 32'h1);
        end else begin
          bit [31:0] data;
          data = profile_lib[target_pid][0];
          data[5 + 8 * (flip % 4)] = ~data[5 + 8 * (flip % 4)];
          profile_lib[target_pid][0] = data;
          flip++;
          wop = post_write(profile_addr(target_pid, 0), data);
        end
        wop.not_before = first - 2;

        // Resets of minimum length; together, the core reset ends before, with or after the other
        core_length = (kind != 2 || offset % 3 == 0) ? 4 : ((offset % 3 == 1) ? 8 : 9);
        if (kind == 0 || kind == 2) plan_core_reset(first + offset, core_length);
        if (kind == 1 || kind == 2) plan_cfg_reset(first + offset, 4);
        wait_write(wop);
        if (wop.start_edge != first - 2) fail($sformatf("bench: transfer started at edge %0d, not %0d", wop.start_edge, first - 2));
        wait_reset_done();
        stream_off();
        wait_quiet();

        // The outcome of the transfer, then the block at work
        if (kind == 0 && (wop.abandoned || wop.resp != OKAY)) fail("transfer across a core reset did not complete");
        if (xfer == "swap") begin
          check_reg(ADDR_STATUS, OKAY);
        end else if (wop.accepted) begin
          written_is_shadow = (wop.old_active == model.active);
          if (!written_is_shadow) swap_tables();
          check_reg(profile_addr(target_pid, 0), OKAY);
          if (!written_is_shadow) swap_tables();
        end
        check_block_works('{31, 32});
      end
    end
    read_counters();
  endtask

  //--------------------------------------------------------------------------
  // Reset and work, also from a random start state

  task automatic test_restart();
    bit [31:0] value;
    bit pair_usable;
    int pids [$];
    bring_up();

    // A profile whose deferral word was never written: learn it from the shadow
    make_profile(60, 16'h0000, 16'h0000);
    for (int w = 0; w < 4; w++) write_reg(profile_addr(60, w), profile_lib[60][w], 4'hF, OKAY);
    read_reg(profile_addr(60, 4), value, OKAY);
    pair_usable = !$isunknown(value) && model.profile_known(!model.active, 60);
    $display("profile 60 deferral word after power-up: %08h", value);

    make_profile(61, 16'hF00F, 16'h0FF0);
    make_profile(62, 16'h0FF0, 16'h0000);
    install('{61, 62});
    set_enable(1'b1);
    pids = pair_usable ? '{61, 62, 60} : '{61, 62};
    stream_on(pids, '{2, 1, 1}, 100);
    wait_cycles(300);
    wait_quiet();
    read_counters();

    // Both resets together at minimum length, then each alone
    for (int round = 0; round < 4; round++) begin
      int from;
      stream_on('{61, 62}, '{1, 1}, 100);
      wait_cycles(20 + round);
      from = next_cfg_reset_edge() + 2;
      if (round == 0) begin
        plan_core_reset(from, 5);
        plan_cfg_reset(from, 4);
      end else if (round == 1) begin
        plan_core_reset(from + 3, 4);
        plan_cfg_reset(from, 4);
      end else if (round == 2) begin
        plan_core_reset(from + 1, 4);
      end else begin
        plan_cfg_reset(from, 4);
      end
      wait_reset_done();
      stream_off();
      wait_quiet();
      read_reg(ADDR_STATUS, value, OKAY);
      clear_status();
      check_reg(ADDR_CTRL, OKAY);
      read_counters();
      set_enable(1'b1);
      stream_on('{61, 62}, '{1, 1}, 100);
      wait_cycles(40);
      wait_quiet();
      set_enable(1'b0);
      read_counters();
      check_reg(profile_addr(61, 4), OKAY);
    end
  endtask

  //--------------------------------------------------------------------------
  // Core reset against the flush of a disable

  localparam int FLUSH_FILL = 14;
  localparam int FLUSH_STEADY = 15;
  localparam int FLUSH_AFTER = 16;
  localparam bit [15:0] AFTER_LIVE = 16'h0F0F;
  localparam int AFTER_HEADERS = 12;

  function automatic string counter_name(int k);
    string names [COUNTERS];
    names = '{"HEADER_COUNT", "DRAIN_COUNT", "FULL_DROP_COUNT", "AGE_DROP_COUNT", "FLUSH_DROP_COUNT", "PAIR_DROP_COUNT"};
    return names[k];
  endfunction

  function automatic int unsigned banked_entries();
    int unsigned total;
    total = 0;
    for (int b = 0; b < BANKS; b++) total += model.bank[b].size();
    return total;
  endfunction

  // Window of traffic enable opened by a disable accepted at edge a
  function automatic int disable_window(int a);
    for (int i = enable_track.low.size() - 1; i >= 0; i--) begin
      if (enable_track.low[i] == a + 1 && enable_track.old_value[i] == 1'b1) return i;
    end
    return -1;
  endfunction

  // First edge of the window without a flit, or -1 where the flits that would show it were killed
  function automatic int fall_seen(int i);
    if (i < 0 || !enable_track.seen_new[i]) return -1;
    return (enable_track.last_old[i] >= 0) ? enable_track.last_old[i] + 1 : enable_track.low[i];
  endfunction

  // Fill every bank and disable traffic. A core reset of length edges is asserted offset edges
  // after the edge at which traffic enable falls; a length of 0 gives no reset and measures delay,
  // the number of edges from the acceptance of the write to the fall.
  task automatic flush_round(int offset, int length, inout int delay);
    write_op wop;
    int request;
    int fall;
    int window;
    int seen;
    int unsigned entries;
    bit [31:0] value [COUNTERS];
    bit [31:0] expected [COUNTERS];
    bit [31:0] status;
    bit late;

    // Fill the banks, then keep up traffic that leaves them alone
    send(FLUSH_FILL, BANK_DEPTH);
    stream_on('{FLUSH_STEADY}, '{1}, 100);
    wait_cycles(8);
    entries = banked_entries();
    if (entries != BANKS * BANK_DEPTH) fail($sformatf("bench: %0d entries in the banks before the disable", entries));

    // Disable at a planned cfg_clk edge, with the reset placed from the measured fall
    request = cycle + 6;
    if (!is_cfg_edge(request)) request++;
    fall = (length > 0) ? request + 2 + delay : -1;
    if (length > 0) plan_core_reset(fall + offset, length);
    wop = post_write(ADDR_CTRL, 32'h0);
    wop.not_before = request;
    wop.expect_resp = OKAY;
    while (!wop.accepted) @(posedge clk);
    if (wop.accept_edge != request + 2) fail($sformatf("bench: disable accepted at edge %0d, not %0d", wop.accept_edge, request + 2));
    window = disable_window(wop.accept_edge);
    wait_write(wop);
    if (wop.abandoned || wop.resp != OKAY) fail("disable across a core reset did not complete");
    if (length > 0) wait_reset_done();
    wait_cycles(12);
    stream_off();
    wait_quiet();

    // Check the fall against the flits where they show it
    seen = fall_seen(window);
    if (length == 0) begin
      if (seen < 0) abort_run("bench: no flit shows the edge at which traffic enable fell");
      delay = seen - wop.accept_edge;
      fall = seen;
    end else if (seen >= 0 && seen != fall) begin
      fail($sformatf("traffic enable fell at edge %0d, not at edge %0d as in the run without a reset", seen, fall));
    end else if (seen < 0 && window >= 0 && enable_track.last_old[window] >= fall) begin
      fail($sformatf("a header was accepted at edge %0d, after traffic enable fell at edge %0d", enable_track.last_old[window], fall));
    end

    // Traffic again; the banks must be empty, so nothing from before the reset is drained
    read_reg(ADDR_STATUS, status, OKAY);
    if (length > 0 && status[8] !== 1'b1) fail("STATUS bit 8 is not set after a core reset");
    clear_status();
    check_reg(ADDR_CTRL, OKAY);
    set_enable(1'b1);
    send(FLUSH_AFTER, AFTER_HEADERS);
    wait_quiet();

    // Read every counter, each also judged against the history. The fault adds the flush's drops
    // to FLUSH_DROP_COUNT where their count may fall due after the reset.
    late = length > 0 && offset + length <= 8;
    for (int k = 0; k < COUNTERS; k++) begin
      if (fault == "flush_count_kept" && late && k == FLUSH_DROP_COUNT) fault_rdata_add = entries;
      read_reg(ADDR_COUNTER + 12'(4 * k), value[k], OKAY);
      fault_rdata_add = 0;
    end

    // The flush began before the reset ended, so none of its drops is counted, even where the
    // count falls due after rst_n is high again. At offset 0 the disable takes effect at the first
    // edge with rst_n low, which is also before the end of the reset. The other counters hold only
    // the headers sent since the reset, and each of their deferred containers is drained by the
    // next one.
    if (length == 0) begin
      $display("flush_reset: no reset, fall at edge %0d, FLUSH_DROP_COUNT %0d", fall, value[FLUSH_DROP_COUNT]);
      if (value[FLUSH_DROP_COUNT] != entries) begin
        fail($sformatf("FLUSH_DROP_COUNT reads %0d after the flush of %0d entries", value[FLUSH_DROP_COUNT], entries));
      end
    end else begin
      foreach (expected[k]) expected[k] = 0;
      expected[HEADER_COUNT] = AFTER_HEADERS;
      expected[DRAIN_COUNT] = (AFTER_HEADERS - 1) * $countones(~AFTER_LIVE);
      $display("flush_reset: core reset of %0d edges at fall+%0d (edge %0d)%s, counters %0d %0d %0d %0d %0d %0d",
               length, offset, fall + offset, late ? ", flush count may fall due after it" : "", value[0], value[1], value[2],
               value[3], value[4], value[5]);
      for (int k = 0; k < COUNTERS; k++) begin
        if (value[k] != expected[k]) begin
          fail($sformatf("%s reads %0d after a core reset at fall+%0d of %0d edges, expected %0d", counter_name(k),
                         value[k], offset, length, expected[k]));
        end
      end
    end

    // Clear the count so that the history holds from here
    write_reg(ADDR_CLEAR, 32'h1 << FLUSH_DROP_COUNT, 4'hF, OKAY);
  endtask

  task automatic test_flush_reset();
    int delay;
    int lengths [$];
    bring_up();

    make_profile(FLUSH_FILL, 16'hFFFF, 16'hFFFF);
    make_profile(FLUSH_STEADY, 16'hFFFF, 16'h0000);
    make_profile(FLUSH_AFTER, AFTER_LIVE, ~AFTER_LIVE);
    install('{FLUSH_FILL, FLUSH_STEADY, FLUSH_AFTER});
    set_enable(1'b1);

    // Edge at which a disable takes effect, with no reset
    delay = 0;
    flush_round(0, 0, delay);
    $display("flush_reset: traffic enable falls %0d edges after the disable is accepted", delay);

    // Minimum length, a longer reset, and one that always outlasts the count
    lengths = '{4, 6, 9};
    foreach (lengths[i]) begin
      for (int offset = 0; offset <= 10; offset++) flush_round(offset, lengths[i], delay);
    end

    set_enable(1'b0);
    read_counters();
  endtask

  //--------------------------------------------------------------------------
  // Pair drops past 2^23, from a deferral word that power-up left with pairs

  task automatic test_pair_count();
    localparam int CHUNK = 65536;
    int pid;
    int pairs;
    int below;
    int above;
    int sent;
    bit [31:0] mask;
    bit [31:0] value;
    bring_up();

    // Choose the unwritten deferral word of the shadow with the most pairs
    pid = -1;
    pairs = 0;
    mask = '0;
    for (int p = 0; p < PROFILES; p++) begin
      read_reg(profile_addr(p, 4), value, OKAY);
      if (!$isunknown(value) && $countones(value[15:0] & value[31:16]) > pairs) begin
        pid = p;
        pairs = $countones(value[15:0] & value[31:16]);
        mask = value;
      end
    end
    if (pid < 0) abort_run("no unwritten deferral word holds a pair; start from memories at ones or at random");
    $display("pair_count: profile %0d keeps its power-up deferral word %08h, %0d pair drops a header", pid, mask, pairs);

    // Write the slot words only, then make that table active
    make_profile(pid, 16'h5555, 16'h0000);
    for (int w = 0; w < 4; w++) write_reg(profile_addr(pid, w), profile_lib[pid][w], 4'hF, OKAY);
    swap_tables();
    if (!model.profile_known(model.active, pid)) abort_run("bench: the chosen profile is not known in the active table");

    // One header a cycle until just below 2^23 pair drops, then past it
    below = ((1 << 23) - 1) / pairs;
    above = ((1 << 23) + (1 << 16)) / pairs + 1;
    src_pids = '{pid};
    src_weights = '{1};
    set_enable(1'b1);
    sent = 0;
    for (int stop = 0; stop < 2; stop++) begin
      int goal;
      goal = (stop == 0) ? below : above;
      while (sent < goal) begin
        int count;
        count = (goal - sent < CHUNK) ? goal - sent : CHUNK;
        burst(count);
        sent += count;

        // Counter reads in flight, so the headers keep coming
        void'(post_read(ADDR_COUNTER + 4 * PAIR_DROP_COUNT));
        void'(post_read(ADDR_COUNTER + 4 * HEADER_COUNT));
        $display("pair_count: cycle %0d, %0d headers, %0d pair drops", cycle, sent, counters.running[PAIR_DROP_COUNT]);
      end
      wait_quiet();
      read_reg(ADDR_COUNTER + 4 * PAIR_DROP_COUNT, value, OKAY);
      $display("pair_count: PAIR_DROP_COUNT %0d (%08h) after %0d headers", value, value, sent);
      if (value != 32'(sent * pairs)) fail($sformatf("PAIR_DROP_COUNT %0d, not %0d", value, sent * pairs));
      if (value[23] !== (sent * pairs >= (1 << 23))) fail($sformatf("PAIR_DROP_COUNT bit 23 is %0d", value[23]));
    end

    set_enable(1'b0);
    read_counters();
    $display("pair_count: %0d cycles simulated", cycle);
  endtask

  //--------------------------------------------------------------------------
  // Run

  task automatic finish_run();
    wait_quiet();
    while (wr_queue.size() > 0 || wr_active.size() > 0 || rd_queue.size() > 0 || rd_active != null) @(posedge clk);
    wait_cycles(12);
    if (counter_checks.size() > 0) fail("counter reads left unchecked");
    if (latency_count == 0) begin
      fail("no live container was sent");
    end else begin
      $display("FIGURE cut_latency_min %0d", latency_min);
      $display("FIGURE cut_latency_max %0d", latency_max);
    end
    $display("events: %0d headers, %0d drains, %0d full drops, %0d age drops, %0d flush drops, %0d pair drops",
             counters.running[HEADER_COUNT], counters.running[DRAIN_COUNT], counters.running[FULL_DROP_COUNT],
             counters.running[AGE_DROP_COUNT], counters.running[FLUSH_DROP_COUNT], counters.running[PAIR_DROP_COUNT]);
    $display("windows: %0d swaps, switch seen inside %0d; %0d enable changes, switch seen inside %0d",
             table_track.windows, table_track.switches_seen, enable_track.windows, enable_track.switches_seen);
    $display("%s: %0d flits checked, %0d counter reads, %0d errors", test_name, flits_total, counter_reads, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    // Settings
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("cfg_phase=%d", cfg_phase)) cfg_phase = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = (test_name == "pair_count") ? 600000 : 120000;
    if (!$value$plusargs("xfer=%s", xfer)) xfer = "write";
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    cfg_phase = cfg_phase % 2;
    rng_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (rng_state == 0) rng_state = 1;
    $display("test %s, seed %0d, cfg_clk phase %0d, clk period %0.3f ns", test_name, seed, cfg_phase, period_ns);
    fault_rdata_add = 0;
    if (fault != "none") begin
      if (fault != "flush_count_kept" || test_name != "flush_reset") abort_run({"bench: no fault ", fault, " in test ", test_name});
      $display("fault %s injected on the read data", fault);
    end

    // Bench state
    cycle = 0;
    cfg_count = 0;
    errors = 0;
    started = 1'b0;
    judge_core = 1'b0;
    judge_cfg = 1'b0;
    model = new();
    counters = new(max_cycles + 64);
    enable_track = new(1'b0);
    table_track = new(1'b0);
    enable_unsettled = 1'b0;
    enable_settle_edge = 0;
    edge_rst = new[max_cycles + 64];
    edge_cfg = new[max_cycles + 64];
    foreach (edge_rst[i]) begin
      edge_rst[i] = 1'b1;
      edge_cfg[i] = 1'b1;
    end
    for (int i = 0; i < RING; i++) begin
      ring_valid[i] = 1'b0;
      ring_meta[i] = '0;
      ring_data[i] = '0;
      ring_known[i][0] = 1'b0;
      ring_known[i][1] = 1'b0;
      for (int w = 0; w < 5; w++) begin
        ring_words[i][0][w] = '0;
        ring_words[i][1][w] = '0;
      end
    end
    for (int p = 0; p < PROFILES; p++) begin
      for (int w = 0; w < 5; w++) profile_lib[p][w] = '0;
    end
    src_mode = 0;
    src_rate = 100;
    src_burst = 0;
    src_burst_first = -1;
    src_burst_last = -1;
    src_seq = 16'(rnd());
    src_tag = '0;
    last_presented = 0;
    hold_on = 1'b0;
    hold_blocked_until = 0;
    last_flit = '0;
    latency_min = 0;
    latency_max = 0;
    latency_count = 0;
    measure_low = FOREVER;
    measure_high = FOREVER;
    measure_flits = 0;
    measure_first_ns = 0.0;
    measure_last_ns = 0.0;
    flits_total = 0;
    counter_reads = 0;
    drained_total = 0;
    rd_active = null;
    access_busy = 1'b0;
    access_write = null;
    access_read = null;
    prev_awready = 1'b0;
    prev_wready = 1'b0;
    prev_arready = 1'b0;
    prev_bvalid = 1'b0;
    prev_bresp = '0;
    prev_rvalid = 1'b0;
    prev_rdata = '0;
    prev_rresp = '0;
    episode_active = 1'b0;
    episode_start = 0;
    episode_quiet = 0;
    episode_prev_seen = 1'b0;
    episode_prev_maybe = 1'b1;
    model.status_reset_maybe = 1'b1;
    reach_learned = 1'b0;

    // Both resets from power-up; the restart test keeps them at minimum length
    power_core_cycles = (test_name == "restart") ? 4 : 10;
    power_cfg_cycles = (test_name == "restart") ? 4 : 6;
    first_core_from = 1;
    first_cfg_from = 1 + cfg_phase;
    core_from.push_back(1);
    core_until.push_back(1 + power_core_cycles);
    cfg_from.push_back(first_cfg_from);
    cfg_until.push_back(first_cfg_from + 2 * power_cfg_cycles);
    counters.core_reset(1, 1 + power_core_cycles);
    for (int e = 0; e <= 2; e++) begin
      edge_rst[e] = 1'b0;
      edge_cfg[e] = 1'b0;
    end

    // Inputs at power-up
    clk = 1'b0;
    cfg_clk = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    hv_valid = 1'b0;
    hv_data = '0;
    hv_meta = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    started = 1'b1;

    fork
      run_clocks();
    join_none

    case (test_name)
      "workload": test_workload();
      "swap": test_swap();
      "sideband": test_sideband();
      "axi": test_axi();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "min_reset": test_min_reset();
      "restart": test_restart();
      "flush_reset": test_flush_reset();
      "pair_count": test_pair_count();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
