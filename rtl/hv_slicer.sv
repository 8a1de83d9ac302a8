// Header-vector slicer

module hv_slicer #(
  parameter int SLOT_REACH = 32
) (
  // core clock and reset
  input  logic          clk,
  input  logic          rst_n,

  // configuration clock and reset
  input  logic          cfg_clk,
  input  logic          cfg_rst_n,

  // header vector, west edge
  input  logic          hv_valid,
  input  logic [1023:0] hv_data,
  input  logic [31:0]   hv_meta,

  // flit, east edge
  output logic          flit_valid,
  output logic [799:0]  flit_data,

  // AXI4-Lite slave, north edge
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  output logic [1:0]    s_axi_bresp,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [11:0]   s_axi_araddr,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,

  // scan, south edge
  input  logic          scan_en,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out
);

endmodule
