-- Allocator pipeline: banked free list, admission, releases and reclaim, one rule per core cycle

const
  BANKS: 4;
  PORTS: 2;                    -- allocate ports, one transfer engine each
  OWNERS: 3;                   -- initiators 0 and 1 of port 0, initiator 0 of port 1
  PAGES: 8;
  MAX_TRANSFER: 2;
  BANK_DEPTH: 2;               -- RAM entries plus head register, ceil(PAGES / BANKS)
  RECLAIM_LISTS: 2;
  NET_UPDATE: true;            -- false updates the reserve per event instead of per owner
  CENTRAL_CHECK: true;         -- false checks each admission against the registered slack alone

type
  bank_t: 0..BANKS-1;
  port_t: 0..PORTS-1;
  owner_t: 0..OWNERS-1;
  list_t: 0..RECLAIM_LISTS-1;
  size_t: 0..MAX_TRANSFER;
  pages_t: 0..PAGES;
  signed_t: -2*PAGES..2*PAGES;

  -- per port and cycle: 0 idle, 1 allocate, 2 commit, 3 abort, 4 and up admit
  action_t: 0..3 + 2 * MAX_TRANSFER;

  slot_t: record
    active: boolean;
    owner: owner_t;
    size: size_t;
    allocated: size_t;
  end;

  place_t: enum { IN_BANK, IN_SLOT, IN_DRAIN, IN_RECLAIM };

var
  -- free list
  bank_count: array [bank_t] of 0..BANK_DEPTH;
  alloc_ptr: bank_t;
  release_ptr: bank_t;

  -- engines, drain and reclaim, with pages counted by owner tag
  slots: array [port_t] of slot_t;
  drain: array [owner_t] of pages_t;
  reclaim: array [list_t] of array [owner_t] of pages_t;
  next_list: list_t;

  -- one page followed by identity
  mark_place: place_t;
  mark_bank: bank_t;
  mark_port: port_t;
  mark_index: 0..BANK_DEPTH-1;
  mark_owner: owner_t;
  mark_list: list_t;

  -- reservations
  held: array [owner_t] of pages_t;
  port_held: array [port_t] of pages_t;
  initiator_shortfall: array [port_t] of pages_t;
  reserve: pages_t;
  unreserved: pages_t;

-- Owners. Port 1 has one initiator and a floor one page above it, so both
-- terms of the port reserve get exercised.

function port_of(o: owner_t): port_t;
begin
  if o < 2 then return 0; else return 1; end;
end;

function initiator_floor(o: owner_t): pages_t;
begin
  return MAX_TRANSFER;
end;

function port_floor(p: port_t): pages_t;
begin
  if p = 0 then return 2 * MAX_TRANSFER; else return MAX_TRANSFER + 1; end;
end;

-- Arithmetic

function max0(x: signed_t): pages_t;
begin
  if x > 0 then return x; else return 0; end;
end;

function larger(a: pages_t; b: pages_t): pages_t;
begin
  if a > b then return a; else return b; end;
end;

function free_count(): pages_t;
var total: pages_t;
begin
  total := 0;
  for b: bank_t do total := total + bank_count[b]; end;
  return total;
end;

-- Reserve of port p if owner o's held count changed by delta
function port_reserve(p: port_t; o: owner_t; delta: signed_t): pages_t;
var port_total: signed_t; initiators: pages_t; h: signed_t;
begin
  port_total := port_held[p];
  initiators := 0;
  for j: owner_t do
    if port_of(j) = p then
      h := held[j];
      if j = o then
        h := h + delta;
        port_total := port_total + delta;
      end;
      initiators := initiators + max0(initiator_floor(j) - h);
    end;
  end;
  return larger(max0(port_floor(p) - port_total), initiators);
end;

function true_reserve(): pages_t;
var total: pages_t;
begin
  total := 0;
  for p: port_t do
    total := total + port_reserve(p, 0, 0);
  end;
  return total;
end;

function admit_owner(p: port_t; a: action_t): owner_t;
begin
  return p * 2 + (a - 4) / MAX_TRANSFER;
end;

function admit_size(a: action_t): size_t;
begin
  return (a - 4) % MAX_TRANSFER + 1;
end;

function action_valid(p: port_t; a: action_t): boolean;
begin
  if a = 0 then return true; end;
  if a = 1 then return slots[p].active & slots[p].allocated < slots[p].size; end;
  if a = 2 then return slots[p].active & slots[p].allocated = slots[p].size; end;
  if a = 3 then return slots[p].active; end;
  return !slots[p].active & admit_owner(p, a) < OWNERS;
end;

-- The marked page moves with the page it stands for.
procedure bank_push(b: bank_t; is_mark: boolean);
begin
  assert bank_count[b] < BANK_DEPTH "bank overflow";
  if is_mark then
    mark_place := IN_BANK;
    mark_bank := b;
    mark_index := bank_count[b];
    undefine mark_owner;
    undefine mark_list;
  end;
  bank_count[b] := bank_count[b] + 1;
end;

-- Take one page of owner o from a counted set, deciding whether it is the mark
function takes_mark(at: place_t; l: list_t; o: owner_t; remaining: pages_t; choose: boolean): boolean;
begin
  return mark_place = at & mark_owner = o & (at = IN_DRAIN | mark_list = l) & (remaining = 1 | choose);
end;

ruleset b: bank_t; k: 0..BANK_DEPTH-1 do
startstate
begin
  for j: bank_t do bank_count[j] := BANK_DEPTH; end;
  alloc_ptr := 0;
  release_ptr := 0;

  undefine slots;
  for p: port_t do slots[p].active := false; end;
  for o: owner_t do drain[o] := 0; end;
  for l: list_t do for o: owner_t do reclaim[l][o] := 0; end; end;
  next_list := 0;

  undefine mark_port;
  undefine mark_owner;
  undefine mark_list;
  mark_place := IN_BANK;
  mark_bank := b;
  mark_index := k;

  for o: owner_t do held[o] := 0; end;
  for p: port_t do
    port_held[p] := 0;
    initiator_shortfall[p] := 0;
  end;
  for o: owner_t do
    initiator_shortfall[port_of(o)] := initiator_shortfall[port_of(o)] + initiator_floor(o);
  end;
  reserve := true_reserve();
  unreserved := PAGES;
end;
end;

-- One core cycle. Every decision reads the registers as they stand at the
-- start of the cycle, and every register is written at its end. The drain
-- may complete a page of any owner, which covers every completion order.
ruleset a0: action_t; a1: action_t; completion: 0..OWNERS; choose: boolean do
rule "cycle"
  action_valid(0, a0) & action_valid(1, a1)
  & (completion = OWNERS | drain[completion] > 0)
  & (choose -> (mark_place = IN_DRAIN | mark_place = IN_RECLAIM))
==>
var
  action: array [port_t] of action_t;
  net: array [owner_t] of signed_t;
  slack: signed_t;
  in_flight: signed_t;
  above: signed_t;
  o: owner_t;
  s: size_t;
  eligible: array [0..BANKS-1] of bank_t;
  eligible_count: 0..BANKS;
  popped: array [bank_t] of boolean;
  requests: 0..PORTS;
  granted: 0..PORTS;
  start_free: pages_t;
  gone: size_t;
  released: 0..2;
  walked: array [list_t] of boolean;
  page_owner: 0..OWNERS;
  page_is_mark: boolean;
  reserve_next: signed_t;
  before: pages_t;
  after: pages_t;
begin
  action[0] := a0;
  action[1] := a1;
  for j: owner_t do net[j] := 0; end;
  reserve_next := reserve;

  -- Admission, checked centrally in port order
  slack := unreserved - reserve;
  in_flight := 0;
  for p: port_t do
    if action[p] >= 4 then
      o := admit_owner(p, action[p]);
      s := admit_size(action[p]);
      if s <= unreserved then
        above := s - (port_reserve(p, o, 0) - port_reserve(p, o, s));
        if (CENTRAL_CHECK & in_flight + above <= slack) | (!CENTRAL_CHECK & above <= slack) then
          in_flight := in_flight + above;
          net[o] := net[o] + s;
          slots[p].active := true;
          slots[p].owner := o;
          slots[p].size := s;
          slots[p].allocated := 0;
          if !NET_UPDATE then
            reserve_next := reserve_next + port_reserve(p, o, s) - port_reserve(p, o, 0);
          end;
        end;
      end;
    end;
  end;

  -- Allocation from the eligible banks
  start_free := free_count();
  eligible_count := 0;
  for k: 0..BANKS-1 do
    if bank_count[(alloc_ptr + k) % BANKS] > 0 then
      eligible[eligible_count] := (alloc_ptr + k) % BANKS;
      eligible_count := eligible_count + 1;
    end;
  end;
  requests := 0;
  for p: port_t do
    if action[p] = 1 then requests := requests + 1; end;
  end;
  assert requests <= start_free -> requests <= eligible_count "request refused with enough pages free";

  for b: bank_t do popped[b] := false; end;
  granted := 0;
  for p: port_t do
    if action[p] = 1 & granted < eligible_count then
      assert !popped[eligible[granted]] "bank popped twice in one cycle";
      popped[eligible[granted]] := true;
      if mark_place = IN_BANK & mark_bank = eligible[granted] then
        if mark_index = 0 then
          mark_place := IN_SLOT;
          mark_port := p;
          mark_index := slots[p].allocated;
          undefine mark_bank;
        else
          mark_index := mark_index - 1;
        end;
      end;
      bank_count[eligible[granted]] := bank_count[eligible[granted]] - 1;
      slots[p].allocated := slots[p].allocated + 1;
      granted := granted + 1;
    end;
  end;
  if granted > 0 then
    alloc_ptr := (eligible[granted - 1] + 1) % BANKS;
  end;

  -- Commit onto the drain, abort onto a reclaim list
  for p: port_t do
    if action[p] = 2 | action[p] = 3 then
      o := slots[p].owner;
      if action[p] = 2 then
        drain[o] := drain[o] + slots[p].allocated;
      else
        reclaim[next_list][o] := reclaim[next_list][o] + slots[p].allocated;
        gone := slots[p].size - slots[p].allocated;
        net[o] := net[o] - gone;
        if !NET_UPDATE & gone > 0 then
          reserve_next := reserve_next + port_reserve(p, o, -gone) - port_reserve(p, o, 0);
        end;
      end;
      if mark_place = IN_SLOT & mark_port = p then
        undefine mark_port;
        undefine mark_index;
        mark_owner := o;
        if action[p] = 2 then
          mark_place := IN_DRAIN;
        else
          mark_place := IN_RECLAIM;
          mark_list := next_list;
        end;
      end;
      if action[p] = 3 then
        next_list := (next_list + 1) % RECLAIM_LISTS;
      end;
      undefine slots[p];
      slots[p].active := false;
    end;
  end;

  -- Releases. Port 0 takes a completion, or walks a reclaim list when no
  -- completion is waiting. A list gives at most one page a cycle, because its
  -- next link is known only once the entry has been read.
  released := 0;
  for l: list_t do walked[l] := false; end;
  for port: 0..1 do
    page_owner := OWNERS;
    page_is_mark := false;
    if port = 0 & completion < OWNERS then
      page_owner := completion;
      page_is_mark := takes_mark(IN_DRAIN, 0, completion, drain[completion], choose);
      drain[completion] := drain[completion] - 1;
    else
      for l: list_t do
        if page_owner = OWNERS & !walked[l] then
          for j: owner_t do
            if page_owner = OWNERS & reclaim[l][j] > 0 then
              page_owner := j;
              page_is_mark := takes_mark(IN_RECLAIM, l, j, reclaim[l][j], choose);
              reclaim[l][j] := reclaim[l][j] - 1;
              walked[l] := true;
            end;
          end;
        end;
      end;
    end;
    if page_owner < OWNERS then
      net[page_owner] := net[page_owner] - 1;
      if !NET_UPDATE then
        reserve_next := reserve_next + port_reserve(port_of(page_owner), page_owner, -1)
                                     - port_reserve(port_of(page_owner), page_owner, 0);
      end;
      bank_push((release_ptr + released) % BANKS, page_is_mark);
      released := released + 1;
    end;
  end;
  release_ptr := (release_ptr + released) % BANKS;

  -- Held counts and reserve from each owner's net change
  for p: port_t do
    before := larger(max0(port_floor(p) - port_held[p]), initiator_shortfall[p]);
    for j: owner_t do
      if port_of(j) = p & net[j] != 0 then
        initiator_shortfall[p] := initiator_shortfall[p]
          + max0(initiator_floor(j) - (held[j] + net[j]))
          - max0(initiator_floor(j) - held[j]);
        held[j] := held[j] + net[j];
        port_held[p] := port_held[p] + net[j];
        unreserved := unreserved - net[j];
      end;
    end;
    after := larger(max0(port_floor(p) - port_held[p]), initiator_shortfall[p]);
    if NET_UPDATE then
      reserve_next := reserve_next + after - before;
    end;
  end;
  assert reserve_next >= 0 & reserve_next <= PAGES "reserve out of range";
  reserve := reserve_next;
end;
end;

-- Pages

invariant "no page lost or made"
  free_count() + (slots[0].active ? slots[0].allocated : 0) + (slots[1].active ? slots[1].allocated : 0)
    + drain[0] + drain[1] + drain[2]
    + reclaim[0][0] + reclaim[0][1] + reclaim[0][2] + reclaim[1][0] + reclaim[1][1] + reclaim[1][2]
    = PAGES;

invariant "marked page held in exactly one place"
  (mark_place = IN_BANK -> mark_index < bank_count[mark_bank])
  & (mark_place = IN_SLOT -> slots[mark_port].active & mark_index < slots[mark_port].allocated)
  & (mark_place = IN_DRAIN -> drain[mark_owner] > 0)
  & (mark_place = IN_RECLAIM -> reclaim[mark_list][mark_owner] > 0);

-- Banks

-- Counts differ by at most one, and the fuller banks run from alloc_ptr up to release_ptr.
function banks_balanced(): boolean;
var free: pages_t;
begin
  free := free_count();
  for b: bank_t do
    if bank_count[b] != free / BANKS + (((b + BANKS - alloc_ptr) % BANKS < free % BANKS) ? 1 : 0) then
      return false;
    end;
  end;
  return release_ptr = (alloc_ptr + free) % BANKS;
end;

function banks_bounded(): boolean;
var free: pages_t;
begin
  free := free_count();
  for b: bank_t do
    if bank_count[b] > (free + BANKS - 1) / BANKS then return false; end;
  end;
  return true;
end;

invariant "banks balanced"
  banks_balanced();

invariant "bank bound"
  banks_bounded();

-- Reservations

invariant "held counts match each owner's transfers and pages"
  (forall o: owner_t do
    held[o] = (slots[port_of(o)].active & slots[port_of(o)].owner = o ? slots[port_of(o)].size : 0)
              + drain[o] + reclaim[0][o] + reclaim[1][o]
  end)
  & port_held[0] = held[0] + held[1]
  & port_held[1] = held[2]
  & initiator_shortfall[0] = max0(initiator_floor(0) - held[0]) + max0(initiator_floor(1) - held[1])
  & initiator_shortfall[1] = max0(initiator_floor(2) - held[2]);

invariant "unreserved pages"
  unreserved + port_held[0] + port_held[1] = PAGES
  & free_count() = unreserved
      + (slots[0].active ? slots[0].size - slots[0].allocated : 0)
      + (slots[1].active ? slots[1].size - slots[1].allocated : 0);

invariant "reserve equals the true shortfall"
  reserve = true_reserve();

invariant "free covers the reserve"
  unreserved >= reserve;

-- Every owner can be admitted again once the pool has drained, so no state
-- leaves all owners blocked.
liveness "pool drains to idle"
  free_count() = PAGES;
