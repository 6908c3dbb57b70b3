// Configuration decoder

module c2c_decoder #(
  parameter int SLICE_COUNT
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] count,
  output logic [31:0] sync_load,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [31:0] ring_out_data
);

  localparam logic [1:0] KIND_REQUEST = 2'd0;
  localparam logic [1:0] KIND_COMMAND = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [3:0] TARGET_SPINE = 4'd8;
  localparam logic [11:0] ADDR_SYNC_LOAD = 12'h000;
  localparam logic [11:0] ADDR_COUNT = 12'h001;
  localparam int DEPTH = 8;
  localparam int POINTER_BITS = $clog2(DEPTH);

  typedef enum logic [1:0] {
    FREE,
    SEND,
    WAIT
  } state_t;

  logic                     in_first_seen;
  logic                     in_message;
  logic [31:0]              in_word;
  logic [31:0]              in_word_prev;
  logic                     push;
  logic [63:0]              fifo [DEPTH];
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [POINTER_BITS:0]    fill;
  logic                     pop;
  logic [31:0]              head_word;
  logic [31:0]              head_data;
  logic [3:0]               head_target;
  logic [11:0]              head_offset;
  logic                     head_write;
  logic                     command_back;

  state_t                   state;
  logic                     await_command;
  logic                     send_data;
  logic [31:0]              out_word;
  logic [31:0]              out_data;
  logic [31:0]              spine_data;
  logic                     spine_error;

  // Frame the input by its own first flag. Both words are registered
  // before they are used, because the ring arrives from across the spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_first_seen <= 1'b0;
      in_message <= 1'b0;
    end else begin
      in_first_seen <= ring_in_valid && ring_in_first;
      in_message <= in_first_seen && ring_in_valid && !ring_in_first;
    end
    in_word <= ring_in_data;
    in_word_prev <= in_word;
  end

  assign push = in_message && in_word_prev[30:29] == KIND_REQUEST;
  assign command_back = in_message && in_word_prev[30:29] == KIND_COMMAND;

  // Queue requests in arrival order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
    if (push) begin
      fifo[write_pointer] <= {in_word, in_word_prev};
    end
  end

  assign head_word = fifo[read_pointer][31:0];
  assign head_data = fifo[read_pointer][63:32];
  assign head_target = head_word[15:12];
  assign head_offset = head_word[11:0];
  assign head_write = head_word[24];

  // Execute a spine register access
  always_comb begin
    spine_data = head_write ? head_data : 32'd0;
    spine_error = 1'b0;
    if (head_offset == ADDR_SYNC_LOAD) begin
      if (!head_write) begin
        spine_data = sync_load;
      end
    end else if (head_offset == ADDR_COUNT) begin
      if (!head_write) begin
        spine_data = count;
      end
    end else begin
      spine_error = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_load <= '0;
    end else if (pop && head_target == TARGET_SPINE && head_write && head_offset == ADDR_SYNC_LOAD) begin
      sync_load <= head_data;
    end
  end

  // Execute one access at a time
  assign pop = state == FREE && fill != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FREE;
      await_command <= 1'b0;
    end else begin
      case (state)
        FREE: begin
          if (pop) begin
            state <= SEND;
            await_command <= head_target < 4'(SLICE_COUNT);
          end
        end
        SEND: begin
          if (send_data) begin
            state <= await_command ? WAIT : FREE;
          end
        end
        default: begin
          if (command_back) begin
            state <= SEND;
            await_command <= 1'b0;
          end
        end
      endcase
    end
  end

  // Prepare the command or response
  always_ff @(posedge clk) begin
    if (pop) begin
      if (head_target < 4'(SLICE_COUNT)) begin
        out_word <= {head_word[31], KIND_COMMAND, head_word[28:0]};
        out_data <= head_data;
      end else if (head_target == TARGET_SPINE) begin
        out_word <= {head_word[31], KIND_RESPONSE, head_word[28:26], spine_error, head_word[24:0]};
        out_data <= spine_data;
      end else begin
        out_word <= {head_word[31], KIND_RESPONSE, head_word[28:26], 1'b1, head_word[24:0]};
        out_data <= head_write ? head_data : 32'd0;
      end
    end else if (state == WAIT && command_back) begin
      out_word <= {in_word_prev[31], KIND_RESPONSE, in_word_prev[28:0]};
      out_data <= in_word;
    end
  end

  // Drive the slots with the first flag on every other cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      send_data <= 1'b0;
    end else begin
      ring_out_first <= !ring_out_first;
      send_data <= state == SEND && !ring_out_first;
      ring_out_valid <= (state == SEND && !ring_out_first) || send_data;
    end
    if (state == SEND && !ring_out_first) begin
      ring_out_data <= out_word;
    end else if (send_data) begin
      ring_out_data <= out_data;
    end else begin
      ring_out_data <= '0;
    end
  end

endmodule
