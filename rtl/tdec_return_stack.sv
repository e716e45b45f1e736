// =============================================================================
// tdec_return_stack.sv : return stacks of one engine's four harts
// =============================================================================

module tdec_return_stack
  import tdec_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,

  // Stage N of the hart in slot
  input  logic [1:0]                       slot,
  input  logic                             push,
  input  logic                             pop,
  input  logic                             clear,
  input  logic [63:0]                      push_data,

  output logic [HARTS_PER_ENG-1:0][63:0]   top,
  output logic [HARTS_PER_ENG-1:0]         empty,
  output logic                             busy
);

  localparam int DEPTH = 32;

  // ---------------------------------------------------------------------------
  // Depth and ring pointer of each hart
  // ---------------------------------------------------------------------------
  // The top entry lives in flops and the ones below it in the macro, in a ring
  // of 32 rows. A push onto a full stack overwrites the oldest row.
  logic [HARTS_PER_ENG-1:0][5:0] depth;
  logic [HARTS_PER_ENG-1:0][4:0] ring;
  logic                          spill;
  logic                          refill;

  assign spill  = push && depth[slot] != 6'd0;
  assign refill = pop && depth[slot] > 6'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      depth <= '0;
      ring  <= '0;
    end else if (clear) begin
      depth[slot] <= 6'd0;
    end else if (push) begin
      if (depth[slot] != 6'(DEPTH)) begin
        depth[slot] <= depth[slot] + 6'd1;
      end
      if (spill) begin
        ring[slot] <= ring[slot] + 5'd1;
      end
    end else if (pop && depth[slot] != 6'd0) begin
      depth[slot] <= depth[slot] - 6'd1;
      if (refill) begin
        ring[slot] <= ring[slot] - 5'd1;
      end
    end
  end

  always_comb begin
    for (int h = 0; h < HARTS_PER_ENG; h++) begin
      empty[h] = depth[h] == 6'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro access, the cycle after stage N
  // ---------------------------------------------------------------------------
  logic        access_valid;
  logic        access_write;
  logic [6:0]  access_row;
  logic [63:0] access_data;
  logic [63:0] macro_rdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_valid <= !clear && (spill || refill);
      access_write <= !clear && spill;
    end
  end

  always_ff @(posedge clk) begin
    if (spill) begin
      access_row  <= {slot, ring[slot]};
      access_data <= top[slot];
    end else if (refill) begin
      access_row <= {slot, ring[slot] - 5'd1};
    end
  end

  fakeram7_128x64 u_ram (
    .rd_out  (macro_rdata),
    .addr_in (access_row),
    .we_in   (access_write),
    .wd_in   (access_data),
    .clk     (clk),
    .ce_in   (access_valid)
  );

  // ---------------------------------------------------------------------------
  // Top entries
  // ---------------------------------------------------------------------------
  // A refill lands two cycles after the pop, before the hart's next stage T
  logic       load_valid;
  logic [1:0] load_slot;
  logic [1:0] access_slot;

  assign access_slot = access_row[6:5];

  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= access_valid && !access_write;
    end
  end

  always_ff @(posedge clk) begin
    load_slot <= access_slot;
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HARTS_PER_ENG; h++) begin
      if (!clear && push && slot == 2'(h)) begin
        top[h] <= push_data;
      end else if (load_valid && load_slot == 2'(h)) begin
        top[h] <= macro_rdata;
      end
    end
  end

  assign busy = access_valid || load_valid;

endmodule
