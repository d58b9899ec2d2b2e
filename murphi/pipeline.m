-- Jitter buffer write pipeline

const
  WORDS: 2;      -- payload words of a packet
  PERIOD: 4;     -- fewest cycles between two reader advances

type
  offset_t: -1..2;              -- packet number relative to the reader, -1 is any older one
  slot_t: 0..1;
  word_t: 0..WORDS-1;
  status_t: enum { Empty, Writing, Full };

  entry_t: record
    status: status_t;
    tag: offset_t;
  end;

var
  -- source
  phase: enum { Idle, Header, Payload };
  packet: offset_t;             -- packet on the stream
  sent: 0..WORDS;               -- payload words sent

  -- decision, taken in the cycle after the header
  accepted: boolean;
  slot: slot_t;

  -- write stage, one cycle behind the word
  write_valid: boolean;
  write_slot: slot_t;
  write_word: word_t;
  write_packet: offset_t;
  write_last: boolean;

  -- tables
  entry: array[slot_t] of entry_t;
  ram: array[slot_t] of array[word_t] of offset_t;
  kept: array[offset_t] of boolean;    -- a copy of this packet has filled its slot

  -- reader
  read_parity: slot_t;
  playing: boolean;
  read_next: 0..WORDS;
  timer: 0..PERIOD;

-- Move a relative packet number back by one packet
function older(d: offset_t): offset_t;
begin
  if d = -1 then return -1; else return d - 1; end;
end;

startstate
begin
  phase := Idle;
  undefine packet;
  sent := 0;
  accepted := false;
  undefine slot;
  write_valid := false;
  undefine write_slot;
  undefine write_word;
  undefine write_packet;
  write_last := false;
  for s: slot_t do
    entry[s].status := Empty;
    undefine entry[s].tag;
    for w: word_t do undefine ram[s][w]; end;
  end;
  for d: offset_t do kept[d] := false; end;
  read_parity := 0;
  playing := false;
  read_next := WORDS;
  timer := 0;
end;

-- One clock cycle: the source offers a word or a new header, the reader may
-- read a word, station time may advance, the port monitor may clear the slots
ruleset source: 0..5 do
ruleset read: boolean do
ruleset advance: boolean do
ruleset lost: boolean do
rule "cycle"
  (source < 4 -> phase != Header)
  & (source = 5 -> phase = Payload)
  & (!read | read_next < WORDS)
  & (!advance | timer = PERIOD)
==>
var
  next_entry: array[slot_t] of entry_t;
  next_phase: enum { Idle, Header, Payload };
  s: slot_t;
  d: offset_t;
begin
  next_entry := entry;

  -- Land the pending RAM write
  if write_valid then
    assert entry[write_slot].status = Writing & entry[write_slot].tag = write_packet
      "RAM written without the claim";
    assert !(read & !advance & playing & write_slot = read_parity & write_word = read_next)
      "read and write of one word in one cycle";
    ram[write_slot][write_word] := write_packet;
    if write_last then
      next_entry[write_slot].status := Full;
      if write_packet >= 0 then kept[write_packet] := true; end;
    end;
  end;
  write_valid := false;
  write_last := false;

  -- Read one word of the packet being played
  if read & !advance then
    if playing then
      assert ram[read_parity][read_next] = 0 "reader played another packet";
    end;
    read_next := read_next + 1;
  end;

  -- Decide on the packet whose header came in the last cycle
  next_phase := phase;
  if phase = Header then
    assert forall i: slot_t do entry[i].status != Writing endforall "claim left behind by a cut packet";
    s := (read_parity + packet + 2) % 2;
    if packet <= 0 | packet = 2 then
      accepted := false;
    elsif entry[s].status != Empty & entry[s].tag = packet then
      accepted := false;
    else
      assert entry[s].status = Empty | entry[s].tag < 0 "claim over a live packet";
      assert !kept[packet] "second copy claimed";
      next_entry[s].status := Writing;
      next_entry[s].tag := packet;
      accepted := true;
    end;
    slot := s;
    sent := 0;
    next_phase := Payload;

  -- Take a payload word, or cut the packet short with a new header
  elsif phase = Payload & source = 5 then
    if accepted then
      write_valid := true;
      write_slot := slot;
      write_word := sent;
      write_packet := packet;
      write_last := sent = WORDS-1;
    end;
    sent := sent + 1;
    if sent = WORDS then
      next_phase := Idle;
      accepted := false;
      undefine slot;
    end;
  end;

  if source < 4 & phase = Payload & next_phase = Payload then
    if accepted & next_entry[slot].status = Writing & next_entry[slot].tag = packet then
      next_entry[slot].status := Empty;
      undefine next_entry[slot].tag;
    end;
    accepted := false;
  end;

  -- Start a packet with a header word
  if source < 4 & (phase = Idle | phase = Payload) then
    packet := source - 1;
    next_phase := Header;
    sent := 0;
    undefine slot;
  end;

  if next_phase = Idle then
    undefine packet;
    sent := 0;
  end;
  phase := next_phase;

  -- Clear every slot when both ports have gone silent
  -- The packet in flight is dropped with them, or its later words would land in a free slot
  if lost then
    accepted := false;
    write_valid := false;
    write_last := false;
    for d: offset_t do kept[d] := false; end;
    for i: slot_t do
      next_entry[i].status := Empty;
      undefine next_entry[i].tag;
    end;
  end;
  entry := next_entry;

  -- Advance station time by one packet
  if timer < PERIOD then timer := timer + 1; end;
  if advance then
    timer := 0;
    read_parity := 1 - read_parity;
    for i: slot_t do
      if !isundefined(entry[i].tag) then entry[i].tag := older(entry[i].tag); end;
      for w: word_t do
        if !isundefined(ram[i][w]) then ram[i][w] := older(ram[i][w]); end;
      end;
    end;
    if !isundefined(packet) then packet := older(packet); end;
    if write_valid then write_packet := older(write_packet); end;
    for e: offset_t do
      if e < 2 then kept[e] := kept[e+1]; end;
    end;
    kept[-1] := false;
    kept[2] := false;
    playing := entry[read_parity].status = Full & entry[read_parity].tag = 0;
    read_next := 0;
  end;
end;
end;
end;
end;
end;

-------------------------------------------------------------------------------
-- Properties

invariant "a full slot holds a whole packet"
  forall i: slot_t do
    entry[i].status = Full ->
      forall w: word_t do ram[i][w] = entry[i].tag endforall
  endforall;

invariant "claims stay within reach"
  forall i: slot_t do entry[i].status != Empty -> entry[i].tag <= 1 endforall;

invariant "first copy stays"
  forall d: offset_t do
    (d >= 0 & kept[d]) ->
      (entry[(read_parity + d) % 2].status = Full & entry[(read_parity + d) % 2].tag = d)
  endforall;

liveness "pipeline drains"
  phase = Idle & !write_valid;
