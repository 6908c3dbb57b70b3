// Receive buffer, eight macros side by side

module c2c_rx_buffer
  import c2c_pkg::*;
(
  input  logic                 write_clk,
  input  logic                 write_rst_n,
  input  logic                 write_enable,
  input  logic [6:0]           write_address,
  input  logic [WORD_BITS-1:0] write_data,
  input  logic                 read_clk,
  input  logic                 read_rst_n,
  input  logic                 read_enable,
  input  logic [6:0]           read_address,
  output logic [WORD_BITS-1:0] read_data
);

  localparam int MACROS = WORD_BITS / 64;

  // One set of interface registers beside each macro
  // The copies are equal by design and must be kept apart in synthesis, so
  // that each macro is driven from its own registers.
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic        we_q;
    logic [6:0]  waddr_q;
    logic [63:0] wdata_q;
    logic        re_q;
    logic [6:0]  raddr_q;

    always_ff @(posedge write_clk) begin
      if (!write_rst_n) begin
        we_q <= 1'b0;
      end else begin
        we_q <= write_enable;
      end
    end

    always_ff @(posedge write_clk) begin
      waddr_q <= write_address;
      wdata_q <= write_data[64*macro +: 64];
    end

    always_ff @(posedge read_clk) begin
      if (!read_rst_n) begin
        re_q <= 1'b0;
      end else begin
        re_q <= read_enable;
      end
    end

    always_ff @(posedge read_clk) begin
      raddr_q <= read_address;
    end

    c2c_ram_128x64 u_ram (
      .wclk  (write_clk),
      .we    (we_q),
      .waddr (waddr_q),
      .wdata (wdata_q),
      .rclk  (read_clk),
      .re    (re_q),
      .raddr (raddr_q),
      .rdata (read_data[64*macro +: 64])
    );
  end

endmodule
