// Drain and tag

module drain_tag (
  input  logic         clk,
  input  logic         rst_port_n,
  input  logic         scan_en,

  // S4 header and live slots
  input  logic         s4_valid,
  input  logic         s4_table,
  input  logic [31:0]  s4_meta,
  input  logic [511:0] s4_slot_data,
  input  logic [15:0]  s4_slot_live,
  input  logic [79:0]  s4_slot_index,

  // S4 drained entries
  input  logic [15:0]  s4_drain_valid,
  input  logic [511:0] s4_drain_data,
  input  logic [79:0]  s4_drain_index,
  input  logic [15:0]  s4_drain_parity,
  input  logic [127:0] s4_drain_age,

  // Flit
  output logic         flit_valid,
  output logic [799:0] flit_data
);

  // Unit reset
  logic rst_n;

  reset_pipe u_reset (
    .clk       (clk),
    .rst_in_n  (rst_port_n),
    .rst_out_n (rst_n)
  );

  // Stage valids
  logic s5_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      flit_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      flit_valid <= s5_valid;
    end
  end

  // Hold the last flit through a core reset
  // The stage valids clear at the first reset edge, but a header already in S5 would
  // still open the S6 gates there, so the S6 load also waits for the reset to end.
  logic s6_enable;

  assign s6_enable = s5_valid & rst_n;

  // Flit header: sequence, free bits, table and profile ID
  logic [31:0] flit_header;

  assign flit_header = {s4_meta[31:7], s4_table, s4_meta[5:0]};

  // S5 flit header
  logic [31:0] s5_flit_header;
  logic        s5_clk;

  clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_flit_header <= flit_header;
  end

  // S6 flit header
  logic [31:0] s6_flit_header;
  logic        s6_clk;

  clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (s6_enable),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_flit_header <= s5_flit_header;
  end

  // Slots
  logic [511:0] s6_slot_data;
  logic [255:0] s6_slot_header;

  for (genvar s = 0; s < 16; s++) begin : g_merge
    slot_merge u_merge (
      .clk             (clk),
      .scan_en         (scan_en),
      .s5_enable       (s4_valid),
      .s6_enable       (s6_enable),
      .s4_live         (s4_slot_live[s]),
      .s4_slot_data    (s4_slot_data[32 * s +: 32]),
      .s4_slot_index   (s4_slot_index[5 * s +: 5]),
      .s4_drain_valid  (s4_drain_valid[s]),
      .s4_drain_data   (s4_drain_data[32 * s +: 32]),
      .s4_drain_index  (s4_drain_index[5 * s +: 5]),
      .s4_drain_parity (s4_drain_parity[s]),
      .s4_drain_age    (s4_drain_age[8 * s +: 8]),
      .s6_data         (s6_slot_data[32 * s +: 32]),
      .s6_header       (s6_slot_header[16 * s +: 16])
    );
  end

  assign flit_data = {s6_flit_header, s6_slot_header, s6_slot_data};

  // The reserved meta bit is replaced by the table bit
  logic unused_reserved;

  assign unused_reserved = s4_meta[6];

endmodule
