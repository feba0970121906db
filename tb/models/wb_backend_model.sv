// Back-end board model for the drain link
//
// The model takes the ten LVDS lanes and both forwarded clocks as the pins
// carry them, samples each lane at the bit centres found from its side's
// forwarded clock, and aligns the two half columns on the frame start. It
// checks every page frame (CRC-32, format, sequence, epoch) and the page's
// contents against the expectations given by the bench, stores pages in
// sequence order only, and answers with a status word every 40 cycles of its
// own 80 MHz return clock. Faults are injected through the functions below.
//
// Usage from a bench (all calls are hierarchical, e.g. u_backend.expect_page):
//   expect_page(owner_tag, host_tag, index, last, length, words)
//       one committed page, in the order its port drains it; words[w] is
//       payload word w of the page (stripe s, word i at w = 128 s + i)
//   forgive_pending()     pages not yet stored may be lost (core_clk reset)
//   final_check()         end of run, returns the number of failures
//   stored_total(), stored_key(i), stored_seq(i), stored_time(i), frame_end_times[seq]
//                         pages stored so far, in order; key is
//                         {owner_tag, host_tag, index}
//   corrupt_frame(seq), drop_frame(seq)     seq -1 takes the next frame
//   drop_status(n), corrupt_status(n), inject_status(lock, epoch, completion, expected)
//   lose_lock(duration), delay_completions(duration), lag_completions(pages),
//   stop_status(on), stop_return_clock(on)
//   return_period (realtime), +backend_return_phase=1 starts words on a falling edge
//   pin_status(on, word), live_status()     repeat one status word
//   hold_forward(on), deliver_next(...)     hold columns on the lanes, release them in order
// Counters (pages_stored, duplicates, crc_errors and the others below) are
// public and never reset.
module wb_backend_model #(
  parameter int DESKEW_COLUMNS = 16,
  // return data launched with each clock edge instead of centred between them
  parameter bit EDGE_ALIGNED   = 1'b0
) (
  input  logic [4:0] left_data,
  input  logic       left_clk,
  input  logic [4:0] right_data,
  input  logic       right_clk,
  output logic       return_data,
  output logic       return_clk
);

  localparam logic [2:0]  CTRL_IDLE   = 3'd0;
  localparam logic [2:0]  CTRL_START  = 3'd1;
  localparam logic [2:0]  CTRL_BODY   = 3'd2;
  localparam logic [2:0]  CTRL_END    = 3'd3;
  localparam logic [2:0]  CTRL_TRAIN  = 3'd4;
  localparam logic [31:0] TRAIN_RIGHT = 32'hA5C3_3C5A;
  localparam logic [7:0]  TRAIN_MARK  = 8'h5A;
  localparam logic [15:0] STATUS_SYNC = 16'hF0E1;
  localparam int          WINDOW      = 64;
  localparam int          PAGE_WORDS  = 1024;

  // return clock, may be changed by the bench for drift
  realtime return_period = 12.5ns;
  int      return_phase  = 0;
  bit      return_bits [$];
  bit      verbose       = 1'b0;

  // +backend_plant=ignore_restart makes the back-end disregard the restart
  // flag, to show that the case replays catch it
  bit ignore_restart;

  initial begin
    verbose        = $test$plusargs("backend_verbose");
    ignore_restart = $test$plusargs("backend_plant=ignore_restart");
    void'($value$plusargs("backend_return_phase=%d", return_phase));
  end

  // ---------------------------------------------------------------------
  // counters

  int pages_stored;
  int duplicates;
  int crc_errors;
  int ahead_discards;
  int unlocked_discards;
  int format_errors;
  int protocol_errors;
  int framing_errors;
  int half_mismatches;
  int deskew_slips;
  int data_errors;
  int order_errors;
  int frames_seen;
  int frames_dropped;
  int frames_corrupted;
  int corrupted_expected;       // of those, the frame the back-end was waiting for
  int training_columns;
  int restart_columns;
  int bad_training;
  int adoptions;
  int status_words;
  int lost_by_reset;
  int idle_between_frames;
  int failures;

  // back-end state
  bit          locked;
  bit          seen_epoch;
  logic [15:0] expected;
  logic [15:0] completion;
  bit          completion_frozen;
  int          completion_lag;
  realtime     completion_thaw;
  realtime     lock_return;
  bit          last_restart;
  logic [15:0] last_training_seq;
  bit          last_training_epoch;

  function automatic void fail(string message);
    failures++;
    if (failures <= 30)
      $display("%t backend: ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    if (verbose)
      $display("%t backend: %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------
  // CRC-32 (IEEE 802.3, reflected) over the bytes of each word, byte 0 first

  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 32; i++)
      next = (next >> 1) ^ ((next[0] ^ word[i]) ? 32'hEDB8_8320 : 32'h0);
    return next;
  endfunction

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    return next;
  endfunction

  // CRC-16/CCITT-FALSE, most significant bit first
  function automatic logic [15:0] crc16(input logic [47:0] data);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 47; i >= 0; i--)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[i]) ? 16'h1021 : 16'h0);
    return crc;
  endfunction

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] next;
    next = crc;
    for (int i = 7; i >= 0; i--)
      next = {next[14:0], 1'b0} ^ ((next[15] ^ data[i]) ? 16'h1021 : 16'h0);
    return next;
  endfunction

  // standard check values over "123456789"
  initial begin
    string       text;
    logic [31:0] crc;
    logic [15:0] crc_short;
    text      = "123456789";
    crc       = 32'hFFFF_FFFF;
    crc_short = 16'hFFFF;
    for (int i = 0; i < 9; i++) begin
      crc       = crc32_byte(crc, text[i]);
      crc_short = crc16_byte(crc_short, text[i]);
    end
    if (~crc != 32'hCBF4_3926 || crc_short != 16'h29B1)
      fail($sformatf("CRC self-test: CRC-32 %h, CRC-16 %h", ~crc, crc_short));
    if (crc32_word(32'hFFFF_FFFF, 32'h3433_3231) != crc32_byte(crc32_byte(crc32_byte(crc32_byte(
        32'hFFFF_FFFF, 8'h31), 8'h32), 8'h33), 8'h34))
      fail("CRC self-test: word and byte order differ");
    if (crc16(48'h3132_3334_3536) != crc16_byte(crc16_byte(crc16_byte(crc16_byte(crc16_byte(crc16_byte(
        16'hFFFF, 8'h31), 8'h32), 8'h33), 8'h34), 8'h35), 8'h36))
      fail("CRC self-test: status CRC bit order");
  end

  // ---------------------------------------------------------------------
  // expectations

  class wb_backend_page;
    logic [12:0] owner_tag;
    logic [7:0]  host_tag;
    logic [4:0]  index;
    logic        last;
    logic [12:0] length;
    bit          optional;
    logic [31:0] words [PAGE_WORDS];
  endclass

  wb_backend_page pending [4][$];
  logic [25:0]    stored_keys [$];
  logic [15:0]    stored_seqs [$];
  realtime        stored_times [$];
  realtime        frame_end_times [int];    // last end column of each sequence number

  function automatic void expect_page(input logic [12:0] owner_tag, input logic [7:0] host_tag,
                                      input logic [4:0] index, input logic last,
                                      input logic [12:0] length, input logic [31:0] words [PAGE_WORDS]);
    wb_backend_page page;
    page           = new;
    page.owner_tag = owner_tag;
    page.host_tag  = host_tag;
    page.index     = index;
    page.last      = last;
    page.length    = length;
    page.optional  = 1'b0;
    page.words     = words;
    pending[owner_tag[12:11]].push_back(page);
  endfunction

  function automatic void forgive_pending();
    for (int port = 0; port < 4; port++)
      foreach (pending[port][i])
        pending[port][i].optional = 1'b1;
  endfunction

  function automatic int pending_total();
    int total;
    total = 0;
    for (int port = 0; port < 4; port++)
      total += pending[port].size();
    return total;
  endfunction

  function automatic int stored_total();
    return stored_keys.size();
  endfunction

  function automatic logic [25:0] stored_key(input int i);
    return stored_keys[i];
  endfunction

  function automatic logic [15:0] stored_seq(input int i);
    return stored_seqs[i];
  endfunction

  function automatic realtime stored_time(input int i);
    return stored_times[i];
  endfunction

  function automatic int final_check();
    int missing;
    missing = 0;
    for (int port = 0; port < 4; port++)
      foreach (pending[port][i])
        if (pending[port][i].optional)
          lost_by_reset++;
        else begin
          missing++;
          if (missing <= 5)
            fail($sformatf("end of run: page never stored, owner tag %h host tag %h index %0d",
                           pending[port][i].owner_tag, pending[port][i].host_tag, pending[port][i].index));
        end
    if (missing > 5)
      fail($sformatf("end of run: %0d pages never stored in all", missing));
    for (int port = 0; port < 4; port++)
      pending[port].delete();
    $display("backend: %0d stored, %0d duplicates, %0d CRC errors, %0d ahead, %0d unlocked, %0d lost by reset, %0d failures",
             pages_stored, duplicates, crc_errors, ahead_discards, unlocked_discards, lost_by_reset, failures);
    return failures;
  endfunction

  // ---------------------------------------------------------------------
  // fault injection

  int      corrupt_targets [$];
  int      drop_targets [$];
  int      status_drops;
  int      status_corruptions;
  bit      status_stopped;
  bit      status_pinned;
  logic [79:0] pinned_word;
  int      status_slots;
  logic [79:0] injected_status [$];

  function automatic void corrupt_frame(input int seq);
    corrupt_targets.push_back(seq);
  endfunction

  function automatic void drop_frame(input int seq);
    drop_targets.push_back(seq);
  endfunction

  function automatic void drop_status(input int count);
    status_drops += count;
  endfunction

  function automatic void corrupt_status(input int count);
    status_corruptions += count;
  endfunction

  function automatic void stop_status(input bit on);
    status_stopped = on;
  endfunction

  // the return clock stops low at the next word boundary
  bit return_clock_stopped;

  function automatic void stop_return_clock(input bit on);
    return_clock_stopped = on;
  endfunction

  function automatic void lose_lock(input realtime duration);
    locked      = 1'b0;
    lock_return = $realtime + duration;
    note("lock lost");
  endfunction

  function automatic void delay_completions(input realtime duration);
    completion_frozen = 1'b1;
    completion_thaw   = $realtime + duration;
  endfunction

  // Completions fall behind the expected number by one page on every second
  // page stored, up to the given lag, so they still advance. A lag of 0
  // takes effect at once.
  int completion_lag_target;

  function automatic void lag_completions(input int pages);
    completion_lag_target = pages;
    if (pages < completion_lag)
      completion_lag = pages;
    if (!completion_frozen)
      completion = expected - 16'd1 - 16'(completion_lag);
  endfunction

  function automatic logic [79:0] status_word(input bit lock, input bit epoch, input logic [15:0] done,
                                              input logic [15:0] next);
    logic [63:16] fields;
    fields = {lock, epoch, 14'd0, done, next};
    return {STATUS_SYNC, fields, crc16(fields)};
  endfunction

  function automatic void inject_status(input bit lock, input bit epoch, input logic [15:0] done,
                                        input logic [15:0] next);
    injected_status.push_back(status_word(lock, epoch, done, next));
  endfunction

  function automatic logic [79:0] live_status();
    return status_word(locked, seen_epoch, completion, expected);
  endfunction

  function automatic void pin_status(input bit on, input logic [79:0] word);
    status_pinned = on;
    pinned_word   = word;
  endfunction

  // take a target out of a list if it names this frame
  function automatic bit take_target(ref int targets [$], input logic [15:0] seq);
    foreach (targets[i])
      if (targets[i] < 0 || targets[i] == int'(seq)) begin
        targets.delete(i);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------
  // lane sampling, one process a side

  logic [34:0] left_columns [$];
  logic [34:0] right_columns [$];
  realtime     left_times [$];

  logic [1:0] side_clk;
  logic [4:0] side_data [2];

  assign side_clk     = {right_clk, left_clk};
  assign side_data[0] = left_data;
  assign side_data[1] = right_data;

  // Delays are counted in whole ticks of the time precision, the way the
  // simulator rounds each delay. The scale is kept after the first call,
  // because the power is a library call and the clocks ask for it at every
  // edge.
  real tick_scale;

  function automatic real ticks_per_unit();
    if (tick_scale == 0.0)
      tick_scale = 10.0 ** ($timeunit - $timeprecision);
    return tick_scale;
  endfunction

  function automatic longint to_ticks(realtime value);
    return longint'(value * ticks_per_unit());
  endfunction

  function automatic realtime from_ticks(longint ticks);
    return ticks / ticks_per_unit();
  endfunction

  function automatic longint now_ticks();
    return to_ticks($realtime);
  endfunction

  // The forwarded clock is 1100011, so a rising edge starts the sixth bit
  // time of a word. We sample seven bit centres after every rising edge and
  // close a word after the second of them.
  //
  // The centres are read back from a record of the lane changes, which gives
  // the value each lane had at that centre, and a change at the very centre
  // counts as later, as it would for a sample taken in that step. The word is
  // closed at the falling edge four bit times after the rise, so the sampler
  // adds no time step of its own, because a time step costs an evaluation of
  // the whole design.
  for (genvar side = 0; side < 2; side++) begin : sampler
    realtime    last_rise = 0;
    realtime    period;
    realtime    bit_time;
    longint     busy_until;        // last centre of the word being sampled
    longint     close_at;          // second centre, after which the word closes
    bit         close_pending;
    longint     centres [$];       // centres not yet taken into a column
    longint     change_times [$];
    logic [4:0] change_values [$];
    logic [4:0] settled;           // lanes before the first recorded change

    initial settled = side_data[side];

    always @(side_data[side]) begin
      change_times.push_back(now_ticks());
      change_values.push_back(side_data[side]);
    end

    function automatic logic [4:0] lanes_at(longint centre);
      logic [4:0] value = settled;
      foreach (change_times[i]) begin
        if (change_times[i] >= centre)
          break;
        value = change_values[i];
      end
      return value;
    endfunction

    function automatic void forget_before(longint limit);
      while (change_times.size() > 0 && change_times[0] < limit) begin
        settled = change_values.pop_front();
        void'(change_times.pop_front());
      end
    endfunction

    // seven centres from the previous word's third on, after a whole word
    function automatic void close_word();
      close_pending = 1'b0;
      if (centres.size() == 12) begin
        logic [34:0] column;
        logic [4:0]  lanes;
        for (int k = 0; k < 7; k++) begin
          lanes = lanes_at(centres[k]);
          for (int lane = 0; lane < 5; lane++)
            column[7*lane + 6 - k] = lanes[lane];
        end
        repeat (7) void'(centres.pop_front());
        if (side == 0) begin
          left_columns.push_back(column);
          left_times.push_back($realtime);
        end else
          right_columns.push_back(column);
        pair_columns();
      end else
        repeat (2) void'(centres.pop_front());
      forget_before(centres[0]);
    endfunction

    always @(posedge side_clk[side]) begin
      if (close_pending && now_ticks() > close_at)
        close_word();
      if (now_ticks() >= busy_until) begin
        longint half;
        longint full;
        period    = $realtime - last_rise;
        last_rise = $realtime;
        if (period < 10ns || period > 15ns) begin
          centres.delete();
          forget_before(now_ticks());
        end else begin
          bit_time   = period / 7;
          half       = to_ticks(bit_time / 2);
          full       = to_ticks(bit_time);
          busy_until = now_ticks() + half + 6 * full;
          for (int k = 0; k < 7; k++)
            centres.push_back(now_ticks() + half + k * full);
          close_at      = now_ticks() + half + full;
          close_pending = 1'b1;
        end
      end
    end

    always @(negedge side_clk[side])
      if (close_pending && now_ticks() > close_at)
        close_word();
  end

  // ---------------------------------------------------------------------
  // deskew: pair the halves, realigning on a frame start

  logic [69:0] held_columns [$];
  realtime     held_times [$];
  bit          forward_held = 1'b0;

  function automatic int find_start(ref logic [34:0] columns [$]);
    for (int i = 1; i < DESKEW_COLUMNS && i < columns.size(); i++)
      if (columns[i][34:32] == CTRL_START)
        return i;
    return -1;
  endfunction

  function automatic void pair_columns();
    while (left_columns.size() >= DESKEW_COLUMNS && right_columns.size() >= DESKEW_COLUMNS) begin
      logic    left_start;
      logic    right_start;
      int      position;
      left_start  = left_columns[0][34:32] == CTRL_START;
      right_start = right_columns[0][34:32] == CTRL_START;
      if (left_start && !right_start) begin
        position = find_start(right_columns);
        if (position > 0) begin
          deskew_slips++;
          repeat (position) void'(right_columns.pop_front());
        end
      end else if (right_start && !left_start) begin
        position = find_start(left_columns);
        if (position > 0) begin
          deskew_slips++;
          repeat (position) begin
            void'(left_columns.pop_front());
            void'(left_times.pop_front());
          end
        end
      end
      begin
        logic [69:0] column;
        realtime     stamp;
        column = {left_columns.pop_front(), right_columns.pop_front()};
        stamp  = left_times.pop_front();
        if (forward_held) begin
          held_columns.push_back(column);
          held_times.push_back(stamp);
        end else
          void'(take_column(column, stamp));
      end
    end
  endfunction

  // Holding the lanes keeps every column in order for deliver_next(), as a
  // lane that delivers late would.
  function automatic void hold_forward(input bit on);
    forward_held = on;
  endfunction

  // Releases held columns up to and including the next frame end or training
  // column. With only_training set, training columns other than the one
  // named (sequence, epoch, and the restart flag when restart is set) are
  // lost on the way. Returns 0 when nothing is held, 1 for training, 2 for a
  // frame.
  function automatic int deliver_next(input bit only_training = 1'b0, input logic [15:0] seq = '0,
                                      input bit epoch = 1'b0, input bit restart = 1'b0);
    while (held_columns.size() > 0) begin
      logic [69:0] column;
      realtime     stamp;
      int          kind;
      column = held_columns.pop_front();
      stamp  = held_times.pop_front();
      if (only_training && column[69:67] == CTRL_TRAIN
          && (column[50:35] != seq || column[51] != epoch || (restart && !column[52])))
        continue;
      kind = take_column(column, stamp);
      if (kind != 0)
        return kind;
    end
    return 0;
  endfunction

  function automatic int held_frames();
    int frames;
    frames = 0;
    foreach (held_columns[i])
      if (held_columns[i][69:67] == CTRL_END)
        frames++;
    return frames;
  endfunction

  // ---------------------------------------------------------------------
  // columns and frames

  bit          in_frame;
  bit          halves_aligned;
  logic [31:0] frame_words [$];
  bit          counting_gap;
  int          gap_columns;

  function automatic int take_column(input logic [69:0] column, input realtime stamp);
    logic [2:0]  left_ctrl;
    logic [2:0]  right_ctrl;
    logic [31:0] left_word;
    logic [31:0] right_word;
    int          kind;
    {left_ctrl, left_word, right_ctrl, right_word} = column;
    kind = 0;

    // The halves are aligned only from the first frame start on.
    if (left_ctrl == CTRL_START && right_ctrl == CTRL_START)
      halves_aligned = 1'b1;
    if (left_ctrl != right_ctrl && !halves_aligned)
      return 0;
    if (left_ctrl != right_ctrl) begin
      half_mismatches++;
      note($sformatf("halves differ: control %0d and %0d", left_ctrl, right_ctrl));
      if (in_frame) begin
        framing_errors++;
        note("frame cut by mismatched halves");
      end
      in_frame = 1'b0;
      return 0;
    end

    if (counting_gap && left_ctrl == CTRL_IDLE)
      gap_columns++;

    case (left_ctrl)
      CTRL_IDLE, CTRL_TRAIN: begin
        if (in_frame) begin
          framing_errors++;
          in_frame = 1'b0;
          note("frame cut by an idle or training column");
        end
        if (left_ctrl == CTRL_TRAIN) begin
          take_training(left_word, right_word);
          kind = 1;
        end
      end
      CTRL_START: begin
        if (in_frame)
          framing_errors++;
        in_frame         = 1'b1;
        frame_words.delete();
        frame_words.push_back(left_word);
        frame_words.push_back(right_word);
        if (counting_gap)
          idle_between_frames += gap_columns;
        gap_columns = 0;
      end
      CTRL_BODY:
        if (!in_frame)
          framing_errors++;
        else if (frame_words.size() >= 2 + PAGE_WORDS) begin
          framing_errors++;
          in_frame = 1'b0;
        end else begin
          frame_words.push_back(left_word);
          frame_words.push_back(right_word);
        end
      CTRL_END:
        if (!in_frame)
          framing_errors++;
        else begin
          in_frame      = 1'b0;
          counting_gap  = 1'b1;
          gap_columns   = 0;
          take_frame(left_word, right_word, stamp);
          kind = 2;
        end
      default: begin
        protocol_errors++;
        fail($sformatf("control value %0d on the lanes", left_ctrl));
        in_frame = 1'b0;
      end
    endcase
    return kind;
  endfunction

  function automatic void take_training(input logic [31:0] left_word, input logic [31:0] right_word);
    logic [15:0] seq;
    bit          epoch;
    bit          restart;
    seq     = left_word[15:0];
    epoch   = left_word[16];
    restart = left_word[17];
    if (left_word[31:24] != TRAIN_MARK || right_word != TRAIN_RIGHT) begin
      bad_training++;
      return;
    end
    training_columns++;
    if (restart)
      restart_columns++;
    last_restart        = restart;
    last_training_seq   = seq;
    last_training_epoch = epoch;
    if (!locked) begin
      if ($realtime < lock_return)
        return;
      locked = 1'b1;
      note($sformatf("locked, training sequence %0d epoch %0d restart %0d", seq, epoch, restart));
    end
    if (epoch != seen_epoch || (restart && !ignore_restart)) begin
      if (expected != seq || epoch != seen_epoch) begin
        adoptions++;
        note($sformatf("adopting sequence %0d epoch %0d (was %0d epoch %0d)", seq, epoch, expected, seen_epoch));
      end
      expected   = seq;
      seen_epoch = epoch;
      if (!completion_frozen)
        completion = expected - 16'd1 - 16'(completion_lag);
    end
  endfunction

  function automatic void take_frame(input logic [31:0] crc_word, input logic [31:0] seq_word,
                                     input realtime stamp);
    logic [31:0] header0;
    logic [31:0] header1;
    logic [15:0] seq;
    logic [12:0] owner_tag;
    logic [7:0]  host_tag;
    logic [4:0]  index;
    logic        last;
    logic [12:0] length;
    int          fill;
    int          body;
    logic [31:0] crc;
    logic [15:0] offset;

    frames_seen++;
    header0   = frame_words[0];
    header1   = frame_words[1];
    seq       = header0[15:0];
    owner_tag = header0[29:17];
    host_tag  = header1[7:0];
    index     = header1[12:8];
    last      = header1[13];
    length    = header1[26:14];
    body      = frame_words.size() - 2;
    frame_end_times[int'(seq)] = stamp;

    if (take_target(drop_targets, seq)) begin
      frames_dropped++;
      note($sformatf("frame %0d dropped on purpose", seq));
      return;
    end
    // Only a corrupted frame that would have been stored costs a replay. One
    // that is already held, or ahead of the expected number, is dropped anyway.
    if (take_target(corrupt_targets, seq)) begin
      frames_corrupted++;
      if (locked && seq == expected)
        corrupted_expected++;
      frame_words[2 + (body > 0 ? body / 2 : -1)][5] ^= 1'b1;
      note($sformatf("frame %0d corrupted on purpose", seq));
    end

    // CRC over header and payload
    crc = 32'hFFFF_FFFF;
    foreach (frame_words[i])
      crc = crc32_word(crc, frame_words[i]);
    if (~crc != crc_word) begin
      crc_errors++;
      note($sformatf("frame %0d fails its CRC", seq));
      return;
    end

    if (!locked) begin
      unlocked_discards++;
      return;
    end

    // format
    fill = (int'(length) + 511) / 512;
    if (header0[31:30] != 2'b00 || header1[31:27] != 5'd0 || length < 4 || length > 4096
        || length[1:0] != 2'b00 || body != 128 * fill || seq_word[15:0] != seq) begin
      format_errors++;
      fail($sformatf("frame %0d format: header %h %h, %0d body words, end word %h",
                     seq, header0, header1, body, seq_word));
      return;
    end
    if (header0[16] != seen_epoch) begin
      protocol_errors++;
      fail($sformatf("frame %0d carries epoch %0d, back-end last saw %0d", seq, header0[16], seen_epoch));
      return;
    end

    // sequence
    offset = seq - expected;
    if (offset != 0) begin
      if (offset < 16'(WINDOW))
        ahead_discards++;
      else if (offset >= 16'(65536 - WINDOW))
        duplicates++;
      else begin
        protocol_errors++;
        fail($sformatf("frame %0d is %0d from the expected %0d", seq, offset, expected));
      end
      return;
    end

    store_page(seq, owner_tag, host_tag, index, last, length, fill, stamp);
    expected = expected + 16'd1;
    if (completion_lag < completion_lag_target && pages_stored % 2 == 0)
      completion_lag++;
    if (!completion_frozen)
      completion = expected - 16'd1 - 16'(completion_lag);
  endfunction

  function automatic void store_page(input logic [15:0] seq, input logic [12:0] owner_tag,
                                     input logic [7:0] host_tag, input logic [4:0] index,
                                     input logic last, input logic [12:0] length, input int fill,
                                     input realtime stamp);
    logic [31:0]    payload [PAGE_WORDS];
    wb_backend_page page;
    int             port;
    int             position;
    int             wrong;
    int             first_wrong;
    string          name;

    // undo the stripe interleave
    for (int s = 0; s < fill; s++)
      for (int w = 0; w < 128; w++)
        payload[128 * s + w] = frame_words[2 + w * fill + s];

    pages_stored++;
    stored_keys.push_back({owner_tag, host_tag, index});
    stored_seqs.push_back(seq);
    stored_times.push_back(stamp);
    name = $sformatf("page seq %0d owner tag %h host tag %h index %0d", seq, owner_tag, host_tag, index);
    note($sformatf("stored %s", name));

    port     = int'(owner_tag[12:11]);
    position = -1;
    foreach (pending[port][i])
      if (position < 0 && pending[port][i].owner_tag == owner_tag && pending[port][i].host_tag == host_tag
          && pending[port][i].index == index)
        position = i;
    if (position < 0) begin
      order_errors++;
      fail($sformatf("%s stored but not expected (twice, or never committed)", name));
      return;
    end
    for (int i = 0; i < position; i++)
      if (!pending[port][i].optional) begin
        order_errors++;
        fail($sformatf("%s stored ahead of owner tag %h host tag %h index %0d", name,
                       pending[port][i].owner_tag, pending[port][i].host_tag, pending[port][i].index));
        break;
      end
    repeat (position) begin
      void'(pending[port].pop_front());
      lost_by_reset++;
    end
    page = pending[port].pop_front();

    if (page.last != last || page.length != length) begin
      data_errors++;
      fail($sformatf("%s: length %0d last %0d, expected length %0d last %0d", name, length, last,
                     page.length, page.last));
      return;
    end
    wrong       = 0;
    first_wrong = -1;
    for (int w = 0; w < (int'(length) + 3) / 4; w++)
      if (payload[w] !== page.words[w]) begin
        wrong++;
        if (first_wrong < 0)
          first_wrong = w;
      end
    if (wrong != 0) begin
      data_errors++;
      fail($sformatf("%s: %0d words differ, first word %0d is %h, expected %h", name, wrong, first_wrong,
                     payload[first_wrong], page.words[first_wrong]));
    end
  endfunction

  // ---------------------------------------------------------------------
  // return lane

  event status_start;

  always @(return_clk)
    if (completion_frozen && $realtime >= completion_thaw) begin
      completion_frozen = 1'b0;
      completion        = expected - 16'd1 - 16'(completion_lag);
    end

  real    return_ideal;
  longint return_emitted;
  longint return_cycle;

  initial begin
    locked            = 1'b0;
    seen_epoch        = 1'b0;
    expected          = 16'd0;
    completion        = 16'hFFFF;
    completion_frozen = 1'b0;
    lock_return       = 0;
    return_clk        = 1'b0;
    return_data       = 1'b0;
    #1ns;
    if (return_phase != 0)
      return_bits.push_back(1'b0);
    forever begin
      logic [79:0] word;
      realtime     quarter;
      while (return_clock_stopped)
        #(return_period);
      if (injected_status.size() > 0)
        word = injected_status.pop_front();
      else if (status_pinned)
        word = pinned_word;
      else begin
        word = status_word(locked, seen_epoch, completion, expected);
        if (status_corruptions > 0) begin
          status_corruptions--;
          word[40] ^= 1'b1;
        end
        if (status_drops > 0) begin
          status_drops--;
          word = '0;
        end
      end
      if (status_stopped)
        word = '0;
      else
        status_words++;
      status_slots++;
      -> status_start;
      // First bit of each pair on the rising edge, second on the falling
      // edge. A return_phase of 1 starts the stream one bit late, so every
      // word begins on a falling edge. A second bit equal to the first
      // leaves the lane as it is, so its quarter is merged into the wait. The
      // quarter is a whole number of ticks, so the clock edges stay where
      // they were.
      // Each cycle takes a whole number of ticks, chosen so that the edges
      // follow the ideal clock with its offset; a quarter rounded alone
      // would drop an offset of 120 ppm.
      for (int b = 79; b >= 0; b--)
        return_bits.push_back(word[b]);
      while (return_bits.size() >= 2) begin
        return_ideal   = return_ideal + return_period * ticks_per_unit();
        return_cycle   = longint'(return_ideal) - return_emitted;
        return_emitted = return_emitted + return_cycle;
        quarter        = from_ticks(return_cycle / 4);

        // Edge-aligned bits go out in the time steps of the clock edges. The
        // data is written before the clock, so a capture clocked straight from
        // the pin takes the bit launched with its edge, as it would behind the
        // delay of a clock network.
        if (EDGE_ALIGNED) begin
          return_data = return_bits.pop_front();
          return_clk  = 1'b1;
          #(from_ticks(return_cycle / 2));
          return_data = return_bits.pop_front();
          return_clk  = 1'b0;
          #(from_ticks(return_cycle - return_cycle / 2));
          continue;
        end

        return_data    = return_bits.pop_front();
        #(from_ticks(return_cycle - 3 * (return_cycle / 4)));
        return_clk  = 1'b1;
        if (return_bits[0] == return_data) begin
          void'(return_bits.pop_front());
          #(2 * quarter);
        end else begin
          #(quarter);
          return_data = return_bits.pop_front();
          #(quarter);
        end
        return_clk  = 1'b0;
        #(quarter);
      end
    end
  end

endmodule
