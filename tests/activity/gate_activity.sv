// =============================================================================
// gate_activity.sv : clock-gate enable counts over a bench run
// =============================================================================

module gate_activity;
  import tdec_pkg::*;

  localparam int SLOTS = 4;

  longint cycles = 0;
  longint engine_on [ENGINES];
  longint entry_on  [ENGINES];
  longint record_on [ENGINES][RECORD_DEPTH];
  longint slot_on   [SLOTS];
  longint second_on [SLOTS];

  initial begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      engine_on[engine] = 0;
      entry_on[engine]  = 0;
      for (int entry = 0; entry < RECORD_DEPTH; entry++) begin
        record_on[engine][entry] = 0;
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_on[slot]   = 0;
      second_on[slot] = 0;
    end
  end

  // Cycles after the core reset has left its synchronizer
  always @(posedge tweed_tdec_tb.dut.core_clk) begin
    if (tweed_tdec_tb.dut.core_reset === 1'b0) begin
      cycles++;
    end
  end

  // Engine, entry and record gates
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

    for (genvar entry = 0; entry < RECORD_DEPTH; entry++) begin : g_record
      always @(posedge tweed_tdec_tb.dut.core_clk) begin
        if (tweed_tdec_tb.dut.core_reset === 1'b0
            && tweed_tdec_tb.dut.g_engine[engine].g_record[entry].u_record_gate.enable === 1'b1) begin
          record_on[engine][entry]++;
        end
      end
    end
  end

  // Parser slot gates
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    always @(posedge tweed_tdec_tb.dut.core_clk) begin
      if (tweed_tdec_tb.dut.core_reset === 1'b0) begin
        if (tweed_tdec_tb.dut.u_parser.g_slot[slot].u_slot_gate.enable === 1'b1) begin
          slot_on[slot]++;
        end
        if (tweed_tdec_tb.dut.u_parser.g_slot[slot].u_second_gate.enable === 1'b1) begin
          second_on[slot]++;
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

  // Record gate enable against stage N's load of its entry
  int record_mismatches = 0;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_record_check
    for (genvar entry = 0; entry < RECORD_DEPTH; entry++) begin : g_entry
      always @(posedge tweed_tdec_tb.dut.core_clk) begin
        logic loaded;
        logic enable;
        loaded = tweed_tdec_tb.dut.g_engine[engine].u_engine.n_valid
              && tweed_tdec_tb.dut.g_engine[engine].u_engine.record_write == 2'(entry);
        enable = tweed_tdec_tb.dut.g_engine[engine].g_record[entry].u_record_gate.enable;
        if (enable !== loaded) begin
          record_mismatches++;
          if (record_mismatches <= 5) begin
            $display("ACTIVITY MISMATCH %0t engine %0d record gate %0d enable %b, load %b",
                     $time, engine, entry, enable, loaded);
          end
        end
      end
    end
  end

  // Slot gate enable against the slot write, and the second-header gate
  // against the write of its slot or the next one, which covers every write
  // of a second header
  int slot_mismatches   = 0;
  int second_mismatches = 0;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_check
    always @(posedge tweed_tdec_tb.dut.core_clk) begin
      logic written;
      logic second_open;
      logic slot_enable;
      logic second_enable;
      written       = tweed_tdec_tb.dut.u_parser.slot_write[slot];
      second_open   = written || tweed_tdec_tb.dut.u_parser.slot_write[(slot + 1) % SLOTS];
      slot_enable   = tweed_tdec_tb.dut.u_parser.g_slot[slot].u_slot_gate.enable;
      second_enable = tweed_tdec_tb.dut.u_parser.g_slot[slot].u_second_gate.enable;

      if (slot_enable !== written) begin
        slot_mismatches++;
        if (slot_mismatches <= 5) begin
          $display("ACTIVITY MISMATCH %0t slot %0d slot gate enable %b, slot write %b",
                   $time, slot, slot_enable, written);
        end
      end

      if (second_enable !== second_open) begin
        second_mismatches++;
        if (second_mismatches <= 5) begin
          $display("ACTIVITY MISMATCH %0t slot %0d second-header gate enable %b, slot or next slot written %b",
                   $time, slot, second_enable, second_open);
        end
      end
    end
  end

  // Counts by gate instance
  final begin
    $display("ACTIVITY entry gate mismatches %0d", mismatches);
    $display("ACTIVITY mismatches of engine gates %0d", engine_mismatches);
    $display("ACTIVITY mismatches of record gates %0d", record_mismatches);
    $display("ACTIVITY mismatches of slot gates %0d", slot_mismatches);
    $display("ACTIVITY mismatches of second-header gates %0d", second_mismatches);
    for (int engine = 0; engine < ENGINES; engine++) begin
      $display("ACTIVITY gate g_engine[%0d].u_clock_gate cycles %0d open %0d",
               engine, cycles, engine_on[engine]);
      $display("ACTIVITY gate g_engine[%0d].u_entry_gate cycles %0d open %0d",
               engine, cycles, entry_on[engine]);
      for (int entry = 0; entry < RECORD_DEPTH; entry++) begin
        $display("ACTIVITY gate g_engine[%0d].g_record[%0d].u_record_gate cycles %0d open %0d",
                 engine, entry, cycles, record_on[engine][entry]);
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      $display("ACTIVITY gate u_parser.g_slot[%0d].u_slot_gate cycles %0d open %0d",
               slot, cycles, slot_on[slot]);
      $display("ACTIVITY gate u_parser.g_slot[%0d].u_second_gate cycles %0d open %0d",
               slot, cycles, second_on[slot]);
    end
  end
endmodule

module gate_activity_top;
  tweed_tdec_tb tweed_tdec_tb ();
  gate_activity gate_activity ();
endmodule
