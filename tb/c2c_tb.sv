// Lynton-C2C top-level testbench

module c2c_tb;

  // Set the time unit here: the delays are in picoseconds, and a simulator whose
  // default precision is coarser rounds them to zero
  timeunit 1ns;
  timeprecision 1ps;

  import c2c_tb_pkg::*;

  localparam int WORKLOAD_VECTORS = 48;
  localparam int SYNC_VECTORS = 84;
  localparam int OVERLOAD_VECTORS = 220;
  localparam int FILL_VECTORS = 24;
  localparam int RX_SLOTS = 21;
  localparam int SATURATE_BEATS = 67000;
  localparam int GAP_SLICE = 5;
  localparam int GAP_FRAMES_BEFORE = 65500;
  localparam int GAP_FRAMES_ACROSS = 100;
  localparam int GAP_FRAMES_AFTER = 1000;

  // Run options
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.678;
  string case_dir = "tests/cases";
  longint half_period_ps = 339;
  longint watchdog_edges = 30000;
  bit started = 0;
  int first_idles = 3;

  // Probes of the first three edges after a core reset
  int probe_vector_slice = 0;
  int probe_register_slice = 0;
  access_record probe_read = null;

  // Clocks, resets and sync
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic sync_pulse = 1'b0;
  logic [SLICES-1:0] phy_rx_rst_n = '0;
  logic [SLICES-1:0] phy_tx_rst_n = '0;
  wire [SLICES-1:0] phy_rx_clk;
  wire [SLICES-1:0] phy_tx_clk;
  longint sync_plan [$];

  // Streams and PHY words
  logic [SLICES-1:0] tx_valid = '0;
  logic [SLICES-1:0] tx_first = '0;
  logic [SLICES-1:0] tx_reg = '0;
  logic [SLICES-1:0][255:0] tx_data = '0;
  wire [SLICES-1:0] rx_valid;
  wire [SLICES-1:0] rx_first;
  wire [SLICES-1:0] rx_last;
  wire [SLICES-1:0] rx_error;
  wire [SLICES-1:0] rx_reg;
  wire [SLICES-1:0][255:0] rx_data;
  logic [SLICES-1:0][511:0] phy_rx_data = '0;
  wire [SLICES-1:0][511:0] phy_tx_data;
  wire [3*SLICES:0] scan_out;

  slice_model slices [SLICES];

  // Connect the ports of slice k
`define C2C_TB_SLICE(k) \
    .tx``k``_valid(tx_valid[k]), \
    .tx``k``_first(tx_first[k]), \
    .tx``k``_reg(tx_reg[k]), \
    .tx``k``_data(tx_data[k]), \
    .rx``k``_valid(rx_valid[k]), \
    .rx``k``_first(rx_first[k]), \
    .rx``k``_last(rx_last[k]), \
    .rx``k``_error(rx_error[k]), \
    .rx``k``_reg(rx_reg[k]), \
    .rx``k``_data(rx_data[k]), \
    .phy``k``_rx_clk(phy_rx_clk[k]), \
    .phy``k``_rx_rst_n(phy_rx_rst_n[k]), \
    .phy``k``_rx_data(phy_rx_data[k]), \
    .phy``k``_tx_clk(phy_tx_clk[k]), \
    .phy``k``_tx_rst_n(phy_tx_rst_n[k]), \
    .phy``k``_tx_data(phy_tx_data[k])

`ifdef C2C_TB_TOP8
  c2c_top8 dut (
`else
  c2c_top dut (
`endif
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sync_pulse(sync_pulse),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
`ifdef C2C_TB_TOP8
    `C2C_TB_SLICE(6),
    `C2C_TB_SLICE(7),
`endif
    `C2C_TB_SLICE(0),
    `C2C_TB_SLICE(1),
    `C2C_TB_SLICE(2),
    `C2C_TB_SLICE(3),
    `C2C_TB_SLICE(4),
    `C2C_TB_SLICE(5)
  );

`undef C2C_TB_SLICE

  // Word clocks, channel and word resets of each link
  longint link_period_fs [SLICES];
  longint link_start_ps [SLICES];
  int link_phase_ps [SLICES];
  int rx_reset_request [SLICES];
  int rx_reset_left [SLICES];
  int tx_reset_request [SLICES];
  int tx_reset_left [SLICES];

  initial begin
    for (int k = 0; k < SLICES; k++) begin
      link_period_fs[k] = 0;
      link_start_ps[k] = 0;
      link_phase_ps[k] = 0;
      rx_reset_request[k] = 0;
      rx_reset_left[k] = 0;
      tx_reset_request[k] = 0;
      tx_reset_left[k] = 0;
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : link
    c2c_tb_word_clock word_clock (
      .period_fs(link_period_fs[k]),
      .start_ps(link_start_ps[k]),
      .phase_ps(link_phase_ps[k]),
      .tx_clk(phy_tx_clk[k]),
      .rx_clk(phy_rx_clk[k])
    );

    word_t next_word;

    always @(negedge phy_tx_clk[k]) begin
      next_word <= slices[k].carry_word(phy_tx_data[k], phy_tx_rst_n[k]);
    end

    // Change the received word just after the rising edge, as the PHY does; the
    // slice samples it on the falling edge
    always @(posedge phy_rx_clk[k]) begin
      phy_rx_data[k] <= next_word;
    end

    // Word resets are asserted on a falling edge and held for the requested cycles.
    // A reset that a sweep armed starts here too, so that its offset is exact.
    always @(negedge phy_rx_clk[k]) begin
      if (rx_reset_request[k] == 0 && rx_reset_left[k] == 0 && slices[k] != null
          && (slices[k].sweep_due(1) || slices[k].take_phy_reset())) begin
        rx_reset_request[k] = 4;
      end else if (rx_reset_request[k] == 0 && rx_reset_left[k] == 0 && slices[k] != null
                   && slices[k].take_aimed_reset()) begin
        rx_reset_request[k] = IN_FRAME_RESET_WORDS;
      end
      if (rx_reset_request[k] > 0) begin
        phy_rx_rst_n[k] <= 1'b0;
        slices[k].rx_reset();
        slices[k].rx_release_seen = 0;
        rx_reset_left[k] = rx_reset_request[k];
        rx_reset_request[k] = 0;
      end else if (rx_reset_left[k] > 0) begin
        rx_reset_left[k]--;
        if (rx_reset_left[k] == 0) begin
          phy_rx_rst_n[k] <= 1'b1;
          slices[k].rx_release_seen = 1;
          slices[k].rx_release_edge = edge_count;
        end
      end
    end

    always @(negedge phy_tx_clk[k]) begin
      if (tx_reset_request[k] == 0 && tx_reset_left[k] == 0 && slices[k] != null && slices[k].sweep_due(0)) begin
        tx_reset_request[k] = 4;
      end
      if (tx_reset_request[k] > 0) begin
        phy_tx_rst_n[k] <= 1'b0;
        slices[k].tx_reset();
        slices[k].tx_release_seen = 0;
        tx_reset_left[k] = tx_reset_request[k];
        tx_reset_request[k] = 0;
      end else if (tx_reset_left[k] > 0) begin
        tx_reset_left[k]--;
        if (tx_reset_left[k] == 0) begin
          phy_tx_rst_n[k] <= 1'b1;
          slices[k].tx_release_seen = 1;
          slices[k].tx_release_edge = edge_count;
        end
      end
    end
  end

  // Core cycle: judge the receive streams, then drive the transmit streams for the next edge
  function automatic void core_tick();
    longint cycle;
    logic valid;
    logic first;
    logic access_beat;
    logic [255:0] data;
    cycle = edge_count + 1;
    sync_pulse = 1'b0;
    foreach (sync_plan[index]) begin
      if (sync_plan[index] == cycle) begin
        sync_pulse = 1'b1;
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      if (core_rst_n) begin
        slices[k].watch_rx(cycle, rx_valid[k], rx_first[k], rx_last[k], rx_error[k], rx_reg[k], rx_data[k]);
      end
      slices[k].overdue(cycle);
      data = tx_data[k];
      slices[k].drive_tx(cycle, valid, first, access_beat, data);
      tx_valid[k] = valid;
      tx_first[k] = first;
      tx_reg[k] = access_beat;
      tx_data[k] = data;
    end
  endfunction

  // Register accesses
  task automatic wait_access(access_record a);
    longint limit;
    limit = edge_count + 3000;
    while (!a.done && edge_count < limit) begin
      @(posedge core_clk);
    end
    if (!a.done) begin
      fail($sformatf("slice %0d access id %02h to %04h issued at edge %0d got no response in 3000 cycles",
                     a.slice, a.id, a.address, a.issue_edge));
      a.done = 1;
    end
  endtask

  function automatic bit counter_offset(logic [11:0] offset);
    return offset >= 12'h010 && offset <= 12'h019;
  endfunction

  // The bench model follows writes to offsets and counters
  task automatic write_register(int k, logic [15:0] address, logic [31:0] data);
    access_record a;
    int target;
    target = int'(address[15:12]);
    if (target < SLICES) begin
      if (address[11:0] == REG_TX_OFFSET || address[11:0] == REG_RX_OFFSET) begin
        slices[target].offset_write_begins(address[11:0] == REG_RX_OFFSET, data);
      end else if (counter_offset(address[11:0])) begin
        slices[target].counter_write_begins(int'(address[11:0] - 12'h010));
      end
    end
    a = slices[k].queue_access(address, 1, data, edge_count + 1);
    wait_access(a);
    if (target < SLICES) begin
      if (address[11:0] == REG_TX_OFFSET || address[11:0] == REG_RX_OFFSET) begin
        slices[target].offset_write_ends(address[11:0] == REG_RX_OFFSET, data, a.response_edge);
      end else if (counter_offset(address[11:0])) begin
        slices[target].counter_write_ends(int'(address[11:0] - 12'h010));
      end
    end
  endtask

  task automatic read_register(int k, logic [15:0] address, output logic [31:0] value);
    access_record a;
    a = slices[k].queue_access(address, 0, 32'h0, edge_count + 1);
    wait_access(a);
    value = a.response_data;
  endtask

  task automatic expect_register(int k, logic [15:0] address, logic [31:0] value, string what);
    logic [31:0] got;
    read_register(k, address, got);
    if (got != value) begin
      fail($sformatf("%s: slice %0d reads %04h = %08h, expected %08h", what, k, address, got, value));
    end
  endtask

  task automatic check_counter(int k, int index);
    logic [31:0] got;
    int low;
    int high;
    read_register(k, counter_address(k, index), got);
    low = slices[k].count_min[index] < 0 ? 0 : slices[k].count_min[index];
    high = slices[k].count_max[index] > 65535 ? 65535 : slices[k].count_max[index];
    if (int'(got) < low || int'(got) > high) begin
      if (low == high) begin
        fail($sformatf("slice %0d %s = %0d, expected %0d", k, counter_name(index), got, low));
      end else begin
        fail($sformatf("slice %0d %s = %0d, expected %0d to %0d", k, counter_name(index), got, low, high));
      end
    end
  endtask

  // Read the given counters of each slice, slices in parallel
  task automatic check_counters(int targets[$], int indices[$]);
    int active;
    active = targets.size();
    foreach (targets[position]) begin
      automatic int k = targets[position];
      fork
        begin
          foreach (indices[item]) begin
            check_counter(k, indices[item]);
          end
          active--;
        end
      join_none
    end
    while (active > 0) begin
      @(posedge core_clk);
    end
  endtask

  // Program offsets and check STATUS on each slice, slices in parallel
  task automatic program_slices(int targets[$], logic [31:0] tx_value, logic [31:0] rx_value, bit check_status = 1);
    int active;
    active = targets.size();
    foreach (targets[position]) begin
      automatic int k = targets[position];
      fork
        begin
          write_register(k, register_address(k, REG_TX_OFFSET), tx_value);
          if (rx_value != slices[k].rx_offset) begin
            write_register(k, register_address(k, REG_RX_OFFSET), rx_value);
          end
          if (check_status) begin
            expect_register(k, register_address(k, REG_STATUS), 32'h7, "STATUS before traffic");
          end
          active--;
        end
      join_none
    end
    while (active > 0) begin
      @(posedge core_clk);
    end
  endtask

  // Schedule count
  function automatic void schedule_sync(longint pulse_edge, logic [31:0] load);
    sync_plan.push_back(pulse_edge);
    sync_edges.push_back(pulse_edge);
    sync_loads.push_back(load);
    for (int k = 0; k < SLICES; k++) begin
      slices[k].rejudge(-NEVER);
    end
  endfunction

  task automatic load_and_sync(int k, logic [31:0] load, output longint pulse_edge);
    write_register(k, register_address(SPINE, REG_SYNC_LOAD), load);
    pulse_edge = edge_count + 2;
    schedule_sync(pulse_edge, load);
    note($sformatf("sync pulse at edge %0d loads %08h", pulse_edge, load));
  endtask

  // Queue a vector every spacing cycles on each slice, the n-th slice n cycles later
  function automatic void stream(int targets[$], int count, int spacing, longint first_edge);
    foreach (targets[position]) begin
      for (int index = 0; index < count; index++) begin
        void'(slices[targets[position]].queue_vector(first_edge + position + longint'(index) * spacing));
      end
    end
  endfunction

  task automatic wait_ps(int picoseconds);
    longint delay;
    delay = longint'(picoseconds);
    #(delay * 1ps);
  endtask

  task automatic wait_edges(longint count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_until(longint target);
    while (edge_count < target) begin
      @(posedge core_clk);
    end
  endtask

  // Wait until every queued vector and access has come out, or fail at the limit
  task automatic drain(longint limit_cycles, int only = -1);
    longint limit;
    bit busy;
    limit = edge_count + limit_cycles;
    forever begin
      busy = 0;
      for (int k = 0; k < SLICES; k++) begin
        if ((only < 0 || only == k) && slices[k].busy()) begin
          busy = 1;
        end
      end
      if (!busy) begin
        break;
      end
      if (edge_count >= limit) begin
        if (only < 0) begin
          fail($sformatf("traffic still in flight %0d cycles later", limit_cycles));
        end else begin
          fail($sformatf("slice %0d traffic still in flight %0d cycles later", only, limit_cycles));
        end
        break;
      end
      @(posedge core_clk);
    end
    wait_edges(12);
  endtask

  // Power-on: every reset low from time zero, each released after hold cycles of its own clock
  // The channels carry nothing until both word resets of their link have ended, so
  // that every receiver sees each lane's first idle word as a rising marker.
  task automatic bring_up(int hold, bit exact = 0);
    for (int k = 0; k < SLICES; k++) begin
      rx_reset_left[k] = hold + (exact ? 0 : random_range(0, 3));
      tx_reset_left[k] = hold + (exact ? 0 : random_range(0, 3));
    end
    wait_edges(hold);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_phy_resets();
    wait_edges(4);
    for (int k = 0; k < SLICES; k++) begin
      slices[k].link_up = 1;
    end
    wait_edges(30);
    note("resets released, links up");
  endtask

  // Start a word reset of four cycles on the next falling edge of its clock
  function automatic void start_phy_reset(int k, bit receive);
    if (receive) begin
      rx_reset_request[k] = 4;
    end else begin
      tx_reset_request[k] = 4;
    end
  endfunction

  task automatic wait_phy_resets();
    bit waiting;
    do begin
      wait_edges(1);
      waiting = 0;
      for (int k = 0; k < SLICES; k++) begin
        if (rx_reset_request[k] > 0 || rx_reset_left[k] > 0 || tx_reset_request[k] > 0 || tx_reset_left[k] > 0) begin
          waiting = 1;
        end
      end
    end while (waiting);
  endtask

  // Hold core_rst_n low from now for four core cycles, released on a falling edge
  task automatic pulse_core_reset(output longint first_edge);
    realtime assert_time;
    core_rst_n = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      slices[k].core_reset(closed_frames_max(2 * half_period_ps));
    end
    sync_edges.delete();
    sync_loads.delete();
    sync_plan.delete();
    assert_time = $realtime;
    note("core_rst_n low");
    while ($realtime < assert_time + 8.0 * half_period_ps * 1ps) begin
      @(negedge core_clk);
    end
    core_rst_n = 1'b1;
    first_edge = edge_count + 1;
    note($sformatf("core_rst_n high, first edge %0d", first_edge));
  endtask

  // Read STATUS until the receiver is locked, then send a probe vector. A hunting
  // receiver needs an idle word after a frame, and a receiver that locked on words
  // already in flight when its reset ended can hold a wrong lane alignment until
  // the next frame, so the link counts as settled only once a probe comes out.
  task automatic await_lock(int k, int reader);
    access_record a;
    vector_record probe;
    for (int round = 0; round < 8; round++) begin
      a = slices[reader].queue_access(register_address(k, REG_STATUS), 0, 32'h0, edge_count + 1);
      wait_access(a);
      probe = slices[k].queue_vector(edge_count + 1);
      probe.override = FATE_MAYBE;
      probe.maybe_lost = 1;
      while (slices[k].jobs.size() > 0 || !probe.on_link) begin
        @(posedge core_clk);
        if (probe.send_edge >= 0 && edge_count > probe.send_edge + 300) begin
          break;
        end
      end
      wait_until(max2(probe.release_edge, edge_count) + 2);
      if (a.response_data[0] && probe.released) begin
        slices[k].rx_unsettled_until = probe.link_edge + 1;
        note($sformatf("slice %0d receiver locked", k));
        return;
      end
    end
    fail($sformatf("slice %0d receiver not locked after eight rounds", k));
  endtask

  // Figure of the workload: worst slice's mean spacing of released vectors
  function automatic real worst_spacing(int targets[$]);
    real worst;
    real spacing;
    worst = 0.0;
    foreach (targets[position]) begin
      slice_model model;
      model = slices[targets[position]];
      if (model.release_count < 2) begin
        spacing = 1.0e9;
      end else begin
        spacing = real'(model.release_last - model.release_first) / real'(model.release_count - 1);
      end
      if (spacing > worst) begin
        worst = spacing;
      end
    end
    return worst;
  endfunction

  // Case files from the reference model
  function automatic int count_lines(string path);
    int handle;
    int lines;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return -1;
    end
    lines = 0;
    while ($fgets(text, handle) > 0) begin
      if (text.len() > 1 && text.substr(0, 1) != "//") begin
        lines++;
      end
    end
    $fclose(handle);
    return lines;
  endfunction

  function automatic bit load_cases();
    string names [5];
    int sizes [5];
    int lines;
    names = '{"tx_vectors.hex", "tx_meta.hex", "tx_frames.hex", "rx_errors.hex", "idle_errors.hex"};
    sizes = '{80, 8, 48, 16, 8};
    foreach (names[index]) begin
      lines = count_lines({case_dir, "/", names[index]});
      if (lines < 0) begin
        fail($sformatf("cannot open %s/%s", case_dir, names[index]));
        return 0;
      end
      if (lines != sizes[index]) begin
        fail($sformatf("%s/%s has %0d lines, expected %0d", case_dir, names[index], lines, sizes[index]));
        return 0;
      end
    end
    $readmemh({case_dir, "/tx_vectors.hex"}, case_beats);
    $readmemh({case_dir, "/tx_meta.hex"}, case_meta);
    $readmemh({case_dir, "/tx_frames.hex"}, case_frames);
    $readmemh({case_dir, "/rx_errors.hex"}, error_cases);
    $readmemh({case_dir, "/idle_errors.hex"}, idle_cases);
    return 1;
  endfunction

  // Run 1: a vector every 11 cycles on every slice, both ways
  task automatic test_workload();
    int targets [$];
    longint first_edge;
    longint pulse;
    real figure;
    for (int k = 0; k < SLICES; k++) begin
      targets.push_back(k);
    end
    bring_up(8);
    program_slices(targets, 32'h0000_2078, 32'h0000_2000);
    load_and_sync(0, random32(), pulse);
    first_edge = edge_count + 20;
    measure_from = first_edge;
    stream(targets, WORKLOAD_VECTORS, 11, first_edge);
    note($sformatf("streaming %0d vectors per slice, one every 11 cycles", WORKLOAD_VECTORS));
    drain(WORKLOAD_VECTORS * 11 + 600);
    foreach (targets[position]) begin
      if (slices[targets[position]].release_count != WORKLOAD_VECTORS) begin
        fail($sformatf("slice %0d released %0d of %0d vectors", targets[position],
                       slices[targets[position]].release_count, WORKLOAD_VECTORS));
      end
    end
    figure = worst_spacing(targets);
    $display("FIGURE cycles_per_vector %0.3f", figure);
    if (figure > 11.0) begin
      fail($sformatf("worst mean spacing %0.3f cycles per vector exceeds 11", figure));
    end
    check_counters(targets, '{RX_LATE, RX_EARLY, RX_BAD_HEADER, RX_FULL, RX_ABORT, RX_CORRECTED, RX_ERROR, RX_GAP,
                              TX_DROP, REG_DROP});
  endtask

  // Run 2: reference frames on the PHY, close tags, a frame after its time, then
  // a head dropped between two vectors on every slice
  task automatic test_frames();
    int k;
    logic [31:0] offset;
    logic [31:0] count;
    logic [31:0] delta;
    longint next_edge;
    longint send_edge;
    longint pulse;
    bit synced;
    vector_record cases [8];
    vector_record first;
    vector_record second;
    vector_record marker;

    if (!load_cases()) begin
      return;
    end
    k = random_range(0, SLICES - 1);
    slices[k].frame_check = 1;
    offset = 32'h0001_0000;
    bring_up(8);
    program_slices('{k}, offset, offset - 32'd120);

    // Send the eight cases first after reset, timed so that they carry the reference tags
    synced = 0;
    next_edge = edge_count + 10;
    for (int index = 0; index < 8; index++) begin
      logic [31:0] target;
      target = case_meta[index][31:0] - offset;
      send_edge = -1;
      if (synced && count_at(next_edge, count)) begin
        delta = target - count;
        if (delta < 32'd400) begin
          send_edge = next_edge + longint'(delta);
        end
      end
      if (send_edge < 0) begin
        if (synced) begin
          drain(1000);
        end
        load_and_sync(k, target - 32'd20, pulse);
        send_edge = pulse + 26;
        synced = 1;
      end
      cases[index] = slices[k].case_vector(index);
      slices[k].queue_record(cases[index], send_edge);
      next_edge = send_edge + 10;
    end
    note($sformatf("eight reference cases queued on slice %0d", k));
    drain(3000);
    for (int index = 0; index < 8; index++) begin
      if (!cases[index].on_link) begin
        fail($sformatf("case %0d never left on the PHY", index));
      end else if (cases[index].tag != case_meta[index][31:0] || cases[index].seq_number != case_meta[index][39:32]) begin
        fail($sformatf("case %0d has tag %08h sequence %0d, reference %08h %0d", index, cases[index].tag,
                       cases[index].seq_number, case_meta[index][31:0], case_meta[index][39:32]));
      end
    end
    if (slices[k].frame_check_done != 8) begin
      fail($sformatf("%0d of 8 reference frames compared", slices[k].frame_check_done));
    end

    // Tags five cycles apart: a sync pulse during the first vector moves the count back by six
    send_edge = edge_count + 60;
    void'(count_at(send_edge, count));
    write_register(k, register_address(SPINE, REG_SYNC_LOAD), count + 32'd5);
    first = slices[k].queue_vector(send_edge);
    schedule_sync(send_edge + 5, count + 32'd5);
    second = slices[k].queue_vector(send_edge + 11);
    note("two tags five cycles apart");
    drain(1000);
    if (first.tag + 32'd5 != second.tag) begin
      fail($sformatf("close tags came out as %08h and %08h", first.tag, second.tag));
    end

    // A frame that arrives after its release time, then one on time
    write_register(k, register_address(k, REG_RX_OFFSET), offset - 32'd5);
    void'(slices[k].queue_vector(edge_count + 2));
    note("frame sent five cycles ahead of its release");
    drain(1000);
    write_register(k, register_address(k, REG_RX_OFFSET), offset - 32'd120);
    void'(slices[k].queue_vector(edge_count + 2));
    drain(1000);

    // A vector whose bytes 4 to 19 put a full lane marker in lane 1 of word 0 is an
    // ordinary frame, since markers serve only the hunt
    marker = slices[k].queue_vector(edge_count + 2);
    marker.data[0][159:32] = 128'h931e3c2fa86d9895d9cadae1217b84a2;
    void'(slices[k].queue_vector(edge_count + 20));
    note("vector with a lane marker in its first word");
    drain(1000);
    check_counters('{k}, '{RX_LATE, RX_EARLY, RX_BAD_HEADER, RX_ERROR, RX_ABORT, TX_DROP});

    // Drop one head between two vectors on every slice, then three to six
    playout_gap_cases();
    playout_heads_cases();
  endtask

  // Damage one idle word, four idle words from now, that another idle word follows
  task automatic damage_idle(int k, word_t mask);
    longint limit;
    slices[k].idle_damage_mask = mask;
    slices[k].idle_damage_index = slices[k].idle_count + 4;
    limit = edge_count + 200;
    while (slices[k].idle_damage_index >= 0 && edge_count < limit) begin
      @(posedge core_clk);
    end
    if (slices[k].idle_damage_index >= 0) begin
      fail($sformatf("slice %0d sent no idle words to damage", k));
      slices[k].idle_damage_index = -1;
    end
  endtask

  // Wait until a vector's frame has been carried whole, so that damage after it
  // never reaches the receiver first
  task automatic wait_on_link(vector_record r);
    longint limit;
    limit = edge_count + 300;
    while (!r.on_link && edge_count < limit) begin
      @(posedge core_clk);
    end
    if (!r.on_link) begin
      fail($sformatf("slice %0d vector %0d not on the PHY 300 cycles after it was queued", r.slice, r.number));
    end
    wait_edges(10);
  endtask

  task automatic expect_locked(int k, string what);
    logic [31:0] status;
    read_register(k, register_address(k, REG_STATUS), status);
    if (!status[0]) begin
      fail($sformatf("slice %0d not locked %s", k, what));
    end
  endtask

  // Damage the last idle word before three frames back to back, or slip a lane
  // there. Bursts of eight vectors ten cycles apart are sent until such a run
  // comes; lock must then be lost in the run and regained after it.
  task automatic lose_lock_in_run(int k, int action, word_t mask, int lane, int skew, int relock_idles = -1);
    longint start;
    slices[k].arm_run(action, mask, lane, skew);
    slices[k].relock_idles = relock_idles;
    for (int attempt = 0; attempt < 4 && !slices[k].run_done; attempt++) begin
      start = edge_count + 5;
      for (int index = 0; index < 8; index++) begin
        void'(slices[k].queue_vector(start + 10 * index));
      end
      if (relock_idles >= 0) begin
        void'(slices[k].queue_vector(start + 140));
      end
      drain(1500, k);
    end
    if (!slices[k].run_done) begin
      fail($sformatf("slice %0d sent no three frames back to back in four bursts", k));
      slices[k].arm_run(0, '0, 0, 0);
      slices[k].relock_idles = -1;
      return;
    end
    expect_locked(k, "after the run");
    if (relock_idles >= 0 && slices[k].relock_record != null) begin
      if (slices[k].relock_record.released) begin
        note($sformatf("slice %0d: frame after %0d clean idle words released", k, relock_idles));
      end else begin
        note($sformatf("slice %0d: frame after %0d clean idle words lost to the hunt", k, relock_idles));
      end
      slices[k].relock_record = null;
    end
    start = edge_count + 5;
    for (int index = 0; index < 4; index++) begin
      void'(slices[k].queue_vector(start + 20 * index));
    end
    drain(800, k);
  endtask

  // Run 3: damaged frames and damaged idle words
  // Run the whole damage sequence on every slice at once
  task automatic test_errors();
    int targets [$];
    int active;
    longint pulse;

    if (!load_cases()) begin
      return;
    end
    for (int k = 0; k < SLICES; k++) begin
      targets.push_back(k);
    end
    bring_up(8);
    program_slices(targets, 32'h0000_0078, 32'h0);
    load_and_sync(random_range(0, SLICES - 1), random32(), pulse);
    active = SLICES;
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      fork
        begin
          errors_on_slice(slice);
          active--;
        end
      join_none
    end
    while (active > 0) begin
      @(posedge core_clk);
    end
    check_counters(targets, '{RX_ERROR, RX_BAD_HEADER, RX_CORRECTED, RX_ABORT, RX_GAP, RX_LATE, RX_EARLY, RX_FULL,
                              TX_DROP});

    // Damaged frames released just ahead of a clean one
    error_pairs_cases();
  endtask

  task automatic errors_on_slice(int k);
    longint send_edge;
    vector_record r;
    logic [7:0] previous_outcome;
    logic [7:0] sweep_values [16][4];

    // Reference damage, each case vector twice
    // A good frame goes between two bad headers, because two in a row lose lock.
    send_edge = edge_count + 10;
    previous_outcome = 8'd0;
    for (int index = 0; index < 16; index++) begin
      logic [7:0] outcome;
      outcome = error_cases[index][527:520];
      if (outcome == 8'd2 && previous_outcome == 8'd2) begin
        void'(slices[k].queue_vector(send_edge));
        send_edge += 33;
      end
      r = slices[k].case_vector(index % 8);
      r.error_word = int'(error_cases[index][519:512]);
      r.error_mask = error_cases[index][511:0];
      case (outcome)
        8'd0: begin
          r.corrected_min = r.error_mask != '0 ? 1 : 0;
          r.corrected_max = r.corrected_min;
        end
        8'd1: begin
          r.expect_error = 1;
          r.corrected_max = 1;
        end
        8'd2: begin
          r.bad_header = 1;
          r.corrected_max = 1;
        end
        default: fail($sformatf("rx_errors line %0d has outcome %0d", index, outcome));
      endcase
      slices[k].queue_record(r, send_edge);
      send_edge += 33;
      previous_outcome = outcome;
    end

    // One random byte per frame, always corrected
    for (int index = 0; index < 8; index++) begin
      int byte_index;
      r = slices[k].queue_vector(send_edge);
      r.error_word = random_range(0, 5);
      byte_index = random_range(0, 63);
      r.error_mask[8*byte_index +: 8] = 8'(random_range(1, 255));
      r.corrected_min = 1;
      r.corrected_max = 1;
      send_edge += 33;
    end

    // Sweep the symbol positions: frame n damages symbol n of all four codewords of one
    // word (bytes 4n to 4n+3), so that every locator of the decoder is hit once. The
    // second pass damages the same symbols with the complement of the first values, so
    // that every bit of every error value is set in one of the two frames.
    for (int pass = 0; pass < 2; pass++) begin
      for (int symbol = 0; symbol < 16; symbol++) begin
        r = slices[k].queue_vector(send_edge);
        r.error_word = random_range(0, 5);
        for (int codeword = 0; codeword < 4; codeword++) begin
          if (pass == 0) begin
            sweep_values[symbol][codeword] = 8'(random_range(1, 255));
            r.error_mask[8*(4*symbol + codeword) +: 8] = sweep_values[symbol][codeword];
          end else begin
            r.error_mask[8*(4*symbol + codeword) +: 8] = sweep_values[symbol][codeword] == 8'hFF
                                                         ? 8'h01 : ~sweep_values[symbol][codeword];
          end
        end
        r.corrected_min = 1;
        r.corrected_max = 1;
        send_edge += 33;
      end
    end
    note($sformatf("damaged frames queued on slice %0d", k));
    drain(2600, k);

    // Idle words damaged within what the receiver tolerates
    for (int index = 0; index < 4; index++) begin
      damage_idle(k, idle_cases[index]);
      r = slices[k].queue_vector(edge_count + 1);
      wait_on_link(r);
    end
    drain(1000, k);
    expect_locked(k, "after tolerated idle errors");
    note($sformatf("slice %0d tolerated idle errors done", k));

    // Idle words damaged beyond four bytes with idle words after them: each starts
    // a frame that the next idle word aborts, and lock is kept
    for (int index = 4; index < 8; index++) begin
      damage_idle(k, idle_cases[index]);
      slices[k].expect_count(RX_ABORT, 1, 1);
      r = slices[k].queue_vector(edge_count + 1);
      wait_on_link(r);
    end
    drain(1000, k);
    expect_locked(k, "after damaged idle words between frames");
    note($sformatf("slice %0d idle words taken for a frame's first word done", k));

    // The same damage just before frames back to back: two bad headers lose lock
    for (int index = 4; index < 8; index++) begin
      lose_lock_in_run(k, 1, idle_cases[index], 0, 0);
    end
    note($sformatf("slice %0d lock-loss idle errors done", k));
  endtask

  // Run 4: sync reloads and an RX_OFFSET write during traffic, then waiting heads
  // put behind by RX_OFFSET writes and a reload
  task automatic test_sync();
    int first;
    int second;
    int writer;
    logic [31:0] offset;
    logic [31:0] count;
    logic [31:0] load;
    longint start;
    longint release_a;
    longint pulse;
    int decided;
    int targets [$];
    vector_record a;

    decided = 0;
    first = random_range(0, HALF - 1);
    second = random_range(HALF, SLICES - 1);

    // Give the release cases to the two slices at position 3 in the eight-slice block
    if (SLICES == 8) begin
      first = 0;
      second = SLICES - 1;
    end
    writer = (first + 1 + random_range(0, HALF - 2)) % HALF;
    offset = 32'h0000_1000;
    bring_up(8);
    // The writer carries no vectors, so that its SYNC_LOAD writes are answered in time
    targets = '{first, second};
    for (int k = 0; k < SLICES; k++) begin
      if (k != first && k != second && k != writer) begin
        targets.push_back(k);
      end
    end
    program_slices(targets, offset + 32'd120, offset);
    load_and_sync(first, random32(), pulse);
    start = edge_count + 10;
    stream('{first, second}, SYNC_VECTORS, 11, start);
    for (int position = 2; position < targets.size(); position++) begin
      stream('{targets[position]}, SYNC_VECTORS, 11, start + position % 2);
    end

    // Vector A releasing, a pulse three cycles later puts the count five ahead
    a = slices[first].jobs[12].vector;
    release_a = start + 12 * 11 + 120;
    void'(count_at(release_a, count));
    load = count + 32'd8;
    write_register(writer, register_address(SPINE, REG_SYNC_LOAD), load);
    pulse = release_a - 3;
    schedule_sync(pulse, load);
    note($sformatf("pulse at edge %0d loads %08h while vector A leaves", pulse, load));
    wait_until(pulse + 20);
    if (a.fate != FATE_RELEASE || a.release_edge != release_a) begin
      fail($sformatf("vector A expected at edge %0d, bench model gives %0d", release_a, a.release_edge));
    end

    // Count 300 ahead: waiting heads are late
    pulse = pulse + 180;
    void'(count_at(pulse + 6, count));
    load = count + 32'd300;
    write_register(writer, register_address(SPINE, REG_SYNC_LOAD), load);
    schedule_sync(pulse, load);
    note($sformatf("pulse at edge %0d puts the count 300 ahead", pulse));
    wait_until(pulse + 20);

    // Count 300 back: waiting heads are too far ahead
    pulse = pulse + 180;
    void'(count_at(pulse + 6, count));
    load = count - 32'd300;
    write_register(writer, register_address(SPINE, REG_SYNC_LOAD), load);
    schedule_sync(pulse, load);
    note($sformatf("pulse at edge %0d puts the count 300 back", pulse));
    wait_until(pulse + 120);

    // Vectors decided in the four cycles before a reload leave as decided
    foreach (slices[first].made[index]) begin
      vector_record record;
      record = slices[first].made[index];
      if (record.fate == FATE_RELEASE && record.release_edge >= pulse + 6 && record.release_edge < pulse + 6 + DECISION_LEAD) begin
        decided++;
        note($sformatf("slice %0d vector %0d decided before the reload, release expected at edge %0d", first,
                       record.number, record.release_edge));
      end
    end
    if (decided == 0) begin
      fail($sformatf("no vector of slice %0d was decided in the four cycles before the reload at edge %0d", first,
                     pulse + 6));
    end

    // Count two back just after a release, so that it meets the released head's value
    // again while the next head is still being read; that head leaves on the new count
    a = null;
    foreach (slices[first].jobs[index]) begin
      if (a == null && slices[first].jobs[index].kind == 0 && slices[first].jobs[index].not_before >= edge_count + 10) begin
        a = slices[first].jobs[index].vector;
        release_a = slices[first].jobs[index].not_before + 120;
      end
    end
    if (a == null) begin
      fail($sformatf("slice %0d has no vector left to release before the reload", first));
    end else begin
      void'(count_at(release_a - DECISION_LEAD, load));
      write_register(writer, register_address(SPINE, REG_SYNC_LOAD), load);
      pulse = release_a - DECISION_LEAD + 2 - 6;
      if (edge_count >= pulse) begin
        fail($sformatf("SYNC_LOAD write answered at edge %0d, after the pulse edge %0d", edge_count, pulse));
      end
      schedule_sync(pulse, load);
      note($sformatf("pulse at edge %0d moves the count two back after vector %0d of slice %0d is decided",
                     pulse, a.number, first));
      wait_until(release_a + 40);
      if (a.fate != FATE_RELEASE || a.release_edge != release_a) begin
        fail($sformatf("vector %0d expected at edge %0d, bench model gives %0d", a.number, release_a,
                       a.release_edge));
      end
      if (slices[first].made[a.number + 1].fate != FATE_RELEASE) begin
        fail($sformatf("vector %0d after the reload is not an exact release in the bench model", a.number + 1));
      end
    end

    // RX_OFFSET 300 lower: waiting heads are early; TX_OFFSET follows
    note($sformatf("RX_OFFSET of slice %0d lowered by 300 during traffic", second));
    write_register(writer, register_address(second, REG_RX_OFFSET), offset - 32'd300);
    write_register(writer, register_address(second, REG_TX_OFFSET), offset - 32'd180);
    drain(SYNC_VECTORS * 11 + 800);
    check_counters(targets, '{RX_LATE, RX_EARLY, TX_DROP, RX_BAD_HEADER, RX_ABORT, RX_ERROR, RX_CORRECTED, RX_GAP});

    // A reload that takes effect three cycles before a first beat comes after its decision
    reload_after_decision(first, writer);

    // Put waiting heads behind on every slice, then lower TX_OFFSET during traffic
    offset_drop_cases();
    tx_offset_cases();
  endtask

  // The release is decided four cycles ahead of the first beat, so a count five
  // ahead from three cycles before it does not move the vector. The edge is set
  // here from that figure, not from the model's DECISION_LEAD, so that a model
  // or a block with another lead fails.
  localparam int RELOAD_BEFORE_BEAT = 3;

  task automatic reload_after_decision(int k, int writer);
    vector_record r;
    logic [31:0] count;
    logic [31:0] load;
    longint send;
    longint due;
    longint pulse;

    send = edge_count + 10;
    r = slices[k].queue_vector(send);
    void'(count_at(send, count));
    due = release_by_rule(count + slices[k].tx_offset, slices[k].rx_offset, send + 1);
    pulse = due - RELOAD_BEFORE_BEAT - 6;
    void'(count_at(pulse + 6, count));
    load = count + 32'd5;
    write_register(writer, register_address(SPINE, REG_SYNC_LOAD), load);
    if (edge_count >= pulse) begin
      fail($sformatf("SYNC_LOAD write answered at edge %0d, after the pulse edge %0d", edge_count, pulse));
      return;
    end
    schedule_sync(pulse, load);
    note($sformatf("pulse at edge %0d moves the count five ahead three cycles before the first beat of slice %0d vector %0d",
                   pulse, k, r.number));
    wait_until(due + 20);
    if (!r.released || r.first_beat_edge != due) begin
      fail($sformatf("slice %0d vector %0d, count moved at edge %0d, first beat at edge %0d, expected %0d as decided before",
                     k, r.number, pulse + 6, r.first_beat_edge, due));
    end
  endtask

  // Run 5: register accesses meeting on the ring and at the stream
  task automatic test_registers();
    logic [15:0] targets [HALF];
    access_record writes [SLICES];
    access_record reads [SLICES];
    access_record burst [SLICES][6];
    access_record count_read;
    access_record inside_reads [SLICES];
    access_record held_reads [SLICES][2];
    int everyone [$];
    logic [31:0] final_value;
    logic [31:0] value;
    logic [31:0] load;
    logic [31:0] low;
    logic [31:0] high;
    longint start;
    longint pulse;
    int answered;
    bit first_two;
    int stream_slice;
    int writer;
    vector_record cut_vector;

    for (int k = 0; k < SLICES; k++) begin
      everyone.push_back(k);
    end
    bring_up(8);

    // Same register from a west and an east slice at once, every slice on the ring together
    targets[0] = register_address(HALF - 1, REG_TX_OFFSET);
    targets[1] = register_address(SLICES - 1, REG_RX_OFFSET);
    targets[2] = register_address(SPINE, REG_SYNC_LOAD);
    for (int pair = 3; pair < HALF; pair++) begin
      targets[pair] = register_address(pair - 3, REG_RX_OFFSET);
    end
    start = edge_count + 2;
    for (int k = 0; k < SLICES; k++) begin
      writes[k] = slices[k].queue_access(targets[k % HALF], 1, random32(), start);
      reads[k] = slices[k].queue_access(targets[k % HALF], 0, 32'h0, start + 1);
    end
    note($sformatf("%0d slices write and read %0d registers in pairs", SLICES, HALF));
    for (int k = 0; k < SLICES; k++) begin
      wait_access(writes[k]);
      wait_access(reads[k]);
    end
    for (int pair = 0; pair < HALF; pair++) begin
      logic [31:0] own;
      logic [31:0] other;
      logic [31:0] read_a;
      logic [31:0] read_b;
      own = writes[pair].data;
      other = writes[pair + HALF].data;
      read_a = reads[pair].response_data;
      read_b = reads[pair + HALF].response_data;
      read_register(pair, targets[pair], final_value);
      if ((read_a != own && read_a != other) || (read_b != own && read_b != other)) begin
        fail($sformatf("register %04h reads %08h and %08h, written %08h and %08h", targets[pair], read_a, read_b,
                       own, other));
      end else if (read_a == other && read_b == own && own != other) begin
        fail($sformatf("register %04h: each slice read the other's write, which no order gives", targets[pair]));
      end else if ((read_a == other && final_value != other) || (read_b == own && final_value != own)
                   || (final_value != own && final_value != other)) begin
        fail($sformatf("register %04h ends at %08h after reads %08h and %08h", targets[pair], final_value, read_a,
                       read_b));
      end
      if (int'(targets[pair][15:12]) < SLICES) begin
        slice_model model;
        model = slices[targets[pair][15:12]];
        if (targets[pair][11:0] == REG_TX_OFFSET) begin
          model.tx_offset = final_value;
        end else begin
          model.rx_offset = final_value;
        end
      end
    end

    // Read after write from one slice, on both offsets of the last slice
    value = random32();
    write_register(1, register_address(SLICES - 1, REG_RX_OFFSET), value);
    expect_register(1, register_address(SLICES - 1, REG_RX_OFFSET), value, "read after write");
    write_register(1, register_address(SLICES - 1, REG_RX_OFFSET), 32'h0);
    write_register(0, register_address(SLICES - 1, REG_TX_OFFSET), ~value);
    expect_register(0, register_address(SLICES - 1, REG_TX_OFFSET), ~value, "last slice TX_OFFSET");
    note($sformatf("slice %0d offsets written and read back", SLICES - 1));

    // Spine SYNC_LOAD and COUNT
    load = random32();
    load_and_sync(SLICES - 1, load, pulse);
    expect_register(3, register_address(SPINE, REG_SYNC_LOAD), load, "SYNC_LOAD");
    count_read = slices[SLICES - 1].queue_access(register_address(SPINE, REG_COUNT), 0, 32'h0, edge_count + 1);
    wait_access(count_read);
    void'(count_at(count_read.issue_edge + 4, low));
    void'(count_at(count_read.response_edge + 4, high));
    if (count_read.response_data - low > high - low) begin
      fail($sformatf("COUNT reads %08h, the spine counted from %08h to %08h during the access",
                     count_read.response_data, low, high));
    end

    // Addresses that decode to no register change nothing. The first slice number
    // above the count is the error target, and 8 is skipped because it is the spine.
    value = slices[0].tx_offset;
    write_register(2, 16'h0003, 32'h1234_5678);
    write_register(2, 16'h001A, 32'h1234_5678);
    write_register(2, 16'h9001, 32'h1234_5678);
    write_register(2, register_address(BEYOND, REG_RX_OFFSET), 32'h1234_5678);
    write_register(2, register_address(BEYOND + 1, REG_TX_OFFSET), 32'h1234_5678);
    expect_register(2, 16'h8002, 32'h0, "unmapped spine offset");
    expect_register(2, 16'hF000, 32'h0, "unmapped target");
    expect_register(2, register_address(BEYOND, REG_RX_OFFSET), 32'h0, $sformatf("target %0d", BEYOND));
    expect_register(2, register_address(BEYOND + 1, REG_STATUS), 32'h0, $sformatf("target %0d", BEYOND + 1));
    expect_register(2, register_address(9, REG_SYNC_LOAD), 32'h0, "target 9");
    expect_register(2, 16'h000F, 32'h0, "unmapped slice offset");
    expect_register(2, register_address(0, REG_TX_OFFSET), value, "TX_OFFSET after unmapped writes");

    // A decoder that drops the target's top bit would write the slice below 8 instead
    for (int target = BEYOND; target <= BEYOND + 1; target++) begin
      if (target % 8 < SLICES) begin
        expect_register(2, register_address(target % 8, target == BEYOND ? REG_RX_OFFSET : REG_TX_OFFSET),
                        target == BEYOND ? slices[target % 8].rx_offset : slices[target % 8].tx_offset,
                        $sformatf("slice %0d after writes to target %0d", target % 8, target));
      end
    end
    note($sformatf("targets %0d and %0d answered with the error bit", BEYOND, BEYOND + 1));

    // Six access beats back to back on every slice: beats 0 and 1 are queued, and one
    // later beat finds room once beat 0 has gone on the ring, which depends on the slot timing
    start = edge_count + 2;
    for (int k = 0; k < SLICES; k++) begin
      for (int index = 0; index < 6; index++) begin
        burst[k][index] = slices[k].queue_access(register_address(k, REG_STATUS), 0, 32'h0, start + index);
        burst[k][index].expect_response = 0;
      end
    end
    wait_edges(600);
    for (int k = 0; k < SLICES; k++) begin
      answered = 0;
      first_two = burst[k][0].response_edge >= 0 && burst[k][1].response_edge >= 0;
      for (int index = 0; index < 6; index++) begin
        if (burst[k][index].response_edge >= 0) begin
          answered++;
        end
      end
      if (answered < 2 || answered > 3 || !first_two) begin
        fail($sformatf("slice %0d: six back-to-back accesses got %0d responses, expected beats 0 and 1 and at most one more",
                       k, answered));
      end
      slices[k].expect_count(REG_DROP, 6 - answered, 6 - answered);
      note($sformatf("slice %0d: %0d of six back-to-back accesses answered", k, answered));
    end

    // Access beat inside a vector on every slice: the vector is discarded and the access taken
    start = edge_count + 2;
    for (int k = 0; k < SLICES; k++) begin
      cut_vector = slices[k].make_vector();
      slices[k].queue_record(cut_vector, start, 4);
      inside_reads[k] = slices[k].queue_access(register_address(k, REG_STATUS), 0, 32'h0, start);
    end
    for (int k = 0; k < SLICES; k++) begin
      wait_access(inside_reads[k]);
    end

    // Responses wait for cycles without a vector beat on every slice; a TX_OFFSET
    // write during traffic on one of them
    stream_slice = random_range(0, SLICES - 1);
    writer = (stream_slice + 1) % SLICES;
    program_slices(everyone, 32'h0000_0300 + 32'd120, 32'h0000_0300);
    // Send pairs of vectors ten cycles apart, so that releases run back to back for
    // twenty cycles and a response can wait longer than one vector. With eight slices
    // only every other slice reads in each round, because the decoder serves each
    // access for longer on the longer ring, and a read every 63 cycles from seven
    // slices fills their queues of two.
    start = edge_count + 5;
    for (int k = 0; k < SLICES; k++) begin
      for (int pair = 0; pair < 14; pair++) begin
        void'(slices[k].queue_vector(start + k + 21 * pair));
        void'(slices[k].queue_vector(start + k + 21 * pair + 10));
        if (pair % 3 == 1 && k != writer && (SLICES == 6 || (k + pair / 3) % 2 == 0)) begin
          void'(slices[k].queue_access(register_address(k, REG_STATUS), 0, 32'h0, start + k + 21 * pair + 20));
        end
      end
    end
    wait_edges(150);
    write_register(writer, register_address(stream_slice, REG_TX_OFFSET), 32'h0000_0300 + 32'd127);
    note($sformatf("TX_OFFSET of slice %0d moved by seven during traffic", stream_slice));
    drain(1500);

    // Two access beats inside a run of vectors ten cycles apart on every slice, 60 cycles
    // later on each slice so that the accesses do not queue at the decoder. The first
    // response waits for the gap that the beats leave in the releases, and the second
    // request is sent only after it.
    start = edge_count + 5;
    for (int k = 0; k < SLICES; k++) begin
      longint beats_edge;
      beats_edge = start + 61 * k + 120;
      for (int index = 0; index < 12; index++) begin
        void'(slices[k].queue_vector(start + 61 * k + 10 * index));
      end
      held_reads[k][0] = slices[k].queue_access(register_address(k, REG_STATUS), 0, 32'h0, beats_edge);
      held_reads[k][1] = slices[k].queue_access(register_address(k, REG_STATUS), 0, 32'h0, beats_edge + 1);
      for (int index = 0; index < 12; index++) begin
        void'(slices[k].queue_vector(beats_edge + 2 + 10 * index));
      end
    end
    note("two access beats inside a run of back-to-back releases on every slice");
    drain(1300);
    for (int k = 0; k < SLICES; k++) begin
      if (held_reads[k][0].response_edge < 0 || held_reads[k][1].response_edge < 0) begin
        fail($sformatf("slice %0d: an access inside the release run got no response", k));
      end else begin
        note($sformatf("slice %0d: responses at edges %0d and %0d, beats issued at %0d and %0d", k,
                       held_reads[k][0].response_edge, held_reads[k][1].response_edge,
                       held_reads[k][0].issue_edge, held_reads[k][1].issue_edge));
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      note($sformatf("longest run of vector beats before a response on slice %0d: %0d", k,
                     slices[k].response_wait_max));
    end
    check_counters(everyone, '{REG_DROP, TX_DROP, RX_LATE, RX_EARLY, RX_BAD_HEADER, RX_ABORT, RX_ERROR,
                               RX_CORRECTED});
  endtask

  // Run 6: the transmit stream outruns the link
  task automatic test_overload();
    int targets [$];
    longint start;
    longint pulse;
    logic [31:0] status;
    for (int k = 0; k < SLICES; k++) begin
      targets.push_back(k);
    end
    bring_up(8);
    program_slices(targets, 32'h0000_00DC, 32'h0);
    load_and_sync(targets[0], random32(), pulse);
    start = edge_count + 10;
    foreach (targets[position]) begin
      for (int index = 0; index < OVERLOAD_VECTORS; index++) begin
        vector_record r;
        r = slices[targets[position]].queue_vector(start + position + 10 * index);
        r.must_link = 0;
      end
    end
    note($sformatf("%0d vectors per slice, one every 10 cycles", OVERLOAD_VECTORS));
    wait_until(start + 10 * OVERLOAD_VECTORS + 20);
    stream(targets, 10, 12, edge_count + 5);
    drain(1200);
    foreach (targets[position]) begin
      int k;
      k = targets[position];
      note($sformatf("slice %0d dropped %0d vectors on transmit", k, slices[k].count_min[TX_DROP]));
      if (slices[k].count_min[TX_DROP] == 0) begin
        fail($sformatf("slice %0d dropped nothing at one vector every 10 cycles", k));
      end
      read_register(k, register_address(k, REG_STATUS), status);
      if (status[2:0] != 3'b111) begin
        fail($sformatf("slice %0d STATUS %0h after the overload", k, status));
      end
    end
    check_counters(targets, '{TX_DROP, RX_LATE, RX_FULL, RX_ABORT});
    fill_receive_buffers(targets);
  endtask

  // Hold every head with a reload that moves the count 180 back, 30 cycles before
  // the first release, while 24 frames arrive back to back: 21 fill the buffer
  // and the last three are dropped at the writer. The pulse edge follows from
  // SYNC_LOAD, because the write's response time is not known beforehand.
  task automatic fill_receive_buffers(int targets[$]);
    logic [31:0] count;
    logic [31:0] load;
    longint now;
    longint hold;
    longint start;
    vector_record fill [SLICES][FILL_VECTORS];

    program_slices(targets, 32'h0000_0200 + 32'd270, 32'h0000_0200);
    now = edge_count + 1;
    void'(count_at(now, count));
    load = count + 32'd200;
    write_register(targets[0], register_address(SPINE, REG_SYNC_LOAD), load);
    hold = now + 380;
    start = hold - 237;
    if (edge_count + 2 > start) begin
      fail($sformatf("SYNC_LOAD write answered at edge %0d, too late for the fill starting at %0d", edge_count, start));
      return;
    end
    schedule_sync(hold - 6, load);
    foreach (targets[position]) begin
      int k;
      k = targets[position];
      for (int index = 0; index < FILL_VECTORS; index++) begin
        fill[k][index] = slices[k].queue_vector(start + position + 10 * index);
        fill[k][index].full = index >= RX_SLOTS;
      end
    end
    note($sformatf("%0d vectors per slice ten cycles apart, count held back by 180 at edge %0d", FILL_VECTORS, hold));
    drain(FILL_VECTORS * 10 + 900);

    // Each dropped frame must have arrived long before the first slot was freed
    foreach (targets[position]) begin
      int k;
      k = targets[position];
      for (int index = RX_SLOTS; index < FILL_VECTORS; index++) begin
        if (!fill[k][index].on_link
            || fill[k][index].link_edge + ARRIVAL_MAX >= fill[k][0].release_edge - DECISION_LEAD) begin
          fail($sformatf("slice %0d vector %0d reached the link at edge %0d, too late for a full buffer",
                         k, fill[k][index].number, fill[k][index].link_edge));
        end
      end
    end
    check_counters(targets, '{RX_FULL, RX_LATE, RX_EARLY, RX_GAP, RX_BAD_HEADER, TX_DROP});

    // Clear RX_FULL and TX_DROP by writes
    foreach (targets[position]) begin
      int k;
      k = targets[position];
      write_register(k, counter_address(k, RX_FULL), random32());
      write_register(k, counter_address(k, TX_DROP), 32'h0);
    end
    check_counters(targets, '{RX_FULL, TX_DROP});
  endtask

  // Runs 7 to 10: resets in mid-traffic
  task automatic test_reset_core();
    int targets [$];
    int vector_slice;
    int register_slice;
    int third_slice;
    longint first_edge;
    longint pulse;

    for (int k = 0; k < SLICES; k++) begin
      targets.push_back(k);
    end
    bring_up(8);
    program_slices(targets, 32'h4000_0078, 32'h4000_0000);
    load_and_sync(0, 32'h4000_0000 + (random32() & 32'hFFFF), pulse);
    stream(targets, 30, 13, edge_count + 5);
    wait_edges(150 + longint'(random_range(0, 40)));
    wait_ps(random_range(1, int'(2 * half_period_ps) - 1));
    pulse_core_reset_probed(first_edge);

    // Beats at the first and second edge after the reset are ignored, the third is taken
    vector_slice = probe_vector_slice;
    register_slice = probe_register_slice;
    third_slice = (vector_slice + 3) % SLICES;
    if (third_slice == register_slice) begin
      third_slice = (third_slice + 1) % SLICES;
    end
    if (third_slice == vector_slice) begin
      third_slice = (third_slice + 1) % SLICES;
    end
    wait_access(probe_read);
    if (probe_read.response_data != 32'h0) begin
      fail($sformatf("RX_OFFSET of slice %0d reads %08h after reset and writes at its first two edges", register_slice,
                     probe_read.response_data));
    end

    // Buffers reopen within 24 cycles; registers are back at their reset values
    wait_until(first_edge + 30);
    program_slices('{vector_slice, register_slice, third_slice}, 32'h0000_0078, 32'h0);
    expect_register(third_slice, register_address(SPINE, REG_SYNC_LOAD), 32'h0, "SYNC_LOAD after core reset");
    foreach (targets[position]) begin
      int k;
      k = targets[position];
      if (k != vector_slice && k != register_slice && k != third_slice && k % 2 == 0) begin
        expect_register(k, register_address(k, REG_TX_OFFSET), 32'h0, "TX_OFFSET after core reset");
      end
    end

    // Normal traffic after a new sync
    load_and_sync(third_slice, 32'hC000_0000 + (random32() & 32'hFFFF), pulse);
    stream('{vector_slice, register_slice, third_slice}, 20, 11, edge_count + 5);
    drain(1200);
    check_counters('{vector_slice, register_slice, third_slice}, '{TX_DROP, RX_ABORT, RX_ERROR});
  endtask

  // Wait until the word resets of one link have ended
  task automatic wait_link_resets(int k);
    do begin
      wait_edges(1);
    end while (rx_reset_request[k] > 0 || rx_reset_left[k] > 0 || tx_reset_request[k] > 0 || tx_reset_left[k] > 0);
  endtask

  // Run the reset sequence of one kind on every slice, each at its own moment
  task automatic reset_every_slice(bit receive);
    int targets [$];
    int active;
    longint pulse;
    for (int k = 0; k < SLICES; k++) begin
      targets.push_back(k);
    end
    bring_up(8);
    program_slices(targets, 32'h0000_0078, 32'h0);
    load_and_sync(random_range(0, SLICES - 1), random32(), pulse);
    stream(targets, receive ? 40 : 16, 15, edge_count + 5);
    active = SLICES;
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      automatic longint delay = (receive ? 200 : 120) + longint'(random_range(0, 90));
      automatic int phase = random_range(0, 1204);
      fork
        begin
          wait_edges(delay);
          wait_ps(phase);
          if (receive) begin
            reset_rx_on_slice(slice);
          end else begin
            reset_tx_on_slice(slice);
          end
          active--;
        end
      join_none
    end
    while (active > 0) begin
      @(posedge core_clk);
    end
    if (receive) begin
      check_counters(targets, '{TX_DROP, RX_ERROR});
    end else begin
      check_counters(targets, '{TX_DROP, RX_ABORT, RX_ERROR});
    end
  endtask

  task automatic reset_rx_on_slice(int k);
    int other;
    int reader;
    longint release_edge;
    access_record first_read;
    access_record third_read;
    logic [31:0] status;

    other = (k + 2) % SLICES;
    reader = (k + 1) % SLICES;
    start_phy_reset(k, 1);
    wait_link_resets(k);
    release_edge = edge_count + 1;
    note($sformatf("phy%0d_rx_rst_n high, first core edge %0d", k, release_edge));

    // Accesses in the first core cycle after the reset and at the third edge
    first_read = slices[reader].queue_access(register_address(k, REG_STATUS), 0, 32'h0, release_edge);
    third_read = slices[other].queue_access(register_address(k, REG_STATUS), 0, 32'h0, release_edge + 2);
    wait_access(first_read);
    wait_access(third_read);
    wait_until(release_edge + 30);
    read_register(reader, register_address(k, REG_STATUS), status);
    if (!status[1]) begin
      fail($sformatf("slice %0d receive buffer closed 30 cycles after phy_rx_rst_n rose", k));
    end
    await_lock(k, reader);
    drain(1500, k);
    stream('{k}, 10, 11, edge_count + 5);
    drain(600, k);
  endtask

  task automatic reset_tx_on_slice(int k);
    int other;
    longint release_edge;
    vector_record first_vector;
    access_record access;
    logic [31:0] status;

    // Drop the queued vectors but keep the accesses that other slices' sequences queued here
    other = (k + 1) % SLICES;
    slices[k].drop_queued_vectors();
    start_phy_reset(k, 0);
    wait_link_resets(k);
    release_edge = edge_count + 1;
    note($sformatf("phy%0d_tx_rst_n high, first core edge %0d", k, release_edge));
    slices[k].excuse_unsent();

    // A vector in the first cycle after the reset, an access at the third edge
    first_vector = slices[k].queue_vector(release_edge);
    first_vector.must_link = 0;
    access = slices[other].queue_access(register_address(k, REG_STATUS), 0, 32'h0, release_edge + 2);
    wait_access(access);
    wait_until(release_edge + 30);
    read_register(k, register_address(k, REG_STATUS), status);
    if (status[2:0] != 3'b111) begin
      fail($sformatf("slice %0d STATUS %0h 30 cycles after phy_tx_rst_n rose", k, status));
    end
    slices[k].cut_allowed = 0;
    stream('{k}, 12, 11, edge_count + 5);
    drain(1200, k);
  endtask

  task automatic test_reset_rx();
    reset_every_slice(1);

    // A receive reset released inside a frame, with the lanes skewed
    reset_in_frame_cases();
  endtask

  task automatic test_reset_tx();
    reset_every_slice(0);
  endtask

  task automatic test_reset_all();
    int targets [$];
    longint first_edge;
    longint pulse;
    for (int k = 0; k < SLICES; k++) begin
      targets.push_back(k);
    end

    // Every reset at its minimum length from a random start
    bring_up(4);
    program_slices(targets, 32'h0000_0078, 32'h0);
    load_and_sync(0, random32(), pulse);
    stream(targets, 15, 11, edge_count + 5);
    drain(800);
    check_counters(targets, '{RX_LATE});

    // Every reset together in mid-traffic, then normal traffic again
    stream(targets, 12, 13, edge_count + 5);
    wait_edges(60 + longint'(random_range(0, 40)));
    wait_ps(random_range(1, 1000));
    note("every reset low together");
    for (int k = 0; k < SLICES; k++) begin
      start_phy_reset(k, 1);
      start_phy_reset(k, 0);
    end
    pulse_core_reset(first_edge);
    wait_phy_resets();
    for (int k = 0; k < SLICES; k++) begin
      slices[k].excuse_unsent();
    end
    wait_edges(30);
    for (int k = 0; k < SLICES; k++) begin
      slices[k].cut_allowed = 0;
    end
    program_slices('{1, SLICES - 1}, 32'h0000_0078, 32'h0, 0);
    load_and_sync(1, random32(), pulse);
    await_lock(1, 1);
    await_lock(SLICES - 1, SLICES - 1);
    stream('{1, SLICES - 1}, 12, 11, edge_count + 5);
    drain(1000);
    check_counters('{1, SLICES - 1}, '{RX_ERROR, RX_BAD_HEADER});
  endtask

  // Run 11: an idle inside a frame, a lane slip, a hunt misled by vector data, then
  // a lock lost to uncorrectable codewords before its first good frame
  task automatic test_lockloss();
    int targets [$];
    int active;
    longint pulse;

    if (!load_cases()) begin
      return;
    end
    for (int k = 0; k < SLICES; k++) begin
      targets.push_back(k);
    end
    bring_up(8);
    program_slices(targets, 32'h0000_0078, 32'h0);
    load_and_sync(random_range(0, SLICES - 1), random32(), pulse);
    active = SLICES;
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      fork
        begin
          lockloss_on_slice(slice);
          active--;
        end
      join_none
    end
    while (active > 0) begin
      @(posedge core_clk);
    end
    check_counters(targets, '{RX_ABORT, RX_BAD_HEADER, RX_GAP, RX_LATE, RX_EARLY, RX_ERROR, RX_FULL, TX_DROP});

    // Hunt after a receive reset with an idle pattern inside every frame, at the
    // frame's end and then at both ends
    hunt_pattern_cases();
    hunt_word0_cases();

    // A receive reset, then an uncorrectable codeword in words 1 to 4 of the first two frames
    lock_body_cases();
  endtask

  task automatic lockloss_on_slice(int k);
    int lane;
    longint start;
    vector_record r;

    // An idle word replaces the rest of one frame
    start = edge_count + 5;
    for (int index = 0; index < 8; index++) begin
      r = slices[k].queue_vector(start + 30 * index);
      if (index == 4) begin
        r.cut_word = random_range(1, 5);
        note($sformatf("slice %0d frame of vector %0d cut from word %0d", k, r.number, r.cut_word));
      end
    end
    drain(800, k);

    // One lane slips by a word just before frames back to back
    lane = random_range(0, 3);
    lose_lock_in_run(k, 2, '0, lane, slices[k].lane_skew[lane] == 3 ? 2 : slices[k].lane_skew[lane] + 1);

    // Relock on one to five clean idle words just before a frame: the frame is
    // either word 0 of a frame or lost to the hunt, never misframed
    for (int idles = 1; idles <= 5; idles++) begin
      lose_lock_in_run(k, 1, idle_cases[4 + idles % 4], 0, 0, idles);
    end
  endtask

  // First edge e1 with S(e1 - 4) + 4 + RX_OFFSET = tag, the release rule
  function automatic longint release_by_rule(logic [31:0] tag, logic [31:0] rx_offset, longint from_edge);
    logic [31:0] count;
    for (longint edge_index = from_edge; edge_index < from_edge + 400; edge_index++) begin
      if (count_at(edge_index - DECISION_LEAD, count) && count + 32'(DECISION_LEAD) + rx_offset == tag) begin
        return edge_index;
      end
    end
    return -1;
  endfunction

  // Response latency of one access on an idle ring
  task automatic check_ring_latency(int k, logic [15:0] address, int latency, string what, output longint seen);
    access_record a;
    a = slices[k].queue_access(address, 0, 32'h0, edge_count + 2);
    wait_access(a);
    seen = a.response_edge - a.issue_edge;
    if (a.response_edge - a.issue_edge != latency && a.response_edge - a.issue_edge != latency + 1) begin
      fail($sformatf("slice %0d (position %0d) %s read of %04h answered after %0d cycles, expected %0d or %0d",
                     k, slice_position(k), what, address, a.response_edge - a.issue_edge, latency, latency + 1));
    end
    wait_edges(4);
  endtask

  // Run 12: what depends on each slice's position. Every slice reads a slice register,
  // the spine and a target that is no slice on an idle ring, within the response
  // latency of its position. Then tags and first beats of every slice are compared
  // with the spine's count. Each reload meets a first beat at the last edge before
  // it takes effect on half the slices and at the first edge after it on the other
  // half, so a compare register that is not exactly four cycles behind the spine
  // shows on every slice.
  task automatic test_positions();
    int targets [$];
    vector_record records [$];
    int exact [SLICES];
    int total [SLICES];
    string offsets [SLICES];
    bit near [SLICES];
    logic [31:0] count;
    logic [31:0] load;
    longint pulse;

    for (int k = 0; k < SLICES; k++) begin
      targets.push_back(k);
      exact[k] = 0;
      total[k] = 0;
      offsets[k] = "";
      near[k] = 0;
    end
    bring_up(8);
    program_slices(targets, 32'h0000_0100 + 32'd120, 32'h0000_0100);

    // Access latency on an idle ring, with 2 * SLICES + 1 hop registers
    for (int k = 0; k < SLICES; k++) begin
      int hops;
      int base;
      longint seen [3];
      hops = 2 * SLICES + 1;
      base = 13 + hops - SLICES + 2 * slice_position(k);
      check_ring_latency(k, register_address((k + 1) % SLICES, REG_STATUS), base + 5 + hops, "slice register",
                         seen[0]);
      check_ring_latency(k, register_address(SPINE, REG_SYNC_LOAD), base, "spine", seen[1]);
      check_ring_latency(k, register_address(BEYOND, REG_STATUS), base, "error", seen[2]);
      $display("RING slice %0d position %0d: responses after %0d (slice register), %0d (spine), %0d (target %0d) cycles",
               k, slice_position(k), seen[0], seen[1], seen[2], BEYOND);
    end

    // First sync: a first beat at the pulse edge plus six carries SYNC_LOAD + TX_OFFSET
    load_and_sync(0, random32(), pulse);
    for (int k = 0; k < SLICES; k++) begin
      for (int index = 0; index < 8; index++) begin
        records.push_back(slices[k].queue_vector(pulse + 6 + 11 * index));
      end
    end
    note("eight vectors per slice from the first edge of the new count");
    drain(1500);

    // Two reloads that move the count 7 and 13 ahead during traffic
    for (int step = 0; step < 2; step++) begin
      pulse = edge_count + 150;
      void'(count_at(pulse + 6, count));
      load = count + (step == 0 ? 32'd7 : 32'd13);
      write_register(SLICES - 1, register_address(SPINE, REG_SYNC_LOAD), load);
      if (edge_count + 2 > pulse) begin
        fail($sformatf("SYNC_LOAD write answered at edge %0d, after the planned pulse at %0d", edge_count, pulse));
        return;
      end
      schedule_sync(pulse, load);
      for (int k = 0; k < SLICES; k++) begin
        records.push_back(slices[k].queue_vector(pulse + ((k + step) % 2 == 0 ? 5 : 6)));
        for (int index = 0; index < 6; index++) begin
          records.push_back(slices[k].queue_vector(pulse + 20 + 11 * index));
        end
      end
      note($sformatf("pulse at edge %0d loads %08h, first beats at its edges plus five and six", pulse, load));
      drain(1500);
    end

    // Compare each vector with the tag and first beat edge that the count gives
    foreach (records[index]) begin
      vector_record r;
      logic [31:0] tag;
      longint first_edge;
      int k;
      r = records[index];
      k = r.slice;
      void'(count_at(r.send_edge, count));
      tag = count + 32'h0000_0178;
      first_edge = release_by_rule(tag, 32'h0000_0100, r.send_edge + 1);
      total[k]++;
      if (!r.on_link || r.first_beat_edge < 0) begin
        fail($sformatf("slice %0d vector %0d sent at edge %0d: on the PHY %0d, released %0d", k, r.number,
                       r.send_edge, r.on_link, r.first_beat_edge >= 0));
        if (offsets[k] == "") begin
          offsets[k] = $sformatf(", miss at edge %0d: tag %0d cycles off, no first beat", r.send_edge,
                                 int'(r.tag - tag));
        end
      end else if (r.tag != tag || r.first_beat_edge != first_edge) begin
        fail($sformatf("slice %0d (position %0d) vector %0d sent at edge %0d: tag %08h, first beat at edge %0d; the spine's count gives %08h at edge %0d",
                       k, slice_position(k), r.number, r.send_edge, r.tag, r.first_beat_edge, tag, first_edge));

        // Report the first miss whose tag lies within a few cycles of the count
        if (offsets[k] == "" || (!near[k] && int'(r.tag - tag) >= -8 && int'(r.tag - tag) <= 8)) begin
          offsets[k] = $sformatf(", miss at edge %0d: tag %0d, first beat %0d cycles off", r.send_edge,
                                 int'(r.tag - tag), r.first_beat_edge - first_edge);
          near[k] = int'(r.tag - tag) >= -8 && int'(r.tag - tag) <= 8;
        end
      end else begin
        exact[k]++;
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      $display("SCHEDULE slice %0d position %0d: %0d of %0d tags and first beats on the spine's count%s", k,
               slice_position(k), exact[k], total[k], offsets[k]);
    end
    check_counters(targets, '{RX_LATE, RX_EARLY, TX_DROP});
  endtask

  // Frames run, last part: one head dropped between two vectors. A leaves at its
  // time, B is late, has a bad header, is early or comes due while A is sent, and
  // C follows A by 10 to 14 or 20 cycles. The channel forges the tags of B and C.
  localparam int GAP_KINDS = 5;
  localparam int GAP_SPACINGS [6] = '{10, 11, 12, 13, 14, 20};
  localparam int DROP_COUNTERS [3] = '{RX_LATE, RX_EARLY, RX_BAD_HEADER};

  // Case labels are kept per slice, because Verilator shares a string local
  // among the concurrent calls of a task that waits
  int drop_seen [SLICES][3];
  string case_label [SLICES];
  longint ring_quiet_edge = 0;

  function automatic string gap_kind_name(int kind);
    case (kind)
      0: return "late";
      1: return "kind 9";
      2: return "damaged header";
      3: return "early";
      default: return "busy";
    endcase
  endfunction

  // Two equal error bytes in one codeword of the header word leave S0 at zero,
  // which the decoder never corrects, so the header is bad whatever the data
  function automatic word_t header_damage();
    word_t mask;
    int codeword;
    int first;
    int second;
    logic [7:0] value;
    mask = '0;
    codeword = random_range(0, 3);
    first = random_range(0, 13);
    second = (first + random_range(1, 13)) % 14;
    value = 8'(random_range(1, 255));
    mask[8*(16*(first / 4) + 4*(first % 4) + codeword) +: 8] = value;
    mask[8*(16*(second / 4) + 4*(second % 4) + codeword) +: 8] = value;
    return mask;
  endfunction

  // Read RX_LATE, RX_EARLY and RX_BAD_HEADER, and compare their rise with the expected one
  task automatic check_drop_counters(int k, int late, int early, int bad_header);
    logic [31:0] value;
    for (int index = 0; index < 3; index++) begin
      int rise;
      int expected;
      expected = index == 0 ? late : index == 1 ? early : bad_header;
      read_register(k, counter_address(k, DROP_COUNTERS[index]), value);
      rise = int'(value) - drop_seen[k][index];
      drop_seen[k][index] = int'(value);
      if (rise != expected) begin
        fail($sformatf("%s: %s rose by %0d, expected %0d", case_label[k], counter_name(DROP_COUNTERS[index]), rise,
                       expected));
      end
    end
  endtask

  task automatic read_drop_counters(int k);
    logic [31:0] value;
    for (int index = 0; index < 3; index++) begin
      read_register(k, counter_address(k, DROP_COUNTERS[index]), value);
      drop_seen[k][index] = int'(value);
    end
  endtask

  task automatic playout_gap_case(int k, int kind, int spacing);
    vector_record a;
    vector_record b;
    vector_record c;
    longint start;
    longint a_edge;
    longint c_edge;
    int late;
    int early;
    int bad_header;

    // Send three vectors whose frames follow each other on the link
    start = edge_count + 5;
    a = slices[k].queue_vector(start);
    b = slices[k].queue_vector(start + 10);
    c = slices[k].queue_vector(start + 20);
    c.tag_shift = spacing - 20;
    late = 0;
    early = 0;
    bad_header = 0;
    case (kind)
      0: begin
        b.tag_shift = -510;
        late = 1;
      end
      1: begin
        b.forge_kind = 8'h09;
        b.bad_header = 1;
        bad_header = 1;
      end
      2: begin
        b.error_word = 0;
        b.error_mask = header_damage();
        b.bad_header = 1;
        bad_header = 1;
      end
      3: begin
        b.tag_shift = 590;
        early = 1;
      end
      default: begin
        b.tag_shift = -5;
        late = 1;
      end
    endcase
    drain(800, k);

    // A and C leave at the edges of the interface's rule, B never
    case_label[k] = $sformatf("slice %0d B %s, y = %0d", k, gap_kind_name(kind), spacing);
    a_edge = release_by_rule(a.tag, slices[k].rx_offset, a.send_edge + 1);
    c_edge = release_by_rule(c.tag, slices[k].rx_offset, a.send_edge + 1);
    if (!c.on_link || c.tag != a.tag + 32'(spacing)) begin
      fail($sformatf("%s: C carries tag %08h on the link, A %08h", case_label[k], c.tag, a.tag));
    end
    if (!a.released || a.first_beat_edge != a_edge) begin
      fail($sformatf("%s: A (tag %08h) first beat at edge %0d, expected %0d", case_label[k], a.tag,
                     a.first_beat_edge, a_edge));
    end
    if (b.released || b.first_beat_edge >= 0) begin
      fail($sformatf("%s: B (tag %08h) released at edge %0d, expected dropped", case_label[k], b.tag,
                     b.first_beat_edge));
    end
    if (!c.released || c.first_beat_edge != c_edge) begin
      fail($sformatf("%s: C (tag %08h) first beat at edge %0d, expected %0d", case_label[k], c.tag,
                     c.first_beat_edge, c_edge));
    end
    check_drop_counters(k, late, early, bad_header);
    $display("GAP %s: A at edge %0d, C at edge %0d (due %0d)", case_label[k], a.first_beat_edge, c.first_beat_edge,
             c_edge);
  endtask

  task automatic playout_gap_cases();
    int targets [$];
    int active;
    longint pulse;
    for (int k = 0; k < SLICES; k++) begin
      targets.push_back(k);
    end
    program_slices(targets, 32'h0000_0078, 32'h0);
    load_and_sync(random_range(0, SLICES - 1), random32(), pulse);
    wait_until(pulse + 8);

    // Deal the cases out over the slices, each slice running its own in turn
    active = SLICES;
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      fork
        begin
          read_drop_counters(slice);
          for (int number = slice; number < GAP_KINDS * 6; number += SLICES) begin
            playout_gap_case(slice, number / 6, GAP_SPACINGS[number % 6]);
          end
          active--;
        end
      join_none
    end
    while (active > 0) begin
      @(posedge core_clk);
    end
    check_counters(targets, '{RX_LATE, RX_EARLY, RX_BAD_HEADER, RX_GAP, RX_ERROR, RX_ABORT, RX_CORRECTED, TX_DROP});
  endtask

  // Frames run, last part: three to six heads dropped between two vectors, each
  // as late, early, busy or for a bad header, with C ten to 25 cycles after A
  localparam int HEADS_MIN = 3;
  localparam int HEADS_MAX = 6;
  localparam int HEADS_SPACING_MIN = 10;
  localparam int HEADS_SPACING_MAX = 25;
  localparam int HEADS_LEAD = 200;

  function automatic string heads_kind_name(int kind);
    case (kind)
      0: return "late";
      1: return "kind 9";
      2: return "damaged";
      3: return "early";
      default: return "busy";
    endcase
  endfunction

  // Heads of one case: all late first, then late, early or busy alone every fourth
  // spacing, a mix otherwise. Two bad headers in a row would end the lock, so a
  // bad header never follows another.
  localparam int HEADS_GOOD_KINDS [3] = '{0, 3, 4};

  function automatic int heads_kind(int heads, int spacing, int index);
    int step;
    int kind;
    int previous;
    step = spacing - HEADS_SPACING_MIN;
    if (step == 0) begin
      return 0;
    end
    if (step % 4 == 0) begin
      return HEADS_GOOD_KINDS[(step / 4 + heads) % 3];
    end
    kind = (step + heads + 2 * index) % 5;
    previous = index == 0 ? 0 : (step + heads + 2 * (index - 1)) % 5;
    if ((kind == 1 || kind == 2) && (previous == 1 || previous == 2)) begin
      return HEADS_GOOD_KINDS[index % 3];
    end
    return kind;
  endfunction

  task automatic playout_heads_case(int k, int heads, int spacing);
    vector_record a;
    vector_record c;
    vector_record dropped [$];
    longint start;
    longint a_edge;
    longint c_edge;
    int late;
    int early;
    int bad_header;

    // Send A, the heads and C ten cycles apart, so that their frames follow each other
    start = edge_count + 5;
    a = slices[k].queue_vector(start);
    late = 0;
    early = 0;
    bad_header = 0;
    case_label[k] = $sformatf("slice %0d %0d heads (", k, heads);
    for (int index = 0; index < heads; index++) begin
      vector_record b;
      int kind;
      int behind;
      kind = heads_kind(heads, spacing, index);
      behind = 10 * (index + 1);
      b = slices[k].queue_vector(start + behind);
      case (kind)
        0: begin
          b.tag_shift = -500 - index - behind;
          late++;
        end
        1: begin
          b.forge_kind = 8'h09;
          b.bad_header = 1;
          bad_header++;
        end
        2: begin
          b.error_word = 0;
          b.error_mask = header_damage();
          b.bad_header = 1;
          bad_header++;
        end
        3: begin
          b.tag_shift = 600 + index - behind;
          early++;
        end
        default: begin
          b.tag_shift = 1 + index - behind;
          late++;
        end
      endcase
      case_label[k] = {case_label[k], index == 0 ? "" : ", ", heads_kind_name(kind)};
      dropped.push_back(b);
    end
    c = slices[k].queue_vector(start + 10 * (heads + 1));
    c.tag_shift = spacing - 10 * (heads + 1);
    drain(900, k);

    // A and C leave at the edges of the release rule, no head leaves
    case_label[k] = $sformatf("%s), y = %0d", case_label[k], spacing);
    a_edge = release_by_rule(a.tag, slices[k].rx_offset, a.send_edge + 1);
    c_edge = release_by_rule(c.tag, slices[k].rx_offset, a.send_edge + 1);
    if (!c.on_link || c.tag != a.tag + 32'(spacing)) begin
      fail($sformatf("%s: C carries tag %08h on the link, A %08h", case_label[k], c.tag, a.tag));
    end

    // C must be judged before A is decided, or the case proves nothing
    if (c.on_link && c.link_edge + ARRIVAL_MAX >= a_edge - DECISION_LEAD) begin
      fail($sformatf("%s: C reached the link at edge %0d, too late to be judged before A's decision at %0d",
                     case_label[k], c.link_edge, a_edge - DECISION_LEAD));
    end
    if (!a.released || a.first_beat_edge != a_edge) begin
      fail($sformatf("%s: A (tag %08h) first beat at edge %0d, expected %0d", case_label[k], a.tag,
                     a.first_beat_edge, a_edge));
    end
    foreach (dropped[index]) begin
      if (dropped[index].released || dropped[index].first_beat_edge >= 0) begin
        fail($sformatf("%s: head %0d (tag %08h) released at edge %0d, expected dropped", case_label[k], index + 1,
                       dropped[index].tag, dropped[index].first_beat_edge));
      end
    end
    if (!c.released || c.first_beat_edge != c_edge) begin
      fail($sformatf("%s: C (tag %08h) first beat at edge %0d, expected %0d", case_label[k], c.tag,
                     c.first_beat_edge, c_edge));
    end
    check_drop_counters(k, late, early, bad_header);
    $display("HEADS %s: A at edge %0d, C at edge %0d (due %0d)", case_label[k], a.first_beat_edge,
             c.first_beat_edge, c_edge);
  endtask

  task automatic playout_heads_cases();
    int targets [$];
    int active;
    int cases;
    longint pulse;
    for (int k = 0; k < SLICES; k++) begin
      targets.push_back(k);
    end
    program_slices(targets, 32'(HEADS_LEAD), 32'h0);
    load_and_sync(random_range(0, SLICES - 1), random32(), pulse);
    wait_until(pulse + 8);

    // Deal the cases out over the slices, each slice running its own in turn
    cases = (HEADS_MAX - HEADS_MIN + 1) * (HEADS_SPACING_MAX - HEADS_SPACING_MIN + 1);
    note($sformatf("%0d cases of %0d to %0d dropped heads between two vectors", cases, HEADS_MIN, HEADS_MAX));
    active = SLICES;
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      fork
        begin
          read_drop_counters(slice);
          for (int number = slice; number < cases; number += SLICES) begin
            playout_heads_case(slice, HEADS_MIN + number / (HEADS_SPACING_MAX - HEADS_SPACING_MIN + 1),
                               HEADS_SPACING_MIN + number % (HEADS_SPACING_MAX - HEADS_SPACING_MIN + 1));
          end
          active--;
        end
      join_none
    end
    while (active > 0) begin
      @(posedge core_clk);
    end
    check_counters(targets, '{RX_LATE, RX_EARLY, RX_BAD_HEADER, RX_GAP, RX_ERROR, RX_ABORT, RX_CORRECTED, TX_DROP});
  endtask

  // Sync run, last part: heads put behind by a change of RX_OFFSET or of the
  // count while fourteen frames wait in the buffer
  localparam int DROP_FRAMES = 14;
  localparam int DROP_LEAD = 200;
  localparam int DROP_WRITE_AHEAD = 40;
  localparam int DROP_JUMPS [3] = '{40, 60, 80};
  localparam int DROP_SYNC_JUMP = 60;

  // Edges between which an RX_OFFSET write that a slice sends to its own
  // register takes effect, taken from its access and response beats. The command
  // reaches the slice's forward hop at least 9 + H - N + 2p cycles after the
  // access beat and at least H + 9 cycles before the response beat. The register
  // is written from the slot as it passes the hop, within two cycles, and the held
  // release values follow one cycle later.
  function automatic void write_window(int k, access_record write, output longint w_lo, output longint w_hi);
    int hops;
    hops = 2 * SLICES + 1;
    w_lo = write.issue_edge + 9 + hops - SLICES + 2 * slice_position(k) + 1;
    w_hi = write.response_edge - hops - 9 + 3;
  endfunction

  // Judge one burst against a change whose last edge decided on the old value,
  // W, lies in [w_lo, w_hi]. Walking the heads in buffer order with k dropped so
  // far: a head decided on the old value at or before w_lo leaves at its old time,
  // a head behind at w_lo is dropped, a head due within the window may be dropped,
  // a later head may be dropped as late while its new decision edge is before
  // w_hi + 4k + 8, and every other head leaves at its new time.
  task automatic judge_drop_burst(int k, vector_record burst [$], longint w_lo, longint w_hi, logic [31:0] rx_old,
                                  logic [31:0] rx_new);
    logic [31:0] old_count;
    logic [31:0] new_count;
    longint old_decision [$];
    longint new_decision [$];
    int behind;
    int decided_old;
    int released;
    int dropped;
    longint last_decision;

    void'(count_at(w_hi, old_count));
    old_count = old_count + 32'd1;
    void'(count_at(w_hi + 1, new_count));
    behind = 0;
    decided_old = 0;
    foreach (burst[index]) begin
      old_decision.push_back(w_hi + 1 + longint'($signed(burst[index].tag - 32'(DECISION_LEAD) - rx_old - old_count)));
      new_decision.push_back(w_hi + 1 + longint'($signed(burst[index].tag - 32'(DECISION_LEAD) - rx_new - new_count)));
      if (!burst[index].on_link) begin
        fail($sformatf("%s: vector %0d never reached the link", case_label[k], burst[index].number));
      end else if (old_decision[index] <= w_lo) begin
        decided_old++;
      end else if (old_decision[index] > w_hi && new_decision[index] <= w_lo) begin
        behind++;
      end
    end

    // Wait for the last head's time, because the bench model no longer holds the run open
    last_decision = w_hi;
    foreach (burst[index]) begin
      last_decision = max2(last_decision, new_decision[index]);
      if (old_decision[index] <= w_hi) begin
        last_decision = max2(last_decision, old_decision[index]);
      end
    end
    wait_until(last_decision + DECISION_LEAD + 20);

    released = 0;
    dropped = 0;
    foreach (burst[index]) begin
      vector_record r;
      longint first_beat;
      longint old_beat;
      int ahead;
      r = burst[index];
      ahead = dropped;
      if (r.released) begin
        released++;
      end else begin
        dropped++;
      end
      first_beat = new_decision[index] + DECISION_LEAD;
      old_beat = old_decision[index] + DECISION_LEAD;

      // A head decided on the old value leaves at its old time
      if (old_decision[index] <= w_lo) begin
        if (!r.released || r.first_beat_edge != old_beat) begin
          fail($sformatf("%s: head %0d, decided at edge %0d before the change, first beat at edge %0d", case_label[k],
                         index, old_decision[index], r.first_beat_edge));
        end
        continue;
      end

      // Decided within the window: the old time, the new time or a drop
      if (old_decision[index] <= w_hi) begin
        if ((r.released || r.first_beat_edge >= 0) && r.first_beat_edge != old_beat && r.first_beat_edge != first_beat)
        begin
          fail($sformatf("%s: head %0d (decision edge %0d old, %0d new) first beat at edge %0d, expected %0d, %0d or dropped",
                         case_label[k], index, old_decision[index], new_decision[index], r.first_beat_edge, old_beat,
                         first_beat));
        end
        continue;
      end
      if (new_decision[index] <= w_lo) begin
        if (r.released || r.first_beat_edge >= 0) begin
          fail($sformatf("%s: head %0d behind (new decision edge %0d) released at edge %0d", case_label[k], index,
                         new_decision[index], r.first_beat_edge));
        end
      end else if (new_decision[index] > w_hi && new_decision[index] >= w_hi + 4 * ahead + 8) begin
        if (!r.released || r.first_beat_edge != first_beat) begin
          fail($sformatf("%s: head %0d (new decision edge %0d, %0d dropped ahead) first beat at edge %0d, expected %0d",
                         case_label[k], index, new_decision[index], ahead, r.first_beat_edge, first_beat));
        end
      end else if ((r.released || r.first_beat_edge >= 0) && r.first_beat_edge != first_beat) begin
        fail($sformatf("%s: head %0d (new decision edge %0d) first beat at edge %0d, expected %0d or dropped", case_label[k],
                       index, new_decision[index], r.first_beat_edge, first_beat));
      end
    end
    wait_until(ring_quiet_edge);
    check_drop_counters(k, dropped, 0, 0);
    $display("DROP %s: takes effect at edge %0d%s, first head's new decision edge %0d, n = %0d behind, %0d dropped, %0d released%s",
             case_label[k], w_lo, w_hi > w_lo ? $sformatf(" to %0d", w_hi) : "", new_decision[0], behind, dropped,
             released, decided_old > 0 ? $sformatf(", %0d decided before the change", decided_old) : "");
  endtask

  // Fourteen vectors 11 cycles apart, left to the run's own checks. Each
  // vector stays unsettled, so the bench model takes any release or drop and
  // checks only the data of a released one.
  function automatic vector_record drop_vector(int k, longint send_edge);
    vector_record r;
    r = slices[k].queue_vector(send_edge);
    r.unsettled = 1;
    return r;
  endfunction

  // Raise RX_OFFSET by jump 40 cycles before the first head's time
  task automatic offset_drop_on_slice(int k, int jump, longint start);
    vector_record burst [$];
    access_record write;
    logic [31:0] rx_old;
    logic [31:0] rx_new;
    longint issue;
    longint w_lo;
    longint w_hi;

    for (int index = 0; index < DROP_FRAMES; index++) begin
      burst.push_back(drop_vector(k, start + 11 * index));
    end
    rx_old = slices[k].rx_offset;
    rx_new = rx_old + 32'(jump);
    issue = start + DROP_LEAD - DROP_WRITE_AHEAD;
    wait_until(issue - 1);
    slices[k].offset_write_begins(1, rx_new);
    write = slices[k].queue_access(register_address(k, REG_RX_OFFSET), 1, rx_new, issue);
    wait_access(write);
    slices[k].offset_write_ends(1, rx_new, write.response_edge);
    if (write.issue_edge != issue) begin
      fail($sformatf("slice %0d RX_OFFSET write issued at edge %0d, planned %0d", k, write.issue_edge, issue));
    end
    case_label[k] = $sformatf("slice %0d RX_OFFSET +%0d written at edge %0d, answered at %0d", k, jump, issue,
                              write.response_edge);

    // Bound the edge of the change by the access and response beats
    write_window(k, write, w_lo, w_hi);
    if (w_hi < w_lo) begin
      fail($sformatf("%s: response %0d cycles after the access, sooner than the ring allows", case_label[k],
                     write.response_edge - write.issue_edge));
      w_hi = w_lo;
    end
    drain(1500, k);
    judge_drop_burst(k, burst, w_lo, w_hi, rx_old, rx_new);
  endtask

  task automatic offset_drop_cases();
    int targets [$];
    int active;
    longint pulse;
    longint start;
    logic [31:0] count;
    logic [31:0] load;

    for (int k = 0; k < SLICES; k++) begin
      targets.push_back(k);
    end
    program_slices(targets, 32'h0000_1000 + 32'(DROP_LEAD), 32'h0000_1000);
    load_and_sync(random_range(0, SLICES - 1), random32(), pulse);
    wait_until(pulse + 8);
    active = SLICES;
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      fork
        begin
          read_drop_counters(slice);
          active--;
        end
      join_none
    end
    while (active > 0) begin
      @(posedge core_clk);
    end

    // RX_OFFSET writes, each slice 64 cycles after the one before. The counters
    // are read only after the last write, because accesses queued on the ring
    // delayed the later writes by up to 120 cycles.
    start = edge_count + 10;
    ring_quiet_edge = start + 64 * (SLICES - 1) + DROP_LEAD;
    note($sformatf("RX_OFFSET raised by %0d, %0d and %0d cycles on the slices in turn", DROP_JUMPS[0],
                   DROP_JUMPS[1], DROP_JUMPS[2]));
    active = SLICES;
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      fork
        begin
          offset_drop_on_slice(slice, DROP_JUMPS[slice % 3], start + 64 * slice);
          active--;
        end
      join_none
    end
    while (active > 0) begin
      @(posedge core_clk);
    end

    // A sync pulse that moves the count ahead, on every slice at once
    program_slices(targets, 32'h0000_1000 + 32'(DROP_LEAD), 32'h0000_1000, 0);
    start = edge_count + 80;
    pulse = start + DROP_LEAD - 20;
    void'(count_at(pulse + 6, count));
    load = count + 32'(DROP_SYNC_JUMP);
    write_register(0, register_address(SPINE, REG_SYNC_LOAD), load);
    if (edge_count + 10 > start) begin
      fail($sformatf("SYNC_LOAD write answered at edge %0d, too late for the burst at edge %0d", edge_count, start));
      return;
    end
    schedule_sync(pulse, load);
    note($sformatf("pulse at edge %0d moves the count %0d ahead", pulse, DROP_SYNC_JUMP));
    active = SLICES;
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      fork
        begin
          vector_record burst [$];
          for (int index = 0; index < DROP_FRAMES; index++) begin
            burst.push_back(drop_vector(slice, start + slice + 11 * index));
          end
          drain(1500, slice);
          case_label[slice] = $sformatf("slice %0d count +%0d at edge %0d", slice, DROP_SYNC_JUMP, pulse + 6);
          judge_drop_burst(slice, burst, pulse + 5, pulse + 5, slices[slice].rx_offset, slices[slice].rx_offset);
          active--;
        end
      join_none
    end
    while (active > 0) begin
      @(posedge core_clk);
    end
    check_counters(targets, '{RX_LATE, RX_EARLY, RX_BAD_HEADER, RX_GAP, RX_ERROR, TX_DROP});
  endtask

  // Sync run, last part: TX_OFFSET lowered during traffic by a write from the
  // next slice's stream, so that the vectors after it fall due before or just
  // after the last vector with the old offset
  localparam int SHIFT_VECTORS = 14;
  localparam int SHIFT_LEAD = 200;
  localparam int SHIFT_WRITE_AT = 4;
  localparam int SHIFT_STAGGER = 200;
  localparam int SHIFT_STEPS [2] = '{31, 42};

  task automatic tx_offset_on_slice(int k, int lower, longint start);
    vector_record burst [$];
    logic [31:0] old_offset;
    logic [31:0] new_offset;
    logic [31:0] count;
    logic [31:0] kept_tag;
    longint last_due;
    int writer;
    int changed;
    int dropped;
    int released;
    int first_released;
    bit have_kept;

    // Queue the burst only now, because the writer's access waits behind any vector queued before it
    writer = (k + 1) % SLICES;
    old_offset = slices[k].tx_offset;
    new_offset = old_offset - 32'(lower);
    wait_until(start - 20);
    for (int index = 0; index < SHIFT_VECTORS; index++) begin
      vector_record r;
      r = slices[k].queue_vector(start + 11 * index);
      r.unsettled = 1;
      burst.push_back(r);
    end
    wait_until(start + 11 * SHIFT_WRITE_AT + 2);
    write_register(writer, register_address(k, REG_TX_OFFSET), new_offset);
    drain(SHIFT_VECTORS * 11 + SHIFT_LEAD + 600, k);
    case_label[k] = $sformatf("slice %0d TX_OFFSET -%0d by slice %0d", k, lower, writer);

    // Wait for the last vector's time, because the bench model does not hold the run open
    last_due = edge_count;
    foreach (burst[index]) begin
      if (burst[index].on_link) begin
        last_due = max2(last_due, release_by_rule(burst[index].tag, slices[k].rx_offset, burst[index].send_edge + 1));
      end
    end
    wait_until(last_due + 20);

    // Find the change from the tags, and walk the vectors against the last kept tag:
    // a tag less than ten after it, or before it, is dropped, any other leaves on time
    changed = -1;
    dropped = 0;
    released = 0;
    first_released = -1;
    have_kept = 0;
    kept_tag = 32'h0;
    foreach (burst[index]) begin
      vector_record r;
      longint due;
      r = burst[index];
      if (!r.on_link || !count_at(r.send_edge, count)) begin
        fail($sformatf("%s: vector %0d never reached the link", case_label[k], r.number));
        continue;
      end
      if (r.tag == count + new_offset) begin
        if (changed < 0) begin
          changed = index;
        end
      end else if (r.tag != count + old_offset || changed >= 0) begin
        fail($sformatf("%s: vector %0d carries tag %08h, offsets %08h and %08h give %08h and %08h", case_label[k],
                       r.number, r.tag, old_offset, new_offset, count + old_offset, count + new_offset));
      end
      due = release_by_rule(r.tag, slices[k].rx_offset, r.send_edge + 1);
      if (have_kept && $signed(r.tag - kept_tag) < 10) begin
        dropped++;
        if (r.released || r.first_beat_edge >= 0) begin
          fail($sformatf("%s: vector %0d (tag %08h, %0d after the last kept) released at edge %0d, expected dropped",
                         case_label[k], r.number, r.tag, $signed(r.tag - kept_tag), r.first_beat_edge));
        end
        continue;
      end
      if (!r.released || r.first_beat_edge != due) begin
        fail($sformatf("%s: vector %0d (tag %08h, %0d after the last kept) first beat at edge %0d, expected %0d",
                       case_label[k], r.number, r.tag, have_kept ? $signed(r.tag - kept_tag) : 0,
                       r.first_beat_edge, due));
      end
      if (changed >= 0 && first_released < 0 && r.released) begin
        first_released = index - changed + 1;
        $display("TXOFF %s: vector %0d after the change released %0d cycles after the last kept vector",
                 case_label[k], first_released, $signed(r.tag - kept_tag));
      end
      released++;
      have_kept = 1;
      kept_tag = r.tag;
    end
    if (changed < 0 || changed + 6 > SHIFT_VECTORS) begin
      fail($sformatf("%s: the new offset shows from vector %0d of %0d, too late for the case", case_label[k], changed,
                     SHIFT_VECTORS));
    end
    wait_until(ring_quiet_edge);
    check_drop_counters(k, dropped, 0, 0);
    $display("TXOFF %s: new offset from vector %0d, %0d dropped, %0d released", case_label[k], changed + 1, dropped,
             released);
  endtask

  task automatic tx_offset_cases();
    int targets [$];
    int active;
    longint pulse;
    longint start;

    for (int k = 0; k < SLICES; k++) begin
      targets.push_back(k);
    end
    load_and_sync(random_range(0, SLICES - 1), random32(), pulse);
    wait_until(pulse + 8);
    for (int step = 0; step < 2; step++) begin
      program_slices(targets, 32'h0000_1000 + 32'(SHIFT_LEAD), 32'h0000_1000);
      active = SLICES;
      for (int k = 0; k < SLICES; k++) begin
        automatic int slice = k;
        fork
          begin
            read_drop_counters(slice);
            active--;
          end
        join_none
      end
      while (active > 0) begin
        @(posedge core_clk);
      end

      // Run each slice in turn, while the slice that writes to it has no burst of its own
      start = edge_count + 10;
      ring_quiet_edge = start + SHIFT_STAGGER * SLICES + SHIFT_LEAD;
      note($sformatf("TX_OFFSET lowered by %0d to %0d cycles on the slices in turn", SHIFT_STEPS[step],
                     SHIFT_STEPS[step] + 3));
      active = SLICES;
      for (int k = 0; k < SLICES; k++) begin
        automatic int slice = k;
        fork
          begin
            tx_offset_on_slice(slice, SHIFT_STEPS[step] + slice % 4, start + SHIFT_STAGGER * slice);
            active--;
          end
        join_none
      end
      while (active > 0) begin
        @(posedge core_clk);
      end
    end
    check_counters(targets, '{RX_LATE, RX_EARLY, RX_BAD_HEADER, RX_GAP, RX_ERROR, TX_DROP});
  endtask

  // Lockloss run, last part: after a receive reset on an idle link, vectors
  // whose data makes lane l of word 5 equal that lane's idle pattern on the link.
  // The first hunt takes the rising markers and is misled, the next searches on.
  localparam int HUNT_VECTORS = 30;

  // With lanes of word 0 idle too, every vector from this one on must arrive
  // intact: the fifteenth, the latest over every lane skew at 14 cycles a vector
  localparam int HUNT_DELIVERY_FROM = 15;

  // Set the vector bytes that fall in one lane of a frame word to that lane's idle
  // byte under the keystream. Word 0 carries vector bytes from its byte 12 on, and
  // word 5 from vector byte 268.
  function automatic void idle_lane(vector_record r, int word_index, int lane);
    for (int offset = 0; offset < 16; offset++) begin
      int position;
      position = (word_index == 0 ? -12 : 268) + 16 * lane + offset;
      r.data[position / 32][8*(position % 32) +: 8] = (8'hB4 + 8'(lane)) ^ scramble_key[word_index][8*(16*lane + offset) +: 8];
    end
  endfunction

  // Lane of word 5 idle on every slice, and of word 0 too where word0_lane is 1 or 2
  task automatic hunt_on_slice(int k, int word0_lane = 0);
    int lane;
    int gap;
    int first_due;
    int delivered;
    int missed;
    int first_delivered;
    int first_missed;
    longint start;
    longint idle_mark;
    vector_record burst [$];

    // Hold the receive reset for six word cycles on an idle link
    lane = 1 + k % 2;
    rx_reset_request[k] = 6;
    wait_link_resets(k);
    start = edge_count + 30;

    // Pair the lanes of words 0 and 5 unequal on slices 0, 1, 4 and 5 and equal on the others.
    // A vector before the first due one may leave damaged while the lock is wrong.
    if (word0_lane > 0) begin
      lane = k / 2 % 2 == 0 ? 3 - word0_lane : word0_lane;
    end
    for (int index = 0; index < HUNT_VECTORS; index++) begin
      vector_record r;
      r = slices[k].queue_vector(start + 14 * index);
      idle_lane(r, 5, lane);
      if (word0_lane > 0) begin
        idle_lane(r, 0, word0_lane);
        if (index + 1 < HUNT_DELIVERY_FROM) begin
          r.loose = 1;
          r.override = FATE_ANY;
          slices[k].expect_count(RX_ERROR, 0, 1);
          slices[k].expect_count(RX_BAD_HEADER, 0, 1);
          slices[k].expect_count(RX_ABORT, 0, 1);
          slices[k].expect_count(RX_CORRECTED, 0, 1);
          slices[k].expect_count(RX_GAP, 0, 1);
        end
      end
      burst.push_back(r);
    end
    if (word0_lane > 0) begin
      note($sformatf("slice %0d: %0d vectors with lane %0d of word 0 and lane %0d of word 5 idle on the link", k,
                     HUNT_VECTORS, word0_lane, lane));
    end else begin
      note($sformatf("slice %0d: %0d vectors with lane %0d of word 5 idle on the link", k, HUNT_VECTORS, lane));
    end

    // Count the idle words between the first two frames on the link. The
    // channel takes a word on each falling edge of the transmit word clock, so
    // it is sampled while that clock is high. The wait is on the whole clock
    // vector, because Verilator loses the task's slice number across an event
    // control on a bit that a variable selects.
    idle_mark = slices[k].idle_count;
    while (!burst[1].on_link && edge_count < start + 400) begin
      @(phy_tx_clk);
      if (phy_tx_clk[k] && !burst[0].on_link) begin
        idle_mark = slices[k].idle_count;
      end
    end
    gap = burst[0].on_link && burst[1].on_link ? int'(slices[k].idle_count - idle_mark) : -1;

    // Three idle words after the first frame let the first lock come in that gap
    if (word0_lane > 0) begin
      first_due = HUNT_DELIVERY_FROM;
      if (gap < 0) begin
        fail($sformatf("slice %0d: the first two frames not seen on the link by edge %0d", k, edge_count));
      end
    end else if (gap >= 3) begin
      first_due = 5;
    end else begin
      first_due = 6;
      if (gap < 0) begin
        fail($sformatf("slice %0d: the first two frames not seen on the link by edge %0d", k, edge_count));
      end else if (gap == 0) begin
        fail($sformatf("slice %0d: the first two frames back to back on the link, expected an idle word", k));
      end
    end
    drain(HUNT_VECTORS * 14 + 800, k);

    // Every vector from the first due one on leaves at its time
    delivered = 0;
    missed = 0;
    first_delivered = -1;
    first_missed = -1;
    foreach (burst[index]) begin
      vector_record r;
      r = burst[index];
      if (r.on_link && r.released && !r.damaged
          && r.first_beat_edge == release_by_rule(r.tag, slices[k].rx_offset, r.send_edge + 1)) begin
        delivered++;
        if (first_delivered < 0) begin
          first_delivered = index + 1;
        end

        // Take back the late and early allowance of a vector that had to leave
        if (index + 1 >= first_due && r.fate == FATE_MAYBE) begin
          slices[k].account(r, -1);
          r.fate = FATE_RELEASE;
          slices[k].account(r, 1);
        end
      end else if (index + 1 >= first_due) begin
        missed++;
        if (first_missed < 0) begin
          first_missed = index + 1;
        end
      end
    end
    if (missed > 0) begin
      fail($sformatf("slice %0d %s: %0d of vectors %0d to %0d not delivered intact at their time, the first is vector %0d",
                     k, hunt_lanes(word0_lane, lane), missed, first_due, HUNT_VECTORS, first_missed));
    end
    $display("HUNT slice %0d %s: %0d idle words after the first frame, %0d of %0d vectors delivered, from vector %0d (due from %0d)",
             k, hunt_lanes(word0_lane, lane), gap, delivered, HUNT_VECTORS, first_delivered, first_due);
    expect_locked(k, "after the hunt");
  endtask

  function automatic string hunt_lanes(int word0_lane, int word5_lane);
    if (word0_lane > 0) begin
      return $sformatf("lanes %0d and %0d", word0_lane, word5_lane);
    end
    return $sformatf("lane %0d", word5_lane);
  endfunction

  task automatic hunt_pattern_cases(bit word0 = 0);
    int targets [$];
    int active;
    longint pulse;

    // Remove the lane skew while the links are idle. The receive reset of each
    // slice then clears the deskew that the receiver still holds.
    for (int k = 0; k < SLICES; k++) begin
      targets.push_back(k);
      for (int lane = 0; lane < 4; lane++) begin
        slices[k].lane_skew[lane] = 0;
      end
    end
    note("no lane skew on any link");
    program_slices(targets, 32'h0000_0078, 32'h0);
    load_and_sync(random_range(0, SLICES - 1), random32(), pulse);
    wait_until(pulse + 8);
    active = SLICES;
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      fork
        begin
          hunt_on_slice(slice, word0 ? 1 + slice % 2 : 0);
          active--;
        end
      join_none
    end
    while (active > 0) begin
      @(posedge core_clk);
    end
    check_counters(targets, '{RX_BAD_HEADER, RX_ABORT, RX_CORRECTED, RX_LATE, RX_EARLY, RX_ERROR, RX_FULL, RX_GAP,
                              TX_DROP});
  endtask

  // The same with lane 1 or 2 of word 0 idle as well, the two lanes equal on half the slices
  task automatic hunt_word0_cases();
    hunt_pattern_cases(1);
  endtask

  // An uncorrectable codeword in words 1 to 4 of the first two frames after a
  // lock, with the message and its CRC-32 intact. Both frames are bad before the
  // lock's first good frame, so the second loses lock and cuts the frame behind it.
  localparam int BODY_VECTORS = 20;
  localparam int BODY_DELIVERY_FROM = 15;

  // Damage two symbols of one codeword with a pair of values that the decoder
  // cannot take for a single error, so it reports the codeword uncorrectable
  function automatic word_t codeword_damage(int codeword, int first_symbol, int second_symbol);
    logic [7:0] first;
    logic [7:0] second;
    logic [7:0] syndrome0;
    logic [7:0] syndrome1;
    bit single;
    word_t mask;

    do begin
      first = 8'(random_range(1, 255));
      second = 8'(random_range(1, 255));
      syndrome0 = first ^ second;
      syndrome1 = gf_mul(first, gf_exp[15 - first_symbol]) ^ gf_mul(second, gf_exp[15 - second_symbol]);
      single = 0;
      for (int power = 0; power < 16; power++) begin
        single |= syndrome0 != 0 && syndrome1 != 0 && syndrome1 == gf_mul(syndrome0, gf_exp[power]);
      end
    end while (single);
    mask = '0;
    mask[8*(4*first_symbol + codeword) +: 8] = first;
    mask[8*(4*second_symbol + codeword) +: 8] = second;
    return mask;
  endfunction

  function automatic word_t parity_damage(int codeword);
    return codeword_damage(codeword, 14, 15);
  endfunction

  // Change one CRC-32 byte of word 5 and the parity of its codeword with it, so
  // that every codeword stays correct and only the CRC-32 fails
  function automatic word_t crc_damage();
    word_t mask;
    mask = '0;
    mask[8*random_range(52, 55) +: 8] = 8'(random_range(1, 255));
    return rs_encode(mask);
  endfunction

  task automatic body_fault_on_slice(int k);
    logic [31:0] aborts_before;
    logic [31:0] errors_before;
    logic [31:0] aborts;
    logic [31:0] errors;
    longint send_edge;
    int delivered;
    int missed;
    int first_delivered;
    int first_missed;
    string fourth;
    vector_record burst [$];

    read_register(k, counter_address(k, RX_ABORT), aborts_before);
    read_register(k, counter_address(k, RX_ERROR), errors_before);

    // Hold the receive reset for six word cycles on an idle link
    rx_reset_request[k] = 6;
    wait_link_resets(k);

    // Queue a frame for the hunt and a long gap to lock in, the two damaged frames,
    // a frame close behind them for the lock loss to cut, then frames for the next hunt
    send_edge = edge_count + 30;
    for (int index = 0; index < BODY_VECTORS; index++) begin
      vector_record r;
      r = slices[k].queue_vector(send_edge);
      if (index + 1 < BODY_DELIVERY_FROM) begin
        r.loose = 1;
        r.override = FATE_ANY;
      end
      if (index == 1 || index == 2) begin
        r.error_word = random_range(1, 4);
        r.error_mask = parity_damage(random_range(0, 3));
        r.expect_error = 1;
        note($sformatf("slice %0d vector %0d: parity of one codeword in word %0d damaged", k, r.number,
                       r.error_word));
      end
      burst.push_back(r);
      send_edge += index == 0 ? 40 : index < 3 ? 14 : 30;
    end
    drain(BODY_VECTORS * 30 + 800, k);

    // Both damaged frames leave at their time with rx_error
    for (int index = 1; index <= 2; index++) begin
      vector_record r;
      r = burst[index];
      if (!r.on_link || !r.released || !r.damaged
          || r.first_beat_edge != release_by_rule(r.tag, slices[k].rx_offset, r.send_edge + 1)) begin
        fail($sformatf("slice %0d vector %0d with an uncorrectable codeword in word %0d not released at its time with rx_error",
                       k, r.number, r.error_word));
      end
    end

    // The second bad frame loses lock, which cuts the frame behind it
    if (burst[3].released) begin
      fail($sformatf("slice %0d vector %0d, the fourth, released, expected cut by the lock loss after two bad frames",
                     k, burst[3].number));
    end

    // Every vector from the first due one on leaves at its time
    delivered = 0;
    missed = 0;
    first_delivered = -1;
    first_missed = -1;
    foreach (burst[index]) begin
      vector_record r;
      r = burst[index];
      if (index < 3) begin
        continue;
      end
      if (r.on_link && r.released && !r.damaged
          && r.first_beat_edge == release_by_rule(r.tag, slices[k].rx_offset, r.send_edge + 1)) begin
        delivered++;
        if (first_delivered < 0) begin
          first_delivered = index + 1;
        end
        if (index + 1 >= BODY_DELIVERY_FROM && r.fate == FATE_MAYBE) begin
          slices[k].account(r, -1);
          r.fate = FATE_RELEASE;
          slices[k].account(r, 1);
        end
      end else if (index + 1 >= BODY_DELIVERY_FROM) begin
        missed++;
        if (first_missed < 0) begin
          first_missed = index + 1;
        end
      end
    end
    if (missed > 0) begin
      fail($sformatf("slice %0d: %0d of vectors %0d to %0d not delivered intact at their time, the first is vector %0d",
                     k, missed, BODY_DELIVERY_FROM, BODY_VECTORS, first_missed));
    end

    // Exactly the cut frame is aborted, and exactly the two damaged frames carry rx_error
    read_register(k, counter_address(k, RX_ABORT), aborts);
    read_register(k, counter_address(k, RX_ERROR), errors);
    if (aborts - aborts_before != 1) begin
      fail($sformatf("slice %0d RX_ABORT rose by %0d, expected 1 for the frame cut by the lock loss", k,
                     aborts - aborts_before));
    end
    if (errors - errors_before != 2) begin
      fail($sformatf("slice %0d RX_ERROR rose by %0d, expected 2", k, errors - errors_before));
    end
    fourth = burst[3].released ? "released" : "cut";
    $display("BODY slice %0d: fourth vector %s, %0d of vectors 4 to %0d delivered, from vector %0d, RX_ABORT +%0d, RX_ERROR +%0d",
             k, fourth, delivered, BODY_VECTORS, first_delivered,
             aborts - aborts_before, errors - errors_before);
    expect_locked(k, "after the hunt that follows the lock loss");
  endtask

  task automatic lock_body_cases();
    int targets [$];
    int active;
    longint pulse;

    for (int k = 0; k < SLICES; k++) begin
      targets.push_back(k);
      for (int lane = 0; lane < 4; lane++) begin
        slices[k].lane_skew[lane] = 0;
      end
    end
    program_slices(targets, 32'h0000_0078, 32'h0);
    load_and_sync(random_range(0, SLICES - 1), random32(), pulse);
    wait_until(pulse + 8);
    active = SLICES;
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      fork
        begin
          body_fault_on_slice(slice);
          active--;
        end
      join_none
    end
    while (active > 0) begin
      @(posedge core_clk);
    end
    check_counters(targets, '{RX_BAD_HEADER, RX_ABORT, RX_CORRECTED, RX_LATE, RX_EARLY, RX_ERROR, RX_FULL, RX_GAP,
                              TX_DROP});
  endtask

  // Damaged frames just ahead of clean ones: frames one idle word apart on the
  // link, their tags ten apart by forged headers, so that they leave back to back
  localparam int PAIR_TRIES = 4;

  function automatic string pair_kind_name(int kind);
    case (kind)
      0: return "message symbols";
      1: return "parity symbols";
      default: return "CRC-32";
    endcase
  endfunction

  // Keep the last RX_ERROR reading per slice, next to case_label
  logic [31:0] pair_errors [SLICES];
  int pair_spread [SLICES];

  task automatic error_pair_case(int k, int frames, int damaged, int kind, int word_index, output bit single_idle);
    vector_record burst [$];
    vector_record r;
    longint start;
    longint due;
    logic [31:0] value;
    int codeword;
    int first_symbol;
    longint min_idles;
    longint max_idles;
    longint offset;

    // Send the frames seven words apart on this link's word clock, one of them damaged
    start = edge_count + 5;
    for (int index = 0; index < frames; index++) begin
      offset = (longint'(index) * 7 * link_period_fs[k] / 1000 + half_period_ps) / (2 * half_period_ps);
      r = slices[k].queue_vector(start + offset);
      r.tag_shift = 10 * index - int'(offset);
      if (index == damaged) begin
        codeword = random_range(0, 3);
        r.error_word = word_index;
        case (kind)
          0: begin
            first_symbol = random_range(0, 13);
            r.error_mask = codeword_damage(codeword, first_symbol, (first_symbol + random_range(1, 13)) % 14);
          end
          1: r.error_mask = parity_damage(codeword);
          default: r.error_mask = crc_damage();
        endcase
        r.expect_error = 1;
        r.error_data_known = 1;
        r.error_data = damaged_vector(r.data, word_index, r.error_mask);
      end
      burst.push_back(r);
    end
    drain(frames * 13 + 600, k);

    // Every frame leaves at its time, rx_error only on the damaged one
    case_label[k] = $sformatf("slice %0d run of %0d, frame %0d with %s damaged in word %0d", k, frames, damaged + 1,
                              pair_kind_name(kind), word_index);
    min_idles = NEVER;
    max_idles = 0;
    foreach (burst[index]) begin
      r = burst[index];
      if (index > 0) begin
        min_idles = r.idles_before < min_idles ? r.idles_before : min_idles;
        max_idles = max2(r.idles_before, max_idles);
      end
      due = release_by_rule(r.tag, slices[k].rx_offset, burst[0].send_edge + 1);
      if (!r.on_link || r.tag != burst[0].tag + 32'(10 * index)) begin
        fail($sformatf("%s: frame %0d carries tag %08h, the first %08h", case_label[k], index + 1, r.tag, burst[0].tag));
      end
      if (!r.released || r.first_beat_edge != due) begin
        fail($sformatf("%s: vector %0d (tag %08h) first beat at edge %0d, expected %0d", case_label[k], r.number,
                       r.tag, r.first_beat_edge, due));
      end else if (r.error_seen != (index == damaged)) begin
        fail($sformatf("%s: vector %0d (tag %08h) left with rx_error %0d on its last beat, expected %0d",
                       case_label[k], r.number, r.tag, r.error_seen, index == damaged));
      end else if (r.damaged) begin
        fail($sformatf("%s: vector %0d (tag %08h) left with other data", case_label[k], r.number, r.tag));
      end
    end

    // RX_ERROR counts the damaged vector alone
    read_register(k, counter_address(k, RX_ERROR), value);
    if (value - pair_errors[k] != 1) begin
      fail($sformatf("%s: RX_ERROR rose by %0d, expected 1", case_label[k], value - pair_errors[k]));
    end
    pair_errors[k] = value;
    single_idle = min_idles == 1 && max_idles == 1;
    $display("PAIR %s: idle words between %0d to %0d, first beats at edges %0d to %0d, RX_ERROR %0d",
             case_label[k], min_idles, max_idles, burst[0].first_beat_edge,
             burst[frames - 1].first_beat_edge, value);
  endtask

  // Repeat a case until its frames come exactly one idle word apart. The sender
  // starts a frame at the word after it is ready, so where the word clock stands
  // then can add an idle word or take one away.
  task automatic error_pair(int k, int frames, int damaged, int kind, int word_index);
    bit single_idle;
    for (int attempt = 0; attempt < PAIR_TRIES; attempt++) begin
      error_pair_case(k, frames, damaged, kind, word_index, single_idle);
      if (single_idle) begin
        return;
      end
    end
    pair_spread[k]++;
  endtask

  task automatic error_pairs_on_slice(int k);
    vector_record r;

    // Prove the lock with a good frame
    r = slices[k].queue_vector(edge_count + 5);
    drain(600, k);
    if (!r.released) begin
      fail($sformatf("slice %0d vector %0d, a clean frame ahead of the pairs, not released", k, r.number));
    end
    read_register(k, counter_address(k, RX_ERROR), pair_errors[k]);
    pair_spread[k] = 0;

    // Pairs with an uncorrectable codeword in each of words 1 to 5, then with a wrong CRC-32
    for (int word_index = 1; word_index <= 5; word_index++) begin
      error_pair(k, 2, 0, 0, word_index);
      error_pair(k, 2, 0, 1, word_index);
    end
    for (int index = 0; index < 3; index++) begin
      error_pair(k, 2, 0, 2, 5);
    end

    // Runs of three and four
    error_pair(k, 3, 1, 0, random_range(1, 5));
    error_pair(k, 3, 1, 2, 5);
    error_pair(k, 4, 0, 0, random_range(1, 5));
    error_pair(k, 4, 0, 2, 5);
    error_pair(k, 4, 2, 1, random_range(1, 5));
    $display("PAIRS slice %0d: %0d cases never one idle word apart in %0d tries", k, pair_spread[k], PAIR_TRIES);
    expect_locked(k, "after the damaged frames ahead of clean ones");
  endtask

  task automatic error_pairs_cases();
    int targets [$];
    int active;
    longint pulse;

    for (int k = 0; k < SLICES; k++) begin
      targets.push_back(k);
    end
    program_slices(targets, 32'h0000_0078, 32'h0);
    load_and_sync(random_range(0, SLICES - 1), random32(), pulse);
    wait_until(pulse + 8);
    active = SLICES;
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      fork
        begin
          error_pairs_on_slice(slice);
          active--;
        end
      join_none
    end
    while (active > 0) begin
      @(posedge core_clk);
    end
    check_counters(targets, '{RX_ERROR, RX_BAD_HEADER, RX_CORRECTED, RX_ABORT, RX_GAP, RX_LATE, RX_EARLY, RX_FULL,
                              TX_DROP});
  endtask

  // Receive reset released inside a frame: the first accepted word falls at each
  // word of the frame, with lanes skewed, and every frame from the sixth after the
  // third edge on must be delivered
  localparam int IN_FRAME_VECTORS = 34;
  localparam int IN_FRAME_SPACING = 13;
  localparam int IN_FRAME_REQUIRED = 20;

  task automatic reset_in_frame_step(int k, int word_position);
    vector_record burst [$];
    longint start;
    longint limit;
    int required;
    int missed;
    int first_missed;
    int first_delivered;
    longint idles [3];

    // Send frames one or two idle words apart, and aim the reset once two have passed
    start = edge_count + 5;
    for (int index = 0; index < IN_FRAME_VECTORS; index++) begin
      burst.push_back(slices[k].queue_vector(start + IN_FRAME_SPACING * index));
    end
    limit = edge_count + 300;
    while (!burst[1].on_link && edge_count < limit) begin
      @(posedge core_clk);
    end
    slices[k].reset_aim = word_position;
    limit = edge_count + 200;
    while (slices[k].reset_aim >= 0 && edge_count < limit) begin
      @(posedge core_clk);
    end
    if (slices[k].reset_aim >= 0) begin
      fail($sformatf("slice %0d: no word %0d of a frame came to aim the receive reset at", k, word_position));
      slices[k].reset_aim = -1;
    end
    wait_link_resets(k);
    drain(IN_FRAME_VECTORS * IN_FRAME_SPACING + 800, k);
    slices[k].aim_words = -1;

    // Every frame from the sixth after the reset's end leaves at its time
    required = 0;
    missed = 0;
    first_missed = -1;
    first_delivered = -1;
    idles = '{-1, -1, -1};
    foreach (burst[index]) begin
      vector_record r;
      r = burst[index];
      if (r.reset_frame == 1) begin
        for (int place = 0; place < 3; place++) begin
          if (index + place > 0 && index + place <= burst.size()) begin
            idles[place] = burst[index + place - 1].idles_before;
          end
        end
      end
      if (r.reset_frame > 0 && r.released && first_delivered < 0) begin
        first_delivered = r.reset_frame;
      end
      if (r.reset_frame >= IN_FRAME_DELIVERY_FROM) begin
        required++;
        if (!r.released || r.damaged
            || r.first_beat_edge != release_by_rule(r.tag, slices[k].rx_offset, r.send_edge + 1)) begin
          missed++;
          if (first_missed < 0) begin
            first_missed = r.reset_frame;
          end
        end
      end
    end
    if (required < IN_FRAME_REQUIRED) begin
      fail($sformatf("slice %0d: only %0d frames from the sixth after the reset, expected %0d", k, required,
                     IN_FRAME_REQUIRED));
    end
    if (missed > 0) begin
      fail($sformatf("slice %0d reset ending at word %0d: %0d of %0d frames from the sixth after it not delivered at their time, the first is frame %0d",
                     k, word_position, missed, required, first_missed));
    end
    $display("INFRAME slice %0d skew %0d %0d %0d %0d, first word taken at word %0d (edge %0d), idle words before frames 0 to 2: %0d %0d %0d, %0d of %0d delivered from frame %0d, first delivered frame %0d",
             k, slices[k].lane_skew[0], slices[k].lane_skew[1], slices[k].lane_skew[2], slices[k].lane_skew[3],
             word_position, slices[k].reset_end_edge, idles[0], idles[1], idles[2], required - missed, required,
             IN_FRAME_DELIVERY_FROM, first_delivered);
    expect_locked(k, "after a receive reset inside a frame");
  endtask

  task automatic reset_in_frame_on_slice(int k);
    int skews [3][4];
    skews = '{'{3, 3, 0, 0}, '{3, 0, 0, 0}, '{2, 0, 3, 1}};
    foreach (skews[choice]) begin
      // Set the skew on the idle link and lock on it
      for (int lane = 0; lane < 4; lane++) begin
        slices[k].lane_skew[lane] = skews[choice][lane];
      end
      start_phy_reset(k, 1);
      wait_link_resets(k);
      await_lock(k, k);
      drain(600, k);

      for (int word_position = 0; word_position <= 6; word_position++) begin
        reset_in_frame_step(k, word_position);
      end
    end
  endtask

  task automatic reset_in_frame_cases();
    int targets [$];
    int active;
    longint pulse;

    for (int k = 0; k < SLICES; k++) begin
      targets.push_back(k);
    end
    program_slices(targets, 32'h0000_0078, 32'h0);
    load_and_sync(random_range(0, SLICES - 1), random32(), pulse);
    wait_until(pulse + 8);
    active = SLICES;
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      fork
        begin
          reset_in_frame_on_slice(slice);
          active--;
        end
      join_none
    end
    while (active > 0) begin
      @(posedge core_clk);
    end
    check_counters(targets, '{RX_LATE, RX_EARLY, RX_BAD_HEADER, RX_ABORT, RX_CORRECTED, RX_ERROR, RX_FULL, RX_GAP,
                              TX_DROP});
  endtask

  // Reset sweeps: every cycle offset of a reset against a transfer between clocks
  localparam int RX_SWEEP_WORDS = 20;
  localparam int TX_SWEEP_WORDS = 26;
  localparam int HANDSHAKE_WORDS = 15;
  localparam int CORE_SWEEP_TX = 50;
  localparam int CORE_SWEEP_WRITE = 40;
  localparam int CORE_SWEEP_READ = 24;
  localparam int HANDSHAKE_CORE = 26;
  localparam int SWEEP_LATENCY = 100;

  int sweep_hits [string];
  string window_names [$];
  int window_low [$];
  int window_high [$];
  longint link_latency [SLICES];

  function automatic void sweep_window(string name, int low, int high);
    window_names.push_back(name);
    window_low.push_back(low);
    window_high.push_back(high);
  endfunction

  function automatic string sweep_key(string name, int offset);
    return $sformatf("%s @%0d", name, offset);
  endfunction

  function automatic void sweep_hit(string name, int offset);
    string key;
    key = sweep_key(name, offset);
    if (sweep_hits.exists(key)) begin
      sweep_hits[key] = sweep_hits[key] + 1;
    end else begin
      sweep_hits[key] = 1;
    end
  endfunction

  function automatic bit sweep_reached(string name, int offset);
    return sweep_hits.exists(sweep_key(name, offset));
  endfunction

  // Print how many resets each window received, and fail on an offset never reached
  function automatic void sweep_summary();
    foreach (window_names[index]) begin
      int missed;
      int resets;
      string gaps;
      missed = 0;
      resets = 0;
      gaps = "";
      for (int offset = window_low[index]; offset <= window_high[index]; offset++) begin
        if (sweep_reached(window_names[index], offset)) begin
          resets += sweep_hits[sweep_key(window_names[index], offset)];
        end else begin
          missed++;
          gaps = {gaps, $sformatf(" %0d", offset)};
        end
      end
      $display("SWEEP %s: offsets %0d to %0d, %0d resets, %0d offsets missed", window_names[index],
               window_low[index], window_high[index], resets, missed);
      if (missed > 0) begin
        fail($sformatf("sweep %s never placed a reset at offsets%s", window_names[index], gaps));
      end
    end
  endfunction

  // Read the receive event counters of one slice against the bench model and clear
  // them. While RX_BAD_HEADER stays at zero no lock was lost, so the allowance for a
  // wrong lock after a receive reset is taken back and a false event shows.
  task automatic check_event_counters(int k);
    logic [31:0] bad;
    read_register(k, counter_address(k, RX_BAD_HEADER), bad);
    if (bad == 0) begin
      slices[k].no_wrong_lock();
    end else begin
      note($sformatf("slice %0d: %0d bad headers after the reset, lock lost once", k, bad));
      slices[k].wrong_lock_allowances = 0;
    end
    check_counter(k, RX_BAD_HEADER);
    check_counter(k, RX_ABORT);
    check_counter(k, RX_CORRECTED);
    check_counter(k, RX_FULL);
    check_counter(k, TX_DROP);
    write_register(k, counter_address(k, RX_BAD_HEADER), 32'h0);
    write_register(k, counter_address(k, RX_ABORT), 32'h0);
    write_register(k, counter_address(k, RX_CORRECTED), 32'h0);
    write_register(k, counter_address(k, TX_DROP), 32'h0);
  endtask

  // A vector with one damaged byte, which the receiver corrects
  function automatic vector_record corrected_vector(int k, longint send_edge);
    vector_record r;
    int byte_index;
    r = slices[k].queue_vector(send_edge);
    r.error_word = random_range(0, 5);
    byte_index = random_range(0, 55);
    r.error_mask[8*byte_index +: 8] = 8'(random_range(1, 255));
    r.corrected_min = 1;
    r.corrected_max = 1;
    return r;
  endfunction

  task automatic wait_sweep(int k, int limit);
    longint limit_edge;
    limit_edge = edge_count + limit;
    while (!slices[k].sweep_fired && edge_count < limit_edge) begin
      @(posedge core_clk);
    end
    if (!slices[k].sweep_fired) begin
      fail($sformatf("slice %0d: the swept reset never started", k));
      slices[k].sweep_kind = -1;
    end
  endtask

  // One receive reset against one transfer: 0 the write count and the RX_CORRECTED
  // toggle (from the frame's last word on the link), 1 the RX_ABORT toggle (from the
  // idle word that cuts a frame), 2 the read count (from the first beat released),
  // 3 the reset handshake (from the end of a first receive reset)
  task automatic sweep_rx_step(int k, int transfer, int offset);
    string names [4];
    int reader;
    longint start;
    longint release_edge;
    logic [31:0] status;
    vector_record v;
    access_record first_read;

    names = '{"receive write count and RX_CORRECTED toggle, phy_rx_rst_n",
              "RX_ABORT toggle, phy_rx_rst_n", "receive read count, phy_rx_rst_n",
              "receive handshake, phy_rx_rst_n twice"};
    reader = (k + 1) % SLICES;
    start = edge_count + 5;

    // Send a corrected or cut frame first half the time, so the toggle stands at either level
    if (transfer < 2 && random_range(0, 1) == 1) begin
      if (transfer == 0) begin
        void'(corrected_vector(k, start));
      end else begin
        v = slices[k].queue_vector(start);
        v.cut_word = random_range(1, 5);
      end
      start += 33;
    end
    case (transfer)
      0: begin
        v = corrected_vector(k, start);
        slices[k].arm_sweep(1, 1, v, offset);
      end
      1: begin
        v = slices[k].queue_vector(start);
        v.cut_word = random_range(1, 5);
        slices[k].arm_sweep(1, 2, v, offset);
      end
      2: begin
        v = slices[k].queue_vector(start);
        void'(slices[k].queue_vector(start + 10));
        void'(slices[k].queue_vector(start + 40));
        slices[k].arm_sweep(1, 3, v, offset);
      end
      default: begin
        start_phy_reset(k, 1);
        slices[k].arm_sweep(1, 6, null, offset);
      end
    endcase
    wait_sweep(k, 700);

    // The reset may come before the receiver sees the cut, and then no abort is counted
    if (transfer == 1) begin
      slices[k].expect_count(RX_ABORT, -1, 0);
    end
    wait_link_resets(k);
    release_edge = edge_count + 1;
    sweep_hit(names[transfer], offset);

    // Register access in the first core cycle after the reset
    first_read = slices[reader].queue_access(register_address(k, REG_STATUS), 0, 32'h0, release_edge);
    wait_access(first_read);
    wait_until(release_edge + 30);
    read_register(reader, register_address(k, REG_STATUS), status);
    if (!status[1]) begin
      fail($sformatf("slice %0d receive buffer closed 30 cycles after phy_rx_rst_n rose (%s, offset %0d)", k,
                     names[transfer], offset));
    end

    // Lock again, then traffic and counters
    await_lock(k, reader);
    stream('{k}, 2, 11, edge_count + 5);
    drain(800, k);
    check_event_counters(k);
  endtask

  // One transmit reset against one transfer: 0 the write and read counts of the
  // transmit buffer (from the first beat sent), 1 the reset handshake (from the end
  // of a first transmit reset)
  task automatic sweep_tx_step(int k, int transfer, int offset);
    string names [2];
    int other;
    longint release_edge;
    logic [31:0] status;
    vector_record v;
    vector_record w;
    vector_record first_vector;
    access_record access;

    names = '{"transmit write and read counts, phy_tx_rst_n", "transmit handshake, phy_tx_rst_n twice"};
    other = (k + 1) % SLICES;
    if (transfer == 0) begin
      v = slices[k].queue_vector(edge_count + 5);
      w = slices[k].queue_vector(edge_count + 16);
      w.must_link = 0;
      slices[k].arm_sweep(0, 5, v, offset);
    end else begin
      slices[k].drop_queued_vectors();
      start_phy_reset(k, 0);
      slices[k].arm_sweep(0, 6, null, offset);
    end
    wait_sweep(k, 400);
    wait_link_resets(k);
    release_edge = edge_count + 1;
    sweep_hit(names[transfer], offset);
    slices[k].excuse_unsent();

    // A vector in the first cycle after the reset, an access at the third edge
    first_vector = slices[k].queue_vector(release_edge);
    first_vector.must_link = 0;
    access = slices[other].queue_access(register_address(k, REG_STATUS), 0, 32'h0, release_edge + 2);
    wait_access(access);
    wait_until(release_edge + 30);
    read_register(k, register_address(k, REG_STATUS), status);
    if (status[2:0] != 3'b111) begin
      fail($sformatf("slice %0d STATUS %0h 30 cycles after phy_tx_rst_n rose (%s, offset %0d)", k, status,
                     names[transfer], offset));
    end

    // A vector sent 25 cycles after the reset ends must be admitted
    slices[k].cut_allowed = 0;
    stream('{k}, 3, 11, edge_count + 5);
    drain(1000, k);
    check_event_counters(k);
  endtask

  // Give each slice its share of the offsets of every transfer, from a random first slice
  task automatic run_word_sweep(bit receive);
    int targets [$];
    int owners [$];
    int transfers [$];
    int offsets [$];
    int next;
    int active;
    int last;
    longint pulse;

    for (int k = 0; k < SLICES; k++) begin
      targets.push_back(k);
    end
    if (receive) begin
      sweep_window("receive write count and RX_CORRECTED toggle, phy_rx_rst_n", 0, RX_SWEEP_WORDS);
      sweep_window("RX_ABORT toggle, phy_rx_rst_n", 0, RX_SWEEP_WORDS);
      sweep_window("receive read count, phy_rx_rst_n", 0, RX_SWEEP_WORDS);
      sweep_window("receive handshake, phy_rx_rst_n twice", 0, HANDSHAKE_WORDS);
    end else begin
      sweep_window("transmit write and read counts, phy_tx_rst_n", 0, TX_SWEEP_WORDS);
      sweep_window("transmit handshake, phy_tx_rst_n twice", 0, HANDSHAKE_WORDS);
    end
    next = random_range(0, SLICES - 1);
    for (int transfer = 0; transfer < (receive ? 4 : 2); transfer++) begin
      if (receive) begin
        last = transfer == 3 ? HANDSHAKE_WORDS : RX_SWEEP_WORDS;
      end else begin
        last = transfer == 1 ? HANDSHAKE_WORDS : TX_SWEEP_WORDS;
      end
      for (int offset = 0; offset <= last; offset++) begin
        owners.push_back(next);
        transfers.push_back(transfer);
        offsets.push_back(offset);
        next = (next + 1) % SLICES;
      end
    end

    bring_up(8);
    program_slices(targets, 32'h0000_0078, 32'h0);
    load_and_sync(random_range(0, SLICES - 1), random32(), pulse);
    wait_until(pulse + 8);
    active = SLICES;
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      fork
        begin
          int done;
          done = 0;
          for (int index = 0; index < owners.size(); index++) begin
            if (owners[index] == slice) begin
              if (receive) begin
                sweep_rx_step(slice, transfers[index], offsets[index]);
              end else begin
                sweep_tx_step(slice, transfers[index], offsets[index]);
              end
              done++;
            end
          end
          note($sformatf("slice %0d: %0d swept resets done", slice, done));
          active--;
        end
      join_none
    end
    while (active > 0) begin
      @(posedge core_clk);
    end
    check_counters(targets, '{RX_LATE, RX_EARLY, RX_ERROR, RX_GAP, REG_DROP});
    sweep_summary();
  endtask

  task automatic test_sweep_rx();
    run_word_sweep(1);
  endtask

  task automatic test_sweep_tx();
    run_word_sweep(0);
  endtask

  // Hold core_rst_n low for four core cycles and queue beats for the first three
  // edges after it. They are queued on the falling edge before the release, because
  // the release edge has already driven the stream for the first edge when a task
  // resumes there.
  task automatic pulse_core_reset_probed(output longint first_edge);
    realtime assert_time;
    int vector_slice;
    vector_record ignored;
    vector_record accepted;
    access_record ignored_write;

    core_rst_n = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      slices[k].core_reset(closed_frames_max(2 * half_period_ps));
    end
    sync_edges.delete();
    sync_loads.delete();
    sync_plan.delete();
    assert_time = $realtime;
    note("core_rst_n low");
    while ($realtime + 2.0 * half_period_ps * 1ps < assert_time + 8.0 * half_period_ps * 1ps) begin
      @(negedge core_clk);
    end

    // Beats at the first and second edge are ignored, the third is taken
    first_edge = edge_count + 2;
    vector_slice = random_range(0, SLICES - 1);
    probe_vector_slice = vector_slice;
    probe_register_slice = (vector_slice + random_range(1, SLICES - 1)) % SLICES;
    for (int index = 0; index < 2; index++) begin
      ignored = slices[vector_slice].make_vector();
      ignored.tx_ignored = 1;
      slices[vector_slice].queue_record(ignored, first_edge + index, 1);
      ignored_write = slices[probe_register_slice].queue_access(
          register_address(probe_register_slice, REG_RX_OFFSET), 1, 32'h5A5A_5A5A ^ 32'(index), first_edge + index);
      ignored_write.ignored = 1;
      ignored_write.expect_response = 0;
    end
    accepted = slices[vector_slice].queue_vector(first_edge + 2);
    accepted.must_link = 0;
    accepted.override = FATE_ANY;
    probe_read = slices[probe_register_slice].queue_access(register_address(probe_register_slice, REG_RX_OFFSET), 0,
                                                           32'h0, first_edge + 2);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    if (edge_count + 1 != first_edge) begin
      fail($sformatf("bench: core_rst_n released before edge %0d, expected before %0d", edge_count + 1, first_edge));
    end
    note($sformatf("core_rst_n high, first edge %0d", first_edge));
  endtask

  // After a core reset: the probes of the first three edges, the buffers reopen,
  // registers read their reset values, and traffic runs again. settle_edge is the
  // first edge after the last reset of the step.
  task automatic core_reset_recover(longint first_edge, longint settle_edge, bit relock, logic [31:0] tx_value,
                                    logic [31:0] rx_value);
    int targets [$];
    int active;
    longint pulse;
    logic [31:0] status;

    for (int k = 0; k < SLICES; k++) begin
      targets.push_back(k);
    end
    wait_access(probe_read);
    if (probe_read.response_data != 32'h0) begin
      fail($sformatf("RX_OFFSET of slice %0d reads %08h after a core reset and writes at its first two edges",
                     probe_register_slice, probe_read.response_data));
      slices[probe_register_slice].rx_offset = probe_read.response_data;
    end

    // Both buffers reopen within 24 cycles: a vector 25 cycles after the last reset is admitted
    wait_until(max2(first_edge, settle_edge) + 25);
    foreach (targets[position]) begin
      void'(slices[targets[position]].queue_vector(edge_count + 1));
    end
    wait_until(max2(first_edge, settle_edge) + 30);
    active = SLICES;
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      slices[slice].cut_allowed = 0;
      fork
        begin
          logic [31:0] value;
          expect_register(slice, register_address(slice, REG_TX_OFFSET), 32'h0, "TX_OFFSET after core reset");
          read_register(slice, register_address(slice, REG_STATUS), value);
          if (value[2:1] != 2'b11) begin
            fail($sformatf("slice %0d STATUS %0h: a buffer still closed 30 cycles after the resets", slice, value));
          end
          active--;
        end
      join_none
    end
    while (active > 0) begin
      @(posedge core_clk);
    end
    program_slices(targets, tx_value, rx_value, 0);
    load_and_sync(random_range(0, SLICES - 1), random32(), pulse);
    if (relock) begin
      active = SLICES;
      for (int k = 0; k < SLICES; k++) begin
        automatic int slice = k;
        fork
          begin
            await_lock(slice, slice);
            active--;
          end
        join_none
      end
      while (active > 0) begin
        @(posedge core_clk);
      end
    end
    stream(targets, 2, 11, edge_count + 5);
    drain(1200);
    check_counters(targets, '{RX_LATE, RX_EARLY, RX_ERROR});
    check_event_counters_all();
  endtask

  task automatic check_event_counters_all();
    int active;
    active = SLICES;
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      fork
        begin
          check_event_counters(slice);
          active--;
        end
      join_none
    end
    while (active > 0) begin
      @(posedge core_clk);
    end
  endtask

  // Assert core_rst_n at a random moment within the cycle after edge reset_edge
  task automatic core_reset_at(longint reset_edge, output longint first_edge);
    wait_until(reset_edge);
    wait_ps(random_range(1, int'(2 * half_period_ps) - 1));
    pulse_core_reset_probed(first_edge);
    for (int k = 0; k < SLICES; k++) begin
      slices[k].core_reset_in_flight();
    end
  endtask

  // One core reset with a transfer on every slice: 0 the transmit counts (from the
  // first beat sent), 1 the receive write count and RX_CORRECTED toggle (from the
  // frame's last word on the link), 2 the receive read count (from the first beat
  // released). Each slice aims at an offset not yet reached.
  task automatic sweep_core_step(int transfer, string name, int low, int high);
    int wanted [$];
    int target;
    longint reset_edge;
    longint first_edge;
    longint send_edge;
    longint reference;
    string reached;
    vector_record v [SLICES];

    for (int offset = low; offset <= high; offset++) begin
      if (!sweep_reached(name, offset)) begin
        wanted.push_back(offset);
      end
    end
    reset_edge = edge_count + (transfer == 0 ? 70 : transfer == 1 ? 100 : SWEEP_LATENCY + 50);
    for (int k = 0; k < SLICES; k++) begin
      target = wanted.size() > 0 ? wanted[k % wanted.size()] : random_range(low, high);
      case (transfer)
        0: send_edge = reset_edge - target;
        1: send_edge = reset_edge - target - link_latency[k];
        default: send_edge = reset_edge - target - SWEEP_LATENCY;
      endcase
      if (transfer == 1) begin
        v[k] = corrected_vector(k, send_edge);
      end else begin
        v[k] = slices[k].queue_vector(send_edge);
      end
    end
    core_reset_at(reset_edge, first_edge);

    // Offsets reached, and the link latency for the next step
    reached = "";
    for (int k = 0; k < SLICES; k++) begin
      case (transfer)
        0: reference = v[k].send_edge;
        1: reference = v[k].on_link ? v[k].link_edge : -1;
        default: reference = v[k].first_beat_edge;
      endcase
      if (reference >= 0) begin
        sweep_hit(name, int'(reset_edge - reference));
        reached = {reached, $sformatf(" %0d", reset_edge - reference)};
      end else begin
        reached = {reached, " -"};
      end
      if (transfer == 1 && v[k].on_link && v[k].link_edge <= reset_edge) begin
        link_latency[k] = v[k].link_edge - v[k].send_edge;
      end
    end
    note($sformatf("%s: offsets%s", name, reached));
    core_reset_recover(first_edge, first_edge, 0, 32'(SWEEP_LATENCY), 32'h0);
  endtask

  task automatic test_sweep_core();
    int targets [$];
    string names [3];
    int lows [3];
    int highs [3];
    longint pulse;
    vector_record probes [SLICES];
    names = '{"transmit write and read counts, core_rst_n", "receive write count and RX_CORRECTED toggle, core_rst_n",
              "receive read count, core_rst_n"};
    lows = '{0, 0, -1};
    highs = '{CORE_SWEEP_TX, CORE_SWEEP_WRITE, CORE_SWEEP_READ};
    for (int k = 0; k < SLICES; k++) begin
      targets.push_back(k);
      link_latency[k] = 40;
    end
    foreach (names[index]) begin
      sweep_window(names[index], lows[index], highs[index]);
    end
    bring_up(8);
    program_slices(targets, 32'(SWEEP_LATENCY), 32'h0);
    load_and_sync(random_range(0, SLICES - 1), random32(), pulse);

    // Measure each link's latency from the first beat to the frame's last word on the link
    for (int k = 0; k < SLICES; k++) begin
      probes[k] = slices[k].queue_vector(pulse + 10);
    end
    drain(600);
    for (int k = 0; k < SLICES; k++) begin
      link_latency[k] = probes[k].link_edge - probes[k].send_edge;
      note($sformatf("slice %0d: %0d cycles from the first beat to the link", k, link_latency[k]));
    end
    for (int transfer = 0; transfer < 3; transfer++) begin
      int steps;
      steps = 0;
      for (int offset = lows[transfer]; offset <= highs[transfer]; offset++) begin
        while (!sweep_reached(names[transfer], offset) && steps < (highs[transfer] - lows[transfer]) / 3 + 6) begin
          sweep_core_step(transfer, names[transfer], lows[transfer], highs[transfer]);
          steps++;
        end
      end
      note($sformatf("%s: %0d core resets", names[transfer], steps));
    end
    sweep_summary();
  endtask

  // A core reset and a word reset during each other's handshake: 0 core_rst_n after
  // phy_rx_rst_n, 1 phy_rx_rst_n after core_rst_n, 2 core_rst_n after phy_tx_rst_n,
  // 3 phy_tx_rst_n after core_rst_n. Orders 0 and 2 count in core cycles from the
  // word reset's end, 1 and 3 in word cycles from the core reset's end.
  task automatic sweep_handshake_step(int order, string name, int low, int high);
    int wanted [$];
    int target [SLICES];
    int active;
    bit receive;
    longint reset_edge;
    longint first_edge;
    longint settle_edge;

    receive = order < 2;
    for (int offset = low; offset <= high; offset++) begin
      if (!sweep_reached(name, offset)) begin
        wanted.push_back(offset);
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      target[k] = wanted.size() > 0 ? wanted[k % wanted.size()] : random_range(low, high);
    end
    if (!receive) begin
      for (int k = 0; k < SLICES; k++) begin
        slices[k].drop_queued_vectors();
      end
    end
    if (order % 2 == 0) begin
      // Word resets first, each ending target cycles before the core reset
      reset_edge = edge_count + HANDSHAKE_CORE + 20;
      active = SLICES;
      for (int k = 0; k < SLICES; k++) begin
        automatic int slice = k;
        automatic longint request_edge = reset_edge - target[k] - 8;
        fork
          begin
            wait_until(request_edge);
            start_phy_reset(slice, receive);
            active--;
          end
        join_none
      end
      core_reset_at(reset_edge, first_edge);
      while (active > 0) begin
        @(posedge core_clk);
      end
      wait_phy_resets();
      for (int k = 0; k < SLICES; k++) begin
        longint release_edge;
        release_edge = receive ? slices[k].rx_release_edge : slices[k].tx_release_edge;
        if (release_edge <= reset_edge) begin
          sweep_hit(name, int'(reset_edge - release_edge));
        end
      end
    end else begin
      // Core reset first, then each word reset target word cycles after its end
      core_reset_at(edge_count + 5, first_edge);
      for (int k = 0; k < SLICES; k++) begin
        slices[k].arm_sweep(receive, 0, null, target[k]);
      end
      for (int k = 0; k < SLICES; k++) begin
        wait_sweep(k, 200);
      end
      wait_phy_resets();
      for (int k = 0; k < SLICES; k++) begin
        sweep_hit(name, target[k]);
      end
    end
    settle_edge = first_edge;
    for (int k = 0; k < SLICES; k++) begin
      settle_edge = max2(settle_edge, (receive ? slices[k].rx_release_edge : slices[k].tx_release_edge) + 1);
      slices[k].excuse_unsent();
    end
    core_reset_recover(first_edge, settle_edge, receive, 32'h0000_0078, 32'h0);
  endtask

  task automatic test_sweep_handshake();
    int targets [$];
    string names [4];
    int highs [4];
    longint pulse;
    names = '{"receive handshake, core_rst_n after phy_rx_rst_n", "receive handshake, phy_rx_rst_n after core_rst_n",
              "transmit handshake, core_rst_n after phy_tx_rst_n", "transmit handshake, phy_tx_rst_n after core_rst_n"};
    highs = '{HANDSHAKE_CORE, HANDSHAKE_WORDS, HANDSHAKE_CORE, HANDSHAKE_WORDS};
    for (int k = 0; k < SLICES; k++) begin
      targets.push_back(k);
    end
    foreach (names[index]) begin
      sweep_window(names[index], 0, highs[index]);
    end
    bring_up(8);
    program_slices(targets, 32'h0000_0078, 32'h0);
    load_and_sync(random_range(0, SLICES - 1), random32(), pulse);
    for (int order = 0; order < 4; order++) begin
      int steps;
      steps = 0;
      for (int offset = 0; offset <= highs[order]; offset++) begin
        while (!sweep_reached(names[order], offset) && steps < highs[order] / 3 + 6) begin
          stream(targets, 3, 13, edge_count + 5);
          wait_edges(20);
          sweep_handshake_step(order, names[order], 0, highs[order]);
          steps++;
        end
      end
      note($sformatf("%s: %0d core resets", names[order], steps));
    end
    sweep_summary();
  endtask

  // A receive reset against the RX_FULL toggle: every slice fills its buffer as the
  // overload run does, and its reset comes offset word cycles after the first frame
  // that finds the buffer full has left the channel
  task automatic sweep_full_step(int step);
    string name;
    int targets [$];
    int active;
    logic [31:0] count;
    logic [31:0] load;
    longint now;
    longint hold;
    longint start;
    vector_record fill [SLICES][FILL_VECTORS];

    name = "RX_FULL toggle, phy_rx_rst_n";
    for (int k = 0; k < SLICES; k++) begin
      targets.push_back(k);
    end
    program_slices(targets, 32'h0000_0200 + 32'd270, 32'h0000_0200);
    now = edge_count + 1;
    void'(count_at(now, count));
    load = count + 32'd200;
    write_register(0, register_address(SPINE, REG_SYNC_LOAD), load);
    hold = now + 380;
    start = hold - 237;
    if (edge_count + 2 > start) begin
      fail($sformatf("SYNC_LOAD write answered at edge %0d, too late for the fill starting at %0d", edge_count, start));
      return;
    end
    schedule_sync(hold - 6, load);
    for (int k = 0; k < SLICES; k++) begin
      for (int index = 0; index < FILL_VECTORS; index++) begin
        fill[k][index] = slices[k].queue_vector(start + k + 10 * index);
        fill[k][index].full = index >= RX_SLOTS;
      end
      slices[k].arm_sweep(1, 1, fill[k][RX_SLOTS], (step * SLICES + k) % (RX_SWEEP_WORDS + 1));
    end
    active = SLICES;
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      fork
        begin
          logic [31:0] status;
          longint release_edge;
          wait_sweep(slice, 800);
          wait_link_resets(slice);
          release_edge = edge_count + 1;
          sweep_hit(name, (step * SLICES + slice) % (RX_SWEEP_WORDS + 1));
          wait_until(release_edge + 30);
          read_register(slice, register_address(slice, REG_STATUS), status);
          if (!status[1]) begin
            fail($sformatf("slice %0d receive buffer closed 30 cycles after phy_rx_rst_n rose", slice));
          end
          await_lock(slice, slice);
          active--;
        end
      join_none
    end
    while (active > 0) begin
      @(posedge core_clk);
    end
    drain(1500);
    check_event_counters_all();
  endtask

  task automatic test_sweep_full();
    int targets [$];
    longint pulse;
    for (int k = 0; k < SLICES; k++) begin
      targets.push_back(k);
    end
    sweep_window("RX_FULL toggle, phy_rx_rst_n", 0, RX_SWEEP_WORDS);
    bring_up(8);
    program_slices(targets, 32'h0000_0078, 32'h0);
    load_and_sync(0, random32(), pulse);
    wait_until(pulse + 8);
    for (int step = 0; step * SLICES <= RX_SWEEP_WORDS; step++) begin
      sweep_full_step(step);
    end
    check_counters(targets, '{RX_LATE, RX_EARLY, RX_ERROR, REG_DROP});
    sweep_summary();
  endtask

  // The receive PHY port takes words from the third edge after its reset: the
  // channel blanks the link through the reset and its first two edges, then sends
  // three clean idle words and a frame, which must be released on time. Three is
  // the fewest clean idle words after which the receiver takes the next frame.
  task automatic test_reset_phy_first();
    int targets [$];
    int active;
    longint pulse;
    for (int k = 0; k < SLICES; k++) begin
      targets.push_back(k);
    end
    sweep_window("receive PHY word at the third edge, phy_rx_rst_n", 0, SLICES - 1);
    bring_up(8);
    program_slices(targets, 32'h0000_0078, 32'h0);
    load_and_sync(random_range(0, SLICES - 1), random32(), pulse);
    wait_until(pulse + 8);
    active = SLICES;
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      fork
        begin
          for (int round = 0; round < 4; round++) begin
            vector_record v;
            longint limit;
            slices[slice].first_idles = first_idles;
            v = slices[slice].queue_vector(edge_count + 5);
            void'(slices[slice].queue_vector(edge_count + 40));
            limit = edge_count + 300;
            while (slices[slice].first_idles >= 0 && edge_count < limit) begin
              @(posedge core_clk);
            end
            if (slices[slice].first_idles >= 0) begin
              fail($sformatf("slice %0d: no frame came with idle words before it", slice));
              slices[slice].first_idles = -1;
            end
            wait_link_resets(slice);
            drain(800, slice);
            if (!v.released) begin
              fail($sformatf("slice %0d vector %0d after %0d idle words from the third edge was not released",
                             slice, v.number, first_idles));
            end
            sweep_hit("receive PHY word at the third edge, phy_rx_rst_n", slice);
            check_event_counters(slice);
          end
          active--;
        end
      join_none
    end
    while (active > 0) begin
      @(posedge core_clk);
    end
    check_counters(targets, '{RX_LATE, RX_EARLY, RX_ERROR, REG_DROP});
    sweep_summary();
  endtask

  // Counters stop at 0xFFFF. On odd slices access beats on every cycle keep the
  // queue full, so nearly all are dropped and counted in REG_DROP. On even slices a
  // first beat on every cycle cuts the vector before it, each counted in TX_DROP.
  task automatic test_saturate();
    int targets [$];
    for (int k = 0; k < SLICES; k++) begin
      targets.push_back(k);
    end
    bring_up(8);
    for (int k = 0; k < SLICES; k++) begin
      slices[k].flood_vectors = k % 2 == 0;
      slices[k].flood_left = SATURATE_BEATS;
    end
    note($sformatf("%0d beats back to back on every slice", SATURATE_BEATS));
    wait_edges(SATURATE_BEATS + 600);
    for (int k = 0; k < SLICES; k++) begin
      int dropped;
      dropped = slices[k].flood_sent - slices[k].flood_answers;
      if (slices[k].flood_vectors) begin
        note($sformatf("slice %0d: %0d first beats sent", k, slices[k].flood_sent));
      end else begin
        note($sformatf("slice %0d: %0d access beats sent, %0d answered", k, slices[k].flood_sent,
                       slices[k].flood_answers));
      end
      if (dropped < 65535 + 100) begin
        fail($sformatf("slice %0d: only %0d beats dropped, too few to saturate a counter", k, dropped));
      end
      slices[k].expect_count(slices[k].flood_vectors ? TX_DROP : REG_DROP, 65535, 65535);
    end
    check_counters(targets, '{REG_DROP, TX_DROP});
  endtask

  // Every reset at its minimum length from a random start, each alone in
  // mid-traffic, then all together
  task automatic test_reset_min();
    int targets [$];
    int active;
    longint first_edge;
    longint pulse;
    for (int k = 0; k < SLICES; k++) begin
      targets.push_back(k);
    end
    bring_up(4, 1);
    program_slices(targets, 32'h0000_0078, 32'h0);
    load_and_sync(0, random32(), pulse);
    stream(targets, 8, 11, edge_count + 5);
    drain(800);
    check_counters(targets, '{RX_LATE, RX_EARLY, RX_BAD_HEADER, RX_ABORT, RX_CORRECTED, TX_DROP});

    // Each word reset alone, every slice at its own moment
    for (int receive = 1; receive >= 0; receive--) begin
      stream(targets, 16, 15, edge_count + 5);
      active = SLICES;
      for (int k = 0; k < SLICES; k++) begin
        automatic int slice = k;
        automatic longint delay = 40 + longint'(random_range(0, 90));
        automatic int phase = random_range(0, 1204);
        fork
          begin
            wait_edges(delay);
            wait_ps(phase);
            if (receive == 1) begin
              reset_rx_on_slice(slice);
            end else begin
              reset_tx_on_slice(slice);
            end
            active--;
          end
        join_none
      end
      while (active > 0) begin
        @(posedge core_clk);
      end
      drain(1500);
      check_event_counters_all();
    end

    // The core reset alone
    stream(targets, 12, 13, edge_count + 5);
    core_reset_at(edge_count + 60 + longint'(random_range(0, 40)), first_edge);
    core_reset_recover(first_edge, first_edge, 0, 32'h0000_0078, 32'h0);

    // Every reset together
    stream(targets, 12, 13, edge_count + 5);
    wait_edges(60 + longint'(random_range(0, 40)));
    wait_ps(random_range(1, 1000));
    note("every reset low together");
    for (int k = 0; k < SLICES; k++) begin
      start_phy_reset(k, 1);
      start_phy_reset(k, 0);
    end
    pulse_core_reset_probed(first_edge);
    for (int k = 0; k < SLICES; k++) begin
      slices[k].core_reset_in_flight();
    end
    wait_phy_resets();
    for (int k = 0; k < SLICES; k++) begin
      slices[k].excuse_unsent();
    end
    core_reset_recover(first_edge, edge_count, 1, 32'h0000_0078, 32'h0);
    check_counters(targets, '{RX_GAP, REG_DROP});
  endtask

  // Sequence gaps on one slice until RX_GAP saturates. Each vector is preceded by a
  // first beat that it cuts, which takes a sequence number and never reaches the link,
  // so every frame on the link skips one number.
  task automatic gap_frames(int frames);
    int queued;
    queued = 0;
    while (queued < frames) begin
      int batch;
      batch = frames - queued < 1024 ? frames - queued : 1024;
      for (int index = 0; index < batch; index++) begin
        longint send_edge;
        send_edge = edge_count + 5 + 11 * longint'(index);
        slices[GAP_SLICE].queue_record(slices[GAP_SLICE].make_vector(), send_edge, 1);
        slices[GAP_SLICE].queue_record(slices[GAP_SLICE].make_vector(), send_edge + 1);
      end
      queued += batch;
      while (slices[GAP_SLICE].jobs.size() > 0) begin
        @(posedge core_clk);
      end

      // Forget the vectors made so far, which only the sync run looks up, to keep memory flat
      slices[GAP_SLICE].made.delete();
      if (queued % 8192 < 1024 || queued == frames) begin
        note($sformatf("slice %0d: %0d gap frames sent, RX_GAP expected %0d to %0d", GAP_SLICE, queued,
                       slices[GAP_SLICE].count_min[RX_GAP], slices[GAP_SLICE].count_max[RX_GAP]));
      end
    end
    drain(2000, GAP_SLICE);
  endtask

  task automatic expect_gap_count(string when);
    logic [31:0] got;
    int low;
    int high;
    read_register(0, counter_address(GAP_SLICE, RX_GAP), got);
    low = slices[GAP_SLICE].count_min[RX_GAP] > 65535 ? 65535 : slices[GAP_SLICE].count_min[RX_GAP];
    high = slices[GAP_SLICE].count_max[RX_GAP] > 65535 ? 65535 : slices[GAP_SLICE].count_max[RX_GAP];
    note($sformatf("%s: slice %0d RX_GAP reads %0d, expected %0d to %0d", when, GAP_SLICE, got, low, high));
    if (int'(got) < low || int'(got) > high) begin
      fail($sformatf("%s: slice %0d RX_GAP = %0d, expected %0d to %0d", when, GAP_SLICE, got, low, high));
    end
  endtask

  task automatic test_gap_saturate();
    int targets [$];
    longint pulse;
    targets.push_back(GAP_SLICE);
    bring_up(8);
    program_slices(targets, 32'h0000_2078, 32'h0000_2000);
    load_and_sync(0, random32(), pulse);

    // The model's own check of consecutive numbers does not apply here, so clear it on every cycle
    fork
      forever begin
        @(posedge core_clk);
        slices[GAP_SLICE].sequence_known = 0;
      end
    join_none

    gap_frames(GAP_FRAMES_BEFORE);
    expect_gap_count("before saturation");
    gap_frames(GAP_FRAMES_ACROSS);
    expect_gap_count("past saturation");
    gap_frames(GAP_FRAMES_AFTER);
    expect_gap_count("held");
    if (slices[GAP_SLICE].count_min[RX_GAP] < 65536 + GAP_FRAMES_AFTER) begin
      fail($sformatf("only %0d gaps reached the head, too few to show the counter held",
                     slices[GAP_SLICE].count_min[RX_GAP]));
    end
  endtask

  // Run selection, clocks and watchdog
  function automatic int unsigned name_hash(string text);
    int unsigned hash;
    hash = 32'd2166136261;
    for (int index = 0; index < text.len(); index++) begin
      hash = (hash ^ int'(text[index])) * 32'd16777619;
    end
    return hash;
  endfunction

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.678;
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("first_idles=%d", first_idles)) begin
      first_idles = 3;
    end
    half_period_ps = longint'(period_ns * 500.0);
    init_tables();
    random_seed(seed ^ name_hash(test_name));

    // Give every link its own word clock, phase and lane skew
    for (int k = 0; k < SLICES; k++) begin
      slices[k] = new(k);
      link_period_fs[k] = 64'd1204700 + longint'(random_range(-240, 240));
      link_start_ps[k] = longint'(random_range(0, 1204));
      link_phase_ps[k] = random_range(40, 560);
      for (int lane = 0; lane < 4; lane++) begin
        slices[k].lane_skew[lane] = random_range(0, 3);
      end
      note($sformatf("link %0d: word clock %0d fs, receive phase %0d ps, lane skew %0d %0d %0d %0d", k,
                     link_period_fs[k], link_phase_ps[k], slices[k].lane_skew[0], slices[k].lane_skew[1],
                     slices[k].lane_skew[2], slices[k].lane_skew[3]));
    end
    note($sformatf("test %s, seed %0d, core clock %0d ps", test_name, seed, 2 * half_period_ps));
    started = 1;

    case (test_name)
      "workload": test_workload();
      "frames": test_frames();
      "errors": test_errors();
      "sync": test_sync();
      "registers": test_registers();
      "overload": begin
        watchdog_edges = 60000;
        test_overload();
      end
      "reset_core": test_reset_core();
      "reset_rx": test_reset_rx();
      "reset_tx": test_reset_tx();
      "reset_all": test_reset_all();
      "lockloss": test_lockloss();
      "positions": test_positions();
      "playout_gap", "playout_heads", "offset_drop", "tx_offset_drop", "hunt_pattern", "hunt_word0",
      "lock_body", "error_pairs", "reset_in_frame": begin
        bring_up(8);
        case (test_name)
          "playout_gap": playout_gap_cases();
          "playout_heads": playout_heads_cases();
          "offset_drop": offset_drop_cases();
          "tx_offset_drop": tx_offset_cases();
          "hunt_pattern": hunt_pattern_cases();
          "hunt_word0": hunt_word0_cases();
          "error_pairs": error_pairs_cases();
          "reset_in_frame": reset_in_frame_cases();
          default: lock_body_cases();
        endcase
      end
      "reset_min": test_reset_min();
      "reset_phy_first": test_reset_phy_first();
      "sweep_full": begin
        watchdog_edges = 100000;
        test_sweep_full();
      end
      "saturate": begin
        watchdog_edges = 80000;
        test_saturate();
      end
      "gap_saturate": begin
        watchdog_edges = 1000000;
        test_gap_saturate();
      end
      "sweep_rx": begin
        watchdog_edges = 200000;
        test_sweep_rx();
      end
      "sweep_tx": begin
        watchdog_edges = 200000;
        test_sweep_tx();
      end
      "sweep_core": begin
        watchdog_edges = 200000;
        test_sweep_core();
      end
      "sweep_handshake": begin
        watchdog_edges = 200000;
        test_sweep_handshake();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin : core_clock
    wait (started);
    forever begin
      #(half_period_ps * 1ps);
      core_clk = 1'b1;
      edge_count++;
      #(half_period_ps * 1ps);
      core_clk = 1'b0;
      core_tick();
    end
  end

  initial begin : watchdog
    wait (started);
    while (edge_count < watchdog_edges) begin
      @(posedge core_clk);
    end
    fail($sformatf("watchdog: test %s still running at edge %0d", test_name, edge_count));
    finish_run();
  end

  task automatic finish_run();
    note($sformatf("test %s done", test_name));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d check(s) failed in test %s", failures, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

endmodule
