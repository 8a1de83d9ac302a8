// Side-band bank

module sideband_bank #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // deferral bits of containers BANK and BANK + 16
  input  logic        s2_valid,
  input  logic        s2_defer_low,
  input  logic        s2_defer_high,

  // S3 header
  input  logic        s3_valid,
  input  logic        s3_flush,
  input  logic [15:0] s3_seq,
  input  logic [31:0] s3_data_low,
  input  logic [31:0] s3_data_high,
  input  logic        s3_live,

  // S4 drained entry
  output logic        s4_drain_valid,
  output logic [31:0] s4_drain_data,
  output logic [4:0]  s4_drain_index,
  output logic        s4_drain_parity,
  output logic [7:0]  s4_drain_age,

  // S4 events
  output logic        full_drop_event,
  output logic        age_drop_event,
  output logic        pair_drop_event,
  output logic [7:0]  flush_drop_count
);

  // Entry, laid out as the low bits of the macro word
  typedef struct packed {
    logic        parity;
    logic [15:0] seq;
    logic [4:0]  index;
    logic [31:0] data;
  } entry_t;

  localparam int DEPTH = 128;
  localparam int PREFETCH_DEPTH = 3;

  // Queue state
  entry_t      prefetch [PREFETCH_DEPTH];
  logic [1:0]  prefetch_count;
  logic        read_pending;
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [7:0]  total_count;

  // S3 deferral requests
  logic defer_low;
  logic defer_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      defer_low <= 1'b0;
      defer_high <= 1'b0;
    end else begin
      defer_low <= s2_valid & s2_defer_low;
      defer_high <= s2_valid & s2_defer_high;
    end
  end

  // Flush slot
  logic flush;
  logic clear;

  assign flush = s3_flush & ~s3_valid;
  assign clear = flush | ~rst_n;

  // Age test on the head
  logic        head_valid;
  logic [15:0] head_age;
  logic        head_too_old;

  assign head_valid = prefetch_count != 2'd0;
  assign head_age = s3_seq - prefetch[0].seq;
  assign head_too_old = |head_age[15:8];

  // Pop for an age drop or a drain into a free slot
  logic pop;
  logic drain;
  logic age_drop;

  assign pop = s3_valid & head_valid & (head_too_old | ~s3_live);
  assign drain = pop & ~head_too_old;
  assign age_drop = pop & head_too_old;

  // Defer the lower container of a pair, judging fullness before this header
  logic append_request;
  logic pair_drop;
  logic bank_full;
  logic append;
  logic full_drop;

  assign append_request = defer_low | defer_high;
  assign pair_drop = defer_low & defer_high;
  assign bank_full = total_count == 8'(DEPTH);
  assign append = append_request & ~bank_full;
  assign full_drop = append_request & bank_full;

  // Form the new entry
  entry_t new_entry;

  assign new_entry.data = defer_low ? s3_data_low : s3_data_high;
  assign new_entry.index = {~defer_low, 4'(BANK)};
  assign new_entry.seq = s3_seq;
  assign new_entry.parity = ^new_entry.data;

  // Choose between the prefetch registers and the macro
  // A new entry bypasses the macro only while the macro part is empty. Reads and bypasses
  // count the registers as if nothing were popped, which keeps the age test off the macro
  // enables. The registers then hold two entries or more whenever the macro holds one, so
  // the head is always a register and a read never meets the write address.
  logic macro_empty;
  logic prefetch_room;
  logic bypass;
  logic macro_write;
  logic read_issue;

  assign macro_empty = read_pointer == write_pointer;
  assign prefetch_room = 3'(prefetch_count) + 3'(read_pending) < 3'(PREFETCH_DEPTH);
  assign bypass = append & macro_empty & prefetch_room;
  assign macro_write = append & ~bypass & ~clear;
  assign read_issue = ~macro_empty & prefetch_room & ~clear;

  // Macro
  logic [63:0] read_data;
  entry_t      read_entry;

  sideband_ram u_ram (
    .clk           (clk),
    .write_enable  (macro_write),
    .write_address (write_pointer),
    .write_data    (64'(new_entry)),
    .read_enable   (read_issue),
    .read_address  (read_pointer),
    .read_data     (read_data)
  );

  assign read_entry = read_data[$bits(entry_t)-1:0];

  // Fill positions with and without a pop
  // Read data lands ahead of a bypassed entry. The pop is the last select of every
  // register below, because it waits for the age test.
  logic [1:0] pop_base;

  assign pop_base = prefetch_count - 2'd1;

  // Prefetch registers, one gate each
  for (genvar i = 0; i < PREFETCH_DEPTH; i++) begin : g_prefetch
    logic   hold_read_fill;
    logic   hold_bypass_fill;
    logic   pop_read_fill;
    logic   pop_bypass_fill;
    logic   hold_load;
    logic   pop_load;
    entry_t hold_next;
    entry_t pop_next;
    logic   load;
    entry_t next;
    logic   gated_clk;
    entry_t entry;

    assign hold_read_fill = read_pending & (prefetch_count == 2'(i));
    assign hold_bypass_fill = bypass & (prefetch_count + 2'(read_pending) == 2'(i));
    assign pop_read_fill = read_pending & (pop_base == 2'(i));
    assign pop_bypass_fill = bypass & (pop_base + 2'(read_pending) == 2'(i));

    assign hold_load = hold_read_fill | hold_bypass_fill;
    assign hold_next = hold_read_fill ? read_entry : new_entry;

    // Shift toward the head on a pop
    if (i < PREFETCH_DEPTH - 1) begin : g_shift
      assign pop_load = 1'b1;
      assign pop_next = pop_read_fill ? read_entry : pop_bypass_fill ? new_entry : prefetch[i + 1];
    end else begin : g_last
      assign pop_load = pop_read_fill | pop_bypass_fill;
      assign pop_next = pop_read_fill ? read_entry : new_entry;
    end

    assign load = pop ? pop_load : hold_load;
    assign next = pop ? pop_next : hold_next;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= next;
    end

    assign prefetch[i] = entry;
  end

  // Counts with and without a pop
  logic [1:0] hold_prefetch_count;
  logic [1:0] pop_prefetch_count;
  logic [7:0] hold_total_count;
  logic [7:0] pop_total_count;

  assign hold_prefetch_count = prefetch_count + 2'(read_pending) + 2'(bypass);
  assign pop_prefetch_count = pop_base + 2'(read_pending) + 2'(bypass);
  assign hold_total_count = append ? total_count + 8'd1 : total_count;
  assign pop_total_count = append ? total_count : total_count - 8'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      prefetch_count <= 2'd0;
      read_pending <= 1'b0;
      total_count <= 8'd0;
    end else begin
      prefetch_count <= pop ? pop_prefetch_count : hold_prefetch_count;
      read_pending <= read_issue;
      total_count <= pop ? pop_total_count : hold_total_count;
    end
  end

  // Write pointer
  logic write_pointer_clk;

  clock_gate u_write_pointer_gate (
    .clk         (clk),
    .enable      (macro_write | clear),
    .test_enable (scan_en),
    .gated_clk   (write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk) begin
    if (clear) begin
      write_pointer <= 7'd0;
    end else begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  // Read pointer
  logic read_pointer_clk;

  clock_gate u_read_pointer_gate (
    .clk         (clk),
    .enable      (read_issue | clear),
    .test_enable (scan_en),
    .gated_clk   (read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk) begin
    if (clear) begin
      read_pointer <= 7'd0;
    end else begin
      read_pointer <= read_pointer + 7'd1;
    end
  end

  // S4 events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_drain_valid <= 1'b0;
      full_drop_event <= 1'b0;
      age_drop_event <= 1'b0;
      pair_drop_event <= 1'b0;
      flush_drop_count <= 8'd0;
    end else begin
      s4_drain_valid <= drain;
      full_drop_event <= full_drop;
      age_drop_event <= age_drop;
      pair_drop_event <= pair_drop;
      flush_drop_count <= flush ? total_count : 8'd0;
    end
  end

  // S4 drained entry
  logic drain_clk;

  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    s4_drain_data <= prefetch[0].data;
    s4_drain_index <= prefetch[0].index;
    s4_drain_parity <= prefetch[0].parity;
    s4_drain_age <= head_age[7:0];
  end

  // Macro word bits above the entry stay zero
  logic unused_read_bits;

  assign unused_read_bits = |read_data[63:$bits(entry_t)];

endmodule
