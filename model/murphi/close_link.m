-- ---------------------------------------------------------------------------
-- close_link.m: close sequencer, fences, timeout and host retire
-- ---------------------------------------------------------------------------

-- The Makefile derives the failing configurations from this file by changing
-- the switches below, so each switch stays on a line of its own.

const
  TAG_COUNT       : 4;
  SEQUENCE_COUNT  : 8;
  QUEUE_DEPTH     : 2;
  RESULT_DEPTH    : 2;
  FENCE_SLOTS     : 3;

  RETIRE_HAS_TAG  : true;
  LATE_LIMIT      : true;
  ENGINE_OVERLAP  : true;
  LIVE_TIMEOUT    : true;

type
  Tag      : 0..TAG_COUNT-1;
  Sequence : 0..SEQUENCE_COUNT-1;
  Slot     : scalarset(FENCE_SLOTS);

  Fence : record
    valid    : boolean;
    issued   : boolean;
    tag      : Tag;
    sequence : Sequence;
  end;

  ResultKind : enum { start_result, close_result };

  Result : record
    kind     : ResultKind;
    sequence : Sequence;
  end;

  SequencerState : enum { sequencer_idle, sequencer_loaded, sequencer_waiting, sequencer_timed_out };

  HostState : enum { host_idle, host_read, host_retiring, host_clearing };

var
  -- close queue, each close named by its number
  queue          : array[0..QUEUE_DEPTH-1] of Sequence;
  queue_count    : 0..QUEUE_DEPTH;
  next_sequence  : Sequence;

  -- close sequencer
  sequencer      : SequencerState;
  next_tag       : Tag;
  close_tag      : Tag;
  close_sequence : Sequence;

  -- book engine: allocations not yet fenced, and fences on their way back
  channel        : array[Slot] of Fence;

  -- host
  timeout_status : boolean;
  host           : HostState;
  host_tag       : Tag;
  host_sequence  : Sequence;

  -- result queue
  results        : array[0..RESULT_DEPTH-1] of Result;
  result_count   : 0..RESULT_DEPTH;
  close_reserved : boolean;
  start_reserved : 0..RESULT_DEPTH;

  -- next close number the publisher must see
  published      : Sequence;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function result_free() : 0..RESULT_DEPTH;
var reserved : 0..RESULT_DEPTH;
begin
  reserved := start_reserved;
  if close_reserved then
    reserved := reserved + 1;
  end;
  return RESULT_DEPTH - result_count - reserved;
end;

function close_results() : 0..RESULT_DEPTH;
var count : 0..RESULT_DEPTH;
begin
  count := 0;
  for i : 0..RESULT_DEPTH-1 do
    if i < result_count then
      if results[i].kind = close_result then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function in_flight() : boolean;
begin
  return sequencer = sequencer_waiting | sequencer = sequencer_timed_out;
end;

function free_slot() : boolean;
begin
  return exists s : Slot do !channel[s].valid end;
end;

procedure clear_fence(s : Slot);
begin
  channel[s].valid := false;
  undefine channel[s].issued;
  undefine channel[s].tag;
  undefine channel[s].sequence;
end;

procedure push_result(kind : ResultKind; sequence : Sequence);
begin
  assert result_count < RESULT_DEPTH "result queue overflow";
  results[result_count].kind := kind;
  if kind = close_result then
    results[result_count].sequence := sequence;
  else
    undefine results[result_count].sequence;
  end;
  result_count := result_count + 1;
end;

-- Fence or valid retire of the close in flight
procedure acknowledge();
begin
  assert close_reserved "close acknowledged without a result entry";
  close_reserved := false;
  push_result(close_result, close_sequence);
  sequencer := sequencer_idle;
  undefine close_tag;
  undefine close_sequence;
end;

procedure fence_arrives(tag : Tag; sequence : Sequence; genuine : boolean);
begin
  switch sequencer
  case sequencer_idle, sequencer_loaded:
    -- no close in flight: ignored and counted
    cover "fence with no close in flight" genuine;
  case sequencer_waiting, sequencer_timed_out:
    if tag = close_tag then
      assert genuine & sequence = close_sequence
        "close released by the fence of another allocation";
      cover "late fence releases a timed-out close" sequencer = sequencer_timed_out;
      acknowledge();
    else
      cover "fence of an earlier close while another is in flight" genuine;
    end;
  else
    error "fence in an unexpected sequencer state";
  end;
end;

procedure retire_arrives();
var acts : boolean;
begin
  switch sequencer
  case sequencer_idle, sequencer_loaded, sequencer_waiting:
    acts := false;
  case sequencer_timed_out:
    acts := !RETIRE_HAS_TAG | host_tag = close_tag;
  else
    error "retire in an unexpected sequencer state";
  end;

  if acts then
    assert host_sequence = close_sequence
      "close released by a retire meant for an earlier close";
    cover "retire releases a timed-out close" true;
    acknowledge();
  else
    cover "retire ignored, its close already released" in_flight();
  end;
end;

-- ---------------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  for i : 0..QUEUE_DEPTH-1 do
    undefine queue[i];
  end;
  queue_count := 0;
  next_sequence := 0;

  sequencer := sequencer_idle;
  next_tag := 0;
  undefine close_tag;
  undefine close_sequence;

  for s : Slot do
    clear_fence(s);
  end;

  timeout_status := false;
  host := host_idle;
  undefine host_tag;
  undefine host_sequence;

  for i : 0..RESULT_DEPTH-1 do
    undefine results[i];
  end;
  result_count := 0;
  close_reserved := false;
  start_reserved := 0;
  published := 0;
end;

-- ---------------------------------------------------------------------------
-- Close queue and sequencer
-- ---------------------------------------------------------------------------

rule "close queued"
  queue_count < QUEUE_DEPTH
==>
begin
  queue[queue_count] := next_sequence;
  queue_count := queue_count + 1;
  next_sequence := (next_sequence + 1) % SEQUENCE_COUNT;
end;

rule "close loaded into the output register"
  sequencer = sequencer_idle & queue_count > 0 & result_free() > 0
==>
begin
  close_reserved := true;
  close_sequence := queue[0];
  close_tag := next_tag;
  next_tag := (next_tag + 1) % TAG_COUNT;

  for i : 0..QUEUE_DEPTH-2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    end;
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
  sequencer := sequencer_loaded;
end;

-- A full channel is made room in by losing one fence, which the book
-- engine may do anyway.
ruleset s : Slot do
  rule "close transfers"
    sequencer = sequencer_loaded & (!channel[s].valid | !free_slot())
  ==>
  begin
    if !ENGINE_OVERLAP then
      for t : Slot do
        if channel[t].valid then
          assert channel[t].issued
            "close reaches the book engine while it still allocates an earlier close";
        end;
      end;
    end;

    channel[s].valid := true;
    channel[s].issued := false;
    channel[s].tag := close_tag;
    channel[s].sequence := close_sequence;
    sequencer := sequencer_waiting;
  end;
end;

rule "fence timeout"
  sequencer = sequencer_waiting
==>
begin
  sequencer := sequencer_timed_out;
  timeout_status := true;
end;

-- ---------------------------------------------------------------------------
-- Book engine
-- ---------------------------------------------------------------------------

-- No rule here waits for the event link.
ruleset s : Slot do
  rule "allocation done, fence sent"
    channel[s].valid & !channel[s].issued
  ==>
  begin
    channel[s].issued := true;
  end;

  rule "fence arrives"
    channel[s].valid & channel[s].issued
  ==>
  var tag : Tag;
  var sequence : Sequence;
  begin
    tag := channel[s].tag;
    sequence := channel[s].sequence;
    clear_fence(s);
    fence_arrives(tag, sequence, true);
  end;

  rule "fence lost"
    channel[s].valid & channel[s].issued
  ==>
  begin
    clear_fence(s);
  end;

  rule "fence duplicated"
    channel[s].valid & channel[s].issued & free_slot()
  ==>
  var placed : boolean;
  begin
    placed := false;
    for t : Slot do
      if !placed & !channel[t].valid then
        channel[t] := channel[s];
        placed := true;
      end;
    end;
  end;
end;

-- A corrupted fence that carries the awaited tag cannot be told from the
-- real one, so a wrong tag is any tag but the awaited one.
ruleset t : Tag do
  rule "fence with a wrong tag arrives"
    !(in_flight() & t = close_tag)
  ==>
  begin
    fence_arrives(t, 0, false);
  end;
end;

-- ---------------------------------------------------------------------------
-- Host: read STATUS, write RETIRE with the tag read, clear fence_timeout
-- ---------------------------------------------------------------------------

rule "host reads STATUS and sees a timed-out close"
  host = host_idle & in_flight()
  & (LIVE_TIMEOUT -> sequencer = sequencer_timed_out)
  & (!LIVE_TIMEOUT -> timeout_status)
==>
begin
  host := host_read;
  host_tag := close_tag;
  host_sequence := close_sequence;
end;

rule "host writes RETIRE"
  host = host_read
==>
begin
  host := host_retiring;
end;

rule "RETIRE reaches the core"
  host = host_retiring
==>
begin
  retire_arrives();
  host := host_clearing;
  undefine host_tag;
  undefine host_sequence;
end;

rule "write of 1 to fence_timeout reaches the core"
  host = host_clearing
==>
begin
  timeout_status := false;
  host := host_idle;
end;

-- ---------------------------------------------------------------------------
-- Starts and publisher
-- ---------------------------------------------------------------------------

rule "start reserves a result entry"
  result_free() > 0
==>
begin
  start_reserved := start_reserved + 1;
end;

rule "start result queued"
  start_reserved > 0
==>
begin
  start_reserved := start_reserved - 1;
  push_result(start_result, 0);
end;

rule "publisher takes a result"
  result_count > 0
==>
begin
  if results[0].kind = close_result then
    assert results[0].sequence = published "close result lost, repeated or out of order";
    published := (published + 1) % SEQUENCE_COUNT;
  end;

  for i : 0..RESULT_DEPTH-2 do
    if i + 1 < result_count then
      results[i] := results[i + 1];
    else
      undefine results[i];
    end;
  end;
  undefine results[RESULT_DEPTH-1];
  result_count := result_count - 1;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

-- Late fences and host writes never outlive 255 closes in the block, which
-- the small tag count would otherwise break.
assume "no late message meets a newer close with its tag"
  LATE_LIMIT & sequencer != sequencer_idle ->
    (forall s : Slot do
       channel[s].valid & channel[s].tag = close_tag -> channel[s].sequence = close_sequence
     end)
    & ((host = host_read | host = host_retiring) & host_tag = close_tag ->
         host_sequence = close_sequence);

invariant "tag of the close in flight is one behind the next tag"
  sequencer != sequencer_idle -> (close_tag + 1) % TAG_COUNT = next_tag;

invariant "closes leave in queue order"
  sequencer != sequencer_idle ->
    (published + close_results()) % SEQUENCE_COUNT = close_sequence;

liveness "close link and results drain"
  sequencer = sequencer_idle & queue_count = 0 & result_count = 0;
