// Unit bench for one transfer engine behind the ingress crossbar
//
// The engine sits on crossbar port PORT with behavioural neighbours: a host
// that sends transport frames on the MAC receive stream and reads notify
// frames, an allocator, a rebalancer, a page map with a drain, and eight
// HyperRAM channel write ports. A test is chosen with +test=NAME.

module wb_xfer_engine_tb;
  import wb_pkg::*;

  import "DPI-C" function void exit(input int status);

  localparam int PORT = 1;
  localparam int ID_W = SLOT_W + 7;
  localparam int STRIPE_WORDS = 128;

  // notify kinds and error codes
  localparam int GRANT = 1, COMMITTED = 2, ERROR = 3, REPLY = 4;
  localparam int BAD_REQUEST = 1, TAG_BUSY = 2, UNKNOWN_TAG = 3, OUT_OF_RANGE = 4, OFFSET_GAP = 5,
                 TIMEOUT = 6, PORT_DOWN = 7, NO_SLOT = 8, NO_BUFFER = 9;

  // ---------------------------------------------------------------------
  // clock and state inputs

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10ns clk = ~clk;

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  logic                  port_up = 1'b1;
  logic                  link_up = 1'b1;
  logic                  path_up = 1'b1;
  logic                  pool_ready = 1'b0;
  logic [INITIATORS-1:0] owner_enable = 16'hFFFF;
  logic [31:0]           data_timeout = '0;

  // ---------------------------------------------------------------------
  // engine and crossbar

  logic        rx_valid = 1'b0, rx_first = 1'b0, rx_last = 1'b0;
  logic        rx_ready;
  logic [31:0] rx_data = '0;
  logic [1:0]  rx_bytes = '0;
  logic        tx_valid, tx_first, tx_last;
  logic        tx_ready = 1'b0;
  logic [31:0] tx_data;
  logic [1:0]  tx_bytes;

  logic              alloc_req;
  logic              alloc_ok = 1'b0;
  logic [PAGE_W-1:0] alloc_page = '0;

  logic                          admit_req, admit_class;
  logic [3:0]                    admit_initiator;
  logic [5:0]                    admit_pages;
  logic                          admit_ok = 1'b0, admit_deny = 1'b0;
  logic [INITIATORS*CLASSES-1:0] demand;
  logic                          cancel_valid, cancel_class;
  logic [3:0]                    cancel_initiator;
  logic [5:0]                    cancel_pages;

  logic              open_valid, open_class;
  logic [SLOT_W-1:0] open_slot;
  logic [7:0]        open_host_tag;
  logic [3:0]        open_initiator;
  logic [17:0]       open_length;
  logic              link_valid;
  logic [SLOT_W-1:0] link_slot;
  logic [PAGE_W-1:0] link_page;
  logic              link_ready = 1'b0;
  logic              commit_valid, abort_valid;
  logic [SLOT_W-1:0] commit_slot, abort_slot;
  logic              splice_ready = 1'b0;
  logic              slot_free_valid = 1'b0;
  logic [SLOT_W-1:0] slot_free_slot = '0;

  logic              stripe_valid, stripe_ready, stripe_last;
  logic [31:0]       stripe_data;
  logic [2:0]        stripe_channel;
  logic [PAGE_W-1:0] stripe_page;
  logic [ID_W-1:0]   stripe_id;
  logic              done_valid, done_fail;
  logic [ID_W-1:0]   done_id;
  logic              committed, aborted;
  logic              clearing;

  logic [7:0] epoch;
  logic       timeout_on;
  wb_xfer_epoch epochs (.*);

  wb_xfer_engine #(.PORT(PORT)) dut (.*);

  logic [PORTS-1:0]           in_valid, in_ready, in_last, xbar_done_valid, xbar_done_fail;
  logic [PORTS*32-1:0]        in_data;
  logic [PORTS*3-1:0]         in_channel;
  logic [PORTS*PAGE_W-1:0]    in_page;
  logic [PORTS*ID_W-1:0]      in_id, xbar_done_id;
  logic [CHANNELS-1:0]        wr_valid, wr_last;
  logic [CHANNELS-1:0]        wr_ready = '0;
  logic [CHANNELS*32-1:0]     wr_data;
  logic [CHANNELS*PAGE_W-1:0] wr_page;
  logic [CHANNELS-1:0]        wr_done_valid = '0;
  logic [CHANNELS-1:0]        channel_down = '0;

  // the engine takes crossbar port PORT, the other ports stay idle
  always_comb begin
    in_valid   = '0;
    in_last    = '0;
    in_data    = '0;
    in_channel = '0;
    in_page    = '0;
    in_id      = '0;
    in_valid[PORT]                 = stripe_valid;
    in_last[PORT]                  = stripe_last;
    in_data[32*PORT +: 32]         = stripe_data;
    in_channel[3*PORT +: 3]        = stripe_channel;
    in_page[PAGE_W*PORT +: PAGE_W] = stripe_page;
    in_id[ID_W*PORT +: ID_W]       = stripe_id;
  end
  assign stripe_ready = in_ready[PORT];
  assign done_valid   = xbar_done_valid[PORT];
  assign done_fail    = xbar_done_fail[PORT];
  assign done_id      = xbar_done_id[ID_W*PORT +: ID_W];

  wb_ingress_xbar xbar (
    .clk, .rst_n, .in_valid, .in_ready, .in_data, .in_last, .in_channel, .in_page, .in_id,
    .done_valid(xbar_done_valid), .done_id(xbar_done_id), .done_fail(xbar_done_fail),
    .wr_valid, .wr_ready, .wr_data, .wr_last, .wr_page, .wr_done_valid, .channel_down
  );

  // ---------------------------------------------------------------------
  // random numbers, the same sequence in every simulator

  bit [31:0] seed = 32'h1234_5678;

  function automatic int unsigned random32();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int pick(int range);
    return (range <= 1) ? 0 : int'(random32() % range);
  endfunction

  function automatic bit chance(int percent);
    return pick(100) < percent;
  endfunction

  function automatic logic [31:0] data_word(int unsigned transfer_seed, int index);
    logic [31:0] value;
    value = 32'(transfer_seed) * 32'h9E37_79B1 ^ 32'(index) * 32'h85EB_CA77;
    value ^= value >> 15;
    value *= 32'h2C1B_3C6D;
    value ^= value >> 13;
    return value;
  endfunction

  // ---------------------------------------------------------------------
  // checks: a check passes when every use of it passed

  string test_name = "sizes";
  int    check_uses [string];
  int    check_errors [string];
  string plant = "";

  // any full stripe waiting in the engine for the crossbar
  function automatic bit stripes_queued();
    for (int b = 0; b < 8; b++)
      if (dut.stripes.buffer_state[b] == 2'd2)
        return 1;
    return 0;
  endfunction

  function automatic void check(bit ok, string name, string detail = "");
    if (!check_uses.exists(name)) begin
      check_uses[name]   = 0;
      check_errors[name] = 0;
    end
    check_uses[name]++;
    if (!ok) begin
      if (check_errors[name] < 5)
        $display("FAILED %s at cycle %0d: %s", name, cycle, detail);
      check_errors[name]++;
    end
  endfunction

  // a check made every cycle reports only its failures
  function automatic void declare(string name);
    if (!check_uses.exists(name)) begin
      check_uses[name]   = 1;
      check_errors[name] = 0;
    end
  endfunction

  initial begin
    declare("an initiator's admitted but unallocated pages stay within one transfer");
    declare("journal class demand stays low");
    declare("counter pulses come with their splice");
    declare("at most 24 pages allocated ahead of the data");
    declare("a second ahead page leaves every idle leaf its kept page");
    declare("page held for a whole stripe");
    declare("stripes are 128 words with wr_last on the last");
  end

  // ---------------------------------------------------------------------
  // host's view of a transfer, also used by the stand-ins

  class Transfer;
    int id;
    int initiator, tag, length, pages;
    int unsigned seed;
    int slot = -1;
    bit opened, admitted, closed, committed_splice, aborted_splice;
    bit doomed;                  // the test expects an abort, so its pages stop counting ahead
    int links;
    int page_list [$];
    bit touched [32];
    int granted, grants_seen, sent;
    bit commit_seen;
    int error_code = -1;
    int error_value;
    longint last_activity;
    longint opened_at = -1, first_grant_at = -1;
    int written [256];
    bit done [256];
    int stripe_failures;

    function new(int id, int initiator, int tag, int length);
      this.id        = id;
      this.initiator = initiator;
      this.tag       = tag;
      this.length    = length;
      this.pages     = (length + PAGE_BYTES - 1) / PAGE_BYTES;
      this.seed      = 32'(id) * 32'h0101_0101 + 32'h5151;
    endfunction

    function int touched_pages();
      int n = 0;
      for (int i = 0; i < 32; i++)
        n += int'(touched[i]);
      return n;
    endfunction

    function int stripes_needed(int page);
      int bytes = length - PAGE_BYTES * page;
      if (bytes > PAGE_BYTES)
        bytes = PAGE_BYTES;
      return (bytes + STRIPE_BYTES - 1) / STRIPE_BYTES;
    endfunction
  endclass

  int      transfer_count = 0;
  Transfer transfers [$];
  Transfer known [int];          // latest transfer of each initiator and tag
  Transfer opened_by_slot [SLOTS];
  Transfer page_owner [int];
  int      page_index [int];

  function automatic int key_of(int initiator, int tag);
    return initiator * 256 + tag;
  endfunction

  function automatic Transfer new_transfer(int initiator, int tag, int length);
    Transfer t = new(transfer_count, initiator, tag, length);
    transfer_count++;
    transfers.push_back(t);
    return t;
  endfunction

  // ---------------------------------------------------------------------
  // frame source: the MAC's receive stream

  typedef byte unsigned frame_t [$];

  logic [47:0] host_address = 48'h0A_11_22_33_44_55;
  logic [47:0] notify_address = 48'h0A_11_22_33_44_55;   // last valid source sent
  int          rx_gap_percent = 0;
  bit          rx_busy = 0;

  class Frame;
    byte unsigned bytes [$];
    bit           valid_transport = 1;
    Transfer      data_transfer;
    int           data_offset;
    int           header_wait;     // cycles rx_ready stays low after the header

    function void header(int frame_type, int count, logic [47:0] source);
      for (int i = 0; i < 6; i++)
        bytes.push_back(8'h20 + 8'(i));
      for (int i = 5; i >= 0; i--)
        bytes.push_back(source[8*i +: 8]);
      bytes.push_back(8'h88);
      bytes.push_back(8'hB5);
      bytes.push_back(8'(8'h10 | frame_type));
      bytes.push_back(8'(count));
      for (int i = 2; i < 24; i++)
        bytes.push_back(8'h00);
    endfunction

    function void set_byte(int transport_index, int value);
      bytes[14 + transport_index] = 8'(value);
    endfunction

    function void entry(int initiator, int traffic_class, int tag, int length);
      bytes.push_back(8'(initiator << 4 | traffic_class));
      bytes.push_back(8'(tag));
      bytes.push_back(8'(length >> 16));
      bytes.push_back(8'(length >> 8));
      bytes.push_back(8'(length));
      bytes.push_back(8'h00);
      bytes.push_back(8'h00);
      bytes.push_back(8'h00);
    endfunction

    // request in transport bytes 16 to 23
    function void header_request(int initiator, int traffic_class, int tag, int length);
      set_byte(2, 8'h80);
      set_byte(16, initiator << 4 | traffic_class);
      set_byte(17, tag);
      set_byte(18, length >> 16);
      set_byte(19, length >> 8);
      set_byte(20, length);
    endfunction

    function void data_header(int initiator, int tag, int offset, int length);
      set_byte(3, initiator << 4);
      set_byte(4, tag);
      set_byte(5, offset >> 16);
      set_byte(6, offset >> 8);
      set_byte(7, offset);
      set_byte(8, length >> 8);
      set_byte(9, length);
    endfunction

    function void pad();
      while (bytes.size() < 60)
        bytes.push_back(8'h00);
    endfunction
  endclass

  // Drive one frame. Words are set up after the falling edge and move on the
  // rising edge when rx_ready is high.
  task automatic send_frame(Frame frame);
    int words;
    frame.pad();
    words = (frame.bytes.size() + 3) / 4;
    while (rx_busy)
      @(negedge clk);
    rx_busy = 1;
    for (int w = 0; w < words; w++) begin
      logic [31:0] word;
      word = '0;
      for (int j = 0; j < 4; j++)
        if (4 * w + j < frame.bytes.size())
          word[8*j +: 8] = frame.bytes[4*w + j];
      while (chance(rx_gap_percent)) begin
        rx_valid = 1'b0;
        @(negedge clk);
      end
      rx_valid = 1'b1;
      rx_data  = word;
      rx_first = w == 0;
      rx_last  = w == words - 1;
      rx_bytes = 2'(frame.bytes.size() % 4);
      #1ns;
      while (!rx_ready) begin
        if (w == 10)
          frame.header_wait++;
        @(negedge clk);
        #1ns;
      end
      // a page counts as written from its first payload word on
      if (frame.data_transfer != null && 4 * w + 3 >= 38) begin
        int first_byte = 4 * w - 38 + frame.data_offset;
        for (int b = first_byte; b < first_byte + 4; b++)
          if (b >= frame.data_offset && b % PAGE_BYTES == 0 && b / PAGE_BYTES < 32
              && b < frame.data_offset + frame.bytes.size() - 38 && plant != "no_touch")
            frame.data_transfer.touched[b / PAGE_BYTES] = 1'b1;
      end
      @(negedge clk);
    end
    rx_valid = 1'b0;
    rx_first = 1'b0;
    rx_last  = 1'b0;
    if (frame.valid_transport)
      notify_address = host_address;
    if (frame.data_transfer != null)
      frame.data_transfer.last_activity = cycle;
    rx_busy = 0;
  endtask

  task automatic send_requests(Transfer list [$], int traffic_class = 0);
    Frame frame = new();
    frame.header(2, list.size(), host_address);
    foreach (list[i])
      frame.entry(list[i].initiator, traffic_class, list[i].tag, list[i].length);
    foreach (list[i])
      known[key_of(list[i].initiator, list[i].tag)] = list[i];
    send_frame(frame);
  endtask

  task automatic send_request(Transfer t);
    Transfer list [$];
    list.push_back(t);
    send_requests(list);
  endtask

  // a request entry that is expected to be refused, by its fields only
  bit class_one_asked [int];

  task automatic send_raw_request(int initiator, int traffic_class, int tag, int length);
    Frame frame = new();
    class_one_asked[key_of(initiator, tag)] = traffic_class[0];
    frame.header(2, 1, host_address);
    frame.entry(initiator, traffic_class, tag, length);
    send_frame(frame);
  endtask

  task automatic send_queries(int initiators [$], int tags [$]);
    Frame frame = new();
    frame.header(3, initiators.size(), host_address);
    foreach (initiators[i])
      frame.entry(initiators[i], 0, tags[i], 0);
    send_frame(frame);
  endtask

  // A data frame. The payload comes from the transfer's pattern, and
  // header_length can differ from the payload to test the length checks.
  task automatic send_data(Transfer t, int offset, int length, Transfer rider = null,
                           int header_length = -1);
    Frame frame = new();
    frame.header(1, 0, host_address);
    frame.data_header(t.initiator, t.tag, offset, header_length < 0 ? length : header_length);
    if (rider != null) begin
      frame.header_request(rider.initiator, 0, rider.tag, rider.length);
      known[key_of(rider.initiator, rider.tag)] = rider;
    end
    for (int w = 0; w < length / 4; w++) begin
      logic [31:0] word = data_word(t.seed, offset / 4 + w);
      for (int j = 0; j < 4; j++)
        frame.bytes.push_back(word[8*j +: 8]);
    end
    frame.data_transfer = t;
    frame.data_offset   = offset;
    send_frame(frame);
  endtask

  // ---------------------------------------------------------------------
  // notify sink

  typedef struct {
    int     kind, initiator, traffic_class, tag, code;
    longint value;
    longint at;
    bit     used;
  } note_t;

  note_t notes [$];
  int    tx_stall_percent = 0;
  bit    notify_while_down = 0;
  byte unsigned tx_bytes_seen [$];
  bit    tx_open = 0;
  bit    tx_while_down = 0;
  int    notify_frames = 0;

  always @(negedge clk)
    tx_ready <= !chance(tx_stall_percent);

  task automatic parse_notify();
    int count, expected_bytes;
    byte unsigned f [$];
    f = tx_bytes_seen;
    notify_frames++;
    count = f.size() > 15 ? int'(f[15]) : 0;
    expected_bytes = 38 + 8 * count < 60 ? 60 : 38 + 8 * count;
    check(f.size() == expected_bytes, "notify frame length",
          $sformatf("%0d bytes for %0d entries", f.size(), count));
    if (f.size() < 38)
      return;
    if (plant == "notify_header")
      f[14] = 8'h19;
    begin
      logic [47:0] destination, source;
      for (int i = 0; i < 6; i++) begin
        destination = {destination[39:0], f[i]};
        source      = {source[39:0], f[6 + i]};
      end
      check(destination == notify_address, "notify destination is the host's last source",
            $sformatf("%h", destination));
      check(source == {40'h02_57_42_00_00, 8'(PORT)}, "notify source address", $sformatf("%h", source));
    end
    check(f[12] == 8'h88 && f[13] == 8'hB5 && f[14] == 8'h18, "notify EtherType and version_type",
          $sformatf("%h %h %h", f[12], f[13], f[14]));
    check(count >= 1 && count <= 16, "notify entry count", $sformatf("%0d", count));
    begin
      bit zero = 1;
      for (int i = 16; i < 38; i++)
        zero &= f[i] == 8'h00;
      for (int i = 38 + 8 * count; i < f.size(); i++)
        zero &= f[i] == 8'h00;
      check(zero, "notify header bytes and padding are zero");
    end
    for (int e = 0; e < count && 38 + 8 * e + 8 <= f.size(); e++) begin
      note_t note;
      int base = 38 + 8 * e;
      note.kind      = f[base];
      note.initiator = f[base + 1] >> 4;
      note.traffic_class = f[base + 1] & 8'h01;
      note.tag       = f[base + 2];
      note.code      = f[base + 3];
      note.value     = {f[base + 4], f[base + 5], f[base + 6], f[base + 7]};
      note.at        = cycle;
      note.used      = 0;
      if (plant == "grant_value" && note.kind == GRANT && note.value > PAGE_BYTES)
        note.value -= PAGE_BYTES;
      if (plant == "error_code" && note.kind == ERROR)
        note.code = note.code == 9 ? 1 : note.code + 1;
      if (plant == "reply_code" && note.kind == REPLY)
        note.code = (note.code + 1) % 6;
      if (plant == "class_bit" && note.kind == GRANT)
        note.traffic_class = 1;
      check((f[base + 1] & 8'h0E) == 0 && (note.traffic_class == 0
                                           || class_one_asked.exists(key_of(note.initiator, note.tag))
                                              && class_one_asked[key_of(note.initiator, note.tag)]),
            "notify initiator byte has class 0 unless class 1 was asked");
      if (tx_while_down)
        check(note.kind == ERROR && note.code == PORT_DOWN, "a notify frame sent while the port is down holds only refusals",
              $sformatf("kind %0d code %0d", note.kind, note.code));
      take_note(note);
    end
  endtask

  always @(posedge clk) begin
    if (tx_valid && tx_ready) begin
      if (tx_first) begin
        tx_bytes_seen.delete();
        tx_open = 1;
        tx_while_down = !port_up || plant == "down_notes";
      end
      if (tx_open)
        for (int j = 0; j < (tx_last && tx_bytes != 0 ? int'(tx_bytes) : 4); j++)
          tx_bytes_seen.push_back(tx_data[8*j +: 8]);
      if (tx_last && tx_open) begin
        tx_open = 0;
        parse_notify();
      end
    end
  end

  // Grants and commits are checked against the transfer as they arrive;
  // errors and replies wait for the test to claim them.
  // A member of a transfer that may be null is read only under an if,
  // because the simulator may evaluate both sides of && on a null handle.
  function automatic void take_note(note_t note);
    Transfer t;
    int key = key_of(note.initiator, note.tag);
    bit open_now = 0, committed_now = 0;
    t = known.exists(key) ? known[key] : null;
    if (t != null) begin
      open_now      = t.opened && !t.closed;
      committed_now = t.committed_splice && !t.commit_seen && note.value == longint'(t.length);
    end
    case (note.kind)
      GRANT: begin
        longint expected;
        check(open_now && note.code == 0 && note.traffic_class == 0,
              "grant for an open transfer",
              $sformatf("initiator %0d tag %0d", note.initiator, note.tag));
        if (t != null) begin
          expected = longint'(PAGE_BYTES) * (t.grants_seen + 1);
          if (expected > t.length)
            expected = t.length;
          check(note.value == expected, "grant value is cumulative over whole pages",
                $sformatf("initiator %0d tag %0d: %0d after %0d grants of %0d bytes, expected %0d",
                          note.initiator, note.tag, note.value, t.grants_seen, t.length, expected));
          check(t.links > t.grants_seen, "a grant follows the link of its page",
                $sformatf("%0d links, grant %0d", t.links, t.grants_seen + 1));
          check(t.admitted, "a grant follows the admission");
          if (t.grants_seen == 0)
            t.first_grant_at = cycle;
          t.grants_seen++;
          t.granted = int'(note.value);
          t.last_activity = cycle;
        end
        note.used = 1;
      end
      COMMITTED: begin
        check(committed_now && note.code == 0 && note.traffic_class == 0, "committed notify after the commit splice",
              $sformatf("initiator %0d tag %0d value %0d", note.initiator, note.tag, note.value));
        if (t != null)
          t.commit_seen = 1;
        note.used = 1;
      end
      ERROR: begin
        // codes 1, 2, 3 and 8 answer a request or a frame, not the open transfer
        if (open_now && note.code inside {[4:7], 9})
          if (t.error_code < 0) begin
            t.error_code  = note.code;
            t.error_value = int'(note.value);
          end
      end
      REPLY: ;
      default:
        check(0, "notify kind is 1 to 4", $sformatf("kind %0d", note.kind));
    endcase
    notes.push_back(note);
  endfunction

  // wait for a notify entry of this kind, initiator and tag, and claim it
  task automatic expect_note(string name, int kind, int initiator, int tag, int code, longint value,
                             int cycles = 4000, int traffic_class = 0);
    longint start = cycle;
    bit found = 0;
    while (!found && cycle - start < cycles) begin
      foreach (notes[i])
        if (!found && !notes[i].used && notes[i].kind == kind && notes[i].initiator == initiator
            && notes[i].tag == tag) begin
          notes[i].used = 1;
          found = 1;
          check(notes[i].code == code && notes[i].value == value && notes[i].traffic_class == traffic_class, name,
                $sformatf("kind %0d initiator %0d tag %0d: code %0d value %0d class %0d, expected code %0d value %0d class %0d",
                          kind, initiator, tag, notes[i].code, notes[i].value, notes[i].traffic_class,
                          code, value, traffic_class));
        end
      if (!found)
        @(negedge clk);
    end
    if (!found)
      check(0, name, $sformatf("no notify of kind %0d for initiator %0d tag %0d within %0d cycles",
                               kind, initiator, tag, cycles));
  endtask

  function automatic bit note_waiting(int kind, int initiator, int tag);
    foreach (notes[i])
      if (!notes[i].used && notes[i].kind == kind && notes[i].initiator == initiator && notes[i].tag == tag)
        return 1;
    return 0;
  endfunction

  // ---------------------------------------------------------------------
  // allocator stand-in: one page a request, answered in the next cycle

  int          free_pages [$];
  bit          page_out [PAGES];
  int          alloc_refuse_percent = 0;
  bit          alloc_hold = 0;
  int          unlinked_page = -1;
  logic [3:0]  up_history = '0;
  int          allocations = 0;

  always @(posedge clk)
    up_history <= {up_history[2:0], port_up && link_up && path_up && pool_ready};

  always @(posedge clk) begin
    alloc_ok <= 1'b0;
    if (alloc_req && rst_n) begin
      check(up_history != 0, "no allocation while the port, link or path is down or the pool not ready");
      check(unlinked_page < 0, "one allocate at a time, each page linked before the next");
      if (!alloc_hold && free_pages.size() > 0 && !chance(alloc_refuse_percent)) begin
        automatic int page = free_pages.pop_front();
        alloc_ok      <= 1'b1;
        alloc_page    <= PAGE_W'(page);
        page_out[page] = 1'b1;
        unlinked_page  = page;
        allocations++;
      end
    end
  end

  // ---------------------------------------------------------------------
  // rebalancer stand-in: admit or deny in the next cycle, and the port cap

  int     deny_mask = 0;          // initiators denied
  int     deny_count [16];        // further denials before an admit
  int     admit_asks [16];
  int     admitted_pages [16], cancelled_pages [16], linked_pages [16];
  int     cancels_expected [$];   // initiator * 64 + pages
  int     cancels_seen [$];

  // The page map stand-in records the abort splice at the same clock edge as
  // the cancel, so cancels are matched at the falling edge to stay clear of
  // the order in which the two processes run.
  always @(negedge clk)
    while (cancels_seen.size() > 0) begin
      automatic int seen = cancels_seen.pop_front();
      automatic int match = -1;
      foreach (cancels_expected[k])
        if (match < 0 && cancels_expected[k] == seen)
          match = k;
      check(match >= 0, "cancel carries the initiator and the unallocated pages of an abort",
            seen < 0 ? "class 1" : $sformatf("initiator %0d pages %0d", seen / 64, seen % 64));
      if (match >= 0)
        cancels_expected.delete(match);
    end
  longint last_admit_ok = -100;
  int     phantom_pages = 0;

  function automatic int pages_held(int initiator);
    int n = initiator < 0 && phantom_pages > 0 ? phantom_pages : 0;
    foreach (transfers[i])
      if (transfers[i].admitted && !transfers[i].closed && (initiator < 0 || transfers[i].initiator == initiator))
        n += transfers[i].pages;
    if (initiator == 0)
      n += phantom_pages;
    return n;
  endfunction

  // the oldest opened transfer of the initiator still waiting for admission
  function automatic Transfer admission_head(int initiator);
    Transfer head = null;
    foreach (transfers[i])
      if (head == null && transfers[i].opened && !transfers[i].closed && !transfers[i].admitted
          && transfers[i].initiator == initiator && !(transfers[i].doomed && transfers[i].error_code >= 0))
        head = transfers[i];
    return head;
  endfunction

  always @(posedge clk) begin
    admit_ok   <= 1'b0;
    admit_deny <= 1'b0;
    if (admit_req && rst_n) begin
      automatic int i = admit_initiator;
      automatic int n = admit_pages;
      automatic int total = pages_held(-1);
      automatic int own = pages_held(i);
      automatic int own_short = 32 - own < 0 ? 0 : 32 - own;
      automatic int short_sum = 0;
      bit admit;
      for (int o = 0; o < INITIATORS; o++) begin
        automatic int held = pages_held(o);
        short_sum += 32 - held < 0 ? 0 : 32 - held;
      end
      check(up_history != 0, "no admission while the port, link or path is down or the pool not ready");
      check(n >= 1 && n <= 32 && !admit_class && owner_enable[i], "admission request fields",
            $sformatf("initiator %0d pages %0d class %0d", i, n, admit_class));
      check(total + n <= PORT_CAP && (n <= own_short || total + short_sum - own_short + n <= PORT_CAP),
            "admission inside the port cap and the other initiators' floors",
            $sformatf("initiator %0d asks %0d with R %0d, r %0d, S %0d", i, n, total, own, short_sum));
      admit_asks[i]++;
      admit = !deny_mask[i] && deny_count[i] == 0;
      if (deny_count[i] > 0)
        deny_count[i]--;
      if (admit) begin
        automatic Transfer head = admission_head(i);
        admit_ok <= 1'b1;
        check(head != null && head.pages == n, "admission asks for the head's whole page count",
              $sformatf("initiator %0d asked %0d pages, head %s", i, n,
                        head == null ? "none" : $sformatf("tag %0d of %0d pages", head.tag, head.pages)));
        if (head != null) begin
          foreach (transfers[k])
            if (transfers[k].opened && !transfers[k].closed && transfers[k].initiator == i
                && transfers[k].admitted && transfers[k].links < transfers[k].pages && !transfers[k].doomed)
              check(0, "an initiator's next transfer is admitted only when the previous has all its pages",
                    $sformatf("initiator %0d tag %0d admitted while tag %0d has %0d of %0d pages", i, head.tag,
                              transfers[k].tag, transfers[k].links, transfers[k].pages));
          head.admitted = 1;
          head.last_activity = cycle;
        end
        admitted_pages[i] += n;
      end else
        admit_deny <= 1'b1;
    end

    if (cancel_valid && rst_n) begin
      cancels_seen.push_back(cancel_class ? -1 : 64 * int'(cancel_initiator) + int'(cancel_pages));
      cancelled_pages[cancel_initiator] += cancel_pages;
    end

    for (int o = 0; o < INITIATORS; o++) begin
      automatic int unused = admitted_pages[o] - linked_pages[o] - cancelled_pages[o];
      if (unused < 0 || unused > 32)
        check(0, "an initiator's admitted but unallocated pages stay within one transfer",
              $sformatf("initiator %0d: %0d", o, unused));
      if (demand[2*o + 1])
        check(0, "journal class demand stays low");
    end
  end

  // ---------------------------------------------------------------------
  // page map stand-in: opens, links, splices and the drain

  int free_slot_order [$];
  int pm_wait = 0;
  int pm_latency = 0;            // fixed answer delay when above 0
  int drain_delay = 40;
  typedef struct {
    longint due;
    int     slot;
  } drain_t;
  drain_t  drains [$];
  Transfer drain_transfers [$];
  longint last_abort_splice = -100;
  int     commits_done = 0, aborts_done = 0;
  int     committed_pulses = 0, aborted_pulses = 0;
  bit     ahead_check = 1;

  int pages_returned = 0;

  function automatic void return_page(int page);
    check(page_out[page], "every returned page was allocated", $sformatf("page %0d", page));
    page_out[page] = 1'b0;
    page_owner.delete(page);
    page_index.delete(page);
    pages_returned++;
    if (plant != "leak" || pages_returned != 10)
      free_pages.push_back(page);
  endfunction

  function automatic void commit_checks(Transfer t);
    bit all_written = 1, all_done = 1;
    check(t.links == t.pages, "commit after every page is linked",
          $sformatf("tag %0d: %0d of %0d", t.tag, t.links, t.pages));
    check(t.sent == t.length, "commit only after all the data", $sformatf("tag %0d: %0d of %0d", t.tag, t.sent, t.length));
    for (int p = 0; p < t.pages; p++)
      for (int k = 0; k < t.stripes_needed(p); k++) begin
        all_written &= t.written[8*p + k] == 1;
        all_done    &= t.done[8*p + k];
      end
    check(all_written, "every stripe of a committed transfer is written once",
          $sformatf("initiator %0d tag %0d", t.initiator, t.tag));
    check(all_done, "commit only after every stripe's wr_done", $sformatf("initiator %0d tag %0d", t.initiator, t.tag));
    check(t.stripe_failures == 0, "no committed transfer had a failed stripe");
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      link_ready      <= 1'b0;
      splice_ready    <= 1'b0;
      slot_free_valid <= 1'b0;
    end else begin
      link_ready      <= 1'b0;
      splice_ready    <= 1'b0;
      slot_free_valid <= 1'b0;

      // open
      if (open_valid) begin
        automatic int key = key_of(open_initiator, open_host_tag);
        automatic Transfer t = known.exists(key) ? known[key] : null;
        automatic int expected_slot = free_slot_order.size() > 0 ? free_slot_order[0] : -1;
        automatic bit fresh = 0;
        if (t != null)
          fresh = !t.opened && int'(open_length) == t.length;
        check(fresh && !open_class,
              "open matches a request the host sent",
              $sformatf("initiator %0d tag %0d length %0d", open_initiator, open_host_tag, open_length));
        check(int'(open_slot) == expected_slot, "free slots are taken in the order they became free",
              $sformatf("slot %0d, expected %0d", open_slot, expected_slot));
        check(opened_by_slot[open_slot] == null, "a slot is opened only when free", $sformatf("slot %0d", open_slot));
        if (free_slot_order.size() > 0)
          free_slot_order.delete(0);
        if (t != null)
          if (!t.opened) begin
            t.opened    = 1;
            t.slot      = open_slot;
            t.opened_at = cycle;
            opened_by_slot[open_slot] = t;
          end
      end

      // link and splice handshakes
      if (link_valid && link_ready) begin
        automatic Transfer t = opened_by_slot[link_slot];
        automatic bit wants_page = 0;
        if (t != null)
          wants_page = !t.closed && t.admitted && t.links < t.pages;
        check(wants_page, "link to an open admitted transfer",
              $sformatf("slot %0d", link_slot));
        check(int'(link_page) == unlinked_page, "the linked page is the one allocated",
              $sformatf("page %0d, allocated %0d", link_page, unlinked_page));
        unlinked_page = -1;
        if (t != null) begin
          check_shared_ahead(t);
          page_owner[link_page] = t;
          page_index[link_page] = t.links;
          t.page_list.push_back(link_page);
          t.links++;
          linked_pages[t.initiator]++;
        end
        pm_wait = 0;
      end else if ((commit_valid || abort_valid) && splice_ready) begin
        automatic int slot = commit_valid ? commit_slot : abort_slot;
        automatic Transfer t = opened_by_slot[slot];
        automatic bit open_now = 0;
        if (t != null)
          open_now = !t.closed;
        check(!(commit_valid && abort_valid) && open_now, "splice of an open transfer",
              $sformatf("slot %0d", slot));
        if (t != null) begin
          t.closed = 1;
          opened_by_slot[slot] = null;
          if (commit_valid) begin
            drain_t d;
            commit_checks(t);
            t.committed_splice = 1;
            commits_done++;
            d.due  = cycle + longint'(drain_delay);
            d.slot = slot;
            drains.push_back(d);
            drain_transfers.push_back(t);
          end else begin
            t.aborted_splice = 1;
            aborts_done++;
            if (t.admitted && t.links < t.pages)
              cancels_expected.push_back(64 * t.initiator + t.pages - t.links + int'(plant == "cancel"));
            foreach (t.page_list[p])
              return_page(t.page_list[p]);
            free_slot_order.push_back(slot);
            last_abort_splice = cycle;
          end
        end
        pm_wait = 0;
      end else if (link_valid || commit_valid || abort_valid) begin
        // answer three to five cycles after the request
        if (pm_wait == 0)
          pm_wait = pm_latency > 0 ? pm_latency : 3 + pick(3);
        else begin
          pm_wait--;
          if (pm_wait == 0) begin
            if (link_valid)
              link_ready <= 1'b1;
            else
              splice_ready <= 1'b1;
            pm_wait = -1;
          end
        end
      end

      // Drain: a committed slot comes back after drain_delay cycles, never
      // within four cycles of an abort splice so the order of frees is fixed.
      if (drains.size() > 0 && drains[0].due <= cycle && cycle - last_abort_splice > 4) begin
        automatic Transfer t = drain_transfers[0];
        slot_free_valid <= 1'b1;
        slot_free_slot  <= SLOT_W'(drains[0].slot);
        free_slot_order.push_back(drains[0].slot);
        foreach (t.page_list[p])
          return_page(t.page_list[p]);
        drains.delete(0);
        drain_transfers.delete(0);
      end

      if (committed)
        committed_pulses++;
      if (aborted)
        aborted_pulses++;
      if ((committed && !(commit_valid && splice_ready)) || (aborted && !(abort_valid && splice_ready)))
        check(0, "counter pulses come with their splice");
    end
  end

  // Pages allocated ahead of the data: 24 a port, one kept for every leaf,
  // enabled or not, and 8 shared. The engine sees a written page a cycle
  // or more after the host, so the host's count is never the higher one.
  function automatic int ahead_pages(int initiator);
    int n = 0;
    foreach (transfers[i])
      if (transfers[i].opened && !transfers[i].closed && !transfers[i].doomed
          && (initiator < 0 || transfers[i].initiator == initiator))
        for (int p = 0; p < transfers[i].links; p++)
          n += int'(!transfers[i].touched[p]);
    return n;
  endfunction

  always @(posedge clk)
    if (rst_n && ahead_check) begin
      automatic int ahead = ahead_pages(-1) + (unlinked_page >= 0 ? 1 : 0);
      if (ahead > AHEAD_PAGES)
        check(0, "at most 24 pages allocated ahead of the data", $sformatf("%0d ahead", ahead));
    end

  // a page linked to an initiator that already holds ahead pages comes out
  // of the shared part
  function automatic void check_shared_ahead(Transfer t);
    int total = ahead_pages(-1) + 1;
    int idle = 0;
    if (!ahead_check || ahead_pages(t.initiator) == 0)
      return;
    for (int i = 0; i < INITIATORS; i++)
      if (i != t.initiator && (ahead_pages(i) == 0 || plant == "all_idle"))
        idle++;
    check(total + idle <= AHEAD_PAGES, "a second ahead page leaves every idle leaf its kept page",
          $sformatf("initiator %0d: %0d ahead with this page, %0d idle initiators", t.initiator, total, idle));
  endfunction

  // ---------------------------------------------------------------------
  // channel write port stand-ins

  int wr_stall_percent = 0;
  int done_latency = 20;
  bit done_hold = 0;
  logic [31:0] channel_words [CHANNELS][STRIPE_WORDS];
  int          channel_count [CHANNELS];
  int          channel_page [CHANNELS];
  longint      done_due [CHANNELS][$];
  int          done_key [CHANNELS][$];
  int          stripes_taken [CHANNELS];
  int          stripes_written = 0;

  always @(negedge clk)
    for (int c = 0; c < CHANNELS; c++)
      wr_ready[c] <= !chance(wr_stall_percent);

  function automatic void stripe_landed(int channel, int page);
    Transfer t = page_owner.exists(page) ? page_owner[page] : null;
    int index = page_index.exists(page) ? page_index[page] : 0;
    int stripe = (channel - page) & 7;
    bit data_ok = 1;
    string detail = "";
    if (plant == "channel_swap")
      stripe = (channel + 1 - page) & 7;
    check(t != null, "a stripe lands only in a page linked to a transfer", $sformatf("page %0d", page));
    if (t == null)
      return;
    check(stripe < t.stripes_needed(index), "stripe k of page p lands in channel (k + p) mod 8 within the data",
          $sformatf("channel %0d page %0d is stripe %0d of page %0d of a %0d-byte transfer",
                    channel, page, stripe, index, t.length));
    if (plant == "channel_word" && stripes_written == 3)
      channel_words[channel][5] ^= 32'h0000_0100;
    for (int w = 0; w < STRIPE_WORDS; w++) begin
      int byte_offset = PAGE_BYTES * index + STRIPE_BYTES * stripe + 4 * w;
      logic [31:0] expected = byte_offset < t.length ? data_word(t.seed, byte_offset / 4) : 32'd0;
      if (channel_words[channel][w] !== expected && data_ok) begin
        data_ok = 0;
        detail = $sformatf("initiator %0d tag %0d page %0d stripe %0d word %0d: %h, expected %h",
                           t.initiator, t.tag, index, stripe, w, channel_words[channel][w], expected);
      end
    end
    check(data_ok, "stripe data, with zeros after the transfer's last word", detail);
    t.written[8*index + stripe]++;
    stripes_written++;
    if (!channel_down[channel]) begin
      done_due[channel].push_back(cycle + longint'(done_latency) + longint'(pick(8)));
      done_key[channel].push_back(t.id * 256 + 8 * index + stripe);
    end
  endfunction

  always @(posedge clk) begin
    wr_done_valid <= '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (wr_valid[c] && wr_ready[c]) begin
        if (channel_count[c] == 0)
          channel_page[c] = wr_page[PAGE_W*c +: PAGE_W];
        if (int'(wr_page[PAGE_W*c +: PAGE_W]) != channel_page[c])
          check(0, "page held for a whole stripe");
        channel_words[c][channel_count[c] % STRIPE_WORDS] = wr_data[32*c +: 32];
        channel_count[c]++;
        if (wr_last[c] != (channel_count[c] == STRIPE_WORDS))
          check(0, "stripes are 128 words with wr_last on the last",
                $sformatf("channel %0d word %0d last %0d", c, channel_count[c], wr_last[c]));
        if (wr_last[c] || channel_count[c] == STRIPE_WORDS) begin
          stripes_taken[c]++;
          stripe_landed(c, channel_page[c]);
          channel_count[c] = 0;
        end
      end

      if (channel_down[c]) begin
        done_due[c].delete();
        done_key[c].delete();
      end else if (done_due[c].size() > 0 && done_due[c][0] <= cycle && !done_hold) begin
        automatic int key = done_key[c][0];
        wr_done_valid[c] <= 1'b1;
        if (plant != "done_late")
          foreach (transfers[i])
            if (transfers[i].id == key / 256)
              transfers[i].done[key % 256] = 1'b1;
        done_due[c].delete(0);
        done_key[c].delete(0);
      end
    end

    if (done_valid && done_fail) begin
      automatic int slot = done_id[ID_W-1 -: SLOT_W];
      if (opened_by_slot[slot] != null)
        opened_by_slot[slot].stripe_failures++;
    end
  end

  // ---------------------------------------------------------------------
  // host agent: sends a transfer's data as grants arrive

  // frame payloads: fixed at frame_bytes, or random when it is 0
  int frame_bytes = 1476;

  function automatic int frame_size(int limit);
    int size = frame_bytes;
    if (size == 0)
      size = chance(50) ? 1476 : 4 * (1 + pick(369));
    return size < limit ? size : limit;
  endfunction

  // Send data up to stop_at bytes (the length when negative) and, when
  // asked, wait for the commit. A rider request rides in the first frame.
  task automatic stream(Transfer t, int stop_at = -1, bit wait_commit = 1, Transfer rider = null,
                        int cycles = 400000);
    longint start = cycle;
    int limit = stop_at < 0 ? t.length : stop_at;
    while (t.sent < limit && cycle - start < cycles && t.error_code < 0) begin
      if (t.granted > t.sent) begin
        int length = frame_size(t.granted - t.sent < limit - t.sent ? t.granted - t.sent : limit - t.sent);
        send_data(t, t.sent, length, rider);
        rider = null;
        t.sent += length;
      end else
        @(negedge clk);
    end
    while (wait_commit && !t.commit_seen && cycle - start < cycles && t.error_code < 0)
      @(negedge clk);
    if (wait_commit)
      check(t.commit_seen && t.error_code < 0, "transfer commits with its data",
            $sformatf("initiator %0d tag %0d length %0d: sent %0d granted %0d error %0d",
                      t.initiator, t.tag, t.length, t.sent, t.granted, t.error_code));
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  // wait until every transfer is closed and the drain is empty
  task automatic settle(int cycles = 20000);
    longint start = cycle;
    bit busy = 1;
    while (busy && cycle - start < cycles) begin
      busy = drains.size() > 0;
      foreach (transfers[i])
        busy |= transfers[i].opened && !transfers[i].closed;
      @(negedge clk);
    end
    wait_cycles(200);
  endtask

  `include "wb_xfer_engine_tests.svh"
  `include "wb_xfer_engine_tests_limits.svh"
  `include "wb_xfer_engine_tests_bursts.svh"

  // ---------------------------------------------------------------------
  // end of run checks and summary

  task automatic final_checks();
    int open_left = 0, leaked = 0, unclaimed = 0;
    foreach (transfers[i])
      open_left += int'(transfers[i].opened && !transfers[i].closed);
    check(open_left == 0, "every opened transfer is closed at the end", $sformatf("%0d open", open_left));
    for (int p = 0; p < PAGES; p++)
      leaked += int'(page_out[p]);
    check(leaked == 0 && free_pages.size() == PAGES, "no page leaked at the end",
          $sformatf("%0d pages out, %0d in the free list", leaked, free_pages.size()));
    for (int o = 0; o < INITIATORS; o++)
      check(admitted_pages[o] == linked_pages[o] + cancelled_pages[o],
            "every admitted page is allocated or cancelled at the end",
            $sformatf("initiator %0d: admitted %0d linked %0d cancelled %0d", o, admitted_pages[o],
                      linked_pages[o], cancelled_pages[o]));
    check(cancels_expected.size() == 0, "every expected cancel arrived", $sformatf("%0d missing", cancels_expected.size()));
    check(committed_pulses == commits_done && aborted_pulses == aborts_done,
          "one committed or aborted pulse per closed transfer",
          $sformatf("pulses %0d/%0d, splices %0d/%0d", committed_pulses, aborted_pulses, commits_done, aborts_done));
    foreach (notes[i])
      if (!notes[i].used && notes[i].kind != GRANT) begin
        unclaimed++;
        if (unclaimed <= 5)
          $display("unclaimed notify: kind %0d initiator %0d tag %0d code %0d value %0d at cycle %0d",
                   notes[i].kind, notes[i].initiator, notes[i].tag, notes[i].code, notes[i].value, notes[i].at);
      end
    check(unclaimed == 0, "no unexpected error, reply or committed notify", $sformatf("%0d unclaimed", unclaimed));
  endtask

  int    max_cycles = 3_000_000;
  bit    finished = 0;

  task automatic summary();
    int passed = 0, failed = 0;
    foreach (check_uses[name])
      if (check_errors[name] == 0)
        passed++;
      else begin
        failed++;
        $display("FAILED %s (%0d of %0d uses)", name, check_errors[name], check_uses[name]);
      end
    $display("test %s: %0d cycles, %0d notify frames, %0d stripes", test_name, cycle, notify_frames, stripes_written);
    $display("%0d passed, %0d failed", passed, failed);
    exit(failed == 0 ? 0 : 1);
  endtask

  initial begin
    int value;
    if ($value$plusargs("seed=%d", value))
      seed = 32'h1234_5678 ^ 32'(value) * 32'h9E37_79B9;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    if (plant == "cap")
      phantom_pages = 890;

    for (int s = 0; s < SLOTS; s++)
      free_slot_order.push_back(s);
    if (plant == "slot_order") begin
      free_slot_order[0] = 1;
      free_slot_order[1] = 0;
    end
    // pages in a scattered order so that every channel offset comes up
    for (int p = 0; p < PAGES; p++)
      free_pages.push_back((p * 5 + 3) % PAGES);

    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(20);
    pool_ready = 1'b1;

    run_test();
    settle();
    final_checks();
    finished = 1;
    summary();
  end

  // a run that cannot finish fails
  initial begin
    int limit = 3_000_000;
    void'($value$plusargs("max_cycles=%d", limit));
    wait (cycle >= longint'(limit));
    check(finished, "run finishes", $sformatf("stopped after %0d cycles", limit));
    summary();
  end

endmodule
