// =============================================================================
// tweed_tdec.sv : four-lane trace decoder, top level
// =============================================================================

module tweed_tdec
  import tdec_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         rx_clk0,
  input  logic         rx_rst_n0,
  input  logic [31:0]  lane0_data,
  input  logic [1:0]   lane0_header,
  input  logic         lane0_valid,

  input  logic         rx_clk1,
  input  logic         rx_rst_n1,
  input  logic [31:0]  lane1_data,
  input  logic [1:0]   lane1_header,
  input  logic         lane1_valid,

  input  logic         rx_clk2,
  input  logic         rx_rst_n2,
  input  logic [31:0]  lane2_data,
  input  logic [1:0]   lane2_header,
  input  logic         lane2_valid,

  input  logic         rx_clk3,
  input  logic         rx_rst_n3,
  input  logic [31:0]  lane3_data,
  input  logic [1:0]   lane3_header,
  input  logic         lane3_valid,

  input  logic [63:0]  cfg_tdata,
  input  logic         cfg_tlast,
  input  logic         cfg_tvalid,
  output logic         cfg_tready,

  output logic [127:0] rec_tdata,
  output logic [15:0]  rec_tkeep,
  output logic [7:0]   rec_tuser,
  output logic         rec_tlast,
  output logic         rec_tvalid,
  input  logic         rec_tready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // Five engines would meet four single-port banks in every cycle
  if (ENGINES > BANKS) begin : g_engines_exceed_banks
    $error("ENGINES must not exceed BANKS");
  end

  // ---------------------------------------------------------------------------
  // Lane ports as arrays
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]       rx_clk;
  logic [LANES-1:0]       rx_rst_n;
  logic [LANES-1:0][31:0] lane_data;
  logic [LANES-1:0][1:0]  lane_header;
  logic [LANES-1:0]       lane_valid;

  assign rx_clk      = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n    = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign lane_data   = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_header = {lane3_header, lane2_header, lane1_header, lane0_header};
  assign lane_valid  = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------
  logic             core_reset;
  logic [LANES-1:0] rx_reset;

  tdec_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_reset
    tdec_reset_sync u_rx_reset_sync (
      .clk       (rx_clk[lane]),
      .rst_n     (rx_rst_n[lane]),
      .test_mode (test_mode),
      .reset     (rx_reset[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]       lane_pop;
  logic [LANES-1:0]       lane_head_valid;
  logic [LANES-1:0][31:0] lane_head_data;
  logic [LANES-1:0]       lane_head_marker;
  logic [LANES-1:0][6:0]  lane_level;
  logic [LANES-1:0]       lane_flushing;
  logic [LANES-1:0]       lane_overflow;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tdec_lane u_lane (
      .rx_clk         (rx_clk[lane]),
      .rx_reset       (rx_reset[lane]),
      .rx_data        (lane_data[lane]),
      .rx_header      (lane_header[lane]),
      .rx_valid       (lane_valid[lane]),
      .core_clk       (core_clk),
      .core_reset     (core_reset),
      .pop            (lane_pop[lane]),
      .head_valid     (lane_head_valid[lane]),
      .head_data      (lane_head_data[lane]),
      .head_marker    (lane_head_marker[lane]),
      .level          (lane_level[lane]),
      .flushing       (lane_flushing[lane]),
      .overflow_event (lane_overflow[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Deskew and parser
  // ---------------------------------------------------------------------------
  logic         column_valid;
  logic [127:0] column_data;
  logic         column_start;
  logic         column_offered;
  logic         column_ready;
  logic         aligned;
  logic         align_lost;

  tdec_deskew u_deskew (
    .clk            (core_clk),
    .reset          (core_reset),
    .head_valid     (lane_head_valid),
    .head_data      (lane_head_data),
    .head_marker    (lane_head_marker),
    .level          (lane_level),
    .flushing       (lane_flushing),
    .pop            (lane_pop),
    .column_valid   (column_valid),
    .column_data    (column_data),
    .column_start   (column_start),
    .column_offered (column_offered),
    .column_ready   (column_ready),
    .aligned        (aligned),
    .align_lost     (align_lost)
  );

  packet_t [1:0] packet;
  logic [1:0][HARTS-1:0] packet_hart;
  logic       framing_error;
  logic [1:0] bad_hart;
  logic       loss;

  tdec_parser u_parser (
    .clk           (core_clk),
    .reset         (core_reset),
    .test_mode     (test_mode),
    .aligned       (aligned),
    .column_valid  (column_valid),
    .column_data   (column_data),
    .column_start  (column_start),
    .column_ready  (column_ready),
    .packet        (packet),
    .packet_hart   (packet_hart),
    .framing_error (framing_error),
    .bad_hart      (bad_hart)
  );

  assign loss = align_lost | framing_error;

  // ---------------------------------------------------------------------------
  // Walk engines, each on its own gated clock
  // ---------------------------------------------------------------------------
  logic [ENGINES-1:0]       engine_clk;
  logic [ENGINES-1:0]       entry_clk;
  logic [ENGINES-1:0]       entry_write;
  logic [ENGINES-1:0][RECORD_DEPTH-1:0] record_clk;
  logic [ENGINES-1:0][RECORD_DEPTH-1:0] record_load;
  logic [ENGINES-1:0]       engine_busy;
  logic [ENGINES-1:0]       engine_wake;
  logic [ENGINES-1:0]       engine_access;
  logic [ENGINES-1:0]       req_valid;
  logic [ENGINES-1:0][9:0]  req_index;
  logic [ENGINES-1:0][1:0]  req_age;
  logic [ENGINES-1:0]       req_grant;
  logic [ENGINES-1:0][63:0] rsp_data;
  logic [ENGINES-1:0][3:0]  hart_sync;
  logic [ENGINES-1:0][31:0] blocks;
  logic [ENGINES-1:0]       blocks_clear;
  logic [ENGINES-1:0][1:0]  drops;
  group_t [SOURCES-1:0]     group;
  logic [SOURCES-1:0]       group_valid;
  logic [SOURCES-1:0]       group_pop;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    // Packet for this engine's harts
    assign engine_wake[engine] = |packet_hart[0][engine*HARTS_PER_ENG +: HARTS_PER_ENG]
                              || |packet_hart[1][engine*HARTS_PER_ENG +: HARTS_PER_ENG];

    tdec_clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (core_reset || engine_busy[engine] || engine_wake[engine] || loss
                    || engine_access[engine] || group_pop[engine]),
      .test_enable (test_mode),
      .gated_clk   (engine_clk[engine])
    );

    // Hart queue entries, written about once in thirty cycles. This gate sits
    // beside the engine's gate on core_clk, not behind it.
    tdec_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (entry_write[engine]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[engine])
    );

    // Record queue entries, one gate each, beside the engine's gate as well
    for (genvar entry = 0; entry < RECORD_DEPTH; entry++) begin : g_record
      tdec_clock_gate u_record_gate (
        .clk         (core_clk),
        .enable      (record_load[engine][entry]),
        .test_enable (test_mode),
        .gated_clk   (record_clk[engine][entry])
      );
    end

    tdec_walk_engine #(.INDEX(engine)) u_engine (
      .clk          (engine_clk[engine]),
      .entry_clk    (entry_clk[engine]),
      .record_clk   (record_clk[engine]),
      .reset        (core_reset),
      .packet       (packet),
      .packet_hart  ({packet_hart[1][engine*HARTS_PER_ENG +: HARTS_PER_ENG],
                      packet_hart[0][engine*HARTS_PER_ENG +: HARTS_PER_ENG]}),
      .loss         (loss),
      .drops        (drops[engine]),
      .entry_write  (entry_write[engine]),
      .record_load  (record_load[engine]),
      .req_valid    (req_valid[engine]),
      .req_index    (req_index[engine]),
      .req_age      (req_age[engine]),
      .req_grant    (req_grant[engine]),
      .rsp_data     (rsp_data[engine]),
      .group        (group[engine]),
      .group_valid  (group_valid[engine]),
      .group_pop    (group_pop[engine]),
      .hart_sync    (hart_sync[engine]),
      .blocks       (blocks[engine]),
      .blocks_clear (blocks_clear[engine]),
      .busy         (engine_busy[engine])
    );
  end

  // ---------------------------------------------------------------------------
  // Code map
  // ---------------------------------------------------------------------------
  logic                   write_valid;
  logic [9:0]             write_index;
  logic [63:0]            write_data;
  logic                   write_grant;
  logic [BANKS-1:0]       bank_ce;
  logic [BANKS-1:0]       bank_we;
  logic [BANKS-1:0][7:0]  bank_row;
  logic [BANKS-1:0][63:0] bank_wdata;
  logic [BANKS-1:0][63:0] bank_rdata;

  tdec_codemap_xbar u_codemap_xbar (
    .clk         (core_clk),
    .reset       (core_reset),
    .req_valid   (req_valid),
    .req_index   (req_index),
    .req_age     (req_age),
    .req_grant   (req_grant),
    .rsp_data    (rsp_data),
    .write_valid (write_valid),
    .write_index (write_index),
    .write_data  (write_data),
    .write_grant (write_grant),
    .bank_ce     (bank_ce),
    .bank_we     (bank_we),
    .bank_row    (bank_row),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    tdec_codemap_bank u_bank (
      .clk   (core_clk),
      .reset (core_reset),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .row   (bank_row[bank]),
      .wdata (bank_wdata[bank]),
      .rdata (bank_rdata[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  tdec_config u_config (
    .clk            (core_clk),
    .reset          (core_reset),
    .rst_n          (core_rst_n),
    .cfg_tdata      (cfg_tdata),
    .cfg_tlast      (cfg_tlast),
    .cfg_tvalid     (cfg_tvalid),
    .cfg_tready     (cfg_tready),
    .write_valid    (write_valid),
    .write_index    (write_index),
    .write_data     (write_data),
    .write_grant    (write_grant),
    .group          (group[ENGINES]),
    .group_valid    (group_valid[ENGINES]),
    .group_pop      (group_pop[ENGINES]),
    .hart_sync      (hart_sync),
    .blocks         (blocks),
    .blocks_clear   (blocks_clear),
    .engine_access  (engine_access),
    .drops          (drops),
    .overflow_event (lane_overflow),
    .aligned        (aligned),
    .align_lost     (align_lost),
    .framing_error  (framing_error),
    .bad_hart       (bad_hart),
    .column_valid   (column_valid),
    .column_offered (column_offered)
  );

  // ---------------------------------------------------------------------------
  // Formatter
  // ---------------------------------------------------------------------------
  tdec_formatter u_formatter (
    .clk         (core_clk),
    .reset       (core_reset),
    .rst_n       (core_rst_n),
    .group       (group),
    .group_valid (group_valid),
    .group_pop   (group_pop),
    .rec_tdata   (rec_tdata),
    .rec_tkeep   (rec_tkeep),
    .rec_tuser   (rec_tuser),
    .rec_tlast   (rec_tlast),
    .rec_tvalid  (rec_tvalid),
    .rec_tready  (rec_tready)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
