// =============================================================================
// formatter_miter.sv : formatter against its placement-bit mutant
// =============================================================================

module formatter_miter
  import tdec_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 rst_n,
  input  group_t [SOURCES-1:0] group,
  input  logic [SOURCES-1:0]   group_valid,
  input  logic                 rec_tready
);

  logic [SOURCES-1:0] pop      [2];
  logic [127:0]       tdata    [2];
  logic [15:0]        tkeep    [2];
  logic [7:0]         tuser    [2];
  logic               tlast    [2];
  logic               tvalid   [2];

  tdec_formatter u_original (
    .clk         (clk),
    .reset       (reset),
    .rst_n       (rst_n),
    .group       (group),
    .group_valid (group_valid),
    .group_pop   (pop[0]),
    .rec_tdata   (tdata[0]),
    .rec_tkeep   (tkeep[0]),
    .rec_tuser   (tuser[0]),
    .rec_tlast   (tlast[0]),
    .rec_tvalid  (tvalid[0]),
    .rec_tready  (rec_tready)
  );

  tdec_formatter_mutant u_mutant (
    .clk         (clk),
    .reset       (reset),
    .rst_n       (rst_n),
    .group       (group),
    .group_valid (group_valid),
    .group_pop   (pop[1]),
    .rec_tdata   (tdata[1]),
    .rec_tkeep   (tkeep[1]),
    .rec_tuser   (tuser[1]),
    .rec_tlast   (tlast[1]),
    .rec_tvalid  (tvalid[1]),
    .rec_tready  (rec_tready)
  );

  // The core reset lasts at least 32 cycles. Two are enough to clear what
  // the formatter shows at its outputs, from any power-up state.
  logic [1:0] cycles = 2'd0;

  always_ff @(posedge clk) begin
    if (cycles != 2'd2) begin
      cycles <= cycles + 2'd1;
    end
  end

  always_comb begin
    if (cycles != 2'd2) begin
      assume (reset);
    end
  end

  // Every output in every cycle, valid or not
  always_comb begin
    if (cycles == 2'd2) begin
      assert (pop[0] == pop[1]);
      assert (tdata[0] == tdata[1]);
      assert (tkeep[0] == tkeep[1]);
      assert (tuser[0] == tuser[1]);
      assert (tlast[0] == tlast[1]);
      assert (tvalid[0] == tvalid[1]);
    end
  end

endmodule
