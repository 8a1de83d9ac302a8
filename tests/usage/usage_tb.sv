// Container usage on the workload

module usage_tb;

  hv_slicer_tb bench ();

  real from_ns;
  real to_ns;
  longint headers;
  longint selected;
  longint deferred;

  initial begin
    if (!$value$plusargs("from_ns=%f", from_ns)) from_ns = 0.0;
    if (!$value$plusargs("to_ns=%f", to_ns)) to_ns = 1.0e12;
    headers = 0;
    selected = 0;
    deferred = 0;
  end

  // Count the used containers of each header in the window
  // A container is used when a live slot selects it or the profile defers it.
  always @(posedge bench.dut.clk) begin
    logic [31:0] select_mask;
    if (bench.dut.s2_valid === 1'b1 && $realtime >= from_ns && $realtime <= to_ns) begin
      select_mask = '0;
      for (int s = 0; s < 16; s++) begin
        if (bench.dut.s2_profile[8 * s + 5]) begin
          select_mask[bench.dut.s2_profile[8 * s +: 5]] = 1'b1;
        end
      end
      headers++;
      selected += $countones(select_mask);
      deferred += $countones(bench.dut.s2_profile[159:128] & ~select_mask);
    end
  end

  // Report the share of container-cycles that nothing uses
  final begin
    real used;
    if (headers == 0) begin
      $error("usage_tb: no header vector between %0.1f and %0.1f ns", from_ns, to_ns);
    end else begin
      used = real'(selected + deferred) / headers;
      $display("USAGE headers %0d selected %0.2f deferred_only %0.2f used %0.2f unused %0.2f unused_share %0.4f",
               headers, real'(selected) / headers, real'(deferred) / headers, used, 32.0 - used,
               1.0 - used / 32.0);
    end
  end

endmodule
