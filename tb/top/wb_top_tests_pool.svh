// Top-level tests: floors, weights, lending and the pool accounting

int CK_SHARES    = checks.add("shares as the specification computes them from floors, weights and demand");
int CK_HELD      = checks.add("held pages within share or floor in every window and at every admission");
int CK_LENT      = checks.add("idle share lent, busy owners above their floors");
int CK_FLOOR     = checks.add("owner with demand admitted to its floor less one transfer within 1,024 cycles");
int CK_REACHED   = checks.add("newly busy owners reach their floors");
int CK_STAGED    = checks.add("staged write held, shown in staging and applied once the pool allows");
int CK_RECLAIM   = checks.add("reclaim on release port 0 taken by the pool model");

localparam int POOL_BOUND = 1024;
localparam int LARGEST    = MAX_XFER_PAGES;

bit     pool_watch;
int     pool_bound = POOL_BOUND;
int     leaf_share [PORTS][INITIATORS];
int     share_before [PORTS][INITIATORS];
int     port_share_before [PORTS];
int     held_at_window [PORTS + PORTS * INITIATORS];
int     peak_above [PORTS + PORTS * INITIATORS];
longint waited [PORTS + PORTS * INITIATORS];
longint longest_wait [PORTS + PORTS * INITIATORS];
longint pool_cycles;
longint window_checks;
longint share_checks;
longint above_floor_admissions;
logic [PORTS*INITIATORS*CLASSES-1:0] demand_before;
longint config_before;
logic [PORTS-1:0] active_before;
longint demand_steady;

wire [PORTS*INITIATORS*CLASSES-1:0] owner_demand = dut.core.demand;

// engine queues: an initiator's head waits for admission
function automatic bit head_waiting(int port, int initiator);
  case (port)
    0: return dut.core.g_engine[0].engine.queue_nonempty[initiator] && !dut.core.g_engine[0].engine.head_admitted[initiator];
    1: return dut.core.g_engine[1].engine.queue_nonempty[initiator] && !dut.core.g_engine[1].engine.head_admitted[initiator];
    2: return dut.core.g_engine[2].engine.queue_nonempty[initiator] && !dut.core.g_engine[2].engine.head_admitted[initiator];
    default: return dut.core.g_engine[3].engine.queue_nonempty[initiator] && !dut.core.g_engine[3].engine.head_admitted[initiator];
  endcase
endfunction

function automatic bit queue_busy(int port, int initiator);
  case (port)
    0: return dut.core.g_engine[0].engine.queue_nonempty[initiator];
    1: return dut.core.g_engine[1].engine.queue_nonempty[initiator];
    2: return dut.core.g_engine[2].engine.queue_nonempty[initiator];
    default: return dut.core.g_engine[3].engine.queue_nonempty[initiator];
  endcase
endfunction

function automatic int rtl_port_share(int port);
  case (port)
    0: return int'(dut.core.rebalancer.port_share[0]);
    1: return int'(dut.core.rebalancer.port_share[1]);
    2: return int'(dut.core.rebalancer.port_share[2]);
    default: return int'(dut.core.rebalancer.port_share[3]);
  endcase
endfunction

function automatic int enabled_floor(int port, int initiator);
  return weight_of[port][initiator] != 0 ? floor_of[port][initiator] : 0;
endfunction

function automatic int share_now(int port, int initiator);
  if (initiator < 0)
    return rtl_port_share(port);
  if (planted("pool_held") && port == 0 && initiator == 0)
    return floor_of[0][0] - 1;
  return leaf_share[port][initiator];
endfunction

// Called for every admission the rebalancer passes, before the model counts
// it. An admission with pages above the floor must stay within the shares
// as they stood in the cycle before.
function automatic void note_admission(int port, int initiator, int pages);
  int id = model.owner_id(port, initiator);
  int above;
  if (!pool_watch)
    return;
  above = model.above_floor(id, pages);
  if (above <= 0)
    return;
  above_floor_admissions++;
  verify(CK_HELD, model.held_init[port][initiator] + pages <= share_before[port][initiator]
                  || enabled_floor(port, initiator) - model.held_init[port][initiator] >= pages,
         $sformatf("owner %0d.%0d admitted %0d pages (%0d above the floor) holding %0d, share %0d, floor %0d", port,
                   initiator, pages, above, model.held_init[port][initiator], share_before[port][initiator],
                   enabled_floor(port, initiator)));
  verify(CK_HELD, model.held_port[port] + pages <= port_share_before[port]
                  || model.held_port[port] + pages <= floor_of_port[port],
         $sformatf("port %0d admitted %0d pages above its floor holding %0d, share %0d, floor %0d", port, pages,
                   model.held_port[port], port_share_before[port], floor_of_port[port]));
endfunction

// shares from the floors, weights and demand (Shares in the specification)
function automatic int weighted(int extra, int weight, int total);
  longint r = total > 0 ? (longint'(1) << 24) / total : 0;
  return int'((longint'(extra) * weight * r) >> 24);
endfunction

function automatic bit leaf_demand(int port, int initiator);
  return owner_demand[(port * INITIATORS + initiator) * CLASSES];
endfunction

int port_expected [PORTS];
int leaf_expected [PORTS][INITIATORS];

function automatic void expected_shares();
  int  pool = PAGES - model.lost_count;
  int  extra = pool;
  int  total = 0;
  bit  any = 1'b0;
  bit  wants [PORTS];
  for (int p = 0; p < PORTS; p++) begin
    wants[p] = 1'b0;
    for (int i = 0; i < INITIATORS; i++)
      if (weight_of[p][i] != 0 && leaf_demand(p, i))
        wants[p] = 1'b1;
    if (port_active[p]) begin
      extra -= floor_of_port[p];
      any |= wants[p];
    end
  end
  if (extra < 0)
    extra = 0;
  for (int p = 0; p < PORTS; p++)
    if (port_active[p] && (wants[p] || !any))
      total += weight_of_port[p];
  for (int p = 0; p < PORTS; p++) begin
    int  leaf_extra;
    int  leaf_total = 0;
    bit  leaf_any = 1'b0;
    port_expected[p] = port_active[p] ? floor_of_port[p] : 0;
    if (port_active[p] && (wants[p] || !any))
      port_expected[p] += weighted(extra, weight_of_port[p], total);
    leaf_extra = port_expected[p];
    for (int i = 0; i < INITIATORS; i++) begin
      leaf_extra -= enabled_floor(p, i);
      if (weight_of[p][i] != 0 && leaf_demand(p, i))
        leaf_any = 1'b1;
    end
    if (leaf_extra < 0)
      leaf_extra = 0;
    for (int i = 0; i < INITIATORS; i++)
      if (weight_of[p][i] != 0 && (leaf_demand(p, i) || !leaf_any))
        leaf_total += weight_of[p][i];
    for (int i = 0; i < INITIATORS; i++) begin
      leaf_expected[p][i] = port_active[p] ? enabled_floor(p, i) : 0;
      if (port_active[p] && weight_of[p][i] != 0 && (leaf_demand(p, i) || !leaf_any))
        leaf_expected[p][i] += weighted(leaf_extra, weight_of[p][i], leaf_total);
    end
  end
  if (planted("pool_share"))
    leaf_expected[1][1]++;
endfunction

function automatic void compare_shares(string when);
  expected_shares();
  share_checks++;
  for (int p = 0; p < PORTS; p++) begin
    verify(CK_SHARES, share_now(p, -1) == port_expected[p],
           $sformatf("%s: port %0d share %0d, expected %0d", when, p, share_now(p, -1), port_expected[p]));
    for (int i = 0; i < INITIATORS; i++)
      if (weight_of[p][i] != 0)
        verify(CK_SHARES, leaf_share[p][i] == leaf_expected[p][i],
               $sformatf("%s: owner %0d.%0d share %0d, expected %0d", when, p, i, leaf_share[p][i],
                         leaf_expected[p][i]));
  end
endfunction

// held, floor and share of owner k: ports first, then port p initiator i at PORTS + 16p + i
function automatic int held_of(int owner);
  return owner < PORTS ? model.held_port[owner] : model.held_init[(owner - PORTS) / INITIATORS][(owner - PORTS) % INITIATORS];
endfunction

function automatic int floor_of_owner(int owner);
  return owner < PORTS ? floor_of_port[owner] : enabled_floor((owner - PORTS) / INITIATORS, (owner - PORTS) % INITIATORS);
endfunction

function automatic int share_of_owner(int owner);
  return owner < PORTS ? share_now(owner, -1) : share_now((owner - PORTS) / INITIATORS, (owner - PORTS) % INITIATORS);
endfunction

function automatic string owner_name(int owner);
  return owner < PORTS ? $sformatf("port %0d", owner)
                       : $sformatf("owner %0d.%0d", (owner - PORTS) / INITIATORS, (owner - PORTS) % INITIATORS);
endfunction

// An owner whose held count plus one largest transfer is within its floor
// has a = 0 for any transfer, so a head waiting for admission must pass
// within the bound. For a port the same holds while its own shortfall
// exceeds its leaves' by a largest transfer.
function automatic bit starved(int owner);
  if (owner < PORTS) begin
    bit waiting = 1'b0;
    for (int i = 0; i < INITIATORS; i++)
      waiting |= head_waiting(owner, i) && weight_of[owner][i] != 0;
    return waiting && port_active[owner]
           && model.short_port[owner] >= model.short_init[owner] + LARGEST;
  end else begin
    int port = (owner - PORTS) / INITIATORS;
    int initiator = (owner - PORTS) % INITIATORS;
    return head_waiting(port, initiator) && port_active[port]
           && weight_of[port][initiator] != 0
           && held_of(owner) + LARGEST <= enabled_floor(port, initiator);
  end
endfunction

// Leaf shares as the passes write them, from the reset value on. An
// admission is judged against the largest share of the last four cycles,
// because the rule takes the share registers of the cycle before the
// request and the answer is seen two cycles later.
int share_recent [4][PORTS][INITIATORS];
int port_share_recent [4][PORTS];

always @(negedge core_clk) begin
  if (!live) begin
    foreach (leaf_share[p, i]) leaf_share[p][i] = 32;
  end else if (dut.core.rebalancer.share_write) begin
    leaf_share[dut.core.rebalancer.share_port][dut.core.rebalancer.share_leaf] = int'(dut.core.rebalancer.share_value);
  end
  for (int age = 3; age > 0; age--)
    for (int p = 0; p < PORTS; p++) begin
      port_share_recent[age][p] = port_share_recent[age - 1][p];
      for (int i = 0; i < INITIATORS; i++)
        share_recent[age][p][i] = share_recent[age - 1][p][i];
    end
  for (int p = 0; p < PORTS; p++) begin
    port_share_recent[0][p] = rtl_port_share(p);
    for (int i = 0; i < INITIATORS; i++)
      share_recent[0][p][i] = share_now(p, i);
  end
  for (int p = 0; p < PORTS; p++) begin
    port_share_before[p] = 0;
    for (int i = 0; i < INITIATORS; i++)
      share_before[p][i] = 0;
    for (int age = 0; age < 4; age++) begin
      if (port_share_recent[age][p] > port_share_before[p])
        port_share_before[p] = port_share_recent[age][p];
      for (int i = 0; i < INITIATORS; i++)
        if (share_recent[age][p][i] > share_before[p][i])
          share_before[p][i] = share_recent[age][p][i];
    end
  end
end

always @(negedge core_clk) begin
  if (pool_watch && live) begin
    pool_cycles++;

    // waits below the floor
    for (int owner = 0; owner < PORTS + PORTS * INITIATORS; owner++) begin
      if (starved(owner))
        waited[owner]++;
      else
        waited[owner] = 0;
      if (waited[owner] > longest_wait[owner])
        longest_wait[owner] = waited[owner];
      if (waited[owner] == pool_bound + 1)
        verify(CK_FLOOR, 1'b0, $sformatf("%s waits with %0d held below its floor of %0d for over %0d cycles",
                                         owner_name(owner), held_of(owner), floor_of_owner(owner), pool_bound));
      if (held_of(owner) - floor_of_owner(owner) > peak_above[owner] && floor_of_owner(owner) > 0)
        peak_above[owner] = held_of(owner) - floor_of_owner(owner);
    end

    // demand, floors, weights and active ports steady for longer than a
    // window and a pass
    if (owner_demand !== demand_before || config_changed != config_before || port_active !== active_before) begin
      demand_before  = owner_demand;
      config_before  = config_changed;
      active_before  = port_active;
      demand_steady = 0;
    end else begin
      demand_steady++;
    end

    // once a window: held against share and floor, and the shares themselves
    if (pool_cycles % 1024 == 0) begin
      window_checks++;
      for (int owner = 0; owner < PORTS + PORTS * INITIATORS; owner++) begin
        int limit;
        limit = share_of_owner(owner) > floor_of_owner(owner) ? share_of_owner(owner) : floor_of_owner(owner);
        if (floor_of_owner(owner) == 0 && held_of(owner) == 0)
          continue;
        verify(CK_HELD, held_of(owner) <= limit || held_of(owner) <= held_at_window[owner],
               $sformatf("%s holds %0d, above its share %0d and floor %0d, and grew from %0d", owner_name(owner),
                         held_of(owner), share_of_owner(owner), floor_of_owner(owner), held_at_window[owner]));
        held_at_window[owner] = held_of(owner);
      end
      if (demand_steady > 1300)
        compare_shares($sformatf("window %0d", window_checks));
    end
  end
end

// ---------------------------------------------------------------------
// register helpers

function automatic logic [15:0] port_register(int port, int offset);
  return 16'h1000 + 16'(port) * 16'h0400 + 16'(offset);
endfunction

function automatic logic [15:0] owner_register(int port, int initiator, int offset);
  return 16'h1100 + 16'(port) * 16'h0400 + 16'(initiator) * 16'h0020 + 16'(offset);
endfunction

// A write that may be staged, then the wait for staging bit 0 to clear
task automatic write_and_settle(input logic [15:0] address, input int value, input realtime limit = 100us);
  logic [31:0] state;
  bit          ok;
  realtime     start = $realtime;
  write_register(address, 32'(value));
  #(2us);
  do begin
    read_register(16'h002C, state, ok);
  end while (ok && state[0] && $realtime - start < limit);
  verify(CK_REGISTERS, ok && !state[0], $sformatf("write of %0d to %04h still staged after %0t (staging %h)", value,
                                                  address, limit, state));
endtask

// The last stripe is held back whole, so no stripe buffer is left holding
// a part-filled stripe (a port has four).
function automatic void add_held_back(int port, int initiator, int length);
  int id = add(port, initiator, length);
  case (port)
    0: host[0].transport.hold_back(id, 512);
    1: host[1].transport.hold_back(id, 512);
    2: host[2].transport.hold_back(id, 512);
    default: host[3].transport.hold_back(id, 512);
  endcase
endfunction

function automatic void set_max_open(int port, int count);
  case (port)
    0: host[0].transport.max_open = count;
    1: host[1].transport.max_open = count;
    2: host[2].transport.max_open = count;
    default: host[3].transport.max_open = count;
  endcase
endfunction

function automatic void any_outcome_port(int port);
  case (port)
    0: host[0].transport.any_outcome_open();
    1: host[1].transport.any_outcome_open();
    2: host[2].transport.any_outcome_open();
    default: host[3].transport.any_outcome_open();
  endcase
endfunction

// ---------------------------------------------------------------------
// lending and floors

// Busy owners of phase one, the owners that start in phase two, and the
// floors and weights of each. Every other initiator is disabled.
localparam int POOL_OWNERS = 8;
localparam int PLAN_PORT [POOL_OWNERS]      = '{0, 0, 1, 1, 0, 2, 2, 3};
localparam int PLAN_INITIATOR [POOL_OWNERS] = '{0, 1, 0, 1, 2, 0, 1, 0};
localparam int PLAN_FLOOR [POOL_OWNERS]     = '{32, 40, 36, 32, 32, 32, 48, 32};
localparam int PLAN_WEIGHT [POOL_OWNERS]    = '{1, 2, 4, 8, 1, 1, 2, 1};
localparam bit PLAN_BUSY [POOL_OWNERS]      = '{1, 1, 1, 1, 0, 0, 0, 0};
localparam int POOL_PORT_FLOOR [PORTS]  = '{104, 68, 7800, 7812};
localparam int POOL_PORT_WEIGHT [PORTS] = '{1, 2, 1, 1};

function automatic int planned(int port, int initiator);
  for (int k = 0; k < POOL_OWNERS; k++)
    if (PLAN_PORT[k] == port && PLAN_INITIATOR[k] == initiator)
      return k;
  return -1;
endfunction

task automatic pool_configure();
  configure(4'hF, 5_000_000);

  // unused initiators off, then the floors: raises wait for staging to clear
  for (int p = 0; p < PORTS; p++)
    for (int i = 0; i < INITIATORS; i++)
      if (planned(p, i) < 0)
        write_register(owner_register(p, i, 4), 0);
  for (int k = 0; k < POOL_OWNERS; k++) begin
    write_and_settle(owner_register(PLAN_PORT[k], PLAN_INITIATOR[k], 0), PLAN_FLOOR[k]);
    write_register(owner_register(PLAN_PORT[k], PLAN_INITIATOR[k], 4), PLAN_WEIGHT[k]);
  end
  for (int p = 0; p < PORTS; p++) begin
    write_and_settle(port_register(p, 0), POOL_PORT_FLOOR[p]);
    write_register(port_register(p, 4), POOL_PORT_WEIGHT[p]);
  end

  // read back
  for (int p = 0; p < PORTS; p++) begin
    expect_register(port_register(p, 0), POOL_PORT_FLOOR[p], $sformatf("port %0d port_floor", p));
    expect_register(port_register(p, 4), POOL_PORT_WEIGHT[p], $sformatf("port %0d port_weight", p));
  end
  for (int k = 0; k < POOL_OWNERS; k++) begin
    expect_register(owner_register(PLAN_PORT[k], PLAN_INITIATOR[k], 0), PLAN_FLOOR[k],
                    $sformatf("owner %0d.%0d owner_floor", PLAN_PORT[k], PLAN_INITIATOR[k]));
    expect_register(owner_register(PLAN_PORT[k], PLAN_INITIATOR[k], 4), PLAN_WEIGHT[k],
                    $sformatf("owner %0d.%0d owner_weight", PLAN_PORT[k], PLAN_INITIATOR[k]));
  end
  expect_register(owner_register(3, 5, 4), 0, "owner 3.5 owner_weight");
  expect_register(16'h0014, 104 + 68 + 7800 + 7812, "floor_reserve with nothing held");
  expect_register(16'h002C, 0, "staging with nothing staged", 32'h3);
endtask

// Mid-traffic floor writes. The pool keeps about 600 pages above the
// reserve, less what the busy owners borrow, so a raise of port 3 by 300
// cannot have the 512 pages of margin and is staged. A raise elsewhere is
// refused meanwhile. The cut of port 2 by 800 is taken at once and makes
// the room that lets the staged raise through.
task automatic pool_staged_writes();
  logic [31:0] value;
  bit          ok;
  int          spare = model.unreserved() - model.reserve();
  realtime     start;
  longint      applied_before = staged_applied;

  $display("%t staged writes: %0d pages unreserved above the reserve", $realtime, spare);
  write_register(port_register(3, 0), 8112);
  read_register(16'h002C, value, ok);
  verify(CK_STAGED, ok && value == {16'd8112, 14'(16'h1C00 >> 2), 1'b0, 1'b1},
         $sformatf("staging %h after the port 3 raise by 300 with %0d spare, expected staged at 1C00 with 8112",
                   value, spare));
  read_register(port_register(3, 0), value, ok);
  verify(CK_STAGED, ok && value == (planted("pool_staged") ? 8112 : 7812),
         $sformatf("port 3 port_floor reads %0d while the raise is staged", value));

  // a second raise is refused and leaves its register alone
  write_register(owner_register(2, 0, 0), 40);
  read_register(16'h002C, value, ok);
  verify(CK_STAGED, ok && value[1:0] == 2'b11 && value[15:2] == 14'(16'h1C00 >> 2),
         $sformatf("staging %h after a raise of another register, expected refused and 1C00 still staged", value));
  read_register(owner_register(2, 0, 0), value, ok);
  verify(CK_STAGED, ok && value == 32, $sformatf("owner 2.0 owner_floor reads %0d after the refused raise", value));
  write_register(16'h002C, 32'h2);
  read_register(16'h002C, value, ok);
  verify(CK_STAGED, ok && value[1:0] == 2'b01, $sformatf("staging %h after bit 1 written with 1", value));
  verify(CK_STAGED, staged_applied == applied_before, "the staged raise was applied before the pool had room");

  // a cut is taken at once, and the staged raise follows
  write_register(port_register(2, 0), 7000);
  read_register(port_register(2, 0), value, ok);
  verify(CK_STAGED, ok && value == 7000, $sformatf("port 2 port_floor reads %0d after the cut to 7000", value));
  start = $realtime;
  do
    read_register(16'h002C, value, ok);
  while (ok && value[0] && $realtime - start < 100us);
  verify(CK_STAGED, ok && !value[0], $sformatf("staging %h 100 us after the cut", value));
  verify(CK_STAGED, staged_applied == applied_before + 1 && staged_margin >= staged_increase + 256,
         $sformatf("staged raise applied %0d times, with %0d pages above the reserve for an increase of %0d",
                   staged_applied - applied_before, staged_margin, staged_increase));
  $display("%t staged raise applied with %0d pages above the reserve, after %0t", $realtime, staged_margin,
           $realtime - start);
  expect_register(port_register(3, 0), 8112, "port 3 port_floor after the staged raise");
endtask

int    pool_transfers = 6;
int    pool_phase_us = 1000;
int    pool_two_us = 1400;
int    pool_first_demand [POOL_OWNERS];
int    pool_reached [POOL_OWNERS];

// cycles from an owner's first demand to its held count reaching its floor
always @(negedge core_clk)
  if (pool_watch && live)
    for (int k = 0; k < POOL_OWNERS; k++) begin
      int p;
      int i;
      p = PLAN_PORT[k];
      i = PLAN_INITIATOR[k];
      if (pool_first_demand[k] < 0 && (leaf_demand(p, i) || queue_busy(p, i)))
        pool_first_demand[k] = int'(pool_cycles);
      if (pool_first_demand[k] >= 0 && pool_reached[k] < 0 && model.held_init[p][i] >= PLAN_FLOOR[k])
        pool_reached[k] = int'(pool_cycles) - pool_first_demand[k];
    end

task automatic test_pool();
  logic [31:0] value;
  bit          ok;
  longint      reclaims_before;

  need_common();
  checks.need(CK_RESERVE);
  checks.need(CK_RESERVE_RTL);
  checks.need(CK_STAGING);
  checks.need(CK_SHARES);
  checks.need(CK_HELD);
  checks.need(CK_LENT);
  checks.need(CK_FLOOR);
  checks.need(CK_REACHED);
  checks.need(CK_STAGED);
  checks.need(CK_RECLAIM);
  void'($value$plusargs("pool_transfers=%d", pool_transfers));
  void'($value$plusargs("pool_phase_us=%d", pool_phase_us));
  void'($value$plusargs("pool_two_us=%d", pool_two_us));
  if (planted("pool_bound"))
    pool_bound = 8;
  for (int k = 0; k < POOL_OWNERS; k++) begin
    pool_first_demand[k] = -1;
    pool_reached[k] = -1;
  end

  pool_configure();
  pool_watch = 1'b1;

  // Phase one: ports 0 and 1 busy, 2 and 3 idle, 128 KB transfers. Each
  // busy initiator's first transfer commits, and the ones after it hold back
  // their last stripe, so they keep their pages until the ports go down. An
  // initiator's second transfer is admitted once its first has all its
  // pages, and from then on it holds 64 pages, above its floor.
  for (int k = 0; k < POOL_OWNERS; k++)
    if (PLAN_BUSY[k]) begin
      void'(add(PLAN_PORT[k], PLAN_INITIATOR[k], 131072));
      for (int t = 1; t < pool_transfers; t++)
        add_held_back(PLAN_PORT[k], PLAN_INITIATOR[k], 131072);
    end
  // every transfer of the test is requested at once, so no owner waits
  // behind another's transfers in its host
  set_max_open(0, 32);
  set_max_open(1, 32);
  traffic_start = $realtime;
  enable_hosts(4'b0011);
  #(pool_phase_us * 1us / 2);
  pool_staged_writes();
  #(pool_phase_us * 1us / 2);

  if (demand_steady > 1300)
    compare_shares("end of phase one");
  for (int k = 0; k < POOL_OWNERS; k++) begin
    int owner = PORTS + PLAN_PORT[k] * INITIATORS + PLAN_INITIATOR[k];
    if (PLAN_BUSY[k])
      verify(CK_LENT, share_now(PLAN_PORT[k], PLAN_INITIATOR[k]) > PLAN_FLOOR[k],
             $sformatf("busy %s has share %0d, not above its floor of %0d", owner_name(owner),
                       share_now(PLAN_PORT[k], PLAN_INITIATOR[k]), PLAN_FLOOR[k]));
    else if (PLAN_PORT[k] < 2)
      verify(CK_LENT, share_now(PLAN_PORT[k], PLAN_INITIATOR[k]) == PLAN_FLOOR[k],
             $sformatf("idle %s on a busy port has share %0d, not its floor %0d", owner_name(owner),
                       share_now(PLAN_PORT[k], PLAN_INITIATOR[k]), PLAN_FLOOR[k]));
  end
  for (int p = 0; p < PORTS; p++)
    if (p < 2)
      verify(CK_LENT, share_now(p, -1) > floor_of_port[p],
             $sformatf("busy port %0d has share %0d, not above its floor %0d", p, share_now(p, -1),
                       floor_of_port[p]));
    else
      verify(CK_LENT, share_now(p, -1) == floor_of_port[p],
             $sformatf("idle port %0d has share %0d, not its floor %0d", p, share_now(p, -1), floor_of_port[p]));
  $display("%t end of phase one", $realtime);
  pool_table();

  // phase two: idle owners on a busy port and on an idle one start
  add_held_back(0, 2, 131072);
  add_held_back(0, 2, 131072);
  add_held_back(2, 0, 65536);
  add_held_back(2, 0, 65536);
  add_held_back(2, 1, 65536);
  add_held_back(2, 1, 131072);
  enable_hosts(4'b0111);
  #(pool_two_us * 1us);
  if (demand_steady > 1300)
    compare_shares("end of phase two");
  $display("%t end of phase two", $realtime);
  pool_table();
  for (int p = 0; p < 2; p++)
    verify(CK_LENT, peak_above[p] > 0, $sformatf("busy port %0d never held above its floor of %0d", p,
                                                 floor_of_port[p]));
  for (int k = 0; k < POOL_OWNERS; k++)
    if (PLAN_BUSY[k])
      verify(CK_LENT, peak_above[PORTS + PLAN_PORT[k] * INITIATORS + PLAN_INITIATOR[k]] > 0,
             $sformatf("busy owner %0d.%0d never held above its floor of %0d", PLAN_PORT[k], PLAN_INITIATOR[k],
                       PLAN_FLOOR[k]));
  for (int k = 0; k < POOL_OWNERS; k++)
    if (!PLAN_BUSY[k] && PLAN_PORT[k] != 3) begin
      if (pool_reached[k] >= 0)
        $display("owner %0d.%0d reached its floor of %0d pages %0d cycles after its first request",
                 PLAN_PORT[k], PLAN_INITIATOR[k], PLAN_FLOOR[k], pool_reached[k]);
      verify(CK_REACHED, pool_reached[k] >= 0,
             $sformatf("owner %0d.%0d did not reach its floor of %0d (holds %0d)", PLAN_PORT[k],
                       PLAN_INITIATOR[k], PLAN_FLOOR[k],
                       model.held_init[PLAN_PORT[k]][PLAN_INITIATOR[k]]));
    end

  // The busy ports go down with their transfers in flight, so the reclaim
  // walk has several lists at once and takes release port 0 too.
  for (int p = 0; p < 3; p++) begin
    any_outcome_port(p);
    pause_host(p, 150us);
  end
  reclaims_before = model.reclaims_on_port0;
  write_register(16'h0004, 32'h0000_0108);
  #(60us);
  write_register(16'h0004, 32'h0000_010F);
  $display("%t ports down and up again: %0d pages reclaimed on release port 0", $realtime,
           model.reclaims_on_port0 - reclaims_before);
  verify(CK_RECLAIM, model.reclaims_on_port0 > reclaims_before,
         "no page of the aborted transfers came back on release port 0");

  pool_watch = 1'b0;
  wait_quiet(2ms, "the aborted and remaining transfers");
  #(20us);
  check_pool_registers(104 + 68 + 7000 + 8112);
  for (int k = 0; k < POOL_OWNERS; k++)
    if (PLAN_PORT[k] != 3)
      verify(CK_FLOOR, longest_wait[PORTS + PLAN_PORT[k] * INITIATORS + PLAN_INITIATOR[k]] <= pool_bound,
             "see the error above");
  verify(CK_FLOOR, window_checks > 0, "no window checked");
  verify(CK_HELD, window_checks > 0, "no window checked");
  $display("%0d windows, %0d share comparisons, %0d above-floor admissions, %0d admissions, %0d cancels",
           window_checks, share_checks, above_floor_admissions, admissions_seen, cancels_seen);
  report_rates(1'b0);
endtask

function automatic void pool_table();
  $display("%-12s %6s %6s %6s %6s %10s %12s", "owner", "floor", "weight", "share", "held", "peak above",
           "longest wait");
  for (int p = 0; p < PORTS; p++)
    $display("%-12s %6d %6d %6d %6d %10d %12d", owner_name(p), floor_of_port[p], weight_of_port[p], share_now(p, -1),
             model.held_port[p], peak_above[p], longest_wait[p]);
  for (int k = 0; k < POOL_OWNERS; k++) begin
    int owner = PORTS + PLAN_PORT[k] * INITIATORS + PLAN_INITIATOR[k];
    $display("%-12s %6d %6d %6d %6d %10d %12d", owner_name(owner), floor_of_owner(owner),
             weight_of[PLAN_PORT[k]][PLAN_INITIATOR[k]], share_of_owner(owner), held_of(owner),
             peak_above[owner], longest_wait[owner]);
  end
endfunction

task automatic run_pool_test(output bit found);
  found = 1'b1;
  case (test_name)
    "pool": test_pool();
    default: found = 1'b0;
  endcase
endtask
