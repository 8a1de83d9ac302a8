// Side-band bank testbench

module sideband_bank_tb;

  localparam int BANK = 5;
  localparam int CYCLES = 200000;
  localparam int REPORT_INTERVAL = 20000;
  localparam int PHASE_LENGTH = 700;

  typedef struct packed {
    logic        parity;
    logic [15:0] seq;
    logic [4:0]  index;
    logic [31:0] data;
  } entry_t;

  // Traffic phases
  typedef enum int {
    FILL,
    DRAIN,
    BALANCED,
    SUSTAINED,
    AGING
  } phase_t;

  logic clk;
  logic rst_n;

  // S2 inputs
  logic        s2_valid;
  logic        s2_flush;
  logic        s2_defer_low;
  logic        s2_defer_high;
  logic [15:0] s2_seq;
  logic [31:0] s2_data_low;
  logic [31:0] s2_data_high;
  logic        s2_live;

  // S3 station
  logic        s3_valid;
  logic        s3_flush;
  logic        s3_defer_low;
  logic        s3_defer_high;
  logic [15:0] s3_seq;
  logic [31:0] s3_data_low;
  logic [31:0] s3_data_high;
  logic        s3_live;

  // S4 outputs
  logic        s4_drain_valid;
  logic [31:0] s4_drain_data;
  logic [4:0]  s4_drain_index;
  logic        s4_drain_parity;
  logic [7:0]  s4_drain_age;
  logic        full_drop_event;
  logic        age_drop_event;
  logic        pair_drop_event;
  logic [7:0]  flush_drop_count;

  sideband_bank #(
    .BANK (BANK)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .s2_valid         (s2_valid),
    .s2_defer_low     (s2_defer_low),
    .s2_defer_high    (s2_defer_high),
    .s3_valid         (s3_valid),
    .s3_flush         (s3_flush),
    .s3_seq           (s3_seq),
    .s3_data_low      (s3_data_low),
    .s3_data_high     (s3_data_high),
    .s3_live          (s3_live),
    .s4_drain_valid   (s4_drain_valid),
    .s4_drain_data    (s4_drain_data),
    .s4_drain_index   (s4_drain_index),
    .s4_drain_parity  (s4_drain_parity),
    .s4_drain_age     (s4_drain_age),
    .full_drop_event  (full_drop_event),
    .age_drop_event   (age_drop_event),
    .pair_drop_event  (pair_drop_event),
    .flush_drop_count (flush_drop_count)
  );

  // Reference queue and expected S4 outputs
  entry_t      queue [$];
  logic        expected_drain_valid;
  entry_t      expected_drain;
  logic [7:0]  expected_age;
  logic        expected_full_drop;
  logic        expected_age_drop;
  logic        expected_pair_drop;
  logic [7:0]  expected_flush_count;

  // Tallies
  int errors = 0;
  int drains = 0;
  int age_drops = 0;
  int full_drops = 0;
  int pair_drops = 0;
  int flushes = 0;
  int flushed_entries = 0;
  int resets = 0;
  int max_occupancy = 0;
  int bypass_behind_read = 0;
  int read_beside_write = 0;
  int back_to_back_drains = 0;
  logic previous_drain = 1'b0;

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // Apply one header, flush or reset to the reference at the S4 edge
  always @(posedge clk) begin
    int size_before;
    logic [15:0] age;
    entry_t head;
    entry_t incoming;

    expected_drain_valid = 1'b0;
    expected_full_drop = 1'b0;
    expected_age_drop = 1'b0;
    expected_pair_drop = 1'b0;
    expected_flush_count = 8'd0;

    if (!rst_n) begin
      queue.delete();
    end else if (s3_flush && !s3_valid) begin
      expected_flush_count = 8'(queue.size());
      queue.delete();
    end else if (s3_valid) begin
      size_before = queue.size();

      if (size_before > 0) begin
        head = queue[0];
        age = s3_seq - head.seq;
        if (age >= 16'd256) begin
          void'(queue.pop_front());
          expected_age_drop = 1'b1;
        end else if (!s3_live) begin
          void'(queue.pop_front());
          expected_drain_valid = 1'b1;
          expected_drain = head;
          expected_age = age[7:0];
        end
      end

      if (s3_defer_low || s3_defer_high) begin
        expected_pair_drop = s3_defer_low & s3_defer_high;
        incoming.data = s3_defer_low ? s3_data_low : s3_data_high;
        incoming.index = s3_defer_low ? 5'(BANK) : 5'(BANK + 16);
        incoming.seq = s3_seq;
        incoming.parity = ^incoming.data;
        if (size_before < 128) begin
          queue.push_back(incoming);
        end else begin
          expected_full_drop = 1'b1;
        end
      end
    end

    if (queue.size() > max_occupancy) begin
      max_occupancy = queue.size();
    end
  end

  // Register the S3 station as the crossbar does
  always @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_flush <= 1'b0;
      s3_defer_low <= 1'b0;
      s3_defer_high <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_flush <= s2_flush;
      s3_defer_low <= s2_valid & s2_defer_low;
      s3_defer_high <= s2_valid & s2_defer_high;
    end
    s3_seq <= s2_seq;
    s3_data_low <= s2_data_low;
    s3_data_high <= s2_data_high;
    s3_live <= s2_live;
  end

  // Watch the macro ports and the prefetch corner cases
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_ram.write_enable && dut.u_ram.read_enable &&
          dut.u_ram.write_address == dut.u_ram.read_address) begin
        $error("read and write of address %0d at one edge", dut.u_ram.write_address);
        errors++;
      end
      if (dut.bypass && dut.read_pending) begin
        bypass_behind_read++;
      end
      if (dut.macro_write && dut.read_issue) begin
        read_beside_write++;
      end
    end
  end

  // Compare the S4 outputs with the reference
  task automatic check_outputs();
    if (s4_drain_valid !== expected_drain_valid) begin
      $error("drain valid %b, expected %b", s4_drain_valid, expected_drain_valid);
      errors++;
    end else if (expected_drain_valid) begin
      if (s4_drain_data !== expected_drain.data || s4_drain_index !== expected_drain.index ||
          s4_drain_parity !== expected_drain.parity || s4_drain_age !== expected_age) begin
        $error("drained %h index %0d parity %b age %0d, expected %h index %0d parity %b age %0d",
               s4_drain_data, s4_drain_index, s4_drain_parity, s4_drain_age,
               expected_drain.data, expected_drain.index, expected_drain.parity, expected_age);
        errors++;
      end
    end
    if (full_drop_event !== expected_full_drop || age_drop_event !== expected_age_drop ||
        pair_drop_event !== expected_pair_drop || flush_drop_count !== expected_flush_count) begin
      $error("events full %b age %b pair %b flush %0d, expected %b %b %b %0d",
             full_drop_event, age_drop_event, pair_drop_event, flush_drop_count,
             expected_full_drop, expected_age_drop, expected_pair_drop, expected_flush_count);
      errors++;
    end
    if (rst_n && dut.total_count !== 8'(queue.size())) begin
      $error("bank count %0d, reference %0d", dut.total_count, queue.size());
      errors++;
    end
  endtask

  // Count what the run has exercised
  task automatic tally();
    drains += int'(expected_drain_valid);
    age_drops += int'(expected_age_drop);
    full_drops += int'(expected_full_drop);
    pair_drops += int'(expected_pair_drop);
    if (expected_flush_count != 8'd0) begin
      flushes++;
      flushed_entries += int'(expected_flush_count);
    end
    if (expected_drain_valid && previous_drain) begin
      back_to_back_drains++;
    end
    previous_drain = expected_drain_valid;
  endtask

  // Draw the next S2 slot for the phase
  task automatic drive_slot(input phase_t phase);
    int valid_percent;
    int live_percent;
    int defer_percent;
    int roll;

    case (phase)
      FILL:      begin valid_percent = 90;  live_percent = 95; defer_percent = 85; end
      DRAIN:     begin valid_percent = 90;  live_percent = 10; defer_percent = 10; end
      BALANCED:  begin valid_percent = 70;  live_percent = 50; defer_percent = 50; end
      SUSTAINED: begin valid_percent = 100; live_percent = 0;  defer_percent = 100; end
      default:   begin valid_percent = 60;  live_percent = 70; defer_percent = 30; end
    endcase

    s2_flush = 1'b0;
    s2_valid = ($urandom_range(99) < valid_percent);
    s2_live = ($urandom_range(99) < live_percent);
    s2_data_low = $urandom();
    s2_data_high = $urandom();
    s2_defer_low = 1'b0;
    s2_defer_high = 1'b0;

    if ($urandom_range(99) < defer_percent) begin
      roll = $urandom_range(99);
      s2_defer_low = roll < 55;
      s2_defer_high = roll >= 45;
    end

    // Advance the sequence, with jumps that age the queue
    roll = $urandom_range(999);
    if (phase == AGING && roll < 100) begin
      s2_seq = s2_seq + 16'($urandom_range(20, 300));
    end else if (roll < 3) begin
      s2_seq = 16'($urandom());
    end else if (roll < 20) begin
      s2_seq = s2_seq + 16'($urandom_range(100, 300));
    end else begin
      s2_seq = s2_seq + 16'(s2_valid);
    end

    // Insert a flush slot now and then
    if ($urandom_range(999) < 3) begin
      s2_valid = 1'b0;
      s2_flush = 1'b1;
    end
  endtask

  initial begin
    phase_t phase;
    int reset_left;

    phase = FILL;
    reset_left = 4;

    rst_n = 1'b0;
    s2_valid = 1'b0;
    s2_flush = 1'b0;
    s2_defer_low = 1'b0;
    s2_defer_high = 1'b0;
    s2_seq = 16'd0;
    s2_data_low = 32'd0;
    s2_data_high = 32'd0;
    s2_live = 1'b0;

    $display("sideband_bank_tb: bank %0d, %0d cycles", BANK, CYCLES);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        check_outputs();
        tally();
      end

      // Pick a phase
      if (cycle % PHASE_LENGTH == 0) begin
        phase = phase_t'($urandom_range(4));
      end

      // Hold or start a reset
      if (reset_left > 0) begin
        reset_left--;
      end else if ($urandom_range(9999) < 4) begin
        reset_left = $urandom_range(1, 6);
        resets++;
      end
      rst_n = (reset_left == 0);

      drive_slot(phase);

      if ((cycle + 1) % REPORT_INTERVAL == 0) begin
        $display("sideband_bank_tb: cycle %0d, drains %0d, age drops %0d, full drops %0d, pair drops %0d, flushes %0d, resets %0d, errors %0d",
                 cycle + 1, drains, age_drops, full_drops, pair_drops, flushes, resets, errors);
      end

      if (errors > 20) begin
        break;
      end
    end

    $display("sideband_bank_tb: flushed entries %0d, highest occupancy %0d, bypass behind a read %0d, read beside a write %0d, back-to-back drains %0d",
             flushed_entries, max_occupancy, bypass_behind_read, read_beside_write, back_to_back_drains);

    // Fail a run that missed a case
    if (drains == 0 || age_drops == 0 || full_drops == 0 || pair_drops == 0 || flushes == 0 ||
        resets == 0 || max_occupancy != 128 || bypass_behind_read == 0 || read_beside_write == 0 ||
        back_to_back_drains == 0) begin
      $error("a case was not exercised");
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "sideband_bank_tb: FAIL with %0d errors", errors);
    end
    $display("sideband_bank_tb: PASS");
    $finish;
  end

endmodule
