// Header capture

module hv_capture (
  input  logic          clk,
  input  logic          rst_port_n,
  input  logic          rst_n,
  input  logic          cfg_rst_n,
  input  logic          scan_en,

  // configuration levels
  input  logic          traffic_en,
  input  logic          active_table,

  // west edge
  input  logic          hv_valid,
  input  logic [1023:0] hv_data,
  input  logic [31:0]   hv_meta,

  // S1 profile address
  output logic          s1_valid,
  output logic          s1_table,
  output logic [5:0]    s1_profile_id,

  // S2 station
  output logic          s2_valid,
  output logic          s2_flush,
  output logic          s2_table,
  output logic [1023:0] s2_data,
  output logic [31:0]   s2_meta,

  output logic          header_event
);

  // Unit reset
  logic unit_rst_n;

  reset_pipe u_reset (
    .clk       (clk),
    .rst_in_n  (rst_port_n),
    .rst_out_n (unit_rst_n)
  );

  // Accept a header only while neither reset port is asserted
  logic accept;

  assign accept = hv_valid & rst_n & cfg_rst_n & traffic_en;

  // Stage valids and the flush flag
  // The slot after traffic enable falls is marked as a flush. It carries no header,
  // since traffic is off at that edge, and it follows the last accepted one.
  logic traffic_seen;
  logic s1_flush;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      traffic_seen <= 1'b0;
      s1_valid <= 1'b0;
      s1_flush <= 1'b0;
      s2_valid <= 1'b0;
      s2_flush <= 1'b0;
    end else begin
      traffic_seen <= traffic_en;
      s1_valid <= accept;
      s1_flush <= traffic_seen & ~traffic_en;
      s2_valid <= s1_valid;
      s2_flush <= s1_flush;
    end
  end

  assign header_event = s1_valid;

  // Drop the reserved meta bit
  logic [30:0] hv_fields;
  logic        unused_reserved;

  assign hv_fields = {hv_meta[31:7], hv_meta[5:0]};
  assign unused_reserved = hv_meta[6];

  // S1 west edge registers
  // They load on hv_valid alone. The resets and traffic enable come from the middle of
  // the die and only decide s1_valid, which every reader of these registers waits for.
  logic [1023:0] s1_data;
  logic [30:0]   s1_fields;
  logic          s1_clk;

  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (hv_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_data <= hv_data;
    s1_fields <= hv_fields;
    s1_table <= active_table;
  end

  assign s1_profile_id = s1_fields[5:0];

  // S2 station
  logic [30:0] s2_fields;
  logic        s2_clk;

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_data <= s1_data;
    s2_fields <= s1_fields;
    s2_table <= s1_table;
  end

  // Carry the table bit in the reserved meta bit
  assign s2_meta = {s2_fields[30:6], s2_table, s2_fields[5:0]};

endmodule
