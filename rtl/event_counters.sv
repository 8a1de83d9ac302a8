// Event counters

module event_counters (
  input  logic         clk,
  input  logic         rst_port_n,
  input  logic         scan_en,

  // events
  input  logic         header_event,
  input  logic [15:0]  drain_event,
  input  logic [15:0]  full_drop_event,
  input  logic [15:0]  age_drop_event,
  input  logic [15:0]  pair_drop_event,
  input  logic [127:0] flush_drop_count,

  // clear and read
  input  logic [5:0]   counter_clear,
  output logic [191:0] counters
);

  localparam int HEADER = 0;
  localparam int DRAIN = 1;
  localparam int FULL_DROP = 2;
  localparam int AGE_DROP = 3;
  localparam int FLUSH_DROP = 4;
  localparam int PAIR_DROP = 5;

  logic        rst_n;
  logic        header_first;
  logic [4:0]  drain_first;
  logic [4:0]  full_drop_first;
  logic [4:0]  age_drop_first;
  logic [4:0]  pair_drop_first;
  logic [9:0]  flush_group [4];
  logic [11:0] increment [6];

  function automatic logic [4:0] population(input logic [15:0] bits);
    logic [4:0] total;
    total = '0;
    for (int b = 0; b < 16; b++) begin
      total = total + 5'(bits[b]);
    end
    return total;
  endfunction

  // Local reset
  reset_pipe u_reset (
    .clk       (clk),
    .rst_in_n  (rst_port_n),
    .rst_out_n (rst_n)
  );

  // Count the bank events and sum the flush drops in groups of four banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_first <= 1'b0;
      drain_first <= '0;
      full_drop_first <= '0;
      age_drop_first <= '0;
      pair_drop_first <= '0;
      for (int g = 0; g < 4; g++) begin
        flush_group[g] <= '0;
      end
    end else begin
      header_first <= header_event;
      drain_first <= population(drain_event);
      full_drop_first <= population(full_drop_event);
      age_drop_first <= population(age_drop_event);
      pair_drop_first <= population(pair_drop_event);
      for (int g = 0; g < 4; g++) begin
        flush_group[g] <= 10'(flush_drop_count[32*g +: 8])
                        + 10'(flush_drop_count[32*g+8 +: 8])
                        + 10'(flush_drop_count[32*g+16 +: 8])
                        + 10'(flush_drop_count[32*g+24 +: 8]);
      end
    end
  end

  // Finish the flush sum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 6; k++) begin
        increment[k] <= '0;
      end
    end else begin
      increment[HEADER] <= 12'(header_first);
      increment[DRAIN] <= 12'(drain_first);
      increment[FULL_DROP] <= 12'(full_drop_first);
      increment[AGE_DROP] <= 12'(age_drop_first);
      increment[FLUSH_DROP] <= 12'(flush_group[0]) + 12'(flush_group[1])
                             + 12'(flush_group[2]) + 12'(flush_group[3]);
      increment[PAIR_DROP] <= 12'(pair_drop_first);
    end
  end

  // Add or restart each counter
  // A clear loads the increment that lands at the same edge, so no event is lost.
  for (genvar k = 0; k < 6; k++) begin : g_counter
    logic        count_clk;
    logic [31:0] count;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((increment[k] != '0) || counter_clear[k] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (counter_clear[k]) begin
        count <= 32'(increment[k]);
      end else begin
        count <= count + 32'(increment[k]);
      end
    end

    assign counters[32*k +: 32] = count;
  end

endmodule
