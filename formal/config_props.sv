// =============================================================================
// config_props.sv : DROPS and STATUS update rules of tdec_config
// =============================================================================

module config_props (
  input logic        clk,
  input logic        reset,
  input logic        consume,
  input logic        write_drops,
  input logic [3:0]  drops_pending,
  input logic [31:0] drops_total,
  input logic [7:0]  status_set,
  input logic [7:0]  status_clear,
  input logic [7:0]  status_flags
);

  // Previous cycle
  logic        previous = 1'b0;
  logic        reset_before;
  logic        clear_before;
  logic [3:0]  pending_before;
  logic [31:0] total_before;
  logic [7:0]  set_before;
  logic [7:0]  clear_mask_before;
  logic [7:0]  flags_before;
  logic [32:0] sum_before;

  always_ff @(posedge clk) begin
    previous          <= 1'b1;
    reset_before      <= reset;
    clear_before      <= consume && write_drops;
    pending_before    <= drops_pending;
    total_before      <= drops_total;
    set_before        <= status_set;
    clear_mask_before <= status_clear;
    flags_before      <= status_flags;
  end

  assign sum_before = {1'b0, total_before} + 33'(pending_before);

  // DROPS counts up to 2^32 - 1 and stays there; a clear keeps its own cycle
  always_comb begin
    if (previous && !reset_before) begin
      if (clear_before) begin
        assert (drops_total == 32'(pending_before));
      end else if (sum_before[32]) begin
        assert (drops_total == 32'hFFFF_FFFF);
      end else begin
        assert (drops_total == sum_before[31:0]);
      end
    end
  end

  // A sticky flag set in the cycle of its clear stays set
  always_comb begin
    if (previous && !reset_before) begin
      for (int i = 0; i < 8; i++) begin
        if (set_before[i]) begin
          assert (status_flags[i]);
        end else if (clear_mask_before[i]) begin
          assert (!status_flags[i]);
        end else begin
          assert (status_flags[i] == flags_before[i]);
        end
      end
    end
  end

endmodule

bind tdec_config config_props u_config_props (.*);
