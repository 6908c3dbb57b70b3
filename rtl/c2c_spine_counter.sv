// Schedule counter

module c2c_spine_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_pulse,
  input  logic [31:0] sync_load,
  output logic [31:0] count_west,
  output logic [31:0] count_east
);

  logic sync_seen;

  // Register the sync pulse at the north edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_seen <= 1'b0;
    end else begin
      sync_seen <= sync_pulse;
    end
  end

  // Two equal copies, one at each edge of the spine. Each drives the
  // neighbouring slice without a long wire, so synthesis must keep both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_west <= '0;
    end else if (sync_seen) begin
      count_west <= sync_load;
    end else begin
      count_west <= count_west + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_east <= '0;
    end else if (sync_seen) begin
      count_east <= sync_load;
    end else begin
      count_east <= count_east + 32'd1;
    end
  end

endmodule
