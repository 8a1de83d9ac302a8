// Side-band buffer

module sideband_buffer (
  input  logic          clk,
  input  logic          rst_port_n,
  input  logic          scan_en,

  // S2 deferral mask
  input  logic          s2_valid,
  input  logic [31:0]   s2_defer,

  // S3 header
  input  logic          s3_valid,
  input  logic          s3_flush,
  input  logic [15:0]   s3_seq,
  input  logic [1023:0] s3_data,
  input  logic [15:0]   s3_live,

  // S4 drained entries
  output logic [15:0]   s4_drain_valid,
  output logic [511:0]  s4_drain_data,
  output logic [79:0]   s4_drain_index,
  output logic [15:0]   s4_drain_parity,
  output logic [127:0]  s4_drain_age,

  // S4 events
  output logic [15:0]   drain_event,
  output logic [15:0]   full_drop_event,
  output logic [15:0]   age_drop_event,
  output logic [15:0]   pair_drop_event,
  output logic [127:0]  flush_drop_count
);

  // Unit reset
  logic rst_n;

  reset_pipe u_reset (
    .clk       (clk),
    .rst_in_n  (rst_port_n),
    .rst_out_n (rst_n)
  );

  // Banks
  for (genvar b = 0; b < 16; b++) begin : g_bank
    sideband_bank #(
      .BANK (b)
    ) u_bank (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .s2_valid         (s2_valid),
      .s2_defer_low     (s2_defer[b]),
      .s2_defer_high    (s2_defer[b + 16]),
      .s3_valid         (s3_valid),
      .s3_flush         (s3_flush),
      .s3_seq           (s3_seq),
      .s3_data_low      (s3_data[32 * b +: 32]),
      .s3_data_high     (s3_data[32 * (b + 16) +: 32]),
      .s3_live          (s3_live[b]),
      .s4_drain_valid   (s4_drain_valid[b]),
      .s4_drain_data    (s4_drain_data[32 * b +: 32]),
      .s4_drain_index   (s4_drain_index[5 * b +: 5]),
      .s4_drain_parity  (s4_drain_parity[b]),
      .s4_drain_age     (s4_drain_age[8 * b +: 8]),
      .full_drop_event  (full_drop_event[b]),
      .age_drop_event   (age_drop_event[b]),
      .pair_drop_event  (pair_drop_event[b]),
      .flush_drop_count (flush_drop_count[8 * b +: 8])
    );
  end

  // A drain is the drained slot's valid
  assign drain_event = s4_drain_valid;

endmodule
