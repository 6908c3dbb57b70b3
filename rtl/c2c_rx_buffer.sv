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
  output logic [WORD_BITS-1:0] read_data,
  input  logic                 scan_en
);

  localparam int MACROS = WORD_BITS / 64;

  // One set of interface registers and port clock gates beside each macro
  // The copies are equal by design and must be kept apart in synthesis, so
  // that each macro is driven from its own registers. The write data is held
  // as its complement, so that the macro's pins are driven straight from the
  // flops' inverted outputs, the only ones that the kit's scan flops have.
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic        we_q;
    logic [6:0]  waddr_q;
    logic [63:0] wdata_q_n;
    logic        re_q;
    logic [6:0]  raddr_q;
    logic        write_port_clk;
    logic        read_port_clk;

    always_ff @(posedge write_clk) begin
      if (!write_rst_n) begin
        we_q <= 1'b0;
      end else begin
        we_q <= write_enable;
      end
    end

    always_ff @(posedge write_clk) begin
      waddr_q <= write_address;
      wdata_q_n <= ~write_data[64*macro +: 64];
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

    // Clock each port only in the cycles that use it
    // The macro's own enables are tied high, so these gates alone decide
    // every write and read.
    c2c_clock_gate u_write_gate (
      .clk       (write_clk),
      .enable    (we_q),
      .scan_en   (scan_en),
      .gated_clk (write_port_clk)
    );

    c2c_clock_gate u_read_gate (
      .clk       (read_clk),
      .enable    (re_q),
      .scan_en   (scan_en),
      .gated_clk (read_port_clk)
    );

    c2c_ram_128x64 u_ram (
      .wclk  (write_port_clk),
      .we    (1'b1),
      .waddr (waddr_q),
      .wdata (~wdata_q_n),
      .rclk  (read_port_clk),
      .re    (1'b1),
      .raddr (raddr_q),
      .rdata (read_data[64*macro +: 64])
    );
  end

endmodule
