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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]   scan_out
);

  logic          rst_port_n;
  logic          cfg_rst_port_n;

  logic          traffic_en;
  logic          active_table;

  logic          s1_valid;
  logic          s1_table;
  logic [5:0]    s1_profile_id;
  logic          s2_valid;
  logic          s2_flush;
  logic          s2_table;
  logic [1023:0] s2_data;
  logic [31:0]   s2_meta;
  logic [159:0]  s2_profile;
  logic [31:0]   s2_used;
  logic          header_event;

  logic          s3_valid;
  logic          s3_flush;
  logic [15:0]   s3_seq;
  logic [1023:0] s3_data;
  logic [15:0]   s3_live;

  logic          s4_valid;
  logic          s4_table;
  logic [31:0]   s4_meta;
  logic [511:0]  s4_slot_data;
  logic [15:0]   s4_slot_live;
  logic [79:0]   s4_slot_index;
  logic [15:0]   s4_drain_valid;
  logic [511:0]  s4_drain_data;
  logic [79:0]   s4_drain_index;
  logic [15:0]   s4_drain_parity;
  logic [127:0]  s4_drain_age;

  logic [15:0]   drain_event;
  logic [15:0]   full_drop_event;
  logic [15:0]   age_drop_event;
  logic [15:0]   pair_drop_event;
  logic [127:0]  flush_drop_count;
  logic [5:0]    counter_clear;
  logic [191:0]  counters;

  logic          req_toggle;
  logic [2:0]    req_op;
  logic [9:0]    req_addr;
  logic [31:0]   req_wdata;
  logic [3:0]    req_wstrb;
  logic          ack_toggle;
  logic [31:0]   rsp_rdata;
  logic          rsp_error;

  logic          engine_ce;
  logic          engine_we;
  logic          engine_table;
  logic [5:0]    engine_addr;
  logic [159:0]  engine_wdata;
  logic [159:0]  engine_rdata;

  // Register both resets at the ports
  reset_pipe u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_port_n)
  );

  reset_pipe u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .rst_out_n (cfg_rst_port_n)
  );

  // Header capture, S1 and S2
  hv_capture u_capture (
    .clk           (clk),
    .rst_port_n    (rst_port_n),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (scan_en),
    .traffic_en    (traffic_en),
    .active_table  (active_table),
    .hv_valid      (hv_valid),
    .hv_data       (hv_data),
    .hv_meta       (hv_meta),
    .s1_valid      (s1_valid),
    .s1_table      (s1_table),
    .s1_profile_id (s1_profile_id),
    .s2_valid      (s2_valid),
    .s2_flush      (s2_flush),
    .s2_table      (s2_table),
    .s2_data       (s2_data),
    .s2_meta       (s2_meta),
    .header_event  (header_event)
  );

  // Profile tables
  profile_table u_profile (
    .clk           (clk),
    .scan_en       (scan_en),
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

  // Container bus and slot multiplexers, S3 and S4
  slice_xbar #(
    .SLOT_REACH (SLOT_REACH)
  ) u_xbar (
    .clk           (clk),
    .rst_port_n    (rst_port_n),
    .scan_en       (scan_en),
    .s2_valid      (s2_valid),
    .s2_flush      (s2_flush),
    .s2_table      (s2_table),
    .s2_data       (s2_data),
    .s2_meta       (s2_meta),
    .s2_profile    (s2_profile[127:0]),
    .s2_used       (s2_used),
    .s3_valid      (s3_valid),
    .s3_flush      (s3_flush),
    .s3_seq        (s3_seq),
    .s3_data       (s3_data),
    .s3_live       (s3_live),
    .s4_valid      (s4_valid),
    .s4_table      (s4_table),
    .s4_meta       (s4_meta),
    .s4_slot_data  (s4_slot_data),
    .s4_slot_live  (s4_slot_live),
    .s4_slot_index (s4_slot_index)
  );

  // Side-band banks
  sideband_buffer u_sideband (
    .clk              (clk),
    .rst_port_n       (rst_port_n),
    .scan_en          (scan_en),
    .s2_valid         (s2_valid),
    .s2_defer         (s2_profile[159:128]),
    .s3_valid         (s3_valid),
    .s3_flush         (s3_flush),
    .s3_seq           (s3_seq),
    .s3_data          (s3_data),
    .s3_live          (s3_live),
    .s4_drain_valid   (s4_drain_valid),
    .s4_drain_data    (s4_drain_data),
    .s4_drain_index   (s4_drain_index),
    .s4_drain_parity  (s4_drain_parity),
    .s4_drain_age     (s4_drain_age),
    .drain_event      (drain_event),
    .full_drop_event  (full_drop_event),
    .age_drop_event   (age_drop_event),
    .pair_drop_event  (pair_drop_event),
    .flush_drop_count (flush_drop_count)
  );

  // Merge, tags and flit output, S5 and S6
  drain_tag u_drain (
    .clk             (clk),
    .rst_port_n      (rst_port_n),
    .scan_en         (scan_en),
    .s4_valid        (s4_valid),
    .s4_table        (s4_table),
    .s4_meta         (s4_meta),
    .s4_slot_data    (s4_slot_data),
    .s4_slot_live    (s4_slot_live),
    .s4_slot_index   (s4_slot_index),
    .s4_drain_valid  (s4_drain_valid),
    .s4_drain_data   (s4_drain_data),
    .s4_drain_index  (s4_drain_index),
    .s4_drain_parity (s4_drain_parity),
    .s4_drain_age    (s4_drain_age),
    .flit_valid      (flit_valid),
    .flit_data       (flit_data)
  );

  // Event counters
  event_counters u_counters (
    .clk              (clk),
    .rst_port_n       (rst_port_n),
    .scan_en          (scan_en),
    .header_event     (header_event),
    .drain_event      (drain_event),
    .full_drop_event  (full_drop_event),
    .age_drop_event   (age_drop_event),
    .pair_drop_event  (pair_drop_event),
    .flush_drop_count (flush_drop_count),
    .counter_clear    (counter_clear),
    .counters         (counters)
  );

  // Configuration, core clock side
  cfg_engine #(
    .SLOT_REACH (SLOT_REACH)
  ) u_engine (
    .clk            (clk),
    .cfg_rst_port_n (cfg_rst_port_n),
    .rst_port_n     (rst_port_n),
    .scan_en        (scan_en),
    .req_toggle     (req_toggle),
    .req_op         (req_op),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .ack_toggle     (ack_toggle),
    .rsp_rdata      (rsp_rdata),
    .rsp_error      (rsp_error),
    .traffic_en     (traffic_en),
    .active_table   (active_table),
    .engine_ce      (engine_ce),
    .engine_we      (engine_we),
    .engine_table   (engine_table),
    .engine_addr    (engine_addr),
    .engine_wdata   (engine_wdata),
    .engine_rdata   (engine_rdata),
    .counter_clear  (counter_clear),
    .counters       (counters)
  );

  // Configuration port, configuration clock side
  cfg_axi #(
    .SLOT_REACH (SLOT_REACH)
  ) u_axi (
    .cfg_clk        (cfg_clk),
    .cfg_rst_port_n (cfg_rst_port_n),
    .cfg_rst_n      (cfg_rst_n),
    .rst_port_n     (rst_port_n),
    .scan_en        (scan_en),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .req_toggle     (req_toggle),
    .req_op         (req_op),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .ack_toggle     (ack_toggle),
    .rsp_rdata      (rsp_rdata),
    .rsp_error      (rsp_error),
    .traffic_en     (traffic_en),
    .active_table   (active_table)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = 32'b0;

endmodule
