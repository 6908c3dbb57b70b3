// Receive playout controller

module c2c_rx_playout
  import c2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [31:0]          count,
  input  logic [31:0]          rx_offset,
  input  logic [4:0]           write_count_gray,
  input  logic                 open,
  input  logic                 clear,
  output logic                 permit,
  input  logic [WORD_BITS-1:0] read_data,
  output logic                 read_enable,
  output logic [6:0]           read_address,
  output logic [4:0]           read_count_gray,
  output logic                 header_capture,
  output logic                 capture_place,
  output logic                 release_place,
  output logic                 start,
  output logic                 ev_late,
  output logic                 ev_early,
  output logic                 ev_bad_header,
  output logic                 ev_gap
);

  // Cycles from the release decision to the first beat at the port
  localparam logic [31:0] LATENCY = 32'd3;
  localparam logic [6:0] LAST_SLOT_BASE = 7'(FRAME_WORDS * (RX_SLOTS - 1));
  localparam int STEPS = 9;

  logic [4:0]  write_count_seen;
  logic [4:0]  write_count;
  logic [4:0]  frames_unread;
  logic        frame_waits;
  logic        place_free;
  logic [4:0]  fetch_count;
  logic [6:0]  fetch_base;
  logic [4:0]  fetched;
  logic [4:0]  head_count;
  logic [6:0]  head_base;
  logic [6:0]  head_word1;
  logic [4:0]  release_count;
  logic [6:0]  release_base;
  logic [4:0]  read_count;
  logic [4:0]  freed_limit;
  logic [STEPS:1] step;
  logic        reading;
  logic        busy;
  logic        fetch;
  logic        fetch_go;
  logic        fetch_issued;
  logic        fetch_reading;
  logic        issued_place;
  logic        head;
  logic        next;
  logic        target;
  logic [1:0]  valid;
  logic [1:0][2:0] age;
  logic [1:0][31:0] tag;
  logic [1:0][7:0] kind;
  logic [1:0][7:0] sequence_number;
  logic [1:0][3:0] uncorrectable;
  logic [1:0]  check_good;
  logic [1:0]  good;
  logic [1:0][31:0] tag_early;
  logic [1:0][31:0] release_values;
  logic [1:0][31:0] distance;
  logic [1:0]  late_flags;
  logic [1:0]  early_flags;
  logic [1:0]  header_clk;
  logic [1:0]  place_capture;
  logic [1:0]  place_retire;
  logic [1:0]  place_check;
  logic        head_valid;
  logic        head_good;
  logic [31:0] release_value;
  logic        late;
  logic        early;
  logic        checked;
  logic        judged;
  logic        ready_next;
  logic        armed;
  logic        blocked;
  logic [31:0] count_delayed;
  logic        due;
  logic        release_now;
  logic        drop_bad;
  logic        drop_busy;
  logic        drop_late;
  logic        drop_early;
  logic        retire;
  logic        scheduled;
  logic [6:0]  scheduled_address;
  logic [7:0]  last_sequence;
  logic        sequence_known;
  logic        sequence_check;
  logic [7:0]  checked_sequence;
  logic        head_enable;
  logic        head_clk;
  logic        release_clk;
  logic        sequence_enable;
  logic        sequence_clk;

  c2c_sync #(
    .WIDTH (5)
  ) u_write_count_sync (
    .clk (clk),
    .d   (write_count_gray),
    .q   (write_count_seen)
  );

  // Convert the writer's count from Gray code
  always_comb begin
    for (int index = 0; index < 5; index++) begin
      write_count[index] = ^(write_count_seen >> index);
    end
  end

  // Step through a release, one bit per cycle after the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[STEPS-1:1], release_now};
    end
  end

  assign start = step[1];

  // Words 2 to 5 of the released frame are read in steps 2, 3, 5 and 7
  // Word 1 is read by the decision itself.
  always_comb begin
    scheduled = step[2] || step[3] || step[5] || step[7];
    case (1'b1)
      step[2]: scheduled_address = release_base + 7'd2;
      step[3]: scheduled_address = release_base + 7'd3;
      step[5]: scheduled_address = release_base + 7'd4;
      default: scheduled_address = release_base + 7'd5;
    endcase
  end

  // Block a second release until the last beat of this one has been decided
  // The last word is read at the end of step 8. A release in the cycle in
  // which a clear request is first seen is finished before the clear.
  assign busy = |step;
  assign reading = |step[8:1];
  assign permit = !reading && !release_now;

  // Hold the headers of two frames: the head and the next one
  // Frame k of the buffer uses header place k mod 2, so the head's place is
  // the low bit of the head count and the next frame's the other place.
  assign head = head_count[0];
  assign next = ~head_count[0];

  // Read the next unread header word as soon as its frame waits whole, a place
  // is free, no header read is in flight and the port is free
  // Whether a frame waits and a place is free are registered, for the counts
  // as they will be after this cycle's header read and retirement. A read
  // that meets a release decision loses the port and is made again.
  assign frames_unread = write_count - fetch_count;
  assign fetched = fetch_count - head_count;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      frame_waits <= 1'b0;
      place_free <= 1'b0;
    end else begin
      if (fetch_go) begin
        frame_waits <= frames_unread > 5'd1 && frames_unread <= 5'(RX_SLOTS + 1);
      end else begin
        frame_waits <= frames_unread != 5'd0 && frames_unread <= 5'(RX_SLOTS);
      end
      case ({fetch_go, retire})
        2'b10: place_free <= fetched == 5'd0;
        2'b01: place_free <= 1'b1;
        default: place_free <= fetched < 5'd2;
      endcase
    end
  end

  assign fetch = open && !clear && place_free && frame_waits && !fetch_issued && !fetch_reading &&
                 !scheduled;
  assign fetch_go = fetch && !release_now;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fetch_count <= '0;
      fetch_base <= '0;
    end else if (fetch_go) begin
      fetch_count <= fetch_count + 5'd1;
      fetch_base <= fetch_base == LAST_SLOT_BASE ? '0 : fetch_base + 7'(FRAME_WORDS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fetch_issued <= 1'b0;
      fetch_reading <= 1'b0;
    end else begin
      fetch_issued <= fetch_go;
      fetch_reading <= fetch_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_go) begin
      issued_place <= fetch_count[0];
    end
    if (fetch_issued) begin
      capture_place <= issued_place;
    end
  end

  assign header_capture = fetch_reading;

  // Each place: its header fields, its age and its own release value and flags
  // Age 1: header check; age 2: release value; age 4: late and early flags.
  // The arithmetic is recomputed every cycle from the count and the offset,
  // so that a place that becomes the head brings its flags with it.
  always_ff @(posedge clk) begin
    count_delayed <= count;
  end

  for (genvar place = 0; place < 2; place++) begin : g_place
    assign place_capture[place] = header_capture && capture_place == 1'(place);
    assign place_retire[place] = retire && head == 1'(place);

    c2c_clock_gate u_header_gate (
      .clk       (clk),
      .enable    (place_capture[place]),
      .scan_en   (scan_en),
      .gated_clk (header_clk[place])
    );

    always_ff @(posedge header_clk[place]) begin
      tag[place] <= read_data[31:0];
      kind[place] <= read_data[39:32];
      sequence_number[place] <= read_data[47:40];
      uncorrectable[place] <= read_data[451:448];
      check_good[place] <= read_data[456];
    end

    always_ff @(posedge clk) begin
      if (!rst_n || clear || place_retire[place]) begin
        valid[place] <= 1'b0;
        age[place] <= '0;
      end else if (place_capture[place]) begin
        valid[place] <= 1'b1;
        age[place] <= '0;
      end else if (valid[place] && age[place] != 3'd4) begin
        age[place] <= age[place] + 3'd1;
      end
    end

    // The count is registered first, so the difference of this cycle is the
    // distance three cycles on, when the flags made from it are used.
    always_ff @(posedge clk) begin
      good[place] <= kind[place] == KIND_VECTOR && check_good[place] && uncorrectable[place] == '0;
      tag_early[place] <= tag[place] - LATENCY;
      release_values[place] <= tag_early[place] - rx_offset;
      distance[place] <= release_values[place] - count_delayed;
      late_flags[place] <= distance[place][31] || distance[place] < LATENCY;
      early_flags[place] <= !distance[place][31] && distance[place] > EARLY_LIMIT;
    end

    assign place_check[place] = valid[place] && age[place] == 3'd1 && good[place] && open;
  end

  // The head's place
  assign head_valid = valid[head];
  assign head_good = good[head];
  assign release_value = release_values[head];
  assign late = late_flags[head];
  assign early = early_flags[head];
  assign checked = head_valid && age[head] != 3'd0;
  assign judged = head_valid && age[head] == 3'd4;

  // Arm the decision a cycle ahead
  // Armed: a good head with its release value held next cycle and no vector
  // then being read out. Blocked: the same head while a vector is out. When
  // the head retires in this cycle, the next place is the head of the next.
  assign ready_next = retire ? valid[next] && age[next] != 3'd0 && good[next] :
                               head_valid && age[head] != 3'd0 && head_good;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      blocked <= 1'b0;
    end else begin
      armed <= ready_next && !clear && open && !reading && !release_now;
      blocked <= ready_next && !clear && open && (reading || release_now);
    end
  end

  // Decide the release in one cycle
  assign due = count == release_value;
  assign release_now = due && armed;

  // Drop a head by priority: bad header, time while busy, late, early
  always_comb begin
    drop_bad = checked && !head_good && open;
    drop_busy = due && blocked;
    drop_late = judged && head_good && open && !due && late;
    drop_early = judged && head_good && open && !due && !late && early;
  end

  assign retire = release_now || drop_bad || drop_busy || drop_late || drop_early;

  // Drive the read port beside each macro
  assign read_enable = release_now || scheduled || fetch;
  assign read_address = release_now ? head_word1 : (scheduled ? scheduled_address : fetch_base);

  // Advance the head after a release or drop
  // The equality of the decision stays off the gate enables. The head gate
  // opens for every head that can retire (a release implies armed, a busy
  // drop blocked) and whenever the buffer is not open, which covers clear.
  // The release gate opens while armed. Both banks keep their loads inside.
  assign head_enable = !rst_n || !open || armed || blocked || (checked && !head_good) ||
                       (judged && (late || early));

  c2c_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_enable),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n || clear) begin
      head_count <= '0;
      head_base <= '0;
      head_word1 <= 7'd1;
    end else if (retire) begin
      head_count <= head_count + 5'd1;
      if (head_base == LAST_SLOT_BASE) begin
        head_base <= '0;
        head_word1 <= 7'd1;
      end else begin
        head_base <= head_base + 7'(FRAME_WORDS);
        head_word1 <= head_base + 7'(FRAME_WORDS + 1);
      end
    end
  end

  c2c_clock_gate u_release_gate (
    .clk       (clk),
    .enable    (armed),
    .scan_en   (scan_en),
    .gated_clk (release_clk)
  );

  always_ff @(posedge release_clk) begin
    if (release_now) begin
      release_count <= head_count;
      release_base <= head_base;
      release_place <= head;
    end
  end

  // Free frames one at a time, never past a vector still being read
  assign freed_limit = reading ? release_count : head_count;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_count <= '0;
    end else if (read_count != freed_limit) begin
      read_count <= read_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count_gray <= '0;
    end else begin
      read_count_gray <= read_count ^ (read_count >> 1);
    end
  end

  // Check the sequence number of every good header, in frame order
  // Header reads are at least three cycles apart, so only one place is at
  // age 1 in any cycle.
  assign sequence_check = |place_check;
  assign checked_sequence = place_check[1] ? sequence_number[1] : sequence_number[0];
  assign sequence_enable = !rst_n || sequence_check;

  c2c_clock_gate u_sequence_gate (
    .clk       (clk),
    .enable    (sequence_enable),
    .scan_en   (scan_en),
    .gated_clk (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (!rst_n) begin
      sequence_known <= 1'b0;
      last_sequence <= '0;
    end else begin
      sequence_known <= 1'b1;
      last_sequence <= checked_sequence;
    end
  end

  // Raise one event per dropped head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_late <= 1'b0;
      ev_early <= 1'b0;
      ev_bad_header <= 1'b0;
      ev_gap <= 1'b0;
    end else begin
      ev_late <= drop_busy || drop_late;
      ev_early <= drop_early;
      ev_bad_header <= drop_bad;
      ev_gap <= sequence_check && sequence_known && checked_sequence != last_sequence + 8'd1;
    end
  end

endmodule
