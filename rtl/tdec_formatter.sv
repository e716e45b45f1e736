// =============================================================================
// tdec_formatter.sv : record groups into beats on rec_*
// =============================================================================

module tdec_formatter
  import tdec_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 rst_n,

  input  group_t [SOURCES-1:0] group,
  input  logic [SOURCES-1:0]   group_valid,
  output logic [SOURCES-1:0]   group_pop,

  output logic [127:0]         rec_tdata,
  output logic [15:0]          rec_tkeep,
  output logic [7:0]           rec_tuser,
  output logic                 rec_tlast,
  output logic                 rec_tvalid,
  input  logic                 rec_tready
);

  localparam int SLOTS       = 8;
  localparam int GROUP_SLOTS = 6;

  // A beat as it leaves on rec_*
  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic [7:0]   user;
    logic         last;
  } beat_t;

  // ---------------------------------------------------------------------------
  // Group fields
  // ---------------------------------------------------------------------------
  // The fields are copied into unpacked arrays because Icarus cannot select a
  // member or a bit range of a packed array element by a loop index.
  logic [2:0]  group_length [SOURCES];
  logic [5:0]  group_first  [SOURCES];
  logic [95:0] group_slots  [SOURCES];

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    assign group_length[s] = group[s].length;
    assign group_first[s]  = group[s].first;
    assign group_slots[s]  = group[s].slots;
  end

  // ---------------------------------------------------------------------------
  // Selection
  // ---------------------------------------------------------------------------
  logic [SOURCES-1:0] priority_first;
  logic               stage_valid;
  logic               stage_load;
  logic               skid_valid;

  logic [2:0]         length_offered [SOURCES];
  logic [4:0]         offset         [SOURCES];
  logic [4:0]         room           [SOURCES];
  logic [SOURCES-1:0] taken;

  // Source t is ahead of source s when it comes earlier in the order that
  // starts at the one-hot priority_first
  always_comb begin
    for (int t = 0; t < SOURCES; t++) begin
      length_offered[t] = group_valid[t] ? group_length[t] : 3'd0;
    end

    for (int s = 0; s < SOURCES; s++) begin
      offset[s] = 5'd0;
      for (int t = 0; t < SOURCES; t++) begin
        logic ahead;
        ahead = 1'b0;
        for (int p = 0; p < SOURCES; p++) begin
          if (t != s && (t - p + SOURCES) % SOURCES < (s - p + SOURCES) % SOURCES) begin
            ahead = ahead | priority_first[p];
          end
        end
        if (ahead) begin
          offset[s] = offset[s] + 5'(length_offered[t]);
        end
      end
      room[s]  = 5'(SLOTS) - 5'(group_length[s]);
      taken[s] = group_valid[s] && offset[s] <= room[s];
    end
  end

  // The selection stage takes new groups whenever it is empty or its beat moves on
  assign stage_load = !stage_valid || !skid_valid;
  assign group_pop  = stage_load ? taken : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_first <= SOURCES'(1);
    end else if (stage_load) begin
      priority_first <= {priority_first[SOURCES-2:0], priority_first[SOURCES-1]};
    end
  end

  // ---------------------------------------------------------------------------
  // Selection register
  // ---------------------------------------------------------------------------
  // Offsets are kept one-hot and lengths as slot masks, so that placement
  // starts with a single AND.
  logic [SLOTS-1:0]       stage_place    [SOURCES];
  logic [GROUP_SLOTS-1:0] stage_used     [SOURCES];
  logic [GROUP_SLOTS-1:0] stage_first    [SOURCES];
  logic [95:0]            stage_slots    [SOURCES];
  logic [SOURCES-1:0]     stage_response;
  logic [GROUP_SLOTS-1:0] used           [SOURCES];
  logic [SOURCES-1:0]     response;

  // Read responses end a packet on the capture side
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      response[s] = 1'b0;
      for (int k = 0; k < GROUP_SLOTS; k++) begin
        used[s][k] = group_length[s] > 3'(k);
        if (used[s][k] && group_first[s][k]
            && group_slots[s][16*k+13 +: 3] == REC_CONTROL
            && group_slots[s][16*k+5 +: 4] == CTL_RESPONSE) begin
          response[s] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      for (int s = 0; s < SOURCES; s++) begin
        stage_place[s] <= '0;
      end
    end else if (stage_load) begin
      stage_valid <= |taken;
      for (int s = 0; s < SOURCES; s++) begin
        for (int o = 0; o < SLOTS; o++) begin
          stage_place[s][o] <= taken[s] && offset[s][2:0] == 3'(o);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      for (int s = 0; s < SOURCES; s++) begin
        stage_used[s]     <= used[s];
        stage_first[s]    <= group_first[s];
        stage_slots[s]    <= group_slots[s];
        stage_response[s] <= response[s];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Placement
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0][15:0] placed_slot;
  logic [SLOTS-1:0]       placed_used;
  logic [15:0]            placed_keep;
  logic [SLOTS-1:0]       placed_first;
  logic                   placed_last;
  beat_t                  placed;

  always_comb begin
    // Slot j of the beat takes slot k of the source placed at offset j - k
    for (int j = 0; j < SLOTS; j++) begin
      placed_slot[j]  = 16'd0;
      placed_used[j]  = 1'b0;
      placed_first[j] = 1'b0;
      for (int s = 0; s < SOURCES; s++) begin
        for (int k = 0; k < GROUP_SLOTS; k++) begin
          if (k <= j) begin
            if (stage_place[s][j-k] && stage_used[s][k]) begin
              placed_slot[j]  = placed_slot[j] | stage_slots[s][16*k +: 16];
              placed_used[j]  = 1'b1;
              placed_first[j] = placed_first[j] | stage_first[s][k];
            end
          end
        end
      end
    end

    placed_last = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      if (stage_place[s] != '0 && stage_response[s]) begin
        placed_last = 1'b1;
      end
    end

    for (int j = 0; j < SLOTS; j++) begin
      placed_keep[2*j +: 2] = {2{placed_used[j]}};
    end
  end

  assign placed = {placed_slot, placed_keep, placed_first, placed_last};

  // ---------------------------------------------------------------------------
  // Output and skid registers
  // ---------------------------------------------------------------------------
  // rec_tready only selects between two next states that are ready before it
  // arrives, because it reaches the pins 550 ps into the cycle.
  beat_t output_beat;
  beat_t skid_beat;
  beat_t output_if_ready;
  beat_t output_if_stalled;
  beat_t skid_if_stalled;
  logic  output_valid;
  logic  take;
  logic  output_valid_if_ready;
  logic  output_valid_if_stalled;
  logic  skid_valid_if_stalled;

  assign take = stage_valid && !skid_valid;

  assign output_if_ready   = skid_valid ? skid_beat : placed;
  assign output_if_stalled = output_valid ? output_beat : placed;
  assign skid_if_stalled   = (take && output_valid) ? placed : skid_beat;

  assign output_valid_if_ready   = skid_valid || take;
  assign output_valid_if_stalled = output_valid || take;
  assign skid_valid_if_stalled   = skid_valid || (take && output_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      skid_valid   <= 1'b0;
    end else begin
      output_valid <= rec_tready ? output_valid_if_ready : output_valid_if_stalled;
      skid_valid   <= rec_tready ? 1'b0 : skid_valid_if_stalled;
    end
  end

  always_ff @(posedge clk) begin
    output_beat <= rec_tready ? output_if_ready : output_if_stalled;
    skid_beat   <= rec_tready ? skid_beat : skid_if_stalled;
  end

  assign rec_tdata  = output_beat.data;
  assign rec_tkeep  = output_beat.keep;
  assign rec_tuser  = output_beat.user;
  assign rec_tlast  = output_beat.last;
  assign rec_tvalid = output_valid && rst_n;

endmodule
