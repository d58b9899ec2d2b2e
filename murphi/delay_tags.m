-- Delay line requests and tagged responses

const
  DEPTH: 2;      -- words per crossing, one write and one read
  TAGS: 2;       -- period tags, standing for the eight bits of the period

type
  tag_t: 0..TAGS-1;
  kind_t: enum { Write, Read };
  depth_t: 0..DEPTH;

  -- Owner and age are model fields that the RTL does not carry
  message_t: record
    kind: kind_t;
    tag: tag_t;
    owner: boolean;             -- belongs to the line's current period
    age: 0..1;                  -- period boundaries passed since it was sent
  end;

  crossing_t: record
    open: boolean;
    count: depth_t;
    word: array[0..DEPTH-1] of message_t;
  end;

var
  bb_reset: boolean;
  sys_reset: boolean;
  requests: crossing_t;
  responses: crossing_t;
  slot: message_t;
  slot_full: boolean;

  in_period: boolean;
  fresh: boolean;
  tag: tag_t;
  offer: enum { None, OfferWrite, OfferRead };
  write_waiting: boolean;
  write_done: boolean;
  read_waiting: boolean;
  read_done: boolean;
  written: boolean;             -- the current period's word is in the SRAM

-------------------------------------------------------------------------------
-- Crossings

procedure empty(var c: crossing_t);
begin
  c.open := false;
  c.count := 0;
  for i: 0..DEPTH-1 do undefine c.word[i]; end;
end;

procedure push(var c: crossing_t; m: message_t);
begin
  c.word[c.count] := m;
  c.count := c.count + 1;
end;

procedure pop(var c: crossing_t);
begin
  for i: 0..DEPTH-2 do
    if i + 1 < c.count then c.word[i] := c.word[i+1]; end;
  end;
  c.count := c.count - 1;
  undefine c.word[c.count];
end;

-- Hand every message in flight to a past period
procedure retire();
begin
  for i: 0..DEPTH-1 do
    if i < requests.count then requests.word[i].owner := false; requests.word[i].age := 1; end;
    if i < responses.count then responses.word[i].owner := false; responses.word[i].age := 1; end;
  end;
  if slot_full then slot.owner := false; slot.age := 1; end;
end;

function old_in_flight(): boolean;
begin
  for i: 0..DEPTH-1 do
    if i < requests.count & requests.word[i].age = 1 then return true; end;
    if i < responses.count & responses.word[i].age = 1 then return true; end;
  end;
  return slot_full & slot.age = 1;
end;

procedure clear_line();
begin
  in_period := false;
  offer := None;
  write_waiting := false;
  write_done := false;
  read_waiting := false;
  read_done := false;
  written := false;
end;

startstate
begin
  bb_reset := true;
  sys_reset := true;
  empty(requests);
  empty(responses);
  undefine slot;
  slot_full := false;
  clear_line();
  fresh := true;
  tag := 0;
end;

-------------------------------------------------------------------------------
-- Resets of either side at any step

rule "rst_bb asserted"
  !bb_reset
==>
begin
  bb_reset := true;
  empty(requests);
  empty(responses);
  retire();
  clear_line();
  fresh := true;
  tag := 0;
end;

rule "rst_bb released"
  bb_reset
==>
begin
  bb_reset := false;
end;

rule "rst_sys asserted"
  !sys_reset
==>
begin
  sys_reset := true;
  empty(requests);
  empty(responses);
  undefine slot;
  slot_full := false;
end;

rule "rst_sys released"
  sys_reset
==>
begin
  sys_reset := false;
end;

-- Open a crossing once both sides have released
rule "requests open"
  !bb_reset & !sys_reset & !requests.open
==>
begin
  requests.open := true;
end;

rule "responses open"
  !bb_reset & !sys_reset & !responses.open
==>
begin
  responses.open := true;
end;

-------------------------------------------------------------------------------
-- Delay line on clk_bb

-- Start a period with its write
-- A message from two periods back must have left, or its tag would repeat.
-- The same wait covers the first sample after rst_bb, which comes long after
-- the controller pipeline has drained.
ruleset t: tag_t do
  rule "sample"
    !bb_reset & !in_period & !old_in_flight() & (fresh | t = (tag + 1) % TAGS)
  ==>
  begin
    retire();
    clear_line();
    in_period := true;
    fresh := false;
    tag := t;
    offer := OfferWrite;
  end;
end;

rule "request taken"
  !bb_reset & offer != None & requests.open & requests.count < DEPTH
==>
var m: message_t;
begin
  m.tag := tag;
  m.owner := true;
  m.age := 0;
  if offer = OfferWrite then
    m.kind := Write;
    write_waiting := true;
  else
    m.kind := Read;
    read_waiting := true;
  end;
  push(requests, m);
  offer := None;
end;

-- Take a response and judge its tag
rule "response taken"
  !bb_reset & responses.open & responses.count > 0
==>
var m: message_t;
var matches: boolean;
begin
  m := responses.word[0];
  pop(responses);
  matches := in_period & m.tag = tag;

  if matches & m.kind = Write & write_waiting then
    assert m.owner "acknowledgement taken for another request";
    write_waiting := false;
    write_done := true;
    offer := OfferRead;
  elsif matches & m.kind = Read & read_waiting then
    assert m.owner "read word taken for another request";
    assert written "read word taken before the write reached the SRAM";
    read_waiting := false;
    read_done := true;
  end;
end;

-- Deadline and verdict
rule "deadline"
  !bb_reset & in_period
==>
begin
  assert !read_done | (write_done & written) "good verdict without the period's word";
  offer := None;
  write_waiting := false;
  read_waiting := false;
  in_period := false;
end;

-------------------------------------------------------------------------------
-- Arbiter and SRAM controller on clk_sys

rule "grant"
  !sys_reset & requests.open & requests.count > 0 & !slot_full
==>
begin
  slot := requests.word[0];
  slot_full := true;
  pop(requests);
end;

-- Answer into the crossing, or drop the answer while it is closed
rule "answer"
  !sys_reset & slot_full & (!responses.open | responses.count < DEPTH)
==>
begin
  if slot.kind = Write & slot.owner then written := true; end;
  if responses.open then push(responses, slot); end;
  undefine slot;
  slot_full := false;
end;

-------------------------------------------------------------------------------
-- Properties

invariant "one request of each kind outstanding"
  !(write_waiting & read_waiting) & !(offer != None & (write_waiting | read_waiting));

invariant "read only after the acknowledgement"
  (read_waiting | offer = OfferRead) -> write_done;

liveness "every period ends with a verdict"
  !in_period;

liveness "a good read stays reachable"
  read_done;
