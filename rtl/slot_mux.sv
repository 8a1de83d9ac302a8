// Slot multiplexer

module slot_mux #(
  parameter int SLOT = 0,
  parameter int SLOT_REACH = 32
) (
  input  logic          clk,
  input  logic          scan_en,

  // S2 profile byte: index in bits 4:0, live in bit 5
  input  logic          s2_valid,
  input  logic [5:0]    s2_select,

  // S3 container bus
  input  logic          s3_valid,
  input  logic [1023:0] s3_data,
  output logic          s3_live,

  // S4 slot
  output logic [31:0]   s4_data,
  output logic          s4_live,
  output logic [4:0]    s4_index
);

  // S3 select and live
  logic       select_clk;
  logic [4:0] s3_index;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    s3_index <= s2_select[4:0];
    s3_live <= s2_select[5];
  end

  // Tie off containers outside the reach
  // Slot SLOT reaches container (2 * SLOT + i) mod 32 for i below SLOT_REACH. An index
  // outside the reach is refused on write, so its slot data is left as zero.
  logic [31:0] container [32];

  for (genvar c = 0; c < 32; c++) begin : g_container
    localparam int OFFSET = (c + 64 - 2 * SLOT) % 32;

    if (OFFSET < SLOT_REACH) begin : g_reached
      assign container[c] = s3_data[32 * c +: 32];
    end else begin : g_unreached
      logic unused_container;

      assign container[c] = 32'd0;
      assign unused_container = |s3_data[32 * c +: 32];
    end
  end

  // S4 slot
  // The slot's data and index are read only while it is live, so they load only then.
  logic slot_clk;
  logic data_clk;

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (s3_valid & s3_live),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge slot_clk) begin
    s4_live <= s3_live;
  end

  always_ff @(posedge data_clk) begin
    s4_data <= container[s3_index];
    s4_index <= s3_index;
  end

endmodule
