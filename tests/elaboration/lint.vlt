// =============================================================================
// lint.vlt : lint waivers of the elaboration check
// =============================================================================

`verilator_config

// Each parser slot and each record entry is one element of an array written
// on its own gated core_clk, so Verilator sees an array with several clocks.
// The gates all come from core_clk, and Verilator simulates this correctly.
lint_off -rule MULTIDRIVEN -file "*/tdec_parser.sv" -match "*u_parser.slot_*"
lint_off -rule MULTIDRIVEN -file "*/tdec_walk_engine.sv" -match "*u_engine.record'"
