// =============================================================================
// tdec_sync.sv : flip-flop synchronizer chain
// =============================================================================

module tdec_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  // The chain has no clear. Every source is reset and reaches the output within
  // STAGES cycles, and a clear would add a gate at the first stage and fake a
  // toggle on a cleared toggle flag.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             reset,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  // Further stages for a longer MTBF
  if (STAGES > 2) begin : g_extra
    logic [STAGES-3:0][WIDTH-1:0] stage;

    always_ff @(posedge clk) begin
      stage[0] <= stage2;
      for (int n = 1; n < STAGES - 2; n++) begin
        stage[n] <= stage[n-1];
      end
    end

    assign q = stage[STAGES-3];
  end else begin : g_two
    assign q = stage2;
  end

endmodule
