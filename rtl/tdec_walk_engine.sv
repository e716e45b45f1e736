// =============================================================================
// tdec_walk_engine.sv : four interleaved harts walking the code map
// =============================================================================

module tdec_walk_engine
  import tdec_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                     clk,
  input  logic                     entry_clk,
  input  logic [RECORD_DEPTH-1:0]  record_clk,
  input  logic                     reset,

  input  packet_t [1:0]            packet,
  input  logic [1:0][HARTS_PER_ENG-1:0] packet_hart,
  input  logic                     loss,
  output logic [1:0]               drops,
  output logic                     entry_write,
  output logic [RECORD_DEPTH-1:0]  record_load,

  output logic                     req_valid,
  output logic [9:0]               req_index,
  output logic [1:0]               req_age,
  input  logic                     req_grant,
  input  logic [63:0]              rsp_data,

  output group_t                   group,
  output logic                     group_valid,
  input  logic                     group_pop,

  output logic [HARTS_PER_ENG-1:0] hart_sync,
  output logic [31:0]              blocks,
  input  logic                     blocks_clear,
  output logic                     busy
);

  localparam int RUN_LIMIT = 511;

  typedef enum logic [1:0] {
    KIND_MARK,
    KIND_SYNC,
    KIND_UNSYNCED,
    KIND_LOOKUP
  } kind_e;

  // ---------------------------------------------------------------------------
  // Hart queues
  // ---------------------------------------------------------------------------
  logic [HARTS_PER_ENG-1:0][1:0]  head_format;
  logic [HARTS_PER_ENG-1:0][15:0] head_count;
  logic [HARTS_PER_ENG-1:0][4:0]  head_branches;
  logic [HARTS_PER_ENG-1:0][30:0] head_map;
  logic [HARTS_PER_ENG-1:0][63:0] head_address;
  logic [HARTS_PER_ENG-1:0][1:0]  head_diff_units;
  logic [HARTS_PER_ENG-1:0]       overflow_pending;
  logic [HARTS_PER_ENG-1:0]       loss_pending;
  logic [HARTS_PER_ENG-1:0]       kept_valid;
  logic [HARTS_PER_ENG-1:0]       kept_sync;
  logic [HARTS_PER_ENG-1:0]       kept_marked;
  logic [HARTS_PER_ENG-1:0]       popped_valid;
  logic [HARTS_PER_ENG-1:0]       popped_sync;
  logic [HARTS_PER_ENG-1:0]       popped_marked;
  logic                           queue_busy;
  logic [1:0]                     n_hart;
  logic                           packet_done;
  logic                           marks_done;

  tdec_hart_queue u_hart_queue (
    .clk              (clk),
    .entry_clk        (entry_clk),
    .reset            (reset),
    .packet           (packet),
    .packet_hart      (packet_hart),
    .loss             (loss),
    .drops            (drops),
    .entry_write      (entry_write),
    .slot             (n_hart),
    .pop              (packet_done),
    .clear_marks      (marks_done),
    .head_format      (head_format),
    .head_count       (head_count),
    .head_branches    (head_branches),
    .head_map         (head_map),
    .head_address     (head_address),
    .head_diff_units  (head_diff_units),
    .overflow_pending (overflow_pending),
    .loss_pending     (loss_pending),
    .kept_valid       (kept_valid),
    .kept_sync        (kept_sync),
    .kept_marked      (kept_marked),
    .popped_valid     (popped_valid),
    .popped_sync      (popped_sync),
    .popped_marked    (popped_marked),
    .busy             (queue_busy)
  );

  // ---------------------------------------------------------------------------
  // Hart state
  // ---------------------------------------------------------------------------
  logic [HARTS_PER_ENG-1:0][63:0] address;
  logic [HARTS_PER_ENG-1:0]       in_sync;
  logic [HARTS_PER_ENG-1:0][1:0]  age;
  logic [HARTS_PER_ENG-1:0]       started;
  logic [HARTS_PER_ENG-1:0][15:0] remaining;
  logic [HARTS_PER_ENG-1:0][4:0]  position;
  logic [HARTS_PER_ENG-1:0][8:0]  run;

  assign hart_sync = in_sync;

  // ---------------------------------------------------------------------------
  // Stage I
  // ---------------------------------------------------------------------------
  // The hart in stage N is the hart of the next slot, so its request is
  // formed from its next state and leaves from flops in stage I.
  logic [1:0]  slot;
  logic        i_valid;
  kind_e       i_kind;
  logic        ahead_valid;
  kind_e       ahead_kind;
  logic        ahead_sync;
  logic [9:0]  ahead_index;
  logic        address_write;
  logic        sync_set;
  logic        out_of_sync;
  logic [63:0] next_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // Marks come before the head packet. The queue gives the head both kept
  // and popped, and the pop picks one last.
  logic ahead_head_valid;
  logic ahead_head_sync;
  logic ahead_marked;

  always_comb begin
    ahead_sync = in_sync[n_hart];
    if (sync_set) begin
      ahead_sync = 1'b1;
    end
    if (out_of_sync) begin
      ahead_sync = 1'b0;
    end

    if (packet_done) begin
      ahead_head_valid = popped_valid[n_hart];
      ahead_head_sync  = popped_sync[n_hart];
      ahead_marked     = popped_marked[n_hart];
    end else begin
      ahead_head_valid = kept_valid[n_hart];
      ahead_head_sync  = kept_sync[n_hart];
      ahead_marked     = kept_marked[n_hart];
    end

    ahead_valid = ahead_head_valid || ahead_marked;
    if (ahead_marked) begin
      ahead_kind = KIND_MARK;
    end else if (ahead_head_sync) begin
      ahead_kind = KIND_SYNC;
    end else if (ahead_sync) begin
      ahead_kind = KIND_LOOKUP;
    end else begin
      ahead_kind = KIND_UNSYNCED;
    end

    ahead_index = address_write ? next_address[10:1] : address[n_hart][10:1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      i_valid   <= 1'b0;
      i_kind    <= KIND_MARK;
      req_valid <= 1'b0;
    end else begin
      i_valid   <= ahead_valid;
      i_kind    <= ahead_kind;
      req_valid <= ahead_valid && ahead_kind == KIND_LOOKUP;
    end
  end

  always_ff @(posedge clk) begin
    req_index <= ahead_index;
    req_age   <= age[n_hart];
  end

  // ---------------------------------------------------------------------------
  // Stage R
  // ---------------------------------------------------------------------------
  logic       r_valid;
  logic       r_lost;
  kind_e      r_kind;
  logic [1:0] r_hart;

  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
      r_lost  <= 1'b0;
      r_kind  <= KIND_MARK;
      r_hart  <= 2'd3;
    end else begin
      r_valid <= i_valid;
      r_lost  <= req_valid && !req_grant;
      r_kind  <= i_kind;
      r_hart  <= slot;
    end
  end

  // The hart's head entry and state, final since its last stage N, are
  // selected here, so that stage T computes from registers alone. These
  // registers run on the engine gate's clock, because a pop changes the head
  // without an entry write.
  logic [HARTS_PER_ENG-1:0][63:0] stack_top;
  logic [HARTS_PER_ENG-1:0]       stack_empty;
  logic [63:0]                    t_start;
  logic [1:0]                     t_format;
  logic [15:0]                    t_count;
  logic [4:0]                     t_branches;
  logic [30:0]                    t_map;
  logic [63:0]                    t_packet_address;
  logic [1:0]                     t_diff_units;
  logic                           t_started;
  logic [15:0]                    t_remaining;
  logic [4:0]                     t_position;
  logic [8:0]                     t_run;
  logic                           t_stack_empty;

  always_ff @(posedge clk) begin
    t_start          <= address[r_hart];
    t_format         <= head_format[r_hart];
    t_count          <= head_count[r_hart];
    t_branches       <= head_branches[r_hart];
    t_map            <= head_map[r_hart];
    t_packet_address <= head_address[r_hart];
    t_diff_units     <= head_diff_units[r_hart];
    t_started        <= started[r_hart];
    t_remaining      <= remaining[r_hart];
    t_position       <= position[r_hart];
    t_run            <= run[r_hart];
    t_stack_empty    <= stack_empty[r_hart];
  end

  // ---------------------------------------------------------------------------
  // Stage T
  // ---------------------------------------------------------------------------
  logic       t_valid;
  logic       t_lost;
  kind_e      t_kind;
  logic [1:0] t_hart;
  logic       t_room;
  logic       t_go;
  logic [2:0] record_level;
  logic       n_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      t_valid <= 1'b0;
      t_lost  <= 1'b0;
      t_kind  <= KIND_MARK;
      t_hart  <= 2'd2;
    end else begin
      t_valid <= r_valid;
      t_lost  <= r_lost;
      t_kind  <= r_kind;
      t_hart  <= r_hart;
    end
  end

  // One free group with stage N's counted as taken, else replay
  assign t_room = record_level + 3'(n_valid) <= 3'(RECORD_DEPTH - 1);
  assign t_go   = t_valid && !t_lost && t_room;

  // Age: slots lost in a row, to arbitration or to replay
  always_ff @(posedge clk) begin
    if (reset) begin
      age <= '0;
    end else if (t_valid) begin
      if (t_go) begin
        age[t_hart] <= 2'd0;
      end else if (age[t_hart] != 2'd3) begin
        age[t_hart] <= age[t_hart] + 2'd1;
      end
    end
  end

  // Everything stage N needs, from the stage R registers and the entry
  logic [15:0] t_count_left;
  logic        t_entry_valid;
  logic [2:0]  t_entry_end;
  logic [5:0]  t_instructions;
  logic [7:0]  t_bytes;
  logic [20:0] t_offset;
  logic [24:0] t_tag;

  assign t_count_left   = t_started ? t_remaining : t_count;
  assign t_entry_valid  = rsp_data[63];
  assign t_entry_end    = rsp_data[62:60];
  assign t_instructions = rsp_data[59:54];
  assign t_bytes        = rsp_data[53:46];
  assign t_offset       = rsp_data[45:25];
  assign t_tag          = rsp_data[24:0];

  kind_e       n_kind;
  logic [2:0]  n_entry_end;
  logic [5:0]  n_instructions;
  logic        n_offset_negative;
  logic [63:0] n_start;
  logic [55:0] n_fall_high_up;
  logic [42:0] n_taken_high_up;
  logic [42:0] n_taken_high_down;
  logic [63:0] n_target;
  logic [15:0] n_remaining;
  logic [9:0]  n_run_sum;
  logic        n_map_bit;
  logic        n_map_empty;
  logic        n_address_packet;
  logic        n_stack_empty;
  logic [8:0]  n_run;
  logic [4:0]  n_position;
  logic [47:0] n_packet_address;
  logic [1:0]  n_diff_units;
  logic        n_hit;
  logic        n_last;
  logic        n_short;
  logic [8:0]  n_fall_low;
  logic [21:0] n_taken_low;

  always_ff @(posedge clk) begin
    if (reset) begin
      n_valid <= 1'b0;
      n_kind  <= KIND_MARK;
      n_hart  <= 2'd1;
    end else begin
      n_valid <= t_go;
      n_kind  <= t_kind;
      n_hart  <= t_hart;
    end
  end

  always_ff @(posedge clk) begin
    n_entry_end       <= t_entry_end;
    n_instructions    <= t_instructions;
    n_offset_negative <= t_offset[20];
    n_start           <= t_start;
    n_fall_high_up    <= t_start[63:8] + 56'd1;
    n_taken_high_up   <= t_start[63:21] + 43'd1;
    n_taken_high_down <= t_start[63:21] - 43'd1;
    n_remaining       <= t_count_left;
    n_map_bit         <= t_position != 5'd31 && t_map[t_position];
    n_map_empty       <= t_position >= t_branches;
    n_address_packet  <= t_format == FMT_ADDRESS[1:0];
    n_stack_empty     <= t_stack_empty;
    n_run             <= t_run;
    n_run_sum         <= 10'(t_run) + 10'(t_instructions);
    n_position        <= t_position;
    n_packet_address  <= t_packet_address[47:0];
    n_diff_units      <= t_diff_units;
    if (t_kind == KIND_SYNC) begin
      n_target <= t_packet_address;
    end else begin
      n_target <= t_start + t_packet_address;
    end
  end

  // The entry arrives late in stage T, so the low add of the taken target is
  // split in two halves with the upper one made for both carries
  logic [11:0] taken_lower;
  logic [10:0] taken_upper;
  logic [10:0] taken_upper_up;
  logic        taken_carry;

  assign taken_lower    = 12'(t_start[10:0]) + 12'(t_offset[10:0]);
  assign taken_carry    = taken_lower[11];
  assign taken_upper    = 11'(t_start[20:11]) + 11'(t_offset[20:11]);
  assign taken_upper_up = 11'(t_start[20:11]) + 11'(t_offset[20:11]) + 11'd1;

  // Entry checks and the low parts of both adds, which the entry's margin in
  // stage T can carry
  always_ff @(posedge clk) begin
    n_hit       <= t_entry_valid && t_tag == t_start[35:11] && t_entry_end != 3'd7;
    n_last      <= t_count_left == 16'(t_instructions);
    n_short     <= t_count_left < 16'(t_instructions);
    n_fall_low  <= 9'(t_start[7:0]) + 9'(t_bytes);
    n_taken_low <= {taken_carry ? taken_upper_up : taken_upper, taken_lower[10:0]};
  end

  // ---------------------------------------------------------------------------
  // Stage N: entry and walk checks
  // ---------------------------------------------------------------------------
  logic [2:0]  entry_end;
  logic [5:0]  entry_instructions;

  assign entry_end          = n_entry_end;
  assign entry_instructions = n_instructions;

  logic       is_lookup;
  logic       hit;
  logic       last;
  logic       packet_end;
  logic       branch_taken;
  logic       transfer;
  logic       fault;
  logic [4:0] fault_code;

  assign is_lookup    = n_valid && n_kind == KIND_LOOKUP;
  assign hit          = n_hit;
  assign last         = n_last;
  assign packet_end   = last && n_address_packet;
  assign branch_taken = entry_end == END_BRANCH && n_map_bit;
  assign transfer     = branch_taken || entry_end == END_JUMP || entry_end == END_CALL
                     || entry_end == END_RETURN;

  // First fault in the order of the fault table
  always_comb begin
    fault      = 1'b1;
    fault_code = ERR_MISS;
    if (!hit) begin
      fault_code = ERR_MISS;
    end else if (n_short) begin
      fault_code = ERR_COUNT;
    end else if (entry_end == END_BRANCH && n_map_empty) begin
      fault_code = ERR_MAP;
    end else if (entry_end == END_RETURN && n_stack_empty && !packet_end) begin
      fault_code = ERR_STACK;
    end else if ((entry_end == END_INDIRECT || entry_end == END_ICALL) && !packet_end) begin
      fault_code = ERR_INDIRECT;
    end else begin
      fault = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage N: next address
  // ---------------------------------------------------------------------------
  logic [63:0] fall_through;
  logic [63:0] taken_target;
  logic [42:0] taken_high;

  // Carry select: the low adds of stage T pick an upper part that stage T
  // incremented, decremented or kept
  assign fall_through = {n_fall_low[8] ? n_fall_high_up : n_start[63:8], n_fall_low[7:0]};

  always_comb begin
    if (n_taken_low[21] == n_offset_negative) begin
      taken_high = n_start[63:21];
    end else if (n_taken_low[21]) begin
      taken_high = n_taken_high_up;
    end else begin
      taken_high = n_taken_high_down;
    end
  end

  assign taken_target = {taken_high, n_taken_low[20:0]};

  // A sync packet's address waits in n_target. A refill reaches the stack top
  // before the hart's stage T, so stage N reads the top flops directly.
  always_comb begin
    if (packet_end || n_kind == KIND_SYNC) begin
      next_address = n_target;
    end else if (entry_end == END_RETURN) begin
      next_address = stack_top[n_hart];
    end else if (entry_end == END_JUMP || entry_end == END_CALL || branch_taken) begin
      next_address = taken_target;
    end else begin
      next_address = fall_through;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage N: hart updates
  // ---------------------------------------------------------------------------
  logic walked;
  logic stack_push;
  logic stack_pop;

  assign walked        = is_lookup && !fault;
  assign sync_set      = n_valid && n_kind == KIND_SYNC;
  assign out_of_sync   = (is_lookup && fault) || (n_valid && n_kind == KIND_MARK);
  assign address_write = is_lookup || sync_set;
  assign packet_done   = (is_lookup && (fault || last))
                      || (n_valid && (n_kind == KIND_SYNC || n_kind == KIND_UNSYNCED));
  assign marks_done    = n_valid && n_kind == KIND_MARK;
  assign stack_push    = walked && (entry_end == END_CALL || entry_end == END_ICALL);
  assign stack_pop     = walked && entry_end == END_RETURN && !n_stack_empty;

  logic [9:0]  run_sum;
  logic        run_split;
  logic [8:0]  run_next;
  logic        run_close;
  logic [2:0]  run_type;

  assign run_sum   = n_run_sum;
  assign run_split = run_sum > 10'(RUN_LIMIT);
  assign run_next  = run_split ? 9'(entry_instructions) : run_sum[8:0];
  assign run_close = transfer || last;

  always_comb begin
    if (packet_end) begin
      run_type = REC_RUN_PACKET;
    end else if (transfer) begin
      run_type = entry_end;
    end else begin
      run_type = REC_RUN_CONTINUE;
    end
  end

  // Faulted lookups write a don't-care address, since the hart leaves sync
  always_ff @(posedge clk) begin
    for (int h = 0; h < HARTS_PER_ENG; h++) begin
      if (address_write && n_hart == 2'(h)) begin
        address[h] <= next_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_sync  <= '0;
      started  <= '0;
      position <= '0;
      run      <= '0;
    end else begin
      if (sync_set) begin
        in_sync[n_hart] <= 1'b1;
      end
      if (out_of_sync) begin
        in_sync[n_hart] <= 1'b0;
      end
      if (is_lookup) begin
        started[n_hart]  <= walked && !last;
        position[n_hart] <= (fault || last) ? 5'd0 : n_position + 5'(entry_end == END_BRANCH);
        run[n_hart]      <= (fault || run_close) ? 9'd0 : run_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (is_lookup) begin
      remaining[n_hart] <= n_remaining - 16'(entry_instructions);
    end
  end

  // Blocks walked without a fault, counted a cycle later. A walk in the cycle
  // of a clear is dropped, as the clear would have dropped it.
  logic block_walked;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_walked <= 1'b0;
    end else begin
      block_walked <= walked && !blocks_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || blocks_clear) begin
      blocks <= '0;
    end else if (block_walked) begin
      blocks <= blocks + 32'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Return stacks
  // ---------------------------------------------------------------------------
  logic stack_busy;

  tdec_return_stack u_return_stack (
    .clk       (clk),
    .reset     (reset),
    .slot      (n_hart),
    .push      (stack_push),
    .pop       (stack_pop),
    .clear     (out_of_sync),
    .push_data (fall_through),
    .top       (stack_top),
    .empty     (stack_empty),
    .busy      (stack_busy)
  );

  // ---------------------------------------------------------------------------
  // Stage N: record group
  // ---------------------------------------------------------------------------
  logic [3:0]  record_hart;
  logic [15:0] split_slot;
  logic [15:0] run_slot;
  logic [15:0] address_slot;
  logic [1:0]  diff_units;
  group_t      group_new;

  assign record_hart = {2'(INDEX), n_hart};
  assign diff_units  = n_diff_units;

  function automatic logic [15:0] error_slot(logic [3:0] hart, logic [4:0] code);
    return {REC_CONTROL, hart, CTL_HART_ERROR, code};
  endfunction

  assign split_slot   = {REC_RUN_CONTINUE, record_hart, n_run};
  assign run_slot     = {run_type, record_hart, run_next};
  assign address_slot = {REC_ADDRESS, record_hart, 7'd0, diff_units};

  logic [79:0] tail;
  logic [2:0]  tail_length;
  logic [4:0]  tail_first;

  // Run, then address record, shifted up one slot behind a split run
  always_comb begin
    tail        = '0;
    tail_length = 3'd0;
    tail_first  = 5'd0;
    if (run_close) begin
      tail[15:0]    = run_slot;
      tail_length   = 3'd1;
      tail_first[0] = 1'b1;
    end
    if (packet_end) begin
      tail[79:16]   = {n_packet_address, address_slot};
      tail_length   = 3'd2 + 3'(diff_units);
      tail_first[1] = 1'b1;
    end
  end

  always_comb begin
    group_new = '0;
    if (n_valid) begin
      unique case (n_kind)
        KIND_MARK: begin
          // Overflow ahead of loss when one packet carries both
          if (overflow_pending[n_hart] && loss_pending[n_hart]) begin
            group_new.length = 3'd2;
            group_new.first  = 6'b000011;
            group_new.slots  = {64'd0, error_slot(record_hart, ERR_LOSS),
                                error_slot(record_hart, ERR_OVERFLOW)};
          end else begin
            group_new.length = 3'd1;
            group_new.first  = 6'b000001;
            group_new.slots[15:0] = overflow_pending[n_hart] ? error_slot(record_hart, ERR_OVERFLOW)
                                                             : error_slot(record_hart, ERR_LOSS);
          end
        end

        KIND_SYNC: begin
          group_new.length = 3'd5;
          group_new.first  = 6'b000001;
          group_new.slots  = {16'd0, n_target, REC_ADDRESS, record_hart, 9'h00C};
        end

        KIND_UNSYNCED: begin
          group_new.length      = 3'd1;
          group_new.first       = 6'b000001;
          group_new.slots[15:0] = error_slot(record_hart, ERR_UNSYNCED);
        end

        KIND_LOOKUP: begin
          if (fault) begin
            group_new.length      = 3'd1;
            group_new.first       = 6'b000001;
            group_new.slots[15:0] = error_slot(record_hart, fault_code);
          end else begin
            if (run_split) begin
              group_new.slots  = {tail, split_slot};
              group_new.length = tail_length + 3'd1;
              group_new.first  = {tail_first, 1'b1};
            end else begin
              group_new.slots  = {16'd0, tail};
              group_new.length = tail_length;
              group_new.first  = {1'b0, tail_first};
            end
          end
        end

        default: begin
          group_new = '0;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Record queue
  // ---------------------------------------------------------------------------
  // A ring, so that the formatter's late pop moves only the pointers
  group_t [RECORD_DEPTH-1:0] record;
  logic [1:0]                record_read;
  logic [1:0]                record_write;
  logic                      record_push;
  logic                      record_pop;

  assign record_push = group_new.length != 3'd0;
  assign record_pop  = group_pop && record_level != 3'd0;

  // The pop comes last, from the formatter's choice, and only selects
  logic [2:0] level_kept;
  logic [2:0] level_popped;

  assign level_kept   = record_level + 3'(record_push);
  assign level_popped = record_level + 3'(record_push) - 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_level <= '0;
      record_read  <= '0;
      record_write <= '0;
    end else begin
      record_level <= record_pop ? level_popped : level_kept;
      record_read  <= record_pop ? record_read + 2'd1 : record_read;
      record_write <= record_write + 2'(record_push);
    end
  end

  // Stage T lets a lookup on only with a free group, so the write slot is free
  // whenever stage N holds one, and its group may be written unconditionally.
  // Each entry runs on a gate of its own that opens with its load, and keeps
  // the load in its data logic, so it holds while test_mode forces the gate.
  for (genvar entry = 0; entry < RECORD_DEPTH; entry++) begin : g_record
    assign record_load[entry] = n_valid && record_write == 2'(entry);

    always_ff @(posedge record_clk[entry]) begin
      if (record_load[entry]) begin
        record[entry] <= group_new;
      end
    end
  end

  assign group       = record[record_read];
  assign group_valid = record_level != 3'd0;

  // ---------------------------------------------------------------------------
  // Clock gate request
  // ---------------------------------------------------------------------------
  assign busy = queue_busy || i_valid || r_valid || t_valid || n_valid || stack_busy || group_valid;

endmodule
