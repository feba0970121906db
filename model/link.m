-- Drain link: sender, replay window, lossy lanes and back-end

const
  WINDOW_PAGES: 3;
  SEQ_MOD: 7;                  -- 2 * WINDOW_PAGES + 1 leaves one distance that must never occur
  FRAME_SLOTS: 2;
  STATUS_SLOTS: 2;
  STALL_FRAMES: 3;
  SENDER_RESETS: 2;
  RESTART_FLAG: true;          -- false gives the retraining rules without the restart flag

type
  seq_t: 0..SEQ_MOD-1;
  count_t: 0..WINDOW_PAGES;
  ghost_t: -6..12;             -- page identity, relative to the last page the back-end stored
  mode_t: enum { RESET, TRAINING, RUNNING };
  kind_t: enum { DATA, TRAIN };

  frame_t: record
    kind: kind_t;
    seq: seq_t;
    ghost: ghost_t;            -- data only
    first: boolean;            -- data only, first page after a sender reset
    corrupt: boolean;          -- data only
    epoch: boolean;            -- training only
    restart: boolean;          -- training only
  end;

  status_t: record
    locked: boolean;
    expected: seq_t;
    epoch: boolean;
  end;

var
  -- sender
  mode: mode_t;
  epoch: boolean;
  restart: boolean;
  oldest: seq_t;
  held: count_t;               -- sent and not completed
  resend: count_t;             -- window entries sent in this pass
  stall: 0..STALL_FRAMES;
  oldest_ghost: ghost_t;
  run_head: boolean;           -- oldest entry is the first page after a reset
  resets_left: 0..SENDER_RESETS;

  -- back-end
  locked: boolean;
  expected: seq_t;
  seen_epoch: boolean;

  -- lanes
  frames: array [0..FRAME_SLOTS-1] of frame_t;
  frame_count: 0..FRAME_SLOTS;
  statuses: array [0..STATUS_SLOTS-1] of status_t;
  status_count: 0..STATUS_SLOTS;

  -- progress probe
  probe: boolean;
  probe_ghost: ghost_t;

function seq_add(a: seq_t; b: 0..SEQ_MOD): seq_t;
begin
  return (a + b) % SEQ_MOD;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a - b + SEQ_MOD) % SEQ_MOD;
end;

-- Channel helpers

procedure push_frame(f: frame_t);
begin
  assert frame_count < FRAME_SLOTS "frame lane overrun";
  frames[frame_count] := f;
  frame_count := frame_count + 1;
end;

procedure drop_frame(slot: 0..FRAME_SLOTS-1);
begin
  for i: 0..FRAME_SLOTS-2 do
    if i >= slot then
      frames[i] := frames[i+1];
    end;
  end;
  undefine frames[FRAME_SLOTS-1];
  frame_count := frame_count - 1;
end;

procedure drop_status(slot: 0..STATUS_SLOTS-1);
begin
  for i: 0..STATUS_SLOTS-2 do
    if i >= slot then
      statuses[i] := statuses[i+1];
    end;
  end;
  undefine statuses[STATUS_SLOTS-1];
  status_count := status_count - 1;
end;

-- Page identities are kept relative to the back-end's last stored page, so
-- storing a page shifts every identity in the state down by its offset.
procedure shift_ghosts(offset: ghost_t);
begin
  for i: 0..FRAME_SLOTS-1 do
    if i < frame_count & frames[i].kind = DATA then
      frames[i].ghost := frames[i].ghost - offset;
    end;
  end;
  oldest_ghost := oldest_ghost - offset;
  if probe then
    probe_ghost := probe_ghost - offset;
  end;
end;

procedure send_data(entry: count_t);
var f: frame_t;
begin
  undefine f;
  f.kind := DATA;
  f.seq := seq_add(oldest, entry);
  f.ghost := oldest_ghost + entry;
  f.first := run_head & entry = 0;
  f.corrupt := false;
  push_frame(f);
end;

procedure go_back();
begin
  resend := 0;
  stall := 0;
end;

-- Completion from a status word, cumulative up to expected - 1
procedure complete(e: seq_t);
var done: seq_t;
begin
  done := seq_diff(e, oldest);
  assert done <= held "status expects a page that was never sent";
  if done > 0 then
    assert oldest_ghost + done - 1 <= 0 "page completed before the back-end stored it";
    if probe & probe_ghost < oldest_ghost + done then
      probe := false;
      undefine probe_ghost;
    end;
    oldest := seq_add(oldest, done);
    held := held - done;
    oldest_ghost := oldest_ghost + done;
    if resend > done then resend := resend - done; else resend := 0; end;
    run_head := false;
    stall := 0;
  end;
end;

startstate
begin
  mode := TRAINING;
  epoch := false;
  restart := false;
  oldest := 0;
  held := 0;
  resend := 0;
  stall := 0;
  oldest_ghost := 1;
  run_head := false;
  resets_left := SENDER_RESETS;

  locked := false;
  expected := 0;
  seen_epoch := false;

  undefine frames;
  frame_count := 0;
  undefine statuses;
  status_count := 0;

  probe := false;
  undefine probe_ghost;
end;

-- Sender

rule "send training"
  mode = TRAINING & frame_count < FRAME_SLOTS
==>
var f: frame_t;
begin
  undefine f;
  f.kind := TRAIN;
  f.seq := seq_add(oldest, held);
  f.epoch := epoch;
  f.restart := restart;
  push_frame(f);
end;

-- A frame time sends a replay or a new page. An idle frame time, when every
-- held page has been sent, still counts towards the stall.
rule "send page"
  mode = RUNNING & frame_count < FRAME_SLOTS & (resend < held | held < WINDOW_PAGES)
==>
begin
  if held > 0 & stall = STALL_FRAMES then
    go_back();
  end;

  if resend = held then
    held := held + 1;
  end;
  send_data(resend);
  resend := resend + 1;

  if stall < STALL_FRAMES then
    stall := stall + 1;
  end;
end;

rule "idle frame"
  mode = RUNNING & held > 0 & resend = held
==>
begin
  if stall = STALL_FRAMES then
    go_back();
  else
    stall := stall + 1;
  end;
end;

rule "status timeout"
  mode = RUNNING & status_count = 0
==>
begin
  mode := TRAINING;
end;

-- The go-back on a lagging expected number is optional in the model, so any
-- latency allowance the RTL makes before it is covered.
ruleset replay: boolean do
rule "receive status"
  status_count > 0
==>
var s: status_t;
begin
  s := statuses[0];
  drop_status(0);

  if mode != RESET & s.epoch = epoch then
    if !s.locked then
      mode := TRAINING;
    elsif RESTART_FLAG & restart then
      if s.expected = seq_add(oldest, held) then
        restart := false;
        mode := RUNNING;
        go_back();
      end;
    else
      complete(s.expected);
      if mode = TRAINING then
        mode := RUNNING;
        go_back();
      elsif replay & resend > 0 & seq_diff(s.expected, oldest) < resend then
        go_back();
      end;
    end;
  end;
end;
end;

-- Back-end

rule "receive frame"
  frame_count > 0
==>
var f: frame_t;
var offset: seq_t;
begin
  f := frames[0];
  drop_frame(0);

  if f.kind = TRAIN then
    locked := true;
    if f.epoch != seen_epoch | (RESTART_FLAG & f.restart) then
      expected := f.seq;
      seen_epoch := f.epoch;
    end;
  elsif locked & !f.corrupt then
    offset := seq_diff(f.seq, expected);
    if offset = 0 then
      assert f.ghost = 1 | (f.first & f.ghost > 1) "page stored out of order or twice";
      shift_ghosts(f.ghost);
      expected := seq_add(expected, 1);
    else
      assert offset < WINDOW_PAGES | offset > SEQ_MOD - 1 - WINDOW_PAGES "frame outside both windows";
    end;
  end;
end;

rule "send status"
  status_count < STATUS_SLOTS
==>
begin
  statuses[status_count].locked := locked;
  statuses[status_count].expected := expected;
  statuses[status_count].epoch := seen_epoch;
  status_count := status_count + 1;
end;

-- Faults

ruleset slot: 0..FRAME_SLOTS-1 do
rule "lose frame"
  !probe & slot < frame_count
==>
begin
  drop_frame(slot);
end;

rule "corrupt frame"
  !probe & slot < frame_count & frames[slot].kind = DATA & !frames[slot].corrupt
==>
begin
  frames[slot].corrupt := true;
end;
end;

ruleset slot: 0..STATUS_SLOTS-1 do
rule "lose status"
  !probe & slot < status_count
==>
begin
  drop_status(slot);
end;
end;

rule "lose lock"
  !probe & locked
==>
begin
  locked := false;
end;

-- The pool and window are lost at a core reset. Status words reaching the
-- sender during the reset are dropped, and the reset ends only after the frames
-- already on the lanes have landed, so no status word older than the restart
-- is seen.
rule "sender reset"
  !probe & resets_left > 0
==>
begin
  oldest_ghost := oldest_ghost + held;
  mode := RESET;
  epoch := !epoch;
  restart := true;
  oldest := 0;
  held := 0;
  resend := 0;
  stall := 0;
  run_head := true;
  resets_left := resets_left - 1;
end;

rule "reset ends"
  mode = RESET & frame_count = 0
==>
begin
  undefine statuses;
  status_count := 0;
  mode := TRAINING;
end;

-- Progress

rule "arm probe"
  !probe & held > 0
==>
begin
  probe := true;
  probe_ghost := oldest_ghost + held - 1;
end;

liveness "newest page always completes once faults stop"
  !probe;
