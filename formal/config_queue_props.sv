// =============================================================================
// config_queue_props.sv : code-map write queue of tdec_config
// =============================================================================

module config_queue_props (
  input logic        clk,
  input logic        reset,
  input logic        write_push,
  input logic        write_grant,
  input logic        write_free,
  input logic        write_valid,
  input logic        write_next_valid,
  input logic [9:0]  write_index,
  input logic [63:0] write_data,
  input logic [9:0]  write_next_index,
  input logic [63:0] write_recent_data,
  input logic [9:0]  load_index,
  input logic [63:0] head_data
);

  // Reference queue, head in entry 0
  logic             started = 1'b0;
  logic [1:0]       model_count;
  logic [1:0][9:0]  model_index;
  logic [1:0][63:0] model_data;

  always_ff @(posedge clk) begin
    started <= started || reset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      model_count <= 2'd0;
    end else begin
      model_count <= model_count + 2'(write_push) - 2'(write_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (write_grant) begin
      model_index[0] <= model_index[1];
      model_data[0]  <= model_data[1];
    end
    if (write_push) begin
      if (model_count == 2'd0 || (model_count == 2'd1 && write_grant)) begin
        model_index[0] <= load_index;
        model_data[0]  <= head_data;
      end else begin
        model_index[1] <= load_index;
        model_data[1]  <= head_data;
      end
    end
  end

  // The crossbar grants only a write that is offered
  always_comb begin
    assume (!write_grant || write_valid);
  end

  // Every entry is offered once, in the order taken, and none is lost
  always_comb begin
    if (started) begin
      assert (model_count <= 2'd2);
      assert (write_valid == (model_count != 2'd0));
      assert (write_next_valid == (model_count == 2'd2));
      assert (write_free == (model_count != 2'd2));
      if (write_valid) begin
        assert (write_index == model_index[0]);
        assert (write_data == model_data[0]);
      end
      if (write_next_valid) begin
        assert (write_next_index == model_index[1]);
        assert (write_recent_data == model_data[1]);
      end
    end
  end

endmodule

bind tdec_config config_queue_props u_config_queue_props (.*);
