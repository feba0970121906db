// Transfer engine, one host port
//
// The receive parser turns request, query and data frame headers into
// commands and writes accepted payload into the stripe buffers. One
// sequencer does everything else, one task at a time (a parser command, a
// close, a freed slot counted back, one initiator's queue, or one slot of a
// sweep that finds timeouts, failed stripes and transfers ready to close).
// Slot records live in one RAM that only the sequencer reads and writes, so
// no task looks at more than one slot at a time. When the port goes down a
// port-down pass takes over the sequencer: it reads the slot records back to
// back and keeps one abort splice in flight while it looks for the next. A
// 4-bit history RAM keeps the outcome of the last ended transfer of every
// initiator and tag for queries that no slot can answer.
module wb_xfer_engine
  import wb_pkg::*;
#(
  parameter int PORT = 0,
  parameter int ID_W = SLOT_W + 7,
  parameter int ACTIVE_CLASSES = 1      // 2 gives 32 leaves and the journal class's port limits
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // port and path state
  input  logic                          port_up,
  input  logic                          link_up,
  input  logic                          path_up,
  input  logic                          pool_ready,
  input  logic [INITIATORS*ACTIVE_CLASSES-1:0] owner_enable,
  input  logic [7:0]                    epoch,        // shared data-timeout epoch
  input  logic                          timeout_on,

  // MAC receive stream
  input  logic                          rx_valid,
  output logic                          rx_ready,
  input  logic [31:0]                   rx_data,
  input  logic                          rx_first,
  input  logic                          rx_last,
  input  logic [1:0]                    rx_bytes,

  // MAC transmit stream
  output logic                          tx_valid,
  input  logic                          tx_ready,
  output logic [31:0]                   tx_data,
  output logic                          tx_first,
  output logic                          tx_last,
  output logic [1:0]                    tx_bytes,

  // allocator
  output logic                          alloc_req,
  input  logic                          alloc_ok,
  input  logic [PAGE_W-1:0]             alloc_page,

  // rebalancer
  output logic                          admit_req,
  output logic [3:0]                    admit_initiator,
  output logic                          admit_class,
  output logic [5:0]                    admit_pages,
  input  logic                          admit_ok,
  input  logic                          admit_deny,   // a denied head simply stays queued
  output logic [INITIATORS*CLASSES-1:0] demand,
  output logic                          cancel_valid,
  output logic [3:0]                    cancel_initiator,
  output logic                          cancel_class,
  output logic [5:0]                    cancel_pages,

  // page map
  output logic                          open_valid,
  output logic [SLOT_W-1:0]             open_slot,
  output logic [7:0]                    open_host_tag,
  output logic [3:0]                    open_initiator,
  output logic                          open_class,
  output logic [17:0]                   open_length,
  output logic                          link_valid,
  output logic [SLOT_W-1:0]             link_slot,
  output logic [PAGE_W-1:0]             link_page,
  input  logic                          link_ready,
  output logic                          commit_valid,
  output logic [SLOT_W-1:0]             commit_slot,
  output logic                          abort_valid,
  output logic [SLOT_W-1:0]             abort_slot,
  input  logic                          splice_ready,
  input  logic                          slot_free_valid,
  input  logic [SLOT_W-1:0]             slot_free_slot,

  // stripes to the ingress crossbar
  output logic                          stripe_valid,
  input  logic                          stripe_ready,
  output logic [31:0]                   stripe_data,
  output logic                          stripe_last,
  output logic [2:0]                    stripe_channel,
  output logic [PAGE_W-1:0]             stripe_page,
  output logic [ID_W-1:0]               stripe_id,
  input  logic                          done_valid,
  input  logic [ID_W-1:0]               done_id,
  input  logic                          done_fail,

  // counter events
  output logic                          committed,
  output logic                          aborted,

  // still aborting after the port went down
  output logic                          clearing
);

  // notify kinds and error codes
  localparam logic [7:0] GRANT = 8'd1, COMMIT = 8'd2, ERROR = 8'd3, REPLY = 8'd4;
  localparam logic [7:0] BAD_REQUEST = 8'd1, TAG_BUSY = 8'd2, UNKNOWN_TAG = 8'd3, OUT_OF_RANGE = 8'd4,
                         OFFSET_GAP = 8'd5, TIMEOUT = 8'd6, PORT_DOWN = 8'd7, NO_SLOT = 8'd8,
                         NO_BUFFER = 8'd9;

  // slot states
  localparam logic [2:0] FREE = 3'd0, PENDING = 3'd1, OPEN = 3'd2, DONE = 3'd3, ABORT = 3'd4,
                         CLOSE_COMMIT = 3'd5, CLOSE_ABORT = 3'd6, COMMITTED = 3'd7;

  // leaves {initiator, class} and the port limits sized for them
  localparam int LEAVES      = INITIATORS * ACTIVE_CLASSES;
  localparam int LEAF_W      = $clog2(LEAVES);
  localparam int OWNER_FLOOR = MAX_XFER_PAGES;
  localparam int CAP         = ACTIVE_CLASSES == 2 ? PORT_CAP_JOURNAL : PORT_CAP;
  localparam int CAP_W       = $clog2(CAP + 1);
  localparam int AHEAD_LIMIT = ACTIVE_CLASSES == 2 ? AHEAD_PAGES_JOURNAL : AHEAD_PAGES;
  localparam int AHEAD_W     = $clog2(AHEAD_LIMIT + 1);
  localparam int ENTRY_W     = $clog2(AHEAD_LIMIT);
  localparam int CLOSE_DEPTH = 16;

  // slot record rows
  localparam logic [1:0] ROW_KEY = 2'd0, ROW_STATE = 2'd1, ROW_PAGE = 2'd2;
  localparam int RECORD_W = 34;

  typedef struct packed {
    logic [2:0]  state;
    logic        admitted;
    logic        queued;      // still in its initiator's admission queue
    logic [5:0]  allocated;   // pages allocated and granted
    logic [7:0]  stamp;       // epoch of the last data frame or grant
    logic [14:0] received;    // words written, below the length while open
  } status_t;

  typedef struct packed {
    logic [5:0] head;
    logic [5:0] tail;
    logic [CAP_W-1:0] reserved;
    logic [6:0] slots;
  } owner_t;

  function automatic logic [63:0] make_note(input logic [7:0] kind, input logic [3:0] owner,
                                            input logic traffic_class, input logic [7:0] tag,
                                            input logic [7:0] code,
                                            input logic [31:0] value);
    return {value, code, tag, owner, 3'b000, traffic_class, kind};
  endfunction

  // first set bit, built as a tree of 4-bit encoders so that it stays
  // shallow when synthesis trades depth for area
  function automatic logic [1:0] lowest4(input logic [3:0] bits);
    return bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : bits[3] ? 2'd3 : 2'd0;
  endfunction

  function automatic logic [3:0] lowest16(input logic [15:0] bits);
    logic [1:0] group;
    group = lowest4({|bits[15:12], |bits[11:8], |bits[7:4], |bits[3:0]});
    case (group)
      2'd0:    return {group, lowest4(bits[3:0])};
      2'd1:    return {group, lowest4(bits[7:4])};
      2'd2:    return {group, lowest4(bits[11:8])};
      default: return {group, lowest4(bits[15:12])};
    endcase
  endfunction

  function automatic logic [LEAF_W-1:0] lowest_leaf(input logic [LEAVES-1:0] bits);
    logic [31:0] wide;
    wide = 32'(bits);
    if (LEAVES == 16 || wide[15:0] != '0)
      return LEAF_W'(lowest16(wide[15:0]));
    return LEAF_W'({1'b1, lowest16(wide[31:16])});
  endfunction

  function automatic logic [5:0] lowest_entry(input logic [AHEAD_LIMIT-1:0] bits);
    logic [63:0] wide;
    logic [1:0]  group;
    wide  = 64'(bits);
    group = lowest4({|wide[63:48], |wide[47:32], |wide[31:16], |wide[15:0]});
    case (group)
      2'd0:    return {group, lowest16(wide[15:0])};
      2'd1:    return {group, lowest16(wide[31:16])};
      2'd2:    return {group, lowest16(wide[47:32])};
      default: return {group, lowest16(wide[63:48])};
    endcase
  endfunction

  // first set bit at or after start, wrapping, else start
  function automatic logic [LEAF_W-1:0] rotate_leaf(input logic [LEAVES-1:0] bits, input logic [LEAF_W-1:0] start);
    logic [LEAVES-1:0] upper;
    for (int i = 0; i < LEAVES; i++)
      upper[i] = bits[i] && LEAF_W'(i) >= start;
    if (upper != '0)
      return lowest_leaf(upper);
    else if (bits != '0)
      return lowest_leaf(bits);
    return start;
  endfunction

  // population counts as adder trees, a chain of increments is too slow
  // written out without a local array, which Icarus shares between callers
  function automatic logic [3:0] count8(input logic [7:0] bits);
    return ((4'(bits[0]) + 4'(bits[1])) + (4'(bits[2]) + 4'(bits[3]))) +
           ((4'(bits[4]) + 4'(bits[5])) + (4'(bits[6]) + 4'(bits[7])));
  endfunction

  function automatic logic [4:0] count16(input logic [15:0] bits);
    return 5'(count8(bits[7:0])) + 5'(count8(bits[15:8]));
  endfunction

  function automatic logic [5:0] count_leaves(input logic [LEAVES-1:0] bits);
    logic [31:0] wide;
    wide = 32'(bits);
    if (LEAVES == 16)
      return 6'(count16(wide[15:0]));
    return 6'(count16(wide[15:0])) + 6'(count16(wide[31:16]));
  endfunction

  // ahead entries in groups of eight, summed as a tree
  function automatic logic [AHEAD_W-1:0] count_ahead(input logic [AHEAD_LIMIT-1:0] bits);
    logic [63:0] wide;
    logic [6:0]  pair [4];
    wide = 64'(bits);
    if (AHEAD_LIMIT <= 8)
      return AHEAD_W'(count8(wide[7:0]));
    for (int g = 0; g < 4; g++)
      pair[g] = 7'(count8(wide[16*g +: 8])) + 7'(count8(wide[16*g + 8 +: 8]));
    return AHEAD_W'((pair[0] + pair[1]) + (pair[2] + pair[3]));
  endfunction

  function automatic logic [5:0] shortfall_of(input logic [CAP_W-1:0] reserved);
    return reserved < CAP_W'(OWNER_FLOOR) ? 6'(CAP_W'(OWNER_FLOOR) - reserved) : 6'd0;
  endfunction

  function automatic logic [LEAF_W-1:0] leaf_of(input logic [3:0] initiator, input logic traffic_class);
    if (ACTIVE_CLASSES == 2)
      return LEAF_W'({initiator, traffic_class});
    return LEAF_W'(initiator);
  endfunction

  function automatic logic [3:0] leaf_initiator(input logic [LEAF_W-1:0] leaf);
    if (ACTIVE_CLASSES == 2)
      return 4'(leaf >> 1);
    return 4'(leaf);
  endfunction

  function automatic logic live_state(input logic [2:0] state);
    return state == PENDING || state == OPEN || state == DONE || state == CLOSE_COMMIT;
  endfunction

  //--------------------------------------------------------------------------
  // declarations shared by the parser and the sequencer

  logic              init_done, kill_active;
  logic              accepting;

  // parser command
  localparam logic [1:0] CMD_REQUEST = 2'd0, CMD_QUERY = 2'd1, CMD_DATA = 2'd2, CMD_END = 2'd3;
  logic              command_valid, command_done;
  logic [1:0]        command_kind;
  logic              command_found;
  logic [SLOT_W-1:0] command_slot;

  // data frame answer
  logic              answer_ok;
  logic [14:0]       answer_received;
  logic [14:0]       answer_length;
  logic [PAGE_W-1:0] answer_page;

  // slot being written by the parser, dropped by an abort of that slot
  logic              parse_live;
  logic              live_kill;
  logic [SLOT_W-1:0] parse_slot;

  // The next command waits in a stage with its search result while the
  // sequencer works on the one before, so entries of one frame overlap.
  logic [1:0]        staged_kind;
  logic [3:0]        staged_owner;
  logic              staged_class;
  logic [7:0]        staged_tag;
  logic [23:0]       staged_length;
  logic              staged_entry, staged_searching;
  logic              staged_found;
  logic [SLOT_W-1:0] staged_slot;

  assign accepting = port_up && link_up && path_up && pool_ready && init_done && !kill_active;

  //--------------------------------------------------------------------------
  // stripe buffers

  logic              stripes_ready;
  logic              write_en, claim, push;
  logic [2:0]        write_buffer;
  logic [6:0]        write_word;
  logic [31:0]       write_data;
  logic              free_any, partials_full, partial_hit;
  logic [2:0]        free_buffer, partial_buffer;
  logic [PAGE_W-1:0] push_page;
  logic [2:0]        push_stripe;
  logic [7:0]        push_fill;
  logic              release_valid;
  logic [SLOT_W-1:0] seq_slot;
  logic              slot_held, slot_queued;
  logic [15:0]       next_sequence, done_mark;

  wb_xfer_stripes #(.ID_W(ID_W), .BUFFERS(8), .PARTIALS(4)) stripes (
    .clk            (clk),
    .rst_n          (rst_n),
    .ready          (stripes_ready),
    .write_en       (write_en),
    .write_buffer   (write_buffer),
    .write_word     (write_word),
    .write_data     (write_data),
    .free_any       (free_any),
    .free_buffer    (free_buffer),
    .partials_full  (partials_full),
    .claim          (claim),
    .claim_slot     (parse_slot),
    .lookup_slot    (parse_slot),
    .partial_hit    (partial_hit),
    .partial_buffer (partial_buffer),
    .push           (push),
    .push_buffer    (write_buffer),
    .push_page      (push_page),
    .push_stripe    (push_stripe),
    .push_fill      (push_fill),
    .release_valid  (release_valid),
    .release_slot   (seq_slot),
    .query_slot     (seq_slot),
    .query_held     (slot_held),
    .query_queued   (slot_queued),
    .stripe_valid   (stripe_valid),
    .stripe_ready   (stripe_ready),
    .stripe_data    (stripe_data),
    .stripe_last    (stripe_last),
    .stripe_channel (stripe_channel),
    .stripe_page    (stripe_page),
    .stripe_id      (stripe_id),
    .done_valid     (done_valid),
    .done_sequence  (done_id[6:0]),
    .next_sequence  (next_sequence),
    .done_mark      (done_mark)
  );

  //--------------------------------------------------------------------------
  // notify queue and framer

  logic        note_push, note_space, note_refusal;
  logic [63:0] seq_note;

  // notify entry fields, the initiator and tag come from the parser's key
  // or from the fetched record
  typedef struct packed {
    logic [7:0]  kind;
    logic [7:0]  code;
    logic        from_key;
    logic [31:0] value;
  } note_t;
  note_t note;
  logic [47:0] host_address;

  wb_xfer_notify #(.PORT(PORT)) notify (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (port_up),
    .push        (note_push),
    .refusal     (note_refusal),
    .entry       (seq_note),
    .space       (note_space),
    .destination (host_address),
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .tx_data     (tx_data),
    .tx_first    (tx_first),
    .tx_last     (tx_last),
    .tx_bytes    (tx_bytes)
  );

  //--------------------------------------------------------------------------
  // transfer keys

  logic              key_write, key_write_valid;
  logic [SLOT_W-1:0] key_write_slot;
  logic [3:0]        key_write_owner;
  logic [7:0]        key_write_tag;
  logic              search;
  logic [3:0]        key_owner;
  logic              key_class;   // named in notifies only, keys are per initiator and tag
  logic [7:0]        key_tag;
  logic              found_valid, found;
  logic [SLOT_W-1:0] found_slot;

  wb_xfer_keys keys (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_en     (key_write),
    .write_slot   (key_write_slot),
    .write_valid  (key_write_valid),
    .write_owner  (key_write_owner),
    .write_tag    (key_write_tag),
    .search       (search),
    .search_owner (staged_owner),
    .search_tag   (staged_tag),
    .found_valid  (found_valid),
    .found        (found),
    .found_slot   (found_slot)
  );

  //--------------------------------------------------------------------------
  // pages allocated ahead of the data

  logic [AHEAD_LIMIT-1:0] ahead_valid;
  logic [SLOT_W-1:0]      ahead_slot  [AHEAD_LIMIT];
  logic [4:0]             ahead_index [AHEAD_LIMIT];
  logic [LEAVES-1:0]      ahead_owner [AHEAD_LIMIT];   // one-hot
  logic [PAGE_W-1:0]      ahead_page  [AHEAD_LIMIT];
  logic                   ahead_insert, ahead_drop, ahead_take;
  logic [4:0]             insert_index;
  logic [LEAF_W-1:0]      insert_owner;
  logic [PAGE_W-1:0]      insert_page;
  logic [ENTRY_W-1:0]     take_entry;

  // registered lookup of the page the parser starts next
  logic [4:0]         want_index;
  logic               want_hit;
  logic [ENTRY_W-1:0] want_entry;
  logic [PAGE_W-1:0]  want_page;

  // At most one entry matches, so the hit is an OR of the matching fields.
  logic [AHEAD_LIMIT-1:0] want_match;
  logic [ENTRY_W-1:0]     match_entry;
  logic [PAGE_W-1:0]      match_page;
  always_comb begin
    match_entry = '0;
    match_page  = '0;
    for (int e = 0; e < AHEAD_LIMIT; e++) begin
      want_match[e] = ahead_valid[e] && ahead_slot[e] == parse_slot && ahead_index[e] == want_index;
      match_entry   = match_entry | (want_match[e] ? ENTRY_W'(e) : '0);
      match_page    = match_page | (want_match[e] ? ahead_page[e] : '0);
    end
  end

  // Inserts are several cycles apart, so the free entry is picked a cycle
  // ahead from the registered valid bits.
  logic [ENTRY_W-1:0] free_entry;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ahead_valid <= '0;
      free_entry  <= '0;
      want_hit    <= 1'b0;
      want_entry  <= '0;
      want_page   <= '0;
    end else begin
      free_entry <= ENTRY_W'(lowest_entry(~ahead_valid));
      want_hit   <= |want_match;
      want_entry <= match_entry;
      want_page  <= match_page;

      for (int e = 0; e < AHEAD_LIMIT; e++)
        if (ahead_drop && ahead_slot[e] == seq_slot)
          ahead_valid[e] <= 1'b0;
      if (ahead_take)
        ahead_valid[take_entry] <= 1'b0;
      if (ahead_insert)
        ahead_valid[free_entry] <= 1'b1;
    end

  // An entry's fields are read only while its valid bit is set, so only
  // the valid bits are reset.
  always_ff @(posedge clk)
    if (ahead_insert) begin
      ahead_slot[free_entry]  <= seq_slot;
      ahead_index[free_entry] <= insert_index;
      ahead_owner[free_entry] <= LEAVES'(1) << insert_owner;
      ahead_page[free_entry]  <= insert_page;
    end

  // per leaf ahead pages and the port total, a cycle late
  logic [LEAVES-1:0]  holds_ahead;
  logic [AHEAD_W-1:0] ahead_count;
  logic [LEAVES-1:0]  holds_next;
  logic [AHEAD_W-1:0] count_next;
  always_comb begin
    holds_next = '0;
    for (int e = 0; e < AHEAD_LIMIT; e++)
      if (ahead_valid[e])
        holds_next = holds_next | ahead_owner[e];
    count_next = count_ahead(ahead_valid);
  end

  // The leaves holding none are counted from the same snapshot as the
  // total. Mixing a fresher total with an older count could hand a kept page
  // to another leaf for a cycle.
  logic [LEAVES-1:0]  holds_seen;
  logic [AHEAD_W-1:0] count_seen;
  logic [5:0]         idle_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      holds_ahead <= '0;
      ahead_count <= '0;
      holds_seen  <= '0;
      count_seen  <= '0;
      idle_seen   <= '0;
    end else begin
      holds_ahead <= holds_next;
      ahead_count <= count_next;
      holds_seen  <= holds_ahead;
      count_seen  <= ahead_count;
      idle_seen   <= count_leaves(~holds_ahead);
    end

  //--------------------------------------------------------------------------
  // receive parser

  localparam logic [3:0] P_HEAD = 4'd0, P_ENTRY = 4'd1, P_SEARCH = 4'd2, P_COMMAND = 4'd3,
                         P_SETUP = 4'd4, P_DATA = 4'd5, P_END = 4'd6, P_SKIP = 4'd7, P_STAGED = 4'd8;

  logic [3:0]   parse_state;
  logic [3:0]   raw_index;
  logic [15:0]  carry;
  logic [31:0]  aligned;
  logic         aligned_whole;
  logic         take;

  // A port that goes down may cut the receive stream. The parser then drops
  // the frame it was in and waits for a first word, but a frame whose
  // command is with the sequencer finishes that command first.
  logic         parse_up, port_fall, parse_cut, command_pending;
  assign port_fall       = parse_up && !port_up;
  assign command_pending = command_valid || parse_state == P_SEARCH || parse_state == P_STAGED
                           || parse_state == P_COMMAND || parse_state == P_END;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      parse_up <= 1'b0;
    else
      parse_up <= port_up;

  // header fields
  logic [15:0] source_low;
  logic [31:0] source_high;
  logic        ethertype_ok;
  logic [7:0]  version_type, entry_count, frame_tag;
  logic        request_flag;
  logic [3:0]  frame_owner;
  logic        frame_class;
  logic [23:0] frame_offset;
  logic [15:0] frame_length;
  logic [3:0]  request_owner;
  logic        request_class;
  logic [7:0]  request_tag;
  logic [23:0] request_length;
  logic        frame_ended, from_header;
  logic [4:0]  entry_index;
  logic        entry_half;
  logic [23:0] entry_first;   // bytes 1 to 3 of the entry
  logic [3:0]  entry_owner;
  logic        entry_class;

  // Key writes made since the staged search began, applied to its result
  // at the handover. Only the command in flight writes keys, two at most.
  logic [1:0]        seen_count;
  logic              seen_match [2];
  logic [SLOT_W-1:0] seen_slot [2];
  logic              handover_found;
  logic [SLOT_W-1:0] handover_slot;
  logic              write_seen, write_match;

  // data frame progress
  logic [15:0]       position;      // words of the transfer written so far
  logic [10:0]       frame_words;   // payload words still to come in this frame
  logic [14:0]       parse_length;  // words - 1
  logic [PAGE_W-1:0] current_page;
  logic [2:0]        current_buffer;
  logic              have_buffer;

  assign aligned       = {rx_data[15:0], carry};
  assign aligned_whole = !(rx_last && rx_bytes == 2'd1);

  // The page lookup runs a cycle behind position, which moves by at most one
  // word a cycle, so a page start still finds its page. A new frame loads the
  // index from the record together with position.
  logic [14:0] want_from;
  assign want_from = parse_state == P_COMMAND ? answer_received : position[14:0];
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      want_index <= '0;
    else
      want_index <= want_from[14:10] + 5'(want_from[9:0] != 10'd0);

  logic data_take, word_final, stripe_end, page_start, frame_end;
  assign data_take  = parse_state == P_DATA && port_up && rx_valid && parse_live && (have_buffer || free_any);
  assign word_final = position == {1'b0, parse_length};
  assign stripe_end = position[6:0] == 7'd127 || word_final;
  assign page_start = position[9:0] == 10'd0;
  assign frame_end  = frame_words == 11'd1 || rx_last;

  assign write_en     = data_take && aligned_whole;
  assign write_buffer = have_buffer ? current_buffer : free_buffer;
  assign write_word   = position[6:0];
  assign write_data   = aligned;
  assign claim        = write_en && !have_buffer;
  assign push         = write_en && stripe_end;
  assign push_page    = page_start ? want_page : current_page;
  assign push_stripe  = position[9:7];
  assign push_fill    = {1'b0, position[6:0]} + 8'd1;
  assign ahead_take   = write_en && page_start && want_hit;
  assign take_entry   = want_entry;

  always_comb
    case (parse_state)
      P_HEAD, P_ENTRY, P_SKIP: rx_ready = 1'b1;
      P_DATA:                  rx_ready = data_take;
      default:                 rx_ready = 1'b0;
    endcase

  logic search_idle;   // one search a key
  assign take   = rx_valid && rx_ready;
  assign search = parse_state == P_SEARCH && !staged_searching && !found_valid && search_idle && init_done;

  assign write_seen  = key_write && (search || staged_searching || parse_state == P_STAGED);
  assign write_match = key_write_valid && key_write_owner == staged_owner && key_write_tag == staged_tag;

  always_comb begin
    handover_found = staged_found;
    handover_slot  = staged_slot;
    for (int w = 0; w < 2; w++)
      if (2'(w) < seen_count) begin
        if (seen_match[w]) begin
          handover_found = 1'b1;
          handover_slot  = seen_slot[w];
        end else if (handover_slot == seen_slot[w])
          handover_found = 1'b0;
      end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      seen_count <= '0;
    else if (search)
      seen_count <= 2'(write_seen);
    else if (write_seen && seen_count != 2'd2)
      seen_count <= seen_count + 2'd1;

  always_ff @(posedge clk)
    if (write_seen && (search || seen_count != 2'd2)) begin
      seen_match[search ? 0 : seen_count[0]] <= write_match;
      seen_slot[search ? 0 : seen_count[0]]  <= key_write_slot;
    end

  logic [4:0] next_entry;
  logic       more_entries;
  assign next_entry   = entry_index + 5'd1;

  logic [4:0] entry_limit;
  assign entry_limit  = entry_count > 8'd16 ? 5'd16 : entry_count[4:0];
  assign more_entries = staged_entry && next_entry < entry_limit && !frame_ended && !parse_cut && !port_fall;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      parse_state    <= P_HEAD;
      raw_index      <= '0;
      carry          <= '0;
      source_low     <= '0;
      source_high    <= '0;
      host_address   <= '0;
      ethertype_ok   <= 1'b0;
      version_type   <= '0;
      entry_count    <= '0;
      request_flag   <= 1'b0;
      frame_owner    <= '0;
      frame_class    <= 1'b0;
      frame_tag      <= '0;
      frame_offset   <= '0;
      frame_length   <= '0;
      request_owner  <= '0;
      request_class  <= 1'b0;
      request_tag    <= '0;
      request_length <= '0;
      frame_ended    <= 1'b0;
      from_header    <= 1'b0;
      entry_index    <= '0;
      entry_half     <= 1'b0;
      entry_first    <= '0;
      entry_owner    <= '0;
      entry_class    <= 1'b0;
      key_owner      <= '0;
      key_class      <= 1'b0;
      key_tag        <= '0;
      staged_kind    <= CMD_QUERY;
      staged_owner   <= '0;
      staged_class   <= 1'b0;
      staged_tag     <= '0;
      staged_length  <= '0;
      staged_entry   <= 1'b0;
      staged_searching <= 1'b0;
      staged_found   <= 1'b0;
      staged_slot    <= '0;
      search_idle    <= 1'b1;
      command_valid  <= 1'b0;
      command_kind   <= CMD_QUERY;
      command_found  <= 1'b0;
      command_slot   <= '0;
      parse_slot     <= '0;
      parse_live     <= 1'b0;
      parse_length   <= '0;
      position       <= '0;
      frame_words    <= '0;
      current_page   <= '0;
      current_buffer <= '0;
      have_buffer    <= 1'b0;
      parse_cut      <= 1'b0;
    end else if (port_fall && !command_pending) begin
      parse_state <= P_HEAD;
      raw_index   <= '0;
      parse_live  <= 1'b0;
      have_buffer <= 1'b0;
    end else begin
      if (take)
        carry <= rx_data[31:16];
      if (command_done)
        command_valid <= 1'b0;
      if (found_valid)
        search_idle <= 1'b1;
      if (live_kill)
        parse_live <= 1'b0;
      if (port_fall)
        parse_cut <= 1'b1;

      case (parse_state)
        P_HEAD:
          if (take) begin
            raw_index <= rx_first ? 4'd1 : (raw_index == 4'd15 || raw_index == 4'd0 ? raw_index : raw_index + 4'd1);
            case (rx_first ? 4'd0 : raw_index)
              4'd1: source_low   <= rx_data[31:16];
              4'd2: source_high  <= rx_data;
              4'd3: ethertype_ok <= rx_data[15:0] == 16'hB588;
              4'd4: begin
                version_type <= aligned[7:0];
                entry_count  <= aligned[15:8];
                request_flag <= aligned[23];
                frame_owner  <= aligned[31:28];
                frame_class  <= aligned[24];
              end
              4'd5: {frame_offset[7:0], frame_offset[15:8], frame_offset[23:16], frame_tag} <= aligned;
              4'd6: frame_length <= {aligned[7:0], aligned[15:8]};
              4'd8: begin
                request_owner        <= aligned[7:4];
                request_class        <= aligned[0];
                request_tag          <= aligned[15:8];
                request_length[23:8] <= {aligned[23:16], aligned[31:24]};
              end
              4'd9: request_length[7:0] <= aligned[7:0];
              default: ;
            endcase
            if (rx_last)
              raw_index <= '0;

            // header complete at transport byte 23
            if (!rx_first && raw_index == 4'd9) begin
              raw_index   <= '0;
              frame_ended <= rx_last;
              if (ethertype_ok && version_type[7:4] == 4'd1) begin
                host_address <= {source_high, source_low};
                staged_entry <= 1'b0;
                if (request_flag) begin
                  from_header   <= 1'b1;
                  staged_owner  <= request_owner;
                  staged_class  <= request_class;
                  staged_tag    <= request_tag;
                  staged_length <= {request_length[23:8], aligned[7:0]};
                  staged_kind   <= CMD_REQUEST;
                  parse_state   <= P_SEARCH;
                end else if (version_type[3:0] == 4'd1) begin
                  staged_owner <= frame_owner;
                  staged_class <= frame_class;
                  staged_tag   <= frame_tag;
                  staged_kind  <= CMD_DATA;
                  parse_state  <= P_SEARCH;
                end else if ((version_type[3:0] == 4'd2 || version_type[3:0] == 4'd3)
                             && entry_count != 8'd0 && !rx_last) begin
                  entry_index <= '0;
                  entry_half  <= 1'b0;
                  parse_state <= P_ENTRY;
                end else
                  parse_state <= rx_last ? P_HEAD : P_SKIP;
              end else
                parse_state <= rx_last ? P_HEAD : P_SKIP;
            end
          end

        // The entry before may still be with the sequencer. A frame cut
        // or ended here waits for it before the next header.
        P_ENTRY:
          if (parse_cut && command_valid && !command_done)
            parse_state <= P_COMMAND;
          else if (parse_cut) begin
            parse_cut   <= 1'b0;
            raw_index   <= '0;
            parse_state <= P_HEAD;
          end else if (take) begin
            frame_ended <= rx_last;
            entry_half  <= !entry_half;
            if (!entry_half) begin
              entry_first <= aligned[31:8];
              entry_owner <= aligned[7:4];
              entry_class <= aligned[0];
              if (rx_last)
                parse_state <= command_valid && !command_done ? P_COMMAND : P_HEAD;
            end else if (!aligned_whole)
              parse_state <= command_valid && !command_done ? P_COMMAND : P_HEAD;
            else begin
              staged_owner  <= entry_owner;
              staged_class  <= entry_class;
              staged_tag    <= entry_first[7:0];
              staged_length <= {entry_first[15:8], entry_first[23:16], aligned[7:0]};
              staged_kind   <= version_type[3:0] == 4'd2 ? CMD_REQUEST : CMD_QUERY;
              staged_entry  <= 1'b1;
              parse_state   <= P_SEARCH;
            end
          end

        P_SEARCH: begin
          if (search) begin
            search_idle      <= 1'b0;
            staged_searching <= 1'b1;
          end
          if (found_valid && staged_searching) begin
            staged_searching <= 1'b0;
            staged_found     <= found;
            staged_slot      <= found_slot;
            parse_state      <= P_STAGED;
          end
        end

        // hand the staged command over once the one before is done
        P_STAGED:
          if (!command_valid || command_done) begin
            key_owner     <= staged_owner;
            key_class     <= staged_class;
            key_tag       <= staged_tag;
            command_kind  <= staged_kind;
            command_found <= handover_found;
            command_slot  <= handover_slot;
            command_valid <= 1'b1;
            if (staged_kind == CMD_REQUEST) begin
              request_owner  <= staged_owner;
              request_class  <= staged_class;
              request_tag    <= staged_tag;
              request_length <= staged_length;
            end
            if (more_entries) begin
              entry_index <= next_entry;
              entry_half  <= 1'b0;
              parse_state <= P_ENTRY;
            end else
              parse_state <= P_COMMAND;
          end

        P_COMMAND:
          if (command_done) begin
            parse_cut     <= 1'b0;
            if (parse_cut || port_fall || (!port_up && command_kind == CMD_DATA)) begin
              from_header <= 1'b0;
              parse_live  <= 1'b0;
              raw_index   <= '0;
              parse_state <= P_HEAD;
            end else if (command_kind == CMD_END) begin
              parse_live  <= 1'b0;
              parse_state <= frame_ended ? P_HEAD : P_SKIP;
            end else if (command_kind == CMD_DATA) begin
              from_header <= 1'b0;
              if (answer_ok && !frame_ended) begin
                parse_slot   <= command_slot;
                parse_live   <= 1'b1;
                position     <= {1'b0, answer_received};
                parse_length <= answer_length;
                current_page <= answer_page;
                frame_words  <= frame_length[12:2];
                parse_state  <= P_SETUP;
              end else
                parse_state <= frame_ended ? P_HEAD : P_SKIP;
            end else if (from_header) begin
              from_header <= 1'b0;
              if (version_type[3:0] == 4'd1) begin
                staged_owner <= frame_owner;
                staged_class <= frame_class;
                staged_tag   <= frame_tag;
                staged_kind  <= CMD_DATA;
                staged_entry <= 1'b0;
                parse_state  <= P_SEARCH;
              end else if ((version_type[3:0] == 4'd2 || version_type[3:0] == 4'd3)
                           && entry_count != 8'd0 && !frame_ended) begin
                entry_index <= '0;
                entry_half  <= 1'b0;
                parse_state <= P_ENTRY;
              end else
                parse_state <= frame_ended ? P_HEAD : P_SKIP;
            end else
              parse_state <= frame_ended ? P_HEAD : P_SKIP;
          end

        // one cycle for the partial buffer and ahead page lookups
        P_SETUP: begin
          have_buffer    <= position[6:0] != 7'd0 && partial_hit;
          current_buffer <= partial_buffer;
          parse_state    <= P_DATA;
        end

        P_DATA:
          if (!parse_live) begin
            command_kind  <= CMD_END;
            command_valid <= 1'b1;
            command_slot  <= parse_slot;
            have_buffer   <= 1'b0;
            parse_state   <= P_END;
          end else if (data_take) begin
            frame_ended <= rx_last;
            if (write_en) begin
              position    <= position + 16'd1;
              frame_words <= frame_words - 11'd1;
              if (claim)
                current_buffer <= free_buffer;
              if (page_start)
                current_page <= want_page;
              have_buffer <= !stripe_end;
            end
            if (frame_end || word_final || !aligned_whole) begin
              command_kind  <= CMD_END;
              command_valid <= 1'b1;
              command_slot  <= parse_slot;
              parse_state   <= P_END;
            end
          end

        P_END: begin
          have_buffer <= 1'b0;
          parse_state <= P_COMMAND;
        end

        P_SKIP:
          if (take && rx_last)
            parse_state <= P_HEAD;

        default:
          parse_state <= P_HEAD;
      endcase
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    assert ($countones(want_match) <= 1) else $error("wb_xfer_engine %0d: slot %0d page %0d has %0d ahead entries",
                                                    PORT, parse_slot, want_index, $countones(want_match));
  always @(posedge clk)
    if (write_en && page_start)
      assert (want_hit) else $error("wb_xfer_engine %0d: no ahead page for slot %0d page %0d",
                                    PORT, parse_slot, position[14:10]);
  always @(posedge clk)
    if (write_seen && !search)
      assert (seen_count != 2'd2) else $error("wb_xfer_engine %0d: a third key write during one staged search", PORT);
  always @(posedge clk)
    if (parse_state == P_SETUP && position[6:0] != 7'd0)
      assert (partial_hit) else $error("wb_xfer_engine %0d: slot %0d has no partial stripe", PORT, parse_slot);
`endif

  //--------------------------------------------------------------------------
  // slot records: three rows a slot in one RAM

  logic                record_write, record_read;
  logic [1:0]          record_write_row, record_read_row;
  logic [SLOT_W-1:0]   record_write_slot;
  logic [RECORD_W-1:0] record_write_data, record_data;

  wb_sram_sdp #(.WIDTH(RECORD_W), .DEPTH(4 * SLOTS)) records (
    .clk     (clk),
    .wr_en   (record_write),
    .wr_addr ({record_write_row, record_write_slot}),
    .wr_data (record_write_data),
    .rd_en   (record_read),
    .rd_addr ({record_read_row, seq_slot}),
    .rd_data (record_data)
  );

  // history of ended transfers, one outcome per {initiator, tag}
  localparam logic [3:0] HISTORY_COMMITTED = 4'd4, HISTORY_ABORTED = 4'd5;

  logic        history_clearing;
  logic [11:0] history_clear_index;
  logic        history_write, history_read;
  logic [11:0] history_write_addr;
  logic [3:0]  history_write_data, history_data, history_code;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      history_clearing    <= 1'b1;
      history_clear_index <= '0;
    end else if (history_clearing) begin
      history_clear_index <= history_clear_index + 12'd1;
      if (history_clear_index == 12'hFFF)
        history_clearing <= 1'b0;
    end

  wb_sram_sdp #(.WIDTH(4), .DEPTH(4096)) history (
    .clk     (clk),
    .wr_en   (history_write),
    .wr_addr (history_write_addr),
    .wr_data (history_write_data),
    .rd_en   (history_read),
    .rd_addr ({key_owner, key_tag}),
    .rd_data (history_data)
  );

  // failed stripe flags, set by the crossbar reports
  logic              failed_mem [SLOTS];
  logic              failed_clear;
  logic [SLOT_W-1:0] failed_clear_slot;
  logic [SLOT_W-1:0] fail_slot;
  logic              fail_report;
  assign fail_slot   = done_id[ID_W-1 -: SLOT_W];
  assign fail_report = done_valid && done_fail;

  always_ff @(posedge clk)
    if (fail_report)
      failed_mem[fail_slot] <= 1'b1;
    else if (failed_clear)
      failed_mem[failed_clear_slot] <= 1'b0;

  // free slots: taken at head, counted back up to counted, freed at tail
  logic [SLOT_W-1:0] free_mem [SLOTS];
  logic [SLOT_W:0]   free_head, free_counted, free_tail;
  logic              free_push;
  logic [SLOT_W-1:0] free_push_slot;
  logic [SLOT_W:0]   free_available;
  logic [SLOT_W-1:0] free_read_slot;
  logic              free_read_counted;
  assign free_available = free_counted - free_head;
  assign free_read_slot = free_mem[free_read_counted ? free_counted[SLOT_W-1:0] : free_head[SLOT_W-1:0]];

  always_ff @(posedge clk)
    if (free_push)
      free_mem[free_tail[SLOT_W-1:0]] <= free_push_slot;

  // admission queue links
  logic [SLOT_W-1:0] next_mem [SLOTS];
  logic              next_write;
  logic [SLOT_W-1:0] next_write_slot;
  always_ff @(posedge clk)
    if (next_write)
      next_mem[next_write_slot] <= seq_slot;

  // leaf records
  owner_t owner_mem [LEAVES];
  owner_t owner_word, owner_write_data;
  logic   owner_write;
  logic [LEAF_W-1:0] seq_owner, owner_write_index;
  assign owner_word = owner_mem[seq_owner];
  always_ff @(posedge clk)
    if (owner_write)
      owner_mem[owner_write_index] <= owner_write_data;

  // close queue: slot and the sequence number every earlier stripe must pass
  logic [SLOT_W+15:0] close_mem [CLOSE_DEPTH];
  logic [4:0]         close_head, close_tail;
  logic               close_push;
  logic [15:0]        close_head_mark;
  logic [SLOT_W-1:0]  close_head_slot;
  logic               close_full, close_ready_q;
  assign {close_head_slot, close_head_mark} = close_mem[close_head[3:0]];
  assign close_full = close_tail - close_head == 5'(CLOSE_DEPTH);
  logic        sweep_abort, sweep_seal;

  always_ff @(posedge clk)
    if (close_push)
      close_mem[close_tail[3:0]] <= {seq_slot, next_sequence};

  //--------------------------------------------------------------------------
  // leaf flags and sums

  localparam int PARTS = LEAVES / 4;

  logic [LEAVES-1:0]  queue_nonempty, head_admitted, queue_single, holds_slot;
  logic [5:0]         shortfall [LEAVES];       // below the floor, enabled or not
  logic [CAP_W-1:0]   port_reserved;
  logic [CAP_W-1:0]   shortfall_part [PARTS];
  logic [CAP_W-1:0]   shortfall_sum;
  logic [CAP_W-1:0]   headroom;                 // cap less the port's reservations
  logic signed [11:0] spare;                    // headroom less every shortfall
  logic [5:0]         slotless;                 // leaves holding no slot
  logic [LEAVES-1:0]  ahead_ok;
  logic [CAP_W-1:0]   part_next [PARTS];
  logic [5:0]         slotless_next;
  logic [CAP_W-1:0]   sum_next;

  always_comb begin
    for (int q = 0; q < PARTS; q++) begin
      logic [5:0] term [4];
      for (int i = 0; i < 4; i++)
        term[i] = shortfall[4*q + i];
      part_next[q] = (CAP_W'(term[0]) + CAP_W'(term[1])) + (CAP_W'(term[2]) + CAP_W'(term[3]));
    end
    slotless_next = count_leaves(~holds_slot);

    sum_next = (shortfall_part[0] + shortfall_part[1]) + (shortfall_part[2] + shortfall_part[3]);
    if (PARTS == 8)
      sum_next = sum_next + ((shortfall_part[PARTS-4] + shortfall_part[PARTS-3])
                             + (shortfall_part[PARTS-2] + shortfall_part[PARTS-1]));
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int q = 0; q < PARTS; q++)
        shortfall_part[q] <= '0;
      shortfall_sum <= '0;
      headroom      <= CAP_W'(CAP);
      spare         <= '0;
      slotless      <= '0;
      ahead_ok      <= '0;
    end else begin
      for (int q = 0; q < PARTS; q++)
        shortfall_part[q] <= part_next[q];
      shortfall_sum <= sum_next;
      headroom      <= CAP_W'(CAP) - port_reserved;
      spare         <= $signed(12'(headroom)) - $signed(12'(shortfall_sum));
      slotless      <= slotless_next;

      // A leaf holding none takes its kept page, any other takes a shared
      // one only while every idle leaf keeps its own. Disabled leaves keep
      // theirs too, so a leaf enabled later finds its page free.
      for (int o = 0; o < LEAVES; o++)
        ahead_ok[o] <= count_seen < AHEAD_W'(AHEAD_LIMIT)
                       && (!holds_seen[o] || 7'(count_seen) + 7'(idle_seen) < 7'(AHEAD_LIMIT));
    end

  // One leaf to serve, picked in turn, a cycle late. The pick sees the port
  // state a cycle later still, which costs at most an idle task because the
  // task checks accepting again.
  logic [LEAVES-1:0] owner_wants;
  logic [LEAF_W-1:0] owner_pointer, owner_pick;
  logic              owner_any, accepting_q;
  assign owner_wants = queue_nonempty & (~head_admitted | (ahead_ok & {LEAVES{accepting_q}}));
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      accepting_q <= 1'b0;
      owner_pick  <= '0;
      owner_any   <= 1'b0;
    end else begin
      accepting_q <= accepting;
      owner_pick  <= rotate_leaf(owner_wants, owner_pointer);
      owner_any   <= |owner_wants;
    end

  // demand bit 2i + c is initiator i in class c
  always_comb
    for (int o = 0; o < INITIATORS; o++)
      for (int c = 0; c < CLASSES; c++) begin
        logic [LEAF_W-1:0] leaf;
        leaf = leaf_of(4'(o), 1'(c));
        demand[2*o + c] = (c < ACTIVE_CLASSES) && queue_nonempty[leaf]
                          && !(head_admitted[leaf] && queue_single[leaf]);
      end

  //--------------------------------------------------------------------------
  // control sequencer

  localparam logic [4:0] S_INIT = 5'd0, S_IDLE = 5'd1, S_OWNER = 5'd2, S_COUNT = 5'd3, S_FETCH0 = 5'd4,
                         S_FETCH1 = 5'd5, S_FETCH2 = 5'd6, S_FETCH3 = 5'd7, S_DECIDE = 5'd8,
                         S_REQUEST0 = 5'd9, S_REQUEST1 = 5'd10, S_ADMIT_ASK = 5'd11, S_ADMIT_WAIT = 5'd12,
                         S_ALLOC_ASK = 5'd13, S_ALLOC_WAIT = 5'd14, S_LINK = 5'd15, S_SPLICE = 5'd16,
                         S_FREE_PUSH = 5'd17, S_COUNT_WRITE = 5'd18, S_WRITE1 = 5'd19, S_WRITE2 = 5'd20,
                         S_NOTE = 5'd21, S_ACK = 5'd22, S_KILL = 5'd23;

  localparam logic [2:0] T_COMMAND = 3'd0, T_CLOSE = 3'd1, T_COUNT = 3'd2, T_OWNER = 3'd3, T_SWEEP = 3'd4;
  localparam int TASKS = 5;

  logic [4:0]        state;
  logic [2:0]        task_kind, task_pointer;
  logic [SLOT_W:0]   init_index;
  logic              kill_request, port_up_q;
  logic [SLOT_W-1:0] sweep_slot;

  assign clearing = kill_request || kill_active || (port_up_q && !port_up);

  // fetched record
  logic [3:0]        record_owner;
  logic              record_class;
  logic [LEAF_W-1:0] record_leaf, request_leaf;
  logic [7:0]        record_tag;
  logic [14:0]       record_length;
  status_t           status;
  logic [PAGE_W-1:0] record_page;
  logic              record_failed, record_held;
  logic [SLOT_W-1:0] new_slot;

  // derived in S_FETCH3
  logic [5:0]  pages;
  logic [17:0] length_bytes;
  logic [15:0] granted_words;
  logic [5:0]  own_shortfall;
  logic        cap_ok, timed_out, offset_ok, frame_ok, beyond_grant, buffers_busy;
  logic [7:0]  request_verdict;

  // decided work
  logic        do_write2, do_note, do_ack;
  status_t     new_status;
  logic [PAGE_W-1:0] new_page;
  logic        close_commit, cancel_armed;
  logic [5:0]  cancel_count;
  logic        aborting;

  // port-down pass
  localparam logic [2:0] K_READ = 3'd0, K_STATE = 3'd1, K_KEY = 3'd2, K_HAND = 3'd3, K_END = 3'd4;

  logic [2:0]        kill_step;
  logic              kill_first;      // the first pass reads every slot, later ones only the waiting
  logic [SLOTS-1:0]  kill_wait;       // aborted with stripes still queued
  logic [SLOT_W-1:0] kill_pointer;    // where a pass left for a parser command
  logic              kill_fresh;      // no slot read since the pass went on
  status_t           kill_status, kill_closed, kill_parked;
  logic [27:0]       kill_key;
  logic              kill_hit, kill_done, kill_room, kill_load, kill_free;
  logic [SLOT_W-1:0] kill_slot;       // slot of the splice in flight
  logic              free_pending;
  logic [SLOT_W-1:0] free_pending_slot;
  logic              kill_fence;
  logic [15:0]       kill_mark;

  // The splice of one slot overlaps the reads of the next. A freed slot that
  // meets a page map free waits a cycle in free_pending, and no new splice
  // starts while one waits.
  logic [2:0] read_state;
  assign read_state = record_data[RECORD_W-1 -: 3];

  always_comb begin
    kill_hit  = read_state == PENDING || read_state == OPEN || read_state == ABORT;
    kill_done = state == S_KILL && abort_valid && splice_ready;
    kill_free = free_pending || kill_done;
    kill_room = (!abort_valid || splice_ready) && !(kill_free && slot_free_valid);
    kill_load = state == S_KILL && kill_step == K_HAND && !slot_queued && kill_room;

    // record of a spliced slot, and of one that waits for its stripes
    kill_closed        = status;
    kill_closed.state  = CLOSE_ABORT;
    kill_closed.queued = 1'b0;
    kill_parked        = kill_status;
    kill_parked.state  = ABORT;
    kill_parked.queued = 1'b0;
  end

  assign init_done = state != S_INIT;

  function automatic logic [4:0] after(input logic write1, input logic write2, input logic notify_next,
                                       input logic ack);
    if (write1)
      return S_WRITE1;
    else if (write2)
      return S_WRITE2;
    else if (notify_next)
      return S_NOTE;
    else if (ack)
      return S_ACK;
    return S_IDLE;
  endfunction

  // Waiting commands take two tasks in every three, so a burst of entries
  // keeps pace with the line. The other tasks go in turn, and the sweep is
  // always ready and comes last, so their turn never wraps.
  logic [TASKS-1:0] task_ready;
  logic [2:0]       task_pick;
  logic [1:0]       commands_run;
  always_comb begin
    task_ready[T_COMMAND] = command_valid;
    task_ready[T_CLOSE]   = close_ready_q;
    task_ready[T_COUNT]   = free_counted != free_tail && !kill_active && !kill_fence;
    task_ready[T_OWNER]   = owner_any;
    task_ready[T_SWEEP]   = 1'b1;
    task_pick = T_SWEEP;
    for (int i = TASKS - 1; i > 0; i--)
      if (task_ready[i] && 3'(i) >= task_pointer)
        task_pick = 3'(i);
    if (command_valid && commands_run != 2'd2)
      task_pick = T_COMMAND;
  end

  // derived values of the fetched record
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pages           <= '0;
      length_bytes    <= '0;
      granted_words   <= '0;
      own_shortfall   <= '0;
      cap_ok          <= 1'b0;
      timed_out       <= 1'b0;
      offset_ok       <= 1'b0;
      frame_ok        <= 1'b0;
      beyond_grant    <= 1'b0;
      buffers_busy    <= 1'b0;
      request_verdict <= '0;
    end else if (kill_load)
      pages <= 6'(kill_key[14:10]) + 6'd1;
    else if (state == S_FETCH2) begin
      // the initiator read and the length are ready a cycle before the status
      pages         <= 6'(record_length[14:10]) + 6'd1;
      length_bytes  <= {1'b0, record_length, 2'b00} + 18'd4;
      own_shortfall <= shortfall_of(owner_word.reserved);
    end else if (state == S_FETCH3) begin
      logic [15:0] granted;
      granted = status.allocated == pages ? {1'b0, record_length} + 16'd1 : {status.allocated, 10'd0};
      granted_words <= granted;
      cap_ok <= CAP_W'(pages) <= headroom
                && (pages <= own_shortfall || 12'($signed(7'(pages) - 7'(own_shortfall))) <= spare);
      timed_out <= timeout_on && epoch - status.stamp >= 8'd3;
      offset_ok <= frame_offset == {7'd0, status.received, 2'b00};
      beyond_grant <= 17'(status.received) + 17'(frame_length[15:2]) > 17'(granted);
      frame_ok  <= frame_length != 16'd0 && frame_length[1:0] == 2'd0 && frame_length <= 16'd1476;
      // the parser waits for the answer, so no claim can change the
      // part-filled count before the decision
      buffers_busy <= partials_full;

      if (!accepting)
        request_verdict <= PORT_DOWN;
      else if (request_length == 24'd0 || request_length[1:0] != 2'd0 || request_length > 24'd131072
               || (request_class && ACTIVE_CLASSES == 1) || !owner_enable[request_leaf])
        request_verdict <= BAD_REQUEST;
      else if (command_found && live_state(status.state))
        request_verdict <= TAG_BUSY;
      else if (free_available == '0 || (holds_slot[request_leaf]
                                        && 7'(free_available) - 7'd1 < 7'(slotless)))
        request_verdict <= NO_SLOT;
      else
        request_verdict <= '0;
    end

  // sweep visit: timeout or failed stripe, or ready to close
  always_comb begin
    sweep_abort = (status.state == OPEN && status.allocated != 6'd0 && timed_out)
                  || ((status.state == OPEN || status.state == DONE) && record_failed);
    sweep_seal  = (status.state == DONE || status.state == ABORT) && !status.queued && !record_held && !close_full;
  end
  assign close_push = state == S_DECIDE && task_kind == T_SWEEP && !sweep_abort && sweep_seal;

  assign seq_note = make_note(note.kind, note.from_key ? key_owner : record_owner,
                             note.from_key ? key_class : record_class,
                             note.from_key ? key_tag : record_tag, note.code, note.value);

  // outputs driven from the sequencer state
  assign record_read = state == S_FETCH0 || state == S_FETCH1 || state == S_FETCH2
                       || (state == S_KILL && (kill_step == K_READ || kill_step == K_STATE));

  // The history is written at the splice and read only by a query's fetch,
  // and the clear finishes before the sequencer leaves S_INIT.
  assign history_read       = state == S_FETCH0;
  assign history_write      = history_clearing || (state == S_SPLICE && splice_ready) || kill_done;
  assign history_write_addr = history_clearing ? history_clear_index : {record_owner, record_tag};
  assign history_write_data = history_clearing ? 4'd0 : close_commit ? HISTORY_COMMITTED : HISTORY_ABORTED;
  always_comb
    case (state)
      S_FETCH0: record_read_row = ROW_KEY;
      S_FETCH1: record_read_row = ROW_STATE;
      S_KILL:   record_read_row = kill_step == K_READ ? ROW_STATE : ROW_KEY;
      default:  record_read_row = ROW_PAGE;
    endcase

  assign admit_initiator  = leaf_initiator(seq_owner);
  assign admit_class      = ACTIVE_CLASSES == 2 && seq_owner[0];
  assign admit_pages      = pages;
  assign link_slot        = seq_slot;
  assign link_page        = new_page;
  assign commit_slot      = seq_slot;
  assign abort_slot       = state == S_KILL ? kill_slot : seq_slot;
  assign cancel_valid     = cancel_armed && splice_ready;
  assign cancel_initiator = record_owner;
  assign cancel_class     = ACTIVE_CLASSES == 2 && record_class;
  assign cancel_pages     = cancel_count;
  assign committed        = commit_valid && splice_ready;
  assign aborted          = abort_valid && splice_ready;
  assign note_push        = state == S_NOTE;
  assign note_refusal     = task_kind == T_COMMAND && command_kind == CMD_REQUEST;
  assign command_done     = state == S_ACK;
  assign release_valid    = (state == S_WRITE1 && aborting) || (state == S_KILL && kill_step == K_KEY);
  assign ahead_drop       = release_valid;
  assign live_kill        = release_valid && parse_slot == seq_slot;
  assign ahead_insert     = state == S_LINK && link_ready;
  assign insert_index     = status.allocated[4:0];
  assign insert_owner     = seq_owner;
  assign insert_page      = new_page;
  assign free_read_counted = task_kind == T_COUNT;
  assign record_leaf      = leaf_of(record_owner, record_class);
  assign request_leaf     = leaf_of(request_owner, request_class);
  assign cancel_count     = pages - status.allocated;

  // record writes
  always_comb begin
    record_write      = 1'b0;
    record_write_row  = ROW_STATE;
    record_write_slot = seq_slot;
    record_write_data = RECORD_W'(new_status);
    case (state)
      S_INIT: begin
        record_write      = 1'b1;
        record_write_slot = init_index[SLOT_W-1:0];
        record_write_data = RECORD_W'({FREE, 31'd0});
      end
      S_REQUEST0: begin
        record_write      = 1'b1;
        record_write_row  = ROW_KEY;
        record_write_slot = new_slot;
        record_write_data = RECORD_W'({ACTIVE_CLASSES == 2 && request_class, request_owner, request_tag,
                                       15'(request_length[17:2] - 16'd1)});
      end
      S_REQUEST1: begin
        record_write      = 1'b1;
        record_write_slot = new_slot;
        record_write_data = RECORD_W'({PENDING, 1'b0, 1'b1, 6'd0, epoch, 15'd0});
      end
      S_WRITE1:
        record_write = 1'b1;
      S_WRITE2: begin
        record_write      = 1'b1;
        record_write_row  = ROW_PAGE;
        record_write_data = RECORD_W'(new_page);
      end
      S_KILL:
        if (kill_done) begin
          record_write      = 1'b1;
          record_write_slot = kill_slot;
          record_write_data = RECORD_W'(kill_closed);
        end else if (kill_step == K_HAND && slot_queued) begin
          record_write      = 1'b1;
          record_write_data = RECORD_W'(kill_parked);
        end
      default: ;
    endcase
  end

  // key writes: clear at init, clear the old key and write the new one at a request
  always_comb begin
    key_write       = 1'b0;
    key_write_slot  = new_slot;
    key_write_valid = 1'b1;
    key_write_owner = request_owner;
    key_write_tag   = request_tag;
    if (state == S_INIT) begin
      key_write       = 1'b1;
      key_write_slot  = init_index[SLOT_W-1:0];
      key_write_valid = 1'b0;
    end else if (state == S_REQUEST0 && command_found) begin
      key_write       = 1'b1;
      key_write_slot  = command_slot;
      key_write_valid = 1'b0;
    end else if (state == S_REQUEST1)
      key_write = 1'b1;
  end

  // A crossbar failure report owns the flag RAM's write port, so a request
  // that must clear its new slot's flag waits a cycle for it.
  logic request_hold;
  assign request_hold      = state == S_REQUEST0 && fail_report;
  assign failed_clear      = state == S_INIT || (state == S_REQUEST0 && !fail_report);
  assign failed_clear_slot = state == S_INIT ? init_index[SLOT_W-1:0] : new_slot;

  // slot_free from the page map goes straight in, the sequencer waits for a gap
  always_comb begin
    free_push      = slot_free_valid;
    free_push_slot = slot_free_slot;
    if (state == S_INIT) begin
      free_push      = 1'b1;
      free_push_slot = init_index[SLOT_W-1:0];
    end else if (state == S_FREE_PUSH && !slot_free_valid) begin
      free_push      = 1'b1;
      free_push_slot = seq_slot;
    end else if (state == S_KILL && kill_free && !slot_free_valid) begin
      free_push      = 1'b1;
      free_push_slot = free_pending ? free_pending_slot : kill_slot;
    end
  end

  assign owner_write_index = state == S_INIT ? init_index[LEAF_W-1:0] : seq_owner;
  assign next_write      = state == S_REQUEST1 && queue_nonempty[seq_owner];
  assign next_write_slot = owner_word.tail;
  // the link written is seq_slot, which holds the new slot in S_REQUEST1

  // initiator record writes
  always_comb begin
    owner_write      = 1'b0;
    owner_write_data = owner_word;
    case (state)
      S_INIT:
        if (init_index < (SLOT_W+1)'(LEAVES)) begin
          owner_write      = 1'b1;
          owner_write_data = '0;
        end
      S_REQUEST1: begin
        owner_write           = 1'b1;
        owner_write_data.tail = new_slot;
        if (!queue_nonempty[seq_owner])
          owner_write_data.head = new_slot;
        owner_write_data.slots = owner_word.slots + 7'd1;
      end
      S_ADMIT_WAIT:
        if (admit_ok) begin
          owner_write               = 1'b1;
          owner_write_data.reserved = owner_word.reserved + CAP_W'(pages);
        end
      S_DECIDE:
        if (task_kind == T_OWNER && queue_nonempty[seq_owner] && !(status.state == PENDING
            || (status.state == OPEN && status.allocated != pages))) begin
          owner_write           = 1'b1;
          owner_write_data.head = next_mem[seq_slot];
        end
      S_LINK:
        if (link_ready && status.allocated + 6'd1 == pages) begin
          owner_write           = 1'b1;
          owner_write_data.head = next_mem[seq_slot];
        end
      S_SPLICE:
        if (splice_ready && status.admitted) begin
          owner_write               = 1'b1;
          owner_write_data.reserved = owner_word.reserved - CAP_W'(pages);
        end
      S_COUNT_WRITE: begin
        owner_write            = 1'b1;
        owner_write_data.slots = owner_word.slots - 7'd1;
      end
      S_KILL:
        if (kill_done && status.admitted) begin
          owner_write               = 1'b1;
          owner_write_data.reserved = owner_word.reserved - CAP_W'(pages);
        end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state          <= S_INIT;
      init_index     <= '0;
      task_kind      <= T_SWEEP;
      task_pointer   <= T_CLOSE;
      commands_run   <= '0;
      seq_slot       <= '0;
      seq_owner      <= '0;
      note           <= '0;
      owner_pointer  <= '0;
      sweep_slot     <= '0;
      kill_request   <= 1'b0;
      kill_active    <= 1'b0;
      kill_step      <= K_READ;
      kill_first     <= 1'b0;
      kill_wait      <= '0;
      kill_pointer   <= '0;
      kill_fresh     <= 1'b1;
      kill_status    <= '0;
      kill_key       <= '0;
      kill_slot      <= '0;
      free_pending   <= 1'b0;
      free_pending_slot <= '0;
      kill_fence     <= 1'b0;
      kill_mark      <= '0;
      port_up_q      <= 1'b0;
      free_head      <= '0;
      free_counted   <= '0;
      free_tail      <= '0;
      close_head     <= '0;
      close_tail     <= '0;
      close_ready_q  <= 1'b0;
      port_reserved  <= '0;
      queue_nonempty <= '0;
      head_admitted  <= '0;
      queue_single   <= '0;
      holds_slot     <= '0;
      for (int o = 0; o < LEAVES; o++)
        shortfall[o] <= 6'(OWNER_FLOOR);
      record_owner   <= '0;
      record_class   <= 1'b0;
      history_code   <= '0;
      record_tag     <= '0;
      record_length  <= '0;
      status         <= '0;
      record_page    <= '0;
      record_failed  <= 1'b0;
      record_held    <= 1'b0;
      new_slot       <= '0;
      do_write2      <= 1'b0;
      do_note        <= 1'b0;
      do_ack         <= 1'b0;
      new_status     <= '0;
      new_page       <= '0;
      close_commit   <= 1'b0;
      admit_req      <= 1'b0;
      alloc_req      <= 1'b0;
      link_valid     <= 1'b0;
      commit_valid   <= 1'b0;
      abort_valid    <= 1'b0;
      cancel_armed   <= 1'b0;
      aborting       <= 1'b0;
      answer_ok       <= 1'b0;
      answer_received <= '0;
      answer_length   <= '0;
      answer_page     <= '0;
      open_valid     <= 1'b0;
      open_slot      <= '0;
      open_host_tag  <= '0;
      open_initiator <= '0;
      open_class     <= 1'b0;
      open_length    <= '0;
    end else begin
      open_valid <= 1'b0;
      admit_req  <= 1'b0;
      alloc_req  <= 1'b0;
      port_up_q  <= port_up;
      if (port_up_q && !port_up)
        kill_request <= 1'b1;

      close_ready_q <= close_head != close_tail && !(state == S_SPLICE && splice_ready)
                       && 16'(done_mark - close_head_mark) < 16'h8000;
      if (free_push)
        free_tail <= free_tail + 1'b1;

      // Slots freed by the port-down pass are counted back only once every
      // stripe sent before their splice has been reported, so that a late
      // failure report cannot mark the slot's next transfer.
      if (kill_fence && 16'(done_mark - kill_mark) < 16'h8000)
        kill_fence <= 1'b0;

      case (state)
        S_INIT: begin
          init_index <= init_index + 1'b1;
          if (init_index == (SLOT_W+1)'(SLOTS - 1) && stripes_ready && !history_clearing) begin
            free_counted <= (SLOT_W+1)'(SLOTS);
            state        <= S_IDLE;
          end else if (init_index == (SLOT_W+1)'(SLOTS - 1)) begin
            // wait for the stripe window and the history, rewriting the last entry
            init_index <= init_index;
            free_tail  <= free_tail;
          end
        end

        S_IDLE:
          if (kill_request) begin
            // The port went down. Passes abort every transfer not admitted
            // or still receiving data, and the queues start empty.
            kill_request   <= 1'b0;
            kill_active    <= 1'b1;
            kill_first     <= 1'b1;
            kill_wait      <= '0;
            kill_pointer   <= '0;
            kill_fresh     <= 1'b1;
            kill_step      <= K_READ;
            seq_slot       <= '0;
            queue_nonempty <= '0;
            head_admitted  <= '0;
            state          <= S_KILL;
          end else begin
            task_kind     <= task_pick;
            commands_run  <= task_pick == T_COMMAND ? commands_run + 2'd1 : 2'd0;
            if (task_pick != T_COMMAND)
              task_pointer <= task_pick == 3'(TASKS - 1) ? T_CLOSE : task_pick + 3'd1;
            case (task_pick)
              T_COMMAND: begin
                seq_slot  <= command_slot;
                seq_owner <= request_leaf;
                state     <= S_FETCH0;
              end
              T_CLOSE: begin
                seq_slot <= close_head_slot;
                state    <= S_FETCH0;
              end
              T_COUNT:
                state <= S_COUNT;
              T_OWNER: begin
                seq_owner     <= owner_pick;
                owner_pointer <= owner_pick + LEAF_W'(1);
                state         <= S_OWNER;
              end
              default:
                if (kill_active) begin
                  // the rest of a pass, or another for the transfers whose
                  // stripes were queued
                  kill_step  <= K_READ;
                  kill_fresh <= 1'b1;
                  seq_slot   <= kill_pointer;
                  state      <= S_KILL;
                end else begin
                  seq_slot   <= sweep_slot;
                  sweep_slot <= sweep_slot + 1'b1;
                  state      <= S_FETCH0;
                end
            endcase
          end

        S_OWNER: begin
          seq_slot <= owner_word.head;
          state    <= queue_nonempty[seq_owner] ? S_FETCH0 : S_IDLE;
        end

        S_COUNT: begin
          seq_slot <= free_read_slot;
          state    <= S_FETCH0;
        end

        S_FETCH0:
          state <= S_FETCH1;

        S_FETCH1: begin
          {record_class, record_owner, record_tag, record_length} <= record_data[27:0];
          state <= S_FETCH2;
        end

        S_FETCH2: begin
          status <= status_t'(record_data);
          state  <= S_FETCH3;
        end

        S_FETCH3: begin
          history_code  <= history_data;
          record_page   <= record_data[PAGE_W-1:0];
          record_failed <= failed_mem[seq_slot];
          record_held   <= slot_held;
          new_slot      <= free_read_slot;
          state         <= S_DECIDE;
        end

        S_DECIDE: begin
          do_write2  <= 1'b0;
          do_note    <= 1'b0;
          do_ack     <= 1'b0;
          aborting   <= 1'b0;
          new_status <= status;
          new_page   <= record_page;
          state      <= S_IDLE;

          case (task_kind)
            T_COMMAND:
              case (command_kind)
                CMD_REQUEST:
                  if (request_verdict != 8'd0) begin
                    note <= {ERROR, request_verdict, 1'b1, 8'd0, request_length};
                    do_ack   <= 1'b1;
                    state    <= S_NOTE;
                  end else begin
                    seq_slot <= new_slot;
                    state    <= S_REQUEST0;
                  end

                CMD_QUERY: begin
                  logic [7:0]  code;
                  logic [31:0] value;
                  value = 32'(length_bytes);
                  case (status.state)
                    PENDING:                 code = 8'd1;
                    OPEN: begin
                      code  = 8'd2;
                      value = {14'd0, granted_words, 2'b00};
                    end
                    DONE, CLOSE_COMMIT:      code = 8'd3;
                    COMMITTED:               code = 8'd4;
                    default:                 code = 8'd5;
                  endcase
                  if (!command_found) begin
                    code  = 8'(history_code);
                    value = '0;
                  end
                  note <= {REPLY, code, 1'b1, value};
                  do_ack   <= 1'b1;
                  state    <= S_NOTE;
                end

                CMD_DATA: begin
                  logic [7:0] verdict;
                  verdict = '0;
                  answer_ok       <= 1'b0;
                  answer_received <= status.received;
                  answer_length   <= record_length;
                  answer_page     <= record_page;
                  if (!command_found || !live_state(status.state))
                    verdict = UNKNOWN_TAG;
                  else if (status.state != PENDING && status.state != OPEN)
                    verdict = OUT_OF_RANGE;
                  else if (status.state == PENDING || !frame_ok)
                    verdict = OUT_OF_RANGE;
                  else if (!offset_ok)
                    verdict = OFFSET_GAP;
                  else if (beyond_grant)
                    verdict = OUT_OF_RANGE;
                  else if (status.received[6:0] == 7'd0 && buffers_busy)
                    verdict = NO_BUFFER;

                  note <= {ERROR, verdict, 1'b1, verdict == UNKNOWN_TAG ? 32'd0 : 32'(length_bytes)};
                  if (verdict == 8'd0) begin
                    answer_ok        <= 1'b1;
                    new_status.stamp <= epoch;
                    do_ack           <= 1'b1;
                    state            <= S_WRITE1;
                  end else if (verdict == UNKNOWN_TAG || status.state == DONE || status.state == CLOSE_COMMIT) begin
                    do_ack <= 1'b1;
                    state  <= S_NOTE;
                  end else begin
                    aborting         <= 1'b1;
                    head_admitted[record_leaf] <= 1'b0;
                    new_status.state <= ABORT;
                    do_note          <= 1'b1;
                    do_ack           <= 1'b1;
                    state            <= S_WRITE1;
                  end
                end

                default:
                  // end of a data frame
                  if (status.state == OPEN) begin
                    new_status.received <= position[14:0];
                    new_status.stamp    <= epoch;
                    if (position == {1'b0, record_length} + 16'd1)
                      new_status.state <= DONE;
                    new_page  <= current_page;
                    do_write2 <= 1'b1;
                    do_ack    <= 1'b1;
                    state     <= S_WRITE1;
                  end else
                    state <= S_ACK;
              endcase

            T_OWNER:
              if (!queue_nonempty[seq_owner])
                state <= S_IDLE;
              else if (status.state == PENDING) begin
                head_admitted[seq_owner] <= 1'b0;
                if (accepting && cap_ok) begin
                  admit_req <= 1'b1;
                  state     <= S_ADMIT_ASK;
                end
              end else if (status.state == OPEN && status.allocated != pages) begin
                head_admitted[seq_owner] <= 1'b1;
                if (accepting && ahead_ok[seq_owner]) begin
                  alloc_req <= 1'b1;
                  state     <= S_ALLOC_ASK;
                end
              end else begin
                // leaves the queue: aborted, or nothing left to allocate
                new_status.queued <= 1'b0;
                head_admitted[seq_owner] <= 1'b0;
                queue_nonempty[seq_owner] <= !queue_single[seq_owner];
                queue_single[seq_owner]   <= next_mem[seq_slot] == owner_word.tail;
                state <= S_WRITE1;
              end

            T_SWEEP: begin
              if (sweep_abort) begin
                aborting         <= 1'b1;
                head_admitted[record_leaf] <= 1'b0;
                new_status.state <= ABORT;
                note <= {ERROR, record_failed ? PORT_DOWN : TIMEOUT, 1'b0, 32'(length_bytes)};
                do_note   <= 1'b1;
                state     <= S_WRITE1;
              end else if (sweep_seal) begin
                new_status.state <= status.state == DONE ? CLOSE_COMMIT : CLOSE_ABORT;
                close_tail       <= close_tail + 5'd1;
                state            <= S_WRITE1;
              end
            end

            T_CLOSE: begin
              logic commit;
              commit        = status.state == CLOSE_COMMIT && !record_failed;
              close_commit <= commit;
              commit_valid <= commit;
              abort_valid  <= !commit;
              cancel_armed <= !commit && status.admitted && cancel_count != 6'd0;
              seq_owner    <= record_leaf;
              if (commit)
                note <= {COMMIT, 8'd0, 1'b0, 32'(length_bytes)};
              else
                note <= {ERROR, PORT_DOWN, 1'b0, 32'(length_bytes)};
              state        <= S_SPLICE;
            end

            default: begin
              // a freed slot counts back to its last initiator
              seq_owner <= record_leaf;
              state     <= S_COUNT_WRITE;
            end
          endcase
        end

        S_REQUEST0:
          if (!request_hold)
            state <= S_REQUEST1;

        S_REQUEST1: begin
          free_head      <= free_head + 1'b1;
          queue_nonempty[seq_owner] <= 1'b1;
          queue_single[seq_owner]   <= !queue_nonempty[seq_owner];
          holds_slot[seq_owner]     <= 1'b1;
          open_valid     <= 1'b1;
          open_slot      <= new_slot;
          open_host_tag  <= request_tag;
          open_initiator <= request_owner;
          open_class     <= ACTIVE_CLASSES == 2 && request_class;
          open_length    <= request_length[17:0];
          new_page       <= '0;
          do_note        <= 1'b0;
          do_ack         <= 1'b1;
          state          <= S_WRITE2;
        end

        S_ADMIT_ASK:
          state <= S_ADMIT_WAIT;

        // the answer comes a fixed number of cycles later, ok or deny
        S_ADMIT_WAIT:
          if (admit_ok) begin
            port_reserved            <= port_reserved + CAP_W'(pages);
            shortfall[seq_owner]     <= shortfall_of(owner_word.reserved + CAP_W'(pages));
            head_admitted[seq_owner] <= 1'b1;
            new_status.state    <= OPEN;
            new_status.admitted <= 1'b1;
            new_status.stamp    <= epoch;
            state     <= S_WRITE1;
          end else if (admit_deny)
            state <= S_IDLE;

        S_ALLOC_ASK:
          state <= S_ALLOC_WAIT;

        S_ALLOC_WAIT:
          if (alloc_ok) begin
            new_page   <= alloc_page;
            link_valid <= 1'b1;
            state      <= S_LINK;
          end else
            state <= S_IDLE;

        S_LINK:
          if (link_ready) begin
            link_valid <= 1'b0;
            new_status.allocated <= status.allocated + 6'd1;
            new_status.stamp     <= epoch;
            note <= {GRANT, 8'd0, 1'b0, status.allocated + 6'd1 == pages ? 32'(length_bytes)
                                                                 : {14'd0, status.allocated + 6'd1, 12'd0}};
            if (status.allocated + 6'd1 == pages) begin
              new_status.queued         <= 1'b0;
              head_admitted[seq_owner]  <= 1'b0;
              queue_nonempty[seq_owner] <= !queue_single[seq_owner];
              queue_single[seq_owner]   <= next_mem[seq_slot] == owner_word.tail;
            end
            do_note   <= 1'b1;
            state     <= S_WRITE1;
          end

        S_SPLICE:
          if (splice_ready) begin
            commit_valid <= 1'b0;
            abort_valid  <= 1'b0;
            cancel_armed <= 1'b0;
            close_head   <= close_head + 5'd1;
            if (status.admitted) begin
              port_reserved        <= port_reserved - CAP_W'(pages);
              shortfall[seq_owner] <= shortfall_of(owner_word.reserved - CAP_W'(pages));
            end
            new_status.state <= close_commit ? COMMITTED : CLOSE_ABORT;
            do_note   <= close_commit || status.state == CLOSE_COMMIT;
            state     <= close_commit ? S_WRITE1 : S_FREE_PUSH;
          end

        S_FREE_PUSH:
          if (!slot_free_valid)
            state <= S_WRITE1;

        S_COUNT_WRITE: begin
          free_counted <= free_counted + 1'b1;
          holds_slot[seq_owner] <= owner_word.slots != 7'd1;
          state <= S_IDLE;
        end

        S_KILL: begin
          // splice side
          if (kill_done) begin
            abort_valid  <= 1'b0;
            cancel_armed <= 1'b0;
            if (status.admitted) begin
              port_reserved        <= port_reserved - CAP_W'(pages);
              shortfall[seq_owner] <= shortfall_of(owner_word.reserved - CAP_W'(pages));
            end
            kill_fence <= 1'b1;
            kill_mark  <= next_sequence;
          end
          free_pending <= kill_free && slot_free_valid;
          if (kill_done)
            free_pending_slot <= kill_slot;

          if (kill_load) begin
            abort_valid  <= 1'b1;
            close_commit <= 1'b0;
            cancel_armed <= kill_status.admitted && 6'(kill_key[14:10]) + 6'd1 != kill_status.allocated;
            kill_slot    <= seq_slot;
            status       <= kill_status;
            {record_class, record_owner, record_tag, record_length} <= kill_key;
            seq_owner    <= leaf_of(kill_key[26:23], kill_key[27]);
          end

          // read side
          case (kill_step)
            // A parser command waiting is taken between slots, so that
            // requests get their port_down answer during the passes. At
            // least one slot is read each time the pass goes on, or a steady
            // stream of commands would hold it.
            K_READ: begin
              kill_fresh <= 1'b0;
              if (command_valid && !kill_fresh && !abort_valid && !free_pending) begin
                kill_pointer <= seq_slot;
                state        <= S_IDLE;
              end else if (kill_first || kill_wait[seq_slot])
                kill_step <= K_STATE;
              else if (seq_slot == SLOT_W'(SLOTS - 1))
                kill_step <= K_END;
              else
                seq_slot <= seq_slot + 1'b1;
            end

            K_STATE:
              if (kill_hit) begin
                kill_status <= status_t'(record_data);
                kill_step   <= K_KEY;
              end else if (seq_slot == SLOT_W'(SLOTS - 1))
                kill_step <= K_END;
              else begin
                seq_slot  <= seq_slot + 1'b1;
                kill_step <= K_READ;
              end

            // The partial stripes are dropped here, and the queued ones are
            // looked at a cycle later, so that a stripe the parser queued
            // in this cycle is seen.
            K_KEY: begin
              kill_key  <= record_data[27:0];
              kill_step <= K_HAND;
            end

            K_HAND:
              if (kill_load || (slot_queued && !kill_done)) begin
                kill_wait[seq_slot] <= slot_queued;
                if (seq_slot == SLOT_W'(SLOTS - 1))
                  kill_step <= K_END;
                else begin
                  seq_slot  <= seq_slot + 1'b1;
                  kill_step <= K_READ;
                end
              end

            default:
              if (!abort_valid && !free_pending) begin
                kill_first   <= 1'b0;
                kill_pointer <= '0;
                kill_step    <= K_READ;
                state        <= S_IDLE;
                if (kill_wait == '0)
                  kill_active <= 1'b0;
              end
          endcase
        end

        S_WRITE1:
          state <= after(1'b0, do_write2, do_note, do_ack);

        S_WRITE2:
          state <= after(1'b0, 1'b0, do_note, do_ack);

        S_NOTE:
          if (note_space)
            state <= after(1'b0, 1'b0, 1'b0, do_ack);

        S_ACK:
          state <= S_IDLE;

        default:
          state <= S_IDLE;
      endcase
    end

`ifndef SYNTHESIS
  // The requests to the allocator, rebalancer and page map come straight from
  // flip-flops, to keep the decode out of those units' input paths.
  always @(posedge clk)
    if (init_done)
      assert (admit_req == (state == S_ADMIT_ASK) && alloc_req == (state == S_ALLOC_ASK)
              && link_valid == (state == S_LINK)
              && commit_valid == (state == S_SPLICE && close_commit)
              && abort_valid == ((state == S_SPLICE && !close_commit) || (state == S_KILL && abort_valid))
              && cancel_armed == (((state == S_SPLICE && !close_commit) || (state == S_KILL && abort_valid))
                                  && status.admitted && cancel_count != 6'd0))
        else $error("wb_xfer_engine %0d: request outputs out of step with the sequencer", PORT);

  always @(posedge clk)
    if (state == S_FETCH3 && task_kind == T_COMMAND && command_kind == CMD_QUERY && !command_found)
      assert (history_data == 4'd0 || history_data == HISTORY_COMMITTED || history_data == HISTORY_ABORTED)
        else $error("wb_xfer_engine %0d: history entry %0d of initiator %0d tag %0d is no outcome",
                    PORT, history_data, key_owner, key_tag);
`endif

endmodule
