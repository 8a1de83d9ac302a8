// Crossbar and container hold unit bench

module slice_xbar_tb;

  localparam int CYCLES = 4000;
  localparam int REPORT_INTERVAL = 1000;
  localparam int RESET_CYCLES = 5;
  localparam int SETTLE_CYCLES = 4;

  // Used-mask kinds
  typedef enum int {
    DECODED,
    PARTIAL,
    RANDOM,
    NONE,
    ALL,
    KINDS
  } mask_t;

  logic          clk;
  logic          rst_port_n;
  logic          s2_valid;
  logic          s2_table;
  logic [1023:0] s2_data;
  logic [31:0]   s2_meta;
  logic [127:0]  s2_profile;
  logic [31:0]   s2_used;
  logic          s3_valid;
  logic          s3_flush;
  logic [15:0]   s3_seq;
  logic [1023:0] s3_data;
  logic [15:0]   s3_live;
  logic          s4_valid;
  logic          s4_table;
  logic [31:0]   s4_meta;
  logic [511:0]  s4_slot_data;
  logic [15:0]   s4_slot_live;
  logic [79:0]   s4_slot_index;

  slice_xbar #(
    .SLOT_REACH (32)
  ) dut (
    .clk           (clk),
    .rst_port_n    (rst_port_n),
    .scan_en       (1'b0),
    .s2_valid      (s2_valid),
    .s2_flush      (1'b0),
    .s2_table      (s2_table),
    .s2_data       (s2_data),
    .s2_meta       (s2_meta),
    .s2_profile    (s2_profile),
    .s2_used       (s2_used),
    .s3_valid      (s3_valid),
    .s3_flush      (s3_flush),
    .s3_seq        (s3_seq),
    .s3_data       (s3_data),
    .s3_live       (s3_live),
    .s4_valid      (s4_valid),
    .s4_table      (s4_table),
    .s4_meta       (s4_meta),
    .s4_slot_data  (s4_slot_data),
    .s4_slot_live  (s4_slot_live),
    .s4_slot_index (s4_slot_index)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // Cycle model of S3 and S4
  bit          modelling = 1'b0;
  logic        model_s3_valid;
  logic [31:0] model_container [32];
  bit          model_held [32];
  logic        model_s3_live [16];
  logic [4:0]  model_select [16];
  logic [31:0] model_s3_meta;
  logic        model_s3_table;
  logic        model_s4_valid;
  logic [31:0] model_s4_meta;
  logic        model_s4_table;
  logic        model_s4_live [16];
  logic [31:0] model_s4_data [16];
  logic [4:0]  model_s4_index [16];
  bit          model_s4_stale [16];

  // Tallies
  int errors = 0;
  int headers = 0;
  int gaps = 0;
  int held_checks = 0;
  int loaded_checks = 0;
  int live_slot_loads = 0;
  int held_reads = 0;
  int dead_slot_holds = 0;
  int stale_checks = 0;
  int mask_kinds [KINDS];

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors >= 20) begin
      $fatal(1, "slice_xbar_tb: FAIL with too many errors");
    end
  endfunction

  // Advance the model by one edge, S4 from the old S3 first
  always @(posedge clk) begin
    if (modelling) begin
      if (model_s3_valid) begin
        for (int s = 0; s < 16; s++) begin
          model_s4_live[s] = model_s3_live[s];
          if (model_s3_live[s]) begin
            model_s4_data[s] = model_container[model_select[s]];
            model_s4_index[s] = model_select[s];
            model_s4_stale[s] = 1'b0;
            live_slot_loads++;
            if (model_held[model_select[s]]) begin
              held_reads++;
            end
          end else begin
            model_s4_stale[s] = 1'b1;
            dead_slot_holds++;
          end
        end
        // Put the table bit in meta bit 6, as the flit header carries it
        model_s4_meta = {model_s3_meta[31:7], model_s3_table, model_s3_meta[5:0]};
        model_s4_table = model_s3_table;
      end
      model_s4_valid = model_s3_valid;

      if (s2_valid) begin
        for (int c = 0; c < 32; c++) begin
          model_held[c] = !s2_used[c];
          if (s2_used[c]) begin
            model_container[c] = s2_data[32*c +: 32];
          end
        end
        for (int s = 0; s < 16; s++) begin
          model_s3_live[s] = s2_profile[8*s+5];
          model_select[s] = s2_profile[8*s +: 5];
        end
        model_s3_meta = s2_meta;
        model_s3_table = s2_table;
      end
      model_s3_valid = s2_valid;
    end
  end

  // Compare the S3 and S4 outputs with the model
  task automatic check_outputs();
    logic [31:0] seen;

    if (s3_valid !== model_s3_valid || s4_valid !== model_s4_valid) begin
      fail($sformatf("s3_valid %b s4_valid %b, expected %b %b", s3_valid, s4_valid, model_s3_valid,
                     model_s4_valid));
    end

    // Containers of the S3 register
    for (int c = 0; c < 32; c++) begin
      seen = s3_data[32*c +: 32];
      if (!$isunknown(model_container[c])) begin
        if (model_held[c]) begin
          held_checks++;
        end else begin
          loaded_checks++;
        end
        if (seen !== model_container[c]) begin
          fail($sformatf("s3_data container %0d is %h, expected %h (%s)", c, seen, model_container[c],
                         model_held[c] ? "held" : "loaded"));
        end
      end
    end

    // S3 station and slot columns
    if (!$isunknown(model_s3_meta) && s3_seq !== model_s3_meta[31:16]) begin
      fail($sformatf("s3_seq %h, expected %h", s3_seq, model_s3_meta[31:16]));
    end
    for (int s = 0; s < 16; s++) begin
      if (!$isunknown(model_s3_live[s]) && s3_live[s] !== model_s3_live[s]) begin
        fail($sformatf("s3_live of slot %0d is %b, expected %b", s, s3_live[s], model_s3_live[s]));
      end
    end

    // S4 station
    if (model_s4_valid === 1'b1) begin
      if (s4_meta !== model_s4_meta || s4_table !== model_s4_table) begin
        fail($sformatf("s4_meta %h s4_table %b, expected %h %b", s4_meta, s4_table, model_s4_meta,
                       model_s4_table));
      end
    end

    // S4 slots, including those that keep an older value
    for (int s = 0; s < 16; s++) begin
      if (!$isunknown(model_s4_live[s]) && s4_slot_live[s] !== model_s4_live[s]) begin
        fail($sformatf("s4_slot_live of slot %0d is %b, expected %b", s, s4_slot_live[s], model_s4_live[s]));
      end
      if (!$isunknown(model_s4_index[s])) begin
        if (model_s4_stale[s]) begin
          stale_checks++;
        end
        if (s4_slot_data[32*s +: 32] !== model_s4_data[s] || s4_slot_index[5*s +: 5] !== model_s4_index[s]) begin
          fail($sformatf("slot %0d at S4 has data %h index %0d, expected %h index %0d (%s)", s,
                         s4_slot_data[32*s +: 32], s4_slot_index[5*s +: 5], model_s4_data[s], model_s4_index[s],
                         model_s4_stale[s] ? "held" : "loaded"));
        end
      end
    end
  endtask

  // Draw a profile of words 0 to 3
  function automatic logic [127:0] make_profile();
    logic [127:0] profile;
    int live_percent;

    live_percent = $urandom_range(100);
    for (int s = 0; s < 16; s++) begin
      profile[8*s +: 8] = 8'($urandom());
      profile[8*s+5] = ($urandom_range(99) < live_percent);
    end
    return profile;
  endfunction

  // Draw a used mask for a profile, not always its decode
  function automatic logic [31:0] make_used(logic [127:0] profile, output mask_t kind);
    logic [31:0] decoded;

    decoded = '0;
    for (int s = 0; s < 16; s++) begin
      if (profile[8*s+5]) begin
        decoded[profile[8*s +: 5]] = 1'b1;
      end
    end

    kind = mask_t'($urandom_range(KINDS - 1));
    case (kind)
      DECODED: return decoded | ($urandom() & $urandom() & $urandom());
      PARTIAL: return decoded & $urandom();
      RANDOM:  return $urandom();
      NONE:    return '0;
      default: return '1;
    endcase
  endfunction

  // Drive the next S2 slot
  task automatic drive_slot(int cycle, ref int gap_left);
    mask_t kind;

    if (gap_left > 0) begin
      gap_left--;
      s2_valid = 1'b0;
    end else if ($urandom_range(99) < 15) begin
      gap_left = $urandom_range(5);
      s2_valid = 1'b0;
    end else begin
      s2_valid = 1'b1;
    end

    // Load every container with the first header, then draw masks freely
    s2_profile = make_profile();
    if (cycle == 0) begin
      s2_valid = 1'b1;
      s2_used = '1;
    end else begin
      s2_used = make_used(s2_profile, kind);
      if (s2_valid) begin
        mask_kinds[kind]++;
      end
    end

    for (int k = 0; k < 32; k++) begin
      s2_data[32*k +: 32] = $urandom();
    end
    s2_meta = $urandom();
    s2_table = 1'($urandom_range(1));

    if (s2_valid) begin
      headers++;
    end else begin
      gaps++;
    end
  endtask

  initial begin
    int seed;
    int gap_left;

    seed = 0;
    gap_left = 0;
    void'($value$plusargs("seed=%d", seed));
    for (int k = 0; k < KINDS; k++) begin
      mask_kinds[k] = 0;
    end

    rst_port_n = 1'b0;
    s2_valid = 1'b0;
    s2_table = 1'b0;
    s2_data = '0;
    s2_meta = '0;
    s2_profile = '0;
    s2_used = '0;

    $display("slice_xbar_tb: seed %0d, %0d cycles", seed, CYCLES);

    // Reset the stage valids, then start the model from an idle pipeline
    repeat (RESET_CYCLES) @(negedge clk);
    rst_port_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    model_s3_valid = 1'b0;
    model_s4_valid = 1'b0;
    modelling = 1'b1;
    check_outputs();

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      drive_slot(cycle, gap_left);
      @(negedge clk);
      check_outputs();

      if ((cycle + 1) % REPORT_INTERVAL == 0) begin
        $display("slice_xbar_tb: cycle %0d, headers %0d, gaps %0d, held containers checked %0d, errors %0d",
                 cycle + 1, headers, gaps, held_checks, errors);
      end
    end

    $display("slice_xbar_tb: container checks held %0d, loaded %0d; live slot loads %0d, of a held container %0d; dead slots held %0d, checked %0d",
             held_checks, loaded_checks, live_slot_loads, held_reads, dead_slot_holds, stale_checks);
    $display("slice_xbar_tb: masks decoded %0d, partial %0d, random %0d, none %0d, all %0d",
             mask_kinds[DECODED], mask_kinds[PARTIAL], mask_kinds[RANDOM], mask_kinds[NONE], mask_kinds[ALL]);

    // Fail a run that missed a case
    for (int k = 0; k < KINDS; k++) begin
      if (mask_kinds[k] == 0) begin
        fail($sformatf("no header carried a mask of kind %0d", k));
      end
    end
    if (held_checks == 0 || loaded_checks == 0 || held_reads == 0 || stale_checks == 0 || gaps == 0) begin
      fail("a case was not exercised");
    end

    if (errors != 0) begin
      $fatal(1, "slice_xbar_tb: FAIL with %0d errors", errors);
    end
    $display("slice_xbar_tb: PASS");
    $finish;
  end

endmodule
