// Lynton-C2C testbench package

package c2c_tb_pkg;

  typedef logic [255:0] beat_t;
  typedef logic [511:0] word_t;
  typedef logic [9:0][255:0] vector_t;
  typedef logic [5:0][511:0] frame_t;

  // Expected receive outcome of a vector
  typedef enum int {
    FATE_RELEASE,   // released intact at its release edge
    FATE_ERROR,     // released at its release edge with rx_error, data unchecked
    FATE_DROP,      // never released
    FATE_MAYBE,     // released intact at its release edge, or never
    FATE_ANY        // released intact at any edge, or never
  } fate_e;

  // Why a vector is expected to be dropped
  typedef enum int {
    CAUSE_NONE,
    CAUSE_LATE,
    CAUSE_EARLY,
    CAUSE_BAD_HEADER,
    CAUSE_UNCOUNTED,  // dropped, counter not defined or not known
    CAUSE_FULL,       // dropped at the writer, the receive buffer being full
    CAUSE_OTHER       // never reaches the receive buffer
  } cause_e;

  // Slice count of the block under test
`ifdef C2C_TB_TOP8
  localparam int SLICES = 8;
`else
  localparam int SLICES = 6;
`endif
  localparam int HALF = SLICES / 2;
  localparam int SPINE = 8;

  // First slice number above the block's count that is not the spine
  localparam int BEYOND = SLICES == SPINE ? SPINE + 1 : SLICES;

  // Position from the spine, 0 for the slices beside it
  function automatic int slice_position(int slice);
    return slice < HALF ? HALF - 1 - slice : slice - HALF;
  endfunction

  // Register offsets
  localparam logic [11:0] REG_RX_OFFSET = 12'h000;
  localparam logic [11:0] REG_TX_OFFSET = 12'h001;
  localparam logic [11:0] REG_STATUS = 12'h002;
  localparam logic [11:0] REG_SYNC_LOAD = 12'h000;
  localparam logic [11:0] REG_COUNT = 12'h001;

  // Counter indices, offset 0x010 + index
  localparam int RX_LATE = 0;
  localparam int RX_EARLY = 1;
  localparam int RX_BAD_HEADER = 2;
  localparam int RX_FULL = 3;
  localparam int RX_ABORT = 4;
  localparam int RX_CORRECTED = 5;
  localparam int RX_ERROR = 6;
  localparam int RX_GAP = 7;
  localparam int TX_DROP = 8;
  localparam int REG_DROP = 9;
  localparam int COUNTERS = 10;

  function automatic string counter_name(int index);
    case (index)
      RX_LATE: return "RX_LATE";
      RX_EARLY: return "RX_EARLY";
      RX_BAD_HEADER: return "RX_BAD_HEADER";
      RX_FULL: return "RX_FULL";
      RX_ABORT: return "RX_ABORT";
      RX_CORRECTED: return "RX_CORRECTED";
      RX_ERROR: return "RX_ERROR";
      RX_GAP: return "RX_GAP";
      TX_DROP: return "TX_DROP";
      default: return "REG_DROP";
    endcase
  endfunction

  function automatic logic [15:0] register_address(int target, logic [11:0] offset);
    return {4'(target), offset};
  endfunction

  function automatic logic [15:0] counter_address(int slice, int index);
    return {4'(slice), 12'h010 + 12'(index)};
  endfunction

  // Failure log
  int failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 100) begin
      $display("BENCH FAIL %s", text);
    end else if (failures == 101) begin
      $display("BENCH FAIL (further failures counted, not shown)");
    end
  endfunction

  // Random numbers, own generator so that every simulator draws the same sequence
  logic [63:0] random_state = 64'h2545F4914F6CDD1D;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E3779B97F4A7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
    if (random_state == 0) begin
      random_state = 64'h1;
    end
    for (int step = 0; step < 8; step++) begin
      void'(random32());
    end
  endfunction

  function automatic logic [31:0] random32();
    logic [63:0] state;
    state = random_state;
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    random_state = state;
    return state[63:32] ^ state[31:0];
  endfunction

  // Uniform integer in [low, high]
  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic beat_t random_beat();
    beat_t beat;
    for (int part = 0; part < 8; part++) begin
      beat[32*part +: 32] = random32();
    end
    return beat;
  endfunction

  // Code tables
  logic [7:0] gf_exp [510];
  int gf_log [256];
  logic [31:0] crc32_table [256];
  word_t scramble_key [6];
  word_t idle_word;

  function automatic void init_tables();
    logic [7:0] value;
    logic [31:0] crc;
    logic [14:0] lfsr;
    logic feedback;

    // Build GF(2^8) exponent and log tables, polynomial 0x11D
    value = 8'h01;
    for (int index = 0; index < 256; index++) begin
      gf_log[index] = 0;
    end
    for (int power = 0; power < 255; power++) begin
      gf_exp[power] = value;
      gf_exp[power + 255] = value;
      gf_log[value] = power;
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
    end

    // Build the reflected CRC-32 table
    for (int index = 0; index < 256; index++) begin
      crc = 32'(index);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
      end
      crc32_table[index] = crc;
    end

    // Build the keystream of the six frame words
    for (int word_index = 0; word_index < 6; word_index++) begin
      scramble_key[word_index] = '0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      case (lane)
        0: lfsr = 15'h1A2B;
        1: lfsr = 15'h2C3D;
        2: lfsr = 15'h3E4F;
        default: lfsr = 15'h5061;
      endcase
      for (int step = 0; step < 768; step++) begin
        feedback = lfsr[14] ^ lfsr[13];
        lfsr = {lfsr[13:0], feedback};
        scramble_key[step / 128][128*lane + step % 128] = feedback;
      end
    end

    // Build the idle word
    for (int lane = 0; lane < 4; lane++) begin
      for (int byte_index = 0; byte_index < 16; byte_index++) begin
        idle_word[128*lane + 8*byte_index +: 8] = 8'hB4 + 8'(lane);
      end
    end
  endfunction

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    if (a == 0 || b == 0) begin
      return 8'h00;
    end
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  // Both syndromes of all four codewords of a descrambled word are zero
  function automatic bit word_code_ok(word_t word);
    logic [7:0] symbol;
    logic [7:0] syndrome0;
    logic [7:0] syndrome1;
    for (int codeword = 0; codeword < 4; codeword++) begin
      syndrome0 = 8'h00;
      syndrome1 = 8'h00;
      for (int index = 0; index < 16; index++) begin
        symbol = word[8*(16*(index / 4) + 4*(index % 4) + codeword) +: 8];
        syndrome0 = syndrome0 ^ symbol;
        syndrome1 = syndrome1 ^ gf_mul(symbol, gf_exp[15 - index]);
      end
      if (syndrome0 != 0 || syndrome1 != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Message byte m of a descrambled frame
  function automatic logic [7:0] message_byte(frame_t plain, int index);
    return plain[index / 56][8*(index % 56) +: 8];
  endfunction

  function automatic logic [15:0] header_check(frame_t plain);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int index = 0; index < 10; index++) begin
      crc = crc ^ {message_byte(plain, index), 8'h00};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] frame_crc(frame_t plain);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int index = 0; index < 332; index++) begin
      crc = (crc >> 8) ^ crc32_table[crc[7:0] ^ message_byte(plain, index)];
    end
    return ~crc;
  endfunction

  function automatic vector_t frame_vector(frame_t plain);
    vector_t vector;
    for (int beat = 0; beat < 10; beat++) begin
      for (int index = 0; index < 32; index++) begin
        vector[beat][8*index +: 8] = message_byte(plain, 12 + 32*beat + index);
      end
    end
    return vector;
  endfunction

  // Vector as the receiver leaves it when the damage to one word is not corrected
  function automatic vector_t damaged_vector(vector_t data, int word_index, word_t mask);
    int place;
    for (int index = 0; index < 320; index++) begin
      place = 12 + index - 56 * word_index;
      if (place >= 0 && place < 56) begin
        data[index / 32][8*(index % 32) +: 8] ^= mask[8*place +: 8];
      end
    end
    return data;
  endfunction

  // Beat 0 as it stands in word 0 (vector bytes 0 to 31 are message bytes 12 to 43)
  function automatic beat_t word0_beat(word_t plain_word0);
    return plain_word0[351:96];
  endfunction

  // Findings of the frame check, empty when the frame is good
  function automatic string frame_faults(frame_t plain);
    string faults;
    logic [31:0] crc;
    faults = "";
    for (int word_index = 0; word_index < 6; word_index++) begin
      if (!word_code_ok(plain[word_index])) begin
        faults = {faults, $sformatf(" parity of word %0d", word_index)};
      end
    end
    if (plain[0][39:32] != 8'h01) begin
      faults = {faults, $sformatf(" kind 0x%02h", plain[0][39:32])};
    end
    if (plain[0][79:48] != 32'h0) begin
      faults = {faults, $sformatf(" reserved 0x%08h", plain[0][79:48])};
    end
    if (plain[0][95:80] != header_check(plain)) begin
      faults = {faults, $sformatf(" header check 0x%04h, expected 0x%04h", plain[0][95:80], header_check(plain))};
    end
    crc = {message_byte(plain, 335), message_byte(plain, 334), message_byte(plain, 333), message_byte(plain, 332)};
    if (crc != frame_crc(plain)) begin
      faults = {faults, $sformatf(" CRC-32 0x%08h, expected 0x%08h", crc, frame_crc(plain))};
    end
    return faults;
  endfunction


  // Header word as the receiver judges it: one symbol corrected per codeword, then
  // the kind and the header check code
  function automatic bit header_good(word_t plain, output int corrected);
    frame_t frame;
    logic [7:0] symbol;
    logic [7:0] syndrome0;
    logic [7:0] syndrome1;
    int place;
    int power;
    corrected = 0;
    frame = '0;
    for (int codeword = 0; codeword < 4; codeword++) begin
      syndrome0 = 8'h00;
      syndrome1 = 8'h00;
      for (int index = 0; index < 16; index++) begin
        symbol = plain[8*(16*(index / 4) + 4*(index % 4) + codeword) +: 8];
        syndrome0 = syndrome0 ^ symbol;
        syndrome1 = syndrome1 ^ gf_mul(symbol, gf_exp[15 - index]);
      end
      if (syndrome0 == 0 && syndrome1 == 0) begin
        continue;
      end
      if (syndrome0 == 0 || syndrome1 == 0) begin
        return 0;
      end
      power = (gf_log[syndrome1] - gf_log[syndrome0] + 255) % 255;
      if (power > 15) begin
        return 0;
      end
      place = 15 - power;
      plain[8*(16*(place / 4) + 4*(place % 4) + codeword) +: 8] ^= syndrome0;
      corrected++;
    end
    frame[0] = plain;
    return plain[39:32] == 8'h01 && plain[95:80] == header_check(frame);
  endfunction

  // Parity symbols 14 and 15 of every codeword, from symbols 0 to 13
  function automatic word_t rs_encode(word_t plain);
    logic [7:0] symbol;
    logic [7:0] sum;
    logic [7:0] weighted;
    logic [7:0] parity14;
    logic [7:0] inverse;
    inverse = gf_exp[255 - gf_log[8'h03]];
    for (int codeword = 0; codeword < 4; codeword++) begin
      sum = 8'h00;
      weighted = 8'h00;
      for (int index = 0; index < 14; index++) begin
        symbol = plain[8*(16*(index / 4) + 4*(index % 4) + codeword) +: 8];
        sum = sum ^ symbol;
        weighted = weighted ^ gf_mul(symbol, gf_exp[15 - index]);
      end
      parity14 = gf_mul(sum ^ weighted, inverse);
      plain[8*(56 + codeword) +: 8] = parity14;
      plain[8*(60 + codeword) +: 8] = sum ^ parity14;
    end
    return plain;
  endfunction

  // Masks that turn a sent frame into one with another tag or kind, its header
  // check code, CRC-32 and parity made good again
  function automatic frame_t forge_masks(frame_t sent, logic [31:0] tag_shift, logic [7:0] kind);
    frame_t plain;
    frame_t forged;
    for (int word_index = 0; word_index < 6; word_index++) begin
      plain[word_index] = sent[word_index] ^ scramble_key[word_index];
    end
    forged = plain;
    forged[0][31:0] = plain[0][31:0] + tag_shift;
    forged[0][39:32] = kind;
    forged[0][95:80] = header_check(forged);
    forged[5][447:416] = frame_crc(forged);
    forged[0] = rs_encode(forged[0]);
    forged[5] = rs_encode(forged[5]);
    if (!word_code_ok(forged[0]) || !word_code_ok(forged[5])) begin
      fail("bench: a forged frame word fails its own parity");
    end
    return forged ^ plain;
  endfunction

  // Bench time and the schedule count model, shared by every slice
  localparam int ARRIVAL_MAX = 48;
  localparam int PREFETCH_MAX = 8;
  localparam int KEPT_MAX = 10;
  localparam int QUEUE_RESUME_MAX = 16;
  localparam int DECISION_LEAD = 4;
  localparam int EARLY_LIMIT = 231;
  localparam int LOOKAHEAD = 13;
  localparam int SETTLE_WORDS = 8;
  localparam int STALE_START_MAX = 8;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int IN_FRAME_RESET_WORDS = 5;
  localparam int IN_FRAME_DELIVERY_FROM = 6;
  localparam logic [7:0] FLOOD_ID = 8'hF7;

  // Receive buffer closed by a core reset
  localparam int CORE_RESET_CYCLES_MAX = 5;
  localparam int REOPEN_CYCLES = 24;
  localparam real WORD_PS_MIN = 1204.7 * (1.0 - 0.0002);

  // A core reset closes the receive buffer from its assertion, which is asynchronous,
  // until at most 24 core cycles after it ends, and every frame whose word 0 reaches
  // the writer in between is counted in RX_FULL. The bench releases core_rst_n on the
  // first falling edge at least four cycles after asserting it, so the window is
  // shorter than 5 + 24 core cycles (19.7 ns at 678 ps). Word 0s come at least six
  // words apart on the fastest word clock (7227 ps), so at most floor(window / 7227)
  // + 1 of them fall inside it: 3 at 678 ps. The word side learns of the reset
  // through its handshake later than the core side, which only shortens the window.
  function automatic int closed_frames_max(longint core_period_ps);
    real window_ps;
    window_ps = real'((CORE_RESET_CYCLES_MAX + REOPEN_CYCLES) * core_period_ps);
    return int'($floor(window_ps / (6.0 * WORD_PS_MIN))) + 1;
  endfunction

  longint edge_count = 0;
  longint sync_edges [$];
  logic [31:0] sync_loads [$];
  longint measure_from = NEVER;
  longint measure_to = NEVER;

  // Cases from the reference model
  logic [255:0] case_beats [80];
  logic [63:0] case_meta [8];
  logic [511:0] case_frames [48];
  logic [527:0] error_cases [16];
  logic [511:0] idle_cases [8];

  function automatic void note(string text);
    $display("[%0d] %s", edge_count, text);
  endfunction

  // With +verbose, every frame's judgement is printed
  bit verbose = 0;

  function automatic longint max2(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // Schedule count S(e) of the bench model; false before the first sync takes effect
  function automatic bit count_at(longint edge_index, output logic [31:0] count);
    int found;
    found = -1;
    count = 32'h0;
    foreach (sync_edges[index]) begin
      if (sync_edges[index] + 6 <= edge_index) begin
        found = index;
      end
    end
    if (found < 0) begin
      return 0;
    end
    count = sync_loads[found] + 32'(edge_index - sync_edges[found] - 6);
    return 1;
  endfunction

  function automatic longint next_boundary(longint edge_index);
    longint boundary;
    boundary = NEVER;
    foreach (sync_edges[index]) begin
      if (sync_edges[index] + 6 > edge_index && sync_edges[index] + 6 < boundary) begin
        boundary = sync_edges[index] + 6;
      end
    end
    return boundary;
  endfunction

  function automatic bit address_decodes(logic [15:0] address);
    if (address[15:12] < SLICES) begin
      return address[11:0] <= 12'h002 || (address[11:0] >= 12'h010 && address[11:0] <= 12'h019);
    end
    if (address[15:12] == 8) begin
      return address[11:0] <= 12'h001;
    end
    return 0;
  endfunction

  // Register access and its response
  class access_record;
    int slice = 0;
    logic [7:0] id = 8'h00;
    logic [15:0] address = 16'h0000;
    bit write = 0;
    logic [31:0] data = 32'h0;
    bit expect_response = 1;
    bit ignored = 0;
    longint issue_edge = -1;
    bit done = 0;
    longint response_edge = -1;
    logic [31:0] response_data = 32'h0;
    bit response_error = 0;

    function logic [255:0] beat();
      logic [255:0] value;
      value = '0;
      value[31:0] = data;
      value[47:32] = address;
      value[48] = write;
      value[63:56] = id;
      return value;
    endfunction
  endclass

  // A vector sent by the bench, followed from the transmit stream to the receive stream
  class vector_record;
    int slice = 0;
    int number = 0;
    vector_t data = '0;
    longint send_edge = -1;
    bit tag_known = 0;
    logic [31:0] tag = 32'h0;
    bit alternative_known = 0;
    logic [31:0] alternative_tag = 32'h0;

    // Transmit side
    bit must_link = 1;
    bit tx_ignored = 0;
    bit tx_flushable = 0;
    bit stale = 0;

    // Channel damage: a mask into one frame word, or idle words from cut_word on
    int error_word = -1;
    word_t error_mask = '0;
    int cut_word = -1;

    // Header forged in the channel: the tag moved by tag_shift, another kind
    int tag_shift = 0;
    logic [7:0] forge_kind = 8'h01;
    frame_t forge_mask = '0;

    // Receive outcome as the test sets it up
    bit lost = 0;
    bit full = 0;
    bit maybe_lost = 0;
    bit bad_header = 0;
    bit expect_error = 0;
    int corrected_min = 0;
    int corrected_max = 0;
    fate_e override = FATE_RELEASE;
    bit unsettled = 0;
    bit loose = 0;

    // Seen on the link and judged
    bit on_link = 0;
    longint link_edge = -1;
    logic [7:0] seq_number = 8'h00;
    fate_e fate = FATE_RELEASE;
    cause_e cause = CAUSE_NONE;
    bit gap_min = 0;
    bit gap_max = 0;
    longint release_edge = -1;
    bit released = 0;
    bit damaged = 0;

    // Moments that a reset sweep counts from
    bit cut_passed = 0;
    longint first_beat_edge = -1;

    // Data of a vector released with rx_error, where the test knows it
    bit error_data_known = 0;
    vector_t error_data = '0;
    bit error_seen = 0;

    // Idle words just before the frame on the link, and its number from the end of
    // an aimed receive reset (0 before it)
    longint idles_before = -1;
    int reset_frame = 0;
  endclass

  // A transmit stream job: a vector, possibly cut short, or a register access
  class tx_job;
    int kind = 0;                  // 0 vector, 1 register access
    longint not_before = 0;
    int beats = 10;
    vector_record vector = null;
    access_record access = null;
  endclass

  // One slice as the bench sees it: its transmit stream, its link channel and its receive stream
  class slice_model;
    int slice;

    // Registers and counters as the bench expects them
    logic [31:0] rx_offset = 32'h0;
    logic [31:0] tx_offset = 32'h0;
    bit tx_offset_moving = 0;
    logic [31:0] tx_offset_next = 32'h0;
    bit rx_offset_moving = 0;
    int count_min [COUNTERS];
    int count_max [COUNTERS];
    int counter_base [COUNTERS];

    // Transmit stream
    tx_job jobs [$];
    tx_job current = null;
    int tx_beat = 0;
    int vector_count = 0;
    logic [7:0] next_id = 8'h00;
    vector_record sent [$];
    access_record pending [$];

    // Link channel, with the sender's words held LOOKAHEAD words before they are carried
    bit link_up = 0;
    int lane_skew [4];
    word_t history [4];
    word_t pipe_word [$];
    bit pipe_in_reset [$];
    longint pipe_age [$];
    int pipe_epoch [$];
    int reset_epoch = 0;
    int stale_starts = 0;
    longint idle_streak = 0;
    int link_word = 0;
    frame_t link_words = '0;
    vector_record link_record = null;
    longint idle_count = 0;
    longint idle_damage_index = -1;
    word_t idle_damage_mask = '0;
    bit cut_allowed = 0;
    longint stale_words = 0;

    // Damage or a lane slip at the last idle word before three frames back to back
    int run_action = 0;
    word_t run_mask = '0;
    int run_lane = 0;
    int run_skew = 0;
    bit run_done = 0;
    bit run_lost = 0;
    bit run_first_good = 0;
    int run_frames = 0;
    int settle_idles = -1;

    // After a run, spoil the idle words that the hunt could use, except the last
    // relock_idles before the next frame
    int relock_idles = -1;
    bit relock_guard = 0;
    vector_record relock_record = null;

    bit sequence_known = 0;
    logic [7:0] sequence_next = 8'h00;
    bit frame_check = 0;
    int frame_check_done = 0;

    // Receive stream
    vector_record expected [$];
    vector_record rx_record = null;
    int rx_beat = 0;
    longint last_release_edge = -NEVER;
    longint rx_unsettled_until = -NEVER;
    longint judge_start = -NEVER;
    bit judge_certain = 1;
    longint judge_head = -NEVER;
    longint kept_retire [$];
    bit kept_known = 0;
    logic [31:0] kept_tag = 32'h0;
    longint kept_retire_min = -NEVER;
    longint kept_retire_max = -NEVER;
    bit kept_maybe = 0;
    logic [31:0] last_release_tag = 32'h0;
    int gap_last [$];
    bit gap_wild = 0;
    int beat_streak = 0;
    int response_wait_max = 0;
    vector_record made [$];
    int release_count = 0;
    longint release_first = 0;
    longint release_last = 0;

    // Reset sweep: a word reset armed to start a number of word cycles after a moment
    int sweep_kind = -1;
    bit sweep_receive = 0;
    int sweep_delay = 0;
    vector_record sweep_record = null;
    bit sweep_fired = 0;
    bit rx_release_seen = 0;
    bit tx_release_seen = 0;
    longint rx_release_edge = -1;
    longint tx_release_edge = -1;
    int wrong_lock_allowances = 0;
    longint last_cut_edge = -NEVER;

    // Access beats on every cycle, with an identifier of their own, to saturate
    // REG_DROP, or first beats on every cycle to saturate TX_DROP
    bit flood_vectors = 0;
    int flood_left = 0;
    int flood_sent = 0;
    int flood_answers = 0;

    // A receive reset timed so that the first clean idle words reach the receiver
    // at the third edge after it, the next frame right after them
    int first_idles = -1;
    int blank_words = 0;
    bit phy_reset_request = 0;
    bit first_settle = 0;

    // A receive reset of IN_FRAME_RESET_WORDS aimed so that its first accepted word,
    // in the earliest lanes, is word reset_aim of a frame (6 for the idle word after it)
    int reset_aim = -1;
    bit aimed_reset_request = 0;
    longint aim_words = -1;
    int reset_frames = 0;
    int last_position = -1;
    longint reset_end_edge = -1;

    function new(int slice_index);
      slice = slice_index;
      for (int index = 0; index < COUNTERS; index++) begin
        count_min[index] = 0;
        count_max[index] = 0;
        counter_base[index] = 0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        lane_skew[lane] = 0;
        history[lane] = '0;
      end
      gap_last.push_back(-1);
    endfunction

    function void expect_count(int index, int low, int high);
      count_min[index] += low;
      count_max[index] += high;
    endfunction

    // Counter expectations of one receive outcome, added or taken back
    function void account(vector_record r, int sign);
      case (r.fate)
        FATE_DROP: begin
          case (r.cause)
            CAUSE_LATE: expect_count(RX_LATE, sign, sign);
            CAUSE_EARLY: expect_count(RX_EARLY, sign, sign);
            CAUSE_BAD_HEADER: expect_count(RX_BAD_HEADER, sign, sign);
            CAUSE_FULL: expect_count(RX_FULL, sign, sign);
            CAUSE_UNCOUNTED: begin
              expect_count(RX_LATE, 0, sign);
              expect_count(RX_EARLY, 0, sign);
            end
            default: begin
            end
          endcase
        end
        FATE_ERROR: expect_count(RX_ERROR, sign, sign);
        FATE_MAYBE, FATE_ANY: begin
          expect_count(RX_LATE, 0, sign);
          expect_count(RX_EARLY, 0, sign);
          if (r.expect_error) begin
            expect_count(RX_ERROR, 0, sign);
          end
        end
        default: begin
        end
      endcase
      if (r.lost && r.cut_word >= 0) begin
        expect_count(RX_ABORT, sign, sign);
      end
      expect_count(RX_CORRECTED, r.maybe_lost ? 0 : sign * r.corrected_min, sign * r.corrected_max);
      expect_count(RX_GAP, sign * int'(r.gap_min), sign * int'(r.gap_max));
    endfunction

    // Sequence gap of a good header against every header that may have come before;
    // a frame that may never reach the buffer leaves both possibilities open
    function void sequence_gap(vector_record r);
      bit any_gap;
      bit all_gap;
      r.gap_min = 0;
      r.gap_max = 0;
      if (r.lost || r.full || r.bad_header) begin
        return;
      end
      any_gap = gap_wild;
      all_gap = !gap_wild;
      foreach (gap_last[index]) begin
        bit skips;
        skips = gap_last[index] >= 0 && r.seq_number != 8'(gap_last[index] + 1);
        any_gap |= skips;
        all_gap &= skips;
      end
      r.gap_min = all_gap && !r.maybe_lost;
      r.gap_max = any_gap;
      if (r.maybe_lost) begin
        gap_last.push_back(int'(r.seq_number));
      end else begin
        gap_last.delete();
        gap_last.push_back(int'(r.seq_number));
        gap_wild = 0;
      end
    endfunction

    // Receive outcome of a frame on the link, judged in link order against the
    // count model. A frame is judged once at its header read, no later than
    // judge_latest. A kept frame is checked again for late and early only as the
    // head, no later than head_latest, and is decided DECISION_LEAD cycles ahead
    // of its first beat on the count at the decision edge. judge_start is the
    // decision edge of the last frame that may be released, kept_tag the tag of
    // the last frame that may have been kept.
    function void judge(vector_record r, longint from_edge);
      logic [31:0] count;
      logic [31:0] distance;
      longint at;
      longint boundary;
      longint judge_latest;
      longint head_latest;
      longint latest;
      longint decision;
      bit uncertain;
      bit first_segment;

      r.release_edge = -1;
      r.cause = CAUSE_NONE;
      uncertain = 0;
      first_segment = 1;
      judge_latest = max2(r.link_edge + ARRIVAL_MAX, judge_head + PREFETCH_MAX);
      if (kept_retire.size() >= KEPT_MAX) begin
        judge_latest = max2(judge_latest, kept_retire[kept_retire.size() - KEPT_MAX] + QUEUE_RESUME_MAX);
      end
      judge_head = judge_latest;
      head_latest = max2(judge_latest, judge_start + PREFETCH_MAX);

      if (r.lost) begin
        r.fate = FATE_DROP;
        r.cause = CAUSE_OTHER;
        return;
      end
      if (r.full) begin
        r.fate = FATE_DROP;
        r.cause = CAUSE_FULL;
        return;
      end
      if (r.bad_header) begin
        r.fate = FATE_DROP;
        r.cause = CAUSE_BAD_HEADER;
        return;
      end
      if (r.override == FATE_DROP) begin
        r.fate = FATE_DROP;
        r.cause = CAUSE_UNCOUNTED;
        return;
      end
      if (r.unsettled || rx_offset_moving) begin
        r.unsettled = 1;
        r.fate = FATE_ANY;
        keep(r, r.link_edge, head_latest + EARLY_LIMIT, 1);
        return;
      end

      // Walk the count segments from the first judgement
      at = max2(r.link_edge, from_edge);
      forever begin
        if (!count_at(at, count)) begin
          r.fate = FATE_ANY;
          keep(r, r.link_edge, head_latest + EARLY_LIMIT, 1);
          return;
        end
        distance = r.tag - rx_offset - 32'(DECISION_LEAD) - count;
        boundary = next_boundary(at);
        latest = first_segment ? judge_latest : head_latest;

        // Take a late or early drop as certain only if the count cannot jump
        // before the head is judged. Before its judgement a frame is late two
        // cycles ahead of its decision already.
        if (distance[31] || (first_segment && at <= r.link_edge && distance < 2)) begin
          if (boundary <= latest) begin
            r.fate = FATE_ANY;
            keep(r, r.link_edge, head_latest + PREFETCH_MAX, 1);
            return;
          end
          r.fate = FATE_DROP;
          r.cause = CAUSE_LATE;
          if (!first_segment) begin
            keep(r, at, at + PREFETCH_MAX, 1);
          end
          return;
        end
        if (longint'(distance) + 2 > EARLY_LIMIT) begin
          if (longint'(distance) + 2 - max2(latest - at, 0) > EARLY_LIMIT && boundary > latest) begin
            r.fate = FATE_DROP;
            r.cause = CAUSE_EARLY;

            // A crowded frame is counted as late ahead of early
            if (first_segment && crowded(r) != 0) begin
              if (crowded(r) == 2) begin
                r.cause = CAUSE_LATE;
              end else begin
                r.fate = FATE_ANY;
              end
            end
            if (!first_segment) begin
              keep(r, at, at + PREFETCH_MAX, 1);
            end
            return;
          end
          uncertain = 1;
        end
        if (at + longint'(distance) < boundary) begin
          decision = at + longint'(distance);
          break;
        end
        at = boundary;
        first_segment = 0;
        head_latest = max2(head_latest, at + PREFETCH_MAX);
      end
      r.release_edge = decision + DECISION_LEAD;

      // Judge timing against the judgement window and the vector before
      latest = first_segment ? judge_latest : head_latest;
      if (decision < latest + 2) begin
        if (next_boundary(decision) <= latest) begin
          r.fate = FATE_ANY;
          keep(r, r.link_edge, head_latest + PREFETCH_MAX, 1);
          return;
        end
        uncertain = 1;
      end
      case (crowded(r))
        2: begin
          if (!uncertain) begin
            r.fate = FATE_DROP;
            r.cause = CAUSE_LATE;
            return;
          end
        end
        1: uncertain = 1;
        default: begin
        end
      endcase
      if (decision < judge_start + 10) begin
        if (judge_certain && !uncertain) begin
          r.fate = FATE_DROP;
          r.cause = CAUSE_LATE;
          keep(r, decision, decision, 1);
          return;
        end
        uncertain = 1;
      end
      if (r.link_edge < rx_unsettled_until) begin
        uncertain = 1;
      end
      if (r.override == FATE_ANY) begin
        r.fate = FATE_ANY;
        keep(r, r.link_edge, decision, 1);
        return;
      end
      if (uncertain || r.override == FATE_MAYBE) begin
        r.fate = FATE_MAYBE;
      end else begin
        r.fate = r.expect_error ? FATE_ERROR : FATE_RELEASE;
      end
      keep(r, decision, decision, r.fate == FATE_MAYBE);
      judge_start = decision;
      judge_certain = (r.fate != FATE_MAYBE);
    endfunction

    // The frame that a later one is compared with at its judgement, and when it retires
    function void keep(vector_record r, longint retire_min, longint retire_max, bit maybe);
      kept_known = 1;
      kept_tag = r.tag;
      kept_retire_min = retire_min;
      kept_retire_max = retire_max;
      kept_maybe = maybe;
      kept_retire.push_back(retire_max);
      if (kept_retire.size() > KEPT_MAX) begin
        void'(kept_retire.pop_front());
      end
    endfunction

    // A tag less than ten after the last kept one, or before it, is dropped at the
    // judgement while that frame is not retired: 2 certainly, 1 perhaps, 0 never
    function int crowded(vector_record r);
      if (!kept_known || $signed(r.tag - kept_tag) >= 10) begin
        return 0;
      end
      if (!kept_maybe && kept_retire_min > judge_head) begin
        return 2;
      end
      if (kept_retire_max < r.link_edge) begin
        return 0;
      end
      return 1;
    endfunction

    // Judge every waiting frame again, after the count model or an offset changed;
    // a frame dropped before the change stays dropped
    function void rejudge(longint from_edge);
      judge_start = last_release_edge - DECISION_LEAD;
      judge_certain = 1;
      judge_head = last_release_edge - DECISION_LEAD;
      kept_retire.delete();
      kept_known = last_release_edge > -NEVER;
      kept_tag = last_release_tag;
      kept_retire_min = last_release_edge - DECISION_LEAD;
      kept_retire_max = last_release_edge - DECISION_LEAD;
      kept_maybe = 0;
      foreach (expected[index]) begin
        vector_record r;
        r = expected[index];
        if (!(r.fate == FATE_DROP && r.link_edge + ARRIVAL_MAX < from_edge)) begin
          account(r, -1);
          judge(r, from_edge);
          account(r, 1);
        end
      end
    endfunction

    // Transmit side accounting of a vector that never reached the link
    function void not_transmitted(vector_record r);
      if (r.tx_flushable) begin
        expect_count(TX_DROP, 0, 1);
        return;
      end
      if (r.must_link) begin
        fail($sformatf("slice %0d vector %0d sent at edge %0d never left on the PHY", slice, r.number, r.send_edge));
      end
      expect_count(TX_DROP, 1, 1);
    endfunction

    // Link channel: hold the sender's words for LOOKAHEAD words, so that damage
    // can depend on the words that follow, then check, damage and skew them
    function word_t carry_word(word_t word, logic tx_rst_n);
      if (!link_up) begin
        link_word = 0;
        link_record = null;
        pipe_word.delete();
        pipe_in_reset.delete();
        pipe_age.delete();
        pipe_epoch.delete();
        for (int depth = 0; depth < 4; depth++) begin
          history[depth] = '0;
        end
        return '0;
      end
      stale_words++;
      pipe_word.push_back(word);
      pipe_in_reset.push_back(!tx_rst_n);
      pipe_age.push_back(stale_words);
      pipe_epoch.push_back(reset_epoch);
      if (pipe_word.size() <= LOOKAHEAD) begin
        return '0;
      end
      return pass_word(pipe_word.pop_front(), pipe_in_reset.pop_front(), pipe_age.pop_front(),
                       pipe_epoch.pop_front());
    endfunction

    // Three whole frames follow back to back
    function bit run_follows();
      if (pipe_word.size() < 13) begin
        return 0;
      end
      for (int index = 0; index < 13; index++) begin
        if ($isunknown(pipe_word[index]) || pipe_word[index] == idle_word || pipe_in_reset[index]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function word_t pass_word(word_t word, bit in_reset, longint age, int epoch);
      word_t damaged;
      word_t out;
      int position;
      int current;

      damaged = word;
      position = -1;
      if (aim_words >= 0) begin
        aim_words++;
        if (aim_words == IN_FRAME_RESET_WORDS + 2) begin
          reset_end_edge = edge_count;
        end
      end
      if ($isunknown(word)) begin
        fail($sformatf("slice %0d phy_tx_data unknown at edge %0d", slice, edge_count));
      end else begin
        if (in_reset && word != idle_word && link_word == 0 && age > 2) begin
          fail($sformatf("slice %0d sends a frame word while phy_tx_rst_n is low, edge %0d", slice, edge_count));
        end
        if (link_word == 0) begin
          if (word == idle_word) begin
            idle_count++;
            idle_streak++;
            idle_word_passed();

            // Damage an idle word that another idle word follows
            if (idle_damage_index == idle_count) begin
              if (pipe_word.size() > 0 && pipe_word[0] == idle_word) begin
                damaged = word ^ idle_damage_mask;
                idle_damage_index = -1;
              end else begin
                idle_damage_index++;
              end
            end else if (first_idles >= 0 && first_word_follows()) begin
              phy_reset_request = 1;
              blank_words = 6;
              note($sformatf("slice %0d: receive reset with %0d clean idle words from its third edge", slice,
                             first_idles));
              first_idles = -1;
            end else if (relock_guard && spoil_idle()) begin
              damaged = word ^ spoil_mask();
            end else if (run_action != 0 && run_follows() && (run_action == 1 || idle_streak >= 4)) begin
              start_run(word);
              if (run_action == 1) begin
                damaged = word ^ run_mask;
              end
              run_action = 0;
            end
          end else begin
            frame_start(word, age, epoch);
            idle_streak = 0;
            position = 0;
            link_word = 1;
          end
        end else if (word == idle_word) begin
          frame_cut();
          link_word = 0;
          idle_count++;
          idle_streak = 1;
          idle_word_passed();
        end else begin
          position = link_word;
          link_words[position] = word;
          link_word++;
        end
      end

      // Damage the frame word as the test asked
      if (position >= 0 && link_record != null) begin
        if (link_record.error_word == position) begin
          damaged = damaged ^ link_record.error_mask;
        end
        damaged = damaged ^ link_record.forge_mask[position];
        if (link_record.cut_word >= 0 && position >= link_record.cut_word) begin
          damaged = idle_word;
          link_record.cut_passed = 1;
        end
      end
      if (link_word == 6) begin
        frame_end();
        link_word = 0;
      end

      if (blank_words > 0) begin
        damaged = '0;
        blank_words--;
      end

      // Request the aimed reset on the falling edge ahead of its first cycle. Word N
      // passes now, so a reset of L cycles takes word N + L + 2 first, which the
      // earliest lanes show at pipe index L + 1 less the smallest skew.
      current = position >= 0 ? position : !$isunknown(word) && word == idle_word && last_position == 5 ? 6 : -1;
      if (reset_aim >= 0 && !aimed_reset_request
          && position_ahead(current, IN_FRAME_RESET_WORDS + 1 - smallest_skew()) == reset_aim) begin
        note($sformatf("slice %0d: receive reset aimed at word %0d of a frame", slice, reset_aim));
        aimed_reset_request = 1;
        aim_words = 0;
        reset_frames = 0;
        reset_aim = -1;
      end
      last_position = current;

      // Delay each lane by its skew
      for (int depth = 3; depth > 0; depth--) begin
        history[depth] = history[depth - 1];
      end
      history[0] = damaged;
      for (int lane = 0; lane < 4; lane++) begin
        out[128*lane +: 128] = history[lane_skew[lane]][128*lane +: 128];
      end
      return out;
    endfunction

    // A damaged idle word taken for a frame's first word, or a lane slip, puts the
    // frames of the run out of place. The second bad header loses lock, so every
    // frame of the run is lost and the receiver locks again on the idle words after
    // it. Frames that start within SETTLE_WORDS idle words of the run's end may find
    // the receiver still hunting.
    function void start_run(word_t word);
      word_t first_word;
      int corrected;

      // Build the first displaced word 0 as the receiver will see it
      if (run_action == 1) begin
        first_word = word ^ run_mask;
      end else begin
        first_word = run_skew > lane_skew[run_lane] ? pipe_word[0] : word;
        first_word[128*run_lane +: 128] = run_skew > lane_skew[run_lane] ? word[128*run_lane +: 128]
                                                                        : pipe_word[0][128*run_lane +: 128];
        lane_skew[run_lane] = run_skew;
      end

      // A slip can leave the header lane whole and miscorrect every codeword of the
      // slipped lane; the first frame is then a good head with a CRC-32 error, and
      // lock is lost after the next two
      run_first_good = header_good(first_word ^ scramble_key[0], corrected);
      if (run_first_good) begin
        note($sformatf("slice %0d: the first displaced header passes, %0d codewords miscorrected", slice, corrected));
        if (run_action == 1) begin
          fail($sformatf("slice %0d: a damaged idle word decodes to a good header, which the bench cannot follow",
                         slice));
        end
      end
      run_done = 1;
      run_lost = 1;
      run_frames = 0;
      settle_idles = -1;
      expect_count(RX_BAD_HEADER, 1, 2);
      expect_count(RX_ABORT, 1, 1);
      expect_count(RX_CORRECTED, 0, 2);
      note($sformatf("slice %0d: %s before three frames back to back", slice,
                     run_action == 1 ? "idle word damaged" : $sformatf("lane %0d slips to skew %0d", run_lane, run_skew)));
    endfunction

    // The next frame starts first_idles words after the six words that span a receive
    // reset requested now, with nothing but idle words before it
    function bit first_word_follows();
      int start;
      start = 5 + first_idles;
      if (pipe_word.size() <= start || pipe_word[start] == idle_word || $isunknown(pipe_word[start])) begin
        return 0;
      end
      for (int index = 0; index < start; index++) begin
        if (pipe_word[index] != idle_word || pipe_in_reset[index]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function bit take_phy_reset();
      if (!phy_reset_request) begin
        return 0;
      end
      phy_reset_request = 0;
      first_settle = 1;
      return 1;
    endfunction

    function bit take_aimed_reset();
      if (!aimed_reset_request) begin
        return 0;
      end
      aimed_reset_request = 0;
      return 1;
    endfunction

    function int smallest_skew();
      int low;
      low = 3;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_skew[lane] < low) begin
          low = lane_skew[lane];
        end
      end
      return low;
    endfunction

    // Place in its frame of the word ahead words into the channel: 0 to 5, 6 for
    // the first idle word after a frame, -1 for another idle word, -2 unknown
    function int position_ahead(int current, int ahead);
      int place;
      place = current;
      if (pipe_word.size() <= ahead) begin
        return -2;
      end
      for (int index = 0; index <= ahead; index++) begin
        if ($isunknown(pipe_word[index]) || pipe_in_reset[index]) begin
          return -2;
        end
        if (pipe_word[index] == idle_word) begin
          place = place == 5 ? 6 : -1;
        end else begin
          place = place >= 0 && place < 5 ? place + 1 : 0;
        end
      end
      return place;
    endfunction

    // Count the idle words up to the next frame in view; with no frame in view, spoil
    function bit spoil_idle();
      int ahead;
      ahead = 0;
      while (ahead < pipe_word.size() && pipe_word[ahead] == idle_word) begin
        ahead++;
      end
      return ahead == pipe_word.size() || ahead + 1 > relock_idles;
    endfunction

    // Six bytes of every lane, so that no lane marker rises
    function word_t spoil_mask();
      word_t mask;
      mask = '0;
      for (int lane = 0; lane < 4; lane++) begin
        for (int byte_index = 0; byte_index < 6; byte_index++) begin
          mask[128*lane + 8*byte_index +: 8] = 8'h5A;
        end
      end
      return mask;
    endfunction

    function void idle_word_passed();
      if (run_lost) begin
        run_lost = 0;
        relock_guard = relock_idles >= 0;
        settle_idles = 0;
        note($sformatf("slice %0d: run of %0d frames ends", slice, run_frames));
      end
      if (settle_idles >= 0) begin
        settle_idles++;
        if (settle_idles >= SETTLE_WORDS) begin
          settle_idles = -1;
        end
      end
    endfunction

    function void frame_start(word_t word, longint age, int epoch);
      word_t plain;
      beat_t beat0;
      int found;

      link_words[0] = word;
      link_record = null;
      plain = word ^ scramble_key[0];
      beat0 = word0_beat(plain);
      found = -1;
      foreach (sent[index]) begin
        if (found < 0 && sent[index].data[0] == beat0) begin
          found = index;
        end
      end
      if (found < 0) begin
        fail($sformatf("slice %0d frame on the PHY at edge %0d (tag %08h, sequence %0d) matches no vector sent",
                       slice, edge_count, plain[31:0], plain[47:40]));
        return;
      end
      for (int index = 0; index < found; index++) begin
        not_transmitted(sent.pop_front());
      end
      link_record = sent.pop_front();
      link_record.idles_before = idle_streak;

      // Number the frames whose word 0 reaches the earliest lanes from the end of an aimed reset
      if (aim_words >= 0 && aim_words + smallest_skew() >= IN_FRAME_RESET_WORDS + 2) begin
        reset_frames++;
        link_record.reset_frame = reset_frames;
      end

      // Forge the header from the whole frame, which the channel already holds
      if (link_record.tag_shift != 0 || link_record.forge_kind != 8'h01) begin
        frame_t frame;
        bit whole;
        frame[0] = word;
        whole = pipe_word.size() >= 5;
        for (int word_index = 1; word_index < 6 && whole; word_index++) begin
          frame[word_index] = pipe_word[word_index - 1];
          whole = frame[word_index] != idle_word;
        end
        if (whole) begin
          link_record.forge_mask = forge_masks(frame, 32'(link_record.tag_shift), link_record.forge_kind);
        end else begin
          fail($sformatf("slice %0d vector %0d: frame not whole in the channel, header not forged", slice,
                         link_record.number));
        end
      end

      // Only one whole frame, started within a few words, may follow a reset
      if (link_record.stale && epoch == reset_epoch) begin
        stale_starts++;
        if (age > STALE_START_MAX || stale_starts > 1) begin
          fail($sformatf("slice %0d sends vector %0d, buffered before a reset, %0d words after the reset (frame %0d)",
                         slice, link_record.number, age, stale_starts));
        end
      end

      // Mark the frames of a run out of place, and those that may find the receiver hunting
      if (relock_guard) begin
        note($sformatf("slice %0d: frame after %0d clean idle words while hunting", slice, relock_idles));
        relock_record = link_record;
        relock_guard = 0;
        relock_idles = -1;
        settle_idles = 0;
      end
      if (run_lost) begin
        if (run_first_good && run_frames == 0) begin
          link_record.expect_error = 1;
          link_record.corrected_min = 1;
          link_record.corrected_max = 1;
        end else begin
          link_record.lost = 1;
        end
        run_frames++;
      end else if (settle_idles >= 0) begin
        link_record.maybe_lost = 1;
        if (link_record.override == FATE_RELEASE) begin
          link_record.override = FATE_MAYBE;
        end
        settle_idles = 0;
      end
    endfunction

    // The sender put an idle word inside a frame
    function void frame_cut();
      if (!cut_allowed) begin
        fail($sformatf("slice %0d frame cut by an idle word after word %0d on the PHY, edge %0d",
                       slice, link_word - 1, edge_count));
      end
      last_cut_edge = edge_count;
      if (verbose) begin
        note($sformatf("slice %0d frame cut on the PHY after word %0d", slice, link_word - 1));
      end
      if (link_record != null) begin
        link_record.lost = 1;
        expect_count(TX_DROP, 0, 1);

        // A receiver still hunting after its own reset sees no frame to abort
        expect_count(RX_ABORT, rx_unsettled_until == NEVER ? 0 : 1, 1);
      end
      link_record = null;
      sequence_known = 0;
    endfunction

    function void frame_end();
      frame_t plain;
      string faults;
      vector_record r;
      logic [31:0] tag;
      logic [7:0] seq_number;

      for (int word_index = 0; word_index < 6; word_index++) begin
        plain[word_index] = link_words[word_index] ^ scramble_key[word_index];
      end
      faults = frame_faults(plain);
      tag = plain[0][31:0];
      seq_number = plain[0][47:40];
      if (faults != "") begin
        fail($sformatf("slice %0d frame on the PHY at edge %0d (tag %08h):%s", slice, edge_count, tag, faults));
      end

      // Compare with the reference frames, word for word
      if (frame_check && frame_check_done < 8) begin
        for (int word_index = 0; word_index < 6; word_index++) begin
          if (link_words[word_index] != case_frames[6*frame_check_done + word_index]) begin
            fail($sformatf("slice %0d case %0d frame word %0d differs from the reference in bits %h",
                           slice, frame_check_done, word_index,
                           link_words[word_index] ^ case_frames[6*frame_check_done + word_index]));
          end
        end
        frame_check_done++;
      end

      // Sequence numbers run on from frame to frame, except after a frame sent before a reset
      r = link_record;
      link_record = null;
      if (sequence_known && seq_number != sequence_next) begin
        fail($sformatf("slice %0d frame sequence %0d, expected %0d, edge %0d", slice, seq_number, sequence_next,
                       edge_count));
      end
      sequence_known = r != null && !r.stale;
      sequence_next = seq_number + 8'd1;
      if (r == null) begin
        return;
      end
      if (frame_vector(plain) != r.data) begin
        fail($sformatf("slice %0d vector %0d differs on the PHY", slice, r.number));
      end
      if (r.tag_known && tag != r.tag && !(r.alternative_known && tag == r.alternative_tag)) begin
        fail($sformatf("slice %0d vector %0d sent at edge %0d carries tag %08h, expected %08h",
                       slice, r.number, r.send_edge, tag, r.tag));
      end
      r.tag = tag + 32'(r.tag_shift);
      r.tag_known = 1;
      r.seq_number = seq_number;
      r.on_link = 1;
      r.link_edge = edge_count;
      if (r.cut_word >= 0) begin
        r.lost = 1;
      end

      // Expect every frame from the sixth after an aimed reset's end
      if (r.reset_frame == IN_FRAME_DELIVERY_FROM) begin
        rx_unsettled_until = r.link_edge;
      end
      if (r.link_edge < rx_unsettled_until) begin
        r.maybe_lost = 1;
      end
      sequence_gap(r);
      judge(r, r.link_edge);
      account(r, 1);
      expected.push_back(r);
      if (verbose) begin
        note($sformatf("slice %0d vector %0d on the link: tag %08h, %s %s, release %0d, corrected %0d to %0d%s", slice,
                       r.number, r.tag, r.fate.name(), r.cause.name(), r.release_edge,
                       r.maybe_lost ? 0 : r.corrected_min, r.corrected_max, r.maybe_lost ? ", may be lost" : ""));
      end
    endfunction

    // Receive stream, sampled in the cycle that ends with edge cycle
    function void watch_rx(longint cycle, logic valid, logic first, logic last, logic error, logic access_beat,
                           logic [255:0] data);
      int beat;

      // Count the vector beats just before a response
      if (valid && !access_beat) begin
        beat_streak++;
      end else begin
        if (valid && access_beat && beat_streak > response_wait_max) begin
          response_wait_max = beat_streak;
        end
        beat_streak = 0;
      end

      // Continue a vector being released
      if (rx_beat > 0) begin
        beat = rx_beat;
        if (!valid || access_beat || first) begin
          fail($sformatf("slice %0d beat %0d of the vector released at edge %0d missing at edge %0d (valid %0d reg %0d first %0d)",
                         slice, beat, cycle - longint'(beat), cycle, valid, access_beat, first));
          rx_beat = 0;
          return;
        end
        if (last != (beat == 9)) begin
          fail($sformatf("slice %0d rx_last %0d on beat %0d, edge %0d", slice, last, beat, cycle));
        end
        if (rx_record != null && rx_record.loose) begin
          rx_record.damaged |= error || data != rx_record.data[beat];
        end else if (rx_record != null) begin
          if (error != (beat == 9 && rx_record.fate == FATE_ERROR)) begin
            rx_record.damaged = 1;
            fail($sformatf("slice %0d rx_error %0d on beat %0d of vector %0d, edge %0d", slice, error, beat,
                           rx_record.number, cycle));
          end
          if (rx_record.fate != FATE_ERROR && data != rx_record.data[beat]) begin
            rx_record.damaged = 1;
            fail($sformatf("slice %0d beat %0d of vector %0d differs at edge %0d", slice, beat, rx_record.number,
                           cycle));
          end
          if (rx_record.fate == FATE_ERROR && rx_record.error_data_known && data != rx_record.error_data[beat]) begin
            rx_record.damaged = 1;
            fail($sformatf("slice %0d beat %0d of vector %0d, released with rx_error, differs from the damaged data at edge %0d",
                           slice, beat, rx_record.number, cycle));
          end
        end
        if (rx_record != null && beat == 9) begin
          rx_record.error_seen = error;
        end
        rx_beat = beat == 9 ? 0 : beat + 1;
        return;
      end

      // A response, a new vector, or nothing
      if (valid && access_beat) begin
        take_response(cycle, data);
      end else if (valid) begin
        if (!first) begin
          fail($sformatf("slice %0d vector beat without rx_first at edge %0d", slice, cycle));
        end
        if (error || last) begin
          fail($sformatf("slice %0d rx_error or rx_last on a first beat at edge %0d", slice, cycle));
        end
        take_release(cycle, data);
      end
    endfunction

    function void take_release(longint cycle, logic [255:0] data);
      vector_record r;
      int found;
      found = -1;
      foreach (expected[index]) begin
        if (found < 0) begin
          if (expected[index].fate == FATE_ANY || expected[index].fate == FATE_DROP) begin
            if (expected[index].data[0] == data) begin
              found = index;
            end
          end else if (expected[index].release_edge == cycle) begin
            found = index;
          end
        end
      end
      rx_beat = 1;
      rx_record = null;
      if (found < 0) begin
        fail($sformatf("slice %0d releases an unexpected vector at edge %0d (beat 0 low word %08h)",
                       slice, cycle, data[31:0]));

        // Note where it came out all the same, for the comparison with the spine's count
        foreach (expected[index]) begin
          if (expected[index].data[0] == data && expected[index].first_beat_edge < 0) begin
            expected[index].first_beat_edge = cycle;
            break;
          end
        end
        return;
      end
      for (int index = 0; index < found; index++) begin
        settle(expected.pop_front());
      end
      r = expected.pop_front();
      if (r.fate == FATE_DROP) begin
        fail($sformatf("slice %0d releases vector %0d at edge %0d, expected dropped (%s)",
                       slice, r.number, cycle, r.cause.name()));
        return;
      end
      if (r.fate != FATE_ERROR && data != r.data[0]) begin
        fail($sformatf("slice %0d beat 0 at edge %0d differs from vector %0d (low word %08h, expected %08h)",
                       slice, cycle, r.number, data[31:0], r.data[0][31:0]));
      end
      if (r.fate == FATE_ERROR && r.error_data_known && data != r.error_data[0]) begin
        r.damaged = 1;
        fail($sformatf("slice %0d beat 0 at edge %0d differs from the damaged data of vector %0d", slice, cycle,
                       r.number));
      end
      rx_record = r;
      r.released = 1;
      r.first_beat_edge = cycle;
      last_release_edge = cycle;
      last_release_tag = r.tag;
      if (r.send_edge >= measure_from && r.send_edge < measure_to) begin
        if (release_count == 0) begin
          release_first = cycle;
        end
        release_count++;
        release_last = cycle;
      end
    endfunction

    // A waiting frame whose time has passed without a release
    function void settle(vector_record r);
      if (r.fate == FATE_RELEASE || r.fate == FATE_ERROR) begin
        fail($sformatf("slice %0d vector %0d (tag %08h, sent at edge %0d) not released at edge %0d",
                       slice, r.number, r.tag, r.send_edge, r.release_edge));
      end
    endfunction

    function void overdue(longint cycle);
      int index;
      index = 0;
      while (index < expected.size()) begin
        vector_record r;
        r = expected[index];
        if ((r.fate != FATE_ANY && r.fate != FATE_DROP && r.release_edge < cycle)
            || ((r.fate == FATE_DROP || r.fate == FATE_ANY) && r.link_edge + 600 < cycle)) begin
          settle(r);
          expected.delete(index);
        end else begin
          index++;
        end
      end

      // A vector that stays unsent this long was dropped on transmit
      while (sent.size() > 0 && sent[0].send_edge + 300 < cycle && link_record != sent[0]) begin
        not_transmitted(sent.pop_front());
      end
    endfunction

    function void take_response(longint cycle, logic [255:0] data);
      access_record a;
      int found;
      if (flood_sent > 0 && !flood_vectors && data[63:56] == FLOOD_ID) begin
        flood_answers++;
        return;
      end
      found = -1;
      foreach (pending[index]) begin
        if (found < 0 && pending[index].id == data[63:56]) begin
          found = index;
        end
      end
      if (found < 0) begin
        fail($sformatf("slice %0d response with id %02h at edge %0d matches no access", slice, data[63:56], cycle));
        return;
      end
      for (int index = 0; index < found; index++) begin
        a = pending.pop_front();
        if (a.expect_response) begin
          fail($sformatf("slice %0d access id %02h (address %04h) got no response", slice, a.id, a.address));
        end
        a.done = 1;
      end
      a = pending.pop_front();
      a.done = 1;
      a.response_edge = cycle;
      a.response_data = data[31:0];
      a.response_error = data[49];
      if (a.ignored) begin
        fail($sformatf("slice %0d answers access id %02h, which was ignored or lost to a reset", slice, a.id));
      end
      if (data[47:32] != a.address || data[48] != a.write || data[255:64] != '0 || data[55:50] != '0) begin
        fail($sformatf("slice %0d response id %02h: address %04h write %0d (expected %04h %0d), upper bits set %0d",
                       slice, a.id, data[47:32], data[48], a.address, a.write, data[255:50] != '0));
      end
      if (data[49] == address_decodes(a.address)) begin
        fail($sformatf("slice %0d response id %02h for address %04h has error bit %0d", slice, a.id, a.address,
                       data[49]));
      end
      if (a.write && data[31:0] != a.data) begin
        fail($sformatf("slice %0d write response id %02h returns %08h, written %08h", slice, a.id, data[31:0],
                       a.data));
      end
      if (!a.write && data[49] && data[31:0] != 32'h0) begin
        fail($sformatf("slice %0d read of unmapped address %04h returns %08h", slice, a.address, data[31:0]));
      end
    endfunction

    // Transmit stream, driven for the edge cycle
    function void drive_tx(longint cycle, output logic valid, output logic first, output logic access_beat,
                           inout logic [255:0] data);
      tx_job job;
      valid = 1'b0;
      first = 1'b0;
      access_beat = 1'b0;
      if (tx_beat > 0) begin
        valid = 1'b1;
        data = current.vector.data[tx_beat];
        tx_beat = tx_beat + 1 >= current.beats ? 0 : tx_beat + 1;
        return;
      end
      if (jobs.size() == 0 && flood_left > 0) begin
        valid = 1'b1;
        data = '0;
        if (flood_vectors) begin
          first = 1'b1;
        end else begin
          access_beat = 1'b1;
          data[47:32] = {4'(slice), REG_STATUS};
          data[63:56] = FLOOD_ID;
        end
        flood_left--;
        flood_sent++;
        return;
      end
      if (jobs.size() == 0 || jobs[0].not_before > cycle) begin
        return;
      end
      job = jobs.pop_front();
      valid = 1'b1;
      if (job.kind == 1) begin
        job.access.issue_edge = cycle;
        pending.push_back(job.access);
        access_beat = 1'b1;
        data = job.access.beat();
        return;
      end
      start_vector(job.vector, cycle, job.beats < 10);
      first = 1'b1;
      data = job.vector.data[0];
      if (job.beats > 1) begin
        current = job;
        tx_beat = 1;
      end
    endfunction

    // A vector cut short on the stream is never admitted; if it shows on the PHY
    // the channel finds no vector for it.
    function void start_vector(vector_record r, longint cycle, bit cut);
      logic [31:0] count;
      r.send_edge = cycle;
      if (cut) begin
        if (!r.tx_ignored) begin
          expect_count(TX_DROP, 1, 1);
        end
        return;
      end
      if (count_at(cycle, count)) begin
        r.tag_known = 1;
        r.tag = count + tx_offset;
        if (tx_offset_moving) begin
          r.alternative_known = 1;
          r.alternative_tag = count + tx_offset_next;
        end
      end
      if (rx_offset_moving) begin
        r.override = FATE_ANY;
      end
      sent.push_back(r);
    endfunction

    function bit busy();
      if (jobs.size() > 0 || tx_beat > 0 || sent.size() > 0 || link_record != null || rx_beat > 0) begin
        return 1;
      end
      foreach (expected[index]) begin
        if (expected[index].fate == FATE_DROP ? expected[index].link_edge + ARRIVAL_MAX >= edge_count
                                              : expected[index].fate != FATE_ANY) begin
          return 1;
        end
      end
      foreach (pending[index]) begin
        if (pending[index].expect_response && !pending[index].done) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Jobs: vectors and register accesses
    function vector_record make_vector();
      vector_record r;
      r = new;
      r.slice = slice;
      r.number = vector_count;
      vector_count++;
      for (int beat = 0; beat < 10; beat++) begin
        r.data[beat] = random_beat();
      end
      r.data[0][31:0] = {8'(slice), 24'(r.number)};
      made.push_back(r);
      return r;
    endfunction

    function vector_record case_vector(int case_index);
      vector_record r;
      r = new;
      r.slice = slice;
      r.number = vector_count;
      vector_count++;
      for (int beat = 0; beat < 10; beat++) begin
        r.data[beat] = case_beats[10*case_index + beat];
      end
      made.push_back(r);
      return r;
    endfunction

    function void queue_record(vector_record r, longint not_before, int beats = 10);
      tx_job job;
      job = new;
      job.kind = 0;
      job.vector = r;
      job.not_before = not_before;
      job.beats = beats;
      jobs.push_back(job);
    endfunction

    function vector_record queue_vector(longint not_before);
      vector_record r;
      r = make_vector();
      queue_record(r, not_before);
      return r;
    endfunction

    function access_record queue_access(logic [15:0] address, bit write, logic [31:0] data, longint not_before);
      access_record a;
      tx_job job;
      a = new;
      a.slice = slice;
      a.id = next_id;
      next_id = next_id + 8'd1;
      a.address = address;
      a.write = write;
      a.data = data;
      job = new;
      job.kind = 1;
      job.access = a;
      job.not_before = not_before;
      jobs.push_back(job);
      return a;
    endfunction

    // Offsets move between the request of a write and its response
    function void offset_write_begins(bit receive, logic [31:0] data);
      if (!receive) begin
        tx_offset_moving = 1;
        tx_offset_next = data;
        return;
      end
      rx_offset_moving = 1;
      foreach (expected[index]) begin
        if (expected[index].fate != FATE_DROP) begin
          account(expected[index], -1);
          expected[index].unsettled = 1;
          expected[index].fate = FATE_ANY;
          account(expected[index], 1);
        end
      end
    endfunction

    // Frames whose old release edge lies well after the response are judged with the new offset
    function void offset_write_ends(bit receive, logic [31:0] data, longint response_edge);
      if (!receive) begin
        tx_offset = data;
        tx_offset_moving = 0;
        return;
      end
      rx_offset = data;
      rx_offset_moving = 0;
      foreach (expected[index]) begin
        if (expected[index].unsettled && expected[index].release_edge > response_edge + PREFETCH_MAX) begin
          expected[index].unsettled = 0;
        end
      end
      rejudge(response_edge);
    endfunction

    function void counter_write_begins(int index);
      counter_base[index] = count_max[index];
    endfunction

    function void counter_write_ends(int index);
      count_min[index] = 0;
      count_max[index] = count_max[index] - counter_base[index];
    endfunction

    // Core reset: playout, queues, registers and counters are lost, and frames that
    // reach the closed receive buffer are counted in RX_FULL
    function void core_reset(int closed_frames);
      foreach (expected[index]) begin
        if (expected[index].fate == FATE_RELEASE || expected[index].fate == FATE_ERROR) begin
          expected[index].fate = FATE_DROP;
          expected[index].cause = CAUSE_UNCOUNTED;
        end
      end
      foreach (sent[index]) begin
        sent[index].tx_flushable = 1;
        sent[index].must_link = 0;
        sent[index].stale = 1;
        sent[index].override = FATE_DROP;
        sent[index].maybe_lost = 1;
      end
      if (link_record != null) begin
        link_record.override = FATE_DROP;
        link_record.stale = 1;
        link_record.maybe_lost = 1;
      end
      stale_words = 0;
      stale_starts = 0;
      reset_epoch++;
      foreach (pending[index]) begin
        pending[index].expect_response = 0;
        pending[index].ignored = 1;
      end
      jobs.delete();
      tx_beat = 0;
      rx_beat = 0;
      rx_record = null;
      rx_offset = 32'h0;
      tx_offset = 32'h0;
      for (int index = 0; index < COUNTERS; index++) begin
        count_min[index] = 0;
        count_max[index] = 0;
      end
      expect_count(RX_FULL, 0, closed_frames);
      sequence_known = 0;
      gap_last.delete();
      gap_last.push_back(-1);
      gap_wild = 0;
      judge_start = -NEVER;
      judge_certain = 1;
      judge_head = -NEVER;
      kept_retire.delete();
      kept_known = 0;
      last_release_edge = -NEVER;
    endfunction

    // Transmit word reset: buffered frames are dropped, a frame on the PHY is cut
    function void tx_reset();
      cut_allowed = 1;
      foreach (sent[index]) begin
        sent[index].tx_flushable = 1;
        sent[index].must_link = 0;
        sent[index].stale = 1;
      end
      if (link_record != null) begin
        link_record.stale = 1;
      end
      stale_words = 0;
      stale_starts = 0;
      reset_epoch++;
      sequence_known = 0;
    endfunction

    // Arm a word reset: kind 0 counts from now, 1 from the frame's last word on the
    // link, 2 from the idle word that cuts it, 3 from its first beat released, 5 from
    // its first beat sent, 6 from the end of the last reset of the same clock
    function void arm_sweep(bit receive, int kind, vector_record r, int delay);
      sweep_receive = receive;
      sweep_kind = kind;
      sweep_record = r;
      sweep_delay = delay;
      sweep_fired = 0;
      if (kind == 6) begin
        if (receive) begin
          rx_release_seen = 0;
        end else begin
          tx_release_seen = 0;
        end
      end
    endfunction

    // Called on each falling edge of the word clock while no reset of that clock runs
    function bit sweep_due(bit receive);
      bit seen;
      if (sweep_kind < 0 || receive != sweep_receive) begin
        return 0;
      end
      case (sweep_kind)
        0: seen = 1;
        1: seen = sweep_record.on_link;
        2: seen = sweep_record.cut_passed;
        3: seen = sweep_record.first_beat_edge >= 0;
        5: seen = sweep_record.send_edge >= 0;
        default: seen = receive ? rx_release_seen : tx_release_seen;
      endcase
      if (!seen) begin
        return 0;
      end
      if (sweep_delay > 0) begin
        sweep_delay--;
        return 0;
      end
      sweep_kind = -1;
      sweep_fired = 1;
      return 1;
    endfunction

    // Arm damage (action 1) or a lane slip (action 2) at the last idle word before
    // three frames back to back
    function void arm_run(int action, word_t mask, int lane, int skew);
      run_action = action;
      run_mask = mask;
      run_lane = lane;
      run_skew = skew;
      run_done = 0;
    endfunction

    // Drop the queued vectors, keeping the queued accesses
    function void drop_queued_vectors();
      tx_job kept [$];
      foreach (jobs[index]) begin
        if (jobs[index].kind != 0) begin
          kept.push_back(jobs[index]);
        end
      end
      jobs = kept;
    endfunction

    // Excuse the vectors still unsent when a transmit reset ends
    // Loop here, not through slices[k].sent[index]: Verilator writes that through a
    // bounds-checked copy of the queue when the slice count is not a power of two.
    function void excuse_unsent();
      foreach (sent[index]) begin
        sent[index].must_link = 0;
      end
    endfunction

    // Receive word reset: frames that have not started to leave are dropped,
    // frames still arriving may be lost until the receiver locks again. A dropped
    // frame never reaches the head, so its sequence number is no longer known to
    // have been seen.
    function void rx_reset();
      foreach (expected[index]) begin
        vector_record r;
        r = expected[index];

        // A head that would be dropped as late or early may be lost to the reset first,
        // and so may the count of a frame that met a full buffer just before
        if (r.fate == FATE_DROP && (r.cause == CAUSE_LATE || r.cause == CAUSE_EARLY)
            && r.link_edge + ARRIVAL_MAX >= edge_count) begin
          account(r, -1);
          r.maybe_lost = 1;
          r.cause = CAUSE_UNCOUNTED;
          account(r, 1);
        end
        if (r.fate == FATE_DROP && r.cause == CAUSE_FULL && r.link_edge + ARRIVAL_MAX >= edge_count) begin
          account(r, -1);
          r.full = 0;
          r.lost = 1;
          r.maybe_lost = 1;
          r.cause = CAUSE_OTHER;
          account(r, 1);
          expect_count(RX_FULL, 0, 1);
        end
        if (r.fate != FATE_DROP && (r.fate == FATE_ANY || r.release_edge > edge_count)) begin
          account(r, -1);
          r.maybe_lost = 1;
          r.gap_min = 0;
          if (r.fate != FATE_ANY && r.release_edge <= edge_count + PREFETCH_MAX) begin
            r.fate = FATE_MAYBE;
          end else if (r.fate != FATE_ANY) begin
            r.fate = FATE_DROP;
            r.cause = CAUSE_UNCOUNTED;
            r.gap_max = 0;
          end
          account(r, 1);
        end
      end
      // The reset empties the buffer, so no later frame finds it full
      foreach (sent[index]) begin
        sent[index].full = 0;
      end
      foreach (jobs[index]) begin
        if (jobs[index].vector != null) begin
          jobs[index].vector.full = 0;
        end
      end
      if (link_record != null && link_record.full) begin
        link_record.full = 0;
        expect_count(RX_FULL, 0, 1);
      end
      rx_unsettled_until = first_settle ? edge_count : NEVER;
      first_settle = 0;
      gap_wild = 1;

      // Allow one wrong lock: a frame cut short in flight can make the lanes rise
      // at different words within four, the hunt then deskews them wrongly, and
      // two bad headers lose that lock again
      expect_count(RX_BAD_HEADER, 0, 2);
      expect_count(RX_ABORT, 0, 1);
      expect_count(RX_CORRECTED, 0, 2);
      wrong_lock_allowances++;
    endfunction

    // Take back the wrong-lock allowance of every receive reset since the last call,
    // once RX_BAD_HEADER shows that no lock was lost
    function void no_wrong_lock();
      expect_count(RX_BAD_HEADER, 0, -2 * wrong_lock_allowances);
      expect_count(RX_ABORT, 0, -wrong_lock_allowances);
      expect_count(RX_CORRECTED, 0, -2 * wrong_lock_allowances);
      wrong_lock_allowances = 0;
    endfunction

    // After a core reset, a frame still in the receive pipeline can reach a reopened
    // buffer and be judged on the new count, so it may add a late, early or
    // corrected count
    function void core_reset_in_flight();
      wrong_lock_allowances = 0;
      if (rx_unsettled_until == NEVER) begin
        expect_count(RX_BAD_HEADER, 0, 2);
        expect_count(RX_ABORT, 0, 1);
        expect_count(RX_CORRECTED, 0, 2);
        wrong_lock_allowances = 1;
      end
      // A frame cut on the link just before can still be aborted after the reset
      if (last_cut_edge + 24 >= edge_count) begin
        expect_count(RX_ABORT, 0, 1);
      end
      foreach (expected[index]) begin
        if (expected[index].link_edge + ARRIVAL_MAX >= edge_count) begin
          expect_count(RX_LATE, 0, 1);
          expect_count(RX_EARLY, 0, 1);
          expect_count(RX_CORRECTED, 0, expected[index].corrected_max);
        end
      end
    endfunction
  endclass

endpackage
