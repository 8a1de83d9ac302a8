// Slice-select crossbar

module slice_xbar #(
  parameter int SLOT_REACH = 32
) (
  input  logic          clk,
  input  logic          rst_port_n,
  input  logic          scan_en,

  // S2 header and profile words 0 to 3
  input  logic          s2_valid,
  input  logic          s2_flush,
  input  logic          s2_table,
  input  logic [1023:0] s2_data,
  input  logic [31:0]   s2_meta,
  input  logic [127:0]  s2_profile,
  input  logic [31:0]   s2_used,

  // S3 container bus
  output logic          s3_valid,
  output logic          s3_flush,
  output logic [15:0]   s3_seq,
  output logic [1023:0] s3_data,
  output logic [15:0]   s3_live,

  // S4 slots
  output logic          s4_valid,
  output logic          s4_table,
  output logic [31:0]   s4_meta,
  output logic [511:0]  s4_slot_data,
  output logic [15:0]   s4_slot_live,
  output logic [79:0]   s4_slot_index
);

  // Unit reset
  logic rst_n;

  reset_pipe u_reset (
    .clk       (clk),
    .rst_in_n  (rst_port_n),
    .rst_out_n (rst_n)
  );

  // Stage valids and flush flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_flush <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_flush <= s2_flush;
      s4_valid <= s3_valid;
    end
  end

  // Meta bit 6 is reserved and travels as the table bit instead
  logic [30:0] s2_fields;
  logic [30:0] s3_fields;
  logic        s3_table;

  assign s2_fields = {s2_meta[31:7], s2_meta[5:0]};

  // S3 station
  logic station_clk;

  clock_gate u_station_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (station_clk)
  );

  always_ff @(posedge station_clk) begin
    s3_fields <= s2_fields;
    s3_table <= s2_table;
  end

  // S3 container bus
  // A container that no live slot selects and the profile does not defer is held, so its
  // bus wires stay quiet. Nothing reads a held container: slots that are not live carry
  // zeros, and only deferred containers enter the banks. Bit j of every container lies in
  // bit band j, so each container has one gate for each group of eight bands, and each
  // gate's registers stay in their bands.
  for (genvar c = 0; c < 32; c++) begin : g_container
    for (genvar g = 0; g < 4; g++) begin : g_band
      logic container_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (s2_valid & s2_used[c]),
        .test_enable (scan_en),
        .gated_clk   (container_clk)
      );

      always_ff @(posedge container_clk) begin
        s3_data[32 * c + 8 * g +: 8] <= s2_data[32 * c + 8 * g +: 8];
      end
    end
  end

  assign s3_seq = s3_fields[30:15];

  // S4 station
  logic [30:0] s4_fields;
  logic        header_clk;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    s4_fields <= s3_fields;
    s4_table <= s3_table;
  end

  assign s4_meta = {s4_fields[30:6], s4_table, s4_fields[5:0]};

  // Slot multiplexers
  for (genvar s = 0; s < 16; s++) begin : g_slot
    slot_mux #(
      .SLOT       (s),
      .SLOT_REACH (SLOT_REACH)
    ) u_slot (
      .clk       (clk),
      .scan_en   (scan_en),
      .s2_valid  (s2_valid),
      .s2_select (s2_profile[8 * s +: 6]),
      .s3_valid  (s3_valid),
      .s3_data   (s3_data),
      .s3_live   (s3_live[s]),
      .s4_data   (s4_slot_data[32 * s +: 32]),
      .s4_live   (s4_slot_live[s]),
      .s4_index  (s4_slot_index[5 * s +: 5])
    );
  end

  // Reserved profile bits and the reserved meta bit
  logic unused_reserved;

  always_comb begin
    unused_reserved = s2_meta[6];
    for (int s = 0; s < 16; s++) begin
      unused_reserved = unused_reserved | (|s2_profile[8 * s + 6 +: 2]);
    end
  end

endmodule
