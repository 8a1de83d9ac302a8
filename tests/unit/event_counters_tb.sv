// Event counter unit bench

module event_counters_tb;

  localparam int COUNTERS = 6;
  localparam int HEADER = 0;
  localparam int DRAIN = 1;
  localparam int FULL_DROP = 2;
  localparam int AGE_DROP = 3;
  localparam int FLUSH_DROP = 4;
  localparam int PAIR_DROP = 5;
  localparam int BANKS = 16;
  localparam int BANK_ENTRIES = 128;
  localparam int MAX_LATENCY = 8;
  localparam int HISTORY = 16;
  localparam int ROUNDS = 400;
  localparam int ROUND_CYCLES = 250;
  localparam int REPORT_INTERVAL = 50;
  localparam int RESET_QUIET = 8;

  // Traffic mixes
  typedef enum int {
    SPARSE,
    DENSE,
    SATURATED,
    BURSTS,
    FLUSHES
  } mix_t;

  // Comparison modes
  typedef enum int {
    UNCHECKED,
    TRACKING,
    RESETTING
  } check_t;

  logic         clk;
  logic         rst_port_n;
  logic         header_event;
  logic [15:0]  drain_event;
  logic [15:0]  full_drop_event;
  logic [15:0]  age_drop_event;
  logic [15:0]  pair_drop_event;
  logic [127:0] flush_drop_count;
  logic [5:0]   counter_clear;
  logic [191:0] counters;

  event_counters dut (
    .clk              (clk),
    .rst_port_n       (rst_port_n),
    .scan_en          (1'b0),
    .header_event     (header_event),
    .drain_event      (drain_event),
    .full_drop_event  (full_drop_event),
    .age_drop_event   (age_drop_event),
    .pair_drop_event  (pair_drop_event),
    .flush_drop_count (flush_drop_count),
    .counter_clear    (counter_clear),
    .counters         (counters)
  );

  // Reference model
  check_t      mode = UNCHECKED;
  longint      edge_index = 0;
  logic [11:0] sampled [COUNTERS][HISTORY];
  logic [31:0] expected [COUNTERS];
  int          latency [COUNTERS];
  int          longest_latency = 0;
  logic        zeroed [COUNTERS];

  // Tallies
  int     errors = 0;
  longint cycles = 0;
  int     resets = 0;
  int     deposits = 0;
  int     wraps [COUNTERS];
  int     wrap_clears [COUNTERS];
  int     other_clears [COUNTERS];
  int     largest [COUNTERS];
  int     top_count [COUNTERS];

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // Count the events on one counter's input
  function automatic logic [11:0] event_total(input int k);
    logic [11:0] total;

    case (k)
      HEADER:    total = 12'(header_event);
      DRAIN:     total = 12'($countones(drain_event));
      FULL_DROP: total = 12'($countones(full_drop_event));
      AGE_DROP:  total = 12'($countones(age_drop_event));
      PAIR_DROP: total = 12'($countones(pair_drop_event));
      default: begin
        total = '0;
        for (int b = 0; b < BANKS; b++) begin
          total = total + 12'(flush_drop_count[8*b +: 8]);
        end
      end
    endcase
    return total;
  endfunction

  function automatic logic [$clog2(HISTORY)-1:0] slot(input longint edge_number);
    return $clog2(HISTORY)'(edge_number);
  endfunction

  function automatic logic [31:0] reading(input int k);
    return counters[32*k +: 32];
  endfunction

  function automatic void fail(input string message);
    $error("cycle %0d: %s", cycles, message);
    errors++;
  endfunction

  // Take one edge into the reference and compare after it
  task automatic step();
    logic [11:0] landing;
    logic [32:0] sum;
    logic [31:0] actual;

    @(negedge clk);
    edge_index++;
    cycles++;

    for (int k = 0; k < COUNTERS; k++) begin
      sampled[k][slot(edge_index)] = event_total(k);
      actual = reading(k);

      case (mode)
        TRACKING: begin
          landing = sampled[k][slot(edge_index - longint'(latency[k]))];
          sum = 33'(expected[k]) + 33'(landing);
          if (counter_clear[k]) begin
            expected[k] = 32'(landing);
            if (sum[32]) begin
              wrap_clears[k]++;
            end else begin
              other_clears[k]++;
            end
          end else begin
            expected[k] = sum[31:0];
            if (sum[32]) begin
              wraps[k]++;
            end
          end
          if (int'(landing) > largest[k]) begin
            largest[k] = int'(landing);
          end
          if (actual !== expected[k]) begin
            fail($sformatf("counter %0d reads %h, expected %h", k, actual, expected[k]));
          end
        end

        // Let each counter drop to 0 once during a reset, and hold it there
        RESETTING: begin
          if (actual === 32'd0) begin
            zeroed[k] = 1'b1;
          end else if (zeroed[k] || actual !== expected[k]) begin
            fail($sformatf("counter %0d reads %h in reset, expected %h or 0", k, actual, expected[k]));
          end
        end

        default: ;
      endcase
    end
  endtask

  task automatic drive_quiet();
    header_event = 1'b0;
    drain_event = '0;
    full_drop_event = '0;
    age_drop_event = '0;
    pair_drop_event = '0;
    flush_drop_count = '0;
    counter_clear = '0;
  endtask

  // Leave no event in flight
  task automatic quiet(input int length);
    drive_quiet();
    repeat (length) begin
      step();
    end
  endtask

  function automatic logic [15:0] random_vector(input int percent);
    logic [15:0] vector;

    for (int b = 0; b < 16; b++) begin
      vector[b] = ($urandom_range(99) < percent);
    end
    return vector;
  endfunction

  // Draw the flush counts of one cycle
  task automatic drive_flush(input int percent, input int full_percent);
    flush_drop_count = '0;
    if ($urandom_range(99) < percent) begin
      if ($urandom_range(99) < full_percent) begin
        for (int b = 0; b < BANKS; b++) begin
          flush_drop_count[8*b +: 8] = 8'(BANK_ENTRIES);
        end
      end else begin
        for (int b = 0; b < BANKS; b++) begin
          flush_drop_count[8*b +: 8] = 8'($urandom_range(BANK_ENTRIES));
        end
      end
    end
  endtask

  // Draw the events of one cycle for the mix
  task automatic drive_events(input mix_t mix);
    int percent;

    case (mix)
      SPARSE:    percent = 5;
      DENSE:     percent = 50;
      SATURATED: percent = 100;
      BURSTS:    percent = ($urandom_range(1) == 0) ? 0 : 100;
      default:   percent = 20;
    endcase

    header_event = ($urandom_range(99) < percent);
    drain_event = random_vector(percent);
    full_drop_event = random_vector(percent);
    age_drop_event = random_vector(percent);
    pair_drop_event = random_vector(percent);

    case (mix)
      SATURATED: drive_flush(100, 100);
      BURSTS:    drive_flush(percent, 50);
      FLUSHES:   drive_flush(30, 20);
      default:   drive_flush(1, 0);
    endcase
  endtask

  // Predict what lands on a counter at the next edge
  function automatic logic [11:0] next_landing(input int k);
    if (latency[k] == 0) begin
      return event_total(k);
    end
    return sampled[k][slot(edge_index + 1 - longint'(latency[k]))];
  endfunction

  // Clear at the wrap edge, or now and then elsewhere
  task automatic drive_clears(input bit clear_at_wrap);
    logic [32:0] sum;

    counter_clear = '0;
    for (int k = 0; k < COUNTERS; k++) begin
      sum = 33'(expected[k]) + 33'(next_landing(k));
      if (sum[32] && clear_at_wrap) begin
        counter_clear[k] = ($urandom_range(1) == 0);
      end else begin
        counter_clear[k] = ($urandom_range(199) == 0);
      end
    end
  endtask

  // Set one counter register from the bench
  // Force and release at once, because a second procedural writer of an always_ff
  // variable is illegal. The register keeps the value until its next clock.
  logic [31:0] deposit_value;

  task automatic deposit(input int k, input logic [31:0] value);
    deposit_value = value;
    case (k)
      0: begin force dut.g_counter[0].count = deposit_value; release dut.g_counter[0].count; end
      1: begin force dut.g_counter[1].count = deposit_value; release dut.g_counter[1].count; end
      2: begin force dut.g_counter[2].count = deposit_value; release dut.g_counter[2].count; end
      3: begin force dut.g_counter[3].count = deposit_value; release dut.g_counter[3].count; end
      4: begin force dut.g_counter[4].count = deposit_value; release dut.g_counter[4].count; end
      default: begin force dut.g_counter[5].count = deposit_value; release dut.g_counter[5].count; end
    endcase
    expected[k] = value;
  endtask

  // Preload every counter just below the wrap
  // The deposit stands for close to 2^32 events, which the bench cannot simulate
  // (at least 2^28 cycles). It is made only after the inputs have been quiet for
  // longer than the measured latency, so no event is in flight.
  task automatic preload(input int fixed_distance);
    int distance;

    quiet(longest_latency + 1);
    for (int k = 0; k < COUNTERS; k++) begin
      distance = (fixed_distance > 0) ? fixed_distance : $urandom_range(1, 64);
      deposit(k, 32'(64'h1_0000_0000 - 64'(distance)));
    end
    deposits++;
  endtask

  // Apply a core reset and check that every counter ends at 0
  task automatic core_reset(input bit compare);
    quiet(longest_latency + 1);
    mode = compare ? RESETTING : UNCHECKED;
    for (int k = 0; k < COUNTERS; k++) begin
      zeroed[k] = 1'b0;
    end

    rst_port_n = 1'b0;
    repeat ($urandom_range(4, 8)) begin
      step();
    end
    rst_port_n = 1'b1;

    // Hold the inputs quiet while the reset leaves the pipeline
    repeat (RESET_QUIET) begin
      step();
    end

    for (int k = 0; k < COUNTERS; k++) begin
      if (reading(k) !== 32'd0) begin
        fail($sformatf("counter %0d reads %h after a core reset", k, reading(k)));
      end
      expected[k] = '0;
    end
    mode = TRACKING;
  endtask

  // Measure each counter's latency from one probe cycle
  task automatic measure_latency();
    logic [11:0] probe [COUNTERS];
    logic [31:0] actual;

    quiet(MAX_LATENCY + 1);
    mode = UNCHECKED;

    header_event = 1'b1;
    drain_event = 16'h0007;
    full_drop_event = 16'h001f;
    age_drop_event = 16'h007f;
    pair_drop_event = 16'hffff;
    for (int b = 0; b < BANKS; b++) begin
      flush_drop_count[8*b +: 8] = 8'(b + 1);
    end
    for (int k = 0; k < COUNTERS; k++) begin
      probe[k] = event_total(k);
      latency[k] = -1;
    end

    for (int offset = 0; offset <= MAX_LATENCY; offset++) begin
      step();
      drive_quiet();
      for (int k = 0; k < COUNTERS; k++) begin
        actual = reading(k);
        if (latency[k] < 0 && actual !== 32'd0) begin
          latency[k] = offset;
        end
        if (latency[k] >= 0 && actual !== 32'(probe[k])) begin
          fail($sformatf("counter %0d reads %h after %0d edges, expected %h", k, actual, offset, probe[k]));
        end
      end
    end

    for (int k = 0; k < COUNTERS; k++) begin
      if (latency[k] < 0) begin
        $fatal(1, "event_counters_tb: counter %0d did not count within %0d edges", k, MAX_LATENCY);
      end
      longest_latency = (latency[k] > longest_latency) ? latency[k] : longest_latency;
      expected[k] = 32'(probe[k]);
    end
    $display("event_counters_tb: latency in edges %0d %0d %0d %0d %0d %0d",
             latency[0], latency[1], latency[2], latency[3], latency[4], latency[5]);
    mode = TRACKING;
  endtask

  initial begin
    int seed;
    mix_t mix;
    bit clear_at_wrap;
    int roll;

    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("event_counters_tb: seed %0d, %0d rounds of %0d cycles", seed, ROUNDS, ROUND_CYCLES);

    for (int k = 0; k < COUNTERS; k++) begin
      for (int h = 0; h < HISTORY; h++) begin
        sampled[k][h] = '0;
      end
      latency[k] = 0;
      wraps[k] = 0;
      wrap_clears[k] = 0;
      other_clears[k] = 0;
      largest[k] = 0;
    end
    top_count[HEADER] = 1;
    top_count[DRAIN] = 16;
    top_count[FULL_DROP] = 16;
    top_count[AGE_DROP] = 16;
    top_count[FLUSH_DROP] = BANKS * BANK_ENTRIES;
    top_count[PAIR_DROP] = 16;

    rst_port_n = 1'b1;
    drive_quiet();

    $display("step: reset from the start state");
    core_reset(1'b0);

    $display("step: measure the latency");
    measure_latency();

    $display("step: %0d rounds through the wrap", ROUNDS);
    for (int round = 0; round < ROUNDS; round++) begin
      roll = $urandom_range(99);
      mix = mix_t'($urandom_range(4));
      clear_at_wrap = ($urandom_range(1) == 0);

      // Reset now and then, from just below the wrap or from where the counters are
      if (round == ROUNDS / 2 || roll < 5) begin
        if (roll < 3) begin
          preload(0);
        end
        core_reset(1'b1);
        resets++;
      end

      if (round == 0) begin
        preload(40);
        mix = DENSE;
      end else if (roll < 85) begin
        preload(0);
      end

      for (int cycle = 0; cycle < ROUND_CYCLES; cycle++) begin
        drive_events(mix);
        drive_clears(clear_at_wrap);
        step();
      end

      if ((round + 1) % REPORT_INTERVAL == 0) begin
        $display("event_counters_tb: round %0d, cycle %0d, wraps %0d %0d %0d %0d %0d %0d, clears at the wrap %0d %0d %0d %0d %0d %0d, resets %0d, errors %0d",
                 round + 1, cycles, wraps[0], wraps[1], wraps[2], wraps[3], wraps[4], wraps[5],
                 wrap_clears[0], wrap_clears[1], wrap_clears[2], wrap_clears[3], wrap_clears[4],
                 wrap_clears[5], resets, errors);
      end

      if (errors > 20) begin
        break;
      end
    end

    // Fail a run that missed a case
    for (int k = 0; k < COUNTERS; k++) begin
      $display("event_counters_tb: counter %0d, %0d wraps, %0d clears at the wrap, %0d other clears, largest count %0d",
               k, wraps[k], wrap_clears[k], other_clears[k], largest[k]);
      if (wraps[k] == 0 || wrap_clears[k] == 0 || other_clears[k] == 0 || largest[k] != top_count[k]) begin
        fail($sformatf("counter %0d missed a case", k));
      end
    end
    if (resets == 0) begin
      fail("no core reset was checked");
    end

    if (errors != 0) begin
      $fatal(1, "event_counters_tb: FAIL with %0d errors", errors);
    end
    $display("event_counters_tb: %0d cycles, %0d preloads, %0d resets", cycles, deposits, resets);
    $display("event_counters_tb: PASS");
    $finish;
  end

endmodule
