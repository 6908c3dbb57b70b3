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
  output logic                 start,
  output logic                 ev_late,
  output logic                 ev_early,
  output logic                 ev_bad_header,
  output logic                 ev_gap
);

  // Cycles from the release decision to the first beat at the port
  localparam logic [31:0] LATENCY = 32'd4;
  localparam logic [6:0] LAST_SLOT_BASE = 7'(FRAME_WORDS * (RX_SLOTS - 1));
  localparam int STEPS = 8;
  localparam int QUEUE = 8;

  logic [4:0]  write_count_seen;
  logic [4:0]  write_count;
  logic [4:0]  frames_unjudged;
  logic [STEPS:1] step;
  logic        reading;
  logic        scheduled;
  logic [6:0]  scheduled_address;

  logic [4:0]  judge_count;
  logic [6:0]  judge_base;
  logic        judge_fetch;
  logic        judge_fetch_go;
  logic        judge_issued;
  logic        judge_reading;
  logic        judge_valid;
  logic        judge_age;
  logic        judge_clk;
  logic [31:0] judge_tag;
  logic [7:0]  judge_kind;
  logic [7:0]  judge_sequence;
  logic [3:0]  judge_uncorrectable;
  logic        judge_check_good;
  logic        judge_good;
  logic [31:0] judge_release;
  logic [31:0] judge_distance;
  logic        judge_crowded;
  logic        judge_behind;
  logic        judge_behind_released;
  logic [31:0] released_tag;
  logic        judge_late;
  logic        judge_early;
  logic        judge_ready;
  logic        judge_keep;
  logic        judge_stall;
  logic        judge_done;
  logic        judge_drop_bad;
  logic        judge_drop_late;
  logic        judge_drop_early;
  logic [31:0] kept_tag;
  logic [4:0]  kept_pending;

  logic [4:0]  queue_count [QUEUE];
  logic [6:0]  queue_base [QUEUE];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_used;
  logic        queue_push;
  logic        queue_pop;

  logic        fill_fetch;
  logic        fill_fetch_go;
  logic        fill_issued;
  logic        fill_reading;
  logic        bypass;
  logic        tail;
  logic        head;
  logic        next;
  logic [1:0]  valid;
  logic [1:0]  loading;
  logic [1:0][1:0] age;
  logic [1:0][31:0] tag;
  logic [1:0][4:0] frame_count;
  logic [1:0][6:0] frame_base;
  logic [1:0][31:0] release_values;
  logic [1:0][31:0] distance;
  logic [1:0]  late_flags;
  logic [1:0]  early_flags;
  logic [1:0]  ready;
  logic [1:0]  place_load;
  logic [1:0]  place_bypass;
  logic [1:0]  place_capture;
  logic [1:0]  place_retire;
  logic [1:0]  tag_clk;
  logic [31:0] count_delayed;
  logic [31:0] release_value;
  logic        late;
  logic        early;
  logic        judged;
  logic        ready_next;
  logic        armed;
  logic        blocked;
  logic        due;
  logic        release_now;
  logic        drop_busy;
  logic        drop_late;
  logic        drop_early;
  logic        head_drop;
  logic        retire;
  logic [4:0]  head_count;
  logic [4:0]  release_count;
  logic [6:0]  release_base;
  logic [4:0]  read_count;
  logic [4:0]  freed_limit;
  logic        release_clk;
  logic [7:0]  last_sequence;
  logic        sequence_known;
  logic        sequence_check;
  logic        head_late_event;
  logic        judge_late_event;
  logic        judge_early_event;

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

  // Read word 0 at the decision and words 1 to 5 in steps 1, 3, 4, 6 and 8
  always_comb begin
    scheduled = step[1] || step[3] || step[4] || step[6] || step[8];
    case (1'b1)
      step[1]: scheduled_address = release_base + 7'd1;
      step[3]: scheduled_address = release_base + 7'd2;
      step[4]: scheduled_address = release_base + 7'd3;
      step[6]: scheduled_address = release_base + 7'd4;
      default: scheduled_address = release_base + 7'd5;
    endcase
  end

  // Block a second release until the last word of this one has been read
  // A release in the cycle in which a clear request is first seen is
  // finished before the clear.
  assign reading = |step;
  assign permit = !reading && !release_now;

  // Judge every whole frame's header in frame order
  // One header is judged at a time, each as soon as its frame is whole and
  // the port is free. Reads that meet a release decision lose the port and
  // are made again. A place fill goes ahead of a judgement read.
  assign frames_unjudged = write_count - judge_count;

  assign judge_fetch = open && !clear && frames_unjudged != 5'd0 && frames_unjudged <= 5'(RX_SLOTS) &&
                       !judge_issued && !judge_reading && !judge_valid && !scheduled && !fill_fetch;
  assign judge_fetch_go = judge_fetch && !release_now;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      judge_issued <= 1'b0;
      judge_reading <= 1'b0;
    end else begin
      judge_issued <= judge_fetch_go;
      judge_reading <= judge_issued;
    end
  end

  c2c_clock_gate u_judge_gate (
    .clk       (clk),
    .enable    (judge_reading),
    .scan_en   (scan_en),
    .gated_clk (judge_clk)
  );

  always_ff @(posedge judge_clk) begin
    judge_tag <= read_data[31:0];
    judge_kind <= read_data[39:32];
    judge_sequence <= read_data[47:40];
    judge_uncorrectable <= read_data[451:448];
    judge_check_good <= read_data[456];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear || judge_done) begin
      judge_valid <= 1'b0;
      judge_age <= 1'b0;
    end else if (judge_reading) begin
      judge_valid <= 1'b1;
      judge_age <= 1'b0;
    end else if (judge_valid) begin
      judge_age <= 1'b1;
    end
  end

  // Judgement arithmetic, recomputed every cycle from the held header
  // Crowded: the tag is less than ten after the last kept tag, or before
  // it, while that frame still waits, or after the tag of a vector still
  // being read, so the frame would come due while the vector before it is
  // sent. Tags compare as release times do.
  always_ff @(posedge clk) begin
    count_delayed <= count;
    judge_good <= judge_kind == KIND_VECTOR && judge_check_good && judge_uncorrectable == '0;
    judge_release <= judge_tag - LATENCY - rx_offset;
    judge_distance <= judge_tag - LATENCY - rx_offset - count;
    judge_behind <= judge_tag - kept_tag < 32'd10 || judge_tag - kept_tag >= 32'h8000_0000;
  end

  // The distance in this cycle is one less than the registered one. A kept
  // frame placed now is released in the next cycle at the earliest.
  // The released tag is compared in the judgement's own cycle, because it
  // changes in the cycle after a release, when the read-out has begun.
  assign judge_behind_released = judge_tag - released_tag < 32'd10 || judge_tag - released_tag >= 32'h8000_0000;
  assign judge_crowded = (judge_behind && kept_pending != '0) || (judge_behind_released && reading);
  assign judge_late = judge_distance[31] || judge_distance < 32'd2;
  assign judge_early = !judge_distance[31] && judge_distance >= EARLY_LIMIT;
  assign judge_ready = judge_valid && judge_age;

  assign judge_drop_bad = !judge_good;
  assign judge_drop_late = judge_good && (judge_late || judge_crowded);
  assign judge_drop_early = judge_good && !judge_late && !judge_crowded && judge_early;
  assign judge_keep = judge_good && !judge_late && !judge_crowded && !judge_early;

  // A kept frame goes straight into a free place when nothing waits ahead of
  // it, else into the queue of kept frames, and the judgement stalls while
  // the queue is full.
  assign bypass = queue_used == '0 && !fill_issued && !fill_reading && !valid[tail];
  assign judge_stall = judge_keep && !bypass && queue_used == 4'(QUEUE);
  assign judge_done = judge_ready && !judge_stall;
  assign queue_push = judge_done && judge_keep && !bypass;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      judge_count <= '0;
      judge_base <= '0;
    end else if (judge_done) begin
      judge_count <= judge_count + 5'd1;
      judge_base <= judge_base == LAST_SLOT_BASE ? '0 : judge_base + 7'(FRAME_WORDS);
    end
  end

  always_ff @(posedge clk) begin
    if (judge_done && judge_keep) begin
      kept_tag <= judge_tag;
    end
  end

  // Count kept frames not yet retired
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      kept_pending <= '0;
    end else begin
      kept_pending <= kept_pending + 5'(judge_done && judge_keep) - 5'(retire);
    end
  end

  // Queue of kept frames waiting for a place
  // The entries load through their enables rather than gates of their own,
  // because gated banks this small arrived up to 46 ps after the slice's
  // mean clock, and the slice's flops must stay within 60 ps of one another.
  for (genvar entry = 0; entry < QUEUE; entry++) begin : g_queue
    logic [4:0] stored_count;
    logic [6:0] stored_base;

    always_ff @(posedge clk) begin
      if (queue_push && queue_tail == 3'(entry)) begin
        stored_count <= judge_count;
        stored_base <= judge_base;
      end
    end

    assign queue_count[entry] = stored_count;
    assign queue_base[entry] = stored_base;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_used <= '0;
    end else begin
      queue_head <= queue_head + 3'(queue_pop);
      queue_tail <= queue_tail + 3'(queue_push);
      queue_used <= queue_used + 4'(queue_push) - 4'(queue_pop);
    end
  end

  // Fill a free place from the queue by reading the frame's header again
  assign fill_fetch = open && !clear && queue_used != '0 && !valid[tail] && !fill_issued && !fill_reading &&
                      !scheduled;
  assign fill_fetch_go = fill_fetch && !release_now;
  assign queue_pop = fill_fetch_go;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fill_issued <= 1'b0;
      fill_reading <= 1'b0;
    end else begin
      fill_issued <= fill_fetch_go;
      fill_reading <= fill_issued;
    end
  end

  // Places of the head and the next kept frame
  // Places are loaded and retired in frame order, so the valid places are
  // the head and the one after it.
  assign next = !head;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      if (retire) begin
        head <= !head;
      end
      if (fill_fetch_go || (judge_done && judge_keep && bypass)) begin
        tail <= !tail;
      end
    end
  end

  for (genvar place = 0; place < 2; place++) begin : g_place
    assign place_bypass[place] = tail == 1'(place) && judge_done && judge_keep && bypass;
    assign place_load[place] = (tail == 1'(place) && fill_fetch_go) || place_bypass[place];
    assign place_capture[place] = fill_reading && loading[place];
    assign place_retire[place] = retire && head == 1'(place);
    assign ready[place] = valid[place] && !loading[place] && age[place] != 2'd0;

    always_ff @(posedge clk) begin
      if (!rst_n || clear || place_retire[place]) begin
        valid[place] <= 1'b0;
        loading[place] <= 1'b0;
        age[place] <= '0;
      end else if (place_load[place]) begin
        valid[place] <= 1'b1;
        loading[place] <= fill_fetch_go;
        age[place] <= fill_fetch_go ? 2'd0 : 2'd1;
      end else if (place_capture[place]) begin
        loading[place] <= 1'b0;
        age[place] <= '0;
      end else if (valid[place] && !loading[place] && age[place] != 2'd3) begin
        age[place] <= age[place] + 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (place_load[place]) begin
        frame_count[place] <= fill_fetch_go ? queue_count[queue_head] : judge_count;
        frame_base[place] <= fill_fetch_go ? queue_base[queue_head] : judge_base;
      end
    end

    c2c_clock_gate u_tag_gate (
      .clk       (clk),
      .enable    (place_capture[place] || place_bypass[place]),
      .scan_en   (scan_en),
      .gated_clk (tag_clk[place])
    );

    logic [31:0] stored_tag;

    always_ff @(posedge tag_clk[place]) begin
      stored_tag <= fill_reading ? read_data[31:0] : judge_tag;
    end

    assign tag[place] = stored_tag;

    // Age 1: release value; age 2: distance; age 3: late and early flags
    // A place loaded from the judgement takes its release value along, so it
    // starts at age 1. The count is registered first, so the difference of
    // this cycle is the distance three cycles on, when the flags are used.
    always_ff @(posedge clk) begin
      if (place_bypass[place]) begin
        release_values[place] <= judge_release;
      end else begin
        release_values[place] <= tag[place] - LATENCY - rx_offset;
      end
      distance[place] <= release_values[place] - count_delayed;
      late_flags[place] <= distance[place][31] || distance[place] < 32'd3;
      early_flags[place] <= !distance[place][31] && distance[place] > EARLY_LIMIT;
    end
  end

  // The head's place
  assign release_value = release_values[head];
  assign late = late_flags[head];
  assign early = early_flags[head];
  assign judged = valid[head] && !loading[head] && age[head] == 2'd3;

  // Arm the decision a cycle ahead
  // Armed: a head with its release value held next cycle and no vector then
  // being read out. Blocked: the same head while a vector is out. When the
  // head retires in this cycle, the next place is the head of the next. A
  // place loaded from the judgement in this cycle counts as held.
  assign ready_next = retire ? ready[next] || place_bypass[next] : ready[head] || place_bypass[head];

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

  // Drop a head whose time came while busy, or that a later count or offset
  // made late or early
  always_comb begin
    drop_busy = due && blocked;
    drop_late = judged && open && !due && late;
    drop_early = judged && open && !due && !late && early;
  end

  assign head_drop = drop_busy || drop_late || drop_early;
  assign retire = release_now || head_drop;

  // Drive the read port beside each macro
  assign read_enable = release_now || scheduled || fill_fetch || judge_fetch;
  always_comb begin
    if (release_now) begin
      read_address = frame_base[head];
    end else if (scheduled) begin
      read_address = scheduled_address;
    end else if (fill_fetch) begin
      read_address = queue_base[queue_head];
    end else begin
      read_address = judge_base;
    end
  end

  // Hold the released frame for its read-out
  c2c_clock_gate u_release_gate (
    .clk       (clk),
    .enable    (armed),
    .scan_en   (scan_en),
    .gated_clk (release_clk)
  );

  always_ff @(posedge release_clk) begin
    if (release_now) begin
      release_count <= frame_count[head];
      release_base <= frame_base[head];
      released_tag <= tag[head];
    end
  end

  // Free frames one at a time, never past a vector still being read
  // The oldest frame not yet retired is the head's, else the first in the
  // queue, else the one being judged.
  always_comb begin
    if (valid[head]) begin
      head_count = frame_count[head];
    end else if (queue_used != '0) begin
      head_count = queue_count[queue_head];
    end else begin
      head_count = judge_count;
    end
  end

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
  assign sequence_check = judge_done && judge_good;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_known <= 1'b0;
      last_sequence <= '0;
    end else if (sequence_check) begin
      sequence_known <= 1'b1;
      last_sequence <= judge_sequence;
    end
  end

  // Raise one event per dropped frame
  // A judgement's event waits while the head's drop raises the same event.
  // Judgements are five cycles apart and at most two heads are dropped in a
  // row, so no event is lost.
  assign head_late_event = drop_busy || drop_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      judge_late_event <= 1'b0;
      judge_early_event <= 1'b0;
    end else begin
      judge_late_event <= (judge_late_event && head_late_event) || (judge_done && judge_drop_late);
      judge_early_event <= (judge_early_event && drop_early) || (judge_done && judge_drop_early);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_late <= 1'b0;
      ev_early <= 1'b0;
      ev_bad_header <= 1'b0;
      ev_gap <= 1'b0;
    end else begin
      ev_late <= head_late_event || judge_late_event;
      ev_early <= drop_early || judge_early_event;
      ev_bad_header <= judge_done && judge_drop_bad;
      ev_gap <= sequence_check && sequence_known && judge_sequence != last_sequence + 8'd1;
    end
  end

endmodule
