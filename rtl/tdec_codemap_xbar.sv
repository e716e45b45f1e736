// =============================================================================
// tdec_codemap_xbar.sv : code-map bank arbitration and crossbars
// =============================================================================

module tdec_codemap_xbar
  import tdec_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  input  logic [ENGINES-1:0]       req_valid,
  input  logic [ENGINES-1:0][9:0]  req_index,
  input  logic [ENGINES-1:0][1:0]  req_age,
  output logic [ENGINES-1:0]       req_grant,
  output logic [ENGINES-1:0][63:0] rsp_data,

  input  logic                     write_valid,
  input  logic [9:0]               write_index,
  input  logic [63:0]              write_data,
  output logic                     write_grant,

  output logic [BANKS-1:0]         bank_ce,
  output logic [BANKS-1:0]         bank_we,
  output logic [BANKS-1:0][7:0]    bank_row,
  output logic [BANKS-1:0][63:0]   bank_wdata,
  input  logic [BANKS-1:0][63:0]   bank_rdata
);

  localparam int WRITE_PATIENCE = 16;

  // ---------------------------------------------------------------------------
  // Write wait
  // ---------------------------------------------------------------------------
  logic [4:0] write_wait;
  logic       write_urgent;

  assign write_urgent = write_wait >= 5'(WRITE_PATIENCE);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_wait <= '0;
    end else if (!write_valid || write_grant) begin
      write_wait <= '0;
    end else if (!write_urgent) begin
      write_wait <= write_wait + 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Arbitration, stage I
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0][ENGINES-1:0] lookup;
  logic [BANKS-1:0][ENGINES-1:0] lookup_wins;
  logic [BANKS-1:0]              lookup_aged;
  logic [BANKS-1:0]              write_request;
  logic [BANKS-1:0]              write_wins;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_request[b] = write_valid && write_index[1:0] == 2'(b);
      lookup_aged[b]   = 1'b0;
      for (int e = 0; e < ENGINES; e++) begin
        lookup[b][e] = req_valid[e] && req_index[e][1:0] == 2'(b);
        if (lookup[b][e] && req_age[e] != 2'd0) begin
          lookup_aged[b] = 1'b1;
        end
      end
      write_wins[b] = write_request[b] && (write_urgent || !lookup_aged[b]);

      // Highest age, ties to the lowest engine
      for (int e = 0; e < ENGINES; e++) begin
        lookup_wins[b][e] = lookup[b][e] && !write_wins[b];
        for (int f = 0; f < ENGINES; f++) begin
          if (f < e && lookup[b][f] && req_age[f] >= req_age[e]) begin
            lookup_wins[b][e] = 1'b0;
          end
          if (f > e && lookup[b][f] && req_age[f] > req_age[e]) begin
            lookup_wins[b][e] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      req_grant[e] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        req_grant[e] = req_grant[e] | lookup_wins[b][e];
      end
    end
  end

  assign write_grant = |write_wins;

  // ---------------------------------------------------------------------------
  // Request crossbar
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ce[b]    = write_request[b] || |lookup[b];
      bank_we[b]    = write_wins[b];
      bank_wdata[b] = write_data;
      bank_row[b]   = write_wins[b] ? write_index[9:2] : 8'd0;
      for (int e = 0; e < ENGINES; e++) begin
        bank_row[b] = bank_row[b] | (lookup_wins[b][e] ? req_index[e][9:2] : 8'd0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Response crossbar, stage T
  // ---------------------------------------------------------------------------
  logic [ENGINES-1:0][BANKS-1:0] granted_read;
  logic [ENGINES-1:0][BANKS-1:0] granted_transfer;

  always_ff @(posedge clk) begin
    if (reset) begin
      granted_read     <= '0;
      granted_transfer <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        for (int b = 0; b < BANKS; b++) begin
          granted_read[e][b] <= lookup_wins[b][e];
        end
      end
      granted_transfer <= granted_read;
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      rsp_data[e] = '0;
      for (int b = 0; b < BANKS; b++) begin
        rsp_data[e] = rsp_data[e] | (granted_transfer[e][b] ? bank_rdata[b] : 64'd0);
      end
    end
  end

endmodule
