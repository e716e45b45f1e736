// =============================================================================
// tdec_lane_buffer.sv : two-clock lane buffer macro wrapper
// =============================================================================

module tdec_lane_buffer (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        write_marker,

  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [31:0] read_data,
  output logic        read_marker
);

  // Bits 63:33 are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Every bit is written, so the unused ones read back as zero
  fakeregfile_64x64 u_macro (
    .rdata_out (macro_rdata),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (read_clk),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wdata_in  ({31'b0, write_marker, write_data}),
    .wmask_in  ({64{1'b1}}),
    .wclk      (write_clk)
  );

  assign read_data   = macro_rdata[31:0];
  assign read_marker = macro_rdata[32];

endmodule
