  // Core-level tests of admissions against the floors, with the bench as the
  // four engines

  localparam int WAIT_BOUND = 1024;

  // pages an owner's admitted transfers hold, in order: allocated, then committed
  typedef struct {
    int owner;
    int pages;
    int allocated;
    longint commit_at;
    int page_numbers[$];
  } transfer_t;

  transfer_t filling [$];
  int        done_queue [$];

  bit     owner_waiting [PORTS][INITIATORS];
  bit     owner_has_head [PORTS][INITIATORS];
  int     head_index [PORTS][INITIATORS];
  longint owner_wait [PORTS][INITIATORS];
  longint owner_longest [PORTS][INITIATORS];
  int     owner_commits [PORTS][INITIATORS];
  int     owner_admits [PORTS][INITIATORS];
  int     owner_weight [PORTS][INITIATORS];
  int     ask_turn [PORTS];
  int     ask_owner [PORTS];
  int     ask_state [PORTS];
  int     alloc_turn [PORTS];
  longint alloc_refused;
  longint transfers_committed;
  longint transfers_admitted;

  function automatic int floor_of_leaf(int port, int initiator);
    return model.floor_init[port][initiator];
  endfunction

  // One cycle of the engines: each port asks for the next waiting owner's
  // 32 pages, six cycles apart, allocates a page of an admitted head, and
  // commits a transfer once all its pages are in and its fill time is over.
  // Completions leave on release port 0, one a cycle, in commit order.
  task automatic engines_cycle(bit asking, int fill_cycles);
    int planned_release = -1;

    // requests: fields a cycle ahead, request, answer, five cycles apart
    for (int port = 0; port < PORTS; port++) begin
      if (ask_state[port] == 0 && asking && port_active[port]) begin
        for (int k = 0; k < INITIATORS; k++) begin
          int initiator = (ask_turn[port] + k) % INITIATORS;
          if (owner_waiting[port][initiator] && !owner_has_head[port][initiator]) begin
            ask_owner[port] = initiator;
            ask_turn[port]  = (initiator + 1) % INITIATORS;
            admit_initiator[port * 4 +: 4] = 4'(initiator);
            admit_pages[port * 6 +: 6] = 6'(MAX_XFER_PAGES);
            ask_state[port] = 1;
            break;
          end
        end
      end else if (ask_state[port] == 1) begin
        admit_req[port] = 1'b1;
        ask_state[port] = 2;
      end else if (ask_state[port] >= 2) begin
        ask_state[port] = ask_state[port] == 7 ? 0 : ask_state[port] + 1;
      end
    end

    // allocates against the heads of this port's owners
    for (int port = 0; port < ALLOCS; port++)
      for (int k = 0; k < INITIATORS; k++) begin
        int initiator = (alloc_turn[port] + k) % INITIATORS;
        if (owner_has_head[port][initiator]
            && filling[head_index[port][initiator]].allocated < filling[head_index[port][initiator]].pages) begin
          plan_alloc(port, initiator);
          alloc_turn[port] = initiator;
          break;
        end
      end

    // one completion a cycle
    if (done_queue.size() > 0) begin
      planned_release = done_queue.pop_front();
      plan_release(0, planned_release);
    end

    tick();

    // answers
    for (int port = 0; port < PORTS; port++)
      if (admit_req[port]) begin
        int initiator = ask_owner[port];
        if (admit_ok[port] === 1'b1) begin
          transfer_t t;
          t.owner = model.owner_id(port, initiator);
          t.pages = MAX_XFER_PAGES;
          t.allocated = 0;
          t.commit_at = -1;
          t.page_numbers.delete();
          note_core_admission(port, initiator, MAX_XFER_PAGES);
          model.admit(t.owner, MAX_XFER_PAGES);
          filling.push_back(t);
          head_index[port][initiator] = filling.size() - 1;
          owner_has_head[port][initiator] = 1'b1;
          owner_admits[port][initiator]++;
          transfers_admitted++;
        end
        admit_req[port] = 1'b0;
      end

    // grants
    for (int port = 0; port < ALLOCS; port++)
      if (cur_req[port]) begin
        int initiator = cur_owner[port] % INITIATORS;
        if (model.grant_ok[port]) begin
          int index = head_index[port][initiator];
          filling[index].page_numbers.push_back(model.grant_true[port]);
          filling[index].allocated++;
          if (filling[index].allocated == filling[index].pages) begin
            filling[index].commit_at = cycle_count + fill_cycles;
            owner_has_head[port][initiator] = 1'b0;
          end
        end else begin
          alloc_refused++;
        end
      end

    // commits in order of their fill times
    for (int k = 0; k < filling.size(); k++)
      if (filling[k].commit_at >= 0 && filling[k].commit_at <= cycle_count) begin
        foreach (filling[k].page_numbers[i]) begin
          model.commit(filling[k].page_numbers[i]);
          done_queue.push_back(filling[k].page_numbers[i]);
        end
        owner_commits[filling[k].owner / INITIATORS][filling[k].owner % INITIATORS]++;
        transfers_committed++;
        filling.delete(k);
        for (int port = 0; port < PORTS; port++)
          for (int initiator = 0; initiator < INITIATORS; initiator++)
            if (owner_has_head[port][initiator] && head_index[port][initiator] > k)
              head_index[port][initiator]--;
        k--;
      end

    // waits below the floor less one transfer
    for (int port = 0; port < PORTS; port++)
      for (int initiator = 0; initiator < INITIATORS; initiator++) begin
        if (owner_waiting[port][initiator] && !owner_has_head[port][initiator] && port_active[port]
            && model.held_init[port][initiator] + MAX_XFER_PAGES <= floor_of_leaf(port, initiator))
          owner_wait[port][initiator]++;
        else
          owner_wait[port][initiator] = 0;
        if (owner_wait[port][initiator] > owner_longest[port][initiator])
          owner_longest[port][initiator] = owner_wait[port][initiator];
      end
  endtask

  // shares read back against the rule of the specification's Shares section
  int  leaf_share_read [PORTS][INITIATORS];
  int  port_share_read [PORTS];
  int  share_mismatches;
  longint above_floor_seen;
  longint above_share_errors;

  function automatic void note_core_admission(int port, int initiator, int pages);
    int above = model.above_floor(model.owner_id(port, initiator), pages);
    if (above > 0) begin
      above_floor_seen++;
      if (model.held_init[port][initiator] + pages > leaf_share_read[port][initiator]
          && model.held_init[port][initiator] + pages > floor_of_leaf(port, initiator)) begin
        above_share_errors++;
        if (above_share_errors <= 10)
          $display("ERROR owner %0d.%0d admitted %0d pages above its floor holding %0d, share %0d", port,
                   initiator, above, model.held_init[port][initiator], leaf_share_read[port][initiator]);
      end
    end
  endfunction

  function automatic int weighted_part(int extra, int weight, int total);
    longint r = total > 0 ? (longint'(1) << 24) / total : 0;
    return int'((longint'(extra) * weight * r) >> 24);
  endfunction

  task automatic read_shares();
    for (int port = 0; port < PORTS; port++) begin
      read_owner_register(16'(32'h100C + 32'h400 * port), port_share_read[port]);
      for (int initiator = 0; initiator < INITIATORS; initiator++)
        read_owner_register(owner_address(port, initiator, 3), leaf_share_read[port][initiator]);
    end
  endtask

  // every owner has demand, so all are members at both levels
  function automatic int check_shares(int port_weight [PORTS], int port_floor);
    int errors = 0;
    int extra = NPAGES - model.lost_count - PORTS * port_floor;
    int total = 0;
    foreach (port_weight[p]) total += port_weight[p];
    for (int port = 0; port < PORTS; port++) begin
      int share = port_floor + weighted_part(extra, port_weight[port], total);
      int leaf_total = 0;
      int leaf_extra = share - INITIATORS * MAX_XFER_PAGES > 0 ? share - INITIATORS * MAX_XFER_PAGES : 0;
      if (fault == "r7_share" && port == 3) share++;
      if (port_share_read[port] != share) begin
        errors++;
        $display("ERROR port %0d share %0d, expected %0d", port, port_share_read[port], share);
      end
      for (int initiator = 0; initiator < INITIATORS; initiator++)
        leaf_total += owner_weight[port][initiator];
      for (int initiator = 0; initiator < INITIATORS; initiator++) begin
        int expected = MAX_XFER_PAGES + weighted_part(leaf_extra, owner_weight[port][initiator], leaf_total);
        if (leaf_share_read[port][initiator] != expected) begin
          errors++;
          if (errors <= 10)
            $display("ERROR owner %0d.%0d share %0d, expected %0d", port, initiator,
                     leaf_share_read[port][initiator], expected);
        end
      end
    end
    return errors;
  endfunction

  task automatic engines_reset();
    filling.delete();
    done_queue.delete();
    for (int port = 0; port < PORTS; port++) begin
      ask_turn[port]   = 0;
      ask_state[port]  = 0;
      alloc_turn[port] = 0;
      for (int initiator = 0; initiator < INITIATORS; initiator++) begin
        owner_waiting[port][initiator]  = 1'b0;
        owner_has_head[port][initiator] = 1'b0;
        owner_wait[port][initiator]     = 0;
        owner_longest[port][initiator]  = 0;
        owner_commits[port][initiator]  = 0;
        owner_admits[port][initiator]   = 0;
      end
    end
  endtask

  // Review R-7: every one of the 64 owners busy, weights unequal, floors at
  // one largest transfer, ports at the sum of their leaves' floors. The
  // completions (one page a cycle) are what the pool can turn over, so it
  // stays full and every admission above a floor competes for the room.
  task automatic test_r7();
    int     port_weight [PORTS] = '{1, 2, 4, 8};
    int     run_cycles = 100_000;
    int     port_floor = INITIATORS * MAX_XFER_PAGES;
    int     starved = 0;
    int     never = 0;
    int     slowest = 0;
    int     slowest_owner = 0;
    int     lightest_commits;
    longint start;
    longint limit;
    int     least_free = NPAGES;
    int     least_room = NPAGES;
    int     shares_checked;

    void'($value$plusargs("cycles=%d", run_cycles));
    reset_and_wait(1'b0);
    model.admissions_given = 1'b1;
    engines_reset();
    idle(40);

    // floors and weights, ports up
    for (int port = 0; port < PORTS; port++) begin
      write_owner_register(16'(32'h1000 + 32'h400 * port), port_floor);
      write_owner_register(16'(32'h1004 + 32'h400 * port), port_weight[port]);
      for (int initiator = 0; initiator < INITIATORS; initiator++) begin
        owner_weight[port][initiator] = 1 + (7 * (port * INITIATORS + initiator)) % 16 * 16;
        write_owner_register(owner_address(port, initiator, 1), owner_weight[port][initiator]);
        model.set_floors(port, port_floor, initiator, MAX_XFER_PAGES);
        owner_waiting[port][initiator] = 1'b1;
      end
    end
    demand = '0;
    for (int port = 0; port < PORTS; port++)
      for (int initiator = 0; initiator < INITIATORS; initiator++)
        demand[port * INITIATORS * CLASSES + 2 * initiator] = 1'b1;
    window = 16'd1024;
    port_up = '1;
    limit = cycle_count + 2000;
    while (port_active != '1 && cycle_count < limit) tick();
    expect_true(port_active == '1, "R-7: every port active");
    for (int port = 0; port < PORTS; port++)
      model.set_port_on(port, 1'b1);
    for (int port = 0; port < PORTS; port++)
      for (int initiator = 0; initiator < INITIATORS; initiator++)
        leaf_share_read[port][initiator] = MAX_XFER_PAGES;
    idle(1200);
    read_shares();

    // busy run, shares read back every few windows
    start = cycle_count;
    while (cycle_count - start < run_cycles) begin
      engines_cycle(fault != "r7_skip" || cycle_count - start < 5000 ? 1'b1 : 1'b0, 200);
      if (model.free_count < least_free) least_free = model.free_count;
      if (model.unreserved() - model.reserve() < least_room) least_room = model.unreserved() - model.reserve();
      if ((cycle_count - start) % 8192 == 4096) begin
        read_shares();
        shares_checked++;
        share_mismatches += check_shares(port_weight, port_floor);
      end
    end

    // drain: no new requests, every admitted transfer finishes
    for (int port = 0; port < PORTS; port++)
      for (int initiator = 0; initiator < INITIATORS; initiator++)
        owner_waiting[port][initiator] = 1'b0;
    demand = '0;
    limit = cycle_count + 200_000;
    while ((filling.size() > 0 || done_queue.size() > 0) && cycle_count < limit)
      engines_cycle(1'b0, 200);
    idle(20);

    for (int port = 0; port < PORTS; port++)
      for (int initiator = 0; initiator < INITIATORS; initiator++) begin
        if (owner_longest[port][initiator] > WAIT_BOUND) starved++;
        if (owner_commits[port][initiator] == 0) never++;
        if (owner_longest[port][initiator] > slowest) begin
          slowest = int'(owner_longest[port][initiator]);
          slowest_owner = port * INITIATORS + initiator;
        end
      end
    lightest_commits = owner_commits[0][0];
    $display("R-7: %0d transfers admitted, %0d committed, %0d allocates refused, least free %0d, least room %0d",
             transfers_admitted, transfers_committed, alloc_refused, least_free, least_room);
    $display("R-7: longest wait below the floor %0d cycles (owner %0d.%0d), owner 0.0 (weight %0d) committed %0d",
             slowest, slowest_owner / INITIATORS, slowest_owner % INITIATORS, owner_weight[0][0], lightest_commits);
    $display("R-7: %0d above-floor admissions, %0d share readings", above_floor_seen, shares_checked);
    for (int port = 0; port < PORTS; port++) begin
      $write("R-7: port %0d commits by owner:", port);
      for (int initiator = 0; initiator < INITIATORS; initiator++)
        $write(" %0d", owner_commits[port][initiator]);
      $display("");
    end
    // With every owner at its share, each leaves less than one transfer of
    // it unused, so the room above the reserve falls below 64 transfers.
    expect_true(least_room < PORTS * INITIATORS * MAX_XFER_PAGES && above_floor_seen > 0,
                "R-7: pool taken up to the shares, less than one transfer an owner left above the reserve");
    expect_true(starved == 0,
                "R-7: no owner waits over 1,024 cycles below its floor less one transfer");
    expect_true(never == 0, "R-7: every owner, whatever its weight, commits transfers");
    expect_true(filling.size() == 0 && done_queue.size() == 0 && transfers_committed == transfers_admitted,
                "R-7: every admitted transfer allocates all its pages and commits");
    expect_true(shares_checked > 0 && share_mismatches == 0, "R-7: shares by weight as the specification computes them");
    expect_true(above_share_errors == 0, "R-7: no admission above a floor takes an owner past its share");

    model.admissions_given = 1'b0;
    port_up = '0;
    finish_pool();
  endtask

  // Review R-20: with the unreserved count at the reserve, a free page is
  // lost to a double-bit error. The owner that then asks for its floor needs
  // one page more than the pool has, and must be refused until a page comes
  // back.
  task automatic test_floor_loss();
    int     page;
    int     lost_page;
    int     denied = 0;
    int     asked = 0;
    int     pending;
    longint limit;
    bit     admitted = 1'b0;
    bit     ok;
    int     x_allocated = 0;
    int     background_pages [$];

    reset_and_wait(1'b0);
    track_pages = 1'b0;
    model.admissions_given = 1'b1;
    idle(40);

    // owner 0.0 with a floor of 32 on port 0, owner 1.0 on port 1 with none
    write_owner_register(16'h1000, MAX_XFER_PAGES);
    write_owner_register(16'h1400, 0);
    for (int port = 0; port < PORTS; port++)
      for (int initiator = 0; initiator < INITIATORS; initiator++)
        if (!(port < 2 && initiator == 0))
          write_owner_register(owner_address(port, initiator, 1), 0);
    write_owner_register(owner_address(1, 0, 0), 0);
    model.clear_floors();
    model.set_floors(0, MAX_XFER_PAGES, 0, MAX_XFER_PAGES);
    model.set_port_on(2, 1'b0);
    model.set_port_on(3, 1'b0);
    demand = '0;
    demand[1 * INITIATORS * CLASSES] = 1'b1;
    window = 16'd256;
    port_up = 4'b0011;
    limit = cycle_count + 2000;
    while (port_active != 4'b0011 && cycle_count < limit) tick();
    idle(600);

    // The background owner takes all it can: the pool less the reserve of 32,
    // of which 64 pages stay admitted and not yet allocated.
    pending = 0;
    for (int round = 0; round < 2000; round++) begin
      int room = model.unreserved() - model.reserve();
      int want = room > MAX_XFER_PAGES ? MAX_XFER_PAGES : room;
      if (want <= 0) break;
      core_admit(1, 0, want, ok);
      if (!ok) begin
        idle(8);
        continue;
      end
      pending += want;
      while (pending > 64 && model.free_count > 0) begin
        for (int port = 0; port < ALLOCS && pending > 64; port++) begin
          plan_alloc(port, 0);
          plan_owner[port] = model.owner_id(1, 0);
          pending--;
        end
        tick();
        collect_grants(background_pages);
      end
    end
    idle(16);
    $display("R-20: background holds %0d, %0d admitted not allocated, free %0d, unreserved %0d, reserve %0d",
             model.held_init[1][0], model.unused_total, free_count, unreserved, floor_reserve);

    // a double-bit release into a bank of six or more, then 120 pages back
    // and admitted again, so the pool is at the reserve once more
    while (model.count[model.release_ptr] < 6) idle(1);
    lost_page = background_pages.pop_front();
    plan_release(0, lost_page);
    plan_inject = 2'b10;
    tick();
    model.mark_corrupt(lost_page, 2);
    for (int k = 0; k < 120; k++) begin
      plan_release(0, background_pages.pop_front());
      tick();
    end
    idle(8);
    for (int round = 0; round < 100; round++) begin
      int room = model.unreserved() - model.reserve();
      int want = room > MAX_XFER_PAGES ? MAX_XFER_PAGES : room;
      if (want <= 0) break;
      core_admit(1, 0, want, ok);
      if (ok) pending += want;
      else idle(8);
    end

    // allocate every admitted page; the pops bring the bad entry to its head
    while (pending > 0) begin
      for (int port = 0; port < ALLOCS && pending > 0; port++) begin
        plan_alloc(port, 0);
        plan_owner[port] = model.owner_id(1, 0);
        pending--;
      end
      tick();
      collect_grants(background_pages);
    end
    idle(20);
    $display("R-20: lost_pages %0d, free %0d, unreserved %0d, floor_reserve %0d", lost_pages, free_count,
             unreserved, floor_reserve);
    expect_true(lost_pages == 16'd1 && int'(unreserved) == int'(floor_reserve) - 1,
                "R-20: a free page lost with the pool at the reserve, unreserved one below it");

    // owner 0.0 asks for its floor: refused while 31 pages are unreserved
    for (int k = 0; k < 40; k++) begin
      asked++;
      core_admit(0, 0, MAX_XFER_PAGES, ok);
      if (ok != (fault == "r20_admit")) begin
        admitted = 1'b1;
        break;
      end
      denied++;
      idle(2);
    end
    $display("R-20: owner 0.0 refused %0d of %0d times with %0d unreserved", denied, asked, unreserved);
    expect_true(!admitted && denied == asked, "R-20: an admission at the floor refused while it needs a lost page");

    // one completion brings the unreserved count back to 32
    page = background_pages.pop_front();
    plan_release(0, page);
    tick();
    idle(12);
    for (int k = 0; k < 40 && !admitted; k++) begin
      core_admit(0, 0, MAX_XFER_PAGES, ok);
      if (ok) admitted = 1'b1;
      else idle(2);
    end
    for (int k = 0; k < 200 && admitted && x_allocated < MAX_XFER_PAGES; k++) begin
      plan_alloc(0, 0);
      tick();
      if (model.grant_ok[0]) begin
        x_allocated++;
        background_pages.push_back(model.grant_true[0]);
      end
    end
    $display("R-20: owner 0.0 admitted after one page came back, %0d of its pages allocated", x_allocated);
    expect_true(admitted && x_allocated == MAX_XFER_PAGES,
                "R-20: admitted once a page is back, every page of the transfer allocated");

    // everything back
    while (background_pages.size() > 0) begin
      plan_release(0, background_pages.pop_front());
      tick();
    end
    idle(20);
    model.admissions_given = 1'b0;
    port_up = '0;
    finish_pool();
  endtask

  function automatic void collect_grants(ref int pages [$]);
    for (int port = 0; port < ALLOCS; port++)
      if (model.grant_ok[port] && cur_req[port])
        pages.push_back(model.grant_true[port]);
  endfunction

  // One admission: fields, a cycle later the request, the answer at the next
  // edge. The model counts it, and the port's next request waits five cycles.
  task automatic core_admit(input int port, input int initiator, input int pages, output bit ok);
    admit_initiator[port * 4 +: 4] = 4'(initiator);
    admit_pages[port * 6 +: 6] = 6'(pages);
    tick();
    admit_req[port] = 1'b1;
    tick();
    admit_req[port] = 1'b0;
    ok = admit_ok[port] === 1'b1;
    if (ok)
      model.admit(model.owner_id(port, initiator), pages);
    idle(5);
  endtask
