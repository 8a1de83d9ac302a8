// Profile table unit bench

module profile_table_tb;

  localparam int CYCLES = 6000;
  localparam int REPORT_INTERVAL = 1000;
  localparam int ROWS = 64;

  // Row shapes
  typedef enum int {
    RANDOM,
    NO_LIVE,
    ALL_LIVE,
    REPEATED,
    DEFER_ONLY,
    SHAPES
  } shape_t;

  logic         clk;
  logic         s1_valid;
  logic         s1_table;
  logic [5:0]   s1_profile_id;
  logic         s2_table;
  logic [159:0] s2_profile;
  logic [31:0]  s2_used;
  logic         engine_ce;
  logic         engine_we;
  logic         engine_table;
  logic [5:0]   engine_addr;
  logic [159:0] engine_wdata;
  logic [159:0] engine_rdata;

  profile_table dut (
    .clk           (clk),
    .scan_en       (1'b0),
    .s1_valid      (s1_valid),
    .s1_table      (s1_table),
    .s1_profile_id (s1_profile_id),
    .s2_table      (s2_table),
    .s2_profile    (s2_profile),
    .s2_used       (s2_used),
    .engine_ce     (engine_ce),
    .engine_we     (engine_we),
    .engine_table  (engine_table),
    .engine_addr   (engine_addr),
    .engine_wdata  (engine_wdata),
    .engine_rdata  (engine_rdata)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // Reference tables
  logic [159:0] row_data [2][ROWS];
  logic [31:0]  row_used [2][ROWS];
  shape_t       row_shape [2][ROWS];
  bit           row_written [2][ROWS];
  bit           row_mask_changed [2][ROWS];

  // Reads in flight to the next cycle
  bit           header_pending = 1'b0;
  logic         header_table;
  logic [5:0]   header_id;
  bit           header_after_write = 1'b0;
  bit           engine_read_pending = 1'b0;
  logic         engine_read_table;
  logic [5:0]   engine_read_addr;

  // Engine write made at the last edge
  bit           peek_pending = 1'b0;
  logic         peek_table;
  logic [5:0]   peek_addr;

  // Tallies
  int errors = 0;
  int writes = 0;
  int rewrites = 0;
  int mask_changes = 0;
  int changed_masks_read = 0;
  int header_reads = 0;
  int engine_reads = 0;
  int shared_cycles = 0;
  int reads_after_write = 0;
  int shape_reads [SHAPES];

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors >= 20) begin
      $fatal(1, "profile_table_tb: FAIL with too many errors");
    end
  endfunction

  // Form the used mask of a profile row
  function automatic logic [31:0] used_of(logic [159:0] row);
    logic [31:0] used;
    used = row[159:128];
    for (int s = 0; s < 16; s++) begin
      if (row[8*s+5]) begin
        used[row[8*s +: 5]] = 1'b1;
      end
    end
    return used;
  endfunction

  // Draw a profile row of the given shape
  function automatic logic [159:0] make_row(shape_t shape);
    logic [159:0] row;
    logic [31:0]  selected;
    int           order [32];
    int           pick;
    int           choices [3];

    for (int w = 0; w < 5; w++) begin
      row[32*w +: 32] = $urandom();
    end

    case (shape)
      NO_LIVE: begin
        for (int s = 0; s < 16; s++) begin
          row[8*s+5] = 1'b0;
        end
        if ($urandom_range(1) == 0) begin
          row[159:128] = '0;
        end
      end

      ALL_LIVE: begin
        // Give every slot its own container, then defer a few others
        for (int c = 0; c < 32; c++) begin
          order[c] = c;
        end
        for (int c = 31; c > 0; c--) begin
          pick = $urandom_range(c);
          {order[c], order[pick]} = {order[pick], order[c]};
        end
        for (int s = 0; s < 16; s++) begin
          row[8*s+5] = 1'b1;
          row[8*s +: 5] = 5'(order[s]);
        end
        row[159:128] = '0;
        for (int k = 16; k < 32; k++) begin
          row[128 + order[k]] = ($urandom_range(3) == 0);
        end
      end

      REPEATED: begin
        for (int i = 0; i < 3; i++) begin
          choices[i] = $urandom_range(31);
        end
        for (int s = 0; s < 16; s++) begin
          row[8*s+5] = ($urandom_range(4) != 0);
          row[8*s +: 5] = 5'(choices[$urandom_range(2)]);
        end
        row[159:128] = '0;
      end

      DEFER_ONLY: begin
        // Keep live slots to a few and defer only containers none of them selects
        selected = '0;
        for (int s = 0; s < 16; s++) begin
          row[8*s+5] = ($urandom_range(3) == 0);
          if (row[8*s+5]) begin
            selected[row[8*s +: 5]] = 1'b1;
          end
        end
        row[159:128] = $urandom() & ~selected;
        if (row[159:128] == '0) begin
          for (int c = 0; c < 32; c++) begin
            if (!selected[c]) begin
              row[128 + c] = 1'b1;
              break;
            end
          end
        end
      end

      default: ;
    endcase
    return row;
  endfunction

  // Read the macro word of a table row from the model's array
  function automatic logic [255:0] macro_word(logic table_index, logic [5:0] addr);
    if (table_index) begin
      return dut.u_table1.u_macro.memory[addr];
    end
    return dut.u_table0.u_macro.memory[addr];
  endfunction

  // Pick a written row of a table, or -1
  function automatic int written_row(logic table_index);
    int start = $urandom_range(ROWS - 1);
    for (int i = 0; i < ROWS; i++) begin
      if (row_written[table_index][(start + i) % ROWS]) begin
        return (start + i) % ROWS;
      end
    end
    return -1;
  endfunction

  // Check the reads and the write of the last edge
  task automatic check_outputs();
    logic [255:0] word;

    if (header_pending) begin
      header_reads++;
      shape_reads[row_shape[header_table][header_id]]++;
      if (header_after_write) begin
        reads_after_write++;
      end
      if (s2_profile !== row_data[header_table][header_id]) begin
        fail($sformatf("header read table %0d profile %0d: s2_profile %h, expected %h", header_table,
                       header_id, s2_profile, row_data[header_table][header_id]));
      end
      if (s2_used !== row_used[header_table][header_id]) begin
        fail($sformatf("header read table %0d profile %0d: s2_used %h, expected %h", header_table,
                       header_id, s2_used, row_used[header_table][header_id]));
      end
      if (row_mask_changed[header_table][header_id]) begin
        changed_masks_read++;
        row_mask_changed[header_table][header_id] = 1'b0;
      end
    end

    if (engine_read_pending) begin
      engine_reads++;
      if (engine_rdata !== row_data[engine_read_table][engine_read_addr]) begin
        fail($sformatf("engine read table %0d row %0d: engine_rdata %h, expected %h", engine_read_table,
                       engine_read_addr, engine_rdata, row_data[engine_read_table][engine_read_addr]));
      end
    end

    if (peek_pending) begin
      word = macro_word(peek_table, peek_addr);
      if (word[255:192] !== 64'b0) begin
        fail($sformatf("macro word table %0d row %0d: bits 255:192 are %h, not zero", peek_table, peek_addr,
                       word[255:192]));
      end
      if (word[191:160] !== row_used[peek_table][peek_addr]) begin
        fail($sformatf("macro word table %0d row %0d: mask field %h, expected %h", peek_table, peek_addr,
                       word[191:160], row_used[peek_table][peek_addr]));
      end
      if (word[159:0] !== row_data[peek_table][peek_addr]) begin
        fail($sformatf("macro word table %0d row %0d: profile bits %h, expected %h", peek_table, peek_addr,
                       word[159:0], row_data[peek_table][peek_addr]));
      end
    end
  endtask

  // Drive one cycle of header and engine traffic
  // The engine always takes the table that no header reads in the same cycle, since
  // the header would win the macro's port.
  task automatic drive_cycle(int cycle, ref logic last_write_table, ref logic [5:0] last_write_addr,
                             ref bit last_was_write);
    int    roll;
    int    row;
    logic  header_side;
    bit    follow_write;
    logic [159:0] data;
    shape_t shape;

    s1_valid = 1'b0;
    engine_ce = 1'b0;
    engine_we = 1'b0;
    engine_wdata = 'x;
    engine_addr = 'x;
    engine_table = 'x;
    header_after_write = 1'b0;

    // Pick a header read, now and then of the row written at the last edge
    header_side = 1'($urandom_range(1));
    follow_write = last_was_write && ($urandom_range(3) == 0);
    if (follow_write) begin
      header_side = last_write_table;
    end
    row = follow_write ? int'(last_write_addr) : written_row(header_side);
    if (row >= 0 && $urandom_range(99) < 70) begin
      s1_valid = 1'b1;
      s1_table = header_side;
      s1_profile_id = 6'(row);
      header_after_write = follow_write;
    end else begin
      s1_table = 1'($urandom_range(1));
      s1_profile_id = 6'($urandom_range(ROWS - 1));
    end

    // Pick an engine access, on the other table while a header reads
    last_was_write = 1'b0;
    roll = $urandom_range(99);
    if (roll < 75) begin
      engine_ce = 1'b1;
      engine_table = s1_valid ? !s1_table : 1'($urandom_range(1));
      if (cycle < 300 || roll < 50) begin
        engine_we = 1'b1;
        engine_addr = 6'($urandom_range(ROWS - 1));
        shape = shape_t'($urandom_range(SHAPES - 1));
        data = make_row(shape);
        engine_wdata = data;
        last_was_write = 1'b1;
        last_write_table = engine_table;
        last_write_addr = engine_addr;
      end else begin
        row = written_row(engine_table);
        if (row < 0) begin
          engine_ce = 1'b0;
        end else begin
          engine_addr = 6'(row);
        end
      end
    end
    if (engine_ce && s1_valid) begin
      shared_cycles++;
    end

    // Record the write in the reference
    if (engine_ce && engine_we) begin
      writes++;
      if (row_written[engine_table][engine_addr]) begin
        rewrites++;
        if (used_of(data) != row_used[engine_table][engine_addr]) begin
          mask_changes++;
          row_mask_changed[engine_table][engine_addr] = 1'b1;
        end
      end
      row_written[engine_table][engine_addr] = 1'b1;
      row_data[engine_table][engine_addr] = data;
      row_used[engine_table][engine_addr] = used_of(data);
      row_shape[engine_table][engine_addr] = shape;
    end
  endtask

  // Keep the S2 table bit one cycle behind S1
  always @(posedge clk) begin
    s2_table <= s1_table;
  end

  initial begin
    logic       last_write_table;
    logic [5:0] last_write_addr;
    bit         last_was_write;
    int         seed;

    last_write_table = 1'b0;
    last_write_addr = '0;
    last_was_write = 1'b0;
    seed = 0;
    void'($value$plusargs("seed=%d", seed));
    for (int k = 0; k < SHAPES; k++) begin
      shape_reads[k] = 0;
    end

    s1_valid = 1'b0;
    s1_table = 1'b0;
    s1_profile_id = '0;
    engine_ce = 1'b0;
    engine_we = 1'b0;
    engine_table = 1'b0;
    engine_addr = '0;
    engine_wdata = '0;

    $display("profile_table_tb: seed %0d, %0d cycles", seed, CYCLES);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs();

      // Note what the coming edge reads and writes
      drive_cycle(cycle, last_write_table, last_write_addr, last_was_write);
      header_pending = s1_valid;
      header_table = s1_table;
      header_id = s1_profile_id;
      engine_read_pending = engine_ce && !engine_we;
      engine_read_table = engine_table;
      engine_read_addr = engine_addr;
      peek_pending = engine_ce && engine_we;
      peek_table = engine_table;
      peek_addr = engine_addr;

      if ((cycle + 1) % REPORT_INTERVAL == 0) begin
        $display("profile_table_tb: cycle %0d, writes %0d, rewrites %0d, header reads %0d, engine reads %0d, errors %0d",
                 cycle + 1, writes, rewrites, header_reads, engine_reads, errors);
      end
    end

    @(negedge clk);
    check_outputs();

    $display("profile_table_tb: rewrites that changed the mask %0d, of them read back %0d, reads right after a write %0d, cycles with both ports busy %0d",
             mask_changes, changed_masks_read, reads_after_write, shared_cycles);
    $display("profile_table_tb: header reads by shape: random %0d, no live %0d, all live %0d, repeated %0d, defer only %0d",
             shape_reads[RANDOM], shape_reads[NO_LIVE], shape_reads[ALL_LIVE], shape_reads[REPEATED],
             shape_reads[DEFER_ONLY]);

    // Fail a run that missed a case
    for (int k = 0; k < SHAPES; k++) begin
      if (shape_reads[k] == 0) begin
        fail($sformatf("no header read a row of shape %0d", k));
      end
    end
    if (changed_masks_read == 0 || reads_after_write == 0 || shared_cycles == 0 || engine_reads == 0) begin
      fail("a case was not exercised");
    end

    if (errors != 0) begin
      $fatal(1, "profile_table_tb: FAIL with %0d errors", errors);
    end
    $display("profile_table_tb: PASS");
    $finish;
  end

endmodule
