// Profile table

module profile_table (
  input  logic         clk,
  input  logic         scan_en,

  // S1 header read
  input  logic         s1_valid,
  input  logic         s1_table,
  input  logic [5:0]   s1_profile_id,

  // S2 profile
  input  logic         s2_table,
  output logic [159:0] s2_profile,
  output logic [31:0]  s2_used,

  // configuration access to the shadow table
  input  logic         engine_ce,
  input  logic         engine_we,
  input  logic         engine_table,
  input  logic [5:0]   engine_addr,
  input  logic [159:0] engine_wdata,
  output logic [159:0] engine_rdata
);

  logic [1:0]   header_read;
  logic [1:0]   engine_access;
  logic [1:0]   chip_enable;
  logic [1:0]   write_enable;
  logic [5:0]   address [2];
  logic [255:0] write_data;
  logic [31:0]  write_used;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] read_data [2];
  /* verilator lint_on UNUSEDSIGNAL */
  logic         read_table_clk;
  logic         read_table;

  // Steer each macro port
  // The S1 header always wins the port. The engine only touches the shadow table,
  // which no header in S1 reads except in the cycle after a swap, and it waits that out.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      header_read[i] = s1_valid && (s1_table == 1'(i));
      engine_access[i] = engine_ce && (engine_table == 1'(i));
      chip_enable[i] = header_read[i] || engine_access[i];
      write_enable[i] = engine_access[i] && engine_we && !header_read[i];
      address[i] = header_read[i] ? s1_profile_id : engine_addr;
    end
  end

  // Used-container mask of the row being written
  // Container c is used when a live slot selects it or the row defers it. The mask is
  // formed from the registered write data and kept in bits 191:160 of the macro word, so
  // the header read gets it with the profile and decodes nothing. Readback returns bits
  // 159:0 only, and the bits above the mask are written as zeros.
  always_comb begin
    write_used = engine_wdata[159:128];
    for (int s = 0; s < 16; s++) begin
      if (engine_wdata[8 * s + 5]) begin
        write_used[engine_wdata[8 * s +: 5]] = 1'b1;
      end
    end
  end

  assign write_data = {64'b0, write_used, engine_wdata};

  // Macros
  profile_ram u_table0 (
    .clk          (clk),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_enable[0]),
    .address      (address[0]),
    .write_data   (write_data),
    .read_data    (read_data[0])
  );

  profile_ram u_table1 (
    .clk          (clk),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_enable[1]),
    .address      (address[1]),
    .write_data   (write_data),
    .read_data    (read_data[1])
  );

  // Select the profile read by the S2 header
  assign s2_profile = s2_table ? read_data[1][159:0] : read_data[0][159:0];
  assign s2_used = s2_table ? read_data[1][191:160] : read_data[0][191:160];

  // Remember which macro the engine read
  clock_gate u_read_table_gate (
    .clk         (clk),
    .enable      (engine_ce),
    .test_enable (scan_en),
    .gated_clk   (read_table_clk)
  );

  always_ff @(posedge read_table_clk) begin
    read_table <= engine_table;
  end

  assign engine_rdata = read_table ? read_data[1][159:0] : read_data[0][159:0];

endmodule
