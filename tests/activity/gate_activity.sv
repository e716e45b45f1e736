// =============================================================================
// gate_activity.sv : clock-gate enable counts over a bench run
// =============================================================================

module gate_activity;
  import tdec_pkg::*;

  longint cycles = 0;
  longint engine_on [ENGINES];
  longint entry_on [ENGINES];

  initial begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      engine_on[engine] = 0;
      entry_on[engine]  = 0;
    end
  end

  // Cycles after the core reset has left its synchronizer
  always @(posedge tweed_tdec_tb.dut.core_clk) begin
    if (tweed_tdec_tb.dut.core_reset === 1'b0) begin
      cycles++;
    end
  end

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    always @(posedge tweed_tdec_tb.dut.core_clk) begin
      if (tweed_tdec_tb.dut.core_reset === 1'b0) begin
        if (tweed_tdec_tb.dut.g_engine[engine].u_clock_gate.enable === 1'b1) begin
          engine_on[engine]++;
        end
        if (tweed_tdec_tb.dut.g_engine[engine].u_entry_gate.enable === 1'b1) begin
          entry_on[engine]++;
        end
      end
    end
  end

  final begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      $display("ACTIVITY engine %0d cycles %0d engine_gate %0d entry_gate %0d",
               engine, cycles, engine_on[engine], entry_on[engine]);
    end
  end
endmodule

module gate_activity_top;
  tweed_tdec_tb tweed_tdec_tb ();
  gate_activity gate_activity ();
endmodule
