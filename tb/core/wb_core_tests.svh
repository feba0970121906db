// Allocator tests, included in the core-level bench

  // init test

  function automatic bit order_from_zero(int pages);
    if (granted_order.size() < pages) return 1'b0;
    for (int k = 0; k < pages; k++)
      if (granted_order[k] != k) begin
        $display("allocate %0d gave page %0d", k, granted_order[k]);
        return 1'b0;
      end
    return 1'b1;
  endfunction

  function automatic bit pool_is_full();
    bit full = int'(free_count) == NPAGES && alloc_ptr == 3'd0 && release_ptr == 3'd0;
    for (int bank = 0; bank < BANKS; bank++)
      full &= bank_of(bank) == NPAGES / BANKS;
    return full;
  endfunction

  task automatic test_init();
    int     init_cycles;
    int     fill_cycles = NPAGES / BANKS;

    // traffic during initialization must be ignored
    record_grants = 1'b1;
    track_pages   = 1'b1;
    reset_and_wait(1'b1);
    init_cycles = int'(ready_cycle - reset_cycle);
    $display("ready %0d cycles after reset", init_cycles);
    expect_true(init_cycles >= fill_cycles - 2 && init_cycles <= fill_cycles + 16,
                "ready after one write per bank entry");
    expect_true(pool_is_full(), "full pool and both pointers at zero when ready");

    // the whole pool, mixed request patterns first
    for (int mask = 1; mask < 16; mask++) begin
      for (int port = 0; port < ALLOCS; port++)
        if (mask[port]) plan_alloc(port, port);
      tick();
    end
    while (model.free_count > 0) begin
      for (int port = 0; port < ALLOCS; port++) plan_alloc(port, port);
      tick();
    end
    idle(2);
    $display("%0d pages handed out after ready", granted_order.size());
    expect_true(granted_order.size() == NPAGES && order_from_zero(NPAGES),
                "pages come out of a full pool as 0, 1, 2 and on");
    expect_true(free_count == '0 && alloc_ptr == 3'd0, "free_count zero and alloc_ptr back at zero");

    // nothing to give from an empty pool
    for (int port = 0; port < ALLOCS; port++) plan_alloc(port, port);
    tick();
    expect_true(seen_ok == 4'b0000, "every request refused from an empty pool");

    // reset in mid-traffic restarts the pool
    repeat (200) begin
      advance_pages(2);
      void'(plan_releases(2));
      for (int port = 0; port < ALLOCS; port++)
        if (chance(25)) plan_alloc(port, port);
      tick();
    end
    granted_order.delete();
    reset_and_wait(1'b1);
    expect_true(pool_is_full(), "full pool again after a reset in mid-traffic");
    while (granted_order.size() < 64) begin
      for (int port = 0; port < ALLOCS; port++)
        if (chance(60)) plan_alloc(port, port);
      tick();
    end
    expect_true(order_from_zero(64), "allocation order starts from page 0 after the reset");
    record_grants = 1'b0;

    finish_pool();
  endtask

  // directed rotation

  task automatic empty_pool();
    while (model.free_count > 0) begin
      for (int port = 0; port < ALLOCS; port++) plan_alloc(port, port);
      tick();
    end
    idle(2);
  endtask

  function automatic void release_one(int port);
    plan_release(port, held_pages.take(pick(held_pages.size())));
  endfunction

  task automatic test_directed();
    bit consecutive = 1'b1;
    bit pointer_steps = 1'b1;

    reset_and_wait(1'b0);
    track_pages = 1'b1;

    // request patterns from a full pool take consecutive banks in port order
    for (int mask = 1; mask < 16; mask++) begin
      int start = model.alloc_ptr;
      int next = 0;
      for (int port = 0; port < ALLOCS; port++)
        if (mask[port]) plan_alloc(port, 0);
      tick();
      if (seen_ok != 4'(mask)) consecutive = 1'b0;
      for (int port = 0; port < ALLOCS; port++)
        if (mask[port]) begin
          if (seen_page[port] % BANKS != (start + next) % BANKS) consecutive = 1'b0;
          next++;
        end
    end
    expect_true(consecutive, "every request pattern granted from consecutive banks");

    // release pointer steps by the number of releases
    for (int pattern = 1; pattern < 4; pattern++) begin
      int start = model.release_ptr;
      if (pattern[0]) release_one(0);
      if (pattern[1]) release_one(1);
      tick();
      if (int'(release_ptr) != (start + $countones(pattern)) % BANKS) pointer_steps = 1'b0;
    end
    expect_true(pointer_steps, "release pointer steps once for each release on either port");

    // fewer eligible banks than requests
    empty_pool();
    release_one(0);
    release_one(1);
    tick();
    release_one(1);
    tick();
    for (int port = 0; port < ALLOCS; port++) plan_alloc(port, 1);
    tick();
    expect_true(seen_ok == 4'b0111, "three eligible banks grant ports 0 to 2 and refuse port 3");
    release_one(0);
    tick();
    for (int port = 0; port < ALLOCS; port++) plan_alloc(port, 1);
    tick();
    expect_true(seen_ok == 4'b0001, "one eligible bank grants port 0 only");
    for (int port = 0; port < ALLOCS; port++) plan_alloc(port, 1);
    tick();
    expect_true(seen_ok == 4'b0000, "no eligible bank refuses every request");

    // a part-empty pool around the wrap
    begin
      int wanted;
      for (int k = 0; k < BANKS / 2; k++) begin
        release_one(0);
        release_one(1);
        tick();
      end
      plan_alloc(2, 0);
      tick();
      for (int port = 0; port < ALLOCS; port++) plan_alloc(port, 2);
      tick();
      release_one(1);
      tick();
      wanted = 0;
      for (int bank = 0; bank < BANKS; bank++)
        if (bank_of(bank) > 0) wanted++;
      if (wanted > 4) wanted = 4;
      for (int port = 0; port < ALLOCS; port++) plan_alloc(port, 2);
      tick();
      expect_true($countones(seen_ok) == wanted && model.errors == 0,
                  "grants from a part-empty pool follow the rotation across the wrap");
    end

    // a page released in cycle t is not eligible in cycle t
    empty_pool();
    begin
      int page = held_pages.take(0);
      plan_release(1, page);
      for (int port = 0; port < ALLOCS; port++) plan_alloc(port, 3);
      tick();
      expect_true(seen_ok == 4'b0000, "release into an empty pool gives nothing in the same cycle");
      plan_alloc(1, 3);
      tick();
      expect_true(seen_ok == 4'b0010 && seen_page[1] == page, "released page granted in the next cycle");
    end

    // allocate and release on one bank in the same cycle
    empty_pool();
    begin
      int bank;
      int head_page;
      for (int k = 0; k < BANKS / 2; k++) begin
        release_one(0);
        release_one(1);
        tick();
      end
      idle(1);
      while (model.alloc_ptr != model.release_ptr) begin
        plan_alloc(0, 0);
        tick();
      end
      idle(1);
      bank = model.alloc_ptr;
      head_page = model.peek(bank, 0);
      plan_alloc(3, 1);
      release_one(1);
      tick();
      expect_true(seen_ok == 4'b1000 && seen_page[3] == head_page && bank_of(bank) == 1,
                  "pop and push on one bank in one cycle keep its count");
      $display("same-bank cycle on bank %0d, page %0d out", bank, head_page);
    end

    finish_pool();
  endtask

  // ECC on the free-list RAM

  task automatic test_ecc();
    int page;
    int free_before;
    bit granted;

    reset_and_wait(1'b0);
    track_pages = 1'b1;

    // Two single-bit entries at the same depth in banks 0 and 1, which a
    // drain of four a cycle from alloc_ptr 0 pops, and reads, side by side.
    for (int k = 0; k < 2; k++) begin
      for (int port = 0; port < ALLOCS; port++) plan_alloc(port, 0);
      tick();
    end
    idle(2);
    for (int k = 0; k < 2; k++) begin
      page = held_pages.take(0);
      plan_release(1, page);
      plan_inject = (fault == "ecc") ? 2'b00 : 2'b01;
      tick();
      model.mark_corrupt(page, 1);
    end
    empty_pool();
    $display("two single-bit errors read side by side: %0d corrections counted", corrected_count);
    expect_true(corrected_count == 2, "two corrections in one cycle both counted");
    finish_pool_keep_running();
    corrected_count = 0;

    // one bit: corrected, counted once, page intact
    for (int k = 0; k < 4; k++) begin
      for (int port = 0; port < ALLOCS; port++) plan_alloc(port, 0);
      tick();
    end
    idle(2);
    page = held_pages.take(0);
    plan_release(1, page);
    plan_inject = (fault == "ecc") ? 2'b00 : 2'b01;
    tick();
    model.mark_corrupt(page, 1);
    free_before = model.free_count;
    record_grants = 1'b1;
    granted_order.delete();
    empty_pool();
    record_grants = 1'b0;
    granted = 1'b0;
    foreach (granted_order[k])
      if (granted_order[k] == page) granted = 1'b1;
    $display("single-bit error on page %0d, %0d corrections counted", page, corrected_count);
    expect_true(corrected_count == 1, "single-bit error corrected and counted once");
    expect_true(granted && granted_order.size() == free_before && check_errors[CK_GRANT] == 0,
                "corrected page handed out with its own number");
    expect_true(lost_pages == 16'd0 && ecc_fatal == 1'b0 && uncorrected_count == 0,
                "no page lost for a single-bit error");

    // two bits: the page is dropped on its way to the bank head
    finish_pool_keep_running();
    for (int k = 0; k < 4; k++) begin
      for (int port = 0; port < ALLOCS; port++) plan_alloc(port, 0);
      tick();
    end
    idle(2);
    page = held_pages.take(0);
    plan_release(1, page);
    plan_inject = (fault == "ecc") ? 2'b00 : 2'b10;
    tick();
    model.mark_corrupt(page, 2);
    free_before = model.free_count;
    record_grants = 1'b1;
    granted_order.delete();
    empty_pool();
    record_grants = 1'b0;
    granted = 1'b0;
    foreach (granted_order[k])
      if (granted_order[k] == page) granted = 1'b1;
    $display("double-bit error on page %0d: lost_pages %0d, dropped %0d entries behind the head, %0d pages handed out",
             page, lost_pages, lost_position, granted_order.size());
    expect_true(lost_pages == 16'd1 && ecc_fatal == 1'b1 && uncorrected_count == 1 && lost_page_seen == page,
                "double-bit error drops the page, counts it and sets ecc_fatal");
    expect_true(!granted && granted_order.size() == free_before - 1, "lost page never handed out");
    finish_pool_keep_running();
    expect_true(int'(free_count) == NPAGES - 1, "pool one page smaller after the loss");

    // two double-bit entries next to each other in one bank
    for (int k = 0; k < 4; k++) begin
      for (int port = 0; port < ALLOCS; port++) plan_alloc(port, 0);
      tick();
    end
    idle(2);
    for (int k = 0; k <= BANKS; k++) begin
      page = held_pages.take(0);
      plan_release(1, page);
      if (k == 0 || k == BANKS) plan_inject = (fault == "ecc") ? 2'b00 : 2'b10;
      tick();
      if (k == 0 || k == BANKS) model.mark_corrupt(page, 2);
    end
    free_before = model.free_count;
    record_grants = 1'b1;
    granted_order.delete();
    empty_pool();
    record_grants = 1'b0;
    $display("two double-bit entries in one bank: lost_pages %0d, %0d pages handed out", lost_pages, granted_order.size());
    expect_true(lost_pages == 16'd3 && granted_order.size() == free_before - 2,
                "back-to-back double-bit entries both dropped, bank still served in rotation");
    $display("cycles whose grants skipped an empty bank: %0d", model.skip_cycles);
    expect_true(model.skip_cycles > 0, "grants skip banks left short by lost pages");
    finish_pool_keep_running();
    expect_true(corrected_count == 1, "no further corrections");

    finish_pool();
  endtask

  // give every page back and stop there
  task automatic finish_pool_keep_running();
    idle(2);
    while (outstanding() > 0) begin
      advance_pages(2);
      void'(plan_releases(2));
      tick();
    end
    idle(2);
  endtask

  // saturation test

  // Four allocates and two releases, as many allocates as the floor reserve
  // and the lower limit allow.
  task automatic saturate_cycle(int lower_limit, output bit held_back);
    advance_pages(2);
    void'(plan_releases(2));
    held_back = plan_admitted(4'b1111, lower_limit) < 4;
    tick();
  endtask

  // two releases and at most one or two allocates, on random ports
  task automatic recover_cycle(int lower_limit, int upper_limit);
    bit [3:0] ports = '0;
    int releases;
    advance_pages(2);
    releases = (model.free_count + 2 > upper_limit) ? 0 : 2;
    void'(plan_releases(releases));
    if (chance(30)) ports[pick(4)] = 1'b1;
    if (chance(10)) ports[pick(4)] = 1'b1;
    void'(plan_admitted(ports, lower_limit));
    tick();
  endtask

  // lowest free count the hold phase aims for
  function automatic int bottom();
    return (model.reserve() > 16) ? model.reserve() : 16;
  endfunction

  // single allocates and releases to put both pointers where we want them
  task automatic set_phase(int alloc_target, int release_target);
    int allocates = (alloc_target - model.alloc_ptr + BANKS) % BANKS + BANKS;
    int releases;
    repeat (allocates) begin
      plan_alloc(pick(4), 0);
      tick();
    end
    idle(2);
    releases = (release_target - model.release_ptr + BANKS) % BANKS;
    repeat (releases) begin
      plan_release(1, held_pages.take(pick(held_pages.size())));
      tick();
    end
  endtask

  task automatic test_saturation();
    longint run_cycles = 60_000;
    longint min_full = 25_000;
    longint start;
    int episode = 0;
    int final_min_free;
    int final_refused;
    longint final_full;

    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("min_full=%d", min_full));
    reset_and_wait(1'b0);
    track_pages = 1'b1;
    start = cycle_count;

    // floors: 32 pages a port, 8 or 16 an initiator
    for (int port = 0; port < PORTS; port++)
      for (int initiator = 0; initiator < 4; initiator++)
        model.set_floors(port, 32, initiator, initiator == 3 ? 16 : 8);

    while (cycle_count - start < run_cycles) begin
      longint episode_start;
      longint episode_full;
      int episode_min;
      int alloc_target;
      int release_target;
      int hold_cycles;
      int low_target;
      int high_target;
      int hold_reserve;
      bit going_down;
      bit held_back;

      episode_start  = cycle_count;
      episode_full   = full_cycles;
      episode_min    = NPAGES;
      alloc_target   = pick(BANKS);
      release_target = (alloc_target + episode) % BANKS;
      hold_cycles    = 6000 + pick(6000);
      going_down     = 1'b1;
      held_back      = 1'b0;

      // idle owners keep a reserve standing through the episode
      for (int port = 0; port < PORTS; port++) active[port] = 16'h000f;
      if (episode % 3 >= 1) active[episode % 4][3] = 1'b0;
      if (episode % 3 == 2) active[(episode + 1) % 4][3] = 1'b0;

      set_phase(alloc_target, release_target);
      if (model.alloc_ptr != alloc_target || model.release_ptr != release_target)
        error(CK_STATE, $sformatf("pointers %0d and %0d after setting the phase", model.alloc_ptr, model.release_ptr));

      // down from a full pool
      while (model.free_count > 24 && !held_back) begin
        saturate_cycle(16, held_back);
        if (model.free_count < episode_min) episode_min = model.free_count;
      end

      // Hold between 16 and 64. Going down stops at the low target or when
      // the floor reserve holds an allocate back, whichever comes first.
      hold_reserve = model.reserve();
      low_target = 16 + pick(8);
      for (int k = 0; k < hold_cycles; k++) begin
        int floor_pages = bottom();
        if (going_down && (model.free_count <= low_target + 1 || held_back)) begin
          going_down = 1'b0;
          held_back = 1'b0;
          high_target = floor_pages + 8 + pick(64 - floor_pages - 8);
        end else if (!going_down && model.free_count >= high_target) begin
          going_down = 1'b1;
          low_target = 16 + pick(8);
        end
        if (going_down) saturate_cycle(16, held_back);
        else            recover_cycle(16, 64);
        if (model.free_count < episode_min) episode_min = model.free_count;
      end

      // refill with releases only
      idle(2);
      while (outstanding() > 0) begin
        advance_pages(2);
        void'(plan_releases(2));
        tick();
      end
      idle(2);

      $display("episode %0d: pointers %0d and %0d, %0d cycles, %0d with 4+2, least free %0d, reserve in hold %0d",
               episode, alloc_target, release_target, cycle_count - episode_start,
               full_cycles - episode_full, episode_min, hold_reserve);
      episode++;
    end

    final_full = full_cycles;
    final_refused = int'(refused_at_16);
    final_min_free = min_free;
    $display("saturation: %0d episodes, %0d cycles", episode, cycle_count - start);
    $display("cycles with 4 allocates and 2 releases: %0d (need %0d)", final_full, min_full);
    $display("requests refused with 16 or more free: %0d", final_refused);
    $display("requests refused in all: %0d, cycles below 16 free: %0d", refused_total, low_free_cycles);
    $display("least free: %0d", final_min_free);
    $display("largest bank over free/8: %0d (bank %0d pages at %0d free, limit free/8 + 1)",
             worst_bank_excess, worst_bank_count, worst_bank_free);
    $display("largest bank over free/8 with 64 or fewer free: %0d (bank %0d pages at %0d free)",
             low_bank_excess, low_bank_count, low_bank_free);
    $display("cycles whose grants skipped an empty bank: %0d", model.skip_cycles);
    $display("least margin of free over floor reserve: %0d", min_floor_margin);
    $display("cycles where one owner allocates and releases: %0d", same_owner_cycles);
    $display("allocates held back by admission: %0d", admission_held_back);

    expect_true(final_full >= min_full, "enough cycles with four allocates and two releases");
    expect_true(final_refused == 0, "no request refused with 16 or more pages free");
    expect_true(final_min_free >= 16 && final_min_free <= 24, "hold phase reached 24 free or fewer");
    expect_true(same_owner_cycles > 0, "cycles with one owner allocating and releasing");
    expect_true(corrected_count == 0 && uncorrected_count == 0, "no ECC events");

    finish_pool();
  endtask

  // random traffic on the reduced pool

  task automatic test_random();
    longint run_cycles = 100_000;
    longint empty_cycles = 0;
    longint full_pool_cycles = 0;
    int request_percent = 50;
    int release_percent = 50;
    int phase_left = 0;
    int singles = 0;
    int doubles = 0;
    int lost_before_reset = 0;
    int resets = 0;
    longint start;

    void'($value$plusargs("cycles=%d", run_cycles));
    reset_and_wait(1'b0);
    track_pages = 1'b1;
    start = cycle_count;

    while (cycle_count - start < run_cycles) begin
      if (phase_left == 0) begin
        request_percent = 5 + pick(95);
        release_percent = 5 + pick(95);
        phase_left = 50 + pick(1000);
      end
      phase_left--;
      advance_pages(1 + pick(2));
      if (chance(release_percent) && sent_pages.size() > 0)
        plan_release(0, sent_pages.take(pick(sent_pages.size())));
      if (chance(release_percent) && held_pages.size() > 0)
        plan_release(1, held_pages.take(pick(held_pages.size())));
      for (int port = 0; port < ALLOCS; port++)
        if (chance(request_percent)) plan_alloc(port, pick(4));
      if (model.free_count == 0) empty_cycles++;
      if (model.free_count == NPAGES - model.lost_count) full_pool_cycles++;

      // An error is injected only on a lone release into a bank that holds
      // six pages or more, so that the release is certain to go to RAM.
      if (plan_rel != 2'b11 && plan_rel != 2'b00 && model.count[model.release_ptr] >= 6 &&
          fault != "ecc" && chance(2)) begin
        int port = plan_rel[0] ? 0 : 1;
        int bits = chance(30) ? 2 : 1;
        plan_inject = 2'(bits);
        tick();
        model.mark_corrupt(cur_page[port], bits);
        if (bits == 2) doubles++;
        else           singles++;
      end else begin
        tick();
      end

      // A core reset gives the lost pages back. The pool is emptied first so
      // that every single-bit entry is read and counted before the reset.
      if (model.lost_count >= 4) begin
        empty_pool();
        idle(32);
        lost_before_reset += model.lost_count;
        resets++;
        reset_and_wait(1'b0);
      end
    end

    $display("random: %0d cycles, %0d refused, %0d below 16 free, %0d empty, %0d full, %0d resets",
             cycle_count - start, refused_total, low_free_cycles, empty_cycles, full_pool_cycles, resets);
    expect_true(refused_total > 0 && empty_cycles > 0 && full_pool_cycles > 0 && low_free_cycles > 0,
                "random traffic reached an empty pool, a full pool and refusals");

    finish_pool();
    $display("random: %0d single-bit and %0d double-bit errors injected, %0d corrected, %0d lost",
             singles, doubles, corrected_count, lost_before_reset + model.lost_count);
    $display("random: %0d cycles whose grants skipped an empty bank", model.skip_cycles);
    expect_true(corrected_count == longint'(singles) && lost_before_reset + model.lost_count == doubles &&
                singles > 0 && doubles > 0, "every injected error corrected or its page lost");
  endtask
