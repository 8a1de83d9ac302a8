// Configuration engine

module cfg_engine #(
  parameter int SLOT_REACH = 32
) (
  input  logic         clk,
  input  logic         cfg_rst_port_n,
  input  logic         rst_port_n,
  input  logic         scan_en,

  // request from the configuration port
  input  logic         req_toggle,
  input  logic [2:0]   req_op,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  req_wdata,
  input  logic [3:0]   req_wstrb,
  output logic         ack_toggle,
  output logic [31:0]  rsp_rdata,
  output logic         rsp_error,

  // control levels
  output logic         traffic_en,
  output logic         active_table,

  // shadow table port
  output logic         engine_ce,
  output logic         engine_we,
  output logic         engine_table,
  output logic [5:0]   engine_addr,
  output logic [159:0] engine_wdata,
  input  logic [159:0] engine_rdata,

  // event counters
  output logic [5:0]   counter_clear,
  input  logic [191:0] counters
);

  localparam logic [2:0] OP_PROFILE_READ = 3'd0;
  localparam logic [2:0] OP_PROFILE_WRITE = 3'd1;
  localparam logic [2:0] OP_CTRL_WRITE = 3'd2;
  localparam logic [2:0] OP_SWAP = 3'd3;
  localparam logic [2:0] OP_CLEAR = 3'd4;
  localparam logic [2:0] OP_COUNTER_READ = 3'd5;

  localparam logic [31:0] SLOT_FIELDS = 32'h3f3f_3f3f;

  typedef enum logic [2:0] {
    IDLE,
    PROFILE_READ,
    PROFILE_DATA,
    PROFILE_WRITE,
    SWAP_SETTLE,
    SWAP_DONE,
    CLEAR_PULSE
  } state_t;

  logic         rst_n;
  logic         core_rst_n;
  state_t       state;
  state_t       state_next;
  logic         request_seen;
  logic         request_open;
  logic         finish;
  logic         ctrl_load;
  logic         swap_load;
  logic         merge_load;
  logic [2:0]   word;
  logic [31:0]  stored_word;
  logic [31:0]  read_word;
  logic [31:0]  merged_word;
  logic [159:0] merged_row;
  logic         reach_fault;
  logic         pair_fault;
  logic         refuse_next;
  logic         refuse;
  logic [31:0]  counter_word;
  logic         traffic_clk;
  logic         table_clk;
  logic         merge_clk;
  logic         response_clk;

  // Local resets
  // The engine follows the configuration reset only, so a core reset never drops an open request.
  reset_pipe u_cfg_reset (
    .clk       (clk),
    .rst_in_n  (cfg_rst_port_n),
    .rst_out_n (rst_n)
  );

  reset_pipe u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_port_n),
    .rst_out_n (core_rst_n)
  );

  // Detect a new request
  assign request_open = (req_toggle != request_seen) && (state == IDLE);

  // Sequence each operation
  always_comb begin
    state_next = state;
    finish = 1'b0;
    ctrl_load = 1'b0;
    swap_load = 1'b0;
    merge_load = 1'b0;
    case (state)
      IDLE: begin
        if (request_open) begin
          case (req_op)
            OP_PROFILE_READ,
            OP_PROFILE_WRITE: begin
              state_next = PROFILE_READ;
            end
            OP_CTRL_WRITE: begin
              ctrl_load = 1'b1;
              finish = 1'b1;
            end
            OP_SWAP: begin
              swap_load = 1'b1;
              state_next = SWAP_SETTLE;
            end
            OP_CLEAR: begin
              state_next = CLEAR_PULSE;
            end
            OP_COUNTER_READ: begin
              finish = 1'b1;
            end
            default: begin
              finish = 1'b1;
            end
          endcase
        end
      end
      PROFILE_READ: begin
        state_next = PROFILE_DATA;
      end
      PROFILE_DATA: begin
        if (req_op == OP_PROFILE_WRITE) begin
          merge_load = 1'b1;
          state_next = PROFILE_WRITE;
        end else begin
          finish = 1'b1;
          state_next = IDLE;
        end
      end
      PROFILE_WRITE: begin
        finish = 1'b1;
        state_next = IDLE;
      end
      SWAP_SETTLE: begin
        state_next = SWAP_DONE;
      end
      SWAP_DONE: begin
        finish = 1'b1;
        state_next = IDLE;
      end
      CLEAR_PULSE: begin
        finish = 1'b1;
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request_seen <= 1'b0;
      ack_toggle <= 1'b0;
      engine_ce <= 1'b0;
      engine_we <= 1'b0;
      counter_clear <= '0;
    end else begin
      state <= state_next;
      request_seen <= request_seen ^ request_open;
      ack_toggle <= ack_toggle ^ finish;
      engine_ce <= (state_next == PROFILE_READ) || (merge_load && !refuse_next);
      engine_we <= merge_load && !refuse_next;
      if (state_next == CLEAR_PULSE) begin
        counter_clear <= req_wdata[5:0];
      end else begin
        counter_clear <= '0;
      end
    end
  end

  // Traffic enable
  // Either reset clears it, and a core reset overrides a write at the same edge.
  clock_gate u_traffic_gate (
    .clk         (clk),
    .enable      (ctrl_load || !rst_n || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (traffic_clk)
  );

  always_ff @(posedge traffic_clk) begin
    if (!rst_n || !core_rst_n) begin
      traffic_en <= 1'b0;
    end else begin
      traffic_en <= req_wdata[0];
    end
  end

  // Active table
  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (swap_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      active_table <= 1'b0;
    end else begin
      active_table <= !active_table;
    end
  end

  assign engine_table = !active_table;
  assign engine_addr = req_addr[8:3];

  // Pick the addressed word of the shadow row
  assign word = req_addr[2:0];

  always_comb begin
    case (word)
      3'd0: stored_word = engine_rdata[31:0];
      3'd1: stored_word = engine_rdata[63:32];
      3'd2: stored_word = engine_rdata[95:64];
      3'd3: stored_word = engine_rdata[127:96];
      default: stored_word = engine_rdata[159:128];
    endcase
  end

  assign read_word = (word < 3'd4) ? (stored_word & SLOT_FIELDS) : stored_word;

  // Merge the enabled bytes
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      merged_word[8*j +: 8] = req_wstrb[j] ? req_wdata[8*j +: 8] : stored_word[8*j +: 8];
    end
    if (word < 3'd4) begin
      merged_word = merged_word & SLOT_FIELDS;
    end
  end

  always_comb begin
    merged_row = engine_rdata;
    case (word)
      3'd0: merged_row[31:0] = merged_word;
      3'd1: merged_row[63:32] = merged_word;
      3'd2: merged_row[95:64] = merged_word;
      3'd3: merged_row[127:96] = merged_word;
      default: merged_row[159:128] = merged_word;
    endcase
  end

  // Check the reach of every enabled live slot
  // Slot 4w+j reaches container c when (c - 2(4w+j)) mod 32 is below the reach.
  always_comb begin
    logic [4:0] slot_base;
    logic [4:0] offset;
    reach_fault = 1'b0;
    for (int j = 0; j < 4; j++) begin
      slot_base = {word[1:0], 2'(j), 1'b0};
      offset = req_wdata[8*j +: 5] - slot_base;
      if (req_wstrb[j] && req_wdata[8*j+5] && ({1'b0, offset} >= 6'(SLOT_REACH))) begin
        reach_fault = 1'b1;
      end
    end
  end

  // Check the deferral pairs after the merge
  assign pair_fault = |(merged_word[15:0] & merged_word[31:16]);

  always_comb begin
    if (word < 3'd4) begin
      refuse_next = reach_fault;
    end else if (word == 3'd4) begin
      refuse_next = pair_fault;
    end else begin
      refuse_next = 1'b0;
    end
  end

  // Hold the merged row for the write-back
  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_load),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    engine_wdata <= merged_row;
    refuse <= refuse_next;
  end

  // Pick the counter to capture
  always_comb begin
    case (req_addr[2:0])
      3'd0: counter_word = counters[31:0];
      3'd1: counter_word = counters[63:32];
      3'd2: counter_word = counters[95:64];
      3'd3: counter_word = counters[127:96];
      3'd4: counter_word = counters[159:128];
      3'd5: counter_word = counters[191:160];
      default: counter_word = '0;
    endcase
  end

  // Hold the response until the next request
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (state == IDLE) begin
      rsp_rdata <= counter_word;
    end else begin
      rsp_rdata <= read_word;
    end
    rsp_error <= (state == PROFILE_WRITE) && refuse;
  end

endmodule
