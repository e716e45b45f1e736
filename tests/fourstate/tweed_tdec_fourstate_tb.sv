// =============================================================================
// tweed_tdec_fourstate_tb.sv : unknown control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module tweed_tdec_fourstate_tb;

  localparam real CORE_HALF    = 0.625;
  localparam real LANE_HALF    = 1.0;
  localparam real RESET_LENGTH = 40.0;
  localparam int  CHECK_CYCLES = 400;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic [3:0]   rx_clk   = 4'b0000;
  logic [3:0]   rx_rst_n;
  logic [31:0]  lane_data   [4];
  logic [1:0]   lane_header [4];
  logic [3:0]   lane_valid;
  logic [63:0]  cfg_tdata;
  logic         cfg_tlast;
  logic         cfg_tvalid;
  wire          cfg_tready;
  wire  [127:0] rec_tdata;
  wire  [15:0]  rec_tkeep;
  wire  [7:0]   rec_tuser;
  wire          rec_tlast;
  wire          rec_tvalid;
  logic         rec_tready;
  logic         scan_en;
  logic         test_mode;
  logic [11:0]  scan_in;
  wire  [11:0]  scan_out;

  tweed_tdec dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx_clk0      (rx_clk[0]),
    .rx_rst_n0    (rx_rst_n[0]),
    .lane0_data   (lane_data[0]),
    .lane0_header (lane_header[0]),
    .lane0_valid  (lane_valid[0]),
    .rx_clk1      (rx_clk[1]),
    .rx_rst_n1    (rx_rst_n[1]),
    .lane1_data   (lane_data[1]),
    .lane1_header (lane_header[1]),
    .lane1_valid  (lane_valid[1]),
    .rx_clk2      (rx_clk[2]),
    .rx_rst_n2    (rx_rst_n[2]),
    .lane2_data   (lane_data[2]),
    .lane2_header (lane_header[2]),
    .lane2_valid  (lane_valid[2]),
    .rx_clk3      (rx_clk[3]),
    .rx_rst_n3    (rx_rst_n[3]),
    .lane3_data   (lane_data[3]),
    .lane3_header (lane_header[3]),
    .lane3_valid  (lane_valid[3]),
    .cfg_tdata    (cfg_tdata),
    .cfg_tlast    (cfg_tlast),
    .cfg_tvalid   (cfg_tvalid),
    .cfg_tready   (cfg_tready),
    .rec_tdata    (rec_tdata),
    .rec_tkeep    (rec_tkeep),
    .rec_tuser    (rec_tuser),
    .rec_tlast    (rec_tlast),
    .rec_tvalid   (rec_tvalid),
    .rec_tready   (rec_tready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // The lane clocks start at different phases so that no two domains share
  // an edge.
  always #(CORE_HALF) core_clk = !core_clk;

  initial begin
    #0.15 forever #(LANE_HALF) rx_clk[0] = !rx_clk[0];
  end
  initial begin
    #0.55 forever #(LANE_HALF) rx_clk[1] = !rx_clk[1];
  end
  initial begin
    #0.95 forever #(LANE_HALF) rx_clk[2] = !rx_clk[2];
  end
  initial begin
    #1.35 forever #(LANE_HALF) rx_clk[3] = !rx_clk[3];
  end

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------
  string run_name;
  bit    traffic;

  initial begin
    if (!$value$plusargs("run=%s", run_name)) begin
      run_name = "idle";
    end
    traffic = run_name == "traffic";
    if (run_name != "idle" && !traffic) begin
      $display("FOURSTATE FAIL %s: unknown run name", run_name);
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  // Every reset is asserted at time 0 and held for exactly its minimum length
  // while all five clocks run. Registers and memories start unknown.
  real release_time;
  bit  released = 1'b0;

  initial begin
    core_rst_n = 1'b0;
    rx_rst_n   = 4'b0000;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    cfg_tvalid = 1'b0;
    cfg_tlast  = 1'b0;
    cfg_tdata  = '0;
    rec_tready = 1'b1;
    lane_valid = 4'b0000;
    for (int lane = 0; lane < 4; lane++) begin
      lane_data[lane]   = '0;
      lane_header[lane] = '0;
    end

    #(RESET_LENGTH);
    core_rst_n   = 1'b1;
    rx_rst_n     = 4'b1111;
    released     = 1'b1;
    release_time = $realtime;
  end

  // ---------------------------------------------------------------------------
  // Lane traffic
  // ---------------------------------------------------------------------------
  // Eight idle columns, a marker column, one column with a sync packet for
  // hart 5 (engine 1) and pad columns. The other engines get nothing.
  localparam int COLUMNS    = 14;
  localparam int LANE_START = 40;

  logic [33:0] column_word [COLUMNS][4];

  initial begin
    for (int column = 0; column < COLUMNS; column++) begin
      for (int lane = 0; lane < 4; lane++) begin
        column_word[column][lane] = {2'b01, 32'h0000_0000};
      end
    end
    for (int column = 0; column < 8; column++) begin
      for (int lane = 0; lane < 4; lane++) begin
        column_word[column][lane] = {2'b10, 32'h1E00_0000};
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      column_word[8][lane] = {2'b10, 32'h7800_0040};
    end
    // Sync header (size 2, hart 5, format 1) and address 0x0000_0000_0001_2340
    column_word[9][0] = {2'b01, 32'h2340_0251};
    column_word[9][1] = {2'b01, 32'h0000_0001};
    column_word[9][2] = {2'b01, 32'h0000_0000};
    column_word[9][3] = {2'b01, 32'h0000_0000};
  end

  int core_cycle = 0;

  always @(posedge core_clk) begin
    if (released) begin
      core_cycle <= core_cycle + 1;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_driver
    int column = 0;

    always @(posedge rx_clk[lane]) begin
      if (traffic && core_cycle >= LANE_START && column < COLUMNS) begin
        lane_valid[lane]  <= #0.4 1'b1;
        lane_header[lane] <= #0.4 column_word[column][lane][33:32];
        lane_data[lane]   <= #0.4 column_word[column][lane][31:0];
        column <= column + 1;
      end else begin
        lane_valid[lane] <= #0.4 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration traffic
  // ---------------------------------------------------------------------------
  // A write of BLOCKS_1 opens engine 1's gate for one cycle, then BLOCKS_1 and
  // ID are read back as response records.
  localparam int CFG_START = 20;
  localparam int CFG_BEATS = 4;

  logic [64:0] cfg_beat [CFG_BEATS];
  int          cfg_index = 0;

  initial begin
    cfg_beat[0] = {1'b0, 8'h01, 48'd0, 8'h09};
    cfg_beat[1] = {1'b1, 64'd0};
    cfg_beat[2] = {1'b1, 8'h02, 48'd0, 8'h09};
    cfg_beat[3] = {1'b1, 8'h02, 48'd0, 8'h00};
  end

  always @(posedge core_clk) begin
    if (cfg_tvalid && cfg_tready) begin
      cfg_index = cfg_index + 1;
    end
    if (traffic && core_cycle >= CFG_START && cfg_index < CFG_BEATS) begin
      cfg_tvalid <= #0.1 1'b1;
      cfg_tlast  <= #0.1 cfg_beat[cfg_index][64];
      cfg_tdata  <= #0.1 cfg_beat[cfg_index][63:0];
    end else begin
      cfg_tvalid <= #0.1 1'b0;
    end
  end

  // Output stalls every seventh cycle
  always @(posedge core_clk) begin
    if (traffic && released) begin
      rec_tready <= #0.1 (core_cycle % 7) != 3;
    end
  end

  // ---------------------------------------------------------------------------
  // Engine clock gates
  // ---------------------------------------------------------------------------
  // The gated clocks are copied into a wider vector so that the count works
  // for any number of engines. Edges are counted once the core reset has left
  // its synchronizer, because the reset term holds every gate open until then.
  logic [7:0] engine_clk;
  int         engine_edges [8];

  assign engine_clk = dut.engine_clk;

  initial begin
    for (int engine = 0; engine < 8; engine++) begin
      engine_edges[engine] = 0;
    end
  end

  for (genvar engine = 0; engine < 8; engine++) begin : g_gate_count
    always @(posedge engine_clk[engine]) begin
      if (released && dut.core_reset === 1'b0) begin
        engine_edges[engine] = engine_edges[engine] + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Unknown checks
  // ---------------------------------------------------------------------------
  // Each value is sampled at the falling core_clk edge, half a cycle after the
  // flops that drive it. A reduction XOR is unknown when any bit is.
  int  unknowns   = 0;
  int  beats      = 0;
  bit  finished   = 1'b0;
  real first_time = -1.0;

  // Only the first unknown sample of each signal is printed
  string reported [$];

  task automatic report(input string name, input logic [127:0] value, input int width);
    string bits;
    bit    seen;

    unknowns = unknowns + 1;
    if (first_time < 0.0) begin
      first_time = $realtime;
    end

    seen = 1'b0;
    foreach (reported[index]) begin
      if (reported[index] == name) begin
        seen = 1'b1;
      end
    end
    if (!seen) begin
      reported.push_back(name);
      bits = "";
      for (int index = width - 1; index >= 0; index--) begin
        bits = {bits, value[index] === 1'bx ? "x" : value[index] === 1'bz ? "z" : value[index] ? "1" : "0"};
      end
      $display("FOURSTATE UNKNOWN %s from %0.3f ns (core cycle %0d after release): %0d'b%s",
               name, $realtime, core_cycle, width, bits);
    end
  endtask

  always @(negedge core_clk) begin
    if (released && !finished) begin
      if ((^cfg_tready) === 1'bx) report("cfg_tready", 128'(cfg_tready), 1);
      if ((^rec_tvalid) === 1'bx) report("rec_tvalid", 128'(rec_tvalid), 1);
      if ((^rec_tlast)  === 1'bx) report("rec_tlast",  128'(rec_tlast),  1);
      if ((^rec_tkeep)  === 1'bx) report("rec_tkeep",  128'(rec_tkeep),  16);
      if ((^rec_tuser)  === 1'bx) report("rec_tuser",  128'(rec_tuser),  8);
      if ((^scan_out)   === 1'bx) report("scan_out",   128'(scan_out),   12);
      if (rec_tvalid === 1'b1 && (^rec_tdata) === 1'bx) begin
        report("rec_tdata", rec_tdata, 128);
      end

      // Engine interface, where a gate that never opened in reset shows first
      if ((^dut.engine_busy) === 1'bx) report("engine_busy", 128'(dut.engine_busy), $bits(dut.engine_busy));
      if ((^dut.req_valid)   === 1'bx) report("req_valid",   128'(dut.req_valid),   $bits(dut.req_valid));
      if ((^dut.group_valid) === 1'bx) report("group_valid", 128'(dut.group_valid), $bits(dut.group_valid));
      if ((^dut.hart_sync)   === 1'bx) report("hart_sync",   128'(dut.hart_sync),   $bits(dut.hart_sync));
    end
  end

  always @(posedge core_clk) begin
    if (released && rec_tvalid === 1'b1 && rec_tready === 1'b1) begin
      beats = beats + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------
  initial begin
    bit    failed;
    string edges;

    wait (released);
    repeat (CHECK_CYCLES) @(negedge core_clk);
    #0.1;
    finished = 1'b1;
    failed   = unknowns != 0;

    $display("FOURSTATE %s: reset %0.1f ns, released at %0.3f ns, %0d core cycles checked",
             run_name, RESET_LENGTH, release_time, CHECK_CYCLES);
    edges = "";
    for (int engine = 0; engine < $bits(dut.engine_clk); engine++) begin
      edges = {edges, $sformatf(" %0d", engine_edges[engine])};
    end
    $display("FOURSTATE %s: engine clock edges after the core reset:%s", run_name, edges);
    $display("FOURSTATE %s: beats transferred on rec_*: %0d", run_name, beats);

    // The traffic run must reach the state that it is meant to test
    if (traffic) begin
      if (engine_edges[1] == 0) begin
        $display("FOURSTATE %s: engine 1's clock gate never opened", run_name);
        failed = 1'b1;
      end
      for (int engine = 0; engine < 8; engine++) begin
        if (engine != 1 && engine_edges[engine] != 0) begin
          $display("FOURSTATE %s: engine %0d's clock gate opened", run_name, engine);
          failed = 1'b1;
        end
      end
      if (dut.hart_sync[5] !== 1'b1) begin
        $display("FOURSTATE %s: hart 5 is not in sync, the sync packet was not walked", run_name);
        failed = 1'b1;
      end
      if (cfg_index != CFG_BEATS) begin
        $display("FOURSTATE %s: %0d of %0d command beats accepted", run_name, cfg_index, CFG_BEATS);
        failed = 1'b1;
      end
      if (beats == 0) begin
        $display("FOURSTATE %s: no beat transferred on rec_*", run_name);
        failed = 1'b1;
      end
    end

    if (unknowns != 0) begin
      $display("FOURSTATE %s: %0d unknown samples, the first at %0.3f ns",
               run_name, unknowns, first_time);
    end
    if (failed) begin
      $display("FOURSTATE FAIL %s", run_name);
    end else begin
      $display("FOURSTATE PASS %s", run_name);
    end
    $finish;
  end

endmodule
