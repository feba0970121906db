// Transfer engine tests, included in the bench module

  // wait until a condition on a transfer holds, or give up
  task automatic wait_granted(Transfer t, int bytes, int cycles = 20000);
    longint start = cycle;
    while (t.granted < bytes && cycle - start < cycles)
      @(negedge clk);
  endtask

  task automatic wait_closed(Transfer t, int cycles = 20000);
    longint start = cycle;
    while (!t.closed && cycle - start < cycles)
      @(negedge clk);
  endtask

  task automatic wait_admitted(Transfer t, int cycles = 20000);
    longint start = cycle;
    while (!t.admitted && cycle - start < cycles)
      @(negedge clk);
  endtask

  // an abort with its error notify and its abort splice
  task automatic expect_abort(string name, Transfer t, int code);
    expect_note(name, ERROR, t.initiator, t.tag, code, t.length);
    wait_closed(t);
    check(t.aborted_splice && !t.committed_splice, {name, ": transfer aborted"},
          $sformatf("initiator %0d tag %0d closed %0d", t.initiator, t.tag, t.closed));
  endtask

  task automatic expect_reply(string name, int initiator, int tag, int code, int value);
    expect_note(name, REPLY, initiator, tag, code, value);
  endtask

  task automatic query(int initiator, int tag);
    int initiators [$];
    int tags [$];
    initiators.push_back(initiator);
    tags.push_back(tag);
    send_queries(initiators, tags);
  endtask

  // ---------------------------------------------------------------------
  // transfer sizes, requests in data frame headers and in request frames

  task automatic test_sizes();
    int sizes [$] = '{4096, 8704, 65536, 131072, 4, 10000, 4100};
    Transfer t, next;
    Transfer batch [$];

    // one initiator, each request riding in the previous transfer's first frame
    t = new_transfer(3, 10, sizes[0]);
    send_request(t);
    for (int i = 0; i < sizes.size(); i++) begin
      next = i + 1 < sizes.size() ? new_transfer(3, 11 + i, sizes[i + 1]) : null;
      stream(t, -1, 1, next);
      t = next;
    end

    // four initiators at once from one request frame, random frame sizes
    frame_bytes = 0;
    rx_gap_percent = 10;
    tx_stall_percent = 20;
    wr_stall_percent = 20;
    for (int i = 0; i < 4; i++)
      batch.push_back(new_transfer(i, 40 + i, sizes[i]));
    send_requests(batch);
    fork
      stream(batch[0]);
      stream(batch[1]);
      stream(batch[2]);
      stream(batch[3]);
    join

    // the same sizes again, all four from one initiator in a row
    batch.delete();
    for (int i = 0; i < 4; i++)
      batch.push_back(new_transfer(9, 60 + i, sizes[3 - i]));
    send_requests(batch);
    for (int i = 0; i < 4; i++)
      stream(batch[i]);
  endtask

  // ---------------------------------------------------------------------
  // admission denied, then admitted later

  task automatic test_admission();
    Transfer first = new_transfer(4, 1, 65536);
    Transfer second = new_transfer(4, 2, 8704);
    int asks;

    deny_count[4] = 6;
    send_request(first);
    wait_cycles(60);
    check(demand[8], "demand is set while the head waits for admission");
    while (deny_count[4] > 0 && admit_asks[4] < 20)
      @(negedge clk);
    asks = admit_asks[4];
    check(asks >= 6, "a denied head is asked for again", $sformatf("%0d asks", asks));
    wait_admitted(first);
    check(first.admitted, "the head is admitted once the rebalancer agrees");

    // the second waits behind the first until the first has all its pages
    send_request(second);
    wait_cycles(400);
    check(!second.admitted, "the next transfer waits while the previous lacks pages",
          $sformatf("first has %0d of %0d pages", first.links, first.pages));
    check(demand[8], "demand is set while a second transfer waits behind the head");
    fork
      stream(first);
      stream(second);
    join
    wait_cycles(20);
    check(!demand[8], "demand clears when the queue is empty");

    // a long denial with the rest of the port running
    deny_mask = 1 << 5;
    begin
      Transfer held = new_transfer(5, 1, 4096);
      Transfer other = new_transfer(6, 1, 8192);
      send_request(held);
      send_request(other);
      stream(other);
      check(!held.admitted && held.granted == 0, "no grant before admission");
      deny_mask = 0;
      stream(held);
    end
  endtask

  // ---------------------------------------------------------------------
  // every request and data frame error

  task automatic test_errors();
    Transfer t;

    // bad requests answer with the requested length
    send_raw_request(2, 0, 1, 0);
    expect_note("bad_request for a zero length", ERROR, 2, 1, BAD_REQUEST, 0);
    send_raw_request(2, 0, 1, 6);
    expect_note("bad_request for an unaligned length", ERROR, 2, 1, BAD_REQUEST, 6);
    send_raw_request(2, 0, 1, 131076);
    expect_note("bad_request for a length over 128 KB", ERROR, 2, 1, BAD_REQUEST, 131076);
    send_raw_request(2, 1, 1, 4096);
    expect_note("bad_request for class 1", ERROR, 2, 1, BAD_REQUEST, 4096, 4000, 1);
    owner_enable[11] = 1'b0;
    send_raw_request(11, 0, 1, 4096);
    expect_note("bad_request for a disabled initiator", ERROR, 11, 1, BAD_REQUEST, 4096);
    owner_enable[11] = 1'b1;

    // tag_busy leaves the open transfer alone
    deny_mask = 1 << 2;
    t = new_transfer(2, 5, 8192);
    send_request(t);
    send_raw_request(2, 0, 5, 4096);
    expect_note("tag_busy for an open tag", ERROR, 2, 5, TAG_BUSY, 4096);
    deny_mask = 0;
    stream(t);

    // unknown_tag, also after the transfer has committed
    begin
      Transfer stranger = new_transfer(2, 77, 4096);
      send_data(stranger, 0, 64);
      expect_note("unknown_tag for data of an unknown tag", ERROR, 2, 77, UNKNOWN_TAG, 0);
      send_data(t, 0, 64);
      expect_note("unknown_tag for data after the commit", ERROR, 2, 5, UNKNOWN_TAG, 0);
    end

    // out_of_range beyond the granted bytes
    t = new_transfer(2, 20, 65536);
    send_request(t);
    wait_granted(t, 8 * PAGE_BYTES);
    alloc_hold = 1;
    wait_cycles(50);
    stream(t, t.granted, 0);
    t.doomed = 1;
    send_data(t, t.sent, 4);
    expect_abort("out_of_range for data beyond the grant", t, OUT_OF_RANGE);
    alloc_hold = 0;

    // out_of_range for a transfer that has all its data, which stays unchanged
    done_hold = 1;
    t = new_transfer(2, 21, 4096);
    send_request(t);
    stream(t, -1, 0);
    wait_cycles(100);
    send_data(t, 0, 4);
    expect_note("out_of_range for data after the last byte", ERROR, 2, 21, OUT_OF_RANGE, 4096);
    done_hold = 0;
    wait_closed(t);
    check(t.committed_splice, "a transfer with all its data commits after an out_of_range frame");
    wait_cycles(100);
    check(t.commit_seen, "committed notify after an out_of_range frame");

    // out_of_range before admission
    deny_mask = 1 << 2;
    t = new_transfer(2, 22, 4096);
    send_request(t);
    wait_cycles(50);
    t.doomed = 1;
    send_data(t, 0, 4);
    expect_abort("out_of_range for data before admission", t, OUT_OF_RANGE);
    deny_mask = 0;

    // out_of_range for bad frame lengths
    t = new_transfer(2, 23, 8192);
    send_request(t);
    wait_granted(t, 8192);
    t.doomed = 1;
    send_data(t, 0, 0);
    expect_abort("out_of_range for a zero frame length", t, OUT_OF_RANGE);

    t = new_transfer(2, 24, 8192);
    send_request(t);
    wait_granted(t, 8192);
    t.doomed = 1;
    send_data(t, 0, 1480);
    expect_abort("out_of_range for a frame length over 1,476", t, OUT_OF_RANGE);

    t = new_transfer(2, 25, 8192);
    send_request(t);
    wait_granted(t, 8192);
    t.doomed = 1;
    send_data(t, 0, 8, null, 6);
    expect_abort("out_of_range for an unaligned frame length", t, OUT_OF_RANGE);

    // offset_gap
    t = new_transfer(2, 26, 8192);
    send_request(t);
    wait_granted(t, 8192);
    send_data(t, 0, 1024);
    t.sent = 1024;
    t.doomed = 1;
    send_data(t, 2048, 512);
    expect_abort("offset_gap for data after a gap", t, OFFSET_GAP);

    t = new_transfer(2, 27, 8192);
    send_request(t);
    wait_granted(t, 8192);
    send_data(t, 0, 1024);
    t.doomed = 1;
    send_data(t, 512, 512);
    expect_abort("offset_gap for data that repeats", t, OFFSET_GAP);

    // an aborted tag is free again at once
    t = new_transfer(2, 27, 4096);
    send_request(t);
    stream(t);

    // a frame shorter than its length keeps what arrived, and the host goes on from there
    t = new_transfer(2, 28, 8192);
    send_request(t);
    wait_granted(t, 8192);
    send_data(t, 0, 500, null, 1000);
    t.sent = 500;
    stream(t);

    // a header request is taken even when the frame's data is refused
    begin
      Transfer stranger = new_transfer(2, 78, 4096);
      Transfer rider = new_transfer(2, 29, 4096);
      send_data(stranger, 0, 64, rider);
      expect_note("unknown_tag for a data frame carrying a request", ERROR, 2, 78, UNKNOWN_TAG, 0);
      stream(rider);
    end

    // the port still works
    t = new_transfer(2, 30, 10000);
    send_request(t);
    stream(t);
  endtask

  // ---------------------------------------------------------------------
  // no_slot: the slot floor keeps one slot for every leaf, enabled or not

  task automatic test_no_slot();
    Transfer held [$];
    Transfer batch [$];
    Transfer rest [$];
    Transfer last;
    int opened = 0;

    // with two initiators enabled, the 14 others still keep a slot each
    owner_enable = 16'h0003;
    deny_mask = 1;
    for (int i = 0; i < SLOTS - 15; i++)
      held.push_back(new_transfer(0, i, 4));
    for (int i = 0; i < held.size(); i += 16) begin
      batch.delete();
      for (int j = i; j < i + 16 && j < held.size(); j++)
        batch.push_back(held[j]);
      send_requests(batch);
    end
    wait_cycles(200);
    foreach (held[i])
      opened += int'(held[i].opened);
    if (plant == "open_count")
      opened--;
    check(opened == SLOTS - 15, "49 slots taken by one initiator while 15 leaves hold none",
          $sformatf("%0d", opened));
    send_raw_request(0, 0, 100, 4);
    expect_note("no_slot when the last slots are kept for other leaves", ERROR, 0, 100, NO_SLOT, 4);
    last = new_transfer(1, 1, 8);
    send_request(last);
    wait_cycles(200);
    check(last.opened, "the initiator holding no slot takes a kept one");
    send_raw_request(1, 0, 2, 12);
    expect_note("no_slot for a second slot while disabled leaves hold none", ERROR, 1, 2, NO_SLOT, 12);

    // every leaf enabled takes the slot kept for it
    owner_enable = '1;
    for (int i = 2; i < 16; i++)
      rest.push_back(new_transfer(i, 1, 4));
    send_requests(rest);
    wait_cycles(200);
    opened = 0;
    foreach (rest[i])
      opened += int'(rest[i].opened);
    check(opened == 14, "every other leaf takes its kept slot", $sformatf("%0d of 14", opened));
    send_raw_request(2, 0, 2, 12);
    expect_note("no_slot when every slot is taken", ERROR, 2, 2, NO_SLOT, 12);

    deny_mask = 0;
    frame_bytes = 4;
    foreach (held[i])
      stream(held[i], -1, 0);
    stream(last);
    foreach (rest[i])
      stream(rest[i]);
    foreach (held[i])
      stream(held[i]);
  endtask

  // ---------------------------------------------------------------------
  // no_buffer: four transfers hold partly filled stripes

  task automatic test_no_buffer();
    Transfer partial [$];
    Transfer fifth = new_transfer(4, 1, 8192);
    for (int i = 0; i < 4; i++) begin
      partial.push_back(new_transfer(i, 1, 8192));
      send_request(partial[i]);
    end
    send_request(fifth);
    foreach (partial[i]) begin
      wait_granted(partial[i], 8192);
      send_data(partial[i], 0, 100);
      partial[i].sent = 100;
    end
    wait_granted(fifth, 8192);
    wait_cycles(50);
    fifth.doomed = 1;
    send_data(fifth, 0, 64);
    expect_abort("no_buffer when four transfers hold partial stripes", fifth, NO_BUFFER);
    foreach (partial[i])
      stream(partial[i]);
  endtask

  // ---------------------------------------------------------------------
  // data timeout after a lost last frame

  task automatic test_timeout();
    Transfer t = new_transfer(4, 1, 8192);
    Transfer waiting = new_transfer(5, 1, 4096);
    Transfer idle = new_transfer(6, 1, 4096);
    longint last, arrived;
    int limit = 2000;

    data_timeout = limit;
    frame_bytes = 1476;
    send_request(t);
    deny_mask = 1 << 5;
    send_request(waiting);
    stream(t, 5 * 1476, 0);
    last = t.last_activity;
    t.doomed = 1;
    expect_note("timeout for a granted transfer whose last frame was lost", ERROR, 4, 1, TIMEOUT, 8192,
                3 * limit + 4000);
    arrived = cycle;
    check(arrived - last >= limit, "timeout not before data_timeout cycles",
          $sformatf("%0d cycles after the last frame", arrived - last));
    check(arrived - last <= limit * 3 / 2 + 1200, "timeout within 1.5 data_timeout and a sweep round",
          $sformatf("%0d cycles after the last frame", arrived - last));
    wait_closed(t);
    check(t.aborted_splice, "a timed out transfer is aborted");
    check(!waiting.closed && waiting.error_code < 0, "a transfer waiting for admission does not time out");
    deny_mask = 0;
    stream(waiting);

    // a timeout of 0 never fires
    data_timeout = 0;
    send_request(idle);
    wait_granted(idle, 4096);
    wait_cycles(12000);
    check(idle.error_code < 0, "data_timeout 0 turns the timeout off");
    stream(idle);
  endtask

  // ---------------------------------------------------------------------
  // the port going down aborts every open transfer without a notify

  task automatic test_port_down();
    Transfer receiving = new_transfer(0, 1, 65536);
    Transfer behind = new_transfer(0, 2, 4096);
    Transfer complete = new_transfer(1, 1, 8192);
    Transfer pending = new_transfer(2, 1, 4096);
    Transfer during = new_transfer(3, 9, 4096);
    Transfer late, after;
    Transfer list [$];

    list.push_back(receiving);
    list.push_back(behind);
    list.push_back(complete);
    send_requests(list);
    deny_mask = 1 << 2;
    send_request(pending);
    done_hold = 1;
    stream(receiving, 20000, 0);
    stream(complete, -1, 0);
    wait_cycles(100);
    receiving.doomed = 1;
    behind.doomed = 1;
    pending.doomed = 1;

    port_up = 1'b0;
    wait_cycles(10);
    // a request while the port is down is refused
    begin
      Frame frame = new();
      frame.header(2, 1, host_address);
      frame.entry(during.initiator, 0, during.tag, during.length);
      send_frame(frame);
    end
    wait_cycles(20);
    done_hold = 0;
    deny_mask = 0;

    // the port comes back while the abort round runs
    port_up = 1'b1;
    late = new_transfer(3, 1, 4096);
    send_raw_request(late.initiator, 0, late.tag, late.length);
    expect_note("port_down for a request during the port-down round", ERROR, 3, 1, PORT_DOWN, 4096);
    expect_note("port_down for a request while the port is down", ERROR, 3, 9, PORT_DOWN, 4096);
    foreach (transfers[i])
      if (transfers[i] != during && transfers[i] != late)
        wait_closed(transfers[i], 20000);
    check(receiving.aborted_splice && behind.aborted_splice && pending.aborted_splice,
          "port down aborts every transfer not admitted or still receiving",
          $sformatf("%0d %0d %0d", receiving.aborted_splice, behind.aborted_splice, pending.aborted_splice));
    check(complete.committed_splice, "a transfer with all its data commits through a port-down");
    check(receiving.error_code < 0 && behind.error_code < 0 && pending.error_code < 0,
          "no error notify for a port-down abort");
    check(!during.opened, "a request arriving while the port is down takes no slot");
    if (note_waiting(COMMITTED, 1, 1))
      expect_note("committed notify after the port-down", COMMITTED, 1, 1, 0, 8192);

    wait_cycles(3000);
    after = new_transfer(3, 2, 8704);
    send_request(after);
    stream(after);
  endtask

  // ---------------------------------------------------------------------
  // every slot open at the port cap when the port goes down

  task automatic test_port_down_slots();
    Transfer rounds [16][4];
    int length = 14 * PAGE_BYTES;
    int stop = length - STRIPE_BYTES;
    int granted_all = 0, receiving = 0;
    longint down_at, first_splice = -1, last_splice = -1;
    int aborts_before;

    // Send whole stripes. All sixteen initiators stream at once, and a fifth
    // transfer left part way through a stripe would draw no_buffer.
    frame_bytes = 2 * STRIPE_BYTES;
    for (int r = 0; r < 4; r++) begin
      Transfer list [$];
      for (int i = 0; i < 16; i++) begin
        rounds[i][r] = new_transfer(i, r, length);
        list.push_back(rounds[i][r]);
      end
      send_requests(list);
    end

    // each initiator streams its four transfers in turn, each up to its last stripe
    // The 64 transfers take about a million cycles of line time, so every
    // stream gets the whole 2M-cycle wait rather than its default budget.
    for (int initiator = 0; initiator < 16; initiator++) begin
      automatic int i = initiator;
      fork
        for (int r = 0; r < 4; r++)
          stream(rounds[i][r], stop, 0, null, 2_000_000);
      join_none
    end

    while (granted_all < 64 && cycle < 2_000_000) begin
      granted_all = 0;
      foreach (transfers[k])
        granted_all += int'(transfers[k].granted == length);
      @(negedge clk);
    end
    check(granted_all == 64 && pages_held(-1) == PORT_CAP, "every slot open with the port cap granted",
          $sformatf("%0d fully granted, %0d pages held", granted_all, pages_held(-1)));
    foreach (transfers[k]) begin
      receiving += int'(transfers[k].sent < stop);
      transfers[k].doomed = 1;
    end

    aborts_before = aborts_done;
    down_at = cycle;
    port_up = 1'b0;
    while (aborts_done - aborts_before < 64 && cycle - down_at < 5000) begin
      @(negedge clk);
      if (last_abort_splice >= down_at && first_splice < 0)
        first_splice = last_abort_splice;
    end
    last_splice = last_abort_splice;
    $display("port down with %0d transfers open, %0d still receiving: %0d aborts, first splice after %0d cycles, last after %0d",
             granted_all, receiving, aborts_done - aborts_before, first_splice - down_at, last_splice - down_at);
    // the stand-in answers a splice at most 7 cycles after it is asked, and
    // the pass takes about 10 cycles to offer its first
    check(aborts_done - aborts_before == 64 && last_splice - down_at <= 64 * 7 + 12,
          "every transfer of a pulled port spliced within 460 cycles",
          $sformatf("%0d aborts, last after %0d cycles", aborts_done - aborts_before, last_splice - down_at));

    // the host's frames still on their way are dropped with the port down
    begin
      bit sending = 1;
      while (sending && cycle - down_at < 200000) begin
        sending = 0;
        foreach (transfers[k])
          sending |= transfers[k].sent < stop;
        @(negedge clk);
      end
    end
    wait_cycles(200);
    port_up = 1'b1;
  endtask

  // ---------------------------------------------------------------------
  // a port going down while stripes wait in the engine for the crossbar

  task automatic test_port_down_queued();
    Transfer busy [$];
    Transfer after;
    longint down_at, held_until;
    int early;

    for (int i = 0; i < 4; i++)
      busy.push_back(new_transfer(i, 1, 131072));
    busy.push_back(new_transfer(4, 1, 65536));
    send_requests(busy);
    foreach (busy[i])
      wait_granted(busy[i], 8 * PAGE_BYTES);

    // with no write completions every channel fills its eight places, and
    // the next stripes stay queued in the engine's buffers
    done_hold = 1;
    foreach (busy[i]) begin
      automatic Transfer t = busy[i];
      fork
        stream(t, -1, 0);
      join_none
    end
    wait_cycles(20000);
    check(stripes_queued(), "stripes queued in the engine before the port goes down");
    foreach (busy[i])
      busy[i].doomed = 1;

    down_at = cycle;
    port_up = 1'b0;
    wait_cycles(400);
    early = 0;
    foreach (busy[i])
      early += int'(busy[i].aborted_splice);
    check(early > 0 && early < busy.size(), "transfers without queued stripes are spliced at once, the others wait",
          $sformatf("%0d of %0d spliced", early, busy.size()));
    check(clearing, "clearing stays high while an aborted transfer waits for its stripes");

    held_until = cycle;
    done_hold = 0;
    foreach (busy[i])
      wait_closed(busy[i], 20000);
    begin
      int spliced = 0;
      foreach (busy[i])
        spliced += int'(busy[i].aborted_splice);
      check(spliced == busy.size(), "every transfer aborted once its stripes have gone",
            $sformatf("%0d of %0d", spliced, busy.size()));
    end
    $display("port down with stripes queued: %0d of %0d spliced in the first 400 cycles, the rest %0d cycles after the completions resumed",
             early, busy.size(), last_abort_splice - held_until);
    wait_cycles(100);
    check(!clearing, "clearing falls once every aborted transfer is spliced");

    // the host sends what was granted, and the engine drops it
    foreach (busy[i])
      while (busy[i].sent < busy[i].granted)
        @(negedge clk);
    wait_cycles(200);
    port_up = 1'b1;
    wait_cycles(200);
    after = new_transfer(7, 2, 8192);
    send_request(after);
    stream(after);
  endtask

  // ---------------------------------------------------------------------
  // a channel going down with a stripe in flight

  task automatic test_channel_down();
    Transfer t = new_transfer(5, 1, 16384);
    Transfer after = new_transfer(5, 2, 65536);
    int channel;

    done_latency = 20000;
    send_request(t);
    stream(t, -1, 0);
    while (t.page_list.size() == 0 || t.written[0] == 0)
      @(negedge clk);
    channel = (0 + t.page_list[0]) % 8;
    t.doomed = 1;
    channel_down[channel] = 1'b1;
    wait_cycles(40);
    channel_down[channel] = 1'b0;
    expect_abort("port_down for a stripe lost with its channel", t, PORT_DOWN);
    check(!t.committed_splice, "no commit with a failed stripe");
    done_latency = 20;
    wait_cycles(100);

    send_request(after);
    stream(after);

    // a channel that is down while stripes arrive drops them
    begin
      Transfer dropped = new_transfer(5, 3, 8192);
      send_request(dropped);
      wait_granted(dropped, 8192);
      dropped.doomed = 1;
      channel_down = '1;
      stream(dropped, -1, 0);
      expect_abort("port_down for stripes dropped by a down channel", dropped, PORT_DOWN);
      channel_down = '0;
    end
  endtask

  // ---------------------------------------------------------------------
  // query replies in every state

  task automatic test_query();
    Transfer waiting = new_transfer(7, 1, 65536);
    Transfer full = new_transfer(9, 3, 4096);
    Transfer gap = new_transfer(8, 4, 8192);
    int initiators [$] = '{9, 7, 8};
    int tags [$] = '{3, 99, 4};

    query(7, 99);
    expect_reply("query reply for an unknown tag", 7, 99, 0, 0);

    deny_mask = 1 << 7;
    send_request(waiting);
    wait_cycles(100);
    query(7, 1);
    expect_reply("query reply while waiting for admission", 7, 1, 1, 65536);

    alloc_hold = 1;
    deny_mask = 0;
    wait_admitted(waiting);
    wait_cycles(100);
    query(7, 1);
    expect_reply("query reply when admitted with nothing granted", 7, 1, 2, 0);
    alloc_hold = 0;
    wait_granted(waiting, 9 * PAGE_BYTES);
    wait_cycles(100);
    query(7, 1);
    expect_reply("query reply with the bytes granted", 7, 1, 2, 9 * PAGE_BYTES);

    stream(waiting);

    done_hold = 1;
    send_request(full);
    stream(full, -1, 0);
    wait_cycles(200);
    query(9, 3);
    expect_reply("query reply with all data and no commit", 9, 3, 3, 4096);
    done_hold = 0;
    wait_closed(full);
    wait_cycles(100);
    query(9, 3);
    expect_reply("query reply after the commit", 9, 3, 4, 4096);

    send_request(gap);
    wait_granted(gap, 8192);
    gap.doomed = 1;
    send_data(gap, 4, 8);
    expect_abort("offset_gap before the query", gap, OFFSET_GAP);
    query(8, 4);
    expect_reply("query reply after an abort", 8, 4, 5, 8192);

    // three queries in one frame are answered in order
    send_queries(initiators, tags);
    begin
      longint start = cycle;
      int order [$];
      while (order.size() < 3 && cycle - start < 4000) begin
        order.delete();
        foreach (notes[i])
          if (notes[i].kind == REPLY && !notes[i].used)
            order.push_back(i);
        @(negedge clk);
      end
      check(order.size() == 3, "three query replies for three entries", $sformatf("%0d", order.size()));
      if (order.size() == 3) begin
        check(notes[order[0]].tag == 3 && notes[order[0]].code == 4 && notes[order[1]].tag == 99
              && notes[order[1]].code == 0 && notes[order[2]].tag == 4 && notes[order[2]].code == 5,
              "query replies in the order of the queries");
        foreach (order[i])
          notes[order[i]].used = 1;
      end
    end

  endtask

  // ---------------------------------------------------------------------
  // link, path and pool state: no grants, no new requests, data still lands

  task automatic test_link_down();
    for (int which = 0; which < 3; which++) begin
      Transfer granted = new_transfer(8, which, 65536);
      Transfer pending = new_transfer(9, which, 4096);
      Transfer refused = new_transfer(10, which, 4096);
      string name = which == 0 ? "link_up" : which == 1 ? "path_up" : "pool_ready";
      int granted_bytes;

      send_request(granted);
      deny_mask = 1 << 9;
      send_request(pending);
      wait_granted(granted, 8 * PAGE_BYTES);
      wait_cycles(100);

      case (which)
        0: link_up = 1'b0;
        1: path_up = 1'b0;
        default: pool_ready = 1'b0;
      endcase
      deny_mask = 0;
      wait_cycles(10);

      send_raw_request(refused.initiator, 0, refused.tag, refused.length);
      expect_note({"port_down for a request while ", name, " is low"}, ERROR, 10, which, PORT_DOWN, 4096);
      send_raw_request(10, 0, 200, 0);
      expect_note({"port_down ahead of bad_request while ", name, " is low"}, ERROR, 10, 200, PORT_DOWN, 0);

      granted_bytes = granted.granted;
      stream(granted, granted_bytes, 0);
      wait_cycles(300);
      check(granted.sent == granted_bytes, {"granted data lands while ", name, " is low"});
      check(granted.granted == granted_bytes && !pending.admitted, {"no grant or admission while ", name, " is low"},
            $sformatf("granted %0d of %0d, pending admitted %0d", granted.granted, granted_bytes, pending.admitted));
      begin
        bit all_written = 1;
        for (int p = 0; p < granted_bytes / PAGE_BYTES; p++)
          for (int k = 0; k < 8; k++)
            all_written &= granted.written[8*p + k] == 1;
        check(all_written, {"every granted stripe is written while ", name, " is low"});
      end

      case (which)
        0: link_up = 1'b1;
        1: path_up = 1'b1;
        default: pool_ready = 1'b1;
      endcase
      fork
        stream(granted);
        stream(pending);
      join
    end
  endtask

  // ---------------------------------------------------------------------
  // one initiator filling the port cap leaves every other its floor

  task automatic test_owner_limits();
    Transfer hog [$];
    Transfer others [$];
    // stop at a stripe end, so no stripe buffer stays with a transfer
    int stop = 31 * PAGE_BYTES + STRIPE_BYTES;

    frame_bytes = 1476;
    for (int i = 0; i < 14; i++)
      hog.push_back(new_transfer(0, i, 131072));
    send_requests(hog);
    for (int i = 0; i < 13; i++)
      stream(hog[i], stop, 0);
    wait_cycles(3000);
    check(pages_held(0) == 13 * 32, "13 transfers of the busy initiator inside the cap",
          $sformatf("%0d pages", pages_held(0)));
    check(!hog[13].admitted, "the busy initiator stops where the other initiators' floors begin");

    for (int i = 1; i < 16; i++)
      others.push_back(new_transfer(i, 1, 131072));
    send_requests(others);
    foreach (others[i])
      wait_admitted(others[i], 20000);
    begin
      int admitted = 0;
      foreach (others[i])
        admitted += int'(others[i].admitted);
      check(admitted == 15, "every other initiator gets one largest transfer admitted",
            $sformatf("%0d of 15", admitted));
    end
    check(!hog[13].admitted, "the busy initiator stays out with the port cap full");

    // one commit makes room for the busy initiator again
    stream(hog[0]);
    wait_admitted(hog[13], 20000);
    check(hog[13].admitted, "the busy initiator is admitted after one of its transfers commits");

    // the rest go with the port
    foreach (transfers[i])
      if (!transfers[i].closed && transfers[i].sent < transfers[i].length)
        transfers[i].doomed = 1;
    port_up = 1'b0;
    wait_cycles(6000);
    port_up = 1'b1;
  endtask

  // ---------------------------------------------------------------------
  // one kept ahead page an initiator and 8 shared among busy ones

  task automatic test_ahead();
    Transfer lone = new_transfer(5, 1, 131072);
    Transfer second = new_transfer(6, 1, 8192);

    send_request(lone);
    wait_cycles(3000);
    check(lone.grants_seen == 9 && lone.granted == 9 * PAGE_BYTES,
          "a lone busy initiator runs its kept page and 8 shared pages ahead",
          $sformatf("%0d grants", lone.grants_seen));
    send_request(second);
    wait_cycles(2000);
    check(second.grants_seen == 1 && lone.grants_seen == 9,
          "an initiator holding no ahead page takes its kept page at its turn",
          $sformatf("second %0d, lone %0d", second.grants_seen, lone.grants_seen));
    send_data(lone, 0, 4);
    lone.sent = 4;
    wait_cycles(2000);
    check(second.grants_seen + lone.grants_seen == 11,
          "a written page frees one shared place",
          $sformatf("second %0d, lone %0d", second.grants_seen, lone.grants_seen));
    fork
      stream(lone);
      stream(second);
    join
  endtask

  // ---------------------------------------------------------------------
  // random traffic from several initiators with stalls everywhere

  task automatic test_random();
    int transfers_each = 6;
    int running = 0;
    frame_bytes = 0;
    rx_gap_percent = 10;
    tx_stall_percent = 25;
    wr_stall_percent = 25;
    alloc_refuse_percent = 20;
    done_latency = 10 + pick(100);
    for (int initiator = 0; initiator < 6; initiator++) begin
      automatic int i = initiator;
      running++;
      fork
        begin
          Transfer t, next;
          for (int n = 0; n < transfers_each; n++) begin
            int choice = pick(6);
            int length = choice == 0 ? 4096 : choice == 1 ? 8704 : choice == 2 ? 65536
                         : choice == 3 ? 131072 : 4 * (1 + pick(32768));
            next = new_transfer(i, n, length);
            if (t == null)
              send_request(next);
            if (t != null) begin
              stream(t, -1, 1, next);
            end
            t = next;
            deny_count[i] = pick(3);
          end
          stream(t);
          running--;
        end
      join_none
    end
    while (running > 0)
      @(negedge clk);
  endtask

  // ---------------------------------------------------------------------
  // frames the engine must drop or partly ignore

  task automatic test_frames();
    Transfer t;
    Frame frame;
    logic [47:0] first_host = host_address;

    // wrong EtherType, wrong version and a frame cut before transport byte 23
    frame = new();
    frame.header(2, 1, 48'h0A_99_99_99_99_99);
    frame.bytes[13] = 8'h00;
    frame.entry(1, 0, 1, 4096);
    frame.valid_transport = 0;
    send_frame(frame);
    frame = new();
    frame.header(2, 1, 48'h0A_99_99_99_99_99);
    frame.bytes[14] = 8'h22;
    frame.entry(1, 0, 2, 4096);
    frame.valid_transport = 0;
    send_frame(frame);
    wait_cycles(300);
    check(notify_frames == 0, "frames with a wrong EtherType or version are dropped without a notify");

    // the destination stays with the last valid frame's source
    t = new_transfer(1, 3, 4096);
    send_request(t);
    stream(t);

    // a new source address takes over
    host_address = 48'h0A_42_42_42_42_42;
    t = new_transfer(1, 4, 4096);
    send_request(t);
    stream(t);
    host_address = first_host;

    // an unknown frame type still takes its header request
    frame = new();
    frame.header(5, 0, host_address);
    t = new_transfer(1, 5, 4096);
    frame.header_request(1, 0, 5, 4096);
    known[key_of(1, 5)] = t;
    send_frame(frame);
    stream(t);

    // count above 16 takes only the first 16 entries
    begin
      Transfer batch [$];
      frame = new();
      frame.header(2, 17, host_address);
      for (int i = 0; i < 17; i++) begin
        Transfer each = new_transfer(12, i, 4);
        frame.entry(12, 0, i, 4);
        if (i < 16) begin
          known[key_of(12, i)] = each;
          batch.push_back(each);
        end
      end
      send_frame(frame);
      wait_cycles(1500);
      foreach (batch[i])
        check(batch[i].opened, "the first 16 entries of a request frame are taken");
      foreach (batch[i])
        stream(batch[i]);
      foreach (transfers[i])
        if (transfers[i].initiator == 12 && transfers[i].tag == 16)
          check(!transfers[i].opened, "a 17th entry is ignored");
    end

    // an entry cut short by the end of the frame is ignored
    begin
      Transfer a = new_transfer(13, 1, 4);
      Transfer b = new_transfer(13, 2, 4);
      frame = new();
      frame.header(2, 3, host_address);
      frame.entry(13, 0, 1, 4);
      frame.entry(13, 0, 2, 4);
      frame.bytes.push_back(8'hD0);
      frame.bytes.push_back(8'h03);
      frame.bytes.push_back(8'h00);
      frame.bytes.push_back(8'h00);
      known[key_of(13, 1)] = a;
      known[key_of(13, 2)] = b;
      send_frame(frame);
      stream(a);
      stream(b);
    end
  endtask

  // the key search and checks of a data frame on a quiet engine
  task automatic test_header_wait();
    Transfer t = new_transfer(1, 6, 65536);
    int worst = 0;
    send_request(t);
    wait_granted(t, 8 * PAGE_BYTES);
    for (int i = 0; i < 8; i++) begin
      Frame frame = new();
      wait_cycles(300 + 37 * i);
      frame.header(1, 0, host_address);
      frame.data_header(t.initiator, t.tag, t.sent, 1024);
      for (int w = 0; w < 256; w++) begin
        logic [31:0] word = data_word(t.seed, t.sent / 4 + w);
        for (int j = 0; j < 4; j++)
          frame.bytes.push_back(word[8*j +: 8]);
      end
      frame.data_transfer = t;
      frame.data_offset   = t.sent;
      send_frame(frame);
      t.sent += 1024;
      if (frame.header_wait > worst)
        worst = frame.header_wait;
    end
    $display("longest wait after a data frame header: %0d cycles", worst);
    check(worst <= 27 + 10, "a data frame waits at most 27 cycles and one sweep visit after its header",
          $sformatf("%0d cycles", worst));
    stream(t);
  endtask

  // a full notify queue holds the receive stream back and loses nothing
  task automatic test_notify_full();
    int initiators [$];
    int tags [$];
    int replies = 0;
    bit in_order = 1;
    for (int i = 0; i < 16; i++) begin
      initiators.push_back(14);
      tags.push_back(i);
    end
    tx_stall_percent = 100;
    fork
      send_queries(initiators, tags);
      send_queries(initiators, tags);
      send_queries(initiators, tags);
    join_none
    wait_cycles(3000);
    check(rx_busy, "a full notify queue holds the receive stream back");
    tx_stall_percent = 0;
    wait_cycles(3000);
    foreach (notes[i])
      if (notes[i].kind == REPLY && notes[i].initiator == 14) begin
        in_order &= notes[i].tag == replies % 16 && notes[i].code == 0;
        notes[i].used = 1;
        replies++;
      end
    check(replies == 48 && in_order, "every query is answered in order after the queue drains",
          $sformatf("%0d replies", replies));
  endtask

  // Each test runs from its own process, which keeps the generated code of
  // any one process small enough to compile quickly.
  bit test_start = 0;
  bit test_done = 0;
  bit test_known = 0;

  initial begin
    wait (test_start);
    if (test_name == "sizes") begin
      test_known = 1;
      test_sizes();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "admission") begin
      test_known = 1;
      test_admission();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "errors") begin
      test_known = 1;
      test_errors();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "no_slot") begin
      test_known = 1;
      test_no_slot();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "no_buffer") begin
      test_known = 1;
      test_no_buffer();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "timeout") begin
      test_known = 1;
      test_timeout();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "port_down") begin
      test_known = 1;
      test_port_down();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "port_down_slots") begin
      test_known = 1;
      test_port_down_slots();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "port_down_queued") begin
      test_known = 1;
      test_port_down_queued();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "channel_down") begin
      test_known = 1;
      test_channel_down();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "query") begin
      test_known = 1;
      test_query();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "link_down") begin
      test_known = 1;
      test_link_down();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "owner_limits") begin
      test_known = 1;
      test_owner_limits();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "ahead") begin
      test_known = 1;
      test_ahead();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "random") begin
      test_known = 1;
      test_random();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "frames") begin
      test_known = 1;
      test_frames();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "header_wait") begin
      test_known = 1;
      test_header_wait();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "notify_full") begin
      test_known = 1;
      test_notify_full();
      test_done = 1;
    end
  end

  task automatic run_test();
    test_start = 1;
    wait_cycles(2);
    check(test_known, "known test name", test_name);
    while (test_known && !test_done)
      @(negedge clk);
  endtask
