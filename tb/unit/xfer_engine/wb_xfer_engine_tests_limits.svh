// Transfer engine tests of the port limits, line rate and the port-down round

  // claim the first unclaimed notify of this kind, initiator and tag
  task automatic take_note_of(int kind, int initiator, int tag, int cycles, output bit found, output note_t note);
    longint start = cycle;
    found = 0;
    while (!found && cycle - start < cycles) begin
      foreach (notes[i])
        if (!found && !notes[i].used && notes[i].kind == kind && notes[i].initiator == initiator
            && notes[i].tag == tag) begin
          notes[i].used = 1;
          note = notes[i];
          found = 1;
        end
      if (!found)
        @(negedge clk);
    end
  endtask

  function automatic int notes_for(int initiator, int tag);
    int n = 0;
    foreach (notes[i])
      n += int'(notes[i].initiator == initiator && notes[i].tag == tag);
    return n;
  endfunction

  task automatic wait_commit_seen(Transfer t, int cycles);
    longint start = cycle;
    while (!t.commit_seen && t.error_code < 0 && cycle - start < cycles)
      @(negedge clk);
  endtask

  // ---------------------------------------------------------------------
  // a stalled initiator keeps the other leaves' ahead pages free

  // Request to grant is a parser task, an open, the leaf's admission turn,
  // the rebalancer's answer, its allocation turn, the allocate and a link of
  // 3 to 11 cycles. With tasks of about 8 cycles, at most two commands
  // ahead of each other task and two leaves wanting service that is well
  // under 200 cycles.
  localparam int GRANT_BOUND = 500;

  // After the last data frame the sweep comes back to the slot within about
  // 520 cycles, then the stripe's wr_done, the close and the commit notify.
  localparam int COMMIT_BOUND = 1500;

  task automatic test_ahead_kept();
    Transfer stalled = new_transfer(0, 1, 131072);
    Transfer second = new_transfer(1, 2, 4096);
    longint asked, granted_at = -1, committed_at = -1;

    // more than 8 pages may be ahead once every leaf keeps one
    ahead_check = 0;
    frame_bytes = 1476;

    send_request(stalled);
    wait_granted(stalled, 8 * PAGE_BYTES, 3000);
    $display("stalled initiator 0: %0d grants, %0d bytes", stalled.grants_seen, stalled.granted);
    wait_cycles(1500);

    send_request(second);
    asked = cycle;
    wait_granted(second, 4096, GRANT_BOUND + 1000);
    if (second.granted == 4096)
      granted_at = cycle;
    check(granted_at >= 0 && granted_at - asked <= GRANT_BOUND,
          "a leaf holding nothing gets its grant while another leaf stalls with 8 pages ahead",
          granted_at < 0 ? $sformatf("no grant for initiator 1 in %0d cycles, initiator 0 holds %0d bytes granted, none sent",
                                     GRANT_BOUND + 1000, stalled.granted)
                         : $sformatf("grant %0d cycles after the request", granted_at - asked));
    if (granted_at >= 0) begin
      longint sent_at;
      send_data(second, 0, 1476);
      send_data(second, 1476, 1476);
      send_data(second, 2952, 1144);
      second.sent = 4096;
      sent_at = cycle;
      wait_commit_seen(second, COMMIT_BOUND + 1000);
      if (second.commit_seen)
        committed_at = cycle;
      $display("initiator 1: grant %0d cycles after its request, committed %0d cycles after its last frame",
               granted_at - asked, committed_at < 0 ? -1 : committed_at - sent_at);
    end
    check(committed_at >= 0 && committed_at - asked <= GRANT_BOUND + COMMIT_BOUND + 1000 && stalled.sent == 0,
          "the leaf's transfer commits while the other leaf still stalls",
          $sformatf("committed %0d, %0d cycles after the request, initiator 0 sent %0d",
                    second.commit_seen, committed_at < 0 ? cycle - asked : committed_at - asked, stalled.sent));

    fork
      stream(stalled);
      if (!second.commit_seen)
        stream(second);
    join
  endtask

  // Four stalled initiators share the port's pages ahead, and each of the
  // twelve other enabled initiators must still get a page of its own.
  localparam int MANY_GRANT_BOUND = 1500;

  task automatic test_ahead_kept_many();
    Transfer stalled [$];
    Transfer others [$];
    longint asked;
    int ahead = 0, granted = 0, committed = 0;
    longint worst = 0;

    ahead_check = 0;
    frame_bytes = 1476;
    for (int i = 0; i < 4; i++)
      stalled.push_back(new_transfer(i, 1, 131072));
    send_requests(stalled);
    wait_cycles(3000);
    foreach (stalled[i])
      ahead += stalled[i].grants_seen;
    $display("four stalled initiators hold %0d pages granted, none written", ahead);

    for (int i = 4; i < 16; i++)
      others.push_back(new_transfer(i, 2, 4096));
    send_requests(others);
    asked = cycle;
    while (cycle - asked < MANY_GRANT_BOUND + 1000) begin
      granted = 0;
      foreach (others[i])
        if (others[i].granted == 4096) begin
          granted++;
          if (others[i].last_activity - asked > worst)
            worst = others[i].last_activity - asked;
        end
      if (granted == others.size())
        break;
      @(negedge clk);
    end
    check(granted == others.size() && worst <= MANY_GRANT_BOUND,
          "every other enabled leaf gets its grant while four leaves stall with pages ahead",
          granted < others.size() ? $sformatf("%0d of %0d granted in %0d cycles", granted, others.size(), cycle - asked)
                                  : $sformatf("the last grant %0d cycles after the request", worst));

    foreach (others[i])
      if (others[i].granted == 4096)
        fork
          automatic Transfer t = others[i];
          stream(t, -1, 0);
        join_none
    wait fork;
    foreach (others[i])
      if (others[i].sent == 4096)
        wait_commit_seen(others[i], COMMIT_BOUND);
    foreach (others[i])
      committed += int'(others[i].commit_seen);
    check(committed == others.size() && stalled[0].sent + stalled[1].sent + stalled[2].sent + stalled[3].sent == 0,
          "every other leaf's transfer commits while four leaves stall",
          $sformatf("%0d of %0d committed", committed, others.size()));

    // the rest together, since a leaf left waiting would hold pages ahead
    foreach (stalled[i])
      fork
        automatic Transfer t = stalled[i];
        stream(t);
      join_none
    foreach (others[i])
      if (!others[i].commit_seen)
        fork
          automatic Transfer t = others[i];
          stream(t);
        join_none
    wait fork;
  endtask

  // ---------------------------------------------------------------------
  // the traffic class bit of the notify entry

  task automatic expect_class_note(string name, int kind, int initiator, int traffic_class, int tag, int code,
                                   longint value, int cycles = 4000);
    bit found;
    note_t note;
    take_note_of(kind, initiator, tag, cycles, found, note);
    if (plant == "class_flip")
      note.traffic_class ^= 1;
    check(found && note.code == code && note.value == value && note.traffic_class == traffic_class, name,
          !found ? $sformatf("no notify of kind %0d for initiator %0d tag %0d within %0d cycles",
                             kind, initiator, tag, cycles)
                 : $sformatf("kind %0d initiator %0d class %0d tag %0d code %0d value %0d, expected class %0d code %0d value %0d",
                             kind, note.initiator, note.traffic_class, note.tag, note.code, note.value,
                             traffic_class, code, value));
  endtask

  task automatic test_notify_class();
    Transfer t;

    // class 1 is refused in this build, and the answer names it
    send_raw_request(1, 1, 14, 4);
    expect_class_note("bad_request names the request's class 1", ERROR, 1, 1, 14, BAD_REQUEST, 4);
    send_raw_request(1, 0, 15, 6);
    expect_class_note("bad_request names the request's class 0", ERROR, 1, 0, 15, BAD_REQUEST, 6);

    // port_down is checked first, so a class 1 request gets it too
    link_up = 1'b0;
    wait_cycles(10);
    send_raw_request(2, 1, 16, 4096);
    expect_class_note("port_down names the request's class 1", ERROR, 2, 1, 16, PORT_DOWN, 4096);
    link_up = 1'b1;
    wait_cycles(10);

    // class 0 transfers keep class 0 in grants and statuses
    t = new_transfer(1, 17, 8192);
    send_request(t);
    stream(t);
  endtask

  // ---------------------------------------------------------------------
  // a request while the port is down is answered with port_down

  task automatic test_port_down_answer();
    Transfer after = new_transfer(5, 151, 4096);
    bit found;
    note_t note;
    longint asked;

    notify_while_down = 1;
    port_up = 1'b0;
    wait_cycles(1000);
    send_raw_request(5, 0, 150, 4096);
    asked = cycle;
    take_note_of(ERROR, 5, 150, 15000, found, note);
    check(found && note.code == PORT_DOWN && note.value == 4096 && !port_up,
          "a request to a down port is answered with port_down",
          !found ? $sformatf("no notify for initiator 5 tag 150 in %0d cycles with the port down", cycle - asked)
                 : $sformatf("code %0d value %0d, %0d cycles after the request", note.code, note.value,
                             note.at - asked));

    port_up = 1'b1;
    wait_cycles(3000);
    if (plant == "stale_note") begin
      note.initiator = 5;
      note.tag = 150;
      notes.push_back(note);
    end
    check(notes_for(5, 150) == int'(found), "no stale notify once the port is up again",
          $sformatf("%0d notifies for initiator 5 tag 150", notes_for(5, 150)));
    send_request(after);
    stream(after);
    notify_while_down = 0;
  endtask

  // ---------------------------------------------------------------------
  // four transfers in turn at line rate through the MAC's receive FIFO

  // The receive FIFO holds 1,023 words and shows a frame to the engine only
  // once its last word is in. At 1000 Mb/s the line brings 2.5 bytes a core
  // cycle, and a 1,476-byte data frame (1,514 bytes stored, 1,538 on the
  // wire with FCS, preamble and gap) takes 615.2 core cycles.
  localparam int FIFO_WORDS = 1023;

  int     line_words_in = 0, line_words_out = 0, line_peak = 0, line_overruns = 0;
  bit     line_active = 0;
  Frame   line_ready [$];

  always @(posedge clk)
    if (line_active && rx_valid && rx_ready)
      line_words_out++;

  function automatic Frame line_frame(Transfer t, int offset, int length);
    Frame frame = new();
    frame.header(1, 0, host_address);
    frame.data_header(t.initiator, t.tag, offset, length);
    for (int w = 0; w < length / 4; w++) begin
      logic [31:0] word = data_word(t.seed, offset / 4 + w);
      for (int j = 0; j < 4; j++)
        frame.bytes.push_back(word[8*j +: 8]);
    end
    frame.data_transfer = t;
    frame.data_offset   = offset;
    return frame;
  endfunction

  // One frame on the wire, written into the FIFO word by word. A word that
  // finds the FIFO full drops the frame, as the MAC counts an overrun.
  task automatic line_send(Frame frame);
    int words;
    int written = 0;
    int half_bytes = 0;
    bit dropped = 0;
    frame.pad();
    words = (frame.bytes.size() + 3) / 4;
    while (half_bytes < 2 * (8 + frame.bytes.size() + 4 + 12)) begin
      @(negedge clk);
      half_bytes += 5;
      while (!dropped && written < words && half_bytes >= 2 * (8 + 4 * (written + 1))) begin
        // the planted fault gives the FIFO model 400 words
        if (line_words_in - line_words_out >= (plant == "small_fifo" ? 400 : FIFO_WORDS)) begin
          dropped = 1;
          line_words_in -= written;
          line_overruns++;
          // the transfer's next frame shows a gap, so it is expected to abort
          if (frame.data_transfer != null) begin
            frame.data_transfer.doomed = 1;
            $display("receive FIFO overrun at cycle %0d: initiator %0d offset %0d dropped", cycle,
                     frame.data_transfer.initiator, frame.data_offset);
          end else
            $display("receive FIFO overrun at cycle %0d: a frame of type %0d dropped", cycle, frame.bytes[14] & 8'h0F);
        end else begin
          written++;
          line_words_in++;
          if (line_words_in - line_words_out > line_peak)
            line_peak = line_words_in - line_words_out;
        end
      end
      if (!dropped && written == words && half_bytes >= 2 * (8 + frame.bytes.size() + 4)
          && half_bytes - 5 < 2 * (8 + frame.bytes.size() + 4))
        line_ready.push_back(frame);
    end
  endtask

  task automatic test_line_rate_four();
    Transfer four [$];
    int payload = 1476;
    longint grant_waits = 0, start;
    bit host_done = 0;
    int committed = 0;
    int count = 4;

    // fewer transfers in turn with +line_transfers=n, to compare
    void'($value$plusargs("line_transfers=%d", count));
    ahead_check = 0;
    for (int i = 0; i < count; i++)
      four.push_back(new_transfer(i, 1, 65536));
    send_requests(four);
    foreach (four[i])
      wait_granted(four[i], 2 * PAGE_BYTES, 5000);
    line_active = 1;
    start = cycle;

    fork
      // host and line: frames from the four transfers in turn
      begin
        bit left = 1;
        while (left) begin
          left = 0;
          foreach (four[i]) begin
            Transfer t = four[i];
            int length;
            if (t.sent >= t.length || t.error_code >= 0)
              continue;
            left = 1;
            length = t.length - t.sent < payload ? t.length - t.sent : payload;
            while (t.granted < t.sent + length && t.error_code < 0 && grant_waits < 200000) begin
              grant_waits++;
              @(negedge clk);
            end
            line_send(line_frame(t, t.sent, length));
            t.sent += length;
          end
        end
        host_done = 1;
      end
      // the engine reads whole frames from the FIFO
      while (!host_done || line_ready.size() > 0) begin
        if (line_ready.size() > 0)
          send_frame(line_ready.pop_front());
        else
          @(negedge clk);
      end
    join
    $display("line rate: %0d cycles for %0d x 65,536 bytes, FIFO peak %0d words, %0d overruns, host waited %0d cycles for grants",
             cycle - start, count, line_peak, line_overruns, grant_waits);
    line_active = 0;

    foreach (four[i])
      wait_commit_seen(four[i], 20000);
    foreach (four[i])
      committed += int'(four[i].commit_seen);
    check(line_overruns == 0, "four transfers in turn at line rate, every frame taken without a receive FIFO overrun",
          $sformatf("%0d overruns, FIFO peak %0d of %0d words", line_overruns, line_peak, FIFO_WORDS));
    check(committed == count, "four transfers in turn at line rate all commit",
          $sformatf("%0d of %0d committed", committed, count));

    // a transfer that lost a frame ends with its error, which is claimed here
    foreach (four[i])
      if (!four[i].commit_seen) begin
        four[i].doomed = 1;
        wait_closed(four[i]);
        foreach (notes[n])
          if (notes[n].kind == ERROR && notes[n].initiator == four[i].initiator && notes[n].tag == four[i].tag)
            notes[n].used = 1;
      end
  endtask

  // ---------------------------------------------------------------------
  // port down with many transfers open

  // The pulled-port timeline splices one abort every 7 cycles from the
  // cycle after port_up falls. The page map stand-in answers at its
  // three-cycle minimum here, as the timeline assumes.
  task automatic test_pulled(int per_initiator);
    Transfer open_list [$];
    Transfer batch [$];
    int count = 16 * per_initiator;
    int opened = 0, aborts_before, aborted = 0;
    longint down_at, elapsed, first_at = -1;
    Transfer after;

    ahead_check = 0;
    pm_latency = 2;
    frame_bytes = 1024;
    for (int r = 0; r < per_initiator; r++) begin
      batch.delete();
      for (int i = 0; i < 16; i++) begin
        Transfer t = new_transfer(i, 100 + r, r == 0 ? 65536 : 131072);
        batch.push_back(t);
        open_list.push_back(t);
      end
      send_requests(batch);
    end
    wait_cycles(3000);
    foreach (open_list[i])
      opened += int'(open_list[i].opened && !open_list[i].closed);
    if (plant == "open_count")
      opened--;
    check(opened == count, "every transfer of the pulled-port test is open", $sformatf("%0d of %0d", opened, count));

    // the heads that have a grant get 1,024 bytes, ending on a stripe boundary
    foreach (open_list[i])
      if (open_list[i].granted >= 1024) begin
        send_data(open_list[i], 0, 1024);
        open_list[i].sent = 1024;
      end
    wait_cycles(200);
    foreach (open_list[i])
      open_list[i].doomed = 1;

    aborts_before = aborts_done;
    port_up = 1'b0;
    down_at = cycle;
    while (cycle - down_at < 20000) begin
      bit open_any = 0;
      foreach (open_list[i])
        open_any |= !open_list[i].closed;
      if (!open_any)
        break;
      if (first_at < 0 && aborts_done > aborts_before)
        first_at = cycle;
      @(negedge clk);
    end
    aborted = aborts_done - aborts_before;
    elapsed = last_abort_splice - down_at;
    $display("port down with %0d transfers open: %0d aborts, the first about %0d and the last %0d cycles after port_up fell",
             count, aborted, first_at - down_at, elapsed);
    check(aborted == count && elapsed <= 7 * count + 1,
          $sformatf("port down with %0d transfers open, the last abort spliced within 7 cycles a transfer", count),
          $sformatf("%0d of %0d aborted, the last %0d cycles after port_up fell, bound %0d", aborted, count, elapsed,
                    7 * count + 1));

    pm_latency = 0;
    port_up = 1'b1;
    wait_cycles(3000);
    after = new_transfer(0, 200, 8192);
    send_request(after);
    stream(after);
  endtask

  // ---------------------------------------------------------------------
  // a leaf enabled while the others use its kept part of a port limit

  // The late leaf's request takes the same steps to its grant as in the
  // ahead_kept test, and no other leaf can take a page meanwhile, so it has
  // the same bound, GRANT_BOUND.

  task automatic test_late_leaf_ahead();
    Transfer stalled [$];
    Transfer late = new_transfer(15, 1, 4096);
    int grants_before = 0, grants_after = 0, sent = 0, ahead;
    longint asked, granted_at = -1;

    owner_enable[15] = 1'b0;
    for (int i = 0; i < 15; i++)
      stalled.push_back(new_transfer(i, 1, 16384));
    send_requests(stalled);
    wait_cycles(3000);
    ahead = ahead_pages(-1);
    check(ahead == AHEAD_PAGES - 1, "the leaves hold 23 pages ahead and leave the disabled leaf its kept page",
          $sformatf("%0d pages ahead", ahead));

    owner_enable[15] = 1'b1;
    wait_cycles(1500);
    foreach (stalled[i])
      grants_before += stalled[i].grants_seen;
    send_request(late);
    asked = cycle;
    wait_granted(late, 4096, GRANT_BOUND + 1000);
    if (late.granted == 4096)
      granted_at = cycle;
    foreach (stalled[i]) begin
      grants_after += stalled[i].grants_seen;
      sent += stalled[i].sent;
    end
    if (plant == "stall_sent")
      sent += 4;
    $display("late leaf: %0d pages ahead before it was enabled, its grant %0d cycles after its request",
             ahead, granted_at < 0 ? -1 : granted_at - asked);
    check(granted_at >= 0 && granted_at - asked <= GRANT_BOUND,
          "a leaf enabled late takes its kept ahead page at its next turn",
          granted_at < 0 ? $sformatf("no grant in %0d cycles, %0d pages ahead", GRANT_BOUND + 1000, ahead_pages(-1))
                         : $sformatf("grant %0d cycles after the request", granted_at - asked));
    check(grants_after == grants_before && sent == 0, "the other leaves still stall while the late leaf is granted",
          $sformatf("%0d grants before, %0d after, %0d bytes sent", grants_before, grants_after, sent));

    // whole stripes a frame, since 16 transfers stream at once
    frame_bytes = 2 * STRIPE_BYTES;
    stalled.push_back(late);
    foreach (stalled[i])
      fork
        automatic Transfer t = stalled[i];
        stream(t);
      join_none
    wait fork;
  endtask

  task automatic test_late_leaf_slot();
    Transfer held [$];
    Transfer late = new_transfer(15, 1, 4096);
    Transfer batch [$];
    int opened = 0;
    longint asked;

    // initiators 0 to 14 ask for every slot, and one must stay kept
    owner_enable[15] = 1'b0;
    for (int k = 0; k < SLOTS; k++)
      held.push_back(new_transfer(k % 15, 1 + k / 15, 4));
    for (int f = 0; f < SLOTS; f += 16) begin
      batch = held[f : f + 15];
      send_requests(batch);
    end
    wait_cycles(2000);
    foreach (held[i])
      opened += int'(held[i].opened);
    check(opened == SLOTS - 1, "with one leaf disabled the others take 63 slots and leave it its kept slot",
          $sformatf("%0d slots taken", opened));
    if (!held[SLOTS - 1].opened)
      expect_note("no_slot for the request that would take the disabled leaf's kept slot", ERROR,
                  held[SLOTS - 1].initiator, held[SLOTS - 1].tag, NO_SLOT, 4);

    owner_enable[15] = 1'b1;
    wait_cycles(100);
    send_request(late);
    asked = cycle;
    wait_granted(late, 4096, GRANT_BOUND + 1000);
    begin
      bit refused;
      note_t refusal;
      take_note_of(ERROR, 15, 1, 1, refused, refusal);
      check(late.opened && !refused, "a leaf enabled late takes its kept slot",
            refused ? $sformatf("refused with code %0d", refusal.code) : $sformatf("opened %0d", late.opened));
    end
    $display("late leaf: %0d slots taken before it was enabled, its grant %0d cycles after its request", opened,
             late.granted == 4096 ? late.first_grant_at - asked : -1);
    check(late.granted == 4096 && late.first_grant_at - asked <= GRANT_BOUND,
          "a leaf enabled late is granted in its kept slot",
          late.granted == 4096 ? $sformatf("grant %0d cycles after the request", late.first_grant_at - asked)
                               : $sformatf("no grant in %0d cycles", GRANT_BOUND + 1000));

    held.push_back(late);
    foreach (held[i])
      if (held[i].opened)
        fork
          automatic Transfer t = held[i];
          stream(t);
        join_none
    wait fork;
  endtask

  task automatic test_late_leaf_cap();
    Transfer first [$];
    Transfer second [$];
    Transfer late = new_transfer(15, 1, 131072);
    int stop = 31 * PAGE_BYTES + STRIPE_BYTES;
    int admitted = 0, held;
    longint asked;

    // Each of initiators 0 to 14 asks for two 128 KB transfers. Initiators
    // 0 to 12 in turn send their first one's data up to its last page, so
    // that it has all its pages and the second one comes up for admission.
    // The cap takes 12 of those seconds, which leaves the disabled leaf its
    // 32 pages, and the 13th waits. Frames of whole stripes keep no stripe
    // buffer with a transfer.
    owner_enable[15] = 1'b0;
    frame_bytes = 2 * STRIPE_BYTES;
    for (int i = 0; i < 15; i++) begin
      first.push_back(new_transfer(i, 1, 131072));
      second.push_back(new_transfer(i, 2, 131072));
    end
    send_requests(first);
    send_requests(second);
    for (int i = 0; i < 13; i++) begin
      stream(first[i], stop, 0);
      wait_admitted(second[i], 2000);
    end
    foreach (second[i])
      admitted += int'(second[i].admitted);
    held = pages_held(-1);
    check(admitted == 12 && held == PORT_CAP - 32,
          "with one leaf disabled the others fill the cap to 864 pages and leave it its 32",
          $sformatf("%0d second transfers admitted, %0d pages held", admitted, held));

    owner_enable[15] = 1'b1;
    wait_cycles(100);
    send_request(late);
    asked = cycle;
    wait_granted(late, 4096, GRANT_BOUND + 1000);
    $display("late leaf: %0d pages held before it was enabled, its grant %0d cycles after its request", held,
             late.granted >= 4096 ? late.first_grant_at - asked : -1);
    check(late.admitted && late.granted >= 4096 && late.first_grant_at - asked <= GRANT_BOUND,
          "a leaf enabled late is admitted inside its kept part of the cap and granted",
          late.granted >= 4096 ? $sformatf("grant %0d cycles after the request", late.first_grant_at - asked)
                               : $sformatf("admitted %0d, no grant in %0d cycles, %0d pages held", late.admitted,
                                           GRANT_BOUND + 1000, pages_held(-1)));
    if (late.admitted)
      stream(late);

    // the rest go with the port
    foreach (transfers[i])
      if (!transfers[i].closed && transfers[i].sent < transfers[i].length)
        transfers[i].doomed = 1;
    port_up = 1'b0;
    wait_cycles(6000);
    port_up = 1'b1;
  endtask

  initial begin
    wait (test_start);
    if (test_name == "ahead_kept") begin
      test_known = 1;
      test_ahead_kept();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "ahead_kept_many") begin
      test_known = 1;
      test_ahead_kept_many();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "notify_class") begin
      test_known = 1;
      test_notify_class();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "port_down_answer") begin
      test_known = 1;
      test_port_down_answer();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "line_rate_four") begin
      test_known = 1;
      test_line_rate_four();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "pulled_48") begin
      test_known = 1;
      test_pulled(3);
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "pulled_64") begin
      test_known = 1;
      test_pulled(4);
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "late_leaf_ahead") begin
      test_known = 1;
      test_late_leaf_ahead();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "late_leaf_slot") begin
      test_known = 1;
      test_late_leaf_slot();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "late_leaf_cap") begin
      test_known = 1;
      test_late_leaf_cap();
      test_done = 1;
    end
  end
