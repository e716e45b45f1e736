// =============================================================================
// tdec_lane.sv : one lane, from the PHY word to the head word
// =============================================================================

module tdec_lane
  import tdec_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_reset,
  input  logic [31:0] rx_data,
  input  logic [1:0]  rx_header,
  input  logic        rx_valid,

  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        pop,
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic        head_marker,
  output logic [6:0]  level,
  output logic        flushing,
  output logic        overflow_event
);

  localparam logic [6:0] FULL_DISTANCE = 7'b1100000;
  localparam int         HEAD_DEPTH    = 3;

  // ---------------------------------------------------------------------------
  // Crossings
  // ---------------------------------------------------------------------------
  logic [6:0] write_gray;
  logic [6:0] write_gray_core;
  logic [6:0] read_gray;
  logic [6:0] read_gray_rx;
  logic       rx_request;
  logic       rx_request_core;
  logic       rx_acknowledge;
  logic       rx_acknowledge_core;
  logic       core_request;
  logic       core_request_rx;
  logic       core_acknowledge;
  logic       core_acknowledge_rx;
  logic       overflow_toggle;
  logic       overflow_toggle_core;

  tdec_sync #(.WIDTH(7)) u_write_gray_sync (
    .clk   (core_clk),
    .reset (core_reset),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  tdec_sync #(.WIDTH(7)) u_read_gray_sync (
    .clk   (rx_clk),
    .reset (rx_reset),
    .d     (read_gray),
    .q     (read_gray_rx)
  );

  tdec_sync u_rx_request_sync (
    .clk   (core_clk),
    .reset (core_reset),
    .d     (rx_request),
    .q     (rx_request_core)
  );

  tdec_sync u_rx_acknowledge_sync (
    .clk   (core_clk),
    .reset (core_reset),
    .d     (rx_acknowledge),
    .q     (rx_acknowledge_core)
  );

  tdec_sync u_core_request_sync (
    .clk   (rx_clk),
    .reset (rx_reset),
    .d     (core_request),
    .q     (core_request_rx)
  );

  tdec_sync u_core_acknowledge_sync (
    .clk   (rx_clk),
    .reset (rx_reset),
    .d     (core_acknowledge),
    .q     (core_acknowledge_rx)
  );

  tdec_sync u_overflow_sync (
    .clk   (core_clk),
    .reset (core_reset),
    .d     (overflow_toggle),
    .q     (overflow_toggle_core)
  );

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic        input_valid;
  logic [31:0] input_data;
  logic [1:0]  input_header;

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= rx_valid;
    end
  end

  always_ff @(posedge rx_clk) begin
    input_data   <= rx_data;
    input_header <= rx_header;
  end

  // ---------------------------------------------------------------------------
  // Word filter
  // ---------------------------------------------------------------------------
  logic input_is_data;
  logic input_is_marker;
  logic input_kept;

  assign input_is_data   = input_valid && input_header == HDR_DATA;
  assign input_is_marker = input_valid && input_header == HDR_CONTROL
                        && input_data[31:24] == CTL_MARKER;
  assign input_kept      = input_is_data || input_is_marker;

  // ---------------------------------------------------------------------------
  // Write side flush handshake
  // ---------------------------------------------------------------------------
  // The request follows the reset and is held until the core side has
  // acknowledged it. A reset shorter than the round trip can zero the pointer
  // on the edge at which the request falls, and the core side may then see
  // the fall before the zeroed pointer, so such resets are not allowed. The
  // request takes a known value at the first edge of the reset whatever the
  // power-up state.
  logic       rx_hold;
  logic       rx_zero_pointer;
  logic       rx_blocked;
  logic [6:0] write_pointer;

  always_ff @(posedge rx_clk) begin
    rx_request <= rx_reset || (rx_request && !core_acknowledge_rx);
  end

  // Core flush: zero the pointer first, acknowledge one cycle later
  always_ff @(posedge rx_clk) begin
    rx_hold        <= core_request_rx;
    rx_acknowledge <= core_request_rx && rx_hold;
  end

  assign rx_zero_pointer = core_request_rx || (rx_request && core_acknowledge_rx);
  assign rx_blocked      = rx_reset || rx_request || core_request_rx || rx_acknowledge;

  // ---------------------------------------------------------------------------
  // Write pointer
  // ---------------------------------------------------------------------------
  logic [6:0] write_pointer_next;
  logic       buffer_full;
  logic       write_enable;
  logic       write_drop;

  assign buffer_full  = write_gray == (read_gray_rx ^ FULL_DISTANCE);
  assign write_enable = input_kept && !rx_blocked && !buffer_full;
  assign write_drop   = input_kept && !rx_blocked && buffer_full;

  assign write_pointer_next = write_pointer + 7'd1;

  // Held through the reset until the handshake zeroes it
  always_ff @(posedge rx_clk) begin
    if (rx_zero_pointer) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Overflow flag
  // ---------------------------------------------------------------------------
  logic overflow_run;

  // Cleared with the pointer, while the core side ignores the flag
  always_ff @(posedge rx_clk) begin
    if (rx_zero_pointer) begin
      overflow_toggle <= 1'b0;
      overflow_run    <= 1'b0;
    end else if (write_drop) begin
      overflow_toggle <= overflow_toggle ^ !overflow_run;
      overflow_run    <= 1'b1;
    end else if (write_enable) begin
      overflow_run    <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane buffer
  // ---------------------------------------------------------------------------
  logic [6:0]  read_pointer;
  logic        read_issue;
  logic [31:0] read_data;
  logic        read_marker;

  tdec_lane_buffer u_buffer (
    .write_clk     (rx_clk),
    .write_enable  (write_enable),
    .write_address (write_pointer[5:0]),
    .write_data    (input_data),
    .write_marker  (input_is_marker),
    .read_clk      (core_clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_data),
    .read_marker   (read_marker)
  );

  // ---------------------------------------------------------------------------
  // Core side flush handshake
  // ---------------------------------------------------------------------------
  logic core_hold;
  logic core_zero_pointer;
  logic core_stop;

  always_ff @(posedge core_clk) begin
    core_request <= core_reset || (core_request && !rx_acknowledge_core);
  end

  // Write-side flush: zero the pointer first, acknowledge one cycle later
  always_ff @(posedge core_clk) begin
    core_hold        <= rx_request_core;
    core_acknowledge <= rx_request_core && core_hold;
  end

  assign core_zero_pointer = rx_request_core || (core_request && rx_acknowledge_core);
  assign core_stop         = core_reset || rx_request_core || core_hold || core_request;

  always_ff @(posedge core_clk) begin
    flushing <= rx_request_core || core_hold || core_request;
  end

  // ---------------------------------------------------------------------------
  // Read pointer
  // ---------------------------------------------------------------------------
  logic [6:0] write_binary;
  logic [6:0] read_pointer_next;
  logic       read_landing;
  logic [1:0] head_count;

  always_ff @(posedge core_clk) begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      write_binary[bit_index] <= ^(write_gray_core >> bit_index);
    end
  end

  assign read_pointer_next = read_pointer + 7'd1;

  // Credits for the head registers, counting the read in flight. The buffer
  // holds a word whenever the pointers differ, which an equality compare
  // finds sooner than the subtraction that the level uses.
  assign read_issue = !core_stop && write_binary != read_pointer
                   && ({1'b0, head_count} + {2'b0, read_landing}) < 3'(HEAD_DEPTH);

  always_ff @(posedge core_clk) begin
    if (core_zero_pointer) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_issue) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_stop) begin
      read_landing <= 1'b0;
    end else begin
      read_landing <= read_issue;
    end
  end

  // ---------------------------------------------------------------------------
  // Head registers
  // ---------------------------------------------------------------------------
  logic [HEAD_DEPTH-1:0][32:0] head_entry;
  logic [1:0]                  head_write;
  logic [1:0]                  head_read;
  logic [1:0]                  head_read_step;
  logic [1:0]                  head_count_stay;
  logic [1:0]                  head_count_step;
  logic                        head_take;
  logic [32:0]                 read_word;

  assign head_take = pop && head_valid;
  assign read_word = {read_marker, read_data};

  // Macro output goes straight into the entry flops
  always_ff @(posedge core_clk) begin
    if (read_landing && !core_stop) begin
      head_entry[head_write] <= read_word;
    end
  end

  assign head_read_step  = (head_read == 2'(HEAD_DEPTH - 1)) ? 2'd0 : head_read + 2'd1;
  assign head_count_stay = head_count + {1'b0, read_landing};
  assign head_count_step = head_count_stay - 2'd1;

  // Both outcomes are formed ahead of the pop, which arrives late from the
  // deskew and only selects between them.
  always_ff @(posedge core_clk) begin
    if (core_stop) begin
      head_write <= '0;
      head_read  <= '0;
      head_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (read_landing) begin
        head_write <= (head_write == 2'(HEAD_DEPTH - 1)) ? 2'd0 : head_write + 2'd1;
      end
      if (head_take) begin
        head_read  <= head_read_step;
        head_count <= head_count_step;
        head_valid <= head_count_step != '0;
      end else begin
        head_count <= head_count_stay;
        head_valid <= head_count_stay != '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head word
  // ---------------------------------------------------------------------------
  // The head entry has a copy of its own, so that the deskew's read decision
  // starts at a flop and not at the entry multiplexer. The copy takes the
  // macro output when a word lands in an empty lane, or in a lane of one word
  // that is popped, and it is only defined while head_valid is asserted.
  logic [32:0] head_word;
  logic [32:0] head_word_stay;
  logic [32:0] head_word_step;

  assign head_word_stay = (read_landing && !head_valid)
                        ? read_word : head_word;
  assign head_word_step = (read_landing && head_count == 2'd1)
                        ? read_word : head_entry[head_read_step];

  always_ff @(posedge core_clk) begin
    if (head_take) begin
      head_word <= head_word_step;
    end else begin
      head_word <= head_word_stay;
    end
  end

  assign head_data   = head_word[31:0];
  assign head_marker = head_word[32];

  // ---------------------------------------------------------------------------
  // Level
  // ---------------------------------------------------------------------------
  logic [6:0] buffered;
  logic [7:0] level_sum;

  assign buffered  = write_binary - read_pointer;
  assign level_sum = {1'b0, buffered} + {6'b0, head_count} + {7'b0, read_landing};

  always_ff @(posedge core_clk) begin
    if (core_stop) begin
      level <= '0;
    end else begin
      level <= level_sum[7] ? 7'd127 : level_sum[6:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Overflow event
  // ---------------------------------------------------------------------------
  // Toggles seen in reset, in a flush or in the two cycles after a reset are
  // absorbed, which covers a toggle still inside the synchronizer at release.
  logic       overflow_seen;
  logic [1:0] reset_recent;

  always_ff @(posedge core_clk) begin
    reset_recent  <= {reset_recent[0], core_reset};
    overflow_seen <= overflow_toggle_core;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      overflow_event <= 1'b0;
    end else begin
      overflow_event <= overflow_toggle_core != overflow_seen
                     && !flushing && !core_stop && reset_recent == '0;
    end
  end

endmodule
