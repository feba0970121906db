// Unit bench for the reservation rebalancer

module wb_rebalancer_tb;
  import wb_pkg::*;

  import "DPI-C" function void exit(input int status);

  localparam int LEAVES = INITIATORS;   // class 0 leaves a port
  localparam int DEPTH  = 32;           // history kept for the pipeline model

  // Pipeline horizons in cycles back from the present. floor_reserve and
  // unreserved show the events up to OUT_EVENTS back, with the ports active
  // OUT_ACTIVE back. The admission check and the activation use the other
  // four.
  localparam int OUT_EVENTS   = 6;
  localparam int OUT_ACTIVE   = 2;
  localparam int CHECK_EVENTS = 8;
  localparam int CHECK_ACTIVE = 4;
  localparam int TERM_LEAF    = 3;
  localparam int TERM_PORT    = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = ~clk;

  // rebalancer ports
  logic [PORTS-1:0]                    admit_req = '0;
  logic [PORTS*4-1:0]                  admit_initiator = '0;
  logic [PORTS-1:0]                    admit_class = '0;
  logic [PORTS*6-1:0]                  admit_pages = '0;
  logic [PORTS-1:0]                    admit_ok;
  logic [PORTS-1:0]                    admit_deny;
  logic [PORTS*INITIATORS*CLASSES-1:0] demand = '0;
  logic [PORTS-1:0]                    cancel_valid = '0;
  logic [PORTS*4-1:0]                  cancel_initiator = '0;
  logic [PORTS-1:0]                    cancel_class = '0;
  logic [PORTS*6-1:0]                  cancel_pages = '0;
  logic [RELEASES-1:0]                 release_valid = '0;
  logic [RELEASES*TAG_W-1:0]           release_tag = '0;
  logic [PAGE_W:0]                     free_count = PAGE_W'(0);
  logic [ALLOCS-1:0]                   alloc_ok = '0;
  logic [PORTS-1:0]                    port_up = '1;
  logic [15:0]                         window = 16'd1024;
  logic [PORTS-1:0]                    port_active;
  logic [PORTS*INITIATORS-1:0]         owner_enable;
  logic [PAGE_W:0]                     floor_reserve;
  logic [PAGE_W+1:0]                   unreserved;
  logic                                reg_write = 1'b0;
  logic                                reg_read = 1'b0;
  logic [15:0]                         reg_addr = '0;
  logic [31:0]                         reg_write_data = '0;
  logic [31:0]                         reg_read_data;
  logic                                reg_hit;
  logic                                staging;
  logic [15:2]                         staging_address;
  logic [15:0]                         staging_value;
  logic                                staging_refused;
  logic [PORTS-1:0]                    port_over_share;

  wb_rebalancer dut (.*);

  // xorshift from our own seed, so a run repeats exactly
  bit [31:0] seed = 32'h6b8b4567;

  function automatic int unsigned random32();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int pick(int range);
    return (range <= 1) ? 0 : int'((64'(random32()) * 64'(range)) >> 32);
  endfunction

  function automatic bit chance(int percent);
    return pick(100) < percent;
  endfunction

  function automatic int max2(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int min2(int a, int b);
    return a < b ? a : b;
  endfunction

  // register addresses
  function automatic int port_address(int port, int field_index);
    return 'h1000 + 'h400 * port + 4 * field_index;
  endfunction

  function automatic int owner_address(int port, int initiator, int traffic_class, int field_index);
    return 'h1100 + 'h400 * port + 'h20 * initiator + 'h10 * traffic_class + 4 * field_index;
  endfunction

  localparam int R_FLOOR  = 0;
  localparam int R_WEIGHT = 1;
  localparam int R_HELD   = 2;
  localparam int R_SHARE  = 3;

  // configuration as written
  int port_floor [PORTS];
  int port_weight [PORTS];
  int leaf_floor [PORTS][LEAVES];
  int leaf_weight [PORTS][LEAVES];
  longint config_changed;

  // model state after the events of each cycle, kept for DEPTH cycles
  int held_leaf [DEPTH][PORTS][LEAVES];
  int held_port [DEPTH][PORTS];
  int reserved_unallocated [DEPTH];
  int free_seen [DEPTH];
  int admitted_n [DEPTH][PORTS];
  int admitted_a [DEPTH][PORTS];
  bit active_seen [DEPTH][PORTS];
  int request_leaf [DEPTH][PORTS];
  int request_class [DEPTH][PORTS];
  int request_pages [DEPTH][PORTS];
  bit request_seen [DEPTH][PORTS];
  longint active_changed;
  longint last_activation = -100;
  longint reset_cycle;

  // the model's decision for the requests of the cycle before
  bit     decided_valid [PORTS];
  bit     decided_pass [PORTS];
  int     decided_a [PORTS];

  // events of the cycle now ending, from the agents, and of the cycle before
  int     event_release_leaf [RELEASES];
  int     event_release_port [RELEASES];
  int     event_cancel [PORTS];
  int     event_cancel_leaf [PORTS];
  int     event_alloc [PORTS];    // granted in the cycle before, on alloc_ok now
  int     last_release_leaf [RELEASES];
  int     last_release_port [RELEASES];
  int     last_cancel [PORTS];
  int     last_cancel_leaf [PORTS];
  bit     port_up_prev [PORTS];

  // shares as last read, for rule 4
  int     share_port [PORTS];
  int     share_leaf [PORTS][LEAVES];

  // checks
  localparam int CK_HELD      = 0;
  localparam int CK_RESERVE   = 1;
  localparam int CK_UNRES     = 2;
  localparam int CK_INVARIANT = 3;
  localparam int CK_ADMIT     = 4;
  localparam int CK_ACTIVE    = 5;
  localparam int CK_ENABLE    = 6;
  localparam int CK_FINISH    = 7;
  localparam int CK_N         = 8;

  string  check_name [CK_N] = '{"held counts read back as the model's",
                                "floor_reserve equals the true shortfall",
                                "unreserved equals free less reserved and unallocated",
                                "unreserved at or above the reserve",
                                "admission answers as the specification's rules",
                                "port_active follows port_up",
                                "owner_enable follows the class 0 weights",
                                "every admitted transfer can allocate its pages"};
  longint check_count [CK_N];
  longint check_errors [CK_N];
  int     named_passed;
  int     named_failed;
  int     messages;
  string  test_name;
  longint cycle;
  bit     live;
  bit     invariant_off;

  function automatic void error(int check, string message);
    check_errors[check]++;
    messages++;
    if (messages <= 40)
      $display("ERROR cycle %0d: %s: %s", cycle, check_name[check], message);
  endfunction

  function automatic void expect_true(bit condition, string name);
    if (condition) begin
      named_passed++;
      $display("ok     %s", name);
    end else begin
      named_failed++;
      $display("FAILED %s", name);
    end
  endfunction

  // planted faults, each aimed at one checker
  string  plant = "";
  longint plant_count;

  function automatic bit plant_now(string name);
    if (plant != name) return 1'b0;
    plant_count++;
    return plant_count == 50;
  endfunction

  // figures
  longint admissions, denials, compared, above_floor_passed;
  longint same_owner_alloc_release, same_owner_admit_release, same_owner_two_releases, cancels, releases;
  longint simultaneous_above;
  int     least_spare = PAGES;

  // reserve of a set of held counts, with the floors and activity given
  function automatic int shortfall(int floor_pages, int held);
    return max2(0, floor_pages - held);
  endfunction

  function automatic int leaf_sum(int slot, int port);
    int total = 0;
    for (int leaf = 0; leaf < LEAVES; leaf++)
      if (leaf_weight[port][leaf] != 0) total += shortfall(leaf_floor[port][leaf], held_leaf[slot][port][leaf]);
    return total;
  endfunction

  function automatic int port_term(int slot, int port, bit active);
    if (!active) return 0;
    return max2(shortfall(port_floor[port], held_port[slot][port]), leaf_sum(slot, port));
  endfunction

  // reserve after the events up to one cycle, with the ports active in another
  function automatic int reserve_at(longint at, longint active_at = -1);
    int slot = int'(at % DEPTH);
    int active_slot = int'((active_at < 0 ? cycle : active_at) % DEPTH);
    int total = 0;
    for (int port = 0; port < PORTS; port++) total += port_term(slot, port, active_seen[active_slot][port]);
    return min2(total, PAGES);
  endfunction

  function automatic int clip(int value);
    return value < 0 ? -1 : value > 511 ? 511 : value;
  endfunction

  function automatic int unreserved_at(longint events_up_to);
    return free_seen[int'((events_up_to + 1) % DEPTH)] - reserved_unallocated[int'(events_up_to % DEPTH)];
  endfunction

  function automatic bit quiet(longint since, int cycles);
    return cycle - since > cycles;
  endfunction

  // Per-cycle model and checks, in a class because Verilator copies a module
  // task into every place that calls it.
  class cycle_monitor;

    // answers to the requests of the cycle before, then the events of that
    // cycle go into the held counts
    function automatic void settle_previous();
      int now  = int'(cycle % DEPTH);
      int prev = int'((cycle - 1) % DEPTH);
      int back = int'((cycle - 2) % DEPTH);

      for (int port = 0; port < PORTS; port++) begin
        bit asked = request_seen[prev][port];
        check_count[CK_ADMIT]++;
        if ($isunknown({admit_ok[port], admit_deny[port]})) begin
          error(CK_ADMIT, $sformatf("port %0d answer unknown", port));
          continue;
        end
        if (admit_ok[port] && admit_deny[port])
          error(CK_ADMIT, $sformatf("port %0d admit_ok and admit_deny together", port));
        if ((admit_ok[port] || admit_deny[port]) != asked)
          error(CK_ADMIT, $sformatf("port %0d answer %b%b for request %b", port, admit_ok[port], admit_deny[port], asked));
        if (asked && decided_valid[port]) begin
          bit expected = decided_pass[port];
          if (plant_now("admit")) expected = !expected;
          compared++;
          if (admit_ok[port] != expected)
            error(CK_ADMIT, $sformatf("port %0d leaf %0d %0d pages (a %0d): %s, the rules give %s", port,
                                      request_leaf[prev][port], request_pages[prev][port], decided_a[port],
                                      admit_ok[port] ? "admitted" : "denied", expected ? "admitted" : "denied"));
        end
      end

      // held counts and reserved pages after the events of the cycle before
      reserved_unallocated[prev] = reserved_unallocated[back];
      for (int port = 0; port < PORTS; port++) begin
        held_port[prev][port] = held_port[back][port];
        for (int leaf = 0; leaf < LEAVES; leaf++) held_leaf[prev][port][leaf] = held_leaf[back][port][leaf];
      end
      for (int port = 0; port < PORTS; port++) begin
        admitted_n[prev][port] = 0;
        admitted_a[prev][port] = 0;
        if (admit_ok[port] === 1'b1 && request_seen[prev][port]) begin
          int leaf = request_leaf[prev][port];
          int pages = request_pages[prev][port];
          admitted_n[prev][port] = pages;
          admitted_a[prev][port] = decided_a[port];
          held_leaf[prev][port][leaf] += pages;
          held_port[prev][port] += pages;
          reserved_unallocated[prev] += pages;
          admissions++;
          if (admitted_a[prev][port] > 0) above_floor_passed++;
        end else if (admit_deny[port] === 1'b1) begin
          denials++;
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        reserved_unallocated[prev] -= event_alloc[port] + last_cancel[port];
        if (last_cancel[port] > 0) begin
          held_leaf[prev][port][last_cancel_leaf[port]] -= last_cancel[port];
          held_port[prev][port] -= last_cancel[port];
        end
      end
      for (int k = 0; k < RELEASES; k++)
        if (last_release_port[k] >= 0) begin
          held_leaf[prev][last_release_port[k]][last_release_leaf[k]]--;
          held_port[prev][last_release_port[k]]--;
        end

      // this cycle's releases and cancels count when the cycle is settled
      last_release_port = event_release_port;
      last_release_leaf = event_release_leaf;
      last_cancel = event_cancel;
      last_cancel_leaf = event_cancel_leaf;
    endfunction

    // sums of the admissions passed in cycles from - to
    function automatic int passed_a(int from, int to);
      int total = 0;
      for (int back = from; back <= to; back++)
        for (int port = 0; port < PORTS; port++) total += admitted_a[int'((cycle - back) % DEPTH)][port];
      return total;
    endfunction

    function automatic int passed_n(int from, int to);
      int total = 0;
      for (int back = from; back <= to; back++)
        for (int port = 0; port < PORTS; port++) total += admitted_n[int'((cycle - back) % DEPTH)][port];
      return total;
    endfunction

    // the model's decision on this cycle's requests
    function automatic void decide();
      int now = int'(cycle % DEPTH);
      int prev = int'((cycle - 1) % DEPTH);
      int counts = int'((cycle - TERM_LEAF) % DEPTH);
      int terms = int'((cycle - TERM_PORT) % DEPTH);
      int unres = unreserved_at(cycle - CHECK_EVENTS);
      int allow_a = clip(unres - reserve_at(cycle - CHECK_EVENTS, cycle - CHECK_ACTIVE) - passed_a(3, CHECK_EVENTS - 1))
                    - passed_a(1, 2);
      int allow_n = clip(unres - passed_n(3, CHECK_EVENTS - 1)) - passed_n(1, 2);
      int taken_a = 0;
      int taken_n = 0;
      int above = 0;
      bit comparable = compare_admissions && cycle - reset_cycle > 40;

      for (int port = 0; port < PORTS; port++) begin
        int  leaf, n, margin, s, sum, g, x, big_m, k, v;
        bit  eligible;
        decided_valid[port] = 1'b0;
        decided_pass[port]  = 1'b0;
        decided_a[port]     = 0;
        if (!request_seen[now][port]) continue;
        leaf = request_leaf[now][port];
        n = request_pages[now][port];

        // above-floor part
        margin = (leaf_weight[port][leaf] != 0 ? leaf_floor[port][leaf] : 0) - held_leaf[counts][port][leaf];
        s = shortfall(port_floor[port], held_port[terms][port]);
        sum = leaf_sum(terms, port);
        g = sum - s;
        if (g < -64) g = -64;
        if (g > 63) g = 63;
        x = min2(n, s);
        big_m = min2(n, x + g);
        k = n + min2(g, 0);
        v = big_m <= 0 ? big_m : min2(max2(margin, 0), big_m);
        decided_a[port] = k - v;

        // rules 1 to 4
        eligible = cycle - reset_cycle > 32 && active_seen[now][port] && leaf_weight[port][leaf] != 0 &&
                   n >= 1 && n <= 32 && request_class[now][port] == 0 && request_leaf[prev][port] == leaf &&
                   request_class[prev][port] == request_class[now][port] && request_pages[prev][port] == n;
        for (int back = 1; back <= 5; back++)
          if (admitted_n[int'((cycle - back) % DEPTH)][port] != 0) eligible = 1'b0;
        if (cycle - config_changed <= 6 || cycle - last_activation <= 5) eligible = 1'b0;
        if (decided_a[port] > 0) begin
          if (held_leaf[counts][port][leaf] + n > share_leaf[port][leaf] && margin < n) eligible = 1'b0;
          if (held_port[counts][port] + n > max2(share_port[port], port_floor[port])) eligible = 1'b0;
        end

        // central check in port order
        if (eligible && decided_a[port] + taken_a <= allow_a && n + taken_n <= allow_n) begin
          decided_pass[port] = 1'b1;
          taken_a += decided_a[port];
          taken_n += n;
          if (decided_a[port] > 0) above++;
        end
        decided_valid[port] = comparable;
      end
      if (above > 1) simultaneous_above++;
    endfunction

    function automatic void observe();
      int now = int'(cycle % DEPTH);
      settle_previous();

      // inputs of this cycle
      free_seen[now] = int'(free_count);
      for (int port = 0; port < PORTS; port++) begin
        active_seen[now][port] = port_active[port] === 1'b1;
        if (active_seen[now][port] != active_seen[int'((cycle - 1) % DEPTH)][port]) active_changed = cycle;
      end

      // port_active falls the cycle after port_up falls
      for (int port = 0; port < PORTS; port++) begin
        bit up_before = port_up_prev[port];
        if (port_active[port] === 1'b1 && plant_now("active")) up_before = 1'b0;
        check_count[CK_ACTIVE]++;
        if ($isunknown(port_active[port]))
          error(CK_ACTIVE, $sformatf("port_active[%0d] unknown", port));
        else if (port_active[port] && !up_before)
          error(CK_ACTIVE, $sformatf("port %0d active a cycle after port_up was low", port));
        else if (port_active[port] && !active_seen[int'((cycle - 1) % DEPTH)][port] && cycle > 12) begin
          // considered in the cycle before: the pool must cover the floor,
          // the leaves' shortfall and 512 pages more
          longint c = cycle - 1;
          int spare = unreserved_at(c - CHECK_EVENTS + 1) - reserve_at(c - CHECK_EVENTS + 1, c - CHECK_ACTIVE + 1);
          for (int back = 2; back <= CHECK_EVENTS - 2; back++)
            for (int other = 0; other < PORTS; other++) spare -= admitted_a[int'((c - back) % DEPTH)][other];
          if (port_floor[port] > spare - 512 || leaf_sum(int'((c - 4) % DEPTH), port) > spare - 512)
            error(CK_ACTIVE, $sformatf("port %0d activated with %0d pages above the reserve and a floor of %0d",
                                       port, spare, port_floor[port]));
          if (c - reset_cycle < 32 || (config_changed >= c - 6 && config_changed <= c - 1))
            error(CK_ACTIVE, $sformatf("port %0d activated within 32 cycles of reset or 6 of a register write", port));
          if (last_activation >= c - 5)
            error(CK_ACTIVE, $sformatf("port %0d activated %0d cycles after the last activation", port,
                                       cycle - last_activation));
          last_activation = cycle;
        end
      end

      // owner_enable, allowing a cycle after a weight write
      check_count[CK_ENABLE]++;
      if (quiet(config_changed, 2))
        for (int port = 0; port < PORTS; port++)
          for (int leaf = 0; leaf < LEAVES; leaf++) begin
            bit expected = leaf_weight[port][leaf] != 0;
            if (port == 1 && leaf == 3 && plant_now("enable")) expected = !expected;
            if (owner_enable[port * INITIATORS + leaf] !== expected)
              error(CK_ENABLE, $sformatf("owner_enable of port %0d initiator %0d is %b, weight %0d", port, leaf,
                                         owner_enable[port * INITIATORS + leaf], leaf_weight[port][leaf]));
          end

      // register sweep: held counts after the events up to two cycles back
      if (reg_read && !reg_write && sweep_address >= 0) begin
        int expected = sweep_expected();
        if (plant_now("held")) expected++;
        check_count[CK_HELD]++;
        if (reg_hit !== 1'b1 || reg_read_data !== 32'(expected))
          error(CK_HELD, $sformatf("address %h reads %0d (hit %b), the model has %0d", reg_addr, reg_read_data,
                                   reg_hit, expected));
      end

      // floor_reserve and unreserved, and the invariant
      if (cycle > 12) begin
        int expected_reserve = reserve_at(cycle - OUT_EVENTS, cycle - OUT_ACTIVE);
        int expected_unres = unreserved_at(cycle - OUT_EVENTS);
        if (plant_now("reserve")) expected_reserve++;
        if (plant_now("unreserved")) expected_unres++;
        if (quiet(config_changed, OUT_EVENTS)) begin
          check_count[CK_RESERVE]++;
          if ($isunknown(floor_reserve) || int'(floor_reserve) != expected_reserve)
            error(CK_RESERVE, $sformatf("floor_reserve %0d, the shortfall is %0d", floor_reserve, expected_reserve));
        end
        check_count[CK_UNRES]++;
        if ($isunknown(unreserved) || int'(unreserved) != expected_unres)
          error(CK_UNRES, $sformatf("unreserved %0d, the model has %0d", unreserved, expected_unres));
        if (!invariant_off) begin
          int true_unres = int'(free_count) - reserved_unallocated[int'((cycle - 1) % DEPTH)];
          int true_reserve = reserve_at(cycle - 1);
          if (plant_now("invariant")) true_reserve = true_unres + 1;
          check_count[CK_INVARIANT]++;
          if (int'(unreserved) - int'(floor_reserve) < least_spare) least_spare = int'(unreserved) - int'(floor_reserve);
          if (int'(unreserved) < int'(floor_reserve))
            error(CK_INVARIANT, $sformatf("unreserved %0d below floor_reserve %0d", unreserved, floor_reserve));
          if (quiet(config_changed, 8) && true_unres < true_reserve)
            error(CK_INVARIANT, $sformatf("%0d pages unreserved against a shortfall of %0d", true_unres, true_reserve));
        end
      end

      decide();
      for (int port = 0; port < PORTS; port++) port_up_prev[port] = port_up[port];
    endfunction

    function automatic void summary();
      int passed = named_passed;
      int failed = named_failed;
      for (int check = 0; check < CK_N; check++) begin
        if (check_count[check] == 0) continue;
        if (check_errors[check] == 0) begin
          passed++;
          $display("ok     %s (%0d)", check_name[check], check_count[check]);
        end else begin
          failed++;
          $display("FAILED %s (%0d checked, %0d errors)", check_name[check], check_count[check], check_errors[check]);
        end
      end
      $display("test %s, %0d cycles: %0d admitted (%0d above the floor), %0d denied, %0d answers compared, %0d cancels, %0d releases",
               test_name, cycle, admissions, above_floor_passed, denials, compared, cancels, releases);
      $display("same cycle, one owner: %0d allocate and release, %0d admission and release, %0d two releases",
               same_owner_alloc_release, same_owner_admit_release, same_owner_two_releases);
      $display("%0d cycles with several above-floor passes, least unreserved above the reserve %0d",
               simultaneous_above, least_spare);
      $display("%0d passed, %0d failed", passed, failed);
      exit(failed == 0 ? 0 : 1);
    endfunction

  endclass

  cycle_monitor monitor = new();

  // register sweep over the held counts, one read a cycle
  int sweep_address = -1;
  int sweep_index;
  bit sweep_on;

  function automatic int sweep_expected();
    int slot = int'((cycle - 2) % DEPTH);
    if (sweep_index < PORTS) return held_port[slot][sweep_index];
    return held_leaf[slot][(sweep_index - PORTS) / LEAVES][(sweep_index - PORTS) % LEAVES];
  endfunction

  // engine model: per port, transfers waiting, reserved and allocating
  class transfer;
    int port;
    int leaf;
    int pages;
    int unallocated;
    int allocated[$];     // slot numbers stand for pages, only tags matter
    bit admitted;
  endclass

  transfer waiting [PORTS][LEAVES][$];
  transfer filling [PORTS][$];
  int      done_pages [$];            // owner tags of pages waiting for release
  int      reclaim_pages [$];
  int      free_pages;
  logic [PORTS-1:0] grant_pending;
  int      grant_leaf [PORTS];
  logic [PORTS-1:0] port_up_plan = '1;
  logic [15:0]      window_plan = 16'd1024;
  logic [PORTS*INITIATORS*CLASSES-1:0] demand_extra = '0;
  logic [PORTS-1:0] admit_class_plan = '0;
  bit      compare_admissions = 1'b1;

  // request state per port
  int      asking_leaf [PORTS];       // leaf whose request is shown, or -1
  int      asking_pages [PORTS];
  bit      asking_live [PORTS];       // admit_req raised
  int      turn [PORTS];

  // agent settings
  int      release_percent = 60;
  int      cancel_percent = 1;
  int      drop_percent = 10;
  bit      auto_requests = 1'b1;
  int      fill_delay = 20;
  longint  admitted_wait_worst [PORTS][LEAVES];
  longint  waiting_since [PORTS][LEAVES];
  longint  idle_with_demand_worst;
  longint  last_admission;

  // one-shot requests set by directed tests
  int      script_leaf [PORTS];
  int      script_pages [PORTS];
  longint  script_cycle [PORTS];
  int      script_answer [PORTS];    // -1 none, 0 denied, 1 admitted

  // pending register access from a test
  bit      access_pending;
  bit      access_write;
  int      access_address;
  int      access_data;
  int      access_result;
  bit      access_hit;

  // A write that can raise the reserve is staged by the rebalancer, and the
  // model takes it in the cycle in which it is applied.
  bit      note_pending;
  bit      note_staged;
  int      note_address;
  int      note_data;

  function automatic int tag_for(int port, int leaf, int slot);
    return int'(make_tag(2'(port), 4'(leaf), 1'b0, SLOT_W'(slot)));
  endfunction

  function automatic transfer pick_filling(int port);
    foreach (filling[port][k])
      if (filling[port][k].unallocated > 0) return filling[port][k];
    return null;
  endfunction

  // Inputs change one time unit after the rising edge, outputs are sampled
  // at the falling edge.
  always @(posedge clk) begin
    cycle++;
    #1;
    if (live) drive();
  end

  always @(negedge clk)
    if (live) monitor.observe();

  task automatic drive();
    // a staged write leaves the staging register in the cycle after its apply
    if (note_pending) begin
      if (staging === 1'b1)
        note_staged = 1'b1;
      else begin
        if (!note_staged) begin
          $display("FAILED write of %h to %h raises the reserve and was not staged", note_data, note_address);
          named_failed++;
        end
        note_write(note_address, note_data);
        config_changed = cycle - 1;
        note_pending = 1'b0;
      end
    end

    // answers to the requests of the cycle before
    for (int port = 0; port < PORTS; port++) begin
      cancel_valid[port] = 1'b0;
      event_cancel[port] = 0;
      if (asking_live[port] && (admit_ok[port] === 1'b1 || admit_deny[port] === 1'b1)) begin
        transfer head = waiting[port][asking_leaf[port]][0];
        if (script_cycle[port] == cycle - 1) script_answer[port] = admit_ok[port];
        if (admit_ok[port] === 1'b1) begin
          longint waited = cycle - waiting_since[port][asking_leaf[port]];
          if (waited > admitted_wait_worst[port][asking_leaf[port]])
            admitted_wait_worst[port][asking_leaf[port]] = waited;
          last_admission = cycle;
          if (head != null) begin
            void'(waiting[port][asking_leaf[port]].pop_front());
            head.admitted = 1'b1;
            filling[port].push_back(head);
          end
          waiting_since[port][asking_leaf[port]] = cycle;
          asking_live[port] = 1'b0;
          asking_leaf[port] = -1;
        end else if (!auto_requests || chance(drop_percent)) begin
          asking_live[port] = 1'b0;
          asking_leaf[port] = -1;
        end
      end
    end

    // allocates decided last cycle show on alloc_ok now
    alloc_ok = grant_pending;
    for (int port = 0; port < PORTS; port++) event_alloc[port] = grant_pending[port];
    grant_pending = '0;
    free_count = (PAGE_W + 1)'(free_pages);
    for (int port = 0; port < PORTS; port++) begin
      transfer xfer = pick_filling(port);
      if (xfer == null || !chance(80)) continue;
      if (free_pages <= 0 || plant_now("finish")) begin
        check_count[CK_FINISH]++;
        error(CK_FINISH, $sformatf("port %0d has reserved pages to allocate and the free list is empty", port));
        continue;
      end
      check_count[CK_FINISH]++;
      grant_pending[port] = 1'b1;
      grant_leaf[port] = xfer.leaf;
      free_pages--;
      xfer.unallocated--;
      xfer.allocated.push_back(tag_for(port, xfer.leaf, pick(SLOTS)));
    end

    // transfers with all their pages commit a while later
    for (int port = 0; port < PORTS; port++)
      for (int k = filling[port].size() - 1; k >= 0; k--) begin
        transfer xfer = filling[port][k];
        if (xfer.unallocated == 0 && chance(100 / fill_delay)) begin
          foreach (xfer.allocated[j]) done_pages.push_back(xfer.allocated[j]);
          filling[port].delete(k);
        end
      end

    // aborts: unallocated pages come back as a cancel, the rest by reclaim
    for (int port = 0; port < PORTS; port++) begin
      transfer xfer;
      if (asking_live[port] || filling[port].size() == 0 || !chance(cancel_percent)) continue;
      xfer = filling[port][pick(filling[port].size())];
      if (xfer.unallocated == 0) continue;
      cancel_valid[port] = 1'b1;
      cancel_initiator[port * 4 +: 4] = 4'(xfer.leaf);
      cancel_class[port] = 1'b0;
      cancel_pages[port * 6 +: 6] = 6'(xfer.unallocated);
      event_cancel[port] = xfer.unallocated;
      event_cancel_leaf[port] = xfer.leaf;
      cancels++;
      foreach (xfer.allocated[j]) reclaim_pages.push_back(xfer.allocated[j]);
      xfer.unallocated = 0;
      xfer.allocated.delete();
      foreach (filling[port][k])
        if (filling[port][k] == xfer) begin
          filling[port].delete(k);
          break;
        end
    end

    // two releases a cycle where pages wait, often of one owner
    release_valid = '0;
    for (int k = 0; k < RELEASES; k++) event_release_port[k] = -1;
    for (int k = 0; k < RELEASES; k++) begin
      int tag = -1;
      if (!chance(release_percent)) continue;
      if (k == 1 && reclaim_pages.size() > 0) begin
        int index = pick(reclaim_pages.size());
        tag = reclaim_pages[index];
        reclaim_pages.delete(index);
      end else if (done_pages.size() > 0) begin
        int index = pick(done_pages.size());
        if (k == 1 && release_valid[0] && chance(50))
          foreach (done_pages[j])
            if (done_pages[j] >> SLOT_W == int'(release_tag[0 +: TAG_W]) >> SLOT_W) begin
              index = j;
              break;
            end
        tag = done_pages[index];
        done_pages.delete(index);
      end
      if (tag < 0) continue;
      release_valid[k] = 1'b1;
      release_tag[k * TAG_W +: TAG_W] = TAG_W'(tag);
      event_release_port[k] = int'(tag_port(TAG_W'(tag)));
      event_release_leaf[k] = int'(tag_initiator(TAG_W'(tag)));
      free_pages++;
      releases++;
    end
    if (release_valid == 2'b11 && release_tag[TAG_W-1:SLOT_W+1] == release_tag[2*TAG_W-1:TAG_W+SLOT_W+1])
      same_owner_two_releases++;
    for (int k = 0; k < RELEASES; k++)
      if (release_valid[k] && grant_pending[event_release_port[k]] &&
          grant_leaf[event_release_port[k]] == event_release_leaf[k])
        same_owner_alloc_release++;

    // admission requests: fields shown a cycle ahead of admit_req
    for (int port = 0; port < PORTS; port++) begin
      if (cancel_valid[port]) begin
        admit_req[port] = 1'b0;
        continue;
      end
      if (script_cycle[port] >= 0) begin
        if (cycle == script_cycle[port] - 1) begin
          asking_leaf[port] = script_leaf[port];
          asking_pages[port] = script_pages[port];
          if (waiting[port][script_leaf[port]].size() == 0) begin
            transfer xfer = new();
            xfer.port = port;
            xfer.leaf = script_leaf[port];
            xfer.pages = script_pages[port];
            xfer.unallocated = script_pages[port];
            waiting[port][script_leaf[port]].push_back(xfer);
          end
        end
        asking_live[port] = cycle == script_cycle[port];
      end else if (auto_requests && asking_leaf[port] < 0) begin
        for (int k = 0; k < LEAVES; k++) begin
          int leaf = (turn[port] + k) % LEAVES;
          if (waiting[port][leaf].size() > 0) begin
            asking_leaf[port] = leaf;
            asking_pages[port] = waiting[port][leaf][0].pages;
            turn[port] = leaf + 1;
            break;
          end
        end
        asking_live[port] = 1'b0;
      end else if (auto_requests && asking_leaf[port] >= 0) begin
        asking_live[port] = 1'b1;
      end
      if (asking_leaf[port] >= 0) begin
        admit_initiator[port * 4 +: 4] = 4'(asking_leaf[port]);
        admit_class[port] = admit_class_plan[port];
        admit_pages[port * 6 +: 6] = 6'(asking_pages[port]);
      end
      admit_req[port] = asking_live[port];
    end
    for (int k = 0; k < RELEASES; k++)
      if (release_valid[k]) begin
        int port = event_release_port[k];
        if (admit_req[port] && asking_leaf[port] == event_release_leaf[k]) same_owner_admit_release++;
      end

    // demand: a transfer waiting for admission
    for (int port = 0; port < PORTS; port++)
      for (int leaf = 0; leaf < LEAVES; leaf++)
        demand[port * INITIATORS * CLASSES + 2 * leaf] = waiting[port][leaf].size() > 0 ||
                                                         demand_extra[port * INITIATORS * CLASSES + 2 * leaf];

    // requests as the model sees them
    for (int port = 0; port < PORTS; port++) begin
      int now = int'(cycle % DEPTH);
      request_seen[now][port]  = admit_req[port];
      request_leaf[now][port]  = int'(admit_initiator[port * 4 +: 4]);
      request_class[now][port] = int'(admit_class[port]);
      request_pages[now][port] = int'(admit_pages[port * 6 +: 6]);
    end

    // register access: a test's own, otherwise the held-count sweep
    reg_write = 1'b0;
    reg_read = 1'b0;
    sweep_address = -1;
    if (access_pending) begin
      reg_write = access_write;
      reg_read = !access_write;
      reg_addr = 16'(access_address);
      reg_write_data = 32'(access_data);
      if (access_write && raises_reserve(access_address, access_data)) begin
        note_pending = 1'b1;
        note_staged = 1'b0;
        note_address = access_address;
        note_data = access_data;
      end else if (access_write)
        note_write(access_address, access_data);
    end else if (sweep_on) begin
      sweep_index = (sweep_index + 1) % (PORTS + PORTS * LEAVES);
      sweep_address = sweep_index < PORTS ? port_address(sweep_index, R_HELD)
                                          : owner_address((sweep_index - PORTS) / LEAVES, (sweep_index - PORTS) % LEAVES, 0, R_HELD);
      reg_read = 1'b1;
      reg_addr = 16'(sweep_address);
    end
    port_up = port_up_plan;
    window = window_plan;

    // idle pool with demand (all owners blocked)
    begin
      bit any_demand = |demand;
      if (any_demand && cycle - last_admission > idle_with_demand_worst) idle_with_demand_worst = cycle - last_admission;
    end
  endtask

  always @(negedge clk)
    if (live && access_pending) begin
      access_result = int'(reg_read_data);
      access_hit = reg_hit;
      access_pending = 1'b0;
    end

  // a port floor raised, a floor of an enabled class 0 leaf raised, or a
  // class 0 leaf with a floor enabled
  function automatic bit raises_reserve(int address, int data);
    int offset = address - 'h1000;
    int port = offset / 'h400;
    int inside_port = offset % 'h400;
    if (address < 'h1000 || address >= 'h2000) return 1'b0;
    if (inside_port == 0) return (data & 'h7fff) > port_floor[port];
    if (inside_port >= 'h100 && inside_port < 'h300) begin
      int leaf = (inside_port - 'h100) / 'h20;
      int traffic_class = ((inside_port - 'h100) % 'h20) / 'h10;
      int field_index = ((inside_port - 'h100) % 'h10) / 4;
      if (traffic_class != 0 || (inside_port & 3) != 0) return 1'b0;
      if (field_index == R_FLOOR) return leaf_weight[port][leaf] != 0 && (data & 'h7fff) > leaf_floor[port][leaf];
      if (field_index == R_WEIGHT) return leaf_weight[port][leaf] == 0 && (data & 'hff) != 0 && leaf_floor[port][leaf] != 0;
    end
    return 1'b0;
  endfunction

  // shadow of the configuration registers, upper bits dropped
  function automatic void note_write(int address, int data);
    int offset = address - 'h1000;
    int port = offset / 'h400;
    int inside_port = offset % 'h400;
    if (address < 'h1000 || address >= 'h2000) return;
    config_changed = cycle;
    if (inside_port == 0) port_floor[port] = data & 'h7fff;
    if (inside_port == 4) port_weight[port] = data & 'hff;
    if (inside_port >= 'h100 && inside_port < 'h300) begin
      int leaf = (inside_port - 'h100) / 'h20;
      int traffic_class = ((inside_port - 'h100) % 'h20) / 'h10;
      int field_index = ((inside_port - 'h100) % 'h10) / 4;
      if (traffic_class == 0 && field_index == R_FLOOR) leaf_floor[port][leaf] = data & 'h7fff;
      if (traffic_class == 0 && field_index == R_WEIGHT) leaf_weight[port][leaf] = data & 'hff;
    end
  endfunction

  longint max_cycles = 400_000;

  // Tests and their timed helpers are class methods, because Verilator
  // copies a module task into every place that calls it.
  class bench_tasks;

    task automatic tick(int cycles = 1);
      repeat (cycles) begin
        @(negedge clk);
        #1;
        if (cycle > max_cycles) begin
          $display("FAILED run finishes within %0d cycles", max_cycles);
          named_failed++;
          monitor.summary();
        end
      end
    endtask

    task automatic write_register(int address, int data);
      longint issued;
      while (access_pending || note_pending) tick();
      access_write = 1'b1;
      access_address = address;
      access_data = data;
      access_pending = 1'b1;
      tick();
      issued = cycle;
      while (note_pending && cycle - issued < 1000) tick();
      if (note_pending) begin
        $display("FAILED write of %h to %h still staged after 1,000 cycles", data, address);
        named_failed++;
        monitor.summary();
      end
    endtask

    task automatic read_register(int address, output int data, output bit hit);
      while (access_pending) tick();
      access_write = 1'b0;
      access_address = address;
      access_pending = 1'b1;
      tick();
      data = access_result;
      hit = access_hit;
    endtask

    // shares as the registers show them, for the admission model
    task automatic read_shares();
      int data;
      bit hit;
      for (int port = 0; port < PORTS; port++) begin
        read_register(port_address(port, R_SHARE), data, hit);
        share_port[port] = data;
        for (int leaf = 0; leaf < LEAVES; leaf++) begin
          read_register(owner_address(port, leaf, 0, R_SHARE), data, hit);
          share_leaf[port][leaf] = data;
        end
      end
    endtask

    task automatic reset_rebalancer();
      live = 1'b0;
      rst_n = 1'b0;
      note_pending = 1'b0;
      admit_req = '0;
      cancel_valid = '0;
      release_valid = '0;
      alloc_ok = '0;
      demand = '0;
      reg_write = 1'b0;
      reg_read = 1'b0;
      free_pages = PAGES;
      free_count = (PAGE_W + 1)'(PAGES);
      grant_pending = '0;
      for (int port = 0; port < PORTS; port++) begin
        port_floor[port] = 1024;
        port_weight[port] = 1;
        share_port[port] = 1024;
        asking_leaf[port] = -1;
        asking_live[port] = 1'b0;
        script_cycle[port] = -1;
        script_answer[port] = -1;
        port_up_prev[port] = 1'b1;
        filling[port].delete();
        for (int leaf = 0; leaf < LEAVES; leaf++) begin
          leaf_floor[port][leaf] = 32;
          leaf_weight[port][leaf] = 1;
          share_leaf[port][leaf] = 32;
          waiting[port][leaf].delete();
          waiting_since[port][leaf] = 0;
        end
      end
      done_pages.delete();
      reclaim_pages.delete();
      port_up_plan = '1;
      sweep_on = 1'b1;
      for (int k = 0; k < RELEASES; k++) begin
        last_release_port[k] = -1;
        event_release_port[k] = -1;
      end
      for (int port = 0; port < PORTS; port++) begin
        last_cancel[port] = 0;
        event_cancel[port] = 0;
        event_alloc[port] = 0;
      end
      for (int slot = 0; slot < DEPTH; slot++) begin
        reserved_unallocated[slot] = 0;
        free_seen[slot] = PAGES;
        for (int port = 0; port < PORTS; port++) begin
          held_port[slot][port] = 0;
          admitted_n[slot][port] = 0;
          admitted_a[slot][port] = 0;
          active_seen[slot][port] = 1'b0;
          request_seen[slot][port] = 1'b0;
          for (int leaf = 0; leaf < LEAVES; leaf++) held_leaf[slot][port][leaf] = 0;
        end
      end
      tick(4);
      rst_n = 1'b1;
      reset_cycle = cycle;
      config_changed = cycle - 10;
      active_changed = cycle;
      last_admission = cycle;
      live = 1'b1;

      // ports come up one at a time after reset
      for (int k = 0; k < 200 && port_active != '1; k++) tick();
      tick(20);
    endtask

    // queue a transfer for a leaf, asked for in its engine's turn
    function automatic void add_transfer(int port, int leaf, int pages);
      transfer xfer = new();
      xfer.port = port;
      xfer.leaf = leaf;
      xfer.pages = pages;
      xfer.unallocated = pages;
      if (waiting[port][leaf].size() == 0) waiting_since[port][leaf] = cycle;
      waiting[port][leaf].push_back(xfer);
    endfunction

    // one request of every listed port in the same cycle
    task automatic ask_together(int ports[$], int leaves[$], int pages[$], output int answers[PORTS]);
      longint when = cycle + 3;
      foreach (ports[k]) begin
        script_leaf[ports[k]] = leaves[k];
        script_pages[ports[k]] = pages[k];
        script_cycle[ports[k]] = when;
        script_answer[ports[k]] = -1;
      end
      tick(6);
      for (int port = 0; port < PORTS; port++) begin
        answers[port] = script_answer[port];
        script_cycle[port] = -1;
        asking_leaf[port] = -1;
      end
      foreach (ports[k])
        if (answers[ports[k]] != 1) waiting[ports[k]][leaves[k]].delete();
      asking_live = '{default: 1'b0};
    endtask

    function automatic bit nothing_pending();
      for (int port = 0; port < PORTS; port++) begin
        if (filling[port].size() > 0 || asking_leaf[port] >= 0) return 1'b0;
        for (int leaf = 0; leaf < LEAVES; leaf++)
          if (waiting[port][leaf].size() > 0) return 1'b0;
      end
      return done_pages.size() == 0 && reclaim_pages.size() == 0;
    endfunction

    task automatic drain_all(int limit = 100_000);
      longint start = cycle;
      release_percent = 100;
      while (!nothing_pending() && cycle - start < limit) tick();
      tick(10);
    endtask

    `include "wb_rebalancer_tests.svh"

  endclass

  bench_tasks runner = new();

  initial begin
    longint seed_arg;
    if ($value$plusargs("seed=%d", seed_arg)) seed = 32'h6b8b4567 ^ 32'(seed_arg * 32'h9e3779b9);
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    runner.reset_rebalancer();
    runner.run_test();
    monitor.summary();
  end

endmodule
