// Top-level tests: trace, error correction, link and HyperRAM faults

int CK_TRACE_FIRED  = checks.add("trace: trigger fired and capture completed");
int CK_TRACE_SPLIT  = checks.add("trace: one trigger entry, 16,384 less post_events events before it and post_events after");
int CK_TRACE_EVENTS = checks.add("trace: every entry read over USB as the bench saw it, in order, cycle stamps included");
int CK_TRACE_EMPTY  = checks.add("trace: trace_data reads 0 after the last entry");
int CK_ECC_SINGLE   = checks.add("ECC: single-bit error in every protected table corrected and counted");
int CK_ECC_FLAGS    = checks.add("ECC: errors bits set by their events and cleared by writing 1");
int CK_ECC_TRACE    = checks.add("ECC: trace source 5 fires on a corrected error in every table");
int CK_ECC_CLEAR    = checks.add("ECC: errors bit 1 cleared by writing 1 after a free-list double-bit error");
int CK_ECC_DROP     = checks.add("ECC: free-list double-bit error drops one page, counted and flagged");
int CK_ECC_FATAL    = checks.add("ECC: page-map double-bit error flags ECC fatal and every port stops admitting");
int CK_ECC_RESTART  = checks.add("ECC: a core reset clears the fatal state and rebuilds the pool");
int CK_HR_RETRAIN   = checks.add("HyperRAM: every channel retrained whole at full write load");
int CK_HR_CLEAN     = checks.add("HyperRAM: no channel restart, abort or overrun while retraining");
int CK_HR_REACH     = checks.add("HyperRAM: every channel trained on a 1.31 ns eye, path_up high and traffic committed");

// ---------------------------------------------------------------------
// traffic that keeps the ports busy until told to stop

logic [PORTS-1:0] feed_ports;
int               feed_sizes [$] = '{4096, 8704, 4096, 65536};
int               feed_backlog = 6;
int               feed_expected = 0;
int               feed_added [PORTS];
int               feed_initiators = 16;

function automatic int host_pending(int port);
  case (port)
    0: return host[0].transport.count_outcome(PENDING);
    1: return host[1].transport.count_outcome(PENDING);
    2: return host[2].transport.count_outcome(PENDING);
    default: return host[3].transport.count_outcome(PENDING);
  endcase
endfunction

task automatic feed();
  forever begin
    for (int port = 0; port < PORTS; port++)
      while (feed_ports[port] && host_pending(port) < feed_backlog) begin
        void'(add(port, feed_added[port] % feed_initiators, feed_sizes[(feed_added[port] + port) % feed_sizes.size()],
                  feed_expected));
        feed_added[port]++;
      end
    #(5us);
  end
endtask

// one line every +progress_us= microseconds (250), so a stalled run shows where
task automatic fault_progress();
  int interval_us = 250;
  void'($value$plusargs("progress_us=%d", interval_us));
  forever begin
    #(interval_us * 1us);
    $display("%t progress: %0d allocates, %0d releases, %0d commits, %0d aborts, %0d drained, %0d stored, free %0d, window %0d, frames sent %0d %0d %0d %0d, link %b",
             $realtime, allocates_seen, releases_seen, commits_seen, aborts_seen, pages_drained, backend.pages_stored,
             free_count, dut.core.link_window, frames_sent(0), frames_sent(1), frames_sent(2), frames_sent(3), led[1]);
  end
endtask

function automatic void set_every_max_open(int transfers);
  host[0].transport.max_open = transfers;
  host[1].transport.max_open = transfers;
  host[2].transport.max_open = transfers;
  host[3].transport.max_open = transfers;
endfunction

// ---------------------------------------------------------------------
// trace events as the bench sees the allocator and rebalancer boundaries

// An event is finished at the falling edge, half a cycle before the trace
// takes it: the allocate answers and admission answers registered at the
// last edge with the requests of the cycle before, the releases that the
// allocator takes at the coming edge. The trigger state (free count) is
// kept apart and follows the events of its cycle.
typedef struct {
  longint      cycle;
  logic [31:0] word;
  logic [2:0]  kind;
} trace_event_t;

trace_event_t      trace_expected [$];
int                trace_marked = -1;
longint            trace_trigger_cycle;
logic [14:0]       trace_trigger_free;
bit                trace_recording;
bit                trace_arm_before;
logic [ALLOCS-1:0] trace_alloc_req;
logic [PORTS-1:0]  trace_admit_req;
logic [PORTS*4-1:0] trace_admit_initiator;
logic [PORTS-1:0]  trace_admit_class;
logic [PORTS*6-1:0] trace_admit_pages;
logic [PORTS-1:0]  trace_over_share;
logic [TAG_W-1:0]  page_tag [PAGES];

wire [RELEASES*TAG_W-1:0] release_tag_seen = dut.core.release_tag;
wire [PORTS-1:0]          admit_req_seen   = dut.core.admit_req;
wire [PORTS-1:0]          admit_ok_seen    = dut.core.admit_ok;
wire [PORTS-1:0]          admit_deny_seen  = dut.core.admit_deny;
wire [PAGE_W:0]           reserve_seen     = dut.core.floor_reserve;

function automatic bit trace_fires();
  case (int'(dut.core.trace_source))
    2:       return 32'(free_count) < dut.core.trace_trigger_value;
    8:       return trace_over_share[dut.core.trace_trigger_value[1:0]];
    default: return 1'b0;
  endcase
endfunction

function automatic void trace_row();
  trace_event_t item;
  item.cycle = core_cycles;
  for (int port = 0; port < ALLOCS; port++)
    if (trace_alloc_req[port]) begin
      item.word = {1'b1, alloc_ok[port], alloc_ok[port] ? alloc_page[port * PAGE_W +: PAGE_W] : PAGE_W'(0), 16'd0};
      item.kind = 3'(port);
      trace_expected.push_back(item);
    end
  for (int index = 0; index < RELEASES; index++)
    if (release_valid[index]) begin
      logic [PAGE_W-1:0] page = release_page[index * PAGE_W +: PAGE_W];
      item.word = {1'b1, 1'b0, page, 3'd0, page_tag[page]};
      item.kind = 3'(ALLOCS + index);
      trace_expected.push_back(item);
    end
  for (int port = 0; port < PORTS; port++)
    if (trace_admit_req[port] && (admit_ok_seen[port] || admit_deny_seen[port])) begin
      item.word = {1'b1, admit_ok_seen[port], 2'(port), trace_admit_initiator[port * 4 +: 4], trace_admit_class[port],
                   1'b0, trace_admit_pages[port * 6 +: 6], 1'b0, reserve_seen[14:0]};
      item.kind = 3'(ALLOCS + RELEASES);
      trace_expected.push_back(item);
      break;
    end
  if (trace_marked < 0 && trace_fires()) begin
    trace_marked        = trace_expected.size();
    trace_trigger_cycle = core_cycles;
    trace_trigger_free  = free_count[14:0];
  end
endfunction

always @(negedge core_clk) begin
  if (core_rst_n !== 1'b1) begin
    trace_recording  = 1'b0;
    trace_arm_before = 1'b0;
  end else begin
    // owner tags as the engines link pages
    for (int port = 0; port < PORTS; port++)
      if (link_valid[port] && link_ready[port]) begin
        int slot;
        slot = int'(link_slot[port * SLOT_W +: SLOT_W]);
        page_tag[int'(link_page[port * PAGE_W +: PAGE_W])] =
          {2'(port), 4'(slot_initiator[port][slot]), 1'b0, SLOT_W'(slot)};
      end

    if (trace_recording)
      trace_row();
    if (dut.core.trace_arm === 1'b1 && !trace_arm_before) begin
      trace_recording = 1'b1;
      trace_marked    = -1;
      trace_expected.delete();
    end
    trace_arm_before = dut.core.trace_arm === 1'b1;

    trace_alloc_req       = alloc_req;
    trace_admit_req       = admit_req_seen;
    trace_admit_initiator = dut.core.admit_initiator;
    trace_admit_class     = dut.core.admit_class;
    trace_admit_pages     = dut.core.admit_pages;
    for (int port = 0; port < PORTS; port++)
      trace_over_share[port] = dut.core.rebalancer.port_held[port] > dut.core.rebalancer.port_share[port];
  end
end

// trace_control: bit 0 arm, bits 7:4 source, bits 31:16 post-trigger events
task automatic trace_arm(int source, logic [31:0] value, int post);
  write_register(16'h2000, 32'h0);
  write_register(16'h2008, value);
  write_register(16'h2000, {16'(post), 8'h00, 4'(source), 4'h1});
endtask

// Events the bench recorded since the arm, until the count is reached
task automatic wait_trace_events(int events, realtime limit);
  realtime start = $realtime;
  while (trace_expected.size() < events && $realtime - start < limit)
    #(2us);
endtask

// Reads the whole capture through trace_data once done is set and compares
// it entry by entry with the bench's events, two words an entry, with the
// cycle stamps taken relative to the trigger entry. Bits that the
// specification leaves open are masked: the page of a refused allocate,
// release bits 30 and 15:13, admission bits 22 and 15.
task automatic trace_read_and_compare(int post, string what);
  logic [31:0] value;
  logic [31:0] words [$];
  bit          ok;
  realtime     start = $realtime;
  int          pre;
  int          read_entries;
  int          marked = 0;
  int          mismatches = 0;
  int          zero_errors = 0;
  int          kinds [8];
  longint      span;
  logic [15:0] stamp_at_trigger;
  realtime     read_start;

  do begin
    #(10us);
    read_register(16'h2004, value, ok);
  end while (!(ok && value[2]) && $realtime - start < 4ms);
  verify(CK_TRACE_FIRED, ok && value[2] && trace_marked >= 0,
         $sformatf("%s: trace_status %h, bench trigger after event %0d of %0d", what, value, trace_marked,
                   trace_expected.size()));
  if (!(ok && value[2]) || trace_marked < 0)
    return;
  trace_recording = 1'b0;

  post = post > 16384 ? 16384 : post;
  pre = trace_marked < 16384 - post ? trace_marked : 16384 - post;
  read_entries = pre + 1 + post;
  verify(CK_TRACE_SPLIT, int'(value[30:16]) == read_entries && trace_marked + post <= trace_expected.size(),
         $sformatf("%s: trace_status shows %0d entries, expected %0d (%0d events before the trigger, %0d after), bench has %0d after",
                   what, value[30:16], read_entries, pre, post, trace_expected.size() - trace_marked));

  // one read repeat for the whole capture and eight reads beyond it
  read_start = $realtime;
  usb.read_repeat(16'h200C, 16'(2 * read_entries + 8), words, ok, 20000);
  $display("%t %s: %0d words read over USB in %0t", $realtime, what, words.size(), $realtime - read_start);
  verify(CK_TRACE_EVENTS, ok && words.size() == 2 * read_entries + 8,
         $sformatf("%s: %0d of %0d words read", what, words.size(), 2 * read_entries + 8));
  if (words.size() != 2 * read_entries + 8)
    return;
  for (int k = 2 * read_entries; k < words.size(); k++)
    if (words[k] != 0)
      zero_errors++;
  read_register(16'h2004, value, ok);
  verify(CK_TRACE_EMPTY, zero_errors == 0 && ok && value[30:16] == 0,
         $sformatf("%s: %0d nonzero reads after the last entry, trace_status %h", what, zero_errors, value));

  for (int entry = 0; entry < read_entries; entry++)
    if (words[2 * entry + 1][18:16] == 3'd7) begin
      marked++;
      if (entry != pre)
        $display("ERROR %s: trigger entry read at entry %0d, expected %0d", what, entry, pre);
    end
  verify(CK_TRACE_SPLIT, marked == 1 && words[2 * pre + 1][18:16] == 3'd7,
         $sformatf("%s: %0d trigger entries read, entry %0d of kind %0d", what, marked, pre,
                   words[2 * pre + 1][18:16]));

  stamp_at_trigger = words[2 * pre + 1][15:0];
  foreach (kinds[kind]) kinds[kind] = 0;
  for (int entry = 0; entry < read_entries; entry++) begin
    trace_event_t want;
    logic [31:0]  mask;
    logic [31:0]  got = words[2 * entry];
    logic [31:0]  got_time = words[2 * entry + 1];
    longint       offset;
    if (entry == pre) begin
      want.word  = {1'b1, trace_trigger_free, 16'd0};
      want.kind  = 3'd7;
      want.cycle = trace_trigger_cycle;
      if (plant == "trace_entry")
        want.word[16] = ~want.word[16];
    end else begin
      want = trace_expected[trace_marked - pre + (entry < pre ? entry : entry - 1)];
    end
    case (want.kind)
      3'd0, 3'd1, 3'd2, 3'd3: mask = want.word[30] ? 32'hFFFF_FFFF : 32'hC000_FFFF;
      3'd4, 3'd5:             mask = 32'hBFFF_1FFF;
      3'd6:                   mask = 32'hFFBF_7FFF;
      default:                mask = 32'hFFFF_FFFF;
    endcase
    offset = want.cycle - trace_trigger_cycle;
    kinds[got_time[18:16]]++;
    if ((got & mask) != (want.word & mask) || got_time[31:16] != {13'd0, want.kind} ||
        16'(got_time[15:0] - stamp_at_trigger) != 16'(offset)) begin
      mismatches++;
      if (mismatches <= 10)
        $display("ERROR %s: entry %0d (cycle %0d from the trigger) reads %h %h, expected %h kind %0d", what, entry,
                 offset, got, got_time, want.word, want.kind);
    end
  end
  span = trace_expected[trace_marked - pre + read_entries - 2].cycle - trace_expected[trace_marked - pre].cycle + 1;
  $display("%s: %0d events over %0d core cycles (%0d allocates, %0d releases, %0d admissions), %0.4f a cycle, %0d entries wrong",
           what, read_entries - 1, span, kinds[0] + kinds[1] + kinds[2] + kinds[3], kinds[4] + kinds[5], kinds[6],
           real'(read_entries - 1) / span, mismatches);
  verify(CK_TRACE_EVENTS, mismatches == 0, $sformatf("%s: %0d of %0d entries differ", what, mismatches, read_entries));
  write_register(16'h2000, 32'h0);
endtask

// Two captures over one run. The first fires when the free count falls
// under a value written while armed (source 2), so the buffer has filled
// before the trigger when +events= is 16,384 or more. The second fires when
// port 1 holds more than its share (source 8): its floor is written to 0
// and it stays idle, so its share is 0 until it asks again. Each port
// sends through two initiators only, so their queues always hold a
// transfer waiting for admission and the busy ports have demand, without
// which every port would be a member of the pass and port 1 would keep a
// share.
task automatic test_trace();
  int          post = 32;
  int          events = 96;
  logic [31:0] value;
  bit          ok;
  need_common();
  checks.need(CK_TRACE_FIRED);
  checks.need(CK_TRACE_SPLIT);
  checks.need(CK_TRACE_EVENTS);
  checks.need(CK_TRACE_EMPTY);
  checks.need(CK_COUNTERS);
  void'($value$plusargs("post=%d", post));
  void'($value$plusargs("events=%d", events));

  configure(4'hF);
  fork
    fault_progress();
  join_none
  feed_sizes = '{4096, 8704, 4096, 16384};
  feed_initiators = 2;
  feed_ports = 4'hF;
  fork
    feed();
  join_none
  traffic_start = $realtime;
  enable_hosts(4'hF);
  #(40us);

  // allocator state: free count under a value written while armed
  trace_arm(2, 0, post);
  // The back-end then holds its completions, so the free count falls
  // steadily under the value instead of wandering around it.
  wait_trace_events(events, 20ms);
  read_register(16'h0010, value, ok);
  write_register(16'h2008, value - 3);
  backend.delay_completions(80us);
  $display("%t source 2 armed %0d events ago, trigger value %0d", $realtime, trace_expected.size(), value - 3);
  trace_read_and_compare(post, "trace on the free count");

  // quota state: port 1 above its share
  feed_ports = 4'b1101;
  write_register(16'h1400, 0);
  while (!host[1].transport.done() && $realtime - traffic_start < 20ms)
    #(10us);
  #(60us);
  expect_register(16'h1408, 0, "port 1 port_held, idle");

  // A pass in which no port has demand makes every port a member, so the
  // share is polled until a pass has left port 1 out.
  begin
    realtime start = $realtime;
    do begin
      #(10us);
      read_register(16'h140C, value, ok);
    end while (!(ok && value == 0) && $realtime - start < 300us);
    $display("%t port 1 port_share %0d before the arm", $realtime, value);
  end
  trace_arm(8, 1, post);
  wait_trace_events(events, 20ms);
  feed_ports = 4'hF;
  $display("%t source 8 armed %0d events ago, port 1 asks again", $realtime, trace_expected.size());
  trace_read_and_compare(post, "trace on port 1 above its share");

  feed_ports = 4'h0;
  wait_quiet(2ms, "the traffic beside the trace");
  #(20us);
  begin
    int none [PORTS] = '{0, 0, 0, 0};
    check_counters(none, none);
  end
  check_pool_registers(3 * 1024 + 16 * 32);
endtask

// ---------------------------------------------------------------------
// error correction

// A bit of the next word to be read from a free-list bank's RAM, so the
// allocator meets it within a few rotations. The register injection only
// corrupts a released page, which sits behind the whole free list.
`define FLIP_BANK_WORD(b) begin \
  int row = int'(dut.core.allocator.read_ptr[b][10:0]); \
  page = int'(dut.core.allocator.g_bank[b].u_ram.block.mem[row][PAGE_W-1:0]); \
  if (bits > 0) \
    dut.core.allocator.g_bank[b].u_ram.block.mem[row][0] = ~dut.core.allocator.g_bank[b].u_ram.block.mem[row][0]; \
  if (bits > 1) \
    dut.core.allocator.g_bank[b].u_ram.block.mem[row][1] = ~dut.core.allocator.g_bank[b].u_ram.block.mem[row][1]; \
end

task automatic flip_free_list(input int bits, output int page);
  int bank = -1;
  @(negedge core_clk);
  for (int b = 0; b < BANKS && bank < 0; b++)
    if (bank_of((int'(alloc_ptr) + b) % BANKS) > 8)
      bank = (int'(alloc_ptr) + b) % BANKS;
  case (bank)
    0: `FLIP_BANK_WORD(0)
    1: `FLIP_BANK_WORD(1)
    2: `FLIP_BANK_WORD(2)
    3: `FLIP_BANK_WORD(3)
    4: `FLIP_BANK_WORD(4)
    5: `FLIP_BANK_WORD(5)
    6: `FLIP_BANK_WORD(6)
    default: `FLIP_BANK_WORD(7)
  endcase
  if (bits == 2)
    model.mark_corrupt(page, 2);
  $display("%t free list: %0d bits flipped in the entry of page %0d, bank %0d", $realtime, bits, page, bank);
endtask

// The trace armed on any ECC event (source 5) with no events after the
// trigger, so it is done as soon as the next error is seen
task automatic arm_on_ecc();
  trace_arm(5, 0, 0);
endtask

task automatic expect_ecc_trigger(string table_name);
  logic [31:0] value;
  bit          ok;
  read_register(16'h2004, value, ok);
  verify(CK_ECC_TRACE, ok && value[1], $sformatf("%s: trace_status %h, source 5 did not fire", table_name, value));
  write_register(16'h2000, 32'h0);
endtask

// Polls ecc_corrected until it has risen by at least the given count
task automatic wait_corrected(input logic [31:0] corrected_before, input int count, input realtime limit,
                              output logic [31:0] corrected_after);
  bit      ok;
  realtime start = $realtime;
  do begin
    #(10us);
    read_register(16'h0020, corrected_after, ok);
  end while (!(ok && corrected_after - corrected_before >= 32'(count)) && $realtime - start < limit);
endtask

// open transfer of 32 KB on the given port with pages still to link
function automatic int open_long_slot(int port);
  for (int slot = 0; slot < SLOTS; slot++)
    if (slot_length[port][slot] == 32768 && slot_pages[port][slot].size() > 0
        && slot_pages[port][slot].size() < 6)
      return slot;
  return -1;
endfunction

// Single-bit errors in the free list, a page map entry (through
// ecc_inject), a transfer record and both copies of a replay window record,
// one at a time in mid-traffic, then a double-bit error in the free list.
task automatic test_ecc();
  logic [31:0] corrected_before;
  logic [31:0] corrected_after;
  logic [31:0] value;
  bit          ok;
  int          page;
  int          slot = -1;
  int          port;
  int          index;
  int          expected_total = 0;
  int          none [PORTS] = '{0, 0, 0, 0};
  need_common();
  checks.need(CK_ECC_SINGLE);
  checks.need(CK_ECC_FLAGS);
  checks.need(CK_ECC_DROP);
  checks.need(CK_ECC_TRACE);
  checks.need(CK_ECC_CLEAR);
  checks.need(CK_COUNTERS);
  link_errors_allowed = 1'b1;

  configure(4'hF);
  fork
    fault_progress();
  join_none
  feed_sizes = '{4096, 32768, 8704, 4096};
  feed_backlog = 4;
  feed_ports = 4'hF;
  fork
    feed();
  join_none
  traffic_start = $realtime;
  enable_hosts(4'hF);
  #(60us);

  // Bit 5 is set while the channels train after reset, so every bit is
  // cleared before the first error.
  write_register(16'h000C, 32'h3F);
  expect_register(16'h0020, 0, "ecc_corrected before any error");
  expect_register(16'h000C, 0, "errors before any error");

  // free list
  corrected_before = 0;
  arm_on_ecc();
  flip_free_list(plant == "ecc_checks" ? 0 : 1, page);
  wait_corrected(corrected_before, 1, 400us, corrected_after);
  verify(CK_ECC_SINGLE, corrected_after - corrected_before == 1,
         $sformatf("free list: ecc_corrected rose by %0d for one flipped bit", corrected_after - corrected_before));
  expected_total += 1;
  expect_ecc_trigger("free list");
  read_register(16'h000C, value, ok);
  verify(CK_ECC_FLAGS, ok && value == 32'h1,
         $sformatf("errors %h after a corrected free-list entry", value));
  write_register(16'h000C, 32'h1);
  read_register(16'h000C, value, ok);
  verify(CK_ECC_FLAGS, ok && !value[0], $sformatf("errors %h after writing 1 to bit 0", value));

  // page map entry, through the register
  corrected_before = corrected_after;
  arm_on_ecc();
  write_register(16'h0024, 32'h4);
  wait_corrected(corrected_before, 1, 2ms, corrected_after);
  read_register(16'h0024, value, ok);
  verify(CK_ECC_SINGLE, corrected_after - corrected_before == 1 && ok && value[3:2] == 2'b00,
         $sformatf("page map: ecc_corrected rose by %0d, ecc_inject reads %h", corrected_after - corrected_before, value));
  expected_total += 1;
  expect_ecc_trigger("page map");

  // transfer record of an open 32 KB transfer
  corrected_before = corrected_after;
  arm_on_ecc();
  begin
    realtime start = $realtime;
    while (slot < 0 && $realtime - start < 400us) begin
      @(negedge core_clk);
      for (port = 0; port < PORTS && slot < 0; port++)
        slot = open_long_slot(port);
    end
    port--;
  end
  if (slot >= 0) begin
    index = port * SLOTS + slot;
    dut.core.page_map.record_ram.block.mem[index][0] = ~dut.core.page_map.record_ram.block.mem[index][0];
    $display("%t transfer record of port %0d slot %0d: one bit flipped with %0d pages linked", $realtime, port, slot,
             slot_pages[port][slot].size());
  end
  wait_corrected(corrected_before, 1, 200us, corrected_after);
  verify(CK_ECC_SINGLE, slot >= 0 && corrected_after - corrected_before >= 1,
         $sformatf("transfer record: slot %0d, ecc_corrected rose by %0d", slot, corrected_after - corrected_before));
  expected_total += int'(corrected_after - corrected_before);
  expect_ecc_trigger("transfer record");

  // Replay window: both copies of the oldest record, while the back-end
  // holds its completions, and a corrupted frame so the window is sent again
  // from its oldest page.
  corrected_before = corrected_after;
  arm_on_ecc();
  backend.delay_completions(30us);
  #(4us);
  while (dut.core.link.u_link.held < 2)
    @(negedge core_clk);
  index = int'(dut.core.link.u_link.oldest) % 64;
  dut.core.link.u_link.u_records.block.mem[index][0] = ~dut.core.link.u_link.u_records.block.mem[index][0];
  dut.core.link.u_link.u_release_records.block.mem[index][0] = ~dut.core.link.u_link.u_release_records.block.mem[index][0];
  backend.corrupt_frame(-1);
  $display("%t replay window: one bit flipped in both copies of record %0d (sequence %0d), %0d pages held",
           $realtime, index, dut.core.link.u_link.oldest, dut.core.link.u_link.held);
  wait_corrected(corrected_before, 2, 300us, corrected_after);
  verify(CK_ECC_SINGLE, corrected_after - corrected_before >= 2,
         $sformatf("replay window: ecc_corrected rose by %0d for both copies", corrected_after - corrected_before));
  expected_total += int'(corrected_after - corrected_before);
  expect_ecc_trigger("replay window");

  // free list, two bits
  flip_free_list(plant == "ecc_checks" ? 1 : 2, page);
  begin
    realtime start = $realtime;
    do begin
      #(10us);
      read_register(16'h001C, value, ok);
    end while (!(ok && value != 0) && $realtime - start < 400us);
  end
  verify(CK_ECC_DROP, ok && value == 1 && model.lost_count == 1,
         $sformatf("lost_pages %0d, model %0d lost", value, model.lost_count));
  read_register(16'h000C, value, ok);
  verify(CK_ECC_FLAGS, ok && value[1] && !value[3] && !value[5],
         $sformatf("errors %h after a free-list double-bit error", value));

  feed_ports = 4'h0;
  wait_quiet(4ms, "the traffic around the errors");
  #(20us);
  check_counters(none, none);
  expect_register(16'h0010, PAGES - 1, "free_count, one page lost");
  expect_register(16'h001C, 1, "lost_pages");
  read_register(16'h0020, value, ok);
  verify(CK_ECC_SINGLE, ok && int'(value) == expected_total,
         $sformatf("ecc_corrected %0d at the end, %0d counted on the way", value, expected_total));
  verify(CK_ECC_DROP, model.lost_count == 1 && int'(free_count) == PAGES - 1,
         $sformatf("free count %0d with %0d lost in the model", free_count, model.lost_count));
  write_register(16'h000C, 32'h3);
  read_register(16'h000C, value, ok);
  verify(CK_ECC_CLEAR, ok && value == 0, $sformatf("errors %h after writing 1 to bits 1:0", value));
endtask

// A double-bit error in a page map entry: the pages behind it are dropped,
// the ECC fatal flag is set and every port answers new requests with
// port_down until a core reset, which rebuilds the pool.
task automatic test_ecc_fatal();
  logic [31:0] value;
  bit          ok;
  int          probes [PORTS];
  int          granted = 0;
  int          down = 0;
  realtime     start;
  need_common();
  checks.need(CK_ECC_FATAL);
  checks.need(CK_ECC_RESTART);
  link_errors_allowed = 1'b1;

  configure(4'hF);
  fork
    fault_progress();
  join_none
  set_every_max_open(8);
  feed_sizes = '{4096, 8704};
  feed_ports = 4'hF;
  fork
    feed();
  join_none
  traffic_start = $realtime;
  enable_hosts(4'hF);
  #(60us);
  write_register(16'h000C, 32'h3F);

  // A bad drain-queue entry drops its page and every page behind it on the
  // queue, committed or not (page map, ECC), so from here on the back-end
  // may miss any page committed before the error is found.
  write_register(16'h0024, plant == "ecc_fatal_single" ? 32'h4 : 32'h8);
  backend.forgive_pending();
  start = $realtime;
  do begin
    #(10us);
    read_register(16'h000C, value, ok);
  end while (!(ok && value[3]) && $realtime - start < 1ms);
  $display("%t errors %h after the page map double-bit injection", $realtime, value);
  verify(CK_ECC_FATAL, ok && value[3], $sformatf("errors %h, page map ECC fatal not set", value));
  read_register(16'h001C, value, ok);
  $display("%t lost_pages %0d", $realtime, value);
  backend.forgive_pending();
  verify(CK_ECC_FATAL, ok && value >= 1, $sformatf("lost_pages %0d after a dropped page map entry", value));

  // everything already asked for may end either way; new requests must be
  // answered with port_down and get no grant
  feed_ports = 4'h0;
  hosts_any_outcome();
  #(20us);
  for (int port = 0; port < PORTS; port++)
    probes[port] = add(port, 15, 4096, ANY);
  start = $realtime;
  while ($realtime - start < 300us) begin
    bit all_ended = 1'b1;
    for (int port = 0; port < PORTS; port++)
      if (outcome_of(port, probes[port]) == PENDING)
        all_ended = 1'b0;
    if (all_ended)
      break;
    #(5us);
  end
  for (int port = 0; port < PORTS; port++) begin
    int outcome = outcome_of(port, probes[port]);
    $display("port %0d: request after the fatal error ended with %0d", port, outcome);
    verify(CK_ECC_FATAL, outcome == PORT_DOWN,
           $sformatf("port %0d: request after the page map ECC fatal error ended with %0d, expected port_down (%0d)",
                     port, outcome, PORT_DOWN));
  end
  read_register(16'h000C, value, ok);
  verify(CK_ECC_FATAL, ok && value[3], $sformatf("errors %h, page map ECC fatal not kept", value));

  // the core reset is the only way back
  enable_hosts(4'h0);
  host[0].transport.lose_all();
  host[1].transport.lose_all();
  host[2].transport.lose_all();
  host[3].transport.lose_all();
  backend.forgive_pending();
  $display("%t reset of core_clk", $realtime);
  force_reset("core_clk", 1'b1);
  #(2us);
  domain_edge("core_clk");
  force_reset("core_clk", 1'b0);
  wait_status(32'h1, 32'h1, 200us, "pool ready after the core_clk reset");
  #(20us);
  read_register(16'h000C, value, ok);
  verify(CK_ECC_RESTART, ok && value[3] == 1'b0 && pool_starts == 2,
         $sformatf("errors %h after the core reset, pool started %0d times", value, pool_starts));
  expect_register(16'h001C, 0, "lost_pages after the core reset");
  expect_register(16'h0010, PAGES, "free_count after the core reset");
endtask

// ---------------------------------------------------------------------
// HyperRAM retraining under load

int     pattern_reads [CHANNELS];
int     pattern_writes [CHANNELS];
bit     pattern_counting;

for (genvar channel = 0; channel < CHANNELS; channel++) begin : training_watch
  always @(memory[channel].device.command_decoded)
    if (pattern_counting && !memory[channel].device.command_register
        && memory[channel].device.command_address >= 24'h80_0000) begin
      if (memory[channel].device.command_read)
        pattern_reads[channel]++;
      else
        pattern_writes[channel]++;
    end
end

// Every channel's retraining interval is cut to +interval= hr_clk cycles
// (10,000 by default, 100 us) while the four ports stream +transfers= 4 KB
// transfers each, 16 open at a time, as the rate test does at line rate.
// The load counts as full while every host still has a transfer waiting
// behind its 16 open ones. A retraining is 128 pattern reads in each capture
// phase and one more at the chosen tap, and a failed one would restart the
// channel and write the pattern again, so 2 x 257 reads and no pattern write
// under load hold at least one whole retraining of the channel.
task automatic test_hr_retrain();
  int          interval = 10_000;
  int          transfers = 56;
  int          aborts [PORTS] = '{0, 0, 0, 0};
  int          fcs [PORTS] = '{0, 0, 0, 0};
  realtime     load_start;
  realtime     load_end;
  logic [31:0] value;
  bit          ok;
  bit          trained = 1'b1;
  need_common();
  checks.need(CK_HR_RETRAIN);
  checks.need(CK_HR_CLEAN);
  checks.need(CK_COUNTERS);
  void'($value$plusargs("interval=%d", interval));
  void'($value$plusargs("transfers=%d", transfers));

  configure(4'hF);
  fork
    fault_progress();
  join_none
  write_register(16'h000C, 32'h3F);
  set_every_max_open(16);
  for (int port = 0; port < PORTS; port++)
    for (int i = 0; i < transfers; i++)
      void'(add(port, i % 16, 4096));
  if (plant != "retrain_interval")
    for (int channel = 0; channel < CHANNELS; channel++)
      write_register(16'h0204 + 16'(channel * 16), 32'(interval));
  traffic_start = $realtime;
  enable_hosts(4'hF);

  // load runs while every host has transfers left to send
  #(30us);
  load_start = $realtime;
  pattern_counting = 1'b1;
  while (host_pending(0) > 16 && host_pending(1) > 16 && host_pending(2) > 16 && host_pending(3) > 16
         && $realtime - load_start < 40ms) begin
    #(10us);
    read_register(16'h0008, value, ok);
    if (!(ok && value[23:16] == 8'hFF))
      trained = 1'b0;
  end
  pattern_counting = 1'b0;
  load_end = $realtime;
  report_rates(1'b0);
  $display("pattern reads by channel over %0t of load: %p, pattern writes %p", load_end - load_start, pattern_reads,
           pattern_writes);
  for (int channel = 0; channel < CHANNELS; channel++)
    verify(CK_HR_RETRAIN, pattern_reads[channel] >= 2 * 257 && pattern_writes[channel] == 0,
           $sformatf("channel %0d: %0d pattern reads and %0d pattern writes under load", channel,
                     pattern_reads[channel], pattern_writes[channel]));
  verify(CK_HR_CLEAN, trained, "a channel read as untrained in status during the load");

  wait_quiet(4ms, "the retraining run");
  #(20us);
  check_counters(fcs, aborts);
  for (int channel = 0; channel < CHANNELS; channel++) begin
    read_register(16'h0200 + 16'(channel * 16), value, ok);
    verify(CK_HR_CLEAN, ok && value[0], $sformatf("hr_status[%0d] %h at the end", channel, value));
  end
  read_register(16'h000C, value, ok);
  verify(CK_HR_CLEAN, ok && !value[5], $sformatf("errors %h, HyperRAM error set", value));
  check_pool_registers();
endtask

// Every device gets the read budget's eye of 1.31 ns (output skew 3.69 ns)
// and its own clock-to-data time, +reach_base_ps= (6,750) plus channel times
// +reach_step_ps= (250). From 7.25 to 8.25 ns (channels 2 to 6 by default)
// the eye lies where the delay line alone finds no run of four taps or leaves
// less than the budget's 0.22 ns a side (Interface timing budgets, HyperRAM
// read), so those channels must train in phase 1. The model's eye is 5 ns
// less the skew only while clock_to_data is at least the skew, which is why
// no channel goes below 3.69 ns.
realtime reach_path_time;
realtime reach_down_time;

function automatic void set_device_timing(int channel, realtime clock_to_data, realtime output_skew);
  case (channel)
    0: begin memory[0].device.clock_to_data = clock_to_data; memory[0].device.output_skew = output_skew; end
    1: begin memory[1].device.clock_to_data = clock_to_data; memory[1].device.output_skew = output_skew; end
    2: begin memory[2].device.clock_to_data = clock_to_data; memory[2].device.output_skew = output_skew; end
    3: begin memory[3].device.clock_to_data = clock_to_data; memory[3].device.output_skew = output_skew; end
    4: begin memory[4].device.clock_to_data = clock_to_data; memory[4].device.output_skew = output_skew; end
    5: begin memory[5].device.clock_to_data = clock_to_data; memory[5].device.output_skew = output_skew; end
    6: begin memory[6].device.clock_to_data = clock_to_data; memory[6].device.output_skew = output_skew; end
    default: begin memory[7].device.clock_to_data = clock_to_data; memory[7].device.output_skew = output_skew; end
  endcase
endfunction

task automatic test_hr_read_reach();
  int          base_ps = 6750;
  int          step_ps = 250;
  int          none [PORTS] = '{0, 0, 0, 0};
  logic [31:0] value;
  bit          ok;
  need_common();
  checks.need(CK_HR_REACH);
  checks.need(CK_COUNTERS);
  void'($value$plusargs("reach_base_ps=%d", base_ps));
  void'($value$plusargs("reach_step_ps=%d", step_ps));
  for (int channel = 0; channel < CHANNELS; channel++)
    set_device_timing(channel, (base_ps + channel * step_ps) * 1ps, 3.69ns);

  // path_up rises once every channel has trained, and no channel restarts after
  fork
    begin
      wait (dut.core.path_up === {PORTS{1'b1}});
      reach_path_time = $realtime;
      wait (dut.core.channel_down !== '0);
      reach_down_time = $realtime;
    end
  join_none
  configure(4'hF);
  write_register(16'h000C, 32'h20);
  verify(CK_HR_REACH, dut.core.path_up === {PORTS{1'b1}} && reach_path_time > 0,
         $sformatf("path_up %b after the channels trained", dut.core.path_up));
  $display("%t path_up high on every port since %0t", $realtime, reach_path_time);

  // chosen phase and tap, and the status against the channel's delay_setting
  for (int channel = 0; channel < CHANNELS; channel++) begin
    read_register(16'h0200 + 16'(channel * 16), value, ok);
    $display("channel %0d: clock-to-data %0d ps, hr_status %h, phase %0d tap %0d", channel,
             base_ps + channel * step_ps, value, value[15], value[14:8]);
    verify(CK_HR_REACH, ok && value[0] && value[15:8] == dut.core.hr_delay[channel * 8 +: 8],
           $sformatf("hr_status[%0d] %h, delay_setting %h", channel, value, dut.core.hr_delay[channel * 8 +: 8]));
  end

  // a short run of traffic over every channel
  for (int port = 0; port < PORTS; port++)
    for (int i = 0; i < 4; i++)
      void'(add(port, i, i == 2 ? 8704 : 4096));
  traffic_start = $realtime;
  enable_hosts(4'hF);
  wait_quiet(1ms, "the transfers over the trained channels");
  #(20us);
  verify(CK_HR_REACH, quiet() && dut.core.path_up === {PORTS{1'b1}} && reach_down_time == 0,
         $sformatf("traffic done %0b, path_up %b at the end, a channel down at %0t", quiet(), dut.core.path_up,
                   reach_down_time));
  for (int channel = 0; channel < CHANNELS; channel++) begin
    read_register(16'h0200 + 16'(channel * 16), value, ok);
    verify(CK_HR_REACH, ok && value[0], $sformatf("hr_status[%0d] %h after the traffic", channel, value));
  end
  read_register(16'h000C, value, ok);
  verify(CK_HR_REACH, ok && !value[5], $sformatf("errors %h, HyperRAM error set", value));
  check_counters(none, none);
  check_pool_registers();
  report_rates(1'b0);
endtask

task automatic run_fault_test(output bit found);
  found = 1'b1;
  case (test_name)
    "trace":      test_trace();
    "ecc":        test_ecc();
    "ecc_fatal":  test_ecc_fatal();
    "hr_retrain": test_hr_retrain();
    "hr_read_reach": test_hr_read_reach();
    default: found = 1'b0;
  endcase
endtask
