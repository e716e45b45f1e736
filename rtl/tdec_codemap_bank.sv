// =============================================================================
// tdec_codemap_bank.sv : code-map bank with output register
// =============================================================================

module tdec_codemap_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  row,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic        read_done;

  fakeram_256x64 u_ram (
    .rd_out  (macro_rdata),
    .addr_in (row),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 1'b0;
    end else begin
      read_done <= ce && !we;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata <= macro_rdata;
    end
  end

endmodule
