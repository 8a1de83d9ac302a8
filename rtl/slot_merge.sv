// Slot merge

module slot_merge (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        s5_enable,
  input  logic        s6_enable,

  // S4 live container
  input  logic        s4_live,
  input  logic [31:0] s4_slot_data,
  input  logic [4:0]  s4_slot_index,

  // S4 drained entry
  input  logic        s4_drain_valid,
  input  logic [31:0] s4_drain_data,
  input  logic [4:0]  s4_drain_index,
  input  logic        s4_drain_parity,
  input  logic [7:0]  s4_drain_age,

  // S6 slot
  output logic [31:0] s6_data,
  output logic [15:0] s6_header
);

  localparam logic [1:0] KIND_EMPTY = 2'd0;
  localparam logic [1:0] KIND_LIVE = 2'd1;
  localparam logic [1:0] KIND_DRAINED = 2'd2;

  // Merge live and drained containers
  logic [31:0] data;
  logic [15:0] header;

  always_comb begin
    if (s4_live) begin
      data = s4_slot_data;
      header = {8'd0, ^s4_slot_data, s4_slot_index, KIND_LIVE};
    end else if (s4_drain_valid) begin
      data = s4_drain_data;
      header = {s4_drain_age, s4_drain_parity, s4_drain_index, KIND_DRAINED};
    end else begin
      data = 32'd0;
      header = {14'd0, KIND_EMPTY};
    end
  end

  // S5 slot
  logic [31:0] s5_data;
  logic [15:0] s5_header;
  logic        s5_clk;

  clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s5_enable),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_data <= data;
    s5_header <= header;
  end

  // S6 slot
  logic s6_clk;

  clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (s6_enable),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_data <= s5_data;
    s6_header <= s5_header;
  end

endmodule
