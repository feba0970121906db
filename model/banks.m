-- Free-list banks at full bank and port count, page numbers abstracted to counts

const
  BANKS: 8;
  ALLOCS: 4;
  RELEASES: 2;
  PAGES: 32;
  BANK_DEPTH: 5;               -- PAGES / BANKS RAM entries plus the head register
  ECC_DROPS: 3;
  EXACT_BOUND: true;           -- false checks free / BANKS + 1 after uncorrectable errors too

type
  bank_t: 0..BANKS-1;
  pages_t: 0..PAGES;

var
  bank_count: array [bank_t] of 0..BANK_DEPTH;
  alloc_ptr: bank_t;
  release_ptr: bank_t;
  pool_size: pages_t;          -- falls by one at each dropped entry
  drops: 0..ECC_DROPS;

function free_count(): pages_t;
var total: pages_t;
begin
  total := 0;
  for b: bank_t do total := total + bank_count[b]; end;
  return total;
end;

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

function largest_bank(): pages_t;
var largest: pages_t;
begin
  largest := 0;
  for b: bank_t do
    if bank_count[b] > largest then largest := bank_count[b]; end;
  end;
  return largest;
end;

startstate
begin
  for b: bank_t do bank_count[b] := PAGES / BANKS; end;
  alloc_ptr := 0;
  release_ptr := 0;
  pool_size := PAGES;
  drops := 0;
end;

-- A double-bit error drops the entry when it reaches a bank head. The model
-- lets it happen at any bank with pages, in any cycle.
ruleset requests: 0..ALLOCS; releases: 0..RELEASES; dropped: 0..BANKS do
rule "cycle"
  releases <= pool_size - free_count()
  & (dropped = BANKS | (drops < ECC_DROPS & bank_count[dropped] > 0))
==>
var
  free: pages_t;
  eligible: array [0..BANKS-1] of bank_t;
  eligible_count: 0..BANKS;
  granted: 0..ALLOCS;
begin
  free := free_count();
  eligible_count := 0;
  for k: 0..BANKS-1 do
    if bank_count[(alloc_ptr + k) % BANKS] > 0 then
      eligible[eligible_count] := (alloc_ptr + k) % BANKS;
      eligible_count := eligible_count + 1;
    end;
  end;
  assert free >= 4 * ALLOCS -> eligible_count >= ALLOCS "fewer banks than requests with 16 pages free";
  assert requests <= free -> requests <= eligible_count "request refused with enough pages free";

  granted := 0;
  for k: 0..ALLOCS-1 do
    if k < requests & granted < eligible_count then
      bank_count[eligible[granted]] := bank_count[eligible[granted]] - 1;
      granted := granted + 1;
    end;
  end;
  if granted > 0 then
    alloc_ptr := (eligible[granted - 1] + 1) % BANKS;
  end;

  for k: 0..RELEASES-1 do
    if k < releases then
      assert bank_count[(release_ptr + k) % BANKS] < BANK_DEPTH "bank overflow";
      bank_count[(release_ptr + k) % BANKS] := bank_count[(release_ptr + k) % BANKS] + 1;
    end;
  end;
  release_ptr := (release_ptr + releases) % BANKS;

  if dropped < BANKS then
    if bank_count[dropped] > 0 then
      bank_count[dropped] := bank_count[dropped] - 1;
      pool_size := pool_size - 1;
      drops := drops + 1;
    end;
  end;
end;
end;

invariant "banks balanced until an entry is dropped"
  drops = 0 -> banks_balanced();

invariant "bank bound"
  EXACT_BOUND -> largest_bank() <= (free_count() + BANKS - 1) / BANKS + (drops > 0 ? 1 : 0);

invariant "bank bound of the allocator contract"
  !EXACT_BOUND -> largest_bank() <= free_count() / BANKS + 1;
