// Transmit buffer, eight 64x64 macros

module c2c_tx_buffer
  import c2c_pkg::*;
(
  input  logic                 wclk,
  input  logic                 wrst_n,
  input  logic                 we,
  input  logic [5:0]           waddr,
  input  logic [WORD_BITS-1:0] wdata,
  input  logic                 rclk,
  input  logic                 rrst_n,
  input  logic                 re,
  input  logic [5:0]           raddr,
  output logic [WORD_BITS-1:0] rdata
);

  localparam int MACROS = WORD_BITS / 64;

  // Macro n holds word bits 64n+63 to 64n, each with its own input registers
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic        write_enable;
    logic [5:0]  write_address;
    logic [63:0] write_data;
    logic        read_enable;
    logic [5:0]  read_address;

    always_ff @(posedge wclk) begin
      if (!wrst_n) begin
        write_enable <= 1'b0;
      end else begin
        write_enable <= we;
      end
    end

    always_ff @(posedge wclk) begin
      write_address <= waddr;
      write_data <= wdata[64*macro +: 64];
    end

    always_ff @(posedge rclk) begin
      if (!rrst_n) begin
        read_enable <= 1'b0;
      end else begin
        read_enable <= re;
      end
    end

    always_ff @(posedge rclk) begin
      read_address <= raddr;
    end

    c2c_ram_64x64 u_ram (
      .wclk  (wclk),
      .we    (write_enable),
      .waddr (write_address),
      .wdata (write_data),
      .rclk  (rclk),
      .re    (read_enable),
      .raddr (read_address),
      .rdata (rdata[64*macro +: 64])
    );
  end

endmodule
