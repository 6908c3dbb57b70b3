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
  output logic [WORD_BITS-1:0] rdata,
  input  logic                 scan_en
);

  localparam int MACROS = WORD_BITS / 64;

  // Macro n holds word bits 64n+63 to 64n, each with its own input registers and clock gates
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic        write_enable;
    logic [5:0]  write_address;
    logic [63:0] write_data_n;
    logic        read_enable;
    logic [5:0]  read_address;
    logic        load_clk;
    logic        write_port_clk;
    logic        read_port_clk;

    always_ff @(posedge wclk) begin
      if (!wrst_n) begin
        write_enable <= 1'b0;
      end else begin
        write_enable <= we;
      end
    end

    // Load the write address and data only ahead of a write
    // The data is held as its complement, so that the macro's pins are
    // driven straight from the flops' inverted outputs, the only ones that
    // the kit's scan flops have.
    c2c_clock_gate u_load_gate (
      .clk       (wclk),
      .enable    (we),
      .scan_en   (scan_en),
      .gated_clk (load_clk)
    );

    always_ff @(posedge load_clk) begin
      write_address <= waddr;
      write_data_n <= ~wdata[64*macro +: 64];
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

    // Clock each port only in the cycles that use it
    // The macro's own enables are tied high, so these gates alone decide
    // every write and read.
    c2c_clock_gate u_write_gate (
      .clk       (wclk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (write_port_clk)
    );

    c2c_clock_gate u_read_gate (
      .clk       (rclk),
      .enable    (read_enable),
      .scan_en   (scan_en),
      .gated_clk (read_port_clk)
    );

    c2c_ram_64x64 u_ram (
      .wclk  (write_port_clk),
      .we    (1'b1),
      .waddr (write_address),
      .wdata (~write_data_n),
      .rclk  (read_port_clk),
      .re    (1'b1),
      .raddr (read_address),
      .rdata (rdata[64*macro +: 64])
    );
  end

endmodule
