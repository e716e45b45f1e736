// =============================================================================
// tdec_deskew.sv : marker search and lock-step lane read
// =============================================================================

module tdec_deskew
  import tdec_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic [LANES-1:0]       head_valid,
  input  logic [LANES-1:0][31:0] head_data,
  input  logic [LANES-1:0]       head_marker,
  input  logic [LANES-1:0][6:0]  level,
  input  logic [LANES-1:0]       flushing,
  output logic [LANES-1:0]       pop,
  output logic                   column_valid,
  output logic [127:0]           column_data,
  output logic                   column_start,
  output logic                   column_offered,
  input  logic                   column_ready,
  output logic                   aligned,
  output logic                   align_lost
);

  localparam logic [6:0] HOLD_LIMIT = 7'd40;

  // ---------------------------------------------------------------------------
  // Head classification
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]      lane_hold;
  logic [LANES-1:0]      lane_data;
  logic [LANES-1:0]      lane_full;
  logic [LANES-1:0][7:0] marker_sequence;
  logic                  all_hold;
  logic                  release_holds;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_head
    assign lane_hold[lane] = head_valid[lane] && head_marker[lane] && !flushing[lane];
    assign lane_data[lane] = head_valid[lane] && !head_marker[lane] && !flushing[lane];
    assign lane_full[lane] = level[lane] >= HOLD_LIMIT;
    assign marker_sequence[lane] = head_data[lane][7:0];
  end

  assign all_hold      = &lane_hold;
  assign release_holds = |(lane_hold & lane_full);

  // ---------------------------------------------------------------------------
  // Sequence comparison, one cycle ahead of its use
  // ---------------------------------------------------------------------------
  // The heads of holding lanes cannot change without a pop, so the comparison
  // of a cycle in which every lane held and none popped is still good in the
  // next cycle if every lane still holds.
  logic                  compare_valid;
  logic                  compare_equal;
  logic [LANES-1:0]      compare_older;
  logic [7:0]            compare_next;
  logic                  sequence_equal;
  logic [LANES-1:0]      sequence_older;

  // Each pair of lanes shares one difference, which keeps the loads on the
  // head flops low. Lane b is ahead of lane a when the difference b - a lies
  // between 1 and 127, and behind when it lies between 129 and 255.
  logic [LANES-1:0][LANES-1:0] ahead;
  logic [LANES-1:1]            equal_first;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_older
    for (genvar other = 0; other < LANES; other++) begin : g_other
      if (other == lane) begin : g_self
        assign ahead[lane][other] = 1'b0;
      end else if (other > lane) begin : g_pair
        logic [7:0] distance;

        assign distance           = marker_sequence[other] - marker_sequence[lane];
        assign ahead[lane][other] = distance != '0 && !distance[7];
        assign ahead[other][lane] = distance[7] && distance[6:0] != '0;

        if (lane == 0) begin : g_first
          assign equal_first[other] = distance == '0;
        end
      end
    end

    assign sequence_older[lane] = |ahead[lane];
  end

  assign sequence_equal = &equal_first;

  // ---------------------------------------------------------------------------
  // Read decision
  // ---------------------------------------------------------------------------
  logic             search_align;
  logic             all_valid;
  logic             any_flushing;
  logic             all_marker;
  logic             no_marker;
  logic             marker_match;
  logic [7:0]       expected;
  logic             read_ready;
  logic             column_whole;
  logic             column_pass;
  logic             marker_take;
  logic             column_take;
  logic             loss;

  assign search_align = all_hold && compare_valid && compare_equal;

  assign all_valid    = &head_valid;
  assign any_flushing = |flushing;
  assign all_marker   = &head_marker;
  assign no_marker    = ~|head_marker;

  assign marker_match = marker_sequence == {LANES{expected}};

  // Only a marker column waits for the sequence compare, so the data column
  // and its 128 column flops are decided without it.
  assign column_whole = aligned && !any_flushing && all_valid && no_marker;
  assign read_ready   = aligned && !any_flushing && all_valid && column_ready;
  assign column_pass  = read_ready && no_marker;
  assign marker_take = read_ready && all_marker && marker_match;
  assign column_take = column_pass || marker_take;

  // A failed column stays at the heads, and the search starts from it
  assign loss = aligned && (any_flushing || (all_valid && column_ready && !column_take));

  always_comb begin
    if (aligned) begin
      pop = {LANES{column_take}};
    end else if (search_align) begin
      pop = {LANES{1'b1}};
    end else begin
      pop = lane_data
          | (lane_hold & {LANES{release_holds}})
          | (lane_hold & {LANES{all_hold && compare_valid}} & compare_older);
    end
  end

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  logic start_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= !aligned && all_hold && pop == '0;
    end
  end

  always_ff @(posedge clk) begin
    compare_equal <= sequence_equal;
    compare_older <= sequence_older;
    compare_next  <= marker_sequence[0] + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      aligned       <= 1'b0;
      align_lost    <= 1'b0;
      start_pending <= 1'b0;
      expected      <= '0;
    end else begin
      align_lost <= loss;
      if (loss) begin
        aligned <= 1'b0;
      end else if (!aligned && search_align) begin
        aligned       <= 1'b1;
        start_pending <= 1'b1;
        expected      <= compare_next;
      end else if (column_take) begin
        start_pending <= marker_take;
        if (marker_take) begin
          expected <= expected + 8'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Column output
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      column_valid   <= 1'b0;
      column_start   <= 1'b0;
      column_offered <= 1'b0;
    end else begin
      column_valid   <= column_pass;
      column_start   <= column_pass && start_pending;
      column_offered <= column_whole;
    end
  end

  always_ff @(posedge clk) begin
    if (column_pass) begin
      column_data <= head_data;
    end
  end

endmodule
