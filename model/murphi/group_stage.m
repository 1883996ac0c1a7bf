-- ---------------------------------------------------------------------------
-- group_stage.m: group stage of one series, cycle by cycle
-- ---------------------------------------------------------------------------

-- One rule is one clk cycle. Its parameters are the inputs of that cycle,
-- and a parameter that has no meaning in the current phase must be zero, so
-- that each cycle has one firing per distinct input. The Makefile derives
-- the failing configurations by changing the switches, one to a line.

const
  BANKS         : 2;
  ROWS          : 1;
  AUCTIONS      : BANKS * ROWS;
  MEMBERS       : 2;
  BUFFER_DEPTH  : 2;
  MAX_SIZE      : 2;
  START_DEPTH   : 2;

  SIDE_FORWARD      : true;
  WALKER_SEES_CLOSE : true;
  START_HOLD        : true;

type
  Phase      : 0..2;
  Bank       : 0..BANKS-1;
  Row        : 0..ROWS-1;
  Auction    : 0..AUCTIONS-1;
  Generation : 0..1;
  Size       : 0..MAX_SIZE;
  Count      : 0..MEMBERS;
  Position   : 0..MEMBERS-1;

  Member : record
    auction    : Auction;
    generation : Generation;
  end;

  Group : record
    count  : Count;
    member : array[Position] of Member;
  end;

  Terms : record
    generation : Generation;
    size       : Size;
  end;

  EntryState : enum { entry_queued, entry_landed };

  BufferEntry : record
    state : EntryState;
    ours  : boolean;
    group : Group;
  end;

  Buffer : array[0..BUFFER_DEPTH-1] of BufferEntry;

  TermsRead : array[Position] of Terms;

  WriteBack : record
    valid : boolean;
    row   : Row;
    terms : Terms;
  end;

  WriteBacks : array[Bank] of WriteBack;

  EventKind : enum { event_quote, event_response, event_other };

  EventOp : record
    valid : boolean;
    kind  : EventKind;
    view  : Group;
    read  : TermsRead;
  end;

  SideKind : enum { side_start, side_expiry };

  SideOp : record
    valid      : boolean;
    kind       : SideKind;
    stage      : 1..3;
    view       : Group;
    read       : TermsRead;
    start_size : 1..MAX_SIZE;
    allocated  : boolean;
    new_member : Member;
    target     : Member;
  end;

  StartEntry : record
    size   : 1..MAX_SIZE;
    issued : boolean;
    again  : boolean;
  end;

  CloseEntry : record
    member : Member;
    stage  : 0..2;
  end;

  RowState   : enum { row_free, row_allocated, row_open, row_closed };
  WheelState : enum { wheel_out, wheel_append, wheel_linked, wheel_append_unlink, wheel_unlink };

var
  phase        : Phase;

  -- index way holding the series, and its write buffer (0 oldest)
  index        : Group;
  buffer       : Buffer;
  buffer_count : 0..BUFFER_DEPTH;

  -- terms halves and the write-back register of the last event
  terms        : array[Auction] of Terms;
  writeback    : WriteBacks;

  -- event lane: front holds cycles 1 to 3, back the evaluation cycle
  front        : EventOp;
  front_stage  : 1..3;
  back         : EventOp;

  -- side lane
  side         : SideOp;
  starts       : array[0..START_DEPTH-1] of StartEntry;
  start_count  : 0..START_DEPTH;
  waiting      : Member;
  waiting_valid : boolean;
  start_turn   : boolean;

  -- close queue and close link (0 oldest; stage 2 is in flight)
  closes       : array[0..AUCTIONS-1] of CloseEntry;
  close_count  : 0..AUCTIONS;

  -- rows and the wheel lists
  row_state    : array[Auction] of RowState;
  acked        : array[Auction] of boolean;
  wheel        : array[Auction] of WheelState;

  -- checker: auction in each row, newest terms, open auctions in start order
  generation   : array[Auction] of Generation;
  size         : array[Auction] of Size;
  truth        : Group;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function bank_of(a : Auction) : Bank;
begin
  return a / ROWS;
end;

function row_of(a : Auction) : Row;
begin
  return a % ROWS;
end;

function power2(n : 0..MEMBERS) : 1..4;
begin
  if n = 0 then return 1; end;
  if n = 1 then return 2; end;
  return 4;
end;

function has_bit(mask : 0..3; p : Position) : boolean;
begin
  return (mask / power2(p)) % 2 = 1;
end;

function same_group(a : Group; b : Group) : boolean;
begin
  if a.count != b.count then
    return false;
  end;
  for p : Position do
    if p < a.count then
      if a.member[p].auction != b.member[p].auction
         | a.member[p].generation != b.member[p].generation then
        return false;
      end;
    end;
  end;
  return true;
end;

function uses_bank(g : Group; b : Bank) : boolean;
begin
  return exists p : Position do p < g.count & bank_of(g.member[p].auction) = b end;
end;

function position_of(g : Group; a : Auction) : 0..MEMBERS;
begin
  for p : Position do
    if p < g.count then
      if g.member[p].auction = a then
        return p;
      end;
    end;
  end;
  return MEMBERS;
end;

function free_row_in(b : Bank) : boolean;
begin
  return exists r : Row do row_state[b * ROWS + r] = row_free end;
end;

function has_room(g : Group) : boolean;
begin
  return g.count < MEMBERS & exists b : Bank do !uses_bank(g, b) & free_row_in(b) end;
end;

-- Newest index data for the series in a buffer, else the index way
function ours_in(b : Buffer; n : 0..BUFFER_DEPTH) : boolean;
begin
  return exists i : 0..BUFFER_DEPTH-1 do i < n & b[i].ours end;
end;

function newest_group(b : Buffer; n : 0..BUFFER_DEPTH) : Group;
var g : Group;
begin
  g := index;
  for i : 0..BUFFER_DEPTH-1 do
    if i < n then
      if b[i].ours then
        g := b[i].group;
      end;
    end;
  end;
  return g;
end;

function queued_count() : 0..BUFFER_DEPTH;
var n : 0..BUFFER_DEPTH;
begin
  n := 0;
  for i : 0..BUFFER_DEPTH-1 do
    if i < buffer_count then
      if buffer[i].state = entry_queued then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure clear_group(var g : Group);
begin
  g.count := 0;
  for p : Position do
    undefine g.member[p];
  end;
end;

procedure clear_event(var e : EventOp);
begin
  e.valid := false;
  undefine e.kind;
  undefine e.view;
  undefine e.read;
end;

procedure clear_side();
begin
  side.valid := false;
  undefine side.kind;
  undefine side.stage;
  undefine side.view;
  undefine side.read;
  undefine side.start_size;
  undefine side.allocated;
  undefine side.new_member;
  undefine side.target;
end;

procedure drop_closed(var g : Group; n : Count);
var kept : Group;
begin
  clear_group(kept);
  for p : Position do
    if p >= n & p < g.count then
      kept.member[kept.count] := g.member[p];
      kept.count := kept.count + 1;
    end;
  end;
  g := kept;
end;

-- ---------------------------------------------------------------------------
-- Index write buffer
-- ---------------------------------------------------------------------------

procedure remove_entry(i : 0..BUFFER_DEPTH-1);
begin
  for j : 0..BUFFER_DEPTH-2 do
    if j >= i then
      if j + 1 < buffer_count then
        buffer[j] := buffer[j + 1];
      else
        undefine buffer[j];
      end;
    end;
  end;
  undefine buffer[BUFFER_DEPTH-1];
  buffer_count := buffer_count - 1;
end;

procedure remove_landed();
var i : 0..BUFFER_DEPTH;
begin
  i := 0;
  while i < buffer_count do
    if buffer[i].state = entry_landed then
      remove_entry(i);
    else
      i := i + 1;
    end;
  end;
end;

-- A younger write to the same set and way drops the older one.
procedure queue_write(ours : boolean; g : Group);
var i : 0..BUFFER_DEPTH;
begin
  if ours then
    i := 0;
    while i < buffer_count do
      if buffer[i].ours then
        cover "index write dropped by a younger write" buffer[i].state = entry_queued;
        remove_entry(i);
      else
        i := i + 1;
      end;
    end;
  end;

  assert buffer_count < BUFFER_DEPTH "index write buffer overflow";
  buffer[buffer_count].state := entry_queued;
  buffer[buffer_count].ours := ours;
  if ours then
    buffer[buffer_count].group := g;
  else
    undefine buffer[buffer_count].group;
  end;
  buffer_count := buffer_count + 1;
end;

-- ---------------------------------------------------------------------------
-- Closes, terms and the checker
-- ---------------------------------------------------------------------------

function terms_for(m : Member; view : Group; read : TermsRead; forward : boolean) : Terms;
var p : 0..MEMBERS;
begin
  if forward then
    if writeback[bank_of(m.auction)].valid
       & writeback[bank_of(m.auction)].row = row_of(m.auction) then
      return writeback[bank_of(m.auction)].terms;
    end;
  end;
  p := position_of(view, m.auction);
  if p = MEMBERS then
    error "final group has a member whose terms were not read";
  end;
  return read[p];
end;

procedure check_terms(m : Member; t : Terms);
begin
  assert t.generation = m.generation & t.size = size[m.auction]
    "evaluation uses terms that are not the newest";
end;

procedure check_final(g : Group);
begin
  assert same_group(g, truth) "computation does not see the newest group";
end;

procedure close_member(m : Member);
begin
  assert truth.count > 0 "close of an auction that is not open";
  assert truth.member[0].auction = m.auction & truth.member[0].generation = m.generation
    "close out of start order, or closed twice";
  drop_closed(truth, 1);

  assert row_state[m.auction] = row_open & generation[m.auction] = m.generation
    "close of a row that holds no open auction";
  row_state[m.auction] := row_closed;
  acked[m.auction] := false;

  switch wheel[m.auction]
  case wheel_linked:
    wheel[m.auction] := wheel_unlink;
  case wheel_append:
    cover "unlink queued behind its append" true;
    wheel[m.auction] := wheel_append_unlink;
  else
    error "unlink of an auction that is not in the wheel";
  end;

  assert close_count < AUCTIONS "close queue overflow";
  closes[close_count].member := m;
  closes[close_count].stage := 0;
  close_count := close_count + 1;

  if waiting_valid then
    if waiting.auction = m.auction then
      cover "waiting expiry cancelled" true;
      waiting_valid := false;
      undefine waiting;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Side lane
-- ---------------------------------------------------------------------------

procedure side_select();
var view : Group;
var p : 0..MEMBERS;
var chosen : boolean;
var a : Auction;
begin
  -- The index way is written only in phase 2, so a read of it here returns
  -- what the phase-0 read returned.
  view := newest_group(buffer, buffer_count);
  side.view := view;

  if side.kind = side_start then
    chosen := false;
    if view.count < MEMBERS then
      for b : Bank do
        for r : Row do
          if !chosen & !uses_bank(view, b) & row_state[b * ROWS + r] = row_free then
            chosen := true;
            a := b * ROWS + r;
          end;
        end;
      end;
    end;

    side.allocated := chosen;
    if chosen then
      assert !(waiting_valid & waiting.auction = a) "row taken while an expiry names its old auction";
      assert wheel[a] = wheel_out "row taken while still in the wheel";
      assert forall i : 0..AUCTIONS-1 do i < close_count -> closes[i].member.auction != a end
        "row taken while its close is queued";

      row_state[a] := row_allocated;
      generation[a] := (generation[a] + 1) % 2;
      side.new_member.auction := a;
      side.new_member.generation := generation[a];
      size[a] := side.start_size;
      terms[a].generation := generation[a];
      terms[a].size := side.start_size;
    end;
  else
    p := position_of(view, side.target.auction);
    undefine side.read;
    if p < MEMBERS then
      for j : Position do
        if j <= p then
          side.read[j] := terms[view.member[j].auction];
        end;
      end;
    end;
  end;
end;

procedure side_compute();
var final : Group;
var p : 0..MEMBERS;
var t : Terms;
begin
  final := newest_group(buffer, buffer_count);
  if !ours_in(buffer, buffer_count) then
    final := side.view;
  end;

  if side.kind = side_start then
    if side.allocated then
      check_final(final);
      assert final.count < MEMBERS & !uses_bank(final, bank_of(side.new_member.auction))
        "start folded in against its final view";
      cover "start folded in" true;

      final.member[final.count] := side.new_member;
      final.count := final.count + 1;
      truth := final;
      row_state[side.new_member.auction] := row_open;
      assert wheel[side.new_member.auction] = wheel_out "append of a row already in the wheel";
      wheel[side.new_member.auction] := wheel_append;
      queue_write(true, final);

      assert start_count > 0 & starts[0].issued "admitted start not at the head";
      for i : 0..START_DEPTH-2 do
        if i + 1 < start_count then
          starts[i] := starts[i + 1];
        else
          undefine starts[i];
        end;
      end;
      undefine starts[START_DEPTH-1];
      start_count := start_count - 1;

    elsif has_room(final) then
      cover "start issued again" true;
      starts[0].issued := false;
      starts[0].again := true;

    else
      cover "start refused" true;
      for i : 0..START_DEPTH-2 do
        if i + 1 < start_count then
          starts[i] := starts[i + 1];
        else
          undefine starts[i];
        end;
      end;
      undefine starts[START_DEPTH-1];
      start_count := start_count - 1;
    end;

  else
    p := position_of(final, side.target.auction);
    if p = MEMBERS then
      cover "expiry finds its auction closed" true;
    else
      check_final(final);
      assert final.member[p].generation = side.target.generation
        "expiry closes a newer auction in its row";
      for j : Position do
        if j <= p then
          t := terms_for(final.member[j], side.view, side.read, SIDE_FORWARD);
          check_terms(final.member[j], t);
        end;
      end;
      for j : Position do
        if j <= p then
          close_member(final.member[j]);
        end;
      end;
      drop_closed(final, p + 1);
      queue_write(true, final);
    end;
  end;

  clear_side();
end;

-- ---------------------------------------------------------------------------
-- Event lane
-- ---------------------------------------------------------------------------

procedure event_select();
var view : Group;
begin
  -- The write landing in this cycle is still in the buffer, so the index way
  -- read here equals the phase-1 read.
  view := newest_group(buffer, buffer_count);

  -- a start is seen from the cycle after its allocation
  if side.valid & side.kind = side_start & side.stage = 2 then
    if side.allocated then
      cover "event sees a start before its fold-in" true;
      assert view.count < MEMBERS "view over the member limit";
      view.member[view.count] := side.new_member;
      view.count := view.count + 1;
    end;
  end;

  for p : Position do
    if p < view.count then
      front.read[p] := terms[view.member[p].auction];
      for q : Position do
        if q < p then
          assert bank_of(view.member[q].auction) != bank_of(view.member[p].auction)
            "two members of a view in one bank";
        end;
      end;
    end;
  end;
  front.view := view;
end;

procedure event_compute(mask : 0..3; fill : 1..2;
                        var write : boolean; var ours : boolean; var written : Group;
                        var forward : WriteBacks);
var final : Group;
var t : Terms;
var last : 0..MEMBERS;
var oldest : 0..MEMBERS;
var closed : Count;
var left : Size;
var m : Member;
begin
  write := false;
  for b : Bank do
    forward[b].valid := false;
    undefine forward[b].row;
    undefine forward[b].terms;
  end;

  ours := back.kind != event_other;
  if !ours then
    write := true;
    clear_group(written);
  else
    final := newest_group(buffer, buffer_count);
    if !ours_in(buffer, buffer_count) then
      final := back.view;
    end;
    check_final(final);

    if final.count < back.view.count then
      cover "event view lists a member closed since" true;
    end;

    for p : Position do
      if p < final.count then
        t := terms_for(final.member[p], back.view, back.read, true);
        check_terms(final.member[p], t);
        if writeback[bank_of(final.member[p].auction)].valid
           & writeback[bank_of(final.member[p].auction)].row = row_of(final.member[p].auction) then
          cover "terms forwarded to the next event" true;
        end;
      end;
    end;

    closed := 0;
    if back.kind = event_quote then
      last := MEMBERS;
      for p : Position do
        if p < final.count & has_bit(mask, p) then
          last := p;
        end;
      end;
      if last < MEMBERS then
        closed := last + 1;
      end;
    else
      oldest := MEMBERS;
      for p : Position do
        if oldest = MEMBERS & p < final.count & has_bit(mask, p) then
          oldest := p;
        end;
      end;
      if oldest < MEMBERS then
        m := final.member[oldest];
        t := terms_for(m, back.view, back.read, true);
        if t.size > fill then
          left := t.size - fill;
          cover "response leaves a remaining size" true;
          size[m.auction] := left;
          forward[bank_of(m.auction)].valid := true;
          forward[bank_of(m.auction)].row := row_of(m.auction);
          forward[bank_of(m.auction)].terms.generation := m.generation;
          forward[bank_of(m.auction)].terms.size := left;
        else
          closed := oldest + 1;
        end;
      end;
    end;

    for p : Position do
      if p < closed then
        close_member(final.member[p]);
      end;
    end;

    if closed > 0 then
      drop_closed(final, closed);
      write := true;
      written := final;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  phase := 0;
  clear_group(index);
  for i : 0..BUFFER_DEPTH-1 do
    undefine buffer[i];
  end;
  buffer_count := 0;

  for a : Auction do
    undefine terms[a];
    row_state[a] := row_free;
    undefine acked[a];
    wheel[a] := wheel_out;
    generation[a] := 0;
    undefine size[a];
  end;
  for b : Bank do
    writeback[b].valid := false;
    undefine writeback[b].row;
    undefine writeback[b].terms;
  end;

  clear_event(front);
  undefine front_stage;
  clear_event(back);
  clear_side();
  for i : 0..START_DEPTH-1 do
    undefine starts[i];
  end;
  start_count := 0;
  waiting_valid := false;
  undefine waiting;
  start_turn := false;

  for i : 0..AUCTIONS-1 do
    undefine closes[i];
  end;
  close_count := 0;
  clear_group(truth);
end;

-- ---------------------------------------------------------------------------
-- One clk cycle
-- ---------------------------------------------------------------------------

function input_allowed(mask : 0..3; fill : 1..2; due : 0..AUCTIONS) : boolean;
var final : Group;
begin
  if due > 0 then
    if row_state[due - 1] != row_open | wheel[due - 1] != wheel_linked | waiting_valid then
      return false;
    end;
    if side.valid then
      if side.kind = side_expiry & side.target.auction = due - 1 then
        return false;
      end;
    end;
  end;

  if !back.valid then
    return mask = 0 & fill = 1;
  end;
  if back.kind = event_other then
    return mask = 0 & fill = 1;
  end;
  if fill = 2 & (back.kind != event_response | mask = 0) then
    return false;
  end;
  final := newest_group(buffer, buffer_count);
  if !ours_in(buffer, buffer_count) then
    final := back.view;
  end;
  return mask < power2(final.count);
end;

-- Inputs of one cycle: in phase 0 the event offered and the start arriving,
-- in phase 1 the crossing members, the response size and the walker's find.
ruleset input : 0..8 * AUCTIONS + 7; fence : 0..1; engine : 0..AUCTIONS do
rule "clk"
  (phase = 0 -> input < 8)
  & (phase = 2 -> input = 0)
  & (phase = 0 & input >= 4 -> start_count < START_DEPTH)
  & (phase = 1 -> input_allowed(input % 4, (input / 4) % 2 + 1, input / 8))
  & (fence = 0 | (close_count > 0 & closes[0].stage = 2))
  & (engine = 0 | wheel[engine - 1] = wheel_append | wheel[engine - 1] = wheel_append_unlink
                | wheel[engine - 1] = wheel_unlink)
==>
var event_in : 0..3;
var start_in : 0..MAX_SIZE;
var mask : 0..3;
var fill : 1..2;
var due : 0..AUCTIONS;
var write : boolean;
var ours : boolean;
var written : Group;
var forward : WriteBacks;
var room : 0..4;
var before : 0..START_DEPTH;
var issue_start : boolean;
var issue_expiry : boolean;
var target : Member;
var pick : 0..START_DEPTH;
var a : Auction;
var found : boolean;
begin
  if phase = 0 then
    event_in := input % 4;
    start_in := (input / 4) * MAX_SIZE;
    mask := 0;
    fill := 1;
    due := 0;
  else
    event_in := 0;
    start_in := 0;
    mask := input % 4;
    fill := (input / 4) % 2 + 1;
    due := input / 8;
  end;

  -- close link: the head is sent the cycle after it is loaded
  if fence = 1 then
    a := closes[0].member.auction;
    assert row_state[a] = row_closed & generation[a] = closes[0].member.generation
      "acknowledgment for a row that awaits none";
    acked[a] := true;
    for i : 0..AUCTIONS-2 do
      if i + 1 < close_count then
        closes[i] := closes[i + 1];
      else
        undefine closes[i];
      end;
    end;
    undefine closes[AUCTIONS-1];
    close_count := close_count - 1;
  end;
  if close_count > 0 then
    if closes[0].stage = 1 then
      closes[0].stage := 2;
    end;
  end;
  for i : 0..AUCTIONS-1 do
    if i < close_count then
      if closes[i].stage = 0 then
        closes[i].stage := 1;
      end;
    end;
  end;

  -- wheel engine, in request order for each row
  if engine > 0 then
    a := engine - 1;
    switch wheel[a]
    case wheel_append:
      wheel[a] := wheel_linked;
    case wheel_append_unlink:
      wheel[a] := wheel_unlink;
    case wheel_unlink:
      wheel[a] := wheel_out;
    else
      error "wheel engine without a request";
    end;
  end;

  switch phase
  case 0:
    -- the issue is decided from the state before this cycle's computation
    room := queued_count() + 1;
    if side.valid then room := room + 1; end;
    if front.valid then room := room + 1; end;

    pick := START_DEPTH;
    for i : 0..START_DEPTH-1 do
      if pick = START_DEPTH & i < start_count then
        if !starts[i].issued then
          pick := i;
        end;
      end;
    end;

    -- a start that found no room may be issued again, so none behind it goes
    if START_HOLD & side.valid & side.kind = side_start & !side.allocated then
      pick := START_DEPTH;
    end;

    issue_start := false;
    issue_expiry := false;
    if room <= BUFFER_DEPTH then
      if pick < START_DEPTH & (!waiting_valid | !start_turn | starts[pick].again) then
        issue_start := true;
      elsif waiting_valid then
        issue_expiry := true;
        target := waiting;
      end;
    else
      cover "side operation held for index write room" pick < START_DEPTH | waiting_valid;
    end;

    -- side computation (s3)
    before := start_count;
    if side.valid then
      assert side.stage = 3 "side operation out of step";
      side_compute();
    end;
    if issue_start & start_count < before then
      pick := pick - 1;
    end;

    -- side issue (s0)
    if issue_start then
      starts[pick].issued := true;
      side.valid := true;
      side.kind := side_start;
      side.stage := 1;
      side.start_size := starts[pick].size;
      start_turn := true;
    elsif issue_expiry then
      if !waiting_valid then
        cover "expiry issued as an earlier operation closes its auction" true;
      end;
      side.valid := true;
      side.kind := side_expiry;
      side.stage := 1;
      side.target := target;
      waiting_valid := false;
      undefine waiting;
      start_turn := false;
    end;

    -- terms write-back (c6)
    for b : Bank do
      if writeback[b].valid then
        a := b * ROWS + writeback[b].row;
        assert terms[a].generation = writeback[b].terms.generation
          "terms write-back lands on a newer auction";
        terms[a] := writeback[b].terms;
      end;
    end;

    -- event lane: c3 to c4, and a new event at the end of c0
    if front.valid then
      assert front_stage = 3 "event out of step";
      back := front;
      clear_event(front);
      undefine front_stage;
    end;
    if event_in > 0 then
      front.valid := true;
      front.kind := event_in = 1 ? event_quote : (event_in = 2 ? event_response : event_other);
      front_stage := 1;
    end;

    if start_in > 0 then
      starts[start_count].size := start_in;
      starts[start_count].issued := false;
      starts[start_count].again := false;
      start_count := start_count + 1;
    end;

  case 1:
    -- side select (s1) sees the buffer before this cycle's event write
    if side.valid then
      assert side.stage = 1 "side operation out of step";
      side_select();
      side.stage := 2;
    end;

    -- evaluation (c4)
    write := false;
    for b : Bank do
      forward[b].valid := false;
      undefine forward[b].row;
      undefine forward[b].terms;
    end;
    if back.valid then
      event_compute(mask, fill, write, ours, written, forward);
      clear_event(back);
    end;

    -- entries that landed last cycle have served every read issued before them
    remove_landed();
    if write then
      queue_write(ours, written);
    end;
    writeback := forward;

    if front.valid then
      assert front_stage = 1 "event out of step";
      front_stage := 2;
    end;

    -- walker
    if due > 0 then
      a := due - 1;
      found := true;
      if WALKER_SEES_CLOSE then
        found := row_state[a] = row_open;
      end;
      if found then
        waiting_valid := true;
        waiting.auction := a;
        waiting.generation := generation[a];
      end;
    end;

  case 2:
    if front.valid then
      assert front_stage = 2 "event out of step";
      event_select();
      front_stage := 3;
    end;
    if side.valid then
      side.stage := 3;
    end;

    -- index write from the buffer
    found := false;
    for i : 0..BUFFER_DEPTH-1 do
      if !found & i < buffer_count then
        if buffer[i].state = entry_queued then
          found := true;
          buffer[i].state := entry_landed;
          if buffer[i].ours then
            index := buffer[i].group;
          end;
        end;
      end;
    end;
  end;

  -- row release
  for r : Auction do
    if row_state[r] = row_closed then
      if acked[r] & wheel[r] = wheel_out then
        cover "row released" true;
        row_state[r] := row_free;
        undefine acked[r];
        undefine size[r];
        undefine terms[r];
      end;
    end;
  end;

  phase := (phase + 1) % 3;
end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

function index_current() : boolean;
var g : Group;
begin
  g := newest_group(buffer, buffer_count);
  return same_group(g, truth);
end;

invariant "index holds the open auctions in start order"
  index_current();

invariant "open rows are exactly the members"
  forall a : Auction do
    (row_state[a] = row_open) = (position_of(truth, a) < MEMBERS)
  end;

invariant "members lie in different banks"
  forall p : Position do forall q : Position do
    (p < q & q < truth.count) -> bank_of(truth.member[p].auction) != bank_of(truth.member[q].auction)
  end end;

invariant "open auctions are in the wheel or on their way"
  forall a : Auction do
    row_state[a] = row_open -> (wheel[a] = wheel_append | wheel[a] = wheel_linked)
  end;

invariant "free rows are out of the wheel"
  forall a : Auction do
    row_state[a] = row_free -> wheel[a] = wheel_out
  end;

liveness "every auction closes and every row comes back"
  truth.count = 0 & !front.valid & !back.valid & !side.valid & !waiting_valid
  & start_count = 0 & close_count = 0
  & forall a : Auction do row_state[a] = row_free end;
