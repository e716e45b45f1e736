// =============================================================================
// tdec_hart_queue.sv : packet queues of one engine's four harts
// =============================================================================

module tdec_hart_queue
  import tdec_pkg::*;
(
  input  logic                              clk,
  input  logic                              entry_clk,
  input  logic                              reset,

  // Parser side
  input  packet_t [1:0]                     packet,
  input  logic [1:0][HARTS_PER_ENG-1:0]     packet_hart,
  input  logic                              loss,
  output logic [1:0]                        drops,
  output logic                              entry_write,

  // Engine side, stage N of the hart in slot
  input  logic [1:0]                        slot,
  input  logic                              pop,
  input  logic                              clear_marks,

  output logic [HARTS_PER_ENG-1:0][1:0]     head_format,
  output logic [HARTS_PER_ENG-1:0][15:0]    head_count,
  output logic [HARTS_PER_ENG-1:0][4:0]     head_branches,
  output logic [HARTS_PER_ENG-1:0][30:0]    head_map,
  output logic [HARTS_PER_ENG-1:0][63:0]    head_address,
  output logic [HARTS_PER_ENG-1:0][1:0]     head_diff_units,
  output logic [HARTS_PER_ENG-1:0]          overflow_pending,
  output logic [HARTS_PER_ENG-1:0]          loss_pending,

  // Head and marks as they will be after this cycle, once for a hart that
  // keeps its head and once for the hart in slot if it pops
  output logic [HARTS_PER_ENG-1:0]          kept_valid,
  output logic [HARTS_PER_ENG-1:0]          kept_sync,
  output logic [HARTS_PER_ENG-1:0]          kept_marked,
  output logic [HARTS_PER_ENG-1:0]          popped_valid,
  output logic [HARTS_PER_ENG-1:0]          popped_sync,
  output logic [HARTS_PER_ENG-1:0]          popped_marked,
  output logic                              busy
);

  // A differential address has at most three units, so 48 bits and a sign
  // extension hold it. A sync packet keeps its upper address bits in the
  // count field, which it does not use.
  typedef struct packed {
    logic [1:0]  format;
    logic [15:0] count;
    logic [4:0]  branches;
    logic [30:0] map;
    logic [47:0] address;
    logic [1:0]  diff_units;
  } entry_t;

  localparam logic [1:0] SYNC = FMT_SYNC[1:0];

  // ---------------------------------------------------------------------------
  // Arriving packets
  // ---------------------------------------------------------------------------
  entry_t [1:0] arriving;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      arriving[i].format     = packet[i].format;
      arriving[i].count      = packet[i].format == SYNC ? packet[i].address[63:48] : packet[i].count;
      arriving[i].branches   = packet[i].branches;
      arriving[i].map        = packet[i].map;
      arriving[i].address    = packet[i].address[47:0];
      arriving[i].diff_units = packet[i].diff_units;
    end
  end

  // ---------------------------------------------------------------------------
  // Rings
  // ---------------------------------------------------------------------------
  entry_t [HARTS_PER_ENG-1:0][QUEUE_DEPTH-1:0] entry;
  logic   [HARTS_PER_ENG-1:0][QUEUE_DEPTH-1:0] overflow_mark;
  logic   [HARTS_PER_ENG-1:0][QUEUE_DEPTH-1:0] loss_mark;
  logic   [HARTS_PER_ENG-1:0][1:0]             first;
  logic   [HARTS_PER_ENG-1:0][2:0]             level;
  logic   [HARTS_PER_ENG-1:0]                  head_valid;
  logic   [HARTS_PER_ENG-1:0][QUEUE_DEPTH-1:0] tail_select;
  logic   [HARTS_PER_ENG-1:0]                  full;
  logic   [HARTS_PER_ENG-1:0]                  one_free;

  logic   [HARTS_PER_ENG-1:0][QUEUE_DEPTH-1:0] write0;
  logic   [HARTS_PER_ENG-1:0][QUEUE_DEPTH-1:0] write1;
  logic   [HARTS_PER_ENG-1:0][QUEUE_DEPTH-1:0] overflow_mark_next;
  logic   [HARTS_PER_ENG-1:0][QUEUE_DEPTH-1:0] loss_mark_next;
  logic   [HARTS_PER_ENG-1:0][2:0]             filled;
  logic   [HARTS_PER_ENG-1:0]                  popping;
  logic   [HARTS_PER_ENG-1:0]                  overflow_pending_next;
  logic   [HARTS_PER_ENG-1:0]                  loss_pending_next;
  logic   [HARTS_PER_ENG-1:0][1:0]             dropped;

  // Space is judged on the level at the start of the cycle, so an entry that
  // the engine frees is offered again from the next cycle. Marks of a cycle go
  // on the last entry after that cycle's arrivals. The write enables come from
  // a registered one-hot tail and registered space flags, because they load
  // every entry bit and must not wait for the head pointer's add.
  logic [HARTS_PER_ENG-1:0][1:0] accepted;

  always_comb begin
    for (int h = 0; h < HARTS_PER_ENG; h++) begin
      logic       arrive0;
      logic       arrive1;
      logic       accept0;
      logic       accept1;
      logic [1:0] last;

      arrive0 = packet_hart[0][h];
      arrive1 = packet_hart[1][h];
      accept0 = arrive0 && !full[h];
      accept1 = arrive1 && !full[h] && !(one_free[h] && accept0);

      accepted[h] = 2'(accept0) + 2'(accept1);
      filled[h]   = level[h] + 3'(accepted[h]);
      last        = first[h] + filled[h][1:0] - 2'd1;
      dropped[h]  = 2'(arrive0 && !accept0) + 2'(arrive1 && !accept1);
      popping[h]  = pop && slot == 2'(h);

      overflow_mark_next[h] = overflow_mark[h];
      loss_mark_next[h]     = loss_mark[h];
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        write0[h][k] = accept0 && tail_select[h][k];
        write1[h][k] = accept1 && (accept0 ? tail_select[h][(k + QUEUE_DEPTH - 1) % QUEUE_DEPTH]
                                           : tail_select[h][k]);
        if (write0[h][k] || write1[h][k]) begin
          overflow_mark_next[h][k] = 1'b0;
          loss_mark_next[h][k]     = 1'b0;
        end
        if (filled[h] != 3'd0 && last == 2'(k)) begin
          if (dropped[h] != 2'd0) begin
            overflow_mark_next[h][k] = 1'b1;
          end
          if (loss) begin
            loss_mark_next[h][k] = 1'b1;
          end
        end
      end

      // A popped packet's marks are sent in the hart's next slot
      overflow_pending_next[h] = overflow_pending[h] && !(clear_marks && slot == 2'(h));
      loss_pending_next[h]     = loss_pending[h] && !(clear_marks && slot == 2'(h));
      if (loss && filled[h] == 3'd0) begin
        loss_pending_next[h] = 1'b1;
      end
      if (popping[h] && overflow_mark_next[h][first[h]]) begin
        overflow_pending_next[h] = 1'b1;
      end
      if (popping[h] && loss_mark_next[h][first[h]]) begin
        loss_pending_next[h] = 1'b1;
      end
    end
  end

  // Next head, with this cycle's arrivals, kept or popped. The engine picks
  // one with its pop, which it decides late in stage N.
  function automatic logic [1:0] format_at(int h, logic [1:0] position);
    logic [1:0] format;
    format = entry[h][position].format;
    if (write1[h][position]) begin
      format = arriving[1].format;
    end else if (write0[h][position]) begin
      format = arriving[0].format;
    end
    return format;
  endfunction

  always_comb begin
    for (int h = 0; h < HARTS_PER_ENG; h++) begin
      logic overflow_kept;
      logic loss_kept;

      overflow_kept = overflow_pending[h] && !(clear_marks && slot == 2'(h));
      loss_kept     = loss_pending[h] && !(clear_marks && slot == 2'(h))
                   || loss && level[h] == 3'd0 && accepted[h] == 2'd0;

      kept_valid[h]    = level[h] != 3'd0 || accepted[h] != 2'd0;
      kept_sync[h]     = format_at(h, first[h]) == SYNC;
      kept_marked[h]   = overflow_kept || loss_kept;
      popped_valid[h]  = !(level[h] == 3'd1 && accepted[h] == 2'd0 || level[h] == 3'd0 && accepted[h] == 2'd1);
      popped_sync[h]   = format_at(h, first[h] + 2'd1) == SYNC;
      // A hart pops only with a head, so its first entry is not written this
      // cycle, and it gets this cycle's marks only as the last packet
      popped_marked[h] = kept_marked[h] || overflow_mark[h][first[h]] || loss_mark[h][first[h]]
                      || level[h] == 3'd1 && accepted[h] == 2'd0 && (dropped[h] != 2'd0 || loss);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first            <= '0;
      level            <= '0;
      overflow_mark    <= '0;
      loss_mark        <= '0;
      overflow_pending <= '0;
      loss_pending     <= '0;
    end else begin
      for (int h = 0; h < HARTS_PER_ENG; h++) begin
        first[h] <= first[h] + 2'(popping[h]);
        level[h] <= filled[h] - 3'(popping[h]);
      end
      overflow_mark    <= overflow_mark_next;
      loss_mark        <= loss_mark_next;
      overflow_pending <= overflow_pending_next;
      loss_pending     <= loss_pending_next;
    end
  end

  // Tail and space flags, kept in step with first and level
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int h = 0; h < HARTS_PER_ENG; h++) begin
        tail_select[h] <= QUEUE_DEPTH'(1);
      end
      full     <= '0;
      one_free <= '0;
    end else begin
      for (int h = 0; h < HARTS_PER_ENG; h++) begin
        logic [2:0] level_next;

        level_next = filled[h] - 3'(popping[h]);
        case (accepted[h])
          2'd1:    tail_select[h] <= {tail_select[h][QUEUE_DEPTH-2:0], tail_select[h][QUEUE_DEPTH-1]};
          2'd2:    tail_select[h] <= {tail_select[h][QUEUE_DEPTH-3:0], tail_select[h][QUEUE_DEPTH-1:QUEUE_DEPTH-2]};
          default: tail_select[h] <= tail_select[h];
        endcase
        full[h]     <= level_next == 3'(QUEUE_DEPTH);
        one_free[h] <= level_next == 3'(QUEUE_DEPTH - 1);
      end
    end
  end

  // The entries run on a clock gate that opens only for a write. Each entry
  // keeps its own write enable in the data path as well, so it holds its value
  // while test_mode forces the gate open.
  assign entry_write = |write0 || |write1;

  always_ff @(posedge entry_clk) begin
    for (int h = 0; h < HARTS_PER_ENG; h++) begin
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (write1[h][k]) begin
          entry[h][k] <= arriving[1];
        end else if (write0[h][k]) begin
          entry[h][k] <= arriving[0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  always_comb begin
    drops = '0;
    for (int h = 0; h < HARTS_PER_ENG; h++) begin
      entry_t head;
      head = entry[h][first[h]];
      drops = drops + dropped[h];
      head_valid[h]      = level[h] != 3'd0;
      head_format[h]     = head.format;
      head_count[h]      = head.count;
      head_branches[h]   = head.branches;
      head_map[h]        = head.map;
      head_diff_units[h] = head.diff_units;
      if (head.format == SYNC) begin
        head_address[h] = {head.count, head.address};
      end else begin
        head_address[h] = {{16{head.address[47]}}, head.address};
      end
    end
  end

  assign busy = |head_valid || |overflow_pending || |loss_pending;

endmodule
