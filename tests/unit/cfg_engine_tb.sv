// Configuration path unit bench

module cfg_engine_tb #(
  parameter int SLOT_REACH = 32
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int PROFILES_USED = 16;

  // Clocks
  // cfg_clk rises with every other clk edge; +phase=1 picks the other half.
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  int   phase = 0;
  longint clk_count = 0;

  initial begin
    void'($value$plusargs("phase=%d", phase));
    forever begin
      #0.5;
      clk = 1'b1;
      cfg_clk = ((clk_count % 2) == longint'(phase));
      #0.5;
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    clk_count <= clk_count + 1;
  end

  // Resets and stimulus
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         scan_en = 1'b0;

  logic [11:0]  awaddr = '0;
  logic         awvalid = 1'b0;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         wvalid = 1'b0;
  logic         bready = 1'b0;
  logic [11:0]  araddr = '0;
  logic         arvalid = 1'b0;
  logic         rready = 1'b0;
  logic         awready;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;

  logic         hv_valid = 1'b0;
  logic [5:0]   hv_profile = '0;
  logic         header_event = 1'b0;
  logic [15:0]  drain_event = '0;
  logic [15:0]  full_drop_event = '0;
  logic [15:0]  age_drop_event = '0;
  logic [15:0]  pair_drop_event = '0;
  logic [127:0] flush_drop_count = '0;

  // Design under test, wired as in the top level
  logic         rst_port_n;
  logic         cfg_rst_port_n;
  logic         req_toggle;
  logic [2:0]   req_op;
  logic [9:0]   req_addr;
  logic [31:0]  req_wdata;
  logic [3:0]   req_wstrb;
  logic         ack_toggle;
  logic [31:0]  rsp_rdata;
  logic         rsp_error;
  logic         traffic_en;
  logic         active_table;
  logic         engine_ce;
  logic         engine_we;
  logic         engine_table;
  logic [5:0]   engine_addr;
  logic [159:0] engine_wdata;
  logic [159:0] engine_rdata;
  logic [5:0]   counter_clear;
  logic [191:0] counters;
  logic         s1_valid;
  logic         s1_table;
  logic [5:0]   s1_profile_id;
  logic         s2_valid;
  logic         s2_table;
  logic [5:0]   s2_profile_id;
  logic [159:0] s2_profile;

  reset_pipe u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_port_n)
  );

  reset_pipe u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .rst_out_n (cfg_rst_port_n)
  );

  cfg_axi #(
    .SLOT_REACH (SLOT_REACH)
  ) u_axi (
    .cfg_clk        (cfg_clk),
    .cfg_rst_port_n (cfg_rst_port_n),
    .cfg_rst_n      (cfg_rst_n),
    .rst_port_n     (rst_port_n),
    .scan_en        (scan_en),
    .s_axi_awaddr   (awaddr),
    .s_axi_awvalid  (awvalid),
    .s_axi_awready  (awready),
    .s_axi_wdata    (wdata),
    .s_axi_wstrb    (wstrb),
    .s_axi_wvalid   (wvalid),
    .s_axi_wready   (wready),
    .s_axi_bresp    (bresp),
    .s_axi_bvalid   (bvalid),
    .s_axi_bready   (bready),
    .s_axi_araddr   (araddr),
    .s_axi_arvalid  (arvalid),
    .s_axi_arready  (arready),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (rresp),
    .s_axi_rvalid   (rvalid),
    .s_axi_rready   (rready),
    .req_toggle     (req_toggle),
    .req_op         (req_op),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .ack_toggle     (ack_toggle),
    .rsp_rdata      (rsp_rdata),
    .rsp_error      (rsp_error),
    .traffic_en     (traffic_en),
    .active_table   (active_table)
  );

  cfg_engine #(
    .SLOT_REACH (SLOT_REACH)
  ) u_engine (
    .clk            (clk),
    .cfg_rst_port_n (cfg_rst_port_n),
    .rst_port_n     (rst_port_n),
    .scan_en        (scan_en),
    .req_toggle     (req_toggle),
    .req_op         (req_op),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .ack_toggle     (ack_toggle),
    .rsp_rdata      (rsp_rdata),
    .rsp_error      (rsp_error),
    .traffic_en     (traffic_en),
    .active_table   (active_table),
    .engine_ce      (engine_ce),
    .engine_we      (engine_we),
    .engine_table   (engine_table),
    .engine_addr    (engine_addr),
    .engine_wdata   (engine_wdata),
    .engine_rdata   (engine_rdata),
    .counter_clear  (counter_clear),
    .counters       (counters)
  );

  profile_table u_profile (
    .clk           (clk),
    .scan_en       (scan_en),
    .s1_valid      (s1_valid),
    .s1_table      (s1_table),
    .s1_profile_id (s1_profile_id),
    .s2_table      (s2_table),
    .s2_profile    (s2_profile),
    .engine_ce     (engine_ce),
    .engine_we     (engine_we),
    .engine_table  (engine_table),
    .engine_addr   (engine_addr),
    .engine_wdata  (engine_wdata),
    .engine_rdata  (engine_rdata)
  );

  event_counters u_counters (
    .clk              (clk),
    .rst_port_n       (rst_port_n),
    .scan_en          (scan_en),
    .header_event     (header_event),
    .drain_event      (drain_event),
    .full_drop_event  (full_drop_event),
    .age_drop_event   (age_drop_event),
    .pair_drop_event  (pair_drop_event),
    .flush_drop_count (flush_drop_count),
    .counter_clear    (counter_clear),
    .counters         (counters)
  );

  // Header acceptance and S2 station, as the capture unit does them
  always_ff @(posedge clk) begin
    s1_valid <= hv_valid && rst_n && cfg_rst_n && traffic_en;
    s1_table <= active_table;
    s1_profile_id <= hv_profile;
    s2_valid <= s1_valid;
    s2_table <= s1_table;
    s2_profile_id <= s1_profile_id;
  end

  // Error count and reporting
  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $fatal(1, "too many errors");
    end
  endfunction

  // Reference model of the tables
  // Each word is known, unknown (never written), or one of two values after a
  // configuration reset cut its write short.
  logic [31:0] table_word [2][64][5];
  bit          word_known [2][64][5];
  bit          word_either [2][64][5];
  logic [31:0] word_other [2][64][5];
  bit          model_active = 1'b0;
  int          model_traffic = 0;
  int          model_status = 0;

  function automatic logic [31:0] slot_mask(int word);
    return (word < 4) ? 32'h3f3f_3f3f : 32'hffff_ffff;
  endfunction

  function automatic bit reach_refused(int word, logic [31:0] data, logic [3:0] strobe);
    for (int j = 0; j < 4; j++) begin
      int slot = 4 * word + j;
      int index = int'(data[8*j +: 5]);
      if (strobe[j] && data[8*j+5] && (((index - 2 * slot) % 32 + 32) % 32 >= SLOT_REACH)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] merge(logic [31:0] stored, logic [31:0] data, logic [3:0] strobe, int word);
    logic [31:0] merged;
    for (int j = 0; j < 4; j++) begin
      merged[8*j +: 8] = strobe[j] ? data[8*j +: 8] : stored[8*j +: 8];
    end
    return merged & slot_mask(word);
  endfunction

  // Counter reference, fed with the events two edges late as the adders see them
  logic [31:0] model_count [6];
  logic [11:0] event_delay [2][6];
  logic [31:0] count_history [6][longint];

  function automatic logic [11:0] event_total(int k);
    logic [11:0] total = '0;
    case (k)
      0: total = 12'(header_event);
      1: total = 12'($countones(drain_event));
      2: total = 12'($countones(full_drop_event));
      3: total = 12'($countones(age_drop_event));
      4: for (int b = 0; b < 16; b++) total += 12'(flush_drop_count[8*b +: 8]);
      default: total = 12'($countones(pair_drop_event));
    endcase
    return total;
  endfunction

  always @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      automatic logic [11:0] landing = event_delay[1][k];
      if (!u_counters.rst_n) begin
        model_count[k] = '0;
        event_delay[0][k] = '0;
        event_delay[1][k] = '0;
      end else begin
        if (counter_clear[k]) begin
          model_count[k] = 32'(landing);
        end else begin
          model_count[k] = model_count[k] + 32'(landing);
        end
        event_delay[1][k] = event_delay[0][k];
        event_delay[0][k] = event_total(k);
      end
      count_history[k][clk_count] = model_count[k];
    end
  end

  // Compare the counters every cycle, once both sides are out of power-up
  bit counters_ready = 1'b0;

  always @(negedge clk) begin
    if (counters_ready) begin
      for (int k = 0; k < 6; k++) begin
        if (counters[32*k +: 32] !== model_count[k]) begin
          fail($sformatf("counter %0d is %0d, model %0d", k, counters[32*k +: 32], model_count[k]));
        end
      end
    end
  end

  // Check every profile the S2 header read
  int header_checks = 0;

  always @(posedge clk) begin
    if (s2_valid === 1'b1) begin
      for (int w = 0; w < 5; w++) begin
        automatic logic [31:0] seen = s2_profile[32*w +: 32] & slot_mask(w);
        if (word_known[s2_table][s2_profile_id][w]) begin
          header_checks++;
          if (seen !== table_word[s2_table][s2_profile_id][w]) begin
            fail($sformatf("header read table %0d profile %0d word %0d: %h, model %h", s2_table,
                           s2_profile_id, w, seen, table_word[s2_table][s2_profile_id][w]));
          end
        end
      end
    end
  end

  // The engine must never meet an S1 header on one macro
  always @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (u_profile.header_read[i] === 1'b1 && u_profile.engine_access[i] === 1'b1) begin
        fail($sformatf("the engine and a header met on table %0d", i));
      end
    end
  end

  // Reset tracking on both clocks
  bit     core_in_reset = 1'b1;
  longint core_reset_start = 0;
  longint core_reset_end = 0;
  bit     cfg_in_reset = 1'b1;
  longint cfg_reset_start = 0;
  longint cfg_reset_end = 0;
  int     cfg_reset_count = 0;
  int     core_reset_count = 0;

  always @(posedge clk) begin
    if (!rst_n && !core_in_reset) begin
      core_in_reset = 1'b1;
      core_reset_start = clk_count;
      core_reset_count++;
    end else if (rst_n && core_in_reset) begin
      core_in_reset = 1'b0;
      core_reset_end = clk_count;
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n && !cfg_in_reset) begin
      cfg_in_reset = 1'b1;
      cfg_reset_start = clk_count;
      cfg_reset_count++;
    end else if (cfg_rst_n && cfg_in_reset) begin
      cfg_in_reset = 1'b0;
      cfg_reset_end = clk_count;
    end
  end

  // Check the readys against the resets at every cfg_clk edge
  // The readys seen at an edge were set at the edge before, so a reset first seen at
  // edge c must hold them low from edge c+2 on; a core reset may take two more edges.
  bit     master_busy = 1'b0;
  longint master_idle_since = 0;

  always @(posedge cfg_clk) begin
    automatic logic any_ready = awready || wready || arready;
    if (cfg_in_reset && (clk_count > cfg_reset_start) && any_ready) begin
      fail("a ready is high during a configuration reset");
    end
    if (cfg_in_reset && (clk_count > cfg_reset_start) && (bvalid || rvalid)) begin
      fail("a response is offered during a configuration reset");
    end
    if (core_in_reset && (clk_count > core_reset_start + 4) && any_ready && (clk_count > 8)) begin
      fail("a ready is high during a core reset");
    end
    if (!cfg_in_reset && !core_in_reset && !master_busy && (clk_count > 8)
        && (clk_count > cfg_reset_end + 10) && (clk_count > core_reset_end + 10)
        && (clk_count > master_idle_since + 4)
        && !(awready && wready && arready)) begin
      fail("the slave is idle but a ready is low");
    end
  end

  // Response valids must hold until taken
  logic bvalid_last = 1'b0;
  logic rvalid_last = 1'b0;
  logic bready_last = 1'b0;
  logic rready_last = 1'b0;

  always @(posedge cfg_clk) begin
    if (cfg_rst_n && !cfg_in_reset) begin
      if (bvalid_last && !bready_last && !bvalid) begin
        fail("bvalid fell before the handshake");
      end
      if (rvalid_last && !rready_last && !rvalid) begin
        fail("rvalid fell before the handshake");
      end
    end
    bvalid_last = bvalid;
    rvalid_last = rvalid;
    bready_last = bready;
    rready_last = rready;
  end

  // Record the edge of each clear
  longint clear_edge [6] = '{default: -1};

  always @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      if (counter_clear[k] === 1'b1) begin
        clear_edge[k] = clk_count;
      end
    end
  end

  // AXI master
  // Every task gives up when a configuration reset is seen, as a master in reset does.
  bit aborted;
  int write_order = 0;

  task automatic cfg_wait(int cycles);
    repeat (cycles) @(posedge cfg_clk);
    #0.1;
  endtask

  task automatic wait_response_ready(ref logic ready, input int limit);
    int wait_count = $urandom_range(limit, 0);
    ready = (wait_count == 0);
    while (wait_count > 0) begin
      @(posedge cfg_clk);
      #0.1;
      wait_count--;
      if (wait_count == 0) begin
        ready = 1'b1;
      end
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output longint accepted, output longint answered);
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    int order = write_order;
    int gap = $urandom_range(3, 1);
    master_busy = 1'b1;
    aborted = 1'b0;
    response = 2'bxx;
    accepted = -1;
    answered = -1;
    if (order != 2) begin
      awaddr = address;
      awvalid = 1'b1;
    end
    if (order != 1) begin
      wdata = data;
      wstrb = strobe;
      wvalid = 1'b1;
    end
    while (!(aw_done && w_done)) begin
      @(posedge cfg_clk);
      if (!cfg_rst_n || cfg_in_reset) begin
        aborted = 1'b1;
        break;
      end
      if (awvalid && awready) begin
        aw_done = 1'b1;
      end
      if (wvalid && wready) begin
        w_done = 1'b1;
      end
      #0.1;
      if (aw_done) awvalid = 1'b0;
      if (w_done) wvalid = 1'b0;
      if (gap > 0) begin
        gap--;
      end
      if (gap == 0 && !aw_done && !awvalid) begin
        awaddr = address;
        awvalid = 1'b1;
      end
      if (gap == 0 && !w_done && !wvalid) begin
        wdata = data;
        wstrb = strobe;
        wvalid = 1'b1;
      end
    end
    accepted = clk_count;
    bready = ($urandom_range(1, 0) == 1);
    while (!aborted) begin
      @(posedge cfg_clk);
      if (!cfg_rst_n || cfg_in_reset) begin
        aborted = 1'b1;
        break;
      end
      if (bvalid && bready) begin
        response = bresp;
        answered = clk_count;
        break;
      end
      #0.1;
      bready = ($urandom_range(2, 0) != 0);
    end
    #0.1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    master_busy = 1'b0;
    master_idle_since = clk_count;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output longint accepted, output longint answered);
    master_busy = 1'b1;
    aborted = 1'b0;
    data = 'x;
    response = 2'bxx;
    accepted = -1;
    answered = -1;
    araddr = address;
    arvalid = 1'b1;
    while (1) begin
      @(posedge cfg_clk);
      if (!cfg_rst_n || cfg_in_reset) begin
        aborted = 1'b1;
        break;
      end
      if (arready) begin
        break;
      end
    end
    accepted = clk_count;
    #0.1;
    arvalid = 1'b0;
    rready = ($urandom_range(1, 0) == 1);
    while (!aborted) begin
      @(posedge cfg_clk);
      if (!cfg_rst_n || cfg_in_reset) begin
        aborted = 1'b1;
        break;
      end
      if (rvalid && rready) begin
        data = rdata;
        response = rresp;
        answered = clk_count;
        break;
      end
      #0.1;
      rready = ($urandom_range(2, 0) != 0);
    end
    #0.1;
    arvalid = 1'b0;
    rready = 1'b0;
    master_busy = 1'b0;
    master_idle_since = clk_count;
  endtask

  // Model-checked register accesses
  function automatic int profile_of(logic [11:0] address);
    return int'(address[10:5]);
  endfunction

  function automatic int word_of(logic [11:0] address);
    return int'(address[4:2]);
  endfunction

  function automatic bit is_profile(logic [11:0] address);
    return address[11] && (address[4:2] <= 3'd4);
  endfunction

  function automatic bit is_counter(logic [11:0] address);
    return (address[11:5] == 7'd1) && (address[4:2] <= 3'd5);
  endfunction

  task automatic checked_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    logic [1:0] expected = OKAY;
    longint accepted;
    longint answered;
    int shadow = int'(!model_active);
    int core_resets = core_reset_count;
    bit refused = 1'b0;
    logic [31:0] merged = '0;
    int p = profile_of(address);
    int w = word_of(address);

    // Predict the outcome
    if (is_profile(address)) begin
      if (strobe != 0) begin
        merged = merge(table_word[shadow][p][w], data, strobe, w);
        if (w < 4) begin
          refused = reach_refused(w, data, strobe);
        end else begin
          if (!word_known[shadow][p][w] && (strobe != 4'hf)) begin
            fail("bench error: partial write to an unknown mask");
          end
          refused = |(merged[15:0] & merged[31:16]);
        end
        expected = refused ? SLVERR : OKAY;
      end
    end else if (address[11:2] == 10'd0 || is_counter(address)) begin
      expected = SLVERR;
    end else if (address[11:2] > 10'd4) begin
      expected = SLVERR;
    end

    checks++;
    axi_write(address, data, strobe, response, accepted, answered);

    // A configuration reset abandons the access, and a profile write is stored whole or not at all.
    if (aborted) begin
      if (is_profile(address) && strobe != 0 && !refused) begin
        word_either[shadow][p][w] = 1'b1;
        word_other[shadow][p][w] = merged;
      end
      return;
    end
    if (response !== expected) begin
      fail($sformatf("write %h data %h strobe %b: response %0d, expected %0d", address, data, strobe,
                     response, expected));
    end

    // Update the model
    if (response === OKAY) begin
      if (is_profile(address) && strobe != 0) begin
        table_word[shadow][p][w] = merged;
        word_known[shadow][p][w] = 1'b1;
        word_either[shadow][p][w] = 1'b0;
      end
      case (address[11:2])
        10'd1: begin
          if (strobe[0]) begin
            model_traffic = (core_resets != core_reset_count) ? -1 : int'(data[0]);
          end
        end
        10'd2: begin
          if (strobe[1] && data[8]) begin
            model_status = (core_resets != core_reset_count || core_in_reset) ? -1 : 0;
          end
        end
        10'd3: begin
          if (strobe[0] && data[0]) begin
            model_active = !model_active;
            if (active_table !== model_active) begin
              fail("the swap response came before the swap");
            end
          end
        end
        10'd4: begin
          for (int k = 0; k < 6; k++) begin
            if (strobe[0] && data[k] && !(clear_edge[k] > accepted && clear_edge[k] <= answered)) begin
              fail($sformatf("clear of counter %0d did not land between acceptance and response", k));
            end
          end
        end
        default: begin
        end
      endcase
    end
  endtask

  task automatic checked_read(input logic [11:0] address);
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] expected = OKAY;
    longint accepted;
    longint answered;
    int core_resets = core_reset_count;
    int table_read = int'(!model_active);
    int p = profile_of(address);
    int w = word_of(address);

    if (is_profile(address) || is_counter(address)) begin
      expected = OKAY;
    end else if (address[11:2] > 10'd4) begin
      expected = SLVERR;
    end

    checks++;
    axi_read(address, data, response, accepted, answered);
    if (aborted) begin
      return;
    end
    if (response !== expected) begin
      fail($sformatf("read %h: response %0d, expected %0d", address, response, expected));
    end

    if (is_profile(address)) begin
      if ((data & ~slot_mask(w)) != 0) begin
        fail($sformatf("read %h: reserved bits set in %h", address, data));
      end
      if (word_either[table_read][p][w]) begin
        fail("bench error: unsettled word read");
      end else if (word_known[table_read][p][w] && data !== table_word[table_read][p][w]) begin
        fail($sformatf("read %h: %h, model %h", address, data, table_word[table_read][p][w]));
      end
    end else if (is_counter(address)) begin
      int k = int'(address[4:2]);
      bit found = 1'b0;
      for (longint c = accepted; c <= answered; c++) begin
        if (count_history[k].exists(c) && count_history[k][c] === data) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("counter %0d read %0d, no such value between acceptance and response", k, data));
      end
    end else begin
      logic [31:0] expected_data = '0;
      bit check_data = 1'b1;
      case (address[11:2])
        10'd0: expected_data = {16'h4856, 8'h01, 8'(SLOT_REACH)};
        10'd1: begin
          if (model_traffic < 0 || core_resets != core_reset_count) begin
            check_data = 1'b0;
            model_traffic = int'(data[0]);
          end
          expected_data = 32'(model_traffic);
        end
        10'd2: begin
          if (model_status < 0 || core_resets != core_reset_count || core_in_reset) begin
            check_data = 1'b0;
            model_status = int'(data[8]);
          end
          expected_data = {23'b0, 1'(model_status), 7'b0, model_active};
          if (!check_data && data[0] !== model_active) begin
            fail("STATUS shows the wrong active table");
          end
        end
        default: expected_data = '0;
      endcase
      if (check_data && data !== expected_data) begin
        fail($sformatf("read %h: %h, expected %h", address, data, expected_data));
      end
    end
  endtask

  function automatic logic [11:0] profile_address(int p, int w);
    return 12'h800 | 12'(p * 32 + w * 4);
  endfunction

  // Legal profile words: every live slot within reach, no deferral pair
  function automatic logic [31:0] legal_word(int w);
    logic [31:0] data;
    if (w < 4) begin
      for (int j = 0; j < 4; j++) begin
        int slot = 4 * w + j;
        int offset = $urandom_range(SLOT_REACH - 1, 0);
        data[8*j +: 5] = 5'((2 * slot + offset) % 32);
        data[8*j+5] = 1'($urandom_range(1, 0));
        data[8*j+6 +: 2] = 2'($urandom_range(3, 0));
      end
    end else begin
      data = $urandom();
      data[31:16] = data[31:16] & ~data[15:0];
    end
    return data;
  endfunction

  // Reset helpers
  task automatic core_reset(int cycles);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    model_traffic = 0;
    model_status = (cfg_in_reset || clk_count < cfg_reset_end + 8) ? -1 : 1;
  endtask

  task automatic cfg_reset(int cycles);
    @(posedge cfg_clk);
    #0.1;
    cfg_rst_n = 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    #0.1;
    cfg_rst_n = 1'b1;
    model_traffic = 0;
    model_active = 1'b0;
    model_status = core_in_reset ? -1 : 0;
  endtask

  // Random events for the counters and random headers
  bit events_on = 1'b0;

  always @(posedge clk) begin
    #0.1;
    hv_valid = events_on && ($urandom_range(3, 0) != 0);
    hv_profile = 6'($urandom_range(PROFILES_USED - 1, 0));
    if (events_on) begin
      header_event = 1'($urandom_range(1, 0));
      drain_event = 16'($urandom());
      full_drop_event = 16'($urandom()) & 16'($urandom());
      age_drop_event = 16'($urandom()) & 16'($urandom()) & 16'($urandom());
      pair_drop_event = ($urandom_range(7, 0) == 0) ? 16'($urandom()) : '0;
      for (int b = 0; b < 16; b++) begin
        flush_drop_count[8*b +: 8] = ($urandom_range(15, 0) == 0) ? 8'($urandom_range(128, 0)) : 8'd0;
      end
    end else begin
      header_event = 1'b0;
      drain_event = '0;
      full_drop_event = '0;
      age_drop_event = '0;
      pair_drop_event = '0;
      flush_drop_count = '0;
    end
  end

  // Directed and random sequences
  int operations = 3000;

  initial begin
    logic [31:0] data;
    logic [1:0] response;
    longint accepted;
    longint answered;

    void'($value$plusargs("ops=%d", operations));
    $display("cfg_engine_tb: SLOT_REACH %0d, phase %0d, %0d random accesses", SLOT_REACH, phase, operations);

    // Fill the macros with random power-up contents
    for (int p = 0; p < 64; p++) begin
      for (int i = 0; i < 8; i++) begin
        u_profile.u_table0.u_macro.memory[p][32*i +: 32] = $urandom();
        u_profile.u_table1.u_macro.memory[p][32*i +: 32] = $urandom();
      end
    end

    // Apply both resets from power-up
    repeat (6) @(posedge cfg_clk);
    #0.1;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_wait(8);
    counters_ready = 1'b1;

    // Check that reset leaves no control output unknown
    if ($isunknown({awready, wready, arready, bvalid, rvalid, req_toggle, ack_toggle, traffic_en, active_table,
                    engine_ce, engine_we, counter_clear, counters})) begin
      fail("a control output is unknown after reset");
    end
    model_status = -1;

    $display("step: identity and control registers");
    checked_read(12'h000);
    checked_read(12'h008);
    checked_write(12'h008, 32'h100, 4'b0010);
    checked_read(12'h008);
    checked_read(12'h004);
    checked_write(12'h004, 32'h1, 4'b1110);
    checked_read(12'h004);
    checked_write(12'h004, 32'h1, 4'b0001);
    checked_read(12'h004);
    checked_write(12'h004, 32'h0, 4'b0001);
    checked_read(12'h004);
    checked_read(12'h00c);
    checked_read(12'h010);
    checked_read(12'h014);
    checked_read(12'h03c);
    checked_read(12'h7fc);
    checked_write(12'h000, 32'h0, 4'hf);
    checked_write(12'h000, 32'h0, 4'h0);
    checked_write(12'h020, 32'h0, 4'hf);
    checked_write(12'h018, 32'h0, 4'hf);
    checked_write(12'h8f4, 32'h0, 4'hf);
    checked_read(12'h8f8);
    checked_write(12'h00c, 32'h0, 4'hf);
    checked_write(12'h010, 32'h40, 4'hf);
    checked_read(12'h00b);

    $display("step: fill %0d profiles in both tables", PROFILES_USED);
    for (int pass = 0; pass < 2; pass++) begin
      for (int p = 0; p < PROFILES_USED; p++) begin
        for (int w = 0; w < 5; w++) begin
          write_order = $urandom_range(2, 0);
          checked_write(profile_address(p, w), legal_word(w), 4'hf);
        end
      end
      checked_write(12'h00c, 32'h1, 4'h1);
      checked_read(12'h008);
    end
    for (int p = 0; p < PROFILES_USED; p++) begin
      for (int w = 0; w < 5; w++) begin
        checked_read(profile_address(p, w));
      end
    end
    checked_read(profile_address(40, 2));

    $display("step: refused profile writes");
    for (int i = 0; i < 40; i++) begin
      automatic int w = $urandom_range(4, 0);
      automatic logic [31:0] word = legal_word(w);
      if (w < 4 && SLOT_REACH < 32) begin
        automatic int j = $urandom_range(3, 0);
        word[8*j +: 5] = 5'((2 * (4 * w + j) + SLOT_REACH + $urandom_range(31 - SLOT_REACH, 0)) % 32);
        word[8*j+5] = 1'b1;
      end else if (w == 4) begin
        automatic int k = $urandom_range(15, 0);
        word[k] = 1'b1;
        word[k+16] = 1'b1;
      end
      checked_write(profile_address($urandom_range(PROFILES_USED - 1, 0), w), word, 4'(1 << $urandom_range(3, 0)));
    end

    $display("step: write and read at the same edge");
    for (int i = 0; i < 20; i++) begin
      automatic int p = $urandom_range(PROFILES_USED - 1, 0);
      automatic int w = $urandom_range(3, 0);
      automatic logic [31:0] word = legal_word(w);
      logic [1:0] read_response;
      bit w_taken;
      bit b_taken;
      automatic int shadow = int'(!model_active);
      @(posedge cfg_clk);
      #0.1;
      master_busy = 1'b1;
      awaddr = profile_address(p, w);
      araddr = profile_address(p, w);
      wdata = word;
      wstrb = 4'hf;
      awvalid = 1'b1;
      arvalid = 1'b1;
      wvalid = ($urandom_range(1, 0) == 1);
      @(posedge cfg_clk);
      if (!(awready && arready)) fail("idle readys low before a joint access");
      w_taken = wvalid && wready;
      #0.1;
      awvalid = 1'b0;
      arvalid = 1'b0;
      wvalid = 1'b0;
      if (!w_taken) begin
        cfg_wait(2);
        wvalid = 1'b1;
        while (1) begin
          @(posedge cfg_clk);
          if (wready) break;
        end
        #0.1;
        wvalid = 1'b0;
      end
      bready = 1'b1;
      rready = 1'b1;
      b_taken = 1'b0;
      while (1) begin
        @(posedge cfg_clk);
        if (bvalid) begin
          b_taken = 1'b1;
        end
        if (rvalid) begin
          data = rdata;
          read_response = rresp;
          break;
        end
      end
      if (!b_taken) fail("joint access: read answered before the write");
      #0.1;
      rready = 1'b0;
      bready = 1'b0;
      master_busy = 1'b0;
      master_idle_since = clk_count;
      table_word[shadow][p][w] = word & slot_mask(w);
      word_known[shadow][p][w] = 1'b1;
      if (data !== (word & slot_mask(w)) || read_response !== OKAY) begin
        fail($sformatf("joint access: read %h, written %h", data, word));
      end
    end

    $display("step: counters with steady events");
    events_on = 1'b1;
    checked_write(12'h004, 32'h1, 4'h1);
    model_traffic = 1;
    for (int i = 0; i < 60; i++) begin
      if ($urandom_range(2, 0) == 0) begin
        checked_write(12'h010, 32'($urandom_range(63, 1)), 4'h1);
      end else begin
        checked_read(12'h020 + 12'(4 * $urandom_range(5, 0)));
      end
    end

    $display("step: core reset in the middle of accesses");
    for (int i = 0; i < 12; i++) begin
      fork
        begin
          cfg_wait($urandom_range(4, 0));
          repeat ($urandom_range(9, 0)) #0.1;
          core_reset($urandom_range(8, 4));
        end
        begin
          random_access();
          random_access();
        end
      join
      if (i % 3 == 0) begin
        core_reset($urandom_range(8, 4));
        first_cycle_access();
      end
      cfg_wait(6);
      checked_read(12'h008);
      checked_read(12'h004);
      checked_write(12'h008, 32'h100, 4'b0010);
      checked_read(12'h008);
      checked_write(12'h004, 32'h1, 4'h1);
      checked_read(12'h004);
    end

    $display("step: configuration reset in the middle of accesses");
    for (int i = 0; i < 12; i++) begin
      fork
        begin
          cfg_wait($urandom_range(6, 0));
          cfg_reset($urandom_range(6, 4));
        end
        begin
          random_access();
          while (!aborted && !cfg_in_reset) begin
            random_access();
          end
        end
      join
      settle_cut_writes();
      first_cycle_access();
      checked_read(12'h008);
      checked_read(12'h004);
      checked_write(12'h004, 32'h1, 4'h1);
    end

    $display("step: both resets together");
    for (int i = 0; i < 6; i++) begin
      fork
        core_reset($urandom_range(10, 4));
        cfg_reset($urandom_range(5, 4));
        random_access();
      join
      settle_cut_writes();
      first_cycle_access();
      checked_read(12'h008);
      checked_write(12'h008, 32'h100, 4'b0010);
      checked_read(12'h008);
      checked_write(12'h004, 32'h1, 4'h1);
    end

    $display("step: %0d random accesses", operations);
    for (int i = 0; i < operations; i++) begin
      random_access();
      if ((i + 1) % 500 == 0) begin
        $display("  %0d accesses, %0d header words checked, %0d errors", i + 1, header_checks, errors);
      end
    end

    $display("cfg_engine_tb: %0d accesses, %0d header words, %0d core and %0d configuration resets checked",
             checks, header_checks, core_reset_count, cfg_reset_count);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "cfg_engine_tb failed");
    end
    $finish;
  end

  // One random access of any kind
  task automatic random_access();
    int kind = $urandom_range(9, 0);
    int p = $urandom_range(PROFILES_USED - 1, 0);
    int w = $urandom_range(4, 0);
    write_order = $urandom_range(2, 0);
    case (kind)
      0, 1: begin
        logic [31:0] word = legal_word(w);
        logic [3:0] strobe = 4'($urandom());
        if (w < 4 && $urandom_range(5, 0) == 0) begin
          int j = $urandom_range(3, 0);
          word[8*j +: 5] = 5'($urandom());
          word[8*j+5] = 1'b1;
        end
        if (w == 4 && $urandom_range(2, 0) == 0) begin
          word = $urandom();
        end
        if (w == 4 && !word_known[!model_active][p][w]) begin
          strobe = 4'hf;
        end
        checked_write(profile_address(p, w), word, strobe);
      end
      2, 3: checked_read(profile_address($urandom_range(63, 0), w));
      4: checked_read(12'(4 * $urandom_range(15, 0)));
      5: checked_read(12'(4 * $urandom_range(1023, 0)));
      6: checked_write(12'h010, 32'($urandom()), 4'($urandom()));
      7: checked_write(12'h004, 32'($urandom_range(3, 0) != 0), 4'($urandom()) | 4'b0001);
      8: begin
        if ($urandom_range(3, 0) == 0) begin
          checked_write(12'h00c, 32'h1, 4'h1);
        end else begin
          checked_write(12'h008, 32'($urandom()), 4'($urandom()));
        end
      end
      default: checked_write(12'(4 * $urandom_range(1023, 0)) & 12'h7ff, 32'($urandom()), 4'($urandom()));
    endcase
  endtask

  // Settle the words whose write a configuration reset cut short
  task automatic settle_cut_writes();
    for (int t = 0; t < 2; t++) begin
      for (int p = 0; p < 64; p++) begin
        for (int w = 0; w < 5; w++) begin
          if (word_either[t][p][w]) begin
            logic [31:0] stored = (t == 0) ? u_profile.u_table0.u_macro.memory[p][32*w +: 32]
                                           : u_profile.u_table1.u_macro.memory[p][32*w +: 32];
            stored = stored & slot_mask(w);
            if (stored !== word_other[t][p][w] && !(word_known[t][p][w] && stored === table_word[t][p][w])) begin
              fail($sformatf("table %0d profile %0d word %0d: %h is neither the old nor the new word", t, p, w,
                             stored));
            end
            table_word[t][p][w] = stored;
            word_known[t][p][w] = 1'b1;
            word_either[t][p][w] = 1'b0;
          end
        end
      end
    end
  endtask

  // Present a read in the first cycle after the resets end and time its acceptance
  task automatic first_cycle_access();
    logic [31:0] data;
    logic [1:0] response;
    longint accepted;
    longint answered;
    longint reset_end;
    while (cfg_in_reset || core_in_reset) begin
      @(posedge cfg_clk);
    end
    #0.1;
    reset_end = (cfg_reset_end > core_reset_end) ? cfg_reset_end : core_reset_end;
    axi_read(12'h000, data, response, accepted, answered);
    checks++;
    if (accepted - reset_end > 10) begin
      fail($sformatf("a read presented after a reset waited %0d clk cycles", accepted - reset_end));
    end
    if (data !== {16'h4856, 8'h01, 8'(SLOT_REACH)}) begin
      fail("the first read after a reset returned a wrong ID");
    end
  endtask

endmodule
