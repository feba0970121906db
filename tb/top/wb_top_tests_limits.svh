// Top-level tests: kept ahead pages, port_down answers, four transfers in turn at line rate, a pulled port with many transfers open,
// request bursts ahead of line-rate data, a leaf enabled late

int CK_AHEAD_KEPT   = checks.add("a leaf's 4 KB transfer commits while another stalls with its pages ahead");
int CK_DISABLED     = checks.add("a request to a disabled port answered with port_down");
int CK_LINE_FOUR    = checks.add("four transfers in turn at line rate: no overrun, every transfer committed");
int CK_PULLED_MANY  = checks.add("pulled port with many transfers open: pages back within 853 core cycles");
int CK_REQUEST_BURST = checks.add("request frames ahead of line-rate data: no overrun, every transfer committed");
int CK_LATE_LEAF    = checks.add("a leaf enabled while the kept ahead pages are lent gets its 4 KB grant within 300 us");

// Port 0, reset floors and weights. Initiator 0 asks for 128 KB and sends
// nothing, and 30 us later initiator 1 asks for 4 KB. The data timeout is
// 25,000 cycles (500 us), so without a kept page initiator 1 waits at least
// that long, while its grant, three frames and the commit take well under
// 100 us.
task automatic test_ahead_kept_top();
  int      stalled;
  int      second;
  realtime asked;
  realtime ended_at = -1;
  need_common();
  checks.need(CK_AHEAD_KEPT);

  configure(4'hF, 25_000);
  stalled = add(0, 0, 131072, TIMEOUT);
  host[0].transport.hold_back(stalled, 131072);
  traffic_start = $realtime;
  enable_hosts(4'h1);
  #(30us);
  $display("%t initiator 0 granted %0d bytes, none sent", $realtime, host[0].transport.granted_of(stalled));

  second = add(0, 1, 4096);
  asked = $realtime;
  while (host[0].transport.outcome_of(second) == PENDING && $realtime - asked < 1ms)
    #(1us);
  if (host[0].transport.outcome_of(second) != PENDING)
    ended_at = $realtime;
  $display("%t initiator 1 ended %0d, %0t after its request; initiator 0 %s", $realtime,
           host[0].transport.outcome_of(second), ended_at - asked,
           host[0].transport.outcome_of(stalled) == PENDING ? "still open" : "ended");
  verify(CK_AHEAD_KEPT, ended_at >= 0 && ended_at - asked <= 100us && host[0].transport.outcome_of(second) == 0,
         ended_at < 0 ? "initiator 1 not ended 1 ms after its request"
                      : $sformatf("initiator 1 ended with %0d %0t after its request, initiator 0 %s",
                                  host[0].transport.outcome_of(second), ended_at - asked,
                                  host[0].transport.outcome_of(stalled) == PENDING ? "still open"
                                  : "ended before it"));
  wait_quiet(1ms, "the stalled transfer's timeout");
endtask

// Port 2's enable cleared with the port up, then after 20 us a request of
// initiator 5, tag 150, 4,096 bytes. Once the port is enabled again a new
// transfer must commit, and the host's match check fails on any notify for
// the answered tag.
task automatic test_disabled_answer();
  int      refused;
  int      after;
  realtime asked;
  realtime back;
  int      outcome;
  need_common();
  checks.need(CK_DISABLED);

  configure(4'hF);
  write_register(16'h0004, 32'h0000_010B);
  #(20us);
  verify(CK_DISABLED, dut.core.port_up[2] === 1'b0, "port 2 still up 20 us after its enable was cleared");
  next_tag[2][5] = 150;
  refused = add(2, 5, 4096, PORT_DOWN);
  asked = $realtime;
  traffic_start = $realtime;
  enable_hosts(4'h4);
  while (host[2].transport.outcome_of(refused) == PENDING && $realtime - asked < 300us)
    #(1us);
  outcome = host[2].transport.outcome_of(refused);
  $display("%t initiator 5 tag 150 on the disabled port: outcome %0d after %0t", $realtime, outcome,
           $realtime - asked);
  verify(CK_DISABLED, outcome == PORT_DOWN && dut.core.port_up[2] === 1'b0,
         $sformatf("initiator 5 tag 150 outcome %0d %0t after its request, port_up %b", outcome,
                   $realtime - asked, dut.core.port_up[2]));

  write_register(16'h0004, 32'h0000_010F);
  back = $realtime;
  while (dut.core.port_up[2] !== 1'b1 && $realtime - back < 200us)
    #(1us);
  verify(CK_DISABLED, dut.core.port_up[2] === 1'b1, "port 2 not up 200 us after its enable was set");
  #(20us);
  after = add(2, 5, 4096);
  wait_quiet(500us, "the port enabled again");
  verify(CK_DISABLED, host[2].transport.outcome_of(after) == 0,
         $sformatf("initiator 5 tag 151 outcome %0d after the port was enabled again",
                   host[2].transport.outcome_of(after)));
endtask

// Initiators 0 to 3 of port 0 with one 64 KB transfer each. The host sends
// one frame of each transfer with granted data in turn, back to back with
// the standard gap, so frames of 1,476 bytes reach 959 Mb/s on the wire.
task automatic test_line_rate_four_top();
  int          ids [$];
  int          committed;
  realtime     start;
  logic [31:0] overruns;
  bit          ok;
  need_common();
  checks.need(CK_LINE_FOUR);

  configure(4'hF);
  host[0].transport.in_turn = 1'b1;
  for (int i = 0; i < 4; i++)
    ids.push_back(add(0, i, 65536, ANY));
  traffic_start = $realtime;
  start = $realtime;
  enable_hosts(4'h1);
  while (!ended(0, ids) && $realtime - start < 4ms)
    #(10us);
  wait_quiet(1ms, "the four transfers");
  read_register(16'h1024, overruns, ok);
  committed = 0;
  foreach (ids[i])
    committed += int'(outcome_of(0, ids[i]) == 0);
  $display("%t four transfers in turn: %0d committed, port_overruns %0d, %0d data frames", $realtime,
           committed, overruns, host[0].transport.data_frames);
  foreach (ids[i])
    $display("  initiator %0d: %s", i, code_name(outcome_of(0, ids[i])));
  verify(CK_LINE_FOUR, ok && overruns == 0 && committed == 4,
         $sformatf("port 0 port_overruns %0d, %0d of 4 committed", overruns, committed));
  report_rates(1'b0);
endtask

// Port 0 with 16 initiators of three 64 and 128 KB transfers each, 48 open
// at once at line rate (+open=64 for four each). Its receive clock stops,
// which at line rate falls inside a frame, or with +pull=enable its enable
// is cleared. We count from the last receive clock edge (or the cycle in
// which the core's port enable falls) until the pool
// model holds no allocated page of the port's uncommitted transfers, and
// until the port's reservation holds nothing but committed pages, in both
// cases less the pages of transfers whose data was all sent, since those
// still commit.
function automatic int complete_held(int slots [$]);
  int total = 0;
  foreach (slots[i])
    total += slot_pages[0][slots[i]].size();
  return total;
endfunction

// committed pages of port 0 not yet released, which stay in its reservation
function automatic int committed_held();
  int total = 0;
  for (int page = 0; page < PAGES; page++)
    if ((model.state[page] == wb_pool_model::COMMITTED || model.state[page] == wb_pool_model::SENT)
        && model.owner[page] / INITIATORS == 0)
      total++;
  return total;
endfunction

task automatic test_pulled_many();
  int      ids [$];
  int      complete_slots [$];
  int      count = 48;
  realtime start;
  realtime stop;
  int      back = -1;
  int      reserved_back = -1;
  int      down = -1;
  int      open_now;
  int      held_at_bound = -1;
  int      reserved_at_bound = -1;
  string   pull = "clock";
  bit      enable_written;
  need_common();
  checks.need(CK_PULLED_MANY);
  void'($value$plusargs("open=%d", count));
  void'($value$plusargs("pull=%s", pull));

  configure(4'hF);
  host[0].transport.max_open = count;
  for (int i = 0; i < count; i++)
    ids.push_back(add(0, i % 16, i < 16 ? 65536 : 131072, ANY));
  traffic_start = $realtime;
  start = $realtime;
  enable_hosts(4'h1);
  do begin
    #(10us);
    open_now = 0;
    foreach (ids[i])
      open_now += int'(outcome_of(0, ids[i]) == PENDING && host[0].transport.transfers[ids[i]].requested);
  end while (open_now < count && $realtime - start < 1ms);
  #(500us);
  open_now = 0;
  foreach (ids[i])
    open_now += int'(outcome_of(0, ids[i]) == PENDING);
  $display("%t port 0: %0d transfers open, %0d pages reserved, %0d allocated; stopping its receive clock", $realtime,
           open_now, int'(dut.core.rebalancer.port_held[0]), uncommitted_pages(0));
  verify(CK_PULLED_MANY, open_now == count, $sformatf("%0d of %0d transfers open at the stop", open_now, count));

  if (pull == "enable") begin
    fork
      begin
        write_register(16'h0004, 32'h0000_010E);
        enable_written = 1'b1;
      end
    join_none
    while (dut.core.port_enable[0] !== 1'b0)
      @(negedge core_clk);
    stop = $realtime - CORE_PERIOD / 2;
  end else begin
    host[0].transport.phy.stop_clock();
    stop = last_edge(0);
  end
  foreach (ids[i]) begin
    automatic int id = ids[i];
    if (outcome_of(0, id) == PENDING && host[0].transport.transfers[id].sent == host[0].transport.transfers[id].length)
      for (int slot = 0; slot < SLOTS; slot++)
        if (slot_initiator[0][slot] == host[0].transport.transfers[id].initiator
            && slot_tag[0][slot] == host[0].transport.transfers[id].tag && slot_pages[0][slot].size() > 0)
          complete_slots.push_back(slot);
  end
  host[0].transport.any_outcome_all();
  host[0].transport.enabled = 1'b0;

  while (cycles_since(stop) < 4000 && (back < 0 || reserved_back < 0)) begin
    int allocated;
    int reserved;
    @(negedge core_clk);
    allocated = uncommitted_pages(0) - complete_held(complete_slots);
    reserved  = int'(dut.core.rebalancer.port_held[0]) - committed_held() - complete_held(complete_slots);
    if (down < 0 && dut.core.port_up[0] === 1'b0)
      down = cycles_since(stop);
    if (back < 0 && allocated <= 0)
      back = cycles_since(stop);
    if (reserved_back < 0 && reserved <= 0)
      reserved_back = cycles_since(stop);
    if (held_at_bound < 0 && cycles_since(stop) >= 853) begin
      held_at_bound     = allocated;
      reserved_at_bound = reserved;
    end
  end
  $display("%t port 0 (%s): down after %0d core cycles, allocated pages back after %0d, reservation back after %0d (%0d complete transfers left out; at 853 cycles %0d allocated and %0d reserved pages still out)",
           $realtime, pull, down, back, reserved_back, complete_slots.size(), held_at_bound, reserved_at_bound);
  verify(CK_PULLED_MANY, back >= 0 && back <= 853 && reserved_back >= 0 && reserved_back <= 853,
         $sformatf("%0d transfers open, pulled by %s: allocated pages back after %0d core cycles, reservation after %0d, %0d reserved pages still out at 853",
                   count, pull, back, reserved_back, reserved_at_bound));

  // the rest of the port-down round
  while (pull == "enable" && !enable_written)
    @(negedge core_clk);
  while (int'(dut.core.rebalancer.port_held[0]) > committed_held() && cycles_since(stop) < 20000)
    @(negedge core_clk);
  host[0].transport.lose_all();
  wait_quiet(2ms, "the pulled port");
endtask

// Port 0, reset values. Three request frames of 16 entries go out back to
// back: initiator 0 asks for 64 KB first, then initiators 1 to 15 ask for
// 4 bytes three times each and initiator 0 twice more, 47 entries of
// 4 bytes in all. Initiator 0's data follows at line rate as soon
// as it is granted, while the engine is still taking the entries, so the
// receive FIFO fills meanwhile. With +uneven=1 the 16 initiators open three
// transfers of 64 or 128 KB each in request frames of 13, 16, 7 and 12
// entries, and the run stops at the first overrun because the whole stream
// takes about 45 ms.
localparam int UNEVEN_FRAMES [4] = '{13, 16, 7, 12};

task automatic test_request_burst();
  int          ids [$];
  int          uneven;
  int          committed;
  realtime     start;
  realtime     limit;
  realtime     overrun_at = -1;
  logic [31:0] overruns;
  bit          ok;
  need_common();
  checks.need(CK_REQUEST_BURST);
  void'($value$plusargs("uneven=%d", uneven));

  configure(4'hF);
  host[0].transport.requests_first = 1'b1;
  if (uneven != 0) begin
    foreach (UNEVEN_FRAMES[i])
      host[0].transport.request_sizes.push_back(UNEVEN_FRAMES[i]);
    for (int i = 0; i < 48; i++)
      ids.push_back(add(0, i % 16, i < 16 ? 65536 : 131072, ANY));
    limit = 55ms;
  end else begin
    ids.push_back(add(0, 0, 65536, ANY));
    for (int round = 0; round < 3; round++)
      for (int initiator = 1; initiator < INITIATORS; initiator++)
        ids.push_back(add(0, initiator, 4, ANY));
    repeat (2)
      ids.push_back(add(0, 0, 4, ANY));
    limit = 2ms;
  end
  host[0].transport.max_open = ids.size();
  traffic_start = $realtime;
  start = $realtime;
  enable_hosts(4'h1);

  while (!ended(0, ids) && $realtime - start < limit) begin
    #(20us);
    read_register(16'h1024, overruns, ok);
    if (overrun_at < 0 && ok && overruns != 0) begin
      overrun_at = $realtime - start;
      $display("%t port 0 port_overruns %0d, seen %0.1f us after the first request frame", $realtime, overruns,
               overrun_at / 1us);
      if (uneven != 0)
        break;
    end
  end

  if (uneven != 0 && overrun_at >= 0) begin
    host[0].transport.enabled = 1'b0;
    host[0].transport.lose_all();
  end else begin
    wait_quiet(1ms, "the request burst");
  end
  read_register(16'h1024, overruns, ok);
  committed = 0;
  foreach (ids[i])
    committed += int'(outcome_of(0, ids[i]) == 0);
  $display("%t request burst: %0d of %0d committed, port_overruns %0d, %0d request frames, %0d data frames",
           $realtime, committed, ids.size(), overruns, host[0].transport.request_frames,
           host[0].transport.data_frames);
  foreach (ids[i])
    if (outcome_of(0, ids[i]) != 0)
      $display("  initiator %0d tag %0d (%0d bytes): %s", host[0].transport.transfers[ids[i]].initiator,
               host[0].transport.transfers[ids[i]].tag, host[0].transport.transfers[ids[i]].length,
               code_name(outcome_of(0, ids[i])));
  verify(CK_REQUEST_BURST, ok && overruns == 0 && committed == ids.size(),
         $sformatf("port 0 port_overruns %0d%s, %0d of %0d committed", overruns,
                   overrun_at >= 0 ? $sformatf(" (first seen %0.1f us after the first request frame)", overrun_at / 1us) : "",
                   committed, ids.size()));
  report_rates(1'b0);
endtask

// pages granted and not yet sent, as the host sees them
function automatic int ahead_granted(int ids [$]);
  int total = 0;
  foreach (ids[i])
    total += (host[0].transport.granted_of(ids[i]) - host[0].transport.transfers[ids[i]].sent) / PAGE_BYTES;
  return total;
endfunction

// Port 0 with initiator 15 disabled (owner_weight 0). Initiators 0 to 14
// ask for 16 KB each in one request frame and send nothing, so the port's
// ahead pages fill up. Initiator 15 is then enabled, which the rebalancer
// stages, and 30 us after the write applies it asks for 4 KB. Its kept
// ahead page must bring its grant within 300 us while the others still
// stall, and then every transfer sends its data and commits.
localparam logic [15:0] WEIGHT_15 = 16'h12E4;   // owner_weight, port 0, initiator 15, class 0

task automatic test_late_leaf();
  int          ids [$];
  int          late;
  int          ahead = -1;
  int          ahead_before;
  int          stalled;
  realtime     start;
  realtime     written;
  realtime     asked;
  realtime     granted_at = -1;
  logic [31:0] staging_value;
  bit          ok;
  need_common();
  checks.need(CK_LATE_LEAF);

  configure(4'hF);
  write_register(WEIGHT_15, 32'd0);
  host[0].transport.max_open = INITIATORS;
  for (int initiator = 0; initiator < 15; initiator++) begin
    ids.push_back(add(0, initiator, 16384));
    host[0].transport.hold_back(ids[initiator], 16384);
  end
  traffic_start = $realtime;
  start = $realtime;
  enable_hosts(4'h1);

  // grants ahead settle
  do begin
    ahead_before = ahead;
    #(20us);
    ahead = ahead_granted(ids);
  end while (ahead != ahead_before && $realtime - start < 400us);
  $display("%t initiators 0 to 14 granted %0d pages ahead, %0d allocated on port 0", $realtime, ahead,
           uncommitted_pages(0));

  write_register(WEIGHT_15, 32'd1);
  written = $realtime;
  do begin
    #(5us);
    read_register(16'h002C, staging_value, ok);
  end while (!(ok && staging_value[0] == 1'b0) && $realtime - written < 200us);
  $display("%t owner_weight of initiator 15 applied %0.1f us after the write (staging %h)", $realtime,
           ($realtime - written) / 1us, staging_value);
  verify(CK_LATE_LEAF, ok && staging_value[0] == 1'b0,
         $sformatf("owner_weight 1 of initiator 15 still staged %0.1f us after the write", ($realtime - written) / 1us));

  #(30us);
  late = add(0, 15, 4096);
  asked = $realtime;
  while (host[0].transport.granted_of(late) < 4096 && $realtime - asked < 300us)
    #(1us);
  if (host[0].transport.granted_of(late) == 4096)
    granted_at = $realtime;
  stalled = 0;
  foreach (ids[i])
    stalled += int'(outcome_of(0, ids[i]) == PENDING && host[0].transport.transfers[ids[i]].sent == 0);
  $display("%t initiator 15 granted %0d bytes%s, %0d others stalled, %0d pages granted ahead to them", $realtime,
           host[0].transport.granted_of(late),
           granted_at >= 0 ? $sformatf(" %0.1f us after its request", (granted_at - asked) / 1us) : "",
           stalled, ahead_granted(ids));
  verify(CK_LATE_LEAF, granted_at >= 0 && granted_at - asked <= 300us && stalled == 15,
         granted_at < 0
         ? $sformatf("initiator 15 granted %0d bytes 300 us after its request, %0d pages ahead with initiators 0 to 14",
                     host[0].transport.granted_of(late), ahead_granted(ids))
         : $sformatf("initiator 15 granted 4,096 bytes %0.1f us after its request with %0d of 15 others stalled",
                     (granted_at - asked) / 1us, stalled));

  // the others send their data
  foreach (ids[i])
    host[0].transport.hold_back(ids[i], 0);
  ids.push_back(late);
  wait_quiet(4ms, "the late leaf");
  verify(CK_LATE_LEAF, ended(0, ids) && host[0].transport.count_outcome(0) == 16,
         $sformatf("%0d of 16 transfers committed", host[0].transport.count_outcome(0)));
endtask

task automatic run_limits_test(output bit found);
  found = 1'b1;
  case (test_name)
    "ahead_kept":     test_ahead_kept_top();
    "disabled_port":  test_disabled_answer();
    "line_rate_four": test_line_rate_four_top();
    "pulled_many":    test_pulled_many();
    "request_burst":  test_request_burst();
    "late_leaf":      test_late_leaf();
    default: found = 1'b0;
  endcase
endtask
