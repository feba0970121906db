// Pool model: bank rotation, page states, owners and the floor reserve
class wb_pool_model;

  // page states
  localparam byte FREE      = 0;
  localparam byte HELD      = 1;
  localparam byte COMMITTED = 2;
  localparam byte SENT      = 3;
  localparam byte LOST      = 4;

  localparam int BANKS      = wb_pkg::BANKS;
  localparam int PORTS      = wb_pkg::PORTS;
  localparam int INITIATORS = wb_pkg::INITIATORS;

  int npages;
  int bank_cap;

  // banks
  int fifo[];
  int head[BANKS];
  int count[BANKS];
  int alloc_ptr;
  int release_ptr;
  int free_count;
  int lost_count;

  // pages
  byte state[];
  int  owner[];
  byte corrupt[];

  // owners, one per (port, initiator)
  int held_port[PORTS];
  int held_init[PORTS][INITIATORS];
  int floor_port[PORTS];
  int floor_init[PORTS][INITIATORS];
  int short_port[PORTS];
  int short_init[PORTS];
  int delta_port[PORTS];
  int delta_init[PORTS][INITIATORS];
  bit port_on[PORTS];

  // Pages admitted and not yet allocated. With admissions given, an allocate
  // draws on its owner's reservation; without them (agents driving the
  // allocator alone) an allocate reserves its own page.
  bit admissions_given;
  int unused[PORTS][INITIATORS];
  int unused_total;

  // inputs and results of one cycle
  int       req_owner[wb_pkg::ALLOCS];
  int       rel_page[wb_pkg::RELEASES];
  bit       rel_reclaim[wb_pkg::RELEASES] = '{1'b0, 1'b1};
  bit [3:0] grant_ok;
  int       grant_page[wb_pkg::ALLOCS];
  int       grant_true[wb_pkg::ALLOCS];

  // fault hook: the allocate with this index gets bit 0 of its page flipped
  longint mispredict_at = -1;
  longint allocs;
  longint releases;
  longint skip_cycles;
  longint reclaims_on_port0;

  int errors;
  int release_errors;
  int error_limit = 20;

  function new(int pages);
    npages   = pages;
    bank_cap = pages / BANKS + 1;
    fifo     = new[BANKS * pages];
    state    = new[pages];
    owner    = new[pages];
    corrupt  = new[pages];
    foreach (floor_port[p]) floor_port[p] = 0;
    foreach (floor_init[p, i]) floor_init[p][i] = 0;
    foreach (port_on[p]) port_on[p] = 1'b1;
    init();
  endfunction

  function void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("ERROR pool model: %s", message);
  endfunction

  // state after the allocator's initialization
  function void init();
    for (int b = 0; b < BANKS; b++) begin
      head[b]  = 0;
      count[b] = npages / BANKS;
      for (int i = 0; i < npages / BANKS; i++)
        fifo[b * npages + i] = BANKS * i + b;
    end
    for (int page = 0; page < npages; page++) begin
      state[page]   = FREE;
      owner[page]   = -1;
      corrupt[page] = 0;
    end
    foreach (held_port[p]) held_port[p] = 0;
    foreach (held_init[p, i]) held_init[p][i] = 0;
    foreach (unused[p, i]) unused[p][i] = 0;
    unused_total = 0;
    alloc_ptr   = 0;
    release_ptr = 0;
    free_count  = npages;
    lost_count  = 0;
    grant_ok    = '0;
    recompute_shortfalls();
  endfunction

  // owners and floors
  function int owner_id(int port, int initiator);
    return port * INITIATORS + initiator;
  endfunction

  function void set_floors(int port, int port_floor, int initiator, int initiator_floor);
    floor_port[port] = port_floor;
    floor_init[port][initiator] = initiator_floor;
    recompute_shortfalls();
  endfunction

  // enabled floors one owner at a time, and whether a port counts
  function void set_port_floor(int port, int port_floor);
    floor_port[port] = port_floor;
    recompute_shortfalls();
  endfunction

  function void set_initiator_floor(int port, int initiator, int initiator_floor);
    floor_init[port][initiator] = initiator_floor;
    recompute_shortfalls();
  endfunction

  function void set_port_on(int port, bit on);
    port_on[port] = on;
  endfunction

  function void clear_floors();
    foreach (floor_port[p]) floor_port[p] = 0;
    foreach (floor_init[p, i]) floor_init[p][i] = 0;
    recompute_shortfalls();
  endfunction

  static function int shortfall(int floor_pages, int held);
    return (floor_pages > held) ? floor_pages - held : 0;
  endfunction

  function void recompute_shortfalls();
    foreach (short_port[p]) begin
      short_port[p] = shortfall(floor_port[p], held_port[p]);
      short_init[p] = 0;
      for (int i = 0; i < INITIATORS; i++)
        short_init[p] = short_init[p] + shortfall(floor_init[p][i], held_init[p][i]);
    end
  endfunction

  // running update of both levels, one page at a time
  function void add_held(int id, int pages);
    int port = id / INITIATORS;
    int initiator = id % INITIATORS;
    int before_port = shortfall(floor_port[port], held_port[port]);
    int before_init = shortfall(floor_init[port][initiator], held_init[port][initiator]);
    held_port[port] = held_port[port] + pages;
    held_init[port][initiator] = held_init[port][initiator] + pages;
    if (held_port[port] < 0 || held_init[port][initiator] < 0)
      fail($sformatf("owner %0d.%0d held count below zero", port, initiator));
    short_port[port] = short_port[port] + shortfall(floor_port[port], held_port[port]) - before_port;
    short_init[port] = short_init[port]
                     + shortfall(floor_init[port][initiator], held_init[port][initiator]) - before_init;
  endfunction

  function int reserve();
    int total = 0;
    foreach (short_port[p])
      if (port_on[p])
        total += (short_port[p] > short_init[p]) ? short_port[p] : short_init[p];
    return total;
  endfunction

  // pages that no owner holds: free pages less those admitted and not yet allocated
  function int unreserved();
    return free_count - unused_total;
  endfunction

  // a port's reserve term with its own and one initiator's held counts raised
  function int port_term(int port, int initiator, int pages);
    int port_short = shortfall(floor_port[port], held_port[port] + pages);
    int init_short = short_init[port]
                   - shortfall(floor_init[port][initiator], held_init[port][initiator])
                   + shortfall(floor_init[port][initiator], held_init[port][initiator] + pages);
    if (!port_on[port])
      return 0;
    return (port_short > init_short) ? port_short : init_short;
  endfunction

  // above-floor part of an admission of n pages: n less the fall of the port's term
  function int above_floor(int id, int pages);
    int port = id / INITIATORS;
    int initiator = id % INITIATORS;
    return pages - (port_term(port, initiator, 0) - port_term(port, initiator, pages));
  endfunction

  // admission and unused pages handed back by an abort
  function void admit(int id, int pages);
    unused[id / INITIATORS][id % INITIATORS] += pages;
    unused_total += pages;
    add_held(id, pages);
  endfunction

  function void cancel(int id, int pages);
    if (unused[id / INITIATORS][id % INITIATORS] < pages)
      fail($sformatf("owner %0d.%0d cancels %0d pages with %0d reserved and not allocated", id / INITIATORS,
                     id % INITIATORS, pages, unused[id / INITIATORS][id % INITIATORS]));
    unused[id / INITIATORS][id % INITIATORS] -= pages;
    unused_total -= pages;
    add_held(id, -pages);
  endfunction

  // reserve from scratch, to catch drift in the running sums
  function int reserve_from_scratch();
    int total = 0;
    for (int p = 0; p < PORTS; p++) begin
      int port_short = shortfall(floor_port[p], held_port[p]);
      int init_short = 0;
      for (int i = 0; i < INITIATORS; i++)
        init_short += shortfall(floor_init[p][i], held_init[p][i]);
      if (port_on[p])
        total += (port_short > init_short) ? port_short : init_short;
    end
    return total;
  endfunction

  // reserve after changes the bench is considering for this cycle
  function void trial_clear();
    foreach (delta_port[p]) delta_port[p] = 0;
    foreach (delta_init[p, i]) delta_init[p][i] = 0;
  endfunction

  function void trial_add(int id, int pages);
    delta_port[id / INITIATORS] = delta_port[id / INITIATORS] + pages;
    delta_init[id / INITIATORS][id % INITIATORS] = delta_init[id / INITIATORS][id % INITIATORS] + pages;
  endfunction

  function int trial_reserve();
    int total = 0;
    for (int p = 0; p < PORTS; p++) begin
      int port_short = shortfall(floor_port[p], held_port[p] + delta_port[p]);
      int init_short = 0;
      for (int i = 0; i < INITIATORS; i++)
        init_short += shortfall(floor_init[p][i], held_init[p][i] + delta_init[p][i]);
      if (port_on[p])
        total += (port_short > init_short) ? port_short : init_short;
    end
    return total;
  endfunction

  // bank queues
  function int peek(int bank, int position);
    return fifo[bank * npages + (head[bank] + position) % npages];
  endfunction

  function int pop(int bank);
    int page = fifo[bank * npages + head[bank]];
    head[bank]  = (head[bank] + 1) % npages;
    count[bank] = count[bank] - 1;
    free_count--;
    return page;
  endfunction

  function void push(int bank, int page);
    if (count[bank] >= bank_cap) begin
      fail($sformatf("release of page %0d would overflow bank %0d (%0d pages)", page, bank, count[bank]));
      return;
    end
    fifo[bank * npages + (head[bank] + count[bank]) % npages] = page;
    count[bank] = count[bank] + 1;
    free_count++;
  endfunction

  // one core cycle at the allocator boundary
  function void cycle(bit [3:0] req, bit [1:0] rel);
    int list[BANKS];
    int eligible = 0;
    int granted = 0;
    int pushed = 0;

    // eligible banks from the counts at the start of the cycle
    for (int k = 0; k < BANKS; k++) begin
      int bank = (alloc_ptr + k) % BANKS;
      if (count[bank] > 0) begin
        list[eligible] = bank;
        eligible++;
      end
    end

    // allocates in port order
    grant_ok = '0;
    for (int port = 0; port < wb_pkg::ALLOCS; port++) begin
      grant_page[port] = -1;
      grant_true[port] = -1;
      if (req[port]) begin
        if (granted < eligible) begin
          int page = pop(list[granted]);
          take(page, req_owner[port]);
          grant_ok[port]   = 1'b1;
          grant_page[port] = (allocs == mispredict_at) ? page ^ 1 : page;
          grant_true[port] = page;
          granted++;
          allocs++;
        end
      end
    end
    if (granted > 0) begin
      if ((list[granted - 1] - alloc_ptr + BANKS) % BANKS >= granted)
        skip_cycles++;
      alloc_ptr = (list[granted - 1] + 1) % BANKS;
    end

    // releases in port order
    for (int port = 0; port < wb_pkg::RELEASES; port++) begin
      if (rel[port]) begin
        give_back(rel_page[port], port, rel_reclaim[port]);
        push((release_ptr + pushed) % BANKS, rel_page[port]);
        pushed++;
        releases++;
      end
    end
    release_ptr = (release_ptr + pushed) % BANKS;
  endfunction

  function void take(int page, int id);
    if (corrupt[page] == 2)
      fail($sformatf("page %0d handed out although its entry has a double-bit error", page));
    else if (state[page] != FREE)
      fail($sformatf("page %0d allocated while in state %0d (owner %0d)", page, state[page], owner[page]));
    corrupt[page] = 0;
    state[page]   = HELD;
    owner[page]   = id;
    if (!admissions_given) begin
      add_held(id, 1);
    end else if (id < 0 || unused[id / INITIATORS][id % INITIATORS] == 0) begin
      fail($sformatf("page %0d allocated to owner %0d.%0d, which has no page admitted and not allocated", page,
                     id / INITIATORS, id % INITIATORS));
      if (id >= 0)
        add_held(id, 1);
    end else begin
      unused[id / INITIATORS][id % INITIATORS]--;
      unused_total--;
    end
  endfunction

  // Release port 0 carries completions of sent pages, and pages of aborted
  // transfers from the reclaim walk in cycles without a completion. Release
  // port 1 carries only the reclaim walk. The bench says which source each
  // release comes from in rel_reclaim.
  function void give_back(int page, int port, bit reclaim);
    byte expected = reclaim ? HELD : SENT;
    if (page < 0 || page >= npages) begin
      fail($sformatf("release of page %0d outside the pool", page));
      release_errors++;
      return;
    end
    if (state[page] == FREE || state[page] == LOST) begin
      fail($sformatf("page %0d released on port %0d while free or lost", page, port));
      release_errors++;
      return;
    end
    if (port != 0 && !reclaim) begin
      fail($sformatf("page %0d completed on release port %0d, which only the reclaim walk uses", page, port));
      release_errors++;
    end else if (state[page] != expected) begin
      fail($sformatf("page %0d %s on release port %0d in state %0d", page, reclaim ? "reclaimed" : "completed",
                     port, state[page]));
      release_errors++;
    end
    if (port == 0 && reclaim)
      reclaims_on_port0++;
    add_held(owner[page], -1);
    state[page] = FREE;
    owner[page] = -1;
  endfunction

  function void commit(int page);
    if (state[page] != HELD)
      fail($sformatf("commit of page %0d in state %0d", page, state[page]));
    state[page] = COMMITTED;
  endfunction

  function void send(int page);
    if (state[page] != COMMITTED)
      fail($sformatf("send of page %0d in state %0d", page, state[page]));
    state[page] = SENT;
  endfunction

  // a free-list entry written with an injected error (1 one bit, 2 two bits)
  function void mark_corrupt(int page, int bits);
    if (state[page] != FREE)
      fail($sformatf("corrupt mark on page %0d which is not free", page));
    corrupt[page] = byte'(bits);
  endfunction

  // The allocator reports a double-bit entry as lost when the entry is read
  // out of RAM towards the head of its bank. We take the first such entry of
  // the bank out of the queue and return its position, so the bench can check
  // that it was near the head, or -1 if the bank has none.
  function int lose_corrupt_entry(int bank, output int page);
    for (int position = 0; position < count[bank]; position++)
      if (corrupt[peek(bank, position)] == 2) begin
        page = peek(bank, position);
        for (int k = position; k > 0; k--)
          fifo[bank * npages + (head[bank] + k) % npages] = peek(bank, k - 1);
        head[bank]  = (head[bank] + 1) % npages;
        count[bank] = count[bank] - 1;
        free_count--;
        lost_count++;
        state[page]   = LOST;
        corrupt[page] = 0;
        return position;
      end
    page = -1;
    return -1;
  endfunction

  // end of run: nothing held, nothing leaked, every free page in one bank once
  function int final_check();
    int errors_at_start = errors;
    int seen[] = new[npages];
    int queued = 0;

    foreach (seen[page]) seen[page] = 0;
    for (int b = 0; b < BANKS; b++) begin
      if (count[b] < 0 || count[b] > bank_cap)
        fail($sformatf("bank %0d count %0d outside 0..%0d", b, count[b], bank_cap));
      for (int position = 0; position < count[b]; position++) begin
        int page = peek(b, position);
        seen[page]++;
        queued++;
      end
    end
    for (int page = 0; page < npages; page++) begin
      if (state[page] == LOST) begin
        if (seen[page] != 0)
          fail($sformatf("lost page %0d is still queued", page));
      end else if (state[page] != FREE) begin
        fail($sformatf("page %0d leaked in state %0d, owner %0d", page, state[page], owner[page]));
      end else if (seen[page] != 1) begin
        fail($sformatf("free page %0d queued %0d times", page, seen[page]));
      end
    end
    if (queued != free_count || free_count + lost_count != npages)
      fail($sformatf("free count %0d, queued %0d, lost %0d, pool %0d", free_count, queued, lost_count, npages));
    foreach (held_port[p])
      if (held_port[p] != 0)
        fail($sformatf("port %0d still holds %0d pages", p, held_port[p]));
    if (unused_total != 0)
      fail($sformatf("%0d pages admitted and never allocated or cancelled", unused_total));
    if (reserve() != reserve_from_scratch())
      fail($sformatf("running reserve %0d, recomputed %0d", reserve(), reserve_from_scratch()));
    return errors - errors_at_start;
  endfunction

endclass
