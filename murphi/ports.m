-- Stream ports and jitter buffer

const
  STALL: 2;      -- stall time in packet periods
  LEAD: 2;       -- farthest packet a sender can send, one beyond the buffer reach
  CHAN: 2;       -- packets in flight per port

type
  port_t: scalarset(2);
  offset_t: 0..LEAD;
  count_t: 0..CHAN;

  slot_t: record
    full: boolean;
    tag: offset_t;              -- packet number relative to the reader
  end;

var
  audio_chan: array[port_t] of array[offset_t] of count_t;
  sender: array[port_t] of 0..LEAD+1;
  slot: array[0..1] of slot_t;
  read_parity: 0..1;
  mode: enum { Running, Lost };
  output: enum { Playing, Concealing };
  active: port_t;
  age: array[port_t] of 0..STALL;
  heard: array[port_t] of boolean;

-- Count packets in flight on a port
function audio_load(p: port_t): 0..(LEAD+1)*CHAN;
var n: 0..(LEAD+1)*CHAN;
begin
  n := 0;
  for d: offset_t do n := n + audio_chan[p][d]; end;
  return n;
end;

startstate
begin
  for p: port_t do
    for d: offset_t do audio_chan[p][d] := 0; end;
    sender[p] := 1;
    age[p] := 0;
    heard[p] := false;
  end;
  for i: 0..1 do
    slot[i].full := false;
    undefine slot[i].tag;
  end;
  read_parity := 0;
  mode := Lost;
  output := Concealing;
  undefine active;
end;

-------------------------------------------------------------------------------
-- Audio senders and the network

ruleset p: port_t do

  rule "audio send"
    sender[p] <= LEAD & audio_load(p) < CHAN
  ==>
  begin
    audio_chan[p][sender[p]] := audio_chan[p][sender[p]] + 1;
    sender[p] := sender[p] + 1;
  end;

  rule "audio skip"
    sender[p] <= LEAD
  ==>
  begin
    sender[p] := sender[p] + 1;
  end;

  ruleset d: offset_t do

    rule "audio lose"
      audio_chan[p][d] > 0
    ==>
    begin
      audio_chan[p][d] := audio_chan[p][d] - 1;
    end;

    rule "audio duplicate"
      audio_chan[p][d] > 0 & audio_load(p) < CHAN
    ==>
    begin
      audio_chan[p][d] := audio_chan[p][d] + 1;
    end;

    -- Receive one packet, relative to the packet being read
    rule "audio receive"
      audio_chan[p][d] > 0
    ==>
    var index: 0..1;
    begin
      audio_chan[p][d] := audio_chan[p][d] - 1;
      index := (read_parity + d) % 2;

      if d = 0 then
        -- late, dropped and counted
      elsif d = 2 then
        -- early, dropped and counted
      elsif slot[index].full then
        assert slot[index].tag = d "slot holds another packet";
        heard[p] := true;
      else
        slot[index].full := true;
        slot[index].tag := d;
        heard[p] := true;
        if mode = Lost then
          mode := Running;
          active := p;
          for q: port_t do age[q] := 0; end;
        end;
      end;
    end;

  end;

end;

-- Advance station time by one packet period
rule "audio tick"
  true
==>
var next: 0..1;
begin
  next := 1 - read_parity;
  slot[read_parity].full := false;
  undefine slot[read_parity].tag;

  if mode = Running & slot[next].full then
    assert slot[next].tag = 1 "reader found the wrong packet";
    output := Playing;
  else
    output := Concealing;
  end;
  if slot[next].full then
    slot[next].tag := 0;
  end;
  read_parity := next;

  for p: port_t do
    audio_chan[p][0] := audio_chan[p][0] + audio_chan[p][1];
    for d: offset_t do
      if d >= 1 & d < LEAD then audio_chan[p][d] := audio_chan[p][d+1]; end;
    end;
    audio_chan[p][LEAD] := 0;
    if sender[p] > 0 then sender[p] := sender[p] - 1; end;
  end;

  -- Update the stall timers
  for p: port_t do
    if heard[p] then
      age[p] := 0;
    elsif age[p] < STALL then
      age[p] := age[p] + 1;
    end;
    heard[p] := false;
  end;

  if mode = Running then
    if exists p: port_t do age[p] < STALL endexists then
      if age[active] = STALL then
        for p: port_t do
          if age[p] < STALL then active := p; end;
        end;
      end;
    else
      mode := Lost;
      undefine active;
      for i: 0..1 do
        slot[i].full := false;
        undefine slot[i].tag;
      end;
    end;
  end;
end;

-------------------------------------------------------------------------------
-- Properties

invariant "reader slot holds the packet being read"
  slot[read_parity].full -> slot[read_parity].tag = 0;

invariant "next slot holds the next packet"
  slot[1-read_parity].full -> slot[1-read_parity].tag = 1;

invariant "lost state is muted and empty"
  mode = Lost -> (output = Concealing & !slot[0].full & !slot[1].full);

invariant "silent active port is replaced"
  mode = Running -> age[active] < STALL;

liveness "audio plays again"
  output = Playing;
