// =============================================================================
// tdec_parser.sv : packet boundaries and fields from the aligned stream
// =============================================================================

module tdec_parser
  import tdec_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          aligned,
  input  logic          column_valid,
  input  logic [127:0]  column_data,
  input  logic          column_start,
  output logic          column_ready,
  output packet_t [1:0] packet,
  output logic [1:0]    packet_valid,
  output logic          framing_error,
  output logic          bad_hart
);

  localparam int SLOTS = 4;
  localparam int UNITS = SLOTS * 8;

  // ---------------------------------------------------------------------------
  // Column store
  // ---------------------------------------------------------------------------
  // Columns are written once into a ring of four slots. The parse position is
  // always in the head slot and the window is the head slot and the next one.
  // A slot freed in one cycle is not written again before the next cycle ends,
  // so the extract stage reads its packets from the ring a cycle later.
  logic [SLOTS-1:0][127:0] slot_data;
  logic [SLOTS-1:0]        slot_valid;
  logic [SLOTS-1:0]        slot_start;
  logic [1:0]              head;
  logic [1:0]              tail;
  logic [SLOTS-1:0]        head_select;
  logic [7:0]              unit_select;
  logic                    discarding;
  logic [UNITS-1:0][15:0]  unit;

  assign unit = slot_data;

  always_comb begin
    head_select       = '0;
    head_select[head] = 1'b1;
  end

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

  always_ff @(posedge clk) begin
    if (column_valid) begin
      slot_data[tail] <= column_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Header checks at every unit
  // ---------------------------------------------------------------------------
  // Outcome of a packet at unit j when it is the first of the cycle (first_*)
  // and when it is the second and starts in the column after the first one
  // (later_*). A later packet may not leave its column, so the window never
  // reaches a third column.
  logic [UNITS-1:0]      first_ready;
  logic [UNITS-1:0]      first_error;
  logic [UNITS-1:0]      first_packet;
  logic [UNITS-1:0]      first_cross;
  logic [UNITS-1:0][2:0] first_end;
  logic [UNITS-1:0]      later_ready;
  logic [UNITS-1:0]      later_error;
  logic [UNITS-1:0]      later_cross;
  logic [UNITS-1:0][2:0] later_end;

  for (genvar position = 0; position < UNITS; position++) begin : g_unit
    localparam int COLUMN = position / 8;
    localparam int OFFSET = position % 8;
    localparam int NEXT   = (COLUMN + 1) % SLOTS;

    logic [3:0]  format;
    logic [2:0]  size;
    logic [4:0]  branches;
    logic        pad;
    logic        two_map_units;
    logic        count_zero;
    logic        header_bad;
    logic [4:0]  packet_end;
    logic        spans;

    assign format        = unit[position][3:0];
    assign size          = unit[position][10:8];
    assign branches      = unit[position][15:11];
    assign pad           = format == FMT_PAD;
    assign two_map_units = branches > 5'd16;
    assign count_zero    = format != FMT_SYNC && unit[(position + 1) % UNITS] == '0;

    always_comb begin
      case (format)
        FMT_SYNC:    header_bad = size != 3'd2 || branches != '0;
        FMT_BRANCH:  header_bad = size != {2'b0, two_map_units};
        FMT_ADDRESS: header_bad = size < {2'b0, two_map_units} + 3'd1
                               || size > {2'b0, two_map_units} + 3'd3;
        default:     header_bad = format != FMT_PAD;
      endcase
    end

    assign packet_end = 5'(OFFSET) + {2'b0, size} + 5'd3;
    assign spans      = !pad && packet_end > 5'd8;

    assign first_ready[position]  = slot_valid[COLUMN] && (pad || !spans || slot_valid[NEXT]);
    assign first_error[position]  = first_ready[position] && !pad
                                 && (header_bad || count_zero || (spans && slot_start[NEXT]));
    assign first_packet[position] = !pad;
    assign first_cross[position]  = pad || packet_end >= 5'd8;
    assign first_end[position]    = pad ? 3'd0 : packet_end[2:0];

    assign later_ready[position]  = slot_valid[COLUMN] && (pad || !spans);
    assign later_error[position]  = later_ready[position] && !pad && (header_bad || count_zero);
    assign later_cross[position]  = pad || packet_end == 5'd8;
    assign later_end[position]    = pad ? 3'd0 : packet_end[2:0];
  end

  // ---------------------------------------------------------------------------
  // Two-packet outcome at every unit
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic       take_first;
    logic       output_first;
    logic       take_second;
    logic       output_second;
    logic       error;
    logic [1:0] advance;
    logic [2:0] end_unit;
    logic [3:0] second_offset;
  } outcome_t;

  outcome_t [UNITS-1:0] outcome;

  for (genvar position = 0; position < UNITS; position++) begin : g_outcome
    localparam int COLUMN = position / 8;
    localparam int NEXT   = (COLUMN + 1) % SLOTS;

    logic [4:0] second;
    logic       second_ready;
    logic       second_error;
    logic       second_cross;
    logic [2:0] second_end;
    logic       take_first;

    assign second = first_cross[position] ? 5'(8 * NEXT) + {2'b0, first_end[position]}
                                          : 5'(8 * COLUMN) + {2'b0, first_end[position]};

    always_comb begin
      if (first_cross[position]) begin
        second_ready = later_ready[second];
        second_error = later_error[second];
        second_cross = later_cross[second];
        second_end   = later_end[second];
      end else begin
        second_ready = first_ready[second];
        second_error = first_error[second];
        second_cross = first_cross[second];
        second_end   = first_end[second];
      end
    end

    assign take_first = first_ready[position] && !first_error[position];

    always_comb begin
      outcome[position].take_first    = take_first;
      outcome[position].output_first  = take_first && first_packet[position];
      outcome[position].take_second   = take_first && second_ready && !second_error;
      outcome[position].output_second = take_first && second_ready && !second_error
                                     && first_packet[second];
      outcome[position].error         = first_error[position]
                                     || (take_first && second_error);
      outcome[position].second_offset = {first_cross[position], first_end[position]};
      if (first_error[position]) begin
        outcome[position].advance  = 2'd1;
        outcome[position].end_unit = '0;
      end else if (take_first && second_error) begin
        outcome[position].advance  = {1'b0, first_cross[position]} + 2'd1;
        outcome[position].end_unit = '0;
      end else if (take_first && second_ready) begin
        outcome[position].advance  = {1'b0, first_cross[position]} + {1'b0, second_cross};
        outcome[position].end_unit = second_end;
      end else if (take_first) begin
        outcome[position].advance  = {1'b0, first_cross[position]};
        outcome[position].end_unit = first_end[position];
      end else begin
        outcome[position].advance  = '0;
        outcome[position].end_unit = '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Boundary stage
  // ---------------------------------------------------------------------------
  outcome_t   chosen;
  logic [1:0] advance;
  logic [2:0] unit_index;
  logic       discarding_next;
  logic [7:0] unit_select_next;

  always_comb begin
    chosen = '0;
    for (int position = 0; position < UNITS; position++) begin
      if (head_select[position / 8] && unit_select[position % 8]) begin
        chosen = chosen | outcome[position];
      end
    end
  end

  always_comb begin
    unit_index = '0;
    for (int offset = 0; offset < 8; offset++) begin
      if (unit_select[offset]) begin
        unit_index = unit_index | 3'(offset);
      end
    end
  end

  // Discarding drops whole columns up to the next start column
  always_comb begin
    advance          = '0;
    discarding_next  = discarding;
    unit_select_next = unit_select;
    if (discarding) begin
      if (slot_valid[head]) begin
        if (slot_start[head]) begin
          discarding_next  = 1'b0;
          unit_select_next = 8'b1;
        end else begin
          advance = 2'd1;
        end
      end
    end else if (chosen.error) begin
      discarding_next = 1'b1;
      advance         = chosen.advance;
    end else if (chosen.take_first) begin
      advance          = chosen.advance;
      unit_select_next = 8'b1 << chosen.end_unit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head        <= '0;
      tail        <= '0;
      slot_valid  <= '0;
      discarding  <= 1'b1;
      unit_select <= 8'b1;
    end else if (!aligned) begin
      head        <= tail;
      slot_valid  <= '0;
      discarding  <= 1'b1;
      unit_select <= 8'b1;
    end else begin
      head        <= head + advance;
      discarding  <= discarding_next;
      unit_select <= unit_select_next;
      if (column_valid) begin
        tail <= tail + 2'd1;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (2'(slot) - head < advance) begin
          slot_valid[slot] <= 1'b0;
        end
      end
      if (column_valid) begin
        slot_valid[tail] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (column_valid) begin
      slot_start[tail] <= column_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Packet positions
  // ---------------------------------------------------------------------------
  logic       field_first;
  logic       field_second;
  logic       field_error;
  logic [1:0] field_column;
  logic [2:0] field_unit;
  logic [3:0] field_offset;

  always_ff @(posedge clk) begin
    if (reset || !aligned || discarding) begin
      field_first  <= 1'b0;
      field_second <= 1'b0;
      field_error  <= 1'b0;
    end else begin
      field_first  <= chosen.output_first;
      field_second <= chosen.output_second;
      field_error  <= chosen.error;
    end
  end

  always_ff @(posedge clk) begin
    field_column <= head;
    field_unit   <= unit_index;
    field_offset <= chosen.second_offset;
  end

  logic [351:0] view;

  assign view = {96'b0, slot_data[field_column + 2'd1], slot_data[field_column]};

  // ---------------------------------------------------------------------------
  // Extract stage
  // ---------------------------------------------------------------------------
  logic             extract_first;
  logic             extract_second;
  logic             extract_error;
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

  always_ff @(posedge clk) begin
    first_units  <= view[16 * field_unit +: 112];
    second_units <= view[16 * field_offset +: 112];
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
  // Two rejected packets in one cycle give two bad_hart pulses, the second one
  // a cycle later.
  logic [1:0] bad_pending;
  logic [2:0] bad_total;

  assign bad_total = {1'b0, bad_pending}
                   + {2'b0, extract_first && !first_hart_ok}
                   + {2'b0, extract_second && !second_hart_ok};

  // A lone packet always leaves in slot 0
  always_ff @(posedge clk) begin
    if (reset || !aligned) begin
      packet_valid  <= '0;
      framing_error <= 1'b0;
      bad_hart      <= 1'b0;
      bad_pending   <= '0;
    end else begin
      packet_valid  <= {first_valid && second_valid, first_valid || second_valid};
      framing_error <= extract_error;
      bad_hart      <= bad_total != '0;
      bad_pending   <= (bad_total > 3'd3) ? 2'd3 : (bad_total == '0) ? 2'd0 : 2'(bad_total - 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    packet[0] <= first_valid ? first_fields : second_fields;
    packet[1] <= second_fields;
  end

endmodule
