// Transfer engine, one host port
//
// The receive side parses transport frames a word at a time: requests and
// queries become commands for the control sequencer, and the payload of a
// data frame that passes its tag, offset and range checks is written into
// the stripe buffers. The control sequencer does one task at a time (a
// command, a timeout or channel fault, sealing or closing a transfer, an
// admission, or one page allocation) and owns the slot lists, the
// reservations and every notify. A transfer closes, by commit or abort
// splice, only once every stripe sent before it was sealed has completed.
module wb_xfer_engine
  import wb_pkg::*;
#(
  parameter int PORT = 0,
  parameter int ID_W = SLOT_W + 7
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // port and path state
  input  logic                          port_up,
  input  logic                          link_up,
  input  logic                          path_up,
  input  logic                          pool_ready,
  input  logic [INITIATORS-1:0]         owner_enable,
  input  logic [31:0]                   data_timeout,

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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          admit_deny,   // a denied head simply stays queued
  /* verilator lint_on UNUSEDSIGNAL */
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
  output logic                          aborted
);

  // notify kinds and error codes
  localparam logic [7:0] GRANT = 8'd1, COMMIT = 8'd2, ERROR = 8'd3, REPLY = 8'd4;
  localparam logic [7:0] BAD_REQUEST = 8'd1, TAG_BUSY = 8'd2, UNKNOWN_TAG = 8'd3, OUT_OF_RANGE = 8'd4,
                         OFFSET_GAP = 8'd5, TIMEOUT = 8'd6, PORT_DOWN = 8'd7, NO_SLOT = 8'd8,
                         NO_BUFFER = 8'd9;

  // slot states
  localparam logic [2:0] FREE = 3'd0, PENDING = 3'd1, OPEN = 3'd2, DONE = 3'd3, ABORT = 3'd4,
                         CLOSE_COMMIT = 3'd5, CLOSE_ABORT = 3'd6, COMMITTED = 3'd7;

  localparam int OWNER_FLOOR = MAX_XFER_PAGES;
  localparam int AHEAD_LIMIT = 8;
  localparam int POOL_ENTRIES = 16;
  localparam int CLOSE_DEPTH = 16;

  function automatic logic [5:0] lowest64(input logic [63:0] bits);
    lowest64 = '0;
    for (int i = 63; i >= 0; i--)
      if (bits[i])
        lowest64 = 6'(i);
  endfunction

  function automatic logic [5:0] rotate64(input logic [63:0] bits, input logic [5:0] start);
    logic [127:0] doubled;
    rotate64 = start;
    doubled = {bits, bits} >> start;
    for (int i = 63; i >= 0; i--)
      if (doubled[i])
        rotate64 = 6'(start + 6'(i));
  endfunction

  function automatic logic [3:0] rotate16(input logic [15:0] bits, input logic [3:0] start);
    logic [31:0] doubled;
    rotate16 = start;
    doubled = {bits, bits} >> start;
    for (int i = 15; i >= 0; i--)
      if (doubled[i])
        rotate16 = 4'(start + 4'(i));
  endfunction

  function automatic logic [4:0] count16(input logic [15:0] bits);
    count16 = '0;
    for (int i = 0; i < 16; i++)
      count16 = count16 + 5'(bits[i]);
  endfunction

  logic accepting;
  assign accepting = port_up && link_up && path_up && pool_ready;

  //--------------------------------------------------------------------------
  // slot records

  logic [2:0]  state      [SLOTS];
  logic [SLOTS-1:0] key_valid;
  logic [3:0]  key_owner  [SLOTS];
  logic [7:0]  key_tag    [SLOTS];
  logic [SLOTS-1:0] was_committed, admitted, fully_allocated, granted, failed, pending_listed;
  logic [1:0]  age        [SLOTS];
  logic [14:0] length_mem [SLOTS];   // words - 1
  logic [15:0] received_mem [SLOTS]; // words
  logic [SLOT_W-1:0] next_pending [SLOTS];

  // owner records
  logic [INITIATORS-1:0] pending_any, allocating, allocating_live;
  logic [SLOT_W-1:0] pending_head [INITIATORS];
  logic [SLOT_W-1:0] pending_tail [INITIATORS];
  logic [SLOT_W-1:0] alloc_slot   [INITIATORS];
  logic [5:0]        alloc_count  [INITIATORS];
  logic [9:0]        reserved     [INITIATORS];
  logic [6:0]        slot_count   [INITIATORS];
  logic [9:0]        port_reserved;
  logic [6:0]        busy_count;
  logic [9:0]        shortfall_sum;

  // page pool: pages allocated and not yet sent whole to the crossbar
  logic [POOL_ENTRIES-1:0] pool_valid, pool_ahead;
  logic [SLOT_W-1:0] pool_slot  [POOL_ENTRIES];
  logic [3:0]        pool_owner [POOL_ENTRIES];
  logic [4:0]        pool_index [POOL_ENTRIES];
  logic [PAGE_W-1:0] pool_page  [POOL_ENTRIES];

  logic [SLOTS-1:0] live, busy;
  always_comb
    for (int s = 0; s < SLOTS; s++) begin
      live[s] = state[s] == PENDING || state[s] == OPEN || state[s] == DONE || state[s] == CLOSE_COMMIT;
      busy[s] = state[s] != FREE;
    end

  //--------------------------------------------------------------------------
  // stripe buffers

  logic              write_en, claim, push;
  logic [1:0]        write_buffer;
  logic [6:0]        write_word;
  logic [31:0]       write_data;
  logic              free_any, queued_any, partial_hit;
  logic [1:0]        free_buffer, partial_buffer;
  logic [PAGE_W-1:0] push_page;
  logic [2:0]        push_stripe;
  logic [7:0]        push_fill;
  logic              release_valid, release_all;
  logic [SLOT_W-1:0] release_slot;
  logic [SLOTS-1:0]  queued_slots;
  logic [15:0]       next_sequence, done_mark;
  logic [SLOT_W-1:0] parse_slot;

  wb_xfer_stripes #(.ID_W(ID_W)) stripes (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_en       (write_en),
    .write_buffer   (write_buffer),
    .write_word     (write_word),
    .write_data     (write_data),
    .free_any       (free_any),
    .free_buffer    (free_buffer),
    .queued_any     (queued_any),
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
    .release_slot   (release_slot),
    .release_all    (release_all),
    .queued_slots   (queued_slots),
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

  logic        note_push, note_space;
  logic [63:0] note_entry;
  logic [47:0] host_address;

  wb_xfer_notify #(.PORT(PORT)) notify (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (port_up),
    .push        (note_push),
    .entry       (note_entry),
    .space       (note_space),
    .destination (host_address),
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .tx_data     (tx_data),
    .tx_first    (tx_first),
    .tx_last     (tx_last),
    .tx_bytes    (tx_bytes)
  );

  function automatic logic [63:0] make_note(input logic [7:0] kind, input logic [3:0] owner,
                                            input logic [7:0] tag, input logic [7:0] code,
                                            input logic [31:0] value);
    return {value, code, tag, owner, 4'h0, kind};
  endfunction

  //--------------------------------------------------------------------------
  // receive parser

  localparam logic [3:0] P_HEAD = 4'd0, P_ENTRY = 4'd1, P_REQ_LOOK = 4'd2, P_REQ_CMD = 4'd3,
                         P_DATA_LOOK = 4'd4, P_DATA_CHECK = 4'd5, P_DATA = 4'd6, P_DATA_END = 4'd7,
                         P_QUERY_LOOK = 4'd8, P_QUERY_CMD = 4'd9, P_CMD_WAIT = 4'd10, P_SKIP = 4'd11;

  localparam logic [1:0] CMD_REQUEST = 2'd0, CMD_ABORT = 2'd1, CMD_NOTE = 2'd2;

  logic [3:0]   parse_state;
  logic [3:0]   raw_index;
  logic [15:0]  carry;
  logic [31:0]  aligned;
  logic         aligned_whole;
  logic         take;

  // header fields
  logic [15:0] source_low;
  logic [31:0] source_high;
  logic        ethertype_ok;
  logic [7:0]  version_type, entry_count, frame_tag;
  logic        request_flag;
  logic [3:0]  frame_owner;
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

  // lookup key and result
  logic [3:0]        key_owner_q;
  logic [7:0]        key_tag_q;
  logic [SLOTS-1:0]  key_match;
  logic              match_any;

  // command to the sequencer
  logic              command_valid, command_ack, command_failed;
  logic [1:0]        command_kind;
  logic [SLOT_W-1:0] command_slot;
  logic [7:0]        command_code;
  logic [63:0]       command_note;
  logic              command_busy_tag;
  logic [SLOT_W-1:0] command_result_slot;

  // data frame progress
  logic [15:0] position;        // words of the transfer written so far
  logic [10:0] frame_words;     // payload words still to come in this frame
  logic [1:0]  current_buffer;
  logic        have_buffer;
  logic [14:0] parse_length;
  logic [15:0] parse_received;
  logic [15:0] granted_words;
  logic [3:0]  parse_owner;

  always_comb
    for (int s = 0; s < SLOTS; s++)
      key_match[s] = key_valid[s] && key_owner[s] == key_owner_q && key_tag[s] == key_tag_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      match_any  <= 1'b0;
      parse_slot <= '0;
    end else if (parse_state == P_REQ_LOOK || parse_state == P_DATA_LOOK || parse_state == P_QUERY_LOOK) begin
      match_any  <= |key_match;
      parse_slot <= lowest64(key_match);
    end

  assign aligned       = {rx_data[15:0], carry};
  assign aligned_whole = !(rx_last && rx_bytes == 2'd1);
  assign parse_length   = length_mem[parse_slot];
  assign parse_received = received_mem[parse_slot];
  assign parse_owner    = key_owner_q;

  // granted words of the looked-up transfer
  always_comb begin
    granted_words = '0;
    if (allocating[parse_owner] && alloc_slot[parse_owner] == parse_slot)
      granted_words = 16'({alloc_count[parse_owner][4:0], 10'd0});
    else if (fully_allocated[parse_slot])
      granted_words = {1'b0, parse_length} + 16'd1;
  end

  // page pool lookup for the word being written
  logic [PAGE_W-1:0] current_page;
  logic [POOL_ENTRIES-1:0] page_hit;
  always_comb begin
    current_page = '0;
    for (int e = 0; e < POOL_ENTRIES; e++) begin
      page_hit[e] = pool_valid[e] && pool_slot[e] == parse_slot && pool_index[e] == position[14:10];
      if (page_hit[e])
        current_page = pool_page[e];
    end
  end

  // data word handling
  logic data_live, data_buffer_ok, data_take, word_final, stripe_end, page_end, frame_end;
  assign data_live      = state[parse_slot] == OPEN;
  assign data_buffer_ok = have_buffer || free_any;
  assign data_take      = parse_state == P_DATA && port_up && rx_valid && data_live && data_buffer_ok;
  assign word_final     = position == {1'b0, parse_length};
  assign stripe_end     = position[6:0] == 7'd127 || word_final;
  assign page_end       = position[9:0] == 10'd1023 || word_final;
  assign frame_end      = frame_words == 11'd1 || rx_last;

  assign write_en     = data_take && aligned_whole;
  assign write_buffer = have_buffer ? current_buffer : free_buffer;
  assign write_word   = position[6:0];
  assign write_data   = aligned;
  assign claim        = write_en && !have_buffer;
  assign push         = write_en && stripe_end;
  assign push_page    = current_page;
  assign push_stripe  = position[9:7];
  assign push_fill    = {1'b0, position[6:0]} + 8'd1;

  always_comb
    case (parse_state)
      P_HEAD, P_ENTRY, P_SKIP: rx_ready = 1'b1;
      P_DATA:                  rx_ready = data_take;
      default:                 rx_ready = 1'b0;
    endcase

  assign take = rx_valid && rx_ready;

  // the data header checks
  logic [7:0]  data_verdict;
  logic        data_abort;
  logic [15:0] frame_words_full;
  assign frame_words_full = {2'b00, frame_length[15:2]};
  always_comb begin
    data_verdict = '0;
    data_abort   = 1'b0;
    if (!match_any || !live[parse_slot])
      data_verdict = UNKNOWN_TAG;
    else if (state[parse_slot] != OPEN && state[parse_slot] != PENDING)
      data_verdict = OUT_OF_RANGE;
    else begin
      data_abort = 1'b1;
      if (state[parse_slot] == PENDING || frame_length == 16'd0 || frame_length[1:0] != 2'd0
          || frame_length > 16'd1476)
        data_verdict = OUT_OF_RANGE;
      else if (frame_offset != {6'd0, parse_received, 2'b00})
        data_verdict = OFFSET_GAP;
      else if (17'(parse_received) + 17'(frame_words_full) > 17'(granted_words))
        data_verdict = OUT_OF_RANGE;
      else if (parse_received[6:0] == 7'd0 && !free_any && !queued_any)
        data_verdict = NO_BUFFER;
      else
        data_abort = 1'b0;
    end
  end

  // query reply
  logic [7:0]  reply_code;
  logic [31:0] reply_value;
  logic [17:0] parse_bytes;
  assign parse_bytes = {1'b0, parse_length, 2'b00} + 18'd4;
  always_comb begin
    reply_code  = 8'd0;
    reply_value = '0;
    if (match_any) begin
      reply_value = 32'(parse_bytes);
      case (state[parse_slot])
        PENDING:                  reply_code = 8'd1;
        OPEN: begin
          reply_code  = 8'd2;
          reply_value = {14'd0, granted_words, 2'b00};
        end
        DONE, CLOSE_COMMIT:       reply_code = 8'd3;
        COMMITTED:                reply_code = 8'd4;
        ABORT, CLOSE_ABORT:       reply_code = 8'd5;
        default:                  reply_code = was_committed[parse_slot] ? 8'd4 : 8'd5;
      endcase
    end
  end

  // slot writes from the parser
  logic              parse_done;       // transfer's last word written
  logic              parse_age_clear;
  logic              parse_received_we;
  logic [15:0]       parse_received_value;
  logic [SLOT_W-1:0] parse_received_slot;

  logic [4:0] entry_limit;
  assign entry_limit = entry_count > 8'd16 ? 5'd16 : entry_count[4:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      parse_state        <= P_HEAD;
      raw_index          <= '0;
      carry              <= '0;
      source_low         <= '0;
      source_high        <= '0;
      host_address       <= '0;
      ethertype_ok       <= 1'b0;
      version_type       <= '0;
      entry_count        <= '0;
      request_flag       <= 1'b0;
      frame_owner        <= '0;
      frame_tag          <= '0;
      frame_offset       <= '0;
      frame_length       <= '0;
      request_owner      <= '0;
      request_class      <= 1'b0;
      request_tag        <= '0;
      request_length     <= '0;
      frame_ended        <= 1'b0;
      from_header        <= 1'b0;
      entry_index        <= '0;
      entry_half         <= 1'b0;
      entry_first        <= '0;
      entry_owner        <= '0;
      entry_class        <= 1'b0;
      key_owner_q        <= '0;
      key_tag_q          <= '0;
      command_valid      <= 1'b0;
      command_kind       <= CMD_NOTE;
      command_slot       <= '0;
      command_code       <= '0;
      command_note       <= '0;
      command_busy_tag   <= 1'b0;
      position           <= '0;
      frame_words        <= '0;
      current_buffer     <= '0;
      have_buffer        <= 1'b0;
    end else if (!port_up) begin
      parse_state   <= P_HEAD;
      raw_index     <= '0;
      command_valid <= 1'b0;
      have_buffer   <= 1'b0;
    end else begin
      if (take)
        carry <= rx_data[31:16];

      case (parse_state)
        P_HEAD:
          if (take) begin
            raw_index <= rx_first ? 4'd1 : (raw_index == 4'd15 ? raw_index : raw_index + 4'd1);
            case (rx_first ? 4'd0 : raw_index)
              4'd1: source_low   <= rx_data[31:16];
              4'd2: source_high  <= rx_data;
              4'd3: ethertype_ok <= rx_data[15:0] == 16'hB588;
              4'd4: begin
                version_type <= aligned[7:0];
                entry_count  <= aligned[15:8];
                request_flag <= aligned[23];
                frame_owner  <= aligned[31:28];
              end
              4'd5: {frame_offset[7:0], frame_offset[15:8], frame_offset[23:16], frame_tag} <= aligned;
              4'd6: frame_length <= {aligned[7:0], aligned[15:8]};
              4'd8: begin
                request_owner          <= aligned[7:4];
                request_class          <= aligned[0];
                request_tag            <= aligned[15:8];
                request_length[23:8]   <= {aligned[23:16], aligned[31:24]};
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
                if (request_flag) begin
                  from_header <= 1'b1;
                  key_owner_q <= request_owner;
                  key_tag_q   <= request_tag;
                  parse_state <= P_REQ_LOOK;
                end else if (version_type[3:0] == 4'd1) begin
                  key_owner_q <= frame_owner;
                  key_tag_q   <= frame_tag;
                  parse_state <= P_DATA_LOOK;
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

        P_ENTRY:
          if (take) begin
            frame_ended <= rx_last;
            entry_half  <= !entry_half;
            if (!entry_half) begin
              entry_first <= aligned[31:8];
              entry_owner <= aligned[7:4];
              entry_class <= aligned[0];
              if (rx_last)
                parse_state <= P_HEAD;
            end else if (!aligned_whole)
              parse_state <= P_HEAD;
            else begin
              key_owner_q <= entry_owner;
              key_tag_q   <= entry_first[7:0];
              if (version_type[3:0] == 4'd2) begin
                request_owner      <= entry_owner;
                request_class      <= entry_class;
                request_tag        <= entry_first[7:0];
                request_length     <= {entry_first[15:8], entry_first[23:16], aligned[7:0]};
                from_header        <= 1'b0;
                parse_state        <= P_REQ_LOOK;
              end else
                parse_state <= P_QUERY_LOOK;
            end
          end

        P_REQ_LOOK:
          parse_state <= P_REQ_CMD;

        P_REQ_CMD: begin
          command_valid    <= 1'b1;
          command_kind     <= CMD_REQUEST;
          command_busy_tag <= match_any && live[parse_slot];
          parse_state      <= P_CMD_WAIT;
        end

        P_DATA_LOOK:
          parse_state <= P_DATA_CHECK;

        P_DATA_CHECK:
          if (data_verdict != 8'd0) begin
            command_valid <= 1'b1;
            command_kind  <= data_abort ? CMD_ABORT : CMD_NOTE;
            command_slot  <= parse_slot;
            command_code  <= data_verdict;
            command_note  <= make_note(ERROR, key_owner_q, key_tag_q, data_verdict,
                                       data_verdict == UNKNOWN_TAG ? 32'd0 : 32'(parse_bytes));
            from_header   <= 1'b0;
            entry_index   <= entry_limit;
            parse_state   <= P_CMD_WAIT;
          end else begin
            position       <= parse_received;
            frame_words    <= frame_length[12:2];
            have_buffer    <= parse_received[6:0] != 7'd0 && partial_hit;
            current_buffer <= partial_buffer;
            parse_state    <= frame_ended ? P_DATA_END : P_DATA;
          end

        P_DATA:
          if (!data_live)
            parse_state <= frame_ended ? P_HEAD : P_SKIP;
          else if (data_take) begin
            frame_ended <= rx_last;
            if (write_en) begin
              position    <= position + 16'd1;
              frame_words <= frame_words - 11'd1;
              if (claim)
                current_buffer <= free_buffer;
              have_buffer <= !stripe_end;
            end
            if (frame_end || word_final || !aligned_whole)
              parse_state <= P_DATA_END;
          end

        P_DATA_END: begin
          have_buffer <= 1'b0;
          parse_state <= frame_ended ? P_HEAD : P_SKIP;
        end

        P_QUERY_LOOK:
          parse_state <= P_QUERY_CMD;

        P_QUERY_CMD: begin
          command_valid <= 1'b1;
          command_kind  <= CMD_NOTE;
          command_note  <= make_note(REPLY, key_owner_q, key_tag_q, reply_code, reply_value);
          parse_state   <= P_CMD_WAIT;
        end

        P_CMD_WAIT:
          if (command_ack) begin
            command_valid <= 1'b0;
            if (from_header) begin
              from_header <= 1'b0;
              if (version_type[3:0] == 4'd1) begin
                key_owner_q <= frame_owner;
                key_tag_q   <= frame_tag;
                parse_state <= P_DATA_LOOK;
              end else if ((version_type[3:0] == 4'd2 || version_type[3:0] == 4'd3)
                           && entry_count != 8'd0 && !frame_ended) begin
                entry_index <= '0;
                entry_half  <= 1'b0;
                parse_state <= P_ENTRY;
              end else
                parse_state <= frame_ended ? P_HEAD : P_SKIP;
            end else if (entry_index + 5'd1 < entry_limit && !frame_ended) begin
              entry_index <= entry_index + 5'd1;
              parse_state <= P_ENTRY;
            end else
              parse_state <= frame_ended ? P_HEAD : P_SKIP;
          end

        P_SKIP:
          if (take && rx_last)
            parse_state <= P_HEAD;

        default:
          parse_state <= P_HEAD;
      endcase
    end

  assign parse_done      = write_en && word_final;
  assign parse_age_clear = parse_state == P_DATA_CHECK && data_verdict == 8'd0;

  // received words go back at the end of each frame, and start at zero for
  // a new slot
  always_comb begin
    parse_received_we    = 1'b0;
    parse_received_value = position;
    parse_received_slot  = parse_slot;
    if (parse_state == P_DATA_END)
      parse_received_we = 1'b1;
    else if (command_ack && command_kind == CMD_REQUEST && !command_failed) begin
      parse_received_we    = 1'b1;
      parse_received_value = '0;
      parse_received_slot  = command_result_slot;
    end
  end

  always_ff @(posedge clk)
    if (parse_received_we)
      received_mem[parse_received_slot] <= parse_received_value;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (write_en && position[9:0] == 10'd0 || push)
      assert (|page_hit) else $error("wb_xfer_engine %0d: no pool entry for slot %0d page %0d",
                                     PORT, parse_slot, position[14:10]);
`endif

  //--------------------------------------------------------------------------
  // control sequencer

  localparam logic [3:0] S_IDLE = 4'd0, S_REQUEST = 4'd1, S_ABORT_READ = 4'd2, S_ABORT = 4'd3,
                         S_FINISH_READ = 4'd4, S_FINISH = 4'd5, S_ADMIT_CHECK = 4'd6, S_ADMIT_ASK = 4'd7,
                         S_ADMIT_WAIT = 4'd8, S_ALLOC_ASK = 4'd9, S_ALLOC_WAIT = 4'd10, S_LINK = 4'd11,
                         S_NOTE = 4'd12, S_ALLOC_CHECK = 4'd13;

  localparam int TASKS = 6;
  localparam int T_COMMAND = 0, T_FAULT = 1, T_SEAL = 2, T_FINISH = 3, T_ADMIT = 4, T_ALLOC = 5;

  logic [3:0]        seq_state;
  logic [2:0]        task_pointer;
  logic [SLOT_W-1:0] seq_slot;
  logic [3:0]        seq_owner;
  logic [7:0]        seq_code;
  logic [63:0]       seq_note;
  logic              seq_commit;
  logic [PAGE_W-1:0] seq_page;
  logic [3:0]        admit_pointer, alloc_pointer;
  logic              down_done;

  logic [14:0] seq_length;
  logic [5:0]  seq_pages;
  logic [17:0] seq_bytes;
  assign seq_length = length_mem[seq_slot];
  assign seq_pages  = 6'(seq_length[14:10]) + 6'd1;
  assign seq_bytes  = {1'b0, seq_length, 2'b00} + 18'd4;

  // close queue: slot and the sequence number every earlier stripe must pass
  logic [SLOT_W-1:0] close_slot [CLOSE_DEPTH];
  logic [15:0]       close_mark [CLOSE_DEPTH];
  logic [4:0]        close_head, close_tail;
  logic              close_full, close_ready;
  assign close_full  = close_tail - close_head == 5'(CLOSE_DEPTH);
  assign close_ready = close_head != close_tail && 16'(done_mark - close_mark[close_head[3:0]]) < 16'h8000;

  // task candidates
  logic [SLOTS-1:0] fault_slots, seal_slots;
  logic [INITIATORS-1:0] admit_owners, alloc_owners, ahead_owners, ahead_ok;
  logic [4:0]  pool_ahead_count;
  logic        pool_free_any;
  logic [3:0]  pool_free_entry;
  logic [4:0]  owners_without_ahead;
  logic [TASKS-1:0] task_ready;
  logic        fault_any, seal_any, admit_any, alloc_any, close_ready_q, seal_valid;
  logic [2:0]  task_pick;
  logic        task_any;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      fault_slots[s] = (failed[s] && (state[s] == OPEN || state[s] == DONE))
                       || (age[s] == 2'd3 && state[s] == OPEN);
      seal_slots[s]  = (state[s] == DONE || state[s] == ABORT) && !queued_slots[s] && !pending_listed[s];
    end

    ahead_owners     = '0;
    pool_ahead_count = '0;
    pool_free_any    = 1'b0;
    pool_free_entry  = '0;
    for (int e = POOL_ENTRIES - 1; e >= 0; e--) begin
      if (pool_valid[e] && pool_ahead[e]) begin
        ahead_owners[pool_owner[e]] = 1'b1;
        pool_ahead_count = pool_ahead_count + 5'd1;
      end
      if (!pool_valid[e]) begin
        pool_free_any   = 1'b1;
        pool_free_entry = 4'(e);
      end
    end
    owners_without_ahead = count16(owner_enable & ~ahead_owners);

    // an owner with an ahead page takes another only if one stays for every
    // enabled owner without one
    for (int o = 0; o < INITIATORS; o++)
      ahead_ok[o] = pool_ahead_count < 5'(AHEAD_LIMIT) && pool_free_any
                    && (!ahead_owners[o] || 5'(AHEAD_LIMIT) - pool_ahead_count - 5'd1 >= owners_without_ahead);

    admit_owners = pending_any & ~allocating;
    alloc_owners = allocating & allocating_live & ahead_ok & {INITIATORS{accepting}};

    task_ready[T_COMMAND] = command_valid;
    task_ready[T_FAULT]   = fault_any;
    task_ready[T_SEAL]    = seal_any && !close_full;
    task_ready[T_FINISH]  = close_ready_q;
    task_ready[T_ADMIT]   = admit_any;
    task_ready[T_ALLOC]   = alloc_any;

    task_any  = |task_ready;
    task_pick = task_pointer;
    for (int i = TASKS - 1; i >= 0; i--)
      if (task_ready[(32'(task_pointer) + i) % TASKS])
        task_pick = 3'((32'(task_pointer) + i) % TASKS);
  end

  // owner floors within the port: pages (one cycle late, only the sequencer
  // changes them) and slots
  logic [9:0] shortfall_next;
  logic [4:0] slot_reserve;
  always_comb begin
    shortfall_next = '0;
    slot_reserve   = '0;
    for (int o = 0; o < INITIATORS; o++)
      if (owner_enable[o]) begin
        if (reserved[o] < 10'(OWNER_FLOOR))
          shortfall_next = shortfall_next + (10'(OWNER_FLOOR) - reserved[o]);
        if (slot_count[o] == 7'd0)
          slot_reserve = slot_reserve + 5'd1;
      end
  end

  // request checks
  logic [5:0]  free_slot;
  logic [5:0]  slot_pointer;   // slots are taken in turn so a closed tag stays queryable longer
  logic [7:0]  request_verdict;
  assign free_slot     = rotate64(~busy, slot_pointer);
  always_comb begin
    request_verdict = '0;
    if (!accepting)
      request_verdict = PORT_DOWN;
    else if (request_length == 24'd0 || request_length[1:0] != 2'd0 || request_length > 24'd131072
             || request_class || !owner_enable[request_owner])
      request_verdict = BAD_REQUEST;
    else if (command_busy_tag)
      request_verdict = TAG_BUSY;
    else if (busy_count == 7'd64
             || (slot_count[request_owner] != 7'd0 && 7'd63 - busy_count < 7'(slot_reserve)))
      request_verdict = NO_SLOT;
  end

  // admission check against the port cap
  logic [9:0]  own_shortfall;
  logic        cap_ok;
  assign own_shortfall = !owner_enable[seq_owner] || reserved[seq_owner] >= 10'(OWNER_FLOOR)
                         ? 10'd0 : 10'(OWNER_FLOOR) - reserved[seq_owner];
  assign cap_ok = 11'(port_reserved) + 11'(seq_pages) <= 11'(PORT_CAP)
                  && (10'(seq_pages) <= own_shortfall
                      || 12'(port_reserved) + 12'(shortfall_sum) + 12'(seq_pages) - 12'(own_shortfall)
                         <= 12'(PORT_CAP));

  logic admit_live;

  // pages already allocated to the transfer in seq_slot
  logic [5:0] seq_allocated;
  logic [5:0] seq_cancel;
  assign seq_allocated = allocating[seq_owner] && alloc_slot[seq_owner] == seq_slot ? alloc_count[seq_owner]
                         : fully_allocated[seq_slot] ? seq_pages : 6'd0;
  assign seq_cancel    = seq_pages - seq_allocated;

  // sequencer writes to slot records
  logic              slot_write;
  logic [SLOT_W-1:0] slot_write_index;
  logic [2:0]        slot_write_state;
  logic              mass_abort;
  logic              seq_age_clear;
  logic              grant_issued, grant_complete, admitted_now, request_taken;
  logic              abort_now;
  logic              release_now;
  logic              finish_now;
  logic [5:0]        seal_slot;
  logic [5:0]        fault_slot;
  logic              pool_insert;
  logic              pool_clear;

  // Candidates are registered to keep the slot scans out of the task pick.
  // They can be a cycle stale, so every task checks its slot again.
  logic [3:0]  admit_owner, alloc_owner;
  logic [INITIATORS-1:0] ahead_ok_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fault_any     <= 1'b0;
      seal_any      <= 1'b0;
      admit_any     <= 1'b0;
      alloc_any     <= 1'b0;
      close_ready_q <= 1'b0;
      fault_slot    <= '0;
      seal_slot     <= '0;
      admit_owner   <= '0;
      alloc_owner   <= '0;
      ahead_ok_q    <= '0;
    end else begin
      fault_any     <= |fault_slots;
      seal_any      <= |seal_slots;
      admit_any     <= |admit_owners;
      alloc_any     <= |alloc_owners;
      close_ready_q <= close_ready && !finish_now;
      fault_slot    <= lowest64(fault_slots);
      seal_slot     <= lowest64(seal_slots);
      admit_owner   <= rotate16(admit_owners, admit_pointer);
      alloc_owner   <= rotate16(alloc_owners, alloc_pointer);
      ahead_ok_q    <= ahead_ok;
    end

  assign seal_valid = (state[seal_slot] == DONE || state[seal_slot] == ABORT)
                      && !queued_slots[seal_slot] && !pending_listed[seal_slot];

  // requests are acknowledged once decided, other commands when taken
  assign command_ack = seq_state == S_REQUEST
                       || (seq_state == S_IDLE && !(!port_up && !down_done) && task_any
                           && task_pick == 3'(T_COMMAND) && command_kind != CMD_REQUEST);
  assign command_failed      = request_verdict != 8'd0;
  assign command_result_slot = free_slot;

  always_comb begin
    slot_write       = 1'b0;
    slot_write_index = seq_slot;
    slot_write_state = FREE;
    mass_abort       = 1'b0;
    finish_now       = 1'b0;
    request_taken    = 1'b0;
    admitted_now     = 1'b0;
    grant_issued     = 1'b0;
    grant_complete   = 1'b0;
    abort_now        = 1'b0;
    release_now      = 1'b0;
    seq_age_clear    = 1'b0;
    pool_insert      = 1'b0;
    pool_clear       = 1'b0;

    case (seq_state)
      S_IDLE:
        if (!port_up && !down_done)
          mass_abort = 1'b1;
        else if (task_any && task_pick == 3'(T_SEAL) && seal_valid) begin
          slot_write       = 1'b1;
          slot_write_index = seal_slot;
          slot_write_state = state[seal_slot] == DONE ? CLOSE_COMMIT : CLOSE_ABORT;
        end

      S_REQUEST:
        if (request_verdict == 8'd0) begin
          request_taken    = 1'b1;
          slot_write       = 1'b1;
          slot_write_index = free_slot;
          slot_write_state = PENDING;
        end

      S_ABORT:
        if (state[seq_slot] == PENDING || state[seq_slot] == OPEN || state[seq_slot] == DONE) begin
          abort_now        = 1'b1;
          release_now      = 1'b1;
          slot_write       = 1'b1;
          slot_write_state = ABORT;
        end

      S_FINISH:
        if (splice_ready) begin
          finish_now       = 1'b1;
          slot_write       = 1'b1;
          slot_write_state = seq_commit ? COMMITTED : FREE;
          pool_clear       = !seq_commit;
        end

      S_ADMIT_WAIT:
        if (admit_ok) begin
          admitted_now     = 1'b1;
          seq_age_clear    = 1'b1;
          slot_write       = 1'b1;
          slot_write_state = OPEN;
        end

      S_LINK:
        if (link_ready) begin
          pool_insert    = 1'b1;
          grant_issued   = 1'b1;
          seq_age_clear  = 1'b1;
          grant_complete = alloc_count[seq_owner] + 6'd1 == seq_pages;
        end

      default: ;
    endcase
  end

  assign release_valid = release_now;
  assign release_slot  = seq_slot;
  assign release_all   = mass_abort;

  // sequencer outputs
  assign admit_req        = seq_state == S_ADMIT_ASK;
  assign admit_initiator  = seq_owner;
  assign admit_class      = 1'b0;
  assign admit_pages      = seq_pages;
  assign alloc_req        = seq_state == S_ALLOC_ASK;
  assign link_valid       = seq_state == S_LINK;
  assign link_slot        = seq_slot;
  assign link_page        = seq_page;
  assign commit_valid     = seq_state == S_FINISH && seq_commit;
  assign commit_slot      = seq_slot;
  assign abort_valid      = seq_state == S_FINISH && !seq_commit;
  assign abort_slot       = seq_slot;
  assign cancel_valid     = finish_now && !seq_commit && admitted[seq_slot] && seq_cancel != 6'd0;
  assign cancel_initiator = seq_owner;
  assign cancel_class     = 1'b0;
  assign cancel_pages     = seq_cancel;
  assign committed        = finish_now && seq_commit;
  assign aborted          = finish_now && !seq_commit;
  assign note_push        = seq_state == S_NOTE;
  assign note_entry       = seq_note;

  always_comb
    for (int o = 0; o < INITIATORS; o++) begin
      demand[2*o]     = pending_any[o];
      demand[2*o + 1] = 1'b0;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      seq_state     <= S_IDLE;
      task_pointer  <= '0;
      seq_slot      <= '0;
      seq_owner     <= '0;
      seq_code      <= '0;
      seq_note      <= '0;
      seq_commit    <= 1'b0;
      seq_page      <= '0;
      admit_pointer <= '0;
      alloc_pointer <= '0;
      down_done     <= 1'b0;
      close_head    <= '0;
      close_tail    <= '0;
      open_valid    <= 1'b0;
      open_slot     <= '0;
      open_host_tag <= '0;
      open_initiator <= '0;
      open_class    <= 1'b0;
      open_length   <= '0;
    end else begin
      open_valid <= 1'b0;
      if (port_up)
        down_done <= 1'b0;

      case (seq_state)
        S_IDLE:
          if (mass_abort)
            down_done <= 1'b1;
          else if (task_any) begin
            task_pointer <= task_pick == 3'(TASKS - 1) ? 3'd0 : task_pick + 3'd1;
            case (task_pick)
              3'(T_COMMAND):
                case (command_kind)
                  CMD_REQUEST: begin
                    seq_owner <= request_owner;
                    seq_state <= S_REQUEST;
                  end
                  CMD_ABORT: begin
                    seq_slot  <= command_slot;
                    seq_code  <= command_code;
                    seq_state <= S_ABORT_READ;
                  end
                  default: begin
                    seq_note  <= command_note;
                    seq_state <= S_NOTE;
                  end
                endcase
              3'(T_FAULT): begin
                seq_slot  <= fault_slot;
                seq_code  <= failed[fault_slot] ? PORT_DOWN : TIMEOUT;
                seq_state <= S_ABORT_READ;
              end
              3'(T_SEAL):
                if (seal_valid) begin
                  close_slot[close_tail[3:0]] <= seal_slot;
                  close_mark[close_tail[3:0]] <= next_sequence;
                  close_tail <= close_tail + 5'd1;
                end
              3'(T_FINISH): begin
                seq_slot  <= close_slot[close_head[3:0]];
                seq_owner <= key_owner[close_slot[close_head[3:0]]];
                seq_state <= S_FINISH_READ;
              end
              3'(T_ADMIT): begin
                seq_owner     <= admit_owner;
                seq_slot      <= pending_head[admit_owner];
                admit_pointer <= admit_owner + 4'd1;
                seq_state     <= S_ADMIT_CHECK;
              end
              default: begin
                seq_owner     <= alloc_owner;
                seq_slot      <= alloc_slot[alloc_owner];
                alloc_pointer <= alloc_owner + 4'd1;
                seq_state     <= S_ALLOC_CHECK;
              end
            endcase
          end

        S_REQUEST:
          if (request_verdict != 8'd0) begin
            seq_note  <= make_note(ERROR, request_owner, request_tag, request_verdict, {8'd0, request_length});
            seq_state <= S_NOTE;
          end else begin
            open_valid     <= 1'b1;
            open_slot      <= free_slot;
            open_host_tag  <= request_tag;
            open_initiator <= request_owner;
            open_class     <= 1'b0;
            open_length    <= request_length[17:0];
            seq_state      <= S_IDLE;
          end

        S_ABORT_READ:
          seq_state <= S_ABORT;

        S_ABORT:
          if (abort_now) begin
            seq_note  <= make_note(ERROR, key_owner[seq_slot], key_tag[seq_slot], seq_code, 32'(seq_bytes));
            seq_state <= S_NOTE;
          end else
            seq_state <= S_IDLE;

        S_FINISH_READ: begin
          seq_commit <= state[seq_slot] == CLOSE_COMMIT && !failed[seq_slot];
          seq_state  <= S_FINISH;
        end

        S_FINISH:
          if (splice_ready) begin
            close_head <= close_head + 5'd1;
            if (seq_commit) begin
              seq_note  <= make_note(COMMIT, seq_owner, key_tag[seq_slot], 8'd0, 32'(seq_bytes));
              seq_state <= S_NOTE;
            end else if (state[seq_slot] == CLOSE_COMMIT) begin
              seq_note  <= make_note(ERROR, seq_owner, key_tag[seq_slot], PORT_DOWN, 32'(seq_bytes));
              seq_state <= S_NOTE;
            end else
              seq_state <= S_IDLE;
          end

        S_ADMIT_CHECK:
          if (!admit_live || state[seq_slot] != PENDING || !accepting || !cap_ok)
            seq_state <= S_IDLE;
          else
            seq_state <= S_ADMIT_ASK;

        S_ADMIT_ASK:
          seq_state <= S_ADMIT_WAIT;

        S_ADMIT_WAIT:
          seq_state <= S_IDLE;

        S_ALLOC_CHECK:
          if (allocating[seq_owner] && allocating_live[seq_owner] && ahead_ok_q[seq_owner] && accepting)
            seq_state <= S_ALLOC_ASK;
          else
            seq_state <= S_IDLE;

        S_ALLOC_ASK:
          seq_state <= S_ALLOC_WAIT;

        S_ALLOC_WAIT:
          if (alloc_ok) begin
            seq_page  <= alloc_page;
            seq_state <= S_LINK;
          end else
            seq_state <= S_IDLE;

        S_LINK:
          if (link_ready) begin
            seq_note  <= make_note(GRANT, seq_owner, key_tag[seq_slot], 8'd0,
                                   grant_complete ? 32'(seq_bytes) : {14'd0, alloc_count[seq_owner] + 6'd1, 12'd0});
            seq_state <= S_NOTE;
          end

        S_NOTE:
          if (note_space)
            seq_state <= S_IDLE;

        default:
          seq_state <= S_IDLE;
      endcase
    end

  //--------------------------------------------------------------------------
  // record updates

  logic [3:0] abort_owner, free_owner;
  logic       pending_pop;
  logic       timeout_tick;
  logic [31:0] timeout_count, timeout_half;
  logic [SLOT_W-1:0] fail_slot;

  assign abort_owner  = key_owner[seq_slot];
  assign free_owner   = key_owner[slot_free_slot];
  assign admit_live   = pending_any[seq_owner] && !allocating[seq_owner];
  assign pending_pop  = (seq_state == S_ADMIT_CHECK && admit_live && state[seq_slot] != PENDING) || admitted_now;
  assign timeout_half = (data_timeout >> 1) + 32'(data_timeout[0]);
  assign timeout_tick = data_timeout != 32'd0 && timeout_count + 32'd1 >= timeout_half;
  assign fail_slot    = done_id[ID_W-1 -: SLOT_W];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      timeout_count <= '0;
    else
      timeout_count <= timeout_tick ? 32'd0 : timeout_count + 32'd1;

  // slot state and flags
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      key_valid       <= '0;
      was_committed   <= '0;
      admitted        <= '0;
      fully_allocated <= '0;
      granted         <= '0;
      failed          <= '0;
      pending_listed  <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        state[s]     <= FREE;
        key_owner[s] <= '0;
        key_tag[s]   <= '0;
        age[s]       <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (mass_abort && (state[s] == PENDING || state[s] == OPEN))
          state[s] <= ABORT;
        else if (slot_write && slot_write_index == 6'(s))
          state[s] <= slot_write_state;
        else if (parse_done && parse_slot == 6'(s))
          state[s] <= DONE;
        else if (slot_free_valid && slot_free_slot == 6'(s) && state[s] == COMMITTED)
          state[s] <= FREE;

        if (request_taken && key_match[s])
          key_valid[s] <= 1'b0;

        if ((parse_age_clear && parse_slot == 6'(s)) || (seq_age_clear && seq_slot == 6'(s)))
          age[s] <= '0;
        else if (timeout_tick && state[s] == OPEN && granted[s] && age[s] != 2'd3)
          age[s] <= age[s] + 2'd1;
      end

      if (mass_abort)
        pending_listed <= '0;

      if (request_taken) begin
        key_valid[free_slot]       <= 1'b1;
        key_owner[free_slot]       <= request_owner;
        key_tag[free_slot]         <= request_tag;
        was_committed[free_slot]   <= 1'b0;
        admitted[free_slot]        <= 1'b0;
        fully_allocated[free_slot] <= 1'b0;
        granted[free_slot]         <= 1'b0;
        failed[free_slot]          <= 1'b0;
        pending_listed[free_slot]  <= 1'b1;
        age[free_slot]             <= '0;
      end

      if (pending_pop)
        pending_listed[seq_slot] <= 1'b0;
      if (admitted_now)
        admitted[seq_slot] <= 1'b1;
      if (grant_issued)
        granted[seq_slot] <= 1'b1;
      if (grant_complete)
        fully_allocated[seq_slot] <= 1'b1;
      if (finish_now)
        was_committed[seq_slot] <= seq_commit;
      if (done_valid && done_fail)
        failed[fail_slot] <= 1'b1;
    end

  always_ff @(posedge clk)
    if (request_taken)
      length_mem[free_slot] <= 15'(request_length[17:2] - 16'd1);

  always_ff @(posedge clk)
    if (request_taken && pending_any[request_owner])
      next_pending[pending_tail[request_owner]] <= free_slot;

  // owner lists, allocation and reservations
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending_any     <= '0;
      allocating      <= '0;
      allocating_live <= '0;
      port_reserved   <= '0;
      busy_count      <= '0;
      shortfall_sum   <= '0;
      slot_pointer    <= '0;
      for (int o = 0; o < INITIATORS; o++) begin
        pending_head[o] <= '0;
        pending_tail[o] <= '0;
        alloc_slot[o]   <= '0;
        alloc_count[o]  <= '0;
        reserved[o]     <= '0;
        slot_count[o]   <= '0;
      end
    end else begin
      shortfall_sum <= shortfall_next;

      if (mass_abort) begin
        pending_any     <= '0;
        allocating_live <= '0;
      end

      if (request_taken) begin
        slot_pointer                <= free_slot + 6'd1;
        pending_tail[request_owner] <= free_slot;
        pending_any[request_owner]  <= 1'b1;
        if (!pending_any[request_owner])
          pending_head[request_owner] <= free_slot;
      end

      if (pending_pop) begin
        pending_head[seq_owner] <= next_pending[seq_slot];
        if (pending_tail[seq_owner] == seq_slot)
          pending_any[seq_owner] <= 1'b0;
      end

      if (admitted_now) begin
        allocating[seq_owner]      <= 1'b1;
        allocating_live[seq_owner] <= 1'b1;
        alloc_slot[seq_owner]      <= seq_slot;
        alloc_count[seq_owner]     <= '0;
        reserved[seq_owner]        <= reserved[seq_owner] + 10'(seq_pages);
        port_reserved              <= port_reserved + 10'(seq_pages);
      end

      if (grant_issued) begin
        alloc_count[seq_owner] <= alloc_count[seq_owner] + 6'd1;
        if (grant_complete)
          allocating[seq_owner] <= 1'b0;
      end

      if (abort_now && allocating[abort_owner] && alloc_slot[abort_owner] == seq_slot)
        allocating_live[abort_owner] <= 1'b0;

      if (finish_now) begin
        if (allocating[seq_owner] && alloc_slot[seq_owner] == seq_slot)
          allocating[seq_owner] <= 1'b0;
        if (admitted[seq_slot]) begin
          reserved[seq_owner] <= reserved[seq_owner] - 10'(seq_pages);
          port_reserved       <= port_reserved - 10'(seq_pages);
        end
      end

      // slot counts: taken by a request, given back by an abort or by the
      // page map once a committed transfer has drained
      for (int o = 0; o < INITIATORS; o++)
        slot_count[o] <= slot_count[o]
                         + 7'(request_taken && request_owner == 4'(o))
                         - 7'(finish_now && !seq_commit && seq_owner == 4'(o))
                         - 7'(slot_free_valid && state[slot_free_slot] == COMMITTED && free_owner == 4'(o));
      busy_count <= busy_count + 7'(request_taken) - 7'(finish_now && !seq_commit)
                    - 7'(slot_free_valid && state[slot_free_slot] == COMMITTED);
    end

  // page pool
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pool_valid <= '0;
      pool_ahead <= '0;
      for (int e = 0; e < POOL_ENTRIES; e++) begin
        pool_slot[e]  <= '0;
        pool_owner[e] <= '0;
        pool_index[e] <= '0;
        pool_page[e]  <= '0;
      end
    end else begin
      for (int e = 0; e < POOL_ENTRIES; e++) begin
        if (write_en && position[9:0] == 10'd0 && page_hit[e])
          pool_ahead[e] <= 1'b0;
        if (push && page_end && page_hit[e])
          pool_valid[e] <= 1'b0;
        if (pool_clear && pool_slot[e] == seq_slot)
          pool_valid[e] <= 1'b0;
      end
      if (pool_insert) begin
        pool_valid[pool_free_entry] <= 1'b1;
        pool_ahead[pool_free_entry] <= 1'b1;
        pool_slot[pool_free_entry]  <= seq_slot;
        pool_owner[pool_free_entry] <= seq_owner;
        pool_index[pool_free_entry] <= alloc_count[seq_owner][4:0];
        pool_page[pool_free_entry]  <= seq_page;
      end
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (parse_state == P_DATA_CHECK && data_verdict == 8'd0 && parse_received[6:0] != 7'd0)
      assert (partial_hit) else $error("wb_xfer_engine %0d: slot %0d has no partial stripe", PORT, parse_slot);
`endif

endmodule
