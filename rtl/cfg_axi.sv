// Configuration port

module cfg_axi #(
  parameter int SLOT_REACH = 32
) (
  input  logic        cfg_clk,
  input  logic        cfg_rst_port_n,
  input  logic        cfg_rst_n,
  input  logic        rst_port_n,
  input  logic        scan_en,

  // AXI4-Lite slave, byte address bits 1:0 unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // request to the engine
  output logic        req_toggle,
  output logic [2:0]  req_op,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack_toggle,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error,

  // control levels
  input  logic        traffic_en,
  input  logic        active_table
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [2:0] OP_PROFILE_READ = 3'd0;
  localparam logic [2:0] OP_PROFILE_WRITE = 3'd1;
  localparam logic [2:0] OP_CTRL_WRITE = 3'd2;
  localparam logic [2:0] OP_SWAP = 3'd3;
  localparam logic [2:0] OP_CLEAR = 3'd4;
  localparam logic [2:0] OP_COUNTER_READ = 3'd5;

  localparam logic [9:0] ID_WORD = 10'd0;
  localparam logic [9:0] CTRL_WORD = 10'd1;
  localparam logic [9:0] STATUS_WORD = 10'd2;
  localparam logic [9:0] SWAP_WORD = 10'd3;
  localparam logic [9:0] CLEAR_WORD = 10'd4;

  localparam logic [31:0] ID_VALUE = {16'h4856, 8'h01, 8'(SLOT_REACH)};

  logic        rst_n;

  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        b_fire;
  logic        r_fire;

  logic        aw_have;
  logic        w_have;
  logic        ar_have;
  logic        aw_have_next;
  logic        w_have_next;
  logic        ar_have_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        idle_next;
  logic        open_next;

  logic [9:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [9:0]  read_addr;

  logic        write_start;
  logic        write_to_engine;
  logic [2:0]  write_op;
  logic [1:0]  write_resp;
  logic        read_start;
  logic        read_to_engine;
  logic [2:0]  read_op;
  logic [1:0]  read_resp;
  logic [31:0] read_value;

  logic        waiting;
  logic        engine_done;
  logic        issue;
  logic        write_complete;
  logic        read_complete;

  logic        core_reset_seen;
  logic        status_clear;

  logic        aw_clk;
  logic        w_clk;
  logic        ar_clk;
  logic        request_clk;
  logic        bresp_clk;
  logic        rdata_clk;

  // Local reset
  reset_pipe u_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_port_n),
    .rst_out_n (rst_n)
  );

  // Handshakes
  assign aw_fire = s_axi_awvalid && s_axi_awready;
  assign w_fire = s_axi_wvalid && s_axi_wready;
  assign ar_fire = s_axi_arvalid && s_axi_arready;
  assign b_fire = s_axi_bvalid && s_axi_bready;
  assign r_fire = s_axi_rvalid && s_axi_rready;

  // Capture the write address, write data and read address
  clock_gate u_aw_gate (
    .clk         (cfg_clk),
    .enable      (aw_fire),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    write_addr <= s_axi_awaddr[11:2];
  end

  clock_gate u_w_gate (
    .clk         (cfg_clk),
    .enable      (w_fire),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    write_data <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
  end

  clock_gate u_ar_gate (
    .clk         (cfg_clk),
    .enable      (ar_fire),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    read_addr <= s_axi_araddr[11:2];
  end

  // Decode a write
  // Writes that change nothing are answered here, and so is every error that the address alone decides.
  always_comb begin
    write_to_engine = 1'b0;
    write_op = OP_PROFILE_WRITE;
    write_resp = OKAY;
    status_clear = 1'b0;
    if (write_addr[9]) begin
      if (write_addr[2:0] > 3'd4) begin
        write_resp = SLVERR;
      end else begin
        write_to_engine = (write_strobe != 4'b0);
      end
    end else if (write_addr[9:3] == 7'd1) begin
      write_resp = SLVERR;
    end else begin
      case (write_addr)
        CTRL_WORD: begin
          write_to_engine = write_strobe[0];
          write_op = OP_CTRL_WRITE;
        end
        STATUS_WORD: begin
          status_clear = write_strobe[1] && write_data[8];
        end
        SWAP_WORD: begin
          write_to_engine = write_strobe[0] && write_data[0];
          write_op = OP_SWAP;
        end
        CLEAR_WORD: begin
          write_to_engine = write_strobe[0] && (write_data[5:0] != 6'b0);
          write_op = OP_CLEAR;
        end
        default: begin
          write_resp = SLVERR;
        end
      endcase
    end
  end

  // Decode a read
  always_comb begin
    read_to_engine = 1'b0;
    read_op = OP_PROFILE_READ;
    read_resp = OKAY;
    read_value = '0;
    if (read_addr[9]) begin
      if (read_addr[2:0] > 3'd4) begin
        read_resp = SLVERR;
      end else begin
        read_to_engine = 1'b1;
      end
    end else if (read_addr[9:3] == 7'd1) begin
      if (read_addr[2:0] > 3'd5) begin
        read_resp = SLVERR;
      end else begin
        read_to_engine = 1'b1;
        read_op = OP_COUNTER_READ;
      end
    end else begin
      case (read_addr)
        ID_WORD: begin
          read_value = ID_VALUE;
        end
        CTRL_WORD: begin
          read_value = {31'b0, traffic_en};
        end
        STATUS_WORD: begin
          read_value = {23'b0, core_reset_seen, 7'b0, active_table};
        end
        SWAP_WORD,
        CLEAR_WORD: begin
          read_value = '0;
        end
        default: begin
          read_resp = SLVERR;
        end
      endcase
    end
  end

  // Serve one access at a time, a write ahead of a read taken at the same edge
  assign write_start = aw_have && w_have && !waiting;
  assign read_start = ar_have && !aw_have && !w_have && !waiting;
  assign issue = (write_start && write_to_engine) || (read_start && read_to_engine);

  // An open request is a write while the write address is held, else a read.
  assign engine_done = waiting && (ack_toggle == req_toggle);
  assign write_complete = (write_start && !write_to_engine) || (engine_done && aw_have);
  assign read_complete = (read_start && !read_to_engine) || (engine_done && !aw_have);

  // Send the request to the engine
  clock_gate u_request_gate (
    .clk         (cfg_clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (write_start) begin
      req_op <= write_op;
      req_addr <= write_addr;
    end else begin
      req_op <= read_op;
      req_addr <= read_addr;
    end
  end

  // The write data register holds still until the write completes.
  assign req_wdata = write_data;
  assign req_wstrb = write_strobe;

  // Load the write response
  clock_gate u_bresp_gate (
    .clk         (cfg_clk),
    .enable      (write_complete),
    .test_enable (scan_en),
    .gated_clk   (bresp_clk)
  );

  always_ff @(posedge bresp_clk) begin
    if (waiting) begin
      s_axi_bresp <= rsp_error ? SLVERR : OKAY;
    end else begin
      s_axi_bresp <= write_resp;
    end
  end

  // Load the read response
  clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      (read_complete),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (waiting) begin
      s_axi_rdata <= rsp_rdata;
      s_axi_rresp <= rsp_error ? SLVERR : OKAY;
    end else begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_resp;
    end
  end

  // Next state of the channels
  // Readys and response valids fall at the first edge of a configuration reset, two edges
  // before the local reset arrives, and the readys also stay low through a core reset.
  assign aw_have_next = (aw_have || aw_fire) && !write_complete;
  assign w_have_next = (w_have || w_fire) && !write_complete;
  assign ar_have_next = (ar_have || ar_fire) && !read_complete;
  assign bvalid_next = ((s_axi_bvalid && !b_fire) || write_complete) && cfg_rst_n;
  assign rvalid_next = ((s_axi_rvalid && !r_fire) || read_complete) && cfg_rst_n;
  assign idle_next = !(aw_have_next || w_have_next || ar_have_next || bvalid_next || rvalid_next);
  assign open_next = cfg_rst_n && rst_port_n;

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      aw_have <= 1'b0;
      w_have <= 1'b0;
      ar_have <= 1'b0;
      waiting <= 1'b0;
      req_toggle <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      core_reset_seen <= 1'b0;
    end else begin
      aw_have <= aw_have_next;
      w_have <= w_have_next;
      ar_have <= ar_have_next;
      waiting <= (waiting && !engine_done) || issue;
      req_toggle <= req_toggle ^ issue;
      s_axi_bvalid <= bvalid_next;
      s_axi_rvalid <= rvalid_next;
      s_axi_awready <= open_next && (idle_next || (w_have_next && !aw_have_next));
      s_axi_wready <= open_next && (idle_next || (aw_have_next && !w_have_next));
      s_axi_arready <= open_next && idle_next;
      core_reset_seen <= (core_reset_seen && !(write_start && status_clear)) || !rst_port_n;
    end
  end

endmodule
