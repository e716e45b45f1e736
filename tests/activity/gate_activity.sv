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

  // Entry gate enable against the entries' own write enables, every cycle,
  // because a wider enable changes no port and no bench run can see it
  int mismatches = 0;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_entry_check
    always @(posedge tweed_tdec_tb.dut.core_clk) begin
      logic written;
      written = |tweed_tdec_tb.dut.g_engine[engine].u_engine.u_hart_queue.write0
             || |tweed_tdec_tb.dut.g_engine[engine].u_engine.u_hart_queue.write1;
      if (tweed_tdec_tb.dut.g_engine[engine].u_entry_gate.enable !== written) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("ACTIVITY MISMATCH %0t engine %0d entry gate enable %b, entry writes %b",
                   $time, engine, tweed_tdec_tb.dut.g_engine[engine].u_entry_gate.enable, written);
        end
      end
    end
  end

  // Engine gate enable against the specification's conditions, every cycle,
  // because a gate held open changes no port either
  int engine_mismatches = 0;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine_check
    always @(posedge tweed_tdec_tb.dut.core_clk) begin
      logic needed;
      needed = tweed_tdec_tb.dut.core_reset
            || tweed_tdec_tb.dut.engine_busy[engine]
            || tweed_tdec_tb.dut.engine_wake[engine]
            || tweed_tdec_tb.dut.loss
            || tweed_tdec_tb.dut.engine_access[engine]
            || tweed_tdec_tb.dut.group_pop[engine];
      if (tweed_tdec_tb.dut.g_engine[engine].u_clock_gate.enable !== needed) begin
        engine_mismatches++;
        if (engine_mismatches <= 5) begin
          $display("ACTIVITY MISMATCH %0t engine %0d engine gate enable %b, conditions %b",
                   $time, engine, tweed_tdec_tb.dut.g_engine[engine].u_clock_gate.enable, needed);
        end
      end
    end
  end

  final begin
    $display("ACTIVITY entry gate mismatches %0d", mismatches);
    $display("ACTIVITY mismatches of engine gates %0d", engine_mismatches);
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
