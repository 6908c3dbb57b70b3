// Slice registers

module c2c_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_read,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  input  logic        ev_late,
  input  logic        ev_early,
  input  logic        ev_bad_header,
  input  logic        ev_full,
  input  logic        ev_abort,
  input  logic        ev_corrected,
  input  logic        ev_error,
  input  logic        ev_gap,
  input  logic        ev_tx_drop,
  input  logic        ev_reg_drop,
  input  logic        rx_locked,
  input  logic        rx_open,
  input  logic        tx_open,
  output logic [31:0] rx_offset,
  output logic [31:0] tx_offset
);

  localparam int COUNTERS = 10;
  localparam logic [11:0] ADDR_RX_OFFSET = 12'h000;
  localparam logic [11:0] ADDR_TX_OFFSET = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_COUNTERS = 12'h010;

  logic [11:0]         address;
  logic [12:0]         hit;
  logic [12:0]         select;
  logic [COUNTERS-1:0] events;
  logic [15:0]         counters [COUNTERS];
  logic                offset_enable;
  logic                offset_clk;

  // Decode one address into one bit per register
  function automatic logic [12:0] decode(input logic [11:0] offset);
    logic [12:0] bits;
    bits[0] = offset == ADDR_RX_OFFSET;
    bits[1] = offset == ADDR_TX_OFFSET;
    bits[2] = offset == ADDR_STATUS;
    for (int index = 0; index < COUNTERS; index++) begin
      bits[3+index] = offset == ADDR_COUNTERS + 12'(index);
    end
    return bits;
  endfunction

  // The address comes a cycle ahead of reg_read and reg_write. Register it
  // here, so that the ring input that carries it reaches only the error bit,
  // never the read data or the clock gate.
  assign hit = decode(reg_addr);
  assign reg_error = hit == '0;

  always_ff @(posedge clk) begin
    address <= reg_addr;
  end

  assign select = decode(address);

  // Gate the offset registers' clock. The gate also opens during reset,
  // because the offsets clear through it.
  assign offset_enable = !rst_n || (reg_write && (select[0] || select[1]));

  c2c_clock_gate u_offset_gate (
    .clk       (clk),
    .enable    (offset_enable),
    .scan_en   (scan_en),
    .gated_clk (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    if (!rst_n) begin
      rx_offset <= '0;
      tx_offset <= '0;
    end else begin
      if (reg_write && select[0]) begin
        rx_offset <= reg_wdata;
      end
      if (reg_write && select[1]) begin
        tx_offset <= reg_wdata;
      end
    end
  end

  // Count events in address order
  assign events = {ev_reg_drop, ev_tx_drop, ev_gap, ev_error, ev_corrected,
                   ev_abort, ev_full, ev_bad_header, ev_early, ev_late};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [15:0] value;
    logic        counter_enable;
    logic        counter_clk;

    // Stop at the top through the gate, which stays shut on a full counter
    assign counter_enable = !rst_n || (reg_write && select[3+index]) ||
                            (events[index] && value != 16'hFFFF);

    c2c_clock_gate u_counter_gate (
      .clk       (clk),
      .enable    (counter_enable),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (reg_write && select[3+index]) begin
        value <= '0;
      end else begin
        value <= value + 16'd1;
      end
    end

    assign counters[index] = value;
  end

  // Select the read data
  always_comb begin
    reg_rdata = '0;
    if (reg_read) begin
      if (select[0]) begin
        reg_rdata = rx_offset;
      end
      if (select[1]) begin
        reg_rdata = tx_offset;
      end
      if (select[2]) begin
        reg_rdata = {29'd0, tx_open, rx_open, rx_locked};
      end
      for (int index = 0; index < COUNTERS; index++) begin
        if (select[3+index]) begin
          reg_rdata = {16'd0, counters[index]};
        end
      end
    end
  end

endmodule
