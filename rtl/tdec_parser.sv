// =============================================================================
// tdec_parser.sv : packet boundaries and fields from the aligned stream
// =============================================================================

module tdec_parser
  import tdec_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          test_mode,
  input  logic          aligned,
  input  logic          column_valid,
  input  logic [127:0]  column_data,
  input  logic          column_start,
  output logic          column_ready,
  output packet_t [1:0] packet,
  output logic [1:0][HARTS-1:0] packet_hart,
  output logic          framing_error,
  output logic [1:0]    bad_hart
);

  localparam int SLOTS = 4;
  localparam int UNITS = SLOTS * 8;

  // Packet header at one unit, decoded as its column is written. A packet
  // spans when it continues into the next column, and crosses when the packet
  // after it starts there (a pad always crosses).
  typedef struct packed {
    logic       pad;
    logic       bad;
    logic       spans;
    logic       crosses;
    logic       count_next;
    logic [2:0] end_offset;
  } header_t;

  // ---------------------------------------------------------------------------
  // Column store
  // ---------------------------------------------------------------------------
  // Columns are written once into a ring of four slots. The parse position is
  // always in the head slot and the window is the head slot and the next one.
  // A slot freed in one cycle is not written again before the next cycle ends,
  // so the extract stage reads its packets from the ring a cycle later.
  logic [SLOTS-1:0][127:0]  slot_data;
  logic [SLOTS-1:0]         slot_valid;
  logic [SLOTS-1:0]         slot_start;
  logic [SLOTS-1:0]         slot_zero;
  header_t [SLOTS-1:0][7:0] slot_header;
  header_t [SLOTS-1:0][7:0] slot_second;
  logic [UNITS-1:0][15:0]   ring_unit;
  logic [SLOTS-1:0]         head_select;
  logic [SLOTS-1:0]         tail_select;
  logic [7:0]               unit_select;
  logic [UNITS-1:0]         position;
  logic                     discarding;

  assign ring_unit = slot_data;

  // Room for the column in flight and the one that a pop now would send
  logic slots_three;

  always_comb begin
    slots_three = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!slot_valid[slot] && &(slot_valid | (SLOTS'(1) << slot))) begin
        slots_three = 1'b1;
      end
    end
  end

  assign column_ready = !(&slot_valid) && !(column_valid && slots_three);

  // ---------------------------------------------------------------------------
  // Header decode of the incoming column
  // ---------------------------------------------------------------------------
  logic [7:0][15:0] column_unit;
  header_t [7:0]    column_header;

  assign column_unit = column_data;

  for (genvar offset = 0; offset < 8; offset++) begin : g_header
    logic [3:0] format;
    logic [2:0] size;
    logic [4:0] branches;
    logic       pad;
    logic       two_map_units;
    logic       count_zero;
    logic       header_bad;
    logic [4:0] packet_end;

    assign format        = column_unit[offset][3:0];
    assign size          = column_unit[offset][10:8];
    assign branches      = column_unit[offset][15:11];
    assign pad           = format == FMT_PAD;
    assign two_map_units = branches > 5'd16;

    // The count of a header at unit 7 is unit 0 of the next column
    if (offset < 7) begin : g_count
      assign count_zero = format != FMT_SYNC && column_unit[offset + 1] == '0;
    end else begin : g_count_next
      assign count_zero = 1'b0;
    end

    always_comb begin
      case (format)
        FMT_SYNC:    header_bad = size != 3'd2 || branches != '0;
        FMT_BRANCH:  header_bad = size != {2'b0, two_map_units};
        FMT_ADDRESS: header_bad = size < {2'b0, two_map_units} + 3'd1
                               || size > {2'b0, two_map_units} + 3'd3;
        default:     header_bad = format != FMT_PAD;
      endcase
    end

    assign packet_end = 5'(offset) + {2'b0, size} + 5'd3;

    assign column_header[offset].pad        = pad;
    assign column_header[offset].bad        = !pad && (header_bad || count_zero);
    assign column_header[offset].spans      = !pad && packet_end > 5'd8;
    assign column_header[offset].crosses    = pad || packet_end >= 5'd8;
    assign column_header[offset].count_next = offset == 7 && !pad && format != FMT_SYNC;
    assign column_header[offset].end_offset = pad ? 3'd0 : packet_end[2:0];
  end

  // ---------------------------------------------------------------------------
  // Header of the packet behind each unit's packet
  // ---------------------------------------------------------------------------
  // It is looked up in the column itself as that column is written. A packet
  // that crosses gets the header in the next column when that column is
  // written into the following slot, from a copy of the previous column's
  // packet ends. The copy and the slot differ only after a write outside
  // alignment, and that slot is then empty until it is written again.
  logic [7:0]       last_crosses;
  logic [7:0][2:0]  last_end;
  header_t [7:0]    same_second;
  header_t [7:0]    next_second;

  always_comb begin
    for (int offset = 0; offset < 8; offset++) begin
      same_second[offset] = column_header[column_header[offset].end_offset];
      next_second[offset] = column_header[last_end[offset]];
    end
  end

  always_ff @(posedge clk) begin
    if (column_valid) begin
      for (int offset = 0; offset < 8; offset++) begin
        last_crosses[offset] <= column_header[offset].crosses;
        last_end[offset]     <= column_header[offset].end_offset;
      end
    end
  end

  logic [SLOTS-1:0] slot_write;
  logic [SLOTS-1:0] second_write;
  logic [SLOTS-1:0] slot_clk;
  logic [SLOTS-1:0] second_clk;

  assign slot_write = tail_select & {SLOTS{column_valid}};

  // Slot clocks
  // A slot is clocked only when it is written, and its second headers also
  // when the next slot is. The writes stay in the data logic too, so a slot
  // holds while test_mode forces its gates open.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign second_write[slot] = slot_write[slot] || slot_write[(slot + 1) % SLOTS];

    tdec_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write[slot]),
      .test_enable (test_mode),
      .gated_clk   (slot_clk[slot])
    );

    tdec_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (second_write[slot]),
      .test_enable (test_mode),
      .gated_clk   (second_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      if (slot_write[slot]) begin
        slot_data[slot]   <= column_data;
        slot_start[slot]  <= column_start;
        slot_zero[slot]   <= column_unit[0] == '0;
        slot_header[slot] <= column_header;
      end
    end

    always_ff @(posedge second_clk[slot]) begin
      if (slot_write[slot]) begin
        slot_second[slot] <= same_second;
      end
      for (int offset = 0; offset < 8; offset++) begin
        if (slot_write[(slot + 1) % SLOTS] && last_crosses[offset]) begin
          slot_second[slot][offset] <= next_second[offset];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Boundary stage
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0] next_select;
  logic             head_valid;
  logic             head_start;
  logic             next_valid;
  logic             next_start;
  logic             next_zero;
  header_t          first;
  header_t          second;

  assign next_select = {head_select[SLOTS-2:0], head_select[SLOTS-1]};
  assign head_valid  = |(slot_valid & head_select);
  assign head_start  = |(slot_start & head_select);
  assign next_valid  = |(slot_valid & next_select);
  assign next_start  = |(slot_start & next_select);
  assign next_zero   = |(slot_zero & next_select);

  always_comb begin
    first  = '0;
    second = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int offset = 0; offset < 8; offset++) begin
        if (position[8 * slot + offset]) begin
          first  = first | slot_header[slot][offset];
          second = second | slot_second[slot][offset];
        end
      end
    end
  end

  // Packet pair at the parse position
  logic first_ready;
  logic first_error;
  logic take_first;
  logic second_ready;
  logic second_error;
  logic take_second;

  assign first_ready  = head_valid && (!first.spans || next_valid);
  assign first_error  = first_ready
                     && (first.bad || (first.count_next && next_zero) || (first.spans && next_start));
  assign take_first   = first_ready && !first_error;

  // A second packet behind a crossing one may not leave its column, so the
  // window never reaches a third column.
  assign second_ready = first.crosses ? next_valid && !second.spans : next_valid || !second.spans;
  assign second_error = second_ready
                     && (second.bad || (second.count_next && next_zero) || (second.spans && next_start));
  assign take_second  = take_first && second_ready && !second_error;

  // Next position
  logic [1:0]       advance;
  logic             discarding_next;
  logic [7:0]       unit_select_next;
  logic [SLOTS-1:0] head_select_next;

  // Discarding drops whole columns up to the next start column
  always_comb begin
    advance          = '0;
    discarding_next  = discarding;
    unit_select_next = unit_select;
    if (discarding) begin
      if (head_valid) begin
        if (head_start) begin
          discarding_next  = 1'b0;
          unit_select_next = 8'b1;
        end else begin
          advance = 2'd1;
        end
      end
    end else if (first_error) begin
      discarding_next = 1'b1;
      advance         = 2'd1;
    end else if (take_first && second_error) begin
      discarding_next = 1'b1;
      advance         = {1'b0, first.crosses} + 2'd1;
    end else if (take_second) begin
      advance          = {1'b0, first.crosses} + {1'b0, second.crosses};
      unit_select_next = 8'b1 << second.end_offset;
    end else if (take_first) begin
      advance          = {1'b0, first.crosses};
      unit_select_next = 8'b1 << first.end_offset;
    end
  end

  always_comb begin
    case (advance)
      2'd1:    head_select_next = next_select;
      2'd2:    head_select_next = {head_select[SLOTS-3:0], head_select[SLOTS-1:SLOTS-2]};
      default: head_select_next = head_select;
    endcase
  end

  // The ring slot and unit are held one-hot, and again as their product for
  // the header selection, so that no register of the position drives a wide
  // net.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_select  <= SLOTS'(1);
      tail_select  <= SLOTS'(1);
      slot_valid   <= '0;
      discarding   <= 1'b1;
      unit_select  <= 8'b1;
      position     <= UNITS'(1);
    end else if (!aligned) begin
      head_select <= tail_select;
      slot_valid  <= '0;
      discarding  <= 1'b1;
      unit_select <= 8'b1;
      for (int slot = 0; slot < SLOTS; slot++) begin
        position[8 * slot +: 8] <= {7'b0, tail_select[slot]};
      end
    end else begin
      head_select <= head_select_next;
      discarding  <= discarding_next;
      unit_select <= unit_select_next;
      for (int slot = 0; slot < SLOTS; slot++) begin
        position[8 * slot +: 8] <= unit_select_next & {8{head_select_next[slot]}};
      end
      if (column_valid) begin
        tail_select <= {tail_select[SLOTS-2:0], tail_select[SLOTS-1]};
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if ((advance != '0 && head_select[slot]) || (advance == 2'd2 && next_select[slot])) begin
          slot_valid[slot] <= 1'b0;
        end
        if (slot_write[slot]) begin
          slot_valid[slot] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Packet positions
  // ---------------------------------------------------------------------------
  logic             field_first;
  logic             field_second;
  logic             field_error;
  logic [UNITS-1:0] first_select;
  logic [UNITS-1:0] second_select;

  always_ff @(posedge clk) begin
    if (reset || !aligned || discarding) begin
      field_first  <= 1'b0;
      field_second <= 1'b0;
      field_error  <= 1'b0;
    end else begin
      field_first  <= take_first && !first.pad;
      field_second <= take_second && !second.pad;
      field_error  <= first_error || (take_first && second_error);
    end
  end

  // Ring unit at the start of each packet. A second packet lies in its own
  // column, so no field of a valid packet comes from its units past the
  // window, and they are not cleared.
  always_ff @(posedge clk) begin
    first_select <= position;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int offset = 0; offset < 8; offset++) begin
        second_select[8 * slot + offset] <= first.end_offset == 3'(offset)
                                         && (first.crosses ? next_select[slot] : head_select[slot]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Extract stage
  // ---------------------------------------------------------------------------
  logic             extract_first;
  logic             extract_second;
  logic             extract_error;
  logic [6:0][15:0] first_window;
  logic [6:0][15:0] second_window;
  logic [6:0][15:0] first_units;
  logic [6:0][15:0] second_units;

  always_ff @(posedge clk) begin
    if (reset || !aligned) begin
      extract_first  <= 1'b0;
      extract_second <= 1'b0;
      extract_error  <= 1'b0;
    end else begin
      extract_first  <= field_first;
      extract_second <= field_second;
      extract_error  <= field_error;
    end
  end

  always_comb begin
    first_window  = '0;
    second_window = '0;
    for (int start = 0; start < UNITS; start++) begin
      for (int index = 0; index < 7; index++) begin
        if (first_select[start]) begin
          first_window[index] = first_window[index] | ring_unit[(start + index) % UNITS];
        end
        if (second_select[start]) begin
          second_window[index] = second_window[index] | ring_unit[(start + index) % UNITS];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    first_units  <= first_window;
    second_units <= second_window;
  end

  // ---------------------------------------------------------------------------
  // Decode stage
  // ---------------------------------------------------------------------------
  packet_t first_fields;
  packet_t second_fields;
  logic    first_hart_ok;
  logic    second_hart_ok;
  logic    first_valid;
  logic    second_valid;

  function automatic packet_t decode(input logic [6:0][15:0] units);
    logic [3:0]  format;
    logic [2:0]  size;
    logic [4:0]  branches;
    logic        two_map_units;
    logic [30:0] map_raw;
    logic [30:0] map_mask;
    logic [1:0]  diff_units;
    logic [47:0] diff;
    packet_t     fields;

    format        = units[0][3:0];
    size          = units[0][10:8];
    branches      = units[0][15:11];
    two_map_units = branches > 5'd16;
    map_raw       = two_map_units ? {units[3][14:0], units[2]} : {15'b0, units[2]};
    map_mask      = ~(31'h7FFF_FFFF << branches);
    diff_units    = two_map_units ? 2'(size - 3'd1) : 2'(size);
    diff          = two_map_units ? {units[6], units[5], units[4]}
                                  : {units[5], units[4], units[3]};

    fields.hart       = units[0][7:4];
    fields.format     = format[1:0];
    fields.count      = units[1];
    fields.branches   = branches;
    fields.map        = map_raw & map_mask;
    fields.diff_units = format == FMT_ADDRESS ? diff_units : 2'd0;
    case (format)
      FMT_SYNC:    fields.address = {units[4], units[3], units[2], units[1]};
      FMT_ADDRESS: begin
        case (diff_units)
          2'd1:    fields.address = {{48{diff[15]}}, diff[15:0]};
          2'd2:    fields.address = {{32{diff[31]}}, diff[31:0]};
          default: fields.address = {{16{diff[47]}}, diff[47:0]};
        endcase
      end
      default:     fields.address = '0;
    endcase
    return fields;
  endfunction

  assign first_fields   = decode(first_units);
  assign second_fields  = decode(second_units);
  assign first_hart_ok  = {1'b0, first_fields.hart} < 5'(HARTS);
  assign second_hart_ok = {1'b0, second_fields.hart} < 5'(HARTS);
  assign first_valid    = extract_first && first_hart_ok;
  assign second_valid   = extract_second && second_hart_ok;

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  // Both packets of a cycle can be rejected, so bad_hart[1] marks a second
  // rejection. A framing error of the same cycle lies behind both in the
  // stream.
  logic first_bad;
  logic second_bad;

  assign first_bad  = extract_first && !first_hart_ok;
  assign second_bad = extract_second && !second_hart_ok;

  // A lone packet always leaves in slot 0. Each slot's hart leaves one-hot,
  // so that a hart queue takes its packets from one flop.
  always_ff @(posedge clk) begin
    if (reset || !aligned) begin
      packet_hart   <= '0;
      framing_error <= 1'b0;
      bad_hart      <= '0;
    end else begin
      for (int h = 0; h < HARTS; h++) begin
        packet_hart[0][h] <= first_valid ? first_fields.hart == 4'(h) : second_valid && second_fields.hart == 4'(h);
        packet_hart[1][h] <= first_valid && second_valid && second_fields.hart == 4'(h);
      end
      framing_error <= extract_error;
      bad_hart[0]   <= first_bad || second_bad;
      bad_hart[1]   <= first_bad && second_bad;
    end
  end

  always_ff @(posedge clk) begin
    packet[0] <= first_valid ? first_fields : second_fields;
    packet[1] <= second_fields;
  end

endmodule
