// =============================================================================
// tdec_reset_sync.sv : reset synchronizer with test bypass
// =============================================================================

module tdec_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // Asserted at once, released on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan shift drives the reset straight from the port
  assign reset = test_mode ? !rst_n : !stage2;

endmodule
