// Transfer engine tests of request and query bursts ahead of line-rate data

  // ---------------------------------------------------------------------
  // the host's side of the line

  localparam int LINE_PAYLOAD = 1476;

  Frame line_control [$];        // request and query frames, sent ahead of any data
  bit   line_host_done = 0;
  int   line_turn = 0;
  int   line_controls_sent = 0;  // control frames wholly on the line
  longint line_control_end = -1; // the cycle the last of them ended

  function automatic Frame request_frame(Transfer list [$]);
    Frame frame = new();
    frame.header(2, list.size(), host_address);
    foreach (list[i]) begin
      frame.entry(list[i].initiator, 0, list[i].tag, list[i].length);
      known[key_of(list[i].initiator, list[i].tag)] = list[i];
    end
    return frame;
  endfunction

  function automatic Frame query_frame(int initiators [$], int tags [$]);
    Frame frame = new();
    frame.header(3, initiators.size(), host_address);
    foreach (initiators[i])
      frame.entry(initiators[i], 0, tags[i], 0);
    return frame;
  endfunction

  function automatic int line_length(Transfer t);
    return t.length - t.sent < LINE_PAYLOAD ? t.length - t.sent : LINE_PAYLOAD;
  endfunction

  // Control frames go first, back to back. Then the granted transfers send
  // whole 1,476-byte frames in turn, the last frame of a transfer shorter.
  // These frames end inside stripes, so at most four transfers are started
  // and unfinished at once, as the no_buffer rule needs. The task returns
  // after stop_frames data frames, or when every transfer has sent its data
  // or ended, or after 200,000 cycles with nothing granted to send.
  task automatic line_host(Transfer list [$], int stop_frames = -1);
    longint waiting_since = cycle;
    int frames = 0;
    bit running = 1;
    while (running) begin
      int pick;
      int part_way;
      bit left;
      pick = -1;
      part_way = 0;
      left = 0;
      if (line_control.size() > 0) begin
        line_send(line_control.pop_front());
        line_controls_sent++;
        line_control_end = cycle;
        waiting_since = cycle;
        continue;
      end
      if (stop_frames >= 0 && frames >= stop_frames)
        break;

      foreach (list[i])
        if (list[i].sent > 0 && list[i].sent < list[i].length && list[i].error_code < 0)
          part_way++;
      for (int k = 0; k < list.size() && pick < 0; k++) begin
        Transfer t = list[(line_turn + k) % list.size()];
        if (t.sent >= t.length || t.error_code >= 0)
          continue;
        left = 1;
        if (t.granted >= t.sent + line_length(t)
            && (t.sent > 0 || part_way < 4 || line_length(t) == t.length))
          pick = (line_turn + k) % list.size();
      end

      if (!left || (pick < 0 && cycle - waiting_since > 200000))
        running = 0;
      else if (pick < 0)
        @(negedge clk);
      else begin
        Transfer t = list[pick];
        int length = line_length(t);
        line_send(line_frame(t, t.sent, length));
        t.sent += length;
        frames++;
        line_turn = pick + 1;
        waiting_since = cycle;
      end
    end
  endtask

  // the engine reads whole frames from the FIFO
  task automatic line_reader();
    while (!line_host_done || line_ready.size() > 0) begin
      if (line_ready.size() > 0)
        send_frame(line_ready.pop_front());
      else
        @(negedge clk);
    end
  endtask

  // A transfer that lost a frame ends with its error, which is claimed here.
  // One that lost its last frame stays open, so the port goes down.
  task automatic claim_line_errors(Transfer list [$]);
    longint start = cycle;
    bit open_any = 1;
    foreach (list[i])
      if (list[i].opened && !list[i].commit_seen)
        list[i].doomed = 1;
    while (open_any && cycle - start < 20000) begin
      open_any = 0;
      foreach (list[i])
        open_any |= list[i].opened && !list[i].closed;
      @(negedge clk);
    end
    if (open_any) begin
      port_up = 1'b0;
      wait_cycles(6000);
      port_up = 1'b1;
    end
    foreach (list[i])
      if (list[i].doomed)
        foreach (notes[n])
          if (notes[n].kind == ERROR && notes[n].initiator == list[i].initiator && notes[n].tag == list[i].tag)
            notes[n].used = 1;
  endtask

  // ---------------------------------------------------------------------
  // request frames back to back ahead of the data

  // The request frames (sizes gives their entries) go on the line back to
  // back, and the data of every transfer follows at line rate as grants
  // allow. Every entry must be taken, every frame read without a receive
  // FIFO overrun, and every transfer committed.
  task automatic request_burst(Transfer list [$], int sizes [$]);
    int first = 0, taken = 0, committed = 0, errors = 0;
    longint start, last_taken = -1, last_grant = -1, data_end;

    foreach (sizes[f]) begin
      Transfer entries [$];
      for (int e = first; e < first + sizes[f]; e++)
        entries.push_back(list[e]);
      line_control.push_back(request_frame(entries));
      first += sizes[f];
    end

    // the engine clears its tables for 4,096 cycles after reset
    wait_cycles(4500);
    line_active = 1;
    start = cycle;
    fork
      begin
        line_host(list);
        line_host_done = 1;
      end
      line_reader();
    join
    data_end = cycle;
    line_active = 0;

    foreach (list[i])
      wait_commit_seen(list[i], 20000);
    foreach (list[i]) begin
      taken += int'(list[i].opened);
      committed += int'(list[i].commit_seen);
      errors += int'(list[i].error_code >= 0);
      if (list[i].opened_at > last_taken)
        last_taken = list[i].opened_at;
      if (list[i].first_grant_at > last_grant)
        last_grant = list[i].first_grant_at;
    end
    $display("request burst of %0d entries in %0d frames: the last entry taken %0d cycles and the last first grant %0d cycles after the first request frame",
             list.size(), sizes.size(), last_taken < 0 ? -1 : last_taken - start, last_grant < 0 ? -1 : last_grant - start);
    $display("request burst: FIFO peak %0d of %0d words, %0d overruns, %0d cycles to the last data frame, %0d committed, %0d errors",
             line_peak, FIFO_WORDS, line_overruns, data_end - start, committed, errors);

    check(line_overruns == 0, "a request burst ahead of line-rate data, every frame taken without a receive FIFO overrun",
          $sformatf("%0d overruns, FIFO peak %0d of %0d words", line_overruns, line_peak, FIFO_WORDS));
    if (plant == "taken_count")
      taken--;
    check(taken == list.size(), "every entry of the request burst is taken",
          $sformatf("%0d of %0d", taken, list.size()));
    check(committed == list.size() && errors == 0, "every transfer of the request burst commits",
          $sformatf("%0d of %0d committed, %0d errors", committed, list.size(), errors));
    claim_line_errors(list);
  endtask

  // Three frames of 16 entries. The first asks for 64 KB for initiator 0,
  // the other 47 for 4 bytes each, so every initiator has three transfers.
  task automatic test_request_burst_48();
    Transfer list [$];
    int sizes [$] = '{16, 16, 16};
    for (int r = 0; r < 3; r++)
      for (int i = 0; i < 16; i++)
        list.push_back(new_transfer(i, 1 + r, r == 0 && i == 0 ? 65536 : 4));
    request_burst(list, sizes);
  endtask

  // four transfers from each of the 16 initiators, as many as the slots take
  task automatic test_request_burst_64();
    Transfer list [$];
    int sizes [$] = '{16, 16, 16, 16};
    for (int r = 0; r < 4; r++)
      for (int i = 0; i < 16; i++)
        list.push_back(new_transfer(i, 1 + 16 * r + i, (i + r) % 2 == 0 ? 65536 : 131072));
    request_burst(list, sizes);
  endtask

  // three transfers from each initiator in frames of 13, 16, 7 and 12 entries
  task automatic test_request_burst_uneven();
    Transfer list [$];
    int sizes [$] = '{13, 16, 7, 12};
    for (int r = 0; r < 3; r++)
      for (int i = 0; i < 16; i++)
        list.push_back(new_transfer(i, 1 + 16 * r + i, (i + r) % 2 == 0 ? 65536 : 131072));
    request_burst(list, sizes);
  endtask

  // Two bursts of 64 entries as close as the stated rate allows: the 64
  // requests of request_burst_64 in four frames, then, 32 us after the last
  // request frame has left the line, four frames of 16 queries about those
  // transfers, each burst ahead of line-rate data. No 32 us window holds more
  // than 64 entries. The second burst arrives while the receive FIFO still
  // holds data queued behind the first.
  task automatic test_request_then_query_burst();
    Transfer list [$];
    int sizes [$] = '{16, 16, 16, 16};
    int initiators [$], tags [$], lengths [$];
    int replies [$];
    int first = 0, taken = 0, committed = 0, errors = 0, wrong = 0;
    int fill_at_queries = -1;
    longint start, queries_start = -1;
    string detail = "";

    for (int r = 0; r < 4; r++)
      for (int i = 0; i < 16; i++)
        list.push_back(new_transfer(i, 1 + 16 * r + i, (i + r) % 2 == 0 ? 65536 : 131072));
    foreach (sizes[f]) begin
      Transfer entries [$];
      for (int e = first; e < first + sizes[f]; e++)
        entries.push_back(list[e]);
      line_control.push_back(request_frame(entries));
      first += sizes[f];
    end
    // every transfer asked about once, in an order unlike the requests'
    for (int k = 0; k < 64; k++) begin
      Transfer t = list[(5 * k) % 64];
      initiators.push_back(t.initiator);
      tags.push_back(t.tag);
      lengths.push_back(t.length);
    end

    wait_cycles(4500);
    line_active = 1;
    start = cycle;
    fork
      begin
        line_host(list);
        line_host_done = 1;
      end
      line_reader();
      begin
        int gap = 1600;                           // 32 us of 20 ns cycles
        void'($value$plusargs("query_gap_cycles=%d", gap));
        wait (line_controls_sent == 4);
        while (cycle < line_control_end + gap)
          @(negedge clk);
        queries_start = cycle;
        fill_at_queries = line_words_in - line_words_out;
        for (int f = 0; f < 4; f++)
          line_control.push_back(query_frame(initiators[16*f : 16*f + 15], tags[16*f : 16*f + 15]));
      end
    join
    line_active = 0;

    foreach (list[i])
      wait_commit_seen(list[i], 20000);
    foreach (list[i]) begin
      taken += int'(list[i].opened);
      committed += int'(list[i].commit_seen);
      errors += int'(list[i].error_code >= 0);
    end

    // the 64 replies in the order of the queries; a transfer asked about 40 us
    // after its request is waiting, receiving or fully received
    foreach (notes[i])
      if (notes[i].kind == REPLY && !notes[i].used)
        replies.push_back(i);
    foreach (replies[r])
      if (r < 64) begin
        note_t note = notes[replies[r]];
        bit ok;
        notes[replies[r]].used = 1;
        ok = note.initiator == initiators[r] && note.tag == tags[r];
        case (note.code)
          1, 3: ok &= note.value == lengths[r];
          2: ok &= note.value % PAGE_BYTES == 0 && note.value <= lengths[r];
          default: ok = 0;
        endcase
        if (!ok && wrong == 0)
          detail = $sformatf("reply %0d: initiator %0d tag %0d code %0d value %0d", r, note.initiator, note.tag,
                             note.code, note.value);
        wrong += int'(!ok);
      end
    $display("request then query burst: queries sent %0d cycles after the first request frame with %0d words in the FIFO; FIFO peak %0d of %0d words, %0d overruns, %0d replies, %0d committed, %0d errors",
             queries_start < 0 ? -1 : queries_start - start, fill_at_queries, line_peak, FIFO_WORDS, line_overruns,
             replies.size(), committed, errors);

    check(line_overruns == 0, "two bursts of 64 entries 32 us apart ahead of line-rate data, every frame taken without a receive FIFO overrun",
          $sformatf("%0d overruns, FIFO peak %0d of %0d words", line_overruns, line_peak, FIFO_WORDS));
    check(taken == list.size() && committed == list.size() && errors == 0,
          "every transfer of the two bursts is taken and commits",
          $sformatf("%0d taken, %0d committed of %0d, %0d errors", taken, committed, list.size(), errors));
    check(replies.size() == 64 && wrong == 0, "every query of the second burst answered in order with the transfer's state",
          replies.size() != 64 ? $sformatf("%0d replies", replies.size()) : $sformatf("%0d wrong, first %s", wrong, detail));
    claim_line_errors(list);
  endtask

  // ---------------------------------------------------------------------
  // query frames back to back ahead of a transfer's next data frames

  task automatic test_query_burst();
    Transfer streaming = new_transfer(0, 5, 131072);
    Transfer waiting = new_transfer(7, 1, 65536);
    Transfer ended [$];
    Transfer list [$];
    int initiators [$], tags [$];
    int replies [$];
    int granted_before, wrong = 0;
    longint start;
    string detail = "";

    // replies of every kind: receiving, waiting, ended and unknown
    ended.push_back(new_transfer(1, 10, 4096));
    ended.push_back(new_transfer(2, 11, 8192));
    ended.push_back(new_transfer(3, 12, 4));
    foreach (ended[i]) begin
      send_request(ended[i]);
      stream(ended[i]);
    end
    deny_mask = 1 << 7;
    send_request(waiting);
    send_request(streaming);
    wait_granted(streaming, 2 * PAGE_BYTES, 5000);

    for (int k = 0; k < 64; k++)
      case (k % 6)
        0: begin initiators.push_back(0); tags.push_back(5); end
        1: begin initiators.push_back(7); tags.push_back(1); end
        2, 3, 4: begin
          initiators.push_back(ended[k % 6 - 2].initiator);
          tags.push_back(ended[k % 6 - 2].tag);
        end
        default: begin initiators.push_back(9); tags.push_back(100 + k); end
      endcase

    // two data frames, the four query frames, then the rest of the data
    list.push_back(streaming);
    line_active = 1;
    fork
      begin
        line_host(list, 2);
        granted_before = streaming.granted;
        start = cycle;
        for (int f = 0; f < 4; f++)
          line_control.push_back(query_frame(initiators[16*f : 16*f + 15], tags[16*f : 16*f + 15]));
        line_host(list);
        line_host_done = 1;
      end
      line_reader();
    join
    line_active = 0;
    wait_commit_seen(streaming, 20000);

    // the 64 replies in the order of the queries
    begin
      longint waited = cycle;
      while (replies.size() < 64 && cycle - waited < 20000) begin
        replies.delete();
        foreach (notes[i])
          if (notes[i].kind == REPLY && !notes[i].used)
            replies.push_back(i);
        if (replies.size() < 64)
          @(negedge clk);
      end
    end
    foreach (replies[r])
      if (r < 64) begin
        note_t note = notes[replies[r]];
        bit ok;
        notes[replies[r]].used = 1;
        ok = note.initiator == initiators[r] && note.tag == tags[r];
        case (r % 6)
          0: ok &= note.code == 2 && note.value % PAGE_BYTES == 0 && note.value >= granted_before
                   && note.value <= streaming.length;
          1: ok &= note.code == 1 && note.value == waiting.length;
          2, 3, 4: ok &= note.code == 4 && (note.value == ended[r % 6 - 2].length || note.value == 0);
          default: ok &= note.code == 0 && note.value == 0;
        endcase
        if (!ok && wrong == 0)
          detail = $sformatf("reply %0d: initiator %0d tag %0d code %0d value %0d", r, note.initiator, note.tag,
                             note.code, note.value);
        wrong += int'(!ok);
      end
    $display("query burst: 64 queries answered %0d cycles after the first query frame, FIFO peak %0d of %0d words, %0d overruns",
             replies.size() >= 64 ? notes[replies[63]].at - start : -1, line_peak, FIFO_WORDS, line_overruns);

    check(line_overruns == 0, "a query burst ahead of line-rate data, every frame taken without a receive FIFO overrun",
          $sformatf("%0d overruns, FIFO peak %0d of %0d words", line_overruns, line_peak, FIFO_WORDS));
    check(replies.size() == 64 && wrong == 0, "every query of the burst answered in order with the right state",
          replies.size() < 64 ? $sformatf("%0d of 64 replies", replies.size()) : $sformatf("%0d wrong, first %s", wrong, detail));
    check(streaming.commit_seen && streaming.error_code < 0, "the transfer streaming through the query burst commits",
          $sformatf("sent %0d, error %0d", streaming.sent, streaming.error_code));
    claim_line_errors(list);

    deny_mask = 0;
    stream(waiting);
  endtask

  initial begin
    wait (test_start);
    if (test_name == "request_burst_48") begin
      test_known = 1;
      test_request_burst_48();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "request_burst_64") begin
      test_known = 1;
      test_request_burst_64();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "request_burst_uneven") begin
      test_known = 1;
      test_request_burst_uneven();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "request_then_query_burst") begin
      test_known = 1;
      test_request_then_query_burst();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "query_burst") begin
      test_known = 1;
      test_query_burst();
      test_done = 1;
    end
  end
