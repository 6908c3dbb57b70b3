// Configuration ring node

module c2c_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  slice_id,

  // Ring hops
  input  logic        cfg_fwd_in_valid,
  input  logic        cfg_fwd_in_first,
  input  logic [31:0] cfg_fwd_in_data,
  output logic        cfg_fwd_out_valid,
  output logic        cfg_fwd_out_first,
  output logic [31:0] cfg_fwd_out_data,
  input  logic        cfg_ret_in_valid,
  input  logic        cfg_ret_in_first,
  input  logic [31:0] cfg_ret_in_data,
  output logic        cfg_ret_out_valid,
  output logic        cfg_ret_out_first,
  output logic [31:0] cfg_ret_out_data,

  // Access beats and responses
  input  logic        acc_valid,
  input  logic [63:0] acc_data,
  output logic        ev_reg_drop,
  output logic        rsp_valid,
  output logic [63:0] rsp_data,
  input  logic        rsp_taken,

  // Register port
  output logic        reg_read,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  localparam logic [1:0] KIND_REQUEST = 2'd0;
  localparam logic [1:0] KIND_COMMAND = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;

  typedef struct packed {
    logic [7:0]  id;
    logic        write;
    logic [15:0] addr;
    logic [31:0] wdata;
  } access_t;

  logic          fwd_head;
  logic          command_here;
  logic          response_here;
  logic          command_data;
  logic          command_write;
  logic          response_data;

  logic          beat_valid;
  access_t       beat;
  access_t       queue_head;
  access_t       queue_tail;
  logic [1:0]    queue_count;
  logic          push;
  logic          pop;
  logic          outstanding;
  logic          inject;
  logic          inject_data;
  logic          response_clk;
  logic          head_enable;
  logic          head_clk;
  logic          tail_enable;
  logic          tail_clk;

  // Recognize commands and responses for this slice
  assign fwd_head = cfg_fwd_in_valid && cfg_fwd_in_first;
  assign command_here = fwd_head && cfg_fwd_in_data[30:29] == KIND_COMMAND
                        && cfg_fwd_in_data[15:12] == {1'b0, slice_id};
  assign response_here = fwd_head && cfg_fwd_in_data[30:29] == KIND_RESPONSE
                         && cfg_fwd_in_data[28:26] == slice_id;

  // Present the address with word 0, for the error bit, and access the
  // register while word 1 passes
  assign reg_addr = cfg_fwd_in_data[11:0];
  assign reg_read = command_data && !command_write;
  assign reg_write = command_data && command_write;
  assign reg_wdata = cfg_fwd_in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_data <= 1'b0;
      response_data <= 1'b0;
    end else begin
      command_data <= command_here;
      response_data <= response_here;
    end
    command_write <= cfg_fwd_in_data[24];
  end

  // Forward hop. Only the error bit depends on the match in the same cycle,
  // which keeps the ring input off wide enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_fwd_out_valid <= 1'b0;
      cfg_fwd_out_first <= 1'b0;
    end else begin
      cfg_fwd_out_valid <= cfg_fwd_in_valid && !response_here && !response_data;
      cfg_fwd_out_first <= cfg_fwd_in_first;
    end
    if (reg_read) begin
      cfg_fwd_out_data <= reg_rdata;
    end else begin
      cfg_fwd_out_data <= cfg_fwd_in_data;
      cfg_fwd_out_data[25] <= cfg_fwd_in_data[25] || (command_here && reg_error);
    end
  end

  // Hold the response until the stream takes it. Word 0 is still in the
  // forward hop register while word 1 passes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else if (response_data) begin
      rsp_valid <= 1'b1;
    end else if (rsp_taken) begin
      rsp_valid <= 1'b0;
    end
  end

  c2c_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (response_data),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_data <= {cfg_fwd_out_data[23:16], 6'd0, cfg_fwd_out_data[25:24], cfg_fwd_out_data[15:0], cfg_fwd_in_data};
  end

  // Register each access beat before it meets the queue. The head leaves
  // the queue in the cycle after its injection, so a beat judged then still
  // finds room, as if it had arrived in the cycle of the injection.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= acc_valid;
    end
    beat <= '{id: acc_data[63:56], write: acc_data[48], addr: acc_data[47:32], wdata: acc_data[31:0]};
  end

  assign pop = inject_data;
  assign push = beat_valid && (queue_count != 2'd2 || pop);
  assign ev_reg_drop = beat_valid && !push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  // Clock each queue entry only when it loads
  assign head_enable = pop || (push && queue_count == 2'd0);
  assign tail_enable = push && ((queue_count == 2'd1 && !pop) || queue_count == 2'd2);

  c2c_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_enable),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  c2c_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_enable),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (pop) begin
      queue_head <= queue_tail;
    end
    if (push && (queue_count == 2'd0 || (queue_count == 2'd1 && pop))) begin
      queue_head <= beat;
    end
  end

  always_ff @(posedge tail_clk) begin
    queue_tail <= beat;
  end

  // Inject the head into an empty slot
  assign inject = cfg_ret_in_first && !cfg_ret_in_valid && queue_count != 2'd0 && !outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      inject_data <= 1'b0;
    end else begin
      if (inject) begin
        outstanding <= 1'b1;
      end else if (rsp_taken) begin
        outstanding <= 1'b0;
      end
      inject_data <= inject;
    end
  end

  // Return hop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ret_out_valid <= 1'b0;
      cfg_ret_out_first <= 1'b0;
    end else begin
      cfg_ret_out_valid <= cfg_ret_in_valid || inject || inject_data;
      cfg_ret_out_first <= cfg_ret_in_first;
    end
    if (inject) begin
      cfg_ret_out_data <= {1'b0, KIND_REQUEST, slice_id, 1'b0, queue_head.write, queue_head.id, queue_head.addr};
    end else if (inject_data) begin
      cfg_ret_out_data <= queue_head.wdata;
    end else begin
      cfg_ret_out_data <= cfg_ret_in_data;
    end
  end

endmodule
