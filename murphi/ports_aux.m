-- Subcarrier stream beside audio and carriers

const
  STALL: 2;      -- stall time in packet periods
  GAP: 3;        -- largest audio gap placed from the anchor
  SLOTS: 3;      -- subcarrier slots, so numbers 1 to 2 ahead of the reader are taken
  CHAN: 2;       -- subcarrier packets in flight per port

type
  port_t: scalarset(2);
  offset_t: 0..SLOTS;
  index_t: 0..SLOTS-1;
  count_t: 0..CHAN;

  aux_slot_t: record
    full: boolean;
    tag: offset_t;              -- packet number relative to the reader
  end;

var
  aux_chan: array[port_t] of array[offset_t] of count_t;
  aux_sender: array[port_t] of 0..SLOTS+1;

  mode: enum { Running, Lost };
  age: array[port_t] of 0..STALL;

  aux_slot: array[index_t] of aux_slot_t;
  aux_read: index_t;
  aux_good: boolean;
  aux_armed: boolean;
  aux_silence: 0..STALL;

  anchor_valid: boolean;
  anchor_lag: 0..GAP+1;         -- periods since the anchor, also the audio silence
  audio_running: boolean;
  audio_next: enum { Empty, Placed, Misplaced };
  audio_good: boolean;

  -- Periods since the last audio or carrier packet, kept by the model alone
  quiet: 0..STALL;

-- Count subcarrier packets in flight on a port
function aux_load(p: port_t): 0..(SLOTS+1)*CHAN;
var n: 0..(SLOTS+1)*CHAN;
begin
  n := 0;
  for d: offset_t do n := n + aux_chan[p][d]; end;
  return n;
end;

function aux_playing(): boolean;
begin
  return aux_good & mode = Running;
end;

-- Take an audio, carrier or RDS packet as port activity
procedure activity(p: port_t);
begin
  age[p] := 0;
  quiet := 0;
  if mode = Lost then
    mode := Running;
  end;
end;

-- Judge one subcarrier packet by its stamp and its number w5
procedure aux_judge(p: port_t; w: offset_t; lead_ok: boolean);
var index: index_t;
begin
  index := (aux_read + w) % SLOTS;

  -- drop late and early packets
  if !lead_ok | w = 0 | w = SLOTS then
    return;
  end;

  -- count a second copy
  if aux_slot[index].full & aux_slot[index].tag = w then
    if aux_armed then aux_silence := 0; end;
    return;
  end;

  -- claim the slot
  if aux_slot[index].full then
    assert aux_slot[index].tag != w "second copy written over the first";
    assert aux_slot[index].tag != 0 "subcarrier slot being read is overwritten";
    error "slot of a later subcarrier packet claimed";
  end;
  aux_slot[index].full := true;
  aux_slot[index].tag := w;

  -- arm the reader
  if mode = Running then
    aux_armed := true;
    aux_silence := 0;
  end;
end;

startstate
begin
  for p: port_t do
    for d: offset_t do aux_chan[p][d] := 0; end;
    aux_sender[p] := 1;
    age[p] := STALL;
  end;
  mode := Lost;
  quiet := STALL;

  for i: index_t do
    aux_slot[i].full := false;
    undefine aux_slot[i].tag;
  end;
  aux_read := 0;
  aux_good := false;
  aux_armed := false;
  undefine aux_silence;

  anchor_valid := false;
  undefine anchor_lag;
  audio_running := false;
  audio_next := Empty;
  audio_good := false;
end;

-------------------------------------------------------------------------------
-- Audio and carriers

ruleset p: port_t do

  -- Carriers and RDS count as activity and nothing else here
  rule "carrier packet"
    true
  ==>
  begin
    activity(p);
  end;

  -- Audio comes in time, one packet ahead of the reader
  rule "audio packet"
    true
  ==>
  begin
    assert !(anchor_valid & anchor_lag > GAP) "audio packet in time judged malformed";
    activity(p);
    if audio_next = Empty then
      if !audio_running then
        audio_running := true;
        audio_next := Placed;
      elsif anchor_valid then
        audio_next := Placed;
      else
        -- numbered after the stale anchor, behind the reader
        audio_next := Misplaced;
      end;
      anchor_valid := true;
      anchor_lag := 0;
    end;
  end;

end;

-------------------------------------------------------------------------------
-- Subcarrier senders and the network

ruleset p: port_t do

  rule "subcarrier send"
    aux_sender[p] <= SLOTS & aux_load(p) < CHAN
  ==>
  begin
    aux_chan[p][aux_sender[p]] := aux_chan[p][aux_sender[p]] + 1;
    aux_sender[p] := aux_sender[p] + 1;
  end;

  rule "subcarrier skip"
    aux_sender[p] <= SLOTS
  ==>
  begin
    aux_sender[p] := aux_sender[p] + 1;
  end;

  ruleset d: offset_t do

    rule "subcarrier lose"
      aux_chan[p][d] > 0
    ==>
    begin
      aux_chan[p][d] := aux_chan[p][d] - 1;
    end;

    rule "subcarrier duplicate"
      aux_chan[p][d] > 0 & aux_load(p) < CHAN
    ==>
    begin
      aux_chan[p][d] := aux_chan[p][d] + 1;
    end;

    rule "subcarrier receive"
      aux_chan[p][d] > 0
    ==>
    begin
      aux_chan[p][d] := aux_chan[p][d] - 1;
      aux_judge(p, d, d >= 1 & d < SLOTS);
    end;

    -- A packet whose w5 disagrees with its stamp, the stamp inside the window
    rule "subcarrier stray"
      true
    ==>
    begin
      aux_judge(p, d, true);
    end;

  end;

end;

-------------------------------------------------------------------------------
-- Station time

rule "period tick"
  true
==>
begin
  -- shift the network by one packet
  for p: port_t do
    aux_chan[p][0] := aux_chan[p][0] + aux_chan[p][1];
    for d: offset_t do
      if d >= 1 & d < SLOTS then aux_chan[p][d] := aux_chan[p][d+1]; end;
    end;
    aux_chan[p][SLOTS] := 0;
    if aux_sender[p] > 0 then aux_sender[p] := aux_sender[p] - 1; end;
  end;

  -- retire the packet just read and look up the next one
  for i: index_t do
    if aux_slot[i].full then
      if aux_slot[i].tag = 0 then
        aux_slot[i].full := false;
        undefine aux_slot[i].tag;
      else
        aux_slot[i].tag := aux_slot[i].tag - 1;
      end;
    end;
  end;
  aux_read := (aux_read + 1) % SLOTS;
  aux_good := aux_slot[aux_read].full & aux_slot[aux_read].tag = 0;

  -- play audio
  audio_good := mode = Running & audio_running & audio_next = Placed;
  audio_next := Empty;

  -- age the timers
  for p: port_t do
    if age[p] < STALL then age[p] := age[p] + 1; end;
  end;
  if quiet < STALL then quiet := quiet + 1; end;
  if anchor_valid & anchor_lag <= GAP then anchor_lag := anchor_lag + 1; end;
  if aux_armed then
    aux_silence := aux_silence + 1;
    if aux_silence = STALL then
      aux_armed := false;
      undefine aux_silence;
    end;
  end;

  -- Enter the lost state
  if mode = Running & forall p: port_t do age[p] = STALL endforall then
    mode := Lost;
    for i: index_t do
      aux_slot[i].full := false;
      undefine aux_slot[i].tag;
    end;
    aux_good := false;
    aux_armed := false;
    undefine aux_silence;
    anchor_valid := false;
    undefine anchor_lag;
    audio_running := false;
    audio_good := false;
  end;

  -- Drop a stale anchor
  -- Stop the audio reader with it, because the next packet is numbered after
  -- the old anchor while the reader has moved on.
  if anchor_valid & anchor_lag >= STALL & mode = Running then
    anchor_valid := false;
    undefine anchor_lag;
    audio_running := false;
  end;
end;

-------------------------------------------------------------------------------
-- Properties

invariant "station goes lost when audio and carriers stop"
  quiet = STALL -> mode = Lost;

invariant "lost station plays nothing"
  mode = Lost -> (!aux_playing() & !audio_good);

invariant "lost station holds no audio"
  mode = Lost -> (!anchor_valid & !audio_running & audio_next = Empty);

invariant "subcarrier reader plays only its own packet"
  aux_playing() -> (aux_slot[aux_read].full & aux_slot[aux_read].tag = 0);

invariant "subcarrier reader armed only while it is fed"
  aux_armed -> (mode = Running & aux_silence < STALL);

invariant "audio packet numbered where its reader looks"
  audio_next != Misplaced;

liveness "subcarrier plays again"
  aux_playing();

liveness "audio plays again"
  audio_good;
