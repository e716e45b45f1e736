// =============================================================================
// tdec_config.sv : in-band commands, registers and code-map writes
// =============================================================================

module tdec_config
  import tdec_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      rst_n,

  input  logic [63:0]               cfg_tdata,
  input  logic                      cfg_tlast,
  input  logic                      cfg_tvalid,
  output logic                      cfg_tready,

  output logic                      write_valid,
  output logic [9:0]                write_index,
  output logic [63:0]               write_data,
  input  logic                      write_grant,

  output group_t                    group,
  output logic                      group_valid,
  input  logic                      group_pop,

  input  logic [ENGINES-1:0][3:0]   hart_sync,
  input  logic [ENGINES-1:0][31:0]  blocks,
  output logic [ENGINES-1:0]        blocks_clear,
  output logic [ENGINES-1:0]        engine_access,
  input  logic [ENGINES-1:0][1:0]   drops,

  input  logic [LANES-1:0]          overflow_event,
  input  logic                      aligned,
  input  logic                      align_lost,
  input  logic                      framing_error,
  input  logic [1:0]                bad_hart,

  input  logic                      column_valid,
  input  logic                      column_offered
);

  localparam int RECORD_DEPTH = 4;
  localparam int LINK_EVENTS  = 4;

  localparam logic [63:0] ID_VALUE = {32'd0, 8'(HARTS), 4'd1, 4'(ENGINES), 16'h7DEC};

  typedef enum logic [1:0] {
    IDLE,
    WRITE_DATA,
    LOAD,
    DISCARD
  } state_t;

  // ---------------------------------------------------------------------------
  // Input buffer
  // ---------------------------------------------------------------------------
  // The port entry loads only while ready is high. Ready is registered, so it
  // falls as soon as both entries could be full in the next cycle.
  logic        ready;
  logic        port_valid;
  logic [63:0] port_data;
  logic        port_last;
  logic        held_valid;
  logic [63:0] held_data;
  logic        held_last;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        consume;
  logic        port_free;
  logic        port_keep;
  logic        held_next;

  assign head_valid = held_valid || port_valid;
  assign head_data  = held_valid ? held_data : port_data;
  assign head_last  = held_valid ? held_last : port_last;

  assign port_free = !held_valid || consume;
  assign port_keep = port_valid && !port_free;
  assign held_next = held_valid ? (!consume || port_valid) : (port_valid && !consume);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready      <= 1'b0;
      port_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      ready      <= !held_next || (!ready && !port_keep);
      port_valid <= ready ? cfg_tvalid : port_keep;
      held_valid <= held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ready) begin
      port_data <= cfg_tdata;
      port_last <= cfg_tlast;
    end
    if (port_valid && (held_valid ? consume : !consume)) begin
      held_data <= port_data;
      held_last <= port_last;
    end
  end

  assign cfg_tready = ready && rst_n;

  // ---------------------------------------------------------------------------
  // Record queue space
  // ---------------------------------------------------------------------------
  // Link errors of the previous cycle go first and are dropped when the queue
  // is full. A command waits until its own record fits behind them.
  logic [LINK_EVENTS-1:0] link_event;
  logic [2:0]             record_count;
  logic [2:0]             record_free;
  logic [2:0]             link_pending;
  logic                   command_fits;

  // Stream order within a cycle. The parser's errors come from columns ahead
  // of the marker column whose loss is seen in the same cycle, and its
  // rejected packets lie ahead of its framing error.
  always_ff @(posedge clk) begin
    if (reset) begin
      link_event <= '0;
    end else begin
      link_event <= {align_lost, framing_error, bad_hart};
    end
  end

  assign record_free  = 3'(RECORD_DEPTH) - record_count;
  assign link_pending = 3'(link_event[0]) + 3'(link_event[1]) + 3'(link_event[2]) + 3'(link_event[3]);
  assign command_fits = record_free > link_pending;

  // ---------------------------------------------------------------------------
  // Command decoder
  // ---------------------------------------------------------------------------
  state_t     state;
  logic [7:0] register_address;
  logic [9:0] load_index;
  logic [7:0] opcode;
  logic       write_free;
  logic       needs_record;
  logic       needs_write;
  logic       register_write;
  logic       read_now;
  logic       error_now;
  logic [1:0] error_code;
  state_t     state_next;

  assign opcode = head_data[63:56];

  always_comb begin
    needs_record   = 1'b0;
    needs_write    = 1'b0;
    register_write = 1'b0;
    read_now       = 1'b0;
    error_now      = 1'b0;
    error_code     = CFG_BAD_OPCODE[1:0];
    state_next     = state;

    case (state)
      IDLE: begin
        if (opcode == OP_WRITE) begin
          if (head_last) begin
            error_now  = 1'b1;
            error_code = CFG_BAD_LENGTH[1:0];
          end else begin
            state_next = WRITE_DATA;
          end
        end else if (opcode == OP_READ) begin
          if (head_last) begin
            read_now = 1'b1;
          end else begin
            error_now  = 1'b1;
            error_code = CFG_BAD_LENGTH[1:0];
            state_next = DISCARD;
          end
        end else if (opcode == OP_LOAD) begin
          if (head_last) begin
            error_now  = 1'b1;
            error_code = CFG_BAD_LENGTH[1:0];
          end else begin
            state_next = LOAD;
          end
        end else begin
          error_now = 1'b1;
          if (!head_last) begin
            state_next = DISCARD;
          end
        end
      end

      WRITE_DATA: begin
        if (head_last) begin
          register_write = 1'b1;
          state_next     = IDLE;
        end else begin
          error_now  = 1'b1;
          error_code = CFG_BAD_LENGTH[1:0];
          state_next = DISCARD;
        end
      end

      LOAD: begin
        needs_write = 1'b1;
        if (head_last) begin
          state_next = IDLE;
        end
      end

      default: begin
        if (head_last) begin
          state_next = IDLE;
        end
      end
    endcase

    needs_record = read_now || error_now;
  end

  assign consume = head_valid
                && (!needs_record || command_fits)
                && (!needs_write || write_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else if (consume) begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && state == IDLE) begin
      register_address <= head_data[7:0];
      load_index       <= head_data[9:0];
    end else if (consume && state == LOAD) begin
      load_index <= load_index + 10'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Code-map write queue
  // ---------------------------------------------------------------------------
  // A load beat is taken while the second entry is free, and the grant only
  // advances the queue. The arbitration then reaches the two valid flops and
  // the head index in its own cycle, and never the command accept.
  logic        write_next_valid;
  logic [9:0]  write_next_index;
  logic [63:0] write_recent_data;
  logic [63:0] write_older_data;
  logic        write_push;

  assign write_free = !write_next_valid;
  assign write_push = consume && needs_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid      <= 1'b0;
      write_next_valid <= 1'b0;
    end else if (write_grant) begin
      write_valid      <= write_next_valid || write_push;
      write_next_valid <= 1'b0;
    end else if (write_push) begin
      write_valid      <= 1'b1;
      write_next_valid <= write_valid;
    end
  end

  // Head index in its own flops, so the bank select starts at a register. A
  // free entry follows load_index and needs no push term.
  always_ff @(posedge clk) begin
    if (write_grant && write_next_valid) begin
      write_index <= write_next_index;
    end else if (write_grant || !write_valid) begin
      write_index <= load_index;
    end
    if (!write_next_valid) begin
      write_next_index <= load_index;
    end
  end

  // Data of the last two beats taken. The older one is the head's while two
  // entries wait, so the grant loads none of these flops.
  always_ff @(posedge clk) begin
    if (write_push) begin
      write_recent_data <= head_data;
    end
    if (!write_next_valid) begin
      write_older_data <= write_recent_data;
    end
  end

  assign write_data = write_next_valid ? write_older_data : write_recent_data;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic [7:0]  status_flags;
  logic [7:0]  status_set;
  logic [7:0]  status_clear;
  logic [3:0]  drops_cycle;
  logic [3:0]  drops_pending;
  logic [31:0] drops_total;
  logic [32:0] drops_sum;
  logic        write_status;
  logic        write_drops;
  logic        config_error;

  assign write_status = register_write && register_address == REG_STATUS;
  assign write_drops  = register_write && register_address == REG_DROPS;
  assign config_error = consume && error_now;

  // Sticky flags without bit 4, which is the live aligned flag
  assign status_set   = {config_error, link_event[0], link_event[2], link_event[3], overflow_event};
  assign status_clear = (consume && write_status) ? {head_data[8:5], head_data[3:0]} : 8'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_flags <= '0;
    end else begin
      status_flags <= (status_flags & ~status_clear) | status_set;
    end
  end

  // Drops are summed one cycle ahead of the 32-bit add
  always_comb begin
    drops_cycle = 4'd0;
    for (int e = 0; e < ENGINES; e++) begin
      drops_cycle = drops_cycle + 4'(drops[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drops_pending <= '0;
    end else begin
      drops_pending <= drops_cycle;
    end
  end

  assign drops_sum = {1'b0, drops_total} + 33'(drops_pending);

  // A clear keeps the drops of its own cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      drops_total <= '0;
    end else if (consume && write_drops) begin
      drops_total <= 32'(drops_pending);
    end else if (drops_sum[32]) begin
      drops_total <= '1;
    end else begin
      drops_total <= drops_sum[31:0];
    end
  end

  // Parser rate counters
  logic [31:0] offered_count;
  logic [31:0] columns_count;
  logic        write_offered;
  logic        write_columns;

  assign write_offered = consume && register_write && register_address == REG_OFFERED;
  assign write_columns = consume && register_write && register_address == REG_COLUMNS;

  // Columns are counted a cycle after they are offered or taken. One in the
  // cycle of a clear is dropped, as the clear would have dropped it.
  logic count_offered;
  logic count_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_offered <= 1'b0;
      count_taken   <= 1'b0;
    end else begin
      count_offered <= column_offered && !write_offered;
      count_taken   <= column_valid && !write_columns;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || write_offered) begin
      offered_count <= '0;
    end else if (count_offered) begin
      offered_count <= offered_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || write_columns) begin
      columns_count <= '0;
    end else if (count_taken) begin
      columns_count <= columns_count + 32'd1;
    end
  end

  // Each clear also opens the engine's clock gate for its one cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      blocks_clear <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        blocks_clear[e] <= consume && register_write && register_address == REG_BLOCKS + 8'(e);
      end
    end
  end

  assign engine_access = blocks_clear;

  // ---------------------------------------------------------------------------
  // Register read
  // ---------------------------------------------------------------------------
  logic [7:0]  read_address;
  logic [63:0] read_data;
  logic        read_found;

  assign read_address = head_data[7:0];

  // A counter whose clear is still on its way reads as cleared
  always_comb begin
    read_data  = 64'd0;
    read_found = 1'b1;
    case (read_address)
      REG_ID:     read_data = ID_VALUE;
      REG_STATUS: read_data = {55'd0, status_flags[7:4], aligned, status_flags[3:0]};
      REG_SYNC:   read_data = 64'(hart_sync);
      REG_DROPS:   read_data = {32'd0, drops_total};
      REG_OFFERED: read_data = {32'd0, offered_count};
      REG_COLUMNS: read_data = {32'd0, columns_count};
      default:    read_found = 1'b0;
    endcase
    for (int e = 0; e < ENGINES; e++) begin
      if (read_address == REG_BLOCKS + 8'(e)) begin
        read_found = 1'b1;
        read_data  = blocks_clear[e] ? 64'd0 : {32'd0, blocks[e]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record queue
  // ---------------------------------------------------------------------------
  // Entries hold a control record's class, code and read data
  logic [RECORD_DEPTH-1:0][1:0]  entry_class;
  logic [RECORD_DEPTH-1:0][1:0]  entry_code;
  logic [RECORD_DEPTH-1:0][63:0] entry_data;
  logic [1:0]                    record_read;
  logic [1:0]                    record_write;
  logic [LINK_EVENTS:0]          push_valid;
  logic [LINK_EVENTS:0][1:0]     push_class;
  logic [LINK_EVENTS:0][1:0]     push_code;
  logic [2:0]                    push_position [LINK_EVENTS+1];
  logic [LINK_EVENTS:0]          push_taken;
  logic [2:0]                    push_count;
  logic                          response;

  // Link errors first, in stream order, then the command's own record. Only
  // a read response uses the data, so every push takes read_data.
  localparam logic [LINK_EVENTS-1:0][1:0] LINK_CODE = {2'd1, 2'd2, 2'd3, 2'd3};

  always_comb begin
    for (int i = 0; i < LINK_EVENTS; i++) begin
      push_valid[i] = link_event[i];
      push_class[i] = CTL_LINK_ERROR[1:0];
      push_code[i]  = LINK_CODE[i];
    end
    push_valid[LINK_EVENTS] = consume && needs_record;
    push_class[LINK_EVENTS] = read_now ? CTL_RESPONSE[1:0] : CTL_CONFIG_ERROR[1:0];
    push_code[LINK_EVENTS]  = read_now ? {1'b0, !read_found} : error_code;

    push_count = 3'd0;
    for (int i = 0; i <= LINK_EVENTS; i++) begin
      push_position[i] = push_count;
      push_taken[i]    = push_valid[i] && push_count < record_free;
      if (push_taken[i]) begin
        push_count = push_count + 3'd1;
      end
    end
  end

  // Every push of a cycle takes the same read data, so a free entry loads it
  // in every cycle and its load enable waits for no push decision
  logic [RECORD_DEPTH-1:0] entry_held;
  logic [RECORD_DEPTH-1:0] entry_written;

  always_comb begin
    entry_written = '0;
    for (int e = 0; e < RECORD_DEPTH; e++) begin
      for (int i = 0; i <= LINK_EVENTS; i++) begin
        if (push_taken[i] && 2'(record_write + push_position[i][1:0]) == 2'(e)) begin
          entry_written[e] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < RECORD_DEPTH; e++) begin
      for (int i = 0; i <= LINK_EVENTS; i++) begin
        if (push_taken[i] && 2'(record_write + push_position[i][1:0]) == 2'(e)) begin
          entry_class[e] <= push_class[i];
          entry_code[e]  <= push_code[i];
        end
      end
      if (!entry_held[e]) begin
        entry_data[e] <= read_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_held <= '0;
    end else begin
      for (int e = 0; e < RECORD_DEPTH; e++) begin
        entry_held[e] <= entry_held[e] && !(group_pop && record_read == 2'(e)) || entry_written[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_read  <= '0;
      record_write <= '0;
      record_count <= '0;
    end else begin
      record_read  <= record_read + 2'(group_pop);
      record_write <= record_write + push_count[1:0];
      record_count <= record_count + push_count - 3'(group_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Head group
  // ---------------------------------------------------------------------------
  assign response = entry_class[record_read] == CTL_RESPONSE[1:0];

  assign group_valid  = record_count != 3'd0;
  assign group.length = response ? 3'd5 : 3'd1;
  assign group.first  = 6'b000001;
  assign group.slots  = {16'd0, entry_data[record_read], REC_CONTROL, 4'd0, 2'b00, entry_class[record_read], 3'b000, entry_code[record_read]};

endmodule
